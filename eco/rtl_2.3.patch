Release 2.3, RTL: after a core reset the core takes no register request until the sweep has passed
its first 16 windows, and the port lowers its request level as soon as it acknowledges, so that
no request raised before a core reset is taken after it. The ID register reads 0x52504C04.
'make eco-src' applies this patch after the patches of release 2.2.

diff -ruN a/rtl/rpl_engine.sv b/rtl/rpl_engine.sv
--- a/rtl/rpl_engine.sv
+++ b/rtl/rpl_engine.sv
@@ -85,6 +85,7 @@
   // INTERCONNECT
   logic             write_slot;
   logic             sweep_done;
+  logic             sweep_early;
   logic             traffic_enable;
   logic             pre_read;
   logic [8:0]       pre_sa;
@@ -279,6 +280,7 @@
     .rst         (core_rst),
     .write_slot  (write_slot),
     .sweep_done  (sweep_done),
+    .sweep_early (sweep_early),
     .pre_read    (pre_read),
     .pre_sa      (pre_sa),
     .pre_window  (pre_window),
@@ -307,6 +309,7 @@
     .rst           (core_rst),
     .scan_en       (scan_en),
     .sweep_done    (sweep_done),
+    .sweep_early   (sweep_early),
     .result_error  (result_error),
     .result_clash  (result_clash),
     .count_drop    (count_drop),
diff -ruN a/rtl/rpl_pkg.sv b/rtl/rpl_pkg.sv
--- a/rtl/rpl_pkg.sv
+++ b/rtl/rpl_pkg.sv
@@ -27,6 +27,6 @@
   localparam logic [15:0] ADDR_REPLAY_LO = 16'h0018;
   localparam logic [15:0] ADDR_REPLAY_HI = 16'h001C;
 
-  localparam logic [31:0] ENGINE_ID = 32'h52504C03;
+  localparam logic [31:0] ENGINE_ID = 32'h52504C04;
 
 endpackage
diff -ruN a/rtl/rpl_reg_port.sv b/rtl/rpl_reg_port.sv
--- a/rtl/rpl_reg_port.sv
+++ b/rtl/rpl_reg_port.sv
@@ -23,6 +23,7 @@
   input  logic        rst,
   input  logic        scan_en,
   input  logic        sweep_done,
+  input  logic        sweep_early,
   input  logic        result_error,
   input  logic        result_clash,
   input  logic        count_drop,
@@ -83,10 +84,7 @@
   assign launch      = port_state == PORT_LAUNCH;
   assign acknowledge = (port_state == PORT_WAIT) & ack_seen;
   assign drained     = (port_state == PORT_DRAIN) & core_idle_seen;
-
-  // The request is held until the core acknowledges again, so a core reset
-  // in the acknowledged state repeats the access instead of losing it.
-  assign withdraw = (port_state == PORT_ACKED) & ~reg_req & ack_seen;
+  assign withdraw    = (port_state == PORT_ACKED) & ~reg_req;
 
   always_ff @(posedge reg_clk) begin
     if (reg_rst) begin
@@ -94,7 +92,7 @@
       req_level  <= 1'b0;
       ack_level  <= 1'b0;
     end else begin
-      req_level  <= launch | (req_level & ~withdraw);
+      req_level  <= launch | (req_level & ~acknowledge);
       ack_level  <= acknowledge | (ack_level & ~drained);
       port_state <= next_state;
     end
@@ -157,7 +155,11 @@
   assign init_req   = core_busy & ~core_ack & is_sa_init;
   assign init_sa    = cap_wdata;
 
-  assign take    = ~core_busy & req_seen;
+  // After a core reset the core takes no request until the sweep has passed
+  // its first 16 windows, so that a request level raised before the reset has
+  // been lowered by the port's acknowledge or by an overlapping register
+  // reset before the core can see it.
+  assign take    = ~core_busy & req_seen & ~sweep_early;
   assign request_gone = core_ack & ~req_seen;
 
   always_ff @(posedge clk) begin
diff -ruN a/rtl/rpl_window_store.sv b/rtl/rpl_window_store.sv
--- a/rtl/rpl_window_store.sv
+++ b/rtl/rpl_window_store.sv
@@ -4,6 +4,7 @@
   input  logic         rst,
   output logic         write_slot,
   output logic         sweep_done,
+  output logic         sweep_early,
 
   // pre-check copy, read in P1
   input  logic         pre_read,
@@ -49,7 +50,8 @@
     end
   end
 
-  assign sweep_done = ~sweeping;
+  assign sweep_done  = ~sweeping;
+  assign sweep_early = sweeping & (sweep_address[7:4] == 4'd0);
 
   // ADDRESSES
   logic       sweep_write;
