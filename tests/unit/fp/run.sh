#!/usr/bin/env bash
# Build and run the FP unit testbench; exits non-zero on any mismatch
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl}
build_dir=${BUILD_DIR:-$root/build/unit/fp}
seed=${SEED:-1}
count=${COUNT:-100000}

mkdir -p "$build_dir"
build_dir=$(cd "$build_dir" && pwd)

python3 -B "$root/tests/unit/fp/gen_vectors.py" "$build_dir/vectors" --seed "$seed" --count "$count"

verilator --binary -j 4 --timescale 1ns/1ps --top-module fp_units_tb -Mdir "$build_dir/obj" -o fp_units_tb \
  "$rtl_dir/elorn_pkg.sv" \
  "$rtl_dir/elorn_fma.sv" \
  "$rtl_dir/elorn_int48_to_fp32.sv" \
  "$rtl_dir/elorn_rsqrt_seed.sv" \
  "$root/tests/unit/fp/fp_units_tb.sv" > "$build_dir/build.log"

"$build_dir/obj/fp_units_tb" +vectors="$build_dir/vectors" +seed="$seed" | tee "$build_dir/sim.log"

# a run that stops before its pass line fails too
grep -qx "FP UNITS PASS" "$build_dir/sim.log"
if grep -q "MISMATCH" "$build_dir/sim.log"; then
  exit 1
fi
