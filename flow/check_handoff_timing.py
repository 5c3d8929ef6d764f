#!/usr/bin/env python3
# ==========================================================================
# check_handoff_timing.py : timing model against flat port timing
# ==========================================================================
"""Usage: check_handoff_timing.py MODEL WRITER_FIGURES --signoff SIGNOFF_FIGURES --corner NAME"""

import argparse
import re
import sys
from collections import defaultdict

from check_handoff import Failure, model_pins, numbers, parse_liberty

# A model figure may differ from the flat timing of the timer that wrote
# it by 1 ps or 1%, whichever is larger. Against the sign-off timer's flat
# timing only the optimistic side is bounded, by the same tolerance.
TOLERANCE_PS = 1.0
TOLERANCE_SHARE = 0.01

CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
CLOCK_PIN_ARCS = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}
WORST = {"setup": max, "hold": max, "late": max, "early": min}

# Sign of a pessimistic model figure less the flat one
PESSIMISM = {"setup": 1, "hold": 1, "late": 1, "early": -1}


# --------------------------------------------------------------------------
# Flat figures
# --------------------------------------------------------------------------

class Flat:
    def __init__(self):
        self.clocks = {}
        self.slews = {}
        self.loads = {}
        self.figures = defaultdict(list)
        self.exceptions = []
        self.summary = None


def read_figures(path):
    flat = Flat()
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0] == "#":
            continue
        try:
            if words[0] == "clock":
                flat.clocks[words[2]] = (words[1], float(words[3]))
            elif words[0] == "port" and words[2] == "input":
                flat.slews[words[1]] = {"rise": float(words[3]), "fall": float(words[4])}
            elif words[0] == "port" and words[2] == "output":
                flat.loads[words[1]] = float(words[3])
            elif words[0] == "end":
                port, transition, check, clock, figure, slack, kind, endpoint = words[1:9]
                entry = (float(figure), float(slack), kind, endpoint)
                if kind == "exception":
                    flat.exceptions.append((port, transition, check, clock) + entry)
                # An output's ends under an exception leave out the launch
                # latency; its arrivals at the port stand in for them.
                if kind == "exception" and port in flat.loads:
                    continue
                flat.figures[(port, transition, check, clock)].append(entry)
            elif words[0] == "done":
                flat.summary = " ".join(words[1:])
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise Failure(f"{path}:{number}: not read: {line.strip()[:80]}")
    if flat.summary is None:
        raise Failure(f"{path}: ends before its last line")
    if not flat.clocks or not flat.slews or not flat.loads:
        raise Failure(f"{path}: no clocks, inputs or outputs")
    return flat


# --------------------------------------------------------------------------
# Model
# --------------------------------------------------------------------------

def table_value(table, templates, point, where):
    """Value of a table at a point, linear between and beyond its indices."""
    template = templates.get(table.args[0]) if table.args else None
    axes = []
    for number in (1, 2, 3):
        name = template.attrs.get(f"variable_{number}") if template else None
        if name is None:
            break
        if name not in point:
            raise Failure(f"{where}: table variable {name} is not compared")
        index = table.attrs.get(f"index_{number}") or template.attrs.get(f"index_{number}")
        axes.append((numbers(index), point[name]))
    values = numbers(table.attrs["values"])
    if not axes:
        return values[0]
    if len(axes) > 2:
        raise Failure(f"{where}: a table of {len(axes)} variables is not compared")

    def bracket(axis, at):
        if len(axis) == 1:
            return 0, 0, 0.0
        low = max(0, min(len(axis) - 2, sum(1 for value in axis if value <= at) - 1))
        return low, low + 1, (at - axis[low]) / (axis[low + 1] - axis[low])

    row = bracket(*axes[0])
    if len(axes) == 1:
        return values[row[0]] + row[2] * (values[row[1]] - values[row[0]])
    column = bracket(*axes[1])
    width = len(axes[1][0])

    def at(i, j):
        return values[i * width + j]

    near = at(row[0], column[0]) + column[2] * (at(row[0], column[1]) - at(row[0], column[0]))
    far = at(row[1], column[0]) + column[2] * (at(row[1], column[1]) - at(row[1], column[0]))
    return near + row[2] * (far - near)


