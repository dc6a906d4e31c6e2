#!/usr/bin/env python3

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


# An abutted copy's output is timed with the constraints' load, so each pin
# that it drives must present no more. The pins timed flat in the column are
# reported only.
def check_driven(arguments):
    failed = False
    pattern = re.compile(arguments.driven)
    for path in arguments.after:
        caps = {pin: cap for pin, cap in pin_caps(path).items() if pattern.fullmatch(pin)}
        if not caps:
            print(f"FAIL {path}: no pin matches {arguments.driven}")
            failed = True
            continue
        held = {pin: cap for pin, cap in caps.items() if pin not in arguments.timed_flat}
        worst = max(held, key=lambda pin: (held[pin], pin))
        print(f"FIGURE driven_pin_cap_ff {path} {held[worst]:.4f} at {worst} ({len(held)} pins held, limit {arguments.load})")
        for pin in sorted(caps):
            if pin in arguments.timed_flat:
                print(f"NOTE {path}: {pin} {caps[pin]:.4f} fF, timed with its real load in the column")
            elif caps[pin] > arguments.load:
                print(f"FAIL {path}: {pin} {caps[pin]:.4f} fF, more than the {arguments.load} fF its driver is timed with")
                failed = True
    if failed:
        print("FAIL pin capacitances: a pin loads its abutted driver beyond its timing")
        return 1
    print(f"PASS pin capacitances: every pin that an abutted copy drives is within {arguments.load} fF")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare pin capacitances of two Liberty views")
    parser.add_argument("--before", nargs="+", required=True)
    parser.add_argument("--after", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=0.1, help="fF")
    parser.add_argument("--driven", help="pattern of the pins that an abutted copy drives")
    parser.add_argument("--load", type=float, help="fF that the abutted copy's output is timed with")
    parser.add_argument("--timed-flat", nargs="*", default=[], help="driven pins timed with their real load in the column")
    arguments = parser.parse_args()
    if arguments.driven:
        return check_driven(arguments)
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
