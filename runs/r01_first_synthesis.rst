r01: first synthesis and the entry count
========================================

The first synthesis of the full RTL at 48 entries (slow-corner Liberty, RVT,
LVT and SLVT, every register kept) gave:

.. code-block:: text

   cells 69147
   registers 8406
   area 14589.689

The area includes the eight banks (5,503.8 um2). Placed with ideal clocks, the
worst setup slack at SS in func was -118.2 ps (TNS -6,941.5 ps).

The plan sets ``ENTRIES``, within 40 to 64, to the count nearest the planned
50,000 cells. The same script on the same RTL at 40 entries gave:

.. code-block:: text

   cells 59818
   registers 6874
   area 13195.374

40 entries lie 9,818 cells from 50,000 and 48 lie 19,147 from it, so
``ENTRIES`` is 40, in five select groups of eight. The units at 48 entries,
synthesized alone, were dispatch 8,661 cells, entries 18,279, dependence
matrix 12,976, age matrix 4,756, select 9,459, issue 4,926 and the predictor
about 8,100; the quadratic units (matrices and select) shrink most at 40.

Before the change, a second run at 48 entries met the clock after placement
(+10.0 ps at 73,519 cells, r02), so the change was not made for timing.
