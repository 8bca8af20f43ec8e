# Trial synthesis of one host module

yosys -import

set top $::env(HOST_TOP)
set build $::env(HOST_BUILD)
set liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Read the host RTL with the synchronizer it instantiates
puts "synthesis: reading $top"
read_slang --ignore-assertions --top $top rtl/cdr_spi.v rtl/cdr_regs.v rtl/cdr_sequencer.v rtl/cdr_sync.v

# Map to the slow library
puts "synthesis: mapping $top to the slow corner library"
synth -top $top -flatten
dfflibmap -liberty $liberty
abc -liberty $liberty -D 9574
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge

# Report and write the netlist
tee -o $build/$top.stat stat -liberty $liberty
write_verilog -noattr $build/$top.v
