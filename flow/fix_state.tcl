# ============================================================================
# fix_state.tcl : a block's netlist and placement as text, and the edits
#                 that bring a routed database to it
# ============================================================================

# The routed repair (flow/fix.tcl) changes the netlist on extracted
# databases, whose wires have lost the router's patches. The last repair
# pass writes its block with write_fix_state; the route pass opens the
# routed ECO database, makes the same changes there with apply_fix_state,
# and routes only the nets that they touch.

# One record a line, names as the database gives them (escapes kept; a name
# holds no blank):
#   N net sigtype
#   I inst master x y orient status dont_touch
#   C inst pin net        for each signal pin on a net
#   B port net
proc fix_state_signal {net} {
  expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}
}

proc write_fix_state {block path} {
  set channel [open $path w]
  foreach net [$block getNets] {
    if {![fix_state_signal $net]} continue
    puts $channel "N [$net getName] [$net getSigType]"
  }
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    puts $channel "I [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]\
      [$inst getPlacementStatus] [$inst isDoNotTouch]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![fix_state_signal $net]} continue
      puts $channel "C [$inst getName] [[$iterm getMTerm] getName] [$net getName]"
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {![fix_state_signal $net]} continue
    puts $channel "B [$bterm getName] [$net getName]"
  }
  close $channel
}

# The lines of a state file, sorted, for comparison
proc read_fix_state_lines {path} {
  set channel [open $path]
  set lines [lsort [split [string trimright [read $channel] "\n"] "\n"]]
  close $channel
  return $lines
}

