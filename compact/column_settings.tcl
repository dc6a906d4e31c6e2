# FLOORPLAN
# The frame strips stay at 1.1's widths, so the clock trunks keep their places
# in the west frame and the column is 193.536 x 375.84 um, one grid step a
# side inside its limit of 194.4 x 380.16 um. The copy height of 90.72 um is
# 1,890 M4 pitches and 42 row pairs, so every copy origin falls on the die's
# M4 pattern and the floorplan's per-copy M4 patterns join into one.

# GRID
# As in 1.1, one M8 pair straddles each copy's mid-height with 0.5 um to each
# side, at a tenth of the copy height (9.072 um). Every seam then sits in the
# middle of a pair's gap, and the offset again skips the pair at 4.98 um.
set m8_strap {2.0 1.0 9.072 14.052}
# The east frame straps keep 1.1's 0.476 um from the east edge.
set frame_strap {0.544 0.128 191.916 0.2}   ;# width spacing pitch offset, frame edges only
