# Clock tree helpers: branch arrivals, delay chains and macro clock drivers
#
# A branch is the set of registers behind one clock gate, or the registers
# that no gate drives (the free-running branch). Arrivals are the rising
# edge's latest arrival at the clock pin, at the slow corner, read from the
# timer after the tree is marked built.

proc clock_out_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && ![$iterm isSpecial]} {
      return $iterm
    }
  }
  return ""
}

proc clock_is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

proc clock_is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Sinks below a net, through buffers, stopping at clock gates and macros
proc clock_sinks {net} {
  set sinks {}
  if {$net eq "NULL" || $net eq ""} {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[clock_is_buffer $inst]} {
      set out [clock_out_iterm $inst]
      if {$out ne "" && [$out getNet] ne "NULL"} {
        lappend sinks {*}[clock_sinks [$out getNet]]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Nets of a tree below a net, through buffers, the net itself first
proc clock_tree_nets {net} {
  if {$net eq "NULL" || $net eq ""} {
    return {}
  }
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[clock_is_buffer $inst]} {
      set out [clock_out_iterm $inst]
      if {$out ne "" && [$out getNet] ne "NULL"} {
        lappend nets {*}[clock_tree_nets [$out getNet]]
      }
    }
  }
  return $nets
}

proc clock_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Latest rising arrival at a pin, in seconds, at the given corner
proc clock_arrival {iterm {scene ss}} {
  set pin [sta::find_pin [clock_pin_name $iterm]]
  if {$pin eq "NULL" || $pin eq ""} {
    fail "clock: no timing pin for [clock_pin_name $iterm]"
  }
  set best ""
  foreach vertex [$pin vertices] {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path ne "NULL" && $path ne ""} {
      set arrival [$path arrival]
      if {$best eq "" || $arrival > $best} {
        set best $arrival
      }
    }
  }
  if {$best eq ""} {
    fail "clock: no clock arrival at [clock_pin_name $iterm]"
  }
  return $best
}

# Arrival at a net: at its driving pin, or zero at a port
proc clock_net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [clock_arrival $iterm]
    }
  }
  return 0.0
}

proc clock_mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / max(1, [llength $values])}]
}

# Branches below the root net: a list of {name anchor sinks}, where the
# anchor is the pin ahead of which a delay chain goes: a gate's clock pin, or
# for the free-running registers the input of each highest buffer whose tree
# holds free-running registers only (or the register's own pin, where it
# hangs on a net that also feeds gates).
proc clock_branches {root_net} {
  set branches {}
  set free {}
  foreach iterm [clock_sinks $root_net] {
    set inst [$iterm getInst]
    if {[clock_is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      set sinks {}
      foreach sink [clock_sinks [[clock_out_iterm $inst] getNet]] {
        if {![[[$sink getInst] getMaster] isBlock]} {
          lappend sinks $sink
        }
      }
      lappend branches [list [$inst getName] $iterm $sinks]
    } elseif {![[$inst getMaster] isBlock]} {
      lappend free $iterm
    }
  }
  set index 0
  foreach group [clock_free_groups $root_net $free] {
    lassign $group anchor sinks
    lappend branches [list free_[incr index] $anchor $sinks]
  }
  return $branches
}

# Groups of free-running registers, each under one anchor
proc clock_free_groups {root_net free} {
  set wanted [dict create]
  foreach iterm $free {
    dict set wanted [clock_pin_name $iterm] 1
  }
  set groups {}
  set covered [dict create]
  # Nets are listed root first, so a buffer is met before those below it
  foreach net [clock_tree_nets $root_net] {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $covered [$inst getName]]} {
        continue
      }
      if {[clock_is_buffer $inst]} {
        set out [clock_out_iterm $inst]
        if {$out eq "" || [$out getNet] eq "NULL"} {
          continue
        }
        set sinks [clock_sinks [$out getNet]]
        if {[llength $sinks] == 0} {
          continue
        }
        set pure 1
        foreach sink $sinks {
          if {![dict exists $wanted [clock_pin_name $sink]]} {
            set pure 0
            break
          }
        }
        if {$pure} {
          lappend groups [list $iterm $sinks]
          foreach below [clock_tree_nets [$out getNet]] {
            foreach other [$below getITerms] {
              dict set covered [[$other getInst] getName] 1
            }
          }
        }
      } elseif {[dict exists $wanted [clock_pin_name $iterm]]} {
        lappend groups [list $iterm [list $iterm]]
        dict set covered [$inst getName] 1
      }
    }
  }
  return $groups
}

