#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 1 ]; then
  echo "usage: $0 OUT [ORIGINAL=SUBSTITUTE ...]" >&2
  exit 2
fi
out=$1
shift
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
mkdir -p "$out"

# SOURCES
# The design's own file list, with any substitutes in place of their
# originals. The clock gate cell comes from the kit's sequential models.
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("designs/pingo_dil.json"))["files"]))')
for pair in "$@"; do
  original=${pair%%=*}
  substitute=${pair#*=}
  found=0
  for index in "${!sources[@]}"; do
    if [ "${sources[$index]}" = "$original" ]; then
      sources[$index]=$substitute
      found=1
    fi
  done
  if [ $found -eq 0 ] || [ ! -f "$substitute" ]; then
    echo "four-state: can't put $substitute in place of $original" >&2
    exit 2
  fi
done

{
  echo "-v $platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  echo "models/fakeregfile_128x64.sv"
  printf '%s\n' "${sources[@]}"
  printf '%s\n' tb/pingo_dil_model_pkg.sv tb/ahb_master.sv tb/lane_source.sv tb/four_state_tb.sv
} > "$out/files.f"

# SIMULATION
# Four states from unknown flops; the kit's models run without their timing.
status=0
poppy sim -f "$out/files.f" --top four_state_tb --timescale 1ns/1ps -nospecify \
  --threads "${THREADS:-2}" --seed 1 > "$out/simulation.log" 2>&1 || status=$?
grep -E "^(BENCH|ERROR)|[Ee]rror" "$out/simulation.log" | head -n 20 || true

last=$(grep -E "^BENCH (PASS|FAIL)" "$out/simulation.log" | tail -n 1 || true)
if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
  echo "four-state: failed (simulator exit $status), see $out/simulation.log" >&2
  exit 1
fi
echo "four-state: no unknown control output"
