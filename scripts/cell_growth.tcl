# Cell list of a stage database

read_db $::env(IN_DB)
set block [ord::get_db_block]

# Write each instance with its master
set file [open $::env(CELL_LIST) w]
set count 0
foreach inst [$block getInsts] {
  puts $file "[$inst getName] [[$inst getMaster] getName]"
  incr count
}
close $file
puts "growth: $count instances in $::env(IN_DB)"
