# Drivers still over their slew or capacitance limit on the extracted
# routes of the repair stage, sized up or buffered, and their nets routed
# again. On run head-25 the repair stage's own buffer wire28019
# (sg13g2_buf_1) drove a long net to a register of cfg_rdata at 2.24 ns of
# slew and 0.35 pF after routing, since the repair had sized it on an
# estimate, and sign-off found the pin at 354.9 fF against its 300 fF.
# Small buffers on the paths still short of setup at slow are sized up in
# the same round. Nothing changes when no pin is over a limit and no path
# is short.
source flow/common.tcl
read_db $out/final.odb
read_corners
set ::clock_tree_built 1
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers
set block [ord::get_db_block]
source flow/diodes.tcl
read_sdc_on_parasitics $::env(SDC) {read_corner_parasitics $out/final.spef}

# Pins over a limit at either corner, and the buffers and inverters that
# drive them. A register or logic cell whose own output is over its limit
# gets a buffer beside it (the list in ::buffered_drivers): on run top-21
# head 0's reset synchronizer drove 633.6 fF against its 600 fF at slow,
# to the head's first scan input and the reset bypass. Other drivers are
# reported and left, since a clock gate or a tree buffer belongs to the
# tree stage, whose checks sign-off makes.
set buffered_drivers [dict create]

# A reported pin name escapes nothing. Only the brackets of the instance
# path take a backslash, since an SRAM's bus pin such as A_BM[24] is a bit
# of its bus.
proc report_pin {name} {
    set slash [string last / $name]
    if {$slash < 0} {
        return {}
    }
    set path [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]
    return [get_pins -quiet $path/[string range $name [expr {$slash + 1}] end]]
}

proc violating_drivers {} {
    tee -quiet -variable text {report_check_types -max_slew -max_capacitance -violators}
    set drivers [dict create]
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+ \(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [report_pin $name]
        if {[llength $pin] != 1} {
            puts "Electrical: $name is not an instance pin, left as it is"
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        set owner [$iterm getInst]
        # A macro's output over its limit gets a buffer beside the pin as
        # well: band SRAM 0's A_DOUT[3] drove 127.7 fF at slow on run
        # head-41, against the 64 fF that the SRAM's Liberty sets on its
        # read-data bus, and the round left it, since its driver is no cell.
        if {[$iterm isOutputSignal] && [$net getSigType] eq "SIGNAL" && ![string match clk* [$owner getName]]
            && ![regexp {^sg13g2_(buf|inv)_\d+$} [[$owner getMaster] getName]]} {
            dict set ::buffered_drivers [$net getName] [list $iterm $pin]
            continue
        }
        set found 0
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[$net getSigType] eq "SIGNAL" && ![string match clk* [$inst getName]]
                && [regexp {^sg13g2_(buf|inv)_(\d+)$} $master -> kind size] && $size < 8} {
                dict set drivers [$inst getName] [list $inst $kind]
                set found 1
            }
        }
        # An SRAM input whose net a logic cell drives gets a buffer beside
        # that cell: on run head-38 an sg13g2_nand2_1 drove A_BM[24] of band
        # SRAM 0 across 380 um, at 0.631 ns against the pin's 0.595 ns.
        if {!$found && [[$owner getMaster] isBlock] && [$net getSigType] eq "SIGNAL"} {
            foreach driver [$net getITerms] {
                set inst [$driver getInst]
                if {[$driver isOutputSignal] && ![[$inst getMaster] isBlock] && ![string match clk* [$inst getName]]
                    && ![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
                    dict set ::buffered_drivers [$net getName] [list $driver [get_pins [$driver getName]]]
                    set found 1
                }
            }
        }
        # A load over its slew limit whose net a macro's output drives
        # takes the macro pin's buffer, as above
        if {!$found && [$net getSigType] eq "SIGNAL"} {
            foreach driver [$net getITerms] {
                set inst [$driver getInst]
                if {[$driver isOutputSignal] && [[$inst getMaster] isBlock] && ![string match clk* [$inst getName]]} {
                    dict set ::buffered_drivers [$net getName] [list $driver [report_pin [$driver getName]]]
                    set found 1
                }
            }
        }
        if {!$found} {
            puts "Electrical: $name on net [$net getName] has no small buffer or inverter as driver, left as it is"
        }
    }
    return $drivers
}

