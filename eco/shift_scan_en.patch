ECO of release 1.1: scan_en timed in scan shift

Release 1.0 holds scan_en at 1 by case analysis in shift mode and at 0 in
the functional mode, so its changes between shift and capture, which the
tester makes on a shift clock edge, were timed in neither. This patch,
applied by make to a copy of constraints/ (build/constraints), times
scan_en in shift mode against its budget of 0 to 4.5 ns: setup and hold at
the scan enables of the flops, and the gating checks at the test enables of
the clock gates. scan_mode stays held at 1. The timing models of the
hand-off views (model.sdc) give scan_en the same budget against ring_clk.
The functional constraints are not changed. The reason for each change
stands beside it as a comment.

--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -5,9 +5,11 @@
 create_clock -name ring_clk -period 10000 [get_ports ring_clk]
 
 # test controls
-# Shift holds scan enable and scan mode high: every flop takes its scan input,
-# every clock gate is open and both resets follow their ports.
-set_case_analysis 1 [get_ports scan_en]
+# Shift holds scan mode high, so that both resets follow their ports.
+# ECO: scan_en is no longer held at 1. The tester (or the chip's test
+# controller) changes it on a shift clock edge between shift and capture,
+# so its paths to the scan enables of the flops and the test enables of the
+# clock gates are timed against its budget, setup, hold and gating checks.
 set_case_analysis 1 [get_ports scan_mode]
 
 source [file join [file dirname [info script]] common.tcl]
@@ -15,3 +17,8 @@
 # test controls, north edge
 set_input_delay {*}$core_outside -max 4500 [get_ports {scan_en scan_mode}]
 set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_mode}]
+# ECO: scan_en also reaches chain 11, which shifts on ring_clk. Its budget
+# holds against that clock too, so that its hold into chain 11 is timed as a
+# path of ring_clk, not set aside as a crossing from core_clk.
+set_input_delay {*}$ring_outside -max 4500 -add_delay [get_ports scan_en]
+set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_en]
--- a/constraints/model.sdc
+++ b/constraints/model.sdc
@@ -14,3 +14,8 @@
 # test controls, north edge
 set_input_delay {*}$core_outside -max 4500 [get_ports {scan_en scan_mode}]
 set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_mode}]
+# ECO: scan_en also reaches chain 11, which shifts on ring_clk, and its
+# budget holds against that clock as in the shift constraints, so that the
+# models carry its arcs to ring_clk as well.
+set_input_delay {*}$ring_outside -max 4500 -add_delay [get_ports scan_en]
+set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_en]
