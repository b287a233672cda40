# Flat timing of the top

source flow/lib/platform.tcl

set variant $::env(VARIANT)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set session $mode-$corner
set out_dir [expr {[info exists ::env(FLAT_DIR)] ? $::env(FLAT_DIR) : "build/flat-$variant"}]
set skipped_spefs [expr {[info exists ::env(FLAT_SKIP_SPEF)] ? $::env(FLAT_SKIP_SPEF) : ""}]
set extra_sdc_files [expr {[info exists ::env(FLAT_EXTRA_SDC)] ? $::env(FLAT_EXTRA_SDC) : ""}]
set start [clock seconds]

# Design and inputs
set top_name rwe_top
set block_name rwe_slice
set top_netlist build/$top_name-$variant/6_final.v
set top_spef build/$top_name-$variant/6_final.spef
set block_netlist build/$block_name-$variant/6_final.v
set block_spef build/$block_name-$variant/6_final.spef
set sdc_file constraints/$top_name.$mode.sdc
set core_clock clk

# Cross-level clock window, in ps
# Every top register of the core clock must be clocked within 50 ps (5% of
# the 1 ns period) of the mean register arrival inside the slices, and the
# slice copies' means within 50 ps of one another. The same window holds in
# shift mode, which runs the same tree.
set clock_window 50.0

proc progress {message} {
  puts "flat: $message ([expr {[clock seconds] - $::start}] s)"
}

proc stop {message} {
  puts "flat: FAIL $message"
  exit 1
}

# Run a command, failing on any warning outside the expected patterns
proc checked {step allowed script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} message]
  set output [sta::redirect_string_end]
  set expected 0
  foreach line [split $output "\n"] {
    if {[regexp {^(Warning|Error)} $line]} {
      set known 0
      foreach pattern $allowed {
        if {[regexp $pattern $line]} {
          set known 1
          break
        }
      }
      if {$known} {
        incr expected
        continue
      }
      puts $line
      stop "$step: unexpected message"
    }
    if {$line ne ""} {
      puts $line
    }
  }
  if {$status != 0} {
    stop "$step: $message"
  }
  if {$expected > 0} {
    puts "flat: $step gave $expected expected warnings"
  }
}

# Settings of a level, read in an interpreter of their own
proc level_setting {level name} {
  set setup [interp create]
  $setup eval [list source flow/$level/setup.tcl]
  set value [$setup eval [list set $name]]
  interp delete $setup
  return $value
}

# Read the open items of this session
# A row keyed flat-VARIANT/ITEM in signoff/pending turns that item's miss
# into an open item. A row whose item passes is an error.
set pending {}
if {[file exists signoff/pending]} {
  set channel [open signoff/pending]
  foreach line [split [read $channel] "\n"] {
    if {[regexp "^flat-${variant}/(\\S+)" $line -> item] && [string match */$mode/$corner $item]} {
      dict set pending $item 0
    }
  }
  close $channel
}
set failures 0
set open_items {}

proc check_failed {message item} {
  global failures pending open_items mode corner
  set item $item/$mode/$corner
  if {[dict exists $pending $item]} {
    puts "flat: OPEN $message (pending $item)"
    dict set pending $item 1
    lappend open_items $item
  } else {
    puts "flat: FAIL $message"
    incr failures
  }
}

# Check the inputs
if {$mode ni {func shift} || $corner ni {ss ff}} {
  stop "no session $session, the modes are func and shift and the corners ss and ff"
}
set vt_list [lsort -unique [concat [level_setting $top_name vt_list] [level_setting $block_name vt_list]]]
set memories [level_setting $block_name macro_names]
set libraries [cell_libs $vt_list [string toupper $corner]]
foreach memory $memories {
  lappend libraries [macro_lib $memory]
}
set absent [lmap file [list $top_netlist $top_spef $block_netlist $block_spef $sdc_file {*}$extra_sdc_files \
  {*}$libraries] {expr {[file exists $file] ? [continue] : $file}}]
if {[llength $absent] > 0} {
  stop "missing input [join $absent {, }]"
}
file mkdir $out_dir
progress "$session: $top_name with $block_name netlists, $variant"

