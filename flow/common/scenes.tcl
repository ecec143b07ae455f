source $::env(PNR_REPAIRS)

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set reports $build/reports
set platform $::env(PLATFORM_DIR)

# LIBRARIES
# The slow and fast views of every cell are read once each, and each scene
# times with its own corner's views. The register file's typical view
# serves both.
set slow_liberty $::env(LIBERTY)
set fast_liberty $::env(LIBERTY_FAST)
foreach library [lsort -unique [concat $slow_liberty $fast_liberty]] {
  read_liberty $library
}

# DESIGN
read_db $::env(STAGE_IN)

# MODES AND CORNERS
# Setup binds at the slow corner and hold at the fast one, in both modes.
set modes {func shift}
proc read_modes {} {
  foreach mode $::modes {
    read_sdc -mode $mode [string map [list .func. .$mode.] $::env(SDC)]
  }
}
read_modes
foreach mode $modes {
  define_scene ${mode}_slow -mode $mode -liberty $slow_liberty
  define_scene ${mode}_fast -mode $mode -liberty $fast_liberty
}
set_mode func

source $platform/setRC.tcl

# Estimates by the extraction rules, so that global-route timing foretells
# the extracted wires. On the routed partition, global-route setup at the
# 900 nearest ends read 22 ps worse than sign-off's extraction by the
# platform's layer values, and 14 ps by the rules. The clock tree's own
# wire setting takes placement estimates back to the layer values.
set_extraction_rules_file $platform/rcx_patterns.rules

foreach pattern $::env(DONT_USE) {
  set_dont_use [get_lib_cells $pattern]
}
