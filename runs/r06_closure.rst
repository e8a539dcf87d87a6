r06: closure, SIGNOFF PASS in one run
=====================================

Commit 19399d8, rebuilt by ``make signoff RUN=r06 SIGNOFF_FLAGS=--record``
from a clean checkout with ``build/`` linked to an empty cache folder and the
locked limits beside the checkout, so that ``lock`` and the outline goal were
judged. Every stage was redone, because the outline had been written into the
flow settings and the flow constraints had changed since r05. The run took 72
minutes: 6 for the flow, 3 for the hand-off views, 43 for the sign-off
command, and the rest for the project's checks, the reports and the pictures.
The sign-off command ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      5 of 5 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       22 of 22 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  goals        3 of 3 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: setup_slack_ns=0.02577 hold_slack_ns=0.011749 power_mw=43.528
            cell_area_um2=9203.7 die_area_um2=31471 exceptions=9 excepted_endpoints=710
   SIGNOFF PASS galatia_iq: 30 passed; not applicable: frozen, antenna, levels, record

The project's own checks, on the final layout of the same run:

.. code-block:: text

   PASS scan_shift 16/16 chains shift, 0 unknown bits after capture, 0 bits differ between runs
   PASS reset_x 0 unknown control bits and 0 unknown data bits in 435 core and 193 fabric samples
   PASS slvt_share 17.94% of 69599 standard cells are SLVT (limit 25%)
   PASS ir_shift VDD 0.227%, VSS 0.206% of 0.7 V in shift (limit 2.4%)
   clock PASS: group means 12.3 ps apart at the slow corner, within 20 ps
   clock PASS: group means 2.2 ps apart at the fast corner, within 20 ps
   PASS handoff abstract and models read back
   PASS handoff scan, 16 chains and 7114 scan flops traced in the netlist as defined
   growth: PASS 58,849 synthesized and 69,599 placed standard cells

================================  ==============  ==============
Figure                            r05             r06
================================  ==============  ==============
Setup slack, func, SS             +23.1 ps        +25.8 ps
Hold slack, worst of all, FF      +11.9 ps        +11.7 ps
Setup slack, shift, SS            +1,537.5 ps     +1,525.1 ps
Path exceptions (both modes)      11              9
Excepted endpoints (both modes)   22,224          710
Placed standard cells             69,719          69,599
Cell area                         9,190.4 um2     9,203.7 um2
SLVT share                        16.31%          17.94%
Power at the workload             43.43 mW        43.53 mW
Static IR, func, VDD              1.924%          1.924%
Static IR, shift, VDD             0.225%          0.227%
Group tree spread, SS and FF      11.7, 1.4 ps    12.3, 2.2 ps
``lock``                          not judged      pass
``rebuilt``                       not judged      pass (LEF, 4 models)
================================  ==============  ==============

Shift-mode exceptions
---------------------

The shift constraints relaxed every path from one group's scan clock into
another group's functional D pins and clock-gate enables to a 10 ns bound
and removed its hold check. With rising edges 2.5 ns apart, such a path has
2.5, 5.0 or 7.5 ns from launch to capture and as much again for hold, so it
should need no exception. The relaxation was taken out and shift mode timed
on r05's layout with the sign-off's parasitics (``--only slack``). Every
register path met at SS (worst setup +1,519 ps, hold from +24.8 ps), and
one port failed at every corner:

.. code-block:: text

   fail setup/shift/SS: -0.78592 ns (at least 0), rst_n to u_predictor.rst_q$_DFF_P_/D

