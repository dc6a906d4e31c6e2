import argparse
import collections
import os
import re
import sys

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--settings", action="append",
                    help="settings file, flow/settings.tcl unless given; a later one overrides an earlier one")
parser.add_argument("--drop-group", type=int, action="append", default=[],
                    help="leave this group out, as a spoiled fabric")
parser.add_argument("--step", type=float, default=0.5, help="sample pitch in um")
parser.add_argument("--remaining", metavar="SPARE_LIST",
                    help="after a metal change: only the spares in this list count, and their reach is reported, not held")
parser.add_argument("--kind-reach", action="append", default=[], metavar="KIND=UM",
                    help="hold this kind to its own reach in place of spare_reach")
arguments = parser.parse_args()
arguments.settings = arguments.settings or ["flow/settings.tcl"]

SAMPLE_CHUNK = 4096


def fail(message):
    print("FAIL " + message)
    sys.exit(1)


# SETTINGS
values = {}
group_text = None
for path in arguments.settings:
    settings = open(path).read()
    values.update(re.findall(r"^set (\w+) ([^\s{]+)", settings, re.M))
    group_text = re.search(r"^set spare_group \{(.*?)\n\}", settings, re.M | re.S) or group_text
if not group_text or "spare_reach" not in values or "macro_halo" not in values:
    fail("spare_group, spare_reach or macro_halo is missing from " + " and ".join(arguments.settings))
suffix = values.get("spare_suffix", "")
group_masters = [name + suffix for name in re.findall(r"[A-Za-z0-9]+", group_text.group(1))]
per_group = collections.Counter(group_masters)
reach = float(values["spare_reach"])
halo = float(values["macro_halo"])
limits = {master: (reach, "%.1f" % reach) for master in per_group}
for item in arguments.kind_reach:
    kind, _, value = item.partition("=")
    limits[kind + suffix] = (float(value), value)

# LIBRARY SIZES
platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
sizes = {}
sites = {}
for name in ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeram7_128x64.lef"):
    kind, current = None, None
    for line in open(platform + name):
        words = line.split()
        if words[:1] in (["MACRO"], ["SITE"]) and len(words) == 2:
            kind, current = words[0], words[1]
        elif words[:1] == ["SIZE"] and current:
            (sizes if kind == "MACRO" else sites)[current] = (float(words[1]), float(words[3]))
            current = None

# ROUTED DEF
text = open(arguments.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
rows = collections.defaultdict(list)
for site, x, y, count, step in re.findall(
        r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
    rows[round(int(y) / units, 4)].append((int(x) / units, (int(x) + int(count) * int(step)) / units))
row_height = sites[site][1]

section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
pattern = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", re.S)
macros = []
spares = collections.defaultdict(list)
names = collections.defaultdict(list)
members = collections.defaultdict(collections.Counter)
placed = 0
for entry in section.split(";"):
    match = pattern.search(entry)
    if not match:
        continue
    instance, master, x, y, orient = match.groups()
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = float(x) / units, float(y) / units
    if master.startswith("fakeram"):
        macros.append((left - halo, bottom - halo, left + width + halo, bottom + height + halo))
        continue
    if not master.startswith(("TAPCELL", "FILLER", "DECAP")):
        placed += 1
    group = re.match(r"spare_(\d+)_", instance)
    if not group:
        continue
    number = int(group.group(1))
    members[number][master] += 1
    if number in arguments.drop_group:
        continue
    spares[master].append((left + width / 2, bottom + height / 2))
    names[master].append(instance)

if not members:
    fail("no spare groups in " + arguments.def_file)

# FABRIC LEFT AFTER A CHANGE
if arguments.remaining:
    listed = {line.split(",")[0] for line in open(arguments.remaining) if line.startswith("spare_")}
    for master in spares:
        spares[master] = [centre for centre, name in zip(spares[master], names[master]) if name in listed]
    used = sum(len(instances) for instances in names.values()) - sum(len(centres) for centres in spares.values())
    print("FIGURE spare_cells_used %d" % used)

for number in arguments.drop_group:
    if number not in members:
        fail("group %d to be dropped does not exist" % number)

# SAMPLE POINTS
# Points lie on a square grid over the rows, outside every macro halo.
points = []
step = arguments.step
for row_y, pieces in rows.items():
    ys = numpy.arange(numpy.ceil(row_y / step) * step, row_y + row_height - 1e-9, step)
    for y in ys:
        for left, right in pieces:
            xs = numpy.arange(numpy.ceil(left / step) * step, right + 1e-9, step)
            points.append(numpy.column_stack([xs, numpy.full(len(xs), y)]))
points = numpy.concatenate(points) if points else numpy.zeros((0, 2))
inside = numpy.zeros(len(points), dtype=bool)
for x0, y0, x1, y1 in macros:
    inside |= (points[:, 0] > x0) & (points[:, 0] < x1) & (points[:, 1] > y0) & (points[:, 1] < y1)
points = points[~inside]
if len(points) == 0:
    fail("no sample points on the rows")

# COVERAGE BY KIND
status = 0
spare_cells = sum(sum(counter.values()) for counter in members.values())
print("FIGURE spare_groups %d" % len(members))
print("FIGURE spare_cells %d" % spare_cells)
print("FIGURE placed_cells %d" % placed)
print("FIGURE placed_cells_without_spares %d" % (placed - spare_cells))
print("FIGURE spare_share_pct %.2f" % (100.0 * spare_cells / placed))
print("FIGURE sample_points %d" % len(points))
for number, counter in sorted(members.items()):
    if counter != per_group:
        print("FAIL group %d holds %s" % (number, dict(counter)))
        status = 1

for master in sorted(limits):
    centres = numpy.array(spares.get(master, []))
    if len(centres) == 0:
        print("FAIL no spare %s" % master)
        status = 1
        continue
    nearest = numpy.empty(len(points))
    for start in range(0, len(points), SAMPLE_CHUNK):
        chunk = points[start:start + SAMPLE_CHUNK]
        distance = numpy.hypot(chunk[:, None, 0] - centres[None, :, 0], chunk[:, None, 1] - centres[None, :, 1])
        nearest[start:start + SAMPLE_CHUNK] = distance.min(axis=1)
    worst = int(nearest.argmax())
    print("FIGURE spare_reach_um.%s %.2f at (%.1f, %.1f)" % (master, nearest[worst], *points[worst]))
    limit, limit_text = limits[master]
    if nearest[worst] > limit and arguments.remaining:
        print("NOTE %s reaches %.2f um, over the %s um of the whole fabric" % (master, nearest[worst], limit_text))
    elif nearest[worst] > limit:
        print("FAIL %s is %.2f um from (%.1f, %.1f), over %s um" % (master, nearest[worst], *points[worst], limit_text))
        status = 1

if status:
    print("FAIL spare fabric")
    sys.exit(1)
if arguments.remaining:
    print("PASS spare fabric after the change: the reach of the spares that remain is reported above")
elif arguments.kind_reach:
    print("PASS spare fabric: every row point within the reach given for each kind")
else:
    print("PASS spare fabric: every row point within %.1f um of a spare of each kind" % reach)
