# ============================================================================
# fix_clock.tcl : clock edits of the routed repair's func pass
# ============================================================================

# Both procedures act on the extracted database of the func pass, ahead of
# its timing repair, so that every repair pass after them times the new
# clock. The route pass replays their cells and pins like any other change
# (flow/fix_state.tcl).
#
# No level enables them (fix_engine_balance, fix_clock_lag_cell in a level's
# settings). Enabled at the top on a copy of run 024's ECO database with
# fix_engine_balance 1, fix_clock_lag_cell BUFx12f_ASAP7_75t_L,
# fix_clock_lag_estimate_ps 20 and fix_clock_lag_output_margin_ps 0, the
# fix stage read +2.6 ps of setup at SS in its final reports, against
# +3.4 ps without them, and -7.1 ps of hold at FF in shift at u_eng_0/rst_n:
# the delay buffer that replaced u_eng_0's chain buffer drove the routed
# wire of the one it replaced and made the engine's clock later, not
# earlier (runs/025, section 5).

# Late arrival of a pin at the slowest corner loaded
proc fix_clock_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "fix clock: no arrival at [get_full_name $pin] ($value)"
  }
  return $value
}

# A hardened block's registers arrive at its clk pin's arrival plus the
# registers' mean insertion of its view. The clock tree stage balances each
# block against the top's register mean on estimated wires, and the routed
# wires moved them apart again: in run 024's top the engines' registers
# arrived from 13.8 ps before to 20.7 ps after the top's mean at SS, which
# set the skew with the engines' registers (115.2 ps) and moved the flat
# register mean, from which the port budgets count, 11 ps after the top's.
# Each block's chain of delay buffers (clock_pin_buffer_N_delay_K, from the
# tree stage) is shortened or lengthened here by whole buffers while that
# brings the block nearer the mean, measured on the routed wires.
proc fix_engine_balance {block clock_pin_masters abstract_libs buffer_master} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $clock_pin_masters} {
      lappend arrivals [fix_clock_arrival $pin]
    }
  }
  if {![llength $arrivals]} {
    error "fix clock: no register of clk outside the blocks"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  puts [format "engine balance: top register mean %.1f ps over %d registers" $mean [llength $arrivals]]

  set master [[ord::get_db] findMaster $buffer_master]
  if {$master eq "NULL"} {
    error "fix clock: no master $buffer_master"
  }
  # Every block is measured before any is edited: blocks share branch nets
  # (run 024's u_eng_0 and u_eng_4), and the timer reads an edited net
  # without its wire.
  set measured {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name ni $clock_pin_masters} continue
    set name [$inst getName]
    set view [string map {CORNER SS} [lsearch -inline $abstract_libs *$master_name*]]
    set insertion_file [file rootname $view].insertion
    if {![file exists $insertion_file]} {
      error "fix clock: no $insertion_file beside the view"
    }
    set text [read [set channel [open $insertion_file]]]
    close $channel
    if {![regexp {register_mean_ps\s+([0-9.]+)} $text -> insertion]} {
      error "fix clock: no register_mean_ps in $insertion_file"
    }

    # The pin buffer drives the clk pin; its chain lies above it.
    set pin_net [[$inst findITerm clk] getNet]
    set driver [$pin_net getFirstOutput]
    if {$driver eq "NULL" || ![string match clock_pin_buffer_* [[$driver getInst] getName]]} {
      error "fix clock: $name/clk is not driven by a clock pin buffer"
    }
    set buffer [$driver getInst]
    set buffer_name [$buffer getName]
    set chain {}
    set net [[$buffer findITerm A] getNet]
    while {1} {
      set upper [$net getFirstOutput]
      if {$upper eq "NULL" || ![string match ${buffer_name}_delay_* [[$upper getInst] getName]]} break
      set delay_inst [$upper getInst]
      set stage [expr {[fix_clock_arrival [get_pins [$delay_inst getName]/Y]] - [fix_clock_arrival [get_pins [$delay_inst getName]/A]]}]
      lappend chain [list $delay_inst $stage]
      set net [[$delay_inst findITerm A] getNet]
    }
    # A new delay buffer stands beside the pin buffer and drives it over a
    # short wire, as the pin buffer drives the pin.
    set stage_delay [expr {[fix_clock_arrival [get_pins $buffer_name/Y]] - [fix_clock_arrival [get_pins $buffer_name/A]]}]

    set error [expr {[fix_clock_arrival [get_pins $name/clk]] + $insertion - $mean}]
    lappend measured [list $name $buffer $chain $stage_delay $error]
  }

  set edits 0
  foreach entry $measured {
    lassign $entry name buffer chain stage_delay error
    set buffer_name [$buffer getName]
    set before $error
    # The tree stage marks the pin buffer dont_touch for the repairs; its
    # input pin moves here, and the mark is set again below.
    set held [$buffer isDoNotTouch]
    $buffer setDoNotTouch 0
    set removed 0
    set added 0
    # Late: the chain loses its buffers nearest the pin buffer.
    foreach link $chain {
      lassign $link delay_inst stage
      if {$error <= $stage / 2.0} break
      set input_net [[$delay_inst findITerm A] getNet]
      set output_net [[$delay_inst findITerm Y] getNet]
      foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] eq $delay_inst} continue
        $iterm disconnect
        $iterm connect $input_net
      }
      lappend ::fix_clock_unused $delay_inst $output_net
      set error [expr {$error - $stage}]
      incr removed
    }
    # Early: new delay buffers in front of the pin buffer, beside it.
    set input [$buffer findITerm A]
    lassign [$buffer getLocation] x y
    while {$error < -$stage_delay / 2.0 && $added < 4} {
      set delay_name ${buffer_name}_routed_delay_$added
      set delay_inst [odb::dbInst_create $block $master $delay_name]
      set delayed [odb::dbNet_create $block ${delay_name}_net]
      $delayed setSigType CLOCK
      [$delay_inst findITerm A] connect [$input getNet]
      [$delay_inst findITerm Y] connect $delayed
      $input disconnect
      $input connect $delayed
      $delay_inst setLocation $x $y
      $delay_inst setPlacementStatus PLACED
      set error [expr {$error + $stage_delay}]
      incr added
    }
    $buffer setDoNotTouch $held
    incr edits [expr {$removed + $added}]
    puts [format "engine balance: %s registers %+.1f ps from the mean, %d delay buffers removed, %d of about %.1f ps added, about %+.1f ps after" \
      $name $before $removed $added $stage_delay $error]
  }
  return $edits
}

