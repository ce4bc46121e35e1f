# ============================================================================
# brv_top.floorplan.tcl : top outline, engines, pins, taps, grid
# ============================================================================

set design  brv_top
set out_dir $::env(OUT_DIR)
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/$design.settings.tcl
set_thread_count $threads

read_lefs $repair_flavours $abstract_lefs
read_libraries {SS} $repair_flavours $abstract_libs
read_verilog $out_dir/1_synth.v
link_design $design

set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------------------
# Outline from the engine abstract
# ---------------------------------------------------------------------------

set engine_master [$db findMaster brv_engine]
set dbu           [$block getDbUnitsPerMicron]
set engine_width  [expr {double([$engine_master getWidth]) / $dbu}]
set engine_height [expr {double([$engine_master getHeight]) / $dbu}]

set core_width  [expr {2 * $engine_margin + 4 * $engine_width + 3 * $engine_channel}]
set core_height [expr {2 * $engine_margin_y + 2 * $engine_height + $spine_height}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# ---------------------------------------------------------------------------
# Engines
# ---------------------------------------------------------------------------

# u_eng_0 to 3 form the north row west to east, u_eng_4 to 7 the south row.
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "brv_engine"} {
    lappend engines [$inst getName]
  }
}
if {[llength $engines] != 8} {
  error "expected 8 engines, found [llength $engines]"
}

set south_y [expr {$core_margin + $engine_margin_y}]
set north_y [expr {$south_y + $engine_height + $spine_height}]
foreach name $engines {
  if {![regexp {(\d+)$} $name -> index]} {
    error "engine $name has no index"
  }
  set column [expr {$index % 4}]
  set x [expr {$core_margin + $engine_margin + $column * ($engine_width + $engine_channel)}]
  if {$index < 4} {
    place_macro -macro_name $name -location [list $x $north_y] -orientation MX -exact
  } else {
    place_macro -macro_name $name -location [list $x $south_y] -orientation R0 -exact
  }
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

set spine_low    [expr {$south_y + $engine_height}]
set spine_high   $north_y
set centre_west  [expr {$core_margin + $engine_margin + 2 * $engine_width + $engine_channel}]
set centre_east  [expr {$centre_west + $engine_channel}]

# Each port goes to the first rule that it matches.
set groups [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  foreach {pattern edge span} $pin_rules {
    if {[string match $pattern $name]} {
      dict lappend groups "$edge $span" $name
      break
    }
  }
}
dict for {key names} $groups {
  lassign $key edge span
  if {$span eq "spine"} {
    set region $edge:$spine_low-$spine_high
  } else {
    set region $edge:$centre_west-$centre_east
  }
  set_io_pin_constraint -pin_names $names -region $region
}
place_pins -hor_layers $side_pin_layer -ver_layers $pin_layer -min_distance 1 -min_distance_in_tracks

# ---------------------------------------------------------------------------
# Taps and engine keep-outs
# ---------------------------------------------------------------------------

set tap_master TAPCELL_ASAP7_75t_[lindex $vt_flavours 0]
tapcell -distance $welltap_spacing -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# pdngen counts offsets from the core, and M7 to M9 follow the die's corner.
set m7_core_offset [expr {fmod($m7_offset - $core_margin + $m7_pitch, $m7_pitch)}]
set m8_core_offset [expr {fmod($m8_offset - $core_margin + $m8_pitch, $m8_pitch)}]
set m9_core_offset [expr {fmod($m9_offset - $core_margin + $m9_pitch, $m9_pitch)}]

# Spine and channel cells reach M7 through their own M5 and M6 straps.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset $m5_offset -starts_with POWER
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset $m6_offset -starts_with POWER
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_core_offset -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_core_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_core_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The V6 and V8 arrays need these cut pitches to meet the deck's spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# M7 straps land on the engines' M6 supply pins.
define_pdn_grid -name engine -voltage_domains CORE -macro -cells brv_engine -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid engine -layer M7 -width $m7_width -spacing $m7_engine_spacing -pitch $m7_engine_pitch -offset $m7_engine_offset -starts_with POWER
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid engine -layers {M7 M8}

pdngen

write_db $out_dir/2_floorplan.odb
