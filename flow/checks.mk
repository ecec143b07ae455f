# FLAT TIMING
# Each level is timed flat from its final netlist and extracted parasitics,
# in one session per mode and corner with that corner's cells only. The top
# links the partition's netlist into every copy and reads the partition's
# parasitics under each. FLAT_BUILD names the build that is timed, so that
# an earlier build can be checked too; the results go to FLAT_DIR.
FLAT_BUILD ?= build
FLAT_DIR ?= build/flat
FLAT_LEVELS ?= lane_partition pingo_dil
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS TT FF
FLAT_VIEWS = $(FLAT_BUILD)/lane_partition/views
FLAT_PARTITION_SPEF_DIR ?= $(FLAT_VIEWS)

# The specification's limits on the trees in functional mode: insertion and
# skew in ps, by clock name.
FLAT_LIMITS ?= core_clk 600 100 lane_clk* 350 80

# Extra constraints read last, and Liberty files left out, for the selftest.
FLAT_OVERLAY ?=
FLAT_LEAVE_OUT ?=

FLAT_MACROS = $(basename $(notdir $(MACRO_LIBERTY)))
lower_corner = $(subst SS,ss,$(subst TT,tt,$(subst FF,ff,$(1))))
flat_liberty = $(filter-out $(FLAT_LEAVE_OUT),$(call liberty,$(1)))

FLAT_NETLISTS_lane_partition = $(FLAT_VIEWS)/lane_partition.v
FLAT_NETLISTS_pingo_dil = $(FLAT_DIR)/pingo_dil/pingo_dil.v $(FLAT_VIEWS)/lane_partition.v
flat_spef_lane_partition = $(FLAT_PARTITION_SPEF_DIR)/lane_partition_$(call lower_corner,$(1)).spef
flat_spef_pingo_dil = $(FLAT_DIR)/pingo_dil/pingo_dil.spef
FLAT_PARTITION_pingo_dil = lane_partition

# A stamp as the flow's, which also holds the settings given.
define flat_stamp
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# TOP NETLIST AND PARASITICS
# Written from the finished database; one extraction serves every corner.
$(FLAT_DIR)/stamps/pingo_dil_extract: $(FLAT_BUILD)/pingo_dil/finished.odb scripts/flat_extract.tcl FORCE
	$(call flat_stamp,)

$(FLAT_DIR)/pingo_dil/pingo_dil.v $(FLAT_DIR)/pingo_dil/pingo_dil.spef $(FLAT_DIR)/pingo_dil/pingo_dil.spef.faults &: \
  $(FLAT_DIR)/stamps/pingo_dil_extract
	@mkdir -p $(FLAT_DIR)/pingo_dil/logs
	FLAT_DATABASE=$(FLAT_BUILD)/pingo_dil/finished.odb FLAT_NETLIST=$(FLAT_DIR)/pingo_dil/pingo_dil.v \
	  FLAT_SPEF=$(FLAT_DIR)/pingo_dil/pingo_dil.spef \
	  $(PNR) scripts/flat_extract.tcl 2>&1 | tee $(FLAT_DIR)/pingo_dil/logs/extract.log

# SESSIONS
define flat_session_rules
$(FLAT_DIR)/stamps/$(1)_$(2)_$(3): $(FLAT_NETLISTS_$(1)) $(call flat_spef_$(1),$(3)) \
  $(if $(FLAT_PARTITION_$(1)),$(call flat_spef_lane_partition,$(3)) constraints/lane_partition.$(2).sdc) \
  $(call flat_liberty,$(3)) constraints/$(1).$(2).sdc $(FLAT_OVERLAY) scripts/flat_timing.tcl FORCE
	$$(call flat_stamp,$(FLAT_LIMITS) $(FLAT_LEAVE_OUT))

$(FLAT_DIR)/$(1)/$(2)_$(3).rpt $(FLAT_DIR)/$(1)/$(2)_$(3).result &: $(FLAT_DIR)/stamps/$(1)_$(2)_$(3)
	@mkdir -p $(FLAT_DIR)/$(1)/logs
	FLAT_LEVEL=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_LIBERTY="$(call flat_liberty,$(3))" \
	  FLAT_NETLISTS="$(FLAT_NETLISTS_$(1))" FLAT_SPEF=$(call flat_spef_$(1),$(3)) \
	  FLAT_PARTITION=$(FLAT_PARTITION_$(1)) FLAT_PARTITION_SPEF=$(call flat_spef_lane_partition,$(3)) \
	  FLAT_SDC=constraints/$(1).$(2).sdc FLAT_PARTITION_SDC=$(if $(FLAT_PARTITION_$(1)),constraints/lane_partition.$(2).sdc) \
	  FLAT_OVERLAY="$(FLAT_OVERLAY)" FLAT_LIMITS="$(FLAT_LIMITS)" FLAT_MACROS="$(FLAT_MACROS)" \
	  FLAT_REPORT=$(FLAT_DIR)/$(1)/$(2)_$(3).rpt FLAT_RESULT=$(FLAT_DIR)/$(1)/$(2)_$(3).result \
	  $(PNR) scripts/flat_timing.tcl 2>&1 | tee $(FLAT_DIR)/$(1)/logs/$(2)_$(3).log
endef

$(foreach level,$(FLAT_LEVELS),$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
  $(eval $(call flat_session_rules,$(level),$(mode),$(corner))))))

