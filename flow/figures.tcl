# ============================================================================
# figures.tcl : utilization, SLVT share and clock arrivals
# ============================================================================

set design   $::env(DESIGN)
set odb_file $::env(FIGURES_ODB)
set corner   $::env(CORNER)
set report   $::env(FIGURES_REPORT)
set mode     [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/$design.settings.tcl

proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

# ---------------------------------------------------------------------------
# Limits
# ---------------------------------------------------------------------------

set target_util_pct [setting TARGET_UTIL_PCT $target_util_pct]
set util_tolerance  [setting UTIL_TOLERANCE $util_tolerance]
set max_slvt_pct    [setting MAX_SLVT_PCT 32]

# The specification sets no bound on skew, so each tree is held to a tenth
# of its clock's period.
set max_skew_pct    [setting MAX_SKEW_PCT 10]

# The tree builder puts up to 16 sinks on a leaf net, so a net with more
# clock pins than this was never split by it.
set max_leaf_sinks  64

set failures {}
set lines    {}
proc fail {message} {
  lappend ::failures $message
}
proc note {args} {
  lappend ::lines [format {*}$args]
}
proc check {figure value limit passed} {
  note "%-34s %-12s %-18s %s" $figure $value $limit [expr {$passed ? "met" : "MISSED"}]
  if {!$passed} {
    fail "$figure $value against $limit"
  }
}

# ---------------------------------------------------------------------------
# Loading
# ---------------------------------------------------------------------------

if {![file exists $odb_file]} {
  error "database $odb_file does not exist"
}
set_thread_count [setting THREADS 2]
read_libraries [list $corner] $repair_flavours $abstract_libs
read_db $odb_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------

# Fill and decap have no place in the figure, and taps belong to it as in
# the floorplan note.
set cell_area   0.0
set macro_area  0.0
set keep_outs   {}
set counts      [dict create cells 0 slvt 0 taps 0 fill 0 macros 0]
set halo        [expr {round($macro_halo * $dbu)}]
set core        [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    set box [$inst getBBox]
    lappend keep_outs [list [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
      [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name] || [$master getType] in {CORE_SPACER}} {
    dict incr counts fill
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  if {[string match *_SL $name]} {
    dict incr counts slvt
  }
}
# Halos of neighbouring macros overlap, so the keep-out is their union.
proc union_area {boxes} {
  set xs {}
  foreach box $boxes {
    lappend xs [lindex $box 0] [lindex $box 2]
  }
  set xs [lsort -integer -unique $xs]
  set area 0.0
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set spans {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend spans [list $y0 $y1]
      }
    }
    set covered 0
    set top ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {$top eq "" || $y0 > $top} {
        set covered [expr {$covered + $y1 - $y0}]
        set top $y1
      } elseif {$y1 > $top} {
        set covered [expr {$covered + $y1 - $top}]
        set top $y1
      }
    }
    set area [expr {$area + double($right - $left) * $covered}]
  }
  return $area
}

set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set keep_out_area [expr {[union_area $keep_outs] / $dbu / $dbu}]
set halo_area [expr {$keep_out_area - $macro_area}]
set free_area [expr {$core_area - $keep_out_area}]

note "%-34s %.1f um2" "core area" $core_area
note "%-34s %.1f um2 (%d macros)" "macro area" $macro_area [dict get $counts macros]
note "%-34s %.1f um2 at %.1f um" "macro halos inside the core" $halo_area $macro_halo
note "%-34s %.1f um2 (%d cells and %d taps)" "standard cells with taps" $cell_area [dict get $counts cells] [dict get $counts taps]
note "%-34s %d, left out" "fill and decap cells" [dict get $counts fill]

