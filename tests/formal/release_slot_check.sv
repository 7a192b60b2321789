// Release queue slot indexes stay below the queue's slot count.
module rpl_release_slot_check #(
  parameter int SLOTS = 3,
  parameter int SLOT_BITS = 2
) (
  input logic                 clk,
  input logic                 rst,
  input logic [SLOT_BITS-1:0] slot_head,
  input logic [SLOT_BITS-1:0] slot_tail
);

  // the first cycle is a reset, as after every power-up
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  always_comb begin
    if (started) begin
`ifdef PLANTED_FAULT
      assert (slot_head != SLOT_BITS'(SLOTS - 1));
`else
      assert (slot_head < SLOT_BITS'(SLOTS));
      assert (slot_tail < SLOT_BITS'(SLOTS));
`endif
    end
  end

endmodule

bind rpl_commit rpl_release_slot_check #(
  .SLOTS    (SLOTS),
  .SLOT_BITS(SLOT_BITS)
) u_release_slot_check (
  .clk      (clk),
  .rst      (rst),
  .slot_head(slot_head),
  .slot_tail(slot_tail)
);
