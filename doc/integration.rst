Galatia-IQ integration notes
============================

Galatia-IQ is the integer issue scheduler of one server core, a flat ASAP7
block of 217.458 x 144.720 um that runs at 1.0 GHz on ``clk`` at SS (0.63 V,
100 C). The same layout also meets every limit of the 900 MHz grade (r21).
It holds eight ``fakeram_256x64`` SRAM banks in a row along its north edge
and is tested by staggered-clock scan in four groups and 16 chains. The
behaviour behind the ports is in the *Galatia-IQ specification* and the
*Galatia-IQ interface reference*. These notes give what you need to place
the block in the core.

Release 2.0 is the current release. It is the 1.0 GHz speed grade of
release 1.3's function, built by the flow in new base layers from the same
RTL, and it drops in for release 1.3. The outline, the pins and their order
are unchanged, and the abstract LEF of release 2.0 is release 1.3's, byte
for byte. Its layout is that of commit 755f7bb. Run r20 is the closure of
that layout and run r21 its whole sign-off from a clean clone. The views of
release 2.0 are in ``views/``. Release 1.3 stays the previous release, at
900 MHz.

Figures tagged (r20) and (r21) are release 2.0's, (r16) release 1.3's, (r14)
release 1.2's, (r12) release 1.1's and (r06) release 1.0's. A figure of an
older release is given only where the text is about that release, or where
the outline, pins, grid and bumps that it rests on are unchanged.

Changes in release 2.0
----------------------

* The timing models in ``views/`` are at the 1.0 GHz grade, rebuilt from
  release 2.0's layout. Each is within the model check's tolerance of flat
  timing, worst 0.4 ps optimistic and 17.2 ps
  pessimistic (r21).
* The budgets of the ports on ``clk`` are the 900 MHz ones times
  1.000/1.111: rename and lookahead 396 ps, load wakeup and cancel 549 ps,
  training 495 ps, and issue, ``rn_ready`` and ``rst_n`` 450 ps. The
  AHB-Lite ports keep 1,250 ps and ``hresetn`` 500 ps (*Galatia-IQ
  specification*, section *Clocks, resets and modes*). If you need the
  900 MHz grade, the same layout meets its budgets of 440, 610, 550 and
  500 ps.
* Power at the workload is 33.81 mW at 1.0 GHz and
  30.80 mW at 900 MHz (r21), against 29.93 mW of release 1.3
  at 900 MHz (r16). The worst static drop is 1.407% at the workload's
  power, against the limit of 2.4% (r21).
* Every clock's mean arrival lies within 5 ps of release 1.3's at SS and at
  FF, which the project's own check ``make check-clock-arrival`` holds on
  the final layout (r21). ``scan_clk0`` keeps the least room, 1.36 ps at SS.
  A delay cell at each of the ``clk``, ``scan_clk2`` and ``scan_clk3``
  ports (a BUFx2, a BUFx4 and a BUFx2) is part of the tree and sets these
  arrivals, so a change at those ports inside the block moves them. The
  table under *Clocks* gives the arrivals themselves.

  =============  ===============  ============  ===============  ============
  Clock          Release 1.3, SS  Change at SS  Release 1.3, FF  Change at FF
  =============  ===============  ============  ===============  ============
  ``clk``        264.7 ps         -0.38 ps      172.3 ps         -1.40 ps
  ``hclk``       160.6 ps         +0.74 ps      100.6 ps         +1.02 ps
  ``scan_clk0``  224.6 ps         +3.64 ps      147.2 ps         +2.11 ps
  ``scan_clk1``  236.1 ps         +1.71 ps      153.0 ps         +0.38 ps
  ``scan_clk2``  242.6 ps         +1.61 ps      159.0 ps         -0.48 ps
  ``scan_clk3``  223.9 ps         -1.11 ps      144.7 ps         -2.82 ps
  =============  ===============  ============  ===============  ============

* ID reads 0x47510002, as in release 1.3. The base layers tie the metal
  revision to 2, and no spare is used.
* The spare cells are new. The new placement has 53 clusters of 19 cells
  (1,011 cells with the four revision partners, 128.3 um2), which hold
  106 spare flops (r20). A metal-only change planned on release 1.3's
  layout does not carry over to release 2.0, because the base layers, the
  cell placement and the spare clusters are new.
