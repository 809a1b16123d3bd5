# Pad interfaces common to every mode

# Board edges, loads and fanout
set_input_transition 1.0 [all_inputs]
set_load 10.0 [all_outputs]
set_max_fanout 8 [current_design]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# West link, against the link clock at its pad
# Every port meets a pad, and pad ports are timed against the clock's edge
# at its pad, so the budgets take no reference pin at the mean arrival.
set link_inputs [get_ports {link_frame link_data[*]}]
set_input_delay -clock clk -max 4.0 $link_inputs
set_input_delay -clock clk -min 0.5 $link_inputs

# East link, against the forwarded clock at its pad
set link_outputs [get_ports {tx_frame tx_data[*]}]
set_output_delay -clock tx_clk -max 4.5 $link_outputs
set_output_delay -clock tx_clk -min 0.0 $link_outputs

# Reset pad
# The reset asserts asynchronously in every clock domain, and its release
# into clk passes the reset synchronizer, so only its spread is bounded.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
