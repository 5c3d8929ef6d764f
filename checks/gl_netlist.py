# ==========================================================================
# gl_netlist.py : flat netlist, placement groups and scan chain tracing
# ==========================================================================

import gzip
import re

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)(?P<escaped_bit>\s*\[\s*\d+\s*\])? |
    (?P<name>[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\s*\d+\s*\])?) |
    (?P<number>\d*\s*'\s*[bBhHdDoO]\s*[0-9a-fA-FxXzZ_]+) |
    (?P<punct>[(){},.;:\[\]])
""", re.VERBOSE)

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
PASS_CELL  = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING  = re.compile(r"^(INV|CKINV)")


def plain(name):
    """Instance or net name without Verilog escaping."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


def net_ref(token):
    """Net text usable after 'dut.' in a hierarchical reference."""
    token = token.strip()
    if token.startswith("\\"):
        base, _, bit = token.partition(" ")
        return base + " " + bit.strip() if bit.strip() else base + " "
    return re.sub(r"\s+", "", token)


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Netlist:
    def __init__(self, path, edits=None):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            self.text = handle.read()
        if edits:
            self.apply_edits(edits)
        self.parse()

    # ----------------------------------------------------------------------
    # Parse
    # ----------------------------------------------------------------------

    def statements(self):
        text = self.text
        body = text.index(";", text.index("module")) + 1
        end = text.rindex("endmodule")
        position = body
        while position < end:
            stop = text.find(";", position)
            if stop < 0 or stop > end:
                break
            yield text[position:stop]
            position = stop + 1

    def parse(self):
        header = re.search(r"module\s+(\S+)\s*\(", self.text)
        if not header:
            raise ValueError("netlist: no module header")
        self.top = header.group(1)
        self.ports = {}
        self.instances = {}
        self.order = []
        for statement in self.statements():
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output", "inout"):
                match = re.match(r"\s*(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\S+)\s*$",
                                 statement)
                if not match:
                    raise ValueError("netlist: unparsed port line: %s" % statement.strip()[:120])
                width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
                low = min(int(match.group(3)), int(match.group(4))) if match.group(2) else None
                self.ports[match.group(5)] = (match.group(1), width, low)
                continue
            if keyword in ("wire", "reg", "supply0", "supply1", "tri"):
                if re.match(r"\s*\w+\s*\[", statement):
                    raise ValueError("netlist: vector net, not handled: %s" % statement.strip()[:120])
                continue
            if keyword == "assign":
                raise ValueError("netlist: assign statement, not handled: %s" % statement.strip()[:120])
            self.parse_instance(statement)

    def parse_instance(self, statement):
        tokens = [(m.lastgroup, m.group(0)) for m in TOKEN.finditer(statement)]
        if len(tokens) < 4 or tokens[0][0] != "name" or tokens[2][1] != "(":
            raise ValueError("netlist: unparsed statement: %s" % statement.strip()[:120])
        cell = tokens[0][1]
        name = plain(tokens[1][1])
        pins = {}
        index = 3
        while index < len(tokens):
            kind, value = tokens[index]
            if value == ".":
                pin = tokens[index + 1][1]
                if tokens[index + 2][1] != "(":
                    raise ValueError("netlist: pin %s of %s unparsed" % (pin, name))
                index += 3
                depth = 0
                nets = []
                while True:
                    kind, value = tokens[index]
                    if value == "(":
                        depth += 1
                    elif value == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    elif kind in ("escaped", "name", "number"):
                        nets.append(value)
                    index += 1
                pins[pin] = nets
            index += 1
        self.instances[name] = Instance(name, cell, pins)
        self.order.append(name)

    # ----------------------------------------------------------------------
    # Edits of a bad-input case
    # ----------------------------------------------------------------------

    def apply_edits(self, edits):
        """Each edit is (instance, pin, net): the pin is moved onto the net."""
        for instance, pin, net in edits:
            escaped = re.escape("\\" + instance + " ") if not re.match(r"^[A-Za-z_][\w$]*$", instance) \
                else re.escape(instance)
            found = re.search(r"(^|\s)" + escaped + r"\s*\(", self.text, re.MULTILINE)
            if not found:
                raise ValueError("edit: no instance %s" % instance)
            stop = self.text.index(";", found.end())
            statement = self.text[found.end():stop]
            pin_match = re.search(r"\.\s*" + re.escape(pin) + r"\s*\(([^()]*)\)", statement)
            if not pin_match:
                raise ValueError("edit: %s has no pin %s" % (instance, pin))
            replaced = statement[:pin_match.start(1)] + net + statement[pin_match.end(1):]
            self.text = self.text[:found.end()] + replaced + self.text[stop:]

    # ----------------------------------------------------------------------
    # Connectivity
    # ----------------------------------------------------------------------

    def connect(self, directions):
        """Drivers and loads of each net, from the cells' pin directions."""
        self.driver = {}
        self.loads = {}
        self.directions = directions
        for name in self.order:
            inst = self.instances[name]
            pin_dirs = directions.get(inst.cell)
            if pin_dirs is None:
                raise ValueError("no model gives the pins of %s (%s)" % (inst.cell, name))
            for pin, nets in inst.pins.items():
                direction = pin_dirs.get(pin)
                if direction is None:
                    raise ValueError("%s has no pin %s in its model" % (inst.cell, pin))
                for bit, net in enumerate(reversed(nets)):
                    key = plain(net)
                    if direction == "output":
                        if key in self.driver:
                            raise ValueError("net %s has two drivers" % key)
                        self.driver[key] = (name, pin, bit)
                    else:
                        self.loads.setdefault(key, []).append((name, pin, bit))
        for port, (direction, width, low) in self.ports.items():
            for key in self.port_bits(port):
                if direction == "input":
                    self.driver[key] = ("<port>", key, 0)
                else:
                    self.loads.setdefault(key, []).append(("<port>", key, 0))

    def port_bits(self, port):
        direction, width, low = self.ports[port]
        if low is None:
            return [port]
        return ["%s[%d]" % (port, low + i) for i in range(width)]

    def net_of(self, name, pin):
        nets = self.instances[name].pins.get(pin)
        if not nets or len(nets) != 1:
            return None
        return plain(nets[0])

    def trace_back(self, net, limit=64):
        """Follow a net back through buffers and inverters to its source.

        Returns (source, inversions): source is ('<port>', port) or
        (instance, pin) of the first cell that is not a buffer or inverter."""
        inversions = 0
        for _ in range(limit):
            driver = self.driver.get(net)
            if driver is None:
                return (None, net), inversions
            name, pin, _bit = driver
            if name == "<port>":
                return ("<port>", pin), inversions
            cell = self.instances[name].cell
            if PASS_CELL.match(cell):
                if INVERTING.match(cell):
                    inversions += 1
                net = self.net_of(name, "A")
                continue
            return (name, pin), inversions
        raise ValueError("trace from %s is longer than %d cells" % (net, limit))

    def clock_root(self, name, pin="CLK"):
        """Clock port behind a register, and the clock gates on the way."""
        gates = []
        net = self.net_of(name, pin)
        for _ in range(16):
            (source, source_pin), _inv = self.trace_back(net)
            if source == "<port>":
                return source_pin, gates
            if source is None:
                return None, gates
            if CLOCK_GATE.match(self.instances[source].cell):
                gates.append(source)
                net = self.net_of(source, "CLK")
                continue
            return None, gates + [source]
        return None, gates


# --------------------------------------------------------------------------
# Cell pin directions from Verilog models
# --------------------------------------------------------------------------

def read_directions(paths):
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.DOTALL):
            module, body = match.group(1), match.group(2)
            pins = {}
            for decl in re.finditer(r"\b(input|output|inout)\b(.*?)(?=;|\)\s*;|\binput\b|\boutput\b|\binout\b)",
                                    body, re.DOTALL):
                names = re.sub(r"\[[^\]]*\]|\b(wire|reg|logic|signed)\b", " ", decl.group(2))
                for pin in names.split(","):
                    pin = pin.strip()
                    if re.match(r"^\w+$", pin):
                        pins[pin] = decl.group(1)
            directions[module] = pins
    return directions


