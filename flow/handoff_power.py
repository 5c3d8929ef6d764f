# ==========================================================================
# handoff_power.py : netlist, DEF supplies and UPF readers
# ==========================================================================

import glob
import os
import re
from collections import defaultdict

IDENT = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(" + IDENT + r")\s*;", re.M)
INSTANCE = re.compile(r"^\s*(" + IDENT + r")\s+(" + IDENT + r")\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
KEYWORDS = {"wire", "input", "output", "inout", "assign", "module", "endmodule", "supply0", "supply1"}


class PowerError(Exception):
    pass


def plain(name):
    """A Verilog or DEF name as the netlist's identifier, without escapes."""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return re.sub(r"\\(.)", r"\1", name)


# --------------------------------------------------------------------------
# Cell pins
# --------------------------------------------------------------------------

def pin_directions(lef_dir):
    directions = defaultdict(dict)
    paths = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not paths:
        raise PowerError(f"{lef_dir}: no LEF files")
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro, pin = words[1], None
                elif words[:1] == ["PIN"] and macro:
                    pin = words[1]
                elif words[:1] == ["DIRECTION"] and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[:1] == ["END"] and len(words) > 1 and words[1] in (pin, macro):
                    pin = None
    return directions


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

class Netlist:
    def __init__(self):
        self.masters = {}
        self.ports = {}
        self.nets = defaultdict(list)
        self.pins = {}

    def drivers(self, net):
        return [(inst, pin) for inst, pin, direction in self.nets.get(net, []) if direction == "OUTPUT"]

    def loads(self, net):
        return [(inst, pin) for inst, pin, direction in self.nets.get(net, []) if direction == "INPUT"]


def read_netlist(path, directions):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise PowerError(f"{path}: {error.strerror}")
    start = text.find(");")
    if not text.lstrip().startswith(("//", "module")) or start < 0:
        raise PowerError(f"{path}: no module header")
    body = text[start + 2:]
    netlist = Netlist()
    for match in DECLARATION.finditer(body):
        direction, high, low, name = match.groups()
        name = plain(name)
        if high is None:
            netlist.ports[name] = direction
        else:
            for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1):
                netlist.ports[f"{name}[{bit}]"] = direction
    for match in INSTANCE.finditer(body):
        master, name, connections = match.groups()
        if master in KEYWORDS:
            continue
        name = plain(name)
        if master not in directions:
            raise PowerError(f"{path}: {name} is a {master}, which no LEF describes")
        netlist.masters[name] = master
        for connection in CONNECTION.finditer(connections):
            pin, net = connection.groups()
            if net.startswith("{"):
                parts = [part for part in net[1:-1].split(",")]
                bits = [(f"{pin}[{len(parts) - 1 - index}]", part) for index, part in enumerate(parts)]
            else:
                bits = [(pin, net)]
            for bit, bit_net in bits:
                if not bit_net.strip() or "'" in bit_net:
                    continue
                direction = directions[master].get(bit)
                if direction is None:
                    raise PowerError(f"{path}: {name} ({master}) has no pin {bit} in the LEF")
                bit_net = plain(bit_net)
                netlist.nets[bit_net].append((name, bit, direction))
                netlist.pins[(name, bit)] = bit_net
    if not netlist.masters or not netlist.ports:
        raise PowerError(f"{path}: no instances or ports")
    return netlist


# --------------------------------------------------------------------------
# DEF supplies
# --------------------------------------------------------------------------

