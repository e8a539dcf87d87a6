# Galatia-IQ implementation constraints

# Units of the cell library
set_units -time ps -capacitance fF

# Speed grade
source [file join [file dirname [info script]] grade.tcl]

# Core clock
create_clock -name clk -period [dict get $grade core_period] [get_ports clk]

# Fabric clock
create_clock -name hclk -period 2500 [get_ports hclk]

# Scan clocks, one for each group, on their own edges
create_clock -name scan_clk0 -period 10000 -waveform {0 3750} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 10000 -waveform {2500 6250} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 10000 -waveform {5000 8750} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 10000 -waveform {7500 11250} [get_ports scan_clk3]

# Clock multiplexer outputs
# Each output is the first pin in the fanout of a scan clock port that also
# carries the functional clock. Synthesis flattens the multiplexers and may
# build them from several gates, so no instance or net name is relied on.
proc multiplexer_output {scan_port functional_clocks} {
    set found {}
    set visited {}
    set loads [get_pins -quiet -of_objects [get_nets $scan_port] -filter "direction == input"]
    while {[llength $loads]} {
        set next {}
        foreach load $loads {
            foreach output [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
                set name [get_full_name $output]
                if {$name in $visited} {
                    continue
                }
                lappend visited $name
                set clocks [lmap clock [get_property $output clocks] { get_name $clock }]
                set meets 0
                foreach clock $clocks {
                    if {$clock in $functional_clocks} {
                        set meets 1
                    }
                }
                if {$meets} {
                    lappend found $output
                } elseif {[llength $clocks]} {
                    lappend next {*}[get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
                }
            }
        }
        set loads $next
    }
    if {[llength $found] != 1} {
        error "flow: expected one multiplexer between $scan_port and $functional_clocks, found [llength $found]"
    }
    return $found
}

# Split the clocks at the multiplexers once the tree is built
# Two generated clocks on one pin stop the tree builder, so before the tree
# the source clocks stand for the group clocks, and every register sees both
# its functional and its scan clock.
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
if {$tree_built} {
    foreach group {0 1 2 3} {
        set output [multiplexer_output scan_clk$group [list clk clk_group$group]]
        # The group tree carries clk in functional operation and capture.
        create_generated_clock -name clk_group$group -source [get_ports clk] -master_clock clk -combinational -add $output
        # The group tree carries its own scan clock in shift.
        create_generated_clock -name scan_group$group -source [get_ports scan_clk$group] -master_clock scan_clk$group -combinational -add $output
    }
    set output [multiplexer_output scan_clk3 {hclk hclk_fabric}]
    # The fabric tree carries hclk in functional operation and capture.
    create_generated_clock -name hclk_fabric -source [get_ports hclk] -master_clock hclk -combinational -add $output
    # The fabric tree carries scan_clk3 in shift, since group 3 holds the fabric domain.
    create_generated_clock -name scan_fabric -source [get_ports scan_clk3] -master_clock scan_clk3 -combinational -add $output
    set core_clocks {clk_group0 clk_group1 clk_group2 clk_group3}
    set fabric_clock hclk_fabric
    set scan_group_of {scan_group0 0 scan_group1 1 scan_group2 2 scan_group3 3 scan_fabric 3}
} else {
    set core_clocks {clk}
    set fabric_clock hclk
    set scan_group_of {scan_clk0 0 scan_clk1 1 scan_clk2 2 scan_clk3 3}
}

# Uncertainty
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# clk and hclk never run together with the scan clocks, because the tester
# holds the functional clocks low through shift and the scan clocks idle low
# outside it. The groups stand on the multiplexer outputs once the tree is
# built, and their name lets a second reading after the tree replace the first.
set_clock_groups -name scan_exclusive -physically_exclusive -group [concat $core_clocks $fabric_clock] -group [dict keys $scan_group_of]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The predictor banks have a typical view only, so their own delays are derated by 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Mean arrival of each group clock
# Before the tree every group counts from the ideal edge of its source clock.
# After it, each port counts from the tree of the group that holds its unit.
foreach group {0 1 2 3} {
    set core($group) [at_mean_arrival [expr {$tree_built ? "clk_group$group" : "clk"}]]
    set scan($group) [at_mean_arrival [expr {$tree_built ? "scan_group$group" : "scan_clk$group"}]]
}
set fabric [at_mean_arrival $fabric_clock]

# Rename dispatch
set dispatch [get_ports {rn_valid rn_src1_tag rn_src1_ready rn_src2_tag rn_src2_ready rn_dst_tag
                         rn_dst_valid rn_port rn_latency rn_uop_id rn_seq rn_flush}]
set_input_delay {*}$core(1) -max [dict get $grade rename_in] $dispatch
set_input_delay {*}$core(1) -min 0 $dispatch
set_output_delay {*}$core(1) -max [dict get $grade rename_ready_out] [get_ports rn_ready]
set_output_delay {*}$core(1) -min 0 [get_ports rn_ready]

# Lookahead PC
set_input_delay {*}$core(0) -max [dict get $grade rename_in] [get_ports rn_la_*]
set_input_delay {*}$core(0) -min 0 [get_ports rn_la_*]

# Load wakeup
set_input_delay {*}$core(1) -max [dict get $grade load_in] [get_ports ld_*]
set_input_delay {*}$core(1) -min 0 [get_ports ld_*]

# Retirement training
set_input_delay {*}$core(0) -max [dict get $grade training_in] [get_ports tr_*]
set_input_delay {*}$core(0) -min 0 [get_ports tr_*]

# Issue
set_output_delay {*}$core(3) -max [dict get $grade issue_out] [get_ports iss_*]
set_output_delay {*}$core(3) -min 0 [get_ports iss_*]

# Core reset
set_input_delay {*}$core(3) -max [dict get $grade core_reset_in] [get_ports rst_n]
set_input_delay {*}$core(3) -min 0 [get_ports rst_n]

# AHB-Lite
set_input_delay {*}$fabric -max 1250 [get_ports ahb_* -filter "direction == input"]
set_input_delay {*}$fabric -min 0 [get_ports ahb_* -filter "direction == input"]
set_output_delay {*}$fabric -max 1250 [get_ports ahb_* -filter "direction == output"]
set_output_delay {*}$fabric -min 0 [get_ports ahb_* -filter "direction == output"]

# Fabric reset
set_input_delay {*}$fabric -max 500 [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]

# Find the stitched scan flops
set scan_inputs [get_pins -quiet -hierarchical */SI]
if {[llength $scan_inputs]} {
    set scan_flops [get_cells -of_objects $scan_inputs]
    puts "flow: [llength $scan_flops] scan flops"
} else {
    set scan_flops {}
    puts "flow: no scan flops yet, so chain k is timed against group k/4"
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
        error "flow: the netlist has scan flops but $chain_file is missing"
    }
    source $chain_file
} else {
    for {set chain 0} {$chain < 16} {incr chain} {
        dict set scan_chains $chain [dict create first_group [expr {$chain / 4}] last_group [expr {$chain / 4}]]
    }
}

