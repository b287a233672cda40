# Scan chain stitching

source flow/$::env(LEVEL)/targets.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Read the chain count of this level
set package [open rtl/common/rwe_pkg.sv]
set package_text [read $package]
close $package
if {![regexp "$scan_chain_parameter = (\\d+);" $package_text -> chain_count]} {
  fail "scan: no $scan_chain_parameter in rwe_pkg"
}

# List the signal pins of one direction
proc signal_terms {inst direction} {
  set terms {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction} {
      lappend terms $iterm
    }
  }
  return $terms
}

# Recognize single-input cells (buffers and inverters)
proc single_input {inst} {
  expr {[llength [signal_terms $inst INPUT]] == 1 && [llength [signal_terms $inst OUTPUT]] == 1}
}

# Find the driver of a net, as {port bterm}, {cell iterm} or {none {}}
proc net_driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [list cell $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers [list port $bterm]
    }
  }
  if {[llength $drivers] > 1} {
    fail "scan: [$net getName] has [llength $drivers] drivers"
  }
  if {$drivers eq {}} {
    return {none {}}
  }
  return [lindex $drivers 0]
}

# Count the loads of a net, ports included
proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  return $loads
}

# Trace a clock net back to its port
# Buffers, inverters and clock gates are passed, so a gated flop counts as its root clock.
set clock_roots {}
proc clock_root {net} {
  global clock_roots
  set passed {}
  set root ""
  while {$net ne "NULL" && [llength $passed] < 32} {
    set name [$net getName]
    if {[dict exists $clock_roots $name]} {
      set root [dict get $clock_roots $name]
      break
    }
    lappend passed $name
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      set root [$driver getName]
      break
    }
    if {$kind ne "cell"} {
      break
    }
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[single_input $inst]} {
      set net [[lindex [signal_terms $inst INPUT] 0] getNet]
    } else {
      break
    }
  }
  foreach name $passed {
    dict set clock_roots $name $root
  }
  return $root
}

# Trace a net back through buffers to a tie cell
proc constant_source {net} {
  while {$net ne "NULL"} {
    lassign [net_driver $net] kind driver
    if {$kind ne "cell"} {
      return ""
    }
    set inst [$driver getInst]
    if {[signal_terms $inst INPUT] eq {} && [llength [signal_terms $inst OUTPUT]] == 1} {
      return $inst
    }
    if {![single_input $inst]} {
      return ""
    }
    set net [[lindex [signal_terms $inst INPUT] 0] getNet]
  }
  return ""
}

# Remove buffers and tie cells left without loads, back along their inputs
set removed_buffers 0
set removed_ties 0
proc remove_unloaded {net} {
  global removed_buffers removed_ties
  while {$net ne "NULL" && [net_loads $net] == 0 && [$net getBTerms] eq {}} {
    lassign [net_driver $net] kind driver
    if {$kind ne "cell"} {
      return
    }
    set inst [$driver getInst]
    set inputs [signal_terms $inst INPUT]
    if {$inputs eq {} && [llength [signal_terms $inst OUTPUT]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed_ties
      return
    }
    if {![single_input $inst]} {
      return
    }
    set input_net [[lindex $inputs 0] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed_buffers
    set net $input_net
  }
}

# Drop the escapes from a database name
proc plain_name {name} {
  string map {\\ ""} $name
}

# Find the center of a box or a pin, in database units
proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc pin_center {bterm} {
  center [[lindex [$bterm getBPins] 0] getBBox]
}

# Format counts and ranges for the progress lines
proc plural {count noun} {
  expr {$count == 1 ? "1 $noun" : "$count ${noun}s"}
}

proc span {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  expr {$low == $high ? $low : "$low to $high"}
}

# Collect the flops and their clocks
# Flops without scan must have an asynchronous set or reset (the synchronizers).
set scan_flops {}
set flop_clock {}
set unscanned 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst findITerm CLK] eq "NULL" || [$inst findITerm GCLK] ne "NULL"} {
    continue
  }
  if {[$inst findITerm QN] eq "NULL" && [$inst findITerm Q] eq "NULL"} {
    continue
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    fail "scan: no clock port found behind [$inst getName]"
  }
  dict set flop_clock [$inst getName] $clock
  if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
    if {[$inst findITerm QN] eq "NULL"} {
      fail "scan: [$master getName] has no QN"
    }
    if {[[$inst findITerm SE] getNet] eq "NULL"} {
      fail "scan: [$inst getName] has no scan enable"
    }
    lappend scan_flops $inst
  } elseif {[$inst findITerm SETN] ne "NULL" || [$inst findITerm RESETN] ne "NULL"} {
    incr unscanned
  } else {
    fail "scan: [$inst getName] ([$master getName]) is a flop without scan"
  }
}
puts "scan: [llength $scan_flops] scan flops, $unscanned with asynchronous set or reset left out"

