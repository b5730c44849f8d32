#!/usr/bin/env bash
# Scan chain trace and shift simulation of a stitched netlist in Icarus
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/scripts/scan
timeout_s=${SCAN_TIMEOUT:-7200}

usage() {
  cat >&2 <<EOF
usage: $0 elorn_lane LANE
       $0 elorn_cal TOP LANE
  LANE and TOP are a level's netlist (.v) or database (.odb), for example
  build/elorn_lane/results/asap7/elorn_lane/base/6_final.odb. A database is
  written out as Verilog first. Results go to build/scan/LEVEL (SCAN_OUT/LEVEL),
  and the simulation has SCAN_TIMEOUT seconds (default 7200).
EOF
  exit 2
}

[ $# -ge 2 ] || usage
level=$1
shift
case "$level" in
  elorn_lane) [ $# -eq 1 ] || usage; chains=2 ;;
  elorn_cal) [ $# -eq 2 ] || usage; chains=18 ;;
  *) usage ;;
esac

out=${SCAN_OUT:-$root/build/scan}/$level
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.v "$out/sim.vvp" "$out/chains.txt" "$out/chains.args"

fail() {
  echo "scan $level: $* FAIL"
  exit 1
}

seconds_since() {
  awk -v start="$1" -v now="$(date +%s.%N)" 'BEGIN { printf "%.0f", now - start }'
}

kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
models=("$kit"/asap7sc7p5t_*.v "$kit/empty.v")
for file in "${models[@]}"; do
  [ -f "$file" ] || fail "no cell model $file"
done

# netlists, written from a database where one is given
netlists=()
for item in "$@"; do
  [ -f "$item" ] || fail "no file $item"
  case "$item" in
    *.odb)
      name=$(basename "$item" .odb)
      case "${#netlists[@]}:$level" in
        0:elorn_lane|1:elorn_cal) name=elorn_lane_$name ;;
        *) name=elorn_cal_$name ;;
      esac
      if ! SCAN_ODB=$(realpath "$item") SCAN_NETLIST=$out/$name.v \
          openroad -exit -no_init -no_splash -threads 1 "$here/write_netlist.tcl" > "$out/$name.log" 2>&1 ||
         [ ! -s "$out/$name.v" ]; then
        fail "openroad could not write $item, see ${out#"$root"/}/$name.log"
      fi
      netlists+=("$out/$name.v")
      ;;
    *) netlists+=("$(realpath "$item")") ;;
  esac
done

# trace
start=$(date +%s.%N)
trace_args=("${netlists[0]}" --top "$level" --chains "$chains")
macros=()
if [ "$level" = elorn_cal ]; then
  trace_args+=(--block "${netlists[1]}:2")
  macros=("$root/tb/macros/fakeram_256x64.v" "$root/tb/macros/fakeregfile_64x64.v")
fi
python3 "$here/chains.py" "${trace_args[@]}" --models "${models[@]}" "${macros[@]}" \
  --report "$out/chains.txt" --plusargs "$out/chains.args" > "$out/trace.log" 2>&1
trace_status=$?
grep -v '^  ' "$out/trace.log"
[ -s "$out/chains.args" ] || fail "no chains traced, see ${out#"$root"/}/trace.log"
summary="trace $(seconds_since "$start") s"

# The kit has Verilog models for its RVT cells only, so LVT and SLVT cells are simulated through wrappers around the
# RVT model.
if ! python3 "$root/scripts/xcheck/vt_aliases.py" "$out/vt_aliases.v" "${netlists[@]}" "${models[@]}" \
    > "$out/vt_aliases.log" 2>&1; then
  fail "cell wrappers failed, see ${out#"$root"/}/vt_aliases.log"
fi

# Every flop output is delayed by 100 ps in simulation. With the kit's zero-delay models, a flop whose clock leaf sits
# more buffers down the tree than its neighbour's sees the edge after the neighbour's output has changed and takes the
# new bit. 100 ps is far below the 10 ns shift period.
sim_models=()
for file in "${models[@]}"; do
  case "$file" in
    */asap7sc7p5t_SEQ_*.v)
      sed -E '/^module (DFF|SDF)/,/^endmodule/ s/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #(0.1) (\2, \3);/' "$file" \
        > "$out/flop_models.v"
      delayed=$(grep -c 'buf #(0.1)' "$out/flop_models.v")
      flops=$(grep -cE '^module (DFF|SDF)' "$file")
      [ "$delayed" -eq "$flops" ] || fail "output delay on $delayed of $flops flop models"
      sim_models+=("$out/flop_models.v")
      ;;
    *) sim_models+=("$file") ;;
  esac
done

# build
start=$(date +%s.%N)
if ! iverilog -g2012 -o "$out/sim.vvp" -s "${level}_scan_tb" "$here/scan_tb.sv" "${netlists[@]}" \
    "${sim_models[@]}" "${macros[@]}" "$out/vt_aliases.v" > "$out/build.log" 2>&1; then
  first=$(grep -v "sorry: ifnone" "$out/build.log" | grep -m1 -i "error")
  fail "build error (${first:-see ${out#"$root"/}/build.log})"
fi
summary="$summary, build $(seconds_since "$start") s"

# shift
start=$(date +%s.%N)
# shellcheck disable=SC2046
timeout "$timeout_s" vvp -n "$out/sim.vvp" $(cat "$out/chains.args") > "$out/shift.log" 2>&1
status=$?
grep '^SCAN' "$out/shift.log"
summary="$summary, shift $(seconds_since "$start") s"

verdict=PASS
if [ $status -eq 124 ]; then
  summary="$summary (timeout after $timeout_s s)"
  verdict=FAIL
elif [ $status -ne 0 ]; then
  summary="$summary (vvp exit $status)"
  verdict=FAIL
elif [ "$(grep '^SCAN' "$out/shift.log" | tail -n1)" != "SCAN PASS" ]; then
  verdict=FAIL
fi
[ $trace_status -eq 0 ] || verdict=FAIL
echo "scan $level: $summary $verdict"
[ "$verdict" = PASS ]
