#!/usr/bin/env python3
# ==========================================================================
# check_handoff_abstract.py : abstract LEF against the GDS of the block
# ==========================================================================
"""Usage: check_handoff_abstract.py LEF GDS --lyt TECH.lyt [--macro NAME]"""

import argparse
import re
import sys
from collections import defaultdict

import klayout.db as db

LAYER_MAP = re.compile(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'")


class Failure(Exception):
    pass


def first(names, count=5):
    names = sorted(names)
    return " ".join(names[:count]) + (" .." if len(names) > count else "")


# --------------------------------------------------------------------------
# LEF
# --------------------------------------------------------------------------

class Macro:
    def __init__(self, name):
        self.name = name
        self.foreign = None
        self.origin = (0.0, 0.0)
        self.size = None
        self.pins = {}


def lef_tokens(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    for number, row in enumerate(text.splitlines(), 1):
        for word in row.split("#", 1)[0].replace(";", " ; ").split():
            yield number, word


def read_lef(path, name):
    tokens = list(lef_tokens(path))
    units = None
    macros = {}
    macro = pin = None
    in_port = in_obs = False
    layer = None
    index = 0
    while index < len(tokens):
        line, word = tokens[index]
        following = tokens[index + 1][1] if index + 1 < len(tokens) else None

        # Headers and ends, which carry no semicolon
        if word == "END":
            if in_port or in_obs:
                in_port = in_obs = False
                layer = None
                index += 1
            elif pin is not None and following == pin:
                pin = None
                index += 2
            elif macro is not None and following == macro.name:
                macro = None
                index += 2
            else:
                index += 2
            continue
        if word == "MACRO" and macro is None:
            macro = Macro(following)
            macros[macro.name] = macro
            index += 2
            continue
        if word == "PIN" and macro is not None and pin is None and not in_obs:
            pin = following
            macro.pins[pin] = defaultdict(list)
            index += 2
            continue
        if word in ("PORT", "OBS") and macro is not None:
            in_port, in_obs = word == "PORT", word == "OBS"
            index += 1
            continue
        if word in ("UNITS", "PROPERTYDEFINITIONS"):
            index += 1
            continue

        # Statements up to their semicolon
        end = index
        while end < len(tokens) and tokens[end][1] != ";":
            end += 1
        if end == len(tokens):
            raise Failure(f"{path}:{line}: ends inside a statement")
        words = [token for _, token in tokens[index:end]]
        index = end + 1
        key = words[0]
        if key == "DATABASE" and words[1:2] == ["MICRONS"]:
            units = int(words[2])
        elif macro is None or in_obs:
            continue
        elif in_port and key == "LAYER":
            layer = words[1]
        elif in_port and key == "RECT":
            values = words[3:] if words[1] == "MASK" else words[1:]
            if layer is None or len(values) != 4:
                raise Failure(f"{path}:{line}: RECT of pin {pin} is not read")
            macro.pins[pin][layer].append(tuple(float(value) for value in values))
        elif in_port:
            raise Failure(f"{path}:{line}: {key} in a port of pin {pin} is not read")
        elif pin is None and key == "FOREIGN":
            orient = words[4] if len(words) > 4 else "N"
            if orient != "N":
                raise Failure(f"{path}:{line}: FOREIGN orientation {orient} is not read")
            macro.foreign = (words[1], float(words[2]) if len(words) > 2 else 0.0,
                             float(words[3]) if len(words) > 3 else 0.0)
        elif pin is None and key == "ORIGIN":
            macro.origin = (float(words[1]), float(words[2]))
        elif pin is None and key == "SIZE":
            macro.size = (float(words[1]), float(words[3]))
    if units is None:
        raise Failure(f"{path}: no DATABASE MICRONS")
    if name is None and len(macros) == 1:
        name = next(iter(macros))
    if name not in macros:
        raise Failure(f"{path}: no MACRO {name} ({len(macros)} macros)")
    macro = macros[name]
    if macro.size is None:
        raise Failure(f"{path}: MACRO {name} has no SIZE")
    return macro


# --------------------------------------------------------------------------
# GDS
# --------------------------------------------------------------------------

def layer_map(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    layers = {}
    for name, number, datatype in LAYER_MAP.findall(text):
        layers.setdefault(name, (int(number), int(datatype)))
    if not layers:
        raise Failure(f"{path}: no layer map")
    return layers


def read_gds(path, cell_name, layers, routing):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"{path}: does not load ({str(error).splitlines()[0]})")
    cell = layout.cell(cell_name)
    if cell is None:
        raise Failure(f"{path}: no cell {cell_name}")

    # Outline: the die area of the DEF, or else the cell boundary
    outline = None
    for name in ("DIEAREA", "BOUNDARY"):
        if name not in layers:
            continue
        index = layout.find_layer(*layers[name])
        if index is not None and not cell.shapes(index).is_empty():
            outline = (name, db.Region(cell.shapes(index)))
            break
    if outline is None:
        raise Failure(f"{path}: cell {cell_name} has no DIEAREA or BOUNDARY shape")

    # Pin shapes of the cell itself, named by their net property
    pins = defaultdict(lambda: defaultdict(db.Region))
    unnamed = []
    labels = defaultdict(list)
    for layer in routing:
        for suffix, store in ((".LABEL", "label"), (".PIN", "pin")):
            if layer + suffix not in layers:
                continue
            index = layout.find_layer(*layers[layer + suffix])
            if index is None:
                continue
            for shape in cell.shapes(index).each():
                if store == "label":
                    if shape.is_text():
                        labels[layer].append((shape.text_string, shape.text_pos))
                    continue
                if shape.is_text():
                    continue
                names = [value for key, value in layout.properties(shape.prop_id)] if shape.prop_id else []
                if len(names) != 1:
                    unnamed.append((layer, shape.bbox()))
                    continue
                pins[str(names[0])][layer].insert(shape.polygon)
    return layout.dbu, outline, pins, unnamed, labels


# --------------------------------------------------------------------------
# Comparison
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("lef")
    parser.add_argument("gds")
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--macro")
    options = parser.parse_args()
    failures = []
    try:
        macro = read_lef(options.lef, options.macro)
        layers = layer_map(options.lyt)
        routing = sorted({name.rsplit(".", 1)[0] for name in layers if name.endswith(".PIN")})
        foreign = macro.foreign or (macro.name, 0.0, 0.0)
        dbu, outline, gds_pins, unnamed, labels = read_gds(options.gds, foreign[0], layers, routing)
    except (Failure, ValueError, IndexError) as error:
        print(f"FAIL check_handoff_abstract: {error}")
        return 1

    # LEF coordinates to GDS database units
    def to_dbu(value, offset=0.0):
        return int(round((value - offset) / dbu))

    shift = (foreign[1], foreign[2])

    # Outline
    width, height = macro.size
    lower = (-macro.origin[0], -macro.origin[1])
    lef_box = db.Box(to_dbu(lower[0], shift[0]), to_dbu(lower[1], shift[1]),
                     to_dbu(lower[0] + width, shift[0]), to_dbu(lower[1] + height, shift[1]))
    gds_box = outline[1].bbox()
    if not outline[1].is_box() or gds_box != lef_box:
        failures.append(f"outline: LEF {width:g} x {height:g} um at ({lower[0]:g}, {lower[1]:g}) differs from "
                        f"the GDS {outline[0]} {gds_box.width() * dbu:g} x {gds_box.height() * dbu:g} um at "
                        f"({gds_box.left * dbu:g}, {gds_box.bottom * dbu:g})")
    print(f"check_handoff_abstract: outline LEF SIZE {width:g} x {height:g} um, ORIGIN {macro.origin[0]:g} "
          f"{macro.origin[1]:g}; GDS {outline[0]} {gds_box.width() * dbu:g} x {gds_box.height() * dbu:g} um")

    # Pin names
    lef_names = set(macro.pins)
    gds_names = set(gds_pins)
    if unnamed:
        failures.append(f"GDS pin shapes without a name ({len(unnamed)}): "
                        f"{unnamed[0][0]} {unnamed[0][1]}")
    if lef_names - gds_names:
        failures.append(f"LEF pins without a GDS pin shape ({len(lef_names - gds_names)}): "
                        f"{first(lef_names - gds_names)}")
    if gds_names - lef_names:
        failures.append(f"GDS pins missing from the LEF ({len(gds_names - lef_names)}): "
                        f"{first(gds_names - lef_names)}")

    # Layers and shapes of each pin
    layer_faults = []
    shape_faults = []
    lef_rects = 0
    gds_polygons = 0
    for name in sorted(lef_names & gds_names):
        lef_layers = macro.pins[name]
        gds_layers = gds_pins[name]
        if set(lef_layers) != set(gds_layers):
            layer_faults.append(f"{name} ({' '.join(sorted(lef_layers))} in the LEF, "
                                f"{' '.join(sorted(gds_layers))} in the GDS)")
            continue
        for layer, rects in sorted(lef_layers.items()):
            region = db.Region()
            for x1, y1, x2, y2 in rects:
                region.insert(db.Box(to_dbu(x1, shift[0]), to_dbu(y1, shift[1]),
                                     to_dbu(x2, shift[0]), to_dbu(y2, shift[1])))
            lef_rects += len(rects)
            gds_polygons += gds_layers[layer].count()
            extra = region - gds_layers[layer]
            missing = gds_layers[layer] - region
            if not extra.is_empty() or not missing.is_empty():
                where = (extra if not extra.is_empty() else missing).bbox()
                shape_faults.append(f"{name} on {layer} ({(extra.area() + missing.area()) * dbu * dbu:.4f} um2 "
                                    f"apart, first at {where.left * dbu:g} {where.bottom * dbu:g} "
                                    f"{where.right * dbu:g} {where.top * dbu:g})")
    if layer_faults:
        failures.append(f"pins on other layers in the LEF than in the GDS ({len(layer_faults)}): {layer_faults[0]}")
    if shape_faults:
        failures.append(f"pin shapes of the LEF differ from the GDS ({len(shape_faults)}): {shape_faults[0]}")

    # Labels on their pins
    labelled = set()
    stray = []
    for layer, texts in labels.items():
        for text, position in texts:
            region = gds_pins.get(text, {}).get(layer)
            if region is None or not region.interacting(db.Region(db.Box(position, position).enlarged(1))).count():
                stray.append(f"{text} on {layer} at {position.x * dbu:g} {position.y * dbu:g}")
            else:
                labelled.add(text)
    if stray:
        failures.append(f"GDS labels off their pin shapes ({len(stray)}): {stray[0]}")
    if gds_names - labelled:
        failures.append(f"GDS pins without a label ({len(gds_names - labelled)}): {first(gds_names - labelled)}")

    counts = defaultdict(int)
    for name in lef_names:
        for layer in macro.pins[name]:
            counts[layer] += 1
    print(f"check_handoff_abstract: pins LEF {len(lef_names)}, GDS {len(gds_names)} ("
          + ", ".join(f"{count} on {layer}" for layer, count in sorted(counts.items()))
          + f"); {lef_rects} LEF rectangles against {gds_polygons} GDS pin shapes; "
          f"{sum(len(texts) for texts in labels.values())} labels")
    print(f"check_handoff_abstract: {len(lef_names & gds_names) - len(layer_faults) - len(shape_faults)} pins with equal "
          f"layers and shapes, {len(layer_faults)} on other layers, {len(shape_faults)} with other shapes")

    for failure in failures:
        print(f"FAIL check_handoff_abstract: {failure}")
    if not failures:
        print(f"PASS check_handoff_abstract: {options.lef} against {options.gds}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