``rst_n`` counted from group 3's clock, but it also feeds the predictor's
reset register in group 0, whose edge comes 2.5 ns later, less the port's
3 ns shift input delay. Its registers lie in groups 0, 1 and 3, and counted
from ``scan_clk1`` each of them captures 5 ns or more after the launch
(+4,216 ps for the predictor's at SS). The port now counts from
``scan_clk1``, the relaxation is gone from the shift and the flow
constraints, and the specification (section *Scan and test*) says why the
crossings need none. The flow's repair saw the new paths too: r06 has 121
scan-input branches and 2,602 hold buffers against r05's 133 and 2,629, and
its setup slack at SS is 2.7 ps better.

The sign-off gives one count for both modes. The functional constraints did
not change, and their four exceptions (the handshake bounds between ``clk``
and ``hclk``) account for the 710 excepted endpoints of r06, in which shift
has none. So r05's relaxation excepted 22,224 - 710 = 21,514 of shift's
endpoints, and r06 excepts none there. This split is inferred from the two
totals, not reported by the command.

Cell growth
-----------

``make cell-growth`` counted the cells of every stage database of this run
and sorted each into one class. The sign-off's placed figure counts the
standard cells of the final DEF, without macros, taps, end caps, fill and
decap, and the count agrees with it exactly.

=============================================  ======  ======  ======  ======  ======  ======
Kind                                           synth   global  place   cts     final   Added
=============================================  ======  ======  ======  ======  ======  ======
tap cells and end caps (not placed cells)      0       5,048   5,048   5,048   5,048   +5,048
ties                                           1       1       1       1       1       0
scan lockup latches                            0       0       3       3       3       +3
clock tree buffers                             0       0       0       329     329     +329
setup repair (rebuffer, split, remap)          0       7,195   6,943   8,024   8,024   +8,024
hold repair (``hold``)                         0       0       0       1,844   2,602   +2,602
hold repair on scan branches                   0       0       0       121     121     +121
port buffers (input, output)                   0       0       835     835     835     +835
load and slew repair                           0       0       57      43      43      +43
synthesized cells left                         58,848  58,511  58,383  57,641  57,641  -1,207
placed standard cells                          58,849  65,707  66,222  68,841  69,599  +10,750
=============================================  ======  ======  ======  ======  ======  ======

Most of the growth is setup repair, 7,195 cells of which the timing-driven
global placement adds before the tree is built. Repair also removed 1,207
synthesized buffers and inverters. The fill and decap cells (93,553) are
outside the placed count.

Hold repair runs on the flow's constraints, which time both modes at once,
so its log does not say which mode asked for a buffer. Each repair buffer
was traced to the pins it finally drives. 422 reach only scan inputs, lockup
latches or scan outputs and serve shift, 2,300 are functional and one
serves both. None of the 422 sits at one of the three lockup-latch
crossings between groups: 18 lie between a ``scan_in`` port buffer and the
first flop, the others between flops of one group. The timer still times a
scan input's setup in functional mode with ``scan_en`` held low, so it gives
a path through each of them:

===============================================  ======================  ==========
Path through                                     Worst at                Setup, SS
===============================================  ======================  ==========
a shift hold buffer                              ``hold15904``           +304.8 ps
the functional loads of a shift buffer's parent  ``scan_branch13012``    +25.8 ps
a functional hold buffer                         ``hold13250``           +72.4 ps
===============================================  ======================  ==========

The worst functional path through a net that a shift buffer branches from is
the block's worst path, +25.8 ps, and the branch adds one buffer input to
that net. By chain, with the worst buffer of each and the functional setup
at SS through it and through its parent net:

=====  ======================  =======  ==================  ==========  ===========
Chain  Crossing                Buffers  Worst buffer        Setup (ps)  Parent (ps)
=====  ======================  =======  ==================  ==========  ===========
0      group 0                      12  hold15745               +879.1       +185.5
0      scan_in to group 0            3  hold13650               +355.7      no path
1      group 0                      13  hold15897               +899.9        +47.4
1      scan_in to group 0            2  hold14309               +343.6      no path
2      group 0                      32  hold15877               +910.2        +45.7
2      scan_in to group 0            1  hold14317               +351.9      no path
3      group 0                       2  hold15247               +958.8        +64.9
3      group 1                       1  scan_branch13021        +974.7       +244.8
4      group 1                      21  hold15536               +926.0       +181.7
5      group 1                      74  hold11853               +920.1        +25.8
6      group 1                      35  scan_branch12977        +928.0        +30.2
7      group 1                       6  hold15653               +916.6       +191.3
8      group 1                       4  hold15007               +974.0        +39.7
8      group 2                       6  hold15885               +897.1       +219.2
8      scan_in to group 1            2  hold14712               +366.9      no path
9      group 2                      78  hold15863               +904.2       +135.0
9      scan_in to group 2            2  hold15525               +369.6      no path
10     group 2                      22  hold15872               +898.7       +241.3
11     group 2                      12  hold15846               +903.6       +262.4
12     group 3                      76  hold13884               +843.1        +38.2
13     group 3                       4  hold15254               +892.6       +348.9
13     scan_in to group 3            4  hold14511              +1745.8      no path
14     group 3                       7  hold15894               +899.8       +527.0
14     scan_in to group 3            2  hold11815               +339.1      no path
15     scan_in to group 3            1  hold15904               +304.8      no path
=====  ======================  =======  ==================  ==========  ===========

Every one of the 422 buffers is listed in ``r06_shift_hold.txt``, with its
setup and hold in functional mode, its parent net and the loads there. The cost of the
branch in picoseconds was not measured, because the path was not timed
with the branch removed.

Pictures and tool names
-----------------------

``make pictures`` drew ``layout.png`` (cells by unit, macros with their pin
edges, pins by interface, the reserved M7 bands, no supply grid or fill),
``congestion.png`` (global-route demand over free tracks, peak 100% on M6
over banks 2 to 4 and at the issue outputs, no gcell over capacity) and
``critical_path.png`` (the worst functional setup path at SS, +25.8 ps, 39
cells over 118 um from an entry's port field to an event counter). Outside
``tools/``, the only name of a tool was the equivalence run's build folder
in the Makefile, now ``build/flow/equivalence``.

Not run or not judged
---------------------

The DRC deck ran on 66 of the die's 330 windows, and 55,720 markers in 11
rules that stock blocks also break were not judged. The kit has no antenna
rules and no LVS deck, so LVS traced metal and vias to the cells' pins. One
set of RC rules serves both corners. The RTL-to-netlist check compared only
with ``scan_en`` low, and one compare point (``u_dispatch.rn_ready_q``)
rests on 20,000 random cycles. The testbench toggles no scan clock, and the
power's activity comes from a run without cell delays. Bank timing, bank
power and the drop that rests on it are estimates from the typical-only SRAM
view.
