.. Generated from the final layout by make pads-update (scripts/pad_list.tcl). Do not edit: make pads fails when this file and the layout differ.

Pad list
========

Bond pad centres are in um from the die's lower left corner. Each side is
listed from its low end, west and east from the south, north and south
from the west.

.. list-table::
   :header-rows: 1

   * - Side
     - Order
     - Pad
     - Cell
     - Bond pad centre
     - Signal or supply
     - Direction
     - Function
   * - west
     - 1
     - ``u_pad_iovdd_w0``
     - ``sg13g2_IOPadIOVdd``
     - 105.0, 471.0
     - IOVDD
     - supply
     - Pad ring supply
   * - west
     - 2
     - ``u_pad_iovss_w0``
     - ``sg13g2_IOPadIOVss``
     - 105.0, 566.0
     - IOVSS
     - supply
     - Pad ring ground
   * - west
     - 3
     - ``u_pad_vdd_w0``
     - ``sg13g2_IOPadVdd``
     - 105.0, 661.0
     - VDD
     - supply
     - Core supply
   * - west
     - 4
     - ``u_pad_link_data_0``
     - ``sg13g2_IOPadIn``
     - 105.0, 756.0
     - ``link_data[0]``
     - in
     - Link word bit 0; scan input of chain 0 in test mode
   * - west
     - 5
     - ``u_pad_link_data_1``
     - ``sg13g2_IOPadIn``
     - 105.0, 836.0
     - ``link_data[1]``
     - in
     - Link word bit 1; scan input of chain 1 in test mode
   * - west
     - 6
     - ``u_pad_link_data_2``
     - ``sg13g2_IOPadIn``
     - 105.0, 916.0
     - ``link_data[2]``
     - in
     - Link word bit 2; scan input of chain 2 in test mode
   * - west
     - 7
     - ``u_pad_link_data_3``
     - ``sg13g2_IOPadIn``
     - 105.0, 996.0
     - ``link_data[3]``
     - in
     - Link word bit 3; scan input of chain 3 in test mode
   * - west
     - 8
     - ``u_pad_link_data_4``
     - ``sg13g2_IOPadIn``
     - 105.0, 1076.0
     - ``link_data[4]``
     - in
     - Link word bit 4; scan input of chain 4 in test mode
   * - west
     - 9
     - ``u_pad_link_data_5``
     - ``sg13g2_IOPadIn``
     - 105.0, 1156.0
     - ``link_data[5]``
     - in
     - Link word bit 5; scan input of chain 5 in test mode
   * - west
     - 10
     - ``u_pad_link_clk``
     - ``sg13g2_IOPadIn``
     - 105.0, 1236.0
     - ``link_clk``
     - in
     - Link and core clock, 100 MHz (20 MHz in scan shift)
   * - west
     - 11
     - ``u_pad_link_frame``
     - ``sg13g2_IOPadIn``
     - 105.0, 1316.0
     - ``link_frame``
     - in
     - Link frame marker, high in slot 0
   * - west
     - 12
     - ``u_pad_link_data_6``
     - ``sg13g2_IOPadIn``
     - 105.0, 1396.0
     - ``link_data[6]``
     - in
     - Link word bit 6; scan input of chain 6 in test mode
   * - west
     - 13
     - ``u_pad_link_data_7``
     - ``sg13g2_IOPadIn``
     - 105.0, 1476.0
     - ``link_data[7]``
     - in
     - Link word bit 7; scan input of chain 7 in test mode
   * - west
     - 14
     - ``u_pad_link_data_8``
     - ``sg13g2_IOPadIn``
     - 105.0, 1556.0
     - ``link_data[8]``
     - in
     - Link word bit 8; scan input of chain 8 in test mode
   * - west
     - 15
     - ``u_pad_link_data_9``
     - ``sg13g2_IOPadIn``
     - 105.0, 1636.0
     - ``link_data[9]``
     - in
     - Link word bit 9; scan input of chain 9 in test mode
   * - west
     - 16
     - ``u_pad_link_data_10``
     - ``sg13g2_IOPadIn``
     - 105.0, 1716.0
     - ``link_data[10]``
     - in
     - Link word bit 10; scan input of chain 10 in test mode
   * - west
     - 17
     - ``u_pad_link_data_11``
     - ``sg13g2_IOPadIn``
     - 105.0, 1796.0
     - ``link_data[11]``
     - in
     - Link word bit 11; scan input of chain 11 in test mode
   * - west
     - 18
     - ``u_pad_vss_w0``
     - ``sg13g2_IOPadVss``
     - 105.0, 1891.0
     - VSS
     - supply
     - Core ground
   * - west
     - 19
     - ``u_pad_iovdd_w1``
     - ``sg13g2_IOPadIOVdd``
     - 105.0, 1986.0
     - IOVDD
     - supply
     - Pad ring supply
   * - west
     - 20
     - ``u_pad_iovss_w1``
     - ``sg13g2_IOPadIOVss``
     - 105.0, 2081.0
     - IOVSS
     - supply
     - Pad ring ground
   * - east
     - 1
     - ``u_pad_iovdd_e0``
     - ``sg13g2_IOPadIOVdd``
     - 2446.0, 471.0
     - IOVDD
     - supply
     - Pad ring supply
   * - east
     - 2
     - ``u_pad_iovss_e0``
     - ``sg13g2_IOPadIOVss``
     - 2446.0, 566.0
     - IOVSS
     - supply
     - Pad ring ground
   * - east
     - 3
     - ``u_pad_vdd_e0``
     - ``sg13g2_IOPadVdd``
     - 2446.0, 661.0
     - VDD
     - supply
     - Core supply
   * - east
     - 4
     - ``u_pad_tx_data_0``
     - ``sg13g2_IOPadOut16mA``
     - 2446.0, 756.0
     - ``tx_data[0]``
     - out
     - Delayed link word bit 0, zero while blanked; scan output of chain 0 in test mode
   * - east
     - 5
     - ``u_pad_tx_data_1``
     - ``sg13g2_IOPadOut16mA``
     - 2446.0, 836.0
     - ``tx_data[1]``
     - out
     - Delayed link word bit 1, zero while blanked; scan output of chain 1 in test mode
   * - east
     - 6
     - ``u_pad_tx_data_2``
     - ``sg13g2_IOPadOut16mA``
     - 2446.0, 916.0
     - ``tx_data[2]``
     - out
     - Delayed link word bit 2, zero while blanked; scan output of chain 2 in test mode
   * - east
     - 7
     - ``u_pad_tx_data_3``
     - ``sg13g2_IOPadOut16mA``
     - 2446.0, 996.0
     - ``tx_data[3]``
     - out
     - Delayed link word bit 3, zero while blanked; scan output of chain 3 in test mode
   * - east
     - 8
     - ``u_pad_tx_data_4``
     - ``sg13g2_IOPadOut16mA``
     - 2446.0, 1076.0
     - ``tx_data[4]``
     - out
     - Delayed link word bit 4, zero while blanked; scan output of chain 4 in test mode
   * - east
     - 9
     - ``u_pad_tx_data_5``
     - ``sg13g2_IOPadOut16mA``
     - 2446.0, 1156.0
     - ``tx_data[5]``
     - out
     - Delayed link word bit 5, zero while blanked; scan output of chain 5 in test mode
   * - east
     - 10
     - ``u_pad_tx_clk``
     - ``sg13g2_IOPadOut16mA``
     - 2446.0, 1236.0
     - ``tx_clk``
     - out
     - Core clock forwarded; east data changes after its rising edge
   * - east
     - 11
     - ``u_pad_tx_frame``
     - ``sg13g2_IOPadOut16mA``
     - 2446.0, 1316.0
     - ``tx_frame``
     - out
     - Frame marker delayed by the pass-through latency
   * - east
     - 12
     - ``u_pad_tx_data_6``
     - ``sg13g2_IOPadOut16mA``
     - 2446.0, 1396.0
     - ``tx_data[6]``
     - out
     - Delayed link word bit 6, zero while blanked; scan output of chain 6 in test mode
   * - east
     - 13
     - ``u_pad_tx_data_7``
     - ``sg13g2_IOPadOut16mA``
     - 2446.0, 1476.0
     - ``tx_data[7]``
     - out
     - Delayed link word bit 7, zero while blanked; scan output of chain 7 in test mode
   * - east
     - 14
     - ``u_pad_tx_data_8``
     - ``sg13g2_IOPadOut16mA``
     - 2446.0, 1556.0
     - ``tx_data[8]``
     - out
     - Delayed link word bit 8, zero while blanked; scan output of chain 8 in test mode
   * - east
     - 15
     - ``u_pad_tx_data_9``
     - ``sg13g2_IOPadOut16mA``
     - 2446.0, 1636.0
     - ``tx_data[9]``
     - out
     - Delayed link word bit 9, zero while blanked; scan output of chain 9 in test mode
   * - east
     - 16
     - ``u_pad_tx_data_10``
     - ``sg13g2_IOPadOut16mA``
     - 2446.0, 1716.0
     - ``tx_data[10]``
     - out
     - Delayed link word bit 10, zero while blanked; scan output of chain 10 in test mode
   * - east
     - 17
     - ``u_pad_tx_data_11``
     - ``sg13g2_IOPadOut16mA``
     - 2446.0, 1796.0
     - ``tx_data[11]``
     - out
     - Delayed link word bit 11, zero while blanked; scan output of chain 11 in test mode
   * - east
     - 18
     - ``u_pad_vss_e0``
     - ``sg13g2_IOPadVss``
     - 2446.0, 1891.0
     - VSS
     - supply
     - Core ground
   * - east
     - 19
     - ``u_pad_iovdd_e1``
     - ``sg13g2_IOPadIOVdd``
     - 2446.0, 1986.0
     - IOVDD
     - supply
     - Pad ring supply
   * - east
     - 20
     - ``u_pad_iovss_e1``
     - ``sg13g2_IOPadIOVss``
     - 2446.0, 2081.0
     - IOVSS
     - supply
     - Pad ring ground
   * - north
     - 1
     - ``u_pad_iovdd_n0``
     - ``sg13g2_IOPadIOVdd``
     - 656.0, 2446.0
     - IOVDD
     - supply
     - Pad ring supply
   * - north
     - 2
     - ``u_pad_iovss_n0``
     - ``sg13g2_IOPadIOVss``
     - 751.0, 2446.0
     - IOVSS
     - supply
     - Pad ring ground
   * - north
     - 3
     - ``u_pad_vdd_n0``
     - ``sg13g2_IOPadVdd``
     - 846.0, 2446.0
     - VDD
     - supply
     - Core supply
   * - north
     - 4
     - ``u_pad_vss_n0``
     - ``sg13g2_IOPadVss``
     - 941.0, 2446.0
     - VSS
     - supply
     - Core ground
   * - north
     - 5
     - ``u_pad_rst_n``
     - ``sg13g2_IOPadIn``
     - 1036.0, 2446.0
     - ``rst_n``
     - in
     - Chip reset, active low, asynchronous assertion
   * - north
     - 6
     - ``u_pad_test_mode``
     - ``sg13g2_IOPadIn``
     - 1116.0, 2446.0
     - ``test_mode``
     - in
     - Test mode; tie low in operation
   * - north
     - 7
     - ``u_pad_scan_en``
     - ``sg13g2_IOPadIn``
     - 1196.0, 2446.0
     - ``scan_en``
     - in
     - Scan shift enable; tie low in operation
   * - north
     - 8
     - ``u_pad_spi_sclk``
     - ``sg13g2_IOPadIn``
     - 1276.0, 2446.0
     - ``spi_sclk``
     - in
     - SPI clock, at most 25 MHz, asynchronous to the core clock
   * - north
     - 9
     - ``u_pad_spi_cs_n``
     - ``sg13g2_IOPadIn``
     - 1356.0, 2446.0
     - ``spi_cs_n``
     - in
     - SPI chip select, active low
   * - north
     - 10
     - ``u_pad_spi_mosi``
     - ``sg13g2_IOPadIn``
     - 1436.0, 2446.0
     - ``spi_mosi``
     - in
     - SPI data in
   * - north
     - 11
     - ``u_pad_spi_miso``
     - ``sg13g2_IOPadOut16mA``
     - 1516.0, 2446.0
     - ``spi_miso``
     - out
     - SPI data out
   * - north
     - 12
     - ``u_pad_vdd_n1``
     - ``sg13g2_IOPadVdd``
     - 1611.0, 2446.0
     - VDD
     - supply
     - Core supply
   * - north
     - 13
     - ``u_pad_vss_n1``
     - ``sg13g2_IOPadVss``
     - 1706.0, 2446.0
     - VSS
     - supply
     - Core ground
   * - north
     - 14
     - ``u_pad_iovdd_n1``
     - ``sg13g2_IOPadIOVdd``
     - 1801.0, 2446.0
     - IOVDD
     - supply
     - Pad ring supply
   * - north
     - 15
     - ``u_pad_iovss_n1``
     - ``sg13g2_IOPadIOVss``
     - 1896.0, 2446.0
     - IOVSS
     - supply
     - Pad ring ground
   * - south
     - 1
     - ``u_pad_iovdd_s0``
     - ``sg13g2_IOPadIOVdd``
     - 688.0, 105.0
     - IOVDD
     - supply
     - Pad ring supply
   * - south
     - 2
     - ``u_pad_iovss_s0``
     - ``sg13g2_IOPadIOVss``
     - 783.0, 105.0
     - IOVSS
     - supply
     - Pad ring ground
   * - south
     - 3
     - ``u_pad_veto_n``
     - ``sg13g2_IOPadOut16mA``
     - 878.0, 105.0
     - ``veto_n``
     - out
     - Low while the veto is latched
   * - south
     - 4
     - ``u_pad_alarm``
     - ``sg13g2_IOPadOut16mA``
     - 958.0, 105.0
     - ``alarm``
     - out
     - High while any bit of ALARM is set
   * - south
     - 5
     - ``u_pad_ready``
     - ``sg13g2_IOPadOut16mA``
     - 1038.0, 105.0
     - ``ready``
     - out
     - High while the engine scores ticks
   * - south
     - 6
     - ``u_pad_vdd_s0``
     - ``sg13g2_IOPadVdd``
     - 1133.0, 105.0
     - VDD
     - supply
     - Core supply
   * - south
     - 7
     - ``u_pad_vss_s0``
     - ``sg13g2_IOPadVss``
     - 1228.0, 105.0
     - VSS
     - supply
     - Core ground
   * - south
     - 8
     - ``u_pad_vdd_s1``
     - ``sg13g2_IOPadVdd``
     - 1323.0, 105.0
     - VDD
     - supply
     - Core supply
   * - south
     - 9
     - ``u_pad_vss_s1``
     - ``sg13g2_IOPadVss``
     - 1418.0, 105.0
     - VSS
     - supply
     - Core ground
   * - south
     - 10
     - ``u_pad_tick``
     - ``sg13g2_IOPadOut16mA``
     - 1513.0, 105.0
     - ``tick``
     - out
     - High for one flag period when a tick's verdict settles
   * - south
     - 11
     - ``u_pad_bist_done``
     - ``sg13g2_IOPadOut16mA``
     - 1593.0, 105.0
     - ``bist_done``
     - out
     - High once a memory self-test has finished
   * - south
     - 12
     - ``u_pad_bist_fail``
     - ``sg13g2_IOPadOut16mA``
     - 1673.0, 105.0
     - ``bist_fail``
     - out
     - High if the last memory self-test found a fault
   * - south
     - 13
     - ``u_pad_iovdd_s1``
     - ``sg13g2_IOPadIOVdd``
     - 1768.0, 105.0
     - IOVDD
     - supply
     - Pad ring supply
   * - south
     - 14
     - ``u_pad_iovss_s1``
     - ``sg13g2_IOPadIOVss``
     - 1863.0, 105.0
     - IOVSS
     - supply
     - Pad ring ground
