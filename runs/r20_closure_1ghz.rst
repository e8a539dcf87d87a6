Closure of the 1.0 GHz layout, r20
===================================

Run r20 is the closure of release 2.0's layout at the 1.0 GHz grade. It
starts from the placed trial r18 (synthesis, floorplan, spares, scan and
placement are unchanged, and so are the RTL and the outline), changes the
clock tree stage, and adds two stages after routing: threshold recovery and
the clock arrival trim. The layout of commit 755f7bb is the one described
here. Its whole sign-off from a clean clone is r21 (``r21_release20.rst``).
Figures marked (flow) are the flow's own timing report, the others come from
the project's scripts on the final layout with the hand-off parasitics,
which are extracted as the sign-off command extracts them.

Clock arrivals
--------------

Chip integration balances its tree to the block's mean clock arrivals. On
r19's layout ``clk`` came 10.2 ps later than release 1.3's at SS, and the
scan clocks, which the trial did not measure, were far off: ``scan_clk1``
+21.3 ps and ``scan_clk2`` -16.0 ps at SS. The new check
(``make check-clock-arrival``) gives the sign-off command's figures to
0.001 ps on r19's layout.

The tree reports of r16 and r18 showed the cause. The deepest branches of
the tree are the entries' gated branches in group 1. Each entry's gate drives
39 flops spread over 100 to 130 um, so an x2 gate needs two or three levels
of buffers below it. In r18 the worst of them reached its flops 103.2 ps
after the gate (86.4 ps in r16, CTS-0927), and the tree builder delayed every
other register to that branch, so the tree grew a level (13 against 12) and
its latency from 305.4 to 308.5 ps on the estimate. The trees below the
scan clock multiplexers grew by 17 and 20 ps in groups 0 and 1 and shrank by
16 ps in group 2, which moved the scan clocks, since a scan clock enters at
its group's multiplexer.

Three attempts were made. Building each group tree on its own from the
multiplexer output (``-clk_nets``) left the gated branches without a tree,
with 470 ps of slew at registers, so it was dropped at the tree stage.
Letting the builder copy clock gates (``-clone_clock_gates``) changed
nothing. Sizing the 147 register clock gates up from x2 to x5 took a level
out of the gated branches: the tree has 821 buffers (848 in r18), 12 levels,
a latency of 37.8 to 285.7 ps on the estimate, and the gated branches reach
their flops 94.0 ps after the gate. The gates take 6.4 um2 more.

With the gates at x5 every clock came early or within 5 ps. Arrivals can
then be trimmed by adding delay at a port, which moves every register of
that clock alike and leaves the skew between them as it is. The new trim
stage measures every clock with the arrival check on the extracted routed
layout, puts delay cells at the ports of the clocks more than 2 ps early,
chosen for the nearest sum at both corners, and routes them incrementally.
``scan_clk0`` stays 3.64 ps late at SS, the thinnest figure: its group tree
decides it, and a trim can only add delay.

=============  ===============  ===============  =============  ===============
Clock          r19, SS / FF     r20 before trim  Trim cell      r21, SS / FF
=============  ===============  ===============  =============  ===============
``clk``        +10.19 / +5.61   -15.21 / -10.94  BUFx2 (SLVT)   -0.38 / -1.40
``hclk``       -0.86 / -0.58    +1.96 / +1.56    none           +0.74 / +1.02
``scan_clk0``  +16.69 / +8.59   +4.19 / +2.21    none           +3.64 / +2.11
``scan_clk1``  +21.28 / +14.33  +1.90 / -0.18    none           +1.71 / +0.38
``scan_clk2``  -16.02 / -11.45  -22.29 / -15.11  BUFx4 (LVT)    +1.61 / -0.48
``scan_clk3``  -0.04 / -0.97    -15.79 / -12.07  BUFx2 (SLVT)   -1.11 / -2.82
=============  ===============  ===============  =============  ===============

The figures are differences from release 1.3's mean arrivals in ps
(``make check-clock-arrival``). The last column is the sign-off command's
own figures on this layout, which the check reproduces with the hand-off
parasitics. The trim stage measured on the layout tool's own extraction,
which read the arrivals 0.2 to 1.2 ps off the sign-off extraction's (for
example ``clk`` +0.16 ps where sign-off reads -0.38 ps). The trim therefore
aims less exactly than the check judges. Extracting as the hand-off does
would close that gap, and is left for the next layout, because it can move
the trims. The mean ``clk`` arrival is 264.3 ps at SS and 170.9 ps at FF,
against 264.7 and 172.3 ps.

Skew and hold buffers
---------------------

The group means now lie 10.6 ps apart at SS and 3.9 ps at FF (17.0 and
12.3 ps in r19), within the 15 ps aim. Every group's gated flops lie within
5.2 ps of its ungated ones. The bank clock pins lead the ungated group 0
flops by up to 18.6 ps at SS (bank 2), inside the 20 ps bar and over the
15 ps aim: the bank hookup aims at 8 ps on the estimate, and routing brought
banks 2 and 3 about 10 ps earlier (``make clock-spread``).

