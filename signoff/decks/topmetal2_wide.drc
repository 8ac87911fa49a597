# TopMetal2 beside wide lines, the kit's recommended rule TM2.bR (SG13G2 layout rules, TopMetal2):
# where a TopMetal2 line is wider than 5.0 um, any other TopMetal2 keeps 5.0 um from it along a
# parallel run of more than 50.0 um. Inductor areas (IND) are left out, as the rule states.
#
# Sign-off runs this deck beside the kit's main and extra rules (decks.own), since those leave
# the kit's recommended rules out. Of the kit's four recommended rules, this is the one that a
# routed die can break here: the others limit npn emitters and MIM area, of which the die has
# none, and bond pad exits, which sign-off's drc check already notes.
#
# Sign-off gives $input, $top_cell and $report. tests/cases/topmetal2_wide_lines.py and
# tests/cases/ring_spacing_4um.py are the cases that it must flag (make check-deck-cases).

source($input, $top_cell)
report("TopMetal2 space beside wide lines (TM2.bR)", $report)

WIDE = 5.0    # um; a line wider than this
SPACE = 5.0   # um
RUN = 50.0    # um; a parallel run longer than this

topmetal2 = polygons(134, 0)
inductor = polygons(27, 0)

# A line is wide where a square of the rule's width fits inside it, so an opening by half the
# width keeps the wide parts and drops lines of 5.0 um and less.
wide = (topmetal2 - inductor).sized(-WIDE / 2).sized(WIDE / 2)

# Space from the wide parts to any TopMetal2, including notches of one shape, counted only where
# the facing edges run side by side for more than RUN. The check is transparent: a wide line's own
# edge lies on its TopMetal2 edge, and with KLayout's default shielding that edge hides the pair
# where both lines are wide (two 8 um lines 4 um apart give no marker). Each place is reported
# once, as the merged area between the two edges, though it is found from both sides.
close = topmetal2.separation(wide, SPACE, projection_limits(RUN + 0.001, nil), transparent)
close.polygons.merged.output("TM2.bR", "Min. space of TopMetal2 beside a line wider than #{WIDE} um, over a parallel run of more than #{RUN} um, is #{SPACE} um")
