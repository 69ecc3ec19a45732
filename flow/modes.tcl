# Hold repair and timing of either level in one sign-off mode at one corner
source flow/common.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set stage $::env(MODE_STAGE)
set repair [expr {$::env(MODE_ACTION) eq "repair"}]

# Repair runs on the placed tree stage, and on the top's routed database at
# the start of its ECO stage (eco_start), which routes every net again in
# full. On a stage routed incrementally after it, the nets of the new
# buffers are left out: on the routed top of run top-17 the incremental
# global route left 88 of them without wires.
if {$repair && !($stage eq "cts" || ($stage eq "eco_start" && $level eq "top"))} {
    error "hold repair of the modes runs on the tree stage and the top's eco_start, not on $level $stage"
}

# One corner a session, because with both loaded the shift domains'
# generated clocks took the latency of one corner at the other, and shift
# hold read -6.7 ns on run top-17 against +0.04 ns one corner at a time. One
# mode a session, because a mode's constraints cannot be unloaded, and with
# two modes loaded the port budgets' mean-arrival procedure read the first
# mode's clocks and stopped.
read_db $out/$stage.odb
foreach library [expr {$corner eq "fast" ? $fast_libraries : $libraries}] {
    read_liberty $library
}
set ::clock_tree_built 1
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers
set block [ord::get_db_block]

# Parasitics as the stage had them, around the constraints as sign-off
# reads them
if {$stage eq "cts"} {
    set parasitics {estimate_parasitics -placement}
} else {
    set parasitics [list read_spef [corner_spef $out/$stage.spef $corner]]
}
read_sdc_on_parasitics constraints/$design/$mode.sdc $parasitics

proc mode_timing {label} {
    puts [format "Mode timing: %s %s %s, setup %.3f ns (TNS %.2f), hold %.3f ns (TNS %.2f)" \
              $::mode $::corner $label \
              [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
              [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}
mode_timing before

if {!$repair} {
    file mkdir $out/modes
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout input_pin} \
        > $out/modes/${stage}_${mode}_$corner.rpt
    report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout input_pin} \
        >> $out/modes/${stage}_${mode}_$corner.rpt
    exit
}

# Endpoints near setup at the slow corner, for the sessions that follow,
# taken on the stage's own parasitics before the repair. Taken after it, on
# the placement estimate that follows the repair, the list came out empty
# on the routed top of run top-19, and the fast sessions put hold cells on
# head 0's inputs, which sign-off then found 0.353 ns short of setup at slow.
set guard_file $out/${stage}_modes.guard
if {$corner eq "slow"} {
    set stream [open $guard_file a]
    foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                     -slack_max $mode_guard_slack] {
        puts $stream [get_full_name [$end pin]]
    }
    close $stream
}

# Guarded endpoints. Each session sees the setup of its own mode and corner
# only, so endpoints that an earlier session found within mode_guard_slack
# of setup at the slow corner get no hold buffers here. Their hold misses
# stay in the reports instead of costing setup in the mode that is tight.
set guarded {}
if {[file exists $guard_file]} {
    set stream [open $guard_file]
    foreach name [lsort -unique [split [string trim [read $stream]] \n]] {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        }
        if {![llength $pin]} {
            set pin [get_ports -quiet $name]
        }
        if {![llength $pin]} {
            set pin [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
        }
        if {![llength $pin]} {
            error "guarded endpoint $name matches no pin or port"
        }
        lappend guarded {*}$pin
    }
    close $stream
}
if {[llength $guarded]} {
    set_false_path -hold -to $guarded
    puts "Mode repair: [llength $guarded] endpoints guarded for setup"
}

# Cells before the repair
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}

# The routed database's fill goes; the ECO stage places it again
if {$stage ne "cts"} {
    remove_fillers
}
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin \
    -max_buffer_percent $hold_buffer_percent

# Only new cells move in legalization
set held {}
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        incr added
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
if {$added} {
    detailed_placement
}
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# On a routed database the wires of the new cells' nets go, since they no
# longer meet their pins: left in place, the ECO stage's global route
# reached one pin of six on such a net and the resizer stopped (RSZ-0074).
if {$stage ne "cts"} {
    set cut 0
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]} {
            continue
        }
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr cut
            }
        }
    }
    puts "Mode repair: wires of $cut nets removed"
}

connect_supplies
puts "Mode repair: $mode $corner, $added cells added"

estimate_parasitics -placement
mode_timing after


write_db $out/$stage.odb
