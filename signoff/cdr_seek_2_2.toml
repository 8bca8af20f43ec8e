include = "signoff/cdr_seek.limits.toml"
name = "cdr_seek-2.2"
design = "build/eco/design.json"

# the ECO's layout, and the patched RTL synthesized afresh
[files]
synth = "build/eco/synth/netlist.v"
def = "build/eco/final/final.def"
gds = "build/eco/final/final.gds"

# release 2.1's layout, which the ECO changes in Metal1 to Metal4 and Via1 to Via3, and in TopMetal2 at the supply
# ring's two sides on that layer
# Sign-off holds the layers named here as they were, so they are the five between the ECO's routing and TopMetal2.
# No kept item changes at a spare cell, so no spare needs an exception.
[frozen]
start = "build/flow/final/final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2"]
reason = "release 2.2 fixes SIC_WORD's load order by rewiring release 2.1's routed layout with freed cells and seven spare cells, so every cell, place and fill cell stays, and only the touched nets change, on Metal1 to Metal4; it also narrows the supply ring's VDD and VSS sides on TopMetal2 from 9 to 8 um so that they lie 5 um apart, with every via kept"

# size of the ECO, from its edit list and the ring edit
# The edits touch 103 signal nets: 61 are routed, 20 of them new, one keeps its wiring less a branch and 41 are
# removed. The ring edit changes the special wiring of the supply nets VDD and VSS.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 105

# the platform's views, with the pads and bond pads that the pad ring places
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]

# pad Liberty for each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# the kit's SRAMs
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# modes of the specification
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# output pads at the board load
[[timing.macro_pin]]
name = ["u_pad_n_spi_miso/pad", "u_pad_n_irq/pad", "u_pad_e_scan_out*/pad", "u_pad_e_bist_done/pad", "u_pad_e_bist_fail/pad"]
reason = "the board load of 10 pF lies above the pad's Liberty limit of 2.1 pF but within its tables, which reach 15 pF"

# scan added in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the six chains are stitched by placement"

# activity of the peak workload
[power]
workload = "test=workload,cases=cases"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# scan pins outside scan shift
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.0]

