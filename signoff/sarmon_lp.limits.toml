# Raccoon-SARMON low-power revision sign-off limits, from the specification

kind = "block"
kit = "ihp-sg13g2"

# Ceiling: twice the estimate of 32,000 cells, since synthesis settings alone move the count by half
cells = 64000

# Slow corner for setup, fast corner for hold, typical for power
[[corner]]
name = "slow_1p08V_125C"

[[corner]]
name = "typ_1p20V_25C"

[[corner]]
name = "fast_1p32V_m40C"

[timing]

# Core clock from the link clock pad, and the clock forwarded on the east link
[[timing.clock]]
name = ["clk", "tx_clk"]
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

# Scan shift and capture at 20 MHz on the link clock
[[timing.clock]]
name = ["clk", "tx_clk"]
modes = ["shift", "capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.50]

# SPI clock, asynchronous to the core clock. In test mode the SPI registers
# run on clk through the test clock mux, so spi_clk clocks nothing there.
[[timing.clock]]
name = ["spi_clk"]
modes = ["func", "bist"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

# 50 MHz clock that samples the south flags
[[timing.clock]]
name = ["flag_clk"]
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

# West link, to the clock pad
[[timing.port]]
name = ["link_data*", "link_frame"]
modes = ["func", "bist", "shift", "capture"]
input_ns = [0.5, 4.0]

# East link, to its forwarded clock
[[timing.port]]
name = ["tx_data*", "tx_frame", "tx_clk"]
modes = ["func", "bist", "shift", "capture"]
output_ns = [0.0, 4.5]
load_ff = 10000.0

# SPI port
[[timing.port]]
name = ["spi_cs_n", "spi_mosi", "spi_miso"]
modes = ["func", "bist", "shift", "capture"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
load_ff = 10000.0

# Veto, status and BIST flags, held two cycles
[[timing.port]]
name = ["veto_n", "alarm", "ready", "tick", "bist_done", "bist_fail"]
modes = ["func", "bist", "shift", "capture"]
output_ns = [0.0, 8.0]
load_ff = 10000.0

# 2% per rail at 1.25 times the peak workload's power; static drop is linear in current
[limits]
ir_drop_pct = 1.6

# Signals on Metal1 to Metal5, and the grid on TopMetal1 and TopMetal2. The
# routing check counts a chip's ports with its nets, and the ports of this
# padded die are its bond pads on TopMetal2, so the signal layers are held by
# the project's own wiring-layer check of the final layout instead.

# Final GDS is sealed and filled
[decks]
density = true

# Worst tick, nothing skipped and one pulse scored, from its vector to the verdict at the blanking stage
[[goal]]
figure = "bench_tick_cycles"
max = 1900

# Pass-through latency, link input pad to east output pad
[[goal]]
figure = "bench_latency_cycles"
max = 2054

# The release's outline: 53% core utilization of the frozen design's cells and
# macros gave a core of 1,871 um and a die of 2,551 um square, and the
# revision is a drop-in part on the same die
[[goal]]
figure = "die_area_um2"
max = 6510000

# Core power at the peak workload, typical corner, pads left out: a fifth
# below the release's 50.73 mW. The pads' 49.39 mW is the east link switching
# its board load, which the revision does not change.
[[goal]]
figure = "core_power_mw"
value = "power_mw - pad_power_mw"
max = 40.0
