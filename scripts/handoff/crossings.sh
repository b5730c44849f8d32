#!/bin/bash
# Crossing table of the lane hand-off and read-out, written to runs/crossings.rst
set -u
cd "$(dirname "$0")/../.."

export ELORN_TIMING_DIR=${ELORN_CROSSINGS_DIR:-build/crossings}
export ELORN_LANE_SDC=${ELORN_LANE_SDC:-constraints/elorn_lane_func.sdc}
threads=${ELORN_THREADS:-2}
output=${ELORN_CROSSINGS_RST:-runs/crossings.rst}
mkdir -p "$ELORN_TIMING_DIR"

# The checkout is taken before the sessions, since the branch may move while they run.
checkout=$(git rev-parse --short HEAD)
if [ -n "$(git status --porcelain -- constraints scripts rtl)" ]; then
  checkout="$checkout with local changes"
fi

# One corner per session, and the coincident edges in sessions of their own, since they take the multicycles away.
sessions="slow:selected slow:coincident fast:selected fast:coincident"
for session in $sessions; do
  IFS=: read -r corner edges <<<"$session"
  rm -f "$ELORN_TIMING_DIR/crossings_${corner}_$edges.tsv"
  ELORN_CORNER=$corner ELORN_EDGES=$edges sta -no_splash -threads "$threads" -exit scripts/handoff/crossings.tcl \
    >"$ELORN_TIMING_DIR/crossings_${corner}_$edges.log" 2>&1
  echo "crossings $corner $edges: $(grep -E '^CROSSINGS (DONE|FAIL)' "$ELORN_TIMING_DIR/crossings_${corner}_$edges.log" | tail -n 1)"
done

python3 scripts/handoff/crossings_table.py --sessions "$ELORN_TIMING_DIR" --checkout "$checkout" \
  --note "${ELORN_DATABASE_NOTE:-}" --output "$output"