# Group the scan flops by clock
set domains {}
foreach inst $scan_flops {
  dict lappend domains [dict get $flop_clock [$inst getName]] $inst
}
dict for {clock flops} $domains {
  puts "scan: clock $clock, [llength $flops] flops"
}

# Mark the first stage of every crossing
# A flop whose D comes from a flop of another clock, through buffers or inverters at most, is the first stage of a
# synchronizer or crossing. It must not drive scan_out, to keep its output load small.
set first_stages {}
foreach inst $scan_flops {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind ne "cell"} {
      break
    }
    set source [$driver getInst]
    if {[dict exists $flop_clock [$source getName]]} {
      if {[dict get $flop_clock [$source getName]] ne [dict get $flop_clock [$inst getName]]} {
        dict set first_stages [$inst getName] 1
      }
      break
    }
    if {![single_input $source]} {
      break
    }
    set net [[lindex [signal_terms $source INPUT] 0] getNet]
  }
}
puts "scan: [plural [dict size $first_stages] "crossing first stage"] among the scan flops"

# Find the chain ports of this level
# A scan input without loads and a scan output on a constant belong to the level's own chains. The others are
# wired to the slices already.
set inputs {}
set outputs {}
set tie_cells {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> direction bit]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    fail "scan: [$bterm getName] has no net"
  }
  if {$direction eq "in" && [net_loads $net] == 0} {
    dict set inputs $bit $bterm
  } elseif {$direction eq "out"} {
    set tie [constant_source $net]
    if {$tie ne ""} {
      dict set outputs $bit $bterm
      dict set tie_cells [$tie getName] 1
    }
  }
}
set bits [lsort -integer [dict keys $inputs]]
if {$bits ne [lsort -integer [dict keys $outputs]]} {
  fail "scan: free scan inputs {$bits} differ from tied scan outputs {[lsort -integer [dict keys $outputs]]}"
}
if {[llength $bits] != $chain_count} {
  fail "scan: [llength $bits] free chain ports, $scan_chain_parameter is $chain_count"
}
puts "scan: chain ports [lindex $bits 0] to [lindex $bits end], tied off through\
  [join [lmap name [dict keys $tie_cells] {plain_name $name}] {, }]"

# Share the chains among the clocks
# Each extra chain goes to the clock with the longest chains, which keeps the longest chain as short as possible.
if {[dict size $domains] > $chain_count} {
  fail "scan: [dict size $domains] clocks for $chain_count chains"
}
set chains_of {}
dict for {clock flops} $domains {
  dict set chains_of $clock 1
}
for {set spare [expr {$chain_count - [dict size $domains]}]} {$spare > 0} {incr spare -1} {
  set worst ""
  set worst_length 0
  dict for {clock flops} $domains {
    set length [expr {([llength $flops] + [dict get $chains_of $clock] - 1) / [dict get $chains_of $clock]}]
    if {$length > $worst_length} {
      set worst $clock
      set worst_length $length
    }
  }
  dict incr chains_of $worst
}

# Locate the pins and the die edge they sit on
set pin_x 0.0
set pin_y 0.0
foreach bit $bits {
  foreach bterm [list [dict get $inputs $bit] [dict get $outputs $bit]] {
    lassign [pin_center $bterm] x y
    set pin_x [expr {$pin_x + $x / (2.0 * $dbu * [llength $bits])}]
    set pin_y [expr {$pin_y + $y / (2.0 * $dbu * [llength $bits])}]
  }
}
set die [$block getDieArea]
set edges [list \
  [list [expr {$pin_y - [$die yMin] / double($dbu)}] {1 0} {0 1}] \
  [list [expr {[$die yMax] / double($dbu) - $pin_y}] {1 0} {0 -1}] \
  [list [expr {$pin_x - [$die xMin] / double($dbu)}] {0 1} {1 0}] \
  [list [expr {[$die xMax] / double($dbu) - $pin_x}] {0 1} {-1 0}]]
