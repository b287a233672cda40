# Faulty copy of the placed block

source flow/lib/stage.tcl
source flow/$::env(LEVEL)/targets.tcl
load_stage 4_place

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Turn the first replica memory so its pins face the slice edge
set replica [lindex [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? [$inst getName] : [continue]}
}]] 0]
set inst [$block findInst $replica]
set corner [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setLocation {*}$corner
$inst setPlacementStatus FIRM
puts "fault: $replica turned to R0"

# Move one flop into that memory's keep-out
set box [$inst getBBox]
foreach flop [$block getInsts] {
  if {[string match SDFH* [[$flop getMaster] getName]]} {
    $flop setLocation [expr {[$box xMax] + round(0.5 * $dbu)}] [$box yMin]
    puts "fault: [$flop getName] moved beside $replica"
    break
  }
}

# Swap cells to their SLVT twins, ten points past the share limit
# A block placed before SLVT joined the thresholds has no SLVT masters yet.
set slvt_tag [vt_tag SLVT]
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_$slvt_tag] eq "NULL"} {
  read_lef [cell_lefs SLVT]
}
set cells {}
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  lappend cells $inst
  if {[string match *_$slvt_tag [$master getName]]} {
    incr slvt_cells
  }
}
set wanted [expr {int(ceil(($maximum_slvt_share + 10.0) / 100.0 * [llength $cells]))}]
set swapped 0
foreach inst $cells {
  if {$slvt_cells >= $wanted} {
    break
  }
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $name -> stem tag] || $tag eq $slvt_tag} {
    continue
  }
  set twin [[ord::get_db] findMaster $stem$slvt_tag]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr slvt_cells
    incr swapped
  }
}
puts "fault: $swapped cells swapped to SLVT, $slvt_cells of [llength $cells] in all"

save_stage 4_place_fault
