# Functional port budgets from the top's floorplan

# Top-facing pins
# Registered on both sides with short wires into the north strip. Each
# level repairs hold at the registers that capture, so outputs keep a
# minimum of zero.
set_input_delay {*}$outside -max 2.5 $top_inputs
set_input_delay {*}$outside -min -0.3 $top_inputs
set_output_delay {*}$outside -max 2.5 $top_outputs
set_output_delay {*}$outside -min 0.0 $top_outputs

# Pixel tap
# Fed through from the top's south-edge port, 3.4 ns outside the top,
# plus the top's port buffer, a short wire and the clock offset between
# the levels.
set_input_delay {*}$outside -max 4.1 $tap_inputs
set_input_delay {*}$outside -min -0.45 $tap_inputs