# Makes the block read as the state file: nets and cells added or removed,
# masters, places and pins as the file gives them. Returns the names of the
# signal nets whose pins were added, removed, moved or resized; their wires
# are destroyed here, so that the router routes them again. A line that
# does not parse, a master or net that does not exist, or a removed net
# that still has pins stops the stage.
proc apply_fix_state {block path} {
  set db [ord::get_db]
  set nets_want  [dict create]
  set insts_want [dict create]
  set pins_want  [dict create]
  set ports_want [dict create]
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[regexp {^N (\S+) (\S+)$} $line -> name type]} {
      dict set nets_want $name $type
    } elseif {[regexp {^I (\S+) (\S+) (-?\d+) (-?\d+) (\S+) (\S+) ([01])$} $line -> name master x y orient status touch]} {
      dict set insts_want $name [list $master $x $y $orient $status $touch]
    } elseif {[regexp {^C (\S+) (\S+) (\S+)$} $line -> name pin net]} {
      dict set pins_want $name $pin $net
    } elseif {[regexp {^B (\S+) (\S+)$} $line -> name net]} {
      dict set ports_want $name $net
    } else {
      error "fix state: unread line in $path: $line"
    }
  }
  close $channel

  set touched [dict create]
  set count [dict create nets_added 0 nets_removed 0 cells_added 0 cells_removed 0 resized 0 moved 0 pins 0]

  # The database refuses edits of dont_touch cells and nets (ODB-0368 on a
  # port buffer that hold repair resized while it was free), so the flags
  # are lifted for the edits: the cells' are then set as the state gives
  # them, the nets' as they were.
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      lappend held_nets [$net getName]
      $net setDoNotTouch 0
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
    }
  }

  dict for {name type} $nets_want {
    if {[$block findNet $name] eq "NULL"} {
      set net [odb::dbNet_create $block $name]
      $net setSigType $type
      dict incr count nets_added
    }
  }

  foreach inst [$block getInsts] {
    if {![dict exists $insts_want [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[fix_state_signal [$iterm getNet]]} {
          dict set touched [[$iterm getNet] getName] 1
        }
      }
      odb::dbInst_destroy $inst
      dict incr count cells_removed
    }
  }

  dict for {name want} $insts_want {
    lassign $want master_name x y orient status touch
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "fix state: no master $master_name for $name"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus $status
      dict incr count cells_added
      continue
    }
    set changed 0
    if {[[$inst getMaster] getName] ne $master_name} {
      $inst swapMaster $master
      dict incr count resized
      set changed 1
    }
    if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
      $inst setOrient $orient
      $inst setLocation $x $y
      dict incr count moved
      set changed 1
    }
    if {$changed} {
      foreach iterm [$inst getITerms] {
        if {[fix_state_signal [$iterm getNet]]} {
          dict set touched [[$iterm getNet] getName] 1
        }
      }
    }
    if {[$inst getPlacementStatus] ne $status} {
      $inst setPlacementStatus $status
    }
  }

  # Every signal pin of every cell onto the net that the state gives it
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set pins [expr {[dict exists $pins_want $name] ? [dict get $pins_want $name] : {}}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![fix_state_signal $net]} continue
      set pin  [[$iterm getMTerm] getName]
      set want [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : ""}]
      set have [expr {$net eq "NULL" ? "" : [$net getName]}]
      if {$want eq $have} continue
      if {$net ne "NULL"} {
        dict set touched $have 1
        $iterm disconnect
      }
      if {$want ne ""} {
        set target [$block findNet $want]
        if {$target eq "NULL"} {
          error "fix state: no net $want for $name/$pin"
        }
        $iterm connect $target
        dict set touched $want 1
      }
      dict incr count pins
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {![fix_state_signal $net]} continue
    set name [$bterm getName]
    if {![dict exists $ports_want $name]} {
      error "fix state: port $name has no net in $path"
    }
    set want [dict get $ports_want $name]
    if {$want eq [$net getName]} continue
    set target [$block findNet $want]
    if {$target eq "NULL"} {
      error "fix state: no net $want for port $name"
    }
    dict set touched [$net getName] 1
    $bterm connect $target
    dict set touched $want 1
    dict incr count pins
  }

  # Nets that the repair removed
  foreach net [$block getNets] {
    if {![fix_state_signal $net]} continue
    if {![dict exists $nets_want [$net getName]]} {
      if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
        error "fix state: net [$net getName] is not in $path but still has pins"
      }
      dict unset touched [$net getName]
      odb::dbNet_destroy $net
      dict incr count nets_removed
    }
  }

  dict for {name want} $insts_want {
    [$block findInst $name] setDoNotTouch [lindex $want 5]
  }
  foreach name $held_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
    }
  }

  set rerouted {}
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend rerouted $name
  }
  puts [format "fix state: %d cells and %d nets added, %d cells and %d nets removed, %d resized, %d moved, %d pins reconnected; %d nets to route again" \
    [dict get $count cells_added] [dict get $count nets_added] [dict get $count cells_removed] [dict get $count nets_removed] \
    [dict get $count resized] [dict get $count moved] [dict get $count pins] [llength $rerouted]]
  return $rerouted
}

# Writes a state file without the named buffers, each buffer's loads moved
# to the net at its input. The trim (flow/trim.tcl) names hold buffers that
# the route pass then leaves out when it replays the repair.
proc trim_fix_state {path trimmed names} {
  set channel [open $path]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel

  set input  [dict create]
  set output [dict create]
  foreach line $lines {
    if {[regexp {^C (\S+) (\S+) (\S+)$} $line -> name pin net] && $name in $names} {
      if {$pin eq "A"} {
        dict set input $name $net
      } elseif {$pin eq "Y"} {
        dict set output $name $net
      }
    }
  }
  set merged [dict create]
  foreach name $names {
    if {![dict exists $input $name] || ![dict exists $output $name]} {
      error "fix state: no buffer $name with pins A and Y in $path"
    }
    dict set merged [dict get $output $name] [dict get $input $name]
  }

  set channel [open $trimmed w]
  foreach line $lines {
    if {[regexp {^[IC] (\S+) } $line -> name] && $name in $names} continue
    if {[regexp {^N (\S+) } $line -> net] && [dict exists $merged $net]} continue
    if {[regexp {^([CB] .* )(\S+)$} $line -> head net] && [dict exists $merged $net]} {
      set line $head[dict get $merged $net]
    }
    puts $channel $line
  }
  close $channel
}
