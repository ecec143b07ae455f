# HOLD CELL SUMMARY
# Run by tclsh with HOLD_CELLS naming a level's cell lists of both modes at
# the fast corner. A cell counts in the mode where the worst path through it
# has the least slack, or in both where the two lie within 0.1 ps.
if {[info exists ::env(HOLD_CELLS)]} {
  set cells {}
  foreach path $::env(HOLD_CELLS) {
    set mode [lindex [split [file tail $path] _] 0]
    set file [open $path]
    foreach line [split [read $file] \n] {
      if {[string trim $line] eq ""} {
        continue
      }
      lassign $line name master area group slack
      if {$group eq "untimed"} {
        set slack 1e9
      }
      if {![dict exists $cells $name] || $slack < [lindex [dict get $cells $name] 1] - 0.1} {
        dict set cells $name [list $mode $slack $area $group]
      } elseif {abs($slack - [lindex [dict get $cells $name] 1]) <= 0.1} {
        dict set cells $name [lreplace [dict get $cells $name] 0 0 both]
      }
    }
    close $file
  }

  set groups {}
  set total 0.0
  dict for {name entry} $cells {
    lassign $entry mode slack area group
    set least [expr {[dict exists $groups $group] ? min($slack, [dict get $groups $group least]) : $slack}]
    dict set groups $group least $least
    dict set groups $group area [expr {$area + ([dict exists $groups $group area] ? [dict get $groups $group area] : 0)}]
    dict incr groups_count $group
    dict set groups $group modes $mode [expr {[dict exists $groups $group modes $mode] ? [dict get $groups $group modes $mode] + 1 : 1}]
    set total [expr {$total + $area}]
  }

  set row "%-58s %6s %9s %9s  %s"
  set lines {}
  dict for {group figures} $groups {
    set count [dict get $groups_count $group]
    set least [dict get $figures least]
    lappend lines [list $count [format $row $group $count [format %.1f [dict get $figures area]] \
      [expr {$least > 1e6 ? "-" : [format %.1f $least]}] [join [dict get $figures modes] " "]]]
  }
  set file [open $::env(HOLD_OUT) w]
  puts $file [format "%d hold cells, %.1f um2, by the worst hold path through each at the fast corner\n" \
    [dict size $cells] $total]
  puts $file [format $row group cells "area um2" "least ps" "binding mode and cells"]
  foreach line [lsort -integer -decreasing -index 0 $lines] {
    puts $file [lindex $line 1]
  }
  close $file
  exit
}

set level $::env(HOLD_LEVEL)
set mode $::env(HOLD_MODE)
set corner $::env(HOLD_CORNER)
set out $::env(HOLD_OUT)

# INPUTS
# A file that is missing stops the session before anything is timed.
foreach path [concat $::env(HOLD_DATABASE) $::env(HOLD_LIBERTY) $::env(HOLD_SPEF) $::env(HOLD_SDC) $::env(HOLD_REFERENCE)] {
  if {![file readable $path]} {
    error "hold groups: $path can't be read"
  }
}

# DESIGN
foreach library $::env(HOLD_LIBERTY) {
  read_liberty $library
}
read_db $::env(HOLD_DATABASE)

# The sign-off writes its parasitics with its own divider, which the timer
# must be told before it reads them.
set file [open $::env(HOLD_SPEF)]
set header [read $file 4096]
close $file
if {![regexp -line {^\*DIVIDER\s+(\S)} $header -> divider]} {
  error "hold groups: $::env(HOLD_SPEF) has no divider"
}
sta::set_path_divider $divider
read_spef $::env(HOLD_SPEF)
sta::set_path_divider /

with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "hold groups: the parasitic annotation report can't be read"
}

# CONSTRAINTS
# As the sign-off reads them: the tree is built, so port budgets count from
# the mean clock arrival, and every clock is propagated.
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

# CLOCK TREES

# The registers behind a clock port, found through the netlist whatever the
# mode's case analysis, so that the trees are the same in func and shift.
# The walk passes buffers, inverters, muxes and clock gates, and stops at
# registers, latches and every cell with more than one output (the register
# files and the partitions).
proc tree_registers {port} {
  set registers {}
  set seen {}
  set nets [get_nets -quiet $port]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      set reference [get_property $cell ref_name]
      if {[dict exists $::register_names $name] && ![string match ICG* $reference]} {
        if {$reference ni $::macros} {
          lappend registers $cell
        }
        continue
      }
      set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
      if {[llength $outputs] == 1} {
        lappend nets {*}[get_nets -quiet -of_objects $outputs]
      }
    }
  }
  return $registers
}

