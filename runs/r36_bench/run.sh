#!/bin/bash
# Document figure runs

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${R36_OUT:-$root/build/r36_bench}
jobs=${R36_JOBS:-4}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

cd "$root" || exit 2
rm -rf "$out/logs"
mkdir -p "$out/logs"

# Build the chip bench with the bench's cell models, and the rotator bench on its unit alone
echo "r36: building the chip bench"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps \
    --top-module r36_chip_tb runs/r36_bench/r36_chip_tb.sv tb/cdr_seek_tb_cells.v rtl/*.v $models \
    --Mdir "$out/obj_chip" -o chip_bench -j "$jobs" > "$out/build_chip.log" 2>&1; then
  tail -n 30 "$out/build_chip.log"
  echo "r36: FAIL, the chip bench does not build"
  exit 1
fi
echo "r36: building the rotator bench"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module r36_cordic_tb \
    runs/r36_bench/r36_cordic_tb.sv rtl/cdr_capture_cordic.v --Mdir "$out/obj_cordic" -o cordic_bench \
    -j "$jobs" > "$out/build_cordic.log" 2>&1; then
  tail -n 30 "$out/build_cordic.log"
  echo "r36: FAIL, the rotator bench does not build"
  exit 1
fi

# List the runs as name, seed, repeats and any further plusargs
runs=()
for seed in 1 2 3 4; do
  runs+=("steps $seed 8" "decode_63 $seed 8" "raw $seed 16" "first_frame $seed 64" "seek_pins $seed 8"
         "seek_reset $seed 8")
done
for seed in 5 6 7 8; do
  runs+=("seek_reset $seed 8 +mode=2")
done
for seed in 1 2 3 4 5 6 7 8; do
  runs+=("seek_start $seed 40")
done

# Run them a few at a time, each with a time limit
run_one() {
  local name=$1 seed=$2 repeats=$3
  shift 3
  local log=$out/logs/${name}_$seed.log
  echo "r36: $name seed $seed, $repeats repeats $*"
  timeout 3600 stdbuf -oL "$out/obj_chip/chip_bench" +run="$name" +seed="$seed" +repeats="$repeats" \
    +vectors=tests/cases/seek.hex "$@" > "$log" 2>&1
  echo "exit $?" >> "$log"
}

for entry in "${runs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run_one $entry &
done
wait

echo "r36: rotator cases"
timeout 600 stdbuf -oL "$out/obj_cordic/cordic_bench" +cases=200000 +seed=3 > "$out/logs/cordic_3.log" 2>&1
echo "exit $?" >> "$out/logs/cordic_3.log"

# Summarize; the summary fails on a missing, failed or unfinished run
python3 runs/r36_bench/summarize.py "$out/logs" | tee "$out/summary.txt"
exit "${PIPESTATUS[0]}"
