Release 1.3's RTL change: a GROUP_EN write no longer forces hold in the sequencer.
Generated with: git diff 8b5478a 51615e0 -- rtl/burst_sequencer.sv
Apply with patch -p1 on a copy of release 1.2's tree (commit 8b5478a).

diff --git a/rtl/burst_sequencer.sv b/rtl/burst_sequencer.sv
index d45db0e..9f798a0 100644
--- a/rtl/burst_sequencer.sv
+++ b/rtl/burst_sequencer.sv
@@ -255,7 +255,9 @@ module burst_sequencer (
     // An error decided while the group is already held comes from a burst that
     // the hold itself cut off, so it keeps a release that is already scheduled.
     // Otherwise back-to-back traffic would stay held for good.
-    assign hold_forced = (group_en_q[g] & ~group_en[g]) | force_hold[g];
+    // A GROUP_EN write forces no hold. Bursts accepted before it keep their
+    // enables and take the group's hold with them as usual.
+    assign hold_forced = force_hold[g];
     assign hold_decided = (decision[g] & ~framed[g]) | idle;
     assign release_cancel = hold_forced | (hold_decided & ~hold_q);
     assign hold_clear = release_pending & reached(release_time);
