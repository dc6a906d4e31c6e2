import os
import re
import sys

OVERFLOW = re.compile(r"GRT-9038\] Overflow( of the first routes)?: (\d+) tracks on (\d+) gcell edges, (\d+) edges short of tracks")
USAGE = re.compile(r"^(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+) /\s+(\d+) /\s+(\d+)\s*$")
TIGHTEST = re.compile(r"GRT-9011\] Tightest area \(([\d.]+), ([\d.]+)\) \(([\d.]+), ([\d.]+)\) um: (\d+)% "
                      r"of what detailed routing can fill; ([\d.]+)% of the die is above 100%")


def fail(message):
    print(f"FAIL {message}", file=sys.__stdout__)
    sys.exit(1)


def main():
    # With --figure NAME only that figure's value is printed, for a flow
    # script that passes the router's messages on standard input (-).
    arguments = sys.argv[1:]
    wanted = None
    if arguments[:1] == ["--figure"] and len(arguments) == 3:
        wanted = arguments[1]
        arguments = arguments[2:]
        sys.stdout = open(os.devnull, "w")
    if len(arguments) != 1:
        fail("usage: route_congestion.py [--figure NAME] BUILD/logs/global_route.log|-")
    path = arguments[0]
    try:
        if path == "-":
            lines = sys.stdin.read().splitlines()
        else:
            with open(path) as handle:
                lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")

    # OVERFLOW BY PASS
    passes = []
    for line in lines:
        if "GRT-9038" not in line:
            continue
        match = OVERFLOW.search(line)
        if not match:
            fail(f"{path}: overflow line not understood: {line.strip()}")
        passes.append((bool(match.group(1)), *(int(value) for value in match.groups()[1:])))
    if not passes:
        fail(f"{path}: no overflow line (GRT-9038), not a global route log")

    print(f"global route of {path}")
    print(f"{'pass':<16}{'tracks':>8}{'edges':>8}{'short':>8}")
    reroute = 0
    for first, tracks, edges, short in passes:
        reroute = 0 if first else reroute + 1
        label = "first routes" if first else f"reroute {reroute}"
        print(f"{label:<16}{tracks:>8}{edges:>8}{short:>8}")
    first = next((entry for entry in passes if entry[0]), None)
    last = passes[-1]
    figures = []
    if first is None:
        print("no overflow of the first routes in the log")
    else:
        figures += [
            ("overflow_first_tracks", first[1]),
            ("overflow_first_edges", first[2]),
            ("overflow_first_short_edges", first[3]),
        ]
    figures += [
        ("overflow_last_tracks", last[1]),
        ("overflow_last_edges", last[2]),
        ("overflow_passes", len(passes)),
    ]

    # USAGE BY LAYER
    # Where a log holds several congestion reports, the last one is read.
    start = max((index for index, line in enumerate(lines) if "GRT-0096] Final congestion report" in line), default=None)
    if start is None:
        print("no usage table by layer in the log")
    else:
        print()
        print(f"{'layer':<8}{'resource':>10}{'demand':>10}{'usage %':>9}{'over H':>8}{'over V':>8}{'over':>7}")
        total = None
        for line in lines[start + 1:]:
            match = USAGE.match(line.strip())
            if not match:
                continue
            layer, resource, demand, usage, over_h, over_v, over = match.groups()
            print(f"{layer:<8}{resource:>10}{demand:>10}{float(usage):>9.2f}{over_h:>8}{over_v:>8}{over:>7}")
            if layer == "Total":
                total = int(over)
                figures.append(("usage_total_pct", f"{float(usage):.1f}"))
                break
            if int(resource) > 0:
                figures.append((f"usage_{layer}_pct", f"{float(usage):.1f}"))
        if total is None:
            fail(f"{path}: congestion report without a Total row")
        figures.append(("overflow_final_total", total))

    # TIGHTEST AREA
    tightest = [match for match in (TIGHTEST.search(line) for line in lines) if match]
    if tightest:
        x0, y0, x1, y1, fill, above = tightest[-1].groups()
        print()
        print(f"tightest area ({x0}, {y0}) to ({x1}, {y1}) um at {fill}% of what detailed routing can fill, "
              f"{above}% of the die above 100%")
        figures += [("tightest_area_pct", fill), ("die_above_100_pct", above)]
    print()

    if wanted is not None:
        values = dict(figures)
        if wanted not in values:
            fail(f"{path}: no figure {wanted}")
        print(values[wanted], file=sys.__stdout__)
        return
    for name, value in figures:
        print(f"FIGURE {name} {value}")


main()
