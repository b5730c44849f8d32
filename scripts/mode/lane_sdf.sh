#!/usr/bin/env bash
# SDF back-annotation of the routed lane in Icarus, checked on one flop's clock-to-output delay
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/scripts/mode
corner=slow
shift_run=""

usage() {
  cat >&2 <<EOF
usage: $0 [--corner slow|fast] [--shift] LANE
  LANE is the routed lane netlist (.v) or database (.odb), with its SPEF
  beside it (or MODE_LANE_SPEF). The run writes the lane's SDF with sta,
  annotates it in Icarus with the same preparation as run.sh --sdf, and
  compares the clock-to-output delay of one flop (MODE_PROBE, a plain
  instance name) with its SDF entry, next to a run without SDF. --shift
  clocks the lane at 100 MHz with scan_en high instead of the functional
  clocks. MODE_CYCLES sets the clock cycles, results go to build/mode
  (MODE_OUT).
EOF
  exit 2
}

while [ $# -gt 0 ]; do
  case "$1" in
    --corner)
      [ $# -ge 2 ] || usage
      corner=$2
      [ "$corner" = slow ] || [ "$corner" = fast ] || usage
      shift 2
      ;;
    --shift) shift_run=+shift; shift ;;
    -h|--help) usage ;;
    *) break ;;
  esac
