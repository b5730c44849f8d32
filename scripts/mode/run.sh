#!/usr/bin/env bash
# Mode change test of elorn_cal (func, shift, func) in Icarus, on the RTL or on the routed netlists
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/scripts/mode
rtl_dir=""
corner=""

usage() {
  cat >&2 <<EOF
usage: $0 [--rtl DIR] rtl
       $0 [--sdf slow|fast] TOP LANE
  rtl builds elorn_cal from the release sources that eco/tree.sh writes, with the rtl/ files
  taken from DIR when --rtl is given. TOP and LANE are the routed netlists
  (.v) or databases (.odb) of the top and the lane, simulated with the kit's
  cell models. With --sdf the delays of that corner are annotated from an SDF
  that sta writes from both netlists and the SPEF beside each of them (or
  MODE_TOP_SPEF and MODE_LANE_SPEF), each lane from an SDF of its own.
  scripts/mode/lane_sdf.sh runs the same preparation on the lane alone.
  MODE_CASES picks cases by name, MODE_JOBS runs that many at once
  (default 2), results go to build/mode (MODE_OUT), and every case has
  MODE_TIMEOUT seconds.
EOF
  exit 2
}

while [ $# -gt 0 ]; do
  case "$1" in
    --rtl)
      [ $# -ge 2 ] || usage
      rtl_dir=$(cd "$2" 2>/dev/null && pwd) || { echo "mode: no RTL directory $2" >&2; exit 2; }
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

out=$(realpath -m "${MODE_OUT:-$root/build/mode}/$target")
jobs=${MODE_JOBS:-2}
mkdir -p "$out"
rm -f "$out"/build.log "$out"/write_sdf.log "$out"/*.v "$out"/*.sdf "$out/sim.vvp"

fail() {
  echo "mode $target: $* FAIL"
  exit 1
}

seconds_since() {
  awk -v start="$1" -v now="$(date +%s.%N)" 'BEGIN { printf "%.0f", now - start }'
}

# cases: name, scan_in pattern, rst_n around the fall of scan_mode
all_cases=(
  ones:ones:high
  zeros:zeros:high
  alternate:alternate:high
  reset_before:ones:before
  reset_across:ones:across
  reset_after:ones:after
  reset_low:ones:low
  zeros_reset_before:zeros:before
  zeros_reset_across:zeros:across
  zeros_reset_after:zeros:after
  zeros_reset_low:zeros:low
)
cases=()
for entry in "${all_cases[@]}"; do
  if [ -z "${MODE_CASES:-}" ] || [[ " $MODE_CASES " == *" ${entry%%:*} "* ]]; then
    cases+=("$entry")
  fi
done
[ ${#cases[@]} -gt 0 ] || fail "no case matches MODE_CASES=$MODE_CASES"

kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

# release 1.1 sources and benches, from the frozen ones and the release patch
tree=$root/build/eco/tree
"$root/eco/tree.sh" >/dev/null || fail "cannot write the release sources into $tree"
bench=$tree/tb/elorn_cal_mode_tb.sv
macros=("$tree/tb/macros/fakeram_256x64.v" "$tree/tb/macros/fakeregfile_64x64.v")
sources=()
defines=()
plusargs=()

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
  timeout_s=${MODE_TIMEOUT:-600}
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
  timeout_s=${MODE_TIMEOUT:-14400}

  if [ -n "$corner" ]; then
    top_spef=${MODE_TOP_SPEF:-${1%.*}.spef}
    lane_spef=${MODE_LANE_SPEF:-${2%.*}.spef}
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
        sta -no_splash -threads 1 -exit "$here/write_sdf.tcl" > "$out/write_sdf.log" 2>&1 ||
       [ "$(tail -n 1 "$out/write_sdf.log")" != "SDF WRITTEN" ]; then
      fail "sta did not write the SDF, see ${out#"$root"/}/write_sdf.log"
    fi
    echo "mode $target: SDF written in $(seconds_since "$start") s"

    # Icarus splits instance paths at every dot, escaped or not, so instances get plain names in a copy of the
    # netlists and in the SDF, and each lane gets its own copy of the lane module for its wire delays. Each lane's
    # cells go to an SDF of their own, which the bench loads onto that lane.
    if ! python3 "$here/plain_names.py" --netlist "${netlists[0]}" --netlist "${netlists[1]}" \
        --sdf "$out/design.sdf" "$out/annotated.sdf" --output "$out/design_plain.v" \
        --drop-cell fakeram_256x64 --drop-cell fakeregfile_64x64 --calls "$out/sdf_calls.vh" dut \
        > "$out/plain_names.log" 2>&1; then
      fail "preparing the netlists and SDF failed, see ${out#"$root"/}/plain_names.log"
    fi
    netlists=("$out/design_plain.v")

    # The kit's models resolve 10 ps, which would round every cell delay to a multiple of it, so the run takes
    # copies of them in the build folder that resolve 1 ps.
    mkdir -p "$out/models"
    for file in "${models[@]}"; do
      sed 's|^`timescale 1ns/10ps|`timescale 1ns/1ps|' "$file" > "$out/models/$(basename "$file")"
    done
    models=("$out"/models/*.v)

    # The SDF holds the fastest and the slowest delay of each arc at its corner, and the run takes the slowest at
    # SS and the fastest at FF.
    selection=max
    [ "$corner" = fast ] && selection=min
    defines+=(-gspecify -T "$selection" -DSDF_CALLS "-I$out")

    # The reset synchronizer's clock arrives 0.58 ns (SS) or 0.35 ns (FF) after the clk_smp edge at the port, and
    # rst_n reaches it in 0.28 or 0.14 ns. A change 0.81 ns after an edge therefore lands between two of its clock
    # edges at both corners, so edge 0 is still the third port edge after it. Icarus drops an SDF entry that it
    # cannot place silently unless -sdf-warn is given, and a case with such a warning fails.
    plusargs=("+release_offset_ns=${MODE_RELEASE_OFFSET_NS:-0.81}" -sdf-warn)
    timeout_s=${MODE_TIMEOUT:-43200}
  fi

  # The kit has Verilog models for its RVT cells only, so LVT and SLVT cells are simulated through wrappers around
  # the RVT model.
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
if ! iverilog -g2012 -gsupported-assertions "${defines[@]}" -o "$out/sim.vvp" -s elorn_cal_mode_tb \
    "$bench" "${sources[@]}" "${macros[@]}" > "$out/build.log" 2>&1; then
  first=$(grep -v "sorry: ifnone" "$out/build.log" | grep -m1 -i "error")
  fail "build error (${first:-see ${out#"$root"/}/build.log})"
fi
echo "mode $target: build $(seconds_since "$start") s"

# one case: prints its line and leaves its verdict in NAME.verdict
run_case() {
  local name=$1 pattern=$2 reset=$3
  local log=$out/$name.log
  local start status fault
  start=$(date +%s.%N)
  (cd "$out" && timeout "$timeout_s" vvp -n sim.vvp "+case=$name" "+pattern=$pattern" "+reset=$reset" \
    "${plusargs[@]}") > "$log" 2>&1
  status=$?
  fault=""
  if [ $status -eq 124 ]; then
    fault="timeout after $timeout_s s"
  elif [ $status -ne 0 ]; then
    fault="vvp exit $status"
  elif grep -q "SDF WARNING" "$log"; then
    fault="$(grep -c "SDF WARNING" "$log") SDF entries not annotated"
  elif ! grep -q "^MODE CASE $name \(PASS\|FAIL\)$" "$log"; then
    fault="no verdict from the bench"
  elif grep -q "^MODE CASE $name FAIL$" "$log"; then
    fault=$(grep -m1 "^MODE FAIL " "$log" | sed "s/^MODE FAIL $name //")
    fault="${fault:-see the log}"
  fi
  if [ -z "$fault" ]; then
    echo "mode $target $name: PASS ($(seconds_since "$start") s)"
    echo PASS > "$out/$name.verdict"
  else
    echo "mode $target $name: FAIL, $fault ($(seconds_since "$start") s, ${log#"$root"/})"
    echo FAIL > "$out/$name.verdict"
  fi
}

for entry in "${cases[@]}"; do
  rm -f "$out/${entry%%:*}.log" "$out/${entry%%:*}.verdict"
done
running=0
for entry in "${cases[@]}"; do
  IFS=: read -r name pattern reset <<< "$entry"
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
  run_case "$name" "$pattern" "$reset" &
  running=$((running + 1))
done
wait

passed=0
for entry in "${cases[@]}"; do
  [ "$(cat "$out/${entry%%:*}.verdict" 2>/dev/null)" = PASS ] && passed=$((passed + 1))
done
if [ "$passed" -eq ${#cases[@]} ]; then
  echo "mode $target: $passed of ${#cases[@]} cases pass PASS"
  exit 0
fi
echo "mode $target: $passed of ${#cases[@]} cases pass FAIL"
exit 1
