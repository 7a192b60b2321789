Release 2.3, bench: the ID reads 0x52504C04. An access that meets a core reset, or starts while the
core holds requests off after it, is acknowledged within 12 reg_clk cycles of the first edge after
the reset, or within 6 of its edge 0 if that is later, and the return to idle counts from the later
of reg_req sampled low and that edge. The resets run goes on with reset_repeat: a core reset swept
across a write of ENABLE and across an SA init held 0 to 20 edges after reg_ack, and both resets
across a write of ENABLE. The SA init boundary sweep runs again from a later reg_clk edge when it
misses C0 = P3 or C0 = P3 + 2. The crossing bench takes the bound after a
core reset for its first accesses after the bring-up.
'make eco-src' applies this patch after the patches of release 2.2.


diff -ruN a/tb/rpl_bench_pkg.sv b/tb/rpl_bench_pkg.sv
--- a/tb/rpl_bench_pkg.sv
+++ b/tb/rpl_bench_pkg.sv
@@ -13,7 +13,7 @@
   localparam bit [15:0] ADDR_DROP_HI   = 16'h0014;
   localparam bit [15:0] ADDR_REPLAY_LO = 16'h0018;
   localparam bit [15:0] ADDR_REPLAY_HI = 16'h001C;
-  localparam bit [31:0] ID_VALUE       = 32'h5250_4C03;
+  localparam bit [31:0] ID_VALUE       = 32'h5250_4C04;
 
   // LIMITS TAKEN FROM THE SPECIFICATION
   localparam int CORE_RESET_MIN = 4;         // core_clk cycles
@@ -22,18 +22,23 @@
   localparam int ACCESS_BOUND   = 6;         // reg_clk edges, ordinary access
   localparam int INIT_BOUND     = 9;         // reg_clk edges, SA_INIT write
   localparam int SWEEP_BOUND    = 131;       // reg_clk edges, SA_INIT write behind the sweep
+  localparam int RESET_BOUND    = 12;        // reg_clk edges from the first edge after a core reset
   localparam int PRECHECK_BOUND = 6;         // core_clk cycles from accept to dispatch
   localparam int REJECT_RELEASE = 10;        // core_clk cycles from accept to release of a lone reject at B = 2
   localparam int BYPASS_ENTRIES = 2;         // the product setting, which the bench does not override
   localparam int INIT_TO_WRITE  = 2 * BYPASS_ENTRIES + 1;  // core_clk cycles from an init's C0 to its Cw
 
   // MESSAGES
-  int bench_errors = 0;
+  int    bench_errors = 0;
+  string error_context = "";   // names the case and sweep point in every error
+  string context_error = "";   // the first error under the current context
 
   function automatic void fail(string text);
     bench_errors++;
+    if (error_context != "" && context_error == "")
+      context_error = {error_context, text};
     if (bench_errors <= 40)
-      $display("[%0t] ERROR: %s", $realtime, text);
+      $display("[%0t] ERROR: %s%s", $realtime, error_context, text);
   endfunction
 
   function automatic void note(string text);
@@ -149,6 +154,11 @@
     bit [8:0]    init_active_sa;
     bit          access_cut = 0;        // the last access was cut short by a reg reset
     bit          access_reads = 0;      // the access in flight is a read
+    bit          reg_direct = 0;        // a test drives the register pins, not the requester
+    bit          direct_req = 0;
+    bit          direct_write = 0;
+    bit [15:0]   direct_addr = '0;
+    bit [31:0]   direct_wdata = '0;
     realtime     enable_ack_time = -1.0e9;  // acknowledge of the last write that set ENABLE
     realtime     init_ack_time   = -1.0e9;  // acknowledge of the last SA init
     bit [8:0]    init_ack_sa;
diff -ruN a/tb/rpl_engine_tb.sv b/tb/rpl_engine_tb.sv
--- a/tb/rpl_engine_tb.sv
+++ b/tb/rpl_engine_tb.sv
@@ -24,15 +24,15 @@
     end
   end
 
-  // reg_clk runs asynchronously, from an odd phase
+  // reg_clk runs asynchronously, from an odd phase, at the period that the test sets
   initial begin
     #(1.373);
     forever begin
       reg_edge_time = $realtime;
       bus.reg_clk = 1'b1;
