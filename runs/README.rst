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
r06     sign-off (GDS)     58,849     +25.8     0         +11.7       0         0     9,204       SIGNOFF PASS, no shift exception
r07     release            58,849     +25.8     0         +11.7       0         0     9,204       release 1.0, faults caught
r08     global route       -          -6.8      -6.8      -1.0 (FF)   0         -     9,265       density 0.60 kept against 0.45
r09     sign-off (GDS)     56,465     +63.4     0         +12.1       0         0     9,017       1.1: SIGNOFF PASS, 29.92 mW; spread check fails
r10     release            56,465     +63.4     0         +12.1       0         0     9,017       1.1 not released: spread fault unjudged
r11     sign-off (GDS)     56,465     +72.4     0         +11.4       0         0     8,924       bank hookup: SIGNOFF PASS, checks pass; stopped in a report
r12     sign-off (GDS)     56,465     +72.4     0         +11.4       0         0     8,924       1.1: SIGNOFF PASS, 30.10 mW, every check passes
r13     release            56,465     +72.4     0         +11.4       0         0     8,924       release 1.1
r14     sign-off (GDS)     55,668     +49.8     0         +10.1       0         0     8,899       1.2: spares, frozen pins, SIGNOFF PASS, 29.91 mW
r15     release            55,668     +49.8     0         +10.1       0         0     8,899       release 1.2
r16     sign-off, 1.2      55,668     +49.8     0         +10.1       0         0     8,899       1.2 rebuilt, SIGNOFF PASS, record equal to r14
r16     sign-off, 1.3      55,777     +17.7     0         +10.1       0         0     8,899       1.3 in metal only, SIGNOFF PASS, 119 nets
r17     release, both      55,777     +17.7     0         +10.1       0         0     8,899       releases 1.2 and 1.3 at the release bars
r18     routed, 1.0 GHz    67,959     +47.2     0         +11.5 (FF)  0         -     9,201       trial at 1.0 GHz met; clk arrival +10.2 ps
r19     sign-off (GDS)     68,074     +47.2     0         +11.5 (FF)  0         0     9,206       1.0 GHz: all but record; 900 MHz: rebuilt, record
r20     routed, 1.0 GHz    67,338     +70.0     0         +12.1 (FF)  0         -     9,121       closure: x5 gates, trim, 100 ps SLVT margin
r21     sign-off (GDS)     67,338     +70.2     0         +12.1 (FF)  0         0     9,126       2.0: every check but record, both grades
r22     release, both      67,338     +70.2     0         +12.1 (FF)  0         0     9,126       release 2.0: SIGNOFF PASS at 1.0 GHz and 900 MHz
======  =================  =========  ========  ========  ==========  ========  ====  ==========  ====================================

Records
-------

* ``r01_first_synthesis.rst``: the first synthesis, its cell count and the
  choice of ``ENTRIES``.
* ``r03_entries_40.rst``: the flow at 40 entries through detailed placement.
* ``r04_first_signoff.rst``: the first routed layout and whole sign-off run.
* ``r05_signoff.rst``: sign-off of the frozen RTL with the bump model.
* ``r06_closure.rst``: the closure run, SIGNOFF PASS in one run from a clean
  checkout, with the shift exceptions removed, the cell growth and the shift
  hold buffers.
* ``r07_release.rst``: the release run of release 1.0 on r06's build.
* ``r06_shift_hold.txt``: every shift hold buffer of r06 with the functional
  setup through it, written by ``make cell-growth``.
* ``r06_hold_causes.txt`` and ``r09_hold_causes.txt``: the functional hold
  buffers of r06 and r09 by cause, written by ``make hold-causes``.
* ``r08_density.rst``: placement density 0.60 against 0.45 at global route.
* ``r09_release11.rst``: first sign-off and release runs of release 1.1, with
  the clock gates, which failed the spread and model checks.
* ``r12_release11.rst``: the bank clock hookup, the sign-off runs r11 and r12
  and the release run r13 of release 1.1.
* ``r12_hold_causes.txt`` and ``r12_paths.txt``: r12's hold buffers by cause
  and worst paths by class, written by ``make hold-causes`` and ``make
  path-summary``.
* ``r14_release12.rst``: the spare cells and revision field, the sign-off
  run r14, the release run r15 of release 1.2, and six development builds on
  the clock tree and the port hold class (e1 to e6).
* ``r14_hold_causes.txt`` and ``r14_paths.txt``: r14's hold buffers by cause,
  with the registers that capture each input interface, and worst paths by
  class.

* ``r16_release13.rst``: the metal-only change of release 1.3, the sign-off
  run r16 of both releases and the release run r17.
* ``r16_paths.txt`` and ``r16_eco_paths.txt``: release 1.3's worst paths by
  class, and the paths of the new bit at SS and through the changed nets at
  SS and FF, written by ``make eco-reports``.

* ``r18_trial_1ghz.rst``: the trial at 1.0 GHz with no RTL change for
  timing, placed and then routed, with each path class, its cause and the
  proposed fix, and the clock arrivals against release 1.3.
* ``r18_paths_placed.txt`` and ``r18_paths_routed.txt``: r18's worst paths
  by class on the placed database and on the final netlist with the
  sign-off parasitics, written by ``make path-summary``.
* ``r19_signoff_1ghz.rst``: the first whole sign-off of the 1.0 GHz layout
  in both configurations, with the project's checks and hand-off views.
* ``placed_layout.png`` and ``placed_congestion.png``: r18's placed
  database, drawn by ``make placed-pictures``.
* ``r20_closure_1ghz.rst``: the closure of the 1.0 GHz layout, with the
  cause of the late clock arrivals, the gate sizing, the arrival trim, the
  threshold recovery and the path classes before and after.
* ``r21_hold_causes.txt`` and ``r21_paths.txt``: release 2.0's hold buffers
  by cause and worst paths by class, written by ``make hold-causes`` and
  ``make path-summary`` in r21.
* ``r21_release20.rst``: the whole sign-off of release 2.0's layout (r21)
  and its release run (r22).

``signoff.csv`` holds the main figures of release 2.0 in both configurations
(r21) and of release 1.3 (``galatia_iq_rev2``, r16), written by the sign-off
command's ``--record``.

``eco_layout.png`` is generated by ``make eco-picture`` from r16's final
layout of release 1.3, with the used spares and the wiring of every rerouted
net.

``layout.png``, ``congestion.png`` and ``critical_path.png`` are generated by
``make pictures`` from r21's final views, its clock-tree database and the
sign-off parasitics of the slow corner. Each names its generator in its
caption, and they are redrawn, never edited, after a new layout.
