# Scan chains of the head, stitched by location after global placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan flops and ports
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
}
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}
set chain_length [expr {int(ceil([llength $flops] / double($chain_count)))}]
puts "Scan: [llength $flops] flops in $chain_count chains of at most $chain_length"

# One band of rows for each chain, north to south. Each band is walked in
# rows of scan_row_height, west to east and back, so that neighbors in a
# chain are neighbors on the floor.
set flops [lsort -integer -decreasing -index 1 $flops]
set row_height [expr {round($scan_row_height * $dbu)}]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set band [lrange $flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
    set band_top [lindex $band 0 1]
    set rows [dict create]
    foreach flop $band {
        dict lappend rows [expr {($band_top - [lindex $flop 1]) / $row_height}] $flop
    }
    set order {}
    foreach row [lsort -integer [dict keys $rows]] {
        set direction [expr {$row % 2 ? "-decreasing" : "-increasing"}]
        foreach flop [lsort -integer $direction -index 0 [dict get $rows $row]] {
            lappend order [lindex $flop 2]
        }
    }
    lappend chains $order
}

# Port cells, placed on their pins for the legalizer
proc scan_port_cell {master name bterm} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    return $inst
}

proc scan_port_buffer {name bterm} {
    return [scan_port_cell $::scan_port_buffer $name $bterm]
}
set clock_net [[$block findBTerm clk] getNet]

# Stitching: scan_in, SCD to Q along the chain, scan_out. The RTL ties
# scan_out low, so its tie cell goes.
set index 0
foreach order $chains {
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]
    foreach iterm [[$out_port getNet] getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }

    set buffer [scan_port_buffer "scan_in_buffer_$index" $in_port]
    [$buffer findITerm A] connect [$in_port getNet]
    set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
    [$buffer findITerm X] connect $previous
    foreach flop $order {
        set data [$flop findITerm SCD]
        $data disconnect
        $data connect $previous
        set previous [[$flop findITerm Q] getNet]
    }

    # Lockup latch on the head's clock, transparent while it is low, so that
    # the top's later shift domains take the last bit a half period late
    set latch [scan_port_cell $lockup_latch "scan_out_lockup_$index" $out_port]
    set tie [scan_port_cell $lockup_tie "scan_out_lockup_${index}_tie" $out_port]
    set high [odb::dbNet_create $block "scan_out_lockup_${index}_reset_n"]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm GATE_N] connect $clock_net
    [$latch findITerm D] connect $previous
    set previous [odb::dbNet_create $block "scan_out_lockup_${index}_q"]
    [$latch findITerm Q] connect $previous

    set buffer [scan_port_buffer "scan_out_buffer_$index" $out_port]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect [$out_port getNet]
    incr index
}
