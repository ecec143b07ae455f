source $::env(FLOW_DIR)/common/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# M7 BLOCKAGE, LIFTED
# The grid keeps a wide metal's spacing from a routing obstruction, so with
# the chip's tracks blocked it shifts each strap wire off its track and
# drops the second wire of each pair. Over the partitions' span the
# blockages are lifted while the grid is built and put back after. The
# margins keep theirs, since the grid's repair straps there go wherever
# there is room. The check at the end keeps every strap off the blocked
# tracks.
set span_west [[$block getDieArea] xMax]
set span_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lane_partition"} {
    set span_west [expr {min($span_west, [[$inst getBBox] xMin])}]
    set span_east [expr {max($span_east, [[$inst getBBox] xMax])}]
  }
}
set m7_blockages {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7" && [$box xMin] > $span_west && [$box xMax] < $span_east} {
    lappend m7_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
}

# GRID
# The chip feeds us from above on M7 straps at a 20 um pitch, which cross
# the partitions' M6 supply pins too. M5 and M7 both run north to south, so
# only M6 joins them: rungs of 0.16 um every 10.8 um take about 3% of the
# band's M6 tracks, which the crossbar needs most. M5 straps every 4.05 um
# keep the rails' run to a strap short beside the register files; every
# 2.7 um their via stacks took too many M4 tracks.
define_pdn_grid -name core -pins M7
add_pdn_stripe -layer M1 -width 0.018 -followpins
add_pdn_stripe -layer M2 -width 0.018 -followpins
add_pdn_stripe -layer M5 -width 0.12 -spacing 1.905 -pitch 4.05 -offset 1.35
add_pdn_stripe -layer M6 -width 0.16 -spacing 0.16 -pitch 10.8 -offset 5.4 -snap_to_grid

# An M7 strap is a bundle of least-width wires, one on the first free
# track of each of eight three-track groups (the third track is blocked).
# Wires on both free tracks of a group would put their V6 cuts closer than
# the cut spacing. Straps of one net repeat every 104 groups (19.968 um),
# VSS half way between VDD. The grid takes an offset as a wire's centre.
set m7 [[ord::get_db_tech] findLayer M7]
set track_pitch [$m7 getPitch]
set pattern [expr {3 * $track_pitch}]
set strap_pitch [expr {104 * $pattern}]
set wires_per_strap 8
set first_track [lindex [[$block findTrackGrid $m7] getGridX] 0]
set vdd_track [expr {$first_track + int(ceil((10.0 * $dbu - $first_track) / $pattern)) * $pattern}]
foreach net {VDD VSS} start [list $vdd_track [expr {$vdd_track + $strap_pitch / 2}]] {
  for {set wire 0} {$wire < $wires_per_strap} {incr wire} {
    set x [expr {$start + $wire * $pattern}]
    add_pdn_stripe -layer M7 -nets $net -width [expr {double([$m7 getWidth]) / $dbu}] \
      -pitch [expr {double($strap_pitch) / $dbu}] \
      -offset [expr {double($x - [$core xMin]) / $dbu}]
  }
}

# A register file draws about 11 mA from an 8.4 um wide column, more than
# rungs from straps up to 10 um away can carry. So M7 wires stand over each
# file as well, one on each free group, shared out evenly between VDD and
# VSS with the strap wires that cross the file, and the chip feeds them
# like the straps. Each is a stripe of its own, the die's height long.
set strap_groups {}
foreach net {VDD VSS} start [list $vdd_track [expr {$vdd_track + $strap_pitch / 2}]] {
  for {set x $start} {$x < [$core xMax]} {incr x $strap_pitch} {
    for {set wire 0} {$wire < $wires_per_strap} {incr wire} {
      dict set strap_groups [expr {($x + $wire * $pattern - $first_track) / $pattern}] $net
    }
  }
}
set memory_master [[ord::get_db] findMaster fakeregfile_128x64]
set single_pitch [expr {double([$core dx]) / $dbu}]
set memory_wires {VDD 0 VSS 0}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $memory_master} {
    continue
  }
  set west [[$inst getBBox] xMin]
  set east [[$inst getBBox] xMax]
  set first_group [expr {int(ceil(double($west + $track_pitch - $first_track) / $pattern))}]
  set last_group [expr {int(floor(double($east - $track_pitch - $first_track) / $pattern))}]
  set wires {VDD 0 VSS 0}
  for {set group $first_group} {$group <= $last_group} {incr group} {
    if {[dict exists $strap_groups $group]} {
      dict incr wires [dict get $strap_groups $group]
    }
  }
  for {set group $first_group} {$group <= $last_group} {incr group} {
    if {[dict exists $strap_groups $group]} {
      continue
    }
    set net [expr {[dict get $wires VDD] <= [dict get $wires VSS] ? "VDD" : "VSS"}]
    set x [expr {$first_track + $group * $pattern}]
    add_pdn_stripe -layer M7 -nets $net -width [expr {double([$m7 getWidth]) / $dbu}] \
      -pitch $single_pitch -offset [expr {double($x - [$core xMin]) / $dbu}]
    dict incr wires $net
    dict incr memory_wires $net
  }
}
puts [format "grid: %d VDD and %d VSS wires on M7 over the register files" \
  [dict get $memory_wires VDD] [dict get $memory_wires VSS]]