proc clock_branch_mean {branch} {
  set arrivals {}
  foreach sink [lindex $branch 2] {
    lappend arrivals [clock_arrival $sink]
  }
  return [clock_mean $arrivals]
}

proc clock_branch_report {root_net {channel stdout}} {
  foreach branch [clock_branches $root_net] {
    lassign $branch name anchor sinks
    set arrivals {}
    foreach sink $sinks {
      lappend arrivals [clock_arrival $sink]
    }
    puts $channel [format "branch %-32s registers %5d  mean %6.1f  min %6.1f  max %6.1f ps" \
      $name [llength $sinks] [expr {[clock_mean $arrivals] * 1e12}] \
      [expr {[tcl::mathfunc::min {*}$arrivals] * 1e12}] [expr {[tcl::mathfunc::max {*}$arrivals] * 1e12}]]
  }
}

# Put a buffer ahead of one load pin, beside it
set ::clock_cell_count 0
proc clock_insert_ahead {iterm master prefix} {
  lassign [$iterm getAvgXY] found x y
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set name ${prefix}_[incr ::clock_cell_count]
  # The command appends a number to the names it is given
  set made [insert_buffer -buffer_cell $master -load_pins [list [sta::find_pin [clock_pin_name $iterm]]] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name $name -net_name ${name}_net]
  set inst [[ord::get_db_block] findInst [get_full_name $made]]
  if {$inst eq "NULL"} {
    fail "clock: insert_buffer made no $name ahead of [clock_pin_name $iterm]"
  }
  return $inst
}

proc clock_update {} {
  estimate_parasitics -placement
  report_worst_slack -max > /dev/null
}

# Leaf groups below a root net, through buffers and gates: for each net that
# drives register clock pins, {name anchor sinks}. The anchor is the input of
# the net's driver where every load of the net is a register, or else each
# register's own pin.
proc clock_leaf_groups {root_net} {
  set groups {}
  set nets [list $root_net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers {}
    set mixed 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[clock_is_buffer $inst] || ([clock_is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK")} {
        set out [clock_out_iterm $inst]
        if {$out ne "" && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
          set mixed 1
        }
      } elseif {![[$inst getMaster] isBlock]} {
        lappend registers $iterm
      }
    }
    if {[llength $registers] == 0} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {!$mixed && $driver ne "" && [clock_is_buffer $driver]} {
      lappend groups [list [$driver getName] [$driver findITerm A] $registers]
    } elseif {!$mixed && $driver ne "" && [clock_is_gate $driver]} {
      lappend groups [list [$driver getName] [$driver findITerm CLK] $registers]
    } else {
      foreach iterm $registers {
        lappend groups [list [clock_pin_name $iterm] $iterm [list $iterm]]
      }
    }
  }
  return $groups
}

proc clock_group_mean {group} {
  set arrivals {}
  foreach sink [lindex $group 2] {
    lappend arrivals [clock_arrival $sink]
  }
  return [clock_mean $arrivals]
}

# Weighted quantile of group means
proc clock_goal {groups means quantile} {
  set pairs {}
  set total 0
  foreach group $groups mean $means {
    set weight [llength [lindex $group 2]]
    lappend pairs [list $mean $weight]
    incr total $weight
  }
  set count 0
  foreach pair [lsort -real -index 0 $pairs] {
    incr count [lindex $pair 1]
    if {$count >= $quantile * $total} {
      return [lindex $pair 0]
    }
  }
  return [lindex [lindex [lsort -real -index 0 $pairs] end] 0]
}

