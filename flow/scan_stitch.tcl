# ============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ============================================================================

set design  $::env(DESIGN)
set out_dir $::env(OUT_DIR)
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/$design.settings.tcl
set_thread_count $threads

read_db $out_dir/3_place.odb

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Serpentine bands are ten rows high, about the spacing of scan flops in
# both directions at this density.
set band_height [expr {round(10 * $row_height * $dbu)}]

# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bterm_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [centre [$iterm getInst]]
  }
  return [list $x $y]
}

# Flops in bands along one axis, alternating direction in each band. Axis y
# gives rows of bands (top first when descending), axis x columns of bands.
proc serpentine {flops axis band descending} {
  set rows [dict create]
  foreach inst $flops {
    lassign [centre $inst] x y
    if {$axis eq "y"} {
      dict lappend rows [expr {$y / $band}] [list $x $inst]
    } else {
      dict lappend rows [expr {$x / $band}] [list $y $inst]
    }
  }
  set keys [lsort -integer [dict keys $rows]]
  if {$descending} {
    set keys [lreverse $keys]
  }
  set order {}
  set forward 1
  foreach key $keys {
    set sorted [lsort -integer -index 0 [dict get $rows $key]]
    if {!$forward} {
      set sorted [lreverse $sorted]
    }
    foreach pair $sorted {
      lappend order [lindex $pair 1]
    }
    set forward [expr {!$forward}]
  }
  return $order
}

# A chain between two points near the same edge goes down the column
# nearer its start and comes back up the other.
proc u_order {flops start band} {
  set by_x {}
  foreach inst $flops {
    lappend by_x [list [lindex [centre $inst] 0] $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set half [expr {[llength $by_x] / 2}]
  set west {}
  set east {}
  foreach pair [lrange $by_x 0 [expr {$half - 1}]] { lappend west [lindex $pair 1] }
  foreach pair [lrange $by_x $half end] { lappend east [lindex $pair 1] }
  set split_x [lindex [lindex $by_x $half] 0]
  if {[lindex $start 0] < $split_x} {
    return [concat [serpentine $west y $band 1] [serpentine $east y $band 0]]
  }
  return [concat [serpentine $east y $band 1] [serpentine $west y $band 0]]
}

# ---------------------------------------------------------------------------
# Netlist edits
# ---------------------------------------------------------------------------

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name in [$block getName]"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [string map {[ _ ] {}} $name]]
    $bterm connect $net
  }
  return $net
}

# Net behind a port's own buffer, or the port's net where it has none
proc buffered_net {block name} {
  set net [port_net $block $name]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[$buffer isDoNotTouch] && [string match BUF* [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm Y] getNet]
    }
  }
  return $net
}

proc new_net {block name} {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    error "net $name exists already"
  }
  return [odb::dbNet_create $block $name]
}

# SI of each flop in turn takes the previous QN; the first takes the source
# net and the sink pin takes the last QN. Returns the hop wire length.
proc stitch {block name source flops sink_iterm} {
  set previous $source
  set wire 0
  set last_xy {}
  set index 0
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [new_net $block ${name}_$index]
      $qn connect $net
    }
    set xy [centre $inst]
    if {[llength $last_xy]} {
      set wire [expr {$wire + abs([lindex $xy 0] - [lindex $last_xy 0]) + abs([lindex $xy 1] - [lindex $last_xy 1])}]
    }
    set last_xy $xy
    set previous $net
    incr index
  }
  $sink_iterm disconnect
  $sink_iterm connect $previous
  return $wire
}

