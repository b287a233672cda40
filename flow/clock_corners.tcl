# Clock arrivals of the top's registers and the slices at one corner
#
# A report, not a check: it loads one corner alone, as sign-off does, and
# prints the mean arrival at the slices' clock pins, that mean plus the
# slices' own mean register arrival from their timing views, and the mean,
# earliest and latest arrival at the top's registers on the core clock, on
# placement parasitics. The flat timing run measures the same on the routed
# levels (make flat-timing).

source flow/lib/stage.tcl
source flow/lib/clock.tcl
source flow/$::env(LEVEL)/clock.tcl
set corner $::env(CLOCK_CORNER)
set stage $::env(CLOCK_STAGE)
if {$::env(LEVEL) ne "rwe_top"} {
  fail "clock corners: only the top holds slices"
}
load_stage $stage [list $corner]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_worst_slack -max > /dev/null

set block [ord::get_db_block]
set root_net [$block findNet $memory_clock_net]
set pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm $memory_clock_pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend pins [clock_arrival $iterm]
    }
  }
}
set registers {}
foreach group [clock_leaf_groups $root_net] {
  foreach sink [lindex $group 2] {
    lappend registers [clock_arrival $sink]
  }
}
if {[llength $pins] == 0 || [llength $registers] == 0} {
  fail "clock corners: no slice clock pins or no registers on $memory_clock_net"
}
set view build/rwe_slice-$::env(VARIANT)/views/rwe_slice_$corner.clock
if {![file exists $view]} {
  fail "clock corners: $view missing"
}
set channel [open $view]
set block_latency [lindex [read $channel] 1]
close $channel
set pin_mean [expr {[clock_mean $pins] * 1e12}]
puts [format "clock corners: %s %s at %s, slice pins %.1f ps, slice registers %.1f ps, top registers %.1f ps (%d, %.1f to %.1f ps)" \
  $stage [string toupper $corner] $::env(VARIANT) $pin_mean [expr {$pin_mean + $block_latency}] \
  [expr {[clock_mean $registers] * 1e12}] [llength $registers] \
  [expr {[tcl::mathfunc::min {*}$registers] * 1e12}] [expr {[tcl::mathfunc::max {*}$registers] * 1e12}]]
