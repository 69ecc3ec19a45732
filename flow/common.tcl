# Level, kit views and stage loading for the OpenROAD stages
set level $::env(LEVEL)
set design $::env(DESIGN)
set out build/$level
set platform $::env(PLATFORM_DIR)
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
source flow/$level/settings.tcl

set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
              $platform/lef/$sram_master.lef]
# The SRAM's Liberty comes from the kit's own folder, because the platform's
# copy gives A_DOUT a maximum load of 6.4e-14 pF, which stops the resizer.
set sram_libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libraries [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $sram_libraries/${sram_master}_slow_1p08V_125C.lib]
set fast_libraries [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $sram_libraries/${sram_master}_fast_1p32V_m55C.lib]
# The top is laid out against the head's abstract from its clock tree
# stage, so that it need not wait for the head's routing. Outline, pins and
# supply straps do not change after that stage.
if {$level eq "top"} {
    set head_views $::env(HEAD_ABSTRACT_DIR)
    lappend lefs $head_views/ssv_head.lef
    lappend libraries $head_views/ssv_head_slow.lib
    lappend fast_libraries $head_views/ssv_head_fast.lib
}

proc read_libraries {} {
    foreach library $::libraries {
        read_liberty $library
    }
}

# Routing repairs setup at the slow corner and hold at both, in one session
proc read_corners {} {
    define_corners slow fast
    foreach library $::libraries {
        read_liberty -corner slow $library
    }
    foreach library $::fast_libraries {
        read_liberty -corner fast $library
    }
}

# Extracted parasitics at a corner. The extraction is nominal, and the
# slow and fast corners take its capacitance 12% up and down, as sign-off
# does with the same rules. Read at nominal, the routed top's setup in func
# came out 0.40 ns better than sign-off's (run top-17).
set corner_cap_scale [dict create slow 1.12 fast 0.88]
proc corner_spef {spef corner} {
    set stream [open $spef]
    set text [read $stream]
    close $stream
    set scale [dict get $::corner_cap_scale $corner]
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
        error "$spef: no capacitance unit of 1 PF to scale"
    }
    set scaled "[file rootname $spef]_$corner.spef"
    set stream [open $scaled w]
    puts -nonewline $stream $text
    close $stream
    return $scaled
}
proc read_corner_parasitics {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner [corner_spef $spef $corner]
    }
}

# Constraints once the tree is built. The port budgets count from the
# register nearest the mean clock arrival, which the constraints pick from
# the timing as they are read, and sign-off reads the parasitics first and
# again after the constraints. Read ahead of the parasitics, the flow took
# as capture's reference at slow a lockup latch whose clock came 0.57 ns
# after sign-off's register, and read +0.42 ns of removal at the register
# port's reset synchronizer where sign-off read -0.151 ns (run top-18). So
# the parasitics are loaded before the constraints, and again after them,
# since a load set in the constraints is timed wrongly until they are read
# again. parasitics is the command that loads them.
proc read_sdc_on_parasitics {sdc parasitics} {
    uplevel #0 $parasitics
    read_sdc $sdc
    uplevel #0 $parasitics
}

# Every stage after the floorplan starts from the previous checkpoint
proc load_stage {odb} {
    read_db $odb
    read_libraries
    read_sdc $::env(SDC)
    source $::platform/setRC.tcl
}

proc macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set scan_twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
                sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}

proc master_area {master} {
    return [expr {[$master getWidth] * [$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])**2}]
}

proc um {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

# Until the chains are stitched, every scan flop takes scan_en and shifts its
# own output, so each Q already carries the scan input that its chain will add.
proc hold_scan_flops {} {
    set block [ord::get_db_block]
    set enable [[$block findBTerm scan_en] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set shift [$inst findITerm SCD]
        if {$shift eq "NULL" || [$shift getNet] ne "NULL"} {
            continue
        }
        $shift connect [[$inst findITerm Q] getNet]
        [$inst findITerm SCE] connect $enable
        incr count
    }
    puts "Scan flops held: $count"
}

# Delay cells of the shift stagger, which hold buffers of the same kind must
# not be taken for
proc stagger_cells {} {
    return [get_cells -quiet -filter "ref_name =~ sg13g2_dlygate* && full_name =~ *u_chain.g_cell*"]
}

# global_connect skips dont_touch cells, so the stagger's delay cells are
# released for it and held again after
proc connect_supplies {} {
    set held [stagger_cells]
    if {[llength $held]} {
        unset_dont_touch $held
    }
    global_connect
    if {[llength $held]} {
        set_dont_touch $held
    }
}

# The SRAMs obstruct Metal2 to Metal4 in fine detail, and the global router
# found tracks between the shapes and took nets straight across. Those
# layers are closed over them, so that only Metal5 passes.
proc close_sram_layers {} {
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    foreach inst [macros] {
        if {[[$inst getMaster] getName] ne $::sram_master} {
            continue
        }
        set box [$inst getBBox]
        set region [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
                        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
        foreach layer {Metal2 Metal3 Metal4} {
            set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
        }
    }
}

# Derating of the global route from the tree on, in every stage that routes.
# Metal2 keeps 55% of its tracks, against 35% at placement. With the tree
# and the hold buffers of every mode, the head's side channels beside SRAMs
# 1 and 2 ran out of Metal2 and about 30 nets between the comparator region
# and the band channel were left over the SRAMs (overflow 1,329 and 1,629 on
# runs head-24 and head-25); with 0.45 the same database routed without
# overflow in 17 s. Metal3 keeps the share that the level's settings give
# (route_metal3_adjustment).
proc route_adjustments {} {
    set_global_routing_layer_adjustment Metal2 0.45
    set_global_routing_layer_adjustment Metal3 $::route_metal3_adjustment
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
    close_sram_layers
}
