# ============================================================================
# brv_engine.settings.tcl : engine partition flow settings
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
set blackboxes      {}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# The margin is a multiple of the row height and of the M4 pitch, so that
# SRAM pins placed from the core origin land on M4 tracks.
set site            asap7sc7p5t
set row_height      0.270
set core_margin     2.160
set core_width      178.524
set core_height     117.450
set target_util_pct 52
set util_tolerance  5

set macro_halo      2.0
set pin_layer       M5
set side_pin_layer  M4

# Pin edges and spans as fractions of the edge; first match wins
set pin_rules {
  clk       top {0.40 0.60}
  vrd_*     top {0.50 1.00}
  @output   top {0.50 1.00}
  *         top {0.00 0.50}
}

# Window copy A stands in the west and copy B in the east. The two banks of a
# copy are mirrored so that their pin edges face the aligner channel.
set window_copies   {a 6.048 b 114.912}
set aligner_channel 23.888
set capture_row_y   97.200
set capture_row_x   {48.168 70.200 92.232 114.264}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# Flops clocked straight from this port stay plain (the TAP controller)
set tap_clock       {}

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

set rail_width      0.018
set m5_width        0.120
set m5_pitch        5.280
set m5_offset       2.592
set m6_width        0.288
set m6_pitch        5.760
set m6_offset       1.280
set macro_m5_pitch  2.160
set macro_m5_offset 0.528

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# Clock trunk over the macro regions, a subtree in each
set clock_regions   1
set window_master   fakeram_256x128
set capture_master  fakeram7_64x28
# Hardened blocks whose clk pin gets a clock buffer beside it
set clock_pin_masters {}
# Outputs of the clock muxes, kept as synthesized
set clock_mux_nets  {}
# Register branches delayed to the core tree's mean arrival (clock, net)
set delayed_branches {}

# Ports held by case analysis that repair still sizes for
set repair_free_ports {scan_mode bist_sel}
# Each data port gets a buffer of its own before placement
set port_buffers    1
set place_density   0.62
set welltap_spacing 25

# Spare cell clusters (um from the die origin): the west ports and ingress,
# the scheduler, the slot tracker, the east ports and retirement, and both
# aligner channels
set spare_clock_net clk
set spare_clusters {
  {30.0 112.0} {60.0 114.0} {91.0 90.0} {120.0 95.0}
  {150.0 95.0} {140.0 116.0} {37.0 45.0} {146.0 45.0}
}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

set min_layer       M2
set max_layer       M6
set min_clock_layer M4

# ---------------------------------------------------------------------------
# Views of other levels
# ---------------------------------------------------------------------------

set abstract_libs   {}
set abstract_lefs   {}

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

# Clock edge at the clk pin that the delivered models assume (ps)
set clk_pin_transition_ps 25
# Layer of the supply pins in the abstract
set supply_pin_layer      M6

# SRAM clock lag: each SRAM clock gate is aimed 40 ps after the registers'
# mean arrival rather than at it. Flat timing reads the engines' SRAM clock
# pins as the early end of the skew; run 016 (the same engine with this
# lag) read 39.2 ps of engine skew after the tree, setup +37.6 ps and hold
# +6.4 ps at FF after routing, and a flat skew of 90.4 ps at FF.
set sram_clock_lag_ps 40
