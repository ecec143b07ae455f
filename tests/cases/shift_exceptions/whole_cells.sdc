# The exception on whole lane registers, whose SI pins the chain reaches.
set_false_path -hold -to [get_cells {u_config.marker[0]*}]
