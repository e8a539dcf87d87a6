# Galatia-IQ functional mode

# Units of the cell library
set_units -time ps -capacitance fF

# Speed grade
source [file join [file dirname [info script]] grade.tcl]

# Core clock
create_clock -name clk -period [dict get $grade core_period] [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 35 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The predictor banks have a typical view only, so their own delays are derated by 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Functional operation runs with scan_en low, which selects clk and hclk at the
# clock multiplexers and the functional D input of every scan flop.
set_case_analysis 0 [get_ports scan_en]

# The scan clocks idle low outside shift. Holding them also stops them from
# reaching the clock trees through the deselected multiplexer inputs.
set_case_analysis 0 [get_ports {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Core clock ports
set core [at_mean_arrival clk]

# Rename dispatch and lookahead PC
set rename [get_ports rn_* -filter "direction == input"]
set_input_delay {*}$core -max [dict get $grade rename_in] $rename
set_input_delay {*}$core -min 0 $rename

# Load wakeup
set_input_delay {*}$core -max [dict get $grade load_in] [get_ports ld_*]
set_input_delay {*}$core -min 0 [get_ports ld_*]

# Retirement training
set_input_delay {*}$core -max [dict get $grade training_in] [get_ports tr_*]
set_input_delay {*}$core -min 0 [get_ports tr_*]

# Issue
set_output_delay {*}$core -max [dict get $grade issue_out] [get_ports iss_*]
set_output_delay {*}$core -min 0 [get_ports iss_*]

# Core reset and rename flow control
set_input_delay {*}$core -max [dict get $grade core_reset_in] [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_output_delay {*}$core -max [dict get $grade rename_ready_out] [get_ports rn_ready]
set_output_delay {*}$core -min 0 [get_ports rn_ready]

# Fabric clock ports
set fabric [at_mean_arrival hclk]

# AHB-Lite
set_input_delay {*}$fabric -max 1250 [get_ports ahb_* -filter "direction == input"]
set_input_delay {*}$fabric -min 0 [get_ports ahb_* -filter "direction == input"]
set_output_delay {*}$fabric -max 1250 [get_ports ahb_* -filter "direction == output"]
set_output_delay {*}$fabric -min 0 [get_ports ahb_* -filter "direction == output"]

# Fabric reset
set_input_delay {*}$fabric -max 500 [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]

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

# Scan chain ends, idle
# Each end counts from the functional clock of the flop that it reaches, so a
# chain that starts or ends in the fabric domain forms no crossing. Before
# stitching the ends reach no flop and count from clk.
for {set chain 0} {$chain < 16} {incr chain} {
    set scan_in [get_ports "scan_in\[$chain\]"]
    set outside [expr {"hclk" in [chain_end_clocks [get_full_name $scan_in]] ? $fabric : $core}]
    set_input_delay {*}$outside -max 500 $scan_in
    set_input_delay {*}$outside -min 0 $scan_in
    set scan_out [get_ports "scan_out\[$chain\]"]
    set outside [expr {"hclk" in [chain_end_clocks [get_full_name $scan_out]] ? $fabric : $core}]
    set_output_delay {*}$outside -max 500 $scan_out
    set_output_delay {*}$outside -min 0 $scan_out
}

# Register handshake, fabric to core
# The request enters a two-flop synchronizer, and the held address, direction
# and write data are sampled only after the synchronized request is seen. Both
# are bounded to one core period, so the data has settled before the core
# samples it.
set_max_delay [dict get $grade core_period] -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Register handshake, core to fabric
# The held response (error flag and read data) and the acknowledge are loaded
# at the same core edge. The fabric side registers the response only after the
# acknowledge has passed its two-flop synchronizer, at least two fabric periods
# after both were launched, so a bound of one fabric period on both leaves the
# response settled when it is registered.
set_max_delay 2500 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
