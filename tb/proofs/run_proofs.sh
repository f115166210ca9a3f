#!/usr/bin/env bash
# Proofs of tb/proofs: port equivalence of the surviving mutants, the map pipeline against its
# version before the M1 source decision (given the current write rule, two pending registers
# included, by map_before_write.patch), and the same harnesses on mutants that the benches kill.
# Usage: tb/proofs/run_proofs.sh [OUT] [SECONDS] [HARNESS:TASK:WANTED[:LIMIT] ...]. OUT defaults
# to build/proofs, SECONDS (the limit of each task without a LIMIT of its own) to 300. Entries on
# the command line replace the list below. The exit status is 0 only when every task gives the
# result it wants. A time-out, a missing file or an undecided proof counts as a failure.
set -u
here=$(cd "$(dirname "$0")" && pwd)
cd "$here"
out=$(realpath -m "${1:-../../build/proofs}")
seconds=${2:-300}
shift $(( $# < 2 ? $# : 2 ))
mkdir -p "$out"
status=0

# Each proof must pass, each killed mutant must fail, and each cover task must reach its covers
tasks="chan_core:none:pass chan_core:guard_update:pass chan_core:gate_reset:pass
chan_core:filter_reset:pass filter_pair:filter_reset:pass chan_core:core_reset:fail
chan_core:reach:pass chan_core:gate_reach:pass chan_core:filter_reach:pass
chan_lane:reach:pass chan_lane:none:pass chan_lane:capture_valid:fail chan_lane:capture_enable:pass:900
chan_lane:capture_enable_reach:pass
map:equal:pass:900"
if [ $# -gt 0 ]; then
  tasks="$*"
fi

# The map before the M1 source decision, from the commit ahead of that change, with the write
# rule of the current map
before="$out/map_before"
mkdir -p "$before"
rm -f "$out/map.sby"
if git show f2130b0:rtl/hbe_map.sv > "$before/hbe_map.orig" 2> "$before/git.log" \
   && git show f2130b0:rtl/hbe_map_cell_add.sv > "$before/hbe_map_cell_add.orig" 2>> "$before/git.log" \
   && patch -s -o "$before/hbe_map.patched" "$before/hbe_map.orig" map_before_write.patch >> "$before/git.log" 2>&1; then
  sed 's/^module hbe_map (/module hbe_map_before (/; s/hbe_map_cell_add u_cell_add/hbe_map_cell_add_before u_cell_add/' \
    "$before/hbe_map.patched" > "$before/hbe_map_before.sv"
  sed 's/^module hbe_map_cell_add/module hbe_map_cell_add_before/' \
    "$before/hbe_map_cell_add.orig" > "$before/hbe_map_cell_add_before.sv"
  sed "s|@BEFORE@|$before|" map.sby > "$out/map.sby"
fi

for entry in $tasks; do
  IFS=: read -r harness task wanted limit <<< "$entry"
  limit=${limit:-$seconds}
  work="$out/${harness}_$task"
  config="$harness.sby"
  if [ "$harness" = map ]; then
    config="$out/map.sby"
  fi

  start=$(date +%s)
  if [ -f "$config" ]; then
    timeout "$limit" sby -f -d "$work" "$config" "$task" > "$work.log" 2>&1
  else
    echo "missing $config" > "$work.log"
  fi

  if grep -q "DONE (PASS" "$work.log"; then
    result=pass
  elif grep -q "DONE (FAIL" "$work.log"; then
    result=fail
  else
    result=undecided
  fi

  # An undecided PDR task gets ABC's sequential equivalence flow on the same model, which
  # merges the registers that both copies share before its own PDR
  if [ "$result" = undecided ] && [ -f "$work/model/design_aiger.aig" ]; then
    (cd "$work" && timeout "$((limit + 60))" yosys-abc -c "read_aiger model/design_aiger.aig; fold; strash; dprove -v -T $limit") \
      > "$work.dprove.log" 2>&1
    if grep -q "Networks are equivalent" "$work.dprove.log"; then
      result=pass
    elif grep -qi "Networks are NOT EQUIVALENT" "$work.dprove.log"; then
      result=fail
    fi
  fi

  elapsed=$(( $(date +%s) - start ))
  if [ "$result" = "$wanted" ]; then
    echo "ok    $harness $task: $result in $elapsed s"
  else
    echo "FAIL  $harness $task: $result in $elapsed s, wanted $wanted"
    status=1
  fi
done

exit $status
