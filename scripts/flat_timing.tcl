set level $::env(FLAT_LEVEL)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
set result $::env(FLAT_RESULT)
set overlays [expr {[info exists ::env(FLAT_OVERLAY)] ? $::env(FLAT_OVERLAY) : {}}]

# INPUTS
# A file that is missing stops the session before anything is timed.
set partition_spef {}
if {$::env(FLAT_PARTITION) ne ""} {
  set partition_spef $::env(FLAT_PARTITION_SPEF)
}
foreach path [concat $::env(FLAT_LIBERTY) $::env(FLAT_NETLISTS) $::env(FLAT_SPEF) $partition_spef $::env(FLAT_SDC) \
  $::env(FLAT_PARTITION_SDC) $overlays] {
  if {![file readable $path]} {
    error "flat timing: $path can't be read"
  }
}

# LIBRARIES
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}

# DESIGN
# No LEF is read, so the netlists are linked from Liberty alone. A cell that
# no Liberty file describes stops the link rather than becoming an empty box.
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
if {![link_design -no_black_boxes $level]} {
  error "flat timing: $level has cells that no Liberty file describes"
}

set partitions {}
if {$::env(FLAT_PARTITION) ne ""} {
  set partitions [get_cells -quiet -filter "ref_name == $::env(FLAT_PARTITION)" *]
  if {![llength $partitions]} {
    error "flat timing: $level holds no $::env(FLAT_PARTITION)"
  }
}

# PARASITICS
# The level's own nets, then each copy of the partition under its instance.
read_spef $::env(FLAT_SPEF)
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $partition_spef
}

# A driver without parasitics is allowed only on a net that nothing loads.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]
  || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "flat timing: the parasitic annotation report can't be read"
}
set unloaded 0
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads {}
  if {[llength $net]} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    lappend loads {*}[get_ports -quiet -of_objects $net -filter "direction == output"]
  }
  if {[llength $loads]} {
    lappend unannotated $name
  } else {
    incr unloaded
  }
}
if {[llength $unannotated] || $partial} {
  error "flat timing: [llength $unannotated] loaded nets without parasitics (first [lindex $unannotated 0]),\
    $partial partly annotated"
}

# CONSTRAINTS
namespace eval flat {
  variable applied 0
  variable skipped 0
}

# A constraint file that can't be read to its end stops the session.
proc flat::read_constraints {path} {
  if {[catch {read_sdc $path} message]} {
    error "flat timing: $path can't be read to its end: $message"
  }
}

set ::clock_tree_built 1
flat::read_constraints $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# PARTITION EXCEPTIONS
# The top's constraints see a partition at its pins only. Flat, the
# partition's crossings between lane_clk and core_clk would be timed as
# paths between unrelated clocks, so each copy takes the exceptions of the
# partition's own constraints, under its instance name and with its own lane
# clock. Those on the partition's ports are left to the top's constraints,
# since its pins are no path ends here. Any other command stops the session.
proc flat::ignore {args} {
  return ""
}

proc flat::port {args} {
  return PARTITION_PORT
}

proc flat::cells {instance args} {
  set quiet [expr {"-quiet" in $args}]
  set found {}
  foreach argument $args {
    if {$argument eq "-quiet"} {
      continue
    }
    if {[string match -* $argument]} {
      error "partition exceptions: get_cells $argument is not followed here"
    }
    foreach pattern $argument {
      set matched [get_cells -quiet $instance/$pattern]
      if {![llength $matched] && !$quiet} {
        error "partition exceptions: $instance/$pattern matches no cell"
      }
      lappend found {*}$matched
    }
  }
  return $found
}

proc flat::pins {instance args} {
  set quiet [expr {"-quiet" in $args}]
  set found {}
  foreach argument $args {
    if {$argument eq "-quiet"} {
      continue
    }
    if {[string match -* $argument]} {
      error "partition exceptions: get_pins $argument is not followed here"
    }
    foreach pattern $argument {
      set matched [get_pins -quiet $instance/$pattern]
      if {![llength $matched] && !$quiet} {
        error "partition exceptions: $instance/$pattern matches no pin"
      }
      lappend found {*}$matched
    }
  }
  return $found
}

