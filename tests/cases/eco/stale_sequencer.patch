Deliberate bad patch for make test_eco_apply. It was written against a
sequencer that names the disable term group_disable, which release 1.2's
tree does not have, so it must not apply after eco/.

--- a/rtl/burst_sequencer.sv
+++ b/rtl/burst_sequencer.sv
@@ -255,7 +255,7 @@ module burst_sequencer (
     // An error decided while the group is already held comes from a burst that
     // the hold itself cut off, so it keeps a release that is already scheduled.
     // Otherwise back-to-back traffic would stay held for good.
-    assign hold_forced = group_disable[g] | force_hold[g];
+    assign hold_forced = force_hold[g];
     assign hold_decided = (decision[g] & ~framed[g]) | idle;
     assign release_cancel = hold_forced | (hold_decided & ~hold_q);
     assign hold_clear = release_pending & reached(release_time);
