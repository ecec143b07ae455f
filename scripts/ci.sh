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
  local jobs="$1"
  shift
  signoff run "$@" -j "$jobs"
  local status=$?
  [ $status -eq 0 ] || return $status
}

# FUNCTION
# The longest step, beside all the others. Its mutant runs come last, once
# the other steps are done, so it gets twice the threads.
step_start function signoff_step $((2 * THREADS)) signoff/pingo_dil.toml \
  --only lock,design,bench,mutants,coverage --out "$out/function"
step partition_bench make partition-bench THREADS="$THREADS"
step four_state make four-state THREADS="$THREADS"
step four_state_selftest make four-state-selftest THREADS="$THREADS"

# FLOW THROUGH PLACEMENT AND EQUIVALENCE
step flow make ci-flow THREADS="$THREADS"

# EARLY SIGN-OFF OF EVERY LEVEL
# The partition's early run goes beside the top's views, synthesis and
# early run.
step_start early_partition signoff_step "$THREADS" signoff/lane_partition.toml \
  --early build/lane_partition/placed.def --out "$out/early_partition"
# CI stops the partition at placement, so the top's views come from there.
placed_views=VIEW_SOURCE=build/lane_partition/placed.odb
step partition_views make top-views "$placed_views" THREADS="$THREADS"
step top_synthesis make pingo_dil-synth "$placed_views" THREADS="$THREADS"
step early_top signoff_step "$THREADS" signoff/pingo_dil.toml --early build/pingo_dil/synth.v --out "$out/early_top"

# FLOORPLAN AND SCAN TARGETS
step floorplan_scan_selftest scripts/check_floorplan_scan_selftest.sh
step floorplan_scan make lane_partition-targets
step scan_shift_selftest make scan-shift-selftest THREADS="$THREADS"
step layout_targets_selftest make layout-targets-selftest
step reserved_tracks_selftest make reserved-tracks-selftest
step breakdown_selftest make breakdown-selftest

step_wait early_partition
step_wait function

summary ci