add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M5}
add_pdn_connect -layers {M5 M6}
add_pdn_connect -layers {M6 M7} -cut_pitch 0.078

# BLOCKS
# The partitions' M6 pins meet our M7 straps, with the V6 cuts 46 nm apart
# as the rule deck wants.
define_pdn_grid -name partitions -macro -cells lane_partition -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# A register file's M4 supply stripes run east to west across it: M5
# straps of its own every 1.35 um cross them, and M6 rungs every 5.4 um per
# net join those to the M7 wires above.
define_pdn_grid -name memories -macro -cells fakeregfile_128x64
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.555 -pitch 1.35 -offset 0.5
add_pdn_stripe -grid memories -layer M6 -width 0.16 -spacing 2.54 -pitch 5.4 -offset 0.4 -snap_to_grid
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch 0.078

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

set m7 [[ord::get_db_tech] findLayer M7]
foreach box $m7_blockages {
  odb::dbObstruction_create $block $m7 {*}$box
}

# A grid shape on M7 is a pin as well: when the shape changes, so does the
# pin's box.
proc move_pin_box {net old new} {
  set block [ord::get_db_block]
  lassign $old xmin ymin xmax ymax
  foreach port [[$block findNet $net] getBTerms] {
    foreach pin [$port getBPins] {
      set boxes {}
      set hit 0
      foreach pin_box [$pin getBoxes] {
        set rect [list [$pin_box getTechLayer] [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
        if {[[$pin_box getTechLayer] getName] eq "M7" && [$pin_box xMin] == $xmin && [$pin_box xMax] == $xmax
            && [$pin_box yMin] == $ymin && [$pin_box yMax] == $ymax} {
          set rect [list [$pin_box getTechLayer] {*}$new]
          set hit 1
        }
        lappend boxes $rect
      }
      if {$hit} {
        set status [$pin getPlacementStatus]
        odb::dbBPin_destroy $pin
        set pin [odb::dbBPin_create $port]
        foreach rect $boxes {
          odb::dbBox_create $pin {*}$rect
        }
        $pin setPlacementStatus $status
      }
    }
  }
}

# The grid's repair of the margins can leave a VDD and a VSS piece end to
# end on one M7 track, 32 nm apart, which breaks the end-of-line rules.
# Such an end is drawn back to the edge of the last cut on its piece.
set pieces {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m7} {
        lappend pieces [list $net $swire $box]
      }
    }
  }
}
set ends {}
foreach lower $pieces {
  foreach upper $pieces {
    lassign $lower lower_net lower_swire lower_box
    lassign $upper upper_net upper_swire upper_box
    if {$lower_net ne $upper_net && [$lower_box xMin] == [$upper_box xMin]
        && [$upper_box yMin] >= [$lower_box yMax] && [$upper_box yMin] - [$lower_box yMax] <= 100} {
      dict lappend ends $lower top
      dict lappend ends $upper bottom
    }
  }
}
dict for {piece sides} $ends {
  lassign $piece net swire box
  set cuts {}
  foreach via [$swire getWires] {
    set x [expr {([$via xMin] + [$via xMax]) / 2}]
    if {[$via isVia] && $x > [$box xMin] && $x < [$box xMax] && [$via yMin] >= [$box yMin] && [$via yMax] <= [$box yMax]} {
      lappend cuts [list [$via yMin] [$via yMax]]
    }
  }
  if {$cuts eq {}} {
    error "grid: an M7 piece of $net at [expr {double([$box xMin]) / $dbu}] um has no cut to draw its end back to"
  }
  set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
  if {"top" in $sides} {
    lset shape 3 [tcl::mathfunc::max {*}[lmap cut $cuts {lindex $cut 1}]]
  }
  if {"bottom" in $sides} {
    lset shape 1 [tcl::mathfunc::min {*}[lmap cut $cuts {lindex $cut 0}]]
  }
  move_pin_box $net [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [lrange $shape 0 3]
  odb::dbSBox_destroy $box
  odb::dbSBox_create $swire $m7 {*}$shape
  puts [format "grid: M7 ends of %s at x = %.3f um drawn back to %.3f to %.3f um" $net \
    [expr {double([lindex $shape 0]) / $dbu}] [expr {double([lindex $shape 1]) / $dbu}] [expr {double([lindex $shape 3]) / $dbu}]]
}

# The straps keep off the chip's M7 tracks. The grid's channel repair may
# add a short M7 strap of its own where the lifted blockages were. Such a
# strap moves, with its cuts, to a free track beside it that no other M7
# shape comes near; one of ours on a blocked track is an error.
set obstructions {}
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    lappend obstructions [$obstruction getBBox]
  }
}
proc on_blocked_track {xmin xmax} {
  foreach obstruction $::obstructions {
    if {$xmin < [$obstruction xMax] && $xmax > [$obstruction xMin]} {
      return 1
    }
  }
  return 0
}
set m7_shapes {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m7} {
        lappend m7_shapes $box
      }
    }
  }
}
set strays {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m7 && [on_blocked_track [$box xMin] [$box xMax]]} {
        lappend strays [list $net $swire $box]
      }
    }
  }
}
foreach stray $strays {
      lassign $stray net swire box
      if {[$box yMax] - [$box yMin] > [[$block getDieArea] dy] / 2} {
        error "grid: an M7 strap of $net at [expr {double([$box xMin]) / $dbu}] um lies on a blocked track"
      }
      set moved 0
      foreach step [list [expr {-$track_pitch}] $track_pitch] {
        set xmin [expr {[$box xMin] + $step}]
        set xmax [expr {[$box xMax] + $step}]
        if {[on_blocked_track $xmin $xmax]} {
          continue
        }
        set crowded 0
        foreach other $m7_shapes {
          if {$other ne $box && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]
              && $xmin - [$other xMax] < $track_pitch && [$other xMin] - $xmax < $track_pitch} {
            set crowded 1
          }
        }
        if {$crowded} {
          continue
        }
        set cuts {}
        foreach other_swire [[$block findNet $net] getSWires] {
          foreach via [$other_swire getWires] {
            set via_x [expr {([$via xMin] + [$via xMax]) / 2}]
            set via_y [expr {([$via yMin] + [$via yMax]) / 2}]
            if {[$via isVia] && $via_x > [$box xMin] && $via_x < [$box xMax]
                && $via_y >= [$box yMin] && $via_y <= [$box yMax]} {
              lappend cuts [list $other_swire $via]
            }
          }
        }
        set shape [list $xmin [$box yMin] $xmax [$box yMax] [$box getWireShapeType]]
        set vias {}
        foreach cut $cuts {
          lassign $cut other_swire via
          lappend vias [list $other_swire [$via getTechVia] [$via getBlockVia] [expr {([$via xMin] + [$via xMax]) / 2 + $step}] \
            [expr {([$via yMin] + [$via yMax]) / 2}] [$via getWireShapeType]]
          odb::dbSBox_destroy $via
        }
        move_pin_box $net [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [lrange $shape 0 3]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $m7 {*}$shape
        foreach via $vias {
          lassign $via other_swire tech_via block_via x y type
          odb::dbSBox_create $other_swire [expr {$tech_via ne "NULL" ? $tech_via : $block_via}] $x $y $type
        }
        puts [format "grid: a repair strap of %s on M7 moved from a blocked track to x = %.3f um, with %d cuts" \
          $net [expr {double($xmin) / $dbu}] [llength $vias]]
        set moved 1
        break
      }
      if {!$moved} {
        error "grid: a repair strap of $net at [expr {double([$box xMin]) / $dbu}] um lies on a blocked track with no free track beside it"
      }
}

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $build/grid.odb
