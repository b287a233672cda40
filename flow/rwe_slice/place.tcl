# Slice placement step, after global placement (sourced by flow/place.tcl)

# Broadcast capture registers into their word's pair channel
# Word w's capture registers (bc_data_q[128w] to [128w + 127]) take its
# broadcast pins at the foot of its pair channel and feed the write data of
# the pair's two replicas, whose pins face that channel. The placer put some
# of word 3's east of the east replica, beside the shard logic
# (bc_data_q[491] at x = 175.3 um in the base slice of slice-r11b), and the
# tree builder then gave them a leaf with registers in the channel, so that
# the leaf's net crossed the replica; the routed slice's worst hold path
# (-103 ps at FF) was captured on that leaf. A register that global placement
# leaves outside its channel is moved to the nearest point inside it, from
# the inner edge to the replicas' top halo, before the scan chains are
# stitched and the cells legalized. (Placement regions over the channels,
# tried first, left the legalizer running for over 25 minutes, and that
# trial was stopped.)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set replicas {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend replicas [$inst getName]
  }
}
set replicas [lsort -dictionary $replicas]
if {[llength $replicas] != 8} {
  fail "place: [llength $replicas] replica memories, 8 expected"
}
set halo [expr {round($macro_halo * $dbu)}]
set core [$block getCoreArea]
set channels {}
for {set w 0} {$w < 4} {incr w} {
  set west [[$block findInst [lindex $replicas $w]] getBBox]
  set east [[$block findInst [lindex $replicas [expr {4 + $w}]]] getBBox]
  lappend channels [list [expr {[$west xMax] + $halo}] [$core yMin] \
    [expr {[$east xMin] - $halo}] [expr {[$west yMax] + $halo}]]
}
set moved 0
set counted 0
foreach inst [$block getInsts] {
  if {![regexp {^bc_data_q\\?\[([0-9]+)\\?\]} [$inst getName] -> bit]} {
    continue
  }
  incr counted
  lassign [lindex $channels [expr {$bit / 128}]] x0 y0 x1 y1
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  set nx [expr {min(max($x, $x0), $x1 - [$box getDX])}]
  set ny [expr {min(max($y, $y0), $y1 - [$box getDY])}]
  if {$nx != $x || $ny != $y} {
    $inst setLocation $nx $ny
    incr moved
  }
}
if {$counted != 512} {
  fail "place: $counted broadcast capture registers, 512 expected"
}
progress "place: $moved of $counted broadcast capture registers moved into their word's channel"
