#!/bin/sh
# Scan shift simulation of a netlist
set -e
NETLIST=${1:?netlist}
CHAIN_FILE=$2
OUT=${SCAN_OUT:-build/checks/scan}
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
SRAM=$KIT/sg13g2_sram/verilog
mkdir -p $OUT
rm -f $OUT/bench.vvp $OUT/plusargs.txt $OUT/run.log

# Trace the chains
echo "scan: tracing chains in $NETLIST"
status=0
python3 scripts/scan_chains.py $NETLIST ${CHAIN_FILE:+--chain-file $CHAIN_FILE} --plusargs $OUT/plusargs.txt \
  > $OUT/trace.log 2>&1 || status=$?
cat $OUT/trace.log
if [ $status -ne 0 ] || [ ! -s $OUT/plusargs.txt ]; then
  echo "0 passed, 1 failed"
  exit 1
fi

# Write cell models from the Liberty
# The kit's Verilog flip-flops are primitives that update in the same step as their clock, so bits are lost
# behind a clock gate. Models from the Liberty update Q by nonblocking assignment, which keeps the shift order.
echo "scan: writing cell models from the slow corner's Liberty"
yosys -q -p "read_liberty -ignore_miss_func $KIT/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib; write_verilog -noattr $OUT/cells.v"

# Build and run the bench
echo "scan: building the bench"
iverilog -g2012 -DFUNCTIONAL -s cdr_scan_tb -o $OUT/bench.vvp tests/scan/cdr_scan_tb.v tests/scan/cdr_scan_cells.v \
  $OUT/cells.v $SRAM/RM_IHPSG13_1P_1024x32_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v $NETLIST 2> $OUT/build.log \
  || { tail -20 $OUT/build.log; echo "0 passed, 1 failed"; exit 1; }
echo "scan: running the bench"
vvp -n $OUT/bench.vvp $(cat $OUT/plusargs.txt) | tee $OUT/run.log

# Add up both results
tail -n 1 $OUT/trace.log > $OUT/counts.txt
grep -E '^[0-9]+ passed, [0-9]+ failed$' $OUT/run.log | tail -n 1 >> $OUT/counts.txt
awk '{passed += $1; failed += $3; lines++} END {
  if (lines != 2) { passed = 0; failed += 1 }
  print passed " passed, " failed " failed"; exit (failed > 0) }' $OUT/counts.txt
