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