# SUMMARIES
# Slack at every mode and corner, and the trees in functional mode against
# their limits. Either fails on a miss, and on a result that is missing.
FLAT_RESULTS = $(foreach level,$(FLAT_LEVELS),$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
  $(FLAT_DIR)/$(level)/$(mode)_$(corner).result)))
FLAT_NOTES = $(if $(filter pingo_dil,$(FLAT_LEVELS)),$(FLAT_DIR)/pingo_dil/pingo_dil.spef.faults)

flat-timing: $(FLAT_RESULTS) $(FLAT_NOTES)
	tclsh scripts/flat_summary.tcl $(FLAT_DIR)/summary.rpt $^

# The clock trees in func at each level, and the top's partition clock pins
# in shift, where each copy takes scan_clk at both.
clock-hierarchy: $(filter $(FLAT_DIR)/%/func_SS.result $(FLAT_DIR)/%/func_TT.result $(FLAT_DIR)/%/func_FF.result \
  $(FLAT_DIR)/pingo_dil/shift_SS.result $(FLAT_DIR)/pingo_dil/shift_TT.result $(FLAT_DIR)/pingo_dil/shift_FF.result,$(FLAT_RESULTS))
	tclsh scripts/flat_summary.tcl -clocks $(FLAT_DIR)/clock_hierarchy.rpt $^

# SELFTEST
# The partition in functional mode at the slow corner, first as it is,
# which must pass, then with one fault a case, each of which must fail with
# its own message. The damaged parasitics lack their first net.
FLAT_TEST_DIR = $(FLAT_DIR)/selftest
FLAT_CASES = tests/cases/flat_timing
flat_test = $(MAKE) --no-print-directory flat-timing FLAT_BUILD=$(FLAT_BUILD) FLAT_DIR=$(FLAT_TEST_DIR)/$(1) \
  FLAT_LEVELS=lane_partition FLAT_MODES=func FLAT_CORNERS=SS $(2) > $(FLAT_TEST_DIR)/$(1).log 2>&1
flat_fails = ! $(call flat_test,$(1),$(2)) && grep -q "$(3)" $(FLAT_TEST_DIR)/$(1).log && echo "$(1): failed as it should"

flat-timing-selftest: $(FLAT_VIEWS)/lane_partition_ss.spef
	rm -rf $(FLAT_TEST_DIR)
	mkdir -p $(FLAT_TEST_DIR)/damaged
	$(call flat_test,baseline,) || { tail -n 20 $(FLAT_TEST_DIR)/baseline.log; exit 1; }
	@echo "baseline: passed"
	$(call flat_fails,setup,FLAT_OVERLAY=$(FLAT_CASES)/setup_miss.sdc,FAIL lane_partition func SS core_clk: setup WNS)
	$(call flat_fails,hold,FLAT_OVERLAY=$(FLAT_CASES)/hold_miss.sdc,FAIL lane_partition func SS lane_clk: hold WNS)
	$(call flat_fails,bound,FLAT_OVERLAY=$(FLAT_CASES)/bound_miss.sdc,FAIL lane_partition func SS (unclocked): setup WNS)
	$(call flat_fails,limits,FLAT_LIMITS="$$(cat $(FLAT_CASES)/tight_limits.txt)",FAIL lane_partition SS lane_clk: skew)
	grep -q "FAIL lane_partition SS core_clk: insertion" $(FLAT_TEST_DIR)/limits.log
	$(call flat_fails,idle_clock,FLAT_OVERLAY=$(FLAT_CASES)/idle_clock.sdc,idle_clk has no setup or no hold path end)
	$(call flat_fails,broken_sdc,FLAT_OVERLAY=$(FLAT_CASES)/broken.sdc,broken.sdc can.t be read to its end)
	$(call flat_fails,unlinked,FLAT_LEAVE_OUT=%SEQ_LVT_SS_nldm_220123.lib,has cells that no Liberty file describes)
	$(call flat_fails,missing_spef,FLAT_PARTITION_SPEF_DIR=$(FLAT_TEST_DIR)/absent,No rule to make target .$(FLAT_TEST_DIR)/absent/lane_partition_ss.spef)
	awk '/^\*D_NET/ && !cut {skip = 1} !skip {print} skip && /^\*END/ {skip = 0; cut = 1}' \
	  $(FLAT_VIEWS)/lane_partition_ss.spef > $(FLAT_TEST_DIR)/damaged/lane_partition_ss.spef
	$(call flat_fails,unannotated,FLAT_PARTITION_SPEF_DIR=$(FLAT_TEST_DIR)/damaged,loaded nets without parasitics)
	echo refused > $(FLAT_TEST_DIR)/pingo_dil.spef.faults
	! tclsh scripts/flat_summary.tcl $(FLAT_TEST_DIR)/faults.rpt $(FLAT_TEST_DIR)/baseline/lane_partition/func_SS.result \
	  $(FLAT_TEST_DIR)/pingo_dil.spef.faults > $(FLAT_TEST_DIR)/faults.log
	grep -q "extracted despite faults" $(FLAT_TEST_DIR)/faults.log
	@echo "FLAT TIMING SELFTEST PASS"

# HAND-OFF
# Each level's GDS, LEF, netlist, Liberty and parasitics for every corner,
# and the constraints of both modes. The partition's come from its views;
# the top's Liberty is written as the partition's is, one session a corner,
# from the top's parasitics of the flat timing, with a view for each mode.
HANDOFF_DIR = build/handoff
HANDOFF_CORNERS = ss tt ff
HANDOFF_VIEWS_lane_partition = lane_partition.lef lane_partition.v \
  $(foreach corner,$(HANDOFF_CORNERS),lane_partition_$(corner).lib lane_partition_$(corner).spef)
