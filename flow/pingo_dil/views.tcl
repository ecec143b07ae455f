# The top's views are written with timing_view set, so that no driving cell
# enters the arcs, and with the finished tree. The partition stands in by its
# view of the same corner.
set timing_view 1
set clock_tree_built 1
set out $::env(VIEW_OUT)

if {$::env(VIEW) eq "lef"} {
  read_db $::env(STAGE_IN)
  write_abstract_lef -bloat_occupied_layers $out/pingo_dil.lef
} else {
  set corner [string tolower $::env(CORNER)]
  foreach library [concat $::env(LIBERTY) $::env(VIEW_DIR)/lane_partition_$corner.lib] {
    read_liberty $library
  }
  read_db $::env(STAGE_IN)

  # One extraction serves every corner. The constraints are read after it,
  # so that the port budgets count from the extracted tree.
  read_spef $::env(VIEW_SPEF)

  # A model keeps no case analysis, so each mode has a view of its own,
  # timed as the sign-off times that mode.
  if {$::env(VIEW_MODE) eq "shift"} {
    # The shift constraints drive every input by a buffer, which would enter
    # every arc, and have no timing_view branch. The layout's stages read
    # them too and would be redone by any change to them, so the view reads
    # a copy without the driving cell instead.
    set file [open $::env(SHIFT_SDC)]
    set constraints [read $file]
    close $file
    set dropped [regsub -all -line {^[ \t]*set_driving_cell[ \t].*$} $constraints {} constraints]
    puts "left out $dropped set_driving_cell line(s) of $::env(SHIFT_SDC)"
    set file [open $::env(VIEW_SDC_COPY) w]
    puts -nonewline $file $constraints
    close $file
    read_sdc $::env(VIEW_SDC_COPY)
    set library pingo_dil_shift_$corner
  } else {
    read_sdc $::env(SDC)
    set library pingo_dil_$corner
  }
  set_propagated_clock [all_clocks]
  write_timing_model -library_name $library $out/$library.lib
}
