# FLOORPLAN
# 181.44 x 90.72 um, 336 rows of 3,360 sites
set frozen_rows 336
set utilization 0.65
# The placer keeps the placement density below only while the padded cells
# fit it, which they do up to 61.2% of synthesized cells over the free rows
# (growth of 1.123 to placement and padding of 1.164 in run r21).
set placed_budget 0.612
# The store moves from 6 um above bank 3 to the north edge, which joins the
# rows between the bank row and the store into one area for the timing
# control and the coefficient logic (90.72 - 42.0 - 21.6, rounded down so
# that the 2.16 um macro grid rounds it back up to the edge).
set store_gap 27.0

# PLACEMENT
# The free rows hold 0.797 of padded cells at global placement (run r20).
set place_density 0.80