* The worst functional setup slack inside the block is +70.2 ps
  at SS at 1.0 GHz, on an issue output, and +122.2 ps at
  900 MHz. The worst hold slack is +12.1 ps at FF (r21). Of the
  cells, 11.27% are SLVT (r20), against 6.12% in release 1.3 (r16).
* The netlist, SPEF, GDS and scan definition are rebuilt. The 16 chains are
  451 or 452 flops long and hold the 106 spare flops, and the four groups
  hold 1,797, 1,831, 1,796 and 1,797 flops (r20). Chains 3, 8 and 12 still
  cross groups through lockup latches.

Changes in release 1.3
----------------------

* CTRL[4], ``train_aged_disable``, RW, resets to 0 on ``rst_n`` and is kept
  through ``hresetn`` alone. With it low the block behaves exactly as
  release 1.2, and CTRL still resets to 0x0000000F. With it high no
  training slot is aged, so lookups take every bank cycle that they want
  (*Galatia-IQ interface reference*, section *Registers*).
* ID reads 0x47510002: the metal revision is 2, with ID[0] and ID[1] moved to
  their partner tie cells.
* The abstract is release 1.2's, byte for byte: the change keeps every cell
  in its place, the pins and the outline, which the sign-off command's
  frozen check holds to release 1.2's final layout (r16).
* Every clock arrival is release 1.2's within 0.24 ps at SS and FF, so the
  mean arrivals that you balance your tree to stay ``clk`` 264.7 ps at SS
  and 172.3 ps at FF, ``hclk`` 160.6 and 100.6 ps (r16).
* The timing models are rebuilt from the change's layout, and each is within
  the model check's tolerance of flat timing, worst 0.3 ps optimistic and
  14.3 ps pessimistic (r16). They were the files in ``views/`` until
  release 2.0. The worst functional setup slack inside the block is +17.7 ps
  at SS (+49.8 in
  release 1.2), on the new bit's path into CONFLICT_COUNT, and the worst
  hold slack +10.1 ps at FF, as before (r16).
* Power at the workload is 29.93 mW and the worst static drop 1.280%
  (29.91 mW and 1.279% in release 1.2); shift drop is unchanged (r16).
* The netlist, SPEF and GDS are the change's; the scan definition is
  unchanged, and the used spare flop stays in its chain.

Changes in release 1.2
----------------------

* The mean arrivals that you balance your tree to moved by at most 4.8 ps:
  ``clk`` 264.7 ps at SS and 172.2 ps at FF (263.7 and 171.9 in release
  1.1), ``hclk`` 160.6 and 100.6 ps (155.8 and 96.7). The table under
  *Clocks* gives every clock.
* Pins and outline are release 1.1's. The sign-off command's frozen check
  holds every pin shape and the pin order of each edge to the floorplan of
  release 1.1 (r14), so the abstract's pins and obstructions are unchanged.
* ID[3:0] is a metal revision, which reads 1, so ID still reads 0x47510001.
  A metal-only change can move any bit to a spare tie cell of the other
  value beside it (*Galatia-IQ interface reference*, section *Registers*).
* 49 spare clusters of 19 cells (935 cells with the revision partners,
  118.8 um2) lie over the logic, each with tie cells of its own, gates with
  unloaded outputs and two spare scan flops on ``clk``. The scan chains are
  450 or 451 flops long and hold the 98 spare flops.
* Power at the workload is 29.91 mW (30.10 in release 1.1), the worst
  static drop 1.279% (1.420%), the worst functional setup slack +49.8 ps at SS
  (+72.4) and the worst hold slack +10.1 ps at FF (+11.4).
* The timing models and the netlist, SPEF and GDS are rebuilt from the new
  layout.

Outline and pins
----------------

The outline is a 3:2 rectangle, 217.458 x 144.720 um (31,470 um2), frozen
with the RTL. The standard-cell core lies inside a 2.16 um margin. The eight
SRAM banks, 16.72 x 42 um each, stand in four mirrored pairs along the north
edge between y = 100.464 and 142.464 um (r06).

.. figure:: ../runs/layout.png
   :width: 100%

   The routed block of release 1.2 with its pins by side, spare cells in
   yellow (r14). Release 2.0 has the same outline and pins.

Every signal pin is a 0.024 x 0.084 um rectangle on the die edge, on M5 on
the north and south sides and on M4 on the east and west sides. The pins of a
side are spread evenly over the core span and snapped to the routing tracks.
The counts below are read from the final DEF (r06).