if {$core_area <= 0 || $free_area <= 0 || [dict get $counts cells] == 0} {
  error "no core, free area or standard cells in $odb_file"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set free_utilization [expr {100.0 * $cell_area / $free_area}]
if {$target_util_pct ne ""} {
  check "utilization, cells and macros" [format "%.1f%%" $utilization] \
    [format "%s +/- %s%%" $target_util_pct $util_tolerance] \
    [expr {abs($utilization - $target_util_pct) <= $util_tolerance}]
} else {
  note "%-34s %-12s %-18s %s" "utilization, cells and macros" [format "%.1f%%" $utilization] "no target" "reported"
}
note "%-34s %-12s %-18s %s" "utilization of the free area" [format "%.1f%%" $free_utilization] "no target" "reported"

# ---------------------------------------------------------------------------
# SLVT share
# ---------------------------------------------------------------------------

# Taps, fill and decap are counted in neither the share nor its base.
set slvt_pct [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]
check "SLVT share of standard cells" [format "%.2f%%" $slvt_pct] "at most $max_slvt_pct%" \
  [expr {$slvt_pct <= $max_slvt_pct}]
note "%-34s %d of %d" "SLVT cells" [dict get $counts slvt] [dict get $counts cells]

# ---------------------------------------------------------------------------
# Parasitics and constraints
# ---------------------------------------------------------------------------

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

set spef_file [setting FIGURES_SPEF ""]
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
source $platform_dir/setRC.tcl
if {$spef_file ne ""} {
  if {![file exists $spef_file]} {
    error "parasitics $spef_file do not exist"
  }
  read_spef $spef_file
  set parasitics "SPEF $spef_file"
} elseif {$routed} {
  error "$odb_file is routed: give FIGURES_SPEF, the extracted parasitics at $corner"
} else {
  # The platform estimates clock wire at 51 ohm/um, against 19 on M5 where
  # the trunks run, as in the tree's own reports.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set_propagated_clock [all_clocks]
note "%-34s %s, %s mode, %s" "timing" $corner $mode $parasitics

# ---------------------------------------------------------------------------
# Clock arrivals
# ---------------------------------------------------------------------------

# Arrivals are the late rising ones with the SDC's derates. Every clock is
# defined on its port with no source latency, so the arrival at a pin is its
# insertion delay from the port.
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "no arrival at [get_full_name $pin] ($value)"
  }
  return $value
}

proc pin_clock {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "[get_full_name $pin] is reached by [llength $clocks] clocks in $::mode mode"
  }
  return [get_name $clocks]
}

proc span {values} {
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $low $high $mean]
}

# Register sinks: flops and clock gates, by clock
set sinks [dict create]
# A hardened block's view and an SRAM carry register arcs at their clock
# pins, so those pins are counted as macro sinks below, not as flops.
# A spare flop whose clock pin a tie cell holds low (the top's, design
# review R36) is no sink: it is counted apart, and only where the tie is
# its clock pin's driver.
set tied_spares 0
foreach pin [all_registers -clock_pins] {
  set reference [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fakeram* $reference] || $reference eq "brv_engine"} continue
  if {[llength [get_property $pin clocks]] == 0 && [string match spare_*_flop [get_full_name [get_cells -of_objects $pin]]]} {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] == 1 && [string match TIELO* [get_property [get_cells -of_objects $drivers] ref_name]]} {
      incr tied_spares
      continue
    }
  }
  dict lappend sinks [pin_clock $pin] [list flop $pin]
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set pin [get_pins [get_full_name $cell]/CLK]
  dict lappend sinks [pin_clock $pin] [list gate $pin]
}

# Macro sinks: SRAM clock pins, and at the top the engine clock pins
set macro_sinks [dict create]
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram* || ref_name == brv_engine"] {
  set pin [get_pins [get_full_name $cell]/clk]
  if {[llength [get_property $pin clocks]] == 0} {
    fail "no clock reaches [get_full_name $pin] in $mode mode"
    continue
  }
  dict lappend macro_sinks [pin_clock $pin] [list [get_property $cell ref_name] $pin]
}

# A clock tree that was never built leaves every sink on the port's net.
set crowded {}
foreach entry [concat {*}[dict values $sinks] {*}[dict values $macro_sinks]] {
  set net [get_nets -of_objects [lindex $entry 1]]
  set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
  if {$loads > $max_leaf_sinks} {
    dict set crowded [get_full_name $net] $loads
  }
}
dict for {net loads} $crowded {
  fail "clock net $net drives $loads pins, so no tree was built"
}
if {![dict size $sinks]} {
  fail "no register clock pin is reached by a clock in $mode mode"
}

