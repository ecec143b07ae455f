set out [lindex $argv 0]
set inputs [lrange $argv 1 end]
file delete $out

# RESULTS
# LEVEL/MODE_CORNER.committed holds the slack with the committed constraints,
# LEVEL/MODE_CORNER.written that with the written ones and whether the timer
# held the same constraints.
set failures {}
set figures {}
set sessions {}
foreach path $inputs {
  set level [file tail [file dirname $path]]
  set session [list $level {*}[split [file rootname [file tail $path]] _]]
  set source [string range [file extension $path] 1 end]
  dict set sessions $session 1
  if {![file readable $path]} {
    lappend failures "[join $session " "]: $path can't be read"
    continue
  }
  set file [open $path]
  foreach line [split [string trim [read $file]] \n] {
    dict set figures $session $source [lindex $line 0] [lrange $line 1 end]
  }
  close $file
}

proc figure {session source name} {
  if {![dict exists $::figures $session $source $name]} {
    lappend ::failures "[join $session " "]: no $name figure with the $source constraints"
    return -
  }
  return [dict get $::figures $session $source $name]
}

# TABLE
set row "%-15s %-6s %-6s %16s %14s %15s %13s  %s"
set lines [list "Worst slack in ps with the committed and the written constraints" "" \
  [format $row level mode corner "setup committed" "setup written" "hold committed" "hold written" "read back"]]
foreach session [dict keys $sessions] {
  set cells {}
  foreach check {setup hold} {
    set committed [figure $session committed $check]
    set written [figure $session written $check]
    lappend cells $committed $written
    if {[string is double -strict $committed] && [string is double -strict $written]
      && abs($committed - $written) > 0.1} {
      lappend failures [format "%s: %s slack %.3f ps with the committed constraints, %.3f ps with the written ones" \
        [join $session " "] $check $committed $written]
    }
  }
  set held [figure $session written constraints]
  if {$held ni {- same}} {
    lappend failures "[join $session " "]: the timer's constraints [join $held " "] after the written file is read back"
  }
  lappend lines [format $row {*}$session {*}$cells [join $held " "]]
}
if {![dict size $sessions]} {
  lappend failures "no session results given"
}

puts [join $lines \n]
puts ""
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "HAND-OFF CONSTRAINTS FAIL"
  exit 1
}

set file [open $out w]
puts $file [join $lines \n]
close $file
puts "HAND-OFF CONSTRAINTS PASS"
