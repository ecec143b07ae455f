source $::env(FLOW_DIR)/common/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]
set clearance 2.0

# SOUTH EDGE
# The lane pins stand evenly along the south edge in bit order, with the
# clock, reset and valid in the middle. The top's lane ports and their
# buffers line up under them, in a strip that bunched pins would crowd.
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
  place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $step}]
}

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
