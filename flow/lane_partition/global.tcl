source $::env(FLOW_DIR)/common/open.tcl

# FIRST PLACEMENT
# By wire length alone: it gives the scan chains the places they are
# stitched by.
global_placement -density 0.65

write_db $build/global.odb
