# ============================================================================
# load.tcl : open a stage database with libraries and constraints
# ============================================================================

set design  $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set mode    [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/$design.settings.tcl
set_thread_count $threads

read_libraries $corners $repair_flavours $abstract_libs
read_db $out_dir/$stage_input
read_sdc constraints/$design.$mode.sdc
source $platform_dir/setRC.tcl

set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer

# Port buffers are dont_touch so that setup repair keeps them. Hold repair
# cannot buffer a port whose only load is dont_touch (RSZ-3009), so they are
# released around it.
proc set_port_buffers_touchable {touchable} {
  if {!$::port_buffers} return
  if {!$touchable} {
    global_connect
  }
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }

  # Hold buffers that repair puts between a port and its buffer take the
  # buffer's place on the port, so the walk follows the chain of single
  # buffers from each port and frees every one of them.
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    for {set hop 0} {$hop < 6} {incr hop} {
      set next {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] != $input} {
          lappend next $iterm
        }
      }
      # Every buffer on the port's own net is freed, since hold repair can
      # split the port's loads between the port buffer and a hold buffer.
      if {$hop == 0} {
        foreach iterm $next {
          set inst [$iterm getInst]
          if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            $inst setDoNotTouch [expr {!$touchable}]
          }
        }
      }
      if {[llength $next] != 1} break
      set buffer [[lindex $next 0] getInst]
      if {![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} break
      if {!$input && [llength [$net getITerms]] > 1 && $hop == 0} break
      $buffer setDoNotTouch [expr {!$touchable}]
      set net [[$buffer findITerm [expr {$input ? "Y" : "A"}]] getNet]
      if {$net eq "NULL"} break
      if {$input && [llength [$net getITerms]] != 2} break
      if {!$input && [llength [$net getITerms]] != 2} break
    }
  }
}

# Sign-off judges slew on nets held constant by case analysis too (the top's
# BIST select), so repair_design runs with them freed. The SDC is then read
# again, because freed selects would expose paths of the other modes to
# timing repair.
proc repair_design_free {args} {
  if {[llength $::repair_free_ports]} {
    unset_case_analysis [get_ports $::repair_free_ports]
  }
  if {[info exists ::select_output]} {
    unset_case_analysis $::select_output
  }
  # Repair buffers ahead of a dont_touch port buffer (RSZ-3006), and it
  # resizes but never removes one, so the port buffers are freed for it.
  if {[info exists ::max_wire_length_um] && $::max_wire_length_um ne ""} {
    lappend args -max_wire_length $::max_wire_length_um
  }
  set_port_buffers_touchable 1
  repair_design {*}$args
  set_port_buffers_touchable 0

  read_sdc constraints/$::design.$::mode.sdc
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  unset_case_analysis [get_ports scan_en]
}
