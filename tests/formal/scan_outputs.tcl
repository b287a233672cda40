# Scan output proof

yosys -import
source [lindex $argv 0]
source $work/settings.tcl
source $formal_dir/scan_model.tcl

proc progress {message} {
  puts "scan outputs: $message"
  flush stdout
}

read_cell_models
read_cut_netlist

# Select the cones of the scan outputs
# Every register is cut, so each cone ends at stored values, block pins and ports. The solver reads these cells only.
splitnets -ports -format _ w:scan_out
select -set cones w:scan_out_* %ci*
progress "[llength $scan_sources] scan outputs, [count {@cones c:* %i}] gates in their cones once the buffers are\
  flattened to connections"

# Prove each scan output equal to its source in both modes
# The source is the output pin of the chain's last flop or the block pin, without inversion: each scan flop inverts,
# so a chain's parity lies in its flops, and an inverter on the way out would break the interface's rule.
foreach mode {func shift} {
  set sets {}
  foreach held [set ${mode}_held] {
    lappend sets -set {*}$held
  }
  set proves {}
  set shows {}
  foreach pair $scan_sources {
    lassign $pair bit source
    lappend proves -prove scan_out_$bit "\\$source"
    lappend shows -show scan_out_$bit -show "\\$source"
  }
  set start [clock seconds]
  progress "$mode: proving with [join [lmap held [set ${mode}_held] {join $held =}] {, }], time-out $sat_timeout s"
  sat -verify {*}$sets {*}$proves -timeout $sat_timeout {*}$shows -dump_vcd $work/counterexample.vcd \
    @cones
  progress "$mode: every scan output equals its source, proof done in [expr {[clock seconds] - $start}] s"
}
puts "scan outputs: proof SUCCESS"
