# Read-data registers beside their SRAM's pins, for global placement only
# Left free, the placer can pull an SRAM's read-data registers across the
# SRAM rows toward one of their loads, and the nets that then pass the
# SRAMs overflow the side channels. Each register starts beside its A_DOUT
# pin, in three rows outside the keep-out, and is held there (FIRM) until
# global placement ends.
set block [ord::get_db_block]
set read_data_count 0
foreach inst [$block getInsts] {
    if {![string match {g_band\\\[?\\\].u_sram.rdata\\\[*\\\]$_DFF*} [$inst getName]]
        || [string match *__* [$inst getName]]} {
        continue
    }
    set pin ""
    foreach iterm [[[$inst findITerm D] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set pin $iterm
        }
    }
    if {$pin eq ""} {
        error "[$inst getName] is not driven by an SRAM pin"
    }
    set sram [[$pin getInst] getBBox]
    set pin_box [$pin getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set row [expr {round(3.78 * $dbu)}]
    set halo [expr {round($macro_halo * $dbu)}]
    set step [expr {$read_data_count % 3}]
    if {[$pin_box yMin] < ([$sram yMin] + [$sram yMax]) / 2} {
        set y [expr {[$sram yMin] - $halo - ($step + 2) * $row}]
    } else {
        set y [expr {[$sram yMax] + $halo + ($step + 1) * $row}]
    }
    set x [expr {round(([$pin_box xMin] / $dbu) / 0.48) * round(0.48 * $dbu)}]
    $inst setLocation $x [expr {($y / $row) * $row}]
    $inst setPlacementStatus FIRM
    incr read_data_count
}
if {$read_data_count != 192} {
    error "$read_data_count read-data registers beside the SRAMs, 192 expected"
}
puts "Placement: $read_data_count read-data registers placed beside their SRAM pins"

