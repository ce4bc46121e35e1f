# ============================================================================
# droute.tcl : antenna check and detailed route
# ============================================================================

set stage_input 6_groute.odb
set corners     {SS}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

# The kit's LEF carries no antenna rules, so this finds nothing to repair
# unless the rules are added.
repair_antennas
check_antennas

detailed_route -output_drc $out_dir/reports/6_route.drc.rpt -save_guide_updates -verbose 1

check_antennas
write_db $out_dir/6_route.odb