========  =====  ====  ======================  ===========================
Side      Layer  Pins  Span along the edge     Spacing
========  =====  ====  ======================  ===========================
North     M5     368   x = 2.460 to 215.004    0.576 to 0.624 um
East      M4     240   y = 2.460 to 142.284    0.576 to 0.624 um
South     M5     20    x = 7.500 to 209.964    10.656 um
West      M4     229   y = 2.460 to 142.236    0.576 to 0.624 um
Total            857
========  =====  ====  ======================  ===========================

=========================  =====  ====  =====  ================================
Interface                  Side   In    Out    Ports
=========================  =====  ====  =====  ================================
Rename dispatch            North  168   1      ``rn_valid`` to ``rn_flush``,
                                               ``rn_ready``
Lookahead PC               North  199          ``rn_la_valid``, ``rn_la_pc``,
                                               ``rn_la_seq``
Issue                      East         240    ``iss_*``
Load wakeup                South  20           ``ld_wake_valid``,
                                               ``ld_wake_tag``, ``ld_cancel``
Retirement training        West   102          ``tr_*``
AHB-Lite                   West   52    34     ``ahb_*``
Clocks                     West   6            ``clk``, ``hclk``,
                                               ``scan_clk0`` to ``3``
Resets                     West   2            ``rst_n``, ``hresetn``
Scan                       West   17    16     ``scan_en``, ``scan_in``,
                                               ``scan_out``
=========================  =====  ====  =====  ================================

Along each side the pins are sorted by name, with bus bits in ascending
order. On the north side, from west to east, the lookahead PC
(``rn_la_pc``) takes x = 23.9 to 134.5 um and the rename fields lie on either
side of it. On the west side, from south to north, come training
(y = 2.5 to 64.4 um), ``clk``, ``rst_n``, the scan clocks, ``scan_en`` and
``scan_in`` (65.0 to 78.5 um), ``hclk`` and ``hresetn``, the AHB-Lite port
(80.3 to 132.4 um) and ``scan_out`` (133.1 to 142.2 um). The abstract gives
every pin's exact position.

Reserved M7 tracks
------------------

Signals inside the block stay on M7 and below, and a third of the vertical M7
tracks is kept free for the core's result buses. The floorplan places 78
bands, each the full height of the die, from x = 3.712 to 212.512 um. A band
is 14 or 15 tracks wide (0.864 or 0.928 um) and the bands repeat about every
2.70 um, midway between the M5 strap pairs. Together they hold 1,133 of the
3,398 M7 tracks at the 0.064 um pitch, 33.3% (r06).

The block has no M7 metal in the bands, and the power vias from M6 up to M8
stand only outside them. The abstract obstructs M1 to M7 over the whole die
except around the pins and, on M7, leaves the bands open. Read back from
``galatia_iq.lef``, the open bands are 32.2% of the width (r06). Route the
result buses straight across the block, north to south, on M7 inside the
bands. Keep them on M7 over the block, because M6 and below are obstructed
and M8 and M9 carry the block's power grid.

Supply
------

Power grid
~~~~~~~~~~

The block has one supply, VDD and VSS, at 0.7 V nominal. M8 and M9 carry power
only, and the block's supply pins are its M9 straps, with the M8 straps below
them given as pin shapes too.

=====  ==========  ==========  ===============  =============================
Layer  Direction   Width (um)  Pitch of a rail  Positions (r06)
=====  ==========  ==========  ===============  =============================
M8     horizontal  1.6         8.0 um           VSS at y = 4.16 + 8k um (18),
                                                VDD at y = 8.16 + 8k um (17)
M9     vertical    2.0         6.0 um           VSS at x = 4.16 + 6k um (36),
                                                VDD at x = 7.16 + 6k um (35)
=====  ==========  ==========  ===============  =============================

The M9 straps run from y = 2.151 to 142.569 um. Below them
the grid has M1 and M2 rails, M5 and M6 straps, and M5 straps over the banks
that reach their M4 supply pins.

Bumps
~~~~~

The supply analysis assumes one bump array at a 50 um pitch over the block,
with VDD and VSS bumps alternating along each row and from row to row, so
each rail has one bump in every 50 x 100 um. Each bump is a 16 um pad that
feeds every M9 strap of its rail whose centre line it covers, at one point on
the strap. The block does not choose where the array falls, so every analysis
searches the offsets of the array and keeps the worst one.

