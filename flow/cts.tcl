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
  set cts_options [list -buf_list $clock_buffer -root_buf $clock_buffer \
    -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 30 \
    -repair_clock_nets]
  if {$clock_regions} {
    source $::env(FLOW_DIR)/cts_regions.tcl
  } else {
    clock_tree_synthesis {*}$cts_options
  }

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
  # registers' mean, or that mean plus a level's SRAM clock lag. The gates
  # then stand that much less ahead of the flops.
  if {![info exists sram_clock_lag_ps]} {
    set sram_clock_lag_ps 0
  }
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
    set target [expr {$register_mean + $sram_clock_lag_ps - $gate_delay}]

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

  # Flops that the tree builder left on a net that also drives tree buffers
  # get a leaf buffer of their own, so that every flop hangs on a leaf and
  # none on a long upper net. Clock gates stay where they were put.
  set buffer_master [[ord::get_db] findMaster $clock_buffer]
  set index 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set buffers {}
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master getName] eq $clock_buffer} {
        lappend buffers $iterm
      } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
        lappend registers $iterm
      }
    }
    if {![llength $buffers] || ![llength $registers]} continue
    set sum_x 0
    set sum_y 0
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set leaf [odb::dbInst_create $block $buffer_master clock_leaf_split_$index]
    set leaf_net [odb::dbNet_create $block clock_leaf_split_${index}_net]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $net
    [$leaf findITerm Y] connect $leaf_net
    foreach iterm $registers {
      $iterm disconnect
      $iterm connect $leaf_net
    }
    $leaf setLocation [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]
    $leaf setPlacementStatus PLACED
    puts "clock leaf split: [llength $registers] registers of [$net getName] on [$leaf_net getName]"
    incr index
  }

  # Each hardened block's clk pin gets a clock buffer beside it, so that its
  # root buffer sees the edge that its views assume. The block's registers
  # then arrive at the pin's arrival plus the insertion delay of its view,
  # and each buffer moves along its branch to the net from which they arrive
  # nearest the top's own registers. Blocks far along the spine cannot come
  # early enough, so the top's register branches are delayed first by what
  # the latest block still misses.
  if {[llength $clock_pin_masters]} {
    proc register_mean {masters} {
      set arrivals {}
      foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ni $masters} {
          lappend arrivals [get_property $pin arrival_max_rise]
        }
      }
      return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
    proc arrival {name} {
      return [get_property [get_pins $name] arrival_max_rise]
    }
    proc chain_delay {block master input x y name} {
      set delay [odb::dbInst_create $block $master $name]
      set delayed [odb::dbNet_create $block ${name}_net]
      $delayed setSigType CLOCK
      [$delay findITerm A] connect [$input getNet]
      [$delay findITerm Y] connect $delayed
      $input disconnect
      $input connect $delayed
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
    }
    # Nets up the branch from a net, with the pin whose arrival each gives.
    # The walk stays within reach of the pin, because the arrival of an
    # upper net leaves out the wire that would run from it to the pin.
    proc branch_nets {net {x ""} {y ""} {reach 0}} {
      set branch [list [list $net ""]]
      while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        lassign [[$driver getInst] getLocation] driver_x driver_y
        if {$x ne "" && abs($driver_x - $x) + abs($driver_y - $y) > $reach} break
        set net [[[$driver getInst] findITerm A] getNet]
        lappend branch [list $net [[$driver getInst] getName]/A]
      }
      return $branch
    }
    # Whether a net's subtree holds a block pin, and whether it holds flops
    proc subtree_kinds {net masters} {
      set kinds [dict create block 0 flop 0]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {$name in $masters} {
          dict set kinds block 1
        } elseif {[string match BUF* $name] && [[$inst findITerm Y] getNet] ne "NULL"} {
          dict for {kind present} [subtree_kinds [[$inst findITerm Y] getNet] $masters] {
            if {$present} { dict set kinds $kind 1 }
          }
        } elseif {[regexp {^(SDF|DFF|ICG)} $name]} {
          dict set kinds flop 1
        }
      }
      return $kinds
    }
    # Buffers below a net whose subtrees hold flops and no block pin
    proc register_branches {net masters} {
      set branches {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        set kinds [subtree_kinds $output $masters]
        if {[dict get $kinds block] && [dict get $kinds flop]} {
          lappend branches {*}[register_branches $output $masters]
        } elseif {[dict get $kinds flop]} {
          lappend branches $iterm
        }
      }
      return $branches
    }

    set_propagated_clock [all_clocks]
    set reach [expr {50 * [$block getDbUnitsPerMicron]}]
    set blocks {}
    foreach inst [$block getInsts] {
      set master_name [[$inst getMaster] getName]
      if {$master_name ni $clock_pin_masters} continue
      # The block's registers' mean arrival from its clk pin, written beside
      # its view. The view's max_clock_tree_path is its latest sink, an SRAM
      # clock pin since the engine's SRAM clock lag: balanced against it,
      # run 018's top clocked its engines about 45 ps early and missed setup
      # into the far engines by 46.6 ps.
      set view [string map {CORNER SS} [lsearch -inline $abstract_libs *$master_name*]]
      set insertion_file [file rootname $view].insertion
      if {![file exists $insertion_file]} {
        error "no $insertion_file beside the view"
      }
      set text [read [set channel [open $insertion_file]]]
      close $channel
      if {![regexp {register_mean_ps\s+([0-9.]+)} $text -> insertion]} {
        error "no register_mean_ps in $insertion_file"
      }
      puts [format "block %s: registers' mean insertion %.1f ps (%s)" [$inst getName] $insertion $insertion_file]
      set pin [$inst findITerm clk]
      set parent [$pin getNet]
      set index [llength $blocks]
      set buffer [odb::dbInst_create $block $buffer_master clock_pin_buffer_$index]
      set buffered [odb::dbNet_create $block clock_pin_buffer_${index}_net]
      $buffered setSigType CLOCK
      $pin disconnect
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $buffered
      $pin connect $buffered
      set box [$pin getBBox]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      lappend blocks [list $inst $buffer $insertion [$box xMin] [$box yMin]]
    }
    detailed_placement
    estimate_parasitics -placement

    # Register branches first, by the latest block's shortfall
    set root_net [[[lindex $blocks 0 1] findITerm A] getNet]
    foreach entry [branch_nets $root_net] {
      set root_net [lindex $entry 0]
    }
    set shortfall 0.0
    foreach entry $blocks {
      lassign $entry inst buffer insertion
      set name [$inst getName]
      set buffer_delay [expr {[arrival $name/clk] - [arrival [$buffer getName]/A]}]
      set earliest [expr {[arrival $name/clk] + $insertion}]
      lassign [$buffer getLocation] x y
      foreach candidate [lrange [branch_nets [[$buffer findITerm A] getNet] $x $y $reach] 1 end] {
        set earliest [expr {min($earliest, [arrival [lindex $candidate 1]] + $buffer_delay + $insertion)}]
      }
      set shortfall [expr {max($shortfall, $earliest - [register_mean $clock_pin_masters])}]
    }
    set branches [register_branches $root_net $clock_pin_masters]
    set target [expr {[register_mean $clock_pin_masters] + $shortfall}]
    set count 0
    while {[register_mean $clock_pin_masters] < $target - 5.0 && $count < 16} {
      foreach iterm $branches {
        lassign [[$iterm getInst] getLocation] x y
        chain_delay $block $buffer_master $iterm $x $y clock_register_delay_${count}_[llength [$block getInsts]]
      }
      incr count
      estimate_parasitics -placement
    }
    set register_mean [register_mean $clock_pin_masters]
    puts [format "clock register branches: %d, %d delay buffers each, mean %.1f ps against %.1f" \
      [llength $branches] $count $register_mean $target]

    # Then each block's buffer along its branch
    foreach entry $blocks {
      lassign $entry inst buffer insertion x y
      set name [$inst getName]
      set input [$buffer findITerm A]
      set target [expr {$register_mean - $insertion}]
      set buffer_delay [expr {[arrival $name/clk] - [arrival [$buffer getName]/A]}]
      set best_net [$input getNet]
      set best_error [expr {[arrival $name/clk] - $target}]
      foreach candidate [lrange [branch_nets [$input getNet] $x $y $reach] 1 end] {
        lassign $candidate net driver_pin
        set error [expr {[arrival $driver_pin] + $buffer_delay - $target}]
        if {abs($error) < abs($best_error)} {
          set best_net $net
          set best_error $error
        }
      }
      $input disconnect
      $input connect $best_net
      estimate_parasitics -placement
      set count 0
      while {[arrival $name/clk] + $insertion < $register_mean - 8.0 && $count < 16} {
        chain_delay $block $buffer_master $input $x $y [$buffer getName]_delay_$count
        incr count
        estimate_parasitics -placement
      }
      $buffer setDoNotTouch 1
      puts [format "clock pin buffer of %s on %s, %d delay buffers, registers at %.1f ps against %.1f" \
        $name [$best_net getName] $count [expr {[arrival $name/clk] + $insertion}] $register_mean]
    }
    detailed_placement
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
