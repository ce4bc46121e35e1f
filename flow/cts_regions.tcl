# ============================================================================
# cts_regions.tcl : clock trunk with one subtree per macro region
# ============================================================================

# The window banks stand from the south edge up to a common top, and the
# capture banks form one row above them. A leaf whose sinks lie on both
# sides of a bank routes round it, and the tree builder, which sees only
# distance, leaves that branch 40 ps late. Every region between the banks
# therefore gets a subtree of its own, fed from the open side of the region
# by a trunk that runs north of the window banks.
set clock_port_net [$block findNet clk]
set dbu            [$block getDbUnitsPerMicron]
set core           [$block getCoreArea]
set buffer_master  [[ord::get_db] findMaster $clock_buffer]

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------

set window_boxes  {}
set capture_boxes {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  set box  [$inst getBBox]
  set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$name eq $window_master} {
    lappend window_boxes $edges
  } elseif {$name eq $capture_master} {
    lappend capture_boxes $edges
  }
}
set window_boxes  [lsort -integer -index 0 $window_boxes]
set capture_boxes [lsort -integer -index 0 $capture_boxes]
if {![llength $window_boxes] || ![llength $capture_boxes]} {
  error "clock regions need placed $window_master and $capture_master macros"
}

set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set window_top [tcl::mathfunc::max {*}[lmap box $window_boxes {lindex $box 3}]]
set capture_y0 [tcl::mathfunc::min {*}[lmap box $capture_boxes {lindex $box 1}]]
set capture_y1 [tcl::mathfunc::max {*}[lmap box $capture_boxes {lindex $box 3}]]
set capture_x0 [lindex $capture_boxes 0 0]
set capture_x1 [tcl::mathfunc::max {*}[lmap box $capture_boxes {lindex $box 2}]]
set capture_mid [expr {($capture_y0 + $capture_y1) / 2}]
set band_mid    [expr {($window_top + $capture_y0) / 2}]

# name x0 y0 x1 y1, in database units
set regions {}
set left $core_x0
set index 0
foreach box $window_boxes {
  lassign $box x0 y0 x1 y1
  if {$x0 > $left} {
    lappend regions [list south_$index $left $core_y0 $x0 $window_top]
    incr index
  }
  set left $x1
}
if {$core_x1 > $left} {
  lappend regions [list south_$index $left $core_y0 $core_x1 $window_top]
}
lappend regions [list north_west $core_x0 $window_top $capture_x0 $core_y1]
lappend regions [list north_east $capture_x1 $window_top $core_x1 $core_y1]
lappend regions [list north_low $capture_x0 $window_top $capture_x1 $capture_mid]
lappend regions [list north_high $capture_x0 $capture_mid $capture_x1 $core_y1]

# ---------------------------------------------------------------------------
# Sinks by region
# ---------------------------------------------------------------------------

proc region_of {regions x y} {
  set nearest ""
  set best 0
  foreach region $regions {
    lassign $region name x0 y0 x1 y1
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    if {$nearest eq "" || $dx + $dy < $best} {
      set nearest $name
      set best [expr {$dx + $dy}]
    }
  }
  return $nearest
}

set sinks [dict create]
foreach iterm [$clock_port_net getITerms] {
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend sinks [region_of $regions $x $y] [list $iterm $x $y]
}

# ---------------------------------------------------------------------------
# Trunk
# ---------------------------------------------------------------------------

