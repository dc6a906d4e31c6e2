import os
import pathlib
import re
import subprocess
import sys

CORNERS = ["SS", "TT", "FF"]
LIMIT_PS = 10.0


def wrapper(netlist, path):
    text = netlist.read_text()
    module = text[text.index("module txpc"):]
    module = module[:module.index("endmodule")]
    declarations = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", module, re.MULTILINE)
    names = [name for _, _, name in declarations]
    lines = [f"module txpc_view ({', '.join(names)});"]
    lines += [f"  {direction} {width or ''}{name};" for direction, width, name in declarations]
    lines.append("  txpc u_block (" + ", ".join(f".{name}({name})" for name in names) + ");")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def port_timing(environment, table):
    log = table.with_suffix(".log")
    with log.open("w") as handle:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "-threads", "2", "scripts/port_timing.tcl"],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not table.exists():
        sys.exit(f"FAIL timing run for {table.name} did not finish, see {log}")
    entries = {}
    for line in table.read_text().splitlines():
        fields = line.split()
        if len(fields) != 4:
            sys.exit(f"FAIL unreadable line in {table}: {line}")
        port, delay, edge, slack = fields
        entries[(port, delay, edge)] = None if slack == "none" else float(slack)
    if not entries:
        sys.exit(f"FAIL timing run for {table.name} timed no port")
    return entries


def main():
    view_dir, netlist, spef, work = (pathlib.Path(argument) for argument in sys.argv[1:5])
    missing = [str(path) for path in [netlist, spef] + [view_dir / f"txpc_{corner}.lib" for corner in CORNERS]
               if not path.exists()]
    if missing:
        print("FAIL inputs missing: " + ", ".join(missing))
        sys.exit(1)

    work.mkdir(parents=True, exist_ok=True)
    view_top = work / "txpc_view.v"
    wrapper(netlist, view_top)

    worst = 0.0
    failures = []
    for corner in CORNERS:
        base = dict(os.environ, CHECK_CORNER=corner)
        flat = port_timing(dict(base, CHECK_KIND="flat", CHECK_NETLIST=str(netlist), CHECK_TOP="txpc",
                                CHECK_SPEF=str(spef), CHECK_TABLE=str(work / f"flat_{corner}.txt")),
                           work / f"flat_{corner}.txt")
        view = port_timing(dict(base, CHECK_KIND="view", CHECK_NETLIST=str(view_top), CHECK_TOP="txpc_view",
                                CHECK_VIEW=str(view_dir / f"txpc_{corner}.lib"),
                                CHECK_TABLE=str(work / f"view_{corner}.txt")),
                           work / f"view_{corner}.txt")
        corner_worst = 0.0
        worst_key = None
        for key in sorted(flat):
            if key not in view:
                failures.append(f"{corner} {' '.join(key)}: no such port in the view")
                continue
            if (flat[key] is None) != (view[key] is None):
                failures.append(f"{corner} {' '.join(key)}: timed in only one of flat ({flat[key]}) and view ({view[key]})")
                continue
            if flat[key] is None:
                continue
            difference = abs(flat[key] - view[key])
            if worst_key is None or difference > corner_worst:
                corner_worst = difference
                worst_key = key
            if difference > LIMIT_PS:
                failures.append(f"{corner} {' '.join(key)}: flat slack {flat[key]:.1f} ps, view {view[key]:.1f} ps")
        worst_arc = f" ({' '.join(worst_key)})" if worst_key else ""
        print(f"{corner}: {len(flat)} port checks, worst difference {corner_worst:.2f} ps{worst_arc}")
        worst = max(worst, corner_worst)

    print(f"FIGURE views_worst_difference_ps {worst:.2f}")
    for failure in failures[:20]:
        print(f"  {failure}")
    if failures:
        print(f"FAIL {len(failures)} port checks differ by more than {LIMIT_PS:.0f} ps or are timed in one run only")
        sys.exit(1)
    print(f"PASS every port arc agrees within {LIMIT_PS:.0f} ps at SS, TT and FF")


if __name__ == "__main__":
    main()
