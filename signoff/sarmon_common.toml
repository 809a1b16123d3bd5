# Sign-off settings shared by the release and ECO configurations

# Kit views with the pad ring's cells
# The kit's own list holds the core cells alone, and the pads would then be
# unknown masters in the layout.
[platform]
lef = [
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]
gds = [
    "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
    "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
    "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds",
]
netlist = [
    "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl",
    "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl",
]

# Pad Liberty beside the kit's cells at every corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Power over the peak part of the workload run alone: every point scored, a
# pulse scored every tick and the link full, after bring-up and loading
[power]
workload = "test=workload"
mode = "func"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

# Board loads on the output pads
[[timing.macro_pin]]
name = [
    "u_pad_tx_clk/pad", "u_pad_tx_frame/pad", "u_pad_tx_data_*/pad", "u_pad_spi_miso/pad",
    "u_pad_veto_n/pad", "u_pad_alarm/pad", "u_pad_ready/pad", "u_pad_tick/pad",
    "u_pad_bist_done/pad", "u_pad_bist_fail/pad",
]
reason = "The specification puts 10 pF of board on every output, and sg13g2_IOPadOut16mA limits its pad pin to about 2 pF, though its delay tables reach 15 pF. The pads are held to their tables' range instead."

# Scan, added by the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["tx_data*"]
stage = "layout"
reason = "The flow swaps every flop for a scan flop after the floorplan and stitches twelve chains after global placement, from link_data to a test-mode mux in front of each tx_data pad. With scan_en and test_mode low the chip works as its RTL."

# Requests from the SPI port into clk
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_port.request_toggle"]
reason = "Each SPI request toggles request_toggle once, and sync_2ff takes it into clk."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_port.held_we", "u_core.u_spi_port.held_addr", "u_core.u_spi_port.held_wdata"]
reason = "The held request changes on the spi_sclk edge that turns the toggle and then stays still until bit 15 of the next frame. clk loads it only once the synchronized toggle differs from request_seen, two clk periods or more after the first stage can see the toggle."

# Answers back into spi_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_port.ready_toggle"]
reason = "Each answer toggles ready_toggle once, and sync_2ff takes it into spi_clk."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_port.response_rdata", "u_core.u_spi_port.response_refused"]
reason = "The answer is launched by the clk edge that turns ready_toggle and held until the next request. The SPI side loads it only once u_ready_sync shows the new toggle, two spi_sclk periods or more later."

# Chip select into clk
[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_core.u_spi_port.u_cs_n_sync.stage1"]
reason = "The chip select pad is asynchronous to clk. It only arms the port through sync_2ff, so that a frame begun during rst_n is dropped."

# Chip select in scan capture
[[crossing]]
scheme = "static"
from = ["spi_cs_n"]
to = ["u_core.u_spi_port.bit_count", "u_core.u_spi_port.shift_in", "u_core.u_spi_port.shift_out"]
modes = ["capture"]
reason = "In test mode the SPI frame registers run on clk and spi_cs_n reaches only their resets. The tester holds spi_cs_n low through shift and capture, and capture.sdc times its recovery and removal against clk as well."

# Resets of the SPI side
[[crossing]]
scheme = "other"
from = ["rst_n", "u_core.u_spi_port.spi_clear", "u_core.u_reset_sync.stage2"]
to = [
    "u_core.u_spi_port.bit_count", "u_core.u_spi_port.shift_in", "u_core.u_spi_port.shift_out",
    "u_core.u_spi_port.held_we", "u_core.u_spi_port.held_addr", "u_core.u_spi_port.held_wdata",
    "u_core.u_spi_port.request_toggle", "u_core.u_spi_port.u_ready_sync.*",
    "u_core.u_spi_port.ready_seen", "u_core.u_spi_port.access_refused",
]
reason = "These reach the SPI registers only at their asynchronous resets. spi_clear pulses for one clk cycle after the chip reset ends and chip_rst_n reaches the frame reset, both only while spi_cs_n is high, when the host keeps spi_sclk still. A frame that runs while rst_n rises is lost, and the port ignores the next until spi_cs_n has been high (Resets in the interface document)."

# Chip reset into clk
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "rst_n asserts at once and is released into clk by reset_sync."

# Chip reset in scan shift and capture
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "Test mode bypasses the reset synchronizer so that the pad drives every reset pin, and the tester holds rst_n high through shift and capture."

# Code that no input reaches
[[coverage.exclude]]
module = "mbist"
text = ["default: begin"]
reason = "The state register resets to IDLE and every arm of the case assigns one of the five named states, so the three unused codes of the 3-bit state are never held and the recovery arm is never taken."
