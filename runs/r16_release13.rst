Release 1.3: CTRL.train_aged_disable in metal only, r16 and r17
===============================================================

Release 1.3 adds CTRL bit 4, ``train_aged_disable``, in the metal layers
alone on release 1.2's routed database, and sets the metal revision to 2
(specification, *Metal-only change of release 1.3*). Release 1.2's RTL,
scripts and sign-off configuration are unchanged, so ``make`` rebuilds its
database, and the change has its own configuration,
``signoff/galatia_iq_rev2.toml``.

What changed
------------

* ``eco/rtl.patch`` and ``eco/bench.patch``, applied by make to a copy in
  ``build/eco/src/``. The bench patch changes release 1.2's bench only in
  the ID value and the CTRL read-back mask, and adds the new cases inside
  the existing runs (training, registers, resets).
* ``make eco``: ``eco/plan.py`` finds the register terms in release 1.2's
  final netlist by their function over 1,024 random cycles, gates each
  bank's aged test, copies for the age count the cells that feed both the
  count and the grants, and checks every register and bank input against
  the patched function. ``eco/patch.tcl`` maps the plan onto the nearest
  unused spares, buffers the two long nets of the bit, moves ID[0] and ID[1]
  to their partner tie cells and clears the changed wiring.
  ``eco/route.tcl`` routes the changed nets only, in a session from the DEF
  in which every other net is held as special wires (the clock nets' rule
  spacing widened), and splices their wiring into the patched DEF.
* Own checks on the change's layout: the spare check takes the revision and
  the used spares from make, ``make eco-clock-held`` holds every group mean,
  gated branch and bank pin to release 1.2's within 1 ps, and ``make
  eco-mutants`` runs the named mutants of the new logic.

The first plan put one gate on every age bit's load and copied the mixed
cells for the grants. In a development build that left the disable bit's
path to CONFLICT_COUNT at -345.7 ps in the flow's own timing, through x1
copies driving the grants' fanout from clusters up to 44 um away. The plan
was turned around: the original cells stay on the grants with the gated bit
at their input, and the copies serve the age count, whose paths are short.
Strong buffers at the driver for each polarity of the bit, and spare places
chosen without the bit's block-wide nets, took the flow's figure to +3.7 ps.

Run r16
-------

One ``make signoff RUN=r16 ECO_SIGNOFF_FLAGS=--record`` of commit 4abcb20 in
a clean clone, with an empty build folder and the lock beside it. It built
release 1.2 and its sign-off, then the change and its sign-off, in 111
minutes. Release 1.2's run judged its record against r14's:

.. code-block:: text

   PASS  frozen       3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS galatia_iq: 32 passed; not applicable: antenna, levels

The change's run wrote its record:

.. code-block:: text

   PASS  frozen       3 of 3 items passed
           pass base_layers: 0 changes
           pass pins: 0 changes
           pass outline: 0 changes
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        36 of 36 items passed
   PASS  goals        5 of 5 items passed
           pass power_mw: 29.928 (at most 38)
           pass nets_rerouted: 119 (at most 119)
   SIGNOFF PASS galatia_iq_rev2: 31 passed; not applicable: antenna, levels, record

The frozen figures are 2 cells added, 0 removed, 0 resized, 0 moved and 119
nets rerouted. The two added cells are the revision partners of ID[0] and
ID[1], which release 1.2's netlist leaves unconnected, so the command first
meets them in the change's netlist. ``base_layers``, which compares every
cell and its place, fill included, found no change. The 119 rerouted nets
are the change's list (``eco/lists/nets_changed.txt``): 41 new nets, 56
nets of release 1.2 whose pins changed, the 18 tie nets of the 11 clusters
used and the four nets of the two revision bits.

Every own check passed on both layouts. On the change's:

.. code-block:: text

   PASS scan_shift 16/16 chains shift, 0 unknown bits after capture, 0 bits differ between runs
   PASS reset_x 0 unknown control bits and 0 unknown data bits in 435 core and 193 fabric samples
   PASS slvt_share 6.12% of 65596 standard cells are SLVT (limit 25%)
   PASS ir_shift VDD 0.215%, VSS 0.196% of 0.7 V in shift (limit 2.4%)
   PASS check_spares: 49 clusters of 19 cells as specified, 735 gates and 98 flops, revision 2
        with 4 partners, tie nets within 4.32 um, registers within 21.6 um of a cluster
        (reach 25.0 um), 44 used spares (41 gates, 1 flops), 2 revision bits on their partners
   PASS clock_spread: group means 18.3 ps apart, ... at the slow corner, within 20 ps
   PASS clock_spread: group means 9.6 ps apart, ... at the fast corner, within 20 ps
   PASS handoff model check, 4 views within tolerance
   PASS eco_mutants