# The tie-low placeholder of scan.tcl has no load left once the chains are in.
proc remove_placeholder {block} {
  set tie_net [$block findNet scan_tie_lo]
  if {$tie_net eq "NULL"} {
    return
  }
  set loads [llength [$tie_net getITerms]]
  if {$loads > 1} {
    error "scan_tie_lo still has [expr {$loads - 1}] loads after stitching"
  }
  set tie [$block findInst scan_tie_lo]
  if {$tie ne "NULL"} {
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $tie_net
}

proc place_at {inst xy} {
  $inst setLocation [lindex $xy 0] [lindex $xy 1]
  $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFHx1_ASAP7_75t_* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {![llength $flops]} {
  error "no scan flops in $design"
}

# Synchronizer first stages, which no chain may end on
set first_stages [dict create]
set handle [open $out_dir/1_synth.sync.txt]
foreach line [split [read $handle] "\n"] {
  if {$line ne ""} {
    dict set first_stages [string range $line [expr {[string first / $line] + 1}] end] 1
  }
}
close $handle

# The placeholder net was kept from repair, and now gives up its loads.
set tie_net [$block findNet scan_tie_lo]
if {$tie_net ne "NULL"} {
  $tie_net setDoNotTouch 0
}

set chains {}
set primary [lindex $vt_flavours 0]

if {$design eq "brv_engine"} {

  # -------------------------------------------------------------------------
  # Engine: two chains, west and east halves
  # -------------------------------------------------------------------------

  set chain_count 2
  set by_x {}
  foreach inst $flops {
    lappend by_x [list [lindex [centre $inst] 0] $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set size [expr {([llength $by_x] + $chain_count - 1) / $chain_count}]

  # scan_out stays low outside scan mode, so each chain ends on an AND with
  # scan_mode placed at its output pin.
  set and_master [$db findMaster AND2x2_ASAP7_75t_$primary]
  set mode_net   [buffered_net $block scan_mode]

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members {}
    foreach pair [lrange $by_x [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]] {
      lappend members [lindex $pair 1]
    }

    set source   [port_net $block scan_in\[$chain\]]
    if {$port_buffers} {
      set buffer [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_[lindex $vt_flavours 1]] port_buffer_scan_in_$chain]
      [$buffer findITerm A] connect $source
      set source [new_net $block scan_in_buffered_$chain]
      [$buffer findITerm Y] connect $source
      place_at $buffer [bterm_centre [$block findBTerm scan_in\[$chain\]]]
      $buffer setDoNotTouch 1
    }
    set out_term [$block findBTerm scan_out\[$chain\]]
    set out_net  [$out_term getNet]

    # A port buffer stays, and the gate drives its input on a net of its own.
    # The constant that fed the buffer goes once nothing else reads it.
    foreach iterm [$out_net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [$driver isDoNotTouch] && [string match BUF* [[$driver getMaster] getName]]} {
        set buffer_input [$driver findITerm A]
        set constant_net [$buffer_input getNet]
        $driver setDoNotTouch 0
        $buffer_input disconnect
        set out_net [new_net $block scan_out_gated_$chain]
        $buffer_input connect $out_net
        $driver setDoNotTouch 1
        set readers 0
        foreach load [$constant_net getITerms] {
          if {![$load isOutputSignal]} {
            incr readers
          }
        }
        if {$readers == 0} {
          foreach load [$constant_net getITerms] {
            odb::dbInst_destroy [$load getInst]
          }
          odb::dbNet_destroy $constant_net
        }
        break
      }
    }

    # Drop the constant driver that synthesis gave the port.
    foreach iterm [$out_net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set driver_name [[$driver getMaster] getName]
      if {![regexp {^(BUF|TIE|HB)} $driver_name]} {
        error "scan_out\[$chain\] is driven by $driver_name [$driver getName], not by a constant"
      }
      odb::dbInst_destroy $driver
    }

    set gate [odb::dbInst_create $block $and_master scan_out_gate_$chain]
    [$gate findITerm B] connect $mode_net
    [$gate findITerm Y] connect $out_net
    place_at $gate [bterm_centre $out_term]

    set order [u_order $members [bterm_centre [$block findBTerm scan_in\[$chain\]]] $band_height]
    set wire  [stitch $block scan_chain_$chain $source $order [$gate findITerm A]]
    lappend chains [dict create chain $chain in scan_in\[$chain\] out scan_out\[$chain\] \
      flops $order wire $wire length [llength $order] total [llength $order]]
  }

} else {

  # -------------------------------------------------------------------------
  # Top: sixteen segments behind the engine chains
  # -------------------------------------------------------------------------

  # Each segment runs from an engine's scan_out to the top's scan_out gate,
  # so that the engines' scan_in pins stay on the top's ports as in the RTL.
  set chain_count 16
  set engine_chains [dict create]
  set handle [open $::env(ENGINE_DIR)/4_scan.chains]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\d+)\s+\S+\s+\S+\s+(\d+)} $line -> chain length]} {
      dict set engine_chains $chain $length
    }
  }
  close $handle

  # Segment j follows chain j % 2 of engine j / 2. Segments are cut from one
  # serpentine along the spine, in the x order of the engine pins they leave.
  set targets {}
  for {set j 0} {$j < $chain_count} {incr j} {
    set engine u_eng_[expr {$j / 2}]
    set inst [$block findInst $engine]
    if {$inst eq "NULL"} {
      error "no engine $engine"
    }
    set iterm [$inst findITerm scan_out\[[expr {$j % 2}]\]]
    lappend targets [list [lindex [iterm_centre $iterm] 0] $j $iterm]
  }
  set targets [lsort -integer -index 0 $targets]

  set order [serpentine $flops x [expr {2 * $band_height}] 0]
  set total [llength $order]
  set start 0
  set index 0
  foreach target $targets {
    lassign $target x j iterm
    set count [expr {$total / $chain_count + ($index < $total % $chain_count ? 1 : 0)}]
    incr index
    set members [lrange $order $start [expr {$start + $count - 1}]]
    incr start $count

    # The engine pin now feeds the segment, and the segment the gate.
    set engine_net [$iterm getNet]
    set sinks {}
    foreach load [$engine_net getITerms] {
      if {$load ne $iterm} {
        lappend sinks $load
      }
    }
    if {[llength $sinks] != 1 || [llength [$engine_net getBTerms]]} {
      error "[$engine_net getName] should drive one scan_out gate, not [llength $sinks] pins"
    }
    set source [new_net $block scan_engine_out_$j]
    $iterm disconnect
    $iterm connect $source
    set wire [stitch $block scan_segment_$j $source $members [lindex $sinks 0]]
    odb::dbNet_destroy $engine_net
    set engine_length [dict get $engine_chains [expr {$j % 2}]]
    lappend chains [dict create chain $j in scan_in\[$j\] out scan_out\[$j\] \
      flops $members wire $wire length [llength $members] total [expr {[llength $members] + $engine_length}]]
  }
  set chains [lsort -command {apply {{a b} {expr {[dict get $a chain] - [dict get $b chain]}}}} $chains]
}

