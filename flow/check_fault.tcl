# Faulty copy of the placed block

source flow/lib/stage.tcl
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

save_stage 4_place_fault
