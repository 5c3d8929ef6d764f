#!/usr/bin/env python3
# ==========================================================================
# check_handoff.py : hand-off views present, consistent and loadable
# ==========================================================================
"""Usage: check_handoff.py DIR --corners C.. --modes M.. --reader COMMAND.. --lef-dir DIR"""

import argparse
import os
import re
import shlex
import subprocess
import sys
import tempfile
from collections import defaultdict

from handoff_power import (PowerError, def_supplies, pin_directions, read_netlist, read_upf, resolve_domains,
                           tcl_list)

EGRESS = re.compile(r"^(tx_valid|tx_sof|tx_data\[\d+\])$")
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)

# Operating point of the clock-to-output comparison: clock slew (ps) and
# the constraints' output load (fF)
CLOCK_SLEW = 20.0
OUTPUT_LOAD = 4.0

REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
PG_TYPES = {"POWER": "primary_power", "GROUND": "primary_ground"}


class Failure(Exception):
    pass


# --------------------------------------------------------------------------
# Liberty
# --------------------------------------------------------------------------

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text, path):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Failure(f"{path}:{line}: cannot be parsed")
        position = match.end()
        token = match.group()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token.strip('"') if token.startswith('"') else token


def parse_liberty(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    stream = list(tokens(text, path))
    root = Group("file", [])
    stack = [root]
    index = 0
    try:
        while index < len(stream):
            token = stream[index]
            if token == "}":
                stack.pop()
                index += 1
                continue
            if stream[index + 1] == ":":
                end = stream.index(";", index)
                stack[-1].attrs[token] = " ".join(stream[index + 2:end])
                index = end + 1
                continue
            if stream[index + 1] != "(":
                raise Failure(f"{path}: unexpected '{stream[index + 1]}' after {token}")
            close = stream.index(")", index)
            args = [arg for arg in stream[index + 2:close] if arg != ","]
            if stream[close + 1] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1].attrs.setdefault(token, args)
                stack[-1].complex.setdefault(token, []).append(args)
                index = close + 2 if stream[close + 1] == ";" else close + 1
    except (IndexError, ValueError):
        raise Failure(f"{path}: ends inside a statement")
    if len(stack) != 1:
        raise Failure(f"{path}: ends inside group {stack[-1].kind}")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise Failure(f"{path}: {len(libraries)} library groups, one expected")
    return libraries[0]


def numbers(values):
    return [float(value) for value in " ".join(values).replace(",", " ").split()]


def lookup(table, templates, slew, load):
    """Value of an NLDM table at the slew and load, with linear extrapolation."""
    template = templates.get(table.args[0] if table.args else "scalar")
    variables = []
    for number in (1, 2):
        name = template.attrs.get(f"variable_{number}") if template else None
        index = table.attrs.get(f"index_{number}") or (template.attrs.get(f"index_{number}") if template else None)
        if name is None:
            break
        variables.append((name, numbers(index)))
    values = numbers(table.attrs["values"])
    if not variables:
        return values[0]
    point = {"input_net_transition": slew, "total_output_net_capacitance": load}

    def bracket(axis, at):
        if len(axis) == 1:
            return 0, 0, 0.0
        low = max(0, min(len(axis) - 2, sum(1 for value in axis if value <= at) - 1))
        return low, low + 1, (at - axis[low]) / (axis[low + 1] - axis[low])

    first = bracket(variables[0][1], point[variables[0][0]])
    if len(variables) == 1:
        return values[first[0]] + first[2] * (values[first[1]] - values[first[0]])
    second = bracket(variables[1][1], point[variables[1][0]])
    width = len(variables[1][1])

    def at(row, column):
        return values[row * width + column]

    near = at(first[0], second[0]) + second[2] * (at(first[0], second[1]) - at(first[0], second[0]))
    far = at(first[1], second[0]) + second[2] * (at(first[1], second[1]) - at(first[1], second[0]))
    return near + first[2] * (far - near)


def model_pins(cell):
    pins = {}
    pending = [cell]
    while pending:
        group = pending.pop()
        for child in group.groups:
            if child.kind == "pin":
                pins[child.args[0]] = child
            elif child.kind == "bus":
                pending.append(child)
    return pins


