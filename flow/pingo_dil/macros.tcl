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
# Bank I's two register files stand upright two rows above partition I, the
# low half of the word on the west with its pins facing east (MY) and the
# high half on the east with its pins facing west (R0).
# The gap between the two pin edges holds the bank's write, address and
# read registers, so both files face them. The pins lie on the files' long
# edges, on M4 like the files' own supply stripes, which end 24 nm inside
# the pins. Upright, every pin is reached along its own M4 track. Turned a
# quarter, the files blocked less of the band, but each pin was then reached
# from M5 with a via whose M4 landing came within the stripe's spacing: the
# router left 5,312 markers at the pin edges, against none upright. A register
# file's bank and half are found from the partition pin that its write data
# come from.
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

# A pin's offset from the nearest track of a layer, along an axis.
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

# The gap leaves rows of 16 um between the files' 2 um halos, wide enough
# to keep their taps.
set gap [expr {int(20.0 * $dbu)}]
set memory_width [$memory_master getWidth]
set memory_length [$memory_master getHeight]
# Flush with the partition, the wire to each file's lowest pin came within
# M4's spacing of the partition's edge, 16 router markers in all. The files
# stand two rows higher, clear of it.
set low_y [expr {$south + $partition_height + 2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $memory_master} {
    continue
  }
  lassign [word_source [$inst findITerm {wdata_in[0]}]] partition bit
  set x [lindex $column_x [lsearch -exact -index 1 $partitions $partition]]
  set centre [expr {$x + $partition_width / 2}]
  if {$bit < 64} {
    set orientation MY
    set x [expr {$centre - $gap / 2 - $memory_width}]
  } else {
    set orientation R0
    set x [expr {$centre + $gap / 2}]
  }
  set y $low_y
  place_macro -macro_name [$inst getName] -orientation $orientation \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

  # The file then moves up by less than a pitch, until its pins lie on the
  # M4 tracks.
  set pin [[$inst findITerm {rdata_out[0]}] getBBox]
  set y [expr {$y + [track_offset [expr {([$pin yMin] + [$pin yMax]) / 2}] M4 y]}]
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -orientation $orientation \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set box [$iterm getBBox]
    if {[track_offset [expr {([$box yMin] + [$box yMax]) / 2}] M4 y]} {
      error "macros: pin [[$iterm getMTerm] getName] of [$inst getName] lies off the M4 tracks"
    }
  }
  $inst setPlacementStatus FIRM
}

# ROWS AND TAPS
# Rows are cut around the blocks, 2 um clear of a register file's long
# edges and two rows clear of its ends. The core straps end about 0.7 um from a
# register file, so the first rows beside it still get their vias. Pieces
# under 14 um, in the channels between the partitions, would get no tap, so
# they go; the strip under the partitions keeps its rows for the lane
# inputs' buffers.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2.0 -halo_width_y 0.54 -row_min_width 14

write_db $build/macros.odb