lassign [lindex [lsort -real -index 0 $edges] 0] -> along inward
lassign $along along_x along_y
lassign $inward inward_x inward_y

# Describe each flop by its direction and distance from the pins
# The angle runs from -90 to +90 degrees along the pin edge.
set flop_place {}
foreach inst $scan_flops {
  lassign [center [$inst getBBox]] x y
  set dx [expr {$x / $dbu - $pin_x}]
  set dy [expr {$y / $dbu - $pin_y}]
  set angle [expr {atan2($dx * $along_x + $dy * $along_y, $dx * $inward_x + $dy * $inward_y)}]
  dict set flop_place [$inst getName] [list $angle [expr {hypot($dx, $dy)}]]
}

# Cut each clock's flops into wedges around the pins, one a chain
set wedges {}
dict for {clock flops} $domains {
  set sorted {}
  foreach inst $flops {
    lappend sorted [list [lindex [dict get $flop_place [$inst getName]] 0] $inst]
  }
  set sorted [lsort -real -index 0 $sorted]
  set count [dict get $chains_of $clock]
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set length [expr {[llength $sorted] / $count + ($chain < [llength $sorted] % $count)}]
    set members [lrange $sorted $start [expr {$start + $length - 1}]]
    set angle_sum 0.0
    foreach member $members {
      set angle_sum [expr {$angle_sum + [lindex $member 0]}]
    }
    lappend wedges [list [expr {$angle_sum / $length}] $clock [lmap member $members {lindex $member 1}]]
    incr start $length
  }
}

# Give the wedges the chain ports in the same order along the edge
set ports {}
foreach bit $bits {
  lassign [pin_center [dict get $inputs $bit]] in_x in_y
  lassign [pin_center [dict get $outputs $bit]] out_x out_y
  set in_along [expr {($in_x * $along_x + $in_y * $along_y) / $dbu}]
  set out_along [expr {($out_x * $along_x + $out_y * $along_y) / $dbu}]
  lappend ports [list [expr {($in_along + $out_along) / 2}] $bit [expr {$in_along <= $out_along}]]
}
set ports [lsort -real -index 0 $ports]
set wedges [lsort -real -index 0 $wedges]

# Order one half of a wedge in bands across it
# Bands are about half a flop pitch deep. The outward half runs from the pins, the other half back to them, and
# the band directions alternate so that the two halves meet at the far end.
proc serpentine {flops outward low_outward} {
  global flop_place cell_height
  set angles {}
  set radii {}
  foreach inst $flops {
    lassign [dict get $flop_place [$inst getName]] angle radius
    lappend angles $angle
    lappend radii $radius
  }
  set spread [expr {max([tcl::mathfunc::max {*}$angles] - [tcl::mathfunc::min {*}$angles], 1e-3)}]
  set area [expr {0.5 * $spread * ([tcl::mathfunc::max {*}$radii] ** 2 - [tcl::mathfunc::min {*}$radii] ** 2)}]
  set depth [expr {max($cell_height, 0.5 * sqrt($area / [llength $flops]))}]

  set bands {}
  foreach inst $flops angle $angles radius $radii {
    dict lappend bands [expr {int($radius / $depth)}] [list $angle $inst]
  }
  set band_order [lsort -integer [dict keys $bands]]
  if {!$outward} {
    set band_order [lreverse $band_order]
  }
  set order {}
  set last [expr {[llength $band_order] - 1}]
  for {set position 0} {$position <= $last} {incr position} {
    set band [lindex $band_order $position]
    set step [expr {$outward ? $last - $position : $position}]
    set rising [expr {($step % 2 == 0) == $low_outward}]
    set members [lsort -real -index 0 [dict get $bands $band]]
    if {!$rising} {
      set members [lreverse $members]
    }
    lappend order {*}[lmap member $members {lindex $member 1}]
  }
  return $order
}

