#!/usr/bin/env bash
# Stop and restart of the divided clocks at rst_n, swept over the clk_smp period, on the RTL or the routed netlists
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
mode_dir=$root/scripts/mode
rtl_dir=""
corner=""

usage() {
  cat >&2 <<EOF
usage: $0 [--rtl DIR] rtl
       $0 [--sdf slow|fast] TOP LANE
  rtl builds elorn_cal from the release sources that eco/tree.sh writes, with the rtl/ files
  taken from DIR when --rtl is given. TOP and LANE are the routed netlists
  (.v) or databases (.odb) of the top and the lane, simulated with the kit's
  cell models. With --sdf the delays of that corner are annotated as in
  scripts/mode/run.sh, from the SPEF beside each netlist (or RESET_TOP_SPEF
  and RESET_LANE_SPEF). The cases run in two simulations, clocks (the fall
  swept over the period and short pulses) and bursts (resets in a zero-set
  burst). RESET_PARTS picks parts by name, RESET_JOBS runs that many at once
  (default 2), RESET_BURSTS sets the burst cases (8 on the RTL, 4 on a
  netlist), RESET_STEP_PS the sweep step (25), results go to build/reset
  (RESET_OUT), and every part has RESET_TIMEOUT seconds.
EOF
  exit 2
}

while [ $# -gt 0 ]; do
  case "$1" in
    --rtl)
      [ $# -ge 2 ] || usage
      rtl_dir=$(cd "$2" 2>/dev/null && pwd) || { echo "reset: no RTL directory $2" >&2; exit 2; }
      shift 2
      ;;
    --sdf)
      [ $# -ge 2 ] || usage
      corner=$2
      [ "$corner" = slow ] || [ "$corner" = fast ] || usage
      shift 2
      ;;
    -h|--help) usage ;;
    *) break ;;
  esac
done

