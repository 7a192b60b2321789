Release 2.2, bench: the ID reads 0x52504C03, every release with the dispatched bit at 1 must come
after its dsp_* transfer, and new cases for the held head (design review, items F2 and J2).
'make eco-src' applies this patch to a copy of tb/ in build/eco/src.

diff -ruN a/tb/rpl_bench_pkg.sv b/tb/rpl_bench_pkg.sv
--- a/tb/rpl_bench_pkg.sv
+++ b/tb/rpl_bench_pkg.sv
@@ -13,7 +13,7 @@
   localparam bit [15:0] ADDR_DROP_HI   = 16'h0014;
   localparam bit [15:0] ADDR_REPLAY_LO = 16'h0018;
   localparam bit [15:0] ADDR_REPLAY_HI = 16'h001C;
-  localparam bit [31:0] ID_VALUE       = 32'h5250_4C02;
+  localparam bit [31:0] ID_VALUE       = 32'h5250_4C03;
 
   // LIMITS TAKEN FROM THE SPECIFICATION
   localparam int CORE_RESET_MIN = 4;         // core_clk cycles
diff -ruN a/tb/rpl_engine_tb.sv b/tb/rpl_engine_tb.sv
--- a/tb/rpl_engine_tb.sv
+++ b/tb/rpl_engine_tb.sv
@@ -137,6 +137,10 @@
   bit [127:0] cd_hold_data;
   longint     last_dsp_stall = -1;
 
+  // Cycle of each dsp_* transfer by handle bits 47:0, kept until the packet's release. A release
+  // with the dispatched bit at 1 must come after it, never at the same edge.
+  longint     dispatch_cycle_of[bit [47:0]];
+
   // Port outputs may change only at their own rising edge
   always @(bus.pd_ready or bus.dsp_valid or bus.cd_valid)
     if (bench != null && bench.armed && $realtime != core_edge_time)
