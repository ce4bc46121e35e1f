# ============================================================================
# final_report.tcl : routed timing of one mode, slow and fast corners
# ============================================================================

set stage_input 6_final.odb
set corners     {SS FF}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]

set prefix $out_dir/reports/6_final.$mode
file mkdir $out_dir/reports

foreach corner $corners {
  read_spef -corner $corner $out_dir/6_final.spef
}

tee -file $prefix.paths.rpt -quiet {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 -fields {fanout cap slew}}
tee -file $prefix.paths.rpt -append -quiet {report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded -digits 1}
tee -file $prefix.checks.rpt -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}

set handle [open $prefix.metrics w]
foreach corner $corners {
  set scene [sta::find_scene $corner]
  puts $handle [format "setup_wns_%s_ps %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
  puts $handle [format "setup_tns_%s_ps %.1f" $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
  puts $handle [format "hold_wns_%s_ps  %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  puts $handle [format "hold_tns_%s_ps  %.1f" $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
close $handle
