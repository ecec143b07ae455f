# NAMES THAT MATCH NOTHING
# The queries are watched while the constraints are read.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::watched_$command
  proc $command {args} [string map [list COMMAND $command] {
    set result [::watched_COMMAND {*}$args]
    if {![llength $result] && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $result
  }]
}
source $::env(FLOW_DIR)/common/open.tcl

set block [ord::get_db_block]
set faults {}
foreach query $unmatched {
  lappend faults "constraint matches nothing: $query"
}

# UNCONSTRAINED ENDPOINTS
check_setup -unconstrained_endpoints -verbose > $reports/check_setup.rpt
set file [open $reports/check_setup.rpt]
set text [read $file]
close $file
if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $text -> count]} {
  # The timer lists endpoints that only a set_max_delay bounds, such as the
  # scan inputs in functional mode. Those with a timed path stand; the rest
  # are faults.
  set open_endpoints {}
  set listing 0
  foreach line [split $text "\n"] {
    if {[regexp {unconstrained endpoint} $line]} {
      set listing 1
      continue
    }
    set name [string trim $line]
    if {!$listing || $name eq "" || ![string match " *" $line]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
      lappend faults "unconstrained endpoint not found in the design: $name"
      continue
    }
    if {![llength [find_timing_paths -to $pin -path_delay max -group_path_count 1]]} {
      lappend open_endpoints $name
    }
  }
  if {[llength $open_endpoints]} {
    lappend faults "[llength $open_endpoints] unconstrained endpoints (check_setup.rpt), first: [lindex $open_endpoints 0]"
  }
  puts "check_setup listed $count endpoints, [expr {$count - [llength $open_endpoints]}] of them bounded by an exception"
}

# MACROS
# Each block lies inside the core, on the manufacturing grid, fixed, and
# clear of every other block.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend faults "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
}
foreach inst $macros {
  foreach other $macros {
    if {$inst eq $other || [$inst getName] >= [$other getName]} {
      continue
    }
    set a [$inst getBBox]
    set b [$other getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  lappend faults "$open_supplies supply pins are unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "supply net $net is not connected as one: $message"
  }
}

# PLACEMENT
if {[catch {check_placement} message]} {
  lappend faults "placement is not legal: $message"
}

set report [open $reports/check.rpt w]
foreach fault $faults {
  puts $report $fault
}
puts $report "[llength $faults] faults"
close $report
if {[llength $faults]} {
  error "[llength $faults] faults, listed in $reports/check.rpt"
}
