# Antenna stage of either level, on the repaired database
#
# The GDS count of the repaired layout (scripts/antenna_gds.py, the kit's
# antenna deck with a driver or diode credited only from the metal layer
# that joins it to the gate, the macros' own metal and gates included)
# lists in build/LEVEL/antenna_eco_gates.txt each cell input of this level
# over the technology's cumulative metal ratio. check_antennas, and so the
# flow's antenna rounds, passed such inputs on nets inside one level as
# well as on nets across a macro's edge (runs head-40 and top-31).
#
# Each listed input gets an sg13g2_antennanp, legalized beside its cell
# with every other cell held. The wires of its net are destroyed and the
# net is routed again, so that the diode joins the net next to the gate.
# With no input listed, the repaired database is written as the final one
# without a change. Either way the stage writes the final database, DEF,
# netlist and parasitics.
source flow/common.tcl
read_db $out/repaired.odb
read_corners
set ::clock_tree_built 1
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers
set block [ord::get_db_block]
source flow/diodes.tcl

# instance pin net layer ratio, one input a line; '#' lines name places
# that the count could not tie to a pin of this level
set gates {}
set stream [open $out/antenna_eco_gates.txt]
foreach line [split [read $stream] "\n"] {
    set line [string trim $line]
    if {$line eq ""} {
        continue
    }
    if {[string index $line 0] eq "#"} {
        puts "Antenna stage: not at this level:[string range $line 1 end]"
        continue
    }
    set fields [split $line " "]
    if {[llength $fields] != 5} {
        error "antenna stage: cannot read '$line'"
    }
    lassign $fields inst_name pin_name net_name layer ratio
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "antenna stage: no instance $inst_name in the repaired database"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
        error "antenna stage: $inst_name/$pin_name is not on net $net_name"
    }
    lappend gates [list $iterm $layer $ratio]
}
close $stream
puts "Antenna stage: [llength $gates] cell inputs over the ratio in the GDS count"

if {[llength $gates]} {
    remove_fillers
    route_adjustments
    global_route -start_incremental

    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    set master [[ord::get_db] findMaster $antenna_diode]
    set index 0
    set touched [dict create]
    set added {}
    foreach gate $gates {
        lassign $gate iterm layer ratio
        set net [$iterm getNet]
        while {[$block findInst antenna_eco_diode_$index] ne "NULL"} {
            incr index
        }
        set diode [odb::dbInst_create $block $master antenna_eco_diode_$index]
        [$diode findITerm A] connect $net
        set box [[$iterm getInst] getBBox]
        $diode setLocation [$box xMax] [$box yMin]
        $diode setPlacementStatus PLACED
        dict set touched [$net getName] $net
        lappend added [list $diode $iterm $layer $ratio]
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }

    set dbu [$block getDbUnitsPerMicron]
    foreach entry $added {
        lassign $entry diode iterm layer ratio
        lassign [diode_pin_xy $iterm] x y
        set box [$diode getBBox]
        set dx [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
        set dy [expr {max(0, [$box yMin] - $y, $y - [$box yMax])}]
        puts [format "Antenna stage: %s beside %s/%s (net %s, %s on %s), %.1f um from the pin" \
                  [$diode getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
                  [[$iterm getNet] getName] $ratio $layer [expr {double($dx + $dy) / $dbu}]]
    }
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "Antenna stage: [llength $added] diodes added, [dict size $touched] nets routed again"
    global_route -end_incremental -congestion_report_file $out/antenna_eco_congestion.rpt
    connect_supplies
    detailed_route -output_drc $out/antenna_eco_drc.rpt -verbose 1
    set rounds 0
    while {[check_antennas] && $rounds < 2} {
        repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
        detailed_route -output_drc $out/antenna_eco_drc.rpt -verbose 1
        incr rounds
    }
    check_antennas -report_file $out/antenna_eco_antennas.rpt
    filler_placement $fill_cells
    connect_supplies
}
report_pin_diodes antenna

# Written ahead of extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $fill_cells $out/final.v
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out/final.spef
read_sdc_on_parasitics $::env(SDC) {read_corner_parasitics $out/final.spef}
puts "Timing after the antenna stage"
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
