#!/bin/bash
# Continuous integration checks

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failed_steps=()

# Run one step, log it, and count the outcome
step() {
  local name="$1"
  shift
  local log="build/ci/${name// /_}.log"
  local start=$SECONDS
  echo "ci: ${name} ..."
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: ${name} passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "ci: ${name} FAILED in $((SECONDS - start)) s, last lines of ${log}:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

# Run a sign-off check and keep its verdict lines in the log
signoff_step() {
  local name="$1"
  shift
  step "$name" signoff "$@"
  grep -h -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF)' "build/ci/${name// /_}.log" | sed 's/^/    /'
}

# Limits, model and reset checks
signoff_step "lock" lock
step "model" python3 -m pytest -q -p no:cacheprovider model/
step "cases" python3 model/gen_cases.py --check
step "tile xcheck" make --no-print-directory tile-xcheck
step "top xcheck" make --no-print-directory top-xcheck

# Testbenches, as sign-off runs them, beside the flow
THREADS=${THREADS:-8}
make --no-print-directory place THREADS="$THREADS" > build/ci/flow.log 2>&1 &
flow_pid=$!
signoff_step "tile bench" run signoff/hvx_tile.toml --only lock,design,bench,mutants -j 4 --out build/ci/tile_bench
signoff_step "top bench" run signoff/bolson_hvx.toml --only lock,design,bench,mutants -j 4 --out build/ci/top_bench

# Flow at full size, as far as it goes
step "flow" wait "$flow_pid"
tail -n 5 build/ci/flow.log | sed 's/^/    /'
signoff_step "tile early" run signoff/hvx_tile.toml --early build/hvx_tile/5_place/hvx_tile.def -j 4 --out build/ci/tile_early
signoff_step "top early" run signoff/bolson_hvx.toml --early build/bolson_hvx/5_place/bolson_hvx.def -j 4 --out build/ci/top_early
step "floorplan check" make --no-print-directory check-floorplan
step "tile equivalence" make --no-print-directory tile-equiv
step "top equivalence" make --no-print-directory top-equiv

if [ "$failed" -ne 0 ]; then
  echo "ci: failed steps: ${failed_steps[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
