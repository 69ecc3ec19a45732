# ssv_top settings by stage

# Synthesis
set clock_period_ps 8510
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set black_boxes {ssv_head}
# The BIST controls go to each head from a register of its own, and the
# march's running flag is a register of its own beside the hold that
# follows the same states
set keep_registers {head_bist_* u_march.running}

# Floorplan
set min_channel 15.0
set strip_utilization 0.50
set sram_channel 150.0
set tap_strip 22.68
set core_margin 80.0
set macro_halo 10.0
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3

# Power grid
set strap_pitch 75.6
set bus_width 30.0
set ring_spacing 6.0
set ring_offset 4.0
set sram_strap_width 3.0
set sram_strap_pitch 20.0

# Placement
set place_density 0.60
set routing_layers Metal2-Metal5

# Scan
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
set clock_selector sg13g2_mux2_2
set head_delay_cell sg13g2_dlygate4sd3_1
set head_delay_cells 4
set reg_clock_root {u_test_clocks.u_reg_select.u_mux}
set reg_clock_delay_cell sg13g2_dlygate4sd3_1
set reg_clock_delay_cells 2
set tck_registers {u_tap.* u_tap_reset.* tdo* scan_in_lockup_* scan_out_lockup_*}
set tck_register_delay_cell sg13g2_dlygate4sd3_1
set tck_register_delay_cells 4
set setup_margin 0.05
set hold_margin 0.1
set hold_buffer_percent 15
# endpoints this close to setup at the slow corner in one mode get no hold
# buffers in the modes repaired after it, ns
set mode_guard_slack 0.5
set repair_margin 20

# Routing
# Global-route derating of Metal3 from the tree on. At 0.5, as in the head,
# the strip's west end under the display-list SRAMs ran short of horizontal
# tracks: the routing stage's global route needed 50 extra iterations and
# settled clock nets of the core clock into detours around head 0 through
# the channels and the south margin (clknet_3_0_1_top_clk 6,195 um for 298
# um between its pins, run top-24), which made the top miss setup, port skew
# and slew at sign-off. On that run's tree-stage database with 0.3 it needed
# 6 extra iterations and 3.19 m of wire against 3.40 m, and every clock
# net's guides stayed within 2.8 times the half-perimeter of its pins plus
# 50 um (record Top routing detours).
set route_metal3_adjustment 0.3
set antenna_diode sg13g2_antennanp
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
