# ============================================================================
# fix.tcl : routed repair of slew and hold, then an incremental route
# ============================================================================

# Each mode repairs on the extracted database of the pass before it. The
# passes' extraction drops the router's patch wires from the databases that
# they write, and routing only the touched nets there left thousands of
# untouched nets with unvisited pins. So the last repair pass writes its
# netlist and placement as text (6_fix_setup.state), and the route pass
# makes the same changes on the routed ECO database, whose wires and
# patches are whole, and routes only the nets that they touch. Until run 021
# the route pass routed every signal net again: 2,900 s for two changed
# cells in run 019's engine.
#
# Hold repair of one mode does not see the setup of another: in run 024 the
# top's shift pass put two hold buffers in front of
# u_steer.u_beat_port.out_data[99]_reg, one of them driving 14 fF, and the
# func path from pay_valid then read -18.4 ps at SS, past what the flavour
# swaps after routing recover. Each pass therefore moves its hold buffers
# beside their loads (below), and a last func pass repairs setup by sizing
# and new buffers, and removes no buffer, so that the shift pass's hold
# buffers stay.
set passes {
  func  {func  6_eco.odb         6_fix_func.odb}
  bist  {bist  6_fix_func.odb    6_fix_bist.odb}
  shift {shift 6_fix_bist.odb    6_fix_shift.odb}
  setup {func  6_fix_shift.odb   6_fix_setup.odb}
  route {func  6_eco.odb         6_fix_routed.odb}
}
lassign [dict get $passes $::env(PASS)] ::env(MODE) stage_input stage_output
set routing [expr {$::env(PASS) eq "route"}]

set corners [expr {$routing ? {SS} : {SS FF}}]
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

# Hold margin of the routed repair. A level's settings may raise it: the
# top reads its engines through views, whose hold at FF read 9 ps better
# than flat timing of the routed netlists.
if {![info exists fix_hold_margin]} {
  set fix_hold_margin 4
}

# A level may also repair setup in its func pass, on the extracted wires.
# The route pass routes every net again in any case, so sizing and new
# buffers cost no more routing than hold buffers.
if {![info exists fix_setup_margin]} {
  set fix_setup_margin ""
}
source $::env(FLOW_DIR)/fix_state.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Recovery and removal checks are on, as at sign-off, so that repair sees
# the asynchronous reset arcs.
sta::set_recovery_removal_checks_enabled 1

# ---------------------------------------------------------------------------
# Repair by mode
# ---------------------------------------------------------------------------

