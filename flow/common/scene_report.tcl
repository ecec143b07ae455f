# SCENE REPORTS
# Setup and hold by capturing clock in every scene, clock latency and skew,
# and the shares of hold cells and SLVT cells.
proc clock_ends {scene delay} {
  set ends [dict create]
  foreach path [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 1e6] {
    set clock [get_property $path endpoint_clock]
    set clock [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
    dict lappend ends $clock [get_property $path slack]
  }
  return $ends
}

# The registers that ports reach, by timed paths, and how far their clock
# arrivals stand from the clock's mean, as the port budgets count it.
proc port_register_spread {scene clock} {
  set pins {}
  foreach path [find_timing_paths -scenes $scene -from [all_inputs] -to $clock -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1] {
    lappend pins [get_full_name [get_property $path endpoint_clock_pin]]
  }
  foreach path [find_timing_paths -scenes $scene -from $clock -to [all_outputs] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1] {
    set cell [get_property [get_property $path startpoint] instance]
    lappend pins [get_full_name [get_pins -of_objects $cell -filter "is_register_clock == 1"]]
  }
  set sinks [::clock_arrival::sinks $clock]
  if {![dict exists $sinks $scene] || ![llength $pins]} {
    return "none"
  }
  set times {}
  dict for {pin time} [dict get $sinks $scene] {
    dict set times [get_full_name $pin] $time
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
  set gaps [lmap pin [lsort -unique $pins] {expr {[dict exists $times $pin] ? [dict get $times $pin] - $mean : [continue]}}]
  return [format "%d, %.1f to %.1f from the mean" [llength $gaps] [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps]]
}

proc scene_names {} {
  return [lmap scene [sta::scenes] {$scene name}]
}

# The worst ends of a scene, one path each, across all path groups.
proc worst_ends {scene delay count} {
  set paths [find_timing_paths -scenes $scene -path_delay $delay -group_path_count $count \
    -endpoint_path_count 1 -sort_by_slack -slack_max 1e6]
  return [lrange $paths 0 [expr {$count - 1}]]
}

proc report_scenes {name} {
  set file [open $::reports/${name}_scenes.rpt w]

  # SLACK
  puts $file [format "%-11s %-10s %10s %12s %8s %10s %12s %8s" scene clock "setup WNS" "setup TNS" failing \
    "hold WNS" "hold TNS" failing]
  foreach scene [scene_names] {
    set_mode [lindex [split $scene _] 0]
    set setup [clock_ends $scene max]
    set hold [clock_ends $scene min]
    foreach clock [lsort -unique [concat [dict keys $setup] [dict keys $hold]]] {
      set row [list $scene $clock]
      foreach ends [list $setup $hold] {
        set slacks [expr {[dict exists $ends $clock] ? [dict get $ends $clock] : {}}]
        set failing [lmap slack $slacks {expr {$slack < 0 ? $slack : [continue]}}]
        lappend row [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : 0.0}] \
          [tcl::mathop::+ 0.0 {*}$failing] [llength $failing]
      }
      puts $file [format "%-11s %-10s %10.1f %12.1f %8d %10.1f %12.1f %8d" {*}$row]
    }
  }

  # WORST ENDS
  foreach scene [scene_names] {
    set_mode [lindex [split $scene _] 0]
    foreach {delay check} {max setup min hold} {
      puts $file "\n$scene worst $check ends"
      foreach path [worst_ends $scene $delay 20] {
        puts $file [format "  %8.1f  %s  from %s" [get_property $path slack] \
          [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
      }
    }
  }
  set_mode func

  # CLOCKS
  foreach scene [scene_names] {
    set_mode [lindex [split $scene _] 0]
    puts $file "\n$scene"
    with_output_to_variable text {report_clock_latency -scenes $scene -digits 1}
    puts $file $text
    foreach clock [all_clocks] {
      puts $file [format "%s mean register latency %.1f, port registers %s" [get_name $clock] \
        [mean_clock_arrival $clock $scene] [port_register_spread $scene $clock]]
    }
  }
  set_mode func

  # CELLS
  # Hold buffers carry the repair's own prefix; delay cells are the HB
  # cells wherever they stand.
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set cells 0
  set cell_area 0.0
  set hold_area 0.0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set cell_area [expr {$cell_area + $size}]
    if {[string match hold* [$inst getName]] || [string match HB* [$master getName]]} {
      set hold_area [expr {$hold_area + $size}]
    }
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  puts $file [format "\ncells %d, area %.1f um2, hold cells %.1f um2 (%.2f %%), SLVT cells %d (%.2f %%)" \
    $cells $cell_area $hold_area [expr {100 * $hold_area / $cell_area}] $slvt [expr {100.0 * $slvt / $cells}]]
  close $file
}
