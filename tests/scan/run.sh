#!/bin/bash
# Scan shift simulation of a placed level
set -euo pipefail

cd "$(dirname "$0")/../.."

level=${LEVEL:-rwe_slice}
variant=${VARIANT:-base}
build_dir=${BUILD_DIR:-}
break_chain=""
while [ $# -gt 0 ]; do
  case "$1" in
    --level) level="$2"; shift 2 ;;
    --variant) variant="$2"; shift 2 ;;
    --build) build_dir="$2"; shift 2 ;;
    --break-chain) break_chain="$2"; shift 2 ;;
    *) echo "usage: $0 [--level rwe_slice|rwe_top] [--variant base|final] [--build DIR] [--break-chain CHAIN]" >&2
       exit 2 ;;
  esac
done
build_dir=${build_dir:-build/$level-$variant}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export VARIANT=$variant

fail() {
  echo "FAIL: $1"
  exit 1
}

# Check the inputs
netlist=$build_dir/${SCAN_STAGE:-4_place}.v
chains=$build_dir/scan_chains.txt
for file in "$netlist" "$chains"; do
  [ -f "$file" ] || fail "$file missing, place the level first"
done
case "$level" in
  rwe_slice) ports=20; defines="" ;;
  rwe_top) ports=172; defines="-DTOP_LEVEL" ;;
  *) fail "unknown level $level" ;;
esac
work=$build_dir/scan_shift${break_chain:+_break}
mkdir -p "$work"

# Build cell models from the Liberty files of the flow
# Yosys cannot model the clock gate's state table and leaves the cell out, so it is written here.
echo "scan: cell models from Liberty"
libraries=$(tclsh <<EOF
source flow/lib/platform.tcl
source flow/$level/setup.tcl
puts [cell_libs \$vt_list SS]
EOF
) || fail "no Liberty list for $level"
reads=""
for library in $libraries; do
  [ -f "$library" ] || fail "$library missing"
  reads="$reads read_liberty -ignore_miss_func $library;"
done
yosys -q -l "$work/cells.log" -p "$reads write_verilog -noattr $work/cells.v" > /dev/null \
  || fail "Yosys could not read the Liberty files, see $work/cells.log"

# The threshold swaps can take a clock gate to its SLVT twin, so both are written.
: > "$work/gate_cells.v"
for vt in R SL; do
  cat >> "$work/gate_cells.v" <<EOF
// Clock gate model for the scan shift simulation
module ICGx1_ASAP7_75t_$vt (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latched <= ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule

EOF
done
cat >> "$work/gate_cells.v" <<'EOF'
module TAPCELL_ASAP7_75t_R;
endmodule
EOF

# Add empty models for the fill cells of a routed netlist
for filler in $(grep -oE "^\s*FILLER[A-Za-z0-9_]*" "$netlist" | sort -u); do
  printf "module %s;\nendmodule\n" "$filler" >> "$work/gate_cells.v"
done

# Stand in for the hardened slices
# The stub drives its scan outputs from a register that the testbench sets, so every slice chain port can be
# followed to the top ports.
blocks=""
if [ "$level" = rwe_top ]; then
  view=build/rwe_slice-$variant/views/rwe_slice_ss.lib
  [ -f "$view" ] || fail "$view missing"
  yosys -q -p "read_liberty -lib $view; write_verilog -noattr -blackboxes $work/rwe_slice_stub.v" > /dev/null \
    || fail "Yosys could not read $view"
  sed -i 's/^endmodule/  reg [$bits(scan_out)-1:0] scan_drive;\n  assign scan_out = scan_drive;\nendmodule/' \
    "$work/rwe_slice_stub.v"
  grep -q scan_drive "$work/rwe_slice_stub.v" || fail "no slice stub"
  blocks="$work/rwe_slice_stub.v"
else
  blocks=$(ls tb/models/*.sv)
fi

# Break one chain in a copy of the netlist
if [ -n "$break_chain" ]; then
  python3 tests/scan/break_chain.py "$netlist" "$chains" "$break_chain" "$work/broken.v" \
    || fail "could not break chain $break_chain"
  netlist=$work/broken.v
fi

# Compile and shift
start=$(date +%s)
echo "scan: compiling $netlist"
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb -DSCAN_PORTS=$ports $defines \
  tests/scan/scan_shift_tb.sv "$netlist" "$work/cells.v" "$work/gate_cells.v" $blocks > "$work/compile.log" 2>&1 || {
  tail -20 "$work/compile.log"
  fail "compile"
}
echo "scan: compiled in $(( $(date +%s) - start )) s"

start=$(date +%s)
status=0
vvp -n "$work/scan_shift.vvp" +chains="$chains" 2>&1 | tee "$work/scan_shift.log" || status=$?
echo "scan: simulated in $(( $(date +%s) - start )) s"
[ "$status" -eq 0 ] || fail "simulator exit status $status"
[ "$(tail -n 1 "$work/scan_shift.log")" = PASS ] || fail "scan shift on $level-$variant${break_chain:+ with chain $break_chain broken}"
echo "PASS: scan shift on $level-$variant${break_chain:+ with chain $break_chain broken}"
