# Scan shift mode

# Clocks
# Shift runs at 20 MHz on the link clock. The SPI registers run on clk
# through the test clock mux, so spi_sclk clocks nothing.
create_clock -name clk -period 50.0 [get_ports link_clk]
create_generated_clock -name tx_clk -source [get_ports link_clk] -divide_by 1 [get_ports tx_clk]
set_clock_uncertainty -setup 1.50 [get_clocks {clk tx_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk tx_clk}]

# Test straps
# Shift holds both straps high: the chains run from the west link pads to
# the east link pads, and the reset synchronizer is bypassed.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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