if [ "${1:-}" = rtl ] && [ $# -eq 1 ] && [ -z "$corner" ]; then
  kind=rtl
  target=rtl
  [ -n "$rtl_dir" ] && target=rtl_copy
elif [ $# -eq 2 ] && [ -z "$rtl_dir" ]; then
  kind=netlist
  target=netlist
  [ -n "$corner" ] && target=sdf_$corner
else
  usage
fi

out=$(realpath -m "${RESET_OUT:-$root/build/reset}/$target")
jobs=${RESET_JOBS:-2}
mkdir -p "$out"
rm -f "$out"/build.log "$out"/write_sdf.log "$out"/*.v "$out"/*.sdf "$out/sim.vvp"

fail() {
  echo "reset $target: $* FAIL"
  exit 1
}

seconds_since() {
  awk -v start="$1" -v now="$(date +%s.%N)" 'BEGIN { printf "%.0f", now - start }'
}

# parts: name, bench groups
all_parts=(
  clocks:sweep,pulse
  bursts:burst
)
parts=()
for entry in "${all_parts[@]}"; do
  if [ -z "${RESET_PARTS:-}" ] || [[ " $RESET_PARTS " == *" ${entry%%:*} "* ]]; then
    parts+=("$entry")
  fi
done
[ ${#parts[@]} -gt 0 ] || fail "no part matches RESET_PARTS=$RESET_PARTS"

kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

# release 1.1 sources and benches, from the frozen ones and the release patch
tree=$root/build/eco/tree
"$root/eco/tree.sh" >/dev/null || fail "cannot write the release sources into $tree"
bench=$tree/tb/elorn_cal_reset_tb.sv
macros=("$tree/tb/macros/fakeram_256x64.v" "$tree/tb/macros/fakeregfile_64x64.v")
sources=()
defines=()
plusargs=("+sweep_step_ps=${RESET_STEP_PS:-25}")

if [ "$kind" = rtl ]; then
  listing=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$tree/design.json") ||
    fail "cannot read design.json"
  while read -r file; do
    if [ -n "$rtl_dir" ] && [[ "$file" == build/eco/tree/rtl/* ]]; then
      sources+=("$rtl_dir/${file#build/eco/tree/rtl/}")
    else
      sources+=("$root/$file")
    fi
  done <<< "$listing"
  plusargs+=("+bursts=${RESET_BURSTS:-8}")
  timeout_s=${RESET_TIMEOUT:-600}
else
  # netlists, written from a database where one is given
  netlists=()
  for item in "$@"; do
    [ -f "$item" ] || fail "no file $item"
    case "$item" in
      *.odb)
        file=$out/$(basename "$item" .odb)_${#netlists[@]}.v
        if ! SCAN_ODB=$(realpath "$item") SCAN_NETLIST=$file \
            openroad -exit -no_init -no_splash -threads 1 "$root/scripts/scan/write_netlist.tcl" \
            > "${file%.v}.log" 2>&1 || [ ! -s "$file" ]; then
          fail "cannot write a netlist from $item"
        fi
        netlists+=("$file")
        ;;
      *) netlists+=("$(realpath "$item")") ;;
    esac
  done
  for file in "$kit"/asap7sc7p5t_*.v "$kit/empty.v"; do
    [ -f "$file" ] || fail "no cell model $file"
  done
  models=("$kit"/asap7sc7p5t_*.v "$kit/empty.v")
  defines=(-DGATE_LEVEL)
  plusargs+=("+bursts=${RESET_BURSTS:-4}")
  timeout_s=${RESET_TIMEOUT:-14400}

  if [ -n "$corner" ]; then
    top_spef=${RESET_TOP_SPEF:-${1%.*}.spef}
    lane_spef=${RESET_LANE_SPEF:-${2%.*}.spef}
    [ -f "$top_spef" ] || fail "no SPEF $top_spef"
    [ -f "$lane_spef" ] || fail "no SPEF $lane_spef"

    # Filler, decap and tap cells have no pins and no Liberty view, so sta would not link them.
    for index in 0 1; do
      sed -E '/^ [A-Za-z0-9_]+ [^ ]+ \(\);$/d' "${netlists[$index]}" > "$out/cells_$index.v"
      netlists[$index]=$out/cells_$index.v
    done

    start=$(date +%s.%N)
    if ! ELORN_MODE=func ELORN_CORNER=$corner ELORN_TIMING_DIR=$out \
        ELORN_TOP_NETLIST=${netlists[0]} ELORN_LANE_NETLIST=${netlists[1]} \
        ELORN_TOP_SPEF=$(realpath "$top_spef") ELORN_LANE_SPEF=$(realpath "$lane_spef") MODE_SDF=$out/design.sdf \
        sta -no_splash -threads 1 -exit "$mode_dir/write_sdf.tcl" > "$out/write_sdf.log" 2>&1 ||
       [ "$(tail -n 1 "$out/write_sdf.log")" != "SDF WRITTEN" ]; then
      fail "sta did not write the SDF, see ${out#"$root"/}/write_sdf.log"
    fi
    echo "reset $target: SDF written in $(seconds_since "$start") s"

    # Plain instance names and one SDF for each lane, as the mode-change runs prepare them
    if ! python3 "$mode_dir/plain_names.py" --netlist "${netlists[0]}" --netlist "${netlists[1]}" \
        --sdf "$out/design.sdf" "$out/annotated.sdf" --output "$out/design_plain.v" \
        --drop-cell fakeram_256x64 --drop-cell fakeregfile_64x64 --calls "$out/sdf_calls.vh" dut \
        > "$out/plain_names.log" 2>&1; then
      fail "preparing the netlists and SDF failed, see ${out#"$root"/}/plain_names.log"
    fi
    netlists=("$out/design_plain.v")

    # The kit's models resolve 10 ps, which would round every cell delay and the swept offsets to a multiple of it,
    # so the run takes copies of them that resolve 1 ps.
    mkdir -p "$out/models"
    for file in "${models[@]}"; do
      sed 's|^`timescale 1ns/10ps|`timescale 1ns/1ps|' "$file" > "$out/models/$(basename "$file")"
    done
    models=("$out"/models/*.v)

    # slowest delay of each arc at SS, fastest at FF
    selection=max
    [ "$corner" = fast ] && selection=min
    defines+=(-gspecify -T "$selection" -DSDF_CALLS "-I$out")

    # The release lands 0.81 ns after a clk_smp edge, between two edges of the reset synchronizer's clock at both
    # corners, as in the mode-change runs. Icarus drops an SDF entry that it cannot place silently unless -sdf-warn
    # is given, and a part with such a warning fails.
    plusargs+=("+release_offset_ns=${RESET_RELEASE_OFFSET_NS:-0.81}" -sdf-warn)
    timeout_s=${RESET_TIMEOUT:-43200}
  fi

  # LVT and SLVT cells run through wrappers around the kit's RVT models
  if ! python3 "$root/scripts/xcheck/vt_aliases.py" "$out/vt_aliases.v" "${netlists[@]}" "${models[@]}" \
      > "$out/vt_aliases.log" 2>&1; then
    fail "cell wrappers failed, see ${out#"$root"/}/vt_aliases.log"
  fi
  sources=("${netlists[@]}" "${models[@]}" "$out/vt_aliases.v")
fi

for file in "$bench" "${sources[@]}" "${macros[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

# build
start=$(date +%s.%N)
if ! iverilog -g2012 -gsupported-assertions "${defines[@]}" -o "$out/sim.vvp" -s elorn_cal_reset_tb \
    "$bench" "${sources[@]}" "${macros[@]}" > "$out/build.log" 2>&1; then
  first=$(grep -v "sorry: ifnone" "$out/build.log" | grep -m1 -i "error")
  fail "build error (${first:-see ${out#"$root"/}/build.log})"
fi
echo "reset $target: build $(seconds_since "$start") s"

# one part: prints its lines and leaves its case counts in NAME.verdict
run_part() {
  local name=$1 groups=$2
  local log=$out/$name.log
  local start status fault planned cases passed ignored
  start=$(date +%s.%N)
  (cd "$out" && timeout "$timeout_s" vvp -n sim.vvp "+groups=$groups" "${plusargs[@]}") > "$log" 2>&1
  status=$?
  planned=$(sed -n 's/^RESET PLAN \([0-9]*\) cases.*/\1/p' "$log" | head -n 1)
  cases=$(grep -c "^RESET \(PASS\|FAIL\) .*case " "$log")
  passed=$(grep -c "^RESET PASS .*case " "$log")
  ignored=$(grep -c "^RESET PASS .*case .*: ignored," "$log")
  fault=""
  if [ $status -eq 124 ]; then
    fault="timeout after $timeout_s s"
  elif [ $status -ne 0 ]; then
    fault="vvp exit $status"
  elif grep -q "SDF WARNING" "$log"; then
    fault="$(grep -c "SDF WARNING" "$log") SDF entries not annotated"
  elif [ -z "$planned" ] || [ "$cases" -ne "$planned" ]; then
    fault="${cases} case lines for ${planned:-no} planned cases"
  elif ! grep -q "^RESET RESULT PASS$" "$log"; then
    fault="$((cases - passed)) of $cases cases fail"
  fi
  [ -n "$planned" ] && [ "$planned" -gt "$cases" ] && cases=$planned
  echo "$passed $cases" > "$out/$name.verdict"
  if [ -z "$fault" ]; then
    echo "reset $target $name: $passed of $cases cases pass, $ignored short pulses ignored, PASS ($(seconds_since "$start") s)"
  else
    echo "reset $target $name: FAIL, $fault ($(seconds_since "$start") s, ${log#"$root"/})"
    grep "^RESET FAIL" "$log" | head -n 5 | sed 's/^/  /'
    echo FAIL >> "$out/$name.verdict"
  fi
}

for entry in "${parts[@]}"; do
  rm -f "$out/${entry%%:*}.log" "$out/${entry%%:*}.verdict"
done
running=0
for entry in "${parts[@]}"; do
  IFS=: read -r name groups <<< "$entry"
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
  run_part "$name" "$groups" &
  running=$((running + 1))
done
wait

# summary over the parts
passed=0
total=0
verdict=PASS
for entry in "${parts[@]}"; do
  file=$out/${entry%%:*}.verdict
  if [ ! -s "$file" ]; then
    verdict=FAIL
    continue
  fi
  read -r part_passed part_cases < "$file"
  passed=$((passed + part_passed))
  total=$((total + part_cases))
  grep -q FAIL "$file" && verdict=FAIL
done
[ "$total" -gt 0 ] || verdict=FAIL
echo "reset $target: $passed passed, $((total - passed)) failed"
echo "reset $target: $passed of $total cases pass $verdict"
[ "$verdict" = PASS ]