# Run each chain out from scan_in and back to scan_out
set chains {}
foreach wedge $wedges port $ports {
  lassign $wedge -> clock flops
  lassign $port -> bit input_low
  set half [expr {([llength $flops] + 1) / 2}]
  set low [lrange $flops 0 [expr {$half - 1}]]
  set high [lrange $flops $half end]
  if {$input_low} {
    set order [concat [serpentine $low 1 1] [serpentine $high 0 1]]
  } else {
    set order [concat [serpentine $high 1 0] [serpentine $low 0 0]]
  }

  # Keep a crossing first stage off the chain end
  set end [expr {[llength $order] - 1}]
  while {$end >= 0 && [dict exists $first_stages [[lindex $order $end] getName]]} {
    incr end -1
  }
  if {$end < 0} {
    fail "scan: chain $bit has only crossing first stages"
  }
  set skipped [expr {[llength $order] - 1 - $end}]
  if {$skipped > 0} {
    set tail [lindex $order $end]
    set order [concat [lreplace $order $end $end] [list $tail]]
    puts "scan: chain $bit ends on [plain_name [$tail getName]] instead of [plural $skipped "crossing first stage"]"
  }
  if {[llength $order] > $max_chain_length} {
    fail "scan: chain $bit holds [llength $order] flops, more than $max_chain_length"
  }
  lappend chains [list $bit $clock $order]
}

# Stitch the chains
# Each SI leaves the flop's own QN for the previous flop's QN, or for scan_in on the first flop. The last QN takes
# over scan_out from the tied constant.
set new_nets 0
foreach chain $chains {
  lassign $chain bit clock order
  set previous_net [[dict get $inputs $bit] getNet]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    set old_net [$scan_input getNet]
    if {$old_net ne "NULL"} {
      $scan_input disconnect
      remove_unloaded $old_net
    }
    $scan_input connect $previous_net

    set output [$inst findITerm QN]
    set previous_net [$output getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "scan_q_${bit}_[incr new_nets]"]
      $output connect $previous_net
    }
  }
  set port [dict get $outputs $bit]
  set old_net [$port getNet]
  $port disconnect
  $port connect $previous_net
  remove_unloaded $old_net
}
puts "scan: removed [plural $removed_buffers buffer] and [plural $removed_ties "tie cell"] left without loads"
foreach name [dict keys $tie_cells] {
  if {[$block findInst $name] ne "NULL"} {
    puts "scan: tie cell [plain_name $name] kept for its other loads"
  }
}

# Trace every chain from scan_in to scan_out
foreach chain $chains {
  lassign $chain bit clock order
  set net [[dict get $inputs $bit] getNet]
  foreach inst [concat $order [list ""]] {
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [[$iterm getInst] findITerm SE] ne "NULL"} {
        lappend next [$iterm getInst]
      }
    }
    if {$inst eq ""} {
      break
    }
    if {$next ne [list $inst]} {
      fail "scan: chain $bit breaks at [plain_name [$inst getName]]"
    }
    set net [[$inst findITerm QN] getNet]
  }
  set ends [lmap bterm [$net getBTerms] {$bterm getName}]
  if {$next ne {} || "scan_out\[$bit\]" ni $ends} {
    fail "scan: chain $bit does not end on scan_out\[$bit\]"
  }
}
puts "scan: every chain traced from scan_in to scan_out"

# Report the lengths and the chain wire
set lengths [lmap chain $chains {llength [lindex $chain 2]}]
puts "scan: [plural [llength $chains] chain], [span $lengths] flops"
dict for {clock flops} $domains {
  set clock_lengths {}
  foreach chain $chains {
    if {[lindex $chain 1] eq $clock} {
      lappend clock_lengths [llength [lindex $chain 2]]
    }
  }
  puts "scan: clock $clock, [plural [llength $clock_lengths] chain] of [span $clock_lengths] flops"
}
set wire 0.0
set longest 0.0
foreach chain $chains {
  lassign $chain bit clock order
  set points [list [pin_center [dict get $inputs $bit]]]
  foreach inst $order {
    lappend points [center [$inst getBBox]]
  }
  lappend points [pin_center [dict get $outputs $bit]]
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x0 y0
    lassign [lindex $points $i] x1 y1
    set link [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
    set wire [expr {$wire + $link}]
    set longest [expr {max($longest, $link)}]
  }
}
puts [format "scan: chain wire %.2f mm, longest link %.1f um" [expr {$wire / 1000}] $longest]

# Write the chain list for the shift simulation
set channel [open $build_dir/scan_chains.txt w]
puts $channel "# chain clock length first_flop last_flop"
foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain bit clock order
  puts $channel "$bit $clock [llength $order] [plain_name [[lindex $order 0] getName]]\
    [plain_name [[lindex $order end] getName]]"
}
close $channel
puts "scan: chains listed in $build_dir/scan_chains.txt"
