source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TRIAL GLOBAL ROUTE
# A quarter of each layer is kept back for the detailed router, as the
# platform does. The route may end crowded: the point is where.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $reports/routed_congestion.rpt -allow_congestion -verbose
write_guides $build/routed.guide

estimate_parasitics -global_routing
report_stage routed

# BAND CUTS
# Wires that cross a north-south line through the band above the
# partitions, by horizontal layer, against the layer's free tracks on that
# line, every 10 um along the die.
set band_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lane_partition"} {
    set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
  }
}
set band_top [[$block getCoreArea] yMax]
set step [expr {10 * $dbu}]
set cuts {}
for {set cut [expr {$step / 2}]} {$cut < [[$block getDieArea] dx]} {incr cut $step} {
  lappend cuts $cut
}

set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7} {
    lappend layers [$layer getName]
  }
}

# Blocked on a layer: the outline of each block that obstructs it, and the
# supply wires.
set blocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach obstruction [$master getObstructions] {
    set name [[$obstruction getTechLayer] getName]
    if {$name in $layers} {
      dict lappend blocked $name [$inst getBBox]
    }
  }
}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in $layers} {
        dict lappend blocked [[$box getTechLayer] getName] $box
      }
    }
  }
}

set demand {}
set file [open $build/routed.guide]
while {[gets $file line] >= 0} {
  if {[llength $line] != 5 || [lindex $line 4] ni $layers} {
    continue
  }
  lassign $line x1 y1 x2 y2 layer
  if {$y2 <= $band_bottom || $y1 >= $band_top} {
    continue
  }
  foreach cut $cuts {
    if {$x1 < $cut && $x2 > $cut} {
      dict incr demand "$cut $layer"
    }
  }
}
close $file

set report [open $reports/routed_band.rpt w]
puts $report [format "band from %.2f to %.2f um" [expr {double($band_bottom) / $dbu}] [expr {double($band_top) / $dbu}]]
puts $report [format "%10s %6s %8s %8s %6s" "x (um)" layer wires tracks use]
set worst {0 0}
foreach cut $cuts {
  set wires_all 0
  set tracks_all 0
  foreach name $layers {
    set layer [[ord::get_db_tech] findLayer $name]
    set half [expr {[$layer getWidth] / 2}]
    set spans {}
    foreach box [expr {[dict exists $blocked $name] ? [dict get $blocked $name] : {}}] {
      if {[$box xMin] <= $cut && [$box xMax] >= $cut} {
        lappend spans [list [expr {[$box yMin] - $half}] [expr {[$box yMax] + $half}]]
      }
    }
    set spans [lsort -integer -index 0 $spans]
    set tracks 0
    set index 0
    set reach -1
    foreach y [[$block findTrackGrid $layer] getGridY] {
      if {$y < $band_bottom || $y > $band_top} {
        continue
      }
      while {$index < [llength $spans] && [lindex $spans $index 0] < $y} {
        set reach [expr {max($reach, [lindex $spans $index 1])}]
        incr index
      }
      if {$reach <= $y} {
        incr tracks
      }
    }
    set wires [expr {[dict exists $demand "$cut $name"] ? [dict get $demand "$cut $name"] : 0}]
    incr wires_all $wires
    incr tracks_all $tracks
    puts $report [format "%10.2f %6s %8d %8d %5.0f%%" [expr {double($cut) / $dbu}] $name $wires $tracks \
      [expr {$tracks ? 100.0 * $wires / $tracks : 0}]]
  }
  set use [expr {$tracks_all ? double($wires_all) / $tracks_all : 0}]
  puts $report [format "%10.2f %6s %8d %8d %5.0f%%" [expr {double($cut) / $dbu}] all $wires_all $tracks_all [expr {100 * $use}]]
  if {$use > [lindex $worst 1]} {
    set worst [list $cut $use]
  }
}
close $report
puts [format "band: the busiest cut, at x = %.1f um, uses %.0f %% of its free horizontal tracks" \
  [expr {double([lindex $worst 0]) / $dbu}] [expr {100 * [lindex $worst 1]}]]

write_db $build/routed.odb
