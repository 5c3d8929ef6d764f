#!/usr/bin/env python3
# ==========================================================================
# handoff_move_pin.py : one pin moved in a copy of the GDS
# ==========================================================================
"""Usage: handoff_move_pin.py IN OUT CELL PIN DX_UM DY_UM"""

import sys

import klayout.db as db


def main():
    if len(sys.argv) != 7:
        print(__doc__)
        return 1
    source, target, cell_name, pin = sys.argv[1:5]
    dx, dy = float(sys.argv[5]), float(sys.argv[6])
    layout = db.Layout()
    layout.read(source)
    cell = layout.cell(cell_name)
    if cell is None:
        print(f"handoff_move_pin: {source} has no cell {cell_name}")
        return 1
    shift = db.Trans(db.Vector(int(round(dx / layout.dbu)), int(round(dy / layout.dbu))))

    # Pin shapes carry the pin name as a property, labels as their text.
    moved = 0
    for index in layout.layer_indexes():
        for shape in list(cell.shapes(index).each()):
            named = shape.prop_id and any(str(value) == pin for _, value in layout.properties(shape.prop_id))
            label = shape.is_text() and shape.text_string == pin
            if named or label:
                shape.transform(shift)
                moved += 1
    if moved == 0:
        print(f"handoff_move_pin: no shape of {pin} in {cell_name}")
        return 1
    layout.write(target)
    print(f"handoff_move_pin: {moved} shapes of {pin} moved by {dx:g} {dy:g} um into {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
