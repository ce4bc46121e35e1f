# ============================================================================
# eco.tcl : threshold-voltage swaps on the routed database
# ============================================================================

# Two rounds: after detailed routing (ECO_STAGE route, 6_route.odb to
# 6_eco.odb, before the routed repair) and after the routed repair's route
# pass (ECO_STAGE fix, 6_fix_routed.odb to 6_fix_swapped.odb), since hold buffers
# that a mode's pass adds can cost another mode's setup: in run 022 the
# top's shift pass put a hold buffer on the func path from pay_valid to
# u_steer.u_beat_port.held_data[67]_reg, which then read -6.2 ps at SS.
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "route"}]
lassign [dict get {
  route {6_route.odb       6_eco.swaps}
  fix   {6_fix_routed.odb  6_fix.swaps}
} $eco_stage] stage_input swaps_file
set corners     {SS FF}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Parasitics of the routed nets
# ---------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/[file rootname $stage_input].spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/[file rootname $stage_input].spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Only threshold-voltage swaps: the flavours of a cell share one layout, so
# the routed wires stay as they are and no net is routed again.
set block [ord::get_db_block]
set before  [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getWidth] [$inst getLocation]]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The fenced registers launch the spine, and their clock-to-output is part
# of the top's 450 ps spine budget. They are scan flops, which repair may
# not choose (SDF* is dont_use), so this stage swaps them to the fastest
# flavour itself, before repair reads the paths. Run 021's routed repair
# left u_eng_3/pay_data[77] at 452.3 ps with its register at L (77.4 ps
# from clock to output at SS).
if {[info exists fences]} {
  if {"SL" ni $repair_flavours} {
    error "eco: no SL flavour among the repair flavours"
  }
  set swapped 0
  foreach {name patterns box} $fences {
    foreach inst [$block getInsts] {
      set plain [string map {\\ {}} [$inst getName]]
      set matched 0
      foreach pattern $patterns {
        if {[string match $pattern $plain]} {
          set matched 1
          break
        }
      }
      if {!$matched} continue
      if {![regexp {^(SDF\S+_ASAP7_75t_)([A-Z]+)$} [[$inst getMaster] getName] -> stem flavour]} continue
      if {$flavour eq "SL"} continue
      set master [[ord::get_db] findMaster ${stem}SL]
      if {$master eq "NULL"} {
        error "eco: no master ${stem}SL for [$inst getName]"
      }
      $inst swapMaster $master
      incr swapped
    }
  }
  puts "eco: $swapped fenced registers swapped to SL"
}

# The global router watches every master swap once it holds routes, and
# closing its incremental mode drops the wires of the swapped cells' nets.
# This session only finds the swaps and writes them out, and eco_apply.tcl
# makes them on the routed database, where every wire stays.
global_route -start_incremental
# After the routed repair the port buffers are freed for the swap, as the
# repair frees them: a flavour swap keeps their place and pins.
if {$eco_stage eq "fix"} {
  set_port_buffers_touchable 1
}
repair_timing -setup -sequence vt_swap -setup_margin 5 -skip_last_gasp
if {$eco_stage eq "fix"} {
  set_port_buffers_touchable 0
}

report_worst_slack -max
report_worst_slack -min
report_tns

set handle [open $out_dir/$swaps_file w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "eco: new instance $name"
  }
  lassign [dict get $before $name] width location
  if {$width != [[$inst getMaster] getWidth] || $location ne [$inst getLocation]} {
    error "eco: $name changed its footprint or place"
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $masters [$inst getName]]} {
    puts $handle "[$inst getName] $master"
  }
}
close $handle
