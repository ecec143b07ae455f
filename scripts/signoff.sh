#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS="${THREADS:-8}"
out=build/release
mkdir -p "$out"
source scripts/steps.sh

# Every check reads this run's layouts, sign-off outputs and flat timing,
# whatever the environment names for another build.
export FLAT_BUILD=build FLAT_DIR=build/flat HOLD_BUILD=build HOLD_SIGNOFF=build/signoff

# A level passes only on SIGNOFF PASS. OPEN, with every miss on the pending
# list, is still a miss here.
signoff_level() {
  signoff run "signoff/$1.toml" --record -j "$THREADS" | tee "$out/verdict_$1.txt"
  grep -q "^SIGNOFF PASS" "$out/verdict_$1.txt"
}

# LAYOUT
step partition_layout make lane_partition-gds views THREADS="$THREADS"
step top_layout make pingo_dil-gds THREADS="$THREADS"
step feed_points make power-sources-check

# SIGN-OFF
# The partition first, since the top's check of its levels reads the
# partition's run.
step signoff_partition signoff_level lane_partition
step signoff_top signoff_level pingo_dil

# OWN CHECKS
step scan_shift make scan-shift THREADS="$THREADS"
step layout_targets make layout-targets
step floorplan_scan make pingo_dil-targets
step shift_exceptions make shift-exceptions shift-exceptions-selftest
step flat_timing make flat-timing THREADS="$THREADS"
step clock_hierarchy make clock-hierarchy THREADS="$THREADS"
step hold_groups make hold-groups
step lane_pins make lane-pins THREADS="$THREADS"
step four_state make four-state THREADS="$THREADS"

# HAND-OFF
step handoff make handoff THREADS="$THREADS"

summary signoff
