# ============================================================================
# abstract.tcl : engine views for the top, one corner
# ============================================================================

set stage_input $::env(ABSTRACT_STAGE).odb
set timing_view 1
set corner      $::env(CORNER)
set corners     [list $corner]
set routed      [string match 6_* $::env(ABSTRACT_STAGE)]

# Port budgets count from the tree's mean arrival, and the view carries the
# engine's own insertion delay in every clock arc.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/view_limits.tcl
view_drop_driving_cells
source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]

set views $out_dir/views
file mkdir $views

# One view per corner serves all three modes at the top, so the mode pins are
# freed and the view carries the arcs of every mode. Recovery and removal
# checks are on, as at sign-off, so that rst_n keeps its asynchronous arcs.
unset_case_analysis [get_ports {scan_mode scan_en bist_sel}]
sta::set_recovery_removal_checks_enabled 1

# The func constraints waive hold from rst_n, and write_timing_model then
# leaves the pin with a setup arc only. The waiver is right in func and
# bist alone, since shift times rst_n as an ordinary input, so it is lifted
# here and the removal checks behind rst_n reach the top as a hold arc.
unset_path_exceptions -hold -from [get_ports rst_n]

# The view session drops the SDC's driving cells: one on clk would be
# counted into every arc of the model. The edge that the top's buffer beside
# the pin delivers is set instead, so that the root buffer's delay in the
# arcs is the one seen in the block. Data inputs are written at the model's
# edge, from which view_check_tables makes each check a table over the edge.
set_input_transition $clk_pin_transition_ps [get_ports clk]
set_input_transition $view_model_slew_ps [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
if {$routed} {
  # The extraction reaches the timer only through a SPEF read back.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views/${design}_$corner.spef
  read_spef $views/${design}_$corner.spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
limit_view_inputs $views/${design}_$corner.lib {clk}
view_check_tables $views/${design}_$corner.lib {clk}

# The model's max_clock_tree_path is its latest clock sink, which since the
# SRAM clock lag is an SRAM clock pin, 52 to 68 ps after the registers' mean
# at SS (run 018). The placing level balances the block's registers against
# its own, so the registers' mean arrival from the clk pin is written beside
# the model: flops and clock gates, SRAM macros left out.
set arrivals {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  lappend arrivals [get_property $pin arrival_max_rise]
}
if {![llength $arrivals]} {
  error "no register clock pin of clk in $design"
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set channel [open $views/${design}_$corner.insertion w]
puts $channel [format "register_mean_ps %.2f" $register_mean]
puts $channel [format "registers %d" [llength $arrivals]]
close $channel
puts [format "view insertion: %d registers of clk, mean arrival %.1f ps at %s" [llength $arrivals] $register_mean $corner]

# Early view beside the late one, read as the minimum library of the corner
set shifts [view_early_arcs $views/${design}_$corner.lib]
write_early_view $views/${design}_$corner.lib $views/${design}_${corner}_early.lib ${design}_${corner}_early $shifts

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
