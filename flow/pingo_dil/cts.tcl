source $::env(FLOW_DIR)/pingo_dil/scenes.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# The sinks that a net drives, or the average place of their pins.
proc load_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc centre {iterms} {
  set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
}

# PORT BUFFERS
# Like every other port that switches, each clock port gets a buffer at its
# pin, just inside the core. It is the only cell between the pin and the
# clock mux or the partition, and the tree builder and the repairs leave
# both cells and both nets as they are. A lane clock's port stands on the
# south edge under its partition's lane_clk pin, which is on the partition's
# north edge; the top has no rows under the partitions, so the buffer goes
# to the first row above the partition, beside that pin. The partition's
# own tree starts at its mux.
proc port_buffer {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  set port_net [[[$block findBTerm $name] getNet] getName]
  set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net $port_net \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ${name}_port -net_name ${name}_port]
  set buffer [$block findInst [get_full_name $buffer]]
  return [list $buffer $port_net [[[$buffer findITerm Y] getNet] getName]]
}

set fixed {}
set clock_ports {core_clk fab_clk}
foreach bterm [$block getBTerms] {
  if {[regexp {^lane_clk\d+$} [$bterm getName]]} {
    lappend clock_ports [$bterm getName]
  }
}
foreach port $clock_ports {
  lassign [port_buffer $port] buffer port_net buffer_net
  dict set port_buffers $port $buffer
  lappend fixed [$buffer getName] $port_net $buffer_net
}

# CLOCK MUXES
# Each tree starts at its mux, which stands at the centre of the sinks that
# it clocks, where the root belongs. The core mux is fed from the middle of
# the north edge, the fabric mux from the west edge.
foreach port {core_clk fab_clk} {
  set buffer [dict get $port_buffers $port]
  set muxes [lsort -unique [lmap iterm [load_pins [[$buffer findITerm Y] getNet]] {$iterm getInst}]]
  if {[llength $muxes] != 1} {
    error "cts: $port reaches [llength $muxes] cells, not the clock mux alone"
  }
  set mux [lindex $muxes 0]
  dict set clock_muxes $port $mux
  set sinks [load_pins [[$mux findITerm Y] getNet]]
  place_at $mux {*}[centre $sinks]
  $mux swapMaster [[ord::get_db] findMaster [string map {_75t_R _75t_L} [[$mux getMaster] getName]]]
  puts [format "cts: %s mux %s at %.1f %.1f um, %d sinks" $port [$mux getName] \
    {*}[lmap value [centre $sinks] {expr {double($value) / $dbu}}] [llength $sinks]]
}
detailed_placement
set_dont_touch $fixed

# The muxes' selects were buffered for their places before the move, and
# the select from scan_mode then ran over 100 um from an INVx1.
estimate_parasitics -placement
repair_design
detailed_placement

# REGISTER FILE CLOCKS
# Each register file's two clock pins are driven by a clock gate of their
# own. The tree builder would put the gates on a tree of their own, clocked
# well before the registers that feed the files. The gates' clock pins are
# taken off the core clock here and joined to the register tree once it is
# built. Each gate is made strong enough for the file's 25 fF pin and stands
# beside that pin.
set memory_master [[ord::get_db] findMaster fakeregfile_128x64]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
if {$gate_master eq "NULL"} {
  error "cts: no ICGx4_ASAP7_75t_L in the libraries"
}
set core_clock_net [[[dict get $clock_muxes core_clk] findITerm Y] getNet]

# The pin or port that drives a net, through buffers and inverters, with
# a leading ! where the inverters on the way are odd in number. Repair
# builds the scan_en tree of inverter pairs as well as buffers, and in the
# layout of the shared partition clock leaf one gate's test enable came
# through 16 of them, so the search goes up to 32 cells.
proc source_of {net} {
  set inverted 0
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    set prefix [expr {$inverted ? "!" : ""}]
    if {$driver eq "NULL"} {
      return $prefix[lmap bterm [$net getBTerms] {$bterm getName}]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(INV|CKINV)} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return "$prefix[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# A gate whose enable is not the one that its file samples, or whose test
# enable is not scan_en, would pass every simulation unseen and cost the
# files their whole clock power, so the flow stops on it.
set memory_gates {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $memory_master} {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "cts: [$inst getName]/$pin is not driven by a clock gate"
    }
    set gate [$driver getInst]
    if {[[$gate findITerm CLK] getNet] ne $core_clock_net} {
      error "cts: clock gate [$gate getName] is not on the core clock"
    }
    set enable [source_of [[$gate findITerm ENA] getNet]]
    set sampled [source_of [[$inst findITerm [dict get {wclk wen_in rclk ren_in} $pin]] getNet]]
    if {$enable eq "" || $enable ne $sampled} {
      error "cts: clock gate [$gate getName] is enabled from '$enable', its file samples '$sampled'"
    }
    if {[source_of [[$gate findITerm SE] getNet]] ne "scan_en"} {
      error "cts: clock gate [$gate getName] has its test enable from '[source_of [[$gate findITerm SE] getNet]]', not scan_en"
    }
    $gate swapMaster $gate_master
    place_at $gate {*}[lrange [$iterm getAvgXY] 1 2]
    dict lappend memory_gates [$inst getName] $gate
  }
}
foreach gate [concat {*}[dict values $memory_gates]] {
  [$gate findITerm CLK] disconnect
}
puts "cts: [llength [concat {*}[dict values $memory_gates]]] register file clock gates taken off the tree"

