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

# The SRAMs must be clocked ahead of their read registers, and the tree
# builder balanced them late instead, behind chains of delay buffers. Their
# clock pins leave the net while the tree is built.
set sram_clocks {}
foreach inst [macros] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        set pin [$inst findITerm A_CLK]
        lappend sram_clocks $inst
        $pin disconnect
    }
}

# Region trees. The SRAM stack of the head leaves only the side channels
# for wires between its north region, band channel and comparator region.
# Built as one tree, the branch buffers that fell on the stack were moved to
# whichever side was nearer, often the wrong one, and their nets ran through
# the side channels. Each region now gets a root buffer at the centre of its
# sinks, and the tree builder balances the trees below them.
if {[info exists clock_region_port]} {
    set block [ord::get_db_block]
    set rows [lsort -integer -decreasing [lmap inst [macros] {[$inst getBBox] yMin}]]
    foreach inst [macros] {
        if {[[$inst getBBox] yMin] == [lindex $rows 0]} {
            set top_sram $inst
        }
    }
    set north_limit [expr {([[$top_sram getBBox] yMin] + [[$top_sram getBBox] yMax]) / 2}]
    set south_limit [lindex $rows end]
    set port_net [[$block findBTerm $clock_region_port] getNet]
    set groups [dict create north {} band {} south {}]
    foreach pin [$port_net getITerms] {
        if {[$pin isOutputSignal]} {
            continue
        }
        lassign [$pin getAvgXY] found x y
        set region [expr {$y >= $north_limit ? "north" : ($y >= $south_limit ? "band" : "south")}]
        dict lappend groups $region $pin
    }
    set buffer_master [[ord::get_db] findMaster $cts_root_buffer]
    dict for {region pins} $groups {
        if {![llength $pins]} {
            continue
        }
        set buffer [odb::dbInst_create $block $buffer_master clkregion_$region]
        set net [odb::dbNet_create $block clkregion_${region}_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm X] connect $net
        set sum_x 0
        set sum_y 0
        foreach pin $pins {
            lassign [$pin getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            $pin disconnect
            $pin connect $net
        }
        $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
        $buffer setPlacementStatus PLACED
        puts "Clock tree: $region region, [llength $pins] sinks"
    }
    detailed_placement
}

# Clock tree. The kit's fanout limit of 8 holds on clock nets too, which
# sets the leaf clusters. The stagger's delay cells sit on tck's tree and
# are released for it (ODB-0370).
estimate_parasitics -placement
set held [stagger_cells]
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

# Long wires from the port to the region roots
if {[info exists clock_region_port]} {
    repair_clock_nets
}

# Tree buffers beside the SRAM stack. The tree builder reports one blockage
# for the three SRAMs and put the band region's buffers on the row above
# SRAM 0, as if the band channel between them were blocked, and on the
# routed head of run head-20 the band's clock crossed the stack five times
# (1.2 ns). A
# buffer whose wire to its loads crosses an SRAM goes back to the centre of
# its loads, leaves first, and off the SRAM where that centre falls on one.
if {[info exists clock_region_port]} {
    set block [ord::get_db_block]
    set halo [um $macro_halo]
    set boxes {}
    foreach inst [macros] {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    proc crosses_macro {boxes x0 y0 x1 y1} {
        for {set step 0} {$step <= 64} {incr step} {
            set x [expr {$x0 + ($x1 - $x0) * $step / 64.0}]
            set y [expr {$y0 + ($y1 - $y0) * $step / 64.0}]
            foreach box $boxes {
                lassign $box left bottom right top
                if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
                    return 1
                }
            }
        }
        return 0
    }
    proc off_macros {boxes x y} {
        foreach box $boxes {
            lassign $box left bottom right top
            if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
                set margin [um 2.0]
                set sides [list [list [expr {$x - $left}] [expr {$left - $margin}] $y] \
                               [list [expr {$right - $x}] [expr {$right + $margin}] $y] \
                               [list [expr {$y - $bottom}] $x [expr {$bottom - $margin}]] \
                               [list [expr {$top - $y}] $x [expr {$top + $margin}]]]
                lassign [lindex [lsort -real -index 0 $sides] 0] distance x y
            }
        }
        return [list $x $y]
    }

    # buffers below the region roots, parents before children
    set order {}
    set nets {}
    foreach region {north band south} {
        set root [$block findInst clkregion_$region]
        if {$root ne "NULL"} {
            lappend nets [[$root findITerm X] getNet]
        }
    }
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach pin [$net getITerms] {
            set load [$pin getInst]
            if {[$pin isOutputSignal]} {
                continue
            }
            # clock gates stay, their trees below them are taken too
            if {[string match sg13g2_*lgcp_* [[$load getMaster] getName]]} {
                set output [[$load findITerm GCLK] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
                continue
            }
            if {![regexp {^sg13g2_(buf|dlygate)} [[$load getMaster] getName]]} {
                continue
            }
            set output [[$load findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend order $load
                lappend nets $output
            }
        }
    }
    set moved 0
    foreach inst [lreverse $order] {
        set loads [lmap pin [[[$inst findITerm X] getNet] getITerms] {expr {[$pin isOutputSignal] ? [continue] : $pin}}]
        if {![llength $loads]} {
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach pin $loads {
            lassign [$pin getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {$sum_x / [llength $loads]}]
        set y [expr {$sum_y / [llength $loads]}]
        lassign [$inst getLocation] old_x old_y
        if {![crosses_macro $boxes $old_x $old_y $x $y]} {
            continue
        }
        lassign [off_macros $boxes $x $y] x y
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
        incr moved
    }
    puts "Clock tree: $moved of [llength $order] region tree buffers moved off the far side of an SRAM"

    # The band channel is packed, and the legalizer put moved buffers up to
    # 195 um away, across SRAM 0 again. Kept within 100 um vertically, they
    # stay on their loads' side of the stack. Where that finds no site for
    # some buffer (two tile-counter clock buffers on run head-24), the
    # unbounded legalizer places the rest.
    if {[catch {detailed_placement -max_displacement {300 100}}]} {
        detailed_placement
    }
    set crossing 0
    foreach inst $order {
        set loads [lmap pin [[[$inst findITerm X] getNet] getITerms] {expr {[$pin isOutputSignal] ? [continue] : $pin}}]
        lassign [$inst getLocation] x y
        foreach pin $loads {
            lassign [$pin getAvgXY] found load_x load_y
            if {[crosses_macro $boxes $x $y $load_x $load_y]} {
                incr crossing
                break
            }
        }
    }
    puts "Clock tree: $crossing region tree buffers with a load across an SRAM after legalization"
}

# The registers on tck (the TAP and the lockup latches at the scan ports)
# move to a short tree of their own, split in halves down to groups of
# eight. On the tree that tck shares with the clock selectors they were
# clocked 4 to 8 ns after tck at the slow corner, the scan ports' latches
# about 2 ns after the top's flops at the fast corner, so the hold repair
# strung about 20 delay cells in front of each scan output's latch and the
# functional crossing into it missed by 7 ns.
proc clock_buffer {name input pins} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::cts_root_buffer] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        lassign [$pin getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    $inst setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
    $inst setPlacementStatus PLACED
    return $net
}
proc bisected_tree {pins input name} {
    set net [clock_buffer $name $input $pins]
    if {[llength $pins] <= $::cts_cluster_size} {
        foreach pin $pins {
            $pin disconnect
            $pin connect $net
        }
        return 1
    }
    set xs [lmap pin $pins {lindex [$pin getAvgXY] 1}]
    set ys [lmap pin $pins {lindex [$pin getAvgXY] 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set pins [lsort -command [list apply {{axis a b} {expr {[lindex [$a getAvgXY] $axis] - [lindex [$b getAvgXY] $axis]}}} $axis] $pins]
    # Split at the median, or at the widest gap where the registers lie in
    # groups apart (the TAP in the strip, the latches at the east edge): a
    # split at the median put latches and TAP flops 2 mm apart on one leaf.
    set half [expr {[llength $pins] / 2}]
    set widest 0
    for {set index 1} {$index < [llength $pins]} {incr index} {
        set gap [expr {[lindex [[lindex $pins $index] getAvgXY] $axis] - [lindex [[lindex $pins $index-1] getAvgXY] $axis]}]
        if {$gap > $widest} {
            set widest $gap
            set widest_index $index
        }
    }
    if {$widest > [um 100.0]} {
        set half $widest_index
    }
    set count [bisected_tree [lrange $pins 0 [expr {$half - 1}]] $net ${name}_0]
    incr count [bisected_tree [lrange $pins $half end] $net ${name}_1]
    return [expr {$count + 1}]
}
if {[info exists tck_registers]} {
    set block [ord::get_db_block]
    set pins {}
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_(s?df|dl)} [[$inst getMaster] getName]]} {
            continue
        }
        foreach pattern $tck_registers {
            if {[string match $pattern [$inst getName]]} {
                set pin [$inst findITerm CLK]
                if {$pin eq "NULL"} {
                    set pin [$inst findITerm GATE_N]
                }
                # a falling-edge flop keeps its inverter
                set driver [[$pin getNet] getFirstOutput]
                if {$driver ne "NULL" && [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} {
                    set pin [[$driver getInst] findITerm A]
                }
                lappend pins $pin
                break
            }
        }
    }
    if {![llength $pins]} {
        error "no register matches $tck_registers"
    }

    # In capture the top's flops are clocked from tck through the domain
    # selectors, and the port registers must lie within 1.5 ns of their
    # mean arrival, so the tree starts behind delay cells.
    set port [$block findBTerm tck]
    set net [$port getNet]
    set x [[$port getBBox] xMin]
    set y [[$port getBBox] yMin]
    set delay_master [[ord::get_db] findMaster $tck_register_delay_cell]
    for {set cell 0} {$cell < $tck_register_delay_cells} {incr cell} {
        set inst [odb::dbInst_create $block $delay_master tck_register_delay_$cell]
        set next [odb::dbNet_create $block tck_register_delay_${cell}_net]
        $next setSigType CLOCK
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $next
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set net $next
    }
    set buffers [bisected_tree $pins $net clkbuf_tck_registers]
    puts "Clock tree: [llength $pins] registers on tck behind $tck_register_delay_cells delay cells, on a tree of $buffers buffers"

    # tree buffers left without loads
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![regexp {^(clkbuf|delaybuf)_} [$inst getName]]} {
                continue
            }
            set net [[$inst findITerm X] getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                incr removed
                set found 1
            }
        }
    }
    puts "Clock tree: $removed buffers without loads removed"
}

