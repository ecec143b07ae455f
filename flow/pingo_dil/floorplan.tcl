source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/geometry.tcl
source $::env(FLOW_DIR)/common/report.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The partitions stand in one row along the south edge, with channels of at
# most 12 um, and the outline is about three times as wide as tall. A
# partition's west edge falls on a common step of the vertical layers'
# pitches, so that its pins lie on our tracks.
set aspect 3.0
set channel_limit 12.0
set side_target 6.0

set partition_master [[ord::get_db] findMaster lane_partition]
set partitions 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $partition_master} {
    incr partitions
  }
}
set x_step [common_multiple [list [layer_pitch M3] [layer_pitch M5] [layer_pitch M7]]]
set channel [expr {int($channel_limit * $dbu / $x_step) * $x_step}]
set side [expr {int(ceil($side_target * $dbu / $x_step)) * $x_step}]
set width [expr {2*$side + $partitions*[$partition_master getWidth] + ($partitions - 1)*$channel}]

set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set y_step [common_multiple [list [$site getHeight] [layer_pitch M4]]]
set height [expr {int(round(double($width) / $aspect / $y_step)) * $y_step}]
set margin [expr {2 * [$site getHeight]}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]] \
  -core_area [list [expr {double($margin) / $dbu}] [expr {double($margin) / $dbu}] \
    [expr {double($width - $margin) / $dbu}] [expr {double($height - $margin) / $dbu}]]
source $platform/openRoad/make_tracks.tcl

# The macro stage places the partitions on this pitch.
odb::dbIntProperty_create $block partition_channel $channel

# ROUTING LAYERS
# M1 holds the cells' pins and rails only.
set_routing_layers -signal M2-M7 -clock M2-M7

# M7 BLOCKAGE
# Every third M7 track belongs to the chip's DSP-to-host buses: a blockage
# of one wire's width runs the die's height along each of them.
set m7 [[ord::get_db_tech] findLayer M7]
set half_wire [expr {[$m7 getWidth] / 2}]
set blocked 0
foreach x [[$block findTrackGrid $m7] getGridX] {
  if {$blocked % 3 == 2} {
    create_obstruction -layer M7 -region [list [expr {double($x - $half_wire) / $dbu}] 0 \
      [expr {double($x + $half_wire) / $dbu}] [expr {double($height) / $dbu}]]
  }
  incr blocked
}

puts [format "floorplan: die %.3f x %.3f um, channels %.3f um, %d M7 tracks, a third blocked" \
  [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [expr {double($channel) / $dbu}] $blocked]
write_db $build/floorplan.odb
