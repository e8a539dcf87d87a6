r05: sign-off of the frozen RTL with the bump model
===================================================

Layout of commit 637c93e, rebuilt by ``make signoff SIGNOFF_FLAGS=--record``
from a clean clone (the checkout had no locked-limits folder beside it, so the
``lock`` check was not applicable in this run; it passes in the working
checkout and in CI). Since r04 the grid's via stacks were cut to 8 rows and
the M6 straps moved between the M8 straps, the IR check reads the bump model,
the flow times the routed layout with its extracted wires, and flops at the
ports keep their scan groups. The run took 48 minutes and ended:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  structure    6 of 7 items passed
           fail latch: 3 latches not listed under [[allow]] what = "latch":
           scan_lockup_12_2, scan_lockup_3_0, scan_lockup_8_1
   figures: setup_slack_ns=0.023136 hold_slack_ns=0.011896 power_mw=43.425
            ir_drop_pct=1.924 clock_skew_ns=0.0187 port_skew_ns=0.0098
   SIGNOFF FAIL galatia_iq (not signed off): 26 passed; failed: structure

The lockup latches are the scan stitching's own and were listed under
``[[allow]]`` with their reason; ``--only structure`` on the same layout then
passed 7 of 7. The project's own checks on the final layout:

.. code-block:: text

   PASS scan_shift 16/16 chains shift, 0 unknown bits after capture
   PASS reset_x 0 unknown control bits and 0 unknown data bits
   PASS slvt_share 16.31% of 69719 standard cells are SLVT (limit 25%)
   PASS ir_shift VDD 0.225%, VSS 0.205% of 0.7 V in shift (limit 2.4%)
   clock PASS: group means 11.7 ps apart at the slow corner, within 20 ps
   clock PASS: group means 1.4 ps apart at the fast corner, within 20 ps

==========================  =========  =========
Figure                      r04        r05
==========================  =========  =========
setup slack, worst (ps)     +28.3      +23.1
hold slack, worst (ps)      +11.4      +11.9
DRC rules beyond stock      2          0
IR drop, func               ideal      1.92%
group tree spread, SS (ps)  not read   11.7
placed cells                69,336     69,719
==========================  =========  =========

Not done: no single whole run has yet given SIGNOFF PASS, because the
structure fix came after this run. The outline was then frozen in the flow's
settings at this run's die; that changes a flow input, so the next rebuild
redoes every stage, expected to give the same layout but not yet run.
