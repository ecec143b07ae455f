source $::env(FLOW_DIR)/common/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The register that drives a net, through buffers and inverters.
proc register_behind {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# A region that the placer keeps the cells in. It keeps every other cell
# out of it as well, so a region for a few registers is only as large as
# they need: a square that they fill to half, unless told otherwise.
proc fence {name insts box} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
}

proc square_side {insts {fill 0.5}} {
  set area 0.0
  foreach inst $insts {
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
  return [expr {int(sqrt($area / $fill))}]
}

proc fence_around {name insts x y {fill 0.5}} {
  set half_side [expr {[square_side $insts $fill] / 2}]
  fence $name $insts [list [expr {$x - $half_side}] [expr {$y - $half_side}] [expr {$x + $half_side}] [expr {$y + $half_side}]]
}

# COLUMNS
# Column I is partition I, found by its lane clock, with the band above it
# up to the strip over the register files.
set partition_master [[ord::get_db] findMaster lane_partition]
set memory_master [[ord::get_db] findMaster fakeregfile_128x64]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set columns {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $partition_master} {
    foreach bterm [[[$inst findITerm lane_clk] getNet] getBTerms] {
      regexp {^lane_clk(\d+)$} [$bterm getName] -> lane
    }
    lappend columns [list $lane $inst]
  }
}
set columns [lsort -integer -index 0 $columns]
set memory_top 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $memory_master} {
    set memory_top [expr {max($memory_top, [[$inst getBBox] yMax])}]
  }
}
set strip_bottom [expr {$memory_top + 2 * $row_height}]

# DECODER PORTS
# A port register takes one bit of each of the eight banks and drives one
# pin. By wire length alone the placer puts it, and its half port's select,
# at the middle of the banks: the output then crosses half the die against
# the 0.5 ns output delay, and the selects of all eight half ports crowd
# the middle of the band. Each half port's registers, clock gate and select
# stay in the strip above the register files, over the column whose pins
# they drive, and every bank's read bus runs the width of the band.
proc half_port_cone {registers} {
  set cone {}
  set front {}
  foreach register $registers {
    lappend front [[$register findITerm D] getNet]
  }
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        continue
      }
      set inst [[$net getFirstOutput] getInst]
      if {[dict exists $cone $inst] || [[$inst getMaster] isBlock]} {
        continue
      }
      dict set cone $inst 1
      if {[[$inst getMaster] isSequential]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend next [$iterm getNet]
        }
      }
    }
    set front $next
  }
  return [dict keys $cone]
}

set halves {}
set pins_x {}
foreach bterm [$block getBTerms] {
  if {![regexp {^dec(\d+)_data\[(\d+)\]$} [$bterm getName] -> port bit]} {
    continue
  }
  set register [register_behind [$bterm getNet]]
  if {$register eq ""} {
    error "global: no register drives [$bterm getName]"
  }
  set half [expr {2 * $port + $bit / 128}]
  dict lappend halves $half $register
  dict lappend pins_x $half [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]
}

# A cell that feeds several half ports, such as a bank's read register or
# its buffers, is left to the placer.
set owners {}
dict for {half registers} $halves {
  foreach inst [concat $registers [half_port_cone $registers]] {
    dict lappend owners $inst $half
  }
  foreach register $registers {
    set driver [[[$register findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      dict lappend owners [$driver getInst] $half
    }
  }
}
set members {}
dict for {inst list} $owners {
  if {[llength [lsort -unique $list]] == 1} {
    dict lappend members [lindex $list 0] $inst
  }
}

dict for {half insts} $members {
  set x [expr {[tcl::mathop::+ {*}[dict get $pins_x $half]] / [llength [dict get $pins_x $half]]}]
  set column ""
  foreach entry $columns {
    set box [[lindex $entry 1] getBBox]
    if {[$box xMin] <= $x && $x <= [$box xMax]} {
      set column $box
    }
  }
  if {$column eq ""} {
    error "global: the pins of half port $half stand over no column"
  }
  fence decoder_half$half $insts [list [$column xMin] $strip_bottom [$column xMax] [$core yMax]]
  puts [format "global: half port %d, %d cells over x %.1f to %.1f um" $half [llength $insts] \
    [expr {double([$column xMin]) / $dbu}] [expr {double([$column xMax]) / $dbu}]]
}

# UNREAD COUNTS
# A column keeps its lane's unread count beside it, so that only the
# registered ready flag crosses the band to the read scheduler, and the
# scheduler's issue only selects between two prepared outcomes at the end.
# Left free, the count and the flag drift towards the scheduler, and the
# column's logic before them crosses the band instead. They stay at the
# middle of the gap between the column's two register files, beside the
# bank's own registers. Filled to half, the square found no room among the
# gap's taps once the files stood two rows higher, so it is filled to a
# quarter.
foreach entry $columns {
  lassign $entry lane partition
  set box [$partition getBBox]
  set pattern [format {^column\[%d\]\.u_write_stage\.(lead|lane_ready)(\[\d+\])?\$} $lane]
  set registers {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend registers $inst
    }
  }
  if {![llength $registers]} {
    error "global: no unread count registers in column $lane"
  }

  set files_bottom [$core yMax]
  set files_top 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $memory_master || [[$inst getBBox] xMin] < [$box xMin] || [[$inst getBBox] xMax] > [$box xMax]} {
      continue
    }
    set files_bottom [expr {min($files_bottom, [[$inst getBBox] yMin])}]
    set files_top [expr {max($files_top, [[$inst getBBox] yMax])}]
  }
  fence_around unread_count$lane $registers [expr {([$box xMin] + [$box xMax]) / 2}] [expr {($files_bottom + $files_top) / 2}] 0.25
  puts [format "global: unread count of column %d, %d registers" $lane [llength $registers]]
}

# CONFIGURATION STAGES
# The configuration bus is registered once more for each half of the die.
# By wire length alone those registers stay beside the sweep at the west
# end, which leaves the whole way to the far partitions in one cycle. Each
# half's registers stand at the middle of its four partitions' cfg pins,
# just above the partitions, which falls in the gap between two columns'
# register files.
set west_to_east [lsort -integer -index 0 [lmap entry $columns {list [[[lindex $entry 1] getBBox] xMin] [lindex $entry 1]}]]
set half_count [expr {[llength $west_to_east] / 2}]
for {set half 0} {$half < 2} {incr half} {
  set registers {}
  set pins_x {}
  set bottom 0
  foreach entry [lrange $west_to_east [expr {$half * $half_count}] [expr {($half + 1) * $half_count - 1}]] {
    set partition [lindex $entry 1]
    set bottom [expr {max($bottom, [[$partition getBBox] yMax] + $row_height)}]
    foreach iterm [$partition getITerms] {
      if {![string match cfg_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set register [register_behind [$iterm getNet]]
      if {$register eq ""} {
        continue
      }
      if {[lsearch -exact $registers $register] < 0} {
        lappend registers $register
      }
      lappend pins_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
    }
  }
  set x [expr {[tcl::mathop::+ {*}$pins_x] / [llength $pins_x]}]
  fence_around configuration_half$half $registers $x [expr {$bottom + [square_side $registers] / 2}]
  puts [format "global: configuration half %d, %d registers at x = %.1f um" $half [llength $registers] \
    [expr {double($x) / $dbu}]]
}

# FIRST PLACEMENT
# By wire length alone: it gives the scan chains the places they are
# stitched by.
global_placement -density 0.6

write_db $build/global.odb
