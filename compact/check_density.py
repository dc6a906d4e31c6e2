import argparse
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description="Holds a routed block's cell density to the plan's bars.")
parser.add_argument("def_file")
parser.add_argument("--bar", action="append", default=[], metavar="FIGURE=PCT",
                    help="a figure of scripts/placement_density.py, without _pct, and its highest value")
parser.add_argument("--lower", type=float, default=0.0, help="points taken off every bar, for the spoiled case")
arguments = parser.parse_args()

# MEASURE
run = subprocess.run([sys.executable, "scripts/placement_density.py", arguments.def_file],
                     capture_output=True, text=True)
if run.returncode != 0:
    print(run.stdout + run.stderr)
    print(f"FAIL the density of {arguments.def_file} could not be measured")
    sys.exit(1)
figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", run.stdout, re.M))

# BARS
failed = 0
for bar in arguments.bar:
    name, limit = bar.split("=")
    limit = float(limit) - arguments.lower
    value = figures.get(name + "_pct")
    if value is None:
        print(f"FAIL no figure {name}_pct in the measurement")
        failed += 1
        continue
    print(f"FIGURE {name}_pct {value}")
    if float(value) > limit:
        print(f"FAIL {name} {value}% over {limit:g}%")
        failed += 1
if not arguments.bar:
    print("FAIL no bar given")
    failed += 1
if failed:
    sys.exit(1)
print(f"PASS {len(arguments.bar)} density bars held on {arguments.def_file}")
