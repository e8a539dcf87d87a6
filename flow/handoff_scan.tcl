# Scan chains of the final database

source [file join [file dirname [info script]] load.tcl]
read_lef $flow(tech_lef)
foreach lef $flow(cell_lefs) {
  read_lef $lef
}
read_db $::env(IN_DB)
set block [ord::get_db_block]
source $::env(SCAN_CHAINS)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc input_pins {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Trace each chain backwards
# Every net has one driver, so the walk from scan_out through the scan inputs is unique.
# Buffers and inverters that repair put on the path are passed and counted.
set traced {}
set seen {}
for {set chain 0} {$chain < $flow(scan_chains)} {incr chain} {
  set scan_in "scan_in\[$chain\]"
  set scan_out "scan_out\[$chain\]"
  set net [[$block findBTerm $scan_out] getNet]
  set cells {}
  set buffers 0
  set inverters 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq {}} {
      set ports [lmap bterm [$net getBTerms] {$bterm getName}]
      if {$scan_in ni $ports} {
        error "handoff: chain $chain reaches net [$net getName] with no driver and not $scan_in"
      }
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      set kind flop
      set next [$inst findITerm SI]
    } elseif {$master eq $flow(lockup_cell)} {
      set kind lockup
      set next [$inst findITerm D]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master -> family] && [llength [input_pins $inst]] == 1} {
      if {$family in {INV CKINV}} {
        incr inverters
        lappend cells [list inverter [string map {\\ {}} [$inst getName]] $master {} {}]
      } else {
        incr buffers
      }
      set net [[lindex [input_pins $inst] 0] getNet]
      continue
    } else {
      error "handoff: chain $chain passes [$inst getName] ($master), which is no scan cell or buffer"
    }
    if {[dict exists $seen [$inst getName]]} {
      error "handoff: [$inst getName] is on chain $chain and on chain [dict get $seen [$inst getName]]"
    }
    dict set seen [$inst getName] $chain
    set group [scan_group [[$inst findITerm CLK] getNet]]
    if {$group eq {}} {
      error "handoff: no scan clock reaches [$inst getName]"
    }
    lappend cells [list $kind [string map {\\ {}} [$inst getName]] $master $group [[$driver getMTerm] getName]]
    set net [$next getNet]
    if {$net eq "NULL"} {
      error "handoff: [$inst getName] on chain $chain has an open scan input"
    }
  }
  dict set traced $chain [dict create cells [lreverse $cells] buffers $buffers inverters $inverters]
}

# Check against the stitching summary
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr flops
    if {![dict exists $seen [$inst getName]]} {
      error "handoff: scan flop [$inst getName] is on no chain"
    }
  }
}
set lengths {}
dict for {chain record} $traced {
  set chain_flops [lsearch -all -inline -index 0 [dict get $record cells] flop]
  set lockups [lmap cell [lsearch -all -inline -index 0 [dict get $record cells] lockup] {lindex $cell 1}]
  set summary [dict get $scan_chains $chain]
  set found [dict create length [llength $chain_flops] first_group [lindex $chain_flops 0 3] \
    last_group [lindex $chain_flops end 3] lockups $lockups]
  foreach key {length first_group last_group lockups} {
    if {[dict get $found $key] ne [dict get $summary $key]} {
      error "handoff: chain $chain has $key '[dict get $found $key]' in the database and '[dict get $summary $key]' in $::env(SCAN_CHAINS)"
    }
  }
  dict set traced $chain flops [llength $chain_flops]
  dict set traced $chain lockups $lockups
  lappend lengths [llength $chain_flops]
}
puts [format "handoff: %d scan flops on %d chains of %d to %d, as the stitching summary lists them" \
  $flops [dict size $traced] [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]

# Write scan definition
# A cell's polarity is 1 where the data at its scan input is the inverse of scan_in.
# The kit's scan flops have only an inverting output, so it alternates along a chain.
set path $::env(HANDOFF_DIR)/$flow(top)_scan.txt
set file [open $path.part w]
puts $file "# Scan chains of $flow(top), traced in the final database from each scan_out to its scan_in"
puts $file "# scan_en high selects the scan inputs and, for group N, the clock scan_clkN"
puts $file "# Cell lines: position from scan_in, kind, instance as named in the netlist, cell, scan group, output pin, polarity"
puts $file "design $flow(top)"
puts $file "chains [dict size $traced]"
puts $file "scan_enable scan_en 1"
dict for {chain record} $traced {
  set groups [lsort -unique [lmap cell [dict get $record cells] {lindex $cell 3}]]
  set groups [lsearch -all -inline -not $groups {}]
  puts $file ""
  puts $file "chain $chain"
  puts $file "  scan_in scan_in\[$chain\]"
  puts $file "  scan_out scan_out\[$chain\]"
  puts $file "  flops [dict get $record flops]"
  puts $file "  lockups [llength [dict get $record lockups]]"
  puts $file "  groups [join $groups { }]"
  puts $file "  clocks [join [lmap group $groups {string cat scan_clk $group}] { }]"
  puts $file "  buffers [dict get $record buffers]"
  set polarity 0
  set position 0
  foreach cell [dict get $record cells] {
    lassign $cell kind name master group pin
    if {$kind eq "inverter"} {
      set polarity [expr {!$polarity}]
      continue
    }
    incr position
    puts $file "  $position $kind $name $master $group $pin $polarity"
    if {$pin eq "QN"} {
      set polarity [expr {!$polarity}]
    }
  }
  puts $file "  scan_out_polarity $polarity"
  puts $file "end"
}
close $file
file rename -force $path.part $path
puts "handoff: wrote $path"
