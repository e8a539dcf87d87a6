# Galatia-IQ scan shift mode

# Units of the cell library
set_units -time ps -capacitance fF

# Scan clocks, one for each group, on their own edges
create_clock -name scan_clk0 -period 10000 -waveform {0 3750} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 10000 -waveform {2500 6250} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 10000 -waveform {5000 8750} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 10000 -waveform {7500 11250} [get_ports scan_clk3]
set_clock_uncertainty -setup 35 [get_clocks scan_clk*]
set_clock_uncertainty -hold 8 [get_clocks scan_clk*]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The predictor banks have a typical view only, so their own delays are derated by 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Shift runs with scan_en high, which selects the scan clocks at the clock
# multiplexers and the scan input of every scan flop.
set_case_analysis 1 [get_ports scan_en]

# The tester holds clk and hclk low through shift. Holding them also stops them
# from reaching the clock trees through the deselected multiplexer inputs.
set_case_analysis 0 [get_ports {clk hclk}]

set banks [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *]
# The bank wrappers hold the chip enables low while scan_en is high, so no
# bank is read or written during shift.
set_case_analysis 0 [get_pins -of_objects $banks -filter "lib_pin_name == ce_in"]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Mean arrival of each group clock
foreach group {0 1 2 3} {
    set reference($group) [at_mean_arrival scan_clk$group]
}

# Functional ports, by the group that holds their unit
# Each port counts from the clock of the group that its unit belongs to, so
# that its shift paths stay within one group.
# rst_n feeds the reset registers of units in groups 0, 1 and 3. Counted from
# group 1's clock, each of them sees its capture edge 5 ns or more after the
# launch, which leaves 2 ns beyond the 3 ns input delay.
set ports_of_group {
    0 {rn_la_valid rn_la_pc rn_la_seq tr_valid tr_pc tr_load_miss tr_branch_feed}
    1 {rn_valid rn_src1_tag rn_src1_ready rn_src2_tag rn_src2_ready rn_dst_tag rn_dst_valid
       rn_port rn_latency rn_uop_id rn_seq rn_flush rn_ready ld_wake_valid ld_wake_tag ld_cancel rst_n}
    3 {iss_* hresetn ahb_*}
}
foreach {group names} $ports_of_group {
    set inputs [get_ports $names -filter "direction == input"]
    set_input_delay {*}$reference($group) -max 3000 $inputs
    set_input_delay {*}$reference($group) -min 0 $inputs
    set outputs [get_ports -quiet $names -filter "direction == output"]
    if {[llength $outputs]} {
        set_output_delay {*}$reference($group) -max 3000 $outputs
        set_output_delay {*}$reference($group) -min 0 $outputs
    }
}

# Find the stitched scan flops
set scan_inputs [get_pins -quiet -hierarchical */SI]
if {[llength $scan_inputs]} {
    set scan_flops [get_cells -of_objects $scan_inputs]
    puts "shift: [llength $scan_flops] scan flops"
} else {
    set scan_flops {}
    puts "shift: no scan flops yet, so chain k is timed against group k/4"
}

# Read the chain assignment
# The scan stitching writes build/flow/scan/chains.tcl, which sets scan_chains
# to a dict from each chain number (0 to 15) to a dict with at least
# first_group and last_group, the groups of the chain's first and last scan
# flop. SCAN_CHAINS in the environment can name another file. Before
# stitching, chain k is taken to lie in group k/4, and its ports drive nothing.
unset -nocomplain scan_chains
if {[llength $scan_flops]} {
    if {[info exists ::env(SCAN_CHAINS)]} {
        set chain_file $::env(SCAN_CHAINS)
    } else {
        set chain_file [file join [file dirname [file dirname [file normalize [info script]]]] build flow scan chains.tcl]
    }
    if {![file exists $chain_file]} {
        error "shift: the netlist has scan flops but $chain_file is missing"
    }
    source $chain_file
} else {
    for {set chain 0} {$chain < 16} {incr chain} {
        dict set scan_chains $chain [dict create first_group [expr {$chain / 4}] last_group [expr {$chain / 4}]]
    }
}

# Scan chain ends
for {set chain 0} {$chain < 16} {incr chain} {
    if {![dict exists $scan_chains $chain first_group] || ![dict exists $scan_chains $chain last_group]} {
        error "shift: scan chain $chain has no first_group or last_group"
    }
    set first [dict get $scan_chains $chain first_group]
    set last [dict get $scan_chains $chain last_group]
    set_input_delay {*}$reference($first) -max 3000 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$reference($first) -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$reference($last) -max 3000 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$reference($last) -min 0 [get_ports "scan_out\[$chain\]"]
}
