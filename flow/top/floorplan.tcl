# Floorplan of the top
source flow/common.tcl

# Netlist and constraints
foreach lef $lefs {
    read_lef $lef
}
read_libraries
read_verilog $out/synth.v
link_design $design
read_sdc $::env(SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# One tie cell for every tied pin, ahead of buffer removal
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]

# ABC's buffers go, the stagger's delay cells stay
set delay_cells [stagger_cells]
if {[llength $delay_cells]} {
    set_dont_touch $delay_cells
}
remove_buffers

# Heads and display-list SRAMs, found by master
set heads {}
set srams {}
set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "ssv_head"} {
        lappend heads $inst
    } elseif {[$master getName] eq $sram_master} {
        lappend srams $inst
    } else {
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
    if {[dict exists $scan_twins [$master getName]]} {
        set twin [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
        set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
    }
}
set heads [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $heads]
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {[llength $heads] != 4 || [llength $srams] != 2} {
    error "expected 4 heads and 2 SRAMs, found [llength $heads] and [llength $srams]"
}
set head_master [[lindex $heads 0] getMaster]
set head_width [expr {[$head_master getWidth] / double($dbu)}]
set head_height [expr {[$head_master getHeight] / double($dbu)}]
set sram_width [expr {[[[lindex $srams 0] getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[[lindex $srams 0] getMaster] getHeight] / double($dbu)}]

# The heads repeat at a whole number of strap pitches, so that the top's
# TopMetal2 lines lie over the straps of every head.
set head_pitch [expr {ceil(($head_width + $min_channel) / $strap_pitch) * $strap_pitch}]
set channel [expr {$head_pitch - $head_width}]
if {$channel > 30.0} {
    error "a head pitch of $head_pitch um leaves channels of $channel um, over 30"
}

# Core: the row of heads over the tap strip, and the strip of top logic
set core_width [snap [expr {4 * $head_width + 3 * $channel}] 0.48]
set strip_area [expr {($cell_area + $scan_area + 2 * $sram_width * $sram_height) / $strip_utilization}]
set strip_height [expr {max($strip_area / $core_width, $sram_height + $macro_halo + $sram_channel)}]
set core_height [expr {ceil(($tap_strip + $head_height + $strip_height) / 3.78) * 3.78}]
set margin_x [expr {ceil($core_margin / 0.48) * 0.48}]
set margin_y [expr {ceil($core_margin / 3.78) * 3.78}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "Floorplan: core %.2f x %.2f um, heads %.2f x %.2f um at a pitch of %.2f um, channels %.2f um" \
          $core_width $core_height $head_width $head_height $head_pitch $channel]
puts [format "Floorplan: top cells %.0f um2, scan flops add %.0f um2, strip %.2f um high, tap strip %.2f um" \
          $cell_area $scan_area [expr {$core_height - $tap_strip - $head_height}] $tap_strip]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Heads in a row, head 0 at the west, on the tracks of their pins
set head_y [snap [expr {$margin_y + $tap_strip}] 0.42]
set index 0
foreach head $heads {
    set x [snap [expr {$margin_x + $index * $head_pitch}] 0.48]
    place_macro -macro_name [$head getName] -location [list $x $head_y] -orientation R0 -exact
    $head setPlacementStatus LOCKED
    incr index
}

# Display-list SRAMs at the west end of the strip, against the north edge,
# pins facing south toward the distributor
set core_top [expr {$margin_y + $core_height}]
set sram_y [snap [expr {$core_top - $sram_height}] 0.42]
set x $margin_x
foreach sram $srams {
    place_macro -macro_name [$sram getName] -location [list [snap $x 0.48] $sram_y] -orientation R0
    $sram setPlacementStatus LOCKED
    set x [expr {$x + $sram_width + 2 * $macro_halo}]
}
set sram_east [expr {$x - 2 * $macro_halo}]

# Rows, with keep-outs around heads and SRAMs. The halo clears the channels
# between heads, which carry no logic.
cut_rows -halo_width_x [expr {$channel / 2}] -halo_width_y $macro_halo

# Clock selectors and stagger chains, each domain's above the clock pin that
# it drives: the heads' pins on their north edges and the top's tree in the
# middle of the strip. Chain N runs from domain N-1's selectors to domain
# N's, its cells spread evenly along the way. Kept beside domain N's
# selector, the last cell of a chain drove the wire to the next domain
# alone (331 fF against the 300 fF limit).
set head_clock_x {}
foreach head $heads {
    set pin_box [[lindex [[[$head getMaster] findMTerm clk] getMPins] 0] getBBox]
    set origin [$head getOrigin]
    lappend head_clock_x [expr {([lindex $origin 0] + ([$pin_box xMin] + [$pin_box xMax]) / 2) / double($dbu)}]
}
set domain_x [list [lindex $head_clock_x 0] [lindex $head_clock_x 1] \
                  [expr {$margin_x + $core_width / 2}] [lindex $head_clock_x 2] [lindex $head_clock_x 3]]
set selector_y [expr {$margin_y + ceil(($head_y + $head_height + $macro_halo - $margin_y) / 3.78 + 2) * 3.78}]
proc place_fixed {name x y} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    foreach row [[ord::get_db_block] getRows] {
        if {[[$row getBBox] yMin] == [um $y]} {
            $inst setOrient [$row getOrient]
        }
    }
    $inst setLocation [um [snap $x 0.48]] [um $y]
    $inst setPlacementStatus LOCKED
    return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
foreach domain {0 1 2 3 4} x $domain_x {
    place_fixed "u_test_clocks.g_domain\\\[$domain\\\].u_mode_select.u_mux" $x $selector_y
    place_fixed "u_test_clocks.g_domain\\\[$domain\\\].u_test_select.u_mux" $x [expr {$selector_y + 3.78}]
    if {$domain > 0} {
        set cells 0
        while {[$block findInst "u_test_clocks.g_step\\\[$domain\\\].u_chain.g_cell\\\[$cells\\\].u_delay"] ne "NULL"} {
            incr cells
        }
        if {$cells == 0} {
            error "no delay cells in the chain of step $domain"
        }
        set start [lindex $domain_x [expr {$domain - 1}]]
        set pitch [expr {($x - $start) / $cells}]
        for {set cell 0} {$cell < $cells} {incr cell} {
            place_fixed "u_test_clocks.g_step\\\[$domain\\\].u_chain.g_cell\\\[$cell\\\].u_delay" \
                [expr {$start + ($cell + 0.5) * $pitch}] [expr {$selector_y + 3.78}]
        }
    }
}
place_fixed u_test_clocks.u_reg_select.u_mux [expr {[lindex $domain_x 2] - 10.0}] $selector_y

# Pins by interface
set sides [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {[string match dl_* $name]} {
        dict lappend sides west $name
    } elseif {[regexp {^tap([0-3])_} $name -> number]} {
        dict lappend sides tap$number $name
    } elseif {[regexp {^(reg_|alarm|core_clk|core_rst_n)} $name]} {
        dict lappend sides north $name
    } elseif {[regexp {^(tck|tms|tdi|tdo|trst_n|test_mode|scan_en|scan_in|scan_out)} $name]} {
        dict lappend sides east $name
    } else {
        error "port $name has no side"
    }
}
# The display-list pins stay beside the SRAMs and the distributor, in the
# strip above the heads
set strip_low [expr {$head_y + $head_height + $macro_halo}]
set_io_pin_constraint -region left:$strip_low-$core_top -pin_names [dict get $sides west]
set_io_pin_constraint -region top:[expr {$sram_east + $macro_halo}]-[expr {$margin_x + $core_width}] \
    -pin_names [dict get $sides north]
# The scan pins stay on the north strip's east edge, beside the chains' top
# segments. Spread over the whole edge, the scan outputs of the 80 chains
# landed at the south-east corner, 1.9 mm from the chains' ends, and the
# placed top overflowed by 343 in global route beside head3.
set scan_pins [lsearch -all -inline -regexp [dict get $sides east] {^scan_(in|out)}]
set_io_pin_constraint -region right:$strip_low-$core_top -pin_names $scan_pins
set_io_pin_constraint -region right:* -pin_names [lsearch -all -inline -not -regexp [dict get $sides east] {^scan_(in|out)}]
foreach head $heads number {0 1 2 3} {
    set box [$head getBBox]
    set_io_pin_constraint -region bottom:[expr {[$box xMin] / double($dbu)}]-[expr {[$box xMax] / double($dbu)}] \
        -pin_names [dict get $sides tap$number]
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -corner_avoidance 20

# Scan flops, before the power grid
scan_replace
hold_scan_flops

write_db $out/floorplan.odb