def clock_figures(path):
    """Clock-to-output of the egress outputs, late and early, and clk's minimum period, in ps."""
    library = parse_liberty(path)
    if library.attrs.get("time_unit") != "1ps" or library.attrs.get("capacitive_load_unit") != ["1", "fF"]:
        raise Failure(f"{path}: units other than ps and fF")
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise Failure(f"{path}: {len(cells)} cells, one expected")
    pins = model_pins(cells[0])

    outputs = {}
    for name, pin in pins.items():
        if not EGRESS.match(name):
            continue
        arcs = {}
        for timing in pin.find("timing"):
            if timing.attrs.get("related_pin") != "clk" or timing.attrs.get("timing_type") != "rising_edge":
                continue
            # The model writes its early arcs in the groups with an sdf_cond.
            side = "early" if "sdf_cond" in timing.attrs else "late"
            delays = [lookup(table, templates, CLOCK_SLEW, OUTPUT_LOAD)
                      for table in timing.groups if table.kind in ("cell_rise", "cell_fall")]
            if delays:
                arcs[side] = max(delays) if side == "late" else min(delays)
        if "late" not in arcs:
            raise Failure(f"{path}: {name} has no clock-to-output arc from clk")
        outputs[name] = arcs

    if not outputs:
        raise Failure(f"{path}: no egress output (tx_valid, tx_sof, tx_data)")
    period = None
    for timing in pins.get("clk", Group("pin", [])).find("timing"):
        if timing.attrs.get("timing_type") == "minimum_period":
            period = max(numbers(table.attrs["values"])[0] for table in timing.groups)
    if period is None:
        raise Failure(f"{path}: clk has no minimum period")
    return outputs, period


# --------------------------------------------------------------------------
# LEF and DEF
# --------------------------------------------------------------------------

def lef_macro(path):
    size = None
    pins = set()
    supplies = {}
    macro = pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro == "fcvt":
                size = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"] and macro == "fcvt":
                pin = words[1]
                pins.add(pin)
            elif words[:1] == ["USE"] and macro == "fcvt" and pin and words[1] in PG_TYPES:
                supplies[pin] = words[1]
            elif words[:2] == ["END", pin]:
                pin = None
    if size is None:
        raise Failure(f"{path}: no MACRO fcvt with a SIZE")
    return size, pins, supplies


def def_die(path):
    units = None
    die = None
    pins = set()
    in_pins = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                points = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                xs, ys = points[0::2], points[1::2]
                die = (max(xs) - min(xs), max(ys) - min(ys))
            elif words[:1] == ["PINS"]:
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pins and words[:1] == ["-"]:
                pins.add(words[1])
    if units is None or die is None or not pins:
        raise Failure(f"{path}: no units, die area or pins")
    return (die[0] / units, die[1] / units), pins, units


# --------------------------------------------------------------------------
# Power intent and supplies
# --------------------------------------------------------------------------

def first(names, count=5):
    names = sorted(names)
    return " ".join(names[:count]) + (" .." if len(names) > count else "")


