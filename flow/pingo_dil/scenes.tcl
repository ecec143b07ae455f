source $::env(PNR_REPAIRS)

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set reports $build/reports
set platform $::env(PLATFORM_DIR)

# LIBRARIES
# The slow and fast views of every cell and of the partition are read once
# each, and each scene times with its own corner's views. The register
# file's typical view serves both.
set slow_liberty [concat $::env(LIBERTY) $::env(VIEW_DIR)/lane_partition_ss.lib]
set fast_liberty [concat $::env(LIBERTY_FAST) $::env(VIEW_DIR)/lane_partition_ff.lib]
foreach library [lsort -unique [concat $slow_liberty $fast_liberty]] {
  read_liberty $library
}

# DESIGN
read_db $::env(STAGE_IN)

# MODES AND CORNERS
# Setup binds at the slow corner and hold at the fast one, in both modes.
set modes {func shift}

# The partitions' lane pins keep the top's lane budget, which counts here
# from the lane_clk ports, since the registers behind them sit inside the
# partitions. Through the views they read up to 175 ps short of hold, while
# flat they meet it, so they need no padding here. Left in, their misses had
# the repairs take back every setup and hold fix at global route. Their hold
# is the partitions' own, and flat timing checks it.
#
# The scan outputs' budget counts here from the mean scan_clk arrival at the
# top's own registers. Flat timing counts it from the mean over every
# register, and the partitions' registers sit later on the scan tree, so
# the flat reference is later and the outputs' hold harder: on the release
# layout of 8b6ef95, scan_out[129] met hold by 62.9 ps here at FF and missed
# by 19.0 ps flat (96.5 and -6.9 ps at TT). The repairs therefore hold the
# scan outputs 100 ps past the top's reference, which covers both.
set scan_out_hold_extra 100
proc read_modes {} {
  foreach mode $::modes {
    read_sdc -mode $mode [string map [list .func. .$mode.] $::env(SDC)]
    set_mode $mode
    set_false_path -hold -to [get_pins {u_lane*/lane_valid u_lane*/lane_data[*]}]
    if {$mode eq "shift"} {
      set_output_delay {*}[at_mean_arrival scan_clk] -min -$::scan_out_hold_extra [get_ports scan_out*]
    }
  }
  set_mode func
}
read_modes
foreach mode $modes {
  define_scene ${mode}_slow -mode $mode -liberty $slow_liberty
  define_scene ${mode}_fast -mode $mode -liberty $fast_liberty
}
set_mode func

source $platform/setRC.tcl

# Estimates by the extraction rules, so that global-route timing foretells
# the extracted wires. On the top's routed layout, global-route setup at the
# 1,000 nearest ends read 70 ps worse than sign-off's extraction by the
# platform's layer values, and 46 ps by the rules. The clock tree's own
# wire setting takes placement estimates back to the layer values.
set_extraction_rules_file $platform/rcx_patterns.rules

foreach pattern $::env(DONT_USE) {
  set_dont_use [get_lib_cells $pattern]
}

# SCENE REPORTS
# The latest and earliest clock arrival at a pin in a scene, from the
# arrival report, since the clock may reach it through the mux from either
# side in shift.
proc clock_arrival {scene clock pin} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  set head "([get_name $clock] ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  return [list $early $late]
}

# The core registers that exchange data with the fabric registers, and how
# much later than the fabric registers they are clocked on average.
proc fabric_facing {} {
  set registers {}
  foreach pair {{fab_clk core_clk endpoint} {core_clk fab_clk startpoint}} {
    lassign $pair from to end
    foreach path [find_timing_paths -scenes func_slow -from [get_clocks $from] -to [get_clocks $to] \
      -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e6] {
      set pin [get_property $path $end]
      set cell [get_property $pin instance]
      if {[get_property $cell is_macro] || ![get_property $cell is_sequential]} {
        continue
      }
      dict set registers [get_full_name $cell] [get_pins -of_objects $cell -filter "is_register_clock == 1"]
    }
  }
  return [dict values $registers]
}

proc fabric_gap {scene pins} {
  set times [lmap pin $pins {tcl::mathop::+ {*}[clock_arrival $scene [get_clocks core_clk] $pin]}]
  set times [lmap time $times {expr {$time / 2}}]
  set core [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [expr {$core - [mean_clock_arrival fab_clk $scene]}]
}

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

# Pins, least and greatest arrival and their mean, from {early late} pairs.
proc spread {times} {
  if {![llength $times]} {
    return "none"
  }
  set values [lmap {early late} $times {expr {($early + $late) / 2}}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%d pins, %.1f to %.1f, mean %.1f, early %.1f, late %.1f" [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean \
    [tcl::mathfunc::min {*}[lmap {early late} $times {set early}]] [tcl::mathfunc::max {*}[lmap {early late} $times {set late}]]]
}

# Clock pins of one kind: the top's registers, the register files, or the
# partitions' clock pins of a name.
proc clock_pins {kind} {
  set pins {}
  switch $kind {
    registers {
      foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[get_property [get_property $pin instance] ref_name] ni {fakeregfile_128x64 lane_partition}} {
          lappend pins $pin
        }
      }
    }
    memories {
      set pins [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_128x64" *] -filter "is_clock == 1"]
    }
    default {
      set pins [get_pins u_lane*/$kind]
    }
  }
  return $pins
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
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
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
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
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

  # REGISTER FILE INPUTS
  puts $file "\nregister file inputs, worst hold and setup slack"
  set inputs [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_128x64" *] \
    -filter "direction == input && is_clock == 0"]
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    set_mode [lindex [split $scene _] 0]
    set hold [lindex [find_timing_paths -scenes $scene -to $inputs -path_delay min] 0]
    set setup [lindex [find_timing_paths -scenes $scene -to $inputs -path_delay max] 0]
    puts $file [format "%-11s hold %8.1f setup %8.1f" $scene \
      [expr {$hold eq "" ? 0.0 : [get_property $hold slack]}] [expr {$setup eq "" ? 0.0 : [get_property $setup slack]}]]
  }

  # CLOCK ARRIVALS
  # Arrival at the top's registers, the register files and the partitions'
  # clock pins, as the middle of early and late, and the earliest and the
  # latest; a partition's own tree comes on top of the last.
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    set mode [lindex [split $scene _] 0]
    set_mode $mode
    puts $file "\n$scene"
    foreach clock [all_clocks] {
      foreach kind {registers memories core_clk lane_clk scan_clk} {
        set times {}
        foreach pin [clock_pins $kind] {
          lappend times {*}[clock_arrival $scene $clock $pin]
        }
        if {[llength $times]} {
          puts $file [format "  %-10s %-9s %s" [get_name $clock] $kind [spread $times]]
        }
      }
      puts $file [format "  %-10s mean register latency %.1f" [get_name $clock] [mean_clock_arrival $clock $scene]]
    }
    if {$mode eq "func"} {
      set facing [fabric_facing]
      puts $file [format "  core_clk at %d fabric-facing registers, against fab_clk: %.1f" [llength $facing] \
        [fabric_gap $scene $facing]]
    }
  }
  set_mode func

  # CELLS
  # Hold buffers carry the repair's own prefix; delay cells are the HB cells
  # wherever they stand.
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
