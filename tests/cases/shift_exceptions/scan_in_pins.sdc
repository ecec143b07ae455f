# The exception on SI pins, which scan_en = 1 selects.
set_false_path -hold -to [get_pins {u_config.marker[0]*/SI}]