# Read the cell and memory libraries of this corner
# The slice's timing view is not read, because its netlist takes its place.
# The kit's SIMPLE libraries put timing groups on some output pins, which
# OpenSTA skips with warning 1212.
checked libraries {{^Warning 1212: .*asap7sc7p5t_SIMPLE_}} {
  foreach library $libraries {
    read_liberty $library
  }
}
progress "[llength $libraries] libraries read"

# Link the top over the slice netlist
# Fill and tap cells have no timing view and stay black boxes.
checked netlists {{^Warning 198: .* module (FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_[A-Z]+ not found}} {
  read_verilog $top_netlist
  read_verilog $block_netlist
  link_design $top_name
}
set copies [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $block_name"] {get_full_name $cell}]]
if {[llength $copies] == 0} {
  stop "no $block_name instance in $top_netlist"
}
progress "linked, [llength $copies] copies of $block_name: [join $copies { }]"

# Read the parasitics, the top first
# Each copy's read adds the inner part of its port nets to the top's
# networks, which a later read of the top file would replace.
checked parasitics {} {
  read_spef $top_spef
}
progress "top parasitics read"
foreach copy $copies {
  if {$copy in $skipped_spefs} {
    puts "flat: $copy left without parasitics"
    continue
  }
  checked parasitics {} {
    read_spef -path $copy $block_spef
  }
}
progress "slice parasitics read"

# Read the constraints with the tree built
set ::clock_tree_built 1
checked constraints {} {
  read_sdc $sdc_file
}

# Derate the memories as the slice constraints do
# The memories have a typical view only.
foreach memory $memories {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$memory]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$memory]
}

# Open the clock gates held by scan enable
# OpenSTA passes no rising edge through an ICG whose SE is a constant 1, so
# in shift mode every gated register would go unclocked. SE is set to 0
# there instead, which passes the clock as well, and the enable checks are
# disabled because the enable is ignored while the chains shift.
set held_gates {}
set held_pins {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  foreach pin [get_pins -of_objects $gate] {
    if {[get_property $pin lib_pin_name] eq "SE" && [sta::pin_sim_logic_value $pin] eq "1"} {
      lappend held_gates $gate
      lappend held_pins $pin
    }
  }
}
if {[llength $held_gates] > 0} {
  checked gates {{^Warning 1521: propagated logic value 1 differs from constraint value of 0 on pin \S+/SE\.}} {
    set_case_analysis 0 $held_pins
    set_disable_timing -from CLK -to ENA $held_gates
    sta::pin_sim_logic_value [lindex $held_pins 0]
  }
  puts "flat: [llength $held_gates] clock gates held open by scan enable, timed open"
}

foreach file $extra_sdc_files {
  checked constraints {} {
    read_sdc $file
  }
  puts "flat: extra constraints from $file"
}
set_propagated_clock [all_clocks]
progress "constraints read"

# Every loaded net must carry parasitics
# A driver without loads (the tree's dummy loads, unused outputs) needs none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set channel [open $out_dir/$session.parasitics.rpt w]
puts -nonewline $channel $annotation
close $channel
set unannotated {}
set partial {}
set list ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set list unannotated
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set list partial
  } elseif {$list ne "" && [regexp {^\s+(\S.*)$} $line -> name]} {
    lappend $list [string trim $name]
  }
}
set unloaded 0
set missing {}
foreach name $unannotated {
  set pin [sta::find_pin $name]
  set loads 1
  if {$pin ne "NULL" && $pin ne ""} {
    set loads 0
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        set loads 1
        break
      }
    }
    $edges finish
  }
  if {$loads} {
    lappend missing $name
  } else {
    incr unloaded
  }
}
lappend missing {*}$partial
set unannotated_count [llength $missing]
if {$unannotated_count > 0} {
  set places {}
  foreach name $missing {
    set place top
    foreach copy $copies {
      if {[string first $copy/ $name] == 0} {
        set place $copy
        break
      }
    }
    dict incr places $place
  }
  set counts [join [lmap {place count} $places {list $place $count}] {, }]
  stop "$unannotated_count drivers without parasitics ($counts), among them\
    [join [lrange [lsort -dictionary $missing] 0 4] {, }]"
}
progress "every loaded net annotated ($unloaded drivers without loads)"

