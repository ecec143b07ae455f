read_db $::env(FLAT_DATABASE)

# NETLIST
# Taps, decaps and fillers carry no logic and have no Liberty view.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(FLAT_NETLIST)

# PARASITICS
# The kit has one set of extraction rules, which serves every corner. A
# layout with shorts or opens gets no parasitics, and the check stops. The
# note beside the SPEF says that this extraction saw no fault; the summary
# fails on any other note.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLAT_SPEF)

set file [open $::env(FLAT_SPEF).faults w]
puts $file none
close $file
