# ============================================================================
# trim.tcl : hold buffers off routed paths that miss setup
# ============================================================================

# Hold repair in one mode does not see the setup of another, and the repair
# passes see new nets unrouted, so a hold buffer can stand on a func path
# that misses setup once routed while routed hold has room to spare there.
# The bist and shift sessions write the hold slack at each hold buffer's
# output. The func session then names, from each path that misses setup,
# the hold buffers whose removal leaves that slack above the hold margin in
# every mode, and the route pass of the routed repair runs again without
# them (6_fix_trim.names). Removing them from the routed database instead
# stopped the incremental global route with GRT-0703 in run 024.
set stage_input 6_fix_swapped.odb
set corners     {SS FF}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
set names_file $out_dir/6_fix_trim.names

set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
unset_case_analysis [get_ports scan_en]

if {![info exists fix_hold_margin]} {
  set fix_hold_margin 4
}

# ---------------------------------------------------------------------------
# Parasitics, extracted once in the first session
# ---------------------------------------------------------------------------

set spef $out_dir/6_fix_trim.spef
if {$mode eq "bist"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}
foreach corner $corners {
  read_spef -corner $corner $spef
}

# ---------------------------------------------------------------------------
# Hold slack at each hold buffer, bist and shift
# ---------------------------------------------------------------------------

if {$mode ne "func"} {
  set channel [open $out_dir/6_fix_trim.$mode.slack w]
  foreach cell [get_cells -quiet hold*] {
    puts $channel [format "%s %.2f" [get_full_name $cell] [get_property [get_pins -of_objects $cell -filter "direction == output"] slack_min]]
  }
  close $channel
  exit
}

# ---------------------------------------------------------------------------
# Buffers to take off, func
# ---------------------------------------------------------------------------

set hold_slack [dict create]
foreach other {bist shift} {
  set channel [open $out_dir/6_fix_trim.$other.slack]
  while {[gets $channel line] >= 0} {
    if {![regexp {^(\S+) (\S+)$} $line -> name slack]} {
      error "trim: unread line in 6_fix_trim.$other.slack: $line"
    }
    if {![dict exists $hold_slack $name] || $slack < [dict get $hold_slack $name]} {
      dict set hold_slack $name $slack
    }
  }
  close $channel
}
foreach cell [get_cells -quiet hold*] {
  set name  [get_full_name $cell]
  set slack [get_property [get_pins -of_objects $cell -filter "direction == output"] slack_min]
  if {![dict exists $hold_slack $name] || $slack < [dict get $hold_slack $name]} {
    dict set hold_slack $name $slack
  }
}

report_worst_slack -max
set removed [dict create]
foreach path [find_timing_paths -path_delay max -scenes SS -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  set deficit [expr {-[get_property $path slack]}]
  set endpoint [get_full_name [get_property $path endpoint]]

  # Each hold buffer on the path with its own delay, input pin to output
  set candidates {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[string match hold* $name] && [get_property $pin direction] eq "output" && $previous ne ""} {
      lappend candidates [list $name [expr {[get_property $point arrival] - $previous}]]
    }
    set previous [get_property $point arrival]
  }

  # The largest delays first, while hold at every chosen buffer keeps the
  # margin beyond all that the path loses
  set chosen {}
  set saved 0.0
  set least_slack ""
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    lassign $candidate name delay
    if {$saved >= $deficit + 5.0} break
    if {[dict exists $removed $name] || ![dict exists $hold_slack $name]} continue
    set slack [dict get $hold_slack $name]
    set floor [expr {$least_slack eq "" ? $slack : min($least_slack, $slack)}]
    if {$floor < $fix_hold_margin + $saved + $delay} continue
    lappend chosen $name
    set saved [expr {$saved + $delay}]
    set least_slack $floor
  }
  foreach name $chosen {
    dict set removed $name 1
  }
  puts [format "trim: %s misses by %.1f ps, %d hold buffers taken off (%.1f ps): %s" \
    $endpoint $deficit [llength $chosen] $saved [join $chosen " "]]
}

set channel [open $names_file w]
foreach name [dict keys $removed] {
  puts $channel $name
}
close $channel
puts "trim: [dict size $removed] hold buffers to take off"
