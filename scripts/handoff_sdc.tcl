set role $::env(HANDOFF_ROLE)
set sdc $::env(HANDOFF_SDC)
set result $::env(HANDOFF_RESULT)
set raw $::env(HANDOFF_RAW)

# INPUTS
# A file that is missing stops the session before anything is timed.
foreach path [concat $::env(HANDOFF_LIBERTY) $::env(HANDOFF_DATABASE) $::env(HANDOFF_SPEF) $sdc] {
  if {![file readable $path]} {
    error "hand-off constraints: $path can't be read"
  }
}

# DESIGN
foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)

# COMMITTED CONSTRAINTS
# Read as the sign-off reads them, after the parasitics and with the tree
# built, so that each port budget gets its reference pin at this corner.
# Every command that may carry a reason is recorded with its text and the
# objects that it was given, so that its comment can be found again for the
# statements that write_sdc makes of it.
set watched {create_clock create_generated_clock set_case_analysis set_clock_groups set_disable_timing
  set_false_path set_max_delay set_min_delay set_multicycle_path set_input_delay set_output_delay set_timing_derate}

proc object_words {words} {
  set types {Port port Pin pin Instance cell Clock clock LibertyCell lib_cell Net net}
  set found {}
  set key ""
  foreach word $words {
    set names {}
    if {![string is list $word]} {
      set word {}
    }
    foreach item [concat {*}$word] {
      if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> type] || ![dict exists $types $type]} {
        set names {}
        break
      }
      lappend names [dict get $types $type]:[get_full_name $item]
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

if {$role eq "write"} {
  set calls [open $::env(HANDOFF_CALLS) w]
  foreach command $watched {
    rename ::$command ::handoff_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      puts $::calls [list COMMAND [dict get [info frame -1] cmd] [object_words $args]]
      uplevel 1 [list ::handoff_COMMAND {*}$args]
    }]
  }

  set ::clock_tree_built 1
  if {[catch {read_sdc $sdc} message]} {
    error "hand-off constraints: $sdc can't be read to its end: $message"
  }
  set_propagated_clock [all_clocks]
  close $calls

  write_sdc -digits 6 $raw
} else {
  # WRITTEN CONSTRAINTS
  # A fresh session that has no procedure of the sign-off. The file may not
  # source another, and the timer must hold exactly what was written.
  set file [open $sdc]
  set text [read $file]
  close $file
  if {[regexp -line {^\s*(source|include)\s} $text]} {
    error "hand-off constraints: $sdc sources another file"
  }
  if {[catch {read_sdc $sdc} message]} {
    error "hand-off constraints: $sdc can't be read to its end: $message"
  }
  foreach command {at_mean_arrival mean_clock_arrival} {
    if {[llength [info commands $command]]} {
      error "hand-off constraints: $sdc defines $command"
    }
  }
}

# SLACK
# The worst setup and hold slack over every path end of the session.
set figures {}
foreach {check delay} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} {
    error "hand-off constraints: no $check path end with $sdc"
  }
  lappend figures [format "%s %.3f" $check [get_property $path slack]]
}

# The written file, read back, must give the timer exactly the constraints
# that the committed file gave it: written out again, it matches the first
# writing past the two lines that name the tool and the libraries.
if {$role eq "read"} {
  set again [file rootname $result].sdc
  write_sdc -digits 6 $again
  set statements {}
  foreach path [list $raw $again] {
    set file [open $path]
    lappend statements [lrange [split [read $file] \n] 2 end]
    close $file
  }
  set differ [lsearch -exact [lmap first [lindex $statements 0] second [lindex $statements 1] {
    expr {$first eq $second}}] 0]
  lappend figures [expr {$differ < 0 ? "constraints same" : "constraints differ from line [expr {$differ + 3}]"}]
}

set file [open $result w]
puts $file [join $figures \n]
close $file
