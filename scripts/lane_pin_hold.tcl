# FLAT SESSION
source scripts/flat_timing.tcl

# LANE PINS
# The worst hold path from each lane port. Only the worst path of each end
# is kept, so a pin whose register has a worse path from another pin is
# left out of the list.
set lane_ports [get_ports {lane*_valid lane*_data[*]}]
set pins {}
foreach path [find_timing_paths -path_delay min -from $lane_ports -group_path_count 100000000 -endpoint_path_count 1 \
  -slack_max 1e9] {
  set port [get_full_name [get_property $path startpoint]]
  set slack [get_property $path slack]
  if {![dict exists $pins $port] || $slack < [lindex [dict get $pins $port] 0]} {
    dict set pins $port [list $slack [get_full_name [get_property $path endpoint]]]
  }
}
set ranked [lsort -real -index 1 [lmap {port entry} $pins {list $port {*}$entry}]]

set file [open $::env(LANE_PIN_REPORT) w]
puts $file "$level, $mode mode, $corner corner, flat, hold from the lane ports (ps)"
puts $file "[llength $lane_ports] lane ports, [dict size $pins] with a hold path\n"
puts $file "the worst ten (port, slack, end)"
foreach entry [lrange $ranked 0 9] {
  puts $file [format "%-18s %8.1f  %s" {*}$entry]
}
foreach name $::env(LANE_PIN) {
  if {[dict exists $pins $name]} {
    puts $file [format "%-18s %8.1f  %s" $name {*}[dict get $pins $name]]
  }
}

# SCAN OUTPUTS
# In shift, the worst hold path to each scan_out port. Flat, their budget
# counts from the mean scan_clk arrival over every register, the
# partitions' included, where the top's sign-off counts the top's alone.
if {$mode eq "shift"} {
  set outputs {}
  foreach path [find_timing_paths -path_delay min -to [get_ports scan_out*] -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 1e9] {
    lappend outputs [list [get_full_name [get_property $path endpoint]] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]]]
  }
  set outputs [lsort -real -index 1 $outputs]
  puts $file "\n[llength $outputs] scan_out ports with a hold path, the worst ten (port, slack, start)"
  foreach entry [lrange $outputs 0 9] {
    puts $file [format "%-18s %8.1f  %s" {*}$entry]
  }
}

# LANE CLOCK ARRIVAL
# The mean arrival of each lane clock at its registers, all of which sit
# inside the partitions, midway between early and late as the port budgets
# count it. The chip matches the equalizers' launch clock to it.
if {$mode eq "func"} {
  puts $file "\nmean clock arrival at the lane registers (ps after the edge at the pin)"
  foreach lane {0 1 2 3 4 5 6 7} {
    set registers [llength [all_registers -clock lane_clk$lane]]
    if {$registers == 0} {
      error "lane pins: no register on lane_clk$lane"
    }
    puts $file [format "lane_clk%d %8.1f  over %d registers" $lane [mean_clock_arrival lane_clk$lane] $registers]
  }
}
puts $file ""
close $file

foreach name $::env(LANE_PIN) {
  report_checks -path_delay min -from [get_ports $name] -format full_clock_expanded -fields {slew cap input_pins} \
    -digits 1 >> $::env(LANE_PIN_REPORT)
}
