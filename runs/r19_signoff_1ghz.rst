First whole sign-off at 1.0 GHz, r19
=====================================

Run r19 is the first whole sign-off of HEAD, whose flow builds release 1.3's
function at the 1.0 GHz grade with no RTL change for timing. It ran from a
clean clone of commit 897cd61, with an empty build folder and the lock
beside it, on 8 threads. The layout is exactly r18's (the final DEF and the
synthesized netlist have the same SHA-256), so r18's path classes and
pictures hold for it.

The steps of ``make signoff`` were run one by one so that a failing step
would not stop the rest: ``make final bumps frozen-start``, ``make
handoff``, the sign-off command in both configurations, ``make checks``,
``make named-mutants-negative``, and the reports. It took 102 minutes, of
which the ``clocks`` check took 39 minutes in the 1.0 GHz configuration and
52 in the 900 MHz one. ``make handoff`` stopped at
the first timing model, because its working copy of the constraints could
not source the grade's table. That was fixed in commit 7df4006, and the
hand-off, the spread check and the reports were run again in the same
build at that commit.

Sign-off command
----------------

The 1.0 GHz configuration:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 229 s
   PASS  clocks       22 of 22 items passed, 2359 s
   PASS  ir           2 of 2 items passed, 1063 s
   PASS  gatesim      24 of 24 items passed, 1065 s
   PASS  mutants      2 of 2 items passed, 1175 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for galatia_iq_1ghz: run once with --record, and commit it
   SIGNOFF FAIL galatia_iq_1ghz (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The 900 MHz configuration, on the same layout:

.. code-block:: text

   ERROR rebuilt      1 of 2 items passed, 0 s
           error run: rebuilt.built: there is no file build/handoff/*.lib
   FAIL  record       12 of 17 items passed, 0 s
           fail cell_area_um2: 9205.7, recorded as 8899.4 (within 178)
           fail excepted_endpoints: 710, recorded as 716 (within 0.02)
           fail power_mw: 30.968, recorded as 29.91 (within 0.598)
           fail setup_slack_ns: 0.11262, recorded as 0.049777 (within 0.0222)
           fail synth_cells: 56919, recorded as 55668 (within 1.11e+03)
   SIGNOFF FAIL galatia_iq (not signed off): 30 passed; failed: rebuilt, record; not applicable: antenna, levels

Every check that judges the layout passed in both configurations, among
them frozen (release 1.1's pins, pin order and outline), slack, clocks,
electrical, ir, power, drc, lvs, equiv, rtl, crossings, gatesim, coverage
and mutants. Three items failed, none of them on the layout:

* ``record`` of the 1.0 GHz configuration: ``runs/signoff.csv`` has no row
  for it yet.
* ``record`` of the 900 MHz configuration: its rows are release 1.2's (r14),
  and this is a new layout.
* ``rebuilt`` of the 900 MHz configuration: with the hand-off fixed, a run
  of ``--only rebuilt`` at 7df4006 found the abstract equal to release 1.3's
  and the four timing models different from the release 1.3 models in
  ``views/``.

Each stands in ``signoff/pending`` until release 2.0's layout is final, with
its figures, and both configurations then read OPEN on them.

Project checks
--------------

==========================  ======================================================  ======
Check                       Result                                                  State
==========================  ======================================================  ======
scan shift                  16 of 16 chains, 0 unknown bits after capture           pass
outputs after reset         0 unknown control and data bits                         pass
SLVT share                  18.36% of 68,074 standard cells                         pass
shift IR                    0.223% VDD, 0.204% VSS                                  pass
spare cells                 53 clusters against the specification's 49              fail
clock spread                means 17.0 ps apart at SS, 12.3 at FF                   pass
named mutants               6 of 6 caught at 1.0 ns, the inert one survives         pass
hand-off read-back          GDS, LEF, four models, SPEF, scan, SDC                  pass
model check                 worst 0.34 ps optimistic, 10.72 ps pessimistic          pass
hand-off negative cases     every spoiled view fails its check                      pass
==========================  ======================================================  ======

At commit 897cd61 the unknown-output and scan harnesses still ran ``clk`` at
1.111 ns, without delays. From commit bf4a921 they take the grade's period,
and on the same final netlist at 1.0 ns both pass again (16 of 16 chains,
0 unknown control and data bits).

The spare check fails only on its table: the specification gives release
1.2's 49 clusters (entries 14, matrices 10, predictor 15), and the spare
stage gives this placement 53 for the same 22 um aim (entries 19, matrices
11, predictor 13). Every register lies within 21.4 um of a cluster, and the
revision field is tied to 2 with no used spare. ``make checks`` stops at
this failure, so the spread check was run on its own.

Figures
-------

=================================  ==============  ==============  ==============
Figure                             Release 1.3     r19, 900 MHz    r19, 1.0 GHz
=================================  ==============  ==============  ==============
Setup, func SS                     +17.7 ps        +112.6 ps       +47.2 ps
Setup, shift SS                    +1,430.7 ps     +1,569.2 ps     +1,569.2 ps
Hold, worst (FF)                   +10.1 ps        +11.5 ps        +11.5 ps
Power at the workload              29.93 mW        30.97 mW        33.99 mW
Static IR, func (worst rail)       1.280%          1.272%          1.401%
Mean clk arrival, SS and FF        264.7, 172.2    274.9, 177.9    274.9, 177.9
Mean hclk arrival, SS and FF       160.6, 100.6    159.7, 100.0    159.7, 100.0
Port skew, clock slew              23.2, 43.7 ps   22.0, 40.9 ps   22.0, 40.9 ps
Synthesized cells                  55,777          56,919          56,919
Placed standard cells              65,596          68,074          68,074
Functional hold buffers            2,121           2,535           2,535
SLVT share                         6.12%           18.36%          18.36%
=================================  ==============  ==============  ==============

Release 1.3's figures are r16's on its metal-only layout. Of the 2,535
functional hold buffers, 1,126 serve bank inputs, 281 skew between group
trees and 1,128 short paths, 1,061 of them from input ports (``make
hold-causes``).

What stays open for the closure
-------------------------------

* The mean ``clk`` arrival is 10.2 ps later at SS and 5.7 ps later at FF
  than release 1.3's, over the 5 ps that chip integration allows. There is
  no own check of it yet.
* The spare table of the specification, the record of both configurations
  and the released views follow release 2.0's final layout.
* The group means are 17.0 ps apart at SS, over the 15 ps aim.

No RTL was changed for timing, and no fix round was run on this layout.