HANDOFF_VIEWS_pingo_dil = pingo_dil.lef pingo_dil.v \
  $(foreach corner,$(HANDOFF_CORNERS),pingo_dil_$(corner).lib pingo_dil_shift_$(corner).lib pingo_dil_$(corner).spef)
HANDOFF = $(foreach level,lane_partition pingo_dil,$(addprefix $(HANDOFF_DIR)/$(level)/, \
  $(level).gds $(HANDOFF_VIEWS_$(level))))

$(addprefix $(HANDOFF_DIR)/lane_partition/,$(HANDOFF_VIEWS_lane_partition)): $(HANDOFF_DIR)/lane_partition/%: $(FLAT_VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

define handoff_copy
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach level,lane_partition pingo_dil, \
  $(eval $(call handoff_copy,$(HANDOFF_DIR)/$(level)/$(level).gds,$(FLAT_BUILD)/$(level)/final.gds)))
$(eval $(call handoff_copy,$(HANDOFF_DIR)/pingo_dil/pingo_dil.v,$(FLAT_DIR)/pingo_dil/pingo_dil.v))

$(HANDOFF_DIR)/pingo_dil/pingo_dil_%.spef: $(FLAT_DIR)/pingo_dil/pingo_dil.spef $(FLAT_DIR)/pingo_dil/pingo_dil.spef.faults
	@mkdir -p $(@D)
	@grep -qx none $(FLAT_DIR)/pingo_dil/pingo_dil.spef.faults || { echo "$< was extracted despite faults of the layout"; exit 1; }
	cp $< $@

# Views of the top, written from the finished database.
top_view = LEVEL=pingo_dil VIEW=$(1) CORNER=$(2) STAGE_IN=$(FLAT_BUILD)/pingo_dil/finished.odb \
  SDC=constraints/pingo_dil.func.sdc LIBERTY="$(call liberty,$(2))" VIEW_DIR=$(FLAT_VIEWS) \
  VIEW_SPEF=$(FLAT_DIR)/pingo_dil/pingo_dil.spef VIEW_OUT=$(HANDOFF_DIR)/pingo_dil

# Liberty of a mode and corner, named pingo_dil_ss for func and
# pingo_dil_shift_ss for shift. The shift session keeps the copy of the
# constraints that it read beside its log.
define top_liberty_rules
$(HANDOFF_DIR)/stamps/pingo_dil_view_$(3): $(FLAT_BUILD)/pingo_dil/finished.odb $(FLAT_DIR)/pingo_dil/pingo_dil.spef \
  $(FLAT_VIEWS)/lane_partition_$(2).lib flow/pingo_dil/views.tcl constraints/pingo_dil.$(1).sdc FORCE
	$$(call flat_stamp,)

$(HANDOFF_DIR)/pingo_dil/pingo_dil_$(3).lib: $(HANDOFF_DIR)/stamps/pingo_dil_view_$(3)
	@mkdir -p $$(@D) $(HANDOFF_DIR)/logs
	$(call top_view,$(2),$(call upper_corner,$(2))) VIEW_MODE=$(1) SHIFT_SDC=constraints/pingo_dil.shift.sdc \
	  VIEW_SDC_COPY=$(HANDOFF_DIR)/logs/pingo_dil_$(3).sdc $(PNR) flow/pingo_dil/views.tcl 2>&1 | tee $(HANDOFF_DIR)/logs/pingo_dil_$(3).log
endef

$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call top_liberty_rules,func,$(corner),$(corner))) \
  $(eval $(call top_liberty_rules,shift,$(corner),shift_$(corner))))

$(HANDOFF_DIR)/stamps/pingo_dil_lef: $(FLAT_BUILD)/pingo_dil/finished.odb flow/pingo_dil/views.tcl \
  flow/pingo_dil/abstract.tcl FORCE
	$(call flat_stamp,)

# The abstract is written with every used layer obstructed whole, and its
# M7 obstruction is then cut down to the top's own M7 metal.
$(HANDOFF_DIR)/pingo_dil/pingo_dil.lef: $(HANDOFF_DIR)/stamps/pingo_dil_lef
	@mkdir -p $(@D) $(HANDOFF_DIR)/logs
	$(call top_view,lef,SS) $(PNR) flow/pingo_dil/views.tcl 2>&1 | tee $(HANDOFF_DIR)/logs/pingo_dil_lef.log
	$(call top_view,lef,SS) $(PNR) flow/pingo_dil/abstract.tcl 2>&1 | tee -a $(HANDOFF_DIR)/logs/pingo_dil_lef.log

# RESERVED TRACKS
# The floorplan leaves every third M7 track to the chip, from the third
# track of the DEF's grid on. The check fails when an M7 shape of the
# top's abstract comes closer to one's centre line than half the least
# width plus the least spacing.
RESERVED_TRACKS = python3 scripts/check_reserved_tracks.py --layer M7 --period 3 --first 2

$(HANDOFF_DIR)/logs/reserved_tracks.passed: $(HANDOFF_DIR)/pingo_dil/pingo_dil.lef $(FLAT_BUILD)/pingo_dil/final.def \
  scripts/check_reserved_tracks.py
	@mkdir -p $(HANDOFF_DIR)/logs
	$(RESERVED_TRACKS) --lef $< --macro pingo_dil --tech-lef $(TECH_LEF) --def $(FLAT_BUILD)/pingo_dil/final.def \
	  | tee $(HANDOFF_DIR)/logs/reserved_tracks.log
	touch $@

