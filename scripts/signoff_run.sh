#!/bin/bash
# Full sign-off run

cd "$(dirname "$0")/.."
logs=${SIGNOFF_LOGS:-build/signoff_run}
jobs=${SIGNOFF_JOBS:-4}
parallel=${SIGNOFF_PARALLEL:-1}
selected=${SIGNOFF_STEPS:-}
dry=${SIGNOFF_DRY:-0}
memory=${SIGNOFF_MEMORY_GB:-43}
cores=${SIGNOFF_CORES:-$(nproc)}
record=${SIGNOFF_RECORD:-0}
started=$SECONDS

# Steps
# Each step has a kind, the steps it needs and its command. The builds form one
# lane in the order given, so that no two make calls build at once. Sign-off
# runs and checks start as soon as what they need has passed and the machine
# has room for them.
declare -a order=()
declare -A kind needs command
add() {
  local name=$1
  order+=("$name")
  kind[$name]=$2
  needs[$name]=$3
  shift 3
  command[$name]="$*"
}
build() {
  add "$1" build "$2" make --no-print-directory "$1"
}
# Only release 1.4's runs, spare and metal, record, since the earlier releases'
# figures stand recorded. Each writes runs/signoff.csv as it ends, so two of
# them would only clash if they ended together.
signoff_of() {
  local name=$1 level=$2 config=$3 out=$4 wants=$5 flags=
  [ "$record" = 1 ] && [[ $out == *-spare || $out == *-metal ]] && flags=--record
  add "$name" "$level" "$wants" signoff run "$config" --out "build/signoff/$out" -j "$jobs" $flags
}
check() {
  add "$1" check "$2" make --no-print-directory --keep-going "${@:3}"
}

# Builds, tiles first, so that the tiles' sign-off runs start early
build tile-final ""
build tile-gds "tile-final"
build eco-tile-final "tile-final"
build eco-tile-gds "eco-tile-final"
build spare-tile-final "eco-tile-final"
build spare-tile-gds "spare-tile-final"
build metal-synth ""
build metal-tile-final "spare-tile-final"
build metal-tile-gds "metal-tile-final"
build tile-views "tile-final"
build top-final "tile-views"
build top-gds "top-final tile-gds"
build eco-tile-views "eco-tile-final"
build eco-top-final "top-final eco-tile-views"
build eco-top-gds "eco-top-final eco-tile-gds"
build spare-tile-views "spare-tile-final"
build spare-top-final "eco-top-final spare-tile-views"
build spare-top-gds "spare-top-final spare-tile-gds"
build metal-tile-views "metal-tile-final"
build metal-top-final "spare-top-final metal-tile-views"
build metal-top-gds "metal-top-final metal-tile-gds"

# Sign-off runs
# A top's run takes its tile's power and judged GDS from the tile's finished run.
signoff_of tile-signoff tile signoff/hvx_tile.toml hvx_tile "tile-final tile-gds"
signoff_of eco-tile-signoff tile signoff/hvx_tile_eco.toml hvx_tile-eco "eco-tile-final eco-tile-gds"
signoff_of spare-tile-signoff tile signoff/hvx_tile_spare.toml hvx_tile-spare "spare-tile-final spare-tile-gds"
signoff_of metal-tile-signoff tile signoff/hvx_tile_metal.toml hvx_tile-metal "metal-synth metal-tile-final metal-tile-gds"
signoff_of top-signoff top signoff/bolson_hvx.toml bolson_hvx "tile-signoff tile-views top-final top-gds"
signoff_of eco-top-signoff top signoff/bolson_hvx_eco.toml bolson_hvx-eco \
  "eco-tile-signoff eco-tile-views eco-top-final eco-top-gds"
signoff_of spare-top-signoff top signoff/bolson_hvx_spare.toml bolson_hvx-spare \
  "spare-tile-signoff spare-tile-views spare-top-final spare-top-gds"
signoff_of metal-top-signoff top signoff/bolson_hvx_metal.toml bolson_hvx-metal \
  "metal-tile-signoff metal-tile-views metal-top-final metal-top-gds"

