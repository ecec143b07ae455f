lassign $argv committed calls raw out level mode corner

proc lines_of {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return [split $text \n]
}

# The objects that a command was given, by the option that names them:
# {-from {cell:A cell:B} -to {clock:C} {} {port:D}}.
proc object_words {words} {
  set found {}
  set key ""
  foreach word $words {
    set names {}
    if {![string is list $word]} {
      set word {}
    }
    foreach item [concat {*}$word] {
      if {![regexp {^(port|pin|cell|clock|lib_cell|net):} $item]} {
        set names {}
        break
      }
      lappend names $item
    }
    if {![llength $names] && $key in {-clock -group} && ![string match -* $word]} {
      set names [lmap name $word {string cat clock: $name}]
    }
    if {[llength $names]} {
      dict lappend found $key {*}$names
    }
    regsub {^-(rise_|fall_)} $word - key
    if {$key ni {-from -to -through -clock -reference_pin -source -master_clock -group}} {
      set key ""
    }
  }
  return $found
}

# REASONS
# A command's reason is the comment of its paragraph above it, behind the
# label and comment of its section where that stands in another paragraph.
set source [lines_of $committed]
set text [join $source \n]

proc reason {index} {
  set start $index
  while {$start > 0 && [string trim [lindex $::source $start-1]] ne ""} {
    incr start -1
  }
  set label -1
  for {set at [expr {$index - 1}]} {$at >= 0} {incr at -1} {
    if {[regexp {^\s*#\s*[A-Z][A-Z0-9 -]*$} [lindex $::source $at]]} {
      set label $at
      break
    }
  }

  set comment {}
  if {$label >= 0 && $label < $start} {
    for {set at $label} {[string match #* [string trim [lindex $::source $at]]]} {incr at} {
      lappend comment [string trim [lindex $::source $at]]
    }
  }
  for {set at $start} {$at < $index} {incr at} {
    set line [string trim [lindex $::source $at]]
    if {[string match #* $line]} {
      lappend comment $line
    }
  }
  return $comment
}

# A command in a loop is called again from the same text, so the search
# goes on from the last one found and starts over when it finds nothing.
set recorded {}
set offset 0
foreach line [lines_of $calls] {
  if {$line eq ""} {
    continue
  }
  lassign $line command call objects
  set at [string first $call $text $offset]
  if {$at < 0} {
    set at [string first $call $text]
  }
  set comment {}
  if {$at >= 0} {
    set offset $at
    set comment [reason [regexp -all \n [string range $text 0 $at]]]
  }
  dict lappend recorded $command [list $objects $comment]
}

# Objects match where every option that names some names one in common.
proc matches {written given} {
  foreach key [lsort -unique [concat [dict keys $written] [dict keys $given]]] {
    if {![dict exists $written $key] || ![dict exists $given $key]} {
      return 0
    }
    set common 0
    foreach name [dict get $written $key] {
      if {$name in [dict get $given $key]} {
        set common 1
        break
      }
    }
    if {!$common} {
      return 0
    }
  }
  return 1
}

# STATEMENTS
# Each written statement of a recorded command is read in an interpreter of
# its own, whose object queries return the names with their kind.
set reader [interp create -safe]
foreach {query kind} {get_ports port get_pins pin get_cells cell get_clocks clock get_lib_cells lib_cell get_nets net} {
  $reader eval [list proc $query {args} "lmap name \[lindex \$args end\] {string cat $kind: \$name}"]
}
foreach command [dict keys $recorded] {
  $reader eval [list proc $command {args} {set ::words $args}]
}

set written [lines_of $raw]
if {![string match "# generated-by:*" [lindex $written 0]] || ![string match "# libraries:*" [lindex $written 1]]
  || [lindex $written 3] ne "# Created by write_sdc"} {
  error "hand-off comments: $raw does not begin as write_sdc writes"
}

set output [list \
  "# Hand-off constraints of $level, $mode mode, $corner corner." \
  "# Written by make handoff from $committed as the" \
  "# timer holds them on the finished layout with its extracted parasitics." \
  "# Each port budget counts from its reference pin, the clock pin of a" \
  "# register nearest the mean clock arrival at this corner." \
  "set_units -time 1ps -capacitance 1fF"]
set last {}
set statement ""
foreach line [lrange $written 5 end] {
  append statement $line
  if {[string index $line end] eq "\\" || ![info complete $statement]} {
    append statement \n
    continue
  }
  set command [lindex [regexp -inline {^\S*} $statement] 0]
  if {[string match #* $command]} {
    set last {}
  } elseif {[dict exists $recorded $command]} {
    $reader eval $statement
    set objects [object_words [$reader eval {set ::words}]]
    set comment {}
    set found 0
    foreach entry [dict get $recorded $command] {
      lassign $entry given reasons
      if {[matches $objects $given]} {
        set found 1
        foreach reason $reasons {
          if {$reason ni $comment} {
            lappend comment $reason
          }
        }
      }
    }
    if {!$found} {
      error "hand-off comments: no command of $committed gave [string range $statement 0 200]"
    }
    if {[llength $comment] && $comment ne $last} {
      lappend output "" {*}$comment
      set last $comment
    }
  }
  lappend output $statement
  set statement ""
}

set file [open $out w]
puts $file [join $output \n]
close $file
