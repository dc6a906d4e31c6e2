import argparse
import bisect
import os
import re
import sys

LEF_FILES = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeram7_128x64.lef"]
FILL_MASTER = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_")
TAP_MASTER = re.compile(r"^TAPCELL_")
BANK_MASTER = "fakeram_256x64"
STORE_MASTER = "fakeram7_128x64"
FIXED_STATES = ("FIXED", "FIRM", "COVER")
ROTATED = ("E", "W", "FE", "FW")
SPARSE_BIN = 0.2                            # bins with less free row area than this share stay out of the peak
EAST_EDGE_UM = 1.0                          # skid bank's east side at most this far from the die edge


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")


# LEF

def read_lefs(directory):
    masters = {}
    sites = {}
    for name in LEF_FILES:
        path = os.path.join(directory, name)
        text = read_text(path)
        found = 0
        for kind, macro, body in re.findall(r"^(MACRO|SITE) (\S+)\s*$(.*?)^END \2\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            if not size:
                fail(f"{path}: {kind.lower()} {macro} has no SIZE")
            width, height = float(size.group(1)), float(size.group(2))
            if kind == "SITE":
                sites[macro] = (width, height)
                continue
            kind_line = re.search(r"^\s*CLASS (\S+)", body, re.M)
            masters[macro] = (width, height, kind_line is not None and kind_line.group(1) == "BLOCK")
            found += 1
        if found == 0:
            fail(f"{path}: no MACRO read")
    return masters, sites


# DEF

ROW = re.compile(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+)(?: DO (\d+) BY (\d+)(?: STEP (-?\d+) (-?\d+))?)? ;")
COMPONENT = re.compile(r"^- (\S+) (\S+)(?: |;)")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def read_def(path, masters, sites):
    units = None
    die = None
    rows = []
    components = []
    declared = None
    statement = ""
    section = None
    try:
        handle = open(path)
        lines = list(handle)
        handle.close()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")

    for number, line in enumerate(lines, 1):
        line = line.strip()
        if section == "components":
            if line.startswith("END COMPONENTS"):
                section = "done"
                break
            statement = f"{statement} {line}".strip()
            if not statement.endswith(";"):
                continue
            match = COMPONENT.match(statement)
            if not match:
                fail(f"{path}:{number}: component not understood: {statement[:120]}")
            place = PLACEMENT.search(statement)
            if place:
                components.append((*match.groups(), *place.groups()))
            elif re.search(r"\+ (PLACED|FIXED|FIRM|COVER)\b", statement):
                fail(f"{path}:{number}: placement not understood: {statement[:120]}")
            else:
                components.append((*match.groups(), "UNPLACED", None, None, None))
            statement = ""
            continue
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            points = [int(value) for value in re.findall(r"-?\d+", line)]
            if len(points) != 4:
                fail(f"{path}:{number}: only a rectangular DIEAREA is read")
            die = tuple(points)
        elif line.startswith("ROW "):
            match = ROW.match(line)
            if not match:
                fail(f"{path}:{number}: row not understood: {line}")
            rows.append(match.groups())
        elif line.startswith("COMPONENTS "):
            declared = int(line.split()[1])
            section = "components"

    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA, not a DEF")
    if section != "done":
        fail(f"{path}: no complete COMPONENTS section")
    if len(components) != declared:
        fail(f"{path}: COMPONENTS declares {declared}, read {len(components)}")
    if not rows:
        fail(f"{path}: no ROW")

    def dbu(value):
        return int(round(value * units))

    row_boxes = []
    for name, site, x, y, orient, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            fail(f"{path}: row {name} on unknown site {site}")
        if orient not in ("N", "S", "FN", "FS"):
            fail(f"{path}: row {name} in orientation {orient}")
        site_width, site_height = (dbu(value) for value in sites[site])
        x, y = int(x), int(y)
        count_x, count_y = int(count_x or 1), int(count_y or 1)
        step_x, step_y = int(step_x or 0), int(step_y or 0)
        if count_x > 1 and step_x < site_width or count_y > 1 and step_y < site_height:
            fail(f"{path}: row {name} has a step below its site")
        for row in range(count_y):
            for column in range(count_x if count_y > 1 else 1):
                left = x + column * step_x
                width = site_width if count_y > 1 else (count_x - 1) * step_x + site_width
                row_boxes.append((left, y + row * step_y, left + width, y + row * step_y + site_height))

    site_widths = {dbu(width) for width, height in sites.values()}
    cells = []
    for name, master, status, x, y, orient in components:
        if master not in masters:
            fail(f"{path}: {name} of master {master}, which no LEF defines")
        width, height, block = masters[master]
        width, height = dbu(width), dbu(height)
        if status == "UNPLACED":
            cells.append((name, master, "UNPLACED", None, block))
            continue
        if orient in ROTATED:
            width, height = height, width
        x, y = int(x), int(y)
        cells.append((name, master, status, (x, y, x + width, y + height), block))
    return {"units": units, "die": die, "rows": row_boxes, "cells": cells,
            "site_width": min(site_widths)}


# GEOMETRY

def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def on_rows(boxes, rows):
    strips = {}
    for row in rows:
        strips.setdefault((row[1], row[3]), []).append(row)
    bottoms = sorted(strips)
    starts = [bottom for bottom, top in bottoms]
    height = max(top - bottom for bottom, top in bottoms)
    total = 0
    for box in boxes:
        first = bisect.bisect_left(starts, box[1] - height)
        for index in range(first, len(bottoms)):
            bottom, top = bottoms[index]
            if bottom >= box[3]:
                break
            if top <= box[1]:
                continue
            total += sum(overlap(box, row) for row in strips[bottoms[index]])
    return total


def grid_sums(boxes, die, columns, lines):
    sums = [[0] * columns for _ in range(lines)]
    step_x = (die[2] - die[0]) / columns
    step_y = (die[3] - die[1]) / lines
    for box in boxes:
        first_x = max(0, int((box[0] - die[0]) // step_x))
        last_x = min(columns - 1, int((box[2] - die[0] - 1) // step_x))
        first_y = max(0, int((box[1] - die[1]) // step_y))
        last_y = min(lines - 1, int((box[3] - die[1] - 1) // step_y))
        for line in range(first_y, last_y + 1):
            for column in range(first_x, last_x + 1):
                edge = (die[0] + column * step_x, die[1] + line * step_y,
                        die[0] + (column + 1) * step_x, die[1] + (line + 1) * step_y)
                sums[line][column] += overlap(box, edge)
    return sums


def region_sum(boxes, region):
    total = 0
    for box in boxes:
        for piece in region:
            if box[2] > piece[0] and box[0] < piece[2] and box[3] > piece[1] and box[1] < piece[3]:
                total += overlap(box, piece)
    return total


# REGIONS FROM THE MACRO PLACES

def derive_regions(layout, masters, channel_um):
    die = layout["die"]
    units = layout["units"]
    channel = int(round(channel_um * units))
    macros = [(name, master, box) for name, master, status, box, block in layout["cells"] if block and box]
    banks = [entry for entry in macros if entry[1] == BANK_MASTER]
    stores = [entry for entry in macros if entry[1] == STORE_MASTER]
    inputs = sorted((entry for entry in banks if entry[2][1] == die[1]), key=lambda entry: entry[2][0])
    skids = [entry for entry in banks
             if entry not in inputs and die[2] - entry[2][2] <= EAST_EDGE_UM * units]
    if not inputs or len(skids) != 1 or len(stores) != 1:
        fail(f"regions need input banks on the south edge, one skid bank on the east edge and one store; "
             f"found {len(inputs)}, {len(skids)} and {len(stores)} (use --no-regions)")
    skid = skids[0][2]
    bank_top = max(entry[2][3] for entry in inputs)
    bank_east = max(entry[2][2] for entry in inputs)
    row_west = inputs[0][2][0] - channel
    skid_west = skid[0] - channel
    if row_west < die[0] or bank_east > skid_west or bank_top > die[3]:
        fail("bank row, channels and skid bank overlap; the regions are not defined for this floorplan (use --no-regions)")

    channels = []
    east_of = die[0]
    for name, master, box in inputs:
        channels.append((f"bank channel {len(channels)}", [(max(box[0] - channel, east_of), die[1], box[0], bank_top)]))
        east_of = box[2]
    regions = [
        ("west of banks (FIR)", [(die[0], die[1], row_west, die[3])]),
        ("bank channels", [piece for name, pieces in channels for piece in pieces]),
        *channels,
        ("above banks (interpolator)", [(row_west, bank_top, bank_east, die[3])]),
        ("east of banks", [(bank_east, die[1], skid_west, die[3]),
                           (skid_west, die[1], die[2], skid[1]),
                           (skid_west, skid[3], die[2], die[3])]),
        ("skid west channel", [(skid_west, skid[1], skid[0], skid[3])]),
    ]
    whole = ["west of banks (FIR)", "bank channels", "above banks (interpolator)", "east of banks", "skid west channel"]
    return regions, whole, {"inputs": inputs, "skid": skids[0], "store": stores[0]}


# REPORT

def percent(part, whole):
    return 100.0 * part / whole if whole > 0 else None


def show(value, width=6):
    return f"{value:{width}.1f}" if value is not None else f"{'--':>{width}}"


def measure_def(path, lef_dir, grid, channel_um, with_regions):
    masters, sites = read_lefs(lef_dir)
    layout = read_def(path, masters, sites)
    units = layout["units"]
    square = float(units * units)
    pad = layout["site_width"]

    classes = {"taps": [], "fixed": [], "movable": [], "fill": [], "macros": [], "unplaced": []}
    for name, master, status, box, block in layout["cells"]:
        if status == "UNPLACED":
            classes["unplaced"].append(name)
        elif block:
            classes["macros"].append(box)
        elif FILL_MASTER.match(master):
            classes["fill"].append(box)
        elif TAP_MASTER.match(master):
            classes["taps"].append(box)
        elif status in FIXED_STATES:
            classes["fixed"].append(box)
        else:
            classes["movable"].append(box)
    if not classes["movable"]:
        fail(f"{path}: no placed movable standard cell")
    fixed = classes["taps"] + classes["fixed"]
    movable = classes["movable"]
    padded = [(box[0] - pad, box[1], box[2] + pad, box[3]) for box in movable]
    rows = layout["rows"]

    row_area = sum(area(box) for box in rows)
    fixed_area = sum(area(box) for box in fixed)
    free_area = row_area - fixed_area
    movable_area = sum(area(box) for box in movable)
    padded_area = sum(area(box) for box in padded)
    fill_area = sum(area(box) for box in classes["fill"])
    off_rows = movable_area - on_rows(movable, rows)
    die = layout["die"]

    print(f"density of {path}")
    print(f"die {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um, "
          f"{len(rows)} row pieces, site {pad / units:.3f} um")
    print()
    print(f"{'cells':<36}{'count':>8}{'um2':>12}")
    for label, key in (("macros", "macros"), ("taps (fixed)", "taps"), ("spares and ties (fixed)", "fixed"),
                       ("movable", "movable"), ("fill and decap", "fill")):
        boxes = classes[key]
        print(f"{label:<36}{len(boxes):>8}{sum(area(box) for box in boxes) / square:>12.1f}")
    print(f"{'unplaced':<36}{len(classes['unplaced']):>8}")
    print(f"{'rows':<44}{row_area / square:>12.1f}")
    print(f"{'free rows (rows less fixed cells)':<44}{free_area / square:>12.1f}")
    print()

    figures = [
        ("rows_um2", row_area / square),
        ("fixed_cells_um2", fixed_area / square),
        ("free_rows_um2", free_area / square),
        ("movable_cells_um2", movable_area / square),
        ("fill_cells_um2", fill_area / square),
        ("movable_off_rows_um2", off_rows / square),
        ("cells_over_free_rows_pct", percent(movable_area, free_area)),
        ("padded_cells_over_free_rows_pct", percent(padded_area, free_area)),
        ("all_cells_over_rows_pct", percent(movable_area + fixed_area, row_area)),
        ("all_and_fill_over_rows_pct", percent(movable_area + fixed_area + fill_area, row_area)),
    ]

    # DENSITY MAP
    columns, lines = grid
    row_bins = grid_sums(rows, die, columns, lines)
    fixed_bins = grid_sums(fixed, die, columns, lines)
    movable_bins = grid_sums(movable, die, columns, lines)
    padded_bins = grid_sums(padded, die, columns, lines)
    bin_area = (die[2] - die[0]) * (die[3] - die[1]) / columns / lines
    peak = (None, None)
    peak_padded = None
    table = []
    for line in reversed(range(lines)):
        cells_text = []
        for column in range(columns):
            free = row_bins[line][column] - fixed_bins[line][column]
            if row_bins[line][column] == 0:
                cells_text.append(f"{'--':>6}")
                continue
            value = percent(movable_bins[line][column], free)
            if free < SPARSE_BIN * bin_area:
                cells_text.append(f"{'(' + format(value, '.0f') + ')':>6}" if value is not None else f"{'(--)':>6}")
                continue
            cells_text.append(f"{value:6.0f}")
            if peak[0] is None or value > peak[0]:
                peak = (value, (column, line))
            padded_value = percent(padded_bins[line][column], free)
            if peak_padded is None or padded_value > peak_padded:
                peak_padded = padded_value
        table.append(f"{line:>4} " + "".join(cells_text))
    step_x = (die[2] - die[0]) / columns / units
    step_y = (die[3] - die[1]) / lines / units
    print(f"movable cells over free rows in % by bin of {step_x:.2f} x {step_y:.2f} um, north on top, "
          f"-- no rows, () under {SPARSE_BIN:.0%} of the bin free and left out of the peak")
    print("\n".join(table))
    print("     " + "".join(f"{column:>6}" for column in range(columns)))
    if peak[1] is not None:
        column, line = peak[1]
        print(f"peak {peak[0]:.1f}% in bin ({column}, {line}), "
              f"x {column * step_x:.2f} to {(column + 1) * step_x:.2f} um, y {line * step_y:.2f} to {(line + 1) * step_y:.2f} um")
    print()
    figures += [("peak_bin_pct", peak[0]), ("peak_bin_padded_pct", peak_padded)]

    # REGIONS
    if with_regions:
        regions, whole, found = derive_regions(layout, masters, channel_um)
        names = ", ".join(f"{name} at ({box[0] / units:.3f}, {box[1] / units:.3f})" for name, master, box in found["inputs"])
        print(f"input banks: {names}")
        name, master, box = found["skid"]
        print(f"skid bank: {name} at ({box[0] / units:.3f}, {box[1] / units:.3f})")
        name, master, box = found["store"]
        print(f"store: {name} at ({box[0] / units:.3f}, {box[1] / units:.3f})")
        print(f"channels {channel_um:.1f} um west of each input bank and of the skid bank")
        print()
        header = f"{'region':<28}{'rows um2':>10}{'free um2':>10}{'cells um2':>10}{'cells %':>9}{'padded %':>9}{'all %':>8}{'share %':>9}"
        print(header)
        covered = 0
        for name, pieces in regions:
            region_rows = region_sum(rows, pieces)
            region_fixed = region_sum(fixed, pieces)
            region_movable = region_sum(movable, pieces)
            region_padded = region_sum(padded, pieces)
            region_free = region_rows - region_fixed
            if name in whole:
                covered += region_rows
            cells = percent(region_movable, region_free)
            padded_value = percent(region_padded, region_free)
            label = f"  {name}" if name.startswith("bank channel ") else name
            print(f"{label:<28}{region_rows / square:>10.1f}{region_free / square:>10.1f}{region_movable / square:>10.1f}"
                  f"{show(cells, 9)}{show(padded_value, 9)}{show(percent(region_movable + region_fixed, region_rows), 8)}"
                  f"{show(percent(region_movable, movable_area), 9)}")
            key = re.sub(r"[^a-z0-9]+", "_", name.split(" (")[0]).strip("_")
            figures.append((f"region_{key}_pct", cells))
            figures.append((f"region_{key}_padded_pct", padded_value))
        elsewhere = row_area - covered
        if abs(elsewhere) > square:
            print(f"{'elsewhere':<28}{elsewhere / square:>10.1f}")
        print()
        print("region boxes, um (x0 y0 x1 y1)")
        for name, pieces in regions:
            if name.startswith("bank channel "):
                continue
            text = "  ".join("(" + " ".join(f"{value / units:.3f}" for value in piece) + ")" for piece in pieces)
            print(f"  {name}: {text}")
        print()
    return figures


def print_figures(figures):
    for name, value in figures:
        if value is None:
            print(f"FIGURE {name} n/a")
        else:
            print(f"FIGURE {name} {value:.1f}")


def main():
    parser = argparse.ArgumentParser(description="Cell density over the free rows of a placed DEF.")
    parser.add_argument("def_file", help="placed, legalized or routed DEF")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    parser.add_argument("--grid", default="12x6", help="bins across x up, default 12x6")
    parser.add_argument("--channel", type=float, default=8.0, help="um of channel west of each bank")
    parser.add_argument("--no-regions", action="store_true", help="leave out the region table")
    arguments = parser.parse_args()

    grid = re.fullmatch(r"(\d+)x(\d+)", arguments.grid)
    if not grid or int(grid.group(1)) < 1 or int(grid.group(2)) < 1:
        fail(f"grid {arguments.grid} is not COLUMNSxLINES")

    figures = measure_def(arguments.def_file, arguments.lef_dir, (int(grid.group(1)), int(grid.group(2))),
                          arguments.channel, not arguments.no_regions)
    print_figures(figures)


main()
