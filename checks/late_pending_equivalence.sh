#!/usr/bin/env bash
# Late pending reset equivalence

set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

usage() {
  echo "usage: checks/late_pending_equivalence.sh [--bad]"
  exit 2
}

# Read the options
# --bad also makes the mutant load 1 in place of close, which is not
# equivalent, so the proof must fail.
bad=0
case "${1:-}" in
  --bad) bad=1 ;;
  "") ;;
  *) usage ;;
esac

# Check tools and sources
for tool in yosys sby yosys-smtbmc yices-smt2 timeout; do
  command -v "$tool" > /dev/null || { echo "LATE PENDING EQUIVALENCE FAIL: $tool not found"; exit 1; }
done
for file in merge_unit.sv head_engine.sv trigger_store.sv; do
  [ -f "$root/rtl/$file" ] || { echo "LATE PENDING EQUIVALENCE FAIL: rtl/$file not found"; exit 1; }
done
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cp "$root/rtl/merge_unit.sv" "$root/rtl/head_engine.sv" "$root/rtl/trigger_store.sv" "$work/"

# Edit one line of the mutant copy
edit_one_line() {
  sed "$1" "$work/mutant.sv" > "$work/mutant.new"
  if [ "$(diff "$work/mutant.sv" "$work/mutant.new" | grep -c '^<')" -ne 1 ]; then
    echo "late pending equivalence: '$1' did not change exactly one line of rtl/merge_unit.sv"
    echo "LATE PENDING EQUIVALENCE FAIL"
    exit 1
  fi
  mv "$work/mutant.new" "$work/mutant.sv"
}

# Make the mutant
echo "late pending equivalence: mutant copy of rtl/merge_unit.sv with late_pending never reset"
cp "$work/merge_unit.sv" "$work/mutant.sv"
edit_one_line '/^ *late_pending <= 1'"'"'b0;$/d'
edit_one_line 's/^module merge_unit (/module merge_unit_mutant (/'
if [ "$bad" -eq 1 ]; then
  echo "late pending equivalence: bad input, the mutant loads 1 in place of close"
  edit_one_line 's/late_pending <= close;/late_pending <= 1'"'"'b1;/'
fi

# Compare both copies side by side
# Only the first step is held in reset. Later reset pulses, the start value of
# every register and the mutant's late_pending are free. The last assert makes
# the proof inductive, because late_pending may differ only while both
# counters are zero.
cat > "$work/late_pending_miter.sv" <<'VERILOG'
module late_pending_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        close,
  input logic        emit_trailer,
  input logic [19:0] older_count
);
  logic        gold_pending, mutant_pending;
  logic        gold_flag, mutant_flag;
  logic [15:0] gold_count, mutant_count;
  logic [19:0] gold_engine_count, mutant_engine_count;

  merge_unit u_gold (
    .clk, .rst_n, .close, .emit_trailer,
    .\g_engine[0].u_head_engine.older_count (older_count[4:0]),
    .\g_engine[1].u_head_engine.older_count (older_count[9:5]),
    .\g_engine[2].u_head_engine.older_count (older_count[14:10]),
    .\g_engine[3].u_head_engine.older_count (older_count[19:15]),
    .older_count(older_count),
    .late_pending(gold_pending), .late_flag(gold_flag),
    .late_count(gold_count), .late_engine_count(gold_engine_count)
  );

  merge_unit_mutant u_mutant (
    .clk, .rst_n, .close, .emit_trailer,
    .\g_engine[0].u_head_engine.older_count (older_count[4:0]),
    .\g_engine[1].u_head_engine.older_count (older_count[9:5]),
    .\g_engine[2].u_head_engine.older_count (older_count[14:10]),
    .\g_engine[3].u_head_engine.older_count (older_count[19:15]),
    .older_count(older_count),
    .late_pending(mutant_pending), .late_flag(mutant_flag),
    .late_count(mutant_count), .late_engine_count(mutant_engine_count)
  );

  initial assume (!rst_n);

  always_comb begin
    assert (gold_count == mutant_count);
    assert (gold_flag == mutant_flag);
    assert (gold_engine_count == mutant_engine_count);
    assert (gold_pending == mutant_pending || (gold_count == 16'd0 && gold_engine_count == 20'd0));
  end
endmodule
VERILOG

# Prove by k-induction
# The proof keeps only the counters' cone, with close, emit_trailer and the
# engines' older counts as free inputs. The first two selection asserts
# show that late_pending, late_count and late_engine_count reach no register
# but the counters and late_flag, and no output but late_count. Every other
# register and output is therefore the same logic of the same values in both
# copies, from the same start, as long as late_flag agrees. After flattening,
# the older counts are carried by the engines' port wires and by the merge's
# own array, which can stay separate nets, so the cut is made at both. clk2fflogic models the asynchronous resets, so rst_n can fall and
# rise between clock edges as well as at them.
cat > "$work/late_pending.sby" <<'SBY'
[options]
mode prove
depth 8
multiclock on

[engines]
smtbmc yices

[script]
# Read both copies flat
read_slang merge_unit.sv mutant.sv head_engine.sv trigger_store.sv -top merge_unit -top merge_unit_mutant
proc
setattr -mod -unset top
flatten
memory
opt_clean

# Check what the counters reach
select -set late_state merge_unit*/w:late_pending merge_unit*/w:late_count merge_unit*/w:late_engine_count %u %u
select -assert-none @late_state %co*:-$aldff,$adff,$dff,$dffe[Q] t:*dff* %i merge_unit*/w:late_* %ci1 %d
select -assert-none @late_state %co*:-$aldff,$adff,$dff,$dffe[Q] o:* %i merge_unit*/w:late_count %d

# Cut out the counters' cone
expose -input merge_unit*/w:close merge_unit*/w:emit_trailer merge_unit*/w:g_engine[*].u_head_engine.older_count merge_unit*/w:older_count
delete -output merge_unit*/o:* merge_unit*/o:late_count %d
expose merge_unit*/w:late_pending merge_unit*/w:late_flag merge_unit*/w:late_engine_count
opt_clean
select -assert-none merge_unit*/t:*dff* merge_unit*/w:late_* %ci1 %d

# Load the comparison
read_verilog -formal -sv late_pending_miter.sv
hierarchy -top late_pending_miter
proc
clk2fflogic

[files]
merge_unit.sv
mutant.sv
head_engine.sv
trigger_store.sv
late_pending_miter.sv
SBY
echo "late pending equivalence: proving the mutant equal to rtl/merge_unit.sv"
limit=600
start=$(date +%s)
status=0
(cd "$work" && timeout "$limit" sby -j 2 -f late_pending.sby > sby.log 2>&1) || status=$?
echo "late pending equivalence: sby finished in $(( $(date +%s) - start )) s with code $status"
if [ "$status" -eq 0 ] && grep -q "DONE (PASS" "$work/late_pending/logfile.txt"; then
  grep "summary:.*induction\|successful proof" "$work/late_pending/logfile.txt" | sed 's/^SBY *[0-9:]* //'
  echo "LATE PENDING EQUIVALENCE PASS"
else
  [ "$status" -eq 124 ] && echo "late pending equivalence: timed out after $limit s"
  grep "ERROR\|Assert failed\|summary:\|DONE" "$work/sby.log" | sed 's/^SBY *[0-9:]* //' | awk '!seen[$0]++' | head -12 || true
  echo "LATE PENDING EQUIVALENCE FAIL"
  exit 1
fi
