--- a/constraints/engine_func.sdc
+++ b/constraints/engine_func.sdc
@@ -1,7 +1,7 @@
 # Engine timing, functional mode
 
 # Core clock
-set core_period 1250.0
+set core_period 1204.8
 create_clock -name core_clk -period $core_period [get_ports core_clk]
 set_clock_uncertainty -setup 36 [get_clocks core_clk]
 set_clock_uncertainty -hold 8 [get_clocks core_clk]
--- a/constraints/slice_func.sdc
+++ b/constraints/slice_func.sdc
@@ -2,7 +2,7 @@
 source /opt/signoff/sdc.tcl
 
 # Core clock
-set period 1250.0
+set period 1204.8
 create_clock -name core_clk -period $period [get_ports core_clk]
 set_clock_uncertainty -setup 36 [get_clocks core_clk]
 set_clock_uncertainty -hold 8 [get_clocks core_clk]
--- a/designs/engine.json
+++ b/designs/engine.json
@@ -32,8 +32,8 @@
   "clocks": [
     {
       "port": "core_clk",
-      "period_ns": 1.25,
-      "target_ns": 1.25
+      "period_ns": 1.2048,
+      "target_ns": 1.2048
     },
     {
       "port": "noc_clk",
--- a/designs/slice.json
+++ b/designs/slice.json
@@ -24,8 +24,8 @@
   "clocks": [
     {
       "port": "core_clk",
-      "period_ns": 1.25,
-      "target_ns": 1.25
+      "period_ns": 1.2048,
+      "target_ns": 1.2048
     }
   ],
   "reset": {
