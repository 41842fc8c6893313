--- a/rtl/cbt.sv
+++ b/rtl/cbt.sv
@@ -507,7 +507,9 @@
     .current_is_1    (current_is_1),
     .window_drop     (window_drop),
     .peak_busy       (peak_busy),
+    .peak_done       (peak_done),
     .phase_busy      (phase_busy),
+    .phase_done      (phase_done),
     .resolver_busy   (resolver_busy),
     .post_busy       (post_busy),
     .fine_lag        (fine_lag),
--- a/rtl/cbt_regs.sv
+++ b/rtl/cbt_regs.sv
@@ -26,7 +26,9 @@
   input  logic             current_is_1,
   input  logic             window_drop,
   input  logic             peak_busy,
+  input  logic             peak_done,
   input  logic             phase_busy,
+  input  logic             phase_done,
   input  logic             resolver_busy,
   output logic             post_busy,
   input  logic [3:0][15:0] fine_lag,
@@ -108,7 +110,9 @@
   logic [3:0][15:0] result_bb_phase;
   logic [3:0][31:0] result_disp;
 
-  assign post_busy = peak_busy | phase_busy | resolver_busy;
+  // Each unit's done pulse covers the cycle before the next unit's busy rises, so post_busy has no gap at the
+  // peak-to-phase and phase-to-resolver handoffs.
+  assign post_busy = peak_busy | peak_done | phase_busy | phase_done | resolver_busy;
 
   // Core side of the handshake
   cbt_sync u_req_sync (
@@ -238,6 +242,11 @@
       lost_count <= 16'd0;
       ping_count <= 16'd0;
     end else begin
+      // post_busy rises with the peak unit's start and may fall only at the resolver's end, when ping_done
+      // pulses. The flow reads the RTL without assertions, so $past adds no register to the netlist.
+      assert (post_busy || !$past(post_busy) || ping_done)
+        else $error("post_busy fell without ping_done (peak_done %b, phase_done %b)", peak_done, phase_done);
+
       if (window_drop) begin
         drop_count <= drop_count + 16'd1;
       end