def check_power_intent(folder, lef_dir, failures):
    """The UPF against the netlist and the DEF's supply pins; the supply of every port."""
    directions = pin_directions(lef_dir)
    netlist = read_netlist(os.path.join(folder, "fcvt.v"), directions)
    def_pins, connections, wildcards, sources, regular = def_supplies(os.path.join(folder, "fcvt.def"))
    upf = read_upf(os.path.join(folder, "fcvt.upf"))
    _, _, lef_supplies = lef_macro(os.path.join(folder, "fcvt.lef"))
    names = list(netlist.masters)

    # Supplies of each instance in the DEF
    supply = {}
    unconnected = []
    for name in names:
        pins = connections.get(name, {})
        power = pins.get("VDD", wildcards.get("VDD"))
        ground = pins.get("VSS", wildcards.get("VSS"))
        if power is None or ground is None:
            unconnected.append(name)
        supply[name] = (power, ground)
    if unconnected:
        failures.append(f"instances of the netlist without VDD or VSS in the DEF ({len(unconnected)}): "
                        f"{first(unconnected)}")

    # Supply connections outside SPECIALNETS, which a top that reads the
    # supplies from SPECIALNETS alone would miss
    if regular:
        cells = {inst for inst, _, _ in regular}
        failures.append(f"DEF supply connections in NETS, not in SPECIALNETS ({len(regular)} pins of {len(cells)} "
                        f"cells): {' '.join(f'{inst}/{pin}' for inst, pin, _ in regular[:3])}"
                        + (" .." if len(regular) > 3 else ""))

    # Supply ports
    ports = set(upf.supply_ports)
    if not ports or ports != set(def_pins) or ports != set(lef_supplies):
        failures.append(f"UPF supply ports {first(ports)} differ from the DEF's {first(def_pins)} "
                        f"or the LEF's {first(lef_supplies)}")
    if upf.switches:
        failures.append(f"UPF has a power switch ({first(upf.switches)}); the switch is outside the block")
    scope = [domain for domain, content in upf.domains.items() if content["include_scope"]]
    if len(scope) != 1 or set(upf.domains) - set(upf.primary):
        raise Failure(f"UPF: {len(scope)} domains hold the top scope, {len(upf.domains)} domains, "
                      f"{len(upf.primary)} with a primary supply")
    scope = scope[0]
    switched_powers = {upf.primary[domain][0] for domain in upf.domains if domain != scope}
    print(f"check_handoff: UPF supply ports {' '.join(upf.supply_ports)} as the DEF and LEF pins, "
          f"{len(upf.switches)} switches; DEF supply connections {sources.get('SPECIALNETS', 0)} in SPECIALNETS, "
          f"{sources.get('NETS', 0)} in NETS" + (f", {' '.join(sorted(wildcards))} to every cell" if wildcards else ""))

    # Domains
    listed, unmatched = resolve_domains(upf, names)
    for domain, element, line in unmatched:
        failures.append(f"UPF line {line}: {element} of {domain} matches no instance of the netlist")
    twice = [name for name in names if len(listed.get(name, ())) > 1]
    if twice:
        failures.append(f"instances in two domains ({len(twice)}): {first(twice)}")
    domain_of = {name: next(iter(listed[name])) if listed.get(name) else scope for name in names}
    left_out = defaultdict(list)
    put_in = defaultdict(list)
    for name in names:
        power, ground = supply[name]
        if power is None:
            continue
        expected = upf.primary[domain_of[name]]
        if power != expected[0] or ground != expected[1]:
            if power in switched_powers:
                left_out[power].append(name)
            else:
                put_in[domain_of[name]].append(name)
    for power, cells in left_out.items():
        domains = [domain for domain in upf.domains if upf.primary[domain][0] == power]
        failures.append(f"switched instances (VDD on {power} in the DEF) left out of {' '.join(domains)} "
                        f"({len(cells)}): {first(cells)}")
    for domain, cells in put_in.items():
        failures.append(f"always-on instances (VDD on {upf.primary[scope][0]} in the DEF) put into {domain} "
                        f"({len(cells)}): {first(cells)}")
    for domain, content in upf.domains.items():
        members = sum(1 for name in names if domain_of[name] == domain)
        patterns = sum(1 for kind, _, _ in content["elements"] if kind == "pattern")
        print(f"check_handoff: UPF {domain} {members} instances on {upf.primary[domain][0]} "
              f"({patterns} patterns, {len(content['elements']) - patterns} names"
              + (f", {sum(1 for name in names if not listed.get(name))} by the scope alone)" if domain == scope
                 else ")"))

    check_isolation(upf, netlist, domain_of, scope, failures)

    # Supply of each port from the cells at it
    port_supply = {}
    for port, direction in netlist.ports.items():
        cells = netlist.loads(port) if direction == "input" else netlist.drivers(port)
        found = {supply[inst] for inst, _ in cells if supply[inst][0] is not None}
        if len(found) > 1:
            failures.append(f"port {port} reaches cells on {first(power for power, _ in found)}")
        port_supply[port] = found.pop() if len(found) == 1 else upf.primary[scope]
    return {"ports": port_supply, "lef": lef_supplies, "upf": ports}