# Project checks of each release's layouts
for release in "" eco- spare- metal-; do
  case $release in
    "") layouts="tile-final tile-views top-final"; ir="tile-signoff top-signoff"; ir_flags= ;;
    *) layouts="${release}tile-final ${release}tile-views ${release}top-final"
       ir="${release}tile-signoff ${release}top-signoff"
       ir_flags="IR_TILE_SIGNOFF=build/signoff/hvx_tile-${release%-} IR_TOP_SIGNOFF=build/signoff/bolson_hvx-${release%-}" ;;
  esac
  check ${release}scan-sim "$layouts" ${release}scan-sim
  check ${release}xcheck "" ${release}xcheck
  check ${release}flat-timing "$layouts" ${release}flat-timing
  check ${release}port-skew "$layouts" ${release}port-skew
  check ${release}vt-share "$layouts" ${release}vt-share
  check ${release}ir-rails "$ir" ir-rails $ir_flags
  check ${release}check-floorplan "$layouts" ${release}check-floorplan
  equiv_needs=$layouts
  [ "$release" = metal- ] && equiv_needs+=" metal-synth"
  check ${release}equiv "$equiv_needs" ${release}equiv
  if [ -n "$release" ]; then
    check ${release}check-views "$layouts" ${release}check-views
    check ${release}pin-order-check "$layouts" ${release}pin-order-check
  fi
done
# The hot spot rule on the current release's runs; the earlier releases keep their grid
check metal-ir-hot-spots "metal-tile-signoff metal-top-signoff" metal-ir-hot-spots
check eco-whitebox-mutants "" eco-whitebox-mutants
check metal-whitebox-mutants "" metal-whitebox-mutants
builds=$(for name in "${order[@]}"; do [ "${kind[$name]}" = build ] && echo "$name"; done | tr '\n' ' ')
add layouts-unchanged check "$builds" compare_layouts

# Memory in GB and cores that each kind of step holds
# A tile's run holds up to about 13 GB, and a top's main process alone reached
# 11.6 GB when the kernel killed it with a tile and two other tops beside it on
# 47 GB, so both are taken as 13 GB: three runs go side by side.
declare -A step_memory=([build]=6 [tile]=13 [top]=13 [check]=3)
declare -A step_cores=([build]=8 [tile]=$jobs [top]=$jobs [check]=4)

# Refuse an unknown step name
for name in $selected; do
  if [ -z "${kind[$name]}" ]; then
    echo "signoff_run: no step $name; the steps are: ${order[*]}" >&2
    exit 2
  fi
done
is_selected() {
  [ -z "$selected" ] || [[ " $selected " == *" $1 "* ]]
}