proc flat::clocks {names args} {
  set found {}
  foreach name [concat {*}$args] {
    if {![dict exists $names $name]} {
      error "partition exceptions: the top has no clock for $name"
    }
    lappend found {*}[get_clocks [dict get $names $name]]
  }
  return $found
}

proc flat::exception {command args} {
  if {"PARTITION_PORT" in [concat {*}$args]} {
    incr ::flat::skipped
    return
  }
  $command {*}$args
  incr ::flat::applied
}

proc flat::partition_exceptions {sdc instance names} {
  set child [interp create]
  $child eval {set ::timing_view 0}
  foreach command {source create_clock create_generated_clock set_clock_uncertainty set_clock_groups set_clock_latency
    set_propagated_clock set_case_analysis set_driving_cell set_load set_timing_derate set_input_delay set_output_delay} {
    interp alias $child $command {} flat::ignore
  }
  foreach command {get_ports all_inputs all_outputs at_mean_arrival} {
    interp alias $child $command {} flat::port
  }
  interp alias $child get_cells {} flat::cells $instance
  interp alias $child get_pins {} flat::pins $instance
  interp alias $child get_clocks {} flat::clocks $names
  foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
    interp alias $child $command {} flat::exception $command
  }
  set file [open $sdc]
  set text [read $file]
  close $file
  $child eval $text
  interp delete $child
}

# Copy N of the partition runs on lane_clkN; the clock arrivals below hold
# every copy's lane registers to that.
set top_clocks [lmap clock [all_clocks] {get_name $clock}]
foreach partition $partitions {
  set instance [get_full_name $partition]
  if {![regexp {(\d+)$} $instance -> number]} {
    error "flat timing: $instance has no lane number"
  }
  set names {}
  foreach clock {core_clk scan_clk} {
    if {$clock in $top_clocks} {
      dict set names $clock $clock
    }
  }
  if {"lane_clk$number" in $top_clocks} {
    dict set names lane_clk lane_clk$number
  }
  flat::partition_exceptions $::env(FLAT_PARTITION_SDC) $instance $names
}

foreach overlay $overlays {
  flat::read_constraints $overlay
}
set_propagated_clock [all_clocks]
set clock_names [lmap clock [all_clocks] {get_name $clock}]

# SLACK
# Every path end, setup and hold checks of every kind, by the clock that
# captures it; ends without a clock (bounded outputs) stand apart.
proc flat::ends {delay} {
  variable failing
  set ends {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1 \
    -slack_max 1e9] {
    set clock [get_property $path endpoint_clock]
    set clock [expr {$clock eq "" ? "(unclocked)" : [get_name $clock]}]
    set slack [get_property $path slack]
    dict lappend ends $clock $slack
    if {$slack < 0} {
      lappend failing($delay) [list $slack [get_full_name [get_property $path endpoint]] \
        [get_full_name [get_property $path startpoint]]]
    }
  }
  return $ends
}

proc flat::figures {slacks} {
  set failing [lmap slack $slacks {expr {$slack < 0 ? $slack : [continue]}}]
  return [list [tcl::mathfunc::min {*}$slacks] [tcl::mathop::+ 0.0 {*}$failing] [llength $failing]]
}

set setup [flat::ends max]
set hold [flat::ends min]
set clocks [lsort -unique [concat [dict keys $setup] [dict keys $hold]]]
foreach clock $clock_names {
  if {![dict exists $setup $clock] || ![dict exists $hold $clock]} {
    error "flat timing: $clock has no setup or no hold path end in $mode"
  }
}

