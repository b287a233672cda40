# Stage helpers

source flow/lib/platform.tcl
source flow/$::env(LEVEL)/setup.tcl

set build_dir $::env(BUILD_DIR)
set sdc_file $::env(FLOW_SDC)
set_thread_count $::env(THREADS)

set stage_start [clock seconds]

proc progress {message} {
  puts "$message ([expr {[clock seconds] - $::stage_start}] s)"
}

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# Physical views, first stage only
proc read_physical_views {} {
  global tech_lef vt_list macro_names hard_blocks
  read_lef $tech_lef
  foreach lef [cell_lefs $vt_list] {
    read_lef $lef
  }
  foreach macro $macro_names {
    read_lef [macro_lef $macro]
  }
  foreach name $hard_blocks {
    read_lef [block_view $name $name.lef]
  }
}

# Timing views, setup at SS and hold at SS and FF
# The memories have a typical view only, read into both corners.
proc read_timing_views {{corners {ss ff}}} {
  global vt_list macro_names hard_blocks
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [cell_libs $vt_list [string toupper $corner]] {
      read_liberty -corner $corner $lib
    }
    foreach macro $macro_names {
      read_liberty -corner $corner [macro_lib $macro]
    }
    foreach name $hard_blocks {
      read_liberty -corner $corner [block_view $name ${name}_$corner.lib]
    }
  }
}

# Views of a hardened block, from its own build of the same variant
proc block_view {name file} {
  set folder [expr {[info exists ::env(BLOCK_VIEW_DIR)] ? $::env(BLOCK_VIEW_DIR) : "views"}]
  set path build/$name-$::env(VARIANT)/$folder/$file
  if {![file exists $path]} {
    fail "views: $path missing, build it with make LEVEL=$name VARIANT=$::env(VARIANT) views"
  }
  return $path
}

# Constraints, wire models and cell restrictions
proc set_timing_context {} {
  global platform_dir dont_use_cells

  # Read the constraints, failing on any warning
  # A name that matches nothing is only a warning in STA, which would leave a
  # path unconstrained without a sign. Scan enable stays free in the flow, so
  # that hold repair sees the shift paths too.
  set ::scan_enable_free 1
  sta::redirect_string_begin
  set status [catch {read_sdc $::sdc_file} message]
  set warnings [sta::redirect_string_end]
  puts -nonewline $warnings
  if {$status != 0} {
    fail "constraints: $message"
  }
  if {[regexp {\[(WARNING|ERROR) STA-} $warnings]} {
    fail "constraints: warnings while reading $::sdc_file"
  }

  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use $dont_use_cells
}

# Read the constraints with the tree built
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints choose when they are read. Read before the stage's
# parasitics were in place, they chose a register at 206 ps against a mean
# of 335 ps once routed, which moved every port budget by 130 ps. Each stage
# therefore reads them once, after its own parasitics, and checks the
# choice.
set budget_reference_tolerance_ps 10.0
proc read_budgeted_constraints {label} {
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  if {[namespace exists ::clock_arrival]} {
    array unset ::clock_arrival::chosen
  }
  sta::redirect_string_begin
  set status [catch {read_sdc $::sdc_file} message]
  set warnings [sta::redirect_string_end]
  puts -nonewline $warnings
  if {$status != 0} {
    fail "constraints: $message"
  }
  if {[regexp {\[(WARNING|ERROR) STA-} $warnings]} {
    fail "constraints: warnings while reading $::sdc_file"
  }
  check_budget_reference $label
}

# Compare each budget reference register with the mean arrival, per corner
proc check_budget_reference {label} {
  report_worst_slack -max > /dev/null
  if {![namespace exists ::clock_arrival] || ![array exists ::clock_arrival::chosen]
      || [array size ::clock_arrival::chosen] == 0} {
    fail "$label: the constraints chose no budget reference register"
  }
  set worst 0.0
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    set clock [lindex [split $key ,] 0]
    set name [join [lrange [split $key ,] 1 end] ,]
    set arrivals [::clock_arrival::at_vertex [lindex [$::clock_arrival::chosen($key) vertices] 0] rise 1]
    set means [lindex [::clock_arrival::measure $clock] 2]
    if {[dict size $means] == 0} {
      fail "$label: $clock has no propagated register arrivals"
    }
    dict for {corner mean} $means {
      if {![dict exists $arrivals $clock $corner]} {
        fail "$label: no arrival of $clock at budget reference $name at $corner"
      }
      set arrival [sta::time_sta_ui [dict get $arrivals $clock $corner]]
      set mean [sta::time_sta_ui $mean]
      set off [expr {abs($arrival - $mean)}]
      set worst [expr {max($worst, $off)}]
      puts [format "%s: %s budgets count from %s at %.1f ps, mean %.1f ps, at %s" \
        $label $clock $name $arrival $mean $corner]
    }
  }
  if {$worst > $::budget_reference_tolerance_ps} {
    fail [format "%s: a budget reference register is %.1f ps from the mean, over %.1f ps" \
      $label $worst $::budget_reference_tolerance_ps]
  }
}

# Count the hold buffers, and those in the rows along the south edge
proc report_hold_buffers {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set edge [expr {[[$block getDieArea] yMin] + 15 * $dbu}]
  set total 0
  set south 0
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr total
      if {[lindex [$inst getLocation] 1] < $edge} {
        incr south
      }
    }
  }
  puts "hold buffers: $total, $south of them within 15 um of the south edge"
}

