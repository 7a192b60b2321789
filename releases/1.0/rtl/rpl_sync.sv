// Two-flop synchroniser for a level arriving from another clock domain.
module rpl_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first;

  always_ff @(posedge clk) begin
    first <= d;
    q     <= first;
  end

endmodule
