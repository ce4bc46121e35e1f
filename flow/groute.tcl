# ============================================================================
# groute.tcl : global route, then setup and hold repair by mode
# ============================================================================

# The func pass routes the design. The bist and shift passes repair their
# own misses against the routed estimate and update the routes they touch,
# and a last func pass repairs the setup that their buffers cost.
set passes {
  func  {func  5_cts.odb           6_groute_func.odb}
  bist  {bist  6_groute_func.odb   6_groute_bist.odb}
  shift {shift 6_groute_bist.odb   6_groute_shift.odb}
  setup {func  6_groute_shift.odb  6_groute.odb}
}
lassign [dict get $passes $::env(PASS)] ::env(MODE) stage_input stage_output
set first_pass   [expr {$::env(PASS) eq "func"}]
set repair_setup [expr {$::env(PASS) in {func setup}}]

set corners {SS FF}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

if {$first_pass} {
  set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
  global_route -congestion_iterations 50 -allow_congestion -verbose \
    -congestion_report_file $out_dir/reports/6_groute.congestion.rpt
}

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

# Rerouting the repaired nets moves their estimate, so repair runs a second
# round on the new routes. The routed engine read 44 ps worse after
# extraction than at global route, which the setup margin covers.
# Hold inside an engine reads a few ps worse in flat timing than alone, and
# the routed engine's slew exceeded the global-route estimate by up to half
# on long nets, hence the hold and slew margins.
set hold_margin  12
set setup_margin 40
set slew_margin  25
foreach round {1 2} {
  global_route -start_incremental
  if {$repair_setup && $round == 1} {
    repair_design_free -slew_margin $slew_margin -cap_margin $slew_margin
  }
  if {$repair_setup} {
    repair_timing -setup -setup_margin $setup_margin
  }
  set_port_buffers_touchable 1
  repair_timing -hold -hold_margin $hold_margin
  set_port_buffers_touchable 0
  detailed_placement
  global_route -end_incremental -congestion_report_file $out_dir/reports/6_groute.$::env(PASS).congestion.rpt
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
}
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $out_dir/$stage_output
