#!/usr/bin/env bash
# Runs the CI steps in lanes side by side, keeps going after a failure, and ends on one summary line.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
STEP_LOGS=build/ci
source scripts/steps.sh

signoff_verdict() {
  # A signoff run passes here with PASS, PARTIAL or OPEN (every miss listed) as its verdict.
  "$@" | tee /dev/stderr | tail -n 1 | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

# LOCK
step lock signoff lock

# BENCH, COVERAGE AND MUTANTS
# The top's mutant check is the longest step, so it has a lane of its own.
# Neither signoff run reads what the flow builds.
top_bench() {
  step bench-top signoff_verdict signoff run signoff/aps_top.toml \
    --only ${CI_TOP_CHECKS:-lock,design,bench,coverage,mutants} --out build/signoff/ci_top
}

# OWN TESTS, THEN THE SLICE BENCH
own_tests() {
  step top-unit tb/unit/top_run.sh
  step slice-smoke tb/unit/run_smoke.sh
  step engine-unit make unit-engine
  step regs-unit make unit-regs
  step xcheck make xcheck
  step xcheck-selftest make xcheck-selftest
  step budgets make check-budgets
  step budgets-selftest make test-check-budgets
  step steps-selftest tests/steps/selftest.sh
  step bench-slice signoff_verdict signoff run signoff/aps_slice.toml \
    --only ${CI_SLICE_CHECKS:-lock,design,bench,coverage} --out build/signoff/ci_slice
}

# SLICE THROUGH PLACEMENT, THEN THE TOP
# The checks on the placed slice and the top's synthesis read the flow's
# results and nothing of each other, so they run side by side.
slice_checks() {
  step floorplan-slice make check-floorplan-slice CHECK_STAGE=3_3_place_gp
  step floorplan-selftest make test-check-floorplan
  step early-slice signoff_verdict signoff run signoff/aps_slice.toml \
    --early build/aps_slice/results/asap7/aps_slice/base/3_3_place_gp.odb
}

top_synthesis() {
  step synth-top make synth-top ABSTRACT_STAGE=3_place
  step early-top signoff_verdict signoff run signoff/aps_top.toml \
    --early build/aps_top/results/asap7/aps_top/base/1_2_yosys.v
}

layout() {
  local lanes=()
  step flow-slice make place-slice abstract-slice ABSTRACT_STAGE=3_place
  lane slice-checks slice_checks
  lane top-synthesis top_synthesis
  join_lanes
}

lane bench-top top_bench
lane own-tests own_tests
lane layout layout
finish ci
