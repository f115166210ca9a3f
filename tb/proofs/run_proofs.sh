#!/usr/bin/env bash
# Port equivalence of the surviving mutants, and the same harnesses on mutants that the benches kill.
# Usage: tb/proofs/run_proofs.sh [OUT] [SECONDS]. OUT defaults to build/proofs, SECONDS (the budget of
# each proof stage) to 1800. The exit status is 0 only when every survivor is proved equivalent and every
# killed mutant gives a counterexample. An undecided proof counts as a failure.
set -u
cd "$(dirname "$0")"
out=$(realpath -m "${1:-../../build/proofs}")
seconds=${2:-1800}
mkdir -p "$out"
status=0

# Each harness without a mutant and each survivor must be proved, each killed mutant must fail, and
# the lane harness must reach a word at the read port (reach)
tasks="chan_core:none:proved chan_core:guard_update:proved chan_core:filter_reset:proved
chan_core:gate_reset:proved chan_core:core_reset:failed chan_lane:reach:proved chan_lane:none:proved
chan_lane:capture_enable:proved chan_lane:capture_valid:failed"

for entry in $tasks; do
  harness=${entry%%:*}
  rest=${entry#*:}
  task=${rest%%:*}
  wanted=${rest#*:}
  work="$out/${harness}_$task"

  # PDR through sby first
  timeout "$seconds" sby -f -d "$work" "$harness.sby" "$task" > "$work.log" 2>&1
  if grep -q "DONE (PASS" "$work.log"; then
    result=proved
  elif grep -q "DONE (FAIL" "$work.log"; then
    result=failed
  else
    result=undecided
  fi

  # Then ABC's sequential equivalence flow on the same model, which merges the registers that
  # both copies share before its own PDR
  if [ "$result" = undecided ] && [ -f "$work/model/design_aiger.aig" ]; then
    (cd "$work" && timeout "$((seconds + 60))" yosys-abc -c "read_aiger model/design_aiger.aig; fold; strash; dprove -v -T $seconds") \
      > "$work.dprove.log" 2>&1
    if grep -q "Networks are equivalent" "$work.dprove.log"; then
      result=proved
    elif grep -qi "Networks are NOT EQUIVALENT" "$work.dprove.log"; then
      result=failed
    fi
  fi

  if [ "$result" = "$wanted" ]; then
    echo "ok    $harness $task: $result"
  else
    echo "FAIL  $harness $task: $result, wanted $wanted"
    status=1
  fi
done

exit $status
