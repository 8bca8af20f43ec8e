# Trial synthesis of one unit with Yosys
yosys -import

set top $::env(UNIT_TOP)
set sources $::env(UNIT_SOURCES)
set liberty $::env(UNIT_LIBERTY)
set netlist $::env(UNIT_NETLIST)

# Read and elaborate
read_slang --top $top {*}$sources
hierarchy -check -top $top
chformal -remove

# Map to the slow corner library with parallel-prefix carry chains
synth -top $top -flatten -booth -run :fine
opt -fast -full
techmap -map +/techmap.v -map +/choices/sklansky.v
synth -top $top -run fine:
dfflibmap -liberty $liberty
# Buffer high fanout nets and size gates for the period, because the stock script does neither
abc -liberty $liberty -D 9574 -script "+strash;dch;map -D 9574;buffer -p;upsize -D 9574;dnsize -D 9574"
opt_clean -purge
setundef -zero
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge

# Report and write the netlist
tee -o $netlist.stat stat -liberty $liberty
write_verilog -noattr -noexpr $netlist
