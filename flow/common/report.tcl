# STAGE REPORTS
# Setup slack by clock pair, the worst paths, and cells and area.
proc report_stage {name} {
  set timing [open $::reports/${name}_timing.rpt w]
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
  }
  # Slack by launching and capturing clock, so that crossings stand apart
  # from the paths within one clock.
  puts $timing [format "%-12s %-12s %10s %12s %8s" launch capture "WNS (ps)" "TNS (ps)" failing]
  foreach launch [lsort $clocks] {
    foreach capture [lsort $clocks] {
      set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e6]
      if {![llength $paths]} {
        continue
      }
      set wns 1e30
      set tns 0.0
      set failing 0
      foreach path $paths {
        set slack [get_property $path slack]
        set wns [expr {min($wns, $slack)}]
        if {$slack < 0} {
          set tns [expr {$tns + $slack}]
          incr failing
        }
      }
      puts $timing [format "%-12s %-12s %10.1f %12.1f %8d" $launch $capture $wns $tns $failing]
    }
  }
  close $timing
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $::reports/${name}_timing.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::reports/${name}_timing.rpt

  set area [open $::reports/${name}_area.rpt w]
  set counts [dict create]
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
      continue
    }
    set cell_area [expr {$cell_area + $size}]
    regexp {_([A-Z]+)$} [$master getName] -> flavour
    dict incr counts $flavour
  }
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cells [tcl::mathop::+ 0 {*}[dict values $counts]]
  puts $area [format "cells %d, area %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f %%" \
    $cells $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  dict for {flavour count} $counts {
    puts $area [format "  %-4s %6d cells, %5.1f %%" $flavour $count [expr {100.0 * $count / $cells}]]
  }
  close $area
  report_cell_usage -verbose >> $::reports/${name}_area.rpt
}
