set ::clock_tree_built 1
if {$::env(LEVEL) eq "pingo_dil"} {
  source $::env(FLOW_DIR)/pingo_dil/scenes.tcl
} else {
  source $::env(FLOW_DIR)/common/scenes.tcl
  source $::env(FLOW_DIR)/common/scene_report.tcl
}
source $::env(FLOW_DIR)/common/margins.tcl

set block [ord::get_db_block]

# ROUTING LAYERS
# As in the level's own route.
if {$level eq "pingo_dil"} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
} else {
  set_routing_layers -signal M2-M6 -clock M2-M6
}

# PARASITICS
# The flow's own extraction of the routed wires, which faults of the route
# only warn about.
proc extract {} {
  extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
}

# ELECTRICAL VIEW
# A port under case analysis leaves its net constant, and the timer then
# neither checks its slew nor lets repair_design buffer it. Sign-off checks
# such nets all the same: the scan_mode net reached a clock mux select at
# 0.383 ns against 0.32. Limits are therefore checked and repaired with the
# case analysis taken off every input that is no clock in any mode.
set clock_ports {}
foreach mode $modes {
  set_mode $mode
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
}
set_mode func
set released [lmap port [all_inputs] {expr {[get_full_name $port] in $clock_ports ? [continue] : [get_full_name $port]}}]

proc release_constants {} {
  foreach mode $::modes {
    set_mode $mode
    unset_case_analysis [get_ports $::released]
  }
  set_mode func
}

proc restore_constants {} {
  read_modes
  set_mode func
}

# SURVEY
# Failing ends and broken limits in every scene. An end or pin on a net that
# no repair may touch (the top's lane inputs) is counted and listed as held.
proc net_of {name} {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $object]
  return [expr {$net eq "" ? "NULL" : [$::block findNet [get_full_name $net]]}]
}

proc held {name} {
  set net [net_of $name]
  return [expr {$net ne "NULL" && [$net isDoNotTouch]}]
}

# Every timed end of a scene, worst first, as {pin slack} pairs.
proc timed_ends {scene delay} {
  set ends {}
  foreach path [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 1e6] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  return [lsort -real -index 1 $ends]
}

# Pins over their slew, capacitance or fanout limit, as {kind pin limit
# value slack}.
proc limit_violators {scene} {
  with_output_to_variable text {
    report_check_types -scenes $scene -max_slew -max_capacitance -max_fanout -violators -digits 2
  }
  set found {}
  set kind ""
  foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance|fanout)$} [string trim $line] -> kind]} {
      continue
    }
    if {[regexp {^\[(INFO|WARNING) } $line]} {
      puts $line
      continue
    }
    if {[regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-[\d.]+) \(VIOLATED\)$} [string trim $line] -> pin limit value slack]} {
      lappend found [list $kind $pin $limit $value $slack]
    } elseif {[string trim $line] ne "" && ![regexp {^(Pin\s|-+$)} [string trim $line]]} {
      error "eco: unread line in the limit report: $line"
    }
  }
  return $found
}

# Writes reports/eco_NAME.rpt and returns the counts of failing ends and
# broken limits that a repair may mend, and the pins of the latter. Ends
# under the margin are counted too, as the repairs aim at it.
proc survey {name} {
  set file [open $::reports/eco_$name.rpt w]
  set scenes [lmap scene [sta::scenes] {$scene name}]
  set open [dict create setup 0 hold 0 limits 0 pins {}]
  set lists {}

  set limits [dict create]
  release_constants
  foreach scene $scenes {
    set_mode [lindex [split $scene _] 0]
    dict set limits $scene [limit_violators $scene]
  }
  restore_constants

  puts $file "Slack in ps of the ends that a repair may touch; held ends are counted apart."
  puts $file [format "%-11s %-5s %9s %11s %7s %7s %5s" scene check worst TNS failing "< aim" held]
  foreach scene $scenes {
    set_mode [lindex [split $scene _] 0]
    foreach delay {max min} kind {setup hold} margin [list $::setup_margin $::hold_margin] {
      set worst ""
      set tns 0.0
      set failing 0
      set close 0
      set held_ends {}
      foreach end [timed_ends $scene $delay] {
        lassign $end pin slack
        if {$slack >= $margin && $worst ne ""} {
          break
        }
        if {[held $pin]} {
          if {$slack < 0} {
            lappend held_ends $pin
          }
          continue
        }
        if {$worst eq ""} {
          set worst $slack
        }
        if {$slack < 0} {
          set tns [expr {$tns + $slack}]
          incr failing
          lappend lists [format "%-11s %-5s %8.1f  %s" $scene $kind $slack $pin]
        } elseif {$slack < $margin} {
          incr close
          lappend lists [format "%-11s %-5s %8.1f  %s (under the aim of %s)" $scene $kind $slack $pin $margin]
        }
      }
      dict incr open $kind [expr {$failing + $close}]
      if {[llength $held_ends]} {
        lappend lists [format "%-11s %-5s %d held ends fail: %s%s" $scene $kind [llength $held_ends] \
          [join [lrange $held_ends 0 4] ", "] [expr {[llength $held_ends] > 5 ? " and more" : ""}]]
      }
      puts $file [format "%-11s %-5s %9s %11.1f %7d %7d %5d" $scene $kind \
        [expr {$worst eq "" ? "-" : [format %.1f $worst]}] $tns $failing $close [llength $held_ends]]
    }
  }

  puts $file "\nPins over their limits (ps, fF), with the case analysis of the inputs taken off."
  puts $file [format "%-11s %6s %6s %6s %5s" scene slew cap fanout held]
  foreach scene $scenes {
    set counts [dict create slew 0 capacitance 0 fanout 0]
    set held_pins 0
    foreach violator [dict get $limits $scene] {
      lassign $violator kind pin limit value slack
      dict incr counts $kind
      if {[held $pin]} {
        incr held_pins
        lappend lists [format "%-11s %-5s %8.2f  %s, %s against %s (held)" $scene $kind $slack $pin $value $limit]
      } else {
        dict incr open limits
        dict lappend open pins $pin
        lappend lists [format "%-11s %-5s %8.2f  %s, %s against %s" $scene $kind $slack $pin $value $limit]
      }
    }
    puts $file [format "%-11s %6d %6d %6d %5d" $scene {*}[dict values $counts] $held_pins]
  }
  set_mode func

  puts $file "\nEnds and pins"
  foreach line $lists {
    puts $file $line
  }
  close $file
  puts "eco: $name, [dict get $open setup] setup ends, [dict get $open hold] hold ends and [dict get $open limits] limits to mend"
  return $open
}

