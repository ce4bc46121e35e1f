# ============================================================================
# cts.tcl : clock tree, then setup and hold repair by mode
# ============================================================================

# The tree is built in the func pass. The bist and shift passes repair
# their own hold misses (port and reset paths that func does not time) on
# the database of the pass before. Hold buffers of the shift ports can cost
# func setup, so a last func pass repairs setup again.
set passes {
  func  {func  4_scan.odb      5_cts_func.odb}
  bist  {bist  5_cts_func.odb  5_cts_bist.odb}
  shift {shift 5_cts_bist.odb  5_cts_shift.odb}
  setup {func  5_cts_shift.odb 5_cts.odb}
}
lassign [dict get $passes $::env(PASS)] ::env(MODE) stage_input stage_output
set build_tree [expr {$::env(PASS) eq "func"}]
set repair_setup [expr {$::env(PASS) in {func setup}}]

set corners {SS FF}
set ::clock_tree_built [expr {!$build_tree}]
source $::env(FLOW_DIR)/load.tcl

# The platform estimates clock wire at 51 ohm/um, against 19 on M5 where
# the trunks run, which overstates insertion delay by about half.
set_wire_rc -clock -layer M5

# scan_en is freed, as in placement, so that the shift paths from QN to SI
# get hold repair against the built tree.
unset_case_analysis [get_ports scan_en]

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

