source $::env(FLOW_DIR)/common/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]
set clearance 2.0

# SOUTH EDGE
# The lane pins stand evenly along the south edge in bit order, with the
# reset and valid in the middle. The top's lane ports and their buffers
# line up under them, in a strip that bunched pins would crowd.
#
# The lane clock enters on the north edge instead, near its middle. The top
# has no rows under the partitions, so its buffer for the lane_clk port
# stands in the first row above the partition: from the south edge, the
# clock ran up to that buffer over the partition and back down to the pin,
# two 110 um wires on M7 that lay side by side on some lanes and coupled.
# From the north edge the second wire is under a micron long. Its old slot
# between lane_valid and lane_rst_n stays empty, so that every other pin
# keeps the place that it had.
set lane_order {}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend lane_order "lane_data\[$bit\]"
}
lappend lane_order lane_valid lane_clk lane_rst_n
for {set bit 64} {$bit < 128} {incr bit} {
  lappend lane_order "lane_data\[$bit\]"
}
set lane_pins 0
foreach bterm [$block getBTerms] {
  if {[string match lane_* [$bterm getName]]} {
    incr lane_pins
  }
}
if {$lane_pins != [llength $lane_order]} {
  error "pins: the partition has $lane_pins lane pins, not [llength $lane_order]"
}
set step [expr {($die_width - 2 * $clearance) / $lane_pins}]
set x [expr {$clearance + $step / 2}]
foreach name $lane_order {
  if {$name ne "lane_clk"} {
    place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
  }
  set x [expr {$x + $step}]
}

# The lane clock stands on the north edge 0.25 um east of the middle, on
# an M5 track that the pins placed below leave free, over the gap between
# lane_clk's old slot and lane_rst_n, where the top's lane_clk port and its
# buffer line up with it.
set die_height [expr {double([[$block getDieArea] dy]) / $dbu}]
place_pin -pin_name lane_clk -layer M5 -location [list 27.036 $die_height] -force_to_die_boundary

# NORTH EDGE
# All that faces the top's logic leaves north, between the two register
# files that stand on this edge at the top, each half of the word under
# its own register file.
set north_pins {}
set low_word {}
set high_word {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match lane_* $name]} {
    continue
  } elseif {[regexp {^word_data\[(\d+)\]$} $name -> bit]} {
    if {$bit < 64} {
      lappend low_word $name
    } else {
      lappend high_word $name
    }
  } else {
    lappend north_pins $name
  }
}
set macro_width [expr {double([[[ord::get_db] findMaster fakeregfile_128x64] getWidth]) / $dbu}]
set west [expr {$macro_width + $clearance}]
set east [expr {$die_width - $macro_width - $clearance}]
set third [expr {($east - $west) / 3}]
set_io_pin_constraint -pin_names $low_word -region top:$west-[expr {$west + $third}]
set_io_pin_constraint -pin_names $north_pins -region top:[expr {$west + $third}]-[expr {$east - $third}]
set_io_pin_constraint -pin_names $high_word -region top:[expr {$east - $third}]-$east

place_pins -hor_layers M4 -ver_layers M5

write_db $build/pins.odb
