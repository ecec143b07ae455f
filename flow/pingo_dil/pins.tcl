source $::env(FLOW_DIR)/common/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]
set die_height [expr {double([[$block getDieArea] dy]) / $dbu}]
set partition_master [[ord::get_db] findMaster lane_partition]

# COLUMNS
# Column I is partition I, found by its lane clock; its span in x carries
# its scan pins, and two neighbouring columns a decoder port.
set columns {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $partition_master} {
    foreach bterm [[[$inst findITerm lane_clk] getNet] getBTerms] {
      regexp {^lane_clk(\d+)$} [$bterm getName] -> lane
    }
    dict set columns $lane $inst
  }
}
proc span {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
}

# LANE PINS
# Each lane port stands on the south edge right under the partition pin
# that it feeds.
dict for {lane inst} $columns {
  foreach iterm [$inst getITerms] {
    if {![string match lane_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      set box [$iterm getBBox]
      place_pin -pin_name [$bterm getName] -layer M5 -force_to_die_boundary \
        -location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] 0]
    }
  }
}

# NORTH EDGE
# Above column I stand its scan pins, chip chains 16I to 16I+15, which run
# on into partition I, and chain 128+I of top flops alone, and one half of
# a decoder port: column 2P takes decP_data[127:0] and decP_valid, column
# 2P+1 decP_data[255:128]. Clocks, reset and the scan controls enter at
# the middle.
set partition_chains 0
while {[$partition_master findMTerm "scan_in\[$partition_chains\]"] ne "NULL"} {
  incr partition_chains
}
set column_count [dict size $columns]
set north {}
dict for {lane inst} $columns {
  dict lappend north $lane "scan_in\[[expr {$column_count * $partition_chains + $lane}]\]" \
    "scan_out\[[expr {$column_count * $partition_chains + $lane}]\]"
  for {set index 0} {$index < $partition_chains} {incr index} {
    set chain [expr {$lane * $partition_chains + $index}]
    dict lappend north $lane "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}

# A half port's 128 data pins spread over its column in bit order. Left to
# the pin placer they crowd one end of the column, and the half port's
# registers and selects crowd the band under them.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^dec(\d+)_data\[(\d+)\]$} $name -> port bit]} {
    lassign [span [dict get $columns [expr {2 * $port + $bit / 128}]]] west east
    set x [expr {$west + ($east - $west) * (1 + $bit % 128) / 129.0}]
    place_pin -pin_name $name -layer M5 -force_to_die_boundary -location [list $x $die_height]
  } elseif {[regexp {^dec(\d+)_valid$} $name -> port]} {
    dict lappend north [expr {2 * $port}] $name
  }
}
dict for {lane names} $north {
  lassign [span [dict get $columns $lane]] west east
  set_io_pin_constraint -pin_names $names -region top:$west-$east
}
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names {core_clk core_rst_n scan_clk scan_mode scan_en} \
  -region top:[expr {$middle - 5}]-[expr {$middle + 5}]

# WEST EDGE
# The AHB-Lite slave and its clock and reset, beside the register file at
# the west end of the band above the partitions.
set band [expr {double([[[dict get $columns 0] getBBox] yMax]) / $dbu}]
set names {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(ahb_|fab_)} [$bterm getName]]} {
    lappend names [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $names -region left:$band-$die_height

place_pins -hor_layers M4 -ver_layers M5

write_db $build/pins.odb
