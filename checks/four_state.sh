#!/usr/bin/env bash
# Four-state reset check

set -u
root=$(cd "$(dirname "$0")/.." && pwd)

usage() {
  echo "usage: checks/four_state.sh [--rtl DIR] [--colgroup NETLIST] [--top NETLIST] [--out DIR] [--depth N]"
  exit 2
}

# Read the options
rtl="$root/rtl"
colgroup=""
top=""
out=""
depth=2
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl=$(cd "$2" && pwd) || usage; shift 2 ;;
    --colgroup) colgroup=$(realpath "$2"); shift 2 ;;
    --top) top=$(realpath "$2"); shift 2 ;;
    --out) out=$(realpath -m "$2"); shift 2 ;;
    --depth) depth="$2"; shift 2 ;;
    *) usage ;;
  esac
done
if [ -n "$top" ] && [ -z "$colgroup" ]; then
  echo "four_state: --top needs the partition's netlist as --colgroup"
  usage
fi

# Name the run by its netlists
if [ -n "$top" ]; then
  level="netlist"
elif [ -n "$colgroup" ]; then
  level="partition_netlist"
else
  level="rtl"
fi
# Name a derivative's folder by its depth
if [ "$depth" != 2 ]; then
  level="${level}_d$depth"
fi
out=${out:-$root/build/four_state/$level}
mkdir -p "$out"
echo "four_state: top as ${top:-RTL from $rtl}, partitions as ${colgroup:-RTL}, queue depth $depth"

# Check tools and inputs
kit="${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
for tool in iverilog vvp; do
  command -v "$tool" > /dev/null || { echo "FOUR STATE FAIL: $tool not found"; exit 1; }
done
for file in $top $colgroup; do
  [ -f "$file" ] || { echo "FOUR STATE FAIL: $file not found"; exit 1; }
done
if [ -n "$colgroup" ] && [ ! -f "$kit/sky130_fd_sc_hd.v" ]; then
  echo "FOUR STATE FAIL: cell models not found under $kit"
  exit 1
fi

# Copy the SRAM model for Icarus
# Import the probe package in the copy and call the function by its own name,
# because Icarus does not parse a package function called as a statement.
sed -e 's/bench_probe_pkg::record_write(/record_write(/' \
    -e 's/^  timeprecision 1ps;$/&\n  import bench_probe_pkg::*;/' \
    "$root/tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv" > "$out/sram_model.sv"
if ! grep -q "import bench_probe_pkg" "$out/sram_model.sv" || grep -q "bench_probe_pkg::record_write" "$out/sram_model.sv"; then
  echo "FOUR STATE FAIL: the SRAM model no longer has the probe call that the copy rewrites"
  exit 1
fi

# Collect sources
# Leave out the partition's RTL when its netlist stands in, so that only the
# netlist defines colgroup.
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/designs/quokka_eoc.json") || {
  echo "FOUR STATE FAIL: cannot read the top's file list"; exit 1; }
sources=""
defines="-DQUEUE_DEPTH=$depth"
if [ -n "$colgroup" ]; then
  sources="$kit/primitives.v $kit/sky130_fd_sc_hd.v"
  defines="$defines -DFUNCTIONAL -DUNIT_DELAY=#1"
fi
sources="$sources $root/tb/bench_probe_pkg.sv $out/sram_model.sv $root/views/eoc_serializer/eoc_serializer_model.sv"
if [ -n "$top" ]; then
  sources="$sources $top $colgroup"
else
  for file in $files; do
    name=$(basename "$file")
    if [ -n "$colgroup" ] && [ "$name" = "colgroup.sv" ]; then
      continue
    fi
    [ -f "$rtl/$name" ] || { echo "FOUR STATE FAIL: $rtl/$name not found"; exit 1; }
    sources="$sources $rtl/$name"
  done
  sources="$sources $colgroup"
fi
sources="$sources $root/checks/four_state_tb.sv"

# Compile the testbench
echo "four_state: compiling with Icarus into $out"
# shellcheck disable=SC2086
if ! iverilog -g2012 $defines -s four_state_tb -o "$out/four_state.vvp" $sources > "$out/compile.log" 2>&1; then
  tail -20 "$out/compile.log"
  echo "FOUR STATE FAIL: the testbench did not compile"
  exit 1
fi

# Simulate
start=$(date +%s)
(cd "$out" && vvp -n four_state.vvp) > "$out/simulation.log" 2>&1
status=$?
grep '^four_state:' "$out/simulation.log" | head -60
echo "four_state: simulation took $(( $(date +%s) - start )) s, log in $out/simulation.log"

# Count the serializer's window reports
# They are counted, not failed, because the kit's flops switch 1 ns after their
# clock edge under UNIT_DELAY and lane timing at the macro is judged by static
# timing. Every other model error fails.
unit_delay=$(grep -c 'eoc_serializer: lane_data changed 1.000 ns after' "$out/simulation.log")
others=$(grep '^ERROR\|^FATAL\|^Error\|^%Error' "$out/simulation.log" | grep -vc 'eoc_serializer: lane_data changed 1.000 ns after')
if [ "$unit_delay" -gt 0 ]; then
  echo "four_state: note: the serializer model reported $unit_delay lane changes 1 ns after clk_out, the cell models' unit delay"
fi

# Report the verdict
verdict=$(grep '^FOUR STATE' "$out/simulation.log" | tail -1)
if [ "$others" -gt 0 ]; then
  grep '^ERROR\|^FATAL\|^Error\|^%Error' "$out/simulation.log" | grep -v 'eoc_serializer: lane_data changed 1.000 ns after' | head -5
  echo "FOUR STATE FAIL: $others other model errors"
  exit 1
fi
if [ $status -ne 0 ] || [ "$verdict" != "FOUR STATE PASS" ]; then
  echo "${verdict:-FOUR STATE FAIL: the simulation ended without a verdict (status $status)}"
  exit 1
fi
echo "$verdict"
exit 0
