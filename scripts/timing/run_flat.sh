#!/bin/bash
# Flat timing in both modes, lane clocks, skew within the other domains and the reset window, each corner in an sta
# session of its own
set -u
cd "$(dirname "$0")/../.."

export ELORN_TIMING_DIR=${ELORN_TIMING_DIR:-build/timing}
threads=${ELORN_THREADS:-2}
mkdir -p "$ELORN_TIMING_DIR"

# A generated clock's latency mixes corners when several share a session, so every session loads one corner.
# ELORN_PARALLEL=1 starts all twelve at once, which takes about 4 GB each.
sessions="flat_timing:func:slow flat_timing:func:fast flat_timing:shift:slow flat_timing:shift:fast
          lane_clocks:func:slow lane_clocks:func:fast domain_skew:func:slow domain_skew:func:fast
          domain_skew:shift:slow domain_skew:shift:fast reset_lead:func:slow reset_lead:func:fast"
for session in $sessions; do
  IFS=: read -r script mode corner <<<"$session"
  log=$ELORN_TIMING_DIR/${script}_${mode}_$corner.log
  if [ "${ELORN_PARALLEL:-0}" = 1 ]; then
    ELORN_MODE=$mode ELORN_CORNER=$corner sta -no_splash -threads "$threads" -exit scripts/timing/$script.tcl >"$log" 2>&1 &
  else
    ELORN_MODE=$mode ELORN_CORNER=$corner sta -no_splash -threads "$threads" -exit scripts/timing/$script.tcl >"$log" 2>&1
  fi
done
wait

# A session passes only when its last line says so, so a crash counts as a miss.
status=0
for session in $sessions; do
  IFS=: read -r script mode corner <<<"$session"
  log=$ELORN_TIMING_DIR/${script}_${mode}_$corner.log
  last=$(tail -n 1 "$log")
  case "$last" in
    "FLAT TIMING PASS: "* | "LANE CLOCKS PASS: "* | "DOMAIN SKEW PASS: "* | "RESET WINDOW PASS: "*) ;;
    *) status=1 ;;
  esac
  verdict=$(grep -E '^(FLAT TIMING|LANE CLOCKS|DOMAIN SKEW|RESET WINDOW) (PASS|FAIL)' "$log" | tail -n 1)
  echo "$script $mode $corner: ${verdict:-no verdict, see $log}"
done

# WNS and TNS per capture clock, and the worst path at each lane boundary, of every session
grep -h -E '^(func|shift)/(slow|fast) ' "$ELORN_TIMING_DIR"/flat_timing_*.log >"$ELORN_TIMING_DIR/flat_timing_summary.txt"
exit $status
