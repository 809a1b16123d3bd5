# Functional mode

# Clocks
create_clock -name clk -period 10.0 [get_ports link_clk]
create_generated_clock -name tx_clk -source [get_ports link_clk] -divide_by 1 [get_ports tx_clk]
create_clock -name spi_clk -period 40.0 [get_ports spi_sclk]
create_clock -name flag_clk -period 20.0
set_clock_uncertainty -setup 0.30 [get_clocks {clk tx_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk tx_clk}]
set_clock_uncertainty -setup 1.20 [get_clocks spi_clk]
set_clock_uncertainty -hold 0.05 [get_clocks spi_clk]
set_clock_uncertainty -setup 0.60 [get_clocks flag_clk]
set_clock_uncertainty -hold 0.05 [get_clocks flag_clk]

# Test straps
# Both straps are tied low in operation, which also keeps the SPI registers
# on spi_sclk behind the test clock mux.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] interfaces.sdc]

# SPI port, launched and sampled on the rising edge of spi_sclk
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_clk -max 18.0 $spi_inputs
set_input_delay -clock spi_clk -min 0.0 $spi_inputs
set_output_delay -clock spi_clk -max 18.0 [get_ports spi_miso]
set_output_delay -clock spi_clk -min 0.0 [get_ports spi_miso]

# South flags
set flags [get_ports {veto_n alarm ready tick bist_done bist_fail}]
set_output_delay -clock flag_clk -max 8.0 $flags
set_output_delay -clock flag_clk -min 0.0 $flags
# The flags change only on the clk edge that registers the marker of the
# first frame after rst_n and on every second edge after it, which are the
# rising edges of the 50 MHz flag sampling clock, so each value is launched a
# whole flag period before it is sampled. Hold stays on the edge.
set_multicycle_path -setup 2 -start -from [get_clocks clk] -to $flags
set_multicycle_path -hold 1 -start -from [get_clocks clk] -to $flags

# SPI crossings
# Requests cross into clk as a toggle through a two-stage synchronizer, with
# address and data held stable, and read data returns behind a synchronized
# ready toggle. One clk period bounds the skew across each bus.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks spi_clk] -to [get_clocks clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_clk]
# The chip select also enters clk through a two-stage synchronizer. Its
# input delay stays part of that path, so the bound is one clk period on
# top of the SPI budget.
set_max_delay 28.0 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk]
# Hold is meaningless between asynchronous clocks.
set_false_path -hold -from [get_clocks spi_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_clk]
