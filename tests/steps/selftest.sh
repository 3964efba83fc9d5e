#!/usr/bin/env bash
# The step runner's summary must fail when its results file is gone or holds
# no step, and when a step failed, in a lane inside a lane too; and pass when
# every step passed, a lane that starts lanes of its own included.
set -u
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

run_case() {
  local name=$1 expect=$2 body=$3
  (
    STEP_LOGS=$work/$name
    mkdir -p "$STEP_LOGS"
    source scripts/steps.sh
    eval "$body"
    finish "$name"
  ) > "$work/$name.out" 2>&1
  local rc=$?
  if [[ $expect == pass && $rc -ne 0 ]] || [[ $expect == fail && $rc -eq 0 ]]; then
    echo "FAIL steps selftest: $name exited $rc, expected to $expect"
    sed 's/^/  /' "$work/$name.out"
    status=1
  else
    echo "PASS steps selftest: $name ($expect)"
  fi
}

run_case all_pass pass 'step one true; step two true'
run_case one_fails fail 'step one true; step two false'
run_case results_removed fail 'step one true; rm -f "$STEP_LOGS/results"'
run_case no_step fail ':'
nested_body='inner() { step inner_step true; }
outer() { lane inner inner; join_lanes; }
lane first step first_step true
lane outer outer'
run_case nested_lanes pass "$nested_body"
run_case nested_lane_fails fail "${nested_body/inner_step true/inner_step false}"
exit $status