if {$build_tree} {
  set clock_buffer BUFx12f_ASAP7_75t_[lindex $vt_flavours 0]
  set block [ord::get_db_block]

  # A clock mux is a plain gate, which the tree builder takes for a clock
  # gate to clone, and it stops there (cloneClockGaters). Each mux drives
  # one buffer beside it, so that the tree starts below the gate.
  foreach name $clock_mux_nets {
    set mux_net  [$block findNet $name]
    set mux      [[$mux_net getFirstOutput] getInst]
    $mux setDoNotTouch 0
    set root     [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] ${name}_root]
    set root_net [odb::dbNet_create $block ${name}_tree]
    $root_net setSigType CLOCK
    foreach load [$mux_net getITerms] {
      if {[$load getInst] ne $mux} {
        $load disconnect
        $load connect $root_net
      }
    }
    [$root findITerm A] connect $mux_net
    [$root findITerm Y] connect $root_net
    lassign [$mux getLocation] x y
    $root setLocation $x $y
    $root setPlacementStatus PLACED
  }
  detailed_placement

  # The tree builder puts the SRAM clock gates on a macro tree of their own,
  # about 200 ps ahead of the registers. The gates leave the root net for
  # the build and join the register tree after it.
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set clock_pin [$inst findITerm CLK]
      if {[$clock_pin getNet] ne "NULL"} {
        lappend gates $inst
        $clock_pin disconnect
      }
    }
  }

  # Clusters of up to 16 sinks over 40 um still left up to 89 ps of slew at
  # typical on routed leaves, against the 60 ps that sign-off allows.
  clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer \
    -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 30 \
    -repair_clock_nets

  # Leaf buffers are those that drive register clock pins.
  set leaves {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_buffer} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    foreach load [$output getITerms] {
      if {[[$load getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]]} {
        lappend leaves $inst
        break
      }
    }
  }

  # Gates join the input net of the nearest leaf buffer first
  foreach gate $gates {
    set gate_box [$gate getBBox]
    set nearest ""
    set best 0
    foreach leaf $leaves {
      set leaf_box [$leaf getBBox]
      set distance [expr {abs([$leaf_box xMin] - [$gate_box xMin]) + abs([$leaf_box yMin] - [$gate_box yMin])}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $leaf
        set best $distance
      }
    }
    if {$nearest eq ""} {
      error "no leaf buffer for clock gate [$gate getName]"
    }
    [$gate findITerm CLK] connect [[$nearest findITerm A] getNet]
  }

  # An ICGx1 alone drives the 25 fF SRAM clock pin with about 380 ps of slew,
  # so each gate gets one tree buffer beside it.
  set index 0
  foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] sram_clock_buffer_$index]
    set buffered_net [odb::dbNet_create $block sram_clock_$index]
    $buffered_net setSigType CLOCK
    foreach load [$gated_net getITerms] {
      if {[$load getInst] ne $gate} {
        $load disconnect
        $load connect $buffered_net
      }
    }
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm Y] connect $buffered_net
    set box [$gate getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr index
  }

  # The gate and its buffer add about 100 ps at SS, so each gate then moves
  # up its branch to the net from which its SRAM clock arrives nearest the
  # registers' mean.
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {[string match */CLK [get_full_name $pin]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

  foreach gate $gates {
    set name [$gate getName]
    set sram_arrival 0.0
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
      set buffer [$load getInst]
      if {$buffer eq $gate} continue
      foreach sink [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$sink getInst] ne $buffer} {
          set sram_arrival [get_property [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]] arrival_max_rise]
        }
      }
    }
    set gate_delay [expr {$sram_arrival - [get_property [get_pins $name/CLK] arrival_max_rise]}]
    set target [expr {$register_mean - $gate_delay}]

    set net [[$gate findITerm CLK] getNet]
    set best_net $net
    set best_error [expr {abs([get_property [get_pins $name/CLK] arrival_max_rise] - $target)}]
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [[$driver getMaster] getName] ne $clock_buffer} break
      set net [[$driver findITerm A] getNet]
      set error [expr {abs([get_property [get_pins [$driver getName]/A] arrival_max_rise] - $target)}]
      if {$error < $best_error} {
        set best_net $net
        set best_error $error
      }
    }
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $best_net
    puts [format "clock gate %s on %s, %.1f ps from the target" $name [$best_net getName] $best_error]
  }

  # In shift the TAP's registers run on tck directly and every other
  # register on tck through the muxes and the core tree, about 700 ps later
  # at SS. The shift budgets of the TAP's ports count from the mean arrival
  # of all of them, so the TAP's branch gets a chain of buffers that brings
  # its registers to the core registers' mean.
  proc mean_register_arrival {clock_name} {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  foreach {clock_name branch_name} $delayed_branches {
    estimate_parasitics -placement
    set target [mean_register_arrival clk]
    set branch [$block findNet $branch_name]
    if {$branch eq "NULL"} {
      error "no clock branch $branch_name"
    }
    set loads [$branch getITerms]
    set loads [lsearch -all -inline -not -exact $loads [$branch getFirstOutput]]
    lassign [[[$branch getFirstOutput] getInst] getLocation] x y
    set index 0
    while {[mean_register_arrival $clock_name] < $target - 15.0} {
      set delay [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] ${branch_name}_delay_$index]
      set delayed [odb::dbNet_create $block ${branch_name}_delayed_$index]
      $delayed setSigType CLOCK
      [$delay findITerm A] connect $branch
      [$delay findITerm Y] connect $delayed
      foreach load $loads {
        $load disconnect
        $load connect $delayed
      }
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      set branch $delayed
      incr index
      estimate_parasitics -placement
    }
    puts [format "%s branch: %d buffers, mean arrival %.1f ps against %.1f" \
      $clock_name $index [mean_register_arrival $clock_name] $target]
    detailed_placement
  }
  global_connect
}

# ---------------------------------------------------------------------------
# Constraints against the tree
# ---------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, which the SDC
# reads only once the tree is flagged as built.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc constraints/$design.$mode.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min
report_tns

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

if {$repair_setup} {
  repair_timing -setup -setup_margin 0
}

# Hold keeps a few ps in hand at every corner, because a placed engine reads
# hold 4 to 6 ps worse in flat timing than alone.
set hold_margin 6
set_port_buffers_touchable 1
repair_timing -hold -hold_margin $hold_margin
set_port_buffers_touchable 0
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew

write_db $out_dir/$stage_output
