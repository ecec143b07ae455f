source $::env(PNR_REPAIRS)

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set reports $build/reports
set platform $::env(PLATFORM_DIR)
set corner [string tolower $::env(CORNER)]

# LIBRARIES
if {[file extension $::env(STAGE_IN)] eq ".v"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  read_lef $platform/lef/fakeregfile_128x64.lef
  if {$level eq "pingo_dil"} {
    read_lef $::env(VIEW_DIR)/lane_partition.lef
  }
}
foreach library $::env(LIBERTY) {
  read_liberty $library
}
if {$level eq "pingo_dil"} {
  read_liberty $::env(VIEW_DIR)/lane_partition_$corner.lib
}

# DESIGN
if {[file extension $::env(STAGE_IN)] eq ".v"} {
  read_verilog $::env(STAGE_IN)
  link_design $level
} else {
  read_db $::env(STAGE_IN)
}

# CONSTRAINTS
read_sdc $::env(SDC)
source $platform/setRC.tcl
foreach pattern $::env(DONT_USE) {
  set_dont_use [get_lib_cells $pattern]
}
