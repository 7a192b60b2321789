// Directed bench: register accesses against live traffic, with reg_clk sliding in phase against core_clk.
`timescale 1ns/1ps

module rpl_reg_crossing_tb;
  import rpl_model_pkg::*;
  import rpl_bench_pkg::*;

  localparam int PHASE_BINS   = 10;
  localparam int CYCLE_LIMIT  = 60000;         // core_clk cycles
  localparam int RESULT_LEAD  = 2 * BYPASS_ENTRIES + 4;  // core_clk edges from a lane result to its release
  localparam int TRAFFIC_SAS  = 16;
  localparam int INIT_SAS     = 6;
  localparam bit [8:0] CONFLICT_SA = 9'd510;
  localparam bit [8:0] STRAY_SA    = 9'd511;   // echo of the stray lane results, never sent

  rpl_bench_if bus ();

  // CLOCKS
  realtime core_period    = 1.176;
  realtime reg_period     = 5.0;
  real     reg_cycles     = 0.0;           // reg_clk period in core_clk periods, if given
  int      reg_jitter_ps  = 0;
  realtime core_rise_time = -1.0;
  realtime reg_rise_time  = -1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_rise_time = $realtime;
      bus.core_clk = 1'b1;
      #(core_period / 2.0);
      bus.core_clk = 1'b0;
    end
  end

  // reg_clk is set a few tens of picoseconds off 5.0 ns, or jittered about it, so that its
  // edges slide across the core_clk cycle. At exactly 5.0 ns and 1 GHz every access would meet
  // the synchronisers at one phase.
  // At 5.0 ns and 1 GHz the edge that catches the acknowledge also comes one to two core_clk
  // cycles after it changes, whatever the phase, because the core answers a whole number of
  // cycles after the request. A period of a little over four core_clk periods stands in for a
  // request synchroniser that loses an edge to metastability and brings that edge within the
  // cycle. Such a run is faster than the 200 MHz of the interface.
  initial begin
    realtime this_period;
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("reg_period_ns=%f", reg_period));
    if ($value$plusargs("reg_period_cycles=%f", reg_cycles))
      reg_period = reg_cycles * core_period;
    void'($value$plusargs("reg_jitter_ps=%d", reg_jitter_ps));
    #(1.373);
    forever begin
      this_period = reg_period;
      if (reg_jitter_ps > 0)
        this_period += real'(int'($urandom_range(2 * reg_jitter_ps, 0)) - reg_jitter_ps) / 1000.0;
      reg_rise_time = $realtime;
      bus.reg_clk = 1'b1;
      #(this_period / 2.0);
      bus.reg_clk = 1'b0;
      #(this_period / 2.0);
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

  // PHASES
  // Phase of a time within the core_clk cycle, counted from the last rising edge. core_clk
  // rises at odd multiples of half its period. The casts round to the nearest picosecond.
  function automatic int phase_ps(realtime t);
    longint time_ps;
    longint half_ps;
    time_ps = longint'(t * 1000.0);
    half_ps = longint'(core_period * 500.0);
    return int'((time_ps - half_ps) % (2 * half_ps));
  endfunction

  function automatic int phase_bin(realtime t);
    return phase_ps(t) * PHASE_BINS / (2 * int'(core_period * 500.0));
  endfunction

  int request_bins[PHASE_BINS];                // reg_clk edge that passes the request to the core
  int ack_bins[PHASE_BINS];                    // reg_clk edge that catches the core's acknowledge
  int age_bins[PHASE_BINS];                    // age of the acknowledge at that edge, under a cycle
  int ages_older = 0;                          // a core_clk cycle or more
  int access_edges[int];                       // ordinary accesses by edges to reg_ack
  int init_edges[int];                         // SA_INIT writes by edges to reg_ack

  // PACKETS
  localparam int KIND_NEW      = 0;            // new sequence number, ICV pass
  localparam int KIND_FORGED   = 1;            // new sequence number, ICV fail
  localparam int KIND_RESEND   = 2;            // a sequence number released as PASS before
  localparam int KIND_COPY     = 3;            // repeats the descriptor just before it
  localparam int KIND_PROBE    = 4;            // SA init checks, disposition set by the sender
  localparam int KIND_CONFLICT = 5;            // result on two lanes at once

  typedef struct {
    int        kind;
    bit [8:0]  sa;
    bit [31:0] seq;
    bit [86:0] handle;
    int        original;
    int        expected;
    longint    accept_edge;
    longint    accept_index;
    bit        dispatched;
    longint    result_edge;
    longint    release_edge;
  } packet_t;

  packet_t     packets[int];
  int          serial_next   = 1;
  int          send_queue[$];
  int          urgent_queue[$];
  int          in_order[$];                    // accepted, not yet released
  int          serial_of_tag[128];
  longint      accepted      = 0;
  longint      last_dispatch_index = -1;
  longint      released      = 0;
  int          seen_disposition[8];

  bit [8:0]    traffic_sa[TRAFFIC_SAS];
  bit [8:0]    init_sa[INIT_SAS];
  bit [31:0]   next_seq[512];
  bit [31:0]   passed_seq[512][$];
  bit [31:0]   conflict_seq = 1;

  function automatic int new_packet(int kind, bit [8:0] sa, bit [31:0] seq, int original, int expected);
    packet_t p;
    p.kind         = kind;
    p.sa           = sa;
    p.seq          = seq;
    p.handle       = {23'($urandom()), 32'($urandom()), 32'(serial_next)};
    p.original     = original;
    p.expected     = expected;
    p.accept_edge  = -1;
    p.accept_index = -1;
    p.dispatched   = 0;
    p.result_edge  = -1;
    p.release_edge = -1;
    packets[serial_next] = p;
    serial_next++;
    return serial_next - 1;
  endfunction

  // RELEASE COUNTS
  // Edge times of the releases that each counter takes, for bounds on a read.
  realtime drop_times[$];
  realtime replay_times[$];

  function automatic longint counted_before(ref realtime times[$], input realtime t);
    longint count;
    count = 0;
    foreach (times[i])
      if (times[i] < t)
        count++;
    return count;
  endfunction

  // LANE PLAN
  bit [47:0]   lane_plan[longint][$];          // words by the core_clk edge that takes them
  int          plan_serial[longint][$];

  function automatic void plan_result(longint due, bit [47:0] word, int serial, int copies);
    while (lane_plan.exists(due) && lane_plan[due].size() > 8 - copies)
      due++;
    for (int i = 0; i < copies; i++) begin
      lane_plan[due].push_back(word);
      plan_serial[due].push_back(serial);
    end
  endfunction

  // SHARED STATE
  longint      cycle          = 0;
  bit          armed          = 0;
  bit          traffic_on     = 0;
  bit          finished       = 0;
  int          stray_request  = 0;
  int          stray_done     = 0;
  realtime     stray_time     = -1.0;
  realtime     conflict_time  = -1.0;
  realtime     enable_off_from  = 1.0e15;
  realtime     enable_off_until = 1.0e15;

  // Port outputs may change only at their own rising edge
  always @(bus.pd_ready or bus.dsp_valid or bus.cd_valid)
    if (armed && $realtime != core_rise_time)
      fail("pd_ready, dsp_valid or cd_valid changed between core_clk edges");

  always @(bus.reg_ack)
    if (armed && $realtime != reg_rise_time)
      fail("reg_ack changed between reg_clk edges");

  // CORE SIDE
  // Everything is done at the falling edge: the outputs read there and the inputs driven there
  // are what the next rising edge sees.
  bit          pd_open   = 0;
  int          pd_serial = 0;
  bit          dsp_held  = 0;
  bit [127:0]  dsp_held_data;
  bit          cd_held   = 0;
  bit [127:0]  cd_held_data;

  initial
    forever begin
      @(negedge bus.core_clk);
      if (armed)
        core_step();
    end

  always @(posedge bus.core_clk)
    cycle++;

  task automatic core_step();
    longint  edge_number;
    realtime edge_time;
    logic    ready;
    logic    dsp_valid;
    logic    cd_valid;
    bit      dsp_ready;
    bit      cd_ready;
    bit [47:0] words[$];
    int      serials[$];
    edge_number = cycle + 1;
    edge_time   = $realtime + core_period / 2.0;
    ready       = bus.pd_ready;
    dsp_valid   = bus.dsp_valid;
    cd_valid    = bus.cd_valid;

    if (ready === 1'b1 && $realtime > enable_off_from && $realtime < enable_off_until)
      fail("pd_ready high while ENABLE is clear");

    // parser
    if (!pd_open)
      next_descriptor();
    bus.pd_valid = pd_open;
    if (pd_open)
      bus.pd_data = {packets[pd_serial].handle, packets[pd_serial].seq, packets[pd_serial].sa};
    if (pd_open && ready === 1'b1) begin
      packets[pd_serial].accept_edge  = edge_number;
      packets[pd_serial].accept_index = accepted;
      serial_of_tag[accepted % 128] = pd_serial;
      in_order.push_back(pd_serial);
      accepted++;
      pd_open = 0;
    end

    // dispatch
    if (dsp_held && (dsp_valid !== 1'b1 || bus.dsp_data !== dsp_held_data))
      fail("dsp_valid or dsp_data changed while dsp_ready was low");
    dsp_ready     = chance(90);
    bus.dsp_ready = dsp_ready;
    dsp_held      = dsp_valid === 1'b1 && !dsp_ready;
    dsp_held_data = bus.dsp_data;
    if (dsp_valid === 1'b1 && dsp_ready)
      take_dispatch(edge_number, bus.dsp_data);

    // release
    if (cd_held && (cd_valid !== 1'b1 || bus.cd_data !== cd_held_data))
      fail("cd_valid or cd_data changed while cd_ready was low");
    cd_ready     = chance(90);
    bus.cd_ready = cd_ready;
    cd_held      = cd_valid === 1'b1 && !cd_ready;
    cd_held_data = bus.cd_data;
    if (cd_valid === 1'b1 && cd_ready)
      take_release(edge_number, edge_time, bus.cd_data);

    // lane results
    if (stray_request != stray_done)
      plan_stray(edge_number, edge_time);
    for (int lane = 0; lane < 8; lane++)
      bus.lane_valid[lane] = 1'b0;
    if (lane_plan.exists(edge_number)) begin
      words   = lane_plan[edge_number];
      serials = plan_serial[edge_number];
      lane_plan.delete(edge_number);
      plan_serial.delete(edge_number);
      foreach (words[i]) begin
        bus.lane_valid[i] = 1'b1;
        bus.lane_data[i]  = words[i];
        if (serials[i] > 0)
          packets[serials[i]].result_edge = edge_number;
      end
    end
  endtask

  task automatic next_descriptor();
    int      serial;
    int      choice;
    bit [8:0] sa;
    if (urgent_queue.size() > 0) begin
      pd_serial = urgent_queue.pop_front();
      pd_open   = 1;
      return;
    end
    // a copy still queued when the traffic stops is sent in the drain
    if (send_queue.size() == 0 && traffic_on && chance(60)) begin
      sa     = traffic_sa[$urandom_range(TRAFFIC_SAS - 1, 0)];
      choice = $urandom_range(99, 0);
      if (choice < 12 && passed_seq[sa].size() > 0) begin
        send_queue.push_back(new_packet(KIND_RESEND, sa, passed_seq[sa][$urandom_range(passed_seq[sa].size() - 1, 0)],
                                        0, REPLAY));
      end else if (choice < 22) begin
        send_queue.push_back(new_packet(KIND_FORGED, sa, next_seq[sa]++, 0, ICV_FAIL));
      end else if (choice < 32) begin
        serial = new_packet(KIND_NEW, sa, next_seq[sa]++, 0, PASS);
        send_queue.push_back(serial);
        send_queue.push_back(new_packet(KIND_COPY, sa, packets[serial].seq, serial, -1));
      end else begin
        send_queue.push_back(new_packet(KIND_NEW, sa, next_seq[sa]++, 0, PASS));
      end
    end
    if (send_queue.size() > 0) begin
      pd_serial = send_queue.pop_front();
      pd_open   = 1;
    end
  endtask

  task automatic take_dispatch(longint edge_number, bit [127:0] word);
    int     serial;
    longint latency;
    serial = serial_of_tag[word[6:0]];
    if (word[6:0] >= accepted || packets[serial].release_edge >= 0) begin
      fail($sformatf("dispatch of tag %0d, which holds no packet", word[6:0]));
      return;
    end
    if (packets[serial].dispatched)
      fail($sformatf("tag %0d dispatched twice", word[6:0]));
    if (packets[serial].accept_index <= last_dispatch_index)
      fail($sformatf("tag %0d dispatched out of order", word[6:0]));
    if (packets[serial].kind == KIND_RESEND || (packets[serial].kind == KIND_PROBE && packets[serial].expected != PASS))
      fail($sformatf("SA %0d seq %0d dispatched, expected a REPLAY", packets[serial].sa, packets[serial].seq));
    if (word[15:7] != packets[serial].sa || word[47:16] != packets[serial].seq || word[79:48] != 0 ||
        word[127:80] != packets[serial].handle[47:0])
      fail($sformatf("dispatch tag %0d: SA %0d seq %0d high %0d, expected SA %0d seq %0d high 0", word[6:0],
                     word[15:7], word[47:16], word[79:48], packets[serial].sa, packets[serial].seq));
    packets[serial].dispatched = 1;
    last_dispatch_index = packets[serial].accept_index;
    latency = $urandom_range(40, 8);
    plan_result(edge_number + latency, {word[46:16], word[15:7], packets[serial].kind != KIND_FORGED, word[6:0]},
                serial, packets[serial].kind == KIND_CONFLICT ? 2 : 1);
  endtask

  // A stray result names a tag that is in use with an SA echo that no packet has, so it is
  // dropped and raises RESULT_ERROR whatever the tag's state.
  task automatic plan_stray(longint edge_number, realtime edge_time);
    bit [6:0] tag;
    if (lane_plan.exists(edge_number) && lane_plan[edge_number].size() >= 8)
      return;
    do
      tag = 7'($urandom());
    while (lane_plan.exists(edge_number) && lane_plan[edge_number].size() > 0 &&
           has_tag(lane_plan[edge_number], tag));
    lane_plan[edge_number].push_back({31'($urandom()), STRAY_SA, 1'($urandom()), tag});
    plan_serial[edge_number].push_back(0);
    stray_time = edge_time;
    stray_done++;
  endtask

  function automatic bit has_tag(bit [47:0] words[$], bit [6:0] tag);
    foreach (words[i])
      if (words[i][6:0] == tag)
        return 1;
    return 0;
  endfunction

  task automatic take_release(longint edge_number, realtime edge_time, bit [127:0] word);
    int     serial;
    int     observed;
    int     expected;
    bit     allowed;
    packet_t p;
    if (in_order.size() == 0) begin
      fail("release with no packet in flight");
      return;
    end
    serial   = in_order.pop_front();
    p        = packets[serial];
    observed = word[2:0];
    expected = p.expected;
    allowed  = observed == expected;

    // a copy is a DUPLICATE while its original is pending, a REPLAY once that is released
    if (p.kind == KIND_COPY) begin
      longint original_release;
      original_release = packets[p.original].release_edge;
      if (p.accept_edge + PRECHECK_BOUND < original_release) begin
        expected = DUPLICATE;
        allowed  = observed == DUPLICATE;
      end else if (p.accept_edge > original_release) begin
        expected = REPLAY;
        allowed  = observed == REPLAY;
      end else begin
        expected = DUPLICATE;
        allowed  = observed == DUPLICATE || observed == REPLAY || (observed == LATE_REPLAY && p.dispatched);
      end
    end
    if (!allowed)
      fail($sformatf("release of SA %0d seq %0d (kind %0d): %s, expected %s", p.sa, p.seq, p.kind,
                     disposition_name(observed), disposition_name(expected)));
    if (word[11:3] != p.sa || word[127:41] != p.handle || word[40:13] != 0)
      fail($sformatf("release of SA %0d seq %0d: SA %0d handle 0x%0h reserved 0x%0h", p.sa, p.seq, word[11:3],
                     word[127:41], word[40:13]));
    if (word[12] != p.dispatched)
      fail($sformatf("release of SA %0d seq %0d: dispatched bit %b, dispatch %0s", p.sa, p.seq, word[12],
                     p.dispatched ? "seen" : "not seen"));
    if (p.dispatched && (p.result_edge < 0 || edge_number - p.result_edge < RESULT_LEAD))
      fail($sformatf("release of SA %0d seq %0d at edge %0d, lane result at edge %0d", p.sa, p.seq, edge_number,
                     p.result_edge));

    packets[serial].release_edge = edge_number;
    released++;
    seen_disposition[observed]++;
    if (observed != PASS)
      drop_times.push_back(edge_time);
    if (counts_as_replay(observed))
      replay_times.push_back(edge_time);
    if (observed == PASS && p.kind == KIND_NEW)
      passed_seq[p.sa].push_back(p.seq);
    if (observed == RESULT_CONFLICT)
      conflict_time = edge_time;
  endtask

  // REGISTER PORT
  bit          req_at_edge  = 0;
  bit          ack_at_edge  = 0;
  bit [31:0]   status_expected = 32'h1;

  always @(posedge bus.reg_clk)
    req_at_edge <= bus.reg_req;

  // reg_ack rises only on a sampled request and falls only after the request has fallen
  initial
    forever begin
      @(negedge bus.reg_clk);
      if (armed && bus.reg_ack === 1'b1 && !ack_at_edge && !req_at_edge)
        fail("reg_ack rose at an edge that sampled reg_req low");
      if (armed && bus.reg_ack === 1'b0 && ack_at_edge && req_at_edge)
        fail("reg_ack fell at an edge that sampled reg_req high");
      ack_at_edge = bus.reg_ack === 1'b1;
    end

  // Called just after a falling edge of reg_clk. Edge 0 is the next rising edge, which samples
  // reg_req high; every later sample is taken at a falling edge, after the rising edge counted.
  task automatic reg_access(input bit write, input bit [15:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output realtime edge0_time, output realtime ack_time);
    realtime edge_time[$];
    int      edges;
    int      bound;
    bit      is_init;
    is_init = write && address[15:2] == ADDR_SA_INIT[15:2];
    bound   = is_init ? INIT_BOUND : ACCESS_BOUND;
    bus.reg_req   = 1'b1;
    bus.reg_write = write;
    bus.reg_addr  = address;
    bus.reg_wdata = wdata;

    edges = -1;
    do begin
      @(negedge bus.reg_clk);
      edges++;
      edge_time.push_back(reg_rise_time);
      if (edges == 1)
        request_bins[phase_bin(reg_rise_time)]++;
    end while (bus.reg_ack !== 1'b1 && edges < 200);
    if (edges >= 200) begin
      fail($sformatf("register access to 0x%04h never acknowledged", address));
      finish_run();
    end
    rdata      = bus.reg_rdata;
    edge0_time = edge_time[0];
    ack_time   = edge_time[edges];
    if (edges > bound)
      fail($sformatf("register access to 0x%04h acknowledged after %0d reg_clk edges, bound %0d", address, edges,
                     bound));
    if (is_init)
      init_edges[edges]++;
    else
      access_edges[edges]++;
    if (edges >= 2)
      ack_bins[phase_bin(edge_time[edges - 2])]++;
    if (!is_init && edges >= 2)
      bin_age(edge_time[1], edge_time[edges - 2]);

    // return to idle, holding reg_rdata while reg_ack is high
    bus.reg_req   = 1'b0;
    bus.reg_write = 1'b0;
    bus.reg_addr  = 16'($urandom());
    bus.reg_wdata = $urandom();
    edges = -1;
    do begin
      @(negedge bus.reg_clk);
      edges++;
      if (bus.reg_ack === 1'b1 && !write && bus.reg_rdata !== rdata)
        fail($sformatf("reg_rdata changed while reg_ack was high, read of 0x%04h", address));
    end while (bus.reg_ack !== 1'b0 && edges < 200);
    if (edges > 6)
      fail($sformatf("reg_ack fell %0d reg_clk edges after reg_req was sampled low, bound 6", edges));
  endtask

  // The core raises the acknowledge of an ordinary access at the third core_clk edge after the
  // one that first samples the request level, as the access bound of the interface counts it
  // without an edge lost to metastability.
  function automatic void bin_age(realtime launch, realtime caught);
    int     launch_phase;
    longint age_ps;
    longint period_ps;
    period_ps    = longint'(core_period * 1000.0);
    launch_phase = phase_ps(launch);
    if (launch_phase == 0)
      return;
    age_ps = longint'((caught - launch) * 1000.0) - (period_ps - launch_phase) - 3 * period_ps;
    if (age_ps >= period_ps)
      ages_older++;
    else if (age_ps > 0)
      age_bins[int'(age_ps * PHASE_BINS / period_ps)]++;
  endfunction

  task automatic reg_write(bit [15:0] address, bit [31:0] wdata);
    bit [31:0] rdata;
    realtime   edge0_time;
    realtime   ack_time;
    reg_access(1, address, wdata, rdata, edge0_time, ack_time);
  endtask

  task automatic expect_read(bit [15:0] address, bit [31:0] expected, string what);
    bit [31:0] data;
    realtime   edge0_time;
    realtime   ack_time;
    reg_access(0, address, '0, data, edge0_time, ack_time);
    if (data !== expected)
      fail($sformatf("%s: register 0x%04h read 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  // A live low word lies between the releases counted before edge 0 and those before reg_ack rose
  task automatic check_counter(bit [15:0] low_address, ref realtime times[$], input string name);
    bit [31:0] data;
    realtime   edge0_time;
    realtime   ack_time;
    longint    least;
    longint    most;
    reg_access(0, low_address, '0, data, edge0_time, ack_time);
    least = counted_before(times, edge0_time);
    most  = counted_before(times, ack_time);
    if (data < least || data > most)
      fail($sformatf("%s_LO read %0d, expected %0d to %0d", name, data, least, most));
    expect_read(low_address + 16'h4, 32'h0, {name, "_HI"});
  endtask

  task automatic wait_core_cycles(int count);
    repeat (count)
      @(posedge bus.core_clk);
    @(negedge bus.reg_clk);
  endtask

  task automatic wait_released(int serial);
    longint waited;
    waited = 0;
    while (packets[serial].release_edge < 0) begin
      @(posedge bus.core_clk);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("SA %0d seq %0d not released", packets[serial].sa, packets[serial].seq));
        finish_run();
      end
    end
    @(negedge bus.reg_clk);
  endtask

  // SA init of an SA with a committed packet: the same packet is new again after the init's
  // acknowledge, and a replay once more after that.
  task automatic sa_init_round(bit [8:0] sa);
    int        serial;
    bit [31:0] seq;
    seq    = next_seq[sa]++;
    serial = new_packet(KIND_PROBE, sa, seq, 0, PASS);
    urgent_queue.push_back(serial);
    wait_released(serial);
    reg_write(ADDR_SA_INIT, {23'($urandom()), sa});
    serial = new_packet(KIND_PROBE, sa, seq, 0, PASS);
    urgent_queue.push_back(serial);
    wait_released(serial);
    serial = new_packet(KIND_PROBE, sa, seq, 0, REPLAY);
    urgent_queue.push_back(serial);
    wait_released(serial);
  endtask

  task automatic stray_result_round();
    stray_request++;
    while (stray_done != stray_request)
      @(posedge bus.core_clk);
    wait_core_cycles(4);
    status_expected[1] = 1'b1;
    expect_read(ADDR_STATUS, status_expected, "STATUS after a stray result");
    reg_write(ADDR_STATUS, {$urandom()} & ~32'h6);
    expect_read(ADDR_STATUS, status_expected, "STATUS after writing 0");
    reg_write(ADDR_STATUS, {$urandom()} & ~32'h4 | 32'h2);
    status_expected[1] = 1'b0;
    expect_read(ADDR_STATUS, status_expected, "STATUS after clearing RESULT_ERROR");
  endtask

  task automatic conflict_round();
    int serial;
    serial = new_packet(KIND_CONFLICT, CONFLICT_SA, conflict_seq++, 0, RESULT_CONFLICT);
    urgent_queue.push_back(serial);
    wait_released(serial);
    status_expected[2] = 1'b1;
    expect_read(ADDR_STATUS, status_expected, "STATUS after a conflict");
    reg_write(ADDR_STATUS, {$urandom()} & ~32'h2 | 32'h4);
    status_expected[2] = 1'b0;
    expect_read(ADDR_STATUS, status_expected, "STATUS after clearing RESULT_CONFLICT");
  endtask

  task automatic enable_round();
    bit [31:0] data;
    realtime   edge0_time;
    realtime   ack_time;
    reg_access(1, ADDR_CONTROL, {$urandom()} & ~32'h1, data, edge0_time, ack_time);
    enable_off_from = ack_time;
    expect_read(ADDR_CONTROL, 32'h0, "CONTROL after clearing ENABLE");
    repeat ($urandom_range(12, 4))
      @(negedge bus.reg_clk);
    enable_off_until = $realtime;
    reg_write(ADDR_CONTROL, {$urandom()} | 32'h1);
    expect_read(ADDR_CONTROL, 32'h1, "CONTROL after setting ENABLE");
    enable_off_from  = 1.0e15;
    enable_off_until = 1.0e15;
  endtask

  // Ordinary accesses: reads, writes that must change nothing, and counters
  task automatic plain_access();
    bit [15:0] address;
    bit [31:0] wdata;
    case ($urandom_range(7, 0))
      0: expect_read(ADDR_ID | 16'($urandom_range(3, 0)), ID_VALUE, "ID");
      1: begin
        reg_write(ADDR_CONTROL, {$urandom()} | 32'h1);
        expect_read(ADDR_CONTROL, 32'h1, "CONTROL");
      end
      2: check_counter(ADDR_DROP_LO, drop_times, "DROP");
      3: check_counter(ADDR_REPLAY_LO, replay_times, "REPLAY");
      4: begin
        address = {14'($urandom_range(16383, 8)), 2'($urandom())};
        expect_read(address, 32'h0, "unmapped address");
      end
      5: begin
        // an unmapped write that would clear ENABLE or start an init of a live SA if decoded
        address = {14'($urandom_range(16383, 8)), 2'($urandom())};
        wdata   = {$urandom()} & ~32'h1;
        if (chance(50))
          wdata[8:0] = traffic_sa[$urandom_range(TRAFFIC_SAS - 1, 0)];
        reg_write(address, wdata);
      end
      6: begin
        case ($urandom_range(3, 0))
          0: address = ADDR_ID;
          1: address = ADDR_DROP_LO;
          2: address = ADDR_REPLAY_HI;
          default: address = ADDR_DROP_HI;
        endcase
        reg_write(address, $urandom());
        expect_read(ADDR_ID, ID_VALUE, "ID after a write to a read-only register");
      end
      default: begin
        expect_read(ADDR_SA_INIT, 32'h0, "SA_INIT");
        expect_read(ADDR_STATUS, status_expected, "STATUS");
      end
    endcase
  endtask

  // RUN CONTROL
  task automatic finish_run();
    int request_seen;
    int ack_seen;
    int ages_seen;
    int min_phases;
    int min_ages;
    if (finished)
      return;
    finished = 1;
    min_phases = PHASE_BINS;
    min_ages   = 0;
    void'($value$plusargs("min_phases=%d", min_phases));
    void'($value$plusargs("min_ack_ages=%d", min_ages));
    request_seen = 0;
    ack_seen     = 0;
    $display("phases within the core_clk cycle (%0d bins of %0.1f ps): request passed, acknowledge caught",
             PHASE_BINS, core_period * 1000.0 / PHASE_BINS);
    for (int i = 0; i < PHASE_BINS; i++) begin
      $display("  %4.0f to %4.0f ps  %5d  %5d", core_period * 1000.0 * i / PHASE_BINS,
               core_period * 1000.0 * (i + 1) / PHASE_BINS, request_bins[i], ack_bins[i]);
      request_seen += request_bins[i] > 0;
      ack_seen     += ack_bins[i] > 0;
    end
    ages_seen = 0;
    $display("age of the acknowledge at the edge that catches it, ordinary accesses (%0d bins of %0.1f ps)",
             PHASE_BINS, core_period * 1000.0 / PHASE_BINS);
    for (int i = 0; i < PHASE_BINS; i++) begin
      $display("  %4.0f to %4.0f ps  %5d", core_period * 1000.0 * i / PHASE_BINS,
               core_period * 1000.0 * (i + 1) / PHASE_BINS, age_bins[i]);
      ages_seen += age_bins[i] > 0;
    end
    $display("  a cycle or more    %5d", ages_older);
    note($sformatf("acknowledge ages under a cycle seen %0d of %0d, at least %0d needed", ages_seen, PHASE_BINS,
                   min_ages));
    if (ages_seen < min_ages)
      fail($sformatf("the acknowledge was caught at %0d of %0d ages under a core_clk cycle, fewer than %0d", ages_seen,
                     PHASE_BINS, min_ages));
    foreach (access_edges[edges])
      $display("ordinary accesses acknowledged after %0d edges: %0d", edges, access_edges[edges]);
    foreach (init_edges[edges])
      $display("SA_INIT writes acknowledged after %0d edges: %0d", edges, init_edges[edges]);
    note($sformatf("request phases seen %0d of %0d, acknowledge phases %0d of %0d, at least %0d needed",
                   request_seen, PHASE_BINS, ack_seen, PHASE_BINS, min_phases));
    if (request_seen < min_phases || ack_seen < min_phases)
      fail($sformatf("the crossings met %0d and %0d phases of core_clk, fewer than %0d", request_seen, ack_seen,
                     min_phases));
    note($sformatf("%0d packets released in %0d core_clk cycles", released, cycle));
    $display("dispositions: PASS %0d REPLAY %0d DUPLICATE %0d ICV_FAIL %0d LATE_REPLAY %0d SA_INIT %0d RESULT_CONFLICT %0d",
             seen_disposition[PASS], seen_disposition[REPLAY], seen_disposition[DUPLICATE], seen_disposition[ICV_FAIL],
             seen_disposition[LATE_REPLAY], seen_disposition[SA_INIT], seen_disposition[RESULT_CONFLICT]);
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
  initial begin
    bit [31:0] data;
    realtime   edge0_time;
    realtime   ack_time;
    int        seed;
    int        steps;
    int        polls;
    int        waited;
    seed  = 1;
    steps = 160;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("steps=%d", steps));
    void'($urandom(seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("reg_period_ns=%f", reg_period));
    if ($value$plusargs("reg_period_cycles=%f", reg_cycles))
      reg_period = reg_cycles * core_period;
    note($sformatf("register crossing: core period %0.3f ns, reg period %0.3f ns, jitter %0d ps, seed %0d",
                   core_period, reg_period, reg_jitter_ps, seed));

    // SAs: 510 and 511 are kept for the conflict and the stray results
    for (int i = 0; i < TRAFFIC_SAS + INIT_SAS; i++) begin
      bit [8:0] sa;
      bit       taken;
      do begin
        sa    = 9'($urandom_range(509, 0));
        taken = 0;
        for (int j = 0; j < i; j++)
          taken |= (j < TRAFFIC_SAS ? traffic_sa[j] : init_sa[j - TRAFFIC_SAS]) == sa;
      end while (taken);
      if (i < TRAFFIC_SAS)
        traffic_sa[i] = sa;
      else
        init_sa[i - TRAFFIC_SAS] = sa;
    end
    foreach (next_seq[i])
      next_seq[i] = 1;

    // reset and bring-up
    #(5.0 * 6 + 0.37);
    bus.core_rst_n = 1'b1;
    #(1.52);
    bus.reg_rst_n = 1'b1;
    repeat (4) @(posedge bus.core_clk);
    armed = 1;
    @(negedge bus.reg_clk);
    polls = 0;
    do begin
      reg_access(0, ADDR_STATUS, '0, data, edge0_time, ack_time);
      polls++;
    end while (data[0] !== 1'b1 && polls < 400);
    if (data[0] !== 1'b1)
      fail("SWEEP_DONE never set");
    expect_read(ADDR_ID, ID_VALUE, "ID");
    reg_write(ADDR_CONTROL, 32'h1);
    expect_read(ADDR_CONTROL, 32'h1, "CONTROL");
    traffic_on = 1;

    // accesses against traffic
    for (int step = 0; step < steps; step++) begin
      if (step % 20 == 7)
        sa_init_round(init_sa[(step / 20) % INIT_SAS]);
      else if (step % 40 == 13)
        stray_result_round();
      else if (step % 40 == 33)
        conflict_round();
      else if (step % 80 == 55)
        enable_round();
      else
        plain_access();
      repeat ($urandom_range(2, 0))
        @(negedge bus.reg_clk);
    end

    // drain, then exact counts
    traffic_on = 0;
    waited = 0;
    while ((pd_open || send_queue.size() > 0 || in_order.size() > 0) && waited < 20000) begin
      @(posedge bus.core_clk);
      waited++;
    end
    if (waited >= 20000)
      fail($sformatf("%0d packets not released after the traffic stopped", in_order.size()));
    wait_core_cycles(8);
    expect_read(ADDR_DROP_LO, 32'(drop_times.size()), "DROP_LO after the drain");
    expect_read(ADDR_DROP_HI, 32'h0, "DROP_HI after the drain");
    expect_read(ADDR_REPLAY_LO, 32'(replay_times.size()), "REPLAY_LO after the drain");
    expect_read(ADDR_REPLAY_HI, 32'h0, "REPLAY_HI after the drain");
    expect_read(ADDR_STATUS, status_expected, "STATUS after the drain");
    if (seen_disposition[SA_INIT] != 0)
      fail($sformatf("%0d packets released as SA_INIT, none of an initialised SA was in flight",
                     seen_disposition[SA_INIT]));
    finish_run();
  end

endmodule