# Setup at the slow corner
proc slack_figures {side} {
  set worst [sta::worst_slack_cmd $side]
  set worst [expr {$worst > 1e-3 ? "" : [format %.1f [sta::time_sta_ui $worst]]}]
  set total [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  return [list $worst $total [sta::endpoint_violation_count $side]]
}

proc path_report {side file} {
  report_wns -$side -digits 1 > $file
  report_tns -$side -digits 1 >> $file
  report_checks -path_delay $side -sort_by_slack -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance input_pin fanout} -digits 1 >> $file
}

set figures [dict create copies [join $copies ,] unannotated $unannotated_count]
if {$corner eq "ss"} {
  lassign [slack_figures max] worst total count
  path_report max $out_dir/$session.setup.rpt
  dict set figures setup_wns $worst
  dict set figures setup_tns $total
  dict set figures setup_failing $count
  if {$worst ne "" && $worst < 0} {
    check_failed "setup WNS $worst ps, TNS $total ps, $count endpoints" setup
  }
  progress "setup WNS $worst ps, TNS $total ps, $count failing endpoints"
}

# Hold at this corner
lassign [slack_figures min] worst total count
path_report min $out_dir/$session.hold.rpt
dict set figures hold_wns $worst
dict set figures hold_tns $total
dict set figures hold_failing $count
if {$worst ne "" && $worst < 0} {
  check_failed "hold WNS $worst ps, TNS $total ps, $count endpoints" hold
}
progress "hold WNS $worst ps, TNS $total ps, $count failing endpoints"

# Clock arrival at every register, midway between early and late
# Memories are clocked ahead of the registers on purpose and are left out.
set falling [all_registers -fall_clock $core_clock -clock_pins]
if {[llength $falling] > 0} {
  stop "[llength $falling] registers on the falling edge of $core_clock, which are not measured"
}

proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]
      || [string match -nocase *inf* $early$late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

set levels [dict create]
set unclocked {}
foreach pin [all_registers -clock $core_clock -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $memories} {
    continue
  }
  set name [get_full_name $pin]
  set level top
  foreach copy $copies {
    if {[string first $copy/ $name] == 0} {
      set level $copy
      break
    }
  }
  set time [arrival $pin]
  if {$time eq ""} {
    lappend unclocked $name
  } else {
    dict lappend levels $level [list $name $time]
  }
}
if {[llength $unclocked] > 0} {
  check_failed "[llength $unclocked] registers without a $core_clock arrival, among them\
    [join [lrange [lsort -dictionary $unclocked] 0 4] {, }]" unclocked
}

proc summary {entries} {
  set times [lmap entry $entries {lindex $entry 1}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

foreach level [concat top $copies] {
  if {![dict exists $levels $level]} {
    stop "no $core_clock register with a clock arrival in $level"
  }
}

# Report the arrival by level
set clock_report [open $out_dir/$session.clock.rpt w]
puts $clock_report "Clock $core_clock, $mode mode, [string toupper $corner] corner, $variant"
puts $clock_report "Arrival from the $core_clock port, midway between early and late, in ps"
puts $clock_report ""
puts $clock_report [format "%-10s %9s %9s %9s %9s %9s %9s" level registers pin mean min max insertion]
lassign [summary [dict get $levels top]] count top_mean low high
puts $clock_report [format "%-10s %9d %9s %9.1f %9.1f %9.1f %9.1f" top $count - $top_mean $low $high $top_mean]
set slice_entries {}
set slice_means {}
set slice_pins {}
foreach copy $copies {
  set entries [dict get $levels $copy]
  lappend slice_entries {*}$entries
  lassign [summary $entries] count mean low high

  # Take the copy's pin arrival at the first load inside it
  set pin_times {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $copy/$core_clock]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      set time [arrival $pin]
      if {$time ne ""} {
        lappend pin_times $time
      }
    }
  }
  if {[llength $pin_times] == 0} {
    stop "no clock arrival at the $core_clock net inside $copy"
  }
  set pin_time [tcl::mathfunc::min {*}$pin_times]
  dict set slice_means $copy $mean
  dict set slice_pins $copy $pin_time
  puts $clock_report [format "%-10s %9d %9.1f %9.1f %9.1f %9.1f %9.1f" $copy $count $pin_time $mean $low $high \
    [expr {$mean - $pin_time}]]
}
lassign [summary $slice_entries] count slice_mean low high
puts $clock_report [format "%-10s %9d %9s %9.1f %9.1f %9.1f" slices $count - $slice_mean $low $high]

