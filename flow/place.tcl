# Placement, slow-corner timing and global route of either level
source flow/common.tcl
set ::flow_stage place
load_stage $out/pdn.odb
file delete {*}[glob -nocomplain $out/congestion*.rpt]
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers

# Port buffers
buffer_ports

# Global placement
if {[file exists flow/$level/read_data.tcl]} {
    source flow/$level/read_data.tcl
}
global_placement -density $place_density -timing_driven -routability_driven

# The head's read-data registers may move again from here on
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}

# Scan chains by location, ahead of the repairs that buffer them
source flow/$level/scan.tcl
estimate_parasitics -placement

# Electrical repair, setup repair and legalization
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose

# Supply pins of the cells added since the floorplan
connect_supplies

# Slow-corner timing with placement parasitics
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -max
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -fields {fanout} \
    -format json > $out/place_paths.json
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout input_pin} \
    > $out/place_timing.rpt

# Global route for congestion. The adjustments come only now, because the
# placer reads them too and would inflate the cells.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
close_sram_layers
global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
puts "Timing at global route"
report_tns
report_wns

# Repair with the routed lengths. Nets between the regions go round the
# SRAMs through the side channels, which placement estimates cannot see.
# The routes are made again in full after each repair, because the
# incremental route stopped on a corrupt edge count (GRT-0228, usage 65535).
repair_design
detailed_placement
global_route -congestion_report_file $out/congestion_repair_design.rpt -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup -skip_last_gasp
detailed_placement
global_route -congestion_report_file $out/congestion_repair_timing.rpt -allow_congestion
connect_supplies
estimate_parasitics -global_routing
puts "Timing after repair at global route"
report_tns
report_wns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -fields {fanout} \
    -format json > $out/route_paths.json

# Instance list for the layout picture
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set file [open $out/instances.tsv w]
set die [$block getDieArea]
puts $file "die [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]"
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set kind [expr {[[$inst getMaster] isBlock] ? "block" : "cell"}]
    puts $file "[$inst getName] $kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]"
}
close $file

write_db $out/place.odb
