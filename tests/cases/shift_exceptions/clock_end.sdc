# An exception that ends at a clock and names no pins.
set_false_path -hold -from [get_cells u_config.threshold_shadow*] -to [get_clocks scan_clk]
