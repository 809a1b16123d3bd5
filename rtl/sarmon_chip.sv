// Raccoon-SARMON chip with pad ring

module sarmon_chip #(
  parameter int LANES = 2
) (
  input  wire        link_clk,
  input  wire        link_frame,
  input  wire [11:0] link_data,
  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  output wire        tx_clk,
  output wire        tx_frame,
  output wire [11:0] tx_data,
  output wire        spi_miso,
  output wire        veto_n,
  output wire        alarm,
  output wire        ready,
  output wire        tick,
  output wire        bist_done,
  output wire        bist_fail
);

  wire        link_clk_core;
  wire        link_frame_core;
  wire [11:0] link_data_core;
  wire        spi_sclk_core;
  wire        spi_cs_n_core;
  wire        spi_mosi_core;
  wire        rst_n_core;
  wire        test_mode_core;
  wire        scan_en_core;
  wire        tx_clk_core;
  wire        tx_frame_core;
  wire [11:0] tx_data_core;
  wire        spi_miso_core;
  wire        veto_n_core;
  wire        alarm_core;
  wire        ready_core;
  wire        tick_core;
  wire        bist_done_core;
  wire        bist_fail_core;

  // West link pads
  sg13g2_IOPadIn u_pad_link_clk (
    .pad (link_clk),
    .p2c (link_clk_core)
  );

  sg13g2_IOPadIn u_pad_link_frame (
    .pad (link_frame),
    .p2c (link_frame_core)
  );

  sg13g2_IOPadIn u_pad_link_data_0 (
    .pad (link_data[0]),
    .p2c (link_data_core[0])
  );

  sg13g2_IOPadIn u_pad_link_data_1 (
    .pad (link_data[1]),
    .p2c (link_data_core[1])
  );

  sg13g2_IOPadIn u_pad_link_data_2 (
    .pad (link_data[2]),
    .p2c (link_data_core[2])
  );

  sg13g2_IOPadIn u_pad_link_data_3 (
    .pad (link_data[3]),
    .p2c (link_data_core[3])
  );

  sg13g2_IOPadIn u_pad_link_data_4 (
    .pad (link_data[4]),
    .p2c (link_data_core[4])
  );

  sg13g2_IOPadIn u_pad_link_data_5 (
    .pad (link_data[5]),
    .p2c (link_data_core[5])
  );

  sg13g2_IOPadIn u_pad_link_data_6 (
    .pad (link_data[6]),
    .p2c (link_data_core[6])
  );

  sg13g2_IOPadIn u_pad_link_data_7 (
    .pad (link_data[7]),
    .p2c (link_data_core[7])
  );

  sg13g2_IOPadIn u_pad_link_data_8 (
    .pad (link_data[8]),
    .p2c (link_data_core[8])
  );

  sg13g2_IOPadIn u_pad_link_data_9 (
    .pad (link_data[9]),
    .p2c (link_data_core[9])
  );

  sg13g2_IOPadIn u_pad_link_data_10 (
    .pad (link_data[10]),
    .p2c (link_data_core[10])
  );

  sg13g2_IOPadIn u_pad_link_data_11 (
    .pad (link_data[11]),
    .p2c (link_data_core[11])
  );

  // East link pads
  sg13g2_IOPadOut16mA u_pad_tx_clk (
    .pad (tx_clk),
    .c2p (tx_clk_core)
  );

  sg13g2_IOPadOut16mA u_pad_tx_frame (
    .pad (tx_frame),
    .c2p (tx_frame_core)
  );

  sg13g2_IOPadOut16mA u_pad_tx_data_0 (
    .pad (tx_data[0]),
    .c2p (tx_data_core[0])
  );

  sg13g2_IOPadOut16mA u_pad_tx_data_1 (
    .pad (tx_data[1]),
    .c2p (tx_data_core[1])
  );

  sg13g2_IOPadOut16mA u_pad_tx_data_2 (
    .pad (tx_data[2]),
    .c2p (tx_data_core[2])
  );

  sg13g2_IOPadOut16mA u_pad_tx_data_3 (
    .pad (tx_data[3]),
    .c2p (tx_data_core[3])
  );

  sg13g2_IOPadOut16mA u_pad_tx_data_4 (
    .pad (tx_data[4]),
    .c2p (tx_data_core[4])
  );

  sg13g2_IOPadOut16mA u_pad_tx_data_5 (
    .pad (tx_data[5]),
    .c2p (tx_data_core[5])
  );

  sg13g2_IOPadOut16mA u_pad_tx_data_6 (
    .pad (tx_data[6]),
    .c2p (tx_data_core[6])
  );

  sg13g2_IOPadOut16mA u_pad_tx_data_7 (
    .pad (tx_data[7]),
    .c2p (tx_data_core[7])
  );

  sg13g2_IOPadOut16mA u_pad_tx_data_8 (
    .pad (tx_data[8]),
    .c2p (tx_data_core[8])
  );

  sg13g2_IOPadOut16mA u_pad_tx_data_9 (
    .pad (tx_data[9]),
    .c2p (tx_data_core[9])
  );

  sg13g2_IOPadOut16mA u_pad_tx_data_10 (
    .pad (tx_data[10]),
    .c2p (tx_data_core[10])
  );

  sg13g2_IOPadOut16mA u_pad_tx_data_11 (
    .pad (tx_data[11]),
    .c2p (tx_data_core[11])
  );

  // North host and test pads
  sg13g2_IOPadIn u_pad_spi_sclk (
    .pad (spi_sclk),
    .p2c (spi_sclk_core)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (spi_cs_n_core)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (spi_mosi_core)
  );

  sg13g2_IOPadOut16mA u_pad_spi_miso (
    .pad (spi_miso),
    .c2p (spi_miso_core)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (rst_n_core)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_core)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (scan_en_core)
  );

  // South flag pads
  sg13g2_IOPadOut16mA u_pad_veto_n (
    .pad (veto_n),
    .c2p (veto_n_core)
  );

  sg13g2_IOPadOut16mA u_pad_alarm (
    .pad (alarm),
    .c2p (alarm_core)
  );

  sg13g2_IOPadOut16mA u_pad_ready (
    .pad (ready),
    .c2p (ready_core)
  );

  sg13g2_IOPadOut16mA u_pad_tick (
    .pad (tick),
    .c2p (tick_core)
  );

  sg13g2_IOPadOut16mA u_pad_bist_done (
    .pad (bist_done),
    .c2p (bist_done_core)
  );

  sg13g2_IOPadOut16mA u_pad_bist_fail (
    .pad (bist_fail),
    .c2p (bist_fail_core)
  );

  // Supply pads
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s1 ();

  // Core
  sarmon_core #(
    .LANES (LANES)
  ) u_core (
    .link_clk   (link_clk_core),
    .link_frame (link_frame_core),
    .link_data  (link_data_core),
    .spi_sclk   (spi_sclk_core),
    .spi_cs_n   (spi_cs_n_core),
    .spi_mosi   (spi_mosi_core),
    .rst_n      (rst_n_core),
    .test_mode  (test_mode_core),
    .scan_en    (scan_en_core),
    .tx_clk     (tx_clk_core),
    .tx_frame   (tx_frame_core),
    .tx_data    (tx_data_core),
    .spi_miso   (spi_miso_core),
    .veto_n     (veto_n_core),
    .alarm      (alarm_core),
    .ready      (ready_core),
    .tick       (tick_core),
    .bist_done  (bist_done_core),
    .bist_fail  (bist_fail_core)
  );

endmodule
