# ============================================================================
# brv_top.electrical.sdc : top derates, port drivers and loads
# ============================================================================

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

# The top's timing views are written without a driving cell on the clocks,
# which would otherwise be counted into every arc of the views.
if {[info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

set_load 4.0 [get_ports -filter "direction == output" {pay_* cand_* ahb_* tdo* scan_*}]
set_load 10.0 [get_ports -filter "direction == output" vrd_*]
