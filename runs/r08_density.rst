Run r08: placement density, 0.60 against 0.45 at global route
=============================================================

Galatia-IQ is placed globally at a target density of 0.60
(``flow(place_density)`` in ``flow/config.tcl``). The routed layout of
release 1.0 holds its cells at about that density in the middle of the core
and leaves the edges of the core nearly empty. This run compares 0.60 with a
lower target at global route to give the setting a reason.

Run r08 was made at commit dc94a0f, with the RTL of release 1.0, before the
clock gates of release 1.1. You can repeat it from a clean checkout with:

.. code-block:: text

   make density-compare THREADS=4

The make file builds each density through the clock tree in its own folder
(``build/density/0.60``, ``build/density/0.45``), with a settings file that
sources ``flow/config.tcl`` and sets ``flow(place_density)``. Then
``scripts/global_route_figures.tcl`` reads each tree database and routes it
globally as the route stage first does. It times the result on the global
routes, and takes power at the typical corner with the workload activity of
the sign-off bench (``build/signoff/galatia_iq/activity/activity.tcl``). The
table is in ``build/density/compare.txt``.

Choice of the lower target
--------------------------

The lower target must stay above the density that the placed cells have over
the free core. The core is 29,925 um2. Less the eight banks (5,618 um2) and
their halos, 23,430 um2 of rows remain, and the placed cells and taps cover
8,916 um2 of them (0.38), or 9,265 um2 after the tree (0.40). The placer gives
the same figure::

   [INFO GPL-1004] Minimum Feasible Density        0.3736 (cell_area / free_area)

0.45 leaves about an eighth of headroom over the density after the tree.

Results
-------

The 0.60 run repeats r06 exactly: the router's wire length (758,181 um), the
worst setup slack (-6.80 ps) and the worst hold slack (-1.03 ps) are those of
the first global route in r06's ``route.log``. This is the flow's first global
route, before the route stage repairs timing, so the small negative slacks are
expected.

===========================================  ==============  ==============
Figure at global route                       0.60            0.45
===========================================  ==============  ==============
Wire length (um)                             758,181         854,807
Worst setup slack, slow (ps)                 -6.80           -26.14
Total negative setup slack, slow (ps)        -6.8            -73.2
Worst hold slack, fast (ps)                  -1.03           -2.57
Highest layer usage                          28.00% (M4)     33.25% (M4)
Usage over all layers                        20.03%          23.13%
Overflow after routing (tracks)              0               0
Tightest gcell area, of what routing fills   116%            116%
Die above 100%                               0.9%            0.3%
Design area with banks (um2)                 14,883          14,979
Standard cells and taps (um2)                9,265.0         9,361.2
Density over the rows                        0.395           0.400
Total power, typical corner (mW)             43.9            44.8
Switching power, typical corner (mW)         10.1            10.8
Leakage power, typical corner (mW)           1.25            1.24
Pins given workload activity                 307,820         292,996
===========================================  ==============  ==============

Both routes end without overflow. The router's first routes, before its
extra rounds, were shorter of tracks at 0.60 (``Overflow: 104 tracks on 100
gcell edges``) than at 0.45 (``Overflow: 73 tracks on 70 gcell edges``).

The timing gap already opens in placement. The worst setup slack after
detailed placement was +27.95 ps at 0.60 and +4.43 ps at 0.45, and after the
tree and its repair it was -0.24 ps and -25.28 ps.

Recommendation
--------------

The figures favour 0.60, and the flow keeps it. Spreading the cells to
0.45 lengthens the wires by 12.7%, which costs 19 ps of worst setup slack,
0.9 mW of power (2%), 96 um2 of repair cells and 5 points of usage on M4.
The only gain is a smaller share of the die above 100% (0.3% against 0.9%),
and neither density leaves overflow, so the gain buys nothing that the route
needs. The empty edges of the 0.60 layout are spare area, not a fault.

Unchecked
---------

* Neither density was routed in detail or repaired after global route, so
  the figures say nothing of routing violations or of the slack that the
  route stage and the repair on extracted wires reach.
* The timing is on global-route estimates, not on extracted wires, and no
  sign-off command ran on either layout.
* The activity names the pins of r06's final netlist. Cells that repair
  added under other names get propagated activity instead, and 0.45 has
  14,824 fewer annotated pins than 0.60, so its power is a little less
  certain.
* The bank power comes from the kit's typical-only SRAM view and is an
  estimate, as in r06. Bank power is the same in both runs.
* Only one lower target and one placement seed were tried. Values between
  0.45 and 0.60 were not run.

Run times
---------

The two flows ran one after the other on 4 threads, synthesis through the
clock tree in 127 s (0.60) and 134 s (0.45), and the figures in 27 s and
28 s. The whole make took 316 s.