# status outputs read as levels by the host
[[timing.port]]
name = ["irq", "bist_done", "bist_fail", "scan_out*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.0]

# functional pins during scan shift
[[timing.port]]
name = ["adc_data*", "adc_iq", "spi_mosi", "spi_cs_n"]
modes = ["scan_shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["spi_miso", "irq", "bist_done", "bist_fail"]
modes = ["scan_shift"]
output_ns = [0.0, 0.0]

# board drivers
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"

# SPI domain reset
# The SPI domain is reset by rst_n, by spi_cs_n high and until the core arms it. SCK is stopped
# whenever any of these can release the reset, so no synchronizer can serve and none is needed.
[[crossing]]
scheme = "other"
from = ["rst_n", "spi_cs_n", "u_core.u_regs.armed"]
to = ["u_core.u_spi.*"]
reason = "SCK is stopped while spi_cs_n is high, and the core arms the port only while spi_cs_n is high, so the release never meets an SCK edge"

# chip and ADC resets
# scan_mode is held low in func and bist, so the bypass cells pass the synchronized resets and the scheme is checked in both.
# scan_shift holds rst_n high, so no reset crosses there.
[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_regs.control_adc_reset", "u_core.u_reset_sync_adc.second_stage"]
modes = ["func", "bist"]
reason = "rst_n and CONTROL.adc_reset assert at once and are released through the two-flop reset synchronizer of the core or ADC domain. The ADC domain's reset enters the capture unit through a two-flop synchronizer of its own."

# toggles and pins taken through two flip-flops
[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n", "u_core.u_capture.u_adc.flag", "u_core.u_regs.spi_acknowledge_toggle", "u_core.u_spi.request_toggle"]
reason = "request and acknowledge toggles, the ADC sample flag and asynchronous pins, each into a two-flop synchronizer"

# words held while their toggle crosses
[[crossing]]
scheme = "qualified"
from = ["u_core.u_capture.u_adc.holding", "u_core.u_spi.request_write", "u_core.u_spi.request_address", "u_core.u_spi.request_data", "u_core.u_regs.spi_read_word"]
reason = "each word is held from before its toggle changes until the other side has taken it"

# a stuck bit in one memory of each size must fail that memory's BIST alone
[[fault]]
name = "bist_cap_bank2_stuck"
patch = "tests/bist_gate/faults/cap_bank2_stuck.patch"
command = "make -f tests/bist_gate/bist_gate.mk bist-gate BIST_DESIGN=rtl"
says = "8 passed, 1 failed (u_cap_bank2), 0 missing"

[[fault]]
name = "bist_llr_ram_stuck"
patch = "tests/bist_gate/faults/llr_ram_stuck.patch"
command = "make -f tests/bist_gate/bist_gate.mk bist-gate BIST_DESIGN=rtl"
says = "8 passed, 1 failed (u_llr_ram), 0 missing"

[[fault]]
name = "bist_result_ram_stuck"
patch = "tests/bist_gate/faults/result_ram_stuck.patch"
command = "make -f tests/bist_gate/bist_gate.mk bist-gate BIST_DESIGN=rtl"
says = "8 passed, 1 failed (u_result_ram), 0 missing"

# design review fixes, each removed in a copy
[[fault]]
build = "make eco-src"
patch = "tests/review/r1.patch"
fails = "bench:run/test=bist,seed=2,cases=cases"

[[fault]]
build = "make eco-src"
patch = "tests/review/r1_enable_rule.patch"
fails = "bench:run/test=workload,cases=cases"

[[fault]]
build = "make eco-src"
patch = "tests/review/r2.patch"
fails = "bench:run/test=resets,seed=3,cases=cases"

[[fault]]
build = "make eco-src"
patch = "tests/review/r2_adc_reset.patch"
fails = "bench:run/test=resets,seed=3,cases=cases"

[[fault]]
build = "make eco-src"
patch = "tests/review/r3.patch"
fails = "bench:run/test=spi,seed=4,cases=cases"

[[fault]]
build = "make eco-src"
patch = "tests/review/r4.patch"
fails = "bench:run/test=beacon,seed=5,cases=cases"

[[fault]]
build = "make eco-src"
patch = "tests/review/r4_first_pass.patch"
fails = "bench:run/test=beacon,seed=5,cases=cases"

[[fault]]
build = "make eco-src"
patch = "tests/review/r5.patch"
fails = "bench:run/test=bist,seed=2,cases=cases"

[[fault]]
build = "make eco-src"
patch = "tests/review/r6.patch"
fails = "bench:run/test=ldpc,seed=7,cases=cases"

[[fault]]
build = "make eco-src"
patch = "tests/review/s1.patch"
fails = "bench:run/test=beacon,seed=5,cases=cases"

[[fault]]
build = "make eco-src"
patch = "tests/review/s2.patch"
fails = "bench:run/test=seek,seed=6,cases=cases"

[[fault]]
build = "make eco-src"
patch = "tests/review/s3.patch"
fails = "bench:run/test=workload,cases=cases"

[[fault]]
build = "make eco-src"
patch = "tests/review/s4.patch"
fails = "bench:run/test=seek,seed=6,cases=cases"

[[fault]]
build = "make eco-src"
patch = "tests/review/s5.patch"
fails = "bench:run/test=spi,seed=4,cases=cases"

[[fault]]
build = "make eco-src"
patch = "tests/review/m1.patch"
fails = "bench:run/test=spi,seed=4,cases=cases"

[[fault]]
build = "make eco-src"
patch = "tests/review/m2_2_2.patch"
fails = "crossings:reset/rst_n"

# release 1.1 fixes, each removed in a copy
[[fault]]
build = "make eco-src"
patch = "tests/review/p1.patch"
fails = "bench:run/test=meet,seed=8,cases=cases"

[[fault]]
build = "make eco-src"
patch = "tests/review/p2.patch"
fails = "bench:run/test=lock_loss,seed=9,cases=cases"

# release 2.1 fix, removed in a copy
# The top-level bench runs alike with and without the lock rule, so the host unit runs judge it.
[[fault]]
name = "q1_lock_rule"
patch = "tests/review/q1.patch"
command = "make unit-host-lock-rule"
says = "lock rule: a host run FAILED"

# release 2.2 fix, taken out of the patched copy
[[fault]]
patch = "eco/faults/u1_old_order.patch"
fails = "bench:run/test=ldpc,seed=7,cases=cases"
