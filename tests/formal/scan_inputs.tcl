# Scan input proof

yosys -import
source [lindex $argv 0]
source $work/settings.tcl
source $formal_dir/scan_model.tcl

proc progress {message} {
  puts "scan inputs: $message"
  flush stdout
}

proc held_values {scan_enable} {
  global held_ports
  set values {}
  foreach held $held_ports {
    lassign $held port value
    if {$port eq "scan_en"} {
      set value $scan_enable
    }
    lappend values -set in_$port $value
  }
  return $values
}

read_cell_models

# Check the flop models against their references
# Both start from any state, and the outputs are compared after one clock, so the next-state functions must agree.
foreach check $flop_checks {
  lassign $check cell reference
  design -load cells
  miter -equiv -flatten -make_assert $reference $cell flop_check
  hierarchy -top flop_check
  async2sync
  sat -verify -prove-asserts -seq 2 -prove-skip 1 -timeout 60 flop_check
  progress "model of $cell matches $reference"
}

read_cut_netlist

# Leave the hardened blocks' scan inputs out of the comparison
# Each block's own level of this proof covers what lies behind its scan_in pins.
foreach cell $hard_block_cells {
  select -assert-count 1 w:$cell.scan_in
  delete -port w:$cell.scan_in
}

# Give the core scan inputs a free copy
# Both copies get every port, so that the miter matches them. In the second copy the names are swapped, and its logic
# reads scan_free_N where the first reads scan_in_N.
splitnets -ports -format _ w:scan_in
foreach bit $core_scan_bits {
  select -assert-count 1 w:scan_in_$bit
  add -input scan_free_$bit 1
}
copy $top ${top}_free
yosys cd ${top}_free
foreach bit $core_scan_bits {
  renames scan_in_$bit scan_swap_$bit
  renames scan_free_$bit scan_in_$bit
  renames scan_swap_$bit scan_free_$bit
}
yosys cd ..
miter -equiv -flatten -make_outputs $top ${top}_free scan_miter
hierarchy -top scan_miter
set unmerged [count t:*]

# Merge the logic that the copies share
# Merge identical cells before solving, so that only the scan inputs' cones stay doubled. Unmerged, the solver must find
# on its own that two identical copies agree, and on the slice it does not finish within the time-out.
opt_merge
opt_clean
progress "miter of two copies, $unmerged cells, [count t:*] once shared logic is merged, [llength $core_scan_bits]\
  scan inputs free in each"

# Check that the miter can see a scan input
# With scan_en high the scan inputs reach the first flops of the chains stitched at this level, so the copies must
# be able to differ.
set start [clock seconds]
sat -falsify -prove trigger 0 {*}[held_values 1] -timeout $sat_timeout scan_miter
progress "with scan_en high the copies differ, found in [expr {[clock seconds] - $start}] s"

# Prove the copies equal with scan_en low
set start [clock seconds]
progress "proving with [join [lmap held $held_ports {join $held =}] {, }], time-out $sat_timeout s"
sat -verify -prove trigger 0 {*}[held_values 0] -timeout $sat_timeout -show-ports -dump_vcd $work/counterexample.vcd \
  scan_miter
progress "proof done in [expr {[clock seconds] - $start}] s"
puts "scan inputs: proof SUCCESS"
