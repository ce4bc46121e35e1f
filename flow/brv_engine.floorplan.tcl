# ============================================================================
# brv_engine.floorplan.tcl : engine outline, macros, pins, taps, grid
# ============================================================================

set design  brv_engine
set out_dir $::env(OUT_DIR)
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/$design.settings.tcl
set_thread_count $threads

read_lefs $repair_flavours
read_libraries {SS} $repair_flavours
read_verilog $out_dir/1_synth.v
link_design $design

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

proc instances_of {block master pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Window banks on the south edge, pin edges facing their copy's channel
set window_width 16.720
foreach {copy x} $window_copies {
  set banks [instances_of $block fakeram_256x128 *bank_${copy}_*]
  if {[llength $banks] != 2} {
    error "window copy $copy: expected 2 banks, found [llength $banks] ($banks)"
  }
  lassign $banks west_bank east_bank
  set y $core_margin
  place_macro -macro_name $west_bank -location [list [expr {$core_margin + $x}] $y] -orientation MY -exact
  set x_east [expr {$core_margin + $x + $window_width + $aligner_channel}]
  place_macro -macro_name $east_bank -location [list $x_east $y] -orientation R0 -exact
}

# Capture banks in the band under the pin edge, in alternative order
set captures [instances_of $block fakeram7_64x28 *]
if {[llength $captures] != [llength $capture_row_x]} {
  error "expected [llength $capture_row_x] capture banks, found [llength $captures]"
}
foreach inst $captures x $capture_row_x {
  place_macro -macro_name $inst -location [list [expr {$core_margin + $x}] [expr {$core_margin + $capture_row_y}]] -orientation R0 -exact
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Inputs on the west half of the north edge, outputs and the verdict credit
# on the east half, each port by the first rule that it matches
set groups [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  foreach {pattern edge span} $pin_rules {
    if {$pattern eq "@$direction" || [string match $pattern $name]} {
      dict lappend groups [list $edge {*}$span] $name
      break
    }
  }
}
dict for {key names} $groups {
  lassign $key edge low high
  set_io_pin_constraint -pin_names $names -region $edge:[expr {$low * $die_width}]-[expr {$high * $die_width}]
}
place_pins -hor_layers $side_pin_layer -ver_layers $pin_layer -min_distance 2 -min_distance_in_tracks

# ---------------------------------------------------------------------------
# Taps and macro keep-outs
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

# Supply pins are the M6 straps, where the top lands its M7 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset $m5_offset -starts_with POWER
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset $m6_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M5 straps over the SRAMs cross their M4 rails.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
  -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width $m5_width -spacing 0.072 -pitch $macro_m5_pitch -offset $macro_m5_offset -starts_with POWER
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

write_db $out_dir/2_floorplan.odb