# Functional clocks of the flop at one end of a scan chain
# The walk goes from the port through buffers and inverters to the first cell
# with a clock pin, and gives nothing for a port that reaches no flop.
proc chain_end_clocks {name} {
    if {[get_property [get_ports $name] direction] eq "output"} {
        set facing output
        set onward input
    } else {
        set facing input
        set onward output
    }
    set nets [get_nets -quiet $name]
    set visited {}
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {[get_full_name $net] in $visited} {
                continue
            }
            lappend visited [get_full_name $net]
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == $facing"] {
                set cell [get_cells -of_objects $pin]
                set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
                if {[llength $clock_pin]} {
                    return [lmap clock [get_property $clock_pin clocks] { get_name $clock }]
                }
                set through [get_pins -quiet -of_objects $cell -filter "direction == $onward"]
                if {[llength $through] == 1} {
                    lappend next {*}[get_nets -quiet -of_objects $through]
                }
            }
        }
        set nets $next
    }
    return {}
}

# Scan chain ends, in functional operation and in shift
# In functional operation each end counts from the clock of the flop that it
# reaches, so a chain that starts or ends in the fabric domain forms no
# crossing. In shift it counts from the clock of its group.
for {set chain 0} {$chain < 16} {incr chain} {
    if {![dict exists $scan_chains $chain first_group] || ![dict exists $scan_chains $chain last_group]} {
        error "flow: scan chain $chain has no first_group or last_group"
    }
    set first [dict get $scan_chains $chain first_group]
    set last [dict get $scan_chains $chain last_group]
    set scan_in [get_ports "scan_in\[$chain\]"]
    set outside [expr {$fabric_clock in [chain_end_clocks [get_full_name $scan_in]] ? $fabric : $core($first)}]
    set_input_delay {*}$outside -max 500 $scan_in
    set_input_delay {*}$outside -min 0 $scan_in
    set_input_delay {*}$scan($first) -max 3000 -add_delay $scan_in
    set_input_delay {*}$scan($first) -min 0 -add_delay $scan_in
    set scan_out [get_ports "scan_out\[$chain\]"]
    set outside [expr {$fabric_clock in [chain_end_clocks [get_full_name $scan_out]] ? $fabric : $core($last)}]
    set_output_delay {*}$outside -max 500 $scan_out
    set_output_delay {*}$outside -min 0 $scan_out
    set_output_delay {*}$scan($last) -max 3000 -add_delay $scan_out
    set_output_delay {*}$scan($last) -min 0 -add_delay $scan_out
}

# Scan enable
set_input_delay -clock [lindex $core_clocks 0] 0 [get_ports scan_en]
# scan_en changes only while every clock is held low, from 20 ns before the
# change to 20 ns after it, so its paths are bounded to 20 ns and not to an edge.
set_max_delay 20000 -from [get_ports scan_en]
# For the same reason scan_en has no hold requirement.
set_false_path -hold -from [get_ports scan_en]

# Register handshake, fabric to core
# The request enters a two-flop synchronizer, and the held address, direction
# and write data are sampled only after the synchronized request is seen. Both
# are bounded to one core period, so the data has settled before the core
# samples it.
set_max_delay [dict get $grade core_period] -ignore_clock_latency -from [get_clocks $fabric_clock] -to [get_clocks $core_clocks]
# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks $fabric_clock] -to [get_clocks $core_clocks]

# Register handshake, core to fabric
# The held response (error flag and read data) and the acknowledge are loaded
# at the same core edge. The fabric side registers the response only after the
# acknowledge has passed its two-flop synchronizer, at least two fabric periods
# after both were launched, so a bound of one fabric period on both leaves the
# response settled when it is registered.
set_max_delay 2500 -ignore_clock_latency -from [get_clocks $core_clocks] -to [get_clocks $fabric_clock]
# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks $core_clocks] -to [get_clocks $fabric_clock]
