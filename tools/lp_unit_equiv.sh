#!/bin/bash
set -euo pipefail

reference_tree=$UNIT_EQUIV_REFERENCE_TREE
tree=$UNIT_EQUIV_TREE
work=$UNIT_EQUIV_DIR

# WORK FOLDER
# eqcheck refuses paths through symbolic links and inputs in its own folder,
# so each proof runs in a resolved folder with every input one level below.
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd -P)

# TREES
# Only the files of the modules proved here may differ, or the unit proofs
# would not cover the whole change.
for folder in "$reference_tree" "$tree"; do
  [ -d "$folder/rtl" ] || { echo "FAIL $folder/rtl is missing"; exit 1; }
done
diff -ru "$reference_tree" "$tree" > "$work/trees.diff" || true
diff -rq "$reference_tree" "$tree" | sed -e "/^Files /s|$reference_tree/||" -e "/^Files /s|$tree/||" > "$work/trees.list" || true
echo "files that differ between $reference_tree and $tree:"
sed 's/^/  /' "$work/trees.list"
found=$(sed -n 's/^Files \(.*\) and .* differ$/\1/p' "$work/trees.list" | sort)
expected=$(for entry in $UNIT_EQUIV_UNITS; do echo "rtl/${entry%%:*}.sv"; done | sort)
if grep -qv '^Files ' "$work/trees.list" || [ "$found" != "$expected" ]; then
  echo "FAIL the trees differ in other files than the modules proved here:" $expected
  exit 1
fi
echo "PASS the trees differ in exactly the modules proved here:" $expected

lib_args=()
for lib in $UNIT_EQUIV_LIBS; do
  lib_args+=(--lib "$lib")
done
box_args=()
for box in $UNIT_EQUIV_BOXES; do
  box_args+=(--blackbox "$box")
done
quote() { printf "'%s', " "$@" | sed 's/, $//'; }
sources() {
  for name in $names $wrappers; do
    echo "$unit/in/$1/$(basename "$name")"
  done
}

# PROOF OF ONE MODULE
# The netlist of the patched module is proved against its own RTL first, so
# that a difference against release 1.3 cannot come from synthesis.
prove() {
  local golden=$1
  local clocks=$2
  local held=$3
  {
    echo "input_paths:"
    echo "  - ['in/$golden.v', 'in/$golden.v.boxes']"
    echo "  - ['in/netlist.v', 'in/$golden.v.boxes']"
    echo "verilog_design1_top: '$module'"
    echo "verilog_design2_top: '$module'"
    echo "liberty_files: [$(quote $UNIT_EQUIV_LIBS)]"
    echo "mode: reset"
    # With two clocks eqcheck counts no reset tick and starts from the reset
    # values, which the buffers' synchronous resets give after one edge.
    echo "reset: {$UNIT_EQUIV_RESET: 0}"
    echo "reset_cycles: $UNIT_EQUIV_RESET_CYCLES"
    echo "golden_x: free"
    if [ -n "$held" ]; then
      echo "constants: {$(echo $held | sed 's/ /, /g; s/=/: /g')}"
    fi
    echo "coarse_cells: true"
    echo "clock: [$(quote $clocks)]"
    # The gated clock of the output buffer is a second clock, and two clocks
    # leave the pulse rule unusable.
    if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
      echo "control_rule: off"
    fi
    echo "hints: ['in/stages']"
    echo "threads: $UNIT_EQUIV_THREADS"
    echo "budget_wall_s: $UNIT_EQUIV_WALL_S"
    echo "report_json: '$golden.json'"
    echo "log_file: '${golden}_eqcheck.log'"
  } > "$unit/$golden.yaml"
  local status=0
  local start=$SECONDS
  (cd "$unit" && eqcheck --config "$golden.yaml" > "$golden.log" 2>&1) || status=$?
  grep -E 'Verdict|diagnosis' "$unit/$golden.log" | head -20 || true
  case $status in
    0) outcome=equal ;;
    1) outcome=different ;;
    2) outcome="no answer" ;;
    *) outcome="refused or failed" ;;
  esac
  echo "$module netlist against the $golden RTL: $outcome (eqcheck exit $status) after $((SECONDS - start)) s"
  return $status
}

failed=0
for entry in $UNIT_EQUIV_UNITS; do
  IFS=: read -r changed module clocks held <<< "$entry"
  clocks=$(echo "$clocks" | tr ',' ' ')
  held=$(echo "$held" | tr ',' ' ')
  unit=$work/$module
  mkdir -p "$unit/in/reference" "$unit/in/patched"
  echo
  echo "$module (rtl/$changed.sv), clocks $clocks${held:+, held $held}"

  # SOURCES
  # A proof top other than the changed module is a wrapper from outside the
  # trees, read on both sides alike.
  names="$UNIT_EQUIV_SOURCES rtl/$changed.sv"
  wrappers=
  if [ "$module" != "$changed" ]; then
    wrappers=$UNIT_EQUIV_WRAPPER_DIR/$module.sv
    [ -s "$wrappers" ] || { echo "FAIL $wrappers is missing"; exit 1; }
  fi
  for name in $names; do
    cp "$reference_tree/$name" "$unit/in/reference/"
    cp "$tree/$name" "$unit/in/patched/"
  done
  for name in $wrappers; do
    cp "$name" "$unit/in/reference/"
    cp "$name" "$unit/in/patched/"
  done

  # REFERENCES
  for side in reference patched; do
    gatesyn ref --top "$module" --findings "$unit/in/$side.findings" -o "$unit/in/$side.v" "${lib_args[@]}" "${box_args[@]}" \
      $(sources $side) > "$unit/${side}_ref.log" 2>&1 || { tail -20 "$unit/${side}_ref.log"; echo "FAIL reference of $module ($side)"; exit 1; }
    if grep -q '^stop' "$unit/in/$side.findings"; then
      grep '^stop' "$unit/in/$side.findings"
      echo "FAIL reference of $module ($side)"
      exit 1
    fi
  done

  # NETLIST OF THE PATCHED MODULE
  # Registers are kept by name, as in the revision's own synthesis. A merged
  # register (skid_ready into occupancy[9]) left the output buffer's proof
  # against its own RTL without an answer.
  gatesyn --top "$module" "${lib_args[@]}" --threads "$UNIT_EQUIV_THREADS" --same-polarity --registers keep \
    --stages "$unit/in/stages" -o "$unit/in/netlist.v" $(sources patched) > "$unit/synth.log" 2>&1 \
    || { tail -20 "$unit/synth.log"; echo "FAIL synthesis of $module"; exit 1; }

  # PROOFS
  status=0
  prove patched "$clocks" "$held" || status=$?
  if [ "$status" -ne 0 ]; then
    echo "FAIL $module: synthesis of the patched module is not proved (eqcheck exit $status)"
    failed=1
    continue
  fi
  prove reference "$clocks" "$held" || status=$?
  if [ "$status" -ne 0 ]; then
    echo "FAIL $module: the patched module is not proved equal to $reference_tree (eqcheck exit $status)"
    failed=1
    continue
  fi
  echo "PASS $module equals its build from $reference_tree/rtl/$changed.sv at its ports, from reset${held:+, with $held}"
done

exit $failed