# Balance groups at the slow corner
# Each group whose mean arrival lies before the goal by more than half a
# delay buffer gets a chain of delay buffers ahead of its anchor. The goal is
# a quantile of the group means, weighted by register count, fixed in the
# first round. A few rounds settle the chain lengths.
set ::clock_step 20e-12
proc clock_balance_groups {kind root_net master quantile {rounds 3}} {
  set goal ""
  set inserted 0
  for {set round 1} {$round <= $rounds} {incr round} {
    clock_update
    set groups [expr {$kind eq "branch" ? [clock_branches $root_net] : [clock_leaf_groups $root_net]}]
    set means {}
    foreach group $groups {
      lappend means [clock_group_mean $group]
    }
    if {$goal eq ""} {
      set goal [clock_goal $groups $means $quantile]
    }
    set changed 0
    set steps {}
    foreach group $groups mean $means {
      lassign $group name anchor sinks
      set count [expr {int(round(($goal - $mean) / $::clock_step))}]
      for {set i 0} {$i < $count} {incr i} {
        clock_insert_ahead $anchor $master clkbal
      }
      if {$count > 0} {
        incr changed
        incr inserted $count
      }
    }
    puts [format "clock: %s round %d, goal %.1f ps, %d of %d groups delayed" \
      $kind $round [expr {$goal * 1e12}] $changed [llength $groups]]
    if {$changed == 0} {
      break
    }
  }
  puts "clock: $kind balance inserted $inserted delay buffers"
  return $goal
}

