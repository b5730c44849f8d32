#!/usr/bin/env bash
# Release 1.1 sources: a copy of rtl/ and tb/ with the ECO patch applied, and a design file that names them
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/eco/tree
patch_file=$root/eco/elorn_cal_1.1.patch

rm -rf "$out"
mkdir -p "$out"
cp -r "$root/rtl" "$root/tb" "$out/"
patch -d "$out" -p1 --forward --no-backup-if-mismatch < "$patch_file"

# The design file keeps every entry and moves the rtl/ and tb/ ones into the copy.
python3 - "$root/design.json" "$out/design.json" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
prefix = "build/eco/tree/"
def moved(path):
    return prefix + path if path.startswith(("rtl/", "tb/")) else path
design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
json.dump(design, open(sys.argv[2], "w"), indent=2)
PY
echo "eco tree: $(grep -c '^+++ ' "$patch_file") files patched into ${out#"$root"/}"
