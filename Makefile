THREADS ?= 4

include tools/tools.mk
include flow/flow.mk

ci:
	bash scripts/ci.sh

.PHONY: ci

# FLOORPLAN AND SCAN TARGETS
# The placed partition held to its utilization, outline, pin sides, layers
# and scan chains.
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)

lane_partition-targets: lane_partition-place
	python3 scripts/check_floorplan_scan.py --level lane_partition --def build/lane_partition/placed.def \
	  --lef $(TECH_LEF) $(foreach lef,$(CELL_LEFS),--lef $(lef)) \
	  --settings flow/lane_partition/floorplan.tcl --chains build/lane_partition/reports/scan_chains.rpt

.PHONY: lane_partition-targets
