Sign-off and release of release 2.0, r21 and r22
================================================

Run r21 is one ``make signoff SIGNOFF_FLAGS=--record`` of commit 755f7bb,
the layout commit of release 2.0, from a clean clone with an empty build
folder and the lock beside it, on 8 threads. It rebuilt every stage from
synthesis, and its final DEF has the same SHA-256 as the closure build's
(r20). It started at 19:29 and took 121 minutes. Run r22 is
``make release`` at the record commit 5bcca75 on r21's build.

Sign-off command, 1.0 GHz
-------------------------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 205 s
   PASS  electrical   13 of 13 items passed, 205 s
   PASS  ir           2 of 2 items passed, 830 s
   PASS  mutants      2 of 2 items passed, 914 s
   PASS  clocks       22 of 22 items passed, 2607 s
   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  faults       1 of 1 items passed, 2 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row galatia_iq_1ghz:record: remove the row
   SIGNOFF FAIL galatia_iq_1ghz (not signed off): 31 passed; failed: record; not applicable: antenna, levels

Every check passed but ``record``, which wrote the configuration's first
rows to ``runs/signoff.csv`` and then found the open item that waited for
them. The record commit adds the rows and takes the item out.

Sign-off command, 900 MHz
-------------------------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 253 s
   PASS  ir           2 of 2 items passed, 835 s
   PASS  mutants      2 of 2 items passed, 993 s
   PASS  clocks       22 of 22 items passed, 2683 s
   PASS  rebuilt      5 of 5 items passed, 3 s
   PASS  faults       1 of 1 items passed, 3 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row galatia_iq:record: remove the row
   SIGNOFF FAIL galatia_iq (not signed off): 31 passed; failed: record; not applicable: antenna, levels

The same layout passes every check against the 900 MHz grade's limits, with
its budgets of 440, 610, 550 and 500 ps, and its record too was written and
then found its open item.

Figures
-------

==========================================  ===============  ===============  ==============
Figure (sign-off command unless named)      r19, 1.0 GHz     r21, 1.0 GHz     r21, 900 MHz
==========================================  ===============  ===============  ==============
Setup at SS, func                           +47.2 ps         +70.2 ps         +122.2 ps
Setup at SS, shift                          +1,569.2 ps      +1,524.0 ps      same
Hold at FF                                  +11.5 ps         +12.1 ps         same
Power at the workload                       33.99 mW         33.81 mW         30.80 mW
of which leakage                            -                1.21 mW          -
Worst static drop                           1.401%           1.407%           1.284%
Port skew at SS                             22.0 ps          17.1 ps          same
Clock-pin slew at TT (``clocks``, 60 ps)    40.9 ps          31.1 ps          same
Electrical (Liberty limits, each corner)    13 of 13         13 of 13         13 of 13
Mean ``clk`` arrival at SS / FF             274.9 / 177.9    264.3 / 170.9    same
Mutants caught                              29/30, 20/20     29/30, 20/20     29 of 30 and 20 of 20
Cell area                                   9,206 um2        9,126 um2        same
Placed cells                                68,074           67,338           same
==========================================  ===============  ===============  ==============

The clock-pin slew is the ``clocks`` check's, at the typical corner against
its 60 ps. The ``electrical`` check holds every pin, clock pins among them,
to the Liberty limits at SS, TT and FF (worst data slew 214.7 ps against
320 ps), and the constraints set no slew limit of their own.

Own checks and reports
----------------------

After the command, ``make signoff`` ran the project's own checks on the
final layout, and each passed:

.. code-block:: text

   PASS scan_shift 16/16 chains shift, 0 unknown bits after capture, 0 bits differ between runs
   PASS reset_x 0 unknown control bits and 0 unknown data bits in 439 core and 175 fabric samples
   PASS slvt_share 11.27% of 67338 standard cells are SLVT (limit 25%)
   PASS ir_shift VDD 0.218%, VSS 0.199% of 0.7 V in shift (limit 2.4%)
   PASS check_spares: 53 clusters of 19 cells as specified, 795 gates and 106 flops, revision 2 with 4 partners, tie nets within 4.32 um, registers within 21.5 um of a cluster (reach 25.0 um)
   PASS clock_arrival: 6 clocks at SS and FF within 5 ps of release 1.3's mean arrivals, farthest scan_clk0 at SS +3.64 ps
   PASS clock_spread: group means 10.6 ps apart, bank u_predictor.u_bank2.u_sram -18.6 ps from its group, at the slow corner, within 20 ps
   PASS clock_spread: group means 3.9 ps apart, bank u_predictor.u_bank2.u_sram -13.1 ps from its group, at the fast corner, within 20 ps
   PASS named_mutants
   PASS handoff model check, 4 views within tolerance

The arrival check's figures equal the command's own ``clocks`` figures to
0.01 ps. The six named mutants were caught at 1.0 ns, and the inert one
survived, as it must. The timing models lie within 0.4 ps optimistic and
17.2 ps pessimistic of flat timing (hold at ``rn_valid[0]``). The hand-off
views' bad inputs each failed their check. ``make hold-causes`` counts
2,041 functional hold buffers (``r21_hold_causes.txt``), and ``make
path-summary`` gives the classes of ``r20_closure_1ghz.rst``
(``r21_paths.txt``). The target ended with status 2, because both
configurations failed ``record`` as described, and every other step
passed. The pictures in ``runs/`` are r21's.

Release run
-----------

``make release`` ran at the record commit 5bcca75 in a clean clone beside
r21's. Its build is a copy of r21's build, taken at 21:18 when r21's two
sign-off runs had ended and its own checks and reports were still running,
so that the release run could start at once. The release run reads only what
the sign-off runs and the hand-off left, and it plants each fault in a copy
of its own. The 900 MHz configuration:

.. code-block:: text

   PASS  faults       7 of 7 items passed
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS galatia_iq: 32 passed; not applicable: antenna, levels

Every fault of the own checks was caught, the new ``late_clock_root``
among them (``FAIL clock_arrival``), and the record matched r21's.

The 1.0 GHz configuration ran second:

.. code-block:: text

   PASS  clocks       22 of 22 items passed, 2789 s
   PASS  faults       7 of 7 items passed, 250 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS galatia_iq_1ghz: 32 passed; not applicable: antenna, levels

Release 2.0 is signed off at the release bars in both configurations. The
release run took 101 minutes.

What was not run
----------------

DRC ran on 66 of the die's 330 windows, as the command draws them, and
61,576 markers in 12 rules that stock blocks also break were not judged.
The kit has no antenna rules and no LVS deck. The bank figures rest on the
kit's typical-only SRAM view and are estimates.
