# ssv_top, memory BIST mode

# The march is started by a TAP instruction and runs on the core clock
# through the collars, so pins, clocks and crossings are those of the
# functional mode.
source [file join [file dirname [file normalize [info script]]] func.sdc]
