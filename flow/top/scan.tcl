# Scan chains of the top, stitched by location after global placement. With
# n chains a head, chain n * h + k runs from its scan_in through a segment of
# top flops, chain k of head h and a second segment of top flops to its
# scan_out.
set block [ord::get_db_block]

proc add_scan_cell {master name location} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

# Cells for a port go on its pin, and cells for a head's pin just north of
# the head's keep-out, since the legalizer moves a cell left inside a head
# by up to 1 mm
proc port_location {bterm} {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
}

proc head_pin_location {iterm} {
    set block [ord::get_db_block]
    set margin [expr {round(($::macro_halo + 5.0) * [$block getDbUnitsPerMicron])}]
    return [list [[$iterm getBBox] xMin] [expr {[[[$iterm getInst] getBBox] yMax] + $margin}]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Timing-driven placement can buffer a scan gate's output on its way to the
# head's pin. The gate goes beside that pin, so a plain chain of buffers
# there is taken out and the pin joins the gate's output again.
proc unbuffer_head_input {gate iterm} {
    set target [[$gate findITerm X] getNet]
    set net [$iterm getNet]
    set buffers {}
    while {$net ne "NULL" && $net ne $target} {
        set driver [driver_of $net]
        if {$driver eq "" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
            return
        }
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return
        }
        lappend buffers $inst
        set net [[$inst findITerm A] getNet]
    }
    if {$net eq "NULL" || [llength [$target getITerms]] != 2} {
        return
    }
    foreach inst $buffers {
        set out [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
    }
    $iterm connect $target
    if {[llength $buffers]} {
        puts "Scan: buffers removed between [$gate getName] and its head pin: [llength $buffers]"
    }
}

proc by_name {insts} {
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
}

# The domain selector that clocks a flop, found up its clock net through
# buffers, inverters and clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [$inst getName]
        }
    }
    return ""
}

# Heads west to east, with their domain selectors by step
set heads {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ssv_head"} {
        lappend heads $inst
    }
}
set heads [by_name $heads]
set head_chains 0
while {[[lindex $heads 0] findITerm "scan_in\[$head_chains\]"] ne "NULL"} {
    incr head_chains
}
set chain_count [expr {[llength $heads] * $head_chains}]
set head_selectors [dict create]
foreach head $heads domain {0 1 3 4} {
    dict set head_selectors "u_test_clocks.g_domain\\\[$domain\\\].u_mode_select.u_mux" [$head getName]
}

# Scan flops by domain. The top's domain holds the flops of the top's
# selector and of the register port's, which takes the top's copy of tck in
# the test modes. The top's flops on a head's clock are its reset
# synchronizer. The TAP's flops stay on tck and off the chains.
set top_selector {u_test_clocks.g_domain\[2\].u_mode_select.u_mux}
set flops {}
set head_flops [dict create]
set skipped 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    set source [clock_source [$inst findITerm CLK]]
    if {$source eq $top_selector || [string match u_test_clocks.u_reg_select.* $source]} {
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    } elseif {[dict exists $head_selectors $source]} {
        dict lappend head_flops [dict get $head_selectors $source] $inst
    } else {
        incr skipped
    }
}
set top_clock [[[$block findInst $top_selector] findITerm X] getNet]
set test_clock [[$block findBTerm tck] getNet]
puts "Scan: [llength $flops] top flops in $chain_count chains, $skipped scan flops on tck"
dict for {name insts} $head_flops {
    puts "Scan: [llength $insts] top flops on the clock of $name, on its chain 0"
}

# Top flops west to east, so that each head's chains take the quarter above
# it. A chain that also carries a head's synchronizer takes that many fewer.
set extra {}
foreach head $heads {
    set count 0
    if {[dict exists $head_flops [$head getName]]} {
        set count [llength [dict get $head_flops [$head getName]]]
    }
    lappend extra $count {*}[lrepeat [expr {$head_chains - 1}] 0]
}
set share [expr {([llength $flops] + [tcl::mathop::+ {*}$extra]) / double($chain_count)}]
set flops [lsort -integer -index 0 $flops]
set segments {}
set taken 0
set wanted 0.0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set wanted [expr {$wanted + $share - [lindex $extra $chain]}]
    set last [expr {$chain == $chain_count - 1 ? [llength $flops] : round($wanted)}]
    set middle [expr {$taken + ($last - $taken) / 2}]
    foreach {first next} [list $taken $middle $middle $last] {
        set order {}
        foreach flop [lsort -integer -decreasing -index 1 [lrange $flops $first [expr {$next - 1}]]] {
            lappend order [lindex $flop 2]
        }
        lappend segments $order
    }
    set taken $last
}

