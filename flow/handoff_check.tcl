# ============================================================================
# handoff_check.tcl : hand-off LEF and Liberty linked and timed
# ============================================================================

set handoff_dir $::env(HANDOFF_DIR)
set corner      $::env(CORNER)
set levels      {brv_engine brv_top}
set instances   {brv_engine u_engine brv_top u_top}
source $::env(FLOW_DIR)/platform.tcl
set tool [expr {[info commands read_lef] ne "" ? "openroad" : "sta"}]

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# ---------------------------------------------------------------------------
# Views and link
# ---------------------------------------------------------------------------

foreach file [cell_libraries $corner R] {
  read_liberty $file
}
foreach level $levels {
  read_liberty $handoff_dir/$level/${level}_$corner.lib
}
if {$tool eq "openroad"} {
  read_lef $tech_lef
  read_lef [cell_lef R]
  foreach level $levels {
    read_lef $handoff_dir/$level/$level.lef
  }
}

read_verilog tests/cases/handoff_link.v
link_design handoff_link

# ---------------------------------------------------------------------------
# Pins of each macro
# ---------------------------------------------------------------------------

# Port bits of a level's hand-off netlist
proc netlist_ports {file module} {
  set handle [open $file]
  set ports {}
  set inside 0
  while {[gets $handle line] >= 0} {
    if {[regexp "^module $module " $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([^\s;]+);} $line -> direction range msb lsb name]} {
      if {$range eq ""} {
        lappend ports $name
      } else {
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
          lappend ports "$name\[$bit\]"
        }
      }
    } elseif {$inside && [regexp {^endmodule} $line]} {
      break
    }
  }
  close $handle
  return [lsort $ports]
}

proc compare {what expected found} {
  set missing [lmap name $expected {expr {$name in $found ? [continue] : $name}}]
  set extra   [lmap name $found {expr {$name in $expected ? [continue] : $name}}]
  if {[llength $missing]} {
    fail "$what: [llength $missing] missing, first [lrange $missing 0 7]"
  }
  if {[llength $extra]} {
    fail "$what: [llength $extra] extra, first [lrange $extra 0 7]"
  }
}

foreach {level instance} $instances {
  set netlist [netlist_ports $handoff_dir/$level/$level.v $level]
  if {![llength $netlist]} {
    fail "$level: no ports read from its netlist"
  }

  set cell [get_cells $instance]
  if {[get_property $cell ref_name] ne $level} {
    fail "$instance is not linked to $level"
  }
  # The engine's model keeps its supply ports as pins, and the top has none.
  set liberty [lsort [lmap pin [get_pins -of_objects $cell] {
    set name [string range [get_full_name $pin] [string length $instance/] end]
    expr {$name in {VDD VSS} ? [continue] : $name}
  }]]
  compare "$level Liberty against its netlist" $netlist $liberty

  if {$tool eq "openroad"} {
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} {
      fail "$level has no LEF master"
      continue
    }
    set lef {}
    set supplies {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies [$mterm getName]
      } else {
        lappend lef [$mterm getName]
      }
    }
    compare "$level LEF against its netlist" $netlist [lsort $lef]
    compare "$level LEF supplies" {VDD VSS} [lsort $supplies]
    puts [format "%s: LEF %.3f x %.3f um, %d pins" $level \
      [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] [llength $lef]]
  }
  puts "$level: Liberty ${level}_$corner, [llength $liberty] pins, netlist [llength $netlist] ports"
}

# ---------------------------------------------------------------------------
# Timing through each macro
# ---------------------------------------------------------------------------

create_clock -name clk -period 1111 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [get_ports {top_valid_in engine_valid_in}]
set_output_delay 0 -clock clk [get_ports {top_ready_out engine_credit_out}]

# An input pin ends a path at the model's setup or hold arc, and an output
# pin starts one at its clock-to-output arc. The slack is that of this small
# circuit and is printed, not judged.
set checked 0
foreach {pin direction} {u_top/pay_valid to u_top/pay_ready through u_engine/pay_valid to u_engine/pay_credit through} {
  if {![llength [get_pins -quiet $pin]]} {
    fail "$pin is not a pin of its model"
    continue
  }
  foreach side {max min} {
    set paths [find_timing_paths -$direction [get_pins $pin] -path_delay $side]
    if {![llength $paths]} {
      fail "no $side path $direction $pin"
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      fail "$side path $direction $pin has no finite slack ($slack)"
      continue
    }
    puts [format "%-20s %-3s slack %9.1f ps" $pin $side $slack]
    incr checked
  }
  report_checks -$direction [get_pins $pin] -path_delay min_max -format full
}

if {$failures} {
  puts "handoff link $corner $tool: $failures failed, $checked paths timed"
  exit 1
}
puts "handoff link $corner $tool: pass, $checked paths timed"