proc names {objects} {
  set found {}
  foreach object $objects {
    dict set found [get_full_name $object] 1
  }
  return $found
}

proc data_pins {cells pin} {
  set found {}
  foreach cell $cells {
    foreach candidate [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {[get_property $candidate lib_pin_name] eq $pin} {
        lappend found $candidate
      }
    }
  }
  return $found
}

proc without {cells pattern} {
  lmap cell $cells {expr {[string match $pattern [get_full_name $cell]] ? [continue] : $cell}}
}

set macros {fakeregfile_128x64 lane_partition}
set register_names [names [all_registers]]

# GROUPS
# Each group is a name, the cells or ports that start its paths and the
# pins or ports that end them. A path belongs to the first group that holds
# both its start and its end, so a level's last groups take only the hold
# cells that no other group took, while their slack covers all their paths.
set groups {}
proc group {name from to} {
  lappend ::groups [list $name $from $to]
}

if {$level eq "lane_partition"} {
  set lane [tree_registers lane_clk]
  set core [tree_registers core_clk]
  set lane_flops [without $lane */scan_lockup_*]
  set core_flops [without $core */scan_lockup_*]
  set lockups [get_cells -quiet scan_lockup_*]

  group "configuration capture, core shadow to lane registers" \
    [get_cells {u_config.g_marker*stored* u_config.threshold_shadow* u_config.frame_blocks_shadow*}] \
    [data_pins [get_cells {u_config.marker[* u_config.threshold[* u_config.frame_blocks[*}] D]
  group "FIFO entries to the core side's read registers, lane to core" \
    [get_cells {u_fifo.g_entry*stored* u_lock.offset*}] \
    [data_pins [get_cells {u_fifo.word_data* u_fifo.word_sof* u_status.sts_offset*}] D]
  group "synchronizer first stages, lane to core" \
    [get_cells {u_fifo.write_gray* u_fifo.write_ready* u_lock.locked* u_clock_monitor.toggle*}] \
    [data_pins [get_cells {u_fifo.g_pointer_sync*first_stage* u_fifo.u_write_ready_sync.first_stage*
      u_status.u_locked_sync.first_stage* u_clock_monitor.u_toggle_sync.first_stage*}] D]
  group "synchronizer first stages, core to lane" \
    [get_cells {u_fifo.read_ready* u_config.enabled*}] \
    [data_pins [get_cells {u_fifo.u_read_ready_sync.first_stage* u_config.u_enable_sync.first_stage*}] D]
  group "clock monitor to the lane reset synchronizer (removal)" \
    [get_cells u_clock_monitor.present*] [get_pins -quiet -of_objects $lane -filter "direction == input"]
  group "scan SI between flops, core tree" $core_flops [data_pins $core_flops SI]
  group "scan SI between flops, lane tree" $lane_flops [data_pins $lane_flops SI]
  group "into a lockup latch" [concat $core_flops $lane_flops] [data_pins $lockups D]
  group "lockup latch to the first flop" $lockups [concat [data_pins $core_flops SI] [data_pins $lane_flops SI]]
  group "scan_in pins to the first element" [get_ports scan_in*] [all_registers -data_pins]
  group "to the scan_out pins" [all_registers] [get_ports scan_out*]
  group "lane inputs to the ingress register" [get_ports {lane_valid lane_data[*]}] [all_registers -data_pins]
  group "configuration inputs" [get_ports {cfg_valid cfg_addr[*] cfg_data[*]}] [all_registers -data_pins]
  group "word and status outputs" [all_registers] [get_ports {word_valid word_sof word_data[*] sts_*}]
  group "other paths within the lane tree" $lane [get_pins -quiet -of_objects $lane -filter "direction == input"]
  group "other paths within the core tree" $core [get_pins -quiet -of_objects $core -filter "direction == input"]
} else {
  set core [tree_registers core_clk]
  set fabric [tree_registers fab_clk]
  set partitions [get_cells -quiet -filter "ref_name == lane_partition" *]
  set memories [get_cells -quiet -filter "ref_name == fakeregfile_128x64" *]
  set memory_inputs [get_pins -quiet -of_objects $memories -filter "direction == input && is_clock == 0"]
  set flops [concat $core $fabric]

  group "register file inputs" [concat $flops [get_ports *]] $memory_inputs
  group "2:1 paths, core_clk to fab_clk" $core [concat [data_pins $fabric D] [data_pins $fabric SI]]
  group "2:1 paths, fab_clk to core_clk" $fabric [concat [data_pins $core D] [data_pins $core SI]]
  group "scan_in ports to the first flop" [get_ports scan_in*] [concat [data_pins $flops SI] [data_pins $flops D]]
  group "scan SI between top flops" $flops [data_pins $flops SI]
  group "top flops to the partitions' scan_in pins" $flops [get_pins -quiet u_lane*/scan_in*]
  group "partition scan_out to the scan_out ports (estimate)" $partitions [get_ports scan_out*]
  group "top flops to the scan_out ports" $flops [get_ports scan_out*]
  group "lane inputs to the partitions (estimate)" [get_ports {lane*_valid lane*_data[*]}] \
    [get_pins -quiet {u_lane*/lane_valid u_lane*/lane_data[*]}]
  group "AHB-Lite inputs" [get_ports {fab_rst_n ahb_*}] [concat [data_pins $flops D] [data_pins $flops SI]]
  group "partitions to the top's registers (estimate)" $partitions [concat [data_pins $flops D] [data_pins $flops SI]]
  group "top registers to the partitions (estimate)" $flops [get_pins -quiet -of_objects $partitions -filter "direction == input"]
  group "other paths between top registers" $flops [concat [data_pins $flops D] [data_pins $flops SI]]
}

# The start of a path is its launching cell, or its port; the end is the
# pin or port that it is checked at.
proc path_start {path} {
  set pin [get_property $path startpoint]
  if {[llength [get_ports -quiet [get_full_name $pin]]]} {
    return [get_full_name $pin]
  }
  return [get_full_name [get_cells -of_objects $pin]]
}

set group_keys {}
foreach entry $groups {
  lassign $entry name from to
  dict set group_keys $name [list [names $from] [names $to]]
}

proc path_group {path} {
  set start [path_start $path]
  set end [get_full_name [get_property $path endpoint]]
  dict for {name keys} $::group_keys {
    lassign $keys from to
    if {[dict exists $from $start] && [dict exists $to $end]} {
      return $name
    }
  }
  return "other"
}

proc describe {path} {
  format "%.1f %s %s" [expr {[get_property $path slack]}] [path_start $path] [get_full_name [get_property $path endpoint]]
}

# The rising clock edge's arrival at a register's clock pin, early for a
# launch and late for a capture.
proc clock_arrival {pin side} {
  set cell [get_cells -quiet -of_objects $pin]
  if {![llength $cell]} {
    return -
  }
  set clocks [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
  if {![llength $clocks]} {
    return -
  }
  set time [get_property [lindex $clocks 0] [expr {$side eq "early" ? "arrival_min_rise" : "arrival_max_rise"}]]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    return -
  }
  return [format %.1f $time]
}

# WORST HOLD SLACK
# Over every hold and removal end of the session, as the sign-off counts it,
# then for each group, with the clock at the path's two registers. At the
# slow corner each group's worst setup slack is given too.
set worst [lindex [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
set worst_slack [get_property $worst slack]
set row "%-58s %6s %9s %9s %9s %9s  %s"
set table [format $row group ends hold "launch" "capture" setup "worst hold path (start, end)"]
append table \n [format $row "every hold end" - [format %.2f $worst_slack] - - - [lrange [describe $worst] 1 end]]
foreach entry $groups {
  lassign $entry name from to
  set paths {}
  if {[llength $from] && [llength $to]} {
    set paths [find_timing_paths -path_delay min -from $from -to $to -sort_by_slack \
      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e9]
  }
  if {![llength $paths]} {
    append table \n [format $row $name 0 untimed - - - ""]
    continue
  }
  # A path found is lost once the timer searches again, as a clock
  # arrival may make it, so it is read out first.
  set path [lindex $paths 0]
  set count [llength $paths]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set described [describe $path]
  set launch [clock_arrival $start early]
  set capture [clock_arrival $end late]
  set setup -
  if {$corner eq "SS"} {
    set late [lindex [find_timing_paths -path_delay max -from $from -to $to -sort_by_slack -group_path_count 1] 0]
    if {$late ne ""} {
      set setup [format %.1f [get_property $late slack]]
    }
  }
  append table \n [format $row $name $count [lindex $described 0] $launch $capture $setup [lrange $described 1 end]]
}


# HOLD CELLS
# Each hold<N> buffer of the repair, by the worst hold path through its
# input, at the fast corner only. The repair puts its buffers in front of
# one path end, so the path is most often that end's worst one. Where the
# slack through the buffer differs from the end's, the path is searched
# through the buffer itself, which is slower.
set cells {}
set searched 0
if {$corner eq "FF"} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1 -slack_max 1e9] {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $ends $end] || $slack < [lindex [dict get $ends $end] 0]} {
      dict set ends $end [list $slack [path_group $path] {*}[describe $path]]
    }
  }

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach cell [get_cells -quiet hold*] {
    set name [get_full_name $cell]
    if {![regexp {^hold\d+$} $name]} {
      continue
    }
    set master [[$block findInst $name] getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set slack [get_property [get_pins $name/A] slack_min]
    if {![string is double -strict $slack] || $slack > 1e6} {
      lappend cells [list $name [$master getName] $area untimed]
      continue
    }

    set found ""
    set output [get_pins $name/Y]
    for {set depth 0} {$depth < 64} {incr depth} {
      set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
      lappend loads {*}[get_ports -quiet -of_objects [get_nets -of_objects $output] -filter "direction == output"]
      if {[llength $loads] != 1} {
        break
      }
      set load [get_full_name [lindex $loads 0]]
      if {[dict exists $ends $load]} {
        set candidate [dict get $ends $load]
        if {abs([lindex $candidate 0] - $slack) < 0.01} {
          set found [lrange $candidate 1 end]
        }
        break
      }
      set next [get_cells -quiet -of_objects [lindex $loads 0]]
      if {![llength $next] || ![string match hold* [get_full_name $next]]} {
        break
      }
      set output [get_pins -of_objects $next -filter "direction == output"]
    }
    if {$found eq ""} {
      set path [lindex [find_timing_paths -path_delay min -through [get_pins $name/A] -sort_by_slack \
        -group_path_count 1 -endpoint_path_count 1] 0]
      set found [list [path_group $path] {*}[describe $path]]
      incr searched
    }
    lappend cells [list $name [$master getName] $area {*}$found]
  }
}

# SIGN-OFF'S FIGURE
# The sign-off's own worst hold slack for this mode and corner, from the
# table that it wrote in its timing folder, in ns.
set file [open $::env(HOLD_REFERENCE)]
set reference ""
foreach line [split [read $file] \n] {
  lassign [split $line \t] kind side value
  if {$kind eq "worst" && $side eq "min"} {
    set reference [expr {$value * 1000.0}]
  }
}
close $file
if {$reference eq ""} {
  error "hold groups: $::env(HOLD_REFERENCE) gives no worst hold slack"
}

# REPORT
file mkdir $out
set file [open $out/${mode}_$corner.rpt w]
puts $file "$level, $mode mode, $corner corner, worst hold slack in ps"
puts $file "layout: $::env(HOLD_DATABASE)"
puts $file "parasitics: $::env(HOLD_SPEF), $unannotated drivers without"
puts $file "constraints: $::env(HOLD_SDC)"
puts $file [format "worst hold slack %.2f ps, the sign-off's %.2f ps\n" $worst_slack $reference]
puts $file $table
close $file

# Full paths through the pins named in HOLD_PATHS, for a closer look.
if {[info exists ::env(HOLD_PATHS)]} {
  foreach name $::env(HOLD_PATHS) {
    report_checks -path_delay min -through [get_pins $name] -format full_clock_expanded \
      -fields {slew cap input_pins} -digits 1 >> $out/${mode}_$corner.rpt
  }
}

if {$corner eq "FF"} {
  set file [open $out/${mode}_$corner.cells w]
  foreach line $cells {
    puts $file $line
  }
  close $file
}
puts $table
puts "hold groups: [llength $cells] hold cells, $searched of them searched one by one"

# A session that does not find the sign-off's worst slack times something
# else, and its groups are not to be used.
if {abs($worst_slack - $reference) > 0.1} {
  error [format "hold groups: worst hold slack %.2f ps, and the sign-off's %.2f ps" $worst_slack $reference]
}
