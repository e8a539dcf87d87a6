r03: 40 entries through detailed placement
==========================================

With ``ENTRIES`` at 40, ``make place`` ran synthesis, floorplan, grid, drop
estimate, scan replacement, global placement, stitching and detailed
placement in 35 s on 8 threads.

.. code-block:: text

   [FLOW-040] 58824 cells, 7114 of them registers
   flow: standard cells 8151.4 um2 after scan replacement, 8 macros 5617.9 um2
   flow: die 217.134 x 144.990 um, core 212.814 x 140.670 um, utilization 46.00%
   flow: 7114 flops swapped for scan flops
   flow: 16 chains of 444 to 445 flops (0.22% apart), 3 lockup latches
   Design area 14564 um^2 49% utilization.
   flow: worst setup slack 32.2 ps in func at the slow corner (2.9% of the period)
   flow: worst drop 13.35 mV (1.907%) on VDD at bump offset 25.0 0.0 um

The worst path runs from a training slot register of the predictor into the
carry chain of a 32-bit event counter in the register block, which synthesis
built as a ripple of OR gates. It meets the clock, so it was left.

=====================  =========  =========
Figure                 48 entries 40 entries
=====================  =========  =========
cells                  73,519     58,824
die (um)               232 x 155  217 x 145
placed WNS (ps)        +10.0      +32.2
drop estimate          1.66%      1.91%
=====================  =========  =========

Not checked in this run: clock trees, routing, hold at the fast corner. The
scan groups were the RTL's units (1,473, 2,785, 1,640 and 1,216 flops), which
the specification asks to balance to within 5%.
