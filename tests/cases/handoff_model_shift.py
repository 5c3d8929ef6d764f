#!/usr/bin/env python3
# ==========================================================================
# handoff_model_shift.py : one group's check tables moved in a model copy
# ==========================================================================
"""Usage: handoff_model_shift.py IN OUT GROUP TIMING_TYPE SHIFT_PS"""

import re
import sys

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)')
TIMING = re.compile(r"^\s*timing\s*\(")
TIMING_TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;")
VALUES = re.compile(r"^(\s*values\s*\()")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def main():
    if len(sys.argv) != 6:
        print(__doc__)
        return 1
    source, target, group, kind = sys.argv[1:5]
    shift = float(sys.argv[5])
    member = re.compile(re.escape(group) + r"(\[\d+\])?$")

    pin = timing = None
    inside = False
    tables = 0
    pins = set()
    lines = []
    with open(source) as handle:
        for line in handle:
            found = PIN.match(line)
            if found:
                pin, timing = found.group(1), None
            if TIMING.match(line):
                timing = None
            found = TIMING_TYPE.match(line)
            if found:
                timing = found.group(1)
            chosen = pin is not None and member.match(pin) and timing == kind
            if VALUES.match(line) and chosen:
                inside = True
                tables += 1
                pins.add(pin)
            if inside:
                # Only the quoted rows hold values; the rest of the line stays.
                line = re.sub(r'"[^"]*"', lambda row: NUMBER.sub(
                    lambda number: f"{float(number.group(0)) + shift:.10g}", row.group(0)), line)
                if ");" in line:
                    inside = False
            lines.append(line)

    if tables == 0:
        print(f"handoff_model_shift: {source} has no {kind} table on {group}")
        return 1
    with open(target, "w") as handle:
        handle.writelines(lines)
    print(f"handoff_model_shift: {tables} {kind} tables of {len(pins)} {group} pins moved by {shift:+g} ps in {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
