source $::env(FLOW_DIR)/common/open.tcl

# The chains drive the scan outputs, which the RTL ties low, so a copy of
# the netlist for equivalence goes without them, and without the taps.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
set taps {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] eq "CORE_WELLTAP"} {
      lappend taps [$master getName]
    }
  }
}
write_verilog -remove_cells $taps $::env(NETLIST_OUT)
