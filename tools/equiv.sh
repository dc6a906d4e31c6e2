#!/bin/bash
set -euo pipefail

root=$(pwd -P)
top=$EQUIV_TOP
work=$EQUIV_DIR

# WORK FOLDER
# eqcheck refuses paths through symbolic links and inputs in its own folder,
# so it runs in the resolved folder with every input one level below.
rm -rf "$work"
mkdir -p "$work/in"
work=$(cd "$work" && pwd -P)

# REFERENCE
ref_args=(--top "$top" --findings "$work/in/ref.findings" -o "$work/in/ref.v")
for lib in $EQUIV_LIBS; do
  ref_args+=(--lib "$lib")
done
for box in $EQUIV_BOXES; do
  ref_args+=(--blackbox "$box")
done
for port in $EQUIV_REMOVE_PORTS; do
  ref_args+=(--remove-port "$port")
done
gatesyn ref "${ref_args[@]}" $EQUIV_SOURCES > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }
if grep -q '^stop' "$work/in/ref.findings"; then
  grep '^stop' "$work/in/ref.findings"
  exit 1
fi

# NETLIST AND HINTS
port_args=()
for port in $EQUIV_REMOVE_PORTS; do
  port_args+=(--port "$port")
done
python3 "$root/scripts/remove_ports.py" "$EQUIV_NETLIST" "$work/in/netlist.v" --top "$top" "${port_args[@]}"
cp -rL "$EQUIV_STAGES" "$work/in/stages"

# JOB
quote() { printf "'%s', " "$@" | sed 's/, $//'; }
constants=$(for pair in $EQUIV_CONSTANTS; do printf '%s: %s, ' "${pair%%=*}" "${pair#*=}"; done | sed 's/, $//')
sed -e "s|@TOP@|$top|" \
    -e "s|@LIBS@|$(quote $EQUIV_LIBS)|" \
    -e "s|@CLOCKS@|$(quote $EQUIV_CLOCKS)|" \
    -e "s|@CONSTANTS@|$constants|" \
    -e "s|@THREADS@|$EQUIV_THREADS|" \
    -e "s|@WALL_S@|$EQUIV_WALL_S|" \
    "$root/tools/equiv.yaml" > "$work/job.yaml"

# PROOF
# Only exit 0 is a proof. A real difference can also end as 2 (no answer).
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Verdict|diagnosis' run.log | head -20 || true
echo "equivalence of $top: exit $status"
exit $status
