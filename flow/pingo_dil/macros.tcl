source $::env(FLOW_DIR)/common/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partition_master [[ord::get_db] findMaster lane_partition]
set memory_master [[ord::get_db] findMaster fakeregfile_128x64]

# PARTITIONS
# Partition I is the one on the port lane_clkI. They stand in order from
# west to east with the floorplan's channel between them, 2 um in from the
# south edge and on an M4 track, so that the register files on their
# north edges have their pins on track.
set south_gap 2.0
set partitions {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $partition_master} {
    set net [[$inst findITerm lane_clk] getNet]
    foreach bterm [$net getBTerms] {
      regexp {^lane_clk(\d+)$} [$bterm getName] -> lane
    }
    lappend partitions [list $lane $inst]
  }
}
set partitions [lsort -integer -index 0 $partitions]

set die [$block getDieArea]
set partition_width [$partition_master getWidth]
set partition_height [$partition_master getHeight]
set count [llength $partitions]
set channel [[odb::dbIntProperty_find $block partition_channel] getValue]
set west [expr {([$die dx] - $count * $partition_width - ($count - 1) * $channel) / 2}]
set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
set south [expr {int(ceil($south_gap * $dbu / $m4_pitch)) * $m4_pitch}]

set column_x {}
foreach entry $partitions {
  lassign $entry lane inst
  set x [expr {$west + $lane * ($partition_width + $channel)}]
  lappend column_x $x
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($south) / $dbu}]] -orientation R0
  $inst setPlacementStatus FIRM
}

# REGISTER FILES
# Bank I's two register files stand above partition I, turned a quarter, so
# that each blocks M1 to M4 of the band over its 8.36 um width rather than
# its 33.6 um length. The trial route found the band's busiest line at 108%
# of its tracks with the files upright and at 80% turned. They are stacked
# and centred in the column: the low half of the word flush with the
# partition's north edge with its pins facing up (R270), the high half above
# it with its pins facing down (R90). The gap between the two pin edges holds
# the bank's write, address and read registers, so both files face them. A
# register file's bank and half are found from the partition pin that its
# write data come from.
proc word_source {iterm} {
  set seen {}
  set front [list [$iterm getNet]]
  for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq "lane_partition"} {
          regexp {\[(\d+)\]} [[$driver getMTerm] getName] -> bit
          return [list $inst $bit]
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set front $next
  }
  error "no partition drives the write data of [[$iterm getInst] getName]"
}

# The pins sit on the file's long edge every 0.144 um, so once turned they
# are reached from M5 above: the file is moved up and east by less than a
# pitch until its pins lie on the M5 and M4 tracks.
proc track_offset {position layer axis} {
  global track_origin
  set key $layer$axis
  if {![info exists track_origin($key)]} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set track_origin($key) [lindex [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}] 0]
  }
  set pitch [[[ord::get_db_tech] findLayer $layer] getPitch]
  return [expr {($track_origin($key) - $position) % $pitch}]
}

# The bank's registers, about 300 scan flops of 0.36 um2 each, fill the
# 24 rows of the gap, less the two keep-out rows along each pin edge, to
# about 60%.
set register_rows 24
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gap [expr {$register_rows * $row_height}]

set memory_width [$memory_master getWidth]
set memory_length [$memory_master getHeight]
set low_y [expr {$south + $partition_height}]
set high_y [expr {$low_y + $memory_width + $gap}]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $memory_master} {
    continue
  }
  lassign [word_source [$inst findITerm {wdata_in[0]}]] partition bit
  set x [lindex $column_x [lsearch -exact -index 1 $partitions $partition]]
  set x [expr {$x + ($partition_width - $memory_length) / 2}]
  if {$bit < 64} {
    set orientation R270
    set y $low_y
  } else {
    set orientation R90
    set y $high_y
  }
  place_macro -macro_name [$inst getName] -orientation $orientation \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

  set pin [[$inst findITerm {rdata_out[0]}] getBBox]
  set x [expr {$x + [track_offset [expr {([$pin xMin] + [$pin xMax]) / 2}] M5 x]}]
  set y [expr {$y + [track_offset [expr {([$pin yMin] + [$pin yMax]) / 2}] M4 y]}]
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -orientation $orientation \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set box [$iterm getBBox]
    if {[track_offset [expr {([$box xMin] + [$box xMax]) / 2}] M5 x]} {
      error "macros: pin [[$iterm getMTerm] getName] of [$inst getName] lies off the M5 tracks"
    }
  }

  $inst setPlacementStatus FIRM
}

# ROWS AND TAPS
# Rows are cut around the blocks, two rows clear of a register file's long
# edges and 2 um clear of its ends. The core straps end about 0.7 um from a
# register file, so the first rows beside it still get their vias. Pieces
# under 14 um, in the channels between the partitions, would get no tap, so
# they go; the strip under the partitions keeps its rows for the lane
# inputs' buffers.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2.0 -halo_width_y 0.54 -row_min_width 14

write_db $build/macros.odb
