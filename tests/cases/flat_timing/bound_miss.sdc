# The scan outputs, which are bounded rather than clocked, held to 50 ps,
# well under their path delays.
set_max_delay -ignore_clock_latency 50 -to [get_ports scan_out*]
