# Checks on a placed level: constraints, macros and supplies
source flow/common.tcl
read_db $out/place.odb
read_libraries
set block [ord::get_db_block]
set failures {}

# Constraints that match nothing
tee -quiet -variable sdc_log "read_sdc $::env(SDC)"
foreach line [split $sdc_log \n] {
    if {[regexp {not found|matches nothing|no objects} $line]} {
        lappend failures "constraint: [string trim $line]"
    }
}

# Unconstrained endpoints
source $platform/setRC.tcl
estimate_parasitics -placement
tee -quiet -variable setup_log {check_setup -unconstrained_endpoints -verbose}
foreach line [split $setup_log \n] {
    if {[regexp {^\s+(\S+)$} $line -> pin]} {
        lappend failures "unconstrained endpoint: $pin"
    }
}

# Macros inside the core, on the manufacturing grid, apart from each other
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set placed_macros [macros]
foreach inst $placed_macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid at $x $y"
    }
}
for {set i 0} {$i < [llength $placed_macros]} {incr i} {
    set first [[lindex $placed_macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $placed_macros]} {incr j} {
        set second [[lindex $placed_macros $j] getBBox]
        if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
            [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
            lappend failures "macros [[lindex $placed_macros $i] getName] and [[lindex $placed_macros $j] getName] overlap"
        }
    }
}

# Every supply pin on a supply net of its kind, and a connected grid
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [$iterm getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "power grid $net: $message"
    }
}

# Legal placement
if {[catch {check_placement} message]} {
    lappend failures "placement: $message"
}

foreach failure [lrange $failures 0 49] {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "Checks of $design: [llength $failures] failures"
    exit 1
}
puts "Checks of $design: passed"
