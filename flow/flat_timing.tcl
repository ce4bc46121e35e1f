# ============================================================================
# flat_timing.tcl : flat OpenSTA timing of the top with its engines
# ============================================================================

set corner         $::env(CORNER)
set mode           $::env(MODE)
set top_netlist    $::env(TOP_NETLIST)
set engine_netlist $::env(ENGINE_NETLIST)
set top_spef       [string map [list CORNER $corner] $::env(TOP_SPEF)]
set engine_spef    [string map [list CORNER $corner] $::env(ENGINE_SPEF)]
set prefix         $::env(FLAT_OUT)/$mode.$corner
set hier_report    [expr {[info exists ::env(HIER_REPORT)] ? $::env(HIER_REPORT) : ""}]
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/brv_top.settings.tcl

set engines {u_eng_0 u_eng_1 u_eng_2 u_eng_3 u_eng_4 u_eng_5 u_eng_6 u_eng_7}
set start_time [clock seconds]
proc stage {name} {
  puts "flat timing: $name after [expr {[clock seconds] - $::start_time}] s"
}

# SPEF set to none is an explicit choice for ideal wires; a named file that
# is missing stops the run.
foreach file [list $top_netlist $engine_netlist $top_spef $engine_spef] {
  if {$file ne "none" && ![file exists $file]} {
    error "$file does not exist"
  }
}
if {$top_netlist eq "none" || $engine_netlist eq "none"} {
  error "flat timing needs both netlists"
}
file mkdir $::env(FLAT_OUT)

# ---------------------------------------------------------------------------
# Libraries and netlists
# ---------------------------------------------------------------------------

# The engine is read as its netlist, so its own Liberty view stays out.
foreach flavour $repair_flavours {
  foreach file [cell_libraries $corner $flavour] {
    read_liberty $file
  }
}
foreach file [sram_libraries] {
  read_liberty $file
}

read_verilog $engine_netlist
read_verilog $top_netlist

# Tap cells have no Liberty and link as black boxes. Any other black box is
# a cell or module missing from the netlists or libraries.
link_design brv_top
set references [dict create]
foreach cell [get_cells -hierarchical *] {
  dict incr references [get_property $cell ref_name]
}
dict for {reference count} $references {
  if {[llength [get_lib_cells -quiet */$reference]] || $reference eq "brv_engine"} continue
  if {![string match TAPCELL* $reference]} {
    error "$count instances of $reference have neither Liberty nor a netlist"
  }
}

foreach engine $engines {
  set cell [get_cells $engine]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "brv_engine"} {
    error "$engine is not an instance of brv_engine"
  }
  set leaves [llength [get_cells $engine/*]]
  if {$leaves == 0} {
    error "$engine has no cells, so the engine netlist was not linked into it"
  }
}

stage "linked"

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

if {$engine_spef ne "none"} {
  foreach engine $engines {
    read_spef -path $engine $engine_spef
  }
}
if {$top_spef ne "none"} {
  read_spef $top_spef
}
set parasitics [expr {$top_spef eq "none" && $engine_spef eq "none" ? "none, ideal wires" : "top $top_spef, engines $engine_spef"}]

# A net that no SPEF covers would be timed as an ideal wire.
if {$top_spef ne "none" && $engine_spef ne "none"} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found\s+(\d+)\s+unannotated drivers} $annotation -> unannotated]} {
    error "no annotation summary from report_parasitic_annotation"
  }
  if {$unannotated > 0} {
    report_parasitic_annotation -report_unannotated
    error "$unannotated drivers have no parasitics"
  }
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

stage "parasitics read"

# The port budgets count from the mean register arrival once the tree is
# flagged as built. Flat, that mean spans the engines' registers too.
set ::clock_tree_built 1
read_sdc constraints/brv_top.$mode.sdc
set_propagated_clock [all_clocks]
stage "constraints read"

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
foreach value [list $setup_wns $setup_tns $hold_wns $hold_tns] {
  if {![string is double -strict $value] || abs($value) > 1e12} {
    error "no slack in $mode mode at $corner ($value), so nothing is constrained"
  }
}

stage "timed"

sta::redirect_file_begin $prefix.paths.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
sta::redirect_file_end

sta::redirect_file_begin $prefix.check.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
sta::redirect_file_end

set lines {}
lappend lines "flat timing, $mode mode at $corner"
lappend lines "netlists      top $top_netlist, engines $engine_netlist"
lappend lines "parasitics    $parasitics"
lappend lines [format "setup_wns_ps  %.1f" $setup_wns]
lappend lines [format "setup_tns_ps  %.1f" $setup_tns]
lappend lines [format "hold_wns_ps   %.1f" $hold_wns]
lappend lines [format "hold_tns_ps   %.1f" $hold_tns]

foreach side {max min} check {setup hold} {
  lappend lines "worst $check paths"
  set ends [find_timing_paths -path_delay $side -group_path_count 5 -sort_by_slack]
  foreach end [lrange $ends 0 4] {
    lappend lines [format "  %8.1f  %s -> %s" [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}

# Worst slack of the paths that end inside each engine
lappend lines "engine endpoints, setup and hold"
foreach engine $engines {
  set cells [get_cells $engine/*]
  set slacks {}
  foreach side {max min} {
    set end [lindex [find_timing_paths -path_delay $side -to $cells -group_path_count 1 -sort_by_slack] 0]
    if {$end eq ""} {
      error "no $side path ends inside $engine"
    }
    lappend slacks [get_property $end slack]
  }
  lappend lines [format "  %-8s %8.1f %8.1f" $engine {*}$slacks]
}

# ---------------------------------------------------------------------------
# Against the top's own timing
# ---------------------------------------------------------------------------

# The top's sign-off report gives its slack in ns, timed with the engine
# views in place of the engines.
set failed 0
if {$hier_report eq ""} {
  lappend lines "hierarchical  not given"
} else {
  set handle [open $hier_report]
  set text [read $handle]
  close $handle
  foreach check {setup hold} flat [list $setup_wns $hold_wns] {
    set found ""
    foreach name [list $corner [string tolower $corner]] {
      set key ${check}_slack_${mode}_${name}_ns
      if {[regexp "\"$key\"\\s*:\\s*(\[-0-9.eE+\]+)" $text -> value]} {
        set found [expr {$value * 1000.0}]
        break
      }
    }
    if {$found eq ""} {
      lappend lines "FAIL no ${check}_slack_${mode}_${corner}_ns in $hier_report"
      set failed 1
      continue
    }
    lappend lines [format "%-13s flat %.1f ps, hierarchical %.1f ps, flat minus hierarchical %+.1f ps" \
      $check $flat $found [expr {$flat - $found}]]
  }
}

if {$setup_wns < 0 || $hold_wns < 0} {
  set failed 1
}
set seconds [expr {[clock seconds] - $start_time}]
lappend lines "run time      $seconds s"
lappend lines [expr {$failed ? "flat timing FAILED" : "flat timing met"}]

set handle [open $prefix.metrics w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
if {$failed} {
  exit 1
}
