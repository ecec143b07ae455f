# The bracket is never closed.
set_max_delay 400 -from [get_ports cfg_valid
