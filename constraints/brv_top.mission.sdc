# ============================================================================
# brv_top.mission.sdc : top clocks and budgets in func and bist
# ============================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name hclk -period 2222 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

create_clock -name tck -period 10000 [get_ports tck]
set_clock_uncertainty -setup 30 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Scan is off, so both clock multiplexers pass their functional clock.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# BIST select register, the source of every engine's bist_sel pin
set select_register [get_fanin -to [get_pins u_eng_0/bist_sel] -flat -startpoints_only -only_cells]
if {[llength $select_register] != 1} {
  error "bist_sel of u_eng_0 is not driven by exactly one register"
}
set select_output [get_pins -of_objects $select_register -filter "direction == output"]

# The sequencer raises or drops the select only while every engine is idle,
# which a testbench assertion checks, so the select is static in a mode.
set_case_analysis $bist_select $select_output

# The register has only an inverted output. Where the logic after it does
# not invert again, the opposite value gives the wanted select.
if {[sta::pin_sim_logic_value [get_pins u_eng_0/bist_sel]] ne $bist_select} {
  unset_case_analysis $select_output
  set_case_analysis [expr {1 - $bist_select}] $select_output
}

source constraints/brv_top.electrical.sdc

# ---------------------------------------------------------------------------
# West: payload and candidates
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

# In the assembled block these budgets count from the mean arrival of every
# register, the engines' included, which lies after the top's own. The
# flow's repair stages set clk_port_margin_ps to that offset, so that they
# tighten the input setup and output hold budgets of clk. Sign-off reads
# the budgets as given.
set port_margin [expr {[info exists ::clk_port_margin_ps] ? $::clk_port_margin_ps : 0}]

set west_inputs  [get_ports -filter "direction == input" {pay_* cand_*}]
set west_outputs [get_ports -filter "direction == output" {pay_* cand_*}]
set_input_delay {*}$core_outside -max [expr {400 + $port_margin}] $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max 400 $west_outputs
set_output_delay {*}$core_outside -min [expr {-$port_margin}] $west_outputs

# ---------------------------------------------------------------------------
# East: verdicts
# ---------------------------------------------------------------------------

set east_inputs  [get_ports -filter "direction == input" vrd_*]
set east_outputs [get_ports -filter "direction == output" vrd_*]
set_input_delay {*}$core_outside -max [expr {550 + $port_margin}] $east_inputs
set_input_delay {*}$core_outside -min 0 $east_inputs
set_output_delay {*}$core_outside -max 550 $east_outputs
set_output_delay {*}$core_outside -min [expr {-$port_margin}] $east_outputs

# ---------------------------------------------------------------------------
# North: AHB-Lite
# ---------------------------------------------------------------------------

set bus_outside [at_mean_arrival hclk]
set ahb_inputs  [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$bus_outside -max 1000 $ahb_inputs
set_input_delay {*}$bus_outside -min 0 $ahb_inputs
set_output_delay {*}$bus_outside -max 1000 $ahb_outputs
set_output_delay {*}$bus_outside -min 0 $ahb_outputs

# ---------------------------------------------------------------------------
# South: TAP and scan
# ---------------------------------------------------------------------------

set tap_outside [at_mean_arrival tck]
set_input_delay {*}$tap_outside -max 4000 [get_ports {tms tdi scan_in*}]
set_input_delay {*}$tap_outside -min 0 [get_ports {tms tdi scan_in*}]
set_output_delay {*}$tap_outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$tap_outside -min 0 [get_ports scan_out*]

# scan_en is held low in func and bist, so the scan inputs reach only the
# deselected scan inputs of the engines. The crossing to clk is bounded
# rather than cut, at the TAP input budget plus one core period. The budget
# counts from the mean arrival of tck at its registers.
if {[catch {mean_clock_arrival tck} tck_mean]} {
  # several corners loaded (the flow): the slow one gives the widest bound
  set tck_mean [mean_clock_arrival tck SS]
}
set scan_in_bound [expr {4000 + $tck_mean + 1111}]
set_max_delay $scan_in_bound -ignore_clock_latency -from [get_ports scan_in*]

# tdo and tdo_en are launched on the falling edge of tck.
set_output_delay {*}$tap_outside -clock_fall -max 4000 [get_ports {tdo tdo_en}]
set_output_delay {*}$tap_outside -clock_fall -min 0 [get_ports {tdo tdo_en}]

# ---------------------------------------------------------------------------
# Crossings between clk, hclk and tck
# ---------------------------------------------------------------------------

# clk and hclk meet only in the AHB handshakes, which are synchronized on
# both sides. Each direction is bounded by the core period.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]

# The two domains are asynchronous, so no hold relation exists.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# clk and tck meet in the TAP handshakes and the core flag.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]

# The two domains are asynchronous, so no hold relation exists.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------

# Each reset is asserted asynchronously and released through a synchronizer
# in its own domain, so it is bounded rather than timed. The bound covers
# the spread of rst_n to every engine across the die (about 640 ps to the
# east engines) plus the setup arc that the engine views carry for the scan
# bypass of their reset synchronizer (about 570 ps), which one view per
# corner keeps for all three modes.
set_max_delay 2000 -ignore_clock_latency -from [get_ports {rst_n hresetn trst_n}]

# No hold relation exists to an asynchronous source.
set_false_path -hold -from [get_ports {rst_n hresetn trst_n}]