# Engine trees, from the clock tree arcs of the engine's Liberty view
proc engine_tree {} {
  global abstract_libs corner
  set file [string map [list CORNER $corner] [lindex $abstract_libs 0]]
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp {time_unit\s*:\s*"?1([pn]s)"?} $text -> unit]} {
    error "no time unit in $file"
  }
  set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
  set tree {}
  foreach side {min max} {
    if {![regexp -indices "timing_type\\s*:\\s*\"?${side}_clock_tree_path" $text where]
        || ![regexp -start [lindex $where 1] {cell_rise[^\{]*\{[^\}]*values\s*\(([^\)]*)\)} $text -> table]} {
      error "no ${side}_clock_tree_path arc in $file, so the engine's insertion delay is unknown"
    }
    set values [regexp -all -inline {[-0-9.eE+]+} [string map {\" " " , " " \\ " "} $table]]
    lappend tree [expr {[tcl::mathfunc::$side {*}$values] * $scale}]
  }

  # A view written with ideal clocks carries no tree.
  if {[lindex $tree 1] <= 0} {
    error "$file gives the engine no insertion delay"
  }
  return $tree
}

set periods [dict create]
foreach clock [all_clocks] {
  dict set periods [get_name $clock] [get_property $clock period]
}

if {$tied_spares} {
  note "%-34s %d, left out of the sinks" "spare flops with clock tied low" $tied_spares
}

dict for {clock entries} $sinks {
  set flops {}
  set gates {}
  foreach entry $entries {
    lassign $entry kind pin
    lappend [expr {$kind eq "flop" ? "flops" : "gates"}] [arrival $pin]
  }
  set registers [concat $flops $gates]
  lassign [span $registers] low high mean
  set skew [expr {$high - $low}]
  set period [dict get $periods $clock]
  set limit [expr {$period * $max_skew_pct / 100.0}]

  note ""
  note "clock %s at %s, period %.0f ps" $clock $corner $period
  note "%-34s %d flops, %d clock gates" "  register sinks" [llength $flops] [llength $gates]
  note "%-34s %.1f / %.1f / %.1f ps" "  registers min / max / mean" $low $high $mean
  lassign [span $flops] flop_low flop_high flop_mean
  note "%-34s %.1f / %.1f / %.1f ps" "  flops min / max / mean" $flop_low $flop_high $flop_mean
  if {[llength $gates]} {
    lassign [span $gates] gate_low gate_high gate_mean
    note "%-34s %.1f / %.1f / %.1f ps" "  clock gates min / max / mean" $gate_low $gate_high $gate_mean
  }
  note "%-34s %.1f to %.1f ps" "  insertion delay from the port" $low $high
  check "  skew at registers" [format "%.1f ps" $skew] [format "at most %.1f ps" $limit] [expr {$skew <= $limit}]

  # The engine registers stand behind their pin by the engine's own tree.
  set engines {}
  if {[dict exists $macro_sinks $clock]} {
    foreach entry [dict get $macro_sinks $clock] {
      lassign $entry master pin
      set time [arrival $pin]
      if {$master eq "brv_engine"} {
        lappend engines $time
      }
      note "  %-48s %.1f ps, %+.1f from the register mean" "[get_full_name $pin] ($master)" $time [expr {$time - $mean}]
    }
  }
  if {[llength $engines]} {
    lassign [engine_tree] tree_min tree_max
    lassign [span $engines] pin_low pin_high
    set flat_low  [expr {min($low, $pin_low + $tree_min)}]
    set flat_high [expr {max($high, $pin_high + $tree_max)}]
    note "%-34s %.1f to %.1f ps" "  engine tree from its Liberty view" $tree_min $tree_max
    note "%-34s %.1f to %.1f ps" "  insertion with engine registers" $flat_low $flat_high
    check "  skew with engine registers" [format "%.1f ps" [expr {$flat_high - $flat_low}]] \
      [format "at most %.1f ps" $limit] [expr {$flat_high - $flat_low <= $limit}]
    note "  Engine registers are taken from the view's tree arcs; flat timing gives the measured figures."
  }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

file mkdir [file dirname $report]
set handle [open $report w]
puts $handle "$design figures of $odb_file"
foreach line $lines {
  puts $handle $line
}
foreach message $failures {
  puts $handle "FAIL $message"
}
set verdict [expr {[llength $failures] ? "figures FAILED ([llength $failures])" : "figures met"}]
puts $handle $verdict
close $handle

foreach line $lines {
  puts $line
}
foreach message $failures {
  puts "FAIL $message"
}
puts $verdict
if {[llength $failures]} {
  exit 1
}
