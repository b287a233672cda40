# Scan flop swap

# Replace each DFFHQN by the SDFH of the same drive and threshold. The D, CLK
# and QN nets stay, SE goes to scan_en, and SI loops back from the flop's own
# QN until the chains are stitched, so the flop keeps its value in shift.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  fail "scan swap: no scan_en net"
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[123]_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
puts "scan swap: [llength $flops] flops"

foreach inst $flops {
  set name [$inst getName]
  set old_master [[$inst getMaster] getName]
  set new_master [$db findMaster [string map {DFFHQN SDFH} $old_master]]
  if {$new_master eq "NULL"} {
    fail "scan swap: no scan twin for $old_master"
  }

  # Record the connections
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }

  # Rebuild under the same name
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $new_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  set output [dict get $nets QN]
  if {$output ne "NULL"} {
    [$scan_inst findITerm SI] connect $output
  }
}

set left 0
foreach inst [$block getInsts] {
  if {[string match DFFHQ* [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left > 0} {
  fail "scan swap: $left flops without a scan twin"
}
