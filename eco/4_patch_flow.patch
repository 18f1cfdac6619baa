Release 1.3's layout set-up for the patch stage: a design read from DEF, and a final stage that keeps a spliced DEF as it is.
Generated with: git diff 8b5478a 51615e0 -- flow/setup.tcl flow/finish.tcl
Apply with patch -p1 on a copy of release 1.2's tree (commit 8b5478a).

diff --git a/flow/finish.tcl b/flow/finish.tcl
index 82a2b29..57a6784 100644
--- a/flow/finish.tcl
+++ b/flow/finish.tcl
@@ -2,7 +2,12 @@ set flow_dir [file dirname [file normalize [info script]]]
 source $flow_dir/setup.tcl
 set_propagated_clock [all_clocks]
 
-write_def $build/6_final.def
+# a patched layout comes in as its final DEF, which stays as it was spliced
+if {[info exists ::env(FLOW_INPUT_DEF)]} {
+  write_db $build/6_final.odb
+} else {
+  write_def $build/6_final.def
+}
 write_verilog $build/6_final.v
 write_verilog -include_pwr_gnd $build/6_final_pg.v
 write_abstract_lef -bloat_occupied_layers $build/6_final.lef
diff --git a/flow/setup.tcl b/flow/setup.tcl
index 824a820..cc022b7 100644
--- a/flow/setup.tcl
+++ b/flow/setup.tcl
@@ -26,6 +26,8 @@ read_liberty -corner fast $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_
 # design
 if {[info exists ::env(FLOW_INPUT_DB)]} {
   read_db $::env(FLOW_INPUT_DB)
+} elseif {[info exists ::env(FLOW_INPUT_DEF)]} {
+  read_def $::env(FLOW_INPUT_DEF)
 } else {
   read_verilog $::env(FLOW_NETLIST)
   link_design leveler
