#!/usr/bin/env bash
# Builds both levels to GDS, runs sign-off on each and the project's own checks, and ends on one summary line.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/signoff_all
STEP_LOGS=build/signoff_all
source scripts/steps.sh

signoff_pass() {
  # Only SIGNOFF PASS counts here.
  "$@" | tee /dev/stderr | tail -n 1 | grep -q '^SIGNOFF PASS'
}

# LAYOUT
step slice make final-slice abstract-slice
step top make final-top

# SIGN-OFF
step signoff-slice signoff_pass signoff run signoff/aps_slice.toml
step signoff-top signoff_pass signoff run signoff/aps_top.toml

# OWN CHECKS
step xcheck make xcheck
step clock-slice make clock-report-slice
step hold-share-slice make hold-share-slice
step hold-share-top make hold-share-top
step vt-share-slice make vt-share-slice
step vt-share-top make vt-share-top
step floorplan-top make check-floorplan-top CHECK_STAGE=6_final
step scan-slice make scan-sim-slice
step scan-inputs-slice make scan-inputs-slice
step scan-top make scan-sim-top
step flat-timing make flat-timing
step flat-clock make flat-clock

finish signoff
