set clocks_only [expr {[lindex $argv 0] eq "-clocks"}]
if {$clocks_only} {
  set argv [lrange $argv 1 end]
}
set out [lindex $argv 0]
set inputs [lrange $argv 1 end]

set failures {}
set slack_rows {}
set clock_rows {}
set pin_rows {}
set pin_copies {}
set shift_results {}

proc number {value} {
  expr {[string is double -strict $value] ? [format %.1f $value] : $value}
}

# RESULTS
# A result is LEVEL/MODE_CORNER.result; a note beside a SPEF tells whether
# its extraction was refused for faults of the layout.
foreach path $inputs {
  if {![file readable $path]} {
    lappend failures "$path can't be read"
    continue
  }
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file

  if {[string match *.faults $path]} {
    if {[lindex $lines 0] ne "none"} {
      lappend failures "[file tail [file rootname $path]] was extracted despite faults of the layout"
    }
    continue
  }

  set level [file tail [file dirname $path]]
  lassign [split [file rootname [file tail $path]] _] mode corner
  if {$mode eq "shift" && $level eq "pingo_dil"} {
    lappend shift_results $corner
  }
  if {![llength $lines]} {
    lappend failures "$path is empty"
  }
  foreach line $lines {
    set kind [lindex $line 0]
    if {$kind eq "slack" && !$clocks_only} {
      lassign $line -> clock setup_wns setup_tns setup_failing hold_wns hold_tns hold_failing
      lappend slack_rows [format "%-15s %-6s %-6s %-12s %10s %12s %8s %10s %12s %8s" $level $mode $corner $clock \
        [number $setup_wns] [number $setup_tns] $setup_failing [number $hold_wns] [number $hold_tns] $hold_failing]
      foreach {check wns failing} [list setup $setup_wns $setup_failing hold $hold_wns $hold_failing] {
        if {$failing > 0 || ([string is double -strict $wns] && $wns < 0)} {
          lappend failures "$level $mode $corner $clock: $check WNS [number $wns] ps, $failing failing ends"
        }
      }
    } elseif {$kind eq "pins" && $mode eq "shift"} {
      lassign $line -> instance clock core_middle scan_middle difference
      lappend pin_rows [format "%-15s %-6s %-10s %-10s %10s %10s %11s" $level $corner $instance $clock \
        [number $core_middle] [number $scan_middle] [number $difference]]
      dict set pin_copies $corner $instance 1
    } elseif {$kind eq "clock" && $mode eq "func"} {
      lassign $line -> clock type pins insertion skew insertion_limit skew_limit
      set verdict ""
      if {$insertion_limit ne "-" && $insertion >= $insertion_limit} {
        lappend failures "$level $corner $clock: insertion [number $insertion] ps, limit $insertion_limit ps"
        set verdict miss
      }
      if {$skew_limit ne "-" && $skew >= $skew_limit} {
        lappend failures "$level $corner $clock: skew [number $skew] ps, limit $skew_limit ps"
        set verdict miss
      }
      if {$verdict eq "" && $insertion_limit ne "-"} {
        set verdict met
      }
      lappend clock_rows [format "%-15s %-6s %-12s %-10s %6s %10s %10s %16s %11s %s" $level $corner $clock $type $pins \
        [number $insertion] [number $skew] $insertion_limit $skew_limit $verdict]
    }
  }
}

# Each copy at the top has its two clock pins' arrivals in each shift result.
foreach corner $shift_results {
  if {![dict exists $pin_copies $corner]} {
    lappend failures "pingo_dil shift $corner: no partition clock pin arrivals"
  }
}

# SUMMARY
set text {}
if {!$clocks_only} {
  lappend text "SLACK (ps)"
  lappend text [format "%-15s %-6s %-6s %-12s %10s %12s %8s %10s %12s %8s" level mode corner clock "setup WNS" "setup TNS" \
    failing "hold WNS" "hold TNS" failing]
  lappend text {*}$slack_rows ""
}
lappend text "CLOCK ARRIVALS IN FUNCTIONAL MODE (ps)"
lappend text "Insertion is the latest late arrival at a register clock pin; skew is the spread of the middle of early"
lappend text "and late over the clock's registers. The register files stand apart, without a limit."
lappend text [format "%-15s %-6s %-12s %-10s %6s %10s %10s %16s %11s" level corner clock kind pins insertion skew \
  "insertion limit" "skew limit"]
lappend text {*}$clock_rows ""
if {[llength $pin_rows]} {
  lappend text "PARTITION CLOCK PINS IN SHIFT (ps)"
  lappend text "Arrival of scan_clk at each copy's core_clk and scan_clk pins, each the middle of early and late,"
  lappend text "and the difference, scan_clk pin less core_clk pin."
  lappend text [format "%-15s %-6s %-10s %-10s %10s %10s %11s" level corner instance clock core_clk scan_clk difference]
  lappend text {*}$pin_rows ""
}
set name [expr {$clocks_only ? "CLOCK HIERARCHY" : "FLAT TIMING"}]
if {[llength $failures]} {
  lappend text {*}[lmap failure $failures {string cat "FAIL " $failure}] "$name FAIL"
} else {
  lappend text "$name PASS"
}

set file [open $out w]
puts $file [join $text \n]
close $file
puts [join $text \n]
exit [expr {[llength $failures] > 0}]
