# Slice floorplan

# Drawn for the upper row with the outer edge north. The lower row is this
# slice mirrored about its horizontal axis, so pin x positions match.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# Memory sizes
set replica_width 16.720
set replica_height 84.000
set bucket_width 16.720
set bucket_height 21.600
set reference_width 14.630
set reference_height 6.000

# Placement grid for memories
# 2.16 um is a whole number of rows (0.27) and of M4 tracks (0.048), so the
# macro pins sit on tracks; x moves in whole sites.
set macro_grid_y 2.160
set macro_grid_x 0.054
set margin 2.160
set gap 2.160

# Rows stop short of the pin edges, so that the 0.45 um pins on M3 and M5
# leave room for the rail vias and the strap ends. The outline was sized below
# with two rows (0.54 um) at each edge and stays as it is. The rows themselves
# stop four rows short (1.08 um): with two, the edge rail's VSS straps ended
# 0.067 um below the north pins and its via stacks 0.07 um above the south
# pins, and the detailed router left 67 markers there, 3 of them shorts to VSS
# (run slice-r5). Four rows leave about 0.6 um, twelve M4 tracks, between the
# pin ends and the grid, for 213 um2 of rows. The edge rails stay on VSS,
# since four rows is an even number.
set pin_clearance 0.540
set row_clearance 1.080

# Pin channel width
# A pair channel carries the bank mux outputs (128), the write data (128) and
# the address and enables of both memories (2 x 10). Read data ends in the bank
# mux inside the channel, so 276 nets cross the channel's busiest section.
# At 80% of the M3 (0.036) and M5 (0.048) tracks, less the M5 supply straps
# (2 x 0.192 um in every 5.4 um), that takes 7.32 um. The pair pitch is then
# rounded up to eight M5 strap pitches (43.2 um), so every channel has a strap
# pair down its middle, and the channel comes out at 7.6 um.
set channel_nets [expr {128 + 128 + 2 * 10}]
set m5_free [expr {1.0 - 2 * (0.120 + 0.072) / 5.4}]
set tracks_per_um [expr {0.8 * (1.0 / 0.036 + $m5_free / 0.048)}]
set channel_minimum [expr {$channel_nets / $tracks_per_um}]
set pair_pitch [snap_up [expr {2 * $replica_width + $channel_minimum + $gap}] [expr {8 * 5.4}]]
set channel_width [expr {$pair_pitch - 2 * $replica_width - $gap}]
set pair_width [expr {2 * $replica_width + $channel_width}]

# East channel for the bucket and reference memories
# Their 201 nets leave northwards past the bucket's top edge: 5.33 um.
set east_nets [expr {(64 + 64 + 7 + 2) + (28 + 28 + 6 + 2)}]
set east_width [snap_up [expr {$east_nets / $tracks_per_um}] 0.108]

# Slice width from the memory row
# Four pairs of replicas around their channels, a gap of one halo between
# pairs, and the ninth column with its pins facing the east channel.
set ninth_x [expr {$margin + 4 * $pair_pitch}]
set die_width [snap_up [expr {$ninth_x + $bucket_width + $east_width}] $macro_grid_x]

# Slice height from 47% utilization of the final netlist
# The first placement of the final revision with setup repair holds
# 5,129 um2 of standard cells (taps excluded), a quarter more than synthesis
# gave, mostly buffers on the splice fan-out. The clock tree and hold repair
# are allowed 6% on top, so 5,437 um2 at 47% needs 11,568 um2 of rows. Within
# the memory band (up to the replicas' top halo) rows remain in the four
# channels, in the east channel, and in the ninth column below the small
# memories: 2,531 um2. The strip above the band takes the rest, 45.9 um at
# the slice width of 197.1 um, and the height is rounded up to two rows.
set final_cell_area 5129.0
set growth_after_placement 1.06
set target_utilization 0.47
set band_top [expr {$margin + $replica_height + $macro_halo}]
set bucket_y [expr {floor(($margin + $replica_height - $bucket_height) / $macro_grid_y) * $macro_grid_y}]
set reference_y [expr {floor(($bucket_y - $gap - $reference_height) / $macro_grid_y) * $macro_grid_y}]
set small_low [expr {$reference_y - $macro_halo}]
set band_rows [expr {4 * ($channel_width - 2 * $macro_halo) * ($band_top - $pin_clearance)
                     + ($bucket_width + $gap - $macro_halo + $east_width) * ($small_low - $pin_clearance)
                     + ($east_width - $macro_halo) * ($band_top - $small_low)}]
set strip_height [expr {($final_cell_area * $growth_after_placement / $target_utilization - $band_rows)
                        / $die_width}]
set die_height [snap_up [expr {$band_top + $strip_height + $pin_clearance}] [expr {2 * $cell_height}]]
puts [format "floorplan: channel %.3f um (%.2f needed), east channel %.3f um, band rows %.0f um2" \
  $channel_width $channel_minimum $east_width $band_rows]
puts [format "floorplan: slice %.3f x %.3f um" $die_width $die_height]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_clearance $die_width [expr {$die_height - $row_clearance}]]
source $platform_dir/openRoad/make_tracks.tcl

