// Reset synchroniser with synchronous assertion and release.
module rpl_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first;
  logic second;

  // Both edges of the reset are taken on the clock, so the port handshakes
  // that this output gates change only at clock edges.
  always_ff @(posedge clk) begin
    first  <= rst_n_in;
    second <= first;
  end

  // held released in test
  assign rst_n_out = second | test_mode;

endmodule
