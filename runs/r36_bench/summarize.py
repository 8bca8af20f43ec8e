#!/usr/bin/env python3
# Summary of the document figure runs
import collections
import glob
import math
import os
import re
import sys

PERIOD_NS = 9.574

# Seek start bounds from the last SCK edge of the command, as the specification gives them
SEEK_TAKEN = 1034.0
SEEK_DROPPED = 1033.0
# Raw capture bounds from the same edge, as the interface guide gives them
RAW_TAKEN = 7.0
RAW_DROPPED = 6.0
# The former rule, from the rise of spi_cs_n
CS_TAKEN = 1025.0
CS_DROPPED = 1021.0


def fields(line):
    words = line.split()
    start = 2 if words[0] in ("STEP", "GAP") else 1
    return words, dict(zip(words[start::2], words[start + 1::2]))


def span(values, digits=3):
    if not values:
        return "no value"
    low, high = min(values), max(values)
    if isinstance(low, float):
        return "%.*f to %.*f" % (digits, low, digits, high)
    return "%d" % low if low == high else "%d to %d" % (low, high)


def main(folder):
    problems = []
    logs = sorted(glob.glob(os.path.join(folder, "*.log")))
    if not logs:
        print("no logs in %s" % folder)
        return 1
    steps = collections.defaultdict(lambda: collections.defaultdict(list))
    seek_start = []
    seek_pins = []
    raw = []
    first_frame = []
    seek_reset = []
    seek_fields = []
    gaps = collections.defaultdict(list)
    cordic = []
    states = []
    for path in logs:
        name = os.path.basename(path)
        text = open(path).read().splitlines()
        adc_period = None
        finished = False
        exit_code = None
        for line in text:
            words, values = fields(line)
            if line.startswith("run "):
                match = re.search(r"adc period ([0-9.]+) ns", line)
                adc_period = float(match.group(1)) if match else None
            elif line.startswith("FAIL"):
                problems.append("%s: %s" % (name, line))
            elif line.startswith("done "):
                finished = line.endswith(": 0 failures")
                if not finished:
                    problems.append("%s: %s" % (name, line))
            elif line.startswith("exit "):
                exit_code = int(words[1])
            elif line.startswith("STEP "):
                label = words[1]
                for key in ("sck_to_landing", "sck_to_start", "sck_to_irq"):
                    steps[label][key].append(float(values[key]))
                for key in ("start_to_done", "done_to_command_done", "done_to_irq"):
                    steps[label][key].append(int(values[key]))
                steps[label]["changed"].append(values["changed_before_done"])
                steps[label]["changed_at"].append(values["changed_at_done"])
                steps[label]["mid"].append(values["mid_ldpc_result"])
            elif line.startswith("SEEK_START "):
                seek_start.append({key: float(value) for key, value in values.items()})
            elif line.startswith("SEEK_PINS "):
                record = {key: float(value) for key, value in values.items()}
                record["pair_cycles"] = 2.0 * adc_period / PERIOD_NS
                seek_pins.append(record)
            elif line.startswith("RAW "):
                raw.append({key: float(value) for key, value in values.items()})
            elif line.startswith("FIRST_FRAME "):
                first_frame.append({key: float(value) for key, value in values.items()})
            elif line.startswith("SEEK_RESET "):
                seek_reset.append(values)
            elif line.startswith("SEEK_FIELDS "):
                seek_fields.append(values["changed_before_capture_stop"])
            elif line.startswith("GAP "):
                gaps[words[1]].append(int(words[2]))
            elif line.startswith("STATE ") and name.startswith("seek_reset_1"):
                states.append(line)
            elif line.startswith("CORDIC "):
                cordic.append(line)
                finished = True
        if name.startswith("cordic"):
            finished = finished and exit_code == 0
        if not finished or exit_code != 0:
            problems.append("%s: unfinished or exit %s" % (name, exit_code))

    print("Step commands (cycles; SCK is the rising edge that samples the COMMAND word's last bit)")
    for label, record in steps.items():
        print("  %-16s runs %d: SCK to landing %s, SCK to start %s, start to done %s, done to command_done %s, "
              "done to irq %s, SCK to irq %s, changed before done: %s, up to done: %s"
              % (label, len(record["sck_to_irq"]), span(record["sck_to_landing"]), span(record["sck_to_start"]),
                 span(record["start_to_done"]), span(record["done_to_command_done"]), span(record["done_to_irq"]),
                 span(record["sck_to_irq"]), " or ".join(sorted(set(record["changed"]))),
                 " or ".join(sorted(set(record["changed_at"])))))
        mids = sorted(set(value for value in record["mid"] if value != "ffffffff"))
        if mids:
            print("  %-16s LDPC_RESULT read while it ran: %s" % (label, ", ".join(mids)))

    print("Seek start (cycles from the SCK edge to the Q word's capture edge)")
    both = seek_start + seek_pins
    taken = [record["taken_after_sck"] for record in both]
    dropped = [record["dropped_after_sck"] for record in both]
    print("  %d seeks: the first pair taken at %s, the pair before it at %s"
          % (len(both), span(taken), span(dropped)))
    near = [value for value in taken if value < 1045.0]
    near_dropped = [value for value in dropped if value > 1020.0]
    print("  near the bound: lowest taken %.3f (%d seeks below 1,045), highest not taken %.3f (%d seeks above 1,020)"
          % (min(taken), len(near), max(dropped), len(near_dropped)))
    broken = [record for record in both
              if record["taken_after_sck"] <= SEEK_DROPPED or record["dropped_after_sck"] >= SEEK_TAKEN]
    print("  rule of %.0f and %.0f cycles from the SCK edge: %d of %d seeks break it"
          % (SEEK_TAKEN, SEEK_DROPPED, len(broken), len(both)))
    if broken:
        problems.append("seek start outside the rule from the SCK edge")
    tails = [record["cs_after_sck"] for record in seek_start]
    print("  spi_cs_n rose %s cycles after the SCK edge" % span(tails))

    print("Seek start on the pins (CAPTURE_RESULT against the model), spi_cs_n held low after the command")
    if seek_pins:
        late = []
        for record in seek_pins:
            missing = CS_TAKEN - record["taken_after_cs"]
            late.append(max(0, math.ceil(missing / record["pair_cycles"])) if missing > 0 else 0)
        print("  %d seeks, spi_cs_n rose %s cycles after the SCK edge; pairs before sample 0: %s"
              % (len(seek_pins), span([record["cs_after_sck"] for record in seek_pins]),
                 span([int(record["pairs_before_sample0"]) for record in seek_pins])))
        print("  first pair taken %s cycles after the rise of spi_cs_n; the peak index is %s samples later than the "
              "former rule gives" % (span([record["taken_after_cs"] for record in seek_pins], 1), span(late)))
        print("  first pair taken %s cycles after the SCK edge, the pair before it %s"
              % (span([record["taken_after_sck"] for record in seek_pins]),
                 span([record["dropped_after_sck"] for record in seek_pins])))
    else:
        problems.append("no seek on the pins")

    print("Raw capture (cycles from the SCK edge to the Q word's capture edge)")
    if raw:
        taken = [record["taken_after_sck"] for record in raw]
        dropped = [record["dropped_after_sck"] for record in raw]
        print("  %d captures: first pair taken at %s, the pair before it at %s"
              % (len(raw), span(taken), span(dropped)))
        print("  samples taken %s, last pair %s after the first, irq %s cycles after the last Q word, done to irq %s"
              % (span([int(record["takes"]) for record in raw]),
                 span([int(record["last_pair_offset"]) for record in raw]),
                 span([record["irq_after_last_q"] for record in raw]),
                 span([int(record["done_to_irq"]) for record in raw])))
        if min(taken) <= RAW_DROPPED or max(dropped) >= RAW_TAKEN:
            problems.append("raw capture start outside the rule")
        if any(record["takes"] != 512 or record["last_pair_offset"] != 511 for record in raw):
            problems.append("raw capture did not take 512 consecutive pairs")
    else:
        problems.append("no raw capture")

    print("First frame after rst_n (ns from rst_n rising to spi_cs_n falling)")
    if first_frame:
        taken = [record["cs_fall_after_rst_ns"] for record in first_frame if record["taken"] == 1]
        ignored = [record["cs_fall_after_rst_ns"] for record in first_frame if record["taken"] == 0]
        armed = [record["armed_cycles"] for record in first_frame if record["armed_cycles"] < 20]
        late = [value for value in taken if value >= 100.0]
        print("  %d frames: taken at %s ns, ignored at %s ns; %d frames at 100 ns or later, all taken: %s"
              % (len(first_frame), span(taken), span(ignored), len(late),
                 len(late) == len([record for record in first_frame if record["cs_fall_after_rst_ns"] >= 100.0])))
        print("  the port armed %s cycles after rst_n rose" % span(armed))
    else:
        problems.append("no first frame")

    print("ADC reset in a full seek")
    groups = collections.defaultdict(list)
    for values in seek_reset:
        groups[(values["mode"], values["landing_state"], values["reached_running_capture"])].append(values)
    landings = collections.defaultdict(set)
    for values in seek_reset:
        if values["mode"] != "0":
            landings[(values["reached_running_capture"], values["status"])].add(int(values["landing_to_stop"]))
    for key in sorted(groups):
        records = groups[key]
        print("  mode %s, landed in state %s, reached a running capture %s: %d seeks, STATUS %s, CAPTURE_RESULT %s, "
              "CFO %s, result word as the model's: %s"
              % (key[0], key[1], key[2], len(records), ",".join(sorted(set(r["status"] for r in records))),
                 ",".join(sorted(set(r["capture_result"] for r in records))),
                 ",".join(sorted(set(r["cfo"] for r in records))),
                 all(r["result"] == r["model_result"] for r in records)))
    for key in sorted(landings):
        print("  reached %s, STATUS %s: landing %s edges before the capture's stop pulse"
              % (key[0], key[1], ", ".join(str(value) for value in sorted(landings[key], reverse=True))))
    if not seek_reset:
        problems.append("no full seek")
    print("  result registers changed between the start of acquisition and the stop of the capture: %s"
          % " or ".join(sorted(set(seek_fields))))
    if states:
        print("  states of the first seek: " + "; ".join(states[:9]))

    print("Gaps inside a seek (core edges from one pulse's rise to the next's)")
    for name in sorted(gaps):
        counts = collections.Counter(gaps[name])
        text = ", ".join("%d (%d times)" % (value, count) for value, count in sorted(counts.items()))
        print("  %s: %s" % (name, text))

    print("Rotator")
    for line in cordic:
        print("  " + line)
    if not any("reading 0: 0 cases" in line for line in cordic):
        problems.append("the rotator reading does not match the RTL")

    if problems:
        print("PROBLEMS")
        for problem in problems:
            print("  " + problem)
        return 1
    print("every run finished without a failure")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
