# Functional clocks

# Core clock
create_clock -name core_clk -period 8.51 [get_ports core_clk]

# Register port clock, asynchronous to the core
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]

# Test clock, which runs the TAP in every mode
create_clock -name tck -period 50.0 [get_ports tck]
