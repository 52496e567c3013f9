"""Write the layouts that tests/decks/run.sh gives the own deck signoff/decks/short_edge_gaps.drc.

usage: fixtures.py FOLDER

Each layout has one top cell, TOP, drawn in nm on the ASAP7 layer numbers
(M1 19/0, M2 20/0, M3 30/0):
  short_gap_LAYER.gds  the 18 nm end of a wire 10 nm from the side of a long
                       wire: the gap at a short edge that the kit's deck drops
  long_gap_LAYER.gds   two long wires side by side 17 nm apart
  clean.gds            the same shapes on all three layers, every gap 18 nm
"""
import sys
from pathlib import Path

import klayout.db as db

LAYERS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0)}


def write(path, shapes):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    for layer, boxes in shapes.items():
        index = layout.layer(*LAYERS[layer])
        for box in boxes:
            top.shapes(index).insert(db.Box(*box))
    layout.write(str(path))


def line_end(gap):
    # a horizontal wire 1 um long and 18 nm wide, and a vertical wire whose
    # 18 nm end faces the horizontal wire's top side from gap nm above
    return [(0, 0, 1000, 18), (491, 18 + gap, 509, 18 + gap + 500)]


def side_by_side(gap):
    return [(0, 0, 1000, 18), (0, 18 + gap, 1000, 36 + gap)]


folder = Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)
for layer in LAYERS:
    write(folder / f"short_gap_{layer}.gds", {layer: line_end(10)})
    write(folder / f"long_gap_{layer}.gds", {layer: side_by_side(17)})
write(folder / "clean.gds", {layer: line_end(18) + [(x + 2000, y, x2 + 2000, y2) for x, y, x2, y2 in side_by_side(18)]
                             for layer in LAYERS})