# Top registers against the slices' mean
set outside {}
set worst_offset 0.0
foreach entry [dict get $levels top] {
  lassign $entry name time
  set offset [expr {$time - $slice_mean}]
  if {abs($offset) > abs($worst_offset)} {
    set worst_offset $offset
  }
  if {abs($offset) > $clock_window} {
    lappend outside [list $name $offset]
  }
}
set outside [lsort -real -decreasing -index 1 [lmap entry $outside {
  list [lindex $entry 0] [expr {abs([lindex $entry 1])}] [lindex $entry 1]
}]]
set means [dict values $slice_means]
set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
set earliest [lindex [lsort -real -stride 2 -index 1 $slice_means] 0]
set latest [lindex [lsort -real -decreasing -stride 2 -index 1 $slice_means] 0]
set all_times [lmap entry [concat [dict get $levels top] $slice_entries] {lindex $entry 1}]
set skew [expr {[tcl::mathfunc::max {*}$all_times] - [tcl::mathfunc::min {*}$all_times]}]

puts $clock_report ""
puts $clock_report [format "Top registers off the slice mean: worst %+.1f ps, %d outside %.0f ps" \
  $worst_offset [llength $outside] $clock_window]
foreach entry [lrange $outside 0 19] {
  puts $clock_report [format "  %+8.1f  %s" [lindex $entry 2] [lindex $entry 0]]
}
puts $clock_report [format "Slice means: spread %.1f ps, earliest %s, latest %s" $spread $earliest $latest]
puts $clock_report [format "Skew across levels: %.1f ps" $skew]
close $clock_report

foreach {name value} [list top_mean $top_mean slice_mean $slice_mean worst_top_offset $worst_offset \
    slice_spread $spread skew $skew] {
  dict set figures $name [format %.1f $value]
}
dict set figures top_outside [llength $outside]
dict set figures unclocked [llength $unclocked]
foreach copy $copies {
  dict set figures slice_mean_$copy [format %.1f [dict get $slice_means $copy]]
  dict set figures slice_pin_$copy [format %.1f [dict get $slice_pins $copy]]
}
progress [format "clock: top mean %.1f ps, slice mean %.1f ps, worst top offset %+.1f ps, slice spread %.1f ps,\
  skew %.1f ps" $top_mean $slice_mean $worst_offset $spread $skew]

if {[llength $outside] > 0} {
  check_failed [format "%d top registers outside %.0f ps of the slice mean %.1f ps, worst %s at %+.1f ps" \
    [llength $outside] $clock_window $slice_mean [lindex $outside 0 0] [lindex $outside 0 2]] clock_window
}
if {$spread > $clock_window} {
  check_failed [format "slice means spread %.1f ps, over %.0f ps, %s latest at %.1f ps and %s earliest at %.1f ps" \
    $spread $clock_window $latest [dict get $slice_means $latest] $earliest [dict get $slice_means $earliest]] \
    slice_spread
}

# Stale open items
dict for {item used} $pending {
  if {!$used} {
    puts "flat: FAIL signoff/pending lists flat-$variant/$item, which passes"
    incr failures
  }
}

# Write the figures, one name and value a line
set channel [open $out_dir/$session.figures w]
dict for {name value} $figures {
  puts $channel "$name $value"
}
puts $channel "failures $failures"
puts $channel "open [join $open_items ,]"
puts $channel "seconds [expr {[clock seconds] - $start}]"
close $channel

if {$failures > 0} {
  stop "$failures flat timing checks failed in $session"
}
if {[llength $open_items] > 0} {
  puts "flat: done, OPEN [join $open_items {, }]"
} else {
  puts "flat: done, PASS"
}