if {!$routing} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/$::env(PASS).fix.spef
  foreach corner $corners {
    read_spef -corner $corner $out_dir/$::env(PASS).fix.spef
  }
  unset_case_analysis [get_ports scan_en]
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators

  set footprints [dict create]
  foreach inst [$block getInsts] {
    dict set footprints [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # A register placed far from the rest of its clock cluster hangs on a long
  # wire from its leaf, or from the buffer that the tree's wire repair put
  # there: in run 011 the top's u_tap.tdo_en_reg sat 149 um from its driver
  # with 131 ps of clock slew at TT, against 60 ps. The reach was 80 um until
  # run 014, whose top read 58.8 to 61.9 ps at TT at hclk synchronizer
  # registers 62 to 75 um from their BUFx12f leaf; at 55 um the stage also
  # takes those (no register of that top lies between 54 and 60 um from its
  # driver). The engine's registers lie within 23 um of their drivers, so
  # this changes nothing there.
  #
  # Such registers get a clock buffer beside them, shared with far registers
  # within half the reach of each other, so that the long wire ends on a
  # buffer's input. The buffer hangs on the net above the leaf, beside the
  # leaf buffer rather than below it, so that its registers keep about their
  # cluster's arrival: in run 015 the buffer stood below the leaf, and four
  # u_bist.idle registers, 61 to 75 um from their leaf with no other clk leaf
  # within 60 um, arrived 22 to 27 ps after every other clk register of the
  # top, which bound the flat skew.
  if {$::env(PASS) eq "func"} {
    if {![info exists clock_sink_reach_um]} {
      set clock_sink_reach_um 55
    }
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($clock_sink_reach_um * $dbu)}]
    set leaf_master_name BUFx12f_ASAP7_75t_[lindex $vt_flavours 0]
    set leaf_master [[ord::get_db] findMaster $leaf_master_name]
    set far_index 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[$driver getInst] getMaster] eq "NULL"} continue
      lassign [[$driver getInst] getLocation] driver_x driver_y
      set far {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
          lappend far $iterm
        }
      }
      # The net above a leaf that a clock buffer drives; the leaf's own net
      # where its driver is anything else
      set source_net $net
      set driver_input [[$driver getInst] findITerm A]
      if {[regexp {^BUF} [[[$driver getInst] getMaster] getName]] && $driver_input ne "NULL" \
            && [$driver_input getNet] ne "NULL"} {
        set source_net [$driver_input getNet]
      }
      while {[llength $far]} {
        lassign [[[lindex $far 0] getInst] getLocation] seed_x seed_y
        set group {}
        set rest {}
        foreach iterm $far {
          lassign [[$iterm getInst] getLocation] x y
          if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach / 2} {
            lappend group $iterm
          } else {
            lappend rest $iterm
          }
        }
        set far $rest
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
          lassign [[$iterm getInst] getLocation] x y
          incr sum_x $x
          incr sum_y $y
        }
        set leaf [odb::dbInst_create $block $leaf_master clock_far_leaf_$far_index]
        set leaf_net [odb::dbNet_create $block clock_far_leaf_${far_index}_net]
        $leaf_net setSigType CLOCK
        [$leaf findITerm A] connect $source_net
        [$leaf findITerm Y] connect $leaf_net
        set names {}
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $leaf_net
          lappend names [[$iterm getInst] getName]
        }
        $leaf setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $leaf setPlacementStatus PLACED
        puts [format "clock far leaf %d on %s (leaf %s): %s" $far_index [$source_net getName] [$net getName] [join $names " "]]
        incr far_index
      }
    }
    puts "clock far leaves: $far_index"

    # The engines' clock balance on the routed wires, and a later clock for
    # registers whose input paths miss setup where their output paths have
    # room (flow/fix_clock.tcl)
    source $::env(FLOW_DIR)/fix_clock.tcl
    if {[info exists fix_engine_balance] && $fix_engine_balance} {
      fix_engine_balance $block $clock_pin_masters $abstract_libs $leaf_master_name
    }
    if {[info exists fix_clock_lag_cell]} {
      fix_clock_lag $block $fix_clock_lag_cell $fix_clock_lag_output_margin_ps $fix_hold_margin $fix_clock_lag_estimate_ps
    }
  }

  # Unchanged cells are locked so that only new and resized cells move.
  repair_design_free
  set_port_buffers_touchable 1
  if {$fix_setup_margin ne "" && $::env(PASS) eq "func"} {
    repair_timing -setup -setup_margin $fix_setup_margin
  }
  if {$::env(PASS) eq "setup"} {
    repair_timing -setup -setup_margin [expr {$fix_setup_margin eq "" ? 0 : $fix_setup_margin}] -skip_buffer_removal
  }
  repair_timing -hold -hold_margin $fix_hold_margin

  # Pins with a hold margin of their own, met by delay cells in front of
  # each pin
  if {$::env(PASS) eq "shift" && [info exists fix_pin_hold_margins]} {
    set delay_cell [get_lib_cells $fix_pin_delay_cell]
    set delay_index 0
    foreach {pattern margin} $fix_pin_hold_margins {
      set pins [get_pins -quiet $pattern]
      if {![llength $pins]} {
        error "fix: no pin matches $pattern of fix_pin_hold_margins"
      }
      foreach pin $pins {
        set cells 0
        while {[get_property $pin slack_min] < $margin && $cells < 6} {
          insert_buffer -buffer_cell $delay_cell -load_pins $pin \
            -buffer_name pin_hold_delay_$delay_index -net_name pin_hold_delay_${delay_index}_net
          incr delay_index
          incr cells
        }
        puts [format "pin hold margin %s: %d delay cells, slack %.1f ps against %s ps" \
          [get_full_name $pin] $cells [get_property $pin slack_min] $margin]
      }
    }
  }
  set_port_buffers_touchable 0

  # Hold repair places a buffer at the middle of a long wire, where the
  # pass's extraction, which leaves new nets unrouted, sees no wire behind
  # it. In run 024 such a BUFx2 stood 70 um from its one register and cost
  # 28 ps of setup once routed. A new hold buffer with one load is moved
  # beside that load's pin, so that the original driver keeps the wire.
  # The pin and not the cell gives the place: run 024's top put the hold
  # buffer of u_eng_0/rst_n at the engine's origin, 72.6 um from the pin,
  # and the pin's slew reached 117 ps at SS against the view's 80 ps.
  set moved 0
  foreach inst [$block getInsts] {
    if {[dict exists $footprints [$inst getName]] || ![string match hold* [$inst getName]]} continue
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1} {
      lassign [[lindex $loads 0] getAvgXY] found x y
      if {$found} {
        $inst setLocation $x $y
        incr moved
      }
    }
  }
  puts "hold buffers moved beside their load: $moved"

  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $footprints $name] || [lindex [dict get $footprints $name] 0] ne [[$inst getMaster] getName]} {
      incr changed
    } elseif {[$inst getPlacementStatus] ne "FIRM" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus LOCKED
    }
  }
  incr changed [expr {[dict size $footprints] - [llength [$block getInsts]] > 0 ? [dict size $footprints] - [llength [$block getInsts]] : 0}]
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  global_connect
  check_placement -verbose

  set previous 0
  if {[file exists $out_dir/[file rootname $stage_input].changes]} {
    set previous [string trim [read [set channel [open $out_dir/[file rootname $stage_input].changes]]]]
    close $channel
  }
  set channel [open $out_dir/[file rootname $stage_output].changes w]
  puts $channel [expr {$previous + $changed}]
  close $channel
  puts "fix $::env(PASS): $changed cells added or resized"
  report_worst_slack -max
  report_worst_slack -min
  if {[info exists ::fix_clock_unused] && [llength $::fix_clock_unused]} {
    fix_clock_destroy_unused
  }
  write_db $out_dir/$stage_output
  write_fix_state $block $out_dir/[file rootname $stage_output].state
  exit
}

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------

