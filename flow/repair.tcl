# Repair on the extracted parasitics of the routed database, rerouting only
# the nets that change
source flow/common.tcl
read_db $out/eco.odb
read_corners
set ::clock_tree_built 1
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers
set block [ord::get_db_block]
source flow/diodes.tcl

# The earlier repairs worked from global routes, whose estimates fell short
# of the extraction on the long nets (1.3 times on nets of 100 to 200 fF in
# run head-22), so SRAM inputs kept slews over their limit and SRAM outputs
# too much load. This round sees the extracted nets.
read_sdc_on_parasitics $::env(SDC) {read_corner_parasitics $out/eco.spef}
puts "Timing on the extracted routes"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Cells and their places before the repair
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
route_adjustments
global_route -start_incremental

# SRAM pins. All of an SRAM's pins lie on one edge, and nets from the far
# side of the stack reach them round it, where repair_design left them:
# on run head-22, 26 inputs of SRAMs 1 and 2 were over their slew limit
# (0.78 ns) and 2 outputs of SRAM 0 over their load, whose read registers
# stand north of it. Each such pin gets a buffer just outside the SRAM's
# edge, the inputs on their own and the outputs ahead of all their loads.
# The limits are the SRAM's Liberty ones at the slow corner (ns, pF).
set sram_input_slew 0.5952
set sram_output_load 0.064
# Outputs whose loads lie farther away are buffered too, since a route
# round the SRAM can come out longer once the net is routed again (um).
set sram_output_reach 150.0
set scene [lindex [sta::scenes] 0]
set dbu [$block getDbUnitsPerMicron]
set added_at_srams 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"]] {
    set net [get_nets -quiet -of_objects $pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$net eq "" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
        continue
    }
    if {[$iterm isInputSignal]} {
        set over [expr {[get_property $pin slew_max] > $sram_input_slew * (1.0 - $repair_margin / 100.0)}]
        set loads [list $pin]
    } else {
        set loads [get_pins -of_objects $net -filter "direction == input"]
        lassign [$iterm getAvgXY] found x y
        set farthest 0
        foreach load $loads {
            lassign [[sta::sta_to_db_pin $load] getAvgXY] found load_x load_y
            set farthest [expr {max($farthest, abs($load_x - $x) + abs($load_y - $y))}]
        }
        set over [expr {[$net capacitance $scene max] > $sram_output_load * (1.0 - $repair_margin / 100.0)
                        || $farthest > [um $sram_output_reach]}]
    }
    if {!$over || ![llength $loads]} {
        continue
    }
    set box [[$iterm getInst] getBBox]
    set step [expr {[um $macro_halo] + [um 3.0]}]
    lassign [$iterm getAvgXY] found x y
    set edges [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $step}] $y] \
                   [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $step}] $y] \
                   [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $step}]] \
                   [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $step}]]]
    lassign [lindex [lsort -real -index 0 $edges] 0] distance x y
    # a name of its own, since insert_buffer crashed making one
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $loads \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name sram_pin_buffer_$added_at_srams -net_name sram_pin_net_$added_at_srams
    incr added_at_srams
}
puts "Repair: $added_at_srams buffers beside SRAM pins"

# The cells that an SRAM output drives take their own size back after the
# repairs below, and so keep their place. The rows outside an SRAM's pin
# edge are full, so a resized cell there is legalized far off: on the
# first build at commit 9e6212a, repair_timing took the read-data
# registers of band SRAM 0's A_DOUT[0] to A_DOUT[3] from sg13g2_sdfrbpq_1
# to sg13g2_sdfrbpq_2 and the legalizer put them 226 to 243 um from their
# pins, which left A_DOUT[3] over its 64 fF (as on run head-41). Holding
# them dont_touch through the repairs stopped repair_timing with RSZ-3009.
set sram_load_masters [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                dict set sram_load_masters [[$load getInst] getName] [[[$load getInst] getMaster] getName]
            }
        }
    }
}

repair_design -slew_margin $repair_margin -cap_margin $repair_margin
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set restored 0
dict for {name master} $sram_load_masters {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
        if {![$inst swapMaster [[ord::get_db] findMaster $master]]} {
            error "$name did not take $master back"
        }
        incr restored
    }
}
puts "Repair: $restored of [dict size $sram_load_masters] cells on SRAM outputs take their own size back"
# Diodes for the pins that the repairs put on macro nets (flow/diodes.tcl)
add_pin_diodes repair

# Only new and resized cells move in legalization
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Wires of the nets on new, resized or moved cells go, and only those nets
# are routed again
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        incr added
    }
}
puts "Repair: $added cells added, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $out/repair_congestion.rpt
connect_supplies

detailed_route -output_drc $out/repair_drc.rpt -verbose 1
set rounds 0
while {[check_antennas] && $rounds < 2} {
    repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
    detailed_route -output_drc $out/repair_drc.rpt -verbose 1
    incr rounds
}
check_antennas -report_file $out/repair_antennas.rpt
filler_placement $fill_cells
connect_supplies
report_pin_diodes repair

# The database and DEF are written ahead of extraction, which drops the
# router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $fill_cells $out/final.v

# Final timing with parasitics extracted from the routes, at both corners
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out/final.spef
read_corner_parasitics $out/final.spef
puts "Timing after the repair"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout input_pin} \
    > $out/final_timing.rpt
report_checks -path_delay min -group_path_count 5 -scenes fast -fields {slew cap fanout input_pin} \
    >> $out/final_timing.rpt
