import argparse
import re
import sys


def strip_header(text, top, ports):
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if match is None:
        sys.exit(f"module {top} not found")
    names = [name.strip() for name in match.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"ports not found in {top}: {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    header = f"module {top} (" + ",\n    ".join(kept) + ");"
    return text[:match.start()] + header + text[match.end():]


def demote(text, port):
    # The port's net keeps its drivers, so it becomes a wire that nothing reads.
    pattern = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = pattern.subn(lambda found: f"{found.group(1)}wire{found.group(2)}{port};", text)
    if count != 1:
        sys.exit(f"no single output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    text = strip_header(text, args.top, args.port)
    for port in args.port:
        text = demote(text, port)
    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
