# ============================================================================
# eco_apply.tcl : threshold-voltage swaps made on the routed database
# ============================================================================

# The database is read alone, without the routers, so that a swap keeps the
# wires of its nets.
set out_dir $::env(OUT_DIR)
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "route"}]
lassign [dict get {
  route {6_route.odb       6_eco.swaps 6_eco.odb}
  fix   {6_fix_routed.odb  6_fix.swaps 6_fix_swapped.odb}
} $eco_stage] stage_input swaps_file stage_output
read_db $out_dir/$stage_input
set block [ord::get_db_block]
set db    [ord::get_db]

set count 0
set handle [open $out_dir/$swaps_file]
while {[gets $handle line] >= 0} {
  # Read as words, not as a Tcl list, which would drop the escapes before
  # the brackets of a register's name
  if {![regexp {^(\S+) (\S+)$} $line -> name master_name]} {
    error "eco: unread line in $swaps_file: $line"
  }
  set inst   [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco: no instance $name or master $master_name"
  }
  if {[$master getWidth] != [[$inst getMaster] getWidth]} {
    error "eco: $master_name does not fit the place of $name"
  }
  # A port buffer is dont_touch, which the database enforces on a swap too
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $held
  incr count
}
close $handle
puts "eco: $count cells swapped"

write_db $out_dir/$stage_output