# No chain may end on a synchronizer's first stage
for {set segment 1} {$segment < [llength $segments]} {incr segment 2} {
    set order [lindex $segments $segment]
    if {![string match *first_stage* [[lindex $order end] getName]]} {
        continue
    }
    for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
        if {![string match *first_stage* [[lindex $order $index] getName]]} {
            set swap [lindex $order $index]
            lset order $index [lindex $order end]
            lset order end $swap
            lset segments $segment $order
            break
        }
    }
}

# A segment of flops between two nets: returns the net of the last Q
proc stitch_segment {order net} {
    foreach flop $order {
        set data [$flop findITerm SCD]
        $data disconnect
        $data connect $net
        set net [[$flop findITerm Q] getNet]
    }
    return $net
}

# Lockup latch on the launching domain's clock, transparent while it is low
proc add_lockup {name clock data location} {
    set block [ord::get_db_block]
    set latch [add_scan_cell $::lockup_latch $name $location]
    set tie [add_scan_cell $::lockup_tie ${name}_tie $location]
    set high [odb::dbNet_create $block ${name}_reset_n]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm GATE_N] connect $clock
    [$latch findITerm D] connect $data
    set out [odb::dbNet_create $block ${name}_q]
    [$latch findITerm Q] connect $out
    return $out
}

set lengths {}
foreach head $heads {
    for {set local 0} {$local < $head_chains} {incr local} {
        set chain [expr {[lsearch $heads $head] * $head_chains + $local}]
        set in_port [$block findBTerm "scan_in\[$chain\]"]
        set out_port [$block findBTerm "scan_out\[$chain\]"]
        set head_in [$head findITerm "scan_in\[$local\]"]
        set head_out [$head findITerm "scan_out\[$local\]"]
        set first [lindex $segments [expr {2 * $chain}]]
        set second [lindex $segments [expr {2 * $chain + 1}]]

        # The gate that holds the head's scan input low outside test mode
        # takes the chain instead of the port, and goes beside the head's pin
        set gate [$block findInst "g_scan_gate\\\[$chain\\\].u_scan_gate.u_gate"]
        if {$gate ne "NULL"} {
            unbuffer_head_input $gate $head_in
        }
        if {$gate eq "NULL" || [[$gate findITerm X] getNet] ne [$head_in getNet]} {
            error "scan input $local of [$head getName] is not driven by the gate of chain $chain"
        }
        set gate_in [$gate findITerm B]
        $gate setLocation {*}[head_pin_location $head_in]

        # Port to the first segment, through a latch on the undelayed tck
        set net [$gate_in getNet]
        $gate_in disconnect
        set net [add_lockup scan_in_lockup_$chain $test_clock $net [port_location $in_port]]
        set net [stitch_segment $first $net]

        # Into the head's domain, through a latch on the top's clock. The
        # latch opens half a period after the top's launch, so a bit for
        # head0 or head1, whose edges come one or two steps earlier, must
        # still reach them within the other half at the slow corner.
        set net [add_lockup scan_head_lockup_$chain $top_clock $net [head_pin_location $head_in]]

        # The top's flops on the head's clock go just ahead of the head's
        # chain 0, first stage before second, so the first stage feeds only
        # the second.
        set synchronizer {}
        if {$local == 0 && [dict exists $head_flops [$head getName]]} {
            set synchronizer [by_name [dict get $head_flops [$head getName]]]
            set net [stitch_segment $synchronizer $net]
        }
        $gate_in connect $net

        # The head ends each chain in a latch on its own clock, so the second
        # segment takes the head's output directly. From head2 and head3,
        # whose edges come after the top's, that latch is open when the top
        # takes the bit, so from head3 the two steps must also fit in half a
        # period at the slow corner.
        set net [$head_out getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block scan_head_out_$chain]
            $head_out connect $net
        }
        set net [stitch_segment $second $net]

        # To the port, through a latch on the undelayed tck and a buffer.
        # The RTL ties scan_out low, so its tie cell goes.
        set net [add_lockup scan_out_lockup_$chain $test_clock $net [port_location $out_port]]
        set port_net [$out_port getNet]
        set driver [driver_of $port_net]
        if {$driver ne ""} {
            set inst [$driver getInst]
            if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
                set port_net [[$inst findITerm A] getNet]
                set inst [[driver_of $port_net] getInst]
            }
            odb::dbInst_destroy $inst
        }
        set buffer [add_scan_cell $scan_port_buffer scan_out_buffer_$chain [port_location $out_port]]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $port_net
        lappend lengths "$chain:[llength $first]+[llength $synchronizer]+[llength $second]"
    }
}
puts "Scan: top flops of each chain, ahead of the head, on its clock and after it: $lengths"