def def_supplies(path):
    """Supply pins of the DEF by use, the net on each component's supply pins,
    and the supply connections that stand in NETS.

    Cells that a script connected after the grid was built stood on the
    supply nets in NETS rather than in SPECIALNETS, so both are read.
    """
    pins = {}
    connections = defaultdict(dict)
    wildcards = {}
    sources = defaultdict(int)
    regular = []
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] in (["PINS"], ["SPECIALNETS"], ["NETS"]):
                section = words[0]
                continue
            if words[:1] == ["END"] and len(words) > 1 and words[1] == section:
                if section == "NETS":
                    break
                section = None
                continue
            if section == "PINS" and words[:1] == ["-"]:
                if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
                    pins[words[1]] = words[words.index("USE") + 1]
                continue
            if section not in ("SPECIALNETS", "NETS"):
                continue
            if words[:1] == ["-"]:
                net = words[1] if words[1] in pins else None
                words = words[2:]
            elif words[:1] in (["+"], [";"]):
                net = None
            if net is None:
                continue
            text = " ".join(words)
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split(" + ")[0]):
                if inst == "PIN":
                    continue
                if inst == "*":
                    wildcards[pin] = net
                else:
                    connections[plain(inst)][pin] = net
                    sources[section] += 1
                    if section == "NETS":
                        regular.append((plain(inst), pin, net))
            if "+" in words or ";" in words:
                net = None
    if not pins:
        raise PowerError(f"{path}: no supply pins in PINS")
    if not connections and not wildcards:
        raise PowerError(f"{path}: no supply connections in SPECIALNETS or NETS")
    return pins, connections, wildcards, dict(sources), regular


# --------------------------------------------------------------------------
# UPF
# --------------------------------------------------------------------------

KNOWN_COMMANDS = {"upf_version", "set_scope", "create_power_domain", "create_supply_port", "create_supply_net",
                  "connect_supply_net", "set_domain_supply_net", "add_port_state", "create_pst", "add_pst_state",
                  "set_isolation", "set_isolation_control", "set_level_shifter", "create_power_switch"}


def tcl_words(text, path):
    """Commands of a Tcl file as lists of words; braces and brackets kept on the words."""
    commands = []
    words = []
    index = 0
    line = 1
    while index < len(text):
        char = text[index]
        if char == "\\" and text[index + 1:index + 2] == "\n":
            index += 2
            line += 1
            continue
        if char in " \t":
            index += 1
            continue
        if char in "\n;":
            if words:
                commands.append((line, words))
                words = []
            line += char == "\n"
            index += 1
            continue
        if char == "#" and not words:
            end = text.find("\n", index)
            index = len(text) if end < 0 else end
            continue
        start = index
        if char in "{[":
            close = "}" if char == "{" else "]"
            depth = 0
            while index < len(text):
                if text[index] == "\\":
                    index += 2
                    continue
                if text[index] == char:
                    depth += 1
                elif text[index] == close:
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            if index >= len(text):
                raise PowerError(f"{path}:{line}: unbalanced {char}")
            index += 1
            if index < len(text) and text[index] not in " \t\n;":
                raise PowerError(f"{path}:{line}: text after a closing {close}")
        elif char == '"':
            raise PowerError(f"{path}:{line}: quoted words are not read")
        else:
            while index < len(text) and text[index] not in " \t\n;":
                if text[index] in "[$":
                    raise PowerError(f"{path}:{line}: substitution inside a word")
                index += 1
        word = text[start:index]
        words.append(word)
        line += word.count("\n")
    if words:
        commands.append((line, words))
    return commands


def tcl_list(word):
    if word.startswith("{") and word.endswith("}"):
        word = word[1:-1]
    items = []
    index = 0
    while index < len(word):
        if word[index].isspace():
            index += 1
            continue
        if word[index] == "{":
            depth = 0
            start = index
            while index < len(word):
                depth += {"{": 1, "}": -1}.get(word[index], 0)
                index += 1
                if depth == 0:
                    break
            items.append(word[start + 1:index - 1])
        else:
            start = index
            while index < len(word) and not word[index].isspace():
                index += 1
            items.append(word[start:index])
    return items


def options(words, path, line, flags=()):
    name = None
    values = {}
    index = 1
    while index < len(words):
        word = words[index]
        if word.startswith("-") and len(word) > 1:
            if word[1:] in flags:
                values[word[1:]] = True
                index += 1
            elif index + 1 < len(words):
                values.setdefault(word[1:], []).append(words[index + 1])
                index += 2
            else:
                raise PowerError(f"{path}:{line}: {word} without a value")
        elif name is None:
            name = word
            index += 1
        else:
            raise PowerError(f"{path}:{line}: unexpected word {word[:40]}")
    return name, values


