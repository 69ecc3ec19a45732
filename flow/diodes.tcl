# Antenna diodes at the macros' edges, for either level
#
# The SRAMs' LEF and the head's abstract state only antenna areas at their
# pins, not the metal and gates behind them, and check_antennas counts a
# driver on any layer of its net. In the layout a driver protects a gate
# only from the metal layer that joins the two, and a net that crosses a
# macro's edge meets the gates or the driver inside the macro through the
# macro's own metal. So each macro input gets an sg13g2_antennanp beside
# it, and so does each cell input on a net that a macro drives: the
# SRAMs' pins at both levels, and the heads' at the top. A diode joins its
# net on Metal1 next to the pin.
#
# The procedures run before global routing, and again after each repair
# that may add cells on such nets, since a new route can move a fault to
# another net. A pin that already has a diode on its net within reach
# keeps it.

# How far a diode may stand from its pin and still count as beside it, um.
# Legalized beside the head's band SRAMs, with every other cell held, 97%
# of the diodes stood within 30 um of their macro pins and 30 um of their
# read-data registers, whose rows are full there.
set diode_reach_macro [expr {$macro_halo + 30.0}]
set diode_reach_cell 30.0

# The pins that need a diode beside them
proc diode_target_pins {} {
    set block [ord::get_db_block]
    set targets {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isInputSignal]} {
                lappend targets $iterm
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    set master [[$load getInst] getMaster]
                    if {[$load isInputSignal] && ![$master isBlock] && [$master getName] ne $::antenna_diode} {
                        lappend targets $load
                    }
                }
            }
        }
    }
    return [lsort -unique $targets]
}

proc diode_pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# A pin has a diode beside it when a diode on its net stands within reach
proc has_diode_beside {iterm} {
    set reach [expr {[[[$iterm getInst] getMaster] isBlock] ? [um $::diode_reach_macro] : [um $::diode_reach_cell]}]
    lassign [diode_pin_xy $iterm] x y
    foreach other [[$iterm getNet] getITerms] {
        set inst [$other getInst]
        if {[[$inst getMaster] getName] ne $::antenna_diode} {
            continue
        }
        set box [$inst getBBox]
        set dx [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
        set dy [expr {max(0, [$box yMin] - $y, $y - [$box yMax])}]
        if {$dx + $dy <= $reach} {
            return 1
        }
    }
    return 0
}

# A pin whose diode the legalizer put beyond reach keeps it, so that each
# stage does not add another one beside a full row: a net needs no more
# diodes of this procedure than it has target pins.
proc missing_diode_pins {} {
    set targets [diode_target_pins]
    set wanted [dict create]
    foreach iterm $targets {
        dict incr wanted [[$iterm getNet] getName]
    }
    set missing {}
    foreach iterm $targets {
        if {[has_diode_beside $iterm]} {
            continue
        }
        set net [$iterm getNet]
        set placed 0
        foreach other [$net getITerms] {
            if {[string match pin_diode_* [[$other getInst] getName]]} {
                incr placed
            }
        }
        if {$placed < [dict get $wanted [$net getName]]} {
            lappend missing $iterm
        }
    }
    return $missing
}

# A diode for each pin without one, placed but not yet legalized: a macro
# pin's diode just outside the halo on the nearest edge, a cell pin's at
# its cell. Returns the number added.
proc add_pin_diodes {stage} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::antenna_diode]
    set step [um [expr {$::macro_halo + 1.0}]]
    set count 0
    set index 0
    foreach iterm [missing_diode_pins] {
        set inst [$iterm getInst]
        lassign [diode_pin_xy $iterm] x y
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set edges [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $step - [$master getWidth]}] $y] \
                           [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $step}] $y] \
                           [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $step - [$master getHeight]}]] \
                           [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $step}]]]
            lassign [lindex [lsort -real -index 0 $edges] 0] distance x y
        } else {
            set box [$inst getBBox]
            set x [$box xMax]
            set y [$box yMin]
        }
        while {[$block findInst pin_diode_${stage}_$index] ne "NULL"} {
            incr index
        }
        set diode [odb::dbInst_create $block $master pin_diode_${stage}_$index]
        [$diode findITerm A] connect [$iterm getNet]
        $diode setLocation [expr {int($x)}] [expr {int($y)}]
        $diode setPlacementStatus PLACED
        incr count
    }
    puts "Diodes: $count pins of macros and of cells that macros drive got a diode at $stage"
    return $count
}

# Diodes added and legalized with every other cell held where it stands
proc place_pin_diodes {stage} {
    set block [ord::get_db_block]
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    set count [add_pin_diodes $stage]
    if {$count} {
        detailed_placement
    }
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    connect_supplies
    report_pin_diodes $stage
    return $count
}

# The targets and how many of them have a diode beside them after
# legalization
proc report_pin_diodes {stage} {
    set targets [diode_target_pins]
    set far {}
    foreach iterm $targets {
        if {![has_diode_beside $iterm]} {
            lappend far $iterm
        }
    }
    puts "Diodes: [expr {[llength $targets] - [llength $far]}] of [llength $targets] pins have a diode beside them at $stage"
    foreach iterm [lrange $far 0 19] {
        puts "Diodes: no diode beside [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
}
