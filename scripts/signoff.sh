#!/bin/bash
# No -e here, so that a failed step is counted and the next one still runs.
set -uo pipefail

log_dir=${SIGNOFF_LOG_DIR:-build/signoff_steps}
make_command=make
builds=${SIGNOFF_BUILDS:?no build targets given}
levels=${SIGNOFF_LEVELS:?no sign-off configurations given}
checks=${SIGNOFF_CHECKS:?no own checks given}
handoff=${SIGNOFF_HANDOFF:?no hand-off target given}
read -r -a flags <<< "${SIGNOFF_FLAGS:-}"
# A level may have a gate, given as LEVEL=TARGET: a make target that must
# pass before that level's sign-off runs. When it fails, the run stops there.
declare -A gates=()
for pair in ${SIGNOFF_GATES:-}; do
  gates[${pair%%=*}]=${pair#*=}
done
mkdir -p "$log_dir"
rm -f "$log_dir/closing.txt"
passed=0
failed=0
summary=()

# A sign-off run passes only with SIGNOFF PASS. OPEN exits 0 but leaves
# the level unsigned, so it counts as failed here.
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name: $*"
  local log=$log_dir/$name.log
  "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  local outcome
  outcome=$(grep -o '^SIGNOFF [A-Z]*' "$log" | tail -1)
  local verdict=PASS
  if [ "$status" -ne 0 ]; then
    verdict="FAIL (exit $status)"
  elif [ -n "$outcome" ] && [ "$outcome" != "SIGNOFF PASS" ]; then
    verdict=FAIL
  fi
  last_verdict=$verdict
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  summary+=("$(printf '%-28s %-14s %6d s  %s' "$name" "$verdict" $((SECONDS - start)) "$outcome")")
}

# LAYOUT
for target in $builds; do
  step "$target" $make_command "$target"
done

# SIGN-OFF COMMAND
# In the given order, since the column's levels check reads the block's run.
for level in $levels; do
  gate=${gates[$level]:-}
  if [ -n "$gate" ]; then
    step "gate_$level" $make_command "$gate"
    if [ "$last_verdict" != PASS ]; then
      echo "FAIL gate $gate of $level: the run stops, and the sign-off of $level is not run"
      summary+=("$(printf '%-28s %-14s %6d s  %s' "signoff_$level" "NOT RUN" 0 "gate $gate failed")")
      failed=$((failed + 1))
      {
        printf '%s\n' "${summary[@]}"
        echo "$passed passed, $failed failed, stopped at the gate of $level"
      } | tee "$log_dir/steps.txt" > "$log_dir/closing.txt"
      exit 1
    fi
  fi
  step "signoff_$level" signoff run "signoff/$level.toml" -j 8 "${flags[@]}"
done

# OWN CHECKS
for target in $checks; do
  step "$target" $make_command "$target"
done

# HAND-OFF
# Gathered last, from both levels' reports and the steps so far.
{
  printf '%s\n' "${summary[@]}"
  echo "$passed passed, $failed failed"
} > "$log_dir/steps.txt"
step handoff $make_command "$handoff"

# SUMMARY
echo
printf '%s\n' "${summary[@]}"
echo "$passed passed, $failed failed" | tee "$log_dir/closing.txt"
[ "$failed" -eq 0 ]
