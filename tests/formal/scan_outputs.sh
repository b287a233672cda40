#!/bin/bash
# Scan output proof
set -euo pipefail

caller=$PWD
cd "$(dirname "$0")/../.."

usage="usage: $0 [NETLIST] [--level rwe_top|rwe_slice] [--fault output] [--fault-port PORT] [--work DIR]
  [--chains FILE] [--slice-view LIB] [--timeout S]"
netlist=""
level=rwe_top
fault=""
fault_port="scan_out[0]"
work=""
chains=""
slice_view=""
sat_timeout=1800
while [ $# -gt 0 ]; do
  case "$1" in
    --level) level="$2"; shift 2 ;;
    --fault) fault="$2"; shift 2 ;;
    --fault-port) fault_port="$2"; shift 2 ;;
    --work) work="$2"; shift 2 ;;
    --chains) chains="$2"; shift 2 ;;
    --slice-view) slice_view="$2"; shift 2 ;;
    --timeout) sat_timeout="$2"; shift 2 ;;
    -*) echo "$usage" >&2; exit 2 ;;
    *) [ -z "$netlist" ] || { echo "$usage" >&2; exit 2; }; netlist="$1"; shift ;;
  esac
done
case "$level" in
  rwe_top|rwe_slice) ;;
  *) echo "$usage" >&2; exit 2 ;;
esac
[ -z "$fault" ] || [ "$fault" = output ] || { echo "$usage" >&2; exit 2; }

