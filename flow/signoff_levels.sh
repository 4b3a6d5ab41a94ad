#!/usr/bin/env bash
# usage: signoff_levels.sh OUT_DIR
# Runs the sign-off steps of each level side by side, each level in its own make with its
# steps in order and its log in OUT_DIR, then adds up the counts. A level whose count is
# missing (its make stopped before the end) counts as failed.
set -u
out=$1
make_command=${MAKE:-make}

# level, prefix of its targets, steps, make variables
levels=(
  "xse_top||$SIGNOFF_STEPS|GATE_NETLIST=$FINAL_NETLIST"
)

run_level() {
  local level=$1 prefix=$2 steps=$3 variables=$4
  local passed=0 failed=0 failures=""
  for step in $steps; do
    echo "== $level: $step"
    if $make_command --no-print-directory "$prefix$step" $variables; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failures="$failures $step"
    fi
  done
  echo "signoff $level: $passed passed, $failed failed:${failures:- none}"
  echo "$passed $failed" > "$out/$level.steps"
}

mkdir -p "$out"
for entry in "${levels[@]}"; do
  IFS='|' read -r level prefix steps variables <<< "$entry"
  rm -f "$out/$level.steps"
  run_level "$level" "$prefix" "$steps" "$variables" > "$out/${level}_steps.log" 2>&1 &
done
wait

all_passed=0
all_failed=0
for entry in "${levels[@]}"; do
  IFS='|' read -r level _rest <<< "$entry"
  cat "$out/${level}_steps.log"
  if [ ! -s "$out/$level.steps" ]; then
    echo "signoff: no step count for $level"
    all_failed=$((all_failed + 1))
    continue
  fi
  read -r passed failed < "$out/$level.steps"
  all_passed=$((all_passed + passed))
  all_failed=$((all_failed + failed))
done
echo "signoff: $all_passed passed, $all_failed failed"
test "$all_failed" -eq 0
