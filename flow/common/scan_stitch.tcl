set scan_block [ord::get_db_block]
set scan_db [ord::get_db]
set scan_level [$scan_block getName]
set scan_chain_count $::env(SCAN_CHAINS)
set scan_max_flops $::env(SCAN_MAX_FLOPS)

# Partition chains hold at most 250 flops, so 50 top flops keep a chip
# chain within 300.
set scan_column_flops 50
set scan_enable_group 24
set scan_enable_fanout 16

# CLOCK TREES
proc scan_clock_root {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  return $net
}

proc scan_clock_label {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach input [[$iterm getInst] getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      set source [scan_clock_root [$input getNet]]
      if {$source eq "NULL"} {
        continue
      }
      foreach bterm [$source getBTerms] {
        if {![regexp {^scan_} [$bterm getName]]} {
          return [$bterm getName]
        }
      }
    }
  }
  return [$net getName]
}

# PLACEMENT PROCEDURES
proc scan_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits items {name x y ...} into vertical strips of the given sizes, west
# to east, because the scan pins sit on the north edge.
proc scan_strips {items sizes} {
  if {[llength $sizes] == 1} {
    return [list $items]
  }
  set half [expr {[llength $sizes] / 2}]
  set west_sizes [lrange $sizes 0 [expr {$half - 1}]]
  set east_sizes [lrange $sizes $half end]
  set west_count [tcl::mathop::+ {*}$west_sizes]
  set sorted [lsort -real -index 1 $items]
  return [concat \
    [scan_strips [lrange $sorted 0 [expr {$west_count - 1}]] $west_sizes] \
    [scan_strips [lrange $sorted $west_count end] $east_sizes]]
}

# A strip is walked south on its west half and back north on its east half,
# so it starts and ends near the north edge. A chip chain's top part runs
# south only, towards the partition below.
proc scan_walk {items direction} {
  if {$direction eq "south"} {
    return [lsort -real -decreasing -index 2 $items]
  }
  set sorted [lsort -real -index 1 $items]
  set half [expr {([llength $sorted] + 1) / 2}]
  return [concat \
    [lsort -real -decreasing -index 2 [lrange $sorted 0 [expr {$half - 1}]]] \
    [lsort -real -index 2 [lrange $sorted $half end]]]
}

# Cuts the flops into chains of balanced length. Each tree fills whole
# chains in turn, so at most one chain changes tree at each boundary; the
# strips of every other tree run east to west so the shared chain's two
# parts meet at one side.
proc scan_plan {flops chain_count direction labels} {
  set total [llength $flops]
  set sizes {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend sizes [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
  }
  set by_tree {}
  foreach flop $flops {
    dict lappend by_tree [lindex $flop 3] $flop
  }
  set chains [lrepeat $chain_count {}]
  set chain 0
  set room [lindex $sizes 0]
  set tree_index 0
  set order {}
  foreach tree [dict keys $by_tree] {
    lappend order [list $tree [dict get $labels $tree]]
  }
  foreach tree [lmap entry [lsort -index 1 $order] {lindex $entry 0}] {
    set items [dict get $by_tree $tree]
    set counts {}
    set owners {}
    set left [llength $items]
    while {$left > 0} {
      while {$room == 0} {
        incr chain
        set room [lindex $sizes $chain]
      }
      set take [expr {min($left, $room)}]
      lappend counts $take
      lappend owners $chain
      incr left -$take
      incr room -$take
    }
    if {$tree_index % 2} {
      set strips [lreverse [scan_strips $items [lreverse $counts]]]
    } else {
      set strips [scan_strips $items $counts]
    }
    foreach strip $strips owner $owners {
      lset chains $owner [concat [lindex $chains $owner] [scan_walk $strip $direction]]
    }
    incr tree_index
  }
  return $chains
}

proc scan_mean_x {flops empty} {
  if {[llength $flops] == 0} {
    return $empty
  }
  return [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 1}]] / double([llength $flops])}]
}