Functional hold buffers fell from 2,535 to 2,041 (``make hold-causes``, fast
corner):

=================================  ========  ========
Cause                              r19       r20
=================================  ========  ========
bank input hold                    1,126     920
skew between group trees           281       127
short paths                        1,128     994
of which from input ports          1,061     983
total                              2,535     2,041
=================================  ========  ========

The short paths from input ports need their buffers because the ports'
minimum delay is 0 from the mean arrival, while the capturing registers
arrive about 27 ps later than the reference's early arrival at FF. No worst
path of a register-to-register class carries a hold buffer (r18's worst path
carried three); only the input classes' worst paths do.

Threshold voltage
-----------------

Synthesis maps 25.5% of the cells to SLVT, global placement takes most of
them back, and the repair after the tree sized up 5,079 cells to SLVT to
answer the skew that the tree added. In r19 18.36% of the cells were SLVT,
96% of those on paths with 50 ps or more of slack.

The recovery stage swaps SLVT data cells to LVT, then RVT, in batches by
slack, where every path through them keeps 100 ps of setup slack in the
flow's extracted timing, and puts back any swap that breaks that or hold.
The 100 ps are the 75 ps that a spare fix of one gate level costs and 25 ps
besides, so that a metal-only fix still fits on every path that had room for
it. A first layout with a 40 ps margin took SLVT to 4.27% but left about
40 ps on most classes (worst +40.3 ps, disable bit +53.1 ps, counter carry
+40.7 ps), too little for any spare fix, for 0.3 mW less leakage at SS.

==============================  =============  =============  =============
Figure                          r19            r20, before    r20, after
==============================  =============  =============  =============
SLVT share (``check-slvt``)     18.36%         17.20% (flow)  11.27%
Leakage at SS (flow)            -              2.350 mW       2.090 mW
Worst setup at SS (flow)        -              +31.9 ps       +32.0 ps
==============================  =============  =============  =============

Path classes
------------

The worst path of each class at SS (``make path-summary``; r16 is release
1.3's layout at 900 MHz, r18 and r20 the 1.0 GHz layouts):

==================================  ========  ========  ========  ==========
Class                               r16       r18       r20       r20 skew
==================================  ========  ========  ========  ==========
worst of the block                  +17.7     +47.2     +70.0     0.0
wakeup-select loop                  +120.4    +147.7    +165.8    -41.0
entry port field to a counter       +180.6    +142.1    +128.6    -51.7
counter carry chain                 -         +68.1     +82.4     -43.0
disable bit to CONFLICT_COUNT       +17.7     +181.3    +122.1    -39.6
clock gate enable                   +141.6    +179.7    +123.5    -77.3
bank clock gate enable              +263.4    +299.0    +297.7    -80.7
into a bank                         +128.5    +179.3    +130.4    -48.8
out of a bank                       +136.9    +176.2    +108.0    -39.8
rename dispatch inputs              -         +131.4    +97.0     0.0
lookahead PC inputs                 -         +166.9    +193.1    0.0
rename ready output                 -         +197.1    +202.5    0.0
load wakeup inputs                  -         +148.3    +168.7    0.0
load cancel inputs                  -         +64.3     +72.3     0.0
training inputs                     -         +100.3    +111.5    0.0
issue outputs                       -         +82.3     +70.0     0.0
core reset input                    -         +191.6    +157.7    0.0
==================================  ========  ========  ========  ==========

Slacks and skews are in ps. The worst path is now an issue output, from a
group 3 grant register whose clock arrives about 20 ps after the mean, through
the output multiplexer. The register-to-register classes still lose 40 to
52 ps to skew, nearly all of it the 5% derate on each side of about 285 ps
of insertion, and the clock gate enables lose more because a gate is clocked
about 90 ps ahead of its flops by design. The disable bit's path to
CONFLICT_COUNT, release 1.3's worst, keeps +122.1 ps. The classes that
recovery slowed (port field, disable bit, clock gate enable, banks) all keep
more than its 100 ps in the flow's timing, which reads more pessimistically
than the sign-off's at the multiplexer inputs.

The sign-off command's ``slack`` and ``electrical`` checks of the 1.0 GHz
configuration passed on this layout before the layout commit (36 of 36 and
13 of 13 items), with +12.1 ps of hold at FF. Its ``sdc`` check was stopped
unfinished there and runs in r21.

RTL and spares
--------------

No RTL changed, because every class closes with the tree, placement and
sizing. The placement is r18's, so the starting utilization stays 46.01%,
and the spare stage gives 53 clusters for the 22 um aim. The specification's
spare table is now release 2.0's, and the spare check passes with every
register within 21.5 um of a cluster. It fails on a removed cluster and on a
register moved 43.7 um from the nearest cluster, its two new bad inputs.

Not done
--------

The placement-level options of r18's record (the counters' registered carry,
the dispatch source compare in D0) were not tried, since no class needs them.
The bank clock pins stay over the 15 ps aim. ``scan_clk0`` keeps only
1.36 ps inside the 5 ps of the arrival check.
