# Views of the hardened block

source flow/lib/stage.tcl
source flow/bands.tcl

# Load one corner only
# With two corners loaded, the fast view would get the slow corner's
# clock-to-output delays, which would hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set source_stage $::env(VIEW_STAGE)
set ::timing_view 1
load_stage $source_stage $corner
set view_dir $build_dir/$::env(VIEW_DIR)
file mkdir $view_dir

# Replace a view only when its content changed
# The top's stages follow the views' dates, so an unchanged view keeps its own.
proc publish {path} {
  if {[file exists $path] && [exec cat $path.new] eq [exec cat $path]} {
    file delete $path.new
  } else {
    file rename -force $path.new $path
  }
}

# Open the edge bands that hold pins in the abstract's obstructions
# The bloated obstructions cover the whole block on every layer, pins
# included, so the top's detailed router found no access point on them
# (DRT-0073). The obstructions of each pin layer and of the layers above and
# below it, which the floorplan keeps free there, are cut back from an edge
# by the depth of the pins on that edge.
proc open_pin_bands {path} {
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  set south [dict create]
  set north [dict create]
  set height ""
  set in_pin 0
  set layer ""
  foreach line $lines {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
      continue
    }
    if {[regexp {^\s*PIN\s} $line]} {
      set in_pin 1
    } elseif {[regexp {^\s*OBS} $line]} {
      set in_pin 0
    }
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      continue
    }
    if {$in_pin && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
      if {$y0 == 0} {
        dict set south $layer [expr {max($y1, [expr {[dict exists $south $layer] ? [dict get $south $layer] : 0}])}]
      }
      if {$y1 == $height} {
        dict set north $layer [expr {max($height - $y0, [expr {[dict exists $north $layer] ? [dict get $north $layer] : 0}])}]
      }
    }
  }
  foreach side {south north} {
    set depths [set $side]
    dict for {name depth} $depths {
      set level [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
      foreach neighbour [list [expr {$level - 1}] [expr {$level + 1}]] {
        set layer [[ord::get_db_tech] findRoutingLayer $neighbour]
        if {$layer ne "NULL" && ![dict exists $depths [$layer getName]]} {
          dict set $side [$layer getName] $depth
        }
      }
    }
  }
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
    if {$in_obs && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(.*)$} $line -> lead x0 y0 x1 y1 tail]} {
      if {[dict exists $south $layer] && $y0 == 0} {
        set y0 [dict get $south $layer]
      }
      if {[dict exists $north $layer] && $y1 == $height} {
        set y1 [format %.3f [expr {$height - [dict get $north $layer]}]]
      }
      set line "$lead$x0 $y0 $x1 $y1$tail"
    }
    lappend output $line
  }
  set channel [open $path w]
  puts -nonewline $channel [join $output "\n"]
  close $channel
  puts "views: pin bands opened, south [dict keys $south], north [dict keys $north]"
}

# Parasitics of the stage
if {[file exists $build_dir/$source_stage.spef]} {
  read_spef $build_dir/$source_stage.spef
} else {
  estimate_parasitics -placement
}
if {$source_stage ne "4_place"} {
  read_budgeted_constraints views
  if {[file exists $build_dir/$source_stage.spef]} {
    read_spef $build_dir/$source_stage.spef
  } else {
    estimate_parasitics -placement
  }
}

# Record the registers' mean clock arrival, which the top's tree adds to
# the arrival at the block's clock pin
# The mean is read from the timer's arrivals, so they are brought up to date
# first: without that it read 206 ps for 335 ps on the slice's tree.
report_worst_slack -max > /dev/null
set channel [open $view_dir/${design_name}_$corner.clock.new w]
puts $channel "clk [mean_clock_arrival clk]"
close $channel
publish $view_dir/${design_name}_$corner.clock
progress "views: mean register arrival [mean_clock_arrival clk] ps at $corner"

# Write the timing view without source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name ${design_name}_$corner \
  $view_dir/${design_name}_$corner.lib.new
publish $view_dir/${design_name}_$corner.lib
progress "views: $view_dir/${design_name}_$corner.lib"

# Write the abstract once, with the slow view
# Every layer that the block uses is covered apart from the pin bands and
# the reserved M6 bands, so the top routes over the block on M7 only.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.lef.new
  open_pin_bands $view_dir/$design_name.lef.new
  open_reserved_bands $view_dir/$design_name.lef.new
  publish $view_dir/$design_name.lef
  progress "views: $view_dir/$design_name.lef"
}