# Drive each macro clock pin from a buffer of its own
# The driver's input taps the free-running tree at the net whose arrival
# plus one driver delay comes closest to the wanted arrival without passing
# it, weighted by distance; a delay chain then makes up the rest.
proc clock_drive_macros {iterms root_net driver master wanted} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  clock_update
  # Free-running nets: the root and every net that no gate drives
  set candidates {}
  foreach net [clock_tree_nets $root_net] {
    set driver_iterm ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver_iterm $iterm
      }
    }
    if {$driver_iterm eq ""} {
      set xy [list 0 0]
      set arrival 0.0
    } else {
      set xy [lrange [$driver_iterm getAvgXY] 1 2]
      set arrival [clock_arrival $driver_iterm]
    }
    lappend candidates [list $net $arrival {*}$xy]
  }
  set drivers {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    # The driver, beside the pin
    set name clkmacro_[incr ::clock_cell_count]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $driver] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [clock_out_iterm $inst] connect $net
    $iterm connect $net
    lappend drivers [list $iterm $inst]
  }
  clock_update
  # A rough driver delay, from the first driver fed at the root
  foreach pair $drivers {
    lassign $pair iterm inst
    set best ""
    set best_cost 0
    lassign [$iterm getAvgXY] found x y
    foreach candidate $candidates {
      lassign $candidate net arrival cx cy
      set distance [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]
      # 1 ps a micrometre stands for the wire to the driver
      set reach [expr {$arrival + 1e-12 * $distance}]
      if {$reach > $wanted - 20e-12} {
        continue
      }
      set cost [expr {($wanted - $reach) + 0.5e-12 * $distance}]
      if {$best eq "" || $cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    if {$best eq ""} {
      set best $root_net
    }
    [$inst findITerm A] connect $best
    puts "clock: [clock_pin_name $iterm] driven by [$inst getName] from [$best getName]"
  }
  # Delay chains ahead of each driver to meet the wanted arrival
  for {set round 1} {$round <= 3} {incr round} {
    clock_update
    set changed 0
    foreach pair $drivers {
      lassign $pair iterm inst
      set deficit [expr {$wanted - [clock_arrival $iterm]}]
      set count [expr {int(round($deficit / $::clock_step))}]
      if {$count <= 0} {
        continue
      }
      for {set i 0} {$i < $count} {incr i} {
        clock_insert_ahead [$inst findITerm A] $master clkmacro
      }
      incr changed
    }
    if {$changed == 0} {
      break
    }
  }
  clock_update
  foreach pair $drivers {
    lassign $pair iterm inst
    puts [format "clock: %s at %.1f ps, wanted %.1f ps" [clock_pin_name $iterm] \
      [expr {[clock_arrival $iterm] * 1e12}] [expr {$wanted * 1e12}]]
  }
}

# Clock spine for hardened blocks
# A repeated trunk runs east from the clock port at the height of the blocks'
# clock pins, with one driver for each column of pins that lie within the
# given distance of one another in x. Delay chains ahead of the early drivers
# then balance the columns. Returns the trunk's first repeater.
proc clock_spine {root_net iterms repeater driver master pitch column_width} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  # Columns of pins, west to east
  set pins {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend pins [list $x $y $iterm]
  }
  set columns {}
  foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin x y iterm
    if {[llength $columns] > 0 && $x - [lindex $columns end 0] <= $column_width * $dbu} {
      lset columns end 2 [concat [lindex $columns end 2] [list $iterm]]
      lset columns end 1 [expr {[lindex $columns end 1] + $y}]
    } else {
      lappend columns [list $x $y [list $iterm]]
    }
  }

  # Trunk height, at the mean height of the pins
  set sum 0
  foreach pin $pins {
    incr sum [lindex $pin 1]
  }
  set trunk_y [expr {$sum / [llength $pins]}]
  set port_box [[lindex [[lindex [$root_net getBTerms] 0] getBPins] 0] getBBox]
  set east [lindex $columns end 0]

  # Repeaters from the port eastwards
  set repeaters {}
  set x [$port_box xMin]
  set index 0
  set net $root_net
  while {1} {
    set name clkspine_[incr index]
    set inst [odb::dbInst_create $block [$db findMaster $repeater] $name]
    $inst setLocation $x $trunk_y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [clock_out_iterm $inst] connect $net
    lappend repeaters [list $x $inst $net]
    if {$x >= $east} {
      break
    }
    set x [expr {min($x + round($pitch * $dbu), $east)}]
  }

  # One driver for each column, fed by the nearest repeater at or west of it
  set drivers {}
  foreach column $columns {
    lassign $column x ysum column_iterms
    set feed [lindex $repeaters 0 2]
    foreach entry $repeaters {
      if {[lindex $entry 0] <= $x} {
        set feed [lindex $entry 2]
      }
    }
    set name clkcolumn_[incr index]
    set inst [odb::dbInst_create $block [$db findMaster $driver] $name]
    $inst setLocation $x $trunk_y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $feed
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [clock_out_iterm $inst] connect $net
    foreach iterm $column_iterms {
      $iterm connect $net
    }
    lappend drivers [list $inst $column_iterms]
  }
  puts "clock: spine of [llength $repeaters] repeaters and [llength $drivers] column drivers"

  # Balance the columns
  for {set round 1} {$round <= 3} {incr round} {
    clock_update
    set means {}
    foreach entry $drivers {
      set arrivals {}
      foreach iterm [lindex $entry 1] {
        lappend arrivals [clock_arrival $iterm]
      }
      lappend means [clock_mean $arrivals]
    }
    set goal [tcl::mathfunc::max {*}$means]
    set changed 0
    foreach entry $drivers mean $means {
      set count [expr {int(round(($goal - $mean) / $::clock_step))}]
      for {set i 0} {$i < $count} {incr i} {
        clock_insert_ahead [[lindex $entry 0] findITerm A] $master clkcolumn
      }
      if {$count > 0} {
        incr changed
      }
    }
    if {$changed == 0} {
      break
    }
  }
  return [lindex $repeaters 0 1]
}

