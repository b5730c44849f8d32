#!/usr/bin/env bash
# Four-state reset check of elorn_cal and elorn_lane in Icarus
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=""

usage() {
  cat >&2 <<EOF
usage: $0 [--rtl DIR] elorn_cal|elorn_lane|all [NETLIST...]
  Without NETLIST the level is built from the RTL named in its design file, and
  --rtl DIR takes the rtl/ files from DIR instead. A NETLIST is a Verilog
  netlist or a database (.odb), which is written out first. The top takes its
  own netlist, then the lane's. The kit's cell models are added from
  \$FLOW_HOME. Logs are written to build/xcheck/LEVEL (XCHECK_OUT/LEVEL), and
  every run has XCHECK_TIMEOUT seconds (default 300 on RTL, 1200 on netlists).
EOF
  exit 2
}

while [ $# -gt 0 ]; do
  case "$1" in
    --rtl)
      [ $# -ge 2 ] || usage
      rtl_dir=$(cd "$2" 2>/dev/null && pwd) || { echo "xcheck: no RTL directory $2" >&2; exit 2; }
      shift 2
      ;;
    -h|--help) usage ;;
    *) break ;;
  esac
done
[ $# -ge 1 ] || usage
level_arg=$1
shift
netlist=("$@")

case "$level_arg" in
  elorn_cal|elorn_lane) levels=("$level_arg") ;;
  all)
    [ ${#netlist[@]} -eq 0 ] || { echo "xcheck: netlists are given one level at a time" >&2; exit 2; }
    levels=(elorn_cal elorn_lane)
    ;;
  *) usage ;;
esac

# cell models, with the port-less taps, fillers and decaps of placed netlists in empty.v
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
models=("$kit"/asap7sc7p5t_*.v "$kit/empty.v")

seconds_since() {
  awk -v start="$1" -v now="$(date +%s.%N)" 'BEGIN { printf "%.1f", now - start }'
}

# one level: prints its line and returns 1 on a miss
run_level() {
  local level=$1
  local out=${XCHECK_OUT:-$root/build/xcheck}/$level
  local bench=$root/tests/xcheck/${level}_xcheck_tb.sv
  local design kind listing macros item file macro given
  local -a sources=() missing=() runs=()

  case "$level" in
    elorn_cal)
      "$root/eco/tree.sh" >/dev/null || { echo "xcheck $level: cannot write the release sources FAIL"; return 1; }
      design=$root/build/eco/tree/design.json
      runs=("reset_shift:" "init:+init")
      ;;
    elorn_lane)
      design=$root/designs/elorn_lane.json
      runs=("reset:+seed=1")
      ;;
  esac
  kind="rtl"
  [ -n "$rtl_dir" ] && kind="rtl $rtl_dir"
  [ ${#netlist[@]} -gt 0 ] && kind="netlist"

  # A top netlist with its lanes takes close to three minutes a run on a quiet machine.
  local timeout_s=${XCHECK_TIMEOUT:-300}
  [ "$kind" = netlist ] && timeout_s=${XCHECK_TIMEOUT:-1200}

  mkdir -p "$out"
  rm -f "$out"/*.log "$out"/*.v "$out/sim.vvp"

  # design file
  if ! listing=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" 2>&1) ||
     ! macros=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["macros"]))' "$design" 2>&1); then
    echo "xcheck $level $kind: cannot read ${design#"$root"/} FAIL"
    return 1
  fi

  # sources
  if [ "$kind" = netlist ]; then
    for item in "${netlist[@]}"; do
      case "$item" in
        "$kit"/*) ;;
        *.odb)
          file=$out/$(basename "$item" .odb)_${#sources[@]}.v
          if [ ! -f "$item" ] ||
             ! SCAN_ODB=$(realpath "$item") SCAN_NETLIST=$file \
               openroad -exit -no_init -no_splash -threads 1 "$root/scripts/scan/write_netlist.tcl" \
               > "${file%.v}.log" 2>&1; then
            echo "xcheck $level $kind: cannot write a netlist from $item FAIL"
            return 1
          fi
          sources+=("$file")
          ;;
        *) sources+=("$(realpath -m "$item")") ;;
      esac
    done
    sources+=("${models[@]}")
  else
    while read -r file; do
      if [ -n "$rtl_dir" ] && [[ "$file" =~ ^(build/eco/tree/)?rtl/ ]]; then
        sources+=("$rtl_dir/${file#*rtl/}")
      else
        sources+=("$root/$file")
      fi
    done <<< "$listing"
  fi

  # macros: a module from the sources (the hardened lane), else the own model
  while read -r macro; do
    [ -n "$macro" ] || continue
    given=0
    for file in "${sources[@]}"; do
      [ -f "$file" ] && grep -qE "^\s*module\s+$macro\b" "$file" && given=1
    done
    [ $given -eq 1 ] || sources+=("$root/tb/macros/$macro.v")
  done <<< "$macros"

  for file in "$bench" "${sources[@]}"; do
    [ -f "$file" ] || missing+=("$file")
  done
  if [ ${#missing[@]} -gt 0 ]; then
    echo "xcheck $level $kind: missing ${missing[*]} FAIL"
    return 1
  fi

  # The kit has Verilog models for its RVT cells only, so LVT and SLVT cells
  # of a netlist are simulated through wrappers around the RVT model.
  if [ "$kind" = netlist ]; then
    if ! python3 "$root/scripts/xcheck/vt_aliases.py" "$out/vt_aliases.v" "${sources[@]}" > "$out/vt_aliases.log" 2>&1; then
      echo "xcheck $level $kind: cell wrappers failed, see ${out#"$root"/}/vt_aliases.log FAIL"
      return 1
    fi
    sources+=("$out/vt_aliases.v")
  fi

  # build
  local start first
  start=$(date +%s.%N)
  if ! iverilog -g2012 -gsupported-assertions -o "$out/sim.vvp" -s "${level}_xcheck_tb" \
      "$bench" "${sources[@]}" > "$out/build.log" 2>&1; then
    first=$(grep -m1 -i "error" "$out/build.log")
    echo "xcheck $level $kind: build error (${first:-see ${out#"$root"/}/build.log}) FAIL"
    return 1
  fi
  local summary
  summary="build $(seconds_since "$start") s"

  # runs
  local verdict=PASS
  local entry name args status cycles fault
  for entry in "${runs[@]}"; do
    name=${entry%%:*}
    args=${entry#*:}

    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    (cd "$root" && timeout "$timeout_s" vvp -n "$out/sim.vvp" $args) > "$out/$name.log" 2>&1
    status=$?
    cycles=$(grep -m1 -oE "^XCHECK [0-9]+ clk_smp cycles checked" "$out/$name.log" | awk '{print $2}')
    summary="$summary, $name ${cycles:-?} cycles $(seconds_since "$start") s"

    fault=""
    if [ $status -eq 124 ]; then
      fault="timeout after $timeout_s s"
    elif [ $status -ne 0 ]; then
      fault="vvp exit $status"
    elif grep -q "^XCHECK FAIL " "$out/$name.log"; then
      fault=$(grep -m1 "^XCHECK FAIL " "$out/$name.log" | sed 's/^XCHECK FAIL //')
    elif [ "$(grep "^XCHECK" "$out/$name.log" | tail -n1)" != "XCHECK PASS" ]; then
      fault="no verdict from the bench"
    fi
    if [ -n "$fault" ]; then
      summary="$summary ($name: $fault, see ${out#"$root"/}/$name.log)"
      verdict=FAIL
    fi
  done

  echo "xcheck $level $kind: $summary $verdict"
  [ "$verdict" = PASS ]
}

result=0
for level in "${levels[@]}"; do
  run_level "$level" || result=1
done
exit $result
