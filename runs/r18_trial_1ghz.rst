Placed trial at 1.0 GHz, r18
============================

Run r18 synthesized and placed release 1.3's function at the 1.0 GHz grade,
with scan and spare cells and with no RTL change for timing, to measure the
gap before the closure to release 2.0. The sources were those of commit
b301bab, whose constraints take the 1.0 GHz period and port budgets from
``GRADE=1ghz``. Once placement showed the clock met with ideal clocks, the
same database was taken through the tree, routing and the final views, and
the sign-off command timed the routed layout against the 1.0 GHz limits, so
that the classes could also be read with propagated clocks and extracted
wires. Every stage ran on 8 threads.

Commands, in one build folder:

.. code-block:: text

   make place ci-flow check-floorplan          # 1 min 19 s
   make cts route final                        # 2 min, 49 s, 2 min
   make placed-pictures
   make path-summary PATHS_DB=build/flow/place/galatia_iq.odb
   signoff run signoff/galatia_iq_1ghz.toml --only slack,clocks,electrical -j 8
   make path-summary PATHS_SPEF=<that run's SS.spef>

Synthesis and floorplan
-----------------------

.. code-block:: text

   Note: [FLOW-040] 56927 cells, 7115 of them registers, area 13005.5; the clock of 1000 ps
   is missed by 28 ps, at clk, hclk by 42 ps, by an estimate of the layout
   check PASS starting_utilization: 46.01% of the core after scan replacement, with 128.4 um2 of spare cells

Synthesis at 1.0 GHz gave 56,927 cells, 1,150 more than release 1.3's
synthesis at 900 MHz. The starting utilization is 46.01% with the spare
cells, 0.46 points above release 1.3's 45.55% and inside the floorplan
check's window of 46% +/- 0.5%, with 0.49 points left below its top in the
frozen outline. Sizing for speed stays with placement repair. All 19 items
of the floorplan check passed, and the equivalence check proved the stitched
netlist equal to the RTL.

Placement
---------

.. image:: placed_layout.png
   :width: 560

.. image:: placed_congestion.png
   :width: 560

``make placed-pictures`` draws the placed database and the global route of
it, repeated with the route stage's repair. The entries and both matrices
fill the middle of the core in three lumps, with the issue multiplexers
toward the east edge and the predictor under the bank row. Global route left
no gcell over capacity, and 339 gcells (0.35%) at 90% or more, most of them
over banks 1 to 4, where the rename and lookahead pins cross the macros on
M5 and M6.

Results by stage
----------------

=========================  ==========  ==========  ======================================
Stage                      Setup, SS   Hold        Source
=========================  ==========  ==========  ======================================
detailed placement         +51.0 ps    +15.3 ps    flow timing report, ideal clocks
clock tree and repair      +27.8 ps    +9.5 ps     flow, placement wires, propagated clocks
routing and repair         +26.8 ps    +11.6 ps    flow, extracted wires
final views                +37.8 ps    +11.6 ps    flow, extracted wires, FF for hold
sign-off timing            +47.2 ps    +11.5 ps    ``slack``, 36 of 36 items passed
=========================  ==========  ==========  ======================================

The routed layout has 67,959 cells, 18.4% of them SLVT by the flow's count
(6.12% in release 1.3, against the limit of 25%), and the router left no
violation. The sign-off command's ``slack``, ``clocks`` and ``electrical``
checks of the 1.0 GHz configuration passed on it (36 of 36, 22 of 22 and 13
of 13 items). Shift setup is +1,569.2 ps at SS.

Paths by class
--------------

``runs/r18_paths_placed.txt`` and ``runs/r18_paths_routed.txt`` are the
class tables of ``make path-summary`` on the placed database (wires from
placement, ideal clocks) and on the final netlist with the sign-off
parasitics of the slow corner. Both are at SS in func with 5% derate, 35 ps
of uncertainty, scan flops and clock gates. Cells count the launch register
and the data path's gates, wire is the net delay's share of the data path,
and skew is the capture clock arrival less the launch arrival.

=============================  ========  ========  =====  =====  ======  ======  =========================================
Class                          Placed    Routed    Cells  Wire   Fanout  Skew    Endpoints at placement
=============================  ========  ========  =====  =====  ======  ======  =========================================
worst of the block             +51.0     +47.2     17     3.2%   19      -57.7   ``u_dispatch.slot_src1_tag[21]`` to a
                                                                                 dependence bit of row 39
