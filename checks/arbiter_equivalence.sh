#!/usr/bin/env bash
# Arbiter ranking equivalence

# Prove that the two-level ranking in rtl/column_arbiter.sv grants exactly as the
# matrix ranking of every column pair (checks/column_arbiter_matrix.sv). Every
# register is cut into an input and an output, so the proof covers the logic
# between registers in one step. Both resets are made synchronous in the copies,
# since the SAT model has no asynchronous load. Wires inside generate blocks are
# made private, so that each register keeps the name of its own array.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
tree=${1:-$root/rtl/column_arbiter.sv}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
command -v yosys > /dev/null || { echo "ARBITER EQUIVALENCE FAIL: yosys not found"; exit 1; }

# Copy both forms with synchronous resets
sed 's/ or negedge rst_n//' "$root/checks/column_arbiter_matrix.sv" > "$work/matrix.sv"
sed 's/ or negedge rst_n//' "$tree" > "$work/tree.sv"

# Build the miter and prove it
cat > "$work/proof.ys" <<YOSYS
read_slang $work/matrix.sv $work/tree.sv -top column_arbiter_matrix -top column_arbiter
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
echo "arbiter equivalence: proving $tree against the matrix form"
if yosys -q -l "$work/proof.log" "$work/proof.ys" > /dev/null 2>&1 && grep -q "SAT proof finished - no model found: SUCCESS" "$work/proof.log"; then
  echo "ARBITER EQUIVALENCE PASS"
else
  grep -m5 "ERROR\|FAIL\|timeout\|trigger" "$work/proof.log" || true
  echo "ARBITER EQUIVALENCE FAIL"
  exit 1
fi
