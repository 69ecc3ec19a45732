# Synthesis of one level to the kit's slow-corner cells
yosys -import

set level $::env(LEVEL)
set design $::env(DESIGN)
set out build/$level
source flow/$level/settings.tcl

# Kit cells and SRAMs as black boxes
read_liberty -lib $::env(KIT_LIB)
read_liberty -lib $::env(SRAM_LIB)

# RTL
set slang_args [list -D SYNTHESIS --top $design --ignore-assertions --threads $::env(NUM_THREADS)]
foreach module $black_boxes {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL)
hierarchy -check -top $design

# The wrappers' kit cells (clock gates, clock muxes, delay chains, lockup
# latches) are the design's own, so they must survive every optimization.
setattr -set keep 1 t:sg13g2_*

# Registers that the RTL keeps apart on purpose (keep_registers in the
# level's settings), such as one copy for each head or a copy under another
# name, are merged otherwise: wreduce takes equal bits of one register for a
# sign extension, and opt_merge joins equal flops. They are mapped to
# single-bit flops first and kept.
if {[info exists keep_registers]} {
    yosys proc
    yosys flatten
    set union [lmap pattern $keep_registers {string cat w: $pattern}]
    lappend union {*}[lrepeat [expr {[llength $union] - 1}] %u]
    foreach pattern $keep_registers {
        select -assert-min 1 w:$pattern {%ci1:+[Q]} w:* %d
    }
    select -set kept {*}$union {%ci1:+[Q]} w:* %d
    techmap @kept
    select -set kept {*}$union {%ci1:+[Q]} w:* %d
    setattr -set keep 1 @kept
    tee -o $out/kept_registers.txt select -count @kept
}

# Generic synthesis, flat
synth -top $design -flatten -noabc
opt_clean -purge

# Flops keep the names of their registers for the equivalence checks
splitnets
yosys rename -wire t:*DFF*

# Latches and flops
techmap -map $::env(PLATFORM_DIR)/cells_latch.v
set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $::env(KIT_LIB) {*}$dont_use_args
opt

# Logic, mapped for delay
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
abc -D $clock_period_ps -liberty $::env(KIT_LIB) -constr $out/abc.constr \
    -script flow/abc.script {*}$dont_use_args

# Constants and clean-up
setundef -zero
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge
check

# Reports and netlist
tee -q -o $out/synth_stat.json stat -json -liberty $::env(KIT_LIB) -liberty $::env(SRAM_LIB)
tee -q -o $out/synth_stat.txt stat -liberty $::env(KIT_LIB) -liberty $::env(SRAM_LIB)
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

# Black boxes are instantiated with their defaults, but the parameters that
# the RTL front end attaches to them stop OpenROAD's Verilog reader.
if {[llength $black_boxes]} {
    set file [open $out/synth.v]
    set netlist [read $file]
    close $file
    foreach module $black_boxes {
        regsub -all "(\n  $module) #\\(\[^;\]*?\n  \\)( )" $netlist {\1\2} netlist
    }
    set file [open $out/synth.v w]
    puts -nonewline $file $netlist
    close $file
}
