#!/bin/bash
set -euo pipefail

root=$(pwd -P)
top=$PROOF_TOP
work=$PROOF_DIR

# WORK FOLDER
# eqcheck refuses paths through symbolic links and inputs in its own folder,
# so it runs in the resolved folder with every input one level below.
rm -rf "$work"
mkdir -p "$work/in/mutant"
work=$(cd "$work" && pwd -P)

# MUTANT SOURCE
mutant_source=$work/in/mutant/$(basename "$PROOF_SOURCE")
sed -f "$PROOF_MUTATION" "$PROOF_SOURCE" > "$mutant_source"
if cmp -s "$PROOF_SOURCE" "$mutant_source"; then
  echo "FAIL $PROOF_MUTATION changes nothing in $PROOF_SOURCE"
  exit 1
fi
diff "$PROOF_SOURCE" "$mutant_source" || true

# REFERENCES
lib_args=()
for lib in $PROOF_LIBS; do
  lib_args+=(--lib "$lib")
done
reference() {
  gatesyn ref --top "$top" --findings "$work/in/$1.findings" -o "$work/in/$1.v" "${lib_args[@]}" "${@:2}" \
    > "$work/$1_ref.log" 2>&1 || { tail -20 "$work/$1_ref.log"; echo "FAIL reference of the $1 source"; exit 1; }
  if grep -q '^stop' "$work/in/$1.findings"; then
    grep '^stop' "$work/in/$1.findings"
    echo "FAIL reference of the $1 source"
    exit 1
  fi
}
reference original "$PROOF_SOURCE" $PROOF_SOURCES
reference mutant "$mutant_source" $PROOF_SOURCES

# MUTANT NETLIST
# eqcheck reads no word-level cells in a candidate, so the mutant is synthesized.
gatesyn --top "$top" "${lib_args[@]}" --threads "$PROOF_THREADS" --same-polarity --stages "$work/in/stages" \
  -o "$work/in/netlist.v" "$mutant_source" $PROOF_SOURCES > "$work/synth.log" 2>&1 \
  || { tail -20 "$work/synth.log"; echo "FAIL synthesis of the mutant"; exit 1; }

# PROOFS
# The netlist is proved against its own source first, so that a difference
# against the original cannot come from synthesis.
quote() { printf "'%s', " "$@" | sed 's/, $//'; }
prove() {
  local golden=$1
  sed -e "s|@GOLDEN@|$golden|g" \
      -e "s|@TOP@|$top|" \
      -e "s|@LIBS@|$(quote $PROOF_LIBS)|" \
      -e "s|@CLOCKS@|$(quote $PROOF_CLOCKS)|" \
      -e "s|@THREADS@|$PROOF_THREADS|" \
      -e "s|@WALL_S@|$PROOF_WALL_S|" \
      "$root/tools/mutant_proof.yaml" > "$work/$golden.yaml"
  local status=0
  (cd "$work" && eqcheck --config "$golden.yaml" > "$golden.log" 2>&1) || status=$?
  grep -E 'Verdict|diagnosis' "$work/$golden.log" | head -20 || true
  return $status
}

status=0
prove mutant || status=$?
echo "mutant netlist against the mutant source: exit $status"
if [ "$status" -ne 0 ]; then
  echo "FAIL synthesis of the mutant is not proved"
  exit "$status"
fi

prove original || status=$?
echo "mutant netlist against $PROOF_SOURCE: exit $status"
if [ "$status" -ne 0 ]; then
  echo "FAIL the mutant of $top is not proved equal to $PROOF_SOURCE"
  exit "$status"
fi
echo "PASS the mutant of $top is equal to $PROOF_SOURCE"
