# ============================================================================
# place_global.tcl : timing-driven global placement
# ============================================================================

set stage_input 2_scan.odb
set corners     {SS FF}
source $::env(FLOW_DIR)/load.tcl

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------

# buffer_ports skips ports under case analysis, so those get insert_buffer.
if {$port_buffers} {
  set port_buffer BUFx4f_ASAP7_75t_[lindex $vt_flavours 1]
  set block [ord::get_db_block]
  set before [llength [$block getInsts]]
  buffer_ports -inputs -outputs -buffer_cell $port_buffer
  puts "buffer_ports: [expr {[llength [$block getInsts]] - $before}] buffers"

  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] in $clock_ports} continue
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    if {[llength $loads] == 0} continue
    # Bus ports give bracketed names, which the extracted SPEF and the
    # layout then spell differently, so the brackets are left out.
    set name port_buffer_[string map {[ _ ] _} [$bterm getName]]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name $name -net_name ${name}_net
    puts "insert_buffer: [$bterm getName]"
  }
}

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/spares.tcl

# ---------------------------------------------------------------------------
# Fences
# ---------------------------------------------------------------------------

# Each fence holds the instances its patterns match inside its box, and
# keeps every other cell out, through global placement. Names are matched without the escapes that
# synthesis puts before brackets.
if {[info exists fences]} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  foreach {name patterns box} $fences {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
    set group [odb::dbGroup_create $region $name]
    foreach inst [$block getInsts] {
      set plain [string map {\\ {}} [$inst getName]]
      foreach pattern $patterns {
        if {[string match $pattern $plain]} {
          $group addInst $inst
          break
        }
      }
    }
    set fenced [llength [$group getInsts]]
    if {$fenced == 0} {
      error "fence $name: no instance matches $patterns"
    }
    puts "fence $name: $fenced instances in $box"
    # A fenced register's input gate, the one cell whose output drives its
    # D pin and nothing else, joins it, so that the gate's select comes to
    # the register and not the register's input to the gate. Left free, the
    # beat port's output multiplexers stood at x 203 um, between the west
    # pins and the held data, while their select came from the port's
    # control at x 305 um and their registers stood at x 366 to 390 um
    # (run 025): the path from pay_valid crossed 580 um of wire.
    if {[info exists fence_input_gates] && $fence_input_gates} {
      set gates 0
      foreach inst [$group getInsts] {
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        set d [$inst findITerm D]
        if {$d eq "NULL" || [set net [$d getNet]] eq "NULL"} continue
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 2} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set gate [$driver getInst]
        set master [[$gate getMaster] getName]
        if {[regexp {^(SDF|DFF|BUF|INV|TIE)} $master] || [$gate getGroup] ne "NULL"} continue
        $group addInst $gate
        incr gates
      }
      if {$gates == 0} {
        error "fence $name: no register has an input gate of its own"
      }
      puts "fence $name: $gates input gates of its registers"
    }
  }
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

global_placement -timing_driven -density $place_density
global_connect

# The fences steer global placement only, and are released before the
# clock tree, so that the tree's buffers and the repair may use their free
# sites. Run 020d kept its fence to the end: the tree's leaf buffers of the
# fenced registers stood in the row below it, where the top's sign-off read
# 1.656% drop on VSS at peak against 1.6%, and nowhere else above 1.14%.
if {[info exists fences]} {
  foreach {name patterns box} $fences {
    set group [$block findGroup $name]
    set region [$block findRegion $name]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
    puts "fence $name: released after global placement"
  }
}

# Port buffers are dont_touch, because setup repair removes buffers it
# finds on critical paths. They become so only after placement, since
# timing-driven placement stops on a dont_touch buffer (RSZ-3006).
if {$port_buffers} {
  # global_connect leaves a dont_touch cell off the supplies
  global_connect
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] in $clock_ports} continue
    set cells [lsort -unique [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]]
    if {[llength [$net getITerms]] == 1 && [string match BUF* $cells]} {
      [[lindex [$net getITerms] 0] getInst] setDoNotTouch 1
    } elseif {[llength [$net getITerms]] > 0} {
      puts "port without buffer: [$bterm getName] ($cells)"
    }
  }
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $out_dir/3_place_global.odb
