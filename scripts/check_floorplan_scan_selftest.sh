#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

lef=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/lef
cases=tests/cases/floorplan_scan
out=${1:-build/scan/selftest}
mkdir -p "$out"
failures=0

# Runs one case and wants its exit code and a line of its output.
expect() {
  local name=$1 code=$2 pattern=$3
  shift 3
  python3 scripts/check_floorplan_scan.py --lef "$lef/asap7_tech_1x_201209.lef" \
    --lef "$lef/asap7sc7p5t_28_R_1x_220121a.lef" "$@" > "$out/$name.log" 2>&1
  local status=$?
  if [ "$status" -eq "$code" ] && grep -Eq "$pattern" "$out/$name.log"; then
    echo "selftest: $name gave exit $status and '$pattern', as expected"
  else
    echo "selftest: $name gave exit $status, expected $code and '$pattern'; see $out/$name.log"
    failures=$((failures + 1))
  fi
}

partition=(--level lane_partition --settings "$cases/partition_settings.tcl")

# The top's cases take the register files' height from the macro stage
# itself, so they follow it.
top_inputs=(--lef "$lef/fakeregfile_128x64.lef" --lef "$cases/lane_partition.lef" --level pingo_dil
  --chains "$cases/top_chains.rpt" --partition-chains "$cases/partition_chains.rpt")
top=("${top_inputs[@]}" --settings "$cases/top_settings.tcl" --settings flow/pingo_dil/macros.tcl)

# GOOD INPUT
expect good 0 "^PASS" "${partition[@]}" --def "$cases/partition.def" --chains "$cases/partition_chains.rpt"
expect top_good 0 "^PASS" "${top[@]}" --def "$cases/top_upright.def"

# MISSED TARGETS
expect pin_side 1 "^MISS  pin sides.*lane_valid on north" \
  "${partition[@]}" --def "$cases/pin_side.def" --chains "$cases/partition_chains.rpt"
expect first_stage 1 "^MISS  chains traced.*ends on the synchronizer first stage" \
  "${partition[@]}" --def "$cases/first_stage.def" --chains "$cases/first_stage_chains.rpt"
expect turned_macros 1 "^MISS  macro orientation.*is turned a quarter, not upright" "${top[@]}" --def "$cases/top_turned.def"
expect pins_away 1 "^MISS  macro orientation.*west in column 0 has its pins west, not east" "${top[@]}" --def "$cases/top_pins_away.def"
expect misplaced_macros 1 "^MISS  macro orientation.*stands 0.624 um above partition 2, not 0.576 um.*column 5: its macros stand 22.000 um apart" \
  "${top[@]}" --def "$cases/top_misplaced.def"
expect row_up 1 "^MISS  macro orientation.*u_low\.u_macro stands 0.846 um above partition 3, not 0.576 um \(2 rows, then onto the M4 tracks\)" \
  "${top[@]}" --def "$cases/top_row_up.def"
expect keep_out 1 "^MISS  no row within" "${top[@]}" --def "$cases/top_keep_out.def"
expect chain_301 2 "^MISS  reported chains.*chain 128 holds 301 flops" \
  --level pingo_dil --settings "$cases/top_settings.tcl" --settings flow/pingo_dil/macros.tcl --def "$cases/top.def" \
  --chains "$cases/chain_301.rpt" --partition-chains "$cases/partition_chains.rpt"

# INPUTS THAT CANNOT BE READ
expect unreadable_report 2 "^FAIL  the check cannot run: .*cannot read 'chain 2" \
  "${partition[@]}" --def "$cases/partition.def" --chains "$cases/unreadable_chains.rpt"
expect cut_def 2 "^FAIL  the check cannot run: .*no END DESIGN" \
  "${partition[@]}" --def "$cases/cut.def" --chains "$cases/partition_chains.rpt"
expect missing_settings 2 "^FAIL  the check cannot run: cannot read" \
  --level lane_partition --settings "$cases/absent.tcl" --def "$cases/partition.def" --chains "$cases/partition_chains.rpt"
expect fixed_height 2 "^FAIL  the check cannot run: cannot read the register files' height from 'set low_y" \
  "${top_inputs[@]}" --settings "$cases/top_settings.tcl" --settings "$cases/macros_fixed_height.tcl" --def "$cases/top_upright.def"
expect no_macro_settings 2 "^FAIL  the check cannot run: cannot read the register files' height from the settings" \
  "${top_inputs[@]}" --settings "$cases/top_settings.tcl" --def "$cases/top_upright.def"

if [ "$failures" -ne 0 ]; then
  echo "selftest: $failures cases did not behave"
  exit 1
fi
echo "selftest: every case behaved"