def check_isolation(upf, netlist, domain_of, scope, failures):
    strategies = [(name, strategy) for name, strategy in upf.isolation.items() if "domain" in strategy]
    if not strategies:
        failures.append("UPF has no isolation strategy")
        return
    clamps = {}
    for name, strategy in strategies:
        if strategy.get("location") != "parent" or strategy.get("clamp_value") != "0" \
                or "isolation_signal" not in strategy or strategy.get("isolation_sense") not in ("low", "high"):
            failures.append(f"isolation {name}: location parent, clamp value 0, a signal and a sense expected")
            continue
        for pair in tcl_list(strategy.get("instance", "")):
            inst, _, pin = pair.partition(" ")
            clamps[(inst, pin)] = (name, strategy)
    if not clamps:
        failures.append("UPF names no clamp")
        return

    # Clamps at the switched outputs
    wrong = []
    for (inst, pin), (name, strategy) in clamps.items():
        net = netlist.pins.get((inst, pin))
        drivers = netlist.drivers(net) if net else []
        if inst not in netlist.masters or net is None or domain_of[inst] != scope \
                or not netlist.masters[inst].startswith("AND") \
                or [domain_of[driver] for driver, _ in drivers] != [strategy["domain"]]:
            wrong.append(f"{inst}/{pin}")
    if wrong:
        failures.append(f"clamps that are not always-on AND cells reading a switched output ({len(wrong)}): "
                        f"{first(wrong)}")
    switched = {strategy["domain"] for _, strategy in strategies}
    open_outputs = []
    for net, connections in netlist.nets.items():
        if not any(domain_of[inst] in switched for inst, _ in netlist.drivers(net)):
            continue
        if net in netlist.ports:
            open_outputs.append(f"port {net}")
        for inst, pin in netlist.loads(net):
            if domain_of[inst] not in switched and (inst, pin) not in clamps:
                open_outputs.append(f"{inst}/{pin}")
    if open_outputs:
        failures.append(f"switched outputs that reach the always-on domain without a clamp "
                        f"({len(open_outputs)}): {first(open_outputs)}")

    # Enables back to the isolation register
    bad_enables = []
    repeaters = set()
    signals = set()
    for (inst, pin), (name, strategy) in clamps.items():
        signal = strategy["isolation_signal"].strip("{}")
        signals.add(signal)
        enables = [bit for bit in ("A", "B") if bit != pin and (inst, bit) in netlist.pins]
        if len(enables) != 1:
            bad_enables.append(f"{inst} (no single enable)")
            continue
        net = netlist.pins[(inst, enables[0])]
        inverted = False
        for _ in range(64):
            if net == signal:
                break
            drivers = netlist.drivers(net)
            if len(drivers) != 1 or not REPEATER.match(netlist.masters[drivers[0][0]]) \
                    or domain_of[drivers[0][0]] != scope:
                net = None
                break
            repeaters.add(drivers[0][0])
            inverted ^= bool(INVERTER.match(netlist.masters[drivers[0][0]]))
            net = netlist.pins.get((drivers[0][0], "A"))
        # An AND clamp holds 0 while its enable is low, so the enable must
        # follow a signal that isolates low and invert one that isolates high.
        if net != signal or inverted != (strategy["isolation_sense"] == "high"):
            bad_enables.append(f"{inst}/{enables[0]}")
    if bad_enables:
        failures.append(f"clamp enables not driven from {first(signals)} through always-on buffers with the "
                        f"polarity of the isolation sense ({len(bad_enables)}): {first(bad_enables)}")
    registers = []
    for signal in signals:
        drivers = netlist.drivers(signal)
        if len(drivers) != 1 or not REGISTER.match(netlist.masters[drivers[0][0]]) \
                or domain_of[drivers[0][0]] != scope:
            failures.append(f"isolation signal {signal} is not driven by one always-on register")
        else:
            registers.append(f"{drivers[0][0]}/{drivers[0][1]}")
    if not wrong and not open_outputs and not bad_enables:
        print(f"check_handoff: UPF isolation {len(clamps)} clamps on every switched output that reaches "
              f"{scope}, enables from {first(signals)} ({first(registers)}) through "
              f"{len(repeaters)} always-on buffers")


