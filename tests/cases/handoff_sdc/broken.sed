# One budget counted from a register that the partition does not have.
/-max .*\[get_ports {lane_data\[5\]}\]$/s/-reference_pin \[get_pins {[^}]*}\]/-reference_pin [get_pins {u_absent_register\/CLK}]/
