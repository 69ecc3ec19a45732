# Top-level ports by interface

# Display-list link, west edge
set link_inputs [get_ports {dl_valid dl_data* dl_last}]
set link_outputs [get_ports dl_ready]

# Pixel taps, south edge
foreach head {0 1 2 3} {
  set tap_inputs($head) [get_ports [list tap${head}_valid tap${head}_rgb* tap${head}_sof tap${head}_eol]]
}

# Alarms, north edge
set alarm_outputs [get_ports {alarm_valid* alarm_kind* alarm_info* alarm_irq}]

# Register port, north edge
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]

# Clocks, resets and test, north and east edges
set clock_inputs [get_ports {core_clk reg_clk}]
set reset_inputs [get_ports {core_rst_n reg_rst_n trst_n}]
set tap_controller_inputs [get_ports {tms tdi}]
set tap_controller_outputs [get_ports tdo]
set test_inputs [get_ports {test_mode scan_en}]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
