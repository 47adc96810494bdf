#!/bin/bash
# Continuous integration checks

cd "$(dirname "$0")/.."
mkdir -p build/ci
THREADS=${THREADS:-4}
started=$SECONDS
passed=0
failed=0
failed_steps=()
declare -A ok

# Run one step, log it, and count the outcome
step() {
  local name="$1"
  shift
  local log="build/ci/${name// /_}.log"
  local start=$SECONDS
  echo "ci: ${name} ..."
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    ok[$name]=1
    echo "ci: ${name} passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "ci: ${name} FAILED in $((SECONDS - start)) s, last lines of ${log}:"
    tail -n 25 "$log" | sed 's/^/    /'
    return 1
  fi
}

# Run a step only once the step that it needs has passed, else count it failed
# A check that would fall back on an older layout or netlist must not run in its place.
after() {
  local needed="$1" name="$2"
  shift 2
  if [ -n "${ok[$needed]}" ]; then
    step "$name" "$@"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "ci: ${name} FAILED, not run because ${needed} did not pass"
  fi
}

# Print a sign-off run's verdict lines from its log
verdicts() {
  local log="build/ci/${1// /_}.log"
  [ -f "$log" ] && grep -h -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF)' "$log" | sed 's/^/    /'
}

# Run a sign-off check and keep its verdict lines in the log
signoff_step() {
  local name="$1"
  shift
  step "$name" signoff "$@"
  verdicts "$name"
}

# Limits, model and reset checks
signoff_step "lock" lock
step "model" python3 -m pytest -q -p no:cacheprovider model/
step "cases" python3 model/gen_cases.py --check
step "tile xcheck" make --no-print-directory tile-xcheck
step "top xcheck" make --no-print-directory top-xcheck
step "clock gate checks" make --no-print-directory whitebox

# ECO sources, model and cases
step "eco sources" make --no-print-directory eco-src
after "eco sources" "eco model" python3 -m pytest -q -p no:cacheprovider build/eco/src/model/
after "eco sources" "eco cases" sh -c 'cd build/eco/src && python3 model/gen_cases.py --check'
after "eco sources" "eco clock gate checks" make --no-print-directory eco-whitebox
after "eco sources" "eco clock gate mutants" make --no-print-directory eco-whitebox-mutants

# Release 1.4 sources, model and cases
after "eco sources" "metal sources" make --no-print-directory metal-src
after "metal sources" "metal model" python3 -m pytest -q -p no:cacheprovider build/metal/src/model/
after "metal sources" "metal cases" sh -c 'cd build/metal/src && python3 model/gen_cases.py --check'
after "metal sources" "metal clock gate checks" make --no-print-directory metal-whitebox
after "metal sources" "metal clock gate mutants" make --no-print-directory metal-whitebox-mutants

