# SCAN SHIFT
# Every chain of both levels is shifted through in the simulator, from the
# finished databases and chain reports of one build. SCAN_BUILD may name an
# earlier build that was kept, and its results then go to a folder of their
# own under build/scan.
SCAN_BUILD ?= build
SCAN_DIR = build/scan/$(notdir $(abspath $(SCAN_BUILD)))

# The specification's limit on a chip chain. A chain report may set a lower
# one, as the partition's does.
SCAN_MAX_FLOPS = 300
SCAN_SHIFT = SCAN_MAX_FLOPS=$(SCAN_MAX_FLOPS) tools/scan_shift.sh

# The netlists are written again on every run, and the databases are named
# in no prerequisite, so that make never starts the flow inside the build
# that they are taken from. Taps, fillers and decaps have no logic and stay
# out.
$(addprefix $(SCAN_DIR)/,lane_partition.v pingo_dil.v): $(SCAN_DIR)/%.v: FORCE
	@mkdir -p $(@D)
	rm -f $@
	$(PNR) <(printf '%s\n' 'read_db $(SCAN_BUILD)/$*/finished.odb' \
	  'write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $@') > $(SCAN_DIR)/$*_netlist.log 2>&1 \
	  || { cat $(SCAN_DIR)/$*_netlist.log; exit 1; }
	test -s $@

scan-shift-partition: $(SCAN_DIR)/lane_partition.v
	$(SCAN_SHIFT) lane_partition $< $(SCAN_BUILD)/lane_partition/reports/scan_chains.rpt $(SCAN_DIR)/lane_partition

# The top's chains run on through the chains of all eight partitions.
scan-shift-top: $(SCAN_DIR)/pingo_dil.v $(SCAN_DIR)/lane_partition.v
	$(SCAN_SHIFT) pingo_dil $< $(SCAN_BUILD)/pingo_dil/reports/scan_chains.rpt $(SCAN_DIR)/pingo_dil \
	  $(SCAN_DIR)/lane_partition.v $(SCAN_BUILD)/lane_partition/reports/scan_chains.rpt

scan-shift: scan-shift-partition scan-shift-top

# SELFTEST
# A partition of two chains, one behind a lockup latch, and a top with one
# instance of it. Their own reports must pass. Each fault must fail, and for
# its own reason.
SCAN_CASES = tests/cases/scan_shift
SCAN_SELFTEST_DIR = build/scan/selftest
SCAN_CASE_PARTITION = $(SCAN_CASES)/lane_partition.v $(SCAN_CASES)/lane_partition.rpt

define scan_fault
	! $(SCAN_SHIFT) $(2) $(3) $(4) $(SCAN_SELFTEST_DIR)/$(1) $(5) > $(SCAN_SELFTEST_DIR)/$(1).log 2>&1
	grep -qF '$(6)' $(SCAN_SELFTEST_DIR)/$(1).log
	@echo "scan shift selftest: $(1) fails"
endef

scan-shift-selftest:
	@mkdir -p $(SCAN_SELFTEST_DIR)
	$(SCAN_SHIFT) lane_partition $(SCAN_CASE_PARTITION) $(SCAN_SELFTEST_DIR)/partition
	$(SCAN_SHIFT) pingo_dil $(SCAN_CASES)/pingo_dil.v $(SCAN_CASES)/pingo_dil.rpt $(SCAN_SELFTEST_DIR)/top $(SCAN_CASE_PARTITION)
	$(call scan_fault,swapped_flops,lane_partition,$(SCAN_CASES)/lane_partition.v,$(SCAN_CASES)/swapped_flops.rpt,,chain 0 position 1 (flop))
	$(call scan_fault,broken_chain,lane_partition,$(SCAN_CASES)/broken_chain.v,$(SCAN_CASES)/lane_partition.rpt,,chain 1 position 1 (scan_out before the flush))
	$(call scan_fault,missing_flop,lane_partition,$(SCAN_CASES)/lane_partition.v,$(SCAN_CASES)/missing_flop.rpt,,stand on no chain)
	$(call scan_fault,crossed_partition,pingo_dil,$(SCAN_CASES)/pingo_dil.v,$(SCAN_CASES)/crossed_partition.rpt,$(SCAN_CASE_PARTITION),chain 0 position 3 (scan_out): x)
	$(call scan_fault,long_chain,pingo_dil,$(SCAN_CASES)/pingo_dil.v,$(SCAN_CASES)/long_chain.rpt,$(SCAN_CASE_PARTITION),chain 0 holds 4 flops)
	$(call scan_fault,absent_netlist,lane_partition,$(SCAN_SELFTEST_DIR)/absent.v,$(SCAN_CASES)/lane_partition.rpt,,cannot read)

.PHONY: scan-shift scan-shift-partition scan-shift-top scan-shift-selftest
