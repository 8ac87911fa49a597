# TopMetal2 beside wide lines, the kit's recommended rule TM2.bR (SG13G2 layout rules, TopMetal2):
# where a TopMetal2 line is wider than 5.0 um, any other TopMetal2 keeps 5.0 um from it along a
# parallel run of more than 50.0 um. Inductor areas (IND) are left out, as the rule states.
#
# The kit's deck, which sign-off runs with its recommended rules, checks TM2.bR with KLayout's
# default shielding, under which a wide line's own edge hides the pair where both lines are wide:
# it flags an 8 um line beside a 2 um line 4.99 um away, but not two 8 um lines 4 um apart, such
# as the chip's core rings would be at 4 um. Sign-off therefore runs this deck as well
# (decks.own), which checks the rule transparently.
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