reserved-tracks: $(HANDOFF_DIR)/logs/reserved_tracks.passed

RESERVED_CASES = tests/cases/reserved_tracks
RESERVED_CASE = $(RESERVED_TRACKS) --macro block --tech-lef $(RESERVED_CASES)/tech.lef --def $(RESERVED_CASES)/block.def

reserved-tracks-selftest:
	$(call expect,reserved_good,0,^PASS  none of the 8 reserved M7 tracks touched,$(RESERVED_CASE) --lef $(RESERVED_CASES)/good.lef)
	$(call expect,reserved_whole,1,^MISS  8 of the 8 reserved M7 tracks touched,$(RESERVED_CASE) --lef $(RESERVED_CASES)/whole.lef)
	$(call expect,reserved_near,1,^MISS  track at 0.144 um: obstruction 0.065,$(RESERVED_CASE) --lef $(RESERVED_CASES)/near.lef)
	$(call expect,reserved_pin,1,^MISS  track at 0.336 um: pin,$(RESERVED_CASE) --lef $(RESERVED_CASES)/pin.lef)
	$(call expect,reserved_cut,2,^FAIL  the check cannot run: .*MACRO block has no END,$(RESERVED_CASE) --lef $(RESERVED_CASES)/cut.lef)
	$(call expect,reserved_garbled,2,^FAIL  the check cannot run: .*cannot read a RECT,$(RESERVED_CASE) --lef $(RESERVED_CASES)/garbled.lef)
	$(call expect,reserved_no_m7,2,^FAIL  the check cannot run: .*has no shape on M7,$(RESERVED_CASE) --lef $(RESERVED_CASES)/no_m7.lef)
	$(call expect,reserved_no_macro,2,^FAIL  the check cannot run: .*no MACRO pingo_dil,$(RESERVED_TRACKS) --macro pingo_dil --tech-lef $(RESERVED_CASES)/tech.lef --def $(RESERVED_CASES)/block.def --lef $(RESERVED_CASES)/good.lef)
	@echo "selftest: every reserved track case behaved"

handoff: $(HANDOFF) reserved-tracks
	@ls -l $(HANDOFF_DIR)/lane_partition $(HANDOFF_DIR)/pingo_dil

.PHONY: flat-timing clock-hierarchy flat-timing-selftest handoff reserved-tracks reserved-tracks-selftest

# HAND-OFF CONSTRAINTS
# The committed constraints source the sign-off's procedures, which set each
# port budget against a register's clock pin at the mean clock arrival. A
# session on each level's finished layout and parasitics reads them as the
# sign-off does and writes them out with those reference pins, one file a
# mode and corner, because the pin nearest the mean differs between corners.
# A fresh session reads each written file back, without the procedures, and
# must find the committed file's worst setup and hold slack to 0.1 ps before
# the file enters the hand-off. The written files carry the committed files'
# comments on their clocks, budgets, exceptions, case analysis and derates.
HANDOFF_SDC_DIR ?= build/handoff_sdc
HANDOFF_SDC_LEVELS ?= lane_partition pingo_dil
HANDOFF_SDC_MODES ?= func shift
HANDOFF_SDC_CORNERS ?= SS TT FF

# A sed script applied to every written file before it is read back, for
# the selftest. It must change the file.
HANDOFF_SDC_EDIT ?=

handoff_sdc_liberty_lane_partition = $(call liberty,$(1))
handoff_sdc_liberty_pingo_dil = $(call liberty,$(1)) $(FLAT_VIEWS)/lane_partition_$(call lower_corner,$(1)).lib
handoff_sdc_spef_lane_partition = $(FLAT_VIEWS)/lane_partition_$(call lower_corner,$(1)).spef
handoff_sdc_spef_pingo_dil = $(FLAT_DIR)/pingo_dil/pingo_dil.spef
handoff_sdc_file = $(HANDOFF_SDC_DIR)/$(1)/$(1).$(2).$(call lower_corner,$(3)).sdc
handoff_sdc_session = HANDOFF_LIBERTY="$(call handoff_sdc_liberty_$(1),$(3))" \
  HANDOFF_DATABASE=$(FLAT_BUILD)/$(1)/finished.odb HANDOFF_SPEF=$(call handoff_sdc_spef_$(1),$(3)) \
  HANDOFF_RAW=$(HANDOFF_SDC_DIR)/$(1)/$(2)_$(3).raw.sdc

define handoff_sdc_rules
$(HANDOFF_SDC_DIR)/stamps/$(1)_$(2)_$(3): $(FLAT_BUILD)/$(1)/finished.odb $(call handoff_sdc_spef_$(1),$(3)) \
  $(call handoff_sdc_liberty_$(1),$(3)) constraints/$(1).$(2).sdc scripts/handoff_sdc.tcl scripts/handoff_comments.tcl \
  $(HANDOFF_SDC_EDIT) FORCE
	$$(call flat_stamp,$(HANDOFF_SDC_EDIT))