proc place_clock_buffer {block master name input_net x y} {
  set inst [odb::dbInst_create $block $master $name]
  set net  [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# The root stands in the gap of the capture row nearest the clk pin.
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_x [[$clock_pin getBBox] xMin]
set root_x $pin_x
set best ""
foreach left_box [lrange $capture_boxes 0 end-1] right_box [lrange $capture_boxes 1 end] {
  set gap_x [expr {([lindex $left_box 2] + [lindex $right_box 0]) / 2}]
  if {$best eq "" || abs($gap_x - $pin_x) < $best} {
    set best [expr {abs($gap_x - $pin_x)}]
    set root_x $gap_x
  }
}
set root [place_clock_buffer $block $buffer_master clock_trunk_root $clock_port_net $root_x $capture_mid]
foreach member [concat {*}[dict values $sinks]] {
  [lindex $member 0] disconnect
}
set trunk_root_net [[$root findITerm Y] getNet]

# Three trunk buffers along the band between the window banks and the
# capture row, each feeding the regions nearest it.
set width [expr {$core_x1 - $core_x0}]
set trunk_x [dict create \
  west   [expr {$core_x0 + $width / 6}] \
  centre $root_x \
  east   [expr {$core_x0 + 5 * $width / 6}]]
set trunk_nets [dict create]

proc trunk_net_for {x} {
  upvar trunk_x trunk_x trunk_nets trunk_nets block block buffer_master buffer_master \
    trunk_root_net trunk_root_net band_mid band_mid
  set nearest ""
  set best 0
  dict for {name tx} $trunk_x {
    if {$nearest eq "" || abs($tx - $x) < $best} {
      set nearest $name
      set best [expr {abs($tx - $x)}]
    }
  }
  if {![dict exists $trunk_nets $nearest]} {
    set inst [place_clock_buffer $block $buffer_master clock_trunk_$nearest $trunk_root_net \
      [dict get $trunk_x $nearest] $band_mid]
    dict set trunk_nets $nearest [[$inst findITerm Y] getNet]
  }
  return [dict get $trunk_nets $nearest]
}

# ---------------------------------------------------------------------------
# Region taps
# ---------------------------------------------------------------------------

# A south region is fed at its mouth, the others at their sinks' centre.
set tap_nets {}
set region_taps [dict create]
foreach region $regions {
  lassign $region name x0 y0 x1 y1
  if {![dict exists $sinks $name]} continue
  set members [dict get $sinks $name]
  set sum_x 0
  set sum_y 0
  foreach member $members {
    lassign $member iterm x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set tap_x [expr {$sum_x / [llength $members]}]
  set tap_y [expr {$sum_y / [llength $members]}]
  if {[string match south_* $name]} {
    set tap_x [expr {($x0 + $x1) / 2}]
    set tap_y [expr {$window_top + $dbu}]
  }
  if {$name eq "north_high"} {
    set parent $trunk_root_net
  } else {
    set parent [trunk_net_for $tap_x]
  }
  set tap [place_clock_buffer $block $buffer_master clock_region_$name $parent $tap_x $tap_y]
  set tap_net [[$tap findITerm Y] getNet]
  foreach member $members {
    [lindex $member 0] connect $tap_net
  }
  lappend tap_nets [$tap_net getName]
  dict set region_taps $name $tap
  puts [format "clock region %-10s %4d sinks, tap at (%.1f, %.1f) um" $name [llength $members] \
    [expr {double($tap_x) / $dbu}] [expr {double($tap_y) / $dbu}]]
}
detailed_placement

clock_tree_synthesis {*}$cts_options -clk_nets $tap_nets

# ---------------------------------------------------------------------------
# Region balance
# ---------------------------------------------------------------------------

# The subtrees differ in depth with their sink counts, so the early regions
# get buffers at their tap until their mean arrival is within a few ps of
# the latest region's.
set_propagated_clock [all_clocks]
proc subtree_sinks {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[[$inst getMaster] getName] eq $::clock_buffer && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend pins {*}[subtree_sinks [$output getNet]]
    } else {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set ::clock_buffer $clock_buffer
estimate_parasitics -placement
set region_pins [dict create]
set region_mean [dict create]
dict for {name tap} $region_taps {
  dict set region_pins $name [subtree_sinks [[$tap findITerm Y] getNet]]
  dict set region_mean $name [mean_arrival [dict get $region_pins $name]]
}
set target [tcl::mathfunc::max {*}[dict values $region_mean]]
set balance_tolerance 8.0

dict for {name tap} $region_taps {
  set count 0
  while {[dict get $region_mean $name] < $target - $balance_tolerance && $count < 16} {
    set input [$tap findITerm A]
    set parent [$input getNet]
    lassign [$tap getLocation] x y
    set delay [place_clock_buffer $block $buffer_master clock_region_${name}_delay_$count $parent $x $y]
    $input disconnect
    $input connect [[$delay findITerm Y] getNet]
    incr count
    estimate_parasitics -placement
    dict set region_mean $name [mean_arrival [dict get $region_pins $name]]
  }
  puts [format "clock region %-10s mean arrival %.1f ps against %.1f, %d delay buffers" \
    $name [dict get $region_mean $name] $target $count]
}
detailed_placement
