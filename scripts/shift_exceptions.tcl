set out $::env(EXCEPTIONS_OUT)
file mkdir [file dirname $out]

# DESIGN AND CONSTRAINTS
foreach library $::env(EXCEPTIONS_LIBERTY) {
  read_liberty $library
}
read_db $::env(EXCEPTIONS_DATABASE)
read_sdc $::env(EXCEPTIONS_SDC)
foreach overlay [expr {[info exists ::env(EXCEPTIONS_OVERLAY)] ? $::env(EXCEPTIONS_OVERLAY) : ""}] {
  read_sdc $overlay
}

# EXCEPTIONS AS THE TIMER HOLDS THEM
# The constraints are written back and read in an interpreter of their own,
# where the exception commands only record their arguments and the object
# queries return the names that they were given.
set written $out.sdc
write_sdc $written
set file [open $written]
set text [read $file]
close $file

set reader [interp create -safe]
set ::recorded {}
proc record {command args} {
  lappend ::recorded [list $command $args]
  return
}
proc named {kind args} {
  return "@$kind:[lindex $args end]"
}

# The objects in an argument, however deep the lists that hold them.
proc objects {value} {
  if {[regexp {^@(\w+):(\S+)$} $value -> kind name]} {
    return [list [list $kind $name]]
  }
  set found {}
  foreach item $value {
    if {$item ne $value} {
      lappend found {*}[objects $item]
    }
  }
  return $found
}
foreach command {set_false_path set_multicycle_path} {
  interp alias $reader $command {} record $command
}
foreach {command kind} {get_pins pin get_cells cell get_ports port get_clocks clock get_nets net} {
  interp alias $reader $command {} named $kind
}
$reader eval {
  proc unknown {args} {
    return
  }
}
$reader eval $text
interp delete $reader

# END PINS
# Every exception that removes or moves a hold check is listed. One that
# starts only at ports is an asynchronous input, outside this check. Every
# other one must end at pins or cells. The end pins of cells are the inputs
# that a setup path from the exception's start reaches, setup being timed
# still, so an exception that reaches no pin names nothing and fails.
proc resolve {objects} {
  set found {}
  foreach object $objects {
    lassign $object kind name
    lappend found {*}[get_[dict get {pin pins cell cells port ports clock clocks net nets} $kind] $name]
  }
  return $found
}

proc reached_pins {from cells} {
  set found {}
  foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
    set paths [expr {[llength $from] ? [find_timing_paths -from $from -to $pin -path_delay max] :
      [find_timing_paths -to $pin -path_delay max]}]
    if {[llength $paths]} {
      lappend found $pin
    }
  }
  return $found
}

set result [open $out w]
puts $result "# exception\tend pin\tcell\tlibrary pin\tcase values of the cell's inputs"
set index 0
set failures 0
foreach entry $::recorded {
  lassign $entry command arguments
  incr index
  set hold [expr {$command eq "set_false_path" ? "-setup" ni $arguments : "-hold" in $arguments}]
  if {!$hold} {
    continue
  }
  set from {}
  set to {}
  set through {}
  set list ""
  foreach argument $arguments {
    if {$argument in {-from -rise_from -fall_from}} {
      set list from
    } elseif {$argument in {-to -rise_to -fall_to}} {
      set list to
    } elseif {$argument in {-through -rise_through -fall_through}} {
      set list through
    } elseif {[string match -* $argument]} {
      set list ""
    } elseif {$list ne ""} {
      lappend $list {*}[objects $argument]
    }
  }
  set from_kinds [lsort -unique [lmap object $from {lindex $object 0}]]
  set to_kinds [lsort -unique [lmap object $to {lindex $object 0}]]
  if {$from_kinds eq "port" && $to eq {}} {
    puts $result "$index\tasynchronous input\t[join [lmap object $from {lindex $object 1}] { }]\t-\t-"
    continue
  }
  set pins {}
  if {$to_kinds eq "pin" && ![llength $through]} {
    set pins [resolve $to]
  } elseif {$to_kinds eq "cell" && ![llength $through]} {
    set pins [reached_pins [resolve $from] [resolve $to]]
  }
  if {![llength $pins]} {
    puts $result "$index\tno end pins\t$command [join $arguments { }]\t-\t-"
    puts "shift exceptions: exception $index names no end pins alone: $command $arguments"
    incr failures
    continue
  }
  foreach pin $pins {
    set instance [get_cells -of_objects $pin]
    set cell [get_full_name [get_lib_cells -of_objects $instance]]
    set values {}
    foreach input [get_pins -of_objects $instance -filter "direction == input"] {
      lappend values "[get_property $input lib_pin_name]=[sta::pin_sim_logic_value $input]"
    }
    puts $result "$index\t[get_full_name $pin]\t[lindex [split $cell /] end]\t[get_property $pin lib_pin_name]\t[join $values { }]"
  }
}
close $result
if {$failures} {
  error "shift exceptions: $failures exceptions name no end pins"
}
