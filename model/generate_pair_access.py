#!/usr/bin/env python3
# Macro access data of the 256x128 derivative

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bse_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_CASES = os.path.join(ROOT, "tests", "cases")
CASES = ("reset_beats", "table_blocks")
COLUMNS = 2
HEADER = "// Written by model/generate_pair_access.py from the case's stimulus.hex, do not edit"


class CaseError(Exception):
    pass


# read a committed case

def data_lines(path):
    if not os.path.isfile(path):
        raise CaseError(f"{path} is missing")
    with open(path) as handle:
        lines = []
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text and not text.startswith("//"):
                lines.append((number, text))
        return lines


def read_hex(path, bits):
    values = []
    for number, text in data_lines(path):
        try:
            value = int(text, 16)
        except ValueError:
            raise CaseError(f"{path} line {number} is not hexadecimal: {text}") from None
        if value >> bits:
            raise CaseError(f"{path} line {number} is wider than {bits} bits")
        values.append(value)
    return values


def read_case(folder):
    lines = read_hex(os.path.join(folder, "stimulus.hex"), 104)
    beats = []
    for number, value in enumerate(lines, 1):
        if value >> 101 & 3:
            raise CaseError(f"{folder}/stimulus.hex line {number} sets bits 102 to 101")
        beats.append(model.Beat(value & ((1 << 80) - 1), value >> 80 & 0xFFFFF, bool(value >> 100 & 1),
                                bool(value >> 103 & 1)))
    expected = read_hex(os.path.join(folder, "expected.hex"), 80)
    count = read_hex(os.path.join(folder, "count.hex"), 32)
    if count != [len(beats), len(expected)]:
        raise CaseError(f"{folder}/count.hex gives {count}, the files hold {len(beats)} beats and "
                        f"{len(expected)} reports")
    return beats, expected


# derive the accesses and the final powers

def location(group):
    beam = group * COLUMNS
    return beam // 32, (beam // 4) % 4


def access_lines(reports):
    lines = []
    for event in reports:
        macro, word = location(event["group"])
        lines.append(f"{event['segment']:04x}{int(event['cleared']):x}{macro:x}{event['user']:02x}{word:x}")
    return lines


def power_lines(result):
    lines = []
    for user, values in enumerate(result.filtered):
        if all(value is None for value in values):
            lines.append("0" + "0000" * model.BEAMS)
        elif any(value is None for value in values):
            raise CaseError(f"user {user} holds a filtered power that was never written")
        else:
            lines.append("1" + "".join(f"{values[beam]:04x}" for beam in reversed(range(model.BEAMS))))
    return lines


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join([HEADER] + lines) + "\n")


def generate(folder):
    beats, expected = read_case(folder)
    result = model.run(beats, COLUMNS, trace=True)

    # check that the committed reports are the model's
    words = [segment << 64 | word for segment, reports in enumerate(result.segments) for word in reports]
    if words != expected:
        first = next((index for index, (a, b) in enumerate(zip(words, expected)) if a != b),
                     min(len(words), len(expected)))
        raise CaseError(f"{folder}/expected.hex differs from the model from line {first + 1} "
                        f"({len(words)} model reports, {len(expected)} lines)")

    reports = [event for event in result.events if event["kind"] == "report"]
    accesses = access_lines(reports)
    powers = power_lines(result)
    write_lines(os.path.join(folder, "macro_accesses.hex"), accesses)
    write_lines(os.path.join(folder, "filtered_power.hex"), powers)
    cleared = sum(event["cleared"] for event in reports)
    written = sum(line[0] == "1" for line in powers)
    return len(accesses), cleared, len(result.segments), written


def main():
    parser = argparse.ArgumentParser(description="Write the macro accesses and final filtered powers of cases.")
    parser.add_argument("--cases", default=DEFAULT_CASES, help="folder of the case folders")
    parser.add_argument("names", nargs="*", default=list(CASES))
    arguments = parser.parse_args()

    failed = 0
    for name in arguments.names:
        try:
            ends, cleared, segments, written = generate(os.path.join(arguments.cases, name))
        except (CaseError, model.ModelError) as error:
            print(f"{name}: FAIL {error}")
            failed += 1
            continue
        print(f"{name:13s} {ends:5d} occasion ends ({cleared} cleared) in {segments} segments, "
              f"{written} users written after the last reset")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
