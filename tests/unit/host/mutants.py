#!/usr/bin/env python3
# Host bench against seeded RTL faults

import os
import shutil
import subprocess
import sys

ROOT = os.getcwd()
BUILD = os.path.join(ROOT, "build", "unit_host", "mutants")
KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
RUNS = ["registers", "table", "reset_frame", "select_reset", "commands", "seek", "bist", "lock_rule_symbol", "lock_rule_fft",
        "lock_rule_decode", "lock_rule_pairs"]
HOST_FILES = ["cdr_spi.v", "cdr_regs.v", "cdr_sequencer.v"]
OTHER_RTL = ["cdr_sync.v", "cdr_reset_sync.v", "cdr_clock_gate.v", "cdr_sram_256x32.v", "cdr_mbist.v", "cdr_mbist_checker.v"]
BENCH = ["cdr_host_tb.sv", "cdr_host_units.sv"]
MODELS = [
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_256x32_c2_bm_bist.v"),
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
]

MUTANTS = [
    ("miso_bit", "cdr_spi.v",
     "miso_bit <= read_frame && (phase == PHASE_DATA) && shift[31];",
     "miso_bit <= read_frame && (phase == PHASE_DATA) && shift[30];"),
    ("address_stuck", "cdr_spi.v",
     "request_address <= request_address + 16'd1;",
     "request_address <= request_address;"),
    ("request_on_frame_reset", "cdr_spi.v",
     "always @(posedge spi_sck or negedge rst_n) begin\n    if (!rst_n) begin\n      request_toggle",
     "always @(posedge spi_sck or negedge spi_rst_n) begin\n    if (!spi_rst_n) begin\n      request_toggle"),
    ("acknowledge_ignored", "cdr_spi.v",
     "shift <= word_acknowledged ? read_word : 32'hFFFF_FFFF;",
     "shift <= read_word;"),
    ("datapath_reset_ignored", "cdr_regs.v",
     "wire datapath_held = control_datapath_reset || datapath_reset_seen;",
     "wire datapath_held = 1'b0;"),
    ("armed_at_reset", "cdr_regs.v",
     "    if (!rst_n) begin\n      armed <= 1'b0;",
     "    if (!rst_n) begin\n      armed <= 1'b1;"),
    ("configure_while_busy", "cdr_regs.v",
     "wire configure = register_write && sequencer_idle;",
     "wire configure = register_write;"),
    ("port_collision", "cdr_regs.v",
     "access_result && !bist_running && !result_write;",
     "access_result && !bist_running;"),
    ("refused_sticky", "cdr_regs.v",
     "end else if (command_accepted || bist_start) begin",
     "end else if (bist_start) begin"),
    ("gate_late", "cdr_sequencer.v",
     "assign fft_enable = fft_running;",
     "assign fft_enable = fft_running && !launch_fft;"),
    ("last_flag", "cdr_sequencer.v",
     "loader_last <= expected_symbol == sic_symbols;",
     "loader_last <= expected_symbol == sic_symbols - 6'd1;"),
    ("pilot_symbol", "cdr_sequencer.v",
     "correlator_pilot_symbol <= expected_symbol[0];",
     "correlator_pilot_symbol <= !expected_symbol[0];"),
    ("order_ignored", "cdr_sequencer.v",
     "wire       symbol_in_order = pick_symbol == expected_symbol;",
     "wire       symbol_in_order = 1'b1;"),
    ("timeout_locked", "cdr_sequencer.v",
     "    result_level != LEVEL_TIMEOUT,",
     "    1'b1,"),
    ("bist_while_busy", "cdr_sequencer.v",
     "wire bist_allowed = (state == STATE_IDLE) && !units_busy && ",
     "wire bist_allowed = "),
    ("rule_without_lock", "cdr_sequencer.v",
     "wire step_allowed = capture_locked && !adc_reset;",
     "wire step_allowed = !adc_reset;"),
    ("rule_without_reset", "cdr_sequencer.v",
     "wire step_allowed = capture_locked && !adc_reset;",
     "wire step_allowed = capture_locked;"),
    ("beacon_fft_ungated", "cdr_sequencer.v",
     "result_level <= LEVEL_LOCKED;\n              capture_stopping <= 1'b1;\n              capture_pair_free <= 2'b00;\n"
     "              launch_stop <= 1'b1;\n            end else if (symbol_waiting && step_allowed) begin",
     "result_level <= LEVEL_LOCKED;\n              capture_stopping <= 1'b1;\n              capture_pair_free <= 2'b00;\n"
     "              launch_stop <= 1'b1;\n            end else if (symbol_waiting) begin"),
    ("sic_fft_ungated", "cdr_sequencer.v",
     "result_level <= LEVEL_FOUND;\n              capture_stopping <= 1'b1;\n              capture_pair_free <= 2'b00;\n"
     "              launch_stop <= 1'b1;\n            end else if (symbol_waiting && step_allowed) begin\n"
     "              job_active <= 1'b1;\n              job_second <= 1'b0;",
     "result_level <= LEVEL_FOUND;\n              capture_stopping <= 1'b1;\n              capture_pair_free <= 2'b00;\n"
     "              launch_stop <= 1'b1;\n            end else if (symbol_waiting) begin\n"
     "              job_active <= 1'b1;\n              job_second <= 1'b0;"),
    ("pilot_fft_ungated", "cdr_sequencer.v",
     "end else if (symbol_waiting && step_allowed) begin\n              job_active <= 1'b1;\n              job_pair <= pick_pair;",
     "end else if (symbol_waiting) begin\n              job_active <= 1'b1;\n              job_pair <= pick_pair;"),
    ("search_ungated", "cdr_sequencer.v",
     "end else if (!job_second && fft_done && step_allowed) begin\n            job_second <= 1'b1;\n            correlator_running",
     "end else if (!job_second && fft_done) begin\n            job_second <= 1'b1;\n            correlator_running"),
    ("load_ungated", "cdr_sequencer.v",
     "end else if (!job_second && fft_done && step_allowed) begin\n            job_second <= 1'b1;\n            loader_running",
     "end else if (!job_second && fft_done) begin\n            job_second <= 1'b1;\n            loader_running"),
    ("decode_ungated", "cdr_sequencer.v",
     "        if (step_allowed) begin\n          ldpc_running <= 1'b1;",
     "        if (1'b1) begin\n          ldpc_running <= 1'b1;"),
    ("symbols_kept", "cdr_sequencer.v",
     "          symbol_ready <= 2'b00;\n          result_write <= 1'b1;",
     "          result_write <= 1'b1;"),
]