remove_placeholder $block

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

set lengths {}
foreach chain $chains {
  lappend lengths [dict get $chain total]
  set last [[lindex [dict get $chain flops] end] getName]
  if {[dict exists $first_stages [string map {\\ {}} $last]]} {
    error "chain [dict get $chain chain] ends on synchronizer stage $last"
  }
}
set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest > 1.1 * $shortest} {
  error "chains out of balance: $shortest to $longest flops"
}

# ---------------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------------

global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

# One row a chain: chain, in, out, total length, parity of the inversions
set handle [open $out_dir/4_scan.chains w]
foreach chain $chains {
  set total [dict get $chain total]
  puts $handle [format "%-3d %-13s %-14s %6d %d" [dict get $chain chain] [dict get $chain in] [dict get $chain out] $total [expr {$total % 2}]]
}
close $handle

set handle [open $out_dir/4_scan.rpt w]
puts $handle [format "%-5s %-13s %-14s %6s %6s %6s %9s  %-40s %s" chain in out own total parity wire_um first last]
foreach chain $chains {
  set members [dict get $chain flops]
  puts $handle [format "%-5d %-13s %-14s %6d %6d %6d %9.1f  %-40s %s" [dict get $chain chain] [dict get $chain in] [dict get $chain out] \
    [dict get $chain length] [dict get $chain total] [expr {[dict get $chain total] % 2}] \
    [expr {double([dict get $chain wire]) / $dbu}] [[lindex $members 0] getName] [[lindex $members end] getName]]
}
puts $handle [format "flops %d, chains %d, shortest %d, longest %d" [llength $flops] [llength $chains] $shortest $longest]
close $handle
puts "scan: [llength $flops] flops in [llength $chains] chains of $shortest to $longest"

write_db $out_dir/4_scan.odb