set drivers [violating_drivers]
puts "Electrical: [dict size $drivers] small buffers and inverters drive pins over their limits"
puts "Electrical: [dict size $buffered_drivers] register or logic outputs over their limits"

# Buffers and inverters of size 1 and 2 on the paths still short of the
# setup margin at slow take size 4. On run head-26 the last setup miss
# (-0.15 ns in the flow) ran through a fanout tree of ten sg13g2_buf_1 in
# a row that placement had built for the fanout limit of 8, and the
# repair's sizing, which works from estimates, had left them.
proc slow_path_buffers {margin} {
    set found [dict create]
    foreach end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                     -slack_max $margin -sort_by_slack] {
        foreach point [get_property $end points] {
            set iterm [sta::sta_to_db_pin [get_property $point pin]]
            if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getNet] getSigType] ne "SIGNAL" || [string match clk* [$inst getName]]} {
                continue
            }
            if {[regexp {^sg13g2_(buf|inv)_(\d+)$} [[$inst getMaster] getName] -> kind size] && $size < 4} {
                dict set found [$inst getName] [list $inst $kind 4]
            }
        }
    }
    return $found
}
set sized [slow_path_buffers $setup_margin]
puts "Electrical: [dict size $sized] small buffers and inverters on paths within $setup_margin ns of setup at slow"
dict for {name entry} $drivers {
    dict set sized $name [list {*}$entry 8]
}

# Gates that the repair stage's antenna rounds left over a ratio get a
# buffer beside them, so that the long wire ends on the gate of an
# sg13g2_buf_16 (1.4508 um2, against 0.1807 um2 at a latch input). On run
# top-29 the ECO stage's full routing left 714 um of Metal3 on the net into
# scan_head_lockup_65/D (cumulative ratio 735.99 against 200), and the four
# diodes that the rounds placed beside the latch joined that net only on
# Metal4, so they did not count at Metal3.
proc antenna_gates {report} {
    set stream [open $report]
    set text [read $stream]
    close $stream
    set gates [dict create]
    set pin ""
    foreach line [split $text \n] {
        if {[regexp {^Net: } $line]} {
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> name]} {
            set pin $name
        } elseif {[string match {*(VIOLATED)*} $line] && $pin ne ""} {
            # The report escapes the brackets of a name, as in
            # u_pixel.u_filter.line_above\[912\]$_DFF_PN0_/D
            set found [report_pin [string map {\\ {}} $pin]]
            if {[llength $found] != 1} {
                error "antenna report pin $pin is not an instance pin"
            }
            set iterm [sta::sta_to_db_pin $found]
            dict set gates [[$iterm getInst] getName] [list [$iterm getNet] [list $iterm]]
        }
    }
    return $gates
}
set antenna_loads [antenna_gates $out/repair_antennas.rpt]
puts "Electrical: [dict size $antenna_loads] gates over an antenna ratio after the repair stage"

# Register clock pins over 0.17 ns of slew at slow get a buffer beside them
# on their leaf net. Sign-off holds every clock pin to 150 ps at typical,
# about 0.19 ns at slow on these cells (1.24 times on run head-38, where
# the leaf of one symbol counter's gated clock reached two of its flops
# 280 um from its sg13g2_buf_16, at 171 ps typical).
set clock_slew_slow 0.17
set clock_loads [dict create]
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $clock_slew_slow} {
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        set loads [expr {[dict exists $clock_loads [$net getName]] ? [lindex [dict get $clock_loads [$net getName]] 1] : {}}]
        dict set clock_loads [$net getName] [list $net [linsert $loads end $iterm]]
    }
}
puts "Electrical: [dict size $clock_loads] clock nets reach register clock pins over $clock_slew_slow ns of slew at slow"

