source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/geometry.tcl
source $::env(FLOW_DIR)/common/report.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The core holds the placed cells at the planned utilization, in an outline
# twice as tall as wide. Each flop is counted at the area of the scan flop
# that replaces it after the floorplan. Port buffers and placement repair
# added 6% to the swapped area in the first placed run, so that share is
# planned in as well.
set utilization 0.58
set aspect 2.0
set repair_growth 1.06

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set scan_name [regsub {^DFFHQNx(\d)_} [$master getName] {SDFHx\1_}]
  set scan_master [[ord::get_db] findMaster $scan_name]
  if {$scan_master ne "NULL"} {
    set master $scan_master
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set cell_area [expr {$cell_area * $repair_growth}]
set core_area [expr {$cell_area / $utilization}]

# The width is a whole number of sites and of the vertical layers' pitches,
# so that the partition lands on the top's tracks; the height a whole number
# of rows and of the M4 pitch, so that a macro above it lands on them too.
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set x_step [common_multiple [list [$site getWidth] [layer_pitch M3] [layer_pitch M5] [layer_pitch M7]]]
set y_step [common_multiple [list [$site getHeight] [layer_pitch M4]]]
set margin [expr {4 * [$site getHeight]}]

# Of the outlines on these steps around the ideal one, the one nearest the
# planned utilization stands.
set m $margin
set ideal [expr {(2*$m*(1 + $aspect) + sqrt(4*$m*$m*(1 + $aspect)**2 - 4*$aspect*(4*$m*$m - $core_area))) / (2*$aspect)}]
set best ""
foreach width [list [expr {int(floor($ideal / $x_step)) * $x_step}] [expr {int(ceil($ideal / $x_step)) * $x_step}]] {
  foreach height [list [expr {int(floor($aspect * $width / $y_step)) * $y_step}] [expr {int(ceil($aspect * $width / $y_step)) * $y_step}]] {
    set error [expr {abs($cell_area / (double($width - 2*$m) * ($height - 2*$m)) - $utilization)}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $width $height]
    }
  }
}
lassign $best - width height

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]] \
  -core_area [list [expr {double($m) / $dbu}] [expr {double($m) / $dbu}] \
    [expr {double($width - $m) / $dbu}] [expr {double($height - $m) / $dbu}]]
source $platform/openRoad/make_tracks.tcl

# ROUTING LAYERS
# M1 holds the cells' pins and rails only.
set_routing_layers -signal M2-M6 -clock M2-M6

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

puts [format "floorplan: planned cells %.1f um2, die %.3f x %.3f um" \
  [expr {$cell_area / $dbu / $dbu}] [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
report_stage floorplan
write_db $build/floorplan.odb
