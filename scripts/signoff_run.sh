#!/bin/bash
# Full sign-off run

cd "$(dirname "$0")/.."
logs=${SIGNOFF_LOGS:-build/signoff_run}
jobs=${SIGNOFF_JOBS:-4}
parallel=${SIGNOFF_PARALLEL:-1}
selected=${SIGNOFF_STEPS:-}
selected_all=$selected
dry=${SIGNOFF_DRY:-0}
# Only the ECO's runs record: the frozen design's figures stand recorded from
# its release. The ECO's tile run ends before its top run starts, so the two
# never write runs/signoff.csv at once.
record=()
[ "${SIGNOFF_RECORD:-0}" = 1 ] && record=(--record)
names="tile-final tile-gds tile-views top-final top-gds eco-tile-final eco-tile-gds eco-tile-views eco-top-final
  eco-top-gds tile-signoff top-signoff eco-tile-signoff eco-top-signoff scan-sim xcheck flat-timing port-skew
  vt-share ir-rails check-floorplan equiv eco-scan-sim eco-xcheck eco-flat-timing eco-port-skew eco-vt-share
  eco-ir-rails eco-check-floorplan eco-equiv eco-check-views eco-pin-order-check layouts-unchanged"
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
  sha256sum build/hvx_tile/final/* build/hvx_tile/views/* build/bolson_hvx/final/* \
    build/eco/hvx_tile/final/* build/eco/hvx_tile/views/* build/eco/bolson_hvx/final/* 2>&1
}

# Compare the layouts with their hashes from before the sign-off runs
compare_layouts() {
  layouts | diff "$logs/layouts.sha" -
}

mkdir -p "$logs"
echo "signoff_run: logs in $logs, sign-off on $jobs cores a run${record:+, the ECO runs recording into runs/signoff.csv}"

# Both levels to GDS, then the ECO on them
# Every make call that builds comes before the sign-off runs, so that they all
# judge the layouts whose hashes the last step compares.
step tile-final "" "${build[@]}" tile-final
step tile-gds "tile-final" "${build[@]}" tile-gds
step tile-views "tile-final" "${build[@]}" tile-views
step top-final "tile-views" "${build[@]}" top-final
step top-gds "top-final tile-gds" "${build[@]}" top-gds
step eco-tile-final "tile-final" "${build[@]}" eco-tile-final
step eco-tile-gds "eco-tile-final" "${build[@]}" eco-tile-gds
step eco-tile-views "eco-tile-final" "${build[@]}" eco-tile-views
step eco-top-final "top-final eco-tile-views" "${build[@]}" eco-top-final
step eco-top-gds "eco-top-final eco-tile-gds" "${build[@]}" eco-top-gds

# Sign-off of each level, the frozen design and its ECO
# Hash the layouts first, so that the last step can show that nothing rebuilt them.
# The runs go in two lanes side by side, each run on its share of the cores:
# the frozen tile then its top, and the ECO'd tile then its top. A top's run
# takes its tiles' power and judged GDS from the tile's finished run, and with
# all four at once the machine's 47 GB ran out and one top run was killed.
[ "$dry" = 1 ] || layouts > "$logs/layouts.sha"
signoff_step() {
  case $1 in
    tile-signoff) step tile-signoff "tile-final tile-gds" \
      signoff run signoff/hvx_tile.toml --out build/signoff/hvx_tile -j "$jobs" ;;
    top-signoff) step top-signoff "tile-views tile-gds top-final top-gds" \
      signoff run signoff/bolson_hvx.toml --out build/signoff/bolson_hvx -j "$jobs" ;;
    eco-tile-signoff) step eco-tile-signoff "eco-tile-final eco-tile-gds" \
      signoff run signoff/hvx_tile_eco.toml --out build/signoff/hvx_tile-eco -j "$jobs" "${record[@]}" ;;
    eco-top-signoff) step eco-top-signoff "eco-tile-views eco-tile-gds eco-top-final eco-top-gds" \
      signoff run signoff/bolson_hvx_eco.toml --out build/signoff/bolson_hvx-eco -j "$jobs" "${record[@]}" ;;
  esac
}
signoff_names="tile-signoff top-signoff eco-tile-signoff eco-top-signoff"
if [ "$parallel" = 1 ] && [ "$dry" != 1 ]; then
  for lane in "tile-signoff top-signoff" "eco-tile-signoff eco-top-signoff"; do
    (
      for name in $lane; do
        [ -n "$selected_all" ] && [[ " $selected_all " != *" $name "* ]] && continue
        ( selected=$name; count=0; failed=(); signoff_step "$name"; \
          echo "${result[$name]:-SKIP}" > "$logs/$name.result" ) > "$logs/$name.line"
      done
    ) &
  done
  wait
  for name in $signoff_names; do
    [ -n "$selected_all" ] && [[ " $selected_all " != *" $name "* ]] && continue
    cat "$logs/$name.line"
    outcome=$(cat "$logs/$name.result" 2>/dev/null)
    [ "$outcome" = SKIP ] && continue
    count=$((count + 1))
    result[$name]=${outcome:-FAIL}
    [ "${result[$name]}" = FAIL ] && failed+=("$name")
  done
else
  for name in $signoff_names; do
    signoff_step "$name"
  done
fi

# Project checks of the frozen design
step scan-sim "tile-final top-final" "${check[@]}" scan-sim
step xcheck "" "${check[@]}" xcheck
step flat-timing "tile-views top-final" "${check[@]}" flat-timing
step port-skew "tile-views top-final" "${check[@]}" port-skew
step vt-share "tile-final top-final" "${check[@]}" vt-share
step ir-rails "tile-signoff top-signoff" "${check[@]}" ir-rails
step check-floorplan "tile-final top-final" "${check[@]}" check-floorplan
step equiv "tile-final top-final" "${check[@]}" equiv

# Project checks of the ECO'd levels
step eco-scan-sim "eco-tile-final eco-top-final" "${check[@]}" eco-scan-sim
step eco-xcheck "eco-tile-final" "${check[@]}" eco-xcheck
step eco-flat-timing "eco-tile-views eco-top-final" "${check[@]}" eco-flat-timing
step eco-port-skew "eco-tile-views eco-top-final" "${check[@]}" eco-port-skew
step eco-vt-share "eco-tile-final eco-top-final" "${check[@]}" eco-vt-share
step eco-ir-rails "eco-tile-signoff eco-top-signoff" "${check[@]}" ir-rails \
  IR_TILE_SIGNOFF=build/signoff/hvx_tile-eco IR_TOP_SIGNOFF=build/signoff/bolson_hvx-eco
step eco-check-floorplan "eco-tile-final eco-top-final" "${check[@]}" eco-check-floorplan
step eco-equiv "eco-tile-final eco-top-final" "${check[@]}" eco-equiv
step eco-check-views "eco-tile-views eco-top-final" "${check[@]}" eco-check-views
step eco-pin-order-check "eco-tile-final eco-top-final" "${check[@]}" eco-pin-order-check
step layouts-unchanged "tile-final tile-gds tile-views top-final top-gds eco-tile-final eco-tile-gds eco-tile-views eco-top-final eco-top-gds" compare_layouts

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
