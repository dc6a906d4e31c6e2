import re
import sys

mode, lef_path, out_path = sys.argv[1:4]
lef = open(lef_path).read()
spoiled = lef

# One site wider
if mode == "size":
    spoiled = re.sub(r"^(\s*SIZE) (\S+) BY", lambda match: f"{match[1]} {float(match[2]) + 0.054:g} BY", lef, count=1, flags=re.M)

# in_valid 48 nm north
elif mode == "pin":
    def moved(section):
        return re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;",
                      lambda match: f"RECT  {match[1]} {float(match[2]) + 0.048:g} {match[3]} {float(match[4]) + 0.048:g} ;",
                      section[0])
    spoiled = re.sub(r"^  PIN in_valid\n.*?^  END in_valid\n", moved, lef, flags=re.M | re.S)

# The M5 obstruction ends 0.5 um short of the east edge.
elif mode == "routing_obs":
    spoiled = re.sub(r"(^    LAYER M5 ;\n\s*RECT\s+\S+ \S+ )(\S+)",
                     lambda match: f"{match[1]}{float(match[2]) - 0.5:g}", lef, count=1, flags=re.M)

# The SLVTN obstruction is gone.
elif mode == "other_obs":
    spoiled = re.sub(r"^    LAYER SLVTN ;\n\s*RECT [^\n]*\n", "", lef, count=1, flags=re.M)

else:
    sys.exit(f"unknown spoil {mode}")

if spoiled == lef:
    sys.exit(f"spoil {mode} changes nothing in {lef_path}")
open(out_path, "w").write(spoiled)