# Take the given paths from the calling folder
for name in netlist work chains slice_view; do
  if [ -n "${!name}" ] && [[ "${!name}" != /* ]]; then
    printf -v "$name" '%s' "$caller/${!name}"
  fi
done
netlist=${netlist:-build/$level-base/4_place.v}
formal_dir=tests/formal
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# Report a failure on any exit before the verdict
verdict=""
finish() {
  status=$?
  if [ -z "$verdict" ]; then
    echo "scan outputs: FAIL (stopped with status $status, see the lines above)"
  fi
}
trap finish EXIT

fail() {
  verdict=fail
  echo "scan outputs: FAIL: $1"
  exit 1
}

progress() {
  echo "scan outputs: $1"
}

# Check the inputs
[ -f "$netlist" ] || fail "$netlist missing"
if [[ "$netlist" =~ $level-([A-Za-z0-9_]+)/ ]]; then
  variant=${BASH_REMATCH[1]}
else
  variant=${VARIANT:-base}
fi
export VARIANT=$variant
chains=${chains:-$(dirname "$netlist")/scan_chains.txt}
[ -f "$chains" ] || fail "no scan chain list $chains, give one with --chains"
if [ -z "$work" ]; then
  work=$(mktemp -d "${TMPDIR:-/tmp}/scan_outputs.XXXXXX")
fi
mkdir -p "$work"
rm -f "$work/proven.sha256"
start=$(date +%s)

# List the Liberty files and black boxes of the level
answer=$(tclsh <<EOF
source flow/lib/platform.tcl
source flow/$level/setup.tcl
puts [cell_libs \$vt_list SS]
puts \$hard_blocks
puts \$macro_names
puts [lmap name \$macro_names {macro_lib \$name}]
puts end
EOF
) || fail "no Liberty list for $level"
closing=""
{ read -r libraries; read -r hard_blocks; read -r macros; read -r block_views; read -r closing; } <<< "$answer" || true
[ "$closing" = end ] || fail "unexpected answer from flow/$level/setup.tcl"
[ -n "$libraries" ] || fail "no cell Liberty files for $level"
for library in $libraries $block_views; do
  [ -f "$library" ] || fail "$library missing"
done

# Find the views of the hardened blocks
# Only the routed view is taken, since the slice's own proof runs on its routed netlist.
for block in $hard_blocks; do
  [ "$block" = rwe_slice ] || fail "no view known for the hardened block $block"
  slice_view=${slice_view:-build/rwe_slice-$variant/views/rwe_slice_ss.lib}
  [ -f "$slice_view" ] || fail "no rwe_slice view $slice_view, give one with --slice-view"
  block_views="$block_views $slice_view"
done
[ -z "$slice_view" ] || [ -n "$hard_blocks" ] || fail "--slice-view given, but $level has no hardened block"
progress "level $level, netlist $netlist, chain list $chains, work folder $work"
progress "black boxes ${hard_blocks:+$hard_blocks }$macros, read from$(printf ' %s' $block_views)"

# Make the faulty copy
if [ -n "$fault" ]; then
  python3 $formal_dir/make_fault.py --kind "$fault" --port "$fault_port" "$netlist" "$work/fault.v" \
    || fail "no $fault fault made"
  netlist=$work/fault.v
  progress "checking the faulty copy $netlist, expected to fail"
fi

# Read the netlist structure
progress "reading the netlist structure"
reads=""
for library in $libraries $block_views; do
  reads="$reads read_liberty -lib $library;"
done
yosys -q -l "$work/structure.log" \
  -p "$reads read_verilog -noautowire $netlist; hierarchy -top $level; write_json -selected $work/netlist.json" \
  > /dev/null || fail "Yosys could not read $netlist, see $work/structure.log"

# Name the source of each scan output
block_options=""
for block in $hard_blocks; do
  block_options="$block_options --hard-block $block"
done
for macro in $macros; do
  block_options="$block_options --macro $macro"
done
python3 $formal_dir/scan_outputs.py --netlist "$work/netlist.json" --top $level \
  --sdc constraints/$level.func.sdc --shift-sdc constraints/$level.shift.sdc $block_options --chains "$chains" \
  --clock-gates $formal_dir/clock_gate.v --settings "$work/settings.tcl" --physical "$work/physical.v" \
  --sources "$work/sources.txt" --coverage "$work/coverage.txt" $libraries \
  || fail "scan output sources"
rm -f "$work/netlist.json"

# Run the proof
# The clock gate models and the reference with set and reset draw two expected Yosys warnings, which are shown as
# messages. Any other warning fails the check.
cat > "$work/run.tcl" <<EOF
set top $level
set netlist $netlist
set block_views {$block_views}
set liberty_files {$libraries}
set formal_dir $formal_dir
set work $work
set sat_timeout $sat_timeout
EOF
rm -f "$work/counterexample.vcd"
set +e
timeout $((2 * sat_timeout + 900)) yosys -q -l "$work/proof.log" -w 'Latch inferred for signal .*ICGx' \
  -w 'Complex async reset for dff .\\QN' \
  -p "tcl $formal_dir/scan_outputs.tcl $work/run.tcl" 2>&1 | tee "$work/proof.out"
status=${PIPESTATUS[0]}
set -e
warnings=$(grep -c '^Warning:' "$work/proof.log" || true)
if [ "$status" -ne 0 ]; then
  [ "$status" -eq 124 ] && fail "Yosys ran out of time, see $work/proof.log"
  grep -q 'proof did time out' "$work/proof.log" \
    && fail "the SAT solver found no answer in $sat_timeout s, see $work/proof.log"
  if [ -f "$work/counterexample.vcd" ]; then
    mode=$(grep -o '^scan outputs: [a-z]*: proving' "$work/proof.out" | tail -1 | cut -d' ' -f3 | tr -d :)
    python3 $formal_dir/scan_outputs.py report "$work/counterexample.vcd" "$work/sources.txt" || true
    fail "with scan_en held for $mode a scan output is not a copy of its chain's last flop, counterexample in $work/counterexample.vcd"
  fi
  fail "proof not completed (Yosys status $status), see $work/proof.log"
fi
if [ "$warnings" -ne 0 ]; then
  grep '^Warning:' "$work/proof.log" | head -5
  fail "$warnings Yosys warnings, see $work/proof.log"
fi
grep -q '^scan outputs: proof SUCCESS$' "$work/proof.out" || fail "no proof result in $work/proof.out"

# Record the netlist proven, for the pairing with the views the top reads
[ -n "$fault" ] || sha256sum "$netlist" > "$work/proven.sha256" || fail "no digest of $netlist"

verdict=pass
progress "checked in $(( $(date +%s) - start )) s"
progress "covered: $(cat "$work/coverage.txt")"
if [ "$level" = rwe_top ]; then
  echo "scan outputs: PASS, with scan_en low or high each scan_out bit equals the last flop of a top chain" \
    "or the scan_out pin of the slice that its scan_in bit enters"
else
  echo "scan outputs: PASS, with scan_en low or high each scan_out bit equals the last flop of its chain"
fi
