source $::env(FLOW_DIR)/common/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# GRID
# The chip feeds us from above on M7 straps at a 20 um pitch, which cross
# the partitions' M6 supply pins too. M5 and M7 both run north to south, so
# only M6 joins them: rungs of 0.16 um every 10.8 um take about 3% of the
# band's M6 tracks, which the crossbar needs most.
define_pdn_grid -name core -pins M7
add_pdn_stripe -layer M1 -width 0.018 -followpins
add_pdn_stripe -layer M2 -width 0.018 -followpins
add_pdn_stripe -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.35
add_pdn_stripe -layer M6 -width 0.16 -spacing 0.16 -pitch 10.8 -offset 5.4 -snap_to_grid

# An M7 strap is a bundle of eight wires of the least width on the free
# tracks beside four blocked ones. Straps of one net repeat every 104
# blocked tracks (19.968 um), VSS half way between VDD.
set m7 [[ord::get_db_tech] findLayer M7]
set track_pitch [$m7 getPitch]
set pattern [expr {3 * $track_pitch}]
set strap_pitch [expr {104 * $pattern}]
set wires_per_strap 8
set first_track [lindex [[$block findTrackGrid $m7] getGridX] 0]
set vdd_track [expr {$first_track + int(ceil((10.0 * $dbu - $first_track) / $pattern)) * $pattern}]
foreach net {VDD VSS} start [list $vdd_track [expr {$vdd_track + $strap_pitch / 2}]] {
  for {set wire 0} {$wire < $wires_per_strap} {incr wire} {
    set x [expr {$start + ($wire / 2) * $pattern + ($wire % 2) * $track_pitch}]
    add_pdn_stripe -layer M7 -nets $net -width [expr {double([$m7 getWidth]) / $dbu}] \
      -pitch [expr {double($strap_pitch) / $dbu}] \
      -offset [expr {double($x - [$m7 getWidth] / 2 - [$core xMin]) / $dbu}]
  }
}

add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M5}
add_pdn_connect -layers {M5 M6}
add_pdn_connect -layers {M6 M7} -cut_pitch 0.078

# BLOCKS
# The partitions' M6 pins meet our M7 straps, with the V6 cuts 46 nm apart
# as the rule deck wants. A register file's M4 supply stripes run east to
# west across it: M5 straps of its own every 2.7 um cross them, and the M6
# rungs above join those to the rest of the grid.
define_pdn_grid -name partitions -macro -cells lane_partition -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
define_pdn_grid -name memories -macro -cells fakeregfile_128x64
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.6 -pitch 2.7 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# The grid's repair of the die's west and east margins, beside the end
# partitions, leaves M7 straps there in pieces 32 nm apart, which breaks
# M7's end-of-line rules. Pieces of one strap are joined into one wire.
set m7 [[ord::get_db_tech] findLayer M7]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    set pieces {}
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m7} {
        dict lappend pieces [list [$box xMin] [$box xMax]] $box
      }
    }
    dict for {span boxes} $pieces {
      set boxes [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $boxes]
      set run [list [lindex $boxes 0]]
      foreach box [concat [lrange $boxes 1 end] NULL] {
        if {$box ne "NULL" && [$box yMin] - [[lindex $run end] yMax] < 100} {
          lappend run $box
          continue
        }
        if {[llength $run] > 1} {
          set first [lindex $run 0]
          set bottom [$first yMin]
          set top [tcl::mathfunc::max {*}[lmap piece $run {$piece yMax}]]
          set type [$first getWireShapeType]
          foreach piece $run {
            odb::dbSBox_destroy $piece
          }
          odb::dbSBox_create $swire $m7 {*}[lindex $span 0] $bottom [lindex $span 1] $top $type
          puts [format "grid: %d pieces of a %s strap on M7 at x = %.3f um joined" [llength $run] $net \
            [expr {double([lindex $span 0]) / $dbu}]]
        }
        set run [list $box]
      }
    }
  }
}

# The straps keep off the chip's M7 tracks.
set obstructions {}
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    lappend obstructions [$obstruction getBBox]
  }
}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      foreach obstruction $obstructions {
        if {[$box xMin] < [$obstruction xMax] && [$box xMax] > [$obstruction xMin]} {
          error "grid: an M7 strap of $net at [expr {double([$box xMin]) / $dbu}] um lies on a blocked track"
        }
      }
    }
  }
}

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $build/grid.odb
