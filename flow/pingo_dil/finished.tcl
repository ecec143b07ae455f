set ::clock_tree_built 1
source $::env(FLOW_DIR)/pingo_dil/scenes.tcl

# FILL
# Decap cells where they fit, fillers in the rest, so that every row is
# full; the taps stay where they are.
set fill_cells {}
foreach pattern {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  foreach flavour {R L} {
    lappend fill_cells ${pattern}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement

# ROUTING CHECK
# The router runs again over the finished rows and mends whatever the fill
# cells disturbed.
detailed_route -output_drc $reports/final_drc.rpt
set file [open $reports/final_drc.rpt]
set violations [regexp -all -line {^violation type} [read $file]]
close $file

set antennas [check_antennas -report_file $reports/antenna.rpt]

# HAND-OFF
# The database and the DEF are written before any extraction, which would
# drop the router's patches.
write_db $build/finished.odb
file copy -force $build/finished.odb $build/final.odb
write_def $build/final.def

# EXTRACTED TIMING
# The extraction goes to the timer, and the port budgets are read again on
# the extracted clock arrivals, as sign-off reads them. Without -for_timing
# the report had no wires at all: it read setup 148 ps met where sign-off
# found the crossbar 31 ps short.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_modes
report_scenes finished
# Sign-off judges what is left; the stage goes on, so that the GDS can be
# written and checked.
puts "finished: $violations routing and $antennas antenna violations, in $reports/final_drc.rpt and antenna.rpt"
