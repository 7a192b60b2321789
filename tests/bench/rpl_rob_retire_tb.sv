// Directed bench: a released packet must leave no pending mark in its reorder buffer entry.
`timescale 1ns/1ps

module rpl_rob_retire_tb;
  import rpl_model_pkg::*;
  import rpl_bench_pkg::*;

  localparam int BLOCK = 32;                   // packets per block, on SAs 0 to 31
  localparam int LATENCY = 5;                  // core_clk cycles from dispatch to lane result
  localparam int CYCLE_LIMIT = 40000;

  rpl_bench_if bus ();

  // CLOCKS
  realtime core_period = 1.176;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      bus.core_clk = 1'b1;
      #(core_period / 2.0);
      bus.core_clk = 1'b0;
    end
  end

  initial begin
    #(1.373);
    forever begin
      bus.reg_clk = 1'b1;
      #(2.5);
      bus.reg_clk = 1'b0;
      #(2.5);
    end
  end

  // DESIGN
  initial
    for (int lane = 0; lane < 8; lane++) begin
      bus.lane_valid[lane] = 1'b0;
      bus.lane_data[lane]  = '0;
    end

  rpl_engine dut (
    .core_clk   (bus.core_clk),
    .reg_clk    (bus.reg_clk),
    .core_rst_n (bus.core_rst_n),
    .reg_rst_n  (bus.reg_rst_n),
    .scan_en    (bus.scan_en),
    .test_mode  (bus.test_mode),
    .scan_in    (bus.scan_in),
    .scan_out   (bus.scan_out),
    .pd_valid   (bus.pd_valid),
    .pd_ready   (bus.pd_ready),
    .pd_data    (bus.pd_data),
    .dsp_valid  (bus.dsp_valid),
    .dsp_ready  (bus.dsp_ready),
    .dsp_data   (bus.dsp_data),
    .lr0_valid  (bus.lane_valid[0]),
    .lr0_data   (bus.lane_data[0]),
    .lr1_valid  (bus.lane_valid[1]),
    .lr1_data   (bus.lane_data[1]),
    .lr2_valid  (bus.lane_valid[2]),
    .lr2_data   (bus.lane_data[2]),
    .lr3_valid  (bus.lane_valid[3]),
    .lr3_data   (bus.lane_data[3]),
    .lr4_valid  (bus.lane_valid[4]),
    .lr4_data   (bus.lane_data[4]),
    .lr5_valid  (bus.lane_valid[5]),
    .lr5_data   (bus.lane_data[5]),
    .lr6_valid  (bus.lane_valid[6]),
    .lr6_data   (bus.lane_data[6]),
    .lr7_valid  (bus.lane_valid[7]),
    .lr7_data   (bus.lane_data[7]),
    .cd_valid   (bus.cd_valid),
    .cd_ready   (bus.cd_ready),
    .cd_data    (bus.cd_data),
    .reg_req    (bus.reg_req),
    .reg_write  (bus.reg_write),
    .reg_addr   (bus.reg_addr),
    .reg_wdata  (bus.reg_wdata),
    .reg_ack    (bus.reg_ack),
    .reg_rdata  (bus.reg_rdata)
  );

  // PACKETS
  typedef struct {
    bit [8:0]  sa;
    bit [31:0] seq;
    bit [86:0] handle;
    bit        forged;
  } packet_t;

  packet_t   to_send[$];
  packet_t   to_release[$];
  packet_t   pd_packet;
  packet_t   packet_of_tag[128];
  int        accepted = 0;
  bit [47:0] result_word[longint];             // by the cycle of its lane result
  longint    cycle = 0;
  int        released = 0;
  int        forged_tags[128];
  bit        armed = 0;
  bit        finished = 0;

  function automatic void queue_block(int block, bit forged);
    packet_t p;
    for (int i = 0; i < BLOCK; i++) begin
      p.sa     = 9'(i);
      p.seq    = 32'(100 + i);
      p.handle = {55'(block), 32'(i)};
      p.forged = forged;
      to_send.push_back(p);
      to_release.push_back(p);
    end
  endfunction

  // CORE SIDE
  // Inputs are worked out at the rising edge and applied at the falling edge.
  logic         next_pd_valid = 1'b0;
  logic [127:0] next_pd_data  = '0;
  logic         pd_open       = 1'b0;

  initial
    forever begin
      @(posedge bus.core_clk);
      cycle++;
      if (armed)
        core_edge();
      @(negedge bus.core_clk);
      bus.pd_valid = next_pd_valid;
      bus.pd_data  = next_pd_data;
      for (int lane = 0; lane < 8; lane++)
        bus.lane_valid[lane] = 1'b0;
      if (result_word.exists(cycle)) begin
        bus.lane_valid[result_word[cycle][2:0]] = 1'b1;
        bus.lane_data[result_word[cycle][2:0]]  = result_word[cycle];
        result_word.delete(cycle);
      end
    end

  task automatic core_edge();
    packet_t p;
    bit [6:0] tag;

    // parser, tags given out in order of acceptance
    if (bus.pd_valid === 1'b1 && bus.pd_ready === 1'b1) begin
      packet_of_tag[accepted % 128] = pd_packet;
      accepted++;
      pd_open = 1'b0;
    end
    if (!pd_open && to_send.size() > 0) begin
      pd_packet     = to_send.pop_front();
      next_pd_valid = 1'b1;
      next_pd_data  = {pd_packet.handle, pd_packet.seq, pd_packet.sa};
      pd_open       = 1'b1;
    end else if (!pd_open) begin
      next_pd_valid = 1'b0;
    end

    // dispatch and lane result
    if (bus.dsp_valid === 1'b1 && bus.dsp_ready) begin
      tag = bus.dsp_data[6:0];
      p   = packet_of_tag[tag];
      if (bus.dsp_data[15:7] != p.sa || bus.dsp_data[47:16] != p.seq || bus.dsp_data[79:48] != 0 ||
          bus.dsp_data[127:80] != p.handle[47:0])
        fail($sformatf("dispatch tag %0d: SA %0d seq %0d high %0d, expected SA %0d seq %0d high 0", tag,
                       bus.dsp_data[15:7], bus.dsp_data[47:16], bus.dsp_data[79:48], p.sa, p.seq));
      if (p.forged)
        forged_tags[tag]++;
      result_word[cycle + LATENCY] = {bus.dsp_data[46:16], bus.dsp_data[15:7], !p.forged, tag};
    end

    // release
    if (bus.cd_valid === 1'b1 && bus.cd_ready) begin
      if (to_release.size() == 0) begin
        fail("release with no packet expected");
      end else begin
        int expected;
        p = to_release.pop_front();
        expected = p.forged ? ICV_FAIL : PASS;
        if (bus.cd_data[2:0] != 3'(expected) || bus.cd_data[11:3] != p.sa || bus.cd_data[12] != 1'b1 ||
            bus.cd_data[127:41] != p.handle)
          fail($sformatf("release of SA %0d seq %0d handle 0x%0h: %s, dispatched bit %b, expected %s", p.sa,
                         p.seq, bus.cd_data[127:41], disposition_name(bus.cd_data[2:0]), bus.cd_data[12],
                         disposition_name(expected)));
      end
      released++;
    end
  endtask

  task automatic wait_released(int count);
    int waited;
    waited = 0;
    while (released < count) begin
      @(posedge bus.core_clk);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("%0d of %0d packets released", released, count));
        finish_run();
      end
    end
  endtask

  // REGISTER PORT
  task automatic reg_access(input bit write, input bit [15:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata);
    int edges;
    @(negedge bus.reg_clk);
    bus.reg_req   = 1'b1;
    bus.reg_write = write;
    bus.reg_addr  = address;
    bus.reg_wdata = wdata;
    edges = 0;
    do begin
      @(posedge bus.reg_clk);
      edges++;
    end while (bus.reg_ack !== 1'b1 && edges < 200);
    if (edges >= 200)
      fail($sformatf("register access to 0x%04h never acknowledged", address));
    rdata = bus.reg_rdata;
    @(negedge bus.reg_clk);
    bus.reg_req = 1'b0;
    edges = 0;
    do begin
      @(posedge bus.reg_clk);
      edges++;
    end while (bus.reg_ack !== 1'b0 && edges < 200);
  endtask

  task automatic expect_read(bit [15:0] address, bit [31:0] expected, string what);
    bit [31:0] data;
    reg_access(0, address, '0, data);
    if (data !== expected)
      fail($sformatf("%s: register 0x%04h read 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  // RUN CONTROL
  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    note($sformatf("%0d packets released in %0d core_clk cycles", released, cycle));
    if (bench_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", bench_errors);
      $error("testbench found %0d errors", bench_errors);
    end
    $finish;
  endtask

  initial begin
    while (cycle < CYCLE_LIMIT)
      @(posedge bus.core_clk);
    fail($sformatf("watchdog: run still going after %0d core_clk cycles", CYCLE_LIMIT));
    finish_run();
  end

  // TEST
  // Every block repeats the SAs and sequence numbers of the block before it. Blocks of forged
  // packets leave their windows empty, so each copy must pass the pre-check again, which it can
  // only do once the entry of the earlier copy has dropped its pending mark at the release.
  initial begin
    bit [31:0] data;
    int        polls;
    int        laps;
    int        blocks;
    laps = 2;
    void'($value$plusargs("laps=%d", laps));
    blocks = laps * 128 / BLOCK;
    note($sformatf("rob retire: %0d laps, core period %0.3f ns", laps, core_period));

    // reset and bring-up
    #(5.0 * 6 + 0.37);
    bus.core_rst_n = 1'b1;
    #(1.52);
    bus.reg_rst_n = 1'b1;
    repeat (4) @(posedge bus.core_clk);
    armed = 1;
    polls = 0;
    do begin
      reg_access(0, ADDR_STATUS, '0, data);
      polls++;
    end while (data[0] !== 1'b1 && polls < 400);
    if (data[0] !== 1'b1)
      fail("SWEEP_DONE never set");
    reg_access(1, ADDR_CONTROL, 32'h1, data);

    // forged blocks, then one genuine block
    for (int block = 0; block <= blocks; block++) begin
      queue_block(block, block < blocks);
      wait_released((block + 1) * BLOCK);
      repeat (4) @(posedge bus.core_clk);
    end

    // every entry held a forged packet once per lap
    for (int tag = 0; tag < 128; tag++)
      if (forged_tags[tag] != laps)
        fail($sformatf("entry %0d held %0d forged packets, expected %0d", tag, forged_tags[tag], laps));

    // counters: every forged packet is a drop, none is a replay
    expect_read(ADDR_DROP_LO, 32'(blocks * BLOCK), "DROP_LO");
    expect_read(ADDR_DROP_HI, 0, "DROP_HI");
    expect_read(ADDR_REPLAY_LO, 0, "REPLAY_LO");
    expect_read(ADDR_REPLAY_HI, 0, "REPLAY_HI");
    expect_read(ADDR_STATUS, 32'h1, "STATUS");
    finish_run();
  end

endmodule