-      #(reg_period / 2.0);
+      #(bench.reg_period / 2.0);
       bus.reg_clk = 1'b0;
-      #(reg_period / 2.0);
+      #(bench.reg_period / 2.0);
     end
   end
 
@@ -186,10 +186,17 @@
   initial
     forever begin
       @(negedge bus.reg_clk);
-      bus.reg_req   = next_reg_req;
-      bus.reg_write = next_reg_write;
-      bus.reg_addr  = next_reg_addr;
-      bus.reg_wdata = next_reg_wdata;
+      if (bench != null && bench.reg_direct) begin
+        bus.reg_req   = bench.direct_req;
+        bus.reg_write = bench.direct_write;
+        bus.reg_addr  = bench.direct_addr;
+        bus.reg_wdata = bench.direct_wdata;
+      end else begin
+        bus.reg_req   = next_reg_req;
+        bus.reg_write = next_reg_write;
+        bus.reg_addr  = next_reg_addr;
+        bus.reg_wdata = next_reg_wdata;
+      end
     end
 
   // CORE DOMAIN MONITOR
@@ -452,9 +459,11 @@
                                 output bit [31:0] rdata, output bit ok, input int bound);
     int      edges;
     int      first_after_reset;
+    int      idle_from;
     int      limit;
     bit      is_init;
     bit      core_hit;
+    bit      reset_before;
     int      resets_before;
     ok    = 0;
     rdata = '0;
@@ -484,6 +493,15 @@
     first_after_reset = -1;
     edges             = 0;
     resets_before     = bench.core_resets;
+
+    // An access that starts while the core holds requests off after its reset may also take the
+    // bound counted from the first reg_clk edge after the reset.
+    reset_before = 0;
+    if (!core_hit && bench.core_reset_end_time >= 0 &&
+        $realtime - bench.core_reset_end_time < RESET_BOUND * bench.reg_period) begin
+      reset_before      = 1;
+      first_after_reset = -int'($floor(($realtime - bench.core_reset_end_time) / bench.reg_period));
+    end
     forever begin
       @(posedge bus.reg_clk);
       if (bus.reg_rst_n !== 1'b1) begin
@@ -506,8 +524,13 @@
           bench.init_active_sa = wdata[8:0];
         end
       end
-      if (bench.core_in_reset || bench.core_resets != resets_before)
+      if (bench.core_in_reset || bench.core_resets != resets_before) begin
         core_hit = 1;
+        if (reset_before) begin
+          reset_before      = 0;
+          first_after_reset = -1;
+        end
+      end
       if (core_hit && first_after_reset < 0 && !bench.core_in_reset && bench.core_reset_end_time >= 0 &&
           $realtime > bench.core_reset_end_time)
         first_after_reset = edges;
@@ -529,11 +552,12 @@
     if (bench.trace)
       note($sformatf("reg %0s 0x%04h data 0x%08h after %0d edges", write ? "write" : "read", address,
                      write ? wdata : rdata, edges - 1));
-    if (limit > 0 && !core_hit && edges - 1 > limit)
+    if (limit > 0 && !core_hit && edges - 1 > limit &&
+        !(reset_before && edges - 1 - first_after_reset <= (is_init ? SWEEP_BOUND : RESET_BOUND)))
       fail($sformatf("register access to 0x%04h acknowledged after %0d reg_clk edges, bound %0d", address,
                      edges - 1, limit));
     if (limit > 0 && core_hit && first_after_reset >= 0 &&
-        edges - 1 - first_after_reset > (is_init ? SWEEP_BOUND : ACCESS_BOUND))
+        edges - 1 - first_after_reset > (is_init ? SWEEP_BOUND : RESET_BOUND))
       fail($sformatf("register access to 0x%04h acknowledged %0d reg_clk edges after the core reset ended",
                      address, edges - 1 - first_after_reset));
     bench.access_cut  = 0;
@@ -559,8 +583,9 @@
     next_reg_wdata = '0;
     next_reg_write = 1'b0;
 