# Macro pins without a diode beside them (flow/diodes.tcl)
set missing_diodes [llength [missing_diode_pins]]
puts "Electrical: $missing_diodes pins of macros and of cells that macros drive have no diode beside them"

if {![dict size $sized] && ![dict size $buffered_drivers] && ![dict size $antenna_loads] && ![dict size $clock_loads]
    && !$missing_diodes} {
    exit
}

# Cells and their places before the change
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
route_adjustments
global_route -start_incremental

# Each takes its new size
set db [ord::get_db]
dict for {name entry} $sized {
    lassign $entry inst kind size
    set master [[$inst getMaster] getName]
    $inst swapMaster [$db findMaster sg13g2_${kind}_$size]
    puts "Electrical: $name from $master to sg13g2_${kind}_$size"
}

# Buffers beside the registers and logic cells over their limits, built
# in the database, since insert_buffer stopped with signal 11 in
# makeNewInstName on this top
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster sg13g2_buf_8]
set count 0
dict for {name entry} $buffered_drivers {
    lassign $entry iterm pin
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $buffer_master electrical_buffer_$count]
    set buffered [odb::dbNet_create $block electrical_net_$count]
    $buffered setSigType SIGNAL
    foreach load [$net getITerms] {
        if {$load ne $iterm} {
            $load disconnect
            $load connect $buffered
        }
    }
    foreach port [$net getBTerms] {
        $port disconnect
        $port connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    # Beside the pin itself for a macro, just outside the edge that the
    # pin lies on, since its outline is far larger than the wire to the pin
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [$box yMin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set width [[$buffer getMaster] getWidth]
        set height [[$buffer getMaster] getHeight]
        set edges [list [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}] [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}]]
        switch [lsearch $edges [tcl::mathfunc::min {*}$edges]] {
            0 {set y [expr {[$box yMin] - 2 * $height}]}
            1 {set y [expr {[$box yMax] + $height}]}
            2 {set x [expr {[$box xMin] - 2 * $width}]}
            3 {set x [expr {[$box xMax] + $width}]}
        }
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "Electrical: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on net $name buffered by electrical_buffer_$count"
    incr count
}

# Buffers beside the gates and clock pins above, each taking its loads off
# the net that reached them
proc split_loads {net loads master name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType [$net getSigType]
    set x 0
    set y 0
    foreach load $loads {
        $load disconnect
        $load connect $branch
        lassign [[$load getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
    $buffer setPlacementStatus PLACED
    puts "Electrical: [llength $loads] loads of [$net getName] moved behind $name ($master)"
}
set count 0
dict for {name entry} $antenna_loads {
    split_loads {*}$entry sg13g2_buf_16 antenna_buffer_$count
    incr count
}
set count 0
dict for {name entry} $clock_loads {
    lassign $entry net loads
    set master sg13g2_buf_8
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal] && [regexp {^sg13g2_buf_\d+$} [[[$pin getInst] getMaster] getName]]} {
            set master [[[$pin getInst] getMaster] getName]
        }
    }
    split_loads $net $loads $master clock_leaf_buffer_$count
    incr count
}
# Diodes for the macro pins without one, and for the buffers above that
# now take a macro's net
add_pin_diodes electrical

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

# Only the nets on changed or moved cells are routed again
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
puts "Electrical: [dict size $sized] cells sized up, [dict size $buffered_drivers] outputs buffered, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $out/electrical_congestion.rpt
connect_supplies
detailed_route -output_drc $out/electrical_drc.rpt -verbose 1
set rounds 0
while {[check_antennas] && $rounds < 2} {
    repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
    detailed_route -output_drc $out/electrical_drc.rpt -verbose 1
    incr rounds
}
check_antennas -report_file $out/electrical_antennas.rpt
filler_placement $fill_cells
connect_supplies
report_pin_diodes electrical

# Written ahead of extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $fill_cells $out/final.v
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out/final.spef
read_corner_parasitics $out/final.spef
puts "Timing after the electrical round"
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
