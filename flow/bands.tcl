# Reserved M6 bands in an abstract

# Open the reserved M6 bands in an abstract's obstructions
# write_abstract_lef -bloat_occupied_layers covers the whole block on M6,
# which closes the bands that the chip routes its packet buses in. The bands
# are the block's own M6 obstructions across its full width, and nothing of
# the block's is drawn in them, so each M6 obstruction of the abstract is
# split around them.
proc open_reserved_bands {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]

  # Collect the bands from the block
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6"
        && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
      lappend bands [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  if {[llength $bands] == 0} {
    fail "bands: no reserved M6 band in [$block getName]"
  }
  set bands [lsort -real -index 0 $bands]

  # Split every M6 obstruction around the bands
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  set output {}
  set in_obs 0
  set layer ""
  set split 0
  foreach line $lines {
    if {[regexp {^\s*OBS} $line]} {
      set in_obs 1
    }
    regexp {^\s*LAYER\s+(\S+)} $line -> layer
    if {!$in_obs || $layer ne "M6"
        || ![regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> lead x0 y0 x1 y1]} {
      lappend output $line
      continue
    }
    set low $y0
    foreach band $bands {
      lassign $band band_low band_high
      if {$band_high <= $low || $band_low >= $y1} {
        continue
      }
      if {$band_low > $low} {
        lappend output [format "%s%.4f %.4f %.4f %.4f ;" $lead $x0 $low $x1 $band_low]
      }
      set low [expr {max($low, $band_high)}]
      incr split
    }
    if {$y1 > $low} {
      lappend output [format "%s%.4f %.4f %.4f %.4f ;" $lead $x0 $low $x1 $y1]
    }
  }
  set channel [open $path w]
  puts -nonewline $channel [join $output "\n"]
  close $channel
  puts "bands: [llength $bands] reserved M6 bands opened, $split obstruction cuts"
}
