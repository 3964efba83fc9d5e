#!/usr/bin/env bash
# Builds both levels to GDS, runs sign-off on each and the project's own
# checks, writes the hand-off views, and ends on one summary line.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/signoff_all
STEP_LOGS=build/signoff_all
source scripts/steps.sh
slice_signoff_ended=$STEP_LOGS/signoff-slice.ended
rm -f "$slice_signoff_ended"

signoff_pass() {
  # Only SIGNOFF PASS counts here.
  "$@" | tee /dev/stderr | tail -n 1 | grep -q '^SIGNOFF PASS'
}

# SLICE CHECKS
# They read only the routed slice, so they run beside the top's layout.
slice_checks() {
  step signoff-slice signoff_pass signoff run signoff/aps_slice.toml
  touch "$slice_signoff_ended"
  step clock-slice make clock-report-slice
  step hold-share-slice make hold-share-slice
  step vt-share-slice make vt-share-slice
  step scan-slice make scan-sim-slice
  step scan-inputs-slice make scan-inputs-slice
}

# TOP CHECKS
# The own checks read the routed top and take a few threads, so the light
# ones run beside its sign-off, which is mostly the rule deck and the drop
# analysis. The top's sign-off waits for the slice's: with every layout
# stage up to date, run r19_release lost the top's sign-off three times to
# the kernel's memory killer (a process of 11.2 to 12.9 GB) with the
# slice's sign-off and the scan simulations beside it on 47 GB. The checks
# across both levels, which load all six slices flat, follow it, to keep
# them off that peak as well. The wait ends after four hours in any case,
# so that a lost slice lane cannot hold the run.
top_signoff() {
  step signoff-top signoff_pass signoff run signoff/aps_top.toml
}

top_checks() {
  step hold-share-top make hold-share-top
  step vt-share-top make vt-share-top
  step floorplan-top make check-floorplan-top CHECK_STAGE=6_final
  step scan-top make scan-sim-top
  step scan-inputs-top make scan-inputs-top
}

flat_checks() {
  step flat-timing make flat-timing
  step flat-clock make flat-clock
  step clock-report make clock-report
  step views make views
}

wait_for_slice_signoff() {
  local waited=0
  while [[ ! -e $slice_signoff_ended ]] && ((waited < 14400)); do
    sleep 20
    waited=$((waited + 20))
  done
}

top() {
  step top make final-top
  wait_for_slice_signoff
  lane signoff-top top_signoff
  lane top-checks top_checks
  join_lanes
  flat_checks
}

# LAYOUT
step slice make final-slice abstract-slice
step xcheck make xcheck
lane slice-checks slice_checks
lane top top
finish signoff
