# ============================================================================
# brv_top.settings.tcl : block top flow settings
# ============================================================================

set threads         12
set clock_period_ps 1111

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# First flavour gives flops, taps, ties and clock buffers
set vt_flavours     {L R}
# Placement and later stages may also swap in SLVT, at most 32% of cells
set repair_flavours {L R SL}
set dont_use        {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQx4* DFFLQNx2* DFFLQNx3* DHL* DLL*}
set blackboxes      {brv_engine}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

set site            asap7sc7p5t
set row_height      0.270
set core_margin     2.160

# Engine steps are multiples of 0.432 um, the least common multiple of the
# site width and the M5 pitch, so that engine pins land on M5 tracks.
set engine_channel  10.260
set spine_height    45.090
set engine_margin   4.752
set engine_margin_y 4.860
set target_util_pct {}
set util_tolerance  {}

set macro_halo      2.0
set pin_layer       M5
set side_pin_layer  M4

# Pin edges and spans; first match wins. The spine and the centre channel
# are measured from the placed engines.
set pin_rules {
  pay_*     left   spine
  cand_*    left   spine
  clk       left   spine
  rst_n     left   spine
  vrd_*     right  spine
  hclk      top    centre
  hresetn   top    centre
  ahb_*     top    centre
  *         bottom centre
}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# Flops clocked straight from this port stay plain (the TAP controller)
set tap_clock       tck

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

set rail_width        0.018
set m5_width          0.120
set m5_pitch          10.560
set m5_offset         2.592
set m6_width          0.288
set m6_pitch          11.520
set m6_offset         2.560

# M7 to M9 are placed from the die's corner against the bump map
set m7_width          0.544
set m7_spacing        0.160
set m7_pitch          10.240
set m7_offset         2.560

# Sign-off applies an engine's whole current at the middle of each of its M6
# pins (91.422 um from the engine's origin). The straps over the engines take
# every M7 track pair, and one VDD strap sits on the M7 track nearest that
# middle (0.512 plus 71 pitches, 30 nm off). This offset counts from the
# engine's origin.
set m7_engine_spacing 0.096
set m7_engine_pitch   1.280
set m7_engine_offset  0.512

# M8 carries each engine's current sideways to that middle, so it takes the
# kit's widest strap at the 1.0 um spacing of wide metal
set m8_width          2.000
set m8_spacing        1.000
set m8_pitch          6.000
# Both rails must reach the 2.8 um bands between the engine rows and the
# core's edges, or pdngen leaves them as channels (PDN-0179)
set m8_offset         0.500
set m9_width          1.400
set m9_spacing        1.000
set m9_pitch          4.800
set m9_offset         4.000

# Bump map: first VDD bump centre from the die's origin, pitch and pad size
set bump_origin       {15.0 20.0}
set bump_pitch        50.0
set bump_pad          16.0

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# The tree builder's own topology
set clock_regions   0
# Hardened blocks whose clk pin gets a clock buffer beside it
set clock_pin_masters {brv_engine}
# Outputs of the clock muxes, kept as synthesized
set clock_mux_nets  {core_clk ahb_clk}
# Register branches delayed to the core tree's mean arrival (clock, net)
set delayed_branches {tck tck_regs}

# Ports held by case analysis that repair still sizes for
set repair_free_ports {scan_mode}
# Hold margin of the routed repair (ps): engine outputs to the merge queues
# read 9 ps worse in flat timing than through the engine's views
set fix_hold_margin 16
# Hold margin (ps) of the engines' rst_n pins in the shift pass, met by
# delay cells where hold repair leaves less. The view's removal arc reads
# 21.8 ps worse than flat timing (run 023's layout: -32.6 ps through the
# view, -10.8 ps flat at u_eng_0), so the general margin is enough.
set fix_pin_hold_margins {u_eng_*/rst_n 16}
set fix_pin_delay_cell   BUFx2_ASAP7_75t_R
# Setup margin of the routed repair's func pass (ps). Spine paths to the far
# engines read about 30 ps short at global route, and the full reroute after
# the repair cost the vrd_ready paths to the merge skid up to 12.7 ps (run 017:
# worst setup +12.0 ps after the func pass, -0.7 ps on the final database).
set fix_setup_margin 20
# Each data port gets a buffer of its own before placement
set port_buffers    1
# Longest wire between repeaters (um). Without it, repair left a spine
# segment of 177 um on a candidate bit into u_eng_7. At 100 um the BUFx6f
# repeaters of the east ports stood 50 to 60 um apart and cost 40 ps
# between vrd_ready and the merge.
set max_wire_length_um 150
set place_density   0.55
set welltap_spacing 25

# Fences: name, instance patterns, box (llx lly urx ury, um). The spine's
# data registers stand at the middle of the engines' pin span (x 91 to
# 670 um), so that no engine pin lies more than about 300 um away; their
# inputs come from the west pins through one multiplexer, with 681 ps. The
# valid registers stay with the ports' control, whose 17 gates from the
# pins leave no time for the wire (-59 ps at the tree with them fenced),
# and the verdict queues stay by the merge, whose arbiter reads every
# queue's head (-179 ps after placement with each queue by its engine).
set fences {
  spine_registers {
    u_steer.u_cand_port.out_data* u_steer.u_beat_port.out_data*
  } {366.120 140.130 390.096 158.220}
}
# Each fenced register's own input gate joins its fence (place_global.tcl)
set fence_input_gates 1

# Spare cell clusters (um from the die origin): eight along the spine, one
# by the TAP and BIST sequencer, one in the north channel by the AHB slave.
# The spare flops' clocks are tied low: the spine clusters lie 100 um and
# more from any register, and run 020d's tree hung three of them on one
# leaf 100 um either side, whose far leaves the routed repair fed from the
# level above with 361.7 ps of slew at SS, against 320 ps.
set spare_clock_net ""
set spare_clusters {
  {40.0 150.0} {140.0 150.0} {240.0 150.0} {320.0 150.0}
  {460.0 150.0} {540.0 150.0} {640.0 150.0} {740.0 150.0}
  {385.0 160.0} {388.0 230.0}
}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

set min_layer       M2
set max_layer       M7
set min_clock_layer M4

# ---------------------------------------------------------------------------
# Views of other levels
# ---------------------------------------------------------------------------

set engine_dir      [expr {[info exists ::env(ENGINE_DIR)] ? $::env(ENGINE_DIR) : "build/brv_engine"}]
set abstract_libs   [list $engine_dir/views/brv_engine_CORNER.lib]
# Repair stages read the budget view, whose spine arcs leave the top at SS
# its own 450 ps from the registers' mean and no more
if {[info exists ::env(ENGINE_VIEW)] && $::env(ENGINE_VIEW) eq "budget"} {
  set abstract_libs [list $::env(OUT_DIR)/budget/brv_engine_CORNER.lib]
}

# Port budget margins of the repair stages, the last swap round and the
# trim (ps), read by the SDC. Assembled, the mean register arrival lies after the
# top's own. On run 023's layout the offset was 13.7 ps for clk at SS,
# where two west input paths missed setup by up to 5.9 ps, and 18.9 ps for
# tck in shift at FF, where three outputs missed hold by up to 4.5 ps.
if {[info exists ::env(PORT_MARGINS)]} {
  set clk_port_margin_ps 16
  set tck_port_margin_ps 24
}
set abstract_lefs   [list $engine_dir/views/brv_engine.lef]

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

# Clock edge at the clk pin that the delivered models assume (ps)
set clk_pin_transition_ps 25
# Layer of the supply pins in the abstract
set supply_pin_layer      M9