# PARTITION SCAN CLOCK GATES
# A partition's scan_clk pin takes the muxed core clock, which carries
# scan_clk in shift, through a clock gate that opens in scan mode, and the
# partition signs off in shift with scan_clk at its scan_clk and core_clk
# pins at one time. Both pins stand in the middle third of the partition's
# north edge, so one leaf drives the partition's core_clk pin and its scan
# gate. The gates are taken off the core clock here, as the register file
# gates are, so that the builder builds no branch for them, and each is
# made an ICGx4, put beside its partition's scan_clk pin and joined to the
# tree by the core_clk pin's leaf once the tree is built. The two pins then
# share every cell and wire but the last cell or two and their last few
# microns, at every corner and after routing.
set partition_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lane_partition"} {
    continue
  }
  set pin [$inst findITerm scan_clk]
  set driver [[$pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "cts: [$inst getName]/scan_clk is not driven by a clock gate"
  }
  set gate [$driver getInst]
  if {[[$gate findITerm CLK] getNet] ne $core_clock_net} {
    error "cts: the scan clock gate [$gate getName] of [$inst getName] is not on the core clock"
  }
  if {[source_of [[$gate findITerm ENA] getNet]] ne "scan_mode" || [source_of [[$gate findITerm SE] getNet]] ne "scan_en"} {
    error "cts: the scan clock gate [$gate getName] of [$inst getName] does not open on scan_mode and scan_en"
  }
  $gate swapMaster $gate_master
  place_at $gate {*}[lrange [$pin getAvgXY] 1 2]
  [$gate findITerm CLK] disconnect
  lappend partition_gates [$inst getName] $gate
  lappend fixed [$gate getName] [[$pin getNet] getName]
}
puts "cts: [expr {[llength $partition_gates] / 2}] partition scan clock gates taken off the tree"
detailed_placement

# CLOCK TREES
# Clock wires are estimated on M5, where the trunks run, and the trees are
# built of LVT buffers from BUFx4 up. The partitions' core_clk pins are
# sinks with their own tree behind them, which the builder takes from
# their timing views.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set clock_buffers {}
foreach cell [get_lib_cells BUFx*_ASAP7_75t_L] {
  if {[regexp {^BUFx(\d+)f?_} [get_name $cell] -> drive] && $drive >= 4 && [get_name $cell] ni $clock_buffers} {
    lappend clock_buffers [get_name $cell]
  }
}
clock_tree_synthesis -max_skew 50 -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_L -sink_clustering_size 32
set ::clock_tree_built 1

# PARTITION CLOCK PINS
# Each partition's scan clock gate joins the leaf that drives its core_clk
# pin. The partition's scan_clk pin then lags its core_clk pin by the
# gate's own delay alone, one cell that tracks the corners, and the lane
# tree behind it takes its shift clock that much after the core tree. Fed
# from the net above the leaf instead, the gate led the pin by 3 to 21 ps,
# as far as its leaf buffer's delay differed from the gate's.
proc pin_gap {scene name} {
  set_mode shift
  set clock [get_clocks scan_clk]
  set core [clock_arrival $scene $clock [get_pins $name/core_clk]]
  set scan [clock_arrival $scene $clock [get_pins $name/scan_clk]]
  set_mode func
  if {![llength $core] || ![llength $scan]} {
    error "cts: scan_clk does not reach both clock pins of $name in $scene"
  }
  return [expr {([tcl::mathop::+ {*}$scan] - [tcl::mathop::+ {*}$core]) / 2}]
}