# The tree builder left a root buffer with 16 loads at the top, over the
# kit's fanout limit of 8. Such loads are split in groups behind buffers of
# the same kind, placed at each group's centre.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm X] getNet]
    set loads [lsort -command {apply {{a b} {expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} \
                   [lmap pin [$net getITerms] {expr {[$pin isOutputSignal] ? [continue] : $pin}}]]
    if {[llength $loads] <= $cts_cluster_size} {
        continue
    }
    set group 0
    while {[llength $loads]} {
        set part [lrange $loads 0 [expr {$cts_cluster_size - 1}]]
        set loads [lrange $loads $cts_cluster_size end]
        set split [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split_$group"]
        set split_net [odb::dbNet_create $block "[$net getName]_split_$group"]
        $split_net setSigType CLOCK
        [$split findITerm A] connect $net
        [$split findITerm X] connect $split_net
        set sum_x 0
        set sum_y 0
        foreach pin $part {
            lassign [$pin getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            $pin disconnect
            $pin connect $split_net
        }
        $split setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
        $split setPlacementStatus PLACED
        incr group
    }
    puts "Clock tree: [$inst getName] split into $group groups"
}

# Head domains at the top. The head's clock pin and the top's registers on
# the same domain clock (the head's reset synchronizer) share one tree,
# which balances them against each other but not against the head's own
# insertion delay, so in shift those registers launched about 1 ns ahead of
# the head's flops at the fast corner and widened the domain's window. They
# are moved behind a chain of delay cells that stands for the head's
# insertion delay, and a buffered tree at the registers. The lockup latches
# after the heads' chains, which ran 581 ps of clock slew here on run top-17,
# are now inside the heads.
proc delay_stage {block master name input x y} {
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    $inst setLocation $x [expr {$y + [um 8.0]}]
    $inst setPlacementStatus PLACED
    return $net
}
if {[info exists head_delay_cell]} {
    set block [ord::get_db_block]
    set delay_master [[ord::get_db] findMaster $head_delay_cell]
    foreach head [macros] {
        if {[[$head getMaster] getName] ne "ssv_head"} {
            continue
        }
        set name [$head getName]
        set clock_pin [$head findITerm clk]
        set head_net [$clock_pin getNet]
        # every register on the same domain root, found through the tree's buffers
        set root [[[$head_net getFirstOutput] getInst] findITerm A]
        while {[string match sg13g2_buf_* [[[$root getInst] getMaster] getName]]} {
            set upper [[$root getNet] getFirstOutput]
            if {$upper eq "NULL" || ![string match sg13g2_buf_* [[[$upper getInst] getMaster] getName]]} {
                break
            }
            set root [[$upper getInst] findITerm A]
        }
        set sinks {}
        set nets [list [$root getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach pin [$net getITerms] {
                if {[$pin isOutputSignal]} {
                    continue
                }
                set load [$pin getInst]
                if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
                    lappend nets [[$load findITerm X] getNet]
                } elseif {$load ne $head} {
                    lappend sinks $pin
                }
            }
        }
        if {![llength $sinks]} {
            continue
        }
        # chain in front of the sinks, driven from the head's own leaf net
        lassign [$clock_pin getAvgXY] found x y
        set previous $head_net
        for {set cell 0} {$cell < $head_delay_cells} {incr cell} {
            set previous [delay_stage $block $delay_master "${name}_latency_$cell" $previous $x $y]
        }
        foreach pin $sinks {
            $pin disconnect
        }
        bisected_tree $sinks $previous "${name}_registers"
        puts "Clock tree: [llength $sinks] registers of $name behind $head_delay_cells delay cells and a buffered tree"
    }
    detailed_placement
}

# The register port's tree at the top starts at its own selector and came
# out about 0.6 ns (fast corner) and 1.3 ns (slow) shorter than the top
# domain's, which it joins in the test modes. Its registers then launched
# ahead of the top's window in shift, and its outputs missed hold against
# the top's mean arrival. Delay cells go between the selector and its tree.
if {[info exists reg_clock_root]} {
    set block [ord::get_db_block]
    set selector [$block findInst $reg_clock_root]
    if {$selector eq "NULL"} {
        error "no instance $reg_clock_root"
    }
    set output [$selector findITerm X]
    set tree_net [$output getNet]
    set net [odb::dbNet_create $block reg_clock_delay_0_net]
    $net setSigType CLOCK
    $output disconnect
    $output connect $net
    lassign [$output getAvgXY] found x y
    set delay_master [[ord::get_db] findMaster $reg_clock_delay_cell]
    for {set cell 1} {$cell < $reg_clock_delay_cells} {incr cell} {
        set net [delay_stage $block $delay_master reg_clock_delay_$cell $net $x $y]
    }
    set last [odb::dbInst_create $block $delay_master reg_clock_delay_$cell]
    [$last findITerm A] connect $net
    [$last findITerm X] connect $tree_net
    $last setLocation $x [expr {$y + [um 8.0]}]
    $last setPlacementStatus PLACED
    detailed_placement
    puts "Clock tree: $reg_clock_delay_cells delay cells after $reg_clock_root"
}

# Each SRAM joins the tree sram_clock_levels buffers above the leaf that
# clocks its read registers, found through any repair buffers.
foreach inst $sram_clocks {
    set register {}
    set nets [list [[$inst findITerm {A_DOUT[0]}] getNet]]
    while {$register eq "" && [llength $nets]} {
        set nets [lassign $nets net]
        foreach pin [$net getITerms] {
            set load [$pin getInst]
            if {[[$pin getMTerm] getName] eq "D"} {
                set register $load
            } elseif {[$pin isInputSignal] && [string match sg13g2_buf_* [[$load getMaster] getName]]} {
                lappend nets [[$load findITerm X] getNet]
            }
        }
    }
    if {$register eq ""} {
        error "no read register found for [$inst getName]"
    }
    set clock_net [[$register findITerm CLK] getNet]
    for {set level 0} {$level < $sram_clock_levels} {incr level} {
        set driver [[$clock_net getFirstOutput] getInst]
        if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            break
        }
        set clock_net [[$driver findITerm A] getNet]
    }
    [$inst findITerm A_CLK] connect $clock_net
    puts "Clock tree: [$inst getName] on [$clock_net getName], $level levels above [$register getName]"
}
detailed_placement

# The port budgets count from the mean arrival at the registers, which the
# constraints read from the built tree, so they are read again now.
set ::clock_tree_built 1
read_sdc_on_parasitics $::env(SDC) {estimate_parasitics -placement}

# Region trees on routed lengths. The tree builder balances the regions on
# straight-line estimates, but the band region's nets reach it round SRAM 0
# through the side channels, and on the routed head of run head-20 its
# registers were clocked about 1.2 ns after the rest at the slow corner
# (0.85 ns at the fast one), against 0.1 ns apart at this stage's estimate.
# The regions are therefore timed on a global route, and each region whose
# registers' median arrival is early gets delay cells ahead of its root.
proc region_arrivals {} {
    set block [ord::get_db_block]
    set arrival [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        dict set arrival [[$iterm getInst] getName] [get_property $pin arrival_max_rise]
    }
    set medians [dict create]
    foreach region {north band south} {
        set root [$block findInst clkregion_$region]
        if {$root eq "NULL"} {
            continue
        }
        set values {}
        set nets [list [[$root findITerm X] getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach pin [$net getITerms] {
                if {[$pin isOutputSignal]} {
                    continue
                }
                set inst [$pin getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^sg13g2_(buf|dlygate|inv|s?lgcp)} $master]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend nets [$output getNet]
                        }
                    }
                } elseif {[dict exists $arrival [$inst getName]]} {
                    lappend values [dict get $arrival [$inst getName]]
                }
            }
        }
        if {[llength $values] < 8} {
            error "region $region: only [llength $values] registers found below its root"
        }
        set values [lsort -real $values]
        dict set medians $region [lindex $values [expr {[llength $values] / 2}]]
        puts [format "Clock tree: %s region, %d registers, arrival %.3f to %.3f ns, median %.3f ns" \
                  $region [llength $values] [lindex $values 0] [lindex $values end] [dict get $medians $region]]
    }
    return $medians
}
proc route_for_estimates {} {
    route_adjustments
    global_route -allow_congestion
    estimate_parasitics -global_routing
}
# The port's own net shrinks as delay cells take over its long wires, so the
# other regions move too (the band region by -0.44 ns on run head-24), and a
# single pass overshot. The regions are measured again after each pass, up
# to three, until no region's median is half a delay cell behind the latest.
if {[info exists clock_region_port]} {
    set block [ord::get_db_block]
    set delay_master [[ord::get_db] findMaster $region_delay_cell]
    route_for_estimates
    set medians [region_arrivals]
    for {set pass 0} {$pass < 3} {incr pass} {
        set latest [tcl::mathfunc::max {*}[dict values $medians]]
        set added 0
        dict for {region median} $medians {
            set cells [expr {int(round(($latest - $median) / $region_delay_step))}]
            if {$cells < 1} {
                continue
            }
            set root [$block findInst clkregion_$region]
            set input [$root findITerm A]
            set net [$input getNet]
            lassign [$input getAvgXY] found x y
            $input disconnect
            for {set cell 0} {$cell < $cells} {incr cell} {
                set inst [odb::dbInst_create $block $delay_master clkregion_${region}_delay_${pass}_$cell]
                set next [odb::dbNet_create $block clkregion_${region}_delay_${pass}_${cell}_net]
                $next setSigType CLOCK
                [$inst findITerm A] connect $net
                [$inst findITerm X] connect $next
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                set net $next
            }
            $input connect $net
            incr added $cells
            puts "Clock tree: pass $pass, $cells delay cells ahead of the $region region's root"
        }
        if {!$added} {
            break
        }
        detailed_placement
        route_for_estimates
        puts "Clock tree: regions after pass $pass"
        set medians [region_arrivals]
    }
}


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