def model_figures(path, flat):
    """Model figures by port, transition, check and clock, at the flat slews and loads."""
    library = parse_liberty(path)
    if library.attrs.get("time_unit") != "1ps" or library.attrs.get("capacitive_load_unit") != ["1", "fF"]:
        raise Failure(f"{path}: units other than ps and fF")
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise Failure(f"{path}: {len(cells)} cells, one expected")
    figures = {}
    for name, pin in model_pins(cells[0]).items():
        for timing in pin.find("timing"):
            kind = timing.attrs.get("timing_type")
            if name in flat.clocks and kind in CLOCK_PIN_ARCS:
                continue
            related = timing.attrs.get("related_pin")
            if related not in flat.clocks:
                raise Failure(f"{path}: {name} has a {kind} arc from {related}, which is no clock port")
            clock, clock_slew = flat.clocks[related]
            where = f"{path}: {name} {kind}"
            if kind in CHECKS and name in flat.slews:
                for table in timing.groups:
                    if table.kind not in ("rise_constraint", "fall_constraint"):
                        continue
                    transition = table.kind.split("_")[0]
                    point = {"related_pin_transition": clock_slew,
                             "constrained_pin_transition": flat.slews[name][transition]}
                    figures[(name, transition, CHECKS[kind], clock)] = table_value(table, templates, point, where)
            elif kind == "rising_edge" and name in flat.loads:
                # The model writes its early arcs in the groups with an
                # sdf_cond. Its load axis counts the pin's own capacitance.
                check = "early" if "sdf_cond" in timing.attrs else "late"
                load = float(pin.attrs.get("capacitance", 0.0)) + flat.loads[name]
                for table in timing.groups:
                    if table.kind not in ("cell_rise", "cell_fall"):
                        continue
                    transition = table.kind.split("_")[1]
                    point = {"input_net_transition": clock_slew, "total_output_net_capacitance": load}
                    figures[(name, transition, check, clock)] = table_value(table, templates, point, where)
            else:
                raise Failure(f"{path}: {name} has a {kind} arc, which is not compared")
    if not figures:
        raise Failure(f"{path}: no setup, hold or clock-to-output arc")
    return figures


# --------------------------------------------------------------------------
# Comparison
# --------------------------------------------------------------------------

def ends(rows):
    return f"{len(rows)} end" + ("s" if len(rows) != 1 else "")


def group_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def allowed(figure):
    return max(TOLERANCE_PS, TOLERANCE_SHARE * abs(figure))


def pair(model, flat):
    """Model figure and worst flat figure of each arc by group, and the arcs that one side lacks."""
    groups = defaultdict(list)
    only_flat = defaultdict(list)
    only_model = defaultdict(list)
    for key in sorted(set(model) | set(flat.figures)):
        port, transition, check, clock = key
        label = (group_name(port), check, clock)
        if key not in flat.figures:
            only_model[label].append(f"{port} {transition}")
            continue
        figure = WORST[check](entry[0] for entry in flat.figures[key])
        if key not in model:
            only_flat[label].append(f"{port} {transition} ({figure:.1f} ps)")
            continue
        groups[label].append((port, transition, model[key], figure, model[key] - figure))
    return groups, only_flat, only_model


def unmatched(corner, timing, only_flat, only_model):
    lines = []
    for label, names in sorted(only_flat.items()):
        lines.append(f"{corner}: {label[0]} {label[1]} against {label[2]}: {timing} without a model arc "
                     f"({len(names)}): {' '.join(names[:3])}")
    for label, names in sorted(only_model.items()):
        lines.append(f"{corner}: {label[0]} {label[1]} against {label[2]}: model arcs without {timing} "
                     f"({len(names)}): {' '.join(names[:3])}")
    return lines