done
[ $# -eq 1 ] || usage

target=lane_sdf_$corner
out=$(realpath -m "${MODE_OUT:-$root/build/mode}/$target")
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.v "$out"/*.sdf "$out/sim.vvp"

fail() {
  echo "mode $target: $* FAIL"
  exit 1
}

seconds_since() {
  awk -v start="$1" -v now="$(date +%s.%N)" 'BEGIN { printf "%.0f", now - start }'
}

# netlist and parasitics
item=$1
[ -f "$item" ] || fail "no file $item"
case "$item" in
  *.odb)
    netlist=$out/lane.v
    if ! SCAN_ODB=$(realpath "$item") SCAN_NETLIST=$netlist \
        openroad -exit -no_init -no_splash -threads 1 "$root/scripts/scan/write_netlist.tcl" \
        > "$out/write_netlist.log" 2>&1 || [ ! -s "$netlist" ]; then
      fail "cannot write a netlist from $item"
    fi
    ;;
  *) netlist=$(realpath "$item") ;;
esac
spef=${MODE_LANE_SPEF:-${item%.*}.spef}
[ -f "$spef" ] || fail "no SPEF $spef"

# Filler, decap and tap cells have no pins and no Liberty view, so sta would not link them.
sed -E '/^ [A-Za-z0-9_]+ [^ ]+ \(\);$/d' "$netlist" > "$out/lane_cells.v"
netlist=$out/lane_cells.v

# SDF
start=$(date +%s.%N)
if ! MODE_SDF_LANE=$netlist ELORN_CORNER=$corner ELORN_LANE_SPEF=$(realpath "$spef") MODE_SDF=$out/design.sdf \
    sta -no_splash -threads 1 -exit "$here/write_sdf.tcl" > "$out/write_sdf.log" 2>&1 ||
   [ "$(tail -n 1 "$out/write_sdf.log")" != "SDF WRITTEN" ]; then
  fail "sta did not write the SDF, see ${out#"$root"/}/write_sdf.log"
fi
echo "mode $target: SDF written in $(seconds_since "$start") s"

if ! python3 "$here/plain_names.py" --netlist "$netlist" --sdf "$out/design.sdf" "$out/annotated.sdf" \
    --output "$out/lane_plain.v" > "$out/plain_names.log" 2>&1; then
  fail "preparing the netlist and SDF failed, see ${out#"$root"/}/plain_names.log"
fi
echo "mode $target: $(head -n 1 "$out/plain_names.log")"

# cell models at 1 ps, as in run.sh
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out/models"
for file in "$kit"/asap7sc7p5t_*.v "$kit/empty.v"; do
  [ -f "$file" ] || fail "no cell model $file"
  sed 's|^`timescale 1ns/10ps|`timescale 1ns/1ps|' "$file" > "$out/models/$(basename "$file")"
done
if ! python3 "$root/scripts/xcheck/vt_aliases.py" "$out/vt_aliases.v" "$out/lane_plain.v" "$out"/models/*.v \
    > "$out/vt_aliases.log" 2>&1; then
  fail "cell wrappers failed, see ${out#"$root"/}/vt_aliases.log"
fi

# build
probe=${MODE_PROBE:-'next_history_0_$_DFF_P_'}
selection=max
[ "$corner" = fast ] && selection=min
start=$(date +%s.%N)
if ! iverilog -g2012 -DGATE_LEVEL "-DPROBE=dut.$probe" -gspecify -T "$selection" -o "$out/sim.vvp" \
    -s elorn_lane_sdf_tb "$root/tb/elorn_lane_sdf_tb.sv" "$out/lane_plain.v" "$out"/models/*.v "$out/vt_aliases.v" \
    > "$out/build.log" 2>&1; then
  fail "build error, see ${out#"$root"/}/build.log"
fi
echo "mode $target: build $(seconds_since "$start") s"

# runs with and without SDF
# Icarus drops an SDF entry that it cannot place silently unless -sdf-warn is given.
cycles=${MODE_CYCLES:-200}
run() {
  local name=$1
  shift
  local start
  start=$(date +%s.%N)
  (cd "$out" && vvp -n sim.vvp "+cycles=$cycles" $shift_run "$@") > "$out/$name.log" 2>&1
  echo "$? $(seconds_since "$start")" > "$out/$name.status"
}
run plain &
run annotated "+sdf=$out/annotated.sdf" -sdf-warn &
wait

for name in plain annotated; do
  read -r status seconds < "$out/$name.status"
  [ "$status" -eq 0 ] || fail "vvp exit $status without a result, see ${out#"$root"/}/$name.log"
  grep -q "^LANE SDF CLK to QN" "$out/$name.log" || fail "no probe result in ${out#"$root"/}/$name.log"
  echo "mode $target: $name run of $cycles cycles in $seconds s"
  grep "^LANE SDF" "$out/$name.log" | sed "s/^/  $name: /"
done

# annotation count
# Icarus reports only what it could not place, so the count annotated is the SDF's entries less its warnings.
cells=$(grep -c "^ *(INSTANCE" "$out/annotated.sdf")
paths=$(grep -c "^ *(IOPATH" "$out/annotated.sdf")
warnings=$(grep -c "SDF WARNING" "$out/annotated.log")
missing_cells=$(grep -c "Unable to find\|Cannot find" "$out/annotated.log")
missing_paths=$(grep -c "Unable to match ModPath" "$out/annotated.log")
echo "mode $target: $((cells - missing_cells)) of $cells cells and $((paths - missing_paths)) of $paths paths" \
  "annotated, $warnings SDF warnings"

# probe against its SDF entry
# An edge of QN is taken from the rise value at a rising output and the fall value at a falling one, rounded to
# the simulation's 1 ps.
entry=$(grep -F -A3 "(INSTANCE $probe)" "$out/annotated.sdf" | grep -m1 "(IOPATH CLK QN")
[ -n "$entry" ] || fail "no IOPATH CLK QN for $probe in the SDF"
echo "mode $target: SDF $probe $(echo "$entry" | sed 's/^ *//')"
expected=$(echo "$entry" | awk -v pick="$selection" '{
  gsub(/[()]/, " ")
  split($4, rise, "::")
  split($5, fall, "::")
  index_pick = pick == "max" ? 2 : 1
  printf "%.4f %.4f", int(rise[index_pick] * 1000 + 0.5) / 1000, int(fall[index_pick] * 1000 + 0.5) / 1000
}')
read -r rise_expected fall_expected <<< "$expected"
measured=$(sed -n 's/^LANE SDF CLK to QN rise \([0-9.]*\) to \([0-9.]*\) ns ([0-9]* edges), fall \([0-9.]*\) to \([0-9.]*\) ns.*/\1 \2 \3 \4/p' \
  "$out/annotated.log")
read -r rise_low rise_high fall_low fall_high <<< "$measured"
plain=$(sed -n 's/^LANE SDF CLK to QN rise \([0-9.]*\) to \([0-9.]*\) ns.*/\1 \2/p' "$out/plain.log")

verdict=PASS
[ "$rise_low" = "$rise_expected" ] && [ "$rise_high" = "$rise_expected" ] || verdict=FAIL
[ "$fall_low" = "$fall_expected" ] && [ "$fall_high" = "$fall_expected" ] || verdict=FAIL
[ "$warnings" -eq 0 ] || verdict=FAIL
[ "$plain" = "0.0000 0.0000" ] || verdict=FAIL
echo "mode $target: CLK to QN rise $rise_low ns and fall $fall_low ns against the SDF's $rise_expected and" \
  "$fall_expected ns, $plain ns without SDF $verdict"
[ "$verdict" = PASS ]
