# ============================================================================
# handoff.tcl : hand-off views of one level at one corner
# ============================================================================

set design   $::env(DESIGN)
set out_dir  $::env(OUT_DIR)
set view_dir $::env(HANDOFF_DIR)
set corner   $::env(CORNER)
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/$design.settings.tcl

if {[info exists ::env(HANDOFF_THREADS)] && $::env(HANDOFF_THREADS) ne ""} {
  set threads $::env(HANDOFF_THREADS)
}
set_thread_count $threads

# The top is timed with the engine's hand-off models, which carry the
# delivered clk edge, and not with the flow's views.
set view_libs {}
if {$design eq "brv_top"} {
  set view_libs [list $::env(ENGINE_VIEWS)/brv_engine_CORNER.lib]
}

# Session for one mode's SDC
if {[info exists ::env(MODE)] && $::env(MODE) ne ""} {
  set mode $::env(MODE)
  set ::clock_tree_built 1
  read_libraries [list $corner] $repair_flavours $view_libs
  read_db $out_dir/6_final.odb
  read_spef $view_dir/${design}_$corner.spef

  read_sdc constraints/$design.$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc $view_dir/$design.$mode.sdc
  exit
}

# ---------------------------------------------------------------------------
# Load for the timing model
# ---------------------------------------------------------------------------

# The view session drops the SDC's driving cells: one on a clock port would
# be counted into every arc of the model, and the data inputs' edges are set
# for the checks' tables (view_limits.tcl).
set ::clock_tree_built 1
set ::timing_view      1
source $::env(FLOW_DIR)/view_limits.tcl
view_drop_driving_cells

read_libraries [list $corner] $repair_flavours $view_libs
read_db $out_dir/6_final.odb

# Extraction comes first so that the port budgets count from the routed
# clock arrival. extract_parasitics leaves the timer unannotated, so the
# SPEF is read back in.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/${design}_$corner.spef
read_spef $view_dir/${design}_$corner.spef

read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Delivered clock edge
# ---------------------------------------------------------------------------

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set_input_transition $clk_pin_transition_ps [get_ports $clock_ports]
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}
set_input_transition $view_model_slew_ps $data_inputs

# Edge at each engine's clk pin in func mode, against the edge that the
# engine's model assumes
if {$design eq "brv_top"} {
  set handle [open $view_dir/${design}_$corner.engine_clk.rpt w]
  puts $handle [format "%-12s %10s %12s  %s" pin slew_ps arrival_ps driver]
  foreach pin [lsort [lmap pin [get_pins u_eng_*/clk] {get_full_name $pin}]] {
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
    puts $handle [format "%-12s %10.1f %12.1f  %s (%s)" $pin [get_property [get_pins $pin] slew_max] \
      [get_property [get_pins $pin] arrival_max_rise] [get_full_name $driver] [get_property [get_cells -of_objects $driver] ref_name]]
  }
  puts $handle "assumed by the engine's model: $clk_pin_transition_ps ps"
  close $handle
}

# ---------------------------------------------------------------------------
# Timing model
# ---------------------------------------------------------------------------

# One model per corner serves every mode, so the mode pins and the BIST
# select are freed. Recovery and removal stay on for the reset arcs.
unset_case_analysis [get_ports {scan_mode scan_en}]
if {$design eq "brv_engine"} {
  unset_case_analysis [get_ports bist_sel]
  # Shift times rst_n as an ordinary input, so the func waiver of its hold
  # is lifted and the model keeps the removal arc (as in abstract.tcl).
  unset_path_exceptions -hold -from [get_ports rst_n]
} else {
  unset_case_analysis $select_output
}
sta::set_recovery_removal_checks_enabled 1

write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib

# Inputs other than the clocks carry the slew limit of the checks' tables,
# and each check is raised by the level's derates at each edge.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
limit_view_inputs $view_dir/${design}_$corner.lib $clock_ports
view_check_tables $view_dir/${design}_$corner.lib $clock_ports

# Early view beside the late one. The top's earliest paths through an
# engine take the engine's early view.
if {$design eq "brv_top"} {
  read_liberty -min [string map [list CORNER $corner] $::env(ENGINE_VIEWS)/brv_engine_CORNER_early.lib]
}
set shifts [view_early_arcs $view_dir/${design}_$corner.lib]
write_early_view $view_dir/${design}_$corner.lib $view_dir/${design}_${corner}_early.lib ${design}_${corner}_early $shifts

if {$corner ne "SS"} {
  exit
}

# ---------------------------------------------------------------------------
# Abstract and netlists
# ---------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef

# write_abstract_lef gives the top's supplies every strap and via of its
# grid, so the supply pins keep only their shapes on the pin layer and the
# via definitions go.
set handle [open $view_dir/$design.lef]
set lines  [split [read -nonewline $handle] \n]
close $handle

set kept   {}
set supply ""
set via    ""
foreach line $lines {
  if {$via ne ""} {
    if {$line eq "END $via"} {
      set via ""
    }
    continue
  }
  if {[regexp {^VIA (\S+)$} $line -> via]} {
    continue
  }
  if {[regexp {^  PIN (VDD|VSS)$} $line -> supply]} {
    set layer ""
  } elseif {$supply ne "" && $line eq "  END $supply"} {
    set supply ""
  } elseif {$supply ne ""} {
    regexp {^\s+LAYER (\S+) ;} $line -> layer
    if {[regexp {^\s+VIA } $line]} {
      continue
    }
    if {[regexp {^\s+(LAYER|RECT|POLYGON) } $line] && $layer ne $supply_pin_layer} {
      continue
    }
  }
  if {$line eq "" && [lindex $kept end] eq ""} {
    continue
  }
  lappend kept $line
}

set handle [open $view_dir/$design.lef w]
puts $handle [join $kept \n]
close $handle

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $view_dir/$design.v
write_verilog -include_pwr_gnd $view_dir/$design.phys.v
