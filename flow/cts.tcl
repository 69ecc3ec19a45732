# Clock tree and timing repair of either level at the slow corner
source flow/common.tcl

# The tree builder finds no layout for its dummy loads with two corners
# loaded (CTS-0118), and without them the head's skew doubled, so this stage
# reads the slow corner alone. Hold at the fast corner is repaired at
# global route.
load_stage $out/place.odb
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers

# Where clock selectors pick the domain clocks, the trees start below them
# and at tck. Built from the clock ports, the tree was balanced across the
# shift stagger, 27 ns of delay cells, and latencies reached 50 ns.
set roots {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {(mode|reg)_select} [$inst getName]] && [[$inst getMaster] getName] eq $clock_selector} {
        lappend roots [[[$inst findITerm X] getNet] getName]
    }
}
set root_options {}
if {[llength $roots]} {
    set root_options [list -clk_nets [join [concat tck $roots] " "]]
}

# Clock tree. The kit's fanout limit of 8 holds on clock nets too, which
# sets the leaf clusters. The stagger's delay cells sit on tck's tree and
# are released for it (ODB-0370).
estimate_parasitics -placement
set held [get_cells -quiet -filter "ref_name =~ sg13g2_dlygate*"]
if {[llength $held]} {
    unset_dont_touch $held
}
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    -buf_list $cts_buffers -root_buf $cts_root_buffer -repair_clock_nets -apply_ndr none \
    -obstruction_aware {*}$root_options
if {[llength $held]} {
    set_dont_touch $held
}
detailed_placement

# The port budgets count from the mean arrival at the registers, which the
# constraints read from the built tree, so they are read again now.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_skew
report_clock_latency

puts "Timing with the clock tree, before repair"
report_tns
report_wns
report_worst_slack -min

# Setup, then hold, which binds at the slow corner on the SRAM inputs
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

# Timing after repair
estimate_parasitics -placement
puts "Timing after repair at the clock tree"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout input_pin} \
    > $out/cts_timing.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout input_pin} \
    >> $out/cts_timing.rpt

write_db $out/cts.odb