foreach {name gate} $partition_gates {
  set leaf [[[$block findInst $name] findITerm core_clk] getNet]
  [$gate findITerm CLK] connect $leaf
  lappend fixed [$leaf getName]
}
estimate_parasitics -placement
foreach {name gate} $partition_gates {
  set leaf [[[$block findInst $name] findITerm core_clk] getNet]
  puts [format "cts: %s core_clk pin and scan clock gate on leaf %s of %s: scan_clk pin %+.1f ps (SS), %+.1f ps (FF) from the core_clk pin" \
    $name [$leaf getName] [[[$leaf getFirstOutput] getInst] getName] [pin_gap shift_slow $name] [pin_gap shift_fast $name]]
}
set_dont_touch $fixed

# The register that drives a net, through buffers and inverters.
proc register_behind {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# REGISTER FILE TAPS
# Both clock gates of a register file are fed from the register tree at the
# lowest level where the file's input pins meet hold at the fast corner
# with a margin: leaf by leaf up the tree from the nearest register that
# launches into the file, up to five levels. Taken from the tree's trunk
# instead, the files would be clocked ahead of their registers by most of
# the tree. The gate's own delay comes between the tree and the pin, so
# the files need a level or two more than a buffer tap did.
#
# The margin is the 10 ps to which the repairs hold every other end. Each
# level up clocks the file earlier, which its inputs gain in hold and its
# read data lose: with a margin of 25 ps, seven of the 16 files took the
# tree five levels up in one layout, and the read data into the SRAM read
# registers then took 858 hold buffers, against 212 in release 1.1.
set hold_aim 10.0
set tap_levels 6

proc memory_hold {name} {
  set pins [get_pins -of_objects [get_cells $name] -filter "direction == input && is_clock == 0"]
  set path [lindex [find_timing_paths -scenes func_fast -to $pins -path_delay min] 0]
  return [get_property $path slack]
}

proc launching_registers {memory} {
  set registers {}
  foreach iterm [$memory getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      set register [register_behind [$iterm getNet]]
      if {$register ne "" && [lsearch -exact $registers $register] < 0} {
        lappend registers $register
      }
    }
  }
  return $registers
}

# Nets of the tree above a register, leaf first, clock gates passed.
proc ladder {pin levels} {
  set nets {}
  set net [$pin getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL" && [llength $nets] < $levels} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match ICG* [[$driver getMaster] getName]]} {
      lappend nets $net
    }
    set inputs [lmap iterm [$driver getITerms] {expr {[[$iterm getMTerm] getName] in {A CLK} ? $iterm : [continue]}}]
    if {![llength $inputs]} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  return $nets
}

foreach name [lsort [dict keys $memory_gates]] {
  set gates [dict get $memory_gates $name]
  set memory [$block findInst $name]
  lassign [centre [list [$memory findITerm wclk] [$memory findITerm rclk]]] x y
  set nearest ""
  foreach register [launching_registers $memory] {
    lassign [[$register findITerm CLK] getAvgXY] -> register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
      set nearest [list $register $distance]
    }
  }
  set ladder [ladder [[lindex $nearest 0] findITerm CLK] $tap_levels]

  set inputs [lmap gate $gates {$gate findITerm CLK}]
  set slacks {}
  set level 0
  foreach net $ladder {
    foreach input $inputs {
      $input disconnect
      $input connect $net
    }
    lappend slacks [memory_hold $name]
    if {[lindex $slacks end] > [lindex $slacks $level]} {
      set level [expr {[llength $slacks] - 1}]
    }
    if {[lindex $slacks end] >= $hold_aim} {
      break
    }
  }
  foreach input $inputs {
    $input disconnect
    $input connect [lindex $ladder $level]
  }
  foreach gate $gates {
    lappend fixed [$gate getName] [[[$gate findITerm GCLK] getNet] getName]
  }
  puts [format "cts: %s gates tap the tree %d levels above %s, hold %s ps" \
    $name $level [[lindex $nearest 0] getName] [lmap slack $slacks {format %.1f $slack}]]
}
set_dont_touch $fixed

# FABRIC CLOCK
# The fabric tree is short beside the core tree, and the 2:1 paths between
# them are timed both ways: buffers between the fabric clock's port buffer
# and its mux hold it back until its registers are clocked with the core
# registers that they talk to. They stand on the functional side of the
# mux alone, so that scan_clk still reaches both muxes as the tree builder
# balanced it. The core tree's wires make it slower at the slow corner
# than the buffers are, so the gap is split evenly between the two
# corners.
set facing [fabric_facing]
set fabric_port [dict get $port_buffers fab_clk]
set fabric_port_net [[$fabric_port findITerm Y] getNet]
unset_dont_touch [list [$fabric_port getName] [$fabric_port_net getName]]
set fabric_delays 0
while {[fabric_gap func_slow $facing] + [fabric_gap func_fast $facing] > 0 && $fabric_delays < 40} {
  set delay [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$fabric_port_net getName] \
    -location [lmap value [lrange [[dict get $clock_muxes fab_clk] getLocation] 0 1] {expr {double($value) / $dbu}}] \
    -buffer_name fabric_clock_delay -net_name fabric_clock_delay]
  set delay [$block findInst [get_full_name $delay]]
  lappend fixed [$delay getName] [[[$delay findITerm Y] getNet] getName]
  incr fabric_delays
}
set_dont_touch $fixed
puts [format "cts: %d delay buffers at the fabric root, %d fabric-facing core registers, gap %.1f ps slow, %.1f ps fast" \
  $fabric_delays [llength $facing] [fabric_gap func_slow $facing] [fabric_gap func_fast $facing]]
