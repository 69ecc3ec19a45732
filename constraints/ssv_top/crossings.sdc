# Clock domain crossings and asynchronous inputs

# Register port handshake
# The request and acknowledge pass two-flop synchronizers and the address,
# data and read data are held while they cross, so each path is bounded to
# one core period, which is less than the two synchronizer cycles that the
# far side waits, and has no hold check.
set_max_delay -ignore_clock_latency 8.51 -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 8.51 -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# TAP and memory BIST
# The MBIST request enters the core through a synchronizer, and the status
# returns to tck through a synchronizer for each bit, with done and the fail
# bits final two core cycles before running falls, so these paths are
# bounded like the register port.
set_max_delay -ignore_clock_latency 8.51 -from [get_clocks tck] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 8.51 -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]

# Scan inputs in the functional modes
# The scan-port lockup latches run on tck and meet flops of the register
# port, on reg_clk in these modes, only at their scan inputs, which scan_en
# holds unselected. The crossing is bounded like the others, once the
# chains are stitched and the latches exist. The bound starts at the
# latches, which are the only registers on tck that reach reg_clk in func.
# From the whole clock it also caught the register port's own flops in the
# flow, which leaves test_mode free and so clocks them from tck as well, and
# the flow read -12.05 ns at the reg_rdata outputs (run top-17).
if {[llength [get_cells -quiet scan_in_lockup_*]]} {
  set scan_in_latches [get_cells scan_in_lockup_*]
  set_max_delay -ignore_clock_latency 8.51 -from $scan_in_latches -to [get_clocks reg_clk]
  set_false_path -hold -from $scan_in_latches -to [get_clocks reg_clk]
}

# Asynchronous resets
# Each reset is asserted at once and released through its own synchronizer,
# so the pin keeps a bound of one core period to the synchronizer and no
# removal check.
set_max_delay -ignore_clock_latency 8.51 -from $reset_inputs
set_false_path -hold -from $reset_inputs
