#!/usr/bin/env python3
# ==========================================================================
# check_regions.py : utilization of the switched and always-on regions
# ==========================================================================
"""Usage: check_regions.py DEF LEF_DIR [MAX_POINTS]

Utilization counts cells, taps and macros (not fill or decap) over the
PD_SW fence and over the rest of the core, whose rows give its outline.
The two must lie within MAX_POINTS of each other (DR-13, default 10)."""

import glob
import re
import sys

FILL = ("FILLER", "DECAP")
SWAPPED = {"E", "W", "FE", "FW"}


def read_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(f"{lef_dir}/*.lef"):
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def read_def(path):
    units = None
    rows = []
    fence = None
    components = []
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "ROW":
                    rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                 int(words[11])))
                elif words[0] in ("REGIONS", "COMPONENTS"):
                    section = words[0]
                elif words[0] == "NETS":
                    break
                continue
            if words[0] == "END":
                section = None
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            if section == "REGIONS" and words[1] == "PD_SW":
                numbers = [int(n) for n in re.findall(r"-?\d+", statement.split("PD_SW", 1)[1])]
                fence = tuple(numbers[:4])
            elif section == "COMPONENTS":
                match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                if match:
                    components.append((words[2], int(match.group(2)), int(match.group(3)), match.group(4)))
            statement = ""
    return units, rows, fence, components


def overlap(a, b):
    dx = min(a[2], b[2]) - max(a[0], b[0])
    dy = min(a[3], b[3]) - max(a[1], b[1])
    return dx * dy if dx > 0 and dy > 0 else 0.0


def main():
    if len(sys.argv) not in (3, 4):
        print(__doc__)
        return 2
    def_path, lef_dir = sys.argv[1:3]
    max_points = float(sys.argv[3]) if len(sys.argv) == 4 else 10.0
    try:
        sizes = read_sizes(lef_dir)
        units, rows, fence, components = read_def(def_path)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL check_regions: {error}")
        return 2
    if not units or not rows or not fence or not components:
        print(f"FAIL check_regions: {def_path} lacks units, rows, the PD_SW fence or components")
        return 2

    core = (min(r[0] for r in rows) / units, min(r[1] for r in rows) / units,
            max(r[0] + r[2] * r[4] for r in rows) / units, max(r[1] for r in rows) / units)
    row_height = None
    for master, x, y, orient in components:
        if master.startswith("TAPCELL") and master in sizes:
            row_height = sizes[master][1]
            break
    if row_height is None:
        print("FAIL check_regions: no tap cell found to give the row height")
        return 2
    core = (core[0], core[1], core[2], core[3] + row_height)
    fence = tuple(value / units for value in fence)

    used_sw = 0.0
    used_core = 0.0
    missing = set()
    for master, x, y, orient in components:
        if master.startswith(FILL):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orient in SWAPPED:
            width, height = height, width
        box = (x / units, y / units, x / units + width, y / units + height)
        used_sw += overlap(box, fence)
        used_core += overlap(box, core)
    if missing:
        print(f"FAIL check_regions: no LEF size for {', '.join(sorted(missing)[:5])}")
        return 2

    sw_area = overlap(fence, core)
    ao_area = (core[2] - core[0]) * (core[3] - core[1]) - sw_area
    sw_pct = 100.0 * used_sw / sw_area
    ao_pct = 100.0 * (used_core - used_sw) / ao_area
    apart = abs(sw_pct - ao_pct)
    verdict = "PASS" if apart <= max_points else "FAIL"
    print(f"{verdict} check_regions: PD_SW {sw_pct:.1f}% of {sw_area:.0f} um2, always-on {ao_pct:.1f}% "
          f"of {ao_area:.0f} um2, {apart:.1f} points apart (at most {max_points:.0f}), in {def_path}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
