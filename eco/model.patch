Release 2.2, reference model: a lane result on the tag of a word held on dsp_* completes that
packet, whether it comes on one lane or on several (design review, item F2).
'make eco-src' applies this patch to a copy of model/ in build/eco/src.

diff -ruN a/model/rpl_model_pkg.sv b/model/rpl_model_pkg.sv
--- a/model/rpl_model_pkg.sv
+++ b/model/rpl_model_pkg.sv
@@ -469,12 +469,14 @@
           uncertain_events.push_back(now);
           continue;
         end
+
+        // The entry of a word held on dsp_* waits for a result too, which only a lane fault gives
+        if (!(p != null && p.dispatched && !p.completed && !p.released) && offered != null &&
+            offered.tag == data[lane][6:0] && !offered.completed && !offered.released)
+          p = offered;
         echo_ok = p != null && data[lane][16:8] == p.sa && data[lane][47:17] == p.seq[30:0];
         if (count > 1) begin
           conflict_events.push_back(now);
-          if (!(p != null && p.dispatched && !p.completed && !p.released) && offered != null &&
-              offered.tag == data[lane][6:0] && !offered.completed && !offered.released)
-            p = offered;
           if (p != null && (p.dispatched || p == offered) && !p.completed && !p.released) begin
             p.completed     = 1;
             p.conflict      = 1;
@@ -483,7 +485,7 @@
           end else begin
             error_events.push_back(now);
           end
-        end else if (p != null && p.dispatched && !p.completed && !p.released && echo_ok) begin
+        end else if (p != null && (p.dispatched || p == offered) && !p.completed && !p.released && echo_ok) begin
           p.completed     = 1;
           p.icv_pass      = data[lane][7];
           p.complete_time = now;
@@ -732,8 +734,8 @@
         p.read_bound  = now;
         next_decision = p.number + 1;
 
-        // Lane fault: a conflict completed the entry while its word still waited on dsp_*.
-        // The packet passed the pre-check, is released with the bit set and is dispatched later.
+        // A lane fault completed the entry while its word still waited on dsp_*, and the packet
+        // left ahead of its word, which the bench fails. The model takes the dispatch that follows.
         if (p.offered && p.completed) begin
           p.dispatched    = 1;
           p.dispatch_late = 1;
