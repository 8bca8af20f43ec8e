# Capture trial synthesis with Yosys
yosys -import

set liberty $::env(CAPTURE_LIBERTY)
set netlist $::env(CAPTURE_NETLIST)

# Read the unit
read_slang --ignore-assertions --top cdr_capture {*}$::env(CAPTURE_SOURCES)
hierarchy -check -top cdr_capture
chformal -remove

# Map with fast carry chains
synth -top cdr_capture -flatten -booth -run :fine
opt -fast -full
techmap -map +/techmap.v -map +/choices/sklansky.v
synth -top cdr_capture -run fine:
dfflibmap -liberty $liberty
abc -liberty $liberty -D 9574 -script "+strash;dch;map -D 9574;buffer -p;upsize -D 9574;dnsize -D 9574"
opt_clean -purge
setundef -zero
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge

# Report
tee -o $netlist.stat stat -liberty $liberty
write_verilog -noattr -noexpr $netlist
