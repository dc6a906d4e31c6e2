#!/bin/bash
# No -e here, so that a failed step is counted and the next one still runs.
set -uo pipefail

ci_dir=${CI_DIR:-build/ci}
make_command=${MAKE:-make}
mkdir -p "$ci_dir/logs"
rm -f "$ci_dir/closing.txt"
passed=0
failed=0
summary=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name: $*"
  local log=$ci_dir/logs/$name.log
  "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  local outcome
  outcome=$(grep -o '^SIGNOFF [A-Z]*' "$log" | tail -1)
  local verdict=PASS
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
  else
    verdict="FAIL (exit $status)"
    failed=$((failed + 1))
  fi
  summary+=("$(printf '%-16s %-16s %5d s  %s' "$name" "$verdict" $((SECONDS - start)) "$outcome")")
}

# SOURCES
# Release 1.1 keeps its RTL as the start of the metal-only change, so its
# bench misses stand in tb/pending, and mutants and coverage run on 1.2.
step signoff_txpc signoff run signoff/txpc.toml --only lock,design,bench -j 8 --out "$ci_dir/so_txpc"
step signoff_column signoff run signoff/txpc_column.toml --only lock,design,bench -j 8 --out "$ci_dir/so_txpc_column"
step model python3 -m pytest -q model/
step gates $make_command mutant-proof mutant-proof-spoiled

# RELEASE 1.2 AND 1.2.1
# The patched tree's design and benches, and the checks of its new logic
step eco_tree $make_command eco-tree
step signoff_txpc_eco signoff run signoff/txpc_eco.toml --only lock,design,bench,mutants,coverage -j 8 --out "$ci_dir/so_txpc_eco"
step signoff_column_kept signoff run signoff/txpc_column_kept.toml --only design,bench -j 8 --out "$ci_dir/so_txpc_column_kept"
step eco_gates $make_command eco-mutants eco-mutants-spoiled eco-check-gates eco-check-gates-spoiled eco-check-reset-rtl eco-stall-sweep \
  eco-stall-sweep-spoiled eco-stall-monitor-spoiled eco-apb-reset-held eco-apb-reset-held-spoiled

# RELEASE 1.3
# The speed grade's tree, design and benches at 0.8 ns, and its flow
step grade_tree $make_command grade-tree
step signoff_txpc_1250 signoff run signoff/txpc_1250.toml --only lock,design,bench,coverage -j 8 --out "$ci_dir/so_txpc_1250"
step signoff_column_1250 signoff run signoff/txpc_column_1250.toml --only lock,design,bench -j 8 --out "$ci_dir/so_txpc_column_1250"

# RELEASE 1.4
# The compact derivative's design and benches at 888.9 ps
step signoff_txpc_compact signoff run signoff/txpc_compact.toml --only lock,design,bench,coverage -j 8 --out "$ci_dir/so_txpc_compact"
step signoff_column_compact signoff run signoff/txpc_column_compact.toml --only lock,design,bench -j 8 --out "$ci_dir/so_txpc_column_compact"

# RELEASE 1.5
# The low-power revision's design files and benches on its patched tree
step lp_tree $make_command lp-tree
step lp_sources $make_command lp-design-sources lp-design-sources-spoiled lp-abstract-spoiled
step signoff_txpc_compact_lp signoff run signoff/txpc_compact_lp.toml --only lock,design,bench,mutants,coverage -j 8 --out "$ci_dir/so_txpc_compact_lp"
step signoff_column_compact_lp signoff run signoff/txpc_column_compact_lp.toml --only lock,design,bench -j 8 \
  --out "$ci_dir/so_txpc_column_compact_lp"

# FLOW
step flow $make_command ci-flow
step equiv $make_command equiv
step early $make_command early
step grade_flow $make_command grade-ci-flow
step grade_equiv $make_command grade-equiv
step grade_early $make_command grade-column-synth grade-early
step compact_flow $make_command compact-ci-flow compact-check-floorplan compact-check-floorplan-spoiled
step compact_equiv $make_command compact-equiv
step compact_early $make_command compact-column-synth compact-early
step lp_flow $make_command lp-ci-flow lp-check-floorplan lp-check-floorplan-spoiled
step lp_equiv $make_command lp-equiv lp-equiv-units lp-equiv-units-spoiled lp-skid-reads lp-skid-reads-spoiled
step lp_early $make_command lp-column-synth lp-early

# SUMMARY
echo
printf '%s\n' "${summary[@]}"
echo "$passed passed, $failed failed" | tee "$ci_dir/closing.txt"
[ "$failed" -eq 0 ]
