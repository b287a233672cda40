# Scan proof models

proc count {selection} {
  if {![regexp {(\d+) objects} [tee -q -s result.string select -count {*}$selection] -> number]} {
    error "cannot count $selection"
  }
  return $number
}

# Read the cell models
# The design is saved as cells, so that each check can start again from the models alone.
proc read_cell_models {} {
  global liberty_files block_views formal_dir work
  progress "reading [llength $liberty_files] Liberty files"
  foreach library $liberty_files {
    read_liberty -ignore_miss_func $library
  }
  read_verilog -sv $formal_dir/clock_gate.v
  read_verilog $formal_dir/flop_reference.v
  read_verilog -lib $formal_dir/state_cut.v
  read_verilog $work/physical.v
  foreach view $block_views {
    read_liberty -lib $view
  }
  procs
  design -save cells
}

# Read the netlist and cut its state
# Every flop and latch becomes a free input for its stored value and outputs for its other pins, and each black box
# is opened to ports the same way.
proc read_cut_netlist {} {
  global netlist top physical_types block_types formal_dir
  design -load cells
  read_verilog -noautowire $netlist
  hierarchy -check -top $top
  foreach type $physical_types {
    delete $top/t:$type
  }
  flatten -noscopeinfo
  opt_clean
  techmap
  opt_clean
  check -assert
  progress "netlist flattened, [count t:*] cells"

  techmap -map $formal_dir/state_cut_map.v
  set flops [count t:state_cut_flop]
  set async_flops [count t:state_cut_async_flop]
  set latches [count t:state_cut_latch]
  set boxes {}
  foreach type $block_types {
    lappend boxes "[count t:$type] $type"
  }
  renames -wire -suffix .state t:state_cut_*
  expose -evert t:state_cut_* {*}[lmap type $block_types {string cat t:$type}]
  set gates {$_BUF_ $_NOT_ $_AND_ $_NAND_ $_OR_ $_NOR_ $_XOR_ $_XNOR_ $_ANDNOT_ $_ORNOT_ $_MUX_ $_NMUX_
    $_AOI3_ $_OAI3_ $_AOI4_ $_OAI4_}
  set others [list t:*]
  foreach gate $gates {
    lappend others t:$gate %d
  }
  if {[count $others] != 0} {
    select -list {*}$others
    error "[count $others] cells left that are not plain gates"
  }
  progress "cut $flops flops, $async_flops flops with set or reset and $latches latches; black boxes opened to\
    ports: [join $boxes {, }]"
}
