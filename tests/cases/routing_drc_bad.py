#!/usr/bin/env python3
# ============================================================================
# routing_drc_bad.py : GDS cases for the routing-layer deck
# ============================================================================
# Writes clean.gds, whose wires keep every rule at its limit, and one GDS
# for each fault that the deck must find, each holding the clean wires too.
#
#   routing_drc_bad.py OUT_DIR
import os
import sys

import klayout.db as db

# Wires on datatype 0, pin shapes on datatype 251
LAYERS = {"M2": (20, 0), "M3": (30, 0), "M6": (60, 0), "M7": (70, 0),
          "M3.pin": (30, 251), "M7.pin": (70, 251)}


def clean_shapes():
    """Wires at the limits: 18 nm apart side to side, 20 nm corner to corner."""
    return [
        ("M2", [(0, 0, 400, 18), (0, 36, 400, 54)]),
        ("M2", [(600, 0, 800, 18), (812, 34, 1000, 52)]),
        ("M3", [(0, 200, 18, 600), (36, 200, 54, 600)]),
        ("M3", [(200, 200, 218, 230), (236, 200, 254, 230)]),
        ("M6", [(0, 1000, 2000, 1032), (0, 1032, 2000, 1064)]),
        ("M7", [(3000, 0, 3032, 2000), (3000, 2000, 3032, 2500)]),
        ("M7.pin", [(3000, 2300, 3032, 2600)]),
    ]


FAULTS = {
    # a pin and a wire stub 14 nm apart, both edges under 36 nm
    "m3_short_edges": [("M3.pin", [(400, 0, 418, 30)]), ("M3", [(432, 0, 450, 30)])],
    # corners 10 nm apart in x and in y
    "m2_corners": [("M2", [(0, 300, 200, 318), (210, 328, 400, 346)])],
    # a wire that ends on a wider one
    "m6_bend": [("M6", [(0, 1200, 2000, 1232), (1900, 1232, 1932, 1500)])],
    # a wire that meets its pin 8 nm off the track
    "m7_jog": [("M7", [(4000, 0, 4032, 2000)]), ("M7.pin", [(4008, 2000, 4040, 2300)])],
}


def write(path, groups):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("routing_drc_case")
    for name, boxes in groups:
        layer = layout.layer(*LAYERS[name])
        for box in boxes:
            top.shapes(layer).insert(db.Box(*box))
    layout.write(path)


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    write(os.path.join(out, "clean.gds"), clean_shapes())
    for name, groups in FAULTS.items():
        write(os.path.join(out, f"{name}.gds"), clean_shapes() + groups)


if __name__ == "__main__":
    main()
