# LAYOUT TARGETS
# The targets that sign-off does not measure, on each level's finished
# layout. TARGET_BUILD points the checks at another build; they write
# nothing there.
TARGET_BUILD ?= build
TARGETS_DIR = build/targets
LAYOUT_CHECK = python3 scripts/check_layout_targets.py
LAYOUT_LEFS = $(foreach lef,$(TECH_LEF) $(CELL_LEFS),--lef $(lef))
TOP_MACRO_LEFS = --lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef --lef $(TARGET_BUILD)/lane_partition/views/lane_partition.lef

# Both levels are checked even when the first misses.
layout-targets:
	@status=0; \
	$(LAYOUT_CHECK) --level lane_partition --def $(TARGET_BUILD)/lane_partition/final.def \
	  --placed $(TARGET_BUILD)/lane_partition/placed.def $(LAYOUT_LEFS) || status=1; \
	$(LAYOUT_CHECK) --level pingo_dil --def $(TARGET_BUILD)/pingo_dil/final.def \
	  $(LAYOUT_LEFS) $(TOP_MACRO_LEFS) || status=1; \
	exit $$status

.PHONY: layout-targets

# SELFTESTS
# A case passes when the check gives the exit code and the output line
# wanted. Arguments: name, exit code, line, command.
SELFTEST_DIR = $(TARGETS_DIR)/selftest

define expect
@mkdir -p $(SELFTEST_DIR)
@$(4) > $(SELFTEST_DIR)/$(1).log 2>&1; status=$$?; \
if [ $$status -eq $(2) ] && grep -Eq '$(3)' $(SELFTEST_DIR)/$(1).log; then \
  echo "selftest: $(1) gave exit $$status and '$(3)', as expected"; \
else \
  echo "selftest: $(1) gave exit $$status, expected $(2) and '$(3)'; see $(SELFTEST_DIR)/$(1).log"; exit 1; \
fi
endef

LAYOUT_CASES = tests/cases/layout_targets
CASE_LEF = --lef $(LAYOUT_CASES)/cells.lef
PARTITION_CASE = $(LAYOUT_CHECK) $(CASE_LEF) --level lane_partition
TOP_CASE = $(LAYOUT_CHECK) $(CASE_LEF) --level pingo_dil

layout-targets-selftest:
	$(call expect,partition_good,0,^PASS  lane_partition: every layout target met,$(PARTITION_CASE) --def $(LAYOUT_CASES)/partition.def --placed $(LAYOUT_CASES)/partition_placed.def)
	$(call expect,top_good,0,^PASS  pingo_dil: every layout target met,$(TOP_CASE) --def $(LAYOUT_CASES)/top.def)
	$(call expect,hold_share,1,^FAIL  hold-fix cells 14.71%,$(PARTITION_CASE) --def $(LAYOUT_CASES)/hold_share.def --placed $(LAYOUT_CASES)/partition_placed.def)
	$(call expect,slvt_share,1,^FAIL  SLVT cells 38.71%,$(PARTITION_CASE) --def $(LAYOUT_CASES)/slvt_share.def --placed $(LAYOUT_CASES)/partition_placed.def)
	$(call expect,placed_utilization,1,^FAIL  utilization at placement 54.00%,$(PARTITION_CASE) --def $(LAYOUT_CASES)/partition.def --placed $(LAYOUT_CASES)/sparse_placed.def)
	$(call expect,partition_aspect,1,^FAIL  partition outline 10.000 x 25.000,$(PARTITION_CASE) --def $(LAYOUT_CASES)/tall.def --placed $(LAYOUT_CASES)/tall_placed.def)
	$(call expect,top_aspect,1,^FAIL  top outline 120.000 x 50.000,$(TOP_CASE) --def $(LAYOUT_CASES)/top_aspect.def)
	$(call expect,top_hold_share,1,^FAIL  hold-fix cells 10.00%,$(TOP_CASE) --def $(LAYOUT_CASES)/top_hold_share.def)
	$(call expect,channel,1,^FAIL  channels between neighbouring partitions 5.000 to 13.000,$(TOP_CASE) --def $(LAYOUT_CASES)/channel.def)
	$(call expect,two_rows,1,^FAIL  partitions in one row,$(TOP_CASE) --def $(LAYOUT_CASES)/two_rows.def)
	$(call expect,off_south,1,^FAIL  partition row along the south edge,$(TOP_CASE) --def $(LAYOUT_CASES)/off_south.def)
	$(call expect,order,1,^FAIL  partitions ordered in x,$(TOP_CASE) --def $(LAYOUT_CASES)/order.def)
	$(call expect,unknown_master,2,^FAIL  the check cannot run: no LEF for the masters NAND2x1_ASAP7_75t_R,$(PARTITION_CASE) --def $(LAYOUT_CASES)/unknown_master.def --placed $(LAYOUT_CASES)/partition_placed.def)
	$(call expect,cut_def,2,^FAIL  the check cannot run: .*no END DESIGN,$(PARTITION_CASE) --def $(LAYOUT_CASES)/cut.def --placed $(LAYOUT_CASES)/partition_placed.def)
	$(call expect,missing_placed,2,^FAIL  the check cannot run: cannot read,$(PARTITION_CASE) --def $(LAYOUT_CASES)/partition.def --placed $(LAYOUT_CASES)/absent.def)
	$(call expect,wrong_level,2,^FAIL  the check cannot run: .* holds lane_partition,$(TOP_CASE) --def $(LAYOUT_CASES)/partition.def)
	@echo "selftest: every layout case behaved"

.PHONY: layout-targets-selftest
