`verilator_config
// message words carry 23 bits of each 32-bit row slot
lint_off -rule UNUSEDSIGNAL -file "*rtl/cdr_ldpc.v" -match "*msg?_mem_rdata*"
// assertions sample rst_n synchronously through disable iff
lint_off -rule SYNCASYNCNET -file "*rtl/cdr_ldpc.v"