The functional search stepped the array by 3 um in x and 10 um in y on an
estimate at an input activity of 0.1. At the worst offsets, which sign-off
used (VDD at 96, 10 um and VSS at 75, 10 um), the bump rows lie at y = 10, 60
and 110 um. The top of the macro band is then about 32 um above the last row,
and the worst drop is found there, at the bank clock buffers (r06). Other
alignments of the same array gave less drop. A larger pitch, smaller pads, or
bumps of one rail next to each other are not covered by the analysis.

IR drop
~~~~~~~

The limit is the specification's 3% at 1.25 times the workload's power, held
as 2.4% at the workload's power because static drop scales with current.

=======  =====================================  =============================
Mode     Assumed                                Worst static drop
=======  =====================================  =============================
func     33.81 mW, the activity                 1.407% on the worst
         of the sustained workload at 1.0 GHz   rail (r21)
         and the typical corner, 15 source
         points per rail
shift    every scan flop toggling in            VDD 0.218%,
         half the cycles of its group clock,    VSS 0.199%
         offsets in 25 um steps                 (r21)
=======  =====================================  =============================

Both analyses hold ideal voltages at the source points, so the figures are
the drop inside the block only. Drops add down the hierarchy, and the drop of
the package, the bumps and the chip's own grid up to the block's M9 straps
comes on top of them. Budget the block's share together with the chip's drop,
so that their sum meets the chip's allowance.

Clocks
------

=================  ==========  ========  ====================================
Clock              Period      High      Use
=================  ==========  ========  ====================================
``clk``            1.000 ns    50%       core, 1.0 GHz at SS (0.63 V, 100 C)
``clk``            1.111 ns    50%       core, 900 MHz grade
``hclk``           2.5 ns      50%       AHB-Lite, 400 MHz, asynchronous to
                                         ``clk``
``scan_clk0``      10 ns       3.75 ns   scan group 0, rises at 0 ns
``scan_clk1``      10 ns       3.75 ns   scan group 1, rises at 2.5 ns
``scan_clk2``      10 ns       3.75 ns   scan group 2, rises at 5.0 ns
``scan_clk3``      10 ns       3.75 ns   scan group 3 and the fabric domain,
                                         rises at 7.5 ns
=================  ==========  ========  ====================================

The eight edges of a shift cycle are 1.25 ns apart, so every group has edges
of its own. The constraints apply 35 ps of setup and 8 ps of hold uncertainty
to every clock. ``clk`` and ``hclk`` need no phase relation, because the
register handshake crosses through two-flop synchronizers inside the block.

Each scan group has its own clock tree behind a clock multiplexer selected by
``scan_en``, and the fabric domain has a fifth. With ``scan_en`` low the group
trees carry ``clk`` and the fabric tree ``hclk``. With ``scan_en`` high they
carry the four scan clocks, and the fabric tree ``scan_clk3``. The
multiplexers are plain combinational cells, so they must switch only while
both their inputs are low. Hold ``clk``, ``hclk`` and the four scan clocks low
from at least 20 ns before every change of ``scan_en`` until 20 ns after it.
Give capture pulses on ``clk`` or ``hclk`` only with ``scan_en`` steady low.

The insertion delay below is the mean clock arrival at the registers,
measured from the clock pin.

=============  ========  ========  ========
Clock          SS (ps)   TT (ps)   FF (ps)
=============  ========  ========  ========
``clk``        264.3     203.6     170.9
``hclk``       161.3     122.3     101.6
``scan_clk0``  228.2     176.6     149.3
``scan_clk1``  237.8     182.6     153.4
``scan_clk2``  244.2     188.7     158.5
``scan_clk3``  222.8     170.2     141.9
=============  ========  ========  ========

The arrivals are release 2.0's (r21). At
SS and FF they lie within 5 ps of release 1.3's, which are r16's for ``clk``
and ``hclk`` and r14's for the scan clocks (see *Changes in release 2.0*).
The skew over the port registers is 17.1 ps at SS and the worst
clock slew 31.1 ps at TT (r21). The four group means lie
10.6 ps apart at SS and 3.9 ps at FF, every gated branch lies within 5.2 ps
of its group's ungated flops, and the bank clock pins lead the ungated
group 0 flops by at most 18.6 ps at SS (r20), all within the
specification's 20 ps.

Resets
------

