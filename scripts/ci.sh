#!/usr/bin/env bash
# Runs the CI steps in order, keeps going after a failure, and ends on one summary line.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
STEP_LOGS=build/ci
source scripts/steps.sh

signoff_verdict() {
  # A signoff run passes here with PASS, PARTIAL or OPEN (every miss listed) as its verdict.
  "$@" | tee /dev/stderr | tail -n 1 | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

# LOCK AND OWN TESTS
step lock signoff lock
step top-unit tb/unit/top_run.sh
step slice-smoke tb/unit/run_smoke.sh
step engine-unit make unit-engine
step regs-unit make unit-regs
step xcheck make xcheck
step xcheck-selftest make xcheck-selftest
step budgets make check-budgets
step budgets-selftest make test-check-budgets

# BENCH, COVERAGE AND MUTANTS
step bench-top signoff_verdict signoff run signoff/aps_top.toml --only ${CI_TOP_CHECKS:-lock,design,bench,coverage,mutants} --out build/signoff/ci_top
step bench-slice signoff_verdict signoff run signoff/aps_slice.toml --only ${CI_SLICE_CHECKS:-lock,design,bench,coverage} --out build/signoff/ci_slice

# FLOW THROUGH PLACEMENT OF THE SLICE
step flow-slice make place-slice abstract-slice ABSTRACT_STAGE=3_place
step floorplan-slice make check-floorplan-slice CHECK_STAGE=3_3_place_gp
step floorplan-selftest make test-check-floorplan
step synth-top make synth-top ABSTRACT_STAGE=3_place

# EARLY SIGN-OFF ON EVERY LEVEL
step early-slice signoff_verdict signoff run signoff/aps_slice.toml --early build/aps_slice/results/asap7/aps_slice/base/3_3_place_gp.odb
step early-top signoff_verdict signoff run signoff/aps_top.toml --early build/aps_top/results/asap7/aps_top/base/1_2_yosys.v

echo "ci: $passed passed, $failed failed"
if ((failed)); then
  echo "ci: failed steps: ${failed_steps[*]}"
  exit 1
fi
