Release 2.2, RTL: the commit start of the ROB head waits while the head's tag is in a valid word
of the dispatch queue (design review, item F2), and the ID register reads 0x52504C03.
'make eco-src' applies this patch to a copy of rtl/ in build/eco/src.

diff -ruN a/rtl/rpl_commit.sv b/rtl/rpl_commit.sv
--- a/rtl/rpl_commit.sv
+++ b/rtl/rpl_commit.sv
@@ -12,6 +12,7 @@
 
   // reorder buffer head
   input  logic         head_valid,
+  input  logic         head_hold,
   input  logic         head_done,
   input  logic [2:0]   head_code,
   input  logic         head_flush,
@@ -79,7 +80,10 @@
   assign head_dispatched = (head_code == DISP_PASS) | (head_code == DISP_ICV_FAIL) | (head_code == DISP_RESULT_CONFLICT);
   assign init_waiting = init_req & ~init_busy & sweep_done;
   assign init_start   = ~write_slot & init_waiting & fill_ready;
-  assign head_start   = ~write_slot & ~init_waiting & head_valid & head_done & (slot_count != SLOT_LIMIT) & (fill_ready | ~head_fills);
+  // The head does not start while its tag is still in a valid word of the dispatch queue, so a
+  // packet released with the dispatched bit at 1 was always dispatched before its release.
+  assign head_start   = ~write_slot & ~init_waiting & head_valid & head_done & (slot_count != SLOT_LIMIT) & (fill_ready | ~head_fills)
+                        & ~head_hold;
   assign fill_start   = init_start | (head_start & head_fills);
   assign c0_start     = init_start | head_start;
   assign init_window  = init_start | init_busy;
diff -ruN a/rtl/rpl_engine.sv b/rtl/rpl_engine.sv
--- a/rtl/rpl_engine.sv
+++ b/rtl/rpl_engine.sv
@@ -127,6 +127,8 @@
   logic [8:0]       head_sa;
   logic [31:0]      head_seq;
   logic             head_start;
+  logic             head_hold;
+  logic [6:0]       head_tag;
   logic [127:0]     head_desc;
   logic             retire;
   logic             init_req;
@@ -150,6 +152,8 @@
     .dsp_valid    (dsp_valid),
     .dsp_ready    (dsp_ready),
     .dsp_data     (dsp_data),
+    .queue_held   (head_hold),
+    .queue_held_tag(head_tag),
     .store_read   (pre_read),
     .store_read_sa(pre_sa),
     .store_window (pre_window),
@@ -208,6 +212,7 @@
     .head_seq       (head_seq),
     .head_start     (head_start),
     .head_desc      (head_desc),
+    .head_tag       (head_tag),
     .retire         (retire)
   );
 
@@ -239,6 +244,7 @@
     .write_slot        (write_slot),
     .sweep_done        (sweep_done),
     .head_valid        (head_valid),
+    .head_hold         (head_hold),
     .head_done         (head_done),
     .head_code         (head_code),
     .head_flush        (head_flush),
diff -ruN a/rtl/rpl_pkg.sv b/rtl/rpl_pkg.sv
--- a/rtl/rpl_pkg.sv
+++ b/rtl/rpl_pkg.sv
@@ -27,6 +27,6 @@
   localparam logic [15:0] ADDR_REPLAY_LO = 16'h0018;
   localparam logic [15:0] ADDR_REPLAY_HI = 16'h001C;
 
-  localparam logic [31:0] ENGINE_ID = 32'h52504C02;
+  localparam logic [31:0] ENGINE_ID = 32'h52504C03;
 
 endpackage
diff -ruN a/rtl/rpl_precheck.sv b/rtl/rpl_precheck.sv
--- a/rtl/rpl_precheck.sv
+++ b/rtl/rpl_precheck.sv
@@ -17,6 +17,8 @@
   output logic         dsp_valid,
   input  logic         dsp_ready,
   output logic [127:0] dsp_data,
+  output logic         queue_held,
+  input  logic [6:0]   queue_held_tag,
 
   // pre-check copy of the window store
   output logic         store_read,
@@ -286,6 +288,20 @@
   assign dsp_valid  = (queue_count != 2'd0) & ~rst;
   assign dsp_data   = queue_word[queue_head];
 
+  // A word stays valid from its push to its transfer. The valid terms are written as the gates
+  // that compute them in the metal change on the 2.1 layout: with a count of 3, which the queue
+  // never reaches, both words count as valid, and equivalence compares next states from any
+  // start state (design review, item M1).
+  logic [1:0] queue_valid;
+  logic [1:0] queue_match;
+
+  for (genvar s = 0; s < 2; s++) begin : g_held
+    assign queue_valid[s] = queue_count[1] | (queue_count[0] & (queue_head == 1'(s)));
+    assign queue_match[s] = queue_valid[s] & (queue_word[s][6:0] == queue_held_tag);
+  end
+
+  assign queue_held = |queue_match;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       queue_head  <= 1'b0;
diff -ruN a/rtl/rpl_rob.sv b/rtl/rpl_rob.sv
--- a/rtl/rpl_rob.sv
+++ b/rtl/rpl_rob.sv
@@ -50,6 +50,7 @@
   output logic [31:0]       head_seq,
   input  logic              head_start,
   output logic [127:0]      head_desc,
+  output logic [6:0]        head_tag,
 
   // free, at the release
   input  logic              retire
@@ -77,6 +78,7 @@
   assign alloc_tag  = tail[6:0];
   assign full       = (tail[6:0] == free[6:0]) & (tail[7] != free[7]);
   assign head_valid = head != tail;
+  assign head_tag   = head[6:0];
 
   // ENTRIES
   logic [127:0][8:0]  entry_sa;
