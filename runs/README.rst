Run log
=======

Each row is a run of the flow that decided something. Slacks are at the slow
corner in func (setup) and at the slow corner with ideal clocks (hold) unless
the column says otherwise; r04's figures are sign-off's worst over every mode
and corner. Area is the standard-cell area reported by the stage. The DRC
count is the markers of the kit's deck in rules that stock blocks do not
break. A dash means the stage did not produce the figure.

======  =================  =========  ========  ========  ==========  ========  ====  ==========  ====================================
Run     Stage reached      Cells      WNS (ps)  TNS (ps)  Hold (ps)   Overflow  DRC   Area (um2)  Decision
======  =================  =========  ========  ========  ==========  ========  ====  ==========  ====================================
r01     synthesis, place   69,147     -118.2    -6,941.5  22.0        -         -     9,086       first count at 48 entries
r02     detailed place     73,519     +10.0     0         +21         -         -     -           48 entries meet the clock placed
r03     detailed place     58,824     +32.2     0         +20.9       -         -     14,564      ENTRIES set to 40
r04     sign-off (GDS)     58,849     +28.3     0         +11.4       0         439   9,155       first whole sign-off run
r05     sign-off (GDS)     58,849     +23.1     0         +11.9       0         0     9,190       grid DRC fixed, bump model in IR
======  =================  =========  ========  ========  ==========  ========  ====  ==========  ====================================

Records
-------

* ``r01_first_synthesis.rst``: the first synthesis, its cell count and the
  choice of ``ENTRIES``.
* ``r03_entries_40.rst``: the flow at 40 entries through detailed placement.
* ``r04_first_signoff.rst``: the first routed layout and whole sign-off run.
* ``r05_signoff.rst``: sign-off of the frozen RTL with the bump model.

``signoff.csv`` holds r05's main figures, written by the sign-off command's
``--record``.
