// Shifts a random pattern through every scan chain of the netlist and compares what comes out.
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"  // CHAIN_LENGTH, one entry a chain, from the layout's chain record

  localparam int CHAINS = 16;
  localparam real PERIOD = 10.0;

  // CLOCKS AND TEST CONTROLS
  // Both clocks run together, as the tester drives them in shift.
  logic clock = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // DESIGN
  // Functional inputs are held low and the resets released.
  rpl_engine dut (
    .core_clk   (clock),
    .reg_clk    (clock),
    .core_rst_n (1'b1),
    .reg_rst_n  (1'b1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .pd_valid   (1'b0),
    .pd_ready   (),
    .pd_data    (128'd0),
    .dsp_valid  (),
    .dsp_ready  (1'b0),
    .dsp_data   (),
    .lr0_valid  (1'b0),
    .lr0_data   (48'd0),
    .lr1_valid  (1'b0),
    .lr1_data   (48'd0),
    .lr2_valid  (1'b0),
    .lr2_data   (48'd0),
    .lr3_valid  (1'b0),
    .lr3_data   (48'd0),
    .lr4_valid  (1'b0),
    .lr4_data   (48'd0),
    .lr5_valid  (1'b0),
    .lr5_data   (48'd0),
    .lr6_valid  (1'b0),
    .lr6_data   (48'd0),
    .lr7_valid  (1'b0),
    .lr7_data   (48'd0),
    .cd_valid   (),
    .cd_ready   (1'b0),
    .cd_data    (),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (16'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (),
    .reg_rdata  ()
  );

  // SHIFT
  // scan_in changes at the falling edge and scan_out is read just before the next one. After
  // the rising edge of cycle n, the last flop of a chain of length L holds the bit given in
  // cycle n - L + 1. Every chain inverts as a whole or not at all, which its first known bit
  // decides.
  int longest;
  int cycles;
  bit sent [CHAINS][$];
  int errors [CHAINS];
  int compared [CHAINS];
  int inverted [CHAINS];

  initial begin
    longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
      errors[chain] = 0;
      compared[chain] = 0;
      inverted[chain] = -1;
    end
    cycles = 2 * longest + 64;

    #(PERIOD);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = $urandom_range(1, 0);
        sent[chain].push_back(scan_in[chain]);
      end
      #(PERIOD / 2) clock = 1'b1;
      #(PERIOD / 2 - 0.1);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = cycle - CHAIN_LENGTH[chain] + 1;
        if (source < 0)
          continue;
        if ($isunknown(scan_out[chain])) begin
          errors[chain]++;
          continue;
        end
        if (inverted[chain] < 0)
          inverted[chain] = scan_out[chain] ^ sent[chain][source];
        compared[chain]++;
        if ((scan_out[chain] ^ sent[chain][source]) != inverted[chain])
          errors[chain]++;
      end
      #0.1 clock = 1'b0;
    end

    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("SCAN chain %0d: %0d flops, %0d bits compared, %0d wrong%s", chain,
                 CHAIN_LENGTH[chain], compared[chain], errors[chain],
                 inverted[chain] == 1 ? ", inverted" : "");
        if (errors[chain] != 0 || compared[chain] < longest)
          failed++;
      end
      if (failed != 0)
        $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      else
        $display("SCAN PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
