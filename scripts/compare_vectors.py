#!/usr/bin/env python3
# Field comparison of regenerated bench vectors

import argparse
import os
import sys
from collections import Counter

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, "tests", "cases"))

import generate  # noqa: E402

FILES = ("beacon", "resets", "workload", "ldpc", "seek")
ALLOWED_FIELDS = {"sic_word", "second_sic_word", "info_word"}
UNCHANGED_FILES = {"beacon", "resets"}
CYCLE_WORDS = 7


def field_names():
    names = {}
    for name, offset in generate.FIELDS.items():
        for step in range(CYCLE_WORDS if name == "cycles" else 1):
            names[offset + step] = name
    return names


FIELD_AT = field_names()


def read_vectors(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("//"):
        sys.exit("compare_vectors: %s has no header line" % path)
    words = []
    for number, line in enumerate(lines[1:], start=2):
        try:
            words.append(int(line, 16))
        except ValueError:
            sys.exit("compare_vectors: %s line %d is not a hex word: %r" % (path, number, line))
    return lines[0], words


# name the field that a word index belongs to, with its case
def locate(index, cases):
    if index >= generate.SAMPLE_BASE:
        return None, "samples"
    if index == 0:
        return None, "magic"
    if index == 1:
        return None, "case count"
    table = index - generate.CASE_TABLE
    if table < 0:
        return None, "header words"
    case, offset = divmod(table, generate.CASE_WORDS)
    if case >= cases:
        return None, "unused table words"
    return case, FIELD_AT.get(offset, "word %d" % offset)


def compare(name, old_path, new_path):
    old_header, old = read_vectors(old_path)
    new_header, new = read_vectors(new_path)
    counts = Counter()
    changes = []
    if old_header != new_header:
        counts["header line"] += 1
    if len(old) != len(new):
        counts["length"] += 1
    cases = max(old[1] if len(old) > 1 else 0, new[1] if len(new) > 1 else 0)
    for index in range(min(len(old), len(new))):
        if old[index] != new[index]:
            case, field = locate(index, cases)
            counts[field] += 1
            if case is not None and field in ALLOWED_FIELDS:
                changes.append("  case %d %s: %08x -> %08x" % (case, field, old[index], new[index]))
    return counts, changes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", default=os.path.join(ROOT, "tests", "cases"), help="folder of the locked files")
    parser.add_argument("--new", required=True, help="folder of the regenerated files")
    arguments = parser.parse_args()

    faults = 0
    for name in FILES:
        old_path = os.path.join(arguments.old, name + ".hex")
        new_path = os.path.join(arguments.new, name + ".hex")
        for path in (old_path, new_path):
            if not os.path.isfile(path):
                print("compare_vectors: FAIL, %s is missing" % path)
                faults += 1
        if not (os.path.isfile(old_path) and os.path.isfile(new_path)):
            continue
        counts, changes = compare(name, old_path, new_path)
        if not counts:
            print("%s: no word differs" % name)
            continue

        # Only the SIC_WORD fields may change, and only in files that decode a SIC.
        for field, count in sorted(counts.items()):
            allowed = field in ALLOWED_FIELDS and name not in UNCHANGED_FILES
            print("%s: %s %d word%s differ%s%s" % (name, field, count, "" if count == 1 else "s",
                                                   "" if count != 1 else "s", "" if allowed else ", NOT ALLOWED"))
            faults += 0 if allowed else count
        for line in changes:
            print(line)

    if faults:
        print("compare_vectors: FAIL, %d words differ outside sic_word, second_sic_word and info_word "
              "or in beacon and resets" % faults)
        sys.exit(1)
    print("compare_vectors: only sic_word, second_sic_word and info_word differ, beacon and resets unchanged")


if __name__ == "__main__":
    main()
