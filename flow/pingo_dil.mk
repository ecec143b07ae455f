# TOP BACK END
# From the clock tree on, the top is timed in both modes at the slow and
# fast corners, with the partition's view of each corner. The stages follow
# placement; the trial global route stays a stage of its own. The ECO stage
# mends what the routed database still misses, before the fill.
TOP_SCENE_TCL = flow/pingo_dil/scenes.tcl constraints/pingo_dil.shift.sdc
READS_pingo_dil_cts = $(TOP_SCENE_TCL)
READS_pingo_dil_detailed = $(TOP_SCENE_TCL)
READS_pingo_dil_eco = $(TOP_SCENE_TCL)
READS_pingo_dil_finished = $(TOP_SCENE_TCL)

$(eval $(call stage_rules,pingo_dil,cts,placed))
$(eval $(call stage_rules,pingo_dil,detailed,cts))
$(eval $(call stage_rules,pingo_dil,eco,detailed))
$(eval $(call stage_rules,pingo_dil,finished,eco))

# TOP GDS
# The finished DEF with the cells' layouts and the partition's own GDS. The
# register file has no layout and stays an empty cell.
TOP_LEF = $(CELL_LEF) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(VIEW_DIR)/lane_partition.lef
TOP_GDS = $(CELL_GDS) $(BUILD_ROOT)/lane_partition/final.gds

$(BUILD_ROOT)/pingo_dil/stamps/gds: $(BUILD_ROOT)/pingo_dil/finished.odb $(TOP_LEF) $(TOP_GDS) flow/pingo_dil/gds_merge.py FORCE
	$(stamp)

$(BUILD_ROOT)/pingo_dil/final.gds: $(BUILD_ROOT)/pingo_dil/stamps/gds
	python3 flow/pingo_dil/gds_merge.py --def $(BUILD_ROOT)/pingo_dil/final.def --top pingo_dil --platform $(PLATFORM_DIR) \
	  --lef $(TOP_LEF) --gds $(TOP_GDS) --empty fakeregfile_128x64 --out $@ 2>&1 | tee $(BUILD_ROOT)/pingo_dil/logs/gds.log

pingo_dil-gds: $(BUILD_ROOT)/pingo_dil/final.gds

.PHONY: pingo_dil-cts pingo_dil-detailed pingo_dil-eco pingo_dil-finished pingo_dil-gds
