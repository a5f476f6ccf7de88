#!/usr/bin/env bash
# Builds the pdi_top bench with Verilator and runs every run, or the one named.
set -u
cd "$(dirname "$0")/.."

RUNS=(
  "+test=workload"
  "+test=latency"
  "+test=xbar,buffers,starve_redirect,starve_return,longest_first"
  "+test=fill"
  "+test=miss"
  "+test=errors"
  "+test=normals"
  "+test=registers"
  "+test=reset_core,reset_commit"
  "+test=reset_fab,reset_fab_edges"
  "+test=reset_sweep"
  "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7"
)

if [ "${1:-}" = "--list" ]; then
  for run in "${RUNS[@]}"; do echo "$run"; done
  exit 0
fi

BUILD="${BENCH_BUILD:-build/tb}"
mkdir -p "$BUILD"
FILES=(rtl/common/pdi_pkg.sv)
for file in rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv rtl/macro_models/*.sv tb/*.sv; do
  [ "$file" = rtl/common/pdi_pkg.sv ] || FILES+=("$file")
done

# The runs share one coroutine of about 340,000 lines of C++, which takes about 45 minutes
# to compile with optimization and 3 without.
if ! verilator --binary --timing -j 4 --build-jobs 4 --output-split 20000 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module pdi_tb -Mdir "$BUILD/obj" -o pdi_tb "${FILES[@]}" > "$BUILD/build.log" 2>&1; then
  tail -40 "$BUILD/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
for run in "${RUNS[@]}"; do
  name="${run#+test=}"
  name="${name%% *}"
  if [ $# -gt 0 ] && [ "$1" != "$name" ]; then continue; fi
  log="$BUILD/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$BUILD/obj/pdi_tb" $run +period_ns=1.0 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-12s %s %6.2f s  %s\n' "$name" "$result" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  [ "$result" = PASS ] || grep -m 3 -e 'CHECK FAILED' -e 'BENCH FAIL' -e '%Error' "$log" | sed 's/^/    /'
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
