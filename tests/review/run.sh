#!/bin/bash
# Design review faults

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${REVIEW_WORK:-/tmp/cdr_review}
jobs=${REVIEW_JOBS:-3}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# List each patch with the bench runs that must fail, as test:seed, or as host:test for a run of the host unit bench
# m2.patch edits the sign-off configuration, so only sign-off's fault check plants it. r7.patch needs the
# electrical check and m5.patch a new floorplan, so neither is planted here or by sign-off. The top-level bench
# runs alike on q1.patch and without it, so only the host unit bench catches Q1.
cases=(
  "r1 bist:2 workload"
  "r1_enable_rule workload"
  "r2 resets:3"
  "r2_adc_reset resets:3"
  "r3 spi:4"
  "r4 beacon:5"
  "r4_first_pass beacon:5"
  "r5 bist:2"
  "r6 ldpc:7 seek:6 workload"
  "s1 beacon:5"
  "s2 seek:6"
  "s3 workload"
  "s4 seek:6"
  "s5 spi:4"
  "m1 spi:4"
  "p1 meet:8"
  "p2 lock_loss:9 host:lock_loss"
  "q1 host:lock_rule_symbol host:lock_rule_fft host:lock_rule_decode host:lock_rule_pairs"
)

# Copy the project without its build folder
fresh_copy() {
  rm -rf "$1"
  mkdir -p "$1"
  tar -C "$root" --exclude=./build --exclude=./.git -cf - . | tar -C "$1" -xf -
}

# Build the top-level bench as the lane bench does
build_bench() {
  (cd "$1" && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module cdr_seek_tb \
    -Itb tb/cdr_seek_tb.sv tb/cdr_seek_tb_cells.v rtl/*.v $models --Mdir obj -o bench -j "$jobs" \
    > build.log 2>&1)
}

# Build the host unit bench as make unit-host does
build_host() {
  (cd "$1" && make --no-print-directory build/unit_host/obj/Vcdr_host_tb > host_build.log 2>&1)
}

# Build the benches that a list of runs needs
build_benches() {
  local copy=$1
  shift
  if printf '%s\n' "$@" | grep -qv '^host:'; then
    build_bench "$copy" || { echo "the bench does not build (see $copy/build.log)"; return 1; }
  fi
  if printf '%s\n' "$@" | grep -q '^host:'; then
    build_host "$copy" || { echo "the host unit bench does not build (see $copy/host_build.log)"; return 1; }
  fi
  return 0
}

# Run one bench run; 0 when it passes, 1 when a check or an assertion fails it, 2 otherwise
run_bench() {
  local copy=$1 run=$2 log
  local test=${run%%:*} seed=${run#*:}
  local args="+test=$test"
  [ "$seed" != "$run" ] && args="$args +seed=$seed"
  log=$copy/run.${run/:/_}.log
  if [ "$test" = "host" ]; then
    (cd "$copy" && timeout 900 build/unit_host/obj/Vcdr_host_tb "+test=$seed" > "$log" 2>&1)
    if tail -n 5 "$log" | grep -q '^BENCH PASS' && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
      return 0
    fi
  else
    (cd "$copy" && timeout 900 obj/bench $args +period_ns=9.574 > "$log" 2>&1)
    if tail -n 12 "$log" | grep -q '^BENCH PASS$' && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
      return 0
    fi
  fi
  if grep -q -e 'BENCH FAIL' -e 'Assertion failed' "$log"; then
    return 1
  fi
  return 2
}

# Show the first failing check of a run
first_failure() {
  grep -m 1 -e 'MISMATCH' -e 'Assertion failed' -e 'BENCH FAIL .' "$1" | sed 's/^ *//' | cut -c 1-160
}

# Keep the patches named on the command line
selected=("$@")
wanted() {
  [ ${#selected[@]} -eq 0 ] && return 0
  local name
  for name in "${selected[@]}"; do
    [ "$name" = "$1" ] && return 0
  done
  return 1
}

# Collect every run that some patch must fail
runs=$(for entry in "${cases[@]}"; do name=${entry%% *}; wanted "$name" && echo "${entry#* }"; done | tr ' ' '\n' | sort -u)
if [ -z "$runs" ]; then
  echo "review: no patch named $*"
  exit 2
fi

# Run the clean copy
mkdir -p "$work"
echo "review: building the clean copy in $work/clean"
fresh_copy "$work/clean"
if ! message=$(build_benches "$work/clean" $runs); then
  echo "review: FAIL, in the clean copy $message"
  exit 1
fi
clean_failed=0
for run in $runs; do
  if run_bench "$work/clean" "$run"; then
    echo "review: clean $run passed"
  else
    echo "review: FAIL, clean $run did not pass: $(first_failure "$work/clean/run.${run/:/_}.log")"
    clean_failed=1
  fi
done
[ $clean_failed -eq 0 ] || exit 1

# Plant each patch in a fresh copy
caught=0
missed=0
for entry in "${cases[@]}"; do
  name=${entry%% *}
  wanted "$name" || continue
  copy=$work/$name
  echo "review: $name"
  fresh_copy "$copy"
  if ! (cd "$copy" && patch -p1 --batch --quiet < "$root/tests/review/$name.patch"); then
    echo "  FAIL, $name.patch does not apply"
    missed=$((missed + 1))
    continue
  fi
  if ! message=$(build_benches "$copy" ${entry#* }); then
    echo "  FAIL, with the patch $message"
    missed=$((missed + 1))
    continue
  fi
  for run in ${entry#* }; do
    run_bench "$copy" "$run"
    status=$?
    log=$copy/run.${run/:/_}.log
    if [ $status -eq 1 ]; then
      echo "  $run failed as it must: $(first_failure "$log")"
      caught=$((caught + 1))
    elif [ $status -eq 0 ]; then
      echo "  MISSED, $run passed with the fix removed"
      missed=$((missed + 1))
    else
      echo "  MISSED, $run ended without a verdict (see $log)"
      missed=$((missed + 1))
    fi
  done
done

echo "review: $caught runs caught, $missed missed"
[ $missed -eq 0 ]
