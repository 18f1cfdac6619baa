Release 1.3's specification text for a GROUP_EN write during traffic.
Generated with: git diff 8b5478a 51615e0 -- doc/spec.rst doc/interface.rst
Apply with patch -p1 on a copy of release 1.2's tree (commit 8b5478a).

diff --git a/doc/interface.rst b/doc/interface.rst
index 9f4befc..3c8879c 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -238,10 +238,11 @@ log full                                               ``LOG_COUNT`` stays at 10
                                                        ``LOG_CLEAR``.
 ring frame during core reset or SRAM clear             refused, answer bit 47 is 0
 ring write of ``GROUP_EN`` with bursts in flight       Those bursts keep the enables of their acceptance. A
-                                                       burst whose count the hold cuts off is decided ten cycles
-                                                       after its toggle, after the next burst's release, so its
-                                                       hold cuts that burst as well, and every burst in flight
-                                                       that follows back to back is lost with a framing error.
+                                                       burst accepted before a disable is checked and logged in
+                                                       that group as if it were still enabled, and one accepted
+                                                       after it is not checked there. An enable checks only the
+                                                       bursts accepted after the write. The write sets no flag
+                                                       and no sticky alert, and the other groups are unchanged.
 gate opening in the core cycle of the counted burst's  The counted burst is logged with a framing error, and the
 fourth entry                                           opening goes to the next armed burst without that entry.
                                                        Only a strobe with a spurious edge, or a burst too close
diff --git a/doc/spec.rst b/doc/spec.rst
index 2b25970..35bc372 100644
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -317,13 +317,13 @@ For each burst of an enabled group the sequencer:
    burst was armed;
 4. decides whether the burst framed.
 
-``hold`` is set by reset, by disabling the group, by a ring force-clear, by any
-framing error or missing strobe, and when a burst's decision leaves no later
-burst of the group queued. It is released only at the point in step 3 of the
-first burst that is armed after it was set. A framing error or missing strobe
-decided while the group is already held keeps a release that is already
-scheduled, so that back-to-back traffic recovers after one lost burst. A
-force-clear or disabling the group cancels it. While ``hold`` is high the
+``hold`` is set by reset, by a ring force-clear, by any framing error or
+missing strobe, and when a burst's decision leaves no later burst of the group
+queued. It is released only at the point in step 3 of the first burst that is
+armed after it was set. A framing error or missing strobe decided while the
+group is already held keeps a release that is already scheduled, so that
+back-to-back traffic recovers after one lost burst. A force-clear cancels it.
+While ``hold`` is high the
 detector can neither toggle nor load the select registers. That point lies in the delayed
 strobe's gap between the previous burst's last falling edge and the next
 preamble, which with ``HOLD_RELEASE`` = 0 holds at both corners: the gap runs
@@ -331,6 +331,17 @@ from ``Tpre - 17`` ns to ``Tpre + 7`` ns at the fast corner and from ``Tpre``
 to ``Tpre + 24`` ns at the slow corner. ``HOLD_RELEASE`` moves the point by
 whole cycles for a chip whose strobe delay lies outside that range.
 
+A change of ``GROUP_EN`` during traffic never flags a burst. Each burst keeps
+the enables that ``GROUP_EN`` held in the cycle its command was accepted. A
+burst accepted before a group is disabled is armed, checked and logged in that
+group as if the group were still enabled, and the group's ``hold`` follows it
+as above, so the group is held again once the decision of its last enabled
+burst leaves no later burst queued. A burst accepted after the write is not
+checked in that group. When a group is enabled, the bursts accepted before the
+write are not checked in it, and the first burst accepted after the write
+releases ``hold`` at its point in step 3. The write itself sets no sticky
+alert and leaves the other groups' traffic and log as they are.
+
 The gate-opened toggle and the write pointer are synchronized into ``clk``. For
 each group the sequencer keeps an arrival offset ``A(g)``, the cycle in which
 the toggle is expected, counted from ``Tpre``. A burst is framed when:
