# Power grid of the head partition
source flow/common.tcl
read_db $out/floorplan.odb

# Supply connections, SRAM array supply included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails under TopMetal1 straps, which are the partition's
# supply pins. Nothing between Metal1 and TopMetal1 but the via stacks, so
# Metal2 to Metal5 stay for signals.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch \
    -offset [expr {$strap_pitch / 4}] -spacing [expr {$strap_pitch / 2 - $strap_width}]
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# SRAM grid: Metal5 straps across the macros' Metal4 supply pins, joined to
# the TopMetal1 straps above
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset [expr {$sram_strap_pitch / 4}] -spacing [expr {$sram_strap_pitch / 2 - $sram_strap_width}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers [list Metal5 $strap_layer]

pdngen

# Grid checks
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db $out/pdn.odb
