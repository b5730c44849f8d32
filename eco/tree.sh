#!/usr/bin/env bash
# Release 1.1 sources: a copy of rtl/, tb/ and the design file with the release patch applied
# Files whose content did not change keep their dates, so that the flow's stages are not redone for a rewrite.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/eco/tree
patch_file=$root/eco/elorn_cal_1.1.patch
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

cp -r "$root/rtl" "$root/tb" "$root/design.json" "$work/"
patch -s -d "$work" -p1 --forward --no-backup-if-mismatch < "$patch_file"

# The design file keeps every entry and moves the rtl/ and tb/ ones into the copy.
python3 - "$work/design.json" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
prefix = "build/eco/tree/"
def moved(path):
    return prefix + path if path.startswith(("rtl/", "tb/")) else path
design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
json.dump(design, open(sys.argv[1], "w"), indent=2)
PY

mkdir -p "$out"
rsync -rc --delete "$work/" "$out/"
echo "eco tree: $(grep -c '^+++ ' "$patch_file") files patched into ${out#"$root"/}"
