#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 4 ] && [ $# -ne 6 ]; then
  echo "usage: $0 LEVEL NETLIST CHAINS OUT [PARTITION_NETLIST PARTITION_CHAINS]" >&2
  exit 2
fi
level=$1
netlist=$2
chains=$3
out=$4
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}

max_flops=${SCAN_MAX_FLOPS:?SCAN_MAX_FLOPS, the longest chain allowed, is not set}

# BENCH
mkdir -p "$out"
rm -f "$out/scan_shift_tb.sv" "$out/files.f" "$out/lengths.txt" "$out/simulation.log"
partition=()
if [ $# -eq 6 ]; then
  partition=(--partition-netlist "$5" --partition-chains "$6" --model models/fakeregfile_128x64.sv)
fi
python3 scripts/scan_shift_sim.py --level "$level" --netlist "$netlist" --chains "$chains" \
  --max-flops "$max_flops" --models "$platform/verilog/stdcell" --out "$out" "${partition[@]}"

# SIMULATION
# The kit's models run without their timing, from unknown flops.
status=0
poppy sim -f "$out/files.f" --top scan_shift_tb -nospecify --threads "${THREADS:-2}" \
  > "$out/simulation.log" 2>&1 || status=$?
grep -E "^(SCAN SHIFT|ERROR)" "$out/simulation.log" | head -40 || true

if [ "$status" -ne 0 ] || ! grep -q "^SCAN SHIFT PASS" "$out/simulation.log"; then
  echo "scan shift: $level failed (simulator exit $status), see $out/simulation.log" >&2
  exit 1
fi
