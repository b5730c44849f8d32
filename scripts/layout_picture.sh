#!/usr/bin/env bash
# Draw a placed or routed database as a PNG: layout_picture.sh ODB PNG [WIDTH]
set -euo pipefail

if [[ $# -lt 2 || $# -gt 3 ]]; then
  echo "usage: $0 ODB PNG [WIDTH]" >&2
  exit 2
fi
odb=$1
png=$2
width=${3:-1200}
here=$(cd "$(dirname "$0")" && pwd)

if [[ ! -r $odb ]]; then
  echo "layout_picture: cannot read $odb" >&2
  exit 1
fi

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

if ! ELORN_ODB=$odb ELORN_LAYOUT_LIST=$work/layout.txt \
    openroad -exit -no_init "$here/layout_picture.tcl" > "$work/openroad.log" 2>&1; then
  cat "$work/openroad.log" >&2
  echo "layout_picture: openroad failed on $odb" >&2
  exit 1
fi
grep '^layout_picture:' "$work/openroad.log"

python3 "$here/layout_picture.py" "$work/layout.txt" "$png" "$width"