wakeup-select loop             +90.3     +147.7    28     7.5%   40      -43.8   ``grant_q[33]`` to ``grant_q[21]``
entry port field to a counter  +120.3    +142.1    22     8.5%   28      -55.7   ``port_onehot_q`` of entry 38 to
                                                                                 ``counter_q[63]``
event counter carry chain      +55.9     +68.1     23     0.5%   5       -44.5   ``counter_q[164]`` to ``counter_q[191]``
disable bit to CONFLICT_COUNT  +134.1    +181.3    16     8.0%   33      -47.3   ``train_aged_disable`` to
                                                                                 ``counter_q[117]``
clock gate enable              +169.1    +179.7    19     6.2%   19      -116.0  entry 21's valid to row 23's gate
bank clock gate enable         +393.9    +299.0    10     4.1%   5       -79.1   ``l1_bank[4]`` to bank 7's gate
into a bank                    +183.4    +179.3    14     9.7%   10      -56.4   ``l1_bank[0]`` to bank 7's address
out of a bank                  +79.9     +176.2    12     1.0%   8       -38.5   bank 0's read data to ``train_state[0]``
rename dispatch inputs         +127.5    +131.4    11     9.0%   4       0       ``rn_valid[2]`` to ``rn_ready_q``
lookahead PC inputs            +239.8    +166.9    5      4.7%   4       0       ``rn_la_valid[2]`` to ``result_known[7]``
``rn_ready`` output            +143.1    +197.1    4      8.4%   5       0       ``u_dispatch.rst_q`` to ``rn_ready``
load wakeup inputs             +147.4    +148.3    3      14.5%  1       0       ``ld_wake_tag[0]`` to ``wake_tag[0]``
load cancel inputs             +60.0     +64.3     13     15.4%  12      0       ``ld_cancel[1]`` to entry 1's
                                                                                 ``src1_ready_q``
training inputs                +175.1    +100.3    3      10.3%  1       0       ``tr_pc[56]`` to ``update_row[9]``
issue outputs                  +66.2     +82.3     8      7.0%   26      0       entry 2's ``port_onehot_q`` to
                                                                                 ``iss_uop_id[7]``
``rst_n``                      +186.9    +191.6    4      9.2%   5       0       ``rst_n`` to ``u_issue.enable_q``
=============================  ========  ========  =====  =====  ======  ======  =========================================

Cells, wire and fanout are the placed path's, skew the routed path's, in
ps. On release 1.3's metal-only layout the disable bit's class was the
block's worst, -93.3 ps when timed at 1.0 ns, because its spare flop hung
on group 1's tree 43 ps after the counter's clock and its nets ran to spare
clusters across the die. As ordinary logic in new base layers it is no
longer near the worst.

Causes and proposed fixes
-------------------------

The placed paths are logic-bound: wire is at most 15.4% of any class and
under 10% of all but the two south-edge load classes. After the tree, every
register-to-register class shows 38 to 58 ps of skew against it. Read from
the clock paths, the launching clocks arrive at 288 to 306 ps at SS and the
capturing clocks at 236 to 258 ps, each with its corner's derate. The 5%
derate on about 275 ps of insertion accounts for up to about 27 ps of that
(the column leaves out the common-path credit), and the rest is the spread
between leaves, widest where the launching flop is behind a clock gate. The routed worst path also
carries three hold buffers (about 108 ps), placed for short paths that share
its first and last nets.

* Worst of the block, placed: the source compare of a dispatch slot against
  the 40 entry destinations, then the OR of the match vector and its fanout
  to the 40 dependence rows, 17 cells deep. Cause: logic depth and fanout.
  Fix by RTL: compare the rename source tags with the entry destinations in
  D0, from the port's registers, and correct in D1 only for the entries
  written in D0.
* Worst of the block, routed: an entry's latency field through the column
  firing and the ready vector into another entry's starvation count, 30
  gates with three hold buffers and -57.7 ps of skew. The launching flop is
  behind entry 24's free-running gate, at 293.4 ps, and the capturing flop
  at 235.7 ps. Cause: clock. Fix by clock tree: balance the gated entry
  branches to the ungated leaves within the 15 ps aim, so that the hold
  buffers come off the path too, and bring the insertion delay back to
  release 1.3's, which the integrator needs anyway and which narrows the
  derate window.