$(call handoff_sdc_file,$(1),$(2),$(3)) $(HANDOFF_SDC_DIR)/$(1)/$(2)_$(3).committed &: $(HANDOFF_SDC_DIR)/stamps/$(1)_$(2)_$(3)
	@mkdir -p $(HANDOFF_SDC_DIR)/$(1)/logs
	HANDOFF_ROLE=write HANDOFF_SDC=constraints/$(1).$(2).sdc HANDOFF_RESULT=$(HANDOFF_SDC_DIR)/$(1)/$(2)_$(3).committed \
	  HANDOFF_CALLS=$(HANDOFF_SDC_DIR)/$(1)/$(2)_$(3).calls $(call handoff_sdc_session,$(1),$(2),$(3)) \
	  $(PNR) scripts/handoff_sdc.tcl > $(HANDOFF_SDC_DIR)/$(1)/logs/$(2)_$(3)_write.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_SDC_DIR)/$(1)/logs/$(2)_$(3)_write.log; exit 1; }
	tclsh scripts/handoff_comments.tcl constraints/$(1).$(2).sdc $(HANDOFF_SDC_DIR)/$(1)/$(2)_$(3).calls \
	  $(HANDOFF_SDC_DIR)/$(1)/$(2)_$(3).raw.sdc $(call handoff_sdc_file,$(1),$(2),$(3)) $(1) $(2) $(3)
	$(if $(HANDOFF_SDC_EDIT),sed -f $(HANDOFF_SDC_EDIT) $(call handoff_sdc_file,$(1),$(2),$(3)) \
	  > $(call handoff_sdc_file,$(1),$(2),$(3)).edited \
	  && ! cmp -s $(call handoff_sdc_file,$(1),$(2),$(3)).edited $(call handoff_sdc_file,$(1),$(2),$(3)) \
	  && mv $(call handoff_sdc_file,$(1),$(2),$(3)).edited $(call handoff_sdc_file,$(1),$(2),$(3)))

$(HANDOFF_SDC_DIR)/$(1)/$(2)_$(3).written: $(call handoff_sdc_file,$(1),$(2),$(3)) $(HANDOFF_SDC_DIR)/stamps/$(1)_$(2)_$(3)
	HANDOFF_ROLE=read HANDOFF_SDC=$$< HANDOFF_RESULT=$$@ $(call handoff_sdc_session,$(1),$(2),$(3)) \
	  $(PNR) scripts/handoff_sdc.tcl > $(HANDOFF_SDC_DIR)/$(1)/logs/$(2)_$(3)_read.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_SDC_DIR)/$(1)/logs/$(2)_$(3)_read.log; exit 1; }
endef

$(foreach level,$(HANDOFF_SDC_LEVELS),$(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS), \
  $(eval $(call handoff_sdc_rules,$(level),$(mode),$(corner))))))

HANDOFF_SDC_RESULTS = $(foreach level,$(HANDOFF_SDC_LEVELS),$(foreach mode,$(HANDOFF_SDC_MODES), \
  $(foreach corner,$(HANDOFF_SDC_CORNERS),$(addprefix $(HANDOFF_SDC_DIR)/$(level)/$(mode)_$(corner),.committed .written))))

$(HANDOFF_SDC_DIR)/check.rpt: $(HANDOFF_SDC_RESULTS) scripts/handoff_check.tcl
	tclsh scripts/handoff_check.tcl $@ $(HANDOFF_SDC_RESULTS)

handoff-sdc: $(HANDOFF_SDC_DIR)/check.rpt

# The hand-off takes the written files only once every one has passed. The
# copies of the committed files that earlier hand-offs held are removed,
# since no timer but the sign-off's can read them.
define handoff_sdc_copy
$(HANDOFF_DIR)/$(1)/$(1).$(2).$(3).sdc: $(HANDOFF_SDC_DIR)/$(1)/$(1).$(2).$(3).sdc $(HANDOFF_SDC_DIR)/check.rpt
	@mkdir -p $$(@D)
	rm -f $(HANDOFF_DIR)/$(1)/$(1).$(2).sdc
	cp $$< $$@
endef

HANDOFF_SDC = $(foreach level,lane_partition pingo_dil,$(foreach mode,func shift,$(foreach corner,ss tt ff, \
  $(HANDOFF_DIR)/$(level)/$(level).$(mode).$(corner).sdc)))

$(foreach level,lane_partition pingo_dil,$(foreach mode,func shift,$(foreach corner,ss tt ff, \
  $(eval $(call handoff_sdc_copy,$(level),$(mode),$(corner))))))

handoff: $(HANDOFF_SDC)

# SELFTEST
# The partition in functional mode at the slow corner, first as it is,
# which must pass, then with one fault a case, each of which must fail with
# its own message.
HANDOFF_SDC_TEST_DIR = $(HANDOFF_SDC_DIR)/selftest
HANDOFF_SDC_CASES = tests/cases/handoff_sdc
handoff_sdc_test = $(MAKE) --no-print-directory handoff-sdc HANDOFF_SDC_DIR=$(HANDOFF_SDC_TEST_DIR)/$(1) \
  HANDOFF_SDC_LEVELS=lane_partition HANDOFF_SDC_MODES=func HANDOFF_SDC_CORNERS=SS $(2) > $(HANDOFF_SDC_TEST_DIR)/$(1).log 2>&1
handoff_sdc_fails = ! $(call handoff_sdc_test,$(1),$(2)) && grep -q "$(3)" $(HANDOFF_SDC_TEST_DIR)/$(1).log \
  && echo "$(1): failed as it should"