# Flow at full size through the ECO, with each level's flow check
# It runs in the background, so its outcomes go through a file to be counted
# here. The functional ECO of the tile runs beside the top's flow once the
# tile is routed, and its netlist is proved equal to the patched RTL.
flow() {
  step "tile flow" make --no-print-directory tile-final THREADS="$THREADS"
  after "tile flow" "tile flow check" make --no-print-directory tile-flow-check THREADS="$THREADS"
  # The tile's final database is taken as it stands, so that this make never
  # looks at the tile's stages while the other one reads them.
  ( after "tile flow" "eco tile flow" make --no-print-directory eco-tile-final THREADS="$THREADS" \
      -o build/hvx_tile/final/hvx_tile.odb -o build/hvx_tile/final/hvx_tile.def
    after "eco tile flow" "eco tile equivalence" make --no-print-directory eco-tile-equiv
    after "eco tile flow" "spare tile flow" make --no-print-directory spare-tile-final THREADS="$THREADS" \
      -o build/hvx_tile/final/hvx_tile.odb -o build/hvx_tile/final/hvx_tile.def
    after "spare tile flow" "metal tile flow" make --no-print-directory metal-tile-final THREADS="$THREADS" \
      -o build/hvx_tile/final/hvx_tile.odb -o build/hvx_tile/final/hvx_tile.def
    after "metal tile flow" "metal tile equivalence" make --no-print-directory metal-tile-equiv
    for name in "eco tile flow" "eco tile equivalence" "spare tile flow" "metal tile flow" "metal tile equivalence"; do
      echo "${ok[$name]:-0} $name"
    done > build/ci/eco_flow.steps ) &
  local eco_pid=$!
  after "tile flow" "tile views" make --no-print-directory tile-views THREADS="$THREADS"
  after "tile views" "top flow" make --no-print-directory top-final THREADS="$THREADS"
  after "top flow" "top flow check" make --no-print-directory top-flow-check THREADS="$THREADS"
  # Early sign-off and floorplan checks of the placements, while the benches run
  after "tile flow" "tile early" signoff run signoff/hvx_tile.toml --early build/hvx_tile/5_place/hvx_tile.def \
    -j 4 --out build/ci/tile_early
  verdicts "tile early"
  after "top flow" "top early" signoff run signoff/bolson_hvx.toml --early build/bolson_hvx/5_place/bolson_hvx.def \
    -j 4 --out build/ci/top_early
  verdicts "top early"
  after "top flow" "floorplan check" make --no-print-directory check-floorplan
  wait "$eco_pid"
  for name in "tile flow" "tile flow check" "tile views" "top flow" "top flow check" "tile early" "top early" \
    "floorplan check"; do
    echo "${ok[$name]:-0} $name"
  done > build/ci/flow.steps
  cat build/ci/eco_flow.steps >> build/ci/flow.steps 2>/dev/null
}
rm -f build/ci/flow.steps build/ci/eco_flow.steps
flow_start=$SECONDS
flow &
flow_pid=$!

# Testbenches as sign-off runs them, beside the flow
# The frozen design's runs take coverage and mutants as well; the runs of
# releases 1.3 and 1.4 take their lock, design and bench checks, and make
# signoff runs the rest.
signoff_step "tile bench" run signoff/hvx_tile.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/tile_bench
after "eco sources" "eco tile bench" signoff run signoff/hvx_tile_eco.toml --only lock,design,bench -j 4 --out build/ci/eco_tile_bench
after "eco sources" "eco top bench" signoff run signoff/bolson_hvx_eco.toml --only lock,design,bench -j 4 --out build/ci/eco_top_bench
after "metal sources" "metal tile bench" signoff run signoff/hvx_tile_metal.toml --only lock,design,bench -j 4 \
  --out build/ci/metal_tile_bench
after "metal sources" "metal top bench" signoff run signoff/bolson_hvx_metal.toml --only lock,design,bench -j 4 \
  --out build/ci/metal_top_bench
signoff_step "top bench" run signoff/bolson_hvx.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/top_bench

# Count the flow's steps once it ends
wait "$flow_pid"
echo "ci: flow ended after $((SECONDS - flow_start)) s"
if [ -f build/ci/flow.steps ]; then
  while read -r status name; do
    if [ "$status" = 1 ]; then
      passed=$((passed + 1))
      ok[$name]=1
    else
      failed=$((failed + 1))
      failed_steps+=("$name")
    fi
  done < build/ci/flow.steps
  for name in "eco tile flow" "eco tile equivalence" "spare tile flow" "metal tile flow" "metal tile equivalence"; do
    if ! grep -q " $name\$" build/ci/flow.steps; then
      failed=$((failed + 1))
      failed_steps+=("$name")
      echo "ci: $name FAILED, it left no outcome"
    fi
  done
else
  failed=$((failed + 1))
  failed_steps+=("flow")
  echo "ci: flow FAILED, it left no list of its steps"
fi

# Routed netlists against the RTL, scan shift and SLVT share
after "tile flow" "tile equivalence" make --no-print-directory tile-equiv
after "top flow" "top equivalence" make --no-print-directory top-equiv
after "tile flow" "tile scan shift" make --no-print-directory tile-scan-sim
after "top flow" "top scan shift" make --no-print-directory top-scan-sim
after "tile flow" "tile SLVT share" make --no-print-directory tile-vt-share
after "top flow" "top SLVT share" make --no-print-directory top-vt-share

# Committed pin orders against the routed layouts
after "top flow" "pin order" make --no-print-directory pin-order-check

for name in "${failed_steps[@]}"; do
  echo "ci: failed: ${name}"
done
echo "${passed} passed, ${failed} failed in $((SECONDS - started)) s"
[ "$failed" -eq 0 ]