class Upf:
    def __init__(self):
        self.domains = {}
        self.supply_ports = []
        self.supply_nets = set()
        self.primary = {}
        self.switches = []
        self.isolation = {}
        self.elements = []


def element_list(word, path, line):
    """Names or find_objects patterns of an -elements value, as (kind, text)."""
    if word.startswith("["):
        inner = tcl_words(word[1:-1], path)
        if len(inner) != 1 or inner[0][1][0] != "find_objects":
            raise PowerError(f"{path}:{line}: only find_objects may stand in brackets")
        scope, values = options(inner[0][1], path, line)
        if scope != "." or values.get("object_type") != ["inst"] or len(values.get("pattern", [])) != 1 \
                or set(values) - {"pattern", "object_type"}:
            raise PowerError(f"{path}:{line}: find_objects other than '. -pattern P -object_type inst'")
        return [("pattern", tcl_list(values["pattern"][0])[0])]
    return [("name", name) for name in tcl_list(word)]


def read_upf(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise PowerError(f"{path}: {error.strerror}")
    upf = Upf()
    for line, words in tcl_words(text, path):
        command = words[0]
        if command not in KNOWN_COMMANDS:
            raise PowerError(f"{path}:{line}: command {command} is not read")
        if command == "create_power_domain":
            name, values = options(words, path, line, ("include_scope", "update"))
            domain = upf.domains.setdefault(name, {"include_scope": False, "elements": []})
            if "update" not in values and domain["elements"]:
                raise PowerError(f"{path}:{line}: {name} created twice")
            domain["include_scope"] |= "include_scope" in values
            for word in values.get("elements", []):
                for kind, element in element_list(word, path, line):
                    domain["elements"].append((kind, element, line))
        elif command == "create_supply_port":
            name, _ = options(words, path, line)
            upf.supply_ports.append(name)
        elif command == "create_supply_net":
            name, _ = options(words, path, line, ("reuse",))
            upf.supply_nets.add(name)
        elif command == "set_domain_supply_net":
            name, values = options(words, path, line)
            upf.primary[name] = (values["primary_power_net"][0], values["primary_ground_net"][0])
        elif command == "create_power_switch":
            name, _ = options(words, path, line)
            upf.switches.append(name)
        elif command in ("set_isolation", "set_isolation_control"):
            name, values = options(words, path, line, ("update", "no_isolation", "force_isolation"))
            strategy = upf.isolation.setdefault(name, {})
            for key, value in values.items():
                strategy[key] = value if value is True else value[-1]
    return upf


def glob_regexp(pattern):
    """Tcl string match pattern as a regular expression."""
    out = []
    index = 0
    while index < len(pattern):
        char = pattern[index]
        if char == "*":
            out.append(".*")
        elif char == "?":
            out.append(".")
        elif char == "\\" and index + 1 < len(pattern):
            index += 1
            out.append(re.escape(pattern[index]))
        elif char == "[":
            close = pattern.find("]", index + 1)
            if close < 0:
                raise PowerError(f"pattern {pattern}: unclosed [")
            out.append("[" + pattern[index + 1:close].replace("\\", "\\\\") + "]")
            index = close
        else:
            out.append(re.escape(char))
        index += 1
    return re.compile("".join(out) + r"\Z")


def resolve_domains(upf, names):
    """Domains that list each instance, and elements that match no instance."""
    listed = defaultdict(set)
    unmatched = []
    name_set = set(names)
    for domain, content in upf.domains.items():
        for kind, element, line in content["elements"]:
            if kind == "name":
                hits = [element] if element in name_set else []
            else:
                regexp = glob_regexp(element)
                hits = [name for name in names if regexp.match(name)]
            if not hits:
                unmatched.append((domain, element, line))
            for name in hits:
                listed[name].add(domain)
    return listed, unmatched
