# ============================================================================
# spares.tcl : spare cell clusters for metal-only changes
# ============================================================================

# Sourced by place_global.tcl before global placement. Each cluster is
# placed FIRM in the free sites nearest its point, so the placer flows the
# logic round it. Inputs are tied low by the cluster's own tie cell and
# outputs are left open. Where a level names spare_clock_net, the flop is
# clocked from that net, so that the tree builder takes it as a sink and an
# ECO needs no clock change; where it is empty, the flop's clock is tied low
# with its other inputs, and the ECO that uses the flop connects it to the
# nearest leaf of the tree.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set logic_flavour [lindex $vt_flavours 1]
set flop_flavour  [lindex $vt_flavours 0]

# Cluster contents: name, master, input pins. ASAP7 has no two-input mux
# cell, so an AO22 with one of the inverters serves as the multiplexer.
set spare_cells [list \
  inv0  INVx2_ASAP7_75t_$logic_flavour    {A} \
  inv1  INVx2_ASAP7_75t_$logic_flavour    {A} \
  nand  NAND2x1_ASAP7_75t_$logic_flavour  {A B} \
  nor   NOR2x1_ASAP7_75t_$logic_flavour   {A B} \
  mux   AO22x1_ASAP7_75t_$logic_flavour   {A1 A2 B1 B2} \
  flop  DFFHQNx1_ASAP7_75t_$flop_flavour  {D} \
]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_$flop_flavour]

if {$spare_clock_net eq ""} {
  set clock_net ""
} else {
  set clock_net [$block findNet $spare_clock_net]
  if {$clock_net eq "NULL"} {
    error "spare cells: no clock net $spare_clock_net in $design"
  }
}

# ---------------------------------------------------------------------------
# Free sites
# ---------------------------------------------------------------------------

# Intervals of a row that placed cells, macros with their halo, and
# placement blockages already take
proc row_taken {row} {
  global block dbu macro_halo
  set box  [$row getBBox]
  set low  [$box yMin]
  set high [$box yMax]
  set halo [expr {round($macro_halo * $dbu)}]
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set cell [$inst getBBox]
    set grow [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
    if {[$cell yMax] + $grow <= $low || [$cell yMin] - $grow >= $high} continue
    lappend taken [list [expr {[$cell xMin] - $grow}] [expr {[$cell xMax] + $grow}]]
  }
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area yMax] <= $low || [$area yMin] >= $high} continue
    lappend taken [list [$area xMin] [$area xMax]]
  }
  return [lsort -integer -index 0 $taken]
}

# First site at or beyond x (searching both ways) where width fits
proc free_start {row x width} {
  set box   [$row getBBox]
  set site  [[$row getSite] getWidth]
  set start [$box xMin]
  set gaps  {}
  foreach interval [row_taken $row] {
    lassign $interval from to
    if {$from > $start} {
      lappend gaps [list $start $from]
    }
    set start [expr {max($start, $to)}]
  }
  lappend gaps [list $start [$box xMax]]

  set best {}
  foreach gap $gaps {
    lassign $gap from to
    set from [expr {[$box xMin] + (($from - [$box xMin] + $site - 1) / $site) * $site}]
    if {$to - $from < $width} continue
    set place [expr {min(max($x, $from), $to - $width)}]
    set place [expr {[$box xMin] + (($place - [$box xMin]) / $site) * $site}]
    if {$place < $from} {
      set place $from
    }
    set distance [expr {abs($place - $x)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $place $distance]
    }
  }
  if {$best eq ""} {
    return -1
  }
  return [lindex $best 0]
}

# ---------------------------------------------------------------------------
# Clusters
# ---------------------------------------------------------------------------

set cluster_width [$tie_master getWidth]
foreach {name master pins} $spare_cells {
  incr cluster_width [[$db findMaster $master] getWidth]
}

set placed 0
set area   0.0
set index  0
foreach point $spare_clusters {
  lassign $point x_um y_um
  set x [expr {round($x_um * $dbu)}]
  set y [expr {round($y_um * $dbu)}]

  # Row under the point, then the nearest rows above and below it
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} continue
    lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row]
  }
  set origin -1
  foreach entry [lsort -integer -index 0 $rows] {
    set row [lindex $entry 1]
    set origin [free_start $row $x $cluster_width]
    if {$origin >= 0} break
  }
  if {$origin < 0} {
    error "spare cells: no free run of [expr {$cluster_width / double($dbu)}] um near $x_um $y_um"
  }

  set prefix spare_$index
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
  [$tie findITerm L] connect $tie_net
  set cells [list $tie]
  foreach {name master pins} $spare_cells {
    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$name]
    foreach pin $pins {
      [$inst findITerm $pin] connect $tie_net
    }
    if {$name eq "flop"} {
      [$inst findITerm CLK] connect [expr {$clock_net eq "" ? $tie_net : $clock_net}]
    }
    lappend cells $inst
  }

  set orient [$row getOrient]
  set row_y  [[$row getBBox] yMin]
  foreach inst $cells {
    $inst setOrient $orient
    $inst setLocation $origin $row_y
    $inst setPlacementStatus FIRM
    set origin [expr {$origin + [[$inst getMaster] getWidth]}]
    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
    incr placed
  }

  puts [format "spare cluster %d: %d cells at %.3f %.3f" $index [llength $cells] \
    [expr {[[$tie getBBox] xMin] / double($dbu)}] [expr {$row_y / double($dbu)}]]
  incr index
}

# Repair would otherwise buffer the tie nets or resize the gates. Clocked
# flops stay free, because a dont_touch sink stops the tree builder. Supplies
# come first, since global_connect skips dont_touch cells.
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ($clock_net eq "" || ![string match *_flop [$inst getName]])} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_tie_lo [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts [format "spare cells: %d clusters, %d cells, %.2f um2" $index $placed $area]
set handle [open $out_dir/spares.rpt w]
puts $handle "clusters $index"
puts $handle "cells    $placed"
puts $handle [format "area_um2 %.2f" $area]
close $handle
