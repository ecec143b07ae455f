PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_DIR ?= /opt/signoff

# With SCAN=0 the scan stages are passed over and everything is built under
# build/flowtest, so that experiments never mix with the flow's results.
SCAN ?= 1
BUILD_ROOT = $(if $(filter 1,$(SCAN)),build,build/flowtest)

empty :=
space := $(empty) $(empty)
comma := ,
quoted_list = $(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))

# LIBRARIES
# Synthesis and layout take the LVT and RVT cells of one corner. The
# register file has a typical view only, which serves every corner.
cell_liberty = $(foreach vt,LVT RVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib))
MACRO_LIBERTY = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
liberty = $(call cell_liberty,$(1)) $(MACRO_LIBERTY)

# The platform's bar on small drives, and DFFHQx4, which has no scan twin.
# Synthesis also leaves scan flops to the swap.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*
SYNTH_DONT_USE = $(DONT_USE) SDF*

export PLATFORM_DIR SIGNOFF_DIR THREADS DONT_USE
export FLOW_DIR = flow

# LEVELS
RTL_lane_partition = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/partition/*.sv))
RTL_pingo_dil = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
CLOCKS_lane_partition = core_clk lane_clk scan_clk

# The top reads the partition as a block through its views, so the top's
# first run builds the partition to its finished layout and writes them.
VIEW_DIR = $(BUILD_ROOT)/lane_partition/views
VIEW_SOURCE = $(BUILD_ROOT)/lane_partition/finished.odb
VIEW_LIBERTY = $(foreach corner,ss tt ff,$(VIEW_DIR)/lane_partition_$(corner).lib)
VIEWS = $(VIEW_DIR)/lane_partition.lef $(VIEW_LIBERTY)
VIEW_SPEF = $(foreach corner,ss tt ff,$(VIEW_DIR)/lane_partition_$(corner).spef)
VIEWS_pingo_dil = $(VIEWS)
SYNTH_LIBERTY_lane_partition = $(call liberty,SS)
SYNTH_LIBERTY_pingo_dil = $(call liberty,SS) $(VIEW_DIR)/lane_partition_ss.lib

# A stage reads the database of the stage before it and writes its own.
SCAN_STAGES = $(if $(filter 1,$(SCAN)),,swapped stitched)
STAGES_lane_partition = $(filter-out $(SCAN_STAGES),floorplan pins grid swapped global stitched placed cts routed eco finished)
STAGES_pingo_dil = $(filter-out $(SCAN_STAGES),floorplan macros pins grid swapped global stitched placed routed)
inputs = synth $(wordlist 2,$(words $(1)),x $(1))
stage_pairs = $(join $(STAGES_$(1)),$(addprefix :,$(call inputs,$(STAGES_$(1)))))
input_file = $(BUILD_ROOT)/$(1)/$(if $(filter synth,$(2)),synth.v,$(2).odb)

# A level's own script for a stage, else the common one, and the scripts
# that it reads besides the common ones.
script = $(firstword $(wildcard flow/$(1)/$(2).tcl) flow/common/$(2).tcl)
COMMON_TCL = flow/common/open.tcl flow/common/report.tcl
READS_floorplan = flow/common/geometry.tcl
READS_swapped = flow/common/scan_swap.tcl
READS_stitched = flow/common/scan_stitch.tcl
READS_eco = flow/common/margins.tcl

# From the clock tree on, the partition is timed in both modes at the slow
# and fast corners.
SCENE_TCL = flow/common/scenes.tcl flow/common/scene_report.tcl constraints/lane_partition.shift.sdc
READS_lane_partition_cts = $(SCENE_TCL)
READS_lane_partition_routed = $(SCENE_TCL)
READS_lane_partition_eco = $(SCENE_TCL)
READS_lane_partition_finished = $(SCENE_TCL)

# CONTENT STAMPS
# A stamp holds the sums of a step's inputs and is rewritten only when one
# of them changes, so a touched file redoes nothing.
define stamp
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

.DELETE_ON_ERROR:
.SECONDARY:
SHELL = bash
.SHELLFLAGS = -o pipefail -c

# Environment of a layout session.
session = LEVEL=$(1) STAGE=$(2) STAGE_IN=$(3) BUILD_DIR=$(BUILD_ROOT)/$(1) \
  SDC=constraints/$(1).func.sdc LIBERTY="$(call liberty,$(or $(4),SS))" LIBERTY_FAST="$(call liberty,FF)" \
  VIEW_DIR=$(VIEW_DIR) CORNER=$(or $(4),SS)

# SYNTHESIS
define synthesis_rules
$(BUILD_ROOT)/$(1)/stamps/synth: $(RTL_$(1)) constraints/$(1).func.sdc $(SYNTH_SCRIPT) $(SYNTH_LIBERTY_$(1)) FORCE
	$$(stamp)

$(BUILD_ROOT)/$(1)/synth.v: $(BUILD_ROOT)/$(1)/stamps/synth
	@mkdir -p $(BUILD_ROOT)/$(1)/logs $(BUILD_ROOT)/$(1)/reports
	rm -rf $(BUILD_ROOT)/$(1)/stages
	LEVEL=$(1) SYNTH_RTL="$(RTL_$(1))" SYNTH_SDC=constraints/$(1).func.sdc \
	  SYNTH_LIBERTY="$(SYNTH_LIBERTY_$(1))" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  SYNTH_OUT=$$@ SYNTH_STAGES=$(BUILD_ROOT)/$(1)/stages SYNTH_REPORTS=$(BUILD_ROOT)/$(1)/reports \
	  $(SYNTH_RUN) 2>&1 | tee $(BUILD_ROOT)/$(1)/logs/synth.log

$(1)-synth: $(BUILD_ROOT)/$(1)/synth.v
endef

# LAYOUT STAGES
define stage_rules
$(BUILD_ROOT)/$(1)/stamps/$(2): $(call input_file,$(1),$(3)) $(call script,$(1),$(2)) $(READS_$(2)) $(READS_$(1)_$(2)) $(COMMON_TCL) \
  constraints/$(1).func.sdc $(VIEWS_$(1)) FORCE
	$$(stamp)

$(BUILD_ROOT)/$(1)/$(2).odb: $(BUILD_ROOT)/$(1)/stamps/$(2)
	@mkdir -p $(BUILD_ROOT)/$(1)/logs $(BUILD_ROOT)/$(1)/reports
	$(call session,$(1),$(2),$(call input_file,$(1),$(3))) $(PNR) $(call script,$(1),$(2)) 2>&1 | tee $(BUILD_ROOT)/$(1)/logs/$(2).log

$(1)-$(2): $(BUILD_ROOT)/$(1)/$(2).odb
endef

$(foreach level,lane_partition pingo_dil,$(eval $(call synthesis_rules,$(level))))
$(foreach level,lane_partition pingo_dil,$(foreach pair,$(call stage_pairs,$(level)), \
  $(eval $(call stage_rules,$(level),$(firstword $(subst :, ,$(pair))),$(lastword $(subst :, ,$(pair)))))))

lane_partition-place: lane_partition-placed
pingo_dil-place: pingo_dil-placed
pingo_dil-grt: pingo_dil-routed

# PARTITION VIEWS
# One session a corner, so that no view takes another corner's delays. The
# LEF and netlist are written with the slow corner's libraries.
upper_corner = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))
view_corner = $(if $(filter lef,$(1)),SS,$(call upper_corner,$(1)))

# Each stamp is named as a target. A stamp that only a pattern rule makes is
# an intermediate file, which make judges by its prerequisites, FORCE among
# them, so the views behind it would be redone on every call.
define view_stamp_rules
$(BUILD_ROOT)/lane_partition/stamps/view_$(1): $(VIEW_SOURCE) flow/lane_partition/views.tcl $(COMMON_TCL) \
  constraints/lane_partition.func.sdc $(call liberty,$(call view_corner,$(1))) FORCE
	$$(stamp)
endef

$(foreach view,ss tt ff lef,$(eval $(call view_stamp_rules,$(view))))

$(VIEW_DIR)/lane_partition_%.lib $(VIEW_DIR)/lane_partition_%.spef: $(BUILD_ROOT)/lane_partition/stamps/view_%
	@mkdir -p $(VIEW_DIR) $(BUILD_ROOT)/lane_partition/logs
	$(call session,lane_partition,views,$(VIEW_SOURCE),$(call upper_corner,$*)) VIEW=$* \
	  $(PNR) flow/lane_partition/views.tcl 2>&1 | tee $(BUILD_ROOT)/lane_partition/logs/view_$*.log

$(VIEW_DIR)/lane_partition.lef $(VIEW_DIR)/lane_partition.v &: $(BUILD_ROOT)/lane_partition/stamps/view_lef
	@mkdir -p $(VIEW_DIR) $(BUILD_ROOT)/lane_partition/logs
	$(call session,lane_partition,views,$(VIEW_SOURCE)) VIEW=lef \
	  $(PNR) flow/lane_partition/views.tcl 2>&1 | tee $(BUILD_ROOT)/lane_partition/logs/view_lef.log

views: $(VIEWS) $(VIEW_DIR)/lane_partition.v $(VIEW_SPEF)

# GDS
# The finished DEF with the cells' own layouts, by the platform's layer map.
CELL_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS = $(foreach vt,R L,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD_ROOT)/lane_partition/stamps/gds: $(BUILD_ROOT)/lane_partition/finished.odb flow/common/gds_merge.py FORCE
	$(stamp)

$(BUILD_ROOT)/lane_partition/final.gds: $(BUILD_ROOT)/lane_partition/stamps/gds
	python3 flow/common/gds_merge.py --def $(BUILD_ROOT)/lane_partition/final.def --top lane_partition \
	  --platform $(PLATFORM_DIR) --lef $(CELL_LEF) --gds $(CELL_GDS) --out $@ 2>&1 | tee $(BUILD_ROOT)/lane_partition/logs/gds.log

lane_partition-gds: $(BUILD_ROOT)/lane_partition/final.gds

# CHECKS
# Unconstrained endpoints, constraints that match nothing, illegal macros
# and unconnected supplies stop the flow here.
define check_rules
$(BUILD_ROOT)/$(1)/stamps/check: $(BUILD_ROOT)/$(1)/placed.odb flow/common/check.tcl $(COMMON_TCL) constraints/$(1).func.sdc FORCE
	$$(stamp)

$(BUILD_ROOT)/$(1)/checked: $(BUILD_ROOT)/$(1)/stamps/check
	$(call session,$(1),check,$(BUILD_ROOT)/$(1)/placed.odb) $(PNR) flow/common/check.tcl 2>&1 | tee $(BUILD_ROOT)/$(1)/logs/check.log
	touch $$@

$(1)-check: $(BUILD_ROOT)/$(1)/checked
endef

$(foreach level,lane_partition pingo_dil,$(eval $(call check_rules,$(level))))

# EQUIVALENCE
# The placed netlist of the partition against its RTL.
EQUIVALENCE_DIR = $(BUILD_ROOT)/lane_partition/equivalence

$(BUILD_ROOT)/lane_partition/stamps/equivalence: $(BUILD_ROOT)/lane_partition/placed.odb $(BUILD_ROOT)/lane_partition/synth.v \
  $(RTL_lane_partition) flow/common/netlist.tcl tools/tools.mk FORCE
	$(stamp)

$(EQUIVALENCE_DIR)/equivalent: $(BUILD_ROOT)/lane_partition/stamps/equivalence
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in
	cp -r $(BUILD_ROOT)/lane_partition/stages $(EQUIVALENCE_DIR)/in/stages
	$(call equivalence_reference,lane_partition,$(call liberty,SS),scan_out,$(EQUIVALENCE_DIR)/in/reference.v,$(RTL_lane_partition)) \
	  2>&1 | tee $(BUILD_ROOT)/lane_partition/logs/reference.log
	$(call session,lane_partition,netlist,$(BUILD_ROOT)/lane_partition/placed.odb) NETLIST_OUT=$(EQUIVALENCE_DIR)/in/netlist.v \
	  $(PNR) flow/common/netlist.tcl 2>&1 | tee $(BUILD_ROOT)/lane_partition/logs/netlist.log
	$(file > $(BUILD_ROOT)/lane_partition/equivalence.yaml,$(call equivalence_job,lane_partition,$(call liberty,SS),$(CLOCKS_lane_partition)))
	$(call equivalence_check,$(EQUIVALENCE_DIR),$(BUILD_ROOT)/lane_partition/equivalence.yaml) 2>&1 | tee $(abspath $(BUILD_ROOT)/lane_partition/logs/equivalence.log)
	touch $@

equivalence: $(EQUIVALENCE_DIR)/equivalent

ci-flow: lane_partition-check equivalence

.PHONY: $(foreach level,lane_partition pingo_dil,$(level)-synth $(level)-check $(addprefix $(level)-,$(STAGES_$(level)))) \
  lane_partition-place pingo_dil-place pingo_dil-grt views lane_partition-gds equivalence ci-flow FORCE
