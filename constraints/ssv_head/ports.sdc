# Partition ports by interface

set distributor_inputs [get_ports {band_restart prim_valid prim_data* prim_end}]
set distributor_outputs [get_ports {band_req band_index* band_hold prim_ready}]

set register_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set register_outputs [get_ports {cfg_ack cfg_rdata*}]

set bist_inputs [get_ports {bist_hold bist_mode bist_req bist_write bist_addr* bist_data bist_check bist_clear}]
set bist_outputs [get_ports {bist_idle bist_fail*}]

set alarm_outputs [get_ports {alarm_valid alarm_kind* alarm_info*}]

set tap_inputs [get_ports {tap_valid tap_rgb* tap_sof tap_eol}]

set reset_input [get_ports rst_n]
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set test_outputs [get_ports scan_out*]

set top_inputs [concat $distributor_inputs $register_inputs $bist_inputs $reset_input $test_inputs]
set top_outputs [concat $distributor_outputs $register_outputs $bist_outputs $alarm_outputs $test_outputs]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [concat $top_inputs $tap_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