Both resets are synchronous and active low, and each is registered once in
its own domain. Drive each one from a register on its own clock, because it
is timed as an ordinary input, with the budget given under *Port budgets*.

===========  ======  ==========================  ==================================
Reset        Domain  Minimum length              Clears
===========  ======  ==========================  ==================================
``rst_n``    clk     16 ``clk`` cycles and       every core register with a reset
                     8 ``hclk`` cycles           value, including CTRL, THRESH
                                                 and the event counters
``hresetn``  hclk    16 ``hclk`` cycles and      the fabric side of the AHB-Lite
                     8 ``clk`` cycles            port and its handshake request
===========  ======  ==========================  ==================================

While the core domain is in reset, ``rn_ready`` is low, every issue output is
zero, and the rename, lookahead, training and load ports are ignored. The
predictor banks are not reset. After every core reset the block clears them
one row a cycle, so for the first 256 operating cycles lookups return the
normal class, training is dropped and STATUS.init_done reads 0. The fabric
domain keeps running during ``rst_n``, and every AHB-Lite transfer completes
with an ERROR response. The core side of the register handshake is not reset,
so a transfer never returns cleared data.

While the fabric domain is in reset, ``ahb_hreadyout`` is high,
``ahb_hresp`` is OKAY, ``ahb_hrdata`` is zero and no transfer is taken. A
transfer in flight is abandoned without a response. The core keeps running
with its register values, and a transfer that the core had already seen
completes in the core. At power-up assert both resets together. The
derivation of the lengths is in the specification, section *Reset lengths*.

Port budgets
------------

A budget is the part of the clock period outside the block, measured from the
mean clock arrival at the block's registers, so the block's insertion delay
is not charged to it. At SS, for example, rename inputs must be valid at the
pins 264.3 + 396 = 660.3 ps after the ``clk`` edge at the clock pin at
1.0 GHz, and 264.3 + 440 = 704.3 ps after it at 900 MHz (r21). Issue
outputs are valid by 1,000 - 35 - 450 = 515 ps after the arrival at the
registers at 1.0 GHz, and by 1,111 - 35 - 500 = 576 ps at 900 MHz.

The table gives each port's budget at both grades and in shift. The layout
of release 2.0 meets the budgets of both grades (r21).

===================  ============================  =====  ===  ============  ============  ==================
Interface            Ports                         Clock  Dir  1.0 GHz (ps)  900 MHz (ps)  Shift (ps), group
===================  ============================  =====  ===  ============  ============  ==================
Rename dispatch      ``rn_valid`` to ``rn_flush``  clk    in   396           440           3,000, group 1
Rename flow control  ``rn_ready``                  clk    out  450           500           3,000, group 1
Lookahead PC         ``rn_la_*``                   clk    in   396           440           3,000, group 0
Load wakeup          ``ld_*``                      clk    in   549           610           3,000, group 1
Retirement training  ``tr_*``                      clk    in   495           550           3,000, group 0
Issue                ``iss_*``                     clk    out  450           500           3,000, group 3
AHB-Lite inputs      ``ahb_*``                     hclk   in   1,250         1,250         3,000, group 3
AHB-Lite outputs     ``ahb_*``                     hclk   out  1,250         1,250         3,000, group 3
Core reset           ``rst_n``                     clk    in   450           500           3,000, group 1
Fabric reset         ``hresetn``                   hclk   in   500           500           3,000, group 3
Scan inputs          ``scan_in``                   own    in   500           500           3,000, first group
Scan outputs         ``scan_out``                  own    out  500           500           3,000, last group
===================  ============================  =====  ===  ============  ============  ==================

The hold budget is 0 ps on every port. In both modes every input is driven by
a ``BUFx4_ASAP7_75t_R`` and every output is loaded with 5 fF. In functional
mode a scan end counts from its own clock, that of the flop it reaches
(``clk``, or ``hclk`` in the fabric domain). ``scan_en`` is held in each mode
and has no budget. On the routed block the worst functional setup slack at
SS is +70.2 ps at 1.0 GHz and +122.2 ps at 900 MHz,
and the worst hold slack +12.1 ps at FF (r21). In shift the worst
setup slack is +1,524.0 ps at SS and the worst hold slack
+12.1 ps at FF (r21).

Scan
----

