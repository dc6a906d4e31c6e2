#!/bin/bash
set -euo pipefail

root=$(pwd -P)
top=$GRADE_EQUIV_TOP
work=$GRADE_EQUIV_DIR
module=$GRADE_EQUIV_MODULE

# WORK FOLDER
# eqcheck refuses paths through symbolic links and inputs in its own folder,
# so it runs in the resolved folder with every input one level below.
rm -rf "$work"
mkdir -p "$work/in/release" "$work/in/grade"
work=$(cd "$work" && pwd -P)

# SOURCES
# Both trees get the same exemption script on the one module that it names,
# and it has to change that module in each of them.
for name in $GRADE_EQUIV_FILES; do
  cp "$GRADE_EQUIV_RELEASE_RTL/$name" "$work/in/release/$name"
  cp "$GRADE_EQUIV_RTL/$name" "$work/in/grade/$name"
done
for tree in release grade; do
  source=$work/in/$tree/$module.sv
  sed -f "$GRADE_EQUIV_EXEMPTION" "$source" > "$work/$tree.exempted.sv"
  if cmp -s "$source" "$work/$tree.exempted.sv"; then
    echo "FAIL $GRADE_EQUIV_EXEMPTION changes nothing in $module of the $tree tree"
    exit 1
  fi
  echo "exemption in $module of the $tree tree:"
  diff "$source" "$work/$tree.exempted.sv" || true
  mv "$work/$tree.exempted.sv" "$source"
done
echo "files that differ after the exemption:"
diff -rq "$work/in/release" "$work/in/grade" | sed "s|$work/in/||g" || true
sources() {
  for name in $GRADE_EQUIV_FILES; do
    echo "$work/in/$1/$name"
  done
}

# REFERENCES
lib_args=()
for lib in $GRADE_EQUIV_LIBS; do
  lib_args+=(--lib "$lib")
done
box_args=()
for box in $GRADE_EQUIV_BOXES; do
  box_args+=(--blackbox "$box")
done
reference() {
  gatesyn ref --top "$top" --findings "$work/in/$1.findings" -o "$work/in/$1.v" "${lib_args[@]}" "${box_args[@]}" \
    $(sources "$1") > "$work/$1_ref.log" 2>&1 || { tail -20 "$work/$1_ref.log"; echo "FAIL reference of the $1 tree"; exit 1; }
  if grep -q '^stop' "$work/in/$1.findings"; then
    grep '^stop' "$work/in/$1.findings"
    echo "FAIL reference of the $1 tree"
    exit 1
  fi
}
reference release
reference grade

# NETLIST OF THE EXEMPTED GRADE
# eqcheck reads no word-level cells in a candidate, so the grade is synthesized.
gatesyn --top "$top" "${lib_args[@]}" --threads "$GRADE_EQUIV_THREADS" --same-polarity --stages "$work/in/stages" \
  -o "$work/in/netlist.v" $(sources grade) > "$work/synth.log" 2>&1 \
  || { tail -20 "$work/synth.log"; echo "FAIL synthesis of the exempted grade"; exit 1; }

# PROOFS
# The netlist is proved against its own tree first, so that a difference
# against release 1.2 cannot come from synthesis.
quote() { printf "'%s', " "$@" | sed 's/, $//'; }
prove() {
  local golden=$1
  {
    echo "input_paths:"
    echo "  - ['in/$golden.v', 'in/$golden.v.boxes']"
    echo "  - ['in/netlist.v', 'in/$golden.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(quote $GRADE_EQUIV_LIBS)]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: [$(quote $GRADE_EQUIV_CLOCKS)]"
    # Two asynchronous clocks leave the pulse rule unusable.
    echo "control_rule: off"
    echo "hints: ['in/stages']"
    echo "threads: $GRADE_EQUIV_THREADS"
    echo "budget_wall_s: $GRADE_EQUIV_WALL_S"
    echo "report_json: '$golden.json'"
    echo "log_file: '${golden}_eqcheck.log'"
  } > "$work/$golden.yaml"
  local status=0
  (cd "$work" && eqcheck --config "$golden.yaml" > "$golden.log" 2>&1) || status=$?
  grep -E 'Verdict|diagnosis' "$work/$golden.log" | head -20 || true
  return $status
}

status=0
prove grade || status=$?
echo "exempted grade netlist against the exempted grade tree: exit $status"
if [ "$status" -ne 0 ]; then
  echo "FAIL synthesis of the exempted grade is not proved"
  exit "$status"
fi

prove release || status=$?
echo "exempted grade netlist against the exempted tree of release 1.2: exit $status"
if [ "$status" -ne 0 ]; then
  echo "FAIL the grade is not proved equal to release 1.2 outside the exemption"
  exit "$status"
fi
echo "PASS the grade equals release 1.2 outside what $GRADE_EQUIV_EXEMPTION takes out of $module"

# NETLIST OF THE GRADE'S BUILD
# The netlist that is laid out is proved against the grade's own RTL, with
# no exemption, as the flow's own equivalence check does.
if [ -z "${GRADE_EQUIV_NETLIST:-}" ]; then
  echo "no netlist named, so only the RTL is proved"
  exit 0
fi
if [ ! -s "$GRADE_EQUIV_NETLIST" ] || [ ! -d "$GRADE_EQUIV_STAGES" ]; then
  echo "FAIL $GRADE_EQUIV_NETLIST or its stages $GRADE_EQUIV_STAGES are missing"
  exit 1
fi
status=0
EQUIV_DIR=$work/netlist EQUIV_TOP=$top EQUIV_NETLIST=$GRADE_EQUIV_NETLIST EQUIV_STAGES=$GRADE_EQUIV_STAGES \
EQUIV_SOURCES="$(for name in $GRADE_EQUIV_FILES; do echo "$GRADE_EQUIV_RTL/$name"; done)" \
EQUIV_LIBS="$GRADE_EQUIV_LIBS" EQUIV_BOXES="$GRADE_EQUIV_BOXES" EQUIV_REMOVE_PORTS="${GRADE_EQUIV_REMOVE_PORTS:-}" \
EQUIV_CLOCKS="$GRADE_EQUIV_CLOCKS" EQUIV_CONSTANTS="${GRADE_EQUIV_CONSTANTS:-}" EQUIV_THREADS=$GRADE_EQUIV_THREADS \
EQUIV_WALL_S=$GRADE_EQUIV_WALL_S "$root/tools/equiv.sh" || status=$?
if [ "$status" -ne 0 ]; then
  echo "FAIL $GRADE_EQUIV_NETLIST is not proved equal to $GRADE_EQUIV_RTL"
  exit "$status"
fi
echo "PASS $GRADE_EQUIV_NETLIST equals $GRADE_EQUIV_RTL"