def check_model_supplies(path, power, failures):
    """Supply pins of a model as the LEF and UPF have them, and a related supply on every pin."""
    view = os.path.basename(path)
    library = parse_liberty(path)
    cells = library.find("cell")
    if len(cells) != 1:
        raise Failure(f"{path}: {len(cells)} cells, one expected")
    voltages = {args[0] for args in library.complex.get("voltage_map", []) if args}
    pg_pins = {group.args[0]: group for group in cells[0].find("pg_pin")}
    if set(pg_pins) != set(power["lef"]) or set(pg_pins) != power["upf"]:
        failures.append(f"{view}: supply pins {first(pg_pins)} differ from the LEF's {first(power['lef'])} "
                        f"or the UPF's {first(power['upf'])}")
    for name, group in pg_pins.items():
        if group.attrs.get("pg_type") != PG_TYPES.get(power["lef"].get(name)) \
                or group.attrs.get("voltage_name") not in voltages:
            failures.append(f"{view}: pg_pin {name} is {group.attrs.get('pg_type')} on "
                            f"{group.attrs.get('voltage_name')}, against USE {power['lef'].get(name)} in the LEF")
    pins = model_pins(cells[0])
    unrelated = []
    invalid = []
    differing = []
    counts = defaultdict(int)
    for name, pin in pins.items():
        related = pin.attrs.get("related_power_pin"), pin.attrs.get("related_ground_pin")
        if None in related:
            unrelated.append(name)
            continue
        if pg_pins.get(related[0]) is None or pg_pins[related[0]].attrs.get("pg_type") != "primary_power" \
                or pg_pins.get(related[1]) is None \
                or pg_pins[related[1]].attrs.get("pg_type") != "primary_ground":
            invalid.append(name)
            continue
        counts[related[0]] += 1
        expected = power["ports"].get(name)
        if expected != related:
            differing.append(f"{name} on {related[0]} and {related[1]}, its cells on "
                             f"{expected[0] if expected else 'none'}")
    missing = sorted(set(power["ports"]) - set(pins))
    if unrelated:
        failures.append(f"{view}: signal pins without a related supply ({len(unrelated)}): {first(unrelated)}")
    if invalid:
        failures.append(f"{view}: related supplies that are no power or ground pg_pin ({len(invalid)}): "
                        f"{first(invalid)}")
    if differing:
        failures.append(f"{view}: related power differs from the DEF's supply of the cells at the port "
                        f"({len(differing)}): {differing[0]}")
    if missing:
        failures.append(f"{view}: ports without a pin ({len(missing)}): {first(missing)}")
    if not (unrelated or invalid or differing or missing):
        print(f"check_handoff: {view} supply pins {' '.join(sorted(pg_pins))}, {len(pins)} pins related ("
              + ", ".join(f"{count} on {name}" for name, count in sorted(counts.items()))
              + ") as the DEF's cells at each port")


# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

