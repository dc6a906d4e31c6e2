#!/usr/bin/env python3
"""Holds every pin capacitance of the changed block's Liberty views to release 1.1's."""

import argparse
import re
import sys


def pin_caps(path):
    caps = {}
    text = open(path).read()
    for match in re.finditer(r'\bpin\("?([^")]+)"?\)\s*\{', text):
        body = text[match.end():match.end() + 400]
        cap = re.search(r"\n\s*capacitance\s*:\s*([-0-9.eE+]+)\s*;", body)
        if cap:
            caps[match.group(1)] = float(cap.group(1))
    return caps


def main():
    parser = argparse.ArgumentParser(description="Compare pin capacitances of two Liberty views")
    parser.add_argument("--before", nargs="+", required=True)
    parser.add_argument("--after", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=0.1, help="fF")
    arguments = parser.parse_args()
    if len(arguments.before) != len(arguments.after):
        print("FAIL the two lists of views differ in length")
        return 1
    failed = False
    for before_path, after_path in zip(arguments.before, arguments.after):
        before = pin_caps(before_path)
        after = pin_caps(after_path)
        if not before or set(before) != set(after):
            print(f"FAIL {after_path}: the pins differ from {before_path}, or none was read")
            failed = True
            continue
        worst = max(before, key=lambda pin: (abs(after[pin] - before[pin]), pin))
        change = after[worst] - before[worst]
        print(f"FIGURE pin_cap_change_ff {after_path} {change:+.4f} at {worst} ({len(before)} pins)")
        for pin in sorted(before):
            if abs(after[pin] - before[pin]) > arguments.limit:
                print(f"FAIL {after_path}: {pin} {before[pin]:.4f} -> {after[pin]:.4f} fF")
                failed = True
    if failed:
        print(f"FAIL pin capacitances: a pin moved by more than {arguments.limit} fF")
        return 1
    print(f"PASS pin capacitances: every pin within {arguments.limit} fF of the reference")
    return 0


if __name__ == "__main__":
    sys.exit(main())
