# Functional ECO on the routed top

source flow/lib/stage.tcl
source flow/repair.tcl

# Load the frozen design's final database
read_timing_views
read_db $::env(FECO_SOURCE)
set_timing_context
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
progress "feco: $::env(FECO_SOURCE) loaded"

# Index the registers by their name without the synthesis cell suffix
# Synthesis names a register after its signal and the kind of flop that it
# inferred, and the kind can change with the RTL (an enable that becomes a
# plain D input), so the database's register is found by the signal alone.
proc base_name {name} {
  set name [string map {\\ ""} $name]
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  return $name
}

# Name a new cell or net after its synthesis name, in plain characters
proc feco_name {name} {
  return feco_[regsub -all {[^A-Za-z0-9_]} $name _]
}
set registers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
    continue
  }
  set base [base_name [$inst getName]]
  if {[dict exists $registers $base]} {
    fail "feco: two registers named $base in the database"
  }
  dict set registers $base $inst
}
progress "feco: [dict size $registers] registers indexed"

# Nets whose pins the edits change, to be routed again
set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] 1
}

# Centre of the registers that the edits drive again
# Each leaf is tapped at the copy of its signal nearest to them.
set anchor_x {}
set anchor_y {}
set channel [open $::env(FECO_EDITS)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^feco_drive \{([^\}]+)\}} $line -> base] && [dict exists $registers $base]} {
    set box [[dict get $registers $base] getBBox]
    lappend anchor_x [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend anchor_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
close $channel
if {[llength $anchor_x] == 0} {
  fail "feco: the edits drive no register of the database"
}
set anchor [list [expr {[tcl::mathop::+ {*}$anchor_x] / [llength $anchor_x]}] \
  [expr {[tcl::mathop::+ {*}$anchor_y] / [llength $anchor_y]}]]

# Tap a leaf signal where it is nearest to the changed registers
# A register or port output often drives a tree of buffers that carry the
# same signal across the block. Joined at the register itself, the first
# trial on the final top loaded a minimum flop's output with a 258 ps wire
# to the new gates and missed the crossing's 1 ns bound by 450 ps. The
# net is taken from the register's net and the outputs of the plain
# buffers that it drives, whichever driver lies nearest to the registers
# that the edits change.
proc nearest_tap {net} {
  global anchor
  set best $net
  set best_distance inf
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    set points {}
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      } elseif {[$iterm isInputSignal] && [regexp {^BUFx} [[[$iterm getInst] getMaster] getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
    foreach bterm [$current getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach point $points {
      set distance [expr {abs([lindex $point 0] - [lindex $anchor 0]) + abs([lindex $point 1] - [lindex $anchor 1])}]
      if {$distance < $best_distance} {
        set best $current
        set best_distance $distance
      }
    }
  }
  return $best
}

# Find the net of a cone leaf or a new cone net
proc source_net {kind args} {
  global block registers
  switch $kind {
    net {
      set name [feco_name [lindex $args 0]]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
      }
      return $net
    }
    register {
      lassign $args base pin
      if {![dict exists $registers $base]} {
        fail "feco: register $base is not in the database"
      }
      set iterm [[dict get $registers $base] findITerm $pin]
    }
    port {
      set bterm [$block findBTerm [lindex $args 0]]
      if {$bterm eq "NULL"} {
        fail "feco: port [lindex $args 0] is not in the database"
      }
      set net [nearest_tap [$bterm getNet]]
      touch $net
      return $net
    }
    block {
      lassign $args name pin
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        fail "feco: block $name is not in the database"
      }
      set iterm [$inst findITerm $pin]
    }
    default {
      fail "feco: unknown leaf kind $kind"
    }
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "feco: leaf $kind $args has no net in the database"
  }
  set net [nearest_tap [$iterm getNet]]
  touch $net
  return $net
}

# Add a cone cell
set added {}
proc feco_cell {name master_name connections} {
  global block db added
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    fail "feco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master [feco_name $name]]
  if {$inst eq "NULL"} {
    fail "feco: could not create [feco_name $name]"
  }
  foreach connection $connections {
    set pin [lindex $connection 0]
    set net [source_net {*}[lrange $connection 1 end]]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend added $inst
}

# Drive a register pin from its new cone
set released {}
set renamed 0
proc feco_drive {base new_name pin source} {
  global registers released renamed
  if {![dict exists $registers $base]} {
    fail "feco: register $base is not in the database"
  }
  set inst [dict get $registers $base]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    lappend released $old
    $iterm disconnect
  }
  set net [source_net {*}$source]
  $iterm connect $net
  touch $net
  set new_name [regsub -all {([][])} $new_name {\\\1}]
  if {[$inst getName] ne $new_name} {
    puts "feco: register [$inst getName] renamed $new_name"
    if {![$inst rename $new_name]} {
      fail "feco: could not rename [$inst getName] to $new_name"
    }
    incr renamed
  }
  puts "feco: $new_name/$pin now driven by [$net getName]"
}

# Apply the edits
source $::env(FECO_EDITS)
progress "feco: [llength $added] cells added"

# Remove the cells that no longer drive anything
# Only cells of the old cones lose their loads, so a sweep that starts from
# the released register inputs removes those and nothing else.
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
set removed {}
set queue $released
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[catch {$net getName}] || [loads $net] > 0} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
      continue
    }
    set busy 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]] > 0} {
        set busy 1
      }
    }
    if {$busy} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      touch $input
      lappend queue $input
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
progress "feco: [llength $removed] cells of the old cones removed"
set channel [open $build_dir/feco_changes.txt w]
puts $channel "# Cells that the functional ECO added and removed (flow/feco.tcl)"
foreach inst $added {
  puts $channel "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name $removed {
  puts $channel "removed $name"
}
close $channel

# Place each new cell at the mean of the pins that it connects
# On a net that the ECO made, that is every other pin; on a net that it
# joined (a register output or a port), only the driver, since such a net
# can fan out across the block. Cells that connect only new cells take the
# mean of those, so the positions are refined a few times.
proc inst_point {inst} {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    if {![info exists ::feco_point([$inst getName])]} {
      return {}
    }
    return $::feco_point([$inst getName])
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc net_points {net inst} {
  set points {}
  set own [string match feco_* [$net getName]]
  foreach other [$net getITerms] {
    if {[$other getInst] eq $inst || (!$own && ![$other isOutputSignal])} {
      continue
    }
    set point [inst_point [$other getInst]]
    if {$point ne {}} {
      lappend points $point
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach point [net_points $net $inst] {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
      }
    }
    if {[llength $xs] > 0} {
      set ::feco_point([$inst getName]) [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}
foreach inst $added {
  if {![info exists ::feco_point([$inst getName])]} {
    fail "feco: no position for [$inst getName]"
  }
  $inst setLocation {*}$::feco_point([$inst getName])
  $inst setPlacementStatus PLACED
}

# Legalize the new cells with every other cell locked
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {60 20}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
foreach inst $added {
  lassign $::feco_point([$inst getName]) x0 y0
  lassign [$inst getLocation] x1 y1
  puts [format "feco: %s %s at (%.2f, %.2f) um" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

# Give the touched nets new guides
# Their wires are removed and the global router gives them new guides,
# while every other net keeps its guide and wires. The touched nets are then
# routed in detail around the held wires (flow/feco_route.py).
set channel [open $build_dir/6_1_feco_touched.txt w]
dict for {name value} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $channel $name
}
close $channel
progress "feco: [dict size $touched] nets to route"
route_globally $build_dir/6_1_feco_congestion.rpt
progress "feco: global route done"
save_stage 6_1_feco_placed
