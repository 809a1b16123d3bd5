// Host registers and memory windows

module regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  // Host requests
  input  logic        host_req,
  input  logic        host_we,
  input  logic [14:0] host_addr,
  input  logic [31:0] host_wdata,
  output logic [31:0] host_rdata,
  output logic        host_refused,
  output logic        host_done,

  // Control
  output logic        run,
  output logic        core_reset,
  output logic [27:0] limit,
  output logic        veto_clear,
  output logic        worst_clear,
  output logic [6:0]  probe_point,
  output logic        bist_start,
  output logic        ready,
  output logic        alarm,
  output logic        host_owns,

  // Engine status
  input  logic        veto,
  input  logic        blanking,
  input  logic        clear_busy,
  input  logic        engine_idle,
  input  logic        zero_sweep,
  input  logic [15:0] tick_number,
  input  logic [11:0] worst_tick,
  input  logic [7:0]  queue,
  input  logic        last_desc_valid,
  input  logic [3:0]  last_desc_reason,
  input  logic [7:0]  last_desc_seq,
  input  logic [15:0] early_count,
  input  logic [31:0] probe_sum,
  input  logic [31:0] probe_score,

  // Alarm events
  input  logic        crc_error,
  input  logic        frame_error,
  input  logic        alarm_reject,
  input  logic        alarm_dominance,
  input  logic        alarm_late,

  // Self-test
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [7:0]  bist_fail,

  // Memory windows
  output logic        host_coef_a_req,
  output logic        host_coef_a_we,
  output logic [9:0]  host_coef_a_addr,
  output logic [63:0] host_coef_a_wdata,
  output logic [63:0] host_coef_a_wmask,
  input  logic [63:0] coef_a_rdata,

  output logic        host_coef_b_req,
  output logic        host_coef_b_we,
  output logic [9:0]  host_coef_b_addr,
  output logic [31:0] host_coef_b_wdata,
  output logic [31:0] host_coef_b_wmask,
  input  logic [31:0] coef_b_rdata,

  output logic        host_headroom_req,
  output logic        host_headroom_we,
  output logic [5:0]  host_headroom_addr,
  output logic [63:0] host_headroom_wdata,
  output logic [63:0] host_headroom_wmask,
  input  logic [63:0] headroom_rdata,

  output logic        host_bins_req,
  output logic        host_bins_we,
  output logic [9:0]  host_bins_addr,
  output logic [63:0] host_bins_wdata,
  output logic [63:0] host_bins_wmask,
  input  logic [63:0] bins_rdata,

  output logic        host_sums_req,
  output logic        host_sums_we,
  output logic [7:0]  host_sums_addr,
  output logic [63:0] host_sums_wdata,
  output logic [63:0] host_sums_wmask,
  input  logic [63:0] sums_rdata,

  output logic        host_desc_req,
  output logic        host_desc_we,
  output logic [5:0]  host_desc_addr,
  output logic [63:0] host_desc_wdata,
  output logic [63:0] host_desc_wmask,
  input  logic [63:0] desc_rdata,

  output logic        host_pred_req,
  output logic        host_pred_we,
  output logic [9:0]  host_pred_addr,
  output logic [31:0] host_pred_wdata,
  output logic [31:0] host_pred_wmask,
  input  logic [31:0] pred_rdata
);

  localparam logic [31:0] CHIP_ID = 32'h5341_524D;

  localparam logic [3:0] ADDR_ID          = 4'h0;
  localparam logic [3:0] ADDR_CTRL        = 4'h1;
  localparam logic [3:0] ADDR_STATUS      = 4'h2;
  localparam logic [3:0] ADDR_VETO_CLEAR  = 4'h3;
  localparam logic [3:0] ADDR_ALARM       = 4'h4;
  localparam logic [3:0] ADDR_LIMIT       = 4'h5;
  localparam logic [3:0] ADDR_TICK        = 4'h6;
  localparam logic [3:0] ADDR_WORST_TICK  = 4'h7;
  localparam logic [3:0] ADDR_QUEUE       = 4'h8;
  localparam logic [3:0] ADDR_LAST_DESC   = 4'h9;
  localparam logic [3:0] ADDR_BIST        = 4'hA;
  localparam logic [3:0] ADDR_EVENTS      = 4'hB;
  localparam logic [3:0] ADDR_EARLY       = 4'hC;
  localparam logic [3:0] ADDR_PROBE_POINT = 4'hD;
  localparam logic [3:0] ADDR_PROBE_SUM   = 4'hE;
  localparam logic [3:0] ADDR_PROBE_SCORE = 4'hF;

  // Memories in window order
  localparam int COEF_A   = 0;
  localparam int COEF_B   = 1;
  localparam int BINS     = 2;
  localparam int SUMS     = 3;
  localparam int HEADROOM = 4;
  localparam int DESC     = 5;
  localparam int PRED     = 6;

  logic        core_reset_bit;
  logic [4:0]  alarm_bits;
  logic        event_refused;
  logic        event_bist_refused;
  logic        bist_busy_seen;
  logic        clear_pending;
  logic        core_in_reset;
  logic        stopped;
  logic        clear_running;
  logic        engine_busy;

  // Decode
  logic        is_register;
  logic [3:0]  register_index;
  logic        is_core_register;
  logic [6:0]  window_hit;
  logic        is_window;
  logic        coef_spare;
  logic [9:0]  entry;
  logic        refused;
  logic        write_ok;
  logic        read_ok;
  logic        control_write;
  logic        control_taken;
  logic        run_start;
  logic        bist_request;
  logic        bist_allowed;
  logic [31:0] register_value;

  // Window pipeline
  logic        window_we;
  logic [9:0]  window_addr;
  logic [31:0] window_wdata;
  logic        window_half;
  logic [6:0]  window_req;
  logic [1:0]  read_wait;
  logic [6:0]  read_select;
  logic        read_half;
  logic [63:0] read_entry;

  // Find the target of a request
  assign is_register    = (host_addr[14:4] == 11'd0);
  assign register_index = host_addr[3:0];

  assign is_core_register = is_register && (register_index == ADDR_TICK || register_index == ADDR_WORST_TICK
                         || register_index == ADDR_QUEUE || register_index == ADDR_LAST_DESC
                         || register_index == ADDR_EARLY || register_index == ADDR_PROBE_SUM
                         || register_index == ADDR_PROBE_SCORE);

  assign window_hit[COEF_A]   = (host_addr[14:12] == 3'b001) && !host_addr[1];
  assign window_hit[COEF_B]   = (host_addr[14:12] == 3'b001) && (host_addr[1:0] == 2'd2);
  assign window_hit[BINS]     = (host_addr[14:11] == 4'b0100);
  assign window_hit[SUMS]     = (host_addr[14:9] == 6'b010100);
  assign window_hit[HEADROOM] = (host_addr[14:7] == 8'b01010100);
  assign window_hit[DESC]     = (host_addr[14:7] == 8'b01010101);
  assign window_hit[PRED]     = (host_addr[14:10] == 5'b01011);

  assign coef_spare = (host_addr[14:12] == 3'b001) && (host_addr[1:0] == 2'd3);
  assign is_window  = (|window_hit) | coef_spare;

  // Find the entry of a window address
  always_comb begin
    entry = {1'b0, host_addr[9:1]};
    if (window_hit[COEF_A] || window_hit[COEF_B] || coef_spare) begin
      entry = host_addr[11:2];
    end else if (window_hit[BINS]) begin
      entry = host_addr[10:1];
    end else if (window_hit[PRED]) begin
      entry = host_addr[9:0];
    end
  end

  // Refuse what the core cannot serve now
  assign core_in_reset = core_reset_bit | ~core_rst_n;
  assign stopped       = ~run & ~core_in_reset & engine_idle & ~zero_sweep & ~clear_busy & ~bist_busy;

  assign refused = (is_core_register & core_in_reset)
                 | (is_register & (register_index == ADDR_LIMIT) & host_we & ~stopped)
                 | (is_window & ~stopped);

  assign write_ok = host_req & host_we & ~refused;
  assign read_ok  = host_req & ~host_we & ~refused;

  // Ignore run and core_reset while a self-test runs
  assign control_write = write_ok & is_register & (register_index == ADDR_CTRL);
  assign control_taken = control_write & ~bist_busy;
  assign run_start     = control_taken & host_wdata[0] & ~run;

  // Start a self-test only from a held core reset that the same write keeps
  assign bist_request = control_write & host_wdata[2];
  assign bist_allowed = core_reset_bit & host_wdata[1] & ~bist_busy;

  // Write the control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run            <= 1'b0;
      core_reset_bit <= 1'b0;
      limit          <= '0;
      probe_point    <= '0;
      bist_busy_seen <= 1'b0;
    end else begin
      bist_busy_seen <= bist_busy;
      if (control_taken) begin
        run            <= host_wdata[0];
        core_reset_bit <= host_wdata[1];
      end
      if (bist_busy_seen && !bist_busy) begin
        run <= 1'b0;
      end
      if (write_ok && is_register && register_index == ADDR_LIMIT) begin
        limit <= host_wdata[27:0];
      end
      if (write_ok && is_register && register_index == ADDR_PROBE_POINT) begin
        probe_point <= host_wdata[6:0];
      end
    end
  end

  // Hold the core in reset through a self-test. One flip-flop drives the reset, so two
  // sources that turn in the same cycle cannot pulse it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset <= 1'b0;
    end else if (control_taken) begin
      core_reset <= host_wdata[1];
    end else begin
      core_reset <= core_reset_bit | bist_busy;
    end
  end

  // Raise the pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      veto_clear  <= 1'b0;
      worst_clear <= 1'b0;
      bist_start  <= 1'b0;
    end else begin
      veto_clear  <= write_ok & is_register & (register_index == ADDR_VETO_CLEAR) & host_wdata[0];
      worst_clear <= write_ok & is_register & (register_index == ADDR_WORST_TICK);
      bist_start  <= bist_request & bist_allowed;
    end
  end

  // Set and clear the alarm and event bits, a set winning over a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alarm_bits         <= '0;
      event_refused      <= 1'b0;
      event_bist_refused <= 1'b0;
    end else begin
      if (write_ok && is_register && register_index == ADDR_ALARM) begin
        alarm_bits <= (alarm_bits & ~host_wdata[4:0]) | {alarm_late, alarm_dominance, alarm_reject, frame_error, crc_error};
      end else begin
        alarm_bits <= alarm_bits | {alarm_late, alarm_dominance, alarm_reject, frame_error, crc_error};
      end
      if (write_ok && is_register && register_index == ADDR_EVENTS) begin
        event_refused      <= (event_refused & ~host_wdata[0]) | (host_req & refused);
        event_bist_refused <= (event_bist_refused & ~host_wdata[1]) | (bist_request & ~bist_allowed);
      end else begin
        event_refused      <= event_refused | (host_req & refused);
        event_bist_refused <= event_bist_refused | (bist_request & ~bist_allowed);
      end
    end
  end

  assign alarm = |alarm_bits;

  // Hold ready low from a start until the clear that it starts has ended. The engine
  // raises clear_busy some cycles after it sees run rise, and ready must not pulse
  // in between.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
    end else begin
      clear_pending <= run_start | (clear_pending & run & ~clear_busy);
    end
  end

  assign ready = run & ~core_in_reset & ~bist_busy & ~clear_busy & ~clear_pending;

  // Report the engine only while the core is out of reset
  assign clear_running = (clear_busy | clear_pending) & ~core_in_reset;
  assign engine_busy   = (~engine_idle | zero_sweep) & ~core_in_reset;

  // Grant the memories to the host while the engine is stopped
  // Keep the grant for an access already taken. A descriptor that arrives while
  // run is 0 clears engine_idle for a few cycles without using a memory, and the
  // access issued in the cycle after its request must still reach the memory.
  assign host_owns = stopped | (|window_req);

  // Select the register to read
  always_comb begin
    register_value = 32'd0;
    case (register_index)
      ADDR_ID:          register_value = CHIP_ID;
      ADDR_CTRL:        register_value = {30'd0, core_reset_bit, run};
      ADDR_STATUS:      register_value = {22'd0, engine_busy, core_in_reset, blanking, |bist_fail, bist_done, bist_busy, clear_running, ready, alarm, veto};
      ADDR_ALARM:       register_value = {27'd0, alarm_bits};
      ADDR_LIMIT:       register_value = {4'd0, limit};
      ADDR_TICK:        register_value = {16'd0, tick_number};
      ADDR_WORST_TICK:  register_value = {20'd0, worst_tick};
      ADDR_QUEUE:       register_value = {24'd0, queue};
      ADDR_LAST_DESC:   register_value = {last_desc_valid, 19'd0, last_desc_reason, last_desc_seq};
      ADDR_BIST:        register_value = {22'd0, bist_busy, bist_done, bist_fail};
      ADDR_EVENTS:      register_value = {30'd0, event_bist_refused, event_refused};
      ADDR_EARLY:       register_value = {16'd0, early_count};
      ADDR_PROBE_POINT: register_value = {25'd0, probe_point};
      ADDR_PROBE_SUM:   register_value = probe_sum;
      ADDR_PROBE_SCORE: register_value = probe_score;
      default:          register_value = 32'd0;
    endcase
  end

  // Issue window accesses one cycle after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_req <= '0;
    end else begin
      window_req <= (write_ok | read_ok) ? window_hit : 7'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (host_req) begin
      window_we    <= host_we;
      window_addr  <= entry;
      window_wdata <= host_wdata;
      window_half  <= host_addr[0] & ~window_hit[PRED];
    end
  end

  assign host_coef_a_req   = window_req[COEF_A];
  assign host_coef_a_we    = window_we;
  assign host_coef_a_addr  = window_addr;
  assign host_coef_a_wdata = {window_wdata, window_wdata};
  assign host_coef_a_wmask = window_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  assign host_coef_b_req   = window_req[COEF_B];
  assign host_coef_b_we    = window_we;
  assign host_coef_b_addr  = window_addr;
  assign host_coef_b_wdata = window_wdata;
  assign host_coef_b_wmask = {32{1'b1}};

  assign host_bins_req   = window_req[BINS];
  assign host_bins_we    = window_we;
  assign host_bins_addr  = window_addr;
  assign host_bins_wdata = {window_wdata, window_wdata};
  assign host_bins_wmask = host_coef_a_wmask;

  assign host_sums_req   = window_req[SUMS];
  assign host_sums_we    = window_we;
  assign host_sums_addr  = window_addr[7:0];
  assign host_sums_wdata = {window_wdata, window_wdata};
  assign host_sums_wmask = host_coef_a_wmask;

  assign host_headroom_req   = window_req[HEADROOM];
  assign host_headroom_we    = window_we;
  assign host_headroom_addr  = window_addr[5:0];
  assign host_headroom_wdata = {window_wdata, window_wdata};
  assign host_headroom_wmask = host_coef_a_wmask;

  assign host_desc_req   = window_req[DESC];
  assign host_desc_we    = window_we;
  assign host_desc_addr  = window_addr[5:0];
  assign host_desc_wdata = {window_wdata, window_wdata};
  assign host_desc_wmask = host_coef_a_wmask;

  assign host_pred_req   = window_req[PRED];
  assign host_pred_we    = window_we;
  assign host_pred_addr  = window_addr;
  assign host_pred_wdata = window_wdata;
  assign host_pred_wmask = {32{1'b1}};

  // Wait for read data, two cycles after the memory takes the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait   <= '0;
      read_select <= '0;
    end else begin
      read_wait <= {read_wait[0], |(window_req & ~{7{window_we}})};
      if (|window_req) begin
        read_select <= window_req;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|window_req) begin
      read_half <= window_half;
    end
  end

  always_comb begin
    read_entry = 64'd0;
    case (1'b1)
      read_select[COEF_A]:   read_entry = coef_a_rdata;
      read_select[COEF_B]:   read_entry = {32'd0, coef_b_rdata};
      read_select[BINS]:     read_entry = bins_rdata;
      read_select[SUMS]:     read_entry = sums_rdata;
      read_select[HEADROOM]: read_entry = headroom_rdata;
      read_select[DESC]:     read_entry = desc_rdata;
      read_select[PRED]:     read_entry = {32'd0, pred_rdata};
      default:               read_entry = 64'd0;
    endcase
  end

  // Check that one access runs at a time
  always @(posedge clk) begin
    if (rst_n && $past(rst_n) && host_req) begin
      assert (read_wait == 2'd0 && window_req == 7'd0);
    end
  end

  // Answer the host
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_done    <= 1'b0;
      host_refused <= 1'b0;
      host_rdata   <= '0;
    end else begin
      host_done <= (host_req & ~(read_ok & (|window_hit))) | read_wait[1];
      if (host_req) begin
        host_refused <= refused;
        host_rdata   <= (read_ok & is_register) ? register_value : 32'd0;
      end else if (read_wait[1]) begin
        host_rdata <= read_half ? read_entry[63:32] : read_entry[31:0];
      end
    end
  end

endmodule
