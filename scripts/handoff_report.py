#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import shutil
import sys
from pathlib import Path

TIMING_FIGURE = re.compile(r"^(setup_slack|hold_slack|clock_latency|clock_skew|port_skew|ir_drop)_")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def level_summary(name, report_path, out_dir):
    """Copy one level's report and write its summary; return the failures."""
    if not report_path.is_file():
        return [f"{name}: no sign-off report at {report_path}"]
    try:
        report = json.loads(report_path.read_text())
        checks = report["checks"]
        verdict = report["verdict"]
    except (ValueError, KeyError) as error:
        return [f"{name}: {report_path} cannot be read ({error})"]

    failures = []
    if report.get("name") != name:
        failures.append(f"{name}: {report_path} is the report of {report.get('name')}")
    if verdict != "PASS" or report.get("not_run"):
        failures.append(f"{name}: the verdict is SIGNOFF {verdict}, not SIGNOFF PASS")

    # The layout files that sign-off judged must be the ones handed off.
    changed_sources = []
    for path, digest in sorted(report.get("inputs", {}).items()):
        if not Path(path).is_file():
            state = "missing"
        elif sha256(path) != digest:
            state = "changed"
        else:
            continue
        if path.startswith("build/"):
            failures.append(f"{name}: {path} is {state} since the sign-off run")
        else:
            changed_sources.append(f"{path} ({state})")

    passed = [check for check, result in checks.items() if result["status"] == "pass"]
    not_applicable = [check for check, result in checks.items() if result["status"] == "n/a"]
    lines = [f"SIGNOFF {verdict} {name}: {len(passed)} passed; not applicable: {', '.join(not_applicable) or 'none'}"]
    lines.append(f"signoff {report.get('version', '?')}, release bars: {'yes' if report.get('release') else 'no'}, "
                 f"checks not run: {', '.join(report.get('not_run', [])) or 'none'}")
    if changed_sources:
        lines.append("sources changed since the run: " + ", ".join(changed_sources))

    lines += ["", "CHECKS", f"{'check':<12} {'outcome':<8} {'items':>5} {'seconds':>8}"]
    for check, result in checks.items():
        lines.append(f"{check:<12} {result['status']:<8} {len(result['items']):>5} {result['seconds']:>8.1f}")
        for item in result["items"]:
            if item["status"] not in ("pass", "n/a"):
                lines.append(f"    {item['status']} {item['name']}: {item['text']}")
        for note in result.get("notes", []):
            lines.append(f"    note: {note}")

    figures = {figure: entry["value"] for result in checks.values()
               for figure, entry in result["figures"].items() if entry.get("recorded")}
    for figure, value in report.get("figures", {}).items():
        if TIMING_FIGURE.match(figure):
            figures.setdefault(figure, value)
    lines += ["", "FIGURES"]
    for figure, value in figures.items():
        lines.append(f"{figure:<32} {value:.6g}" if isinstance(value, float) else f"{figure:<32} {value}")

    out_dir.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(report_path, out_dir / f"{name}_report.json")
    (out_dir / f"{name}_summary.txt").write_text("\n".join(lines) + "\n")
    return failures


def own_checks(log_dir, steps_file, checks, out_file):
    """Gather the step summary and each own check's result lines; return the failures."""
    if not steps_file.is_file():
        return [f"no step summary at {steps_file}"]
    steps = steps_file.read_text().rstrip("\n")
    closing = re.findall(r"^(\d+) passed, (\d+) failed$", steps, re.MULTILINE)
    failures = []
    if not closing:
        failures.append(f"{steps_file} has no closing count")
    elif int(closing[-1][1]) > 0:
        failures.append(f"{steps_file} ends with {closing[-1][0]} passed, {closing[-1][1]} failed")

    lines = [f"STEPS ({steps_file})", steps, ""]
    for check in checks:
        log = log_dir / f"{check}.log"
        if not log.is_file():
            failures.append(f"no log of {check} in {log_dir}")
            continue
        text = log.read_text(errors="replace").splitlines()
        results = [line for line in text if re.match(r"^(FIGURE|PASS|FAIL|ESTIMATE|chain)\b", line)]
        lines.append(f"{check.upper()} ({log})")
        lines += results if results else text[-10:]
        lines.append("")
    out_file.parent.mkdir(parents=True, exist_ok=True)
    out_file.write_text("\n".join(lines))
    return failures


def main():
    parser = argparse.ArgumentParser(description="Sign-off reports and own check results for the hand-off.")
    parser.add_argument("--reports", required=True, type=Path, help="folder with one sign-off run folder a level")
    parser.add_argument("--levels", required=True, nargs="+")
    parser.add_argument("--steps", required=True, type=Path, help="step summary of the last make signoff")
    parser.add_argument("--checks", required=True, nargs="+", help="own check targets")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    failures = []
    for level in arguments.levels:
        failures += level_summary(level, arguments.reports / level / "report.json", arguments.out)
    failures += own_checks(arguments.steps.parent, arguments.steps, arguments.checks, arguments.out / "own_checks.txt")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS sign-off of {', '.join(arguments.levels)} and {len(arguments.checks)} own checks gathered in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
