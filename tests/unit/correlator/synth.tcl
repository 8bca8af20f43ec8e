# Rough correlator synthesis with Yosys
yosys -import

set top $::env(TOP)
set lanes $::env(LANES)
set liberty $::env(LIBERTY)
set output $::env(OUTPUT)

# Read the sources and elaborate
if {$top eq "cdr_correlator" || $top eq "cdr_corr_search"} {
    read_slang --ignore-assertions --top $top -G LANES=$lanes {*}[regexp -all -inline {\S+} $::env(SOURCES)]
} else {
    read_slang --ignore-assertions --top $top {*}[regexp -all -inline {\S+} $::env(SOURCES)]
}
hierarchy -check -top $top

# Map to the slow corner cells
# Build carry chains as Kogge-Stone trees because the ripple default misses the slow corner on the 39-bit sums.
synth -top $top -flatten -run :fine
techmap -map +/choices/kogge-stone.v -map +/techmap.v
synth -top $top -flatten -run fine:
dfflibmap -liberty $liberty
abc -liberty $liberty -D 9574
opt_clean -purge
tee -o $output.stat stat -liberty $liberty
write_verilog -noattr $output.v
