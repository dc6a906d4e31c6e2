# OUTLINE
set outline_width 181.44
set outline_height 90.72

# PLACED CELLS OVER FREE ROWS
# Up to the placement density, and down to where the outline would be
# larger than the logic needs
set placed_window_low 0.60
set placed_window_high 0.80
