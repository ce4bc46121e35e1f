# ============================================================================
# place.tcl : electrical repair and detailed placement
# ============================================================================

set stage_input 3_place_global.odb
set corners     {SS FF}
source $::env(FLOW_DIR)/load.tcl

# scan_en is constant in every mode, which hides its fan-out of scan flops
# from repair. It is freed here so that its net is buffered for shift.
unset_case_analysis [get_ports scan_en]

# A clock mux is a plain gate after synthesis. Repair would clone it onto a
# new clock net, on which the tree builder stops (cloneClockGaters).
foreach name $clock_mux_nets {
  set_dont_touch [get_cells -of_objects [get_pins -of_objects [get_nets $name] -filter "direction == output"]]
}

# Slew and load repair stays in RVT and LVT, so that SLVT is spent only on
# the paths that need its speed.
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt_cells
estimate_parasitics -placement
repair_design_free

unset_dont_use $slvt_cells
set_dont_use $dont_use
repair_timing -setup -setup_margin 0
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $out_dir/3_place.odb
write_def $out_dir/3_place.def