# Hash what sign-off judges, and compare it at the end
layouts() {
  local release
  for release in "" eco/ spare/ metal/; do
    sha256sum build/${release}hvx_tile/final/* build/${release}hvx_tile/views/* build/${release}bolson_hvx/final/* 2>&1
  done
}
compare_layouts() {
  layouts | diff "$logs/layouts.sha" -
}

mkdir -p "$logs"
echo "signoff_run: logs in $logs, sign-off on $jobs cores a run, within $memory GB and $cores cores" \
  "$( [ "$record" = 1 ] && echo ", release 1.4's runs recording into runs/signoff.csv")"
if [ "$dry" = 1 ]; then
  count=0
  for name in "${order[@]}"; do
    is_selected "$name" || continue
    count=$((count + 1))
    printf 'signoff_run: %-24s %-6s after %s: %s\n' "$name" "${kind[$name]}" "${needs[$name]:-nothing}" "${command[$name]}"
  done
  echo "signoff_run: DRY, $count steps listed, none run"
  exit 0
fi

# Run the steps
# A step whose input failed fails unrun, since it would judge an older layout in
# its place. A sign-off run passes only on SIGNOFF PASS, as it exits 0 on OPEN
# and PARTIAL too. The layouts are hashed once the builds are done, before any
# later step could judge them.
declare -A result pid_of start_of
used_memory=0
used_cores=0
running=0
failed=()
count=0
hashed=0
finish() {
  local name=$1 status=$2 outcome=PASS note= verdict took
  if [ "$status" != 0 ]; then
    outcome=FAIL
  fi
  if [[ ${kind[$name]} == tile || ${kind[$name]} == top ]]; then
    verdict=$(grep '^SIGNOFF ' "$logs/$name.log" | tail -n 1)
    note=" (${verdict:-no verdict})"
    [[ "$verdict" == "SIGNOFF PASS" || "$verdict" == "SIGNOFF PASS "* ]] || outcome=FAIL
  fi
  result[$name]=$outcome
  [ "$outcome" = FAIL ] && failed+=("$name")
  took=$((SECONDS - ${start_of[$name]}))
  printf 'signoff_run: %-24s %s %4dm%02ds  %s%s\n' "$name" "$outcome" $((took / 60)) $((took % 60)) "$logs/$name.log" "$note"
}
launch() {
  local name=$1
  start_of[$name]=$SECONDS
  count=$((count + 1))
  if [ "${command[$name]}" = compare_layouts ]; then
    compare_layouts > "$logs/$name.log" 2>&1 &
  else
    ${command[$name]} > "$logs/$name.log" 2>&1 &
  fi
  pid_of[$name]=$!
  used_memory=$((used_memory + ${step_memory[${kind[$name]}]}))
  used_cores=$((used_cores + ${step_cores[${kind[$name]}]}))
  running=$((running + 1))
}
pending=()
for name in "${order[@]}"; do
  is_selected "$name" && pending+=("$name")
done
while [ ${#pending[@]} -gt 0 ] || [ $running -gt 0 ]; do
  # Hash the layouts once every selected build has ended
  if [ $hashed = 0 ]; then
    building=0
    for name in $builds; do
      is_selected "$name" && [ -z "${result[$name]}" ] && building=1
    done
    if [ $building = 0 ]; then
      layouts > "$logs/layouts.sha"
      hashed=1
    fi
  fi

  # Start what is ready, in the listed order, while there is room
  waiting=()
  for name in "${pending[@]}"; do
    ready=1
    missing=
    for need in ${needs[$name]}; do
      if ! is_selected "$need"; then
        continue
      fi
      case ${result[$need]} in
        PASS) ;;
        FAIL) missing+=" $need" ;;
        *) ready=0 ;;
      esac
    done
    if [ -n "$missing" ]; then
      start_of[$name]=$SECONDS
      count=$((count + 1))
      echo "not run, failed before it:$missing" > "$logs/$name.log"
      result[$name]=FAIL
      failed+=("$name")
      printf 'signoff_run: %-24s FAIL (not run:%s failed)\n' "$name" "$missing"
      continue
    fi
    step_kind=${kind[$name]}
    if [ $ready = 1 ] && [ "$step_kind" != build ] && [ $hashed = 0 ] && [ "$step_kind" = check ]; then
      ready=0
    fi
    if [ $ready = 1 ] && [ "$step_kind" = build ]; then
      for other in $builds; do
        [ -n "${pid_of[$other]}" ] && [ -z "${result[$other]}" ] && ready=0
      done
    fi
    if [ $ready = 1 ] && [ $running -gt 0 ] && [ "$parallel" != 1 ]; then
      ready=0
    fi
    # One core of slack lets four runs go side by side on 15 cores, since no
    # run keeps all its cores busy throughout.
    if [ $ready = 1 ] && [ $running -gt 0 ] &&
       { [ $((used_memory + ${step_memory[$step_kind]})) -gt "$memory" ] ||
         [ $((used_cores + ${step_cores[$step_kind]})) -gt $((cores + 1)) ]; }; then
      ready=0
    fi
    if [ $ready = 1 ]; then
      launch "$name"
    else
      waiting+=("$name")
    fi
  done
  pending=("${waiting[@]}")

  # Wait for a step to end
  if [ $running -gt 0 ]; then
    wait -n -p ended
    status=$?
    for name in "${!pid_of[@]}"; do
      if [ "${pid_of[$name]}" = "$ended" ] && [ -z "${result[$name]}" ]; then
        finish "$name" $status
        used_memory=$((used_memory - ${step_memory[${kind[$name]}]}))
        used_cores=$((used_cores - ${step_cores[${kind[$name]}]}))
        running=$((running - 1))
      fi
    done
  elif [ ${#pending[@]} -gt 0 ]; then
    echo "signoff_run: ${pending[*]} can never start" >&2
    for name in "${pending[@]}"; do
      result[$name]=FAIL
      failed+=("$name")
    done
    pending=()
  fi
done

# Verdict
took=$((SECONDS - started))
took=$(printf '%dh%02dm' $((took / 3600)) $((took % 3600 / 60)))
if [ ${#failed[@]} -gt 0 ]; then
  echo "signoff_run: FAIL, ${#failed[@]} of $count steps failed (${failed[*]}) in $took"
  exit 1
elif [ -n "$selected" ]; then
  echo "signoff_run: PARTIAL, the $count selected steps passed in $took; no sign-off"
else
  echo "signoff_run: PASS, all $count steps in $took"
fi
