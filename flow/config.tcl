# Galatia-IQ flow settings

set flow(top)       galatia_iq
set flow(platform)  $::env(FLOW_HOME)/platforms/asap7
set flow(lib_dir)   $flow(platform)/lib/NLDM
set flow(lef_dir)   $flow(platform)/lef
set flow(macro)     fakeram_256x64

# Libraries at the slow corner
set flow(vt_tags)   {R L SL}
set flow(libs_slow) {}
foreach tag $flow(vt_tags) {
  lappend flow(libs_slow) {*}[lsort [glob $flow(lib_dir)/asap7sc7p5t_*_${tag}VT_SS_nldm_2*]]
}
lappend flow(libs_slow) $flow(lib_dir)/$flow(macro).lib
set flow(tech_lef)  $flow(lef_dir)/asap7_tech_1x_201209.lef
set flow(cell_lefs) {}
foreach tag $flow(vt_tags) {
  lappend flow(cell_lefs) $flow(lef_dir)/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
lappend flow(cell_lefs) $flow(lef_dir)/$flow(macro).lef
set flow(libs_typ) {}
foreach tag $flow(vt_tags) {
  lappend flow(libs_typ) {*}[lsort [glob $flow(lib_dir)/asap7sc7p5t_*_${tag}VT_TT_nldm_2*]]
}
lappend flow(libs_typ) $flow(lib_dir)/$flow(macro).lib

# Libraries at the fast corner
# The kit ships two issues of the SIMPLE cells at FF, so only the one that matches the SS
# issue is read. The macro has one typical view, which serves both corners under the
# constraints' derate.
set flow(libs_fast) {}
foreach tag $flow(vt_tags) {
  foreach lib [lsort [glob $flow(lib_dir)/asap7sc7p5t_*_${tag}VT_FF_nldm_2*]] {
    if {![string match *_250407* $lib]} {
      lappend flow(libs_fast) $lib
    }
  }
}
lappend flow(libs_fast) $flow(lib_dir)/$flow(macro).lib
set flow(corners)   {slow fast}
set flow(site)      asap7sc7p5t
set flow(rc_script) $flow(platform)/setRC.tcl
set flow(tracks)    $flow(platform)/openRoad/make_tracks.tcl

# Synthesis
# Flops are limited to those with a scan twin (DFFHQN to SDFH, DFFLQN to SDFL),
# because the layout scripts swap them after the floorplan.
set flow(dont_use) {
  *x1p*_ASAP7*  {fractional-drive cells: weak and hard to reach, barred by the kit's reference flow}
  *xp*_ASAP7*   {fractional-drive cells: weak and hard to reach, barred by the kit's reference flow}
  DFFHQx4*      {Q output and no scan twin}
  DFFLQx4*      {Q output and no scan twin}
  DFFASRHQN*    {asynchronous set and reset, which no scan flop has}
  SDF*          {scan flops are swapped in by the layout scripts}
  ICG*          {clock gates come only from the RTL's own wrapper}
  {DHL* DLL*}   {no latch in the design, lockups are placed by the layout scripts}
}

# Repair in the layout stages bars the same cells, but for the scan flops and latches
# that the layout places and sizes itself.
set flow(dont_use_layout) {}
foreach {pattern reason} $flow(dont_use) {
  if {$pattern ni {SDF* {DHL* DLL*}}} {
    lappend flow(dont_use_layout) {*}$pattern
  }
}

# Floorplan
set flow(utilization)     0.46
set flow(aspect)          1.5
set flow(core_margin)     2.16
# Outline frozen at RTL freeze: the 3:2 outline that 46% utilization gave
# for the frozen RTL (core 213.138 x 140.400 um inside a 2.16 um margin).
set flow(die_area)        {217.458 144.720}
set flow(macro_channel)   10.0
set flow(macro_halo)      1.0
set flow(macro_top_gap)   0.0
set flow(tap_cell)        TAPCELL_ASAP7_75t_R
set flow(tap_distance)    25
set flow(signal_layers)   M2-M7
set flow(pin_layer_ns)    M5
set flow(pin_layer_ew)    M4
set flow(m7_reserved)     [expr {1.0 / 3.0}]

# Power grid
# The M6 pairs repeat at the M8 pitch, each in the middle of a gap between M8 straps. Where an
# M6 strap ran under an M8 strap of the other net, pdngen left out the M5 to M8 stacks of that
# strap (42% of them).
set flow(m1_rail_width)   0.018
set flow(m5_strap)        {width 0.12 spacing 0.072 pitch 2.7 offset 0.3}
set flow(m6_strap)        {width 0.288 spacing 0.096 pitch 8.0 offset 3.808}
set flow(m8_strap)        {width 1.6 spacing 2.4 pitch 8.0 offset 2.0}
set flow(m9_strap)        {width 2.0 spacing 1.0 pitch 6.0 offset 2.0}
set flow(cut_pitch_m6_m7) 0.078
set flow(cut_pitch_m8_m9) 0.114
set flow(m5_m8_rows)      8
set flow(m9_repeat)       16.0
set flow(m8_m9_rc)        {M8 8.4e-3 M9 8.9e-3}

# Drop estimate
set flow(bump_pitch)      50.0
set flow(pad_width)       16.0
set flow(bump_offset_step) 25.0
set flow(bump_search_step) {3.0 10.0}
set flow(supply_volts)    0.7
set flow(activity)        0.1

# Scan
set flow(scan_twins)      {DFFHQN SDFH DFFLQN SDFL}
set flow(scan_chains)     16
set flow(scan_groups)     4
set flow(lockup_cell)     DLLx1_ASAP7_75t_R
set flow(chain_tolerance) 0.02
set flow(group_tolerance) 0.05

# Spare cells
# Every register lies within the reach of a cluster, the farthest that a metal-only fix can
# run its nets at SS within the slack of the paths that spares serve (specification,
# section Spare cells). Clusters are placed at global placement for 3 um less, which
# legalization and repair may take. Gates and flops are RVT for leakage, and the strong
# buffer LVT.
set flow(spare_reach)     25.0
set flow(spare_aim)       22.0
set flow(fabric_modules)  {u_ahb_slave}
set flow(spare_cluster) {
  tiehi TIEHIx1_ASAP7_75t_R  1
  tielo TIELOx1_ASAP7_75t_R  1
  inv   INVx1_ASAP7_75t_R    2
  nand  NAND2x1_ASAP7_75t_R  2
  nor   NOR2x1_ASAP7_75t_R   2
  ao    AO22x1_ASAP7_75t_R   2
  aoi   AOI22x1_ASAP7_75t_R  1
  oai   OAI22x1_ASAP7_75t_R  1
  xor   XOR2x1_ASAP7_75t_R   2
  buf   BUFx2_ASAP7_75t_R    2
  drive BUFx4f_ASAP7_75t_L   1
  flop  SDFHx1_ASAP7_75t_R   2
}
set flow(spare_units) {
  entries   {u_entries}
  matrices  {u_wakeup_matrix u_age_matrix}
  select    {u_select u_issue}
  dispatch  {u_dispatch}
  predictor {u_predictor}
  registers {u_registers u_ahb_slave}
}
set flow(spare_tie_high)  TIEHIx1_ASAP7_75t_R
set flow(spare_tie_low)   TIELOx1_ASAP7_75t_R

# Placement
# A target of 0.60 packs the cells toward the middle of the core and leaves its edges as
# spare area. Against 0.45 at global route (run r08) it gave 12.7% less wire, 19 ps more
# setup slack and 0.9 mW less power, and neither overflowed.
set flow(place_density)   0.60

# Clock tree
# Trees are built to 60 ps at the slow corner, which leaves the clock pins well under 60 ps
# at the typical corner. Clock wires are estimated on M5, which the router gives them.
set flow(clock_slew)        60
set flow(clock_skew)        15
set flow(clock_wire_layer)  M5
set flow(clock_buffers)     {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set flow(group_spread)      20
set flow(clock_gate_cells)  ICG*
set flow(bank_clock_gate)   ICGx6p67DC_ASAP7_75t_SL

# Register clock gates are built at x5 drive, so that each entry's gate reaches its 39
# flops, spread over up to 130 um, through one level of buffers less. At x2 these gated
# branches were the deepest of the tree, and every other register was delayed to them.
set flow(register_clock_gate) ICGx5_ASAP7_75t_SL

# Bank clocks lead the ungated group 0 flops by 8 ps at SS, so that the bank view's 50 ps
# input hold needs fewer buffers; the bar on the spread is 20 ps. A bank gate's buffer joins
# tree nets whose driver lies within 110 um of the bank clock pin.
set flow(bank_clock_lead)   8
set flow(bank_gate_reach)   110

# Clock arrival trim
# Chip integration balances its tree to the block's mean clock arrivals, which must stay
# within 5 ps of release 1.3's. A clock more than 2 ps early after routing gets delay
# cells at its port, chosen from these for the nearest sum at both corners, a cell's delay
# at FF taken as 0.6 of that at SS.
set flow(arrival_tolerance)   5.0
set flow(arrival_trim_least)  2.0
set flow(arrival_trim_cells)  {BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set flow(arrival_fast_ratio)  0.6

# Timing repair
set flow(setup_margin)      5
set flow(hold_margin)       10
set flow(scan_branch_buffer) BUFx2_ASAP7_75t_R

# Threshold recovery
# After routing, SLVT cells go back to LVT, then RVT, where every path through them keeps
# 100 ps of setup slack in the flow's extracted timing. That is the 75 ps that a spare fix
# of one gate level costs (specification, section Spare cells) and 25 ps besides, so that a
# metal-only fix still fits on every path that had room for it before the swaps. A margin
# of 40 ps took SLVT to 4.3% rather than 11.3% on the first closure layout (run r20), and
# left about 40 ps on most path classes, too little for any spare fix.
set flow(vt_recovery_margin) 100.0

# Routing
set flow(filler_cells)      {}
foreach tag {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend flow(filler_cells) ${cell}_ASAP7_75t_$tag
  }
}

# Floorplan checks
set flow(check_utilization)  0.005
set flow(check_aspect)       0.01
set flow(check_reserved)     0.01
set flow(check_channel)      1.0
set flow(check_max_util)     0.60
