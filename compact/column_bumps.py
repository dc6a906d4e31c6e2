import sys

sys.path.insert(0, "flow")
import column_bumps  # noqa: E402

# BUMPS OF THE SHORTER COLUMN
# The chip's bump arrays keep their place against the column's centre, so
# 1.1's origins move by the difference between the two columns' centres.
# With 1.1's origins the VSS array of the narrower column lost its east
# column of bumps past the edge.
COLUMN_1_1 = (211.95, 412.56)          # um, 1.1's column
COLUMN = (193.536, 375.84)             # um, the derivative's column

shift = [(new - old) / 2 for new, old in zip(COLUMN, COLUMN_1_1)]
column_bumps.VDD_ORIGIN = tuple(round(value + step, 3) for value, step in zip(column_bumps.VDD_ORIGIN, shift))
column_bumps.ORIGIN = {
    "VDD": column_bumps.VDD_ORIGIN,
    "VSS": tuple(value + column_bumps.PITCH / 2 for value in column_bumps.VDD_ORIGIN),
}

if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: column_bumps.py COLUMN.def CONFIG.toml")
    die, _ = column_bumps.read_grid(sys.argv[1])
    if (round(die[2] - die[0], 3), round(die[3] - die[1], 3)) != COLUMN:
        sys.exit(f"{sys.argv[1]}: the column is {die[2] - die[0]:g} x {die[3] - die[1]:g} um, not {COLUMN[0]:g} x {COLUMN[1]:g} um")
    column_bumps.main(*sys.argv[1:])
    config = open(sys.argv[2]).read()
    config = config.replace("# Written by flow/column_bumps.py (make column-bumps) from the grid.",
                            "# Written by compact/column_bumps.py (make compact-column-bumps) from the grid.")
    open(sys.argv[2], "w").write(config)
