"""Deliberate test bug: a copy of the column's DEF with copy 2 moved one row (0.27 um) south, into copy 1."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
row = int(round(0.27 * units))
pattern = re.compile(r"^(\s*- g_copy\\\[2\\\]\.u_txpc txpc \+ (?:FIXED|PLACED) \( -?\d+ )(-?\d+)", re.M)
text, count = pattern.subn(lambda match: f"{match.group(1)}{int(match.group(2)) - row}", text)
if count != 1:
    sys.exit(f"copy 2 not found in {source}")
open(target, "w").write(text)
print(f"wrote {target} with copy 2 {row} units south")