* Wakeup-select loop: column broadcast to 40 rows, the ready AND and two
  select levels, 28 cells. Cause: logic depth, as planned. No fix needed at
  +90 ps placed and +148 ps routed.
* Entry port field to a counter and the disable bit to CONFLICT_COUNT: the
  issue and conflict counts into the counters' increment. Cause: logic depth
  and the bit's fanout of 33 to eight arbiters. No fix needed.
* Event counter carry chain: a ripple of 20 OR2 and OR3 stages in the
  28-bit upper increment, with no wire to speak of. Cause: logic depth. Fix
  by RTL: split the upper increment again with a registered carry, as the
  low nibble already is.
* Clock gate enables: the gate's clock pin is 116 ps ahead of the launching
  flop's, as a gate above its flops must be. Cause: clock. No fix needed at
  +170 ps.
* Bank pins: the 218 ps clock-to-output of the typical-only bank view, with
  its 10% derate, into the tag compare. Cause: the macro. No fix needed; the
  figures are estimates.
* Load cancel: ``ld_cancel`` goes unregistered to the 80 source-ready flops
  of the array, through an inverter tree of fanout 12 from the south pins,
  with 15% wire. Cause: fanout and wire within a 549 ps budget. Fix by
  floorplan and placement: keep the cancel pins at the middle of the south
  edge and the tree's root at the array's centre. The function fixes the
  cancel in the compare cycle, so no register can be added.
* Issue outputs: the grant through the issue multiplexer to the east pins,
  with two hold buffers on the grant flop's output after routing. Cause:
  logic depth and fanout. Fix by placement: keep the multiplexer at the east
  edge, and make hold fixes on the short paths' own branches.
* Rename, lookahead, ``rn_ready``, load wakeup, training and ``rst_n`` are
  registered or shallow at their edge and keep 100 ps or more.

Clock trees
-----------

The sign-off command's ``clocks`` check of the 1.0 GHz configuration passed
on the routed trial (22 of 22 items, 2,037 s): port skew 22.0 ps against
30 ps, clock slew 40.9 ps against 60 ps. Its mean arrivals at the
registers, which chip integration balances its tree to, against release
1.3's (r16):

=================  ==============  ==============  ==========
Mean arrival       Release 1.3     r18             Change
=================  ==============  ==============  ==========
``clk``, SS        264.7 ps        274.9 ps        +10.2 ps
``clk``, TT        204.3 ps        211.7 ps        +7.4 ps
``clk``, FF        172.2 ps        177.9 ps        +5.7 ps
``hclk``, SS       160.6 ps        159.7 ps        -0.9 ps
``hclk``, FF       100.6 ps        100.0 ps        -0.6 ps
=================  ==============  ==============  ==========

``clk`` moved by more than the 5 ps that chip integration allows, at every
corner, so an abstract of this layout would not yet be a drop-in. The tree
was built with release 1.3's settings on a netlist with more cells to
reach.

``make clock-spread`` on the final layout (extracted wires) passed at 20 ps.
Its means are the own check's, per group and with the slow corner's late
derate, so they read higher than the sign-off command's:

.. code-block:: text

   PASS clock_spread: group means 17.0 ps apart, branch of u_entries.g_entry\[35\].u_gate_tied.u_cell +12.8 ps from its group, at the slow corner, within 20 ps
   PASS clock_spread: group means 12.3 ps apart, branch of u_entries.g_entry\[35\].u_gate_tied.u_cell +7.4 ps from its group, at the fast corner, within 20 ps

The group means lie 17.0 ps apart at SS, over the 15 ps aim (18.3 ps in
release 1.3). The closure must bring the mean ``clk`` arrival back within
5 ps of release 1.3's and hold it there by an own check.

Not run
-------

The whole sign-off was not run on this layout: no drop, DRC, LVS, gate
simulation, power, frozen pins, project checks or hand-off views. Only the
sign-off command's ``slack``, ``clocks`` and ``electrical`` checks of the
1.0 GHz configuration and the early runs of both configurations were. No
RTL was changed for timing.