The four named mutants (the bit ignored at bank 5, a reset value of 1, the
read term missing, the write decode taking THRESH's index) each fail a run,
and the runner fails on a mutant that changes nothing. The command's draw
over the patched RTL caught 29 of 30 and 20 of 20, the survivor again
``starved[18]``. That draw differs from release 1.2's in two places, which
it gives to the new logic. The two release 1.2 mutants it left out were run
after r16 as named mutants (``make eco-mutants``, commit a154c5b) and are
caught.

After r16, on its build and at the later commits, ``make eco-clock-held``,
``make eco-reports``, ``make eco-picture`` and ``make eco-lists`` gave the
clock comparison, the path reports (``r16_eco_paths.txt``, ``r16_paths.txt``)
and the picture (``eco_layout.png``):

.. code-block:: text

   PASS clock_held: largest change 0.24 ps (ungated 0), within 1 ps of build/eco/clock/base_slow.txt
   PASS clock_held: largest change 0.13 ps (ungated 0), within 1 ps of build/eco/clock/base_fast.txt
   FAIL clock_held: largest change 109.17 ps (branch u_entries.g_entry\[0\].u_gate_tied.u_cell), ...

The last line is the bad input, release 1.2's layout with one branch
delayed.

Paths of the new bit
--------------------

At SS on the sign-off's parasitics (``r16_eco_paths.txt``):

=================================  ===========  ====================================
Path                               Slack (ps)   Endpoint
=================================  ===========  ====================================
disable bit to a counter           +17.7        ``u_registers.counter_q[127]`` (CONFLICT_COUNT)
disable bit to a bank              +128.5       ``u_bank7.u_sram/addr_in[2]``
disable bit to a training slot     +395.5       ``train_state[4]``
disable bit to a lookup grant      +419.5       ``l2_grant[3]``
into the disable bit               +418.0       its D, from ``rst_q``
disable bit to the read data       +735.4       ``hs_rdata_q[4]``
hold through the changed nets, FF  +19.6        a scan input after ``train_age[24]``
=================================  ===========  ====================================

The bit's worst path runs through a bank's aged term and the lookup grants
into CONFLICT_COUNT's carry chain, the path class that already set release
1.2's worst slack. It is a full-cycle path with no exception. The bit's flop hangs
on group 1's tree, which routing made 17 ps late in release 1.2, and each
spare cell's distance to its drivers and loads is in
``eco/lists/spares_used.txt``: the gated terms lie within 14.1 um of their
loads but one (31.3 um), and the copies for the age count within 49.4 um.

Before and after
----------------

=====================================  ==================  ==================
Figure                                 r14 (release 1.2)   r16 (release 1.3)
=====================================  ==================  ==================
Setup, func SS: worst of the block     +49.8 ps            +17.7 ps
  wakeup-select loop                   +120.4 ps           +120.4 ps
  entry port field to a counter        +180.6 ps           +180.6 ps
  clock gate enable                    +141.6 ps           +141.6 ps
  bank clock gate enable               +287.5 ps           +263.4 ps
  into a bank                          +175.4 ps           +128.5 ps
  out of a bank                        +137.2 ps           +136.9 ps
Setup, shift SS                        +1,430.7 ps         +1,430.7 ps
Hold, FF and SS                        +10.1, +26.7 ps     +10.1, +26.7 ps
Power at the workload                  29.91 mW            29.93 mW
  banks, logic, flops, clock, leakage  13.81, 8.49, 4.55,  13.81, 8.50, 4.55,
                                       3.07, 1.13          3.07, 1.13
Static IR, func, worst rail            1.279%              1.280%
Static IR, shift, VDD and VSS          0.215%, 0.196%      0.215%, 0.196%
Group means apart, SS and FF           18.3, 9.6 ps        18.3, 9.6 ps
Worst gated branch, SS                 +11.3 ps            +11.3 ps
Bank pins from group 0, SS             -9.8 to -0.6 ps     -10.0 to -0.8 ps
Mean arrival clk, SS and FF            264.7, 172.2 ps     264.7, 172.3 ps
Mean arrival hclk, SS and FF           160.6, 100.6 ps     160.6, 100.6 ps
Port skew, clock slew                  23.2, 43.7 ps       23.2, 43.7 ps
Placed cells, cell area                65,596, 8,899 um2   65,596, 8,899 um2
Wire length                            631,629 um          633,094 um
Model check, worst                     0.3 opt., 14.4 pes. 0.3 opt., 14.3 pes.
=====================================  ==================  ==================

The r14 column's bank pins are r16's rebuild of release 1.2, which equals
r14. Every group mean, gated branch and bank pin moved by 0.24 ps at most
(``make eco-clock-held``). The bank clock gate enable lost 24 ps and keeps
263 ps; its path, from ``l1_bank[1]`` to bank 6's gate, was not traced.

Run r17
-------

``make release`` on r16's build at commit 7d0b4a5, which adds r16's record
of the change, its picture and its path reports, with ``make eco-lists`` run
before it. Both configurations ran at the release bars, one after the other,
in 80 minutes:

.. code-block:: text

   PASS  faults       6 of 6 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS galatia_iq: 32 passed; not applicable: antenna, levels

   PASS  rebuilt      7 of 7 items passed
   PASS  frozen       3 of 3 items passed
   PASS  goals        5 of 5 items passed
   PASS  faults       6 of 6 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS galatia_iq_rev2: 32 passed; not applicable: antenna, levels

The change's faults were planted on its own layout: ``scan_bypass``,
``fabric_reset_tied``, ``slvt_heavy``, ``shift_overclock``, ``late_branch``
and ``spare_loaded``, the last on ``spare_entries_0_nand_0``, a spare that the
change does not use. Its ``rebuilt`` check holds ``eco/views/`` and
``eco/lists/`` to the files that r16 built.

What was not done
-----------------

* The release 1.2 bench changed only in the ID value and the CTRL mask was
  not run as a bench of its own. Its runs, cases and assertions stand
  unchanged in the change's bench, which passed on the patched RTL
  (``bench``) and on the change's final netlist (``gatesim``).
* The proof of the equivalence checker of the flow, run by hand on a
  development build of the change's final netlist against the patched RTL,
  ended undecided (no relation found between the registers), so the change
  rests on the sign-off command's ``equiv`` and ``rtl`` checks, which passed.
* No setup or hold fix round was needed, so none was run.