detailed_placement

# FABRIC CLOCK IN SHIFT
# In shift scan_clk reaches both muxes straight from its port, and the core
# tree behind its mux is far longer than the fabric tree. Buffers on the
# scan side of the fabric mux hold the fabric registers back to the core
# registers that face them, as the buffers on the functional side do in
# func, with the gap split evenly between the two corners in the same way.
# The core mux's scan input keeps its own way from the port.
set_mode func
set fabric_registers [all_registers -clock [get_clocks fab_clk] -edge_triggered -clock_pins]
proc mean_middle {scene pins} {
  set middles {}
  foreach pin $pins {
    set times [clock_arrival $scene [get_clocks scan_clk] $pin]
    if {[llength $times]} {
      lappend middles [expr {[tcl::mathop::+ {*}$times] / 2}]
    }
  }
  if {![llength $middles]} {
    error "cts: scan_clk reaches none of [llength $pins] pins in $scene"
  }
  return [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
}
proc shift_fabric_gap {scene facing fabric} {
  set_mode shift
  set gap [expr {[mean_middle $scene $facing] - [mean_middle $scene $fabric]}]
  set_mode func
  return $gap
}
set fabric_mux [dict get $clock_muxes fab_clk]
# The mux's cell takes scan_clk at two inputs, which the tree builder may
# feed from two leaves; both are joined to the first one's net, so that one
# chain of buffers delays the two alike.
set fabric_scan_pins {}
set fabric_scan_net ""
foreach iterm [$fabric_mux getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [source_of [$iterm getNet]] eq "scan_clk"} {
    if {$fabric_scan_net eq ""} {
      set fabric_scan_net [$iterm getNet]
    } elseif {[$iterm getNet] ne $fabric_scan_net} {
      set other [$iterm getNet]
      $iterm disconnect
      $iterm connect $fabric_scan_net
      # A leaf buffer left driving nothing goes, with its net.
      if {![llength [load_pins $other]] && [$other getFirstOutput] ne "NULL"} {
        set leaf_buffer [[$other getFirstOutput] getInst]
        puts "cts: [$leaf_buffer getName] drives nothing once the fabric mux's scan inputs are joined, and goes"
        odb::dbInst_destroy $leaf_buffer
        odb::dbNet_destroy $other
      }
    }
    lappend fabric_scan_pins [$fabric_mux getName]/[[$iterm getMTerm] getName]
  }
}
if {![llength $fabric_scan_pins]} {
  error "cts: the fabric mux [$fabric_mux getName] takes no input from the scan_clk port"
}
set shift_delays 0
while {[shift_fabric_gap shift_slow $facing $fabric_registers] + [shift_fabric_gap shift_fast $facing $fabric_registers] > 0 \
  && $shift_delays < 40} {
  set delay [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $fabric_scan_pins \
    -location [lmap value [lrange [$fabric_mux getLocation] 0 1] {expr {double($value) / $dbu}}] \
    -buffer_name fabric_scan_delay -net_name fabric_scan_delay]
  set delay [$block findInst [get_full_name $delay]]
  lappend fixed [$delay getName] [[[$delay findITerm Y] getNet] getName]
  incr shift_delays
}
set_dont_touch $fixed
puts [format "cts: %d delay buffers at the fabric mux's scan input, gap in shift %.1f ps slow, %.1f ps fast" \
  $shift_delays [shift_fabric_gap shift_slow $facing $fabric_registers] [shift_fabric_gap shift_fast $facing $fabric_registers]]
detailed_placement

# Port budgets count from the mean arrival at the registers, which the
# constraints now find on the tree.
read_modes

# REPAIR
# Hold is repaired to a margin of 10 ps for the wires to come, and ends that
# already meet it get no padding: at the default, the scan shift paths
# alone took over 2,000 buffers for 50 ends that missed.
estimate_parasitics -placement
repair_timing -setup
repair_hold_missed 10
detailed_placement
check_placement

estimate_parasitics -placement
report_scenes cts
write_db $build/cts.odb