set channel [open $out_dir/6_fix_setup.changes]
set changed [string trim [read $channel]]
close $channel
# The repair passes extract parasitics, which drops the router's patch wires
# from the database that they write. With no cell changed, the stage's
# output is therefore the ECO database itself, patches and all. Run 018's
# engine, written from the shift pass, had lost every patch, and sign-off
# routing read 15,772 Min_Area markers on M2; run 016's engine took the
# same path.
if {$changed == 0} {
  puts "fix: no cell changed, the ECO database stands"
  file copy -force $out_dir/6_eco.odb $out_dir/$stage_output
  exit
}

# ---------------------------------------------------------------------------
# The repair passes' changes, made on the ECO database
# ---------------------------------------------------------------------------

# Hold buffers that the trim named after an earlier route are left out.
set state $out_dir/6_fix_setup.state
set trim_file $out_dir/6_fix_trim.names
if {[file exists $trim_file] && [file size $trim_file] > 0} {
  set channel [open $trim_file]
  set names [split [string trim [read $channel]] \n]
  close $channel
  trim_fix_state $state $out_dir/6_fix_trimmed.state $names
  set state $out_dir/6_fix_trimmed.state
  puts "fix: [llength $names] hold buffers left out: [join $names " "]"
}

set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
global_route -start_incremental
set rerouted [apply_fix_state $block $state]
global_connect
check_placement -verbose

# The edited database must now read as the repaired one, line for line.
write_fix_state $block $out_dir/6_fix.state
if {[read_fix_state_lines $state] ne [read_fix_state_lines $out_dir/6_fix.state]} {
  error "fix: the edited ECO database differs from the repaired netlist ([file tail $state] against 6_fix.state)"
}
puts "fix: $changed cells changed in repair, [llength $rerouted] nets routed again"

# The router can stop with DRT-1231 at a pin of an untouched cell beside
# the changes (run 023's top: the SE pin of a merge queue register), and a
# second route in the same session was left with 2,126 violations. So a
# failed route writes each such pin to 6_fix_route.pins and stops, and the
# stage's next attempt, a new session, routes those pins' nets again.
set pin_file $out_dir/6_fix_route.pins
if {[file exists $pin_file]} {
  set channel [open $pin_file]
  foreach name [split [string trim [read $channel]] \n] {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "fix: no instance for pin $name in $pin_file"
    }
    set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "fix: $name had no access point in an earlier attempt, [$net getName] routed again"
  }
  close $channel
}
global_route -end_incremental

# The guides follow the routes, so that the trim after this stage can
# start an incremental global route on the database.
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $out_dir/reports/6_fix.drc.rpt -save_guide_updates -verbose 1} message]
set log [utl::teeStringEnd]
if {$failed} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {[llength $pins]} {
    set channel [open $pin_file a]
    foreach {line name} $pins {
      puts $channel $name
    }
    close $channel
  }
  error "fix: detailed route failed: $message"
}
check_antennas
write_db $out_dir/$stage_output