-    // return to idle
-    edges = 0;
+    // return to idle, counted from the first edge after a core reset that overlaps it
+    edges     = 0;
+    idle_from = 0;
     forever begin
       @(posedge bus.reg_clk);
       if (bus.reg_rst_n !== 1'b1) begin
@@ -571,13 +596,20 @@
       if (bus.reg_ack === 1'b0)
         break;
       edges++;
+      if (bench.core_in_reset)
+        idle_from = -1;
+      else if (idle_from < 0)
+        idle_from = edges;
       if (edges > 200) begin
         fail($sformatf("reg_ack stayed high after the request for 0x%04h fell", address));
         return;
       end
     end
-    if (edges - 1 > 6)
-      fail($sformatf("reg_ack fell %0d reg_clk edges after reg_req was sampled low, bound 6", edges - 1));
+    if (idle_from < 0)
+      idle_from = edges;
+    if (edges - 1 - idle_from > 6)
+      fail($sformatf("reg_ack fell %0d reg_clk edges after reg_req was sampled low or the core reset ended, bound 6",
+                     edges - 1 - idle_from));
     ok = 1;
   endtask
 
@@ -606,12 +638,16 @@
       "window":          bench.test_window();
       "lanes":           bench.test_lanes();
       "backpressure":    bench.test_backpressure();
-      "resets":          bench.test_resets();
+      "resets": begin
+        bench.test_resets();
+        bench.test_reset_repeat();
+      end
       "registers":       bench.test_registers();
       "commit_patterns": bench.test_commit_patterns();
       "review_cases":    bench.test_review_cases();
       "mixed":           bench.test_mixed();
       "counter_carry":   bench.test_counter_carry();
+      "reset_repeat":    bench.test_reset_repeat();
       default:           fail($sformatf("unknown test %s", test));
     endcase
     finish_run();
diff -ruN a/tb/rpl_engine_tests.svh b/tb/rpl_engine_tests.svh
--- a/tb/rpl_engine_tests.svh
+++ b/tb/rpl_engine_tests.svh
@@ -907,6 +907,456 @@
   final_checks();
 endtask
 
+// RESET REPEAT
+// A register access that a core reset meets. A write whose reg_ack rose before core_rst_n fell has
+// no effect after the reset, however long the requester keeps reg_req high after reg_ack, and
+// every access is acknowledged. The test drives the register pins itself, so that reg_req can be
+// held a chosen number of edges after reg_ack rose.
+localparam int HANDSHAKE_LIMIT = 200;   // reg_clk cycles, far above every bound of the port
+localparam int READY_WINDOW    = 40;    // core_clk cycles watched after SWEEP_DONE is read as 1
+
+realtime   held_edge0;         // edge 0 of the last access on the pins
+realtime   held_ack_edge;      // the edge after which its reg_ack was first high
+int        held_edges;         // edges from edge 0 to that edge, -1 when never acknowledged
+bit        held_cut;           // dropped at a register reset
+realtime   core_fall_time;     // the last fall of core_rst_n
+bit        ready_watch;
+bit        ready_seen;
+int        repeat_points[3];
+int        repeat_failures[3];
+string     repeat_first[3];
+string     repeat_first_error[3];
+int        strict_points;      // case 1 points whose reg_ack rose before core_rst_n fell
+int        strict_watched;     // those of them whose pd_ready was watched to the sweep end
+int        overlapped_reads;   // case 3 ID reads that the core reset met
+int        overlapped_worst;   // their longest wait, in edges after the reset
+bit [31:0] offer_seq = 1;
+bit [31:0] id_reference;       // ID read with no reset near it
+
+task record_core_falls();
+  forever begin
+    @(negedge bus.core_rst_n);
+    core_fall_time = $realtime;
+  end
+endtask
+
+function void drop_request();
+  direct_req   = 1'b0;
+  direct_write = 1'b0;
+  direct_addr  = '0;
+  direct_wdata = '0;
+endfunction
+
+// The pins change at the falling edge, and reg_ack is looked at a quarter period after each rising
+// edge, so with a hold of 0 the edge after the one that raised reg_ack already samples reg_req low.
+// The access is dropped when reg_rst_n falls, as by a requester that is reset with the port.
+task held_access(input bit write, input bit [15:0] address, input bit [31:0] wdata, input int hold,
+                 output bit [31:0] rdata);
+  int edges;
+  rdata        = '0;
+  held_cut     = 0;
+  held_edges   = -1;
+  access_reads = !write;
+  reg_direct   = 1;
+  direct_write = write;
+  direct_addr  = address;
+  direct_wdata = wdata;
+  direct_req   = 1'b1;
+  @(negedge bus.reg_clk);
+
+  // request until reg_ack
+  edges = 0;
+  forever begin
+    @(posedge bus.reg_clk);
+    if (edges == 0)
+      held_edge0 = $realtime;
+    #(reg_period / 4.0);
+    if (bus.reg_rst_n !== 1'b1) begin
+      drop_request();
+      held_cut   = 1;
+      access_cut = 1;
+      reg_direct = 0;
+      return;
+    end
+    if (bus.reg_ack === 1'b1)
+      break;
+    edges++;
+    if (edges > HANDSHAKE_LIMIT) begin
+      fail($sformatf("access to 0x%04h not acknowledged %0d reg_clk cycles after its edge 0", address, edges));
+      drop_request();
+      reg_direct = 0;
+      return;
+    end
+  end
+  held_ack_edge = $realtime - reg_period / 4.0;
+  held_edges    = edges;
+  rdata         = bus.reg_rdata;
+  if (edges == 0)
+    fail($sformatf("reg_ack already high at edge 0 of the access to 0x%04h", address));
+
+  // hold after reg_ack
+  for (int h = 1; h <= hold; h++) begin
+    @(posedge bus.reg_clk);
+    #(reg_period / 4.0);
+    if (bus.reg_rst_n !== 1'b1) begin
+      held_cut   = 1;
+      access_cut = 1;
+      break;
+    end
+    if (bus.reg_ack !== 1'b1)
+      fail($sformatf("reg_ack fell %0d edges after it rose while reg_req was still high (access to 0x%04h)", h,
+                     address));
+  end
+  drop_request();
+
+  // return to idle
+  edges = 0;
+  while (!held_cut) begin
+    @(posedge bus.reg_clk);
+    #(reg_period / 4.0);
+    if (bus.reg_rst_n !== 1'b1) begin
+      held_cut   = 1;
+      access_cut = 1;
+    end
+    if (held_cut || bus.reg_ack === 1'b0)
+      break;
+    edges++;
+    if (edges > HANDSHAKE_LIMIT) begin
+      fail($sformatf("reg_ack still high %0d reg_clk cycles after reg_req fell (access to 0x%04h)", edges, address));
+      break;
+    end
+  end
+  reg_direct = 0;
+endtask
+
+task wait_core_release();
+  while (bus.core_rst_n !== 1'b1 || core_in_reset)
+    @(posedge bus.core_clk);
+endtask
+
+task wait_sweep();
+  bit [31:0] status;
+  int        polls;
+  polls = 0;
+  do begin
+    reg_read(ADDR_STATUS, status);
+    polls++;
+    if (polls > 400) begin
+      fail("SWEEP_DONE never set after core reset");
+      return;
+    end
+  end while (!status[0]);
+endtask
+
+task watch_ready();
+  while (ready_watch) begin
+    @(posedge bus.core_clk);
+    if (bus.pd_ready === 1'b1)
+      ready_seen = 1;
+  end
+endtask
+
+// pd_ready over the rest of the sweep and a window after SWEEP_DONE
+task watch_ready_to_sweep_end();
+  ready_seen  = 0;
+  ready_watch = 1;
+  fork
+    watch_ready();
+    begin
+      wait_sweep();
+      wait_cycles(READY_WINDOW);
+      ready_watch = 0;
+    end
+  join
+endtask
+
+// pd_valid stays high. An ENABLE write that is in effect before the reset lets in a packet every
+// two cycles while reg_req is held, so the queue is kept long.
+function void keep_offering();
+  while (pd_queue.size() < 64)
+    void'(send(9'd5, offer_seq++));
+endfunction
+
+// ENABLE back to 0 and every packet that it let in released. drain() would wait for the offered
+// descriptor too.
+task clear_enable();
+  int count;
+  reg_write_word(ADDR_CONTROL, 0);
+  count = 0;
+  while (model.in_flight() > 0 || jobs_waiting() > 0) begin
+    @(posedge bus.core_clk);
+    count++;
+    if (count > 20000) begin
+      fail($sformatf("%0d packets still in flight after ENABLE was cleared", model.in_flight()));
+      break;
+    end
+  end
+  keep_offering();
+endtask
+
+function void point_done(int index, string point, int errors_before);
+  repeat_points[index]++;
+  if (bench_errors > errors_before) begin
+    if (repeat_failures[index] == 0) begin
+      repeat_first[index]       = point;
+      repeat_first_error[index] = context_error;
+    end
+    repeat_failures[index]++;
+    if (repeat_failures[index] <= 20)
+      note($sformatf("failed point: %s", context_error));
+  end
+  error_context = "";
+  context_error = "";
+endfunction
+
+// A write of ENABLE that a core reset meets (case 1). The reset starts start core_clk cycles after
+// edge 0, plus the random part of a cycle that the reset helper adds.
+task repeat_enable_point(int hold, int start, bit settle);
+  bit [31:0] unused;
+  bit [31:0] control;
+  bit [31:0] control_after;
+  bit        strict;
+  int        errors;
+  string     point;
+  errors = bench_errors;
+  point  = $sformatf("H %0d, reset start %0d", hold, start);
+  error_context = $sformatf("case 1, ENABLE write, %s: ", point);
+  keep_offering();
+  enable_state = 2;
+  @(posedge bus.reg_clk);
+  fork
+    held_access(1, ADDR_CONTROL, 32'h1, hold, unused);
+    begin
+      @(posedge bus.reg_clk);
+      #(core_period * start);
+      core_reset(CORE_RESET_MIN);
+    end
+  join
+  wait_core_release();
+
+  // judged by the edge of reg_ack against the fall of core_rst_n
+  strict = held_edges >= 0 && held_ack_edge < core_fall_time;
+  point  = $sformatf("%s (core_rst_n fell %0.2f reg_clk cycles after reg_ack rose)", point,
+                     (core_fall_time - held_ack_edge) / reg_period);
+  error_context = $sformatf("case 1, ENABLE write, %s: ", point);
+  enable_state = strict ? 0 : 2;
+  reg_read(ADDR_CONTROL, control);
+  if (strict && control !== 32'h0)
+    fail($sformatf("CONTROL reads 0x%08h after the core reset, expected 0", control));
+  if (!strict && control > 1)
+    fail($sformatf("CONTROL reads 0x%08h after the core reset, expected 0 or 1", control));
+  if (!strict)
+    enable_state = control[0];
+  strict_points += strict;
+  strict_watched += strict && settle;
+
+  if (settle) begin
+    watch_ready_to_sweep_end();
+    reg_read(ADDR_CONTROL, control_after);
+    if (control_after !== control)
+      fail($sformatf("CONTROL reads 0x%08h during the sweep and 0x%08h after it", control, control_after));
+    if (ready_seen && !control[0])
+      fail("pd_ready rose after the sweep with ENABLE clear");
+    if (!ready_seen && control[0])
+      fail("pd_ready stayed low after the sweep with ENABLE set");
+  end
+  if (control[0])
+    clear_enable();
+  point_done(0, point, errors);
+endtask
+
+// Both resets, the core's released first, just after edge 0 of a write of ENABLE (case 2).
+// core_rst_n falls a tenth of a core_clk cycle later from point to point, so that the end of the
+// core reset moves past the arrival of the request level, and reg_rst_n offset cycles after it.
+task both_resets_point(int offset, int phase);
+  bit [31:0] unused;
+  bit [31:0] control;
+  int        errors;
+  string     point;
+  errors = bench_errors;
+  point  = $sformatf("reg_rst_n %0d core_clk cycles after core_rst_n, core_rst_n %0.2f cycles after edge 0", offset,
+                     0.05 + 0.1 * phase);
+  error_context = $sformatf("case 2, both resets, %s: ", point);
+  keep_offering();
+  @(posedge bus.reg_clk);
+  fork
+    held_access(1, ADDR_CONTROL, 32'h1, 0, unused);
+    begin
+      @(posedge bus.reg_clk);
+      #(core_period * (0.05 + 0.1 * phase));
+      bus.core_rst_n = 1'b0;
+      #(core_period * offset + 0.007);
+      bus.reg_rst_n = 1'b0;
+      #(core_period * CORE_RESET_MIN + 0.013);
+      bus.core_rst_n = 1'b1;
+      #(reg_period * 5 + 0.029);
+      bus.reg_rst_n = 1'b1;
+    end
+  join
+  while (bus.reg_rst_n !== 1'b1 || reg_in_reset || core_in_reset)
+    @(posedge bus.reg_clk);
+
+  enable_state = 0;
+  reg_read(ADDR_CONTROL, control);
+  if (control !== 32'h0)
+    fail($sformatf("CONTROL reads 0x%08h after both resets, expected 0", control));
+  watch_ready_to_sweep_end();
+  if (ready_seen)
+    fail("pd_ready rose after both resets without a write of ENABLE");
+  if (control[0] || ready_seen)
+    clear_enable();
+  point_done(1, point, errors);
+endtask
+
+// An SA init that a core reset meets, then a read of ID as soon as reg_ack is seen low (case 3).
+// A reset that is still running at the read's edge 0, or that falls before its reg_ack, meets the
+// read too, whose bound then counts from the first reg_clk edge after the reset ends.
+task repeat_init_point(int hold, int start);
+  bit [31:0] unused;
+  bit [31:0] id;
+  bit [8:0]  sa;
+  int        errors;
+  int        init_edges;
+  realtime   init_ack_edge;
+  bit        overlap;
+  realtime   from;
+  int        edges;
+  int        bound;
+  string     counted;
+  string     point;
+  errors = bench_errors;
+  sa     = 9'((hold * 37 + start * 11 + 3) % 512);
+  point  = $sformatf("SA %0d, H %0d, reset start %0d", sa, hold, start);
+  error_context = $sformatf("case 3, SA_INIT write, %s: ", point);
+  @(posedge bus.reg_clk);
+  fork
+    begin
+      held_access(1, ADDR_SA_INIT, 32'(sa), hold, unused);
+      init_edges    = held_edges;
+      init_ack_edge = held_ack_edge;
+      if (init_edges >= 0)
+        held_access(0, ADDR_ID, '0, 0, id);
+    end
+    begin
+      @(posedge bus.reg_clk);
+      #(core_period * start);
+      core_reset(CORE_RESET_MIN);
+    end
+  join
+  wait_core_release();
+  point = $sformatf("%s (core_rst_n fell %0.2f reg_clk cycles after reg_ack rose)", point,
+                    (core_fall_time - init_ack_edge) / reg_period);
+  error_context = $sformatf("case 3, SA_INIT write, %s: ", point);
+
+  // ID read and its bound: 6 from its edge 0, or, when the core reset met it or it started while
+  // the core still held requests off, 12 from the first reg_clk edge after the reset if that is later
+  if (init_edges >= 0 && held_edges >= 0) begin
+    overlap = core_fall_time < held_ack_edge &&
+              core_reset_end_time + RESET_BOUND * reg_period >= held_edge0;
+    edges   = int'((held_ack_edge - held_edge0) / reg_period);
+    bound   = ACCESS_BOUND;
+    counted = "its edge 0";
+    if (overlap) begin
+      from = held_edge0;
+      while (from > core_reset_end_time + reg_period)
+        from -= reg_period;
+      while (from <= core_reset_end_time)
+        from += reg_period;
+      if (int'((held_ack_edge - from) / reg_period) - RESET_BOUND < edges - ACCESS_BOUND) begin
+        edges   = int'((held_ack_edge - from) / reg_period);
+        bound   = RESET_BOUND;
+        counted = "the first reg_clk edge after the core reset";
+      end
+    end
+    overlapped_reads += overlap;
+    if (overlap && int'((held_ack_edge - held_edge0) / reg_period) > overlapped_worst)
+      overlapped_worst = int'((held_ack_edge - held_edge0) / reg_period);
+    if (edges > bound)
+      fail($sformatf("ID read acknowledged %0d reg_clk edges after %s, bound %0d", edges, counted, bound));
+    if (id !== id_reference)
+      fail($sformatf("ID read returned 0x%08h, expected 0x%08h", id, id_reference));
+  end
+  wait_sweep();
+  point_done(2, point, errors);
+endtask
+
+task report_case(int index, string name);
+  if (repeat_failures[index] > 0) begin
+    $display("[%0t] ERROR: %s: %0d of %0d sweep points failed, the first at %s", $realtime, name,
+             repeat_failures[index], repeat_points[index], repeat_first[index]);
+    $display("[%0t] ERROR: its first error: %s", $realtime, repeat_first_error[index]);
+  end else begin
+    note($sformatf("%s: %0d sweep points passed", name, repeat_points[index]));
+  end
+endtask
+
+// Case 1 reads CONTROL at every point while the sweep runs, and waits for the sweep end to watch
+// pd_ready at every fifth point only, to keep the run short. The other points start the next
+// access while the sweep still runs, which ordinary registers allow.
+task test_reset_repeat();
+  bit [31:0] unused;
+  int        nominal;
+  int        first;
+  int        last;
+  int        count;
+  watchdog_ns = 2.0e6;
+
+  // A reg_clk period of exactly five core_clk cycles at 1 GHz would hold one phase between the
+  // clocks for the whole run. The slightly longer period, which the port allows, lets the edges drift.
+  reg_period = 5.0137;
+  power_up();
+  fork
+    record_core_falls();
+  join_none
+  reg_write_word(ADDR_CONTROL, 0);
+  keep_offering();
+  reg_read(ADDR_ID, id_reference);
+  if (id_reference !== ID_VALUE)
+    fail($sformatf("ID reads 0x%08h, expected 0x%08h", id_reference, ID_VALUE));
+
+  // case 1
+  held_access(1, ADDR_CONTROL, 32'h0, 0, unused);
+  nominal = held_edges;
+  first   = int'($floor((nominal - 3) * reg_period / core_period));
+  last    = int'($ceil((nominal + 3) * reg_period / core_period));
+  note($sformatf("case 1: reg_ack %0d edges after edge 0, reset starts %0d to %0d", nominal, first, last));
+  count = 0;
+  for (int hold = 0; hold <= 20; hold++)
+    for (int start = first; start <= last; start++) begin
+      repeat_enable_point(hold, start, count % 5 == 0);
+      count++;
+    end
+  wait_sweep();
+
+  // case 2
+  for (int offset = 0; offset <= 5; offset++)
+    for (int phase = 0; phase < 10; phase++)
+      both_resets_point(offset, phase);
+
+  // case 3
+  held_access(1, ADDR_SA_INIT, 32'd511, 0, unused);
+  nominal = held_edges;
+  first   = int'($floor((nominal - 3) * reg_period / core_period));
+  last    = int'($ceil((nominal + 3) * reg_period / core_period));
+  note($sformatf("case 3: reg_ack %0d edges after edge 0, reset starts %0d to %0d", nominal, first, last));
+  for (int hold = 0; hold <= 20; hold++)
+    for (int start = first; start <= last; start++)
+      repeat_init_point(hold, start);
+
+  note($sformatf("case 1: reg_ack rose before core_rst_n fell at %0d points, %0d of them watched to the sweep end",
+                 strict_points, strict_watched));
+  note($sformatf("case 3: the core reset met %0d of the ID reads, acknowledged at most %0d edges after it ended",
+                 overlapped_reads, overlapped_worst));
+  report_case(0, "case 1, ENABLE write repeated after a core reset");
+  report_case(1, "case 2, both resets with the core released first");
+  report_case(2, "case 3, SA_INIT write and an ID read after reg_ack fell");
+
+  // traffic once ENABLE is written after the last reset
+  reg_write_word(ADDR_CONTROL, 1);
+  drain();
+  final_checks();
+endtask
+
 // COUNTER CARRY
 // A white-box run. The counters are deposited just below a carry, and the counts are read back
 // exactly around it. Only the white-box top serves the deposit.
@@ -1015,7 +1465,7 @@
   forge_percent = 5;
 
   // identification, SA_INIT reads and unmapped addresses
-  expect_read(ADDR_ID, 32'h5250_4C03, 32'hFFFF_FFFF, "ID of release 2.2");
+  expect_read(ADDR_ID, 32'h5250_4C04, 32'hFFFF_FFFF, "ID of release 2.3");
   expect_read(ADDR_SA_INIT, 0, 32'hFFFF_FFFF, "SA_INIT reads 0");
   expect_read(ADDR_CONTROL, 1, 32'hFFFF_FFFF, "CONTROL after bring-up");
   expect_read(ADDR_STATUS, 1, 32'hFFFF_FFFF, "STATUS after bring-up");
@@ -1458,7 +1908,8 @@
 // count for the watched word, and its C0 ends INIT_TO_WRITE edges earlier. The packet's P1 is
 // the first read slot after its acceptance edge and its P3 two cycles later. The result is the
 // distance of C0 from P3 in cycles, or a large value when the write was never seen.
-task init_meets_packet(bit [8:0] sa, int delay, output int unsigned target, output int offset, output bit late);
+task init_meets_packet(bit [8:0] sa, int delay, int start_edges, output int unsigned target, output int offset,
+                       output bit late);
   int     writes;
   longint write_cycle;
   longint p1_end;
@@ -1468,6 +1919,8 @@
   write_cycle = -1;
   offset      = 1000;
   late        = 0;
+  repeat (start_edges)
+    @(posedge bus.reg_clk);
   fork
     reg_write_word(ADDR_SA_INIT, 32'(sa));
     begin
@@ -1505,6 +1958,9 @@
 // never dispatched (bit 0). At the next read slot, two cycles after P3, its word is queued, so it
 // is dispatched and released as SA_INIT with the bit set. A packet whose P1 comes after the
 // init's Cw is judged on the new window.
+// Which distances a sweep of 16 rounds meets depends on the phase of reg_clk to the read slots
+// when the sweep starts, so a sweep that misses C0 = P3 or C0 = P3 + 2 is run again, up to three
+// more times, each round started one reg_clk edge later than in the sweep before.
 task init_boundary();
   int          seen[int];
   int unsigned target;
@@ -1515,9 +1971,9 @@
   string       what;
   latency_min = 24;
   latency_max = 30;
-  for (int round = 0; round < 16; round++) begin
-    sa = 9'(170 + round);
-    init_meets_packet(sa, round, target, offset, late);
+  for (int round = 0; round < 64 && (round % 16 != 0 || !seen.exists(0) || !seen.exists(2)); round++) begin
+    sa = round < 16 ? 9'(170 + round) : 9'(284 + round);
+    init_meets_packet(sa, round % 16, round / 16, target, offset, late);
     p = packet_of(target);
     if (offset != 1000 && p != null) begin
       what = $sformatf("init with C0 - P3 = %0d", offset);
diff -ruN a/tests/bench/rpl_reg_crossing_tb.sv b/tests/bench/rpl_reg_crossing_tb.sv
--- a/tests/bench/rpl_reg_crossing_tb.sv
+++ b/tests/bench/rpl_reg_crossing_tb.sv
@@ -22,6 +22,7 @@
   int      reg_jitter_ps  = 0;
   realtime core_rise_time = -1.0;
   realtime reg_rise_time  = -1.0;
+  realtime core_reset_end = -1.0;
 
   initial begin
     void'($value$plusargs("period_ns=%f", core_period));
@@ -494,9 +495,13 @@
     realtime edge_time[$];
     int      edges;
     int      bound;
+    int      reset_bound;
     bit      is_init;
     is_init = write && address[15:2] == ADDR_SA_INIT[15:2];
     bound   = is_init ? INIT_BOUND : ACCESS_BOUND;
+    reset_bound = -1;
+    if (!is_init && core_reset_end >= 0 && $realtime - core_reset_end < RESET_BOUND * reg_period)
+      reset_bound = RESET_BOUND - int'($floor(($realtime - core_reset_end) / reg_period));
     bus.reg_req   = 1'b1;
     bus.reg_write = write;
     bus.reg_addr  = address;
@@ -517,9 +522,11 @@
     rdata      = bus.reg_rdata;
     edge0_time = edge_time[0];
     ack_time   = edge_time[edges];
-    if (edges > bound)
+    // An access that starts while the core holds requests off after its reset may take the
+    // bound counted from the first edge after the reset.
+    if (edges > bound && edges > reset_bound)
       fail($sformatf("register access to 0x%04h acknowledged after %0d reg_clk edges, bound %0d", address, edges,
-                     bound));
+                     reset_bound > bound ? reset_bound : bound));
     if (is_init)
       init_edges[edges]++;
     else
@@ -824,6 +831,12 @@
     // reset and bring-up
     #(5.0 * 6 + 0.37);
     bus.core_rst_n = 1'b1;
+    fork
+      begin
+        repeat (2) @(posedge bus.core_clk);
+        core_reset_end = $realtime;
+      end
+    join_none
     #(1.52);
     bus.reg_rst_n = 1'b1;
     repeat (4) @(posedge bus.core_clk);
