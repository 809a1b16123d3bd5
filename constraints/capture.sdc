# Scan capture mode

# Clocks
# A tester captures at the shift rate, 20 MHz on the link clock. The SPI
# registers run on clk through the test clock mux, so spi_sclk clocks
# nothing, and every flop captures on one clock.
create_clock -name clk -period 50.0 [get_ports link_clk]
create_generated_clock -name tx_clk -source [get_ports link_clk] -divide_by 1 [get_ports tx_clk]
set_clock_uncertainty -setup 1.50 [get_clocks {clk tx_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk tx_clk}]

# Test straps
# Capture keeps test_mode high and drops scan_en, so every scan flop takes
# its functional input. The reset synchronizer stays bypassed and the east
# link pads still carry the chain outputs. The tester holds rst_n high
# through shift and capture, as in shift, so the reset pad keeps only the
# bound on its spread from interfaces.sdc and no pattern pulses it.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] interfaces.sdc]

# SPI port, on clk in test mode
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock clk -max 18.0 $spi_inputs
set_input_delay -clock clk -min 0.0 $spi_inputs
set_output_delay -clock clk -max 18.0 [get_ports spi_miso]
set_output_delay -clock clk -min 0.0 [get_ports spi_miso]

# South flags
set flags [get_ports {veto_n alarm ready tick bist_done bist_fail}]
set_output_delay -clock clk -max 8.0 $flags
set_output_delay -clock clk -min 0.0 $flags
