// Raccoon-SARMON core

module sarmon_core #(
  parameter int LANES = 2
) (
  // West link
  input  logic        link_clk,
  input  logic        link_frame,
  input  logic [11:0] link_data,

  // Host and test
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // East link
  output logic        tx_clk,
  output logic        tx_frame,
  output logic [11:0] tx_data,

  // South flags
  output logic        veto_n,
  output logic        alarm,
  output logic        ready,
  output logic        tick,
  output logic        bist_done,
  output logic        bist_fail
);

  localparam int TAG_WIDTH = 13;

  logic         clk;
  logic         lanes_clk;

  // Resets
  logic         chip_rst_n;
  logic         core_hold_n;
  logic         core_rst_n;

  // Link receiver
  logic         word_valid;
  logic [11:0]  word;
  logic         word_frame;
  logic         word_tick_start;
  logic [3:0]   word_tick_tag;
  logic         tick_open;
  logic [15:0]  tick_number;
  logic [191:0] vector;
  logic         tick_crc_done;
  logic         tick_crc_ok;
  logic         desc_valid;
  logic [7:0]   desc_seq;
  logic [191:0] desc_amp;
  logic [11:0]  desc_offset;
  logic [11:0]  desc_duration;
  logic         crc_error;
  logic         frame_error;

  // Delay line
  logic         dl_valid;
  logic [11:0]  dl_word;
  logic         dl_frame;
  logic         dl_tick_start;
  logic [3:0]   dl_tick_tag;
  logic         delay_write_req;
  logic [9:0]   delay_write_addr;
  logic [31:0]  delay_write_data;
  logic         delay_read_req;
  logic [9:0]   delay_read_addr;
  logic [31:0]  delay_rdata;

  // Blanked stream
  logic         out_valid;
  logic [11:0]  out_word;
  logic         out_frame;

  // Host requests and registers
  logic         host_req;
  logic         host_we;
  logic [14:0]  host_addr;
  logic [31:0]  host_wdata;
  logic [31:0]  host_rdata;
  logic         host_refused;
  logic         host_done;
  logic         run;
  logic         core_reset;
  logic [27:0]  limit;
  logic         veto_clear;
  logic         worst_clear;
  logic [6:0]   probe_point;
  logic         bist_start;
  logic         ready_level;
  logic         alarm_level;
  logic         host_owns;

  // Engine status
  logic         veto;
  logic         blanking;
  logic         clear_busy;
  logic         clear_write;
  logic [9:0]   clear_address;
  logic         engine_idle;
  logic [11:0]  worst_tick;
  logic [7:0]   queue;
  logic         last_desc_valid;
  logic [3:0]   last_desc_reason;
  logic [7:0]   last_desc_seq;
  logic [15:0]  early_count;
  logic [31:0]  probe_sum;
  logic [31:0]  probe_score;
  logic         alarm_reject;
  logic         alarm_dominance;
  logic         alarm_late;
  logic         tick_settled;

  // Self-test
  logic         bist_busy;
  logic         bist_finished;
  logic [7:0]   bist_fault;

  // Engine
  logic                 tick_request;
  logic                 tick_active;
  logic [3:0]           job_bin;
  logic [15:0]          void_bins;
  logic                 last_node_start;
  logic [3:0]           point_gap;
  logic                 pulse_ready;
  logic                 job_start;
  logic                 job_tick;
  logic                 job_pulse;
  logic                 lanes_enable;
  logic                 lanes_busy;
  logic                 score_busy;
  logic                 window_busy;
  logic                 lookahead_busy;
  logic                 start;
  logic                 row_valid;
  logic                 row_half;
  logic [TAG_WIDTH-1:0] row_tag;
  logic                 proj_valid;
  logic signed [27:0]   proj_re;
  logic signed [27:0]   proj_im;
  logic [TAG_WIDTH-1:0] proj_tag;
  logic                 score_valid;
  logic [31:0]          score_total;
  logic [TAG_WIDTH-1:0] score_tag;
  logic                 item_valid;
  logic [1:0]           item_kind;
  logic                 item_ok;
  logic                 item_last;
  logic [191:0]         pulse_vector;
  logic                 pulse_bins_req;
  logic [9:0]           pulse_bins_addr;
  logic [15:0]          zeroed_bins;
  logic                 zero_sweep;
  logic [15:0]          head_tick_number;
  logic                 head_in_range;
  logic                 blank_tick_valid;
  logic [15:0]          blank_tick_number;
  logic                 desc_veto;

  // Functional memory ports, after the host mux
  logic         coef_a_req;
  logic         coef_a_we;
  logic [9:0]   coef_a_addr;
  logic [63:0]  coef_a_wdata;
  logic [63:0]  coef_a_wmask;
  logic [63:0]  coef_a_rdata;
  logic         coef_b_req;
  logic         coef_b_we;
  logic [9:0]   coef_b_addr;
  logic [31:0]  coef_b_wdata;
  logic [31:0]  coef_b_wmask;
  logic [31:0]  coef_b_rdata;
  logic         headroom_req;
  logic         headroom_we;
  logic [5:0]   headroom_addr;
  logic [63:0]  headroom_wdata;
  logic [63:0]  headroom_wmask;
  logic [63:0]  headroom_rdata;
  logic         bins_req;
  logic         bins_we;
  logic [9:0]   bins_addr;
  logic [63:0]  bins_wdata;
  logic [63:0]  bins_wmask;
  logic [63:0]  bins_rdata;
  logic         sums_req;
  logic         sums_we;
  logic [7:0]   sums_addr;
  logic [63:0]  sums_wdata;
  logic [63:0]  sums_wmask;
  logic [63:0]  sums_rdata;
  logic         desc_req;
  logic         desc_we;
  logic [5:0]   desc_addr;
  logic [63:0]  desc_wdata;
  logic [63:0]  desc_wmask;
  logic [63:0]  desc_rdata;
  logic         pred_req;
  logic         pred_we;
  logic [9:0]   pred_addr;
  logic [31:0]  pred_wdata;
  logic [31:0]  pred_wmask;
  logic [31:0]  pred_rdata;

  // Host side of the memory windows
  logic         host_coef_a_req;
  logic         host_coef_a_we;
  logic [9:0]   host_coef_a_addr;
  logic [63:0]  host_coef_a_wdata;
  logic [63:0]  host_coef_a_wmask;
  logic         host_coef_b_req;
  logic         host_coef_b_we;
  logic [9:0]   host_coef_b_addr;
  logic [31:0]  host_coef_b_wdata;
  logic [31:0]  host_coef_b_wmask;
  logic         host_headroom_req;
  logic         host_headroom_we;
  logic [5:0]   host_headroom_addr;
  logic [63:0]  host_headroom_wdata;
  logic [63:0]  host_headroom_wmask;
  logic         host_bins_req;
  logic         host_bins_we;
  logic [9:0]   host_bins_addr;
  logic [63:0]  host_bins_wdata;
  logic [63:0]  host_bins_wmask;
  logic         host_sums_req;
  logic         host_sums_we;
  logic [7:0]   host_sums_addr;
  logic [63:0]  host_sums_wdata;
  logic [63:0]  host_sums_wmask;
  logic         host_desc_req;
  logic         host_desc_we;
  logic [5:0]   host_desc_addr;
  logic [63:0]  host_desc_wdata;
  logic [63:0]  host_desc_wmask;
  logic         host_pred_req;
  logic         host_pred_we;
  logic [9:0]   host_pred_addr;
  logic [31:0]  host_pred_wdata;
  logic [31:0]  host_pred_wmask;

  // Engine side of the memories
  logic         coef_req;
  logic [9:0]   coef_addr;
  logic         engine_headroom_req;
  logic         engine_headroom_we;
  logic [5:0]   engine_headroom_addr;
  logic [63:0]  engine_headroom_wdata;
  logic [63:0]  engine_headroom_wmask;
  logic         engine_bins_req;
  logic         engine_bins_we;
  logic [9:0]   engine_bins_addr;
  logic [63:0]  engine_bins_wdata;
  logic [63:0]  engine_bins_wmask;
  logic         engine_sums_req;
  logic         engine_sums_we;
  logic [7:0]   engine_sums_addr;
  logic [63:0]  engine_sums_wdata;
  logic [63:0]  engine_sums_wmask;
  logic         engine_desc_req;
  logic         engine_desc_we;
  logic [5:0]   engine_desc_addr;
  logic [63:0]  engine_desc_wdata;
  logic [63:0]  engine_desc_wmask;
  logic         engine_pred_req;
  logic         engine_pred_we;
  logic [9:0]   engine_pred_addr;
  logic [31:0]  engine_pred_wdata;
  logic [31:0]  engine_pred_wmask;

  // Self-test ports of the macros
  logic         delay_bist_en;
  logic         delay_bist_req;
  logic         delay_bist_we;
  logic [9:0]   delay_bist_addr;
  logic [31:0]  delay_bist_wdata;
  logic [31:0]  delay_bist_wmask;
  logic         delay_bist_read_req;
  logic [9:0]   delay_bist_read_addr;
  logic [31:0]  delay_bist_rdata;
  logic         coef_a_bist_en;
  logic         coef_a_bist_req;
  logic         coef_a_bist_we;
  logic [9:0]   coef_a_bist_addr;
  logic [63:0]  coef_a_bist_wdata;
  logic [63:0]  coef_a_bist_wmask;
  logic         coef_b_bist_en;
  logic         coef_b_bist_req;
  logic         coef_b_bist_we;
  logic [9:0]   coef_b_bist_addr;
  logic [31:0]  coef_b_bist_wdata;
  logic [31:0]  coef_b_bist_wmask;
  logic         headroom_bist_en;
  logic         headroom_bist_req;
  logic         headroom_bist_we;
  logic [5:0]   headroom_bist_addr;
  logic [63:0]  headroom_bist_wdata;
  logic [63:0]  headroom_bist_wmask;
  logic         bins_bist_en;
  logic         bins_bist_req;
  logic         bins_bist_we;
  logic [9:0]   bins_bist_addr;
  logic [63:0]  bins_bist_wdata;
  logic [63:0]  bins_bist_wmask;
  logic         sums_bist_en;
  logic         sums_bist_req;
  logic         sums_bist_we;
  logic [7:0]   sums_bist_addr;
  logic [63:0]  sums_bist_wdata;
  logic [63:0]  sums_bist_wmask;
  logic         desc_bist_en;
  logic         desc_bist_req;
  logic         desc_bist_we;
  logic [5:0]   desc_bist_addr;
  logic [63:0]  desc_bist_wdata;
  logic [63:0]  desc_bist_wmask;
  logic         pred_bist_en;
  logic         pred_bist_req;
  logic         pred_bist_we;
  logic [9:0]   pred_bist_addr;
  logic [31:0]  pred_bist_wdata;
  logic [31:0]  pred_bist_wmask;

  assign clk = link_clk;

  // Chip reset, released through the synchronizer
  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (chip_rst_n)
  );

  // Hold the core datapath in reset while CTRL.core_reset is set, and release it two
  // cycles after the bit clears. The pad reaches the core only through the two
  // synchronizers and their test-mode muxes, so it drives no data logic.
  assign core_hold_n = chip_rst_n & (test_mode | ~core_reset);

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (core_hold_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // West link
  link_rx u_link_rx (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .link_frame      (link_frame),
    .link_data       (link_data),
    .word_valid      (word_valid),
    .word            (word),
    .word_frame      (word_frame),
    .word_tick_start (word_tick_start),
    .word_tick_tag   (word_tick_tag),
    .tick_open       (tick_open),
    .tick_number     (tick_number),
    .vector          (vector),
    .tick_crc_done   (tick_crc_done),
    .tick_crc_ok     (tick_crc_ok),
    .desc_valid      (desc_valid),
    .desc_seq        (desc_seq),
    .desc_amp        (desc_amp),
    .desc_offset     (desc_offset),
    .desc_duration   (desc_duration),
    .crc_error       (crc_error),
    .frame_error     (frame_error)
  );

  // Delay line
  delay_line u_delay_line (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .in_valid         (word_valid),
    .in_word          (word),
    .in_frame         (word_frame),
    .in_tick_start    (word_tick_start),
    .in_tick_tag      (word_tick_tag),
    .out_valid        (dl_valid),
    .out_word         (dl_word),
    .out_frame        (dl_frame),
    .out_tick_start   (dl_tick_start),
    .out_tick_tag     (dl_tick_tag),
    .delay_write_req  (delay_write_req),
    .delay_write_addr (delay_write_addr),
    .delay_write_data (delay_write_data),
    .delay_read_req   (delay_read_req),
    .delay_read_addr  (delay_read_addr),
    .delay_rdata      (delay_rdata)
  );

  sram_2p_1024x32 u_delay (
    .clk            (clk),
    .rst_n          (chip_rst_n),
    .scan_en        (scan_en),
    .write_req      (delay_write_req),
    .write_addr     (delay_write_addr),
    .write_data     (delay_write_data),
    .read_req       (delay_read_req),
    .read_addr      (delay_read_addr),
    .rdata          (delay_rdata),
    .bist_en        (delay_bist_en),
    .bist_req       (delay_bist_req),
    .bist_we        (delay_bist_we),
    .bist_addr      (delay_bist_addr),
    .bist_wdata     (delay_bist_wdata),
    .bist_wmask     (delay_bist_wmask),
    .bist_rdata     (delay_bist_rdata),
    .bist_read_req  (delay_bist_read_req),
    .bist_read_addr (delay_bist_read_addr)
  );

  // Multiplier lanes stop while the engine is idle
  clock_gate u_lanes_gate (
    .clk     (clk),
    .enable  (lanes_enable),
    .scan_en (scan_en),
    .gclk    (lanes_clk)
  );

  // Engine
  scheduler #(
    .LANES     (LANES),
    .TAG_WIDTH (TAG_WIDTH)
  ) u_scheduler (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .tick_request    (tick_request),
    .pulse_ready     (pulse_ready),
    .clear_write     (clear_write),
    .lanes_busy      (lanes_busy),
    .score_busy      (score_busy),
    .window_busy     (window_busy),
    .lookahead_busy  (lookahead_busy),
    .point_gap       (point_gap),
    .coef_req        (coef_req),
    .coef_addr       (coef_addr),
    .row_valid       (row_valid),
    .row_half        (row_half),
    .row_tag         (row_tag),
    .job_start       (job_start),
    .job_tick        (job_tick),
    .job_pulse       (job_pulse),
    .tick_active     (tick_active),
    .last_node_start (last_node_start),
    .lanes_enable    (lanes_enable),
    .engine_idle     (engine_idle)
  );

  mac_lanes #(
    .LANES     (LANES),
    .TAG_WIDTH (TAG_WIDTH)
  ) u_mac_lanes (
    .clk          (lanes_clk),
    .rst_n        (core_rst_n),
    .row_valid    (row_valid),
    .row_half     (row_half),
    .row_tag      (row_tag),
    .coef_row     ({coef_b_rdata, coef_a_rdata}),
    .tick_vector  (vector),
    .pulse_vector (pulse_vector),
    .proj_valid   (proj_valid),
    .proj_re      (proj_re),
    .proj_im      (proj_im),
    .proj_tag     (proj_tag),
    .busy         (lanes_busy)
  );

  score #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_score (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .proj_valid  (proj_valid),
    .proj_re     (proj_re),
    .proj_im     (proj_im),
    .proj_tag    (proj_tag),
    .score_valid (score_valid),
    .score_total (score_total),
    .score_tag   (score_tag),
    .busy        (score_busy)
  );

  window #(
    .LANES     (LANES),
    .TAG_WIDTH (TAG_WIDTH)
  ) u_window (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .run             (run),
    .engine_idle     (engine_idle),
    .limit           (limit),
    .job_start       (job_start),
    .job_tick        (job_tick),
    .job_bin         (job_bin),
    .last_node_start (last_node_start),
    .void_bins       (void_bins),
    .point_gap       (point_gap),
    .score_valid     (score_valid),
    .score_total     (score_total),
    .score_tag       (score_tag),
    .item_valid      (item_valid),
    .item_kind       (item_kind),
    .item_ok         (item_ok),
    .item_last       (item_last),
    .probe_point     (probe_point),
    .probe_sum       (probe_sum),
    .probe_score     (probe_score),
    .pulse_bins_req  (pulse_bins_req),
    .pulse_bins_addr (pulse_bins_addr),
    .zeroed_bins     (zeroed_bins),
    .start           (start),
    .clear_busy      (clear_busy),
    .zero_sweep      (zero_sweep),
    .clear_write     (clear_write),
    .clear_address   (clear_address),
    .bins_req        (engine_bins_req),
    .bins_we         (engine_bins_we),
    .bins_addr       (engine_bins_addr),
    .bins_wdata      (engine_bins_wdata),
    .bins_wmask      (engine_bins_wmask),
    .bins_rdata      (bins_rdata),
    .sums_req        (engine_sums_req),
    .sums_we         (engine_sums_we),
    .sums_addr       (engine_sums_addr),
    .sums_wdata      (engine_sums_wdata),
    .sums_wmask      (engine_sums_wmask),
    .sums_rdata      (sums_rdata),
    .headroom_req    (engine_headroom_req),
    .headroom_we     (engine_headroom_we),
    .headroom_addr   (engine_headroom_addr),
    .headroom_wdata  (engine_headroom_wdata),
    .headroom_wmask  (engine_headroom_wmask),
    .headroom_rdata  (headroom_rdata),
    .busy            (window_busy)
  );

  lookahead #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_lookahead (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .desc_valid        (desc_valid),
    .desc_seq          (desc_seq),
    .desc_amp          (desc_amp),
    .desc_offset       (desc_offset),
    .desc_duration     (desc_duration),
    .tick_open         (tick_open),
    .tick_number       (tick_number),
    .ready             (ready_level),
    .clear_write       (clear_write),
    .clear_address     (clear_address),
    .limit             (limit),
    .job_start         (job_start),
    .job_pulse         (job_pulse),
    .pulse_ready       (pulse_ready),
    .pulse_vector      (pulse_vector),
    .score_valid       (score_valid),
    .score_total       (score_total),
    .score_tag         (score_tag),
    .head_tick_number  (head_tick_number),
    .head_in_range     (head_in_range),
    .blank_tick_valid  (blank_tick_valid),
    .blank_tick_number (blank_tick_number),
    .desc_veto         (desc_veto),
    .queue             (queue),
    .last_desc_valid   (last_desc_valid),
    .last_desc_reason  (last_desc_reason),
    .last_desc_seq     (last_desc_seq),
    .alarm_reject      (alarm_reject),
    .bins_req          (pulse_bins_req),
    .bins_addr         (pulse_bins_addr),
    .bins_rdata        (bins_rdata),
    .zeroed_bins       (zeroed_bins),
    .desc_req          (engine_desc_req),
    .desc_we           (engine_desc_we),
    .desc_addr         (engine_desc_addr),
    .desc_wdata        (engine_desc_wdata),
    .desc_wmask        (engine_desc_wmask),
    .desc_rdata        (desc_rdata),
    .pred_req          (engine_pred_req),
    .pred_we           (engine_pred_we),
    .pred_addr         (engine_pred_addr),
    .pred_wdata        (engine_pred_wdata),
    .pred_wmask        (engine_pred_wmask),
    .pred_rdata        (pred_rdata),
    .busy              (lookahead_busy)
  );

  verdict u_verdict (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .tick_open         (tick_open),
    .tick_number       (tick_number),
    .tick_crc_done     (tick_crc_done),
    .tick_crc_ok       (tick_crc_ok),
    .ready             (ready_level),
    .start             (start),
    .clear_busy        (clear_busy),
    .veto_clear        (veto_clear),
    .worst_clear       (worst_clear),
    .tick_active       (tick_active),
    .tick_request      (tick_request),
    .job_bin           (job_bin),
    .void_bins         (void_bins),
    .job_start         (job_start),
    .last_node_start   (last_node_start),
    .job_tick          (job_tick),
    .item_valid        (item_valid),
    .item_kind         (item_kind),
    .item_ok           (item_ok),
    .item_last         (item_last),
    .desc_veto         (desc_veto),
    .head_in_range     (head_in_range),
    .head_tick_number  (head_tick_number),
    .blank_tick_valid  (blank_tick_valid),
    .blank_tick_number (blank_tick_number),
    .dl_valid          (dl_valid),
    .dl_word           (dl_word),
    .dl_frame          (dl_frame),
    .dl_tick_start     (dl_tick_start),
    .dl_tick_tag       (dl_tick_tag),
    .out_valid         (out_valid),
    .out_word          (out_word),
    .out_frame         (out_frame),
    .veto              (veto),
    .blanking          (blanking),
    .worst_tick        (worst_tick),
    .early_count       (early_count),
    .alarm_dominance   (alarm_dominance),
    .alarm_late        (alarm_late),
    .tick_settled      (tick_settled)
  );

  // East link
  link_tx u_link_tx (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .out_valid (out_valid),
    .out_word  (out_word),
    .out_frame (out_frame),
    .tx_clk    (tx_clk),
    .tx_frame  (tx_frame),
    .tx_data   (tx_data)
  );

  // Host port and registers
  spi_port u_spi_port (
    .clk          (clk),
    .rst_n        (chip_rst_n),
    .pad_rst_n    (rst_n),
    .test_mode    (test_mode),
    .spi_sclk     (spi_sclk),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso),
    .host_req     (host_req),
    .host_we      (host_we),
    .host_addr    (host_addr),
    .host_wdata   (host_wdata),
    .host_rdata   (host_rdata),
    .host_refused (host_refused),
    .host_done    (host_done)
  );

  regs u_regs (
    .clk                 (clk),
    .rst_n               (chip_rst_n),
    .core_rst_n          (core_rst_n),
    .host_req            (host_req),
    .host_we             (host_we),
    .host_addr           (host_addr),
    .host_wdata          (host_wdata),
    .host_rdata          (host_rdata),
    .host_refused        (host_refused),
    .host_done           (host_done),
    .run                 (run),
    .core_reset          (core_reset),
    .limit               (limit),
    .veto_clear          (veto_clear),
    .worst_clear         (worst_clear),
    .probe_point         (probe_point),
    .bist_start          (bist_start),
    .ready               (ready_level),
    .alarm               (alarm_level),
    .host_owns           (host_owns),
    .veto                (veto),
    .blanking            (blanking),
    .clear_busy          (clear_busy),
    .engine_idle         (engine_idle),
    .zero_sweep          (zero_sweep),
    .tick_number         (tick_number),
    .worst_tick          (worst_tick),
    .queue               (queue),
    .last_desc_valid     (last_desc_valid),
    .last_desc_reason    (last_desc_reason),
    .last_desc_seq       (last_desc_seq),
    .early_count         (early_count),
    .probe_sum           (probe_sum),
    .probe_score         (probe_score),
    .crc_error           (crc_error),
    .frame_error         (frame_error),
    .alarm_reject        (alarm_reject),
    .alarm_dominance     (alarm_dominance),
    .alarm_late          (alarm_late),
    .bist_busy           (bist_busy),
    .bist_done           (bist_finished),
    .bist_fail           (bist_fault),
    .host_coef_a_req     (host_coef_a_req),
    .host_coef_a_we      (host_coef_a_we),
    .host_coef_a_addr    (host_coef_a_addr),
    .host_coef_a_wdata   (host_coef_a_wdata),
    .host_coef_a_wmask   (host_coef_a_wmask),
    .coef_a_rdata        (coef_a_rdata),
    .host_coef_b_req     (host_coef_b_req),
    .host_coef_b_we      (host_coef_b_we),
    .host_coef_b_addr    (host_coef_b_addr),
    .host_coef_b_wdata   (host_coef_b_wdata),
    .host_coef_b_wmask   (host_coef_b_wmask),
    .coef_b_rdata        (coef_b_rdata),
    .host_headroom_req   (host_headroom_req),
    .host_headroom_we    (host_headroom_we),
    .host_headroom_addr  (host_headroom_addr),
    .host_headroom_wdata (host_headroom_wdata),
    .host_headroom_wmask (host_headroom_wmask),
    .headroom_rdata      (headroom_rdata),
    .host_bins_req       (host_bins_req),
    .host_bins_we        (host_bins_we),
    .host_bins_addr      (host_bins_addr),
    .host_bins_wdata     (host_bins_wdata),
    .host_bins_wmask     (host_bins_wmask),
    .bins_rdata          (bins_rdata),
    .host_sums_req       (host_sums_req),
    .host_sums_we        (host_sums_we),
    .host_sums_addr      (host_sums_addr),
    .host_sums_wdata     (host_sums_wdata),
    .host_sums_wmask     (host_sums_wmask),
    .sums_rdata          (sums_rdata),
    .host_desc_req       (host_desc_req),
    .host_desc_we        (host_desc_we),
    .host_desc_addr      (host_desc_addr),
    .host_desc_wdata     (host_desc_wdata),
    .host_desc_wmask     (host_desc_wmask),
    .desc_rdata          (desc_rdata),
    .host_pred_req       (host_pred_req),
    .host_pred_we        (host_pred_we),
    .host_pred_addr      (host_pred_addr),
    .host_pred_wdata     (host_pred_wdata),
    .host_pred_wmask     (host_pred_wmask),
    .pred_rdata          (pred_rdata)
  );

  // Memory self-test
  mbist u_mbist (
    .clk                  (clk),
    .rst_n                (chip_rst_n),
    .test_mode            (test_mode),
    .bist_start           (bist_start),
    .bist_busy            (bist_busy),
    .bist_done            (bist_finished),
    .bist_fail            (bist_fault),
    .delay_bist_en        (delay_bist_en),
    .delay_bist_req       (delay_bist_req),
    .delay_bist_we        (delay_bist_we),
    .delay_bist_addr      (delay_bist_addr),
    .delay_bist_wdata     (delay_bist_wdata),
    .delay_bist_wmask     (delay_bist_wmask),
    .delay_bist_read_req  (delay_bist_read_req),
    .delay_bist_read_addr (delay_bist_read_addr),
    .delay_bist_rdata     (delay_bist_rdata),
    .delay_rdata          (delay_rdata),
    .coef_a_bist_en       (coef_a_bist_en),
    .coef_a_bist_req      (coef_a_bist_req),
    .coef_a_bist_we       (coef_a_bist_we),
    .coef_a_bist_addr     (coef_a_bist_addr),
    .coef_a_bist_wdata    (coef_a_bist_wdata),
    .coef_a_bist_wmask    (coef_a_bist_wmask),
    .coef_a_rdata         (coef_a_rdata),
    .coef_b_bist_en       (coef_b_bist_en),
    .coef_b_bist_req      (coef_b_bist_req),
    .coef_b_bist_we       (coef_b_bist_we),
    .coef_b_bist_addr     (coef_b_bist_addr),
    .coef_b_bist_wdata    (coef_b_bist_wdata),
    .coef_b_bist_wmask    (coef_b_bist_wmask),
    .coef_b_rdata         (coef_b_rdata),
    .headroom_bist_en     (headroom_bist_en),
    .headroom_bist_req    (headroom_bist_req),
    .headroom_bist_we     (headroom_bist_we),
    .headroom_bist_addr   (headroom_bist_addr),
    .headroom_bist_wdata  (headroom_bist_wdata),
    .headroom_bist_wmask  (headroom_bist_wmask),
    .headroom_rdata       (headroom_rdata),
    .bins_bist_en         (bins_bist_en),
    .bins_bist_req        (bins_bist_req),
    .bins_bist_we         (bins_bist_we),
    .bins_bist_addr       (bins_bist_addr),
    .bins_bist_wdata      (bins_bist_wdata),
    .bins_bist_wmask      (bins_bist_wmask),
    .bins_rdata           (bins_rdata),
    .sums_bist_en         (sums_bist_en),
    .sums_bist_req        (sums_bist_req),
    .sums_bist_we         (sums_bist_we),
    .sums_bist_addr       (sums_bist_addr),
    .sums_bist_wdata      (sums_bist_wdata),
    .sums_bist_wmask      (sums_bist_wmask),
    .sums_rdata           (sums_rdata),
    .desc_bist_en         (desc_bist_en),
    .desc_bist_req        (desc_bist_req),
    .desc_bist_we         (desc_bist_we),
    .desc_bist_addr       (desc_bist_addr),
    .desc_bist_wdata      (desc_bist_wdata),
    .desc_bist_wmask      (desc_bist_wmask),
    .desc_rdata           (desc_rdata),
    .pred_bist_en         (pred_bist_en),
    .pred_bist_req        (pred_bist_req),
    .pred_bist_we         (pred_bist_we),
    .pred_bist_addr       (pred_bist_addr),
    .pred_bist_wdata      (pred_bist_wdata),
    .pred_bist_wmask      (pred_bist_wmask),
    .pred_rdata           (pred_rdata)
  );

  // Hand each memory to the host while it owns the windows
  always_comb begin
    coef_a_req     = host_owns ? host_coef_a_req : coef_req;
    coef_a_we      = host_owns & host_coef_a_we;
    coef_a_addr    = host_owns ? host_coef_a_addr : coef_addr;
    coef_a_wdata   = host_coef_a_wdata;
    coef_a_wmask   = host_coef_a_wmask;

    coef_b_req     = host_owns ? host_coef_b_req : coef_req;
    coef_b_we      = host_owns & host_coef_b_we;
    coef_b_addr    = host_owns ? host_coef_b_addr : coef_addr;
    coef_b_wdata   = host_coef_b_wdata;
    coef_b_wmask   = host_coef_b_wmask;

    headroom_req   = host_owns ? host_headroom_req : engine_headroom_req;
    headroom_we    = host_owns ? host_headroom_we : engine_headroom_we;
    headroom_addr  = host_owns ? host_headroom_addr : engine_headroom_addr;
    headroom_wdata = host_owns ? host_headroom_wdata : engine_headroom_wdata;
    headroom_wmask = host_owns ? host_headroom_wmask : engine_headroom_wmask;

    bins_req       = host_owns ? host_bins_req : engine_bins_req;
    bins_we        = host_owns ? host_bins_we : engine_bins_we;
    bins_addr      = host_owns ? host_bins_addr : engine_bins_addr;
    bins_wdata     = host_owns ? host_bins_wdata : engine_bins_wdata;
    bins_wmask     = host_owns ? host_bins_wmask : engine_bins_wmask;

    sums_req       = host_owns ? host_sums_req : engine_sums_req;
    sums_we        = host_owns ? host_sums_we : engine_sums_we;
    sums_addr      = host_owns ? host_sums_addr : engine_sums_addr;
    sums_wdata     = host_owns ? host_sums_wdata : engine_sums_wdata;
    sums_wmask     = host_owns ? host_sums_wmask : engine_sums_wmask;

    desc_req       = host_owns ? host_desc_req : engine_desc_req;
    desc_we        = host_owns ? host_desc_we : engine_desc_we;
    desc_addr      = host_owns ? host_desc_addr : engine_desc_addr;
    desc_wdata     = host_owns ? host_desc_wdata : engine_desc_wdata;
    desc_wmask     = host_owns ? host_desc_wmask : engine_desc_wmask;

    pred_req       = host_owns ? host_pred_req : engine_pred_req;
    pred_we        = host_owns ? host_pred_we : engine_pred_we;
    pred_addr      = host_owns ? host_pred_addr : engine_pred_addr;
    pred_wdata     = host_owns ? host_pred_wdata : engine_pred_wdata;
    pred_wmask     = host_owns ? host_pred_wmask : engine_pred_wmask;
  end

  // Memories
  sram_1p_1024x64 u_coef_a (
    .clk        (clk),
    .rst_n      (chip_rst_n),
    .scan_en    (scan_en),
    .req        (coef_a_req),
    .we         (coef_a_we),
    .addr       (coef_a_addr),
    .wdata      (coef_a_wdata),
    .wmask      (coef_a_wmask),
    .rdata      (coef_a_rdata),
    .bist_en    (coef_a_bist_en),
    .bist_req   (coef_a_bist_req),
    .bist_we    (coef_a_bist_we),
    .bist_addr  (coef_a_bist_addr),
    .bist_wdata (coef_a_bist_wdata),
    .bist_wmask (coef_a_bist_wmask)
  );

  sram_1p_1024x32 u_coef_b (
    .clk        (clk),
    .rst_n      (chip_rst_n),
    .scan_en    (scan_en),
    .req        (coef_b_req),
    .we         (coef_b_we),
    .addr       (coef_b_addr),
    .wdata      (coef_b_wdata),
    .wmask      (coef_b_wmask),
    .rdata      (coef_b_rdata),
    .bist_en    (coef_b_bist_en),
    .bist_req   (coef_b_bist_req),
    .bist_we    (coef_b_bist_we),
    .bist_addr  (coef_b_bist_addr),
    .bist_wdata (coef_b_bist_wdata),
    .bist_wmask (coef_b_bist_wmask)
  );

  sram_1p_64x64 u_headroom (
    .clk        (clk),
    .rst_n      (chip_rst_n),
    .scan_en    (scan_en),
    .req        (headroom_req),
    .we         (headroom_we),
    .addr       (headroom_addr),
    .wdata      (headroom_wdata),
    .wmask      (headroom_wmask),
    .rdata      (headroom_rdata),
    .bist_en    (headroom_bist_en),
    .bist_req   (headroom_bist_req),
    .bist_we    (headroom_bist_we),
    .bist_addr  (headroom_bist_addr),
    .bist_wdata (headroom_bist_wdata),
    .bist_wmask (headroom_bist_wmask)
  );

  sram_1p_1024x64 u_bins (
    .clk        (clk),
    .rst_n      (chip_rst_n),
    .scan_en    (scan_en),
    .req        (bins_req),
    .we         (bins_we),
    .addr       (bins_addr),
    .wdata      (bins_wdata),
    .wmask      (bins_wmask),
    .rdata      (bins_rdata),
    .bist_en    (bins_bist_en),
    .bist_req   (bins_bist_req),
    .bist_we    (bins_bist_we),
    .bist_addr  (bins_bist_addr),
    .bist_wdata (bins_bist_wdata),
    .bist_wmask (bins_bist_wmask)
  );

  sram_1p_256x64 u_sums (
    .clk        (clk),
    .rst_n      (chip_rst_n),
    .scan_en    (scan_en),
    .req        (sums_req),
    .we         (sums_we),
    .addr       (sums_addr),
    .wdata      (sums_wdata),
    .wmask      (sums_wmask),
    .rdata      (sums_rdata),
    .bist_en    (sums_bist_en),
    .bist_req   (sums_bist_req),
    .bist_we    (sums_bist_we),
    .bist_addr  (sums_bist_addr),
    .bist_wdata (sums_bist_wdata),
    .bist_wmask (sums_bist_wmask)
  );

  sram_1p_64x64 u_desc (
    .clk        (clk),
    .rst_n      (chip_rst_n),
    .scan_en    (scan_en),
    .req        (desc_req),
    .we         (desc_we),
    .addr       (desc_addr),
    .wdata      (desc_wdata),
    .wmask      (desc_wmask),
    .rdata      (desc_rdata),
    .bist_en    (desc_bist_en),
    .bist_req   (desc_bist_req),
    .bist_we    (desc_bist_we),
    .bist_addr  (desc_bist_addr),
    .bist_wdata (desc_bist_wdata),
    .bist_wmask (desc_bist_wmask)
  );

  sram_1p_1024x32 u_pred (
    .clk        (clk),
    .rst_n      (chip_rst_n),
    .scan_en    (scan_en),
    .req        (pred_req),
    .we         (pred_we),
    .addr       (pred_addr),
    .wdata      (pred_wdata),
    .wmask      (pred_wmask),
    .rdata      (pred_rdata),
    .bist_en    (pred_bist_en),
    .bist_req   (pred_bist_req),
    .bist_we    (pred_bist_we),
    .bist_addr  (pred_bist_addr),
    .bist_wdata (pred_bist_wdata),
    .bist_wmask (pred_bist_wmask)
  );

  // South flags, alive through a core reset
  flags u_flags (
    .clk          (clk),
    .rst_n        (chip_rst_n),
    .link_frame   (link_frame),
    .veto         (veto),
    .alarm_in     (alarm_level),
    .ready_in     (ready_level),
    .tick_settled (tick_settled),
    .bist_done_in (bist_finished),
    .bist_fault   (bist_fault),
    .veto_n       (veto_n),
    .alarm        (alarm),
    .ready        (ready),
    .tick         (tick),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

endmodule