# Memories by query
proc macros_of {block master} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc place_memory {block name x y orient} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set inst [$block findInst $name]
  $inst setOrient $orient
  set x [expr {round($x / $::macro_grid_x) * $::macro_grid_x}]
  set y [expr {round($y / $::macro_grid_y) * $::macro_grid_y}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

set replicas [macros_of $block fakeram_256x128]
if {[llength $replicas] != 8} {
  fail "floorplan: [llength $replicas] replica memories, 8 expected"
}

# Replica row along the inner edge
# Replica k = 4b + w in name order. Pair w holds bank 0 (mirrored, pins east)
# and bank 1 (pins west) of word w around its channel, in byte order from west.
set channel_centres {}
for {set w 0} {$w < 4} {incr w} {
  set x [expr {$margin + $w * $pair_pitch}]
  place_memory $block [lindex $replicas $w] $x $margin MY
  place_memory $block [lindex $replicas [expr {4 + $w}]] \
    [expr {$x + $replica_width + $channel_width}] $margin R0
  lappend channel_centres [expr {$x + $replica_width + $channel_width / 2}]
}

# Bucket and reference memories at the east end, pins east
# They sit at the top of the ninth column, so the shard logic is placed
# below them, next to the inner-edge pins that it serves, and those pins'
# nets need not pass under the memories.
set pin_edge [expr {$ninth_x + $bucket_width}]
place_memory $block [lindex [macros_of $block fakeram7_128x64] 0] $ninth_x $bucket_y MY
place_memory $block [lindex [macros_of $block fakeram7_64x28] 0] \
  [expr {$pin_edge - $reference_width}] $reference_y MY

# Reserved M6 bands
# One third of the M6 tracks, in bands of 29 tracks every 5.4 um, centred on
# the slice's mid-height so that the mirrored lower row keeps them in place.
# A 5.4 um pitch holds 84.4 tracks, so 28 would fall just short of a third.
# Between two bands remain 55 tracks for one VDD/VSS strap pair and the
# slice's own wires.
set band_pitch 5.400
set band_width [expr {29 * 0.064}]
set m6 [[ord::get_db_tech] findLayer M6]
set bands 0
for {set k [expr {-int($die_height / $band_pitch) - 1}]} {$k <= int($die_height / $band_pitch) + 1} {incr k} {
  set centre [expr {$die_height / 2 + $k * $band_pitch}]
  set low [expr {max(0.0, $centre - $band_width / 2)}]
  set high [expr {min($die_height, $centre + $band_width / 2)}]
  if {$high - $low > 0.064} {
    odb::dbObstruction_create $block $m6 0 [expr {round($low * $dbu)}] \
      [expr {round($die_width * $dbu)}] [expr {round($high * $dbu)}]
    incr bands
  }
}
puts "floorplan: $bands reserved M6 bands"

# Pin depth into the die, for the top's via landing
set pin_depth 0.450

# Outer edge: egress pins
# Header byte i sits over its replica pair, 16 bytes to a pair in byte order.
# Field byte j can land in header bytes j to 63 and sits over their middle.
# The request controls, ID and lengths go to the centre of the row.
proc byte_x {byte} {
  global margin pair_width pair_pitch
  set pair [expr {min(3, int($byte / 16))}]
  return [expr {$margin + $pair * $pair_pitch + ($byte - 16 * $pair + 0.5) * $pair_width / 16}]
}

set north {}
foreach pin [bus_pins $block eg_hdr_data] {
  regexp {\[([0-9]+)\]} $pin -> bit
  lappend north [list $pin [expr {[byte_x [expr {$bit / 8}]] + ($bit % 8 - 3.5) * 0.192}]]
}
foreach pin [bus_pins $block eg_req_fields] {
  regexp {\[([0-9]+)\]} $pin -> bit
  set byte [expr {$bit / 8}]
  lappend north [list $pin [expr {[byte_x [expr {($byte + 63) / 2.0}]] + ($bit % 8 - 3.5) * 0.192}]]
}
set centre [byte_x 31.5]
set controls {}
foreach bus {eg_req_valid eg_req_ready eg_req_tid eg_req_len eg_hdr_valid eg_hdr_len eg_hdr_pkt_len} {
  lappend controls {*}[bus_pins $block $bus]
}
foreach pin $controls {
  lappend north [list $pin $centre]
}
place_edge_pins north M5 $north 0.096 $margin [expr {$die_width - $margin}] $pin_depth

# Inner edge: broadcast, gather and the rest
# Broadcast data for word w enters at its pair's channel. The other pins sit
# at the bucket and reference memories. These pins use M3, because the
# broadcast data pins cluster under the M5 strap pair of each channel.
set south {}
foreach pin [bus_pins $block bc_data] {
  regexp {\[([0-9]+)\]} $pin -> bit
  set word [expr {$bit / 128}]
  lappend south [list $pin [expr {[lindex $channel_centres $word] + ($bit % 128 - 63.5) * 0.096}]]
}
set east_centre [expr {$ninth_x + $bucket_width / 2}]
foreach bus {bc_valid bc_op bc_shard bc_bucket bc_sig bc_tid gt_valid gt_status gt_tid gt_count
             gt_init_done pb_valid pb_data cfg_shard_id clk rst_n scan_en scan_in scan_out} {
  foreach pin [bus_pins $block $bus] {
    lappend south [list $pin $east_centre]
  }
}
place_edge_pins south M3 $south 0.096 $margin [expr {$die_width - $margin}] $pin_depth

# Keep the pin bands free of the layers beside the pins
# The top lands a via on each pin from the layer above or below. With the
# slice's own M2 and M4 wires beside its 0.24 um pins, the top's router found
# no access point on any of them (DRT-0073, run top-r2). The abstract opens
# the same bands.
foreach {edge layers} {south {M2 M4} north {M4 M6}} {
  set low [expr {$edge eq "south" ? 0.0 : $die_height - $pin_depth}]
  foreach name $layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] 0 [expr {round($low * $dbu)}] \
      [expr {round($die_width * $dbu)}] [expr {round(($low + $pin_depth) * $dbu)}]
  }
}

# Every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  fail "floorplan: unplaced pins [lrange $unplaced 0 9]"
}
