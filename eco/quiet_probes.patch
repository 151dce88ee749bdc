--- a/rtl/health_monitor.sv
+++ b/rtl/health_monitor.sv
@@ -10,6 +10,9 @@
   input  logic        sweep_active,
   input  logic [7:0]  sweep_address,
 
+  // receive ports open after the quiet period, so probe answers can be taken
+  input  logic        ports_open,
+
   // settings
   input  logic        probes_enabled,
   input  logic        auto_swap,
@@ -627,7 +630,8 @@
         end
         case (walk_state[plane])
           WALK_IDLE: begin
-            if ((probes_enabled && (interval_count[plane] >= probe_interval)) || restore_pending[plane]) begin
+            // a sweep that falls due while the receive ports are closed waits for them to open
+            if (ports_open && ((probes_enabled && (interval_count[plane] >= probe_interval)) || restore_pending[plane])) begin
               walk_state[plane] <= WALK_READ;
               walk_issue[plane] <= 9'd0;
               walk_expect[plane] <= 9'd0;
--- a/rtl/rpm_core.sv
+++ b/rtl/rpm_core.sv
@@ -618,6 +618,7 @@
     .tick(tick),
     .sweep_active(sweep_active),
     .sweep_address(sweep_address),
+    .ports_open(ports_open),
     .probes_enabled(probes_enabled),
     .auto_swap(auto_swap),
     .redundant_enable(redundant_enable),
--- a/design.json
+++ b/design.json
@@ -76,8 +76,8 @@
       "+test=ordering",
       "+test=health",
       "+test=errors",
-      "+test=registers", "+test=staging", "+test=refill", "+test=refillsweep", "+test=fencesweep",
-      "+test=failover"
+      "+test=registers", "+test=staging", "+test=refill", "+test=failover", "+test=sweeps",
+      "+test=quietprobe"
     ]
   },
   "spec": "doc/specification.rst",