# --------------------------------------------------------------------------
# Placement groups of a DEF
# --------------------------------------------------------------------------

def def_unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


PLACEMENT = re.compile(r"\s*-\s+(\S+)\s+(\S+).*?\b(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    """Members of each DEF group, the regions' boxes and each component's origin."""
    groups = {}
    regions = {}
    origins = {}
    section = None
    current = None
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("END "):
                section = None
                continue
            for name in ("REGIONS", "GROUPS", "COMPONENTS"):
                if stripped.startswith(name + " "):
                    section = name
            if section == "REGIONS" and stripped.startswith("-"):
                words = stripped.split()
                numbers = [int(w) for w in words if re.match(r"^-?\d+$", w)]
                regions[words[1]] = numbers[:4]
            elif section == "COMPONENTS" and stripped.startswith("-"):
                match = PLACEMENT.match(line)
                if match:
                    origins[def_unescape(match.group(1))] = (int(match.group(3)), int(match.group(4)))
            elif section == "GROUPS" and not stripped.startswith("GROUPS"):
                words = stripped.split()
                if stripped.startswith("-"):
                    current = words[1]
                    groups[current] = set()
                    words = words[2:]
                for word in words:
                    if word in ("+", ";") or word.startswith("REGION"):
                        break
                    groups[current].add(def_unescape(word))
                if stripped.endswith(";"):
                    current = None
    return groups, regions, origins