proc load_stage {name {corners {ss ff}}} {
  puts "load: $name"
  read_timing_views $corners
  read_db $::build_dir/$name.odb
  set_timing_context
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  puts "save: $::build_dir/$name.odb"
}

# Setup summary
# Setup is judged at SS only. FF, loaded for hold, is faster on every path.
proc report_setup {file} {
  report_wns -max -digits 1 > $file
  report_tns -max -digits 1 >> $file
  report_checks -path_delay max -scenes ss -sort_by_slack -group_path_count 5 \
    -format full_clock_expanded -fields {slew capacitance input_pin fanout} -digits 1 >> $file
  puts "report: [exec head -2 $file | tr "\n" " "]"
}

# Hold summary at both corners
proc report_hold {file} {
  report_worst_slack -min -digits 1 > $file
  report_tns -min -digits 1 >> $file
  report_checks -path_delay min -sort_by_slack -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance input_pin} -digits 1 >> $file
  puts "report: [exec head -2 $file | tr "\n" " "]"
}

# Clock insertion delay and skew
proc report_clock {file} {
  sta::redirect_file_begin $file
  report_clock_skew -digits 1
  report_clock_latency -digits 1
  sta::redirect_file_end
  puts "report: clock skew and latency in $file"
}

# Utilization, both readings
# The plan's figure is standard-cell area over the rows (the core less the
# memories and their halos). Sign-off counts every cell, taps and memories
# included, over the whole core.
proc report_utilization {file} {
  set block [ord::get_db_block]
  set dbu2 [expr {double([[ord::get_db_tech] getDbUnitsPerMicron]) ** 2}]
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu2}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
      set tap_area [expr {$tap_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / $dbu2}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / $dbu2}]

  set channel [open $file w]
  puts $channel [format "standard cells      %8d" $cells]
  puts $channel [format "cell area           %10.1f um2" $cell_area]
  puts $channel [format "tap area            %10.1f um2" $tap_area]
  puts $channel [format "macro area          %10.1f um2" $macro_area]
  puts $channel [format "row area            %10.1f um2" $row_area]
  puts $channel [format "core area           %10.1f um2" $core_area]
  puts $channel [format "utilization_plan    %10.1f %%" [expr {100 * $cell_area / $row_area}]]
  puts $channel [format "utilization_signoff %10.1f %%" \
    [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
  close $channel
  puts "report: [exec grep utilization $file | tr -s " " | tr "\n" " "]"
}
