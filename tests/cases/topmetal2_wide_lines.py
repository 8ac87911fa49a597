"""Writes a small GDS of TopMetal2 line pairs for the deck signoff/decks/topmetal2_wide.drc.

Generated input of make check-deck-cases. Two pairs break the rule and four keep it, so the
deck must report exactly two TM2.bR markers, one at x = 50 um and one at x = 250 um:
  x =   0: two 8 um lines, 4 um apart over 100 um          breaks the rule
  x = 200: an 8 um and a 2 um line, 4.99 um apart, 60 um     breaks the rule
  x = 400: two 8 um lines, 5 um apart over 100 um           keeps it
  x = 600: two 5 um lines, 3 um apart over 100 um           keeps it (no line wider than 5 um)
  x = 800: two 8 um lines, 4 um apart over 50 um            keeps it (run not more than 50 um)
  x = 1000: as at x = 0, under an inductor area (IND)        keeps it
The kit's own TM2.bR finds only the pair at x = 200 here (signoff/decks/topmetal2_wide.drc says why).
"""
import sys

import klayout.db as db

TOPMETAL2, IND = (134, 0), (27, 0)


def main():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("cases")
    metal = layout.layer(*TOPMETAL2)
    inductor = layout.layer(*IND)

    def line(x, y, width, length):
        top.shapes(metal).insert(db.DBox(x, y, x + length, y + width))

    line(0, 0, 8, 100)
    line(0, 12, 8, 100)
    line(200, 0, 8, 60)
    line(200, 12.99, 2, 60)
    line(400, 0, 8, 100)
    line(400, 13, 8, 100)
    line(600, 0, 5, 100)
    line(600, 8, 5, 100)
    line(800, 0, 8, 50)
    line(800, 12, 8, 50)
    line(1000, 0, 8, 100)
    line(1000, 12, 8, 100)
    top.shapes(inductor).insert(db.DBox(990, -10, 1110, 30))
    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