handoff-sdc-selftest:
	rm -rf $(HANDOFF_SDC_TEST_DIR)
	mkdir -p $(HANDOFF_SDC_TEST_DIR)
	$(call handoff_sdc_test,baseline,) || { tail -n 20 $(HANDOFF_SDC_TEST_DIR)/baseline.log; exit 1; }
	@echo "baseline: passed"
	$(call handoff_sdc_fails,budget,HANDOFF_SDC_EDIT=$(HANDOFF_SDC_CASES)/budget.sed,FAIL lane_partition func SS: setup slack)
	grep -q "FAIL lane_partition func SS: the timer's constraints differ" $(HANDOFF_SDC_TEST_DIR)/budget.log
	$(call handoff_sdc_fails,procedures,HANDOFF_SDC_EDIT=$(HANDOFF_SDC_CASES)/procedures.sed,sources another file)
	$(call handoff_sdc_fails,broken,HANDOFF_SDC_EDIT=$(HANDOFF_SDC_CASES)/broken.sed,can.t be read to its end)
	mkdir -p $(HANDOFF_SDC_TEST_DIR)/missing/lane_partition
	cp $(HANDOFF_SDC_TEST_DIR)/baseline/lane_partition/func_SS.committed $(HANDOFF_SDC_TEST_DIR)/missing/lane_partition
	grep -v hold $(HANDOFF_SDC_TEST_DIR)/baseline/lane_partition/func_SS.written \
	  > $(HANDOFF_SDC_TEST_DIR)/missing/lane_partition/func_SS.written
	! tclsh scripts/handoff_check.tcl $(HANDOFF_SDC_TEST_DIR)/missing/check.rpt \
	  $(addprefix $(HANDOFF_SDC_TEST_DIR)/missing/lane_partition/func_SS,.committed .written) > $(HANDOFF_SDC_TEST_DIR)/missing.log
	grep -q "no hold figure with the written constraints" $(HANDOFF_SDC_TEST_DIR)/missing.log
	@echo "HAND-OFF CONSTRAINTS SELFTEST PASS"

.PHONY: handoff-sdc handoff-sdc-selftest

# HOLD GROUPS
# Worst hold slack of each group of paths that hold bites on, in one
# session per level, mode and corner on the sign-off's own layout,
# libraries and parasitics, and the hold cells of each level classed by the
# paths that they serve. A session fails unless its worst hold slack is the
# sign-off's own to 0.1 ps. HOLD_SIGNOFF names the sign-off's output folder
# and HOLD_BUILD the build whose partition views the top reads. The full
# path through each pin in HOLD_PATHS is added to the reports.
HOLD_SIGNOFF ?= build/signoff
HOLD_BUILD ?= build
HOLD_DIR ?= build/hold
HOLD_LEVELS ?= lane_partition pingo_dil
HOLD_MODES ?= func shift
HOLD_CORNERS ?= SS TT FF

# The sign-off's mended copy of a Liberty file where it made one.
hold_liberty = $(foreach library,$(call liberty,$(2)) $(if $(filter pingo_dil,$(1)), \
  $(HOLD_BUILD)/lane_partition/views/lane_partition_$(call lower_corner,$(2)).lib), \
  $(firstword $(wildcard $(HOLD_SIGNOFF)/$(1)/liberty$(abspath $(library))) $(library)))

define hold_session_rules
$(HOLD_DIR)/$(1)/$(2)_$(3).rpt: $(HOLD_SIGNOFF)/$(1)/layout/final.odb $(HOLD_SIGNOFF)/$(1)/parasitics/$(3).spef \
  $(HOLD_SIGNOFF)/$(1)/timing/$(2)/$(3)/sta.tsv constraints/$(1).$(2).sdc scripts/hold_groups.tcl
	@mkdir -p $(HOLD_DIR)/$(1)/logs
	HOLD_LEVEL=$(1) HOLD_MODE=$(2) HOLD_CORNER=$(3) HOLD_OUT=$(HOLD_DIR)/$(1) \
	  HOLD_DATABASE=$(HOLD_SIGNOFF)/$(1)/layout/final.odb HOLD_SPEF=$(HOLD_SIGNOFF)/$(1)/parasitics/$(3).spef \
	  HOLD_LIBERTY="$(call hold_liberty,$(1),$(3))" HOLD_SDC=constraints/$(1).$(2).sdc \
	  HOLD_REFERENCE=$(HOLD_SIGNOFF)/$(1)/timing/$(2)/$(3)/sta.tsv HOLD_PATHS="$(HOLD_PATHS)" \
	  openroad -no_splash -no_init -threads 1 -exit scripts/hold_groups.tcl > $(HOLD_DIR)/$(1)/logs/$(2)_$(3).log 2>&1 \
	  || { tail -n 20 $(HOLD_DIR)/$(1)/logs/$(2)_$(3).log; exit 1; }
endef

$(foreach level,$(HOLD_LEVELS),$(foreach mode,$(HOLD_MODES),$(foreach corner,$(HOLD_CORNERS), \
  $(eval $(call hold_session_rules,$(level),$(mode),$(corner))))))

$(HOLD_DIR)/%/cells.rpt: $(foreach mode,$(HOLD_MODES),$(HOLD_DIR)/%/$(mode)_FF.rpt)
	HOLD_CELLS="$(foreach mode,$(HOLD_MODES),$(HOLD_DIR)/$*/$(mode)_FF.cells)" HOLD_OUT=$@ tclsh scripts/hold_groups.tcl

