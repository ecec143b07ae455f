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
# Bank I's two register files stand on partition I's north edge, flush with
# it: the one with the word's low half west and mirrored, so that both pin
# edges face the column's middle, where the bank's registers go. A register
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

set memory_width [$memory_master getWidth]
set memory_y [expr {$south + $partition_height}]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $memory_master} {
    continue
  }
  lassign [word_source [$inst findITerm {wdata_in[0]}]] partition bit
  set x [lindex $column_x [lsearch -exact -index 1 $partitions $partition]]
  if {$bit < 64} {
    set orientation MY
  } else {
    set orientation R0
    set x [expr {$x + $partition_width - $memory_width}]
  }
  place_macro -macro_name [$inst getName] -orientation $orientation \
    -location [list [expr {double($x) / $dbu}] [expr {double($memory_y) / $dbu}]]
  $inst setPlacementStatus FIRM
}

# ROWS AND TAPS
# Rows are cut around the blocks. Pieces under 14 um, in the channels and
# between neighbouring columns' register files, would get no tap, so they
# go; the strip under the partitions keeps its rows for the lane inputs'
# buffers.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2.0 -halo_width_y 0.54 -row_min_width 14

write_db $build/macros.odb
