set level $::env(LEVEL)
set_thread_count $::env(THREADS)

# LIBRARIES
# The cells' libraries come first, as the first one sets the units.
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBERTY)

# DESIGN RULES
# Registers keep the polarity and the names of the RTL, and equal or
# constant ones stay, so that sign-off pairs them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_keep_hierarchy -in_place clock_gate reset_sync

# DESIGN
read_rtl -top $level {*}$::env(SYNTH_RTL)
read_sdc -read_dir $::env(SIGNOFF_DIR) $::env(SYNTH_SDC)

synthesize -stages $::env(SYNTH_STAGES)

# REPORTS
report_results > $::env(SYNTH_REPORTS)/synth_results.rpt
report_cell_usage -flat > $::env(SYNTH_REPORTS)/synth_cells.rpt
report_estimate > $::env(SYNTH_REPORTS)/synth_estimate.rpt

write_netlist $::env(SYNTH_OUT)