# NETLIST PROCEDURES
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Removes what only drove a tied-off scan pin: buffers and tie cells
# whose outputs no longer have loads.
proc scan_remove_dead {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [scan_driver $net]
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  if {![regexp {^(TIE|BUF|HB)} [[$inst getMaster] getName]]} {
    puts "scan stitch: warning: [[$inst getMaster] getName] [$inst getName] drove a scan pin and is left without loads"
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    scan_remove_dead $input
  }
}

proc scan_detach_iterm {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    $iterm disconnect
    scan_remove_dead $net
  }
}

proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name on [$block getName]"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}.net"]
    $bterm connect $net
  }
  return $net
}

proc scan_new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "scan stitch: net $name exists already"
  }
  return $net
}

proc scan_place {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# FLOPS
set scan_flops {}
set scan_excluded {}
set scan_roots {}
set scan_partitions {}
foreach inst [$scan_block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master getType] eq "BLOCK" && [$master findMTerm {scan_in[0]}] ne "NULL"} {
    lappend scan_partitions [list $inst {*}[scan_centre $inst]]
    continue
  }
  if {[regexp {^SDFH} $master_name]} {
    if {![$inst isPlaced]} {
      error "scan stitch: [$inst getName] is not placed; stitch after global placement"
    }
    set root [scan_clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq "NULL"} {
      error "scan stitch: [$inst getName] has no clock"
    }
    set root_name [$root getName]
    dict set scan_roots $root_name $root
    lappend scan_flops [list $inst {*}[scan_centre $inst] $root_name]
  } elseif {[regexp {^DFFASR} $master_name]} {
    lappend scan_excluded [list [$inst getName] $master_name "reset synchronizer"]
  } elseif {[regexp {^DFF} $master_name]} {
    if {![regexp {(^|[./])first_stage($|[$\[])} [string map {\\ {}} [$inst getName]]]} {
      error "scan stitch: [$inst getName] ($master_name) was not swapped"
    }
    lappend scan_excluded [list [$inst getName] $master_name "synchronizer first stage"]
  } elseif {[regexp {^ICG} $master_name]} {
    lappend scan_excluded [list [$inst getName] $master_name "clock gate"]
  } elseif {[regexp {^(DLL|DHL|SDFL)} $master_name]} {
    error "scan stitch: [$inst getName] ($master_name) is no rising-edge scan flop"
  }
}
set scan_labels {}
dict for {root_name root} $scan_roots {
  dict set scan_labels $root_name [scan_clock_label $root]
}
if {[llength $scan_flops] == 0} {
  error "scan stitch: $scan_level has no scan flops; run the swap first"
}
set scan_vt [lindex [split [[[lindex $scan_flops 0 0] getMaster] getName] _] end]
set scan_latch_master [$scan_db findMaster DLLx1_ASAP7_75t_$scan_vt]
set scan_buffer_master [$scan_db findMaster BUFx4_ASAP7_75t_$scan_vt]

