"""Deliberate test bug: one load pin of a REVISION net gets a tie cell of its own, as placement repair once did."""
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from revision_metal import Netlist, TIE_OUTPUT, escaped, revision_ties, tie_level, tie_net, write_edits  # noqa: E402

source, target, pattern = sys.argv[1:4]
netlist = Netlist(source)
ties = revision_ties(netlist, pattern)

# The first bit whose net has two loads keeps one of them.
for bit in sorted(ties):
    tie = ties[bit]
    net = tie_net(tie)
    pins = [(name, pin) for name, pin in netlist.net_pins[net] if name != tie["name"]]
    if len(pins) >= 2:
        break
else:
    sys.exit(f"no revision net with two loads in {source}")

name, pin = pins[-1]
start, end = netlist.instances[name]["pins"][pin]["span"]
master = tie["master"]
output = TIE_OUTPUT[tie_level(master)]
edits = [
    (start, end, "revision_split_net"),
    (netlist.first_wire, netlist.first_wire, "wire revision_split_net;\n "),
    (netlist.end, netlist.end, f" {master} revision_split_tie (.{output}(revision_split_net));\n"),
]
write_edits(netlist.text, edits, target, f"tests/cases/revision_split_tie.py from {source}, spoiled")
print(f"bit {bit}: {name}/{pin} moved from {escaped(net).strip()} to revision_split_tie ({master})")