def setting(flat):
    """Clock ports, input slews and output loads of a table, as written."""
    values = {}
    for port, (clock, slew) in flat.clocks.items():
        values[port] = f"clock {clock} {slew:.3f}"
    for port, slews in flat.slews.items():
        values[port] = f"input {slews['rise']:.3f} {slews['fall']:.3f}"
    for port, load in flat.loads.items():
        values[port] = f"output {load:.4f}"
    return values


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("model")
    parser.add_argument("figures")
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--corner", required=True)
    options = parser.parse_args()
    corner = options.corner
    try:
        flat = read_figures(options.figures)
        signoff = read_figures(options.signoff)
        model = model_figures(options.model, flat)
    except (Failure, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL check_handoff_timing: {corner}: {error}")
        return 1
    print(f"check_handoff_timing: {corner}: {options.model} against {options.figures} ({flat.summary}), "
          f"one-sided against {options.signoff} ({signoff.summary})")
    tolerance = f"{TOLERANCE_PS:g} ps or {TOLERANCE_SHARE:.0%}"
    failures = []
    notes = []

    # The model is taken at the slews and loads of the writer's table.
    first, second = setting(flat), setting(signoff)
    differences = [f"{port} {first.get(port, 'missing')} against {second.get(port, 'missing')}"
                   for port in sorted(set(first) | set(second)) if first.get(port) != second.get(port)]
    if differences:
        failures.append(f"{corner}: the sign-off flat timing differs from the writer's in its clocks, ports, slews "
                        f"or loads ({len(differences)}): {'; '.join(differences[:3])}")

    # Model arcs against both tables by group of ports
    groups, only_flat, only_model = pair(model, flat)
    bounds, only_signoff, only_model_signoff = pair(model, signoff)
    print(f"check_handoff_timing: {corner}: {'group':18s} {'check':6s} {'clock':5s} {'arcs':>5s} {'misses':>6s} "
          f"{'writer':>8s} {'optim':>6s} {'pessim':>6s} {'signoff':>8s}  worst arc against the writer (model, flat)")
    for label in sorted(set(groups) | set(bounds)):
        rows = groups.get(label, [])
        misses = [row for row in rows if abs(row[4]) > allowed(row[3])]
        bounded = bounds.get(label, [])
        optimistic = [row for row in bounded if PESSIMISM[label[1]] * row[4] < -allowed(row[3])]
        pessimistic = [row for row in bounded if PESSIMISM[label[1]] * row[4] > allowed(row[3])]
        worst = max(rows, key=lambda row: abs(row[4])) if rows else None
        worst_signoff = max(bounded, key=lambda row: abs(row[4])) if bounded else None
        writer_text = f"{len(misses):6d} {worst[4]:+8.2f}" if worst else f"{'-':>6s} {'-':>8s}"
        signoff_text = (f"{len(optimistic):6d} {len(pessimistic):6d} {worst_signoff[4]:+8.2f}" if worst_signoff
                        else f"{'-':>6s} {'-':>6s} {'-':>8s}")
        arc_text = f"{worst[0]} {worst[1]} ({worst[2]:.2f}, {worst[3]:.2f} ps)" if worst else "-"
        print(f"check_handoff_timing: {corner}: {label[0]:18s} {label[1]:6s} {label[2]:5s} "
              f"{max(len(rows), len(bounded)):5d} {writer_text} {signoff_text}  {arc_text}")
        where = f"{corner}: {label[0]} {label[1]} against {label[2]}"
        if misses:
            failures.append(f"{where}: {len(misses)} of {len(rows)} model figures differ from the writer's flat "
                            f"timing by more than {tolerance} (worst {worst[0]} {worst[1]}: model {worst[2]:.2f} ps, "
                            f"flat {worst[3]:.2f} ps)")
        for kind, chosen, lines in (("optimistic", optimistic, failures), ("pessimistic", pessimistic, notes)):
            if chosen:
                row = max(chosen, key=lambda row: abs(row[4]))
                lines.append(f"{where}: {len(chosen)} of {len(bounded)} model figures {kind} against the sign-off "
                             f"flat timing by more than {tolerance} (worst {row[0]} {row[1]}: model {row[2]:.2f} ps, "
                             f"flat {row[3]:.2f} ps, {row[4]:+.2f} ps)")
    failures += unmatched(corner, "the writer's flat timing", only_flat, only_model)
    failures += unmatched(corner, "the sign-off flat timing", only_signoff, only_model_signoff)

    named = {key[0] for key in set(model) | set(flat.figures)}
    untimed = sorted((set(flat.slews) | set(flat.loads)) - named)
    compared = sum(len(rows) for rows in groups.values())
    missed = sum(1 for rows in groups.values() for row in rows if abs(row[4]) > allowed(row[3]))
    bounded = sum(len(rows) for rows in bounds.values())
    print(f"check_handoff_timing: {corner}: {compared} model figures compared with the writer's flat timing, "
          f"{missed} misses; {bounded} with the sign-off flat timing, {len(notes)} groups pessimistic beyond "
          f"{tolerance}; ports with neither model arcs nor flat timing ({len(untimed)}): {' '.join(untimed[:6])}"
          + (" .." if len(untimed) > 6 else ""))

    # Exceptions of the constraints, which no model arc carries
    carried = defaultdict(set)
    for port, transition, check, clock, figure, slack, kind, endpoint in flat.exceptions:
        carried[(group_name(port), check, clock)].add((slack, port, transition, figure))
    timed = set(carried)
    for key, entries in flat.figures.items():
        port, transition, check, clock = key
        if any(entry[2] == "arrival" for entry in entries) and (group_name(port), check, clock) not in timed:
            carried[(group_name(port), check, clock)].add((None, port, transition, None))
    for (group, check, clock), rows in sorted(carried.items()):
        bounded = [row for row in rows if row[0] is not None]
        slack, port, transition, figure = min(bounded) if bounded else sorted(rows, key=lambda row: row[1:3])[0]
        key = (port, transition, check, clock)
        arc = model.get(key)
        model_text = f"the model's {arc:.2f} ps" if arc is not None else "no model arc"
        if port in flat.loads:
            arrival = WORST[check](entry[0] for entry in flat.figures.get(key, [(0.0,)]))
            if figure is None:
                text = (f"{ends(rows)} with no {check} check in the flat timing (a false path), against "
                        f"{model_text} from the clock port (flat arrival {arrival:.2f} ps) at {port} {transition}")
            else:
                text = (f"{ends(rows)}, worst slack {slack:.2f} ps at {port} {transition}: {figure:.2f} ps from "
                        f"the launching register's clock pin, against {model_text} from the clock port (flat "
                        f"{arrival:.2f} ps)")
        else:
            text = (f"{ends(rows)}, worst slack {slack:.2f} ps at {port} {transition}: {model_text} "
                    f"{check} against the clock port (flat {figure:.2f} ps)")
        print(f"check_handoff_timing: {corner}: not carried by the model: {group} {check} against {clock} "
              f"under an exception of the constraints, {text}")

    for note in notes:
        print(f"NOTE check_handoff_timing: {note}")
    for failure in failures:
        print(f"FAIL check_handoff_timing: {failure}")
    if not failures:
        print(f"PASS check_handoff_timing: {corner}: {compared} model figures within {tolerance} of the writer's "
              f"flat timing, none optimistic by more than that against the sign-off flat timing")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
