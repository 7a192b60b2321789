`timescale 1ns/1ps

module rpl_xcheck_tb;

  // CLOCKS AND RESETS
  logic core_clk   = 1'b0;
  logic reg_clk    = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n  = 1'b0;

  always #0.588 core_clk = ~core_clk;

  initial begin
    #1.37;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // DESIGN
  logic         pd_valid  = 1'b0;
  logic [127:0] pd_data   = '0;
  logic         dsp_ready = 1'b1;
  logic         cd_ready  = 1'b1;
  logic         lane_valid [8];
  logic [47:0]  lane_data  [8];
  logic         reg_req   = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr  = '0;
  logic [31:0]  reg_wdata = '0;
  wire          pd_ready;
  wire          dsp_valid;
  wire  [127:0] dsp_data;
  wire          cd_valid;
  wire  [127:0] cd_data;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [15:0]  scan_out;

  initial
    for (int lane = 0; lane < 8; lane++) begin
      lane_valid[lane] = 1'b0;
      lane_data[lane]  = '0;
    end

  rpl_engine dut (
    .core_clk   (core_clk),
    .reg_clk    (reg_clk),
    .core_rst_n (core_rst_n),
    .reg_rst_n  (reg_rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (16'h0000),
    .scan_out   (scan_out),
    .pd_valid   (pd_valid),
    .pd_ready   (pd_ready),
    .pd_data    (pd_data),
    .dsp_valid  (dsp_valid),
    .dsp_ready  (dsp_ready),
    .dsp_data   (dsp_data),
    .lr0_valid  (lane_valid[0]),
    .lr0_data   (lane_data[0]),
    .lr1_valid  (lane_valid[1]),
    .lr1_data   (lane_data[1]),
    .lr2_valid  (lane_valid[2]),
    .lr2_data   (lane_data[2]),
    .lr3_valid  (lane_valid[3]),
    .lr3_data   (lane_data[3]),
    .lr4_valid  (lane_valid[4]),
    .lr4_data   (lane_data[4]),
    .lr5_valid  (lane_valid[5]),
    .lr5_data   (lane_data[5]),
    .lr6_valid  (lane_valid[6]),
    .lr6_data   (lane_data[6]),
    .lr7_valid  (lane_valid[7]),
    .lr7_data   (lane_data[7]),
    .cd_valid   (cd_valid),
    .cd_ready   (cd_ready),
    .cd_data    (cd_data),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  // UNKNOWN CHECKS
  // A domain's outputs are judged from the third edge after its reset input was first sampled
  // low, when the synchronised reset has forced them.
  int  core_edges = 0;
  int  reg_edges  = 0;
  int  unknowns   = 0;
  bit  reading    = 0;

  function automatic void unknown(string what);
    unknowns++;
    if (unknowns <= 20)
      $display("[%0t] unknown value on %s", $realtime, what);
  endfunction

  always @(posedge core_clk) begin
    core_edges++;
    if (core_edges > 2) begin
      if ($isunknown(pd_ready))
        unknown("pd_ready");
      if ($isunknown(dsp_valid))
        unknown("dsp_valid");
      if ($isunknown(cd_valid))
        unknown("cd_valid");
      if (dsp_valid === 1'b1 && $isunknown(dsp_data))
        unknown("dsp_data while dsp_valid");
      if (cd_valid === 1'b1 && $isunknown(cd_data))
        unknown("cd_data while cd_valid");
    end
  end

  always @(posedge reg_clk) begin
    reg_edges++;
    if (reg_edges > 2) begin
      if ($isunknown(reg_ack))
        unknown("reg_ack");
      if (reg_ack === 1'b1 && reading && $isunknown(reg_rdata))
        unknown("reg_rdata while reg_ack");
    end
  end

  // STIMULUS
  task automatic access(input bit write, input bit [15:0] address, input bit [31:0] wdata,
                        output bit [31:0] rdata);
    @(negedge reg_clk);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = wdata;
    reading   = !write;
    do
      @(posedge reg_clk);
    while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    do
      @(posedge reg_clk);
    while (reg_ack !== 1'b0);
    reading = 0;
  endtask

  task automatic bring_up();
    bit [31:0] data;
    do
      access(0, 16'h0008, 0, data);
    while (data[0] !== 1'b1);
    access(1, 16'h0004, 1, data);
  endtask

  // Descriptors at full rate; every dispatch is answered four cycles later on its own lane
  int unsigned sent = 0;
  int unsigned traffic_left = 0;
  bit [47:0]   pending_word [8];
  int          pending_due  [8];
  int          lane_next = 0;

  always @(posedge core_clk) begin
    if (pd_valid && pd_ready === 1'b1)
      sent++;
    if (dsp_valid === 1'b1 && dsp_ready) begin
      pending_word[lane_next] = {dsp_data[46:16], dsp_data[15:7], 1'b1, dsp_data[6:0]};
      pending_due[lane_next]  = core_edges + 4;
      lane_next = (lane_next + 1) % 8;
    end
  end

  always @(negedge core_clk) begin
    pd_valid  = traffic_left > sent;
    pd_data   = {87'(sent + 1), 32'(1000 + (sent % 40) * 3), 9'(sent % 5)};
    dsp_ready = $urandom_range(3) != 0;
    cd_ready  = $urandom_range(3) != 0;
    for (int lane = 0; lane < 8; lane++) begin
      lane_valid[lane] = pending_due[lane] == core_edges;
      lane_data[lane]  = pending_word[lane];
    end
  end

  initial begin
    bit [31:0] data;
    for (int lane = 0; lane < 8; lane++)
      pending_due[lane] = -1;
    void'($urandom(1));
    #40.3;
    core_rst_n = 1'b1;
    #1.1;
    reg_rst_n = 1'b1;
    bring_up();
    traffic_left = 200;
    access(1, 16'h000C, 3, data);
    access(0, 16'h0010, 0, data);
    access(0, 16'h0014, 0, data);
    repeat (400)
      @(posedge core_clk);

    // each reset alone in traffic, then both
    traffic_left = sent + 100;
    repeat (60)
      @(posedge core_clk);
    #0.3 core_rst_n = 1'b0;
    #5.0 core_rst_n = 1'b1;
    bring_up();
    traffic_left = sent + 100;
    repeat (40)
      @(posedge core_clk);
    #0.7 reg_rst_n = 1'b0;
    #20.1 reg_rst_n = 1'b1;
    access(0, 16'h0000, 0, data);
    #0.9;
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    #21.0;
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    bring_up();
    traffic_left = sent + 100;
    repeat (400)
      @(posedge core_clk);
    access(0, 16'h0008, 0, data);

    $display("%0d descriptors accepted, %0d unknown values", sent, unknowns);
    if (sent < 300)
      $error("only %0d descriptors accepted, the check saw too little traffic", sent);
    if (unknowns > 0) begin
      $error("%0d unknown control values after reset", unknowns);
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

  initial begin
    #100000;
    $error("x-check timed out");
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