The 7,221 flops, 106 of them spare flops, are in 16 chains in four groups,
each group on its own scan clock. Chains run group by group in edge order
(0, 1, 2, 3) and are cut at equal lengths, 451 or 452 flops (r20). Group 0
holds the predictor and every flop that reaches an SRAM pin, group 1
dispatch and the entry fields, group 2 the dependence matrix, and group 3
the age matrix, select, issue, the registers and the fabric domain. Flops
are moved between neighbouring groups to bring them within 5% of each
other, but flops at the ports keep their unit's group.

=====  =====  ===================  ====================  ===============
Group  Flops  ``scan_in`` bits     ``scan_out`` bits     Lockup latch
=====  =====  ===================  ====================  ===============
0      1,797  0 to 3               0 to 2                chain 3, 0 to 1
1      1,831  4 to 8               3 to 7                chain 8, 1 to 2
2      1,796  9 to 12              8 to 11               chain 12, 2 to 3
3      1,797  13 to 15             12 to 15              none
=====  =====  ===================  ====================  ===============

The flop counts are release 2.0's (r20). Chains 3, 8 and 12 cross from one
group to the next through a ``DLLx1`` lockup latch clocked by the launching
group's clock. That clock is still high when the next group's edge comes
2.5 ns later, so the latch still holds the previous bit when the next group
captures. No chain crosses from group 3 to group 0. Some chains invert, and
the scan definition gives each chain's output polarity.

Shift runs at 100 MHz. A full load of the longest chain takes 452 shift
cycles, 4.52 us. In shift every path between groups is timed from the
launching group's edge to the capturing group's next edge, 2.5, 5.0 or 7.5 ns
later, and the ports are timed at 3,000 ps against the scan clock of their
group. ``rst_n`` feeds reset registers in groups 0, 1 and 3 and counts from
``scan_clk1``, so that each of them captures at least 5 ns after it. The bank
wrappers hold the chip enable of every SRAM bank low while
``scan_en`` is high, so no bank is read or written in shift. The banks are not
in the chains.

Power
-----

At the testbench's sustained workload, which offers four micro-ops every
cycle, the block takes 33.81 mW in release 2.0 at 1.0 GHz and
30.80 mW at 900 MHz (r21). At 900 MHz release 1.2 takes 29.9 mW
(r14), release 1.1 30.1 mW (r12) and release 1.0 43.5 mW (r06). The table
gives the parts of each release at its own grade's clock.

======================  ===========  ===========  ===========  =====================
Part                    1.0 (mW)     1.1 (mW)     1.2 (mW)     2.0 at 1.0 GHz (mW)
======================  ===========  ===========  ===========  =====================
SRAM banks              20.62        13.81        13.81        15.02
Combinational logic     9.94         8.74         8.49         9.95
Sequential cells        9.01         4.51         4.55         5.20
Clock network           3.97         3.04         3.07         3.63
Total                   43.53        30.10        29.91        33.81
of which leakage        1.25         1.17         1.13         1.21
======================  ===========  ===========  ===========  =====================

The power was computed at the typical corner in functional mode. The
activity is that of the testbench's workload at the grade's clock, from a
simulation that annotated every pin (3,426 ns at 900 MHz). That simulation
has no cell delays, so glitch power is left out. The bank figure is what
their Liberty view gives, and it is an estimate (see below). The view
charges a bank's clock energy in every cycle that its clock reaches it, so
the 6.81 mW saved by the bank clock gates rests on that view.

Release 1.1 clocks idle registers through 155 integrated clock gates: one
before each bank, on its chip enable, and others on the entry fields, the
dependence rows, the training slots, the register response, the
configuration registers, six event counters and the fabric request and read
data registers. Every gate takes ``scan_en`` as its test enable, so every
flop is clocked in shift. The specification gives each gate's enable and its
measured duty (section *Clock gating*).

SRAM model
----------

The kit's ``fakeram_256x64`` has a Liberty view at one typical condition
(0.7 V, 25 C), with a flat 218 ps clock-to-output and 50 ps setup and hold,
and no layout. The same view serves both corners and both modes, with a 10%
derate on the banks' own delays. Every figure on a path to or from a bank,
the bank power, and the IR drop that rests on it are therefore estimates. In
the block's GDS each bank is only its LEF abstract, pins and obstructions, so
you must merge the ``fakeram_256x64`` layout into the chip's GDS.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the final
layout in ``build/flow/final/``, without rerunning the flow. It reads every
view back before it lists them in ``MANIFEST.txt``, and it stops if the GDS is
older than the final database. ``make signoff`` builds them before the
sign-off command, whose ``rebuilt`` check holds the committed copies in
``views/`` equal to them. After sign-off and the project's checks,
``make handoff-reports`` adds the IR results of both modes and a comparison
of each timing model with flat timing of the block. ``make views`` copies
the abstract and the four timing models into ``views/``, where they are
committed. The views in ``views/`` are release 2.0's, which commit 755f7bb
builds from the final layout at the 1.0 GHz grade. The constraints in the
hand-off give that grade's clock period and budgets.