def build(name, folder):
    command = [
        "verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--timescale", "1ns/1ps", "+define+FUNCTIONAL", "-CFLAGS", "-O0", "--top-module", "cdr_host_tb",
        "-j", "4", "--Mdir", os.path.join(folder, "obj"),
    ]
    command += [os.path.join(ROOT, "tests", "unit", "host", name) for name in BENCH]
    command += [os.path.join(folder, name) for name in HOST_FILES]
    command += [os.path.join(ROOT, "rtl", name) for name in OTHER_RTL]
    command += MODELS
    with open(os.path.join(folder, "build.log"), "w") as log:
        return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode == 0


def failing_run(folder):
    binary = os.path.join(folder, "obj", "Vcdr_host_tb")
    for run in RUNS:
        result = subprocess.run([binary, "+test=" + run], capture_output=True, text=True, timeout=600)
        output = result.stdout + result.stderr
        lines = [line for line in output.splitlines() if line.strip()]
        passed = any(line.startswith("BENCH PASS") for line in lines[-5:])
        if result.returncode != 0 or not passed or "BENCH FAIL" in output or "%Error" in output:
            reason = next((line for line in lines if "BENCH FAIL" in line or "%Error" in line), "no BENCH PASS")
            return run, reason
    return None, None


def main():
    selected = sys.argv[1:]
    caught = 0
    survived = []
    for name, source, original, replacement in MUTANTS:
        if selected and name not in selected:
            continue
        folder = os.path.join(BUILD, name)
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        for host_file in HOST_FILES:
            shutil.copy(os.path.join(ROOT, "rtl", host_file), folder)

        # Seed the fault
        path = os.path.join(folder, source)
        with open(path) as handle:
            text = handle.read()
        if text.count(original) != 1:
            print(f"mutant {name}: the original text is not found exactly once in {source}")
            survived.append(name)
            continue
        with open(path, "w") as handle:
            handle.write(text.replace(original, replacement))

        print(f"mutant {name}: building", flush=True)
        if not build(name, folder):
            print(f"mutant {name}: build failed, see {folder}/build.log")
            survived.append(name)
            continue
        run, reason = failing_run(folder)
        if run:
            caught += 1
            print(f"mutant {name}: caught by {run}: {reason.strip()}", flush=True)
        else:
            survived.append(name)
            print(f"mutant {name}: SURVIVED every run", flush=True)

    print(f"{caught} passed, {len(survived)} failed")
    return 0 if not survived else 1


if __name__ == "__main__":
    sys.exit(main())
