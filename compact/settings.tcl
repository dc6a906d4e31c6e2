# FLOORPLAN
# 181.44 x 90.72 um, 336 rows of 3,360 sites
set frozen_rows 336
set utilization 0.65

# PLACEMENT
set place_density 0.60