=====================  ===========================  ===========================
View                   ``build/handoff/``           ``views/``
=====================  ===========================  ===========================
Layout                 ``galatia_iq.gds``
Abstract               ``galatia_iq.lef``           ``galatia_iq.lef``
Timing, func, SS       ``galatia_iq_func_ss.lib``   ``galatia_iq_func_ss.lib``
Timing, func, FF       ``galatia_iq_func_ff.lib``   ``galatia_iq_func_ff.lib``
Timing, shift, SS      ``galatia_iq_shift_ss.lib``  ``galatia_iq_shift_ss.lib``
Timing, shift, FF      ``galatia_iq_shift_ff.lib``  ``galatia_iq_shift_ff.lib``
Parasitics, SS and FF  ``galatia_iq_ss.spef``,
                       ``galatia_iq_ff.spef``
Netlist                ``galatia_iq.v``
Scan definition        ``galatia_iq_scan.txt``
Constraints            ``galatia_iq_func.sdc``,
                       ``galatia_iq_shift.sdc``
IR drop, both modes    ``ir_results.txt``,
                       ``ir_func.png``,
                       ``ir_shift.png``
Model comparison       ``model_check.txt``
=====================  ===========================  ===========================

``make handoff-reports`` times every port arc of each model and the same
ports of the flat block on the sign-off's parasitics, at the model's corner
and mode. A model may read optimistic by at most 5 ps or 3% of the value,
because that can hide a violation in the chip, and pessimistic by at most
20 ps or 5%, inside the 35 ps setup uncertainty. The flat timer passes no
clock edge through a clock gate whose test enable is held at 1, so the flat
reference holds the gates' test enables at 0, which keeps the clock path
through each gate. All four models are within the tolerance (r21):

==========  ========  ===================  ======================================
Model       Checks    Worst optimistic     Worst pessimistic
==========  ========  ===================  ======================================
func, SS    1,674     0.4 ps (setup)       17.2 ps (hold)
func, FF    1,674     0.2 ps (setup)       11.0 ps (hold)
shift, SS   2,160     0.3 ps (setup)       17.1 ps (hold)
shift, FF   2,160     0.2 ps (setup)       10.9 ps (hold)
==========  ========  ===================  ======================================

The models' clock-to-output arcs carry no on-chip variation derate, so apply
your own cell-delay derate to them, as the comparison does.

The timing models are written from the routed block with its extracted
wires, one mode and corner a session. Their checks and output delays count
from the clock pins with the block's tree inside, and their clock tree path
arcs give the insertion delay. Path exceptions given with ``-to`` are left out
of them, which can make a model tighter than the block. The kit has one set
of extraction rules, so both SPEF files hold the same resistance and
capacitance. The constraints are self-contained. Each port budget counts from
a named reference register, the one nearest its clock's mean arrival at SS,
and the shift constraints carry the chain summary of the final netlist.

What was not checked
--------------------

* The views have not been used in any chip-level timing, floorplan or IR
  analysis. They were only read back by the block's own checks.
* The SRAM has no layout. DRC and LVS took each bank as a black box of its
  LEF pins, and the SRAM timing and power rest on one typical view.
* LVS traced the metal and vias to the cells' pins and extracted no device,
  because the kit has no LVS deck. The kit has no antenna rules.
* The DRC deck ran on 66 of the die's 330 windows, and 61,576
  markers of rules that stock blocks also break were not judged (r21).
* Power and IR drop were computed at the typical corner, and IR drop is
  static only. No dynamic drop and no electromigration analysis was run.
* The slow and fast corners use the same extracted parasitics.
* Equivalence was proved with ``scan_en`` low only, without ``scan_out``. One
  compare point (``rn_ready``) rests on 20,000 random cycles
  (r21).
* Clock domain crossings were searched in functional mode only.
* Scan shift and capture were simulated on the final netlist without cell
  delays. No test patterns were generated and no fault coverage is known.
