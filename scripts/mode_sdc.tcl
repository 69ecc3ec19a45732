# One mode's constraints as a single file for the hand-off, written by OpenSTA
set level $::env(LEVEL)
set mode $::env(MODE)
set build $::env(BUILD)
set design ssv_$level
set output $::env(SDC_OUT)

# Typical corner with the nominal extraction. The procedure that the port
# budgets source picks the register nearest the mean clock arrival, and one
# corner a session keeps the shift domains' generated clocks at that
# corner's latency.
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
if {$level eq "top"} {
    read_liberty $build/head/views/ssv_head_typ.lib
}
read_verilog $build/$level/final.v
link_design $design
read_spef $build/$level/final.spef

set ::clock_tree_built 1
read_sdc constraints/$design/$mode.sdc

# The procedure's picks are written out as reference pins, so the file reads
# without the sign-off installation that the mode files source.
write_sdc -no_timestamp -digits 4 $output.body
set body [open $output.body]
set text [read $body]
close $body
file delete $output.body
set file [open $output w]
puts $file "# $design, $mode mode: written by scripts/mode_sdc.tcl from constraints/$design/$mode.sdc"
puts -nonewline $file $text
close $file
