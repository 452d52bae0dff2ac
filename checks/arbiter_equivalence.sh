#!/usr/bin/env bash
# Arbiter ranking equivalence

# Find sources and tool
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
tree=${1:-$root/rtl/column_arbiter.sv}
depth=${2:-2}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
command -v yosys > /dev/null || { echo "ARBITER EQUIVALENCE FAIL: yosys not found"; exit 1; }

# Copy both forms
# Make both resets synchronous in the copies, because the SAT model has no
# asynchronous load.
sed 's/ or negedge rst_n//' "$root/checks/column_arbiter_matrix.sv" > "$work/matrix.sv"
sed 's/ or negedge rst_n//' "$tree" > "$work/tree.sv"

# Prove the two forms equal
# The two-level ranking must grant as the matrix ranking of every column pair
# does. Cut every register into an input and an output, so that one step covers
# the logic between registers, and hide the wires inside generate blocks, so that
# each register keeps the name of its own array.
cat > "$work/proof.ys" <<YOSYS
read_slang $work/matrix.sv $work/tree.sv -top column_arbiter_matrix -top column_arbiter -G QUEUE_DEPTH=$depth
proc
memory
opt_clean
dffunmap
rename -hide w:g_*
expose -evert-dff t:\$dff
opt_clean
select -assert-none t:\$dff t:\$adff t:\$aldff t:\$sdff
miter -equiv -flatten -make_outputs -ignore_gold_x column_arbiter_matrix column_arbiter miter
hierarchy -top miter
flatten
sat -verify -prove trigger 0 -show-ports -timeout 600 miter
YOSYS
echo "arbiter equivalence: proving $tree against the matrix form at queue depth $depth"
if yosys -q -l "$work/proof.log" "$work/proof.ys" > /dev/null 2>&1 && grep -q "SAT proof finished - no model found: SUCCESS" "$work/proof.log"; then
  echo "ARBITER EQUIVALENCE PASS"
else
  grep -m5 "ERROR\|FAIL\|timeout\|trigger" "$work/proof.log" || true
  echo "ARBITER EQUIVALENCE FAIL"
  exit 1
fi
