# Synthesis of the low-power revision

# Core clock alone
# The SPI side is built for area, and the layout times it with the
# functional mode's files. The east link leaves on a copy of clk, so its
# outputs are budgeted against clk here.
create_clock -name clk -period 10.0 [get_ports link_clk]
set_clock_uncertainty -setup 0.30 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test straps
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Electrical settings and derates as in interfaces.sdc
set_input_transition 1.0 [all_inputs]
set_load 10.0 [all_outputs]
set_max_fanout 8 [current_design]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# West and east link
set link_inputs [get_ports {link_frame link_data[*]}]
set_input_delay -clock clk -max 4.0 $link_inputs
set_input_delay -clock clk -min 0.5 $link_inputs
set link_outputs [get_ports {tx_frame tx_data[*]}]
set_output_delay -clock clk -max 4.5 $link_outputs
set_output_delay -clock clk -min 0.0 $link_outputs

# South flags, launched a whole flag period before they are sampled
set flags [get_ports {veto_n alarm ready tick bist_done bist_fail}]
set_output_delay -clock clk -max 8.0 $flags
set_output_delay -clock clk -min 0.0 $flags
set_multicycle_path -setup 2 -to $flags
set_multicycle_path -hold 1 -to $flags

# Reset spread
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