set results {}
set table [format "%-12s %10s %12s %8s %10s %12s %8s" clock "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing]
foreach clock $clocks {
  set figures {}
  set row {}
  foreach ends [list $setup $hold] {
    if {[dict exists $ends $clock]} {
      lassign [flat::figures [dict get $ends $clock]] wns tns failing
      lappend figures $wns $tns $failing
      lappend row [format %.1f $wns] [format %.1f $tns] $failing
    } else {
      lappend figures - 0.0 0
      lappend row - 0.0 0
    }
  }
  lappend results [list slack $clock {*}$figures]
  append table \n [format "%-12s %10s %12s %8s %10s %12s %8s" $clock {*}$row]
}

# CLOCK ARRIVALS
# At each edge-triggered register's clock pin, the arrival of the clock's
# rising edge from its port, early and late with the derates. Clock gates
# and latches are no registers here, and the register files stand apart.
# Insertion is the latest late arrival. Skew is the spread of the middle of
# early and late, which takes the derates out, between the earliest and the
# latest register.
proc flat::arrivals {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set found {}
  foreach {-> clock rise_early rise_late fall_early fall_late} \
    [regexp -all -inline {\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $text] {
    if {[string is double -strict $rise_early] && [string is double -strict $rise_late]} {
      dict set found $clock [list $rise_early $rise_late]
    } elseif {[string is double -strict $fall_early] && [string is double -strict $fall_late]} {
      dict set found $clock [list $fall_early $fall_late]
    }
  }
  return $found
}

set macros $::env(FLAT_MACROS)
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_property $pin instance]
  set gate 0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set gate 1
    }
  }
  if {$gate} {
    continue
  }
  set kind [expr {[get_property $cell ref_name] in $macros ? "memories" : "registers"}]
  set name [get_full_name $pin]
  dict for {clock times} [flat::arrivals $pin] {
    dict lappend arrivals [list $clock $kind] [list $name {*}$times]
  }
}

# Each copy's lane clock is its own.
dict for {key pins} $arrivals {
  lassign $key clock kind
  if {![regexp {^lane_clk(\d+)$} $clock -> number]} {
    continue
  }
  foreach entry $pins {
    set name [lindex $entry 0]
    if {[regexp {^([^/]+)/} $name -> instance] && [regexp {(\d+)$} $instance -> copy] && $copy != $number} {
      error "flat timing: $clock reaches $name"
    }
  }
}

proc flat::limit {clock} {
  foreach {pattern insertion skew} $::env(FLAT_LIMITS) {
    if {[string match $pattern $clock]} {
      return [list $insertion $skew]
    }
  }
  return {- -}
}

# A clock with limits must reach registers.
foreach clock $clock_names {
  if {[lindex [flat::limit $clock] 0] ne "-" && ![dict exists $arrivals [list $clock registers]]} {
    error "flat timing: $clock has limits but reaches no register"
  }
}

