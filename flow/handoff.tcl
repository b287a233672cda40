# Hand-off views of a level

source flow/lib/stage.tcl
source flow/bands.tcl

set view $::env(HANDOFF_VIEW)
set corner [expr {$view eq "timing" ? $::env(HANDOFF_CORNER) : "ss"}]
set mode [expr {$view eq "timing" ? "func" : $::env(HANDOFF_MODE)}]
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

# Load one corner only
# With several corners loaded, the fast view would get the slow corner's
# clock-to-output delays.
read_timing_views $corner
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final.spef
progress "handoff: $design_name loaded at $corner"

# Leave the input drivers out
# write_timing_model adds the clock port's driver delay to every arc, and the
# chip brings drivers of its own. The slice's port file skips them with
# timing_view set, but the top's has no such switch, so set_driving_cell
# does nothing in this session.
proc ::sta::set_driving_cell {args} {}
proc ::set_driving_cell {args} {}
set ::timing_view 1
set ::clock_tree_built 1

# Keep scan_en free for the timing views only
# A constant on scan_en removes its arcs from the view, and the chip times
# its scan enable against them. The constraints are written as the mode
# holds it.
set ::scan_enable_free [expr {$view eq "timing"}]

# Read the mode's constraints, failing on any warning
set mode_sdc constraints/$design_name.$mode.sdc
sta::redirect_string_begin
set status [catch {read_sdc $mode_sdc} message]
set warnings [sta::redirect_string_end]
puts -nonewline $warnings
if {$status != 0} {
  fail "handoff: $mode_sdc: $message"
}
if {[regexp {\[(WARNING|ERROR) STA-} $warnings]} {
  fail "handoff: warnings while reading $mode_sdc"
}
progress "handoff: $mode_sdc read"

# Write the mode's constraints
if {$view eq "constraints"} {
  set sdc_path $handoff_dir/$design_name.$mode.sdc
  write_sdc -no_timestamp -digits 3 $sdc_path.new
  if {![catch {exec grep -c set_driving_cell $sdc_path.new}]} {
    fail "handoff: $sdc_path.new still models input drivers"
  }
  file rename -force $sdc_path.new $sdc_path
  progress "handoff: $sdc_path"
  exit 0
}

# Record the mean register arrival of every clock
set channel [open $handoff_dir/${design_name}_$corner.clock w]
foreach clock [lsort [lmap entry [all_clocks] {get_name $entry}]] {
  set arrival [mean_clock_arrival $clock]
  puts $channel "$clock $arrival"
  progress "handoff: mean register arrival of $clock [format %.1f $arrival] ps at $corner"
}
close $channel

# Write the timing view without source latency
set lib_path $handoff_dir/${design_name}_$corner.lib
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name ${design_name}_$corner $lib_path.new
file rename -force $lib_path.new $lib_path
progress "handoff: $lib_path"

if {$corner ne "ss"} {
  exit 0
}

# Open a window in the obstructions at every edge pin
# The bloated obstructions cover the whole block on every layer, pins
# included, so a router finds no access to them. Each pin gets a window as
# deep as the pin, on its own layer and the layers above and below, two
# pitches wider than the pin on each side. The windows stay clear of the
# wiring beside the pins only where the floorplan keeps it so.
proc edge_of {x0 y0 x1 y1 width height} {
  if {$y0 == 0} {
    return south
  }
  if {$y1 == $height} {
    return north
  }
  if {$x0 == 0} {
    return west
  }
  if {$x1 == $width} {
    return east
  }
  return ""
}

proc merge_spans {spans} {
  set merged {}
  foreach span [lsort -real -index 0 $spans] {
    lassign $span low high depth
    if {[llength $merged] > 0} {
      lassign [lindex $merged end] last_low last_high last_depth
      if {$low <= $last_high} {
        lset merged end [list $last_low [expr {max($high, $last_high)}] [expr {max($depth, $last_depth)}]]
        continue
      }
    }
    lappend merged $span
  }
  return $merged
}

# Split one obstruction rectangle around the windows of one edge
proc cut_windows {box edge spans width height} {
  lassign $box x0 y0 x1 y1
  set band [tcl::mathfunc::max {*}[lmap span $spans {lindex $span 2}]]
  set along [expr {$edge in {south north} ? [list $x0 $x1] : [list $y0 $y1]}]
  switch $edge {
    south {set rest [list $x0 $band $x1 $y1]}
    north {set rest [list $x0 $y0 $x1 [expr {$height - $band}]]}
    west {set rest [list $band $y0 $x1 $y1]}
    east {set rest [list $x0 $y0 [expr {$width - $band}] $y1]}
  }
  set pieces [list $rest]
  set cursor [lindex $along 0]
  foreach span [concat $spans [list [list [lindex $along 1] [lindex $along 1] 0]]] {
    lassign $span low high depth
    set low [expr {max($low, [lindex $along 0])}]
    set high [expr {min($high, [lindex $along 1])}]
    # Fill the band before the window, then behind it
    if {$low > $cursor} {
      lappend pieces [band_piece $edge $cursor $low 0 $band $width $height]
    }
    if {$high > $low && $depth < $band} {
      lappend pieces [band_piece $edge $low $high $depth $band $width $height]
    }
    set cursor [expr {max($cursor, $high)}]
  }
  return $pieces
}

proc band_piece {edge low high near far width height} {
  switch $edge {
    south {return [list $low $near $high $far]}
    north {return [list $low [expr {$height - $far}] $high [expr {$height - $near}]]}
    west {return [list $near $low $far $high]}
    east {return [list [expr {$width - $far}] $low [expr {$width - $near}] $high]}
  }
}

proc open_pin_windows {path} {
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel

  # Collect the edge pins' windows by layer and edge
  set windows [dict create]
  set in_pin 0
  set layer ""
  set pins 0
  foreach line $lines {
    regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set in_pin [expr {$name ni {VDD VSS}}]
    } elseif {[regexp {^\s*OBS} $line]} {
      set in_pin 0
    }
    regexp {^\s*LAYER\s+(\S+)} $line -> layer
    if {!$in_pin || ![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
      continue
    }
    set edge [edge_of $x0 $y0 $x1 $y1 $width $height]
    if {$edge eq ""} {
      continue
    }
    incr pins
    set depth [expr {$edge in {south north} ? $y1 - $y0 : $x1 - $x0}]
    set level [[$tech findLayer $layer] getRoutingLevel]
    foreach neighbour [list [expr {$level - 1}] $level [expr {$level + 1}]] {
      set target [$tech findRoutingLayer $neighbour]
      if {$target eq "NULL"} {
        continue
      }
      set margin [expr {2.0 * [$target getPitch] / $dbu}]
      set span [expr {$edge in {south north} ? [list [expr {$x0 - $margin}] [expr {$x1 + $margin}]] \
                                              : [list [expr {$y0 - $margin}] [expr {$y1 + $margin}]]}]
      dict lappend windows [$target getName]/$edge [list {*}$span $depth]
    }
  }

  # Rewrite the obstructions with the windows cut out
  set output {}
  set in_obs 0
  foreach line $lines {
    if {[regexp {^\s*OBS} $line]} {
      set in_obs 1
    }
    if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      lappend output $line
      continue
    }
    if {!$in_obs || ![regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> lead x0 y0 x1 y1]} {
      lappend output $line
      continue
    }
    set boxes [list [list $x0 $y0 $x1 $y1]]
    foreach edge {south north west east} {
      if {[dict exists $windows $layer/$edge]} {
        set spans [merge_spans [dict get $windows $layer/$edge]]
        set next {}
        foreach box $boxes {
          lassign $box bx0 by0 bx1 by1
          switch $edge {
            south {set touches [expr {$by0 == 0}]}
            north {set touches [expr {$by1 == $height}]}
            west {set touches [expr {$bx0 == 0}]}
            east {set touches [expr {$bx1 == $width}]}
          }
          if {$touches} {
            lappend next {*}[cut_windows $box $edge $spans $width $height]
          } else {
            lappend next $box
          }
        }
        set boxes $next
      }
    }
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$bx1 > $bx0 && $by1 > $by0} {
        lappend output [format "%s%.3f %.3f %.3f %.3f ;" $lead $bx0 $by0 $bx1 $by1]
      }
    }
  }
  set channel [open $path w]
  puts -nonewline $channel [join $output "\n"]
  close $channel
  puts "handoff: windows opened at $pins edge pin shapes, on [lsort [dict keys $windows]]"
}

# Write the abstract
set lef_path $handoff_dir/$design_name.lef
write_abstract_lef -bloat_occupied_layers $lef_path.new
open_pin_windows $lef_path.new
open_reserved_bands $lef_path.new
file rename -force $lef_path.new $lef_path
progress "handoff: $lef_path"
