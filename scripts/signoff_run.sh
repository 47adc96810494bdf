#!/bin/bash
# Full sign-off run

cd "$(dirname "$0")/.."
logs=${SIGNOFF_LOGS:-build/signoff_run}
jobs=${SIGNOFF_JOBS:-8}
selected=${SIGNOFF_STEPS:-}
dry=${SIGNOFF_DRY:-0}
record=()
[ "${SIGNOFF_RECORD:-0}" = 1 ] && record=(--record)
names="tile-final tile-gds tile-views tile-ir top-final top-gds top-ir tile-signoff top-signoff
  scan-sim xcheck flat-timing port-skew vt-share ir-report check-floorplan equiv layouts-unchanged"
build=(make --no-print-directory)
check=(make --no-print-directory --keep-going)
started=$SECONDS
count=0
failed=()
declare -A result

# Refuse an unknown step name
for name in $selected; do
  if [[ " ${names//$'\n'/ } " != *" $name "* ]]; then
    echo "signoff_run: no step $name; the steps are:" $names >&2
    exit 2
  fi
done

# Run one step into its log and print its line
# A step whose input failed is failed unrun, since it would judge an older
# layout in its place. A sign-off run passes only on SIGNOFF PASS, as it
# exits 0 on OPEN and PARTIAL too.
step() {
  local name=$1 needs=$2
  shift 2
  [ -n "$selected" ] && [[ " $selected " != *" $name "* ]] && return
  local log=$logs/$name.log start=$SECONDS outcome=PASS note= missing= verdict= need
  count=$((count + 1))
  printf 'signoff_run: %-18s ' "$name"
  if [ "$dry" = 1 ]; then
    echo "after ${needs:-nothing}: $*"
    return
  fi
  for need in $needs; do
    [ "${result[$need]}" = FAIL ] && missing+=" $need"
  done
  if [ -n "$missing" ]; then
    echo "not run, failed before it:$missing" > "$log"
    outcome=FAIL
    note=" (not run:$missing failed)"
  elif ! "$@" > "$log" 2>&1; then
    outcome=FAIL
  fi
  if [ "$1" = signoff ] && [ -z "$missing" ]; then
    verdict=$(grep '^SIGNOFF ' "$log" | tail -n 1)
    note=" (${verdict:-no verdict})"
    [[ "$verdict" == "SIGNOFF PASS" || "$verdict" == "SIGNOFF PASS "* ]] || outcome=FAIL
  fi
  result[$name]=$outcome
  [ "$outcome" = FAIL ] && failed+=("$name")
  local took=$((SECONDS - start))
  printf '%s %4dm%02ds  %s%s\n' "$outcome" $((took / 60)) $((took % 60)) "$log" "$note"
}

# Hash what sign-off judges
layouts() {
  sha256sum build/hvx_tile/final/* build/hvx_tile/views/* build/bolson_hvx/final/* 2>&1
}

# Compare the layouts with their hashes from before the sign-off runs
compare_layouts() {
  layouts | diff "$logs/layouts.sha" -
}

mkdir -p "$logs"
echo "signoff_run: logs in $logs, sign-off on $jobs cores${record:+, recording into runs/signoff.csv}"

# Both levels to GDS
# Every make call that builds comes before the sign-off runs, so that both
# judge the layouts whose hashes the last step compares.
step tile-final "" "${build[@]}" tile-final
step tile-gds "tile-final" "${build[@]}" tile-gds
step tile-views "tile-final" "${build[@]}" tile-views
step tile-ir "" "${build[@]}" tile-ir
step top-final "tile-views" "${build[@]}" top-final
step top-gds "top-final tile-gds" "${build[@]}" top-gds
step top-ir "tile-views" "${build[@]}" top-ir

# Sign-off of each level
# Hash the layouts first, so that the last step can show that nothing rebuilt them.
[ "$dry" = 1 ] || layouts > "$logs/layouts.sha"
step tile-signoff "tile-final tile-gds" \
  signoff run signoff/hvx_tile.toml --out build/signoff/hvx_tile -j "$jobs" "${record[@]}"
step top-signoff "tile-views tile-gds top-final top-gds" \
  signoff run signoff/bolson_hvx.toml --out build/signoff/bolson_hvx -j "$jobs" "${record[@]}"

# Project checks
step scan-sim "tile-final top-final" "${check[@]}" scan-sim
step xcheck "" "${check[@]}" xcheck
step flat-timing "tile-views top-final" "${check[@]}" flat-timing
step port-skew "tile-views top-final" "${check[@]}" port-skew
step vt-share "tile-final top-final" "${check[@]}" vt-share
step ir-report "tile-ir top-ir" "${check[@]}" ir-report
step check-floorplan "tile-final top-final" "${check[@]}" check-floorplan
step equiv "tile-final top-final" "${check[@]}" equiv
step layouts-unchanged "tile-final tile-gds tile-views top-final top-gds" compare_layouts

# Verdict
took=$((SECONDS - started))
took=$(printf '%dh%02dm' $((took / 3600)) $((took % 3600 / 60)))
if [ "$dry" = 1 ]; then
  echo "signoff_run: DRY, $count steps listed, none run"
elif [ ${#failed[@]} -gt 0 ]; then
  echo "signoff_run: FAIL, ${#failed[@]} of $count steps failed (${failed[*]}) in $took"
  exit 1
elif [ -n "$selected" ]; then
  echo "signoff_run: PARTIAL, the $count selected steps passed in $took; no sign-off"
else
  echo "signoff_run: PASS, all $count steps in $took"
fi