# CHAIN PLANS
# Each plan is {chain scan_in scan_out boundary_root elements}; an element
# is a flop {inst x y root} or a partition chain {partition inst x y index}.
# A partition's pins count as the core tree, which the top's chain comes
# from and goes back to.
set scan_chains {}
if {[llength $scan_partitions] == 0} {
  set flop_count [llength $scan_flops]
  if {$flop_count > $scan_chain_count * $scan_max_flops} {
    error "scan stitch: $flop_count flops do not fit $scan_chain_count chains of $scan_max_flops"
  }
  set entry_root ""
  dict for {root_name label} $scan_labels {
    if {$label eq "core_clk"} {
      set entry_root $root_name
    }
  }
  set plans [scan_plan $scan_flops $scan_chain_count north $scan_labels]

  # Chains take the scan pins in west to east order of their centres.
  set centres [lmap plan $plans {scan_mean_x $plan 0}]
  set pins {}
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set bterm [$scan_block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
      error "scan stitch: no port scan_in\[$chain\]"
    }
    set x $chain
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
      set x [lindex [scan_centre $bterm] 0]
    }
    lappend pins [list $chain $x]
  }
  set pin_order [lsort -real -index 1 $pins]
  foreach plan_index [lsort -real -indices $centres] pin $pin_order {
    set chain [lindex $pin 0]
    set first_root [expr {$entry_root ne "" ? $entry_root : [lindex $plans $plan_index 0 3]}]
    lappend scan_chains [list $chain "scan_in\[$chain\]" "scan_out\[$chain\]" $first_root [lindex $plans $plan_index]]
  }
} else {
  set scan_partitions [lsort -real -index 1 $scan_partitions]
  set partition_master [[lindex $scan_partitions 0 0] getMaster]
  set partition_chains 0
  while {[$partition_master findMTerm "scan_in\[$partition_chains\]"] ne "NULL"} {
    incr partition_chains
  }
  set column_count [llength $scan_partitions]
  set extra_chains [expr {$scan_chain_count - $column_count * $partition_chains}]

  # Columns split at the middle of each channel.
  set edges {}
  for {set column 1} {$column < $column_count} {incr column} {
    set west [[[lindex $scan_partitions [expr {$column - 1}] 0] getBBox] xMax]
    set east [[[lindex $scan_partitions $column 0] getBBox] xMin]
    lappend edges [expr {($west + $east) / 2.0}]
  }
  # Chip chains take flops of the tree that feeds the partitions' core_clk
  # pins only, so they need no lockup latch. The fabric's flops go on chains
  # of top flops only.
  set core_iterm [[lindex $scan_partitions 0 0] findITerm core_clk]
  if {$core_iterm eq "NULL" || [$core_iterm getNet] eq "NULL"} {
    error "scan stitch: the partition's core_clk pin is not connected"
  }
  set core_root [[scan_clock_root [$core_iterm getNet]] getName]
  set columns [lrepeat $column_count {}]
  set overflow {}
  foreach flop $scan_flops {
    if {[lindex $flop 3] ne $core_root} {
      lappend overflow $flop
      continue
    }
    set column 0
    foreach edge $edges {
      if {[lindex $flop 1] >= $edge} {
        incr column
      }
    }
    lset columns $column [concat [lindex $columns $column] [list $flop]]
  }

  # A column's flops nearest its partition join the chip chains, the rest
  # go on chains of top flops only.
  for {set column 0} {$column < $column_count} {incr column} {
    set partition [lindex $scan_partitions $column 0]
    set box [$partition getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set py [$box yMax]
    set ranked {}
    foreach flop [lindex $columns $column] {
      lappend ranked [list [expr {hypot([lindex $flop 1] - $px, [lindex $flop 2] - $py)}] $flop]
    }
    set ranked [lsort -real -index 0 $ranked]
    set room [expr {$partition_chains * $scan_column_flops}]
    set chosen {}
    foreach entry $ranked {
      if {[llength $chosen] < $room} {
        lappend chosen [lindex $entry 1]
      } else {
        lappend overflow [lindex $entry 1]
      }
    }
    set plans [scan_plan $chosen $partition_chains south $scan_labels]
    set centres [lmap plan $plans {scan_mean_x $plan $px}]
    set pins {}
    for {set index 0} {$index < $partition_chains} {incr index} {
      lappend pins [list $index [lindex [scan_centre [$partition findITerm "scan_in\[$index\]"]] 0]]
    }
    foreach plan_index [lsort -real -indices $centres] pin [lsort -real -index 1 $pins] {
      set index [lindex $pin 0]
      set chain [expr {$column * $partition_chains + $index}]
      set elements [lindex $plans $plan_index]
      lappend elements [list partition $partition {*}[scan_centre [$partition findITerm "scan_in\[$index\]"]] $index]
      lappend scan_chains [list $chain "scan_in\[$chain\]" "scan_out\[$chain\]" "" $elements]
    }
  }

  if {[llength $overflow] > $extra_chains * $scan_max_flops} {
    error "scan stitch: [llength $overflow] top flops beyond the chip chains do not fit $extra_chains chains of $scan_max_flops"
  }
  if {$extra_chains > 0} {
    set plans [scan_plan $overflow $extra_chains north $scan_labels]
    for {set index 0} {$index < $extra_chains} {incr index} {
      set chain [expr {$column_count * $partition_chains + $index}]
      if {[llength [lindex $plans $index]] == 0} {
        puts "scan stitch: warning: chain $chain holds no flops"
      }
      lappend scan_chains [list $chain "scan_in\[$chain\]" "scan_out\[$chain\]" "" [lindex $plans $index]]
    }
  }
}

# STITCH
# A DLLx1 lockup latch, clocked by the tree that launches, stands wherever
# the chain passes to another tree. In a partition the scan pins count as
# the core tree, so a lane chain gets latches at scan_in and scan_out too
# and the top needs none at the partition's pins.
set scan_report_lines {}
set scan_lockup_count 0
foreach chain_plan [lsort -integer -index 0 $scan_chains] {
  lassign $chain_plan chain in_port out_port entry_root elements
  set net [scan_port_net $in_port]
  set previous_root $entry_root
  set previous_xy [scan_centre [$scan_block findBTerm $in_port]]
  set lines {}
  set trees {}
  set flop_count 0
  set lockups 0
  set step 0
  lappend elements [list end]
  foreach element $elements {
    set kind [lindex $element 0]
    if {$kind eq "partition" || $kind eq "end"} {
      set root ""
    } else {
      set root [lindex $element 3]
    }
    if {$kind eq "end"} {
      set need_latch [expr {$previous_root ne "" && $entry_root ne "" && $previous_root ne $entry_root}]
    } else {
      set need_latch [expr {$previous_root ne "" && $root ne "" && $root ne $previous_root}]
    }
    if {$kind eq "end"} {
      set xy [scan_centre [$scan_block findBTerm $out_port]]
    } else {
      set xy [lrange $element 1 2]
    }
    if {$need_latch} {
      set latch [odb::dbInst_create $scan_block $scan_latch_master "scan_lockup_${chain}_$step"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [dict get $scan_roots $previous_root]
      set net [scan_new_net "scan_chain_${chain}_$step"]
      [$latch findITerm Q] connect $net
      scan_place $latch [expr {([lindex $previous_xy 0] + [lindex $xy 0]) / 2.0}] [expr {([lindex $previous_xy 1] + [lindex $xy 1]) / 2.0}]
      set label [dict get $scan_labels $previous_root]
      lappend lines "  lockup [$latch getName] $label"
      incr lockups
      incr step
    }
    if {$kind eq "end"} {
      break
    }
    if {$kind eq "partition"} {
      lassign $element - partition x y index
      set input [$partition findITerm "scan_in\[$index\]"]
      set output [$partition findITerm "scan_out\[$index\]"]
      scan_detach_iterm $input
      scan_detach_iterm $output
      $input connect $net
      set net [scan_new_net "scan_chain_${chain}_$step"]
      $output connect $net
      lappend lines "  partition [$partition getName] $index"
      lappend trees [$partition getName]
      set previous_root ""
      set previous_xy [scan_centre $output]
      incr step
      continue
    }
    set inst [lindex $element 0]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [scan_new_net "scan_chain_${chain}_$step"]
      $output connect $net
    }
    set label [dict get $scan_labels $root]
    if {[lindex $trees end] ne $label} {
      lappend trees $label
    }
    lappend lines "  flop [$inst getName] $label"
    set previous_root $root
    set previous_xy $xy
    incr flop_count
    incr step
  }

  # The port leaves its tie cell for the chain's end.
  set out_bterm [$scan_block findBTerm $out_port]
  if {$out_bterm eq "NULL"} {
    error "scan stitch: no port $out_port on $scan_level"
  }
  set old_net [$out_bterm getNet]
  if {$old_net ne "NULL"} {
    $out_bterm disconnect
    scan_remove_dead $old_net
  }
  $out_bterm connect $net

  if {[llength $trees] == 0} {
    set trees [list none]
  }
  lappend scan_report_lines "chain $chain $in_port $out_port flops $flop_count lockups $lockups trees [join $trees ,]"
  lappend scan_report_lines {*}$lines
  incr scan_lockup_count $lockups
}

# SCAN ENABLE TREE
# scan_en gets its own two-level tree: a leaf buffer for each run of flops
# along a chain, which lie close together, and a root buffer for each group
# of leaves. Repair later sizes these buffers like any other.
set scan_en_net [scan_port_net scan_en]
set leaves {}
set run {}
set chain_runs {}
foreach chain_plan [lsort -integer -index 0 $scan_chains] {
  foreach element [lindex $chain_plan 4] {
    if {[lindex $element 0] eq "partition"} {
      continue
    }
    lappend run $element
    if {[llength $run] == $scan_enable_group} {
      lappend chain_runs $run
      set run {}
    }
  }
  if {[llength $run] > 0} {
    lappend chain_runs $run
    set run {}
  }
}
set leaf_index 0
foreach run $chain_runs {
  set sx 0.0
  set sy 0.0
  set net [scan_new_net "scan_en_leaf_$leaf_index"]
  foreach flop $run {
    set enable [[lindex $flop 0] findITerm SE]
    $enable disconnect
    $enable connect $net
    set sx [expr {$sx + [lindex $flop 1]}]
    set sy [expr {$sy + [lindex $flop 2]}]
  }
  set buffer [odb::dbInst_create $scan_block $scan_buffer_master "scan_en_leaf_buffer_$leaf_index"]
  [$buffer findITerm Y] connect $net
  set x [expr {$sx / [llength $run]}]
  set y [expr {$sy / [llength $run]}]
  scan_place $buffer $x $y
  lappend leaves [list $buffer $x $y]
  incr leaf_index
}
set root_index 0
set leaves [lsort -real -index 1 $leaves]
for {set first 0} {$first < [llength $leaves]} {incr first $scan_enable_fanout} {
  set group [lrange $leaves $first [expr {$first + $scan_enable_fanout - 1}]]
  set sx 0.0
  set sy 0.0
  set net [scan_new_net "scan_en_root_$root_index"]
  foreach leaf $group {
    [[lindex $leaf 0] findITerm A] connect $net
    set sx [expr {$sx + [lindex $leaf 1]}]
    set sy [expr {$sy + [lindex $leaf 2]}]
  }
  set buffer [odb::dbInst_create $scan_block $scan_buffer_master "scan_en_root_buffer_$root_index"]
  [$buffer findITerm A] connect $scan_en_net
  [$buffer findITerm Y] connect $net
  scan_place $buffer [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
  incr root_index
}

# CHAIN REPORT
if {[info exists ::env(SCAN_REPORT)]} {
  set scan_report_file $::env(SCAN_REPORT)
} else {
  set scan_report_file [file join build $scan_level scan_chains.txt]
}
file mkdir [file dirname $scan_report_file]
set report [open $scan_report_file w]
puts $report "level $scan_level"
puts $report "chains [llength $scan_chains] max_flops $scan_max_flops flops [llength $scan_flops] lockups $scan_lockup_count"
foreach line $scan_report_lines {
  puts $report $line
}
foreach entry [lsort -index 0 $scan_excluded] {
  puts $report "excluded [join $entry { }]"
}
puts $report "end"
close $report

puts "scan stitch: $scan_level: [llength $scan_flops] flops on [llength $scan_chains] chains, $scan_lockup_count lockup latches, $leaf_index scan_en leaf buffers under $root_index roots"
puts "scan stitch: chains written to $scan_report_file"
