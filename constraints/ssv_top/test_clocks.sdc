# Test clock for scan capture and shift

create_clock -name tck -period 50.0 [get_ports tck]