hold-groups: $(foreach level,$(HOLD_LEVELS),$(HOLD_DIR)/$(level)/cells.rpt \
  $(foreach mode,$(HOLD_MODES),$(foreach corner,$(HOLD_CORNERS),$(HOLD_DIR)/$(level)/$(mode)_$(corner).rpt)))
	@for level in $(HOLD_LEVELS); do cat $(HOLD_DIR)/$$level/*_*.rpt $(HOLD_DIR)/$$level/cells.rpt; done

.PHONY: hold-groups

# LANE PINS
# The flat sessions of flat-timing for the top, with the worst hold path
# from each lane port, the full path from each port in LANE_PIN and, in
# func, each lane clock's mean arrival at its registers.
LANE_PIN ?= lane2_valid

define lane_pin_rules
$(FLAT_DIR)/pingo_dil/lane_pins_$(1)_$(2).rpt: $(FLAT_DIR)/stamps/pingo_dil_$(1)_$(2) scripts/lane_pin_hold.tcl
	@mkdir -p $(FLAT_DIR)/pingo_dil/logs $(FLAT_DIR)/lane_pins
	FLAT_LEVEL=pingo_dil FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBERTY="$(call flat_liberty,$(2))" \
	  FLAT_NETLISTS="$(FLAT_NETLISTS_pingo_dil)" FLAT_SPEF=$(call flat_spef_pingo_dil,$(2)) \
	  FLAT_PARTITION=lane_partition FLAT_PARTITION_SPEF=$(call flat_spef_lane_partition,$(2)) \
	  FLAT_SDC=constraints/pingo_dil.$(1).sdc FLAT_PARTITION_SDC=constraints/lane_partition.$(1).sdc \
	  FLAT_OVERLAY="$(FLAT_OVERLAY)" FLAT_LIMITS="$(FLAT_LIMITS)" FLAT_MACROS="$(FLAT_MACROS)" \
	  FLAT_REPORT=$(FLAT_DIR)/lane_pins/$(1)_$(2).rpt FLAT_RESULT=$(FLAT_DIR)/lane_pins/$(1)_$(2).result \
	  LANE_PIN="$(LANE_PIN)" LANE_PIN_REPORT=$$@ \
	  $(PNR) scripts/lane_pin_hold.tcl > $(FLAT_DIR)/pingo_dil/logs/lane_pins_$(1)_$(2).log 2>&1 \
	  || { tail -n 20 $(FLAT_DIR)/pingo_dil/logs/lane_pins_$(1)_$(2).log; exit 1; }
endef

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call lane_pin_rules,$(mode),$(corner)))))

lane-pins: $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/pingo_dil/lane_pins_$(mode)_$(corner).rpt))
	@head -n 14 $^
	@grep -H -A 8 "^mean clock arrival" $(filter %_func_SS.rpt %_func_TT.rpt %_func_FF.rpt,$^)

.PHONY: lane-pins

# BREAKDOWN
# Power at TT on the workload and standard-cell area of both levels by
# role and unit, and the top's repair buffers by the stage that added them
# and the nets that they repeat, from a sign-off's outputs and the build's
# stage databases. BREAKDOWN_SIGNOFF and BREAKDOWN_BUILD point at another
# run; nothing is written there. The databases are read, never named as
# prerequisites, so that make never starts the flow from here.
BREAKDOWN_SIGNOFF ?= build/signoff
BREAKDOWN_BUILD ?= build
BREAKDOWN_DIR ?= build/breakdown
BREAKDOWN_STAGES = floorplan macros pins grid swapped global stitched placed cts detailed eco finished
BREAKDOWN_LOGS = placed cts detailed eco
BREAKDOWN = python3 scripts/breakdown.py --power-settings signoff/pingo_dil.power.toml --messages tools/repair_messages.tsv

breakdown:
	@mkdir -p $(BREAKDOWN_DIR)/stages
	@for stage in $(BREAKDOWN_STAGES); do \
	  STAGE_DATABASE=$(BREAKDOWN_BUILD)/pingo_dil/$$stage.odb STAGE_CELLS=$(BREAKDOWN_DIR)/stages/$$stage.cells \
	    $(PNR) scripts/stage_cells.tcl > $(BREAKDOWN_DIR)/stages/$$stage.log 2>&1 \
	    || { echo "breakdown: the cells of the stage $$stage can't be listed"; tail -n 5 $(BREAKDOWN_DIR)/stages/$$stage.log; exit 1; }; \
	done
	$(BREAKDOWN) --signoff $(BREAKDOWN_SIGNOFF) $(LAYOUT_LEFS) --lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
	  --lef $(BREAKDOWN_BUILD)/lane_partition/views/lane_partition.lef \
	  $(foreach stage,$(BREAKDOWN_STAGES),--stage $(stage)=$(BREAKDOWN_DIR)/stages/$(stage).cells) \
	  $(foreach stage,$(BREAKDOWN_LOGS),--log $(stage)=$(BREAKDOWN_BUILD)/pingo_dil/logs/$(stage).log) \
	  | tee $(BREAKDOWN_DIR)/breakdown.txt

# The selftest reads a small made-up sign-off folder of both levels, first
# as it is, then with one fault a case, each of which must fail with its
# own message.
BREAKDOWN_CASES = tests/cases/breakdown
BREAKDOWN_TEST_DIR = $(BREAKDOWN_DIR)/selftest
BREAKDOWN_CASE = $(BREAKDOWN) --lef $(BREAKDOWN_CASES)/cells.lef \
  $(foreach stage,synth placed routed,--stage $(stage)=$(BREAKDOWN_CASES)/$(stage).cells) \
  --log routed=$(BREAKDOWN_CASES)/routed.log --messages $(BREAKDOWN_CASES)/messages.tsv

breakdown-selftest:
	rm -rf $(BREAKDOWN_TEST_DIR)
	mkdir -p $(BREAKDOWN_TEST_DIR)
	cp -r $(BREAKDOWN_CASES)/signoff $(BREAKDOWN_TEST_DIR)/good
	$(call expect,breakdown_good,0,^  power mW +16\.500 +16\.500 +\+0\.0000,$(BREAKDOWN_CASE) --signoff $(BREAKDOWN_TEST_DIR)/good)
	grep -Eq '^  crossbar, from the bank read registers +- +1 +1 +1.0 +0.100' $(SELFTEST_DIR)/breakdown_good.log
	cp -r $(BREAKDOWN_TEST_DIR)/good $(BREAKDOWN_TEST_DIR)/column
	sed -i '1s/leakage_w/leakage/' $(BREAKDOWN_TEST_DIR)/column/pingo_dil/power/instances.tsv
	$(call expect,breakdown_column,2,^FAIL  the breakdown cannot be made: .*no column leakage_w,$(BREAKDOWN_CASE) --signoff $(BREAKDOWN_TEST_DIR)/column)
	cp -r $(BREAKDOWN_TEST_DIR)/good $(BREAKDOWN_TEST_DIR)/line
	echo "u_cut	BUFx2_ASAP7_75t_R	1e-6" >> $(BREAKDOWN_TEST_DIR)/line/lane_partition/power/instances.tsv
	$(call expect,breakdown_line,2,^FAIL  the breakdown cannot be made: .*instances.tsv:[0-9]+: cannot read .u_cut,$(BREAKDOWN_CASE) --signoff $(BREAKDOWN_TEST_DIR)/line)
	cp -r $(BREAKDOWN_TEST_DIR)/good $(BREAKDOWN_TEST_DIR)/missing
	rm $(BREAKDOWN_TEST_DIR)/missing/lane_partition/report.json
	$(call expect,breakdown_missing,2,^FAIL  the breakdown cannot be made: cannot read .*report.json,$(BREAKDOWN_CASE) --signoff $(BREAKDOWN_TEST_DIR)/missing)
	cp -r $(BREAKDOWN_TEST_DIR)/good $(BREAKDOWN_TEST_DIR)/figure
	sed -i 's/"cell_area_um2"/"area_um2"/' $(BREAKDOWN_TEST_DIR)/figure/pingo_dil/report.json
	$(call expect,breakdown_figure,2,^FAIL  the breakdown cannot be made: .*no figure cell_area_um2,$(BREAKDOWN_CASE) --signoff $(BREAKDOWN_TEST_DIR)/figure)
	$(call expect,breakdown_log,2,^FAIL  the breakdown cannot be made: .*synth.cells: no repair figure,$(BREAKDOWN_CASE) --signoff $(BREAKDOWN_TEST_DIR)/good --log placed=$(BREAKDOWN_CASES)/synth.cells)
	@echo "BREAKDOWN SELFTEST PASS"

.PHONY: breakdown breakdown-selftest

# SHIFT EXCEPTIONS
# Every hold exception of the partition's shift mode that ends at register
# pins, judged on the finished netlist: each named pin must be one that its
# cell's Liberty function ignores under the mode's case analysis. The
# selftest runs on the placed netlist, as it is and with one fault a case,
# each of which must fail with its own message.
EXCEPTIONS_DIR = $(BUILD_ROOT)/lane_partition/exceptions
EXCEPTIONS_LIBERTY = $(call liberty,FF)
EXCEPTIONS_CASES = tests/cases/shift_exceptions
exceptions_run = mkdir -p $(EXCEPTIONS_DIR)/$(2) && \
  EXCEPTIONS_DATABASE=$(1) EXCEPTIONS_LIBERTY="$(EXCEPTIONS_LIBERTY)" EXCEPTIONS_SDC=constraints/lane_partition.shift.sdc \
  EXCEPTIONS_OVERLAY="$(3)" EXCEPTIONS_OUT=$(EXCEPTIONS_DIR)/$(2)/pins.tsv \
  $(PNR) scripts/shift_exceptions.tcl > $(EXCEPTIONS_DIR)/$(2)/session.log 2>&1 && \
  python3 scripts/shift_exceptions.py --pins $(EXCEPTIONS_DIR)/$(2)/pins.tsv --liberty $(EXCEPTIONS_LIBERTY) \
    --report $(EXCEPTIONS_DIR)/$(2)/report.txt
exceptions_fail = ! { $(call exceptions_run,$(1),selftest/$(2),$(EXCEPTIONS_CASES)/$(2).sdc); } && \
  grep -q "$(3)" $(EXCEPTIONS_DIR)/selftest/$(2)/* && echo "$(2): failed as it should"

shift-exceptions: $(BUILD_ROOT)/lane_partition/finished.odb
	$(call exceptions_run,$<,finished,) || { tail -n 5 $(EXCEPTIONS_DIR)/finished/session.log; exit 1; }

shift-exceptions-selftest: $(BUILD_ROOT)/lane_partition/placed.odb
	rm -rf $(EXCEPTIONS_DIR)/selftest
	$(call exceptions_run,$<,selftest/baseline,) || { tail -n 5 $(EXCEPTIONS_DIR)/selftest/baseline/session.log; exit 1; }
	@echo "baseline: passed"
	@$(call exceptions_fail,$<,scan_en_low,reads D with .*SE=0)
	@$(call exceptions_fail,$<,scan_in_pins,reads SI with .*SE=1)
	@$(call exceptions_fail,$<,whole_cells,reads SI with .*SE=1)
	@$(call exceptions_fail,$<,clock_end,names no end pins alone)
	@echo "SHIFT EXCEPTIONS SELFTEST PASS"

.PHONY: shift-exceptions shift-exceptions-selftest
