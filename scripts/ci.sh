#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS="${THREADS:-4}"
out=build/ci
mkdir -p "$out"
source scripts/steps.sh

# The sign-off command ends PARTIAL (exit 0) when every check it ran passed
# or is pending, FAIL (exit 1) otherwise.
signoff_step() {
  signoff run "$@" -j "$THREADS"
  local status=$?
  [ $status -eq 0 ] || return $status
}

# FUNCTION
step function signoff_step signoff/pingo_dil.toml --only lock,design,bench,mutants,coverage --out "$out/function"
step partition_bench make partition-bench THREADS="$THREADS"
step four_state make four-state THREADS="$THREADS"
step four_state_selftest make four-state-selftest THREADS="$THREADS"

# FLOW THROUGH PLACEMENT AND EQUIVALENCE
step flow make ci-flow THREADS="$THREADS"

# EARLY SIGN-OFF OF EVERY LEVEL
step early_partition signoff_step signoff/lane_partition.toml --early build/lane_partition/placed.def --out "$out/early_partition"
# CI stops the partition at placement, so the top's views come from there.
placed_views=VIEW_SOURCE=build/lane_partition/placed.odb
step partition_views make top-views "$placed_views" THREADS="$THREADS"
step top_synthesis make pingo_dil-synth "$placed_views" THREADS="$THREADS"
step early_top signoff_step signoff/pingo_dil.toml --early build/pingo_dil/synth.v --out "$out/early_top"

# FLOORPLAN AND SCAN TARGETS
step floorplan_scan_selftest scripts/check_floorplan_scan_selftest.sh
step floorplan_scan make lane_partition-targets
step scan_shift_selftest make scan-shift-selftest THREADS="$THREADS"
step layout_targets_selftest make layout-targets-selftest

summary ci
