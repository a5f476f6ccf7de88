#!/usr/bin/env bash
# Proof of pdi_turn_arbiter, or with --selftest the runs that must fail.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)
out=${FORMAL_BUILD:-build/formal}
case $out in
  /*) ;;
  *) out=$root/$out ;;
esac
limit=${FORMAL_TIMEOUT:-50}

selftest=0
case ${1:-} in
  "") ;;
  --selftest) selftest=1 ;;
  *)
    echo "usage: $0 [--selftest]" >&2
    exit 2
    ;;
esac

for tool in sby yosys yices-smt2 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL formal turn_arbiter: $tool not found"
    exit 1
  fi
done

mkdir -p "$out"

# Runs one task of turn_arbiter.sby and prints the status SBY gave it.
# The [files] paths are relative to this folder, so sby runs from here.
run_task() {
  local task=$1
  local dir=$out/turn_arbiter_$task
  local code
  (cd "$here" && timeout "$limit" sby -f -d "$dir" turn_arbiter.sby "$task") > "$out/$task.log" 2>&1
  code=$?
  if [ "$code" = 124 ]; then
    echo TIMEOUT
  elif [ -f "$dir/status" ]; then
    awk 'NR == 1 { print $1 }' "$dir/status"
  else
    echo ERROR
  fi
}

if [ "$selftest" = 0 ]; then
  status=$(run_task proof)
  if [ "$status" = PASS ] && grep -q "successful proof by k-induction" "$out/proof.log"; then
    echo "PASS formal turn_arbiter: bounded wait proved by k-induction"
    exit 0
  fi
  grep -E "summary: .*(returned|failed|trace)" "$out/proof.log"
  echo "FAIL formal turn_arbiter: proof ended $status (log $out/proof.log)"
  exit 1
fi

# Each self-test run must end in a base-case counterexample. An error, a
# time-out or a failed induction step alone does not count.
failed=""
for task in selftest tight; do
  status=$(run_task "$task")
  if [ "$status" != FAIL ] || ! grep -q "counterexample trace \[basecase\]" "$out/$task.log"; then
    failed="$failed $task:$status"
  fi
done

if [ -z "$failed" ]; then
  echo "PASS formal turn_arbiter self-test: shared pointer and BOUND=16 both fail"
  exit 0
fi
echo "FAIL formal turn_arbiter self-test: expected a counterexample from$failed (logs in $out)"
exit 1
