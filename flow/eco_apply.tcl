# ============================================================================
# eco_apply.tcl : threshold-voltage swaps made on the routed database
# ============================================================================

# The database is read alone, without the routers, so that a swap keeps the
# wires of its nets.
set out_dir $::env(OUT_DIR)
read_db $out_dir/6_route.odb
set block [ord::get_db_block]
set db    [ord::get_db]

set count 0
set handle [open $out_dir/6_eco.swaps]
while {[gets $handle line] >= 0} {
  # Read as words, not as a Tcl list, which would drop the escapes before
  # the brackets of a register's name
  if {![regexp {^(\S+) (\S+)$} $line -> name master_name]} {
    error "eco: unread line in 6_eco.swaps: $line"
  }
  set inst   [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco: no instance $name or master $master_name"
  }
  if {[$master getWidth] != [[$inst getMaster] getWidth]} {
    error "eco: $master_name does not fit the place of $name"
  }
  $inst swapMaster $master
  incr count
}
close $handle
puts "eco: $count cells swapped"

write_db $out_dir/6_eco.odb
