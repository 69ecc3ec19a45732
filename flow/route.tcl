# Global and detailed routing of either level, antennas and fill
source flow/common.tcl
read_db $out/cts.odb
read_corners
set ::clock_tree_built 1
source $platform/setRC.tcl

# A diode beside each macro pin and each cell that a macro drives
# (flow/diodes.tcl). They go in ahead of the first parasitics estimate:
# placed after it, repair_timing stopped at global route with EST-0104
# (inconsistent parasitics state).
source flow/diodes.tcl
place_pin_diodes route

read_sdc_on_parasitics $::env(SDC) {estimate_parasitics -placement}
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers

# Global route, with the derating of flow/common.tcl (route_adjustments)
route_adjustments
global_route -congestion_iterations 100 -congestion_report_file $out/route_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "Timing at global route"
report_tns
report_wns
report_worst_slack -min

# Repair with the routed lengths
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
add_pin_diodes route_repair
detailed_placement
global_route -end_incremental -congestion_report_file $out/route_congestion_repair.rpt
estimate_parasitics -global_routing
puts "Timing after repair at global route"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# Antenna diodes on the global routes, then fill before detailed routing,
# where the fill cells route clean. No decap cells.
repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
filler_placement $fill_cells
check_placement -verbose
connect_supplies

# Detailed route
detailed_route -output_drc $out/route_drc.rpt -output_maze $out/route_maze.log -verbose 1
write_db $out/route_detailed.odb

# Antenna rounds on the detailed routes. The diodes need room, so the fill
# comes out around each repair.
set rounds 0
while {[check_antennas] && $rounds < 2} {
    remove_fillers
    repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
    filler_placement $fill_cells
    connect_supplies
    detailed_route -output_drc $out/route_drc.rpt -verbose 1
    incr rounds
}
check_antennas -report_file $out/route_antennas.rpt
connect_supplies
report_pin_diodes routed

write_db $out/routed.odb

# Timing with parasitics extracted from the routes, at both corners
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out/routed.spef
read_corner_parasitics $out/routed.spef
puts "Timing after detailed route"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout input_pin} \
    > $out/route_timing.rpt
report_checks -path_delay min -group_path_count 5 -scenes fast -fields {slew cap fanout input_pin} \
    >> $out/route_timing.rpt