set clock_table [format "%-12s %-10s %6s %10s %10s %10s %16s %11s" clock kind pins earliest insertion skew "insertion limit" "skew limit"]
foreach key [lsort [dict keys $arrivals]] {
  lassign $key clock kind
  set pins [dict get $arrivals $key]
  set early [tcl::mathfunc::min {*}[lmap entry $pins {lindex $entry 1}]]
  set late [tcl::mathfunc::max {*}[lmap entry $pins {lindex $entry 2}]]
  set middles [lmap entry $pins {expr {([lindex $entry 1] + [lindex $entry 2]) / 2}}]
  set skew [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
  set limits [expr {$kind eq "registers" ? [flat::limit $clock] : {- -}}]
  lappend results [list clock $clock $kind [llength $pins] $late $skew {*}$limits]
  append clock_table \n [format "%-12s %-10s %6d %10.1f %10.1f %10.1f %16s %11s" $clock $kind [llength $pins] \
    $early $late $skew {*}$limits]
}

# PARTITION CLOCK PINS
# A copy's own constraints take its clock pins as driven at one time, so
# the top's arrivals at them are listed for each copy.
set pin_table [format "%-12s %-10s %-12s %10s %10s" instance pin clock early late]
foreach partition $partitions {
  set instance [get_full_name $partition]
  foreach pin [lsort [lmap pin [get_pins -quiet $instance/*clk] {get_full_name $pin}]] {
    dict for {clock times} [flat::arrivals [get_pins $pin]] {
      append pin_table \n [format "%-12s %-10s %-12s %10.1f %10.1f" $instance [file tail $pin] $clock {*}$times]
    }
  }
}

# Where one clock reaches both a copy's core_clk and scan_clk pins, the
# difference of their arrivals, each the middle of early and late, scan_clk
# pin less core_clk pin. A copy whose two pins share no clock in shift
# stops the session, since the copy signs off with scan_clk at both.
foreach partition $partitions {
  set instance [get_full_name $partition]
  set core [flat::arrivals [get_pins $instance/core_clk]]
  set scan [flat::arrivals [get_pins $instance/scan_clk]]
  set common [lmap clock [dict keys $core] {expr {[dict exists $scan $clock] ? $clock : [continue]}}]
  if {![llength $common]} {
    if {$mode eq "shift"} {
      error "flat timing: no clock reaches both clock pins of $instance"
    }
    continue
  }
  foreach clock $common {
    set core_middle [expr {([lindex [dict get $core $clock] 0] + [lindex [dict get $core $clock] 1]) / 2}]
    set scan_middle [expr {([lindex [dict get $scan $clock] 0] + [lindex [dict get $scan $clock] 1]) / 2}]
    lappend results [list pins $instance $clock $core_middle $scan_middle [expr {$scan_middle - $core_middle}]]
  }
}

# REPORT
set file [open $report w]
puts $file "$level, $mode mode, $corner corner, flat"
puts $file "netlists: $::env(FLAT_NETLISTS)"
puts $file "parasitics: $::env(FLAT_SPEF)[expr {[llength $partitions] ? ", $partition_spef under [llength $partitions] copies" : ""}]"
puts $file "constraints: $::env(FLAT_SDC) $overlays"
if {[llength $partitions]} {
  puts $file "partition exceptions: $flat::applied applied, $flat::skipped on partition ports left to the top"
}
puts $file "drivers without parasitics: $unloaded, each on a net without loads\n"
puts $file "SLACK (ps)\n$table\n"
puts $file "CLOCK ARRIVALS (ps)"
puts $file "Insertion is the latest late arrival at a register clock pin; skew is the spread of the middle of early"
puts $file "and late over the clock's registers. Earliest is the earliest early arrival.\n"
puts $file $clock_table\n
if {[llength $partitions]} {
  puts $file "PARTITION CLOCK PINS (ps)"
  puts $file "The arrival of each clock's rising edge at each copy's clock pins, early and late.\n"
  puts $file $pin_table\n
}

# The worst failing ends of each check in each place, so that a few ends
# inside the partitions are not hidden behind many at the ports; then the
# worst path of each group.
foreach {delay check} {max setup min hold} {
  if {[info exists flat::failing($delay)]} {
    set ends [lsort -real -index 0 $flat::failing($delay)]
    set places {ports {} top {} partitions {}}
    foreach end $ends {
      set name [lindex $end 1]
      if {[llength [get_ports -quiet $name]]} {
        dict lappend places ports $end
      } elseif {[regexp {^u_lane\d+/} $name]} {
        dict lappend places partitions $end
      } else {
        dict lappend places top $end
      }
    }
    puts $file "FAILING $check ENDS, [llength $ends]: [llength [dict get $places ports]] at ports,\
      [llength [dict get $places top]] in the top, [llength [dict get $places partitions]] inside the partitions"
    foreach {place where} {ports "at ports" top "in the top" partitions "inside the partitions"} {
      set found [dict get $places $place]
      if {[llength $found]} {
        puts $file "the worst [expr {min([llength $found], 50)}] $where (slack, end, start)"
        foreach end [lrange $found 0 49] {
          puts $file [format "%10.1f %s %s" {*}$end]
        }
      }
    }
    puts $file ""
  }
}
close $file
report_checks -path_delay max -digits 1 -format full_clock_expanded >> $report
report_checks -path_delay min -digits 1 -format full_clock_expanded >> $report

set file [open $result w]
foreach line $results {
  puts $file $line
}
close $file
puts "\n$table\n\n$clock_table"