@@ -291,6 +295,7 @@
       if (dsp_hold && (bus.dsp_valid !== 1'b1 || bus.dsp_data !== dsp_hold_data))
         fail($sformatf("dsp_data or dsp_valid changed while dsp_ready was low (valid %b)", bus.dsp_valid));
       if (bus.dsp_valid === 1'b1 && bus.dsp_ready) begin
+        dispatch_cycle_of[bus.dsp_data[127:80]] = bench.cycle;
         p = bench.model.dispatch(bus.dsp_data, now, bench.cycle);
         if (bench.trace)
           note($sformatf("cycle %0d dispatch tag %0d SA %0d seq 0x%08h high %0d", bench.cycle,
@@ -321,6 +326,13 @@
         if (bench.trace)
           note($sformatf("cycle %0d release SA %0d handle 0x%0h %s", bench.cycle, bus.cd_data[11:3],
                          bus.cd_data[88:41], disposition_name(bus.cd_data[2:0])));
+        if (bus.cd_data[12] && !dispatch_cycle_of.exists(bus.cd_data[88:41]))
+          fail($sformatf("release of SA %0d handle 0x%0h (%s) with the dispatched bit at 1 before its dispatch",
+                         bus.cd_data[11:3], bus.cd_data[88:41], disposition_name(bus.cd_data[2:0])));
+        else if (bus.cd_data[12] && dispatch_cycle_of[bus.cd_data[88:41]] >= bench.cycle)
+          fail($sformatf("release of SA %0d handle 0x%0h (%s) at the edge of its dispatch", bus.cd_data[11:3],
+                         bus.cd_data[88:41], disposition_name(bus.cd_data[2:0])));
+        dispatch_cycle_of.delete(bus.cd_data[88:41]);
         p = bench.model.retire(bus.cd_data, now);
         bench.released_total++;
         bench.seen_disposition[bus.cd_data[2:0]]++;
diff -ruN a/tb/rpl_engine_tests.svh b/tb/rpl_engine_tests.svh
--- a/tb/rpl_engine_tests.svh
+++ b/tb/rpl_engine_tests.svh
@@ -636,6 +636,97 @@
 endtask
 
 // BACKPRESSURE
+// Counts the cycles in which the parser offers a descriptor and pd_ready is high, and fails if the
+// held packet leaves or its word leaves dsp_*.
+task watch_held_head(int cycles, packet held, string what, output int taken);
+  taken = 0;
+  repeat (cycles) begin
+    @(posedge bus.core_clk);
+    if (bus.pd_valid && bus.pd_ready === 1'b1)
+      taken++;
+    if (held.released || bus.dsp_valid !== 1'b1 || bus.dsp_data[127:80] !== held.handle[47:0]) begin
+      fail($sformatf("%s: %s released %b, its word on dsp_* %b", what, held.describe(), held.released,
+                     bus.dsp_valid === 1'b1 && bus.dsp_data[127:80] === held.handle[47:0]));
+      return;
+    end
+  end
+endtask
+
+// A long dsp_ready stall with a held head (design review F2). A blocker keeps the head while the
+// results of the packets behind it come back during the stall, the buffer fills with two words
+// queued and pd_ready falls. A lane fault completes the first queued packet, the blocker is let
+// go under cd_ready back-pressure, and the completed packet becomes a head held by its word. An
+// SA init of its SA meets it there and is acknowledged within its bound. Everything drains in
+// order once dsp_ready rises.
+task held_head_under_stalls(bit [8:0] sa);
+  int unsigned blocker;
+  int unsigned filler[$];
+  int unsigned queued;
+  int unsigned second;
+  int unsigned waiting[$];
+  int          taken;
+  int          taken_later;
+  packet       p;
+  bit [47:0]   word;
+  latency_min   = 300;
+  latency_max   = 500;
+  forge_percent = 0;
+  blocker = send_blocker(sa, 1);
+  expect_of[blocker] = PASS;
+  for (int i = 0; i < ROB_ENTRIES - 3; i++) begin
+    filler.push_back(send(9'(sa + 1 + i % 8), 32'(100 + i)));
+    expect_of[filler[i]] = PASS;
+  end
+  wait_all_dispatched(filler[0], filler[filler.size() - 1]);
+
+  dsp_ready_percent = 0;
+  wait_cycles(4);
+  queued = send(sa + 9, 1);
+  hold(queued);
+  expect_of[queued] = SA_INIT;
+  second = send(sa + 10, 1);
+  expect_of[second] = PASS;
+  for (int i = 0; i < 4; i++)
+    waiting.push_back(send(sa + 11, 32'(i + 1)));
+  while (packet_of(queued) == null || !packet_of(queued).offered)
+    @(posedge bus.core_clk);
+  p = packet_of(queued);
+  wait_cycles(4);
+  inject(3, result_word(p, 1));
+
+  // the results behind the blocker come back while the buffer stays full
+  watch_held_head(latency_max, p, "full buffer", taken);
+  if (taken != 0 || model.in_flight() != ROB_ENTRIES)
+    fail($sformatf("full buffer: %0d descriptors taken, %0d in flight", taken, model.in_flight()));
+  if (jobs_waiting() != 1)
+    fail($sformatf("full buffer: %0d lane results outstanding, only the blocker's expected", jobs_waiting()));
+
+  cd_ready_percent = 0;
+  release_held(blocker);
+  watch_held_head(100, p, "blocker let go", taken);
+  cd_ready_percent = 30;
+  wait_released(filler[filler.size() - 1]);
+
+  // the completed packet is now the head, held by its queued word
+  watch_held_head(40, p, "held head", taken);
+  reg_write_word(ADDR_SA_INIT, 32'(sa + 9));
+  watch_held_head(200, p, "held head after the SA init", taken_later);
+  if (taken + taken_later > 1)
+    fail($sformatf("held head: %0d descriptors taken with both dispatch words queued", taken + taken_later));
+  dsp_ready_percent = 100;
+  wait_released(waiting[waiting.size() - 1]);
+  if (p.disposition != SA_INIT || !p.dispatched_bit || !p.dispatched || p.dispatch_cycle >= p.release_cycle)
+    fail($sformatf("held head: released as %s with bit %b at cycle %0d, dispatched %b at cycle %0d",
+                   disposition_name(p.disposition), p.dispatched_bit, p.release_cycle, p.dispatched, p.dispatch_cycle));
+  void'(take_job(queued, word));
+  cd_ready_percent = 100;
+  latency_min = 4;
+  latency_max = 60;
+  drain();
+  check(sa + 9, 1, PASS);
+  check(sa, 1, REPLAY);
+endtask
+
 task test_backpressure();
   int low_cycles;
   int most;
@@ -705,6 +796,8 @@
   wait_cycles(200);
   cd_ready_percent = 100;
   drain();
+
+  held_head_under_stalls(9'd320);
   final_checks();
 endtask
 
@@ -922,7 +1015,7 @@
   forge_percent = 5;
 
   // identification, SA_INIT reads and unmapped addresses
-  expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
+  expect_read(ADDR_ID, 32'h5250_4C03, 32'hFFFF_FFFF, "ID of release 2.2");
   expect_read(ADDR_SA_INIT, 0, 32'hFFFF_FFFF, "SA_INIT reads 0");
   expect_read(ADDR_CONTROL, 1, 32'hFFFF_FFFF, "CONTROL after bring-up");
   expect_read(ADDR_STATUS, 1, 32'hFFFF_FFFF, "STATUS after bring-up");
@@ -1338,6 +1431,25 @@
     if (!phase_seen[0] || !phase_seen[1])
       fail("lone rejects were accepted in one slot phase only");
   end
+
+  // every entry freed at its own release: blocks of 32 ICV fails, each block repeating the SAs and
+  // sequence numbers of the one before once that has been released, over two laps of the buffer.
+  // A copy passes the pre-check only if the entry of the earlier one dropped its pending flag.
+  begin
+    int unsigned block[$];
+    int          blocks;
+    blocks = 2 * ROB_ENTRIES / 32;
+    for (int b = 0; b <= blocks; b++) begin
+      block.delete();
+      for (int i = 0; i < 32; i++) begin
+        block.push_back(send(9'(300 + i), 32'(100 + i)));
+        forged[block[i]] = b < blocks;
+        expect_of[block[i]] = b < blocks ? ICV_FAIL : PASS;
+      end
+      wait_released(block[31]);
+      wait_cycles(4);
+    end
+  end
   final_checks();
 endtask
 
@@ -1563,44 +1675,104 @@
   check(sa, 20, PASS);
 endtask
 
-// Lane fault on a queued word: with dsp_ready low the packet's word waits on dsp_* and its entry
-// already waits for a result. Two lanes return its tag with wrong echoes, so the conflict rule
-// completes it. It leaves as RESULT_CONFLICT with bit 1 and is dispatched after its release.
-task conflict_on_queued_word(bit [8:0] sa);
+// Lane faults on a queued word (design review F2): with dsp_ready low the packet's word waits on
+// dsp_* and its entry already waits for a result. A result on its tag completes the entry, but
+// the packet stays at the head until its word has been dispatched and is released after it with
+// the bit at 1. The conflict comes on two lanes with wrong echoes. The single result is the
+// pipeline model's counterexample for release 2.1: an ICV fail with the right echoes, and a copy
+// of the packet right behind it.
+task fault_on_queued_word(bit [8:0] sa, bit [31:0] seq, bit conflict);
   int unsigned queued;
+  int unsigned copy;
   bit [47:0]   word;
   packet       p;
+  string       what;
+  what = conflict ? "conflict on a queued word" : "single result on a queued word";
   dsp_ready_percent = 0;
   wait_cycles(4);
-  queued = send(sa, 30);
+  queued = send(sa, seq);
   hold(queued);
-  expect_of[queued] = RESULT_CONFLICT;
+  expect_of[queued] = conflict ? RESULT_CONFLICT : ICV_FAIL;
+  if (!conflict) begin
+    copy = send(sa, seq);
+    expect_of[copy] = DUPLICATE;
+  end
   while (packet_of(queued) == null || !packet_of(queued).offered)
     @(posedge bus.core_clk);
   wait_cycles(4);
   p = packet_of(queued);
-  check_status("before the conflict on a queued word");
+  check_status($sformatf("before the %s", what));
   clear_status();
-  word = result_word(p, 1);
-  inject(2, {word[47:17], word[16:8] ^ 9'h1, word[7:0]});
-  inject(6, word ^ (48'h1 << 30));
-  wait_released(queued);
-  if (p.disposition != RESULT_CONFLICT || !p.dispatched_bit || !p.dispatch_late || bus.dsp_valid !== 1'b1 ||
-      bus.dsp_data[127:80] !== p.handle[47:0])
-    fail($sformatf("conflict on a queued word: released as %s, bit %b, word still on dsp_* %b, expected RESULT_CONFLICT, bit 1, word waiting",
-                   disposition_name(p.disposition), p.dispatched_bit, p.dispatch_late));
-  check_status("conflict on a queued word");
-  expect_read(ADDR_STATUS, 32'h5, 32'h7, "flags after a conflict on a queued word");
+  word = result_word(p, conflict);
+  if (conflict) begin
+    inject(2, {word[47:17], word[16:8] ^ 9'h1, word[7:0]});
+    inject(6, word ^ (48'h1 << 30));
+  end else begin
+    inject(5, word);
+  end
+
+  // far longer than the 2B + 4 edges from a result to its release
+  wait_cycles(60);
+  if (p.released || bus.dsp_valid !== 1'b1 || bus.dsp_data[127:80] !== p.handle[47:0])
+    fail($sformatf("%s: released %b before dsp_ready rose, word still on dsp_* %b", what, p.released,
+                   bus.dsp_valid === 1'b1 && bus.dsp_data[127:80] === p.handle[47:0]));
+  check_status(what);
+  expect_read(ADDR_STATUS, conflict ? 32'h5 : 32'h1, 32'h7, $sformatf("flags after the %s", what));
   dsp_ready_percent = 100;
-  for (int i = 0; i < 200 && p.dispatch_late; i++)
+  wait_released(queued);
+  if (p.disposition != expect_of[queued] || !p.dispatched_bit || p.dispatch_late || !p.dispatched ||
+      p.dispatch_cycle >= p.release_cycle)
+    fail($sformatf("%s: released as %s with bit %b at cycle %0d, dispatched %b at cycle %0d", what,
+                   disposition_name(p.disposition), p.dispatched_bit, p.release_cycle, p.dispatched && !p.dispatch_late,
+                   p.dispatch_cycle));
+  // a packet released ahead of its word has its dispatch still to come
+  for (int i = 0; i < 200 && (!p.dispatched || p.dispatch_late); i++)
     @(posedge bus.core_clk);
-  if (p.dispatch_late || p.dispatch_cycle <= p.release_cycle)
-    fail($sformatf("conflict on a queued word: dispatched at cycle %0d, released at %0d", p.dispatch_cycle,
-                   p.release_cycle));
   void'(take_job(queued, word));
+  if (!conflict)
+    wait_released(copy);
   clear_status();
-  check(sa, 30, PASS);
-  check(sa, 30, REPLAY);
+  check(sa, seq, PASS);
+  check(sa, seq, REPLAY);
+endtask
+
+// Stale dispatch words (design review J2). A word keeps its tag after its transfer, and P3 writes
+// the tail word for rejects too, so only a queued word may hold the head. X leaves one word and
+// waits for its result while Y waits in the other word behind a low dsp_ready: X must still be
+// released. A lone reject, whose tag P3 wrote into the tail word, must be released as well.
+task stale_queue_words(bit [8:0] sa, bit [8:0] other);
+  int unsigned x;
+  int unsigned y;
+  int unsigned reject;
+  packet       p;
+  longint      freed;
+  check(sa, 40, PASS);
+  x = send_blocker(sa, 41);
+  expect_of[x] = PASS;
+  wait_dispatched(x);
+  dsp_ready_percent = 0;
+  wait_cycles(2);
+  y = send(other, 41);
+  expect_of[y] = PASS;
+  while (packet_of(y) == null || !packet_of(y).offered)
+    @(posedge bus.core_clk);
+  wait_cycles(4);
+  release_held(x);
+  freed = cycle;
+  while (!packet_of(x).released && cycle < freed + 60)
+    @(posedge bus.core_clk);
+  if (!packet_of(x).released || bus.dsp_valid !== 1'b1 || bus.dsp_data[127:80] !== packet_of(y).handle[47:0])
+    fail($sformatf("stale word: X released %b within 60 cycles of its result, Y's word still waiting %b",
+                   packet_of(x).released, bus.dsp_valid === 1'b1 && bus.dsp_data[127:80] === packet_of(y).handle[47:0]));
+  dsp_ready_percent = 100;
+  wait_released(y);
+
+  reject = send(sa, 40);
+  expect_of[reject] = REPLAY;
+  wait_released(reject);
+  p = packet_of(reject);
+  if (p.release_cycle - p.accept_cycle > REJECT_RELEASE + 1)
+    fail($sformatf("stale word: lone reject released %0d cycles after its acceptance", p.release_cycle - p.accept_cycle));
 endtask
 
 // REVIEW CASES
@@ -1860,9 +2032,16 @@
   init_against_queued_words(220);
   copy_behind_held_release(221);
 
-  // reject flushed after its P3, and a lane fault on a queued word
+  // reject flushed after its P3, lane faults on a queued word, and stale dispatch words. Each
+  // fault case queues two words, so the lone pass between the rounds puts the faulted word into
+  // the other queue word in the second round.
   reject_behind_waiting_head(222, 223);
-  conflict_on_queued_word(224);
+  fault_on_queued_word(224, 30, 1);
+  fault_on_queued_word(225, 30, 0);
+  check(228, 1, PASS);
+  fault_on_queued_word(224, 31, 1);
+  fault_on_queued_word(225, 31, 0);
+  stale_queue_words(226, 227);
   final_checks();
 endtask
 
