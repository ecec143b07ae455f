# A clock on the tester's clock port, which the functional constraints hold
# at 0, so that it reaches no register.
create_clock -name idle_clk -period 10000 [get_ports scan_clk]
