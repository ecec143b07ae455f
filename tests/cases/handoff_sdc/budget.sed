# One lane input's setup budget a lane clock period larger, far beyond the
# partition's slack.
/-max .*\[get_ports {lane_data\[5\]}\]$/s/^set_input_delay 540\.000000 /set_input_delay 1744.500000 /
