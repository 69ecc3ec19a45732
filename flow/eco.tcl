# Timing repair on the routed database of either level
source flow/common.tcl
# The routed database, with the top's hold repairs of every mode placed
# (Makefile, eco_start)
read_db $out/eco_start.odb
read_corners
set ::clock_tree_built 1
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers
set block [ord::get_db_block]
source flow/diodes.tcl

# Parasitics of the routes at both corners, around the constraints. The
# extraction is that of eco_start.odb and goes under its name. Written as
# routed.spef, it took the place of the routing stage's, which the top's
# eco_start copies for its mode sessions, so that an ECO stage run again in
# a used build folder started from the last ECO's parasitics: on the same
# routed database the top's ECO stage added 58, 79 and 41 buffers in three
# runs, the last from a clean checkout (runs top-22 and top-23).
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out/eco_start.spef
read_sdc_on_parasitics $::env(SDC) {read_corner_parasitics $out/eco_start.spef}
puts "Timing of the routed database"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# Buffers without loads. The top's placement left two repair buffers whose
# loads had gone, and its tree stage the former leaf buffers of the heads'
# reset synchronizers, and with them in the database the resizer stopped in
# the incremental global route (GRT-0703, run top-18).
# A buffer whose only loads were such buffers goes in the next pass.
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
            continue
        }
        set output [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
        set net [$output getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]
            || [llength [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]]} {
            continue
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr found
    }
    incr removed $found
}
puts "ECO: $removed buffers without loads removed"

# Cells before the repair
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repairs on the routed lengths. The global routes are kept for the nets
# that do not change.
remove_fillers
route_adjustments

# The top routes globally in full. On the routed top of run top-18 the
# resizer stopped in the incremental global route (GRT-0703, a pin with no
# segment of its net's route), with or without the buffers above. Every
# signal wire is routed again below anyway.
set full_route [expr {$level eq "top"}]

# The top's clock nets keep their routes wherever the ECO leaves their
# pins in place. Routed again from a full global route beside the
# repairs, the core clock's trunk net from wire14897 to wire14896 (990 um
# between its pins) went down the channel between heads 0 and 1, under
# the heads and back up between heads 1 and 2, 6.25 mm of wire (run
# top-19), and head 0's clock came 1.48 ns late at slow. The global
# router leaves a net that has wires unrouted, counts its wires' tracks
# as used and keeps its guides from the routing stage. A clock net is
# held while each of its pins stands on the same cell, master and place
# as at the start of this stage, and it has guides.
proc clock_net_pins {net} {
    set pins {}
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        lappend pins [list [$inst getName] [[$pin getMTerm] getName] [[$inst getMaster] getName] \
                          {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach pin [$net getBTerms] {
        lappend pins [$pin getName]
    }
    return [lsort $pins]
}
set clock_pins [dict create]
if {$full_route} {
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL" && [llength [$net getGuides]]} {
            dict set clock_pins [$net getName] [clock_net_pins $net]
        }
    }
}
proc held_clock_net {net} {
    set name [$net getName]
    return [expr {[dict exists $::clock_pins $name]
                  && [dict get $::clock_pins $name] eq [clock_net_pins $net]}]
}

if {$full_route} {
    # The wires go first. The hold repairs at eco_start split routed nets,
    # and with their wires left in place the global route reached one pin
    # of six on such a net and the resizer stopped (RSZ-0074).
    set held_clocks 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            if {[held_clock_net $net]} {
                incr held_clocks
                continue
            }
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "ECO: $held_clocks of [dict size $clock_pins] routed clock nets keep their wires"
    global_route -allow_congestion
} else {
    global_route -start_incremental
}

# The resizer estimates the nets that it changes, and with only the
# extracted parasitics loaded it fell back on wire load models
# (EST-0027), so that it neither buffered the long nets nor fixed their
# slew. It works from the global routes instead.
estimate_parasitics -global_routing
# Sign-off's extraction gave some nets more capacitance than these
# estimates, so slew and capacitance are repaired with a margin.
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
# Diodes for the pins that the repairs put on macro nets (flow/diodes.tcl)
add_pin_diodes eco

# Only new and resized cells move in legalization
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Every signal net is routed again from the global routes. Keeping the
# wires of the nets that did not change left wires that no longer met
# their pins (DRT-1010, non-orthogonal wire) on nets beside the repairs.
# The top's clock nets whose pins stand as they were keep their wires
# through the global route.
set rerouted 0
set held_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        if {[held_clock_net $net]} {
            lappend held_nets $net
            continue
        }
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "ECO: $rerouted wires removed, [llength $held_nets] clock nets held"
# The routing stage's 100 congestion iterations. With the default 50, one
# gcell of the strip kept an overflow of one track after the head's views
# changed (commit 9550c9c), and the stage stopped with GRT-0116.
if {$full_route} {
    global_route -congestion_iterations 100 -congestion_report_file $out/eco_congestion.rpt
} else {
    global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt
}
# Then their wires go too, and the detailed router routes them again in
# their guides from the routing stage. With the wires kept, it stopped on
# one at a head's clock pin (DRT-1010, non-orthogonal wire).
foreach net $held_nets {
    odb::dbWire_destroy [$net getWire]
}
connect_supplies

# Detailed route, then antennas and fill as in routing
detailed_route -output_drc $out/eco_drc.rpt -verbose 1
set rounds 0
while {[check_antennas] && $rounds < 2} {
    repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
    detailed_route -output_drc $out/eco_drc.rpt -verbose 1
    incr rounds
}
check_antennas -report_file $out/eco_antennas.rpt
filler_placement $fill_cells
connect_supplies
report_pin_diodes eco

# The database is written ahead of extraction, which drops the router's
# patches. The repair stage that follows reads both.
write_db $out/eco.odb
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out/eco.spef
