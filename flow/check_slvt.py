#!/usr/bin/env python3
# ==========================================================================
# check_slvt.py : SLVT share of the final netlist's instances
# ==========================================================================
"""Usage: check_slvt.py NETLIST [LIMIT_PCT]"""

import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    if len(sys.argv) not in (2, 3):
        print(__doc__)
        return 2
    path = sys.argv[1]
    limit = float(sys.argv[2]) if len(sys.argv) == 3 else 32.0

    counted = 0
    slvt = 0
    macros = 0
    try:
        with open(path) as handle:
            for line in handle:
                match = INSTANCE.match(line)
                if not match or match.group(1) in KEYWORDS:
                    continue
                master = match.group(1)
                if master.startswith(PHYSICAL):
                    continue
                if "_ASAP7_75t_" not in master:
                    macros += 1
                    continue
                counted += 1
                if master.endswith("_ASAP7_75t_SL"):
                    slvt += 1
    except OSError as error:
        print(f"FAIL check_slvt: {error}")
        return 2

    if counted == 0:
        print(f"FAIL check_slvt: no standard cell instance found in {path}")
        return 2
    share = 100.0 * slvt / counted
    verdict = "PASS" if share <= limit else "FAIL"
    print(f"{verdict} check_slvt: {slvt} of {counted} standard cells are SLVT, {share:.1f}% "
          f"(at most {limit:.0f}%), {macros} macros left out, in {path}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
