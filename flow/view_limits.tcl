# ============================================================================
# view_limits.tcl : input slew limit of a written timing view
# ============================================================================

# write_timing_model characterizes every input check at the edge of the
# SDC's driving cell (BUFx4) and gives the input pins no slew limit, so a
# level that places the view sees neither the limit nor the delay that a
# slower edge adds inside the block: a spine net reached two engines with
# 653 ps of slew, which only flat timing showed. Each input pin but the
# clock gets a max_transition near the edge that the view assumes, which
# the placing level's repair and sign-off then hold.
set view_input_transition_ps 80

proc limit_view_inputs {file clock_pins} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set out {}
  set pin ""
  set limited 0
  foreach line $lines {
    lappend out $line
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
      set pin $name
    } elseif {[regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent] && $pin ni $clock_pins} {
      lappend out "${indent}max_transition : $::view_input_transition_ps;"
      incr limited
    }
  }
  if {$limited == 0} {
    error "no input pin found in $file to limit"
  }
  set channel [open $file w]
  puts -nonewline $channel [join $out \n]
  close $channel
  puts "view limits: $limited input pins of $file held to $::view_input_transition_ps ps"
}

# ---------------------------------------------------------------------------
# Input checks with the block's derates and the edge at the pin
# ---------------------------------------------------------------------------

# write_timing_model ignores set_timing_derate (its models came out the same
# with late derates of 1.00, 1.05 and 1.20), and it gives each input check as
# one value at one edge. The top of run 011 timed a spine path into u_eng_7
# at +41.1 ps through the view and at -2.2 ps flat: flat timing counted the
# engine's 5% derates on the data and clock paths behind the pin, and 24 ps
# more in the engine's input buffer at the 40.5 ps edge that the top
# delivered. Each setup and hold check of the view is therefore given as a
# table over the edge at the pin, up to the pin's limit, and raised by what
# the block's own timer finds with its derates on at each edge, against the
# same timer without derates at the edge the model was written at. The
# difference of the worst slack at the pin, with the SDC's input delays and
# exceptions as they are, gives each point, so the model's own arithmetic
# and the budgets cancel out.
set view_check_slews_ps {5 20 40 80}
set view_model_slew_ps  20

# The SDC's driving cells on inputs would hold every edge at the cell's own
# (set_input_transition does not override them), so a view session drops
# them before the SDC is read and sets the edges itself.
proc view_drop_driving_cells {} {
  if {[info commands ::view_sdc_set_driving_cell] ne ""} return
  rename ::set_driving_cell ::view_sdc_set_driving_cell
  proc ::set_driving_cell {args} {}
}

proc view_slack {port kind edge} {
  set value [get_property $port slack_${kind}_$edge]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# The model must have been written with every data input at
# view_model_slew_ps, and the session must still hold the block's derates.
proc view_check_tables {file clock_ports} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel

  # Check groups by pin in the model
  set checks [dict create]
  set pin ""
  set type ""
  set related ""
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"\s*;} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
      if {[regexp {^(setup|hold|recovery|removal)_} $type]} {
        dict lappend checks $pin $related
      }
    }
  }
  if {![dict size $checks]} {
    error "no input check found in $file"
  }

  # Each checked input arrives at the ideal edge of the clocks its checks
  # relate to, so that neither the budget nor the derated latency of the
  # SDC's reference register enters the difference.
  set clock_of [dict create]
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} continue
    foreach source [get_property $clock sources] {
      dict set clock_of [get_full_name $source] $clock
    }
  }
  dict for {pin related_pins} $checks {
    set port [get_ports $pin]
    unset_input_delay $port
    foreach related [lsort -unique $related_pins] {
      if {![dict exists $clock_of $related]} {
        error "no clock at $related, to which $pin's checks relate in $file"
      }
      set_input_delay 0 -clock [dict get $clock_of $related] -add_delay $port
    }
  }

  # Paths to the outputs do not belong to any check.
  set_false_path -to [all_outputs]
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend inputs $port
    }
  }

  # Worst slack at each checked pin, derated, at each edge
  set derated [dict create]
  foreach slew $::view_check_slews_ps {
    set_input_transition $slew $inputs
    foreach pin [dict keys $checks] {
      set port [get_ports $pin]
      foreach kind {max min} {
        foreach edge {rise fall} {
          dict set derated $pin $kind $edge $slew [view_slack $port $kind $edge]
        }
      }
    }
  }

  # The same without derates at the model's edge
  unset_timing_derate
  set_input_transition $::view_model_slew_ps $inputs
  set base [dict create]
  foreach pin [dict keys $checks] {
    set port [get_ports $pin]
    foreach kind {max min} {
      foreach edge {rise fall} {
        dict set base $pin $kind $edge [view_slack $port $kind $edge]
      }
    }
  }

  # Rewrite each check's scalar as a table over the constrained pin's edge
  set index [join [lmap slew $::view_check_slews_ps {format %.5f $slew}] ", "]
  set out {}
  set pin ""
  set type ""
  set templated 0
  set rewritten 0
  set worst_setup 0.0
  set worst_hold 0.0
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {!$templated && [regexp {^(\s*)lu_table_template\(} $line -> indent]} {
      lappend out "${indent}lu_table_template(view_check_template) \{"
      lappend out "${indent}  variable_1 : constrained_pin_transition;"
      lappend out "${indent}  index_1(\"$index\");"
      lappend out "${indent}\}"
      set templated 1
    }
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
      set pin $name
      set type ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
    } elseif {[regexp {^(\s*)(rise|fall)_constraint\(scalar\)\s*\{} $line -> indent edge]
              && [regexp {^(setup|hold|recovery|removal)_} $type -> check]} {
      set values_line [lindex $lines [expr {$i + 1}]]
      if {![regexp {values\("([-0-9.eE+]+)"\)} $values_line -> value]} {
        error "unparsed check value of $pin ($type): $values_line"
      }
      set kind [expr {$check in {setup recovery} ? "max" : "min"}]
      set reference [dict get $base $pin $kind $edge]
      set points {}
      foreach slew $::view_check_slews_ps {
        set slack [dict get $derated $pin $kind $edge $slew]
        if {$reference eq "" || $slack eq ""} {
          error "no $kind path from $pin ($edge) for its $type check in $file"
        }
        set raised [expr {$reference - $slack}]
        lappend points [format %.5f [expr {$value + $raised}]]
        if {$slew == $::view_model_slew_ps} {
          if {$kind eq "max"} {
            set worst_setup [expr {max($worst_setup, $raised)}]
          } else {
            set worst_hold [expr {max($worst_hold, $raised)}]
          }
        }
      }
      lappend out "${indent}${edge}_constraint(view_check_template) \{"
      lappend out "${indent}  index_1(\"$index\");"
      lappend out "${indent}  values(\"[join $points {, }]\");"
      incr i
      incr rewritten
      continue
    }
    lappend out $line
  }
  if {!$templated || !$rewritten} {
    error "no check of $file was rewritten"
  }
  set channel [open $file w]
  puts -nonewline $channel [join $out \n]
  close $channel
  puts [format "view checks: %d values of %d pins of %s as tables over %s ps; derates raise setup by up to %.1f ps and hold by up to %.1f ps at %s ps" \
    $rewritten [dict size $checks] $file $::view_check_slews_ps $worst_setup $worst_hold $::view_model_slew_ps]
}
