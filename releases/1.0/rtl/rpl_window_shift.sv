// Window image shift, in 32-bit steps in C2 and single-bit steps in C3.
module rpl_window_shift (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         advance,
  input  logic [511:0] window,
  input  logic [8:0]   amount,
  output logic [511:0] middle,
  output logic [511:0] shifted
);

  logic       stage_clk;
  logic [4:0] fine;

  // C2 COARSE STEPS
  rpl_clock_gate u_gate (
    .clk        (clk),
    .enable     (advance),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  // bit i stands for top minus i, so a newer top moves every bit up
  always_ff @(posedge stage_clk) begin
    middle <= window << {amount[8:5], 5'd0};
    fine   <= amount[4:0];
  end

  // C3 FINE STEPS
  assign shifted = middle << fine;

endmodule
