r07: release 1.0
================

The release run is ``signoff run signoff/galatia_iq.toml --release`` (also
``make release``) on the build that r06 left, at commit 9a9e125, which adds
only r06's recorded figures, its regenerated bump comments and its pictures
to 19399d8. The release bars allow no open item, and they plant every fault
of the configuration: the four bad inputs of the project's own checks, three
of which are planted only at a release because they are slow. The run took 32 minutes and ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      5 of 5 items passed
   PASS  slack        36 of 36 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  goals        3 of 3 items passed
   PASS  faults       4 of 4 items passed
   PASS  record       17 of 17 items passed
   figures: setup_slack_ns=0.02577 hold_slack_ns=0.011749 power_mw=43.528
            die_area_um2=31471 exceptions=9 excepted_endpoints=710
   SIGNOFF PASS galatia_iq: 31 passed; not applicable: frozen, antenna, levels

Each fault was planted in a copy of the project and its build, and each own
check then failed with its verdict line:

==================  ===============================================  ===================
Fault               Bad input                                        Printed
==================  ===============================================  ===================
scan_bypass         one scan input moved onto another chain's net    ``FAIL scan_shift``
fabric_reset_tied   the fabric reset register's input tied high      ``FAIL reset_x``
slvt_heavy          every standard cell of the final DEF in SLVT     ``FAIL slvt_share``
shift_overclock     scan clocks at 2 GHz in the shift constraints    ``FAIL ir_shift``
==================  ===============================================  ===================

Every figure equalled r06's, as ``record`` found, and the committed abstract
and the four timing models equalled the views built in r06. In r06 each view
was read back, and each model's port arcs were within 0.3 ps of flat timing
on the optimistic side and 17.2 ps on the pessimistic side (the integration
notes, section *Hand-off views*, give them by model). The layout, the
views and every figure of the README therefore come from one database.

Before the release the shift drop check's bad input was the bare power
grid, on which the check stopped because no cell was placed, which is no
catch. It was replaced by the scan clocks at 2 GHz, with which the check ran
and failed on its figure (104.5 mW in shift, 3.35% VDD drop against 2.4%).

Not judged here, as in r06: ``frozen`` (no frozen design), ``antenna`` (no
rules in the kit) and ``levels`` (no hardened block). The DRC windows, the
LVS without device extraction, the single RC corner and the typical-only SRAM
view are as listed in the r06 record.