def load_liberty(reader, path, work):
    script = os.path.join(work, "load.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_liberty {{{os.path.abspath(path)}}}\n")
        handle.write("puts \"check_handoff: cells named fcvt [llength [get_lib_cells */fcvt]]\"\n")
    try:
        run = subprocess.run(shlex.split(reader) + [script], capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        raise Failure(f"{path}: loading took over 300 s")
    except OSError as error:
        raise Failure(f"{path}: the reader did not start ({error.strerror})")
    if run.returncode != 0 or "check_handoff: cells named fcvt 1" not in run.stdout:
        last = (run.stdout + run.stderr).strip().splitlines()[-1:] or ["no output"]
        raise Failure(f"{path}: does not load (exit {run.returncode}: {last[0]})")
    warnings = [line for line in (run.stdout + run.stderr).splitlines()
                if re.search(r"warn", line, re.I) and re.search(r"pg_pin|related_(power|ground)|voltage", line)]
    if warnings:
        raise Failure(f"{path}: the reader warns on supplies ({len(warnings)}): {warnings[0].strip()}")


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--reader", required=True, action="append")
    parser.add_argument("--lef-dir", required=True)
    options = parser.parse_args()
    folder = options.folder
    failures = []

    views = ["fcvt.gds", "fcvt.v", "fcvt.def", "fcvt.upf", "fcvt.lef", "fcvt.spef", "fcvt.pins"]
    views += [f"fcvt_{corner}.lib" for corner in options.corners]
    views += [f"fcvt_{mode}.sdc" for mode in options.modes]
    present = set()
    for view in views:
        path = os.path.join(folder, view)
        if not os.path.isfile(path):
            failures.append(f"{view} is missing")
        elif os.path.getsize(path) == 0:
            failures.append(f"{view} is empty")
        else:
            present.add(view)
    print(f"check_handoff: {len(present)} of {len(views)} views present")

    if {"fcvt.lef", "fcvt.def"} <= present:
        try:
            lef_size, lef_pins, _ = lef_macro(os.path.join(folder, "fcvt.lef"))
            die, def_pins, units = def_die(os.path.join(folder, "fcvt.def"))
            if any(abs(a - b) > 0.5 / units for a, b in zip(lef_size, die)):
                failures.append(f"LEF size {lef_size[0]} x {lef_size[1]} differs from the die {die[0]} x {die[1]}")
            missing = sorted(def_pins - lef_pins)
            if missing:
                failures.append(f"LEF lacks ports of the DEF ({len(missing)}): {' '.join(missing[:5])}")
            print(f"check_handoff: LEF {lef_size[0]} x {lef_size[1]} um, {len(lef_pins)} pins; "
                  f"DEF die {die[0]} x {die[1]} um, {len(def_pins)} pins")
        except (Failure, OSError, ValueError, IndexError) as error:
            failures.append(f"LEF or DEF: {error}")

    power = None
    if {"fcvt.v", "fcvt.def", "fcvt.upf", "fcvt.lef"} <= present:
        try:
            power = check_power_intent(folder, options.lef_dir, failures)
        except (Failure, PowerError, OSError, ValueError, KeyError, IndexError) as error:
            failures.append(f"power intent: {error}")
    else:
        failures.append("the netlist, DEF, UPF and LEF are needed for the power intent")

    with tempfile.TemporaryDirectory() as work:
        for corner in options.corners:
            view = f"fcvt_{corner}.lib"
            if view in present:
                loaded = 0
                for reader in options.reader:
                    try:
                        load_liberty(reader, os.path.join(folder, view), work)
                        loaded += 1
                    except Failure as error:
                        failures.append(str(error))
                if loaded == len(options.reader):
                    print(f"check_handoff: {view} loads in {loaded} readers")
                if power is not None:
                    try:
                        check_model_supplies(os.path.join(folder, view), power, failures)
                    except (Failure, OSError, ValueError, KeyError, IndexError) as error:
                        failures.append(f"{view} supplies: {error}")

    if {"fcvt_slow.lib", "fcvt_fast.lib"} <= present:
        try:
            slow, slow_period = clock_figures(os.path.join(folder, "fcvt_slow.lib"))
            fast, fast_period = clock_figures(os.path.join(folder, "fcvt_fast.lib"))
            if set(slow) != set(fast):
                failures.append("the slow and fast views have different egress outputs")
            for side in ("late", "early"):
                names = sorted(name for name in slow if side in slow[name] and side in fast.get(name, {}))
                if not names:
                    continue
                worse = [name for name in names if fast[name][side] >= slow[name][side]]
                pick = max if side == "late" else min
                print(f"check_handoff: clk to egress outputs ({len(names)}), {side}, at {CLOCK_SLEW:g} ps and "
                      f"{OUTPUT_LOAD:g} fF: fast {pick(fast[n][side] for n in names):.1f} ps, "
                      f"slow {pick(slow[n][side] for n in names):.1f} ps")
                if worse:
                    failures.append(f"fast {side} clock-to-output not below slow at {len(worse)} outputs, "
                                    f"{worse[0]} {fast[worse[0]][side]:.1f} ps against {slow[worse[0]][side]:.1f} ps")
            print(f"check_handoff: clk minimum period: fast {fast_period:.1f} ps, slow {slow_period:.1f} ps")
            if fast_period >= slow_period:
                failures.append(f"fast minimum period {fast_period:.1f} ps not below slow {slow_period:.1f} ps")
        except (Failure, OSError, ValueError, KeyError, IndexError, TypeError) as error:
            failures.append(f"clock-to-output: {error}")
    else:
        failures.append("the slow and fast views are needed for the clock-to-output comparison")

    for failure in failures:
        print(f"FAIL check_handoff: {failure}")
    if not failures:
        print(f"PASS check_handoff: {folder}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
