# ============================================================================
# brv_top.shift.sdc : block top, scan shift
# ============================================================================

# ---------------------------------------------------------------------------
# Shift clock
# ---------------------------------------------------------------------------

# With scan_mode high both clock multiplexers pass tck, so every scan flop
# is clocked by it.
create_clock -name tck -period 10000 [get_ports tck]
set_clock_uncertainty -setup 30 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Shift holds scan mode and the shift enable high throughout. Scan mode
# bypasses the reset synchronizers, so the resets are ordinary inputs here.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/brv_top.electrical.sdc

# ---------------------------------------------------------------------------
# Every port at the tester's rate
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set tap_outside [at_mean_arrival tck]

# Every register runs on tck here, so in the assembled block the budgets
# count from a mean that the engines' registers make later. The flow's
# repair stages tighten the output hold budgets by tck_port_margin_ps.
set port_margin [expr {[info exists ::tck_port_margin_ps] ? $::tck_port_margin_ps : 0}]

set tester_inputs  [get_ports -filter "direction == input" {pay_* cand_* vrd_* ahb_* tms tdi scan_in* rst_n hresetn trst_n}]
set tester_outputs [get_ports -filter "direction == output" {pay_* cand_* vrd_* ahb_* scan_out*}]
set_input_delay {*}$tap_outside -max 4000 $tester_inputs
set_input_delay {*}$tap_outside -min 0 $tester_inputs
set_output_delay {*}$tap_outside -max 4000 $tester_outputs
set_output_delay {*}$tap_outside -min [expr {-$port_margin}] $tester_outputs

# tdo and tdo_en are launched on the falling edge of tck.
set_output_delay {*}$tap_outside -clock_fall -max 4000 [get_ports {tdo tdo_en}]
set_output_delay {*}$tap_outside -clock_fall -min [expr {-$port_margin}] [get_ports {tdo tdo_en}]
