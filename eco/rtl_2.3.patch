Release 2.3, RTL: a core reset leaves the core refusing the request level until it has seen it
low, and the port then captures the request again; the port drops the request level as soon as it
acknowledges. The ID register reads 0x52504C04.
'make eco-src' applies this patch after the patches of release 2.2.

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
@@ -47,6 +47,7 @@
   logic        launch;
   logic        acknowledge;
   logic        withdraw;
+  logic        refused;
   logic        drained;
   logic        req_level;
   logic        ack_level;
@@ -81,12 +82,14 @@
   // an access that the core still completes after a reset of this side alone.
   assign capture     = (port_state == PORT_IDLE) & reg_req & core_idle_seen;
   assign launch      = port_state == PORT_LAUNCH;
-  assign acknowledge = (port_state == PORT_WAIT) & ack_seen;
+  assign acknowledge = (port_state == PORT_WAIT) & ack_seen & busy_seen;
   assign drained     = (port_state == PORT_DRAIN) & core_idle_seen;
+  assign withdraw    = (port_state == PORT_ACKED) & ~reg_req;
 
-  // The request is held until the core acknowledges again, so a core reset
-  // in the acknowledged state repeats the access instead of losing it.
-  assign withdraw = (port_state == PORT_ACKED) & ~reg_req & ack_seen;
+  // The core refuses a request after its own reset (acknowledge without
+  // busy). The port then goes back to idle and captures the same request
+  // again, which the requester still holds.
+  assign refused = (port_state == PORT_WAIT) & ack_seen & ~busy_seen;
 
   always_ff @(posedge reg_clk) begin
     if (reg_rst) begin
@@ -94,7 +97,7 @@
       req_level  <= 1'b0;
       ack_level  <= 1'b0;
     end else begin
-      req_level  <= launch | (req_level & ~withdraw);
+      req_level  <= launch | (req_level & ~acknowledge & ~refused);
       ack_level  <= acknowledge | (ack_level & ~drained);
       port_state <= next_state;
     end
@@ -104,7 +107,7 @@
     case (port_state)
       PORT_IDLE:   next_state = capture ? PORT_LAUNCH : PORT_IDLE;
       PORT_LAUNCH: next_state = PORT_WAIT;
-      PORT_WAIT:   next_state = acknowledge ? PORT_ACKED : PORT_WAIT;
+      PORT_WAIT:   next_state = acknowledge ? PORT_ACKED : refused ? PORT_IDLE : PORT_WAIT;
       PORT_ACKED:  next_state = withdraw ? PORT_DRAIN : PORT_ACKED;
       PORT_DRAIN:  next_state = drained ? PORT_IDLE : PORT_DRAIN;
       default:     next_state = PORT_IDLE;
@@ -157,13 +160,18 @@
   assign init_req   = core_busy & ~core_ack & is_sa_init;
   assign init_sa    = cap_wdata;
 
-  assign take    = ~core_busy & req_seen;
+  assign take         = ~core_busy & ~core_ack & req_seen;
   assign request_gone = core_ack & ~req_seen;
 
+  // A core reset leaves the acknowledge level high without busy, which the
+  // port reads as a refusal, until the core sees the request level low. A
+  // level still high after the reset may belong to an access that was
+  // performed before it, so it is never taken. Busy falls first, so the port
+  // never sees both levels high for an access that was not performed.
   always_ff @(posedge clk) begin
     if (rst) begin
       core_busy <= 1'b0;
-      core_ack  <= 1'b0;
+      core_ack  <= core_ack | ~core_busy;
     end else begin
       core_busy <= take | (core_busy & ~request_gone);
       core_ack  <= finish | (core_ack & ~request_gone);
