source $::env(FLOW_DIR)/common/open.tcl

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# GRID
# Rails on M1 and M2 as the cells' library has them. The lanes' data runs
# south to north, so M5 straps stand at twice the rails' strap pitch, 10.8
# um, which keeps the drop along a rail under 2 mV at 3 uW/um2. The M6
# straps are the partition's supply pins, which the top's M7 straps cross;
# M6 carries little else here, so they stand every 5.4 um.
define_pdn_grid -name core -pins M6
add_pdn_stripe -layer M1 -width 0.018 -followpins
add_pdn_stripe -layer M2 -width 0.018 -followpins
add_pdn_stripe -layer M5 -width 0.12 -spacing 5.28 -pitch 10.8 -offset 2.7
add_pdn_stripe -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.35
add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M5}
add_pdn_connect -layers {M5 M6}
pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $build/grid.odb