# A delay buffer taken out of a chain keeps its cell and output net, without
# loads, until the pass has timed its repairs: the timer held parasitics of
# the net, and destroying it at once crashed the next timing query. They go
# just before the pass writes its database.
set ::fix_clock_unused {}
proc fix_clock_destroy_unused {} {
  foreach {inst net} $::fix_clock_unused {
    # The routed wire of the net above still ends on the cell's input, and
    # a wire that names a destroyed pin crashed the next extraction. Both
    # nets lose their wires; the route pass routes them again.
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL"} continue
      if {![$pin_net isSpecial] && [$pin_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$pin_net getWire]
      }
      $iterm disconnect
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  puts "engine balance: [expr {[llength $::fix_clock_unused] / 2}] delay buffers destroyed"
  set ::fix_clock_unused {}
}

# A register whose input paths miss setup while its output paths have room
# takes its clock later, from a buffer of its own on its leaf net. In run
# 024 the paths from pay_valid to the beat port's output registers missed
# setup flat by up to 5.7 ps, and the repair, which cannot buffer routed
# nets (RSZ-0075), did not reach the port margin on them; those registers'
# output paths had over 500 ps of setup at SS and their inputs over 67 ps
# of hold at FF. Registers are taken only where the lag leaves the output
# paths' setup and the inputs' hold their margins.
proc fix_clock_lag {block lag_master setup_margin hold_margin lag_estimate} {
  set master [[ord::get_db] findMaster $lag_master]
  if {$master eq "NULL"} {
    error "fix clock: no master $lag_master"
  }
  set chosen [dict create]
  # The path ends of one search do not outlive the next, so the endpoints
  # and their slacks are read out first.
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
    lappend ends [list [get_property $path endpoint] [get_property $path slack]]
  }
  foreach entry $ends {
    lassign $entry end input_slack
    if {![llength [get_cells -quiet -of_objects $end]]} continue
    set cell [get_cells -of_objects $end]
    set reference [get_property $cell ref_name]
    if {![regexp {^(SDF|DFF)} $reference] || [get_property $end lib_pin_name] ne "D"} continue
    set cell_name [get_full_name $cell]
    if {[dict exists $chosen $cell_name]} continue
    set clock_pin [get_pins $cell_name/CLK]
    set output_slack 1e9
    foreach output_path [find_timing_paths -from $clock_pin -path_delay max -group_path_count 1] {
      set output_slack [expr {min($output_slack, [get_property $output_path slack])}]
    }
    set hold_slack [get_property $end slack_min]
    set taken [expr {$output_slack - $lag_estimate >= $setup_margin && $hold_slack - $lag_estimate >= $hold_margin}]
    puts [format "clock lag: %s D setup %.1f ps, output setup %.1f ps, D hold %.1f ps: %s" \
      $cell_name $input_slack $output_slack $hold_slack [expr {$taken ? "taken" : "left"}]]
    if {$taken} {
      dict set chosen $cell_name [sta::sta_to_db_inst $cell]
    }
  }

  # One lag buffer on each leaf net, beside the registers that it takes
  set groups [dict create]
  dict for {cell_name inst} $chosen {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set index 0
  dict for {net_name insts} $groups {
    set leaf_net [$block findNet $net_name]
    set lag [odb::dbInst_create $block $master clock_lag_$index]
    set lag_net [odb::dbNet_create $block clock_lag_${index}_net]
    $lag_net setSigType CLOCK
    [$lag findITerm A] connect $leaf_net
    [$lag findITerm Y] connect $lag_net
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
      set iterm [$inst findITerm CLK]
      $iterm disconnect
      $iterm connect $lag_net
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $lag setLocation [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
    $lag setPlacementStatus PLACED
    puts "clock lag $index on $net_name: [join [lmap inst $insts {$inst getName}] { }]"
    incr index
  }
  puts "clock lag: [dict size $chosen] registers on $index lag buffers"
  return [dict size $chosen]
}
