"""Moves the chip's outer TopMetal2 core ring 1 um toward the core, on a copy of its GDS.

Bad input of make check-deck-cases: the two horizontal TopMetal2 rings, 8 um wide, then lie
4 um apart, as they did before flow/pdn_chip.tcl set 5 um, and the deck
signoff/decks/topmetal2_wide.drc must report TM2.bR once on the south side and once on the north.
"""
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)


def main():
    source, target, top_name = sys.argv[1], sys.argv[2], sys.argv[3]
    layout = db.Layout()
    layout.read(source)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"ring_spacing_4um: no cell {top_name}")
    layer = layout.find_layer(*TOPMETAL2)
    unit = layout.dbu
    middle = top.bbox().center().y
    # The stream writes the rings as paths in the top cell; any shape of that outline will do.
    rings = [shape for shape in top.shapes(layer).each()
             if shape.bbox().width() * unit > 1000 and abs(shape.bbox().height() * unit - 8.0) < 1e-6]
    south = sorted((shape for shape in rings if shape.bbox().center().y < middle), key=lambda shape: shape.bbox().bottom)
    north = sorted((shape for shape in rings if shape.bbox().center().y > middle), key=lambda shape: shape.bbox().bottom)
    if len(south) != 2 or len(north) != 2:
        sys.exit(f"ring_spacing_4um: found {len(south)} south and {len(north)} north ring segments, not 2 and 2")
    step = round(1.0 / unit)
    south[0].transform(db.Trans(0, step))
    north[1].transform(db.Trans(0, -step))
    layout.write(target)


if __name__ == "__main__":
    main()
