# ssv_head settings by stage

# Synthesis
set clock_period_ps 8510
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set black_boxes {}

# Floorplan
set core_utilization 0.56
set core_aspect 1.6
set core_margin 10.0
set top_channel 20.0
set macro_halo 10.0
set sram_patterns {g_band*0*.u_sram.* g_band*1*.u_sram.* g_band*2*.u_sram.*}
set band_channel 150.0
set north_share 0.40
set channel_cell_share 0.4
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3

# Power grid
set strap_layer TopMetal1
set strap_width 7.5
set strap_pitch 75.6
set sram_strap_width 3.0
set sram_strap_pitch 20.0

# Placement
set place_density 0.62
set routing_layers Metal2-Metal5

# Scan
set scan_row_height 20.0
set scan_port_buffer sg13g2_buf_4
set lockup_latch sg13g2_dllrq_1
set lockup_tie sg13g2_tiehi

# Clock tree and timing repair
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 200
set cts_buffers {sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set sram_clock_levels 3
set clock_region_port clk
set region_delay_cell sg13g2_dlygate4sd3_1
# a delay cell ahead of a region's root at the slow corner, ns
set region_delay_step 0.6
set setup_margin 0.05
set hold_margin 0.1
set hold_buffer_percent 15
# endpoints this close to setup at the slow corner in one mode get no hold
# buffers in the modes repaired after it, ns
set mode_guard_slack 0.5
set repair_margin 20

# Routing
# Global-route derating of Metal3 from the tree on
set route_metal3_adjustment 0.5
set antenna_diode sg13g2_antennanp
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