# Split long clock nets
# A tree net whose loads span more than the given distance (half-perimeter,
# um) gets one more level: its loads are cut into groups along the net's
# longer side, a group for every such distance, and each group gets a buffer
# at its centre. The broadcast capture branch's level-1 net (13 loads over
# 85 by 85 um on one BUFx8) was estimated 40 ps short of its routed delay and
# 96 ps short at its latest register (run slice-r2), since the wire's delay
# grows with the square of its length.
proc clock_split_long_nets {master max_span {min_loads 4}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set split 0
  set made 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      } elseif {[$iterm getIoType] eq "INPUT"} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] < $min_loads} {
      continue
    }
    if {!([clock_is_buffer $driver] || [clock_is_gate $driver])} {
      continue
    }
    set points {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $x $y $iterm]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$width + $height <= $max_span} {
      continue
    }
    set count [expr {min([llength $loads] / 2, int(ceil(($width + $height) / $max_span)))}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set size [expr {int(ceil([llength $sorted] / double($count)))}]
    for {set first 0} {$first < [llength $sorted]} {incr first $size} {
      set group [lrange $sorted $first [expr {$first + $size - 1}]]
      set pins {}
      set sx 0.0
      set sy 0.0
      foreach point $group {
        lassign $point x y iterm
        lappend pins [sta::find_pin [clock_pin_name $iterm]]
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set name clksplit_[incr ::clock_cell_count]
      insert_buffer -buffer_cell $master -load_pins $pins \
        -location [list [expr {$sx / [llength $group] / $dbu}] [expr {$sy / [llength $group] / $dbu}]] \
        -buffer_name $name -net_name ${name}_net
      incr made
    }
    incr split
  }
  puts "clock: $split long nets split with $made buffers"
}

# Mean arrival over the registers below a net, through buffers and gates
proc clock_register_mean {iterm} {
  set arrivals {}
  foreach group [clock_leaf_groups [$iterm getNet]] {
    foreach sink [lindex $group 2] {
      lappend arrivals [clock_arrival $sink]
    }
  }
  if {[llength $arrivals] == 0} {
    fail "clock: no registers below [clock_pin_name $iterm]"
  }
  return [clock_mean $arrivals]
}

# Drivers of the nets that reach the given block clock pins
proc clock_column_drivers {block_iterms} {
  set drivers {}
  foreach iterm $block_iterms {
    foreach other [[$iterm getNet] getITerms] {
      if {[$other getIoType] eq "OUTPUT" && [lsearch -exact $drivers [$other getInst]] < 0} {
        lappend drivers [$other getInst]
      }
    }
  }
  return $drivers
}

# Remove the buffers upstream of a net that drives nothing
proc clock_remove_dangling {net} {
  set removed 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![clock_is_buffer $driver]} {
      break
    }
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $next
  }
  return $removed
}

# Hang the register tree on a driver of its own
# The clock port's loads from before the spine, followed through the wire
# buffers that the tree builder put after the port, move to a driver that
# stands beside the column driver nearest to them and shares its input,
# after the column's balance chain. The wire buffers left driving nothing
# are removed.
proc clock_register_tap {port_iterms block_iterms master} {
  set block [ord::get_db_block]
  set loads {}
  set pending $port_iterms
  while {[llength $pending] > 0} {
    set iterm [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set inst [$iterm getInst]
    if {[clock_is_buffer $inst] && [string match wire* [$inst getName]]} {
      foreach next [[[clock_out_iterm $inst] getNet] getITerms] {
        if {[$next getIoType] eq "INPUT"} {
          lappend pending $next
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    fail "clock: no register tree on the clock port"
  }
  set sum_x 0
  foreach iterm $loads {
    incr sum_x [lindex [[$iterm getInst] getLocation] 0]
  }
  set load_x [expr {$sum_x / [llength $loads]}]
  set nearest ""
  foreach driver [clock_column_drivers $block_iterms] {
    set distance [expr {abs([lindex [$driver getLocation] 0] - $load_x)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $driver
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    fail "clock: no column driver for the register tree"
  }
  lassign [$nearest getLocation] x y
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkregtap]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect [[$nearest findITerm A] getNet]
  set net [odb::dbNet_create $block clkregtap_net]
  $net setSigType CLOCK
  [clock_out_iterm $inst] connect $net
  set old_nets {}
  foreach iterm $loads {
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  }
  set removed 0
  foreach old_net [lsort -unique $old_nets] {
    incr removed [clock_remove_dangling $old_net]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "clock: %d register tree roots fed beside %s at x %.1f um, %.1f um from their mean x, %d wire buffers removed" \
    [llength $loads] [$nearest getName] [expr {$x / double($dbu)}] [expr {$nearest_distance / double($dbu)}] $removed]
  return $inst
}
