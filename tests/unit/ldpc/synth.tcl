# LDPC decoder synthesis estimate

yosys -import

set library $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set output $::env(LDPC_BUILD)

# The slang reader rejects the assertions' implications, so they are left out here.
# Their shadow state then has no reader and is removed with them.
read_slang --ignore-assertions rtl/cdr_ldpc.v rtl/cdr_ldpc_row.v rtl/cdr_ldpc_shifter.v --top cdr_ldpc

# map to the slow-corner cells
synth -flatten -top cdr_ldpc
dfflibmap -liberty $library
abc -liberty $library
opt_clean

# report and save
tee -o $output/cells.txt stat -liberty $library
write_verilog -noattr $output/cdr_ldpc_netlist.v