# A net's pins, as the repairs leave them.
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}

proc destroy_wires {names} {
  set count 0
  foreach name $names {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# The stage's outcome, in the log and under the survey before it.
proc conclude {text} {
  set file [open $::reports/eco_before.rpt a]
  puts $file "\n$text"
  close $file
  puts "eco: $text"
}

# BEFORE
extract
set open [survey before]
if {![dict get $open setup] && ![dict get $open hold] && ![dict get $open limits]} {
  file copy -force $::env(STAGE_IN) $build/eco.odb
  file mtime $build/eco.odb [clock seconds]
  conclude "nothing to mend, the routed database passes through unchanged"
  exit
}

# REPAIR
# Limits first, in the electrical view, then setup and hold, each aimed at
# the flow's margin. Hold repair pads only the ends that miss the margin.
# Each cell's master and place, and each net's pins, are kept to find what
# the repairs change.
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets [$net getName] [net_pins $net]
  }
}
global_route -start_incremental

# repair_design times nets by its own estimate, which finds hundreds of
# long wires and slews on a routed top that extraction passes: left free,
# it added 3,316 buffers and took setup from -24 to -177 ps. It is held to
# the nets that extraction finds over a limit, and to their drivers, by
# marking every other net and cell dont_touch while it runs.
if {[dict get $open limits]} {
  set free [dict create]
  foreach pin [lsort -unique [dict get $open pins]] {
    set net [net_of $pin]
    dict set free $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set free [$iterm getInst] 1
      }
    }
  }
  set fence {}
  set signal_nets [lmap net [$block getNets] {expr {[$net isSpecial] ? [continue] : $net}}]
  foreach object [concat $signal_nets [$block getInsts]] {
    if {![dict exists $free $object] && ![$object isDoNotTouch]} {
      $object setDoNotTouch 1
      lappend fence $object
    }
  }
  release_constants
  repair_design
  restore_constants
  foreach object $fence {
    $object setDoNotTouch 0
  }
}
if {[dict get $open setup]} {
  repair_timing -setup -setup_margin $setup_margin
}
repair_hold_missed $hold_margin

# Only new, resized and moved cells are placed; the others are held where
# they stand, and their wires with them.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

# CHANGES
# Cells added, removed, resized or moved, and the nets whose pins changed
# or that touch such a cell.
set changed [dict create added {} removed {} resized {} moved {} nets {}]
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    dict lappend changed added $name
  } elseif {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
    dict lappend changed resized $name
  } elseif {[lindex [dict get $cells $name] 1] ne [$inst getLocation]} {
    dict lappend changed moved $name
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
dict for {name state} $cells {
  if {[$block findInst $name] eq "NULL"} {
    dict lappend changed removed $name
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && ([dict exists $touched $name] || ![dict exists $nets $name] ||
      [dict get $nets $name] ne [net_pins $net])} {
    dict lappend changed nets $name
  }
}

set counts [lmap kind {added removed resized moved nets} {llength [dict get $changed $kind]}]
if {![tcl::mathop::+ {*}$counts]} {
  global_route -end_incremental
  file copy -force $::env(STAGE_IN) $build/eco.odb
  file mtime $build/eco.odb [clock seconds]
  conclude "the repairs changed nothing, the routed database passes through unchanged"
  exit
}
conclude [format "%d cells added, %d removed, %d resized, %d moved, %d nets changed; eco_after.rpt follows" {*}$counts]
foreach kind {added removed resized moved} {
  if {[llength [dict get $changed $kind]]} {
    conclude "$kind: [join [lsort [dict get $changed $kind]] { }]"
  }
}

# ROUTE
# The changed nets lose their wires and are routed again. The router can
# stop on a pin it finds no way into, on a net that was not changed: such
# nets lose their wires too, once.
puts "eco: [destroy_wires [dict get $changed nets]] wires taken off"
global_route -end_incremental
if {[catch {detailed_route -output_drc $reports/eco_drc.rpt} message]} {
  set stuck {}
  foreach token [regexp -all -inline {[^\s,;:'"()]+/[^\s,;:'"()]+} $message] {
    set iterm [$block findITerm $token]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend stuck [[$iterm getNet] getName]
    }
  }
  if {![llength $stuck]} {
    error $message
  }
  puts "eco: the route stopped ($message); [destroy_wires [lsort -unique $stuck]] more wires taken off"
  detailed_route -output_drc $reports/eco_drc.rpt
}
set file [open $reports/eco_drc.rpt]
set violations [regexp -all -line {^violation type} [read $file]]
close $file

# AFTER
# The database is written before the extraction, which would drop the
# router's patches.
write_db $build/eco.odb
extract
survey after
report_scenes eco
puts "eco: $violations routing violations left, in $reports/eco_drc.rpt"
