source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl

# WIRE ESTIMATES
# The bank read buses cross the band above the partitions on M6 and M7,
# round the register files and the blocked M7 tracks. At the platform's
# average wire values a 65 um hop of such a bus came out at 12 to 14 fF,
# and 20 to 21 fF extracted, so the repeaters were sized for wires a third
# lighter than they are. From here on estimates take the extraction rules.
set_extraction_rules_file $platform/rcx_patterns.rules

# Nets that neighbours could throw are left as they are, since sign-off
# times no crosstalk.
skip_noise_repair

# GLOBAL PLACEMENT
# From the places the chains were stitched by, now timed.
global_placement -timing_driven -skip_initial_place -density 0.6

# REPAIR
estimate_parasitics -placement
buffer_ports

# Timing repair would otherwise take some port buffers out again: six AHB
# inputs once reached their logic with no buffer between.
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend port_buffers [[$iterm getInst] getName]
    }
  }
}
set_dont_touch [get_cells $port_buffers]

# LANE INPUTS
# A lane input runs from its port through its port buffer to a partition
# pin, and no repair touches either net. The partitions' views count
# their own lane trees, about 145 ps at FF, into the hold arcs of these
# pins, while the budget counts from the mean arrival at the ingress
# registers inside the partitions, which only flat timing sees. Padded
# against the views, the lane inputs took 5,000 hold buffers, 14% of the
# top's cell area, in the three rows of the strip under the partitions.
set lane_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "lane_partition"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match lane_data* $pin] && $pin ne "lane_valid"} {
      continue
    }
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [lsearch -exact $port_buffers [[$driver getInst] getName]] < 0} {
      error "placed: [$inst getName]/$pin is not fed by a port buffer"
    }
    lappend lane_nets [$net getName] [[[[$driver getInst] findITerm A] getNet] getName]
  }
}
set_dont_touch [get_nets $lane_nets]

# WRITE MASK TIES
# The register files' write masks come from synthesis on one tie cell,
# which repair would split into a tie for each of the 1,024 pins. Each file
# gets one tie of its own instead, at the middle of its 64 mask pins, which
# span 9 um of one edge, and repair leaves it.
set block [ord::get_db_block]
set memory_master [[ord::get_db] findMaster fakeregfile_128x64]
set tie_master [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_L]
set old_ties {}
set mask_ties {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $memory_master} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![string match wmask_in* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match TIEHI* [[[$driver getInst] getMaster] getName]]} {
      error "placed: [$inst getName]/[[$iterm getMTerm] getName] is not tied high"
    }
    dict set old_ties [$driver getInst] 1
    lappend pins $iterm
  }
  set index [llength $mask_ties]
  set tie [odb::dbInst_create $block $tie_master mask_tie$index]
  set net [odb::dbNet_create $block mask_high$index]
  $net setSigType SIGNAL
  [$tie findITerm H] connect $net
  set xs {}
  set ys {}
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
    lassign [$iterm getAvgXY] -> x y
    lappend xs $x
    lappend ys $y
  }
  $tie setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$tie_master getWidth] / 2}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$tie_master getHeight] / 2}]
  $tie setPlacementStatus PLACED
  lappend mask_ties $tie
}
foreach tie [dict keys $old_ties] {
  set net [[$tie findITerm H] getNet]
  if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
set_dont_touch [get_cells [lmap tie $mask_ties {$tie getName}]]
set_dont_touch [get_nets [lmap tie $mask_ties {[[$tie findITerm H] getNet] getName}]]
puts "placed: [llength $mask_ties] write mask ties"
repair_design

# DETAILED PLACEMENT
detailed_placement

# SETUP REPAIR
# On the legal placement. Before legalization the estimate put a hop of a
# bank's read bus at 9 to 13 fF, after it at 17 to 20 fF, as extracted, and
# a repair on the first left the crossbar 110 ps short on the second.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

global_connect
estimate_parasitics -placement
report_stage placed
write_db $build/placed.odb
write_def $build/placed.def
