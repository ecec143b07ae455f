THREADS ?= 4

include tools/tools.mk
include flow/flow.mk
include flow/pingo_dil.mk
include flow/targets.mk
include flow/scan.mk
include flow/checks.mk

ci:
	bash scripts/ci.sh

# Every level from a clean checkout to GDS, the sign-off command on each,
# the project's own checks and the hand-off views.
signoff:
	bash scripts/signoff.sh

.PHONY: ci signoff

# FLOORPLAN AND SCAN TARGETS
# The placed partition held to its utilization, outline, pin sides, layers
# and scan chains.
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)

lane_partition-targets: lane_partition-place
	python3 scripts/check_floorplan_scan.py --level lane_partition --def build/lane_partition/placed.def \
	  --lef $(TECH_LEF) $(foreach lef,$(CELL_LEFS),--lef $(lef)) \
	  --settings flow/lane_partition/floorplan.tcl --chains build/lane_partition/reports/scan_chains.rpt

# The finished top held to its outline, channels, register files, keep-outs,
# pin sides, layers, M7 reservation and chains through the partitions. The
# register files' height comes from the macro stage's own script. The
# layouts are read from TARGET_BUILD and named in no prerequisite, so that
# make never starts the flow from here; the release run builds them first.
pingo_dil-targets:
	python3 scripts/check_floorplan_scan.py --level pingo_dil --def $(TARGET_BUILD)/pingo_dil/final.def \
	  $(LAYOUT_LEFS) $(TOP_MACRO_LEFS) \
	  --settings flow/pingo_dil/floorplan.tcl --settings flow/pingo_dil/macros.tcl \
	  --chains $(TARGET_BUILD)/pingo_dil/reports/scan_chains.rpt \
	  --partition-chains $(TARGET_BUILD)/lane_partition/reports/scan_chains.rpt

.PHONY: lane_partition-targets pingo_dil-targets

# SUPPLY FEED POINTS
# The sign-off's drop analysis feeds both levels where the chip's M8
# straps cross the top's M7 supply wires: VDD every 10 um from y = 10 um,
# VSS every 10 um from y = 5 um. signoff/*.power.toml are made by
# power-sources from the finished top and committed; power-sources-check
# fails when they no longer match the layout.
POWER_SOURCES = python3 scripts/power_sources.py --def $(BUILD_ROOT)/pingo_dil/final.def \
  --partition-lef $(VIEW_DIR)/lane_partition.lef --rows VDD=10:10 --rows VSS=5:10 \
  --macro-mw fakeregfile_128x64=2.5

power-sources: $(BUILD_ROOT)/pingo_dil/final.gds
	$(POWER_SOURCES) --top-out signoff/pingo_dil.power.toml --partition-out signoff/lane_partition.power.toml

power-sources-check: $(BUILD_ROOT)/pingo_dil/final.gds
	mkdir -p $(BUILD_ROOT)/power
	$(POWER_SOURCES) --top-out $(BUILD_ROOT)/power/pingo_dil.power.toml \
	  --partition-out $(BUILD_ROOT)/power/lane_partition.power.toml
	diff -q signoff/pingo_dil.power.toml $(BUILD_ROOT)/power/pingo_dil.power.toml
	diff -q signoff/lane_partition.power.toml $(BUILD_ROOT)/power/lane_partition.power.toml

.PHONY: power-sources power-sources-check

# LAYOUT PICTURE
# The README's picture of the routed top. doc/layout.png is committed and
# made by this target.
PICTURE_DEF = build/pingo_dil/final.def

picture:
	python3 flow/common/picture.py --def $(PICTURE_DEF) --partition lane_partition --memory fakeregfile_128x64 \
	  --lef $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef build/lane_partition/views/lane_partition.lef \
	  --width 960 --out doc/layout.png

.PHONY: picture

# PARTITION BENCH
# The partition alone at eight offsets a cycle, outside the sign-off bench.
# A run passes when its last line, past Verilator's closing lines that start
# with a dash, is BENCH PASS.
PARTITION_BENCH_DIR = build/partition_bench
PARTITION_BENCH_RTL = $(filter-out rtl/common/sram_128x64.sv,$(wildcard rtl/common/*.sv)) $(wildcard rtl/partition/*.sv)
PARTITION_BENCH_TB = tb/pingo_dil_model_pkg.sv tb/lane_source.sv tb/lane_partition_tb.sv
PARTITION_BENCH_RUNS = "+offset=27 +seed=1" "+offset=8 +frame_len=1 +gap=5 +marker_errors=8 +seed=2" "+offset=31 +gap=3 +seed=3" \
  "+offset=13 +ignored=1 +seed=4" "+offset=5 +core_reset=1 +seed=5" "+offset=22 +clock_stops=1 +seed=5"
STDCELL_SEQUENTIAL = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

partition-bench:
	mkdir -p $(PARTITION_BENCH_DIR)
	verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module lane_partition_tb --Mdir $(PARTITION_BENCH_DIR)/obj -o lane_partition_tb \
	  -v $(STDCELL_SEQUENTIAL) $(PARTITION_BENCH_RTL) $(PARTITION_BENCH_TB) > $(PARTITION_BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(PARTITION_BENCH_DIR)/build.log; exit 1; }
	@status=0; number=0; \
	for arguments in $(PARTITION_BENCH_RUNS); do \
	  number=$$((number + 1)); log=$(PARTITION_BENCH_DIR)/run$$number.log; \
	  $(PARTITION_BENCH_DIR)/obj/lane_partition_tb $$arguments > $$log 2>&1; code=$$?; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	    echo "PASS $$arguments"; \
	  else \
	    echo "FAIL $$arguments (exit $$code, $$log):"; grep -E '^(ERROR|BENCH)' $$log | head -n 10; status=1; \
	  fi; \
	done; \
	exit $$status

.PHONY: partition-bench

# FOUR-STATE CHECK
# The top in four states, with no control output unknown once every reset
# has acted. The selftest puts in a status unit whose row counter has lost
# its reset, and must fail on the ROW_COUNT read.
FOUR_STATE_DIR = build/four_state

four-state:
	tools/four_state.sh $(FOUR_STATE_DIR)/run

four-state-selftest:
	! tools/four_state.sh $(FOUR_STATE_DIR)/selftest rtl/top/status_collection.sv=tests/cases/four_state/status_collection.sv
	grep -q "ahb_hrdata x* at address 0x060" $(FOUR_STATE_DIR)/selftest/simulation.log

.PHONY: four-state four-state-selftest

# The partition's LEF and Liberty views, all that the top's synthesis and
# floorplan read.
top-views: $(VIEWS)

.PHONY: top-views
