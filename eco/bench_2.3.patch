Release 2.3, bench: the ID reads 0x52504C04, an access that meets a core reset is acknowledged
within 13 reg_clk cycles of the first edge after the reset, and the return to idle counts from the
later of reg_req sampled low and that edge.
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
@@ -22,6 +22,7 @@
   localparam int ACCESS_BOUND   = 6;         // reg_clk edges, ordinary access
   localparam int INIT_BOUND     = 9;         // reg_clk edges, SA_INIT write
   localparam int SWEEP_BOUND    = 131;       // reg_clk edges, SA_INIT write behind the sweep
+  localparam int RESET_BOUND    = 13;        // reg_clk edges from the first edge after a core reset
   localparam int PRECHECK_BOUND = 6;         // core_clk cycles from accept to dispatch
   localparam int REJECT_RELEASE = 10;        // core_clk cycles from accept to release of a lone reject at B = 2
   localparam int BYPASS_ENTRIES = 2;         // the product setting, which the bench does not override
diff -ruN a/tb/rpl_engine_tb.sv b/tb/rpl_engine_tb.sv
--- a/tb/rpl_engine_tb.sv
+++ b/tb/rpl_engine_tb.sv
@@ -452,6 +452,7 @@
                                 output bit [31:0] rdata, output bit ok, input int bound);
     int      edges;
     int      first_after_reset;
+    int      idle_from;
     int      limit;
     bit      is_init;
     bit      core_hit;
@@ -533,7 +534,7 @@
       fail($sformatf("register access to 0x%04h acknowledged after %0d reg_clk edges, bound %0d", address,
                      edges - 1, limit));
     if (limit > 0 && core_hit && first_after_reset >= 0 &&
-        edges - 1 - first_after_reset > (is_init ? SWEEP_BOUND : ACCESS_BOUND))
+        edges - 1 - first_after_reset > (is_init ? SWEEP_BOUND : RESET_BOUND))
       fail($sformatf("register access to 0x%04h acknowledged %0d reg_clk edges after the core reset ended",
                      address, edges - 1 - first_after_reset));
     bench.access_cut  = 0;
@@ -559,8 +560,9 @@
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
@@ -571,13 +573,20 @@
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
 
