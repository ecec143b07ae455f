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
# band's M6 tracks, which the crossbar needs most. M5 straps every 5.4 um
# reach both supply stripes of every register file.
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
# as the rule deck wants. The register files lie turned, so their M4
# stripes run north to south beside our M5: each file gets two M6 straps of
# each net across it, which the M5 and M7 straps cross, at the cost of about
# 20 of the 130 M6 tracks over its 8.36 um.
define_pdn_grid -name partitions -macro -cells lane_partition -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
define_pdn_grid -name memories -macro -cells fakeregfile_128x64
add_pdn_stripe -grid memories -layer M6 -width 0.16 -spacing 0.16 -pitch 4.18 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch 0.078

pdngen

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
