# The top's views are written from its functional constraints with
# timing_view set, so that no driving cell enters the arcs, and with the
# finished tree. The partition stands in by its view of the same corner.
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
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  write_timing_model -library_name pingo_dil_$corner $out/pingo_dil_$corner.lib
}
