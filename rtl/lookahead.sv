// Pulse look-ahead

module lookahead #(
  parameter int TAG_WIDTH = 13
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // Descriptors from the link receiver
  input  logic                 desc_valid,
  input  logic [7:0]           desc_seq,
  input  logic [191:0]         desc_amp,
  input  logic [11:0]          desc_offset,
  input  logic [11:0]          desc_duration,

  // Ticks
  input  logic                 tick_open,
  input  logic [15:0]          tick_number,

  // Control
  input  logic                 ready,
  input  logic                 clear_write,
  input  logic [9:0]           clear_address,
  input  logic [27:0]          limit,

  // Pulse job
  input  logic                 job_start,
  input  logic                 job_pulse,
  output logic                 pulse_ready,
  output logic [191:0]         pulse_vector,

  // Scores
  input  logic                 score_valid,
  input  logic [31:0]          score_total,
  input  logic [TAG_WIDTH-1:0] score_tag,

  // Mark ranges and veto
  input  logic [15:0]          head_tick_number,
  output logic                 head_in_range,
  input  logic                 blank_tick_valid,
  input  logic [15:0]          blank_tick_number,
  output logic                 desc_veto,

  // Status
  output logic [7:0]           queue,
  output logic                 last_desc_valid,
  output logic [3:0]           last_desc_reason,
  output logic [7:0]           last_desc_seq,
  output logic                 alarm_reject,

  // Bin reads, through the window unit
  output logic                 bins_req,
  output logic [9:0]           bins_addr,
  input  logic [63:0]          bins_rdata,
  input  logic [15:0]          zeroed_bins,

  // Descriptor slots (u_desc)
  output logic                 desc_req,
  output logic                 desc_we,
  output logic [5:0]           desc_addr,
  output logic [63:0]          desc_wdata,
  output logic [63:0]          desc_wmask,
  input  logic [63:0]          desc_rdata,

  // Per-tick scores of the pulses (u_pred)
  output logic                 pred_req,
  output logic                 pred_we,
  output logic [9:0]           pred_addr,
  output logic [31:0]          pred_wdata,
  output logic [31:0]          pred_wmask,
  input  logic [31:0]          pred_rdata,

  output logic                 busy
);

  localparam int NEAR      = 4;
  localparam int RANGES    = 4;
  localparam int TAG_PULSE = TAG_WIDTH - 1;
  localparam int TAG_LAST  = TAG_WIDTH - 2;
  localparam logic [27:0] BIN_FULL = 28'hFFFFFFF;
  localparam logic signed [33:0] LOWEST = {1'b1, 33'd0};

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    DECIDE,
    WRITE,
    SETUP
  } state_t;

  // Slots
  logic [7:0]  slot_occupied;
  logic [7:0]  slot_accepted;
  logic [15:0] slot_start [8];
  logic [15:0] slot_end [8];
  logic [4:0]  slot_gap [8];
  logic [7:0]  slot_retire;
  logic [2:0]  free_slot;
  logic        clear_start;

  // Jobs waiting, in arrival order
  logic [2:0]  waiting_slot [8];
  logic [2:0]  waiting_head;
  logic [2:0]  waiting_tail;
  logic [3:0]  waiting_count;

  // Descriptor that has arrived
  logic        arrived_in_tick;
  logic        arrival_pending;
  logic [7:0]  arrival_seq;
  logic [15:0] arrival_start;
  logic [15:0] arrival_end;
  logic [4:0]  arrival_gap;
  logic [3:0]  arrival_reason;

  // Controller
  state_t      state;
  logic [3:0]  step;
  logic [3:0]  reason;
  logic        reject_now;
  logic        claim_now;
  logic        setup_begin;

  // Slot scan, relative to the start tick of the reference pulse
  logic [15:0] reference_start;
  logic signed [15:0] reference_length;
  logic [4:0]  reference_gap;
  logic [2:0]  scan_index;
  logic        scan_valid;
  logic        scan_member;
  logic [2:0]  scan_slot;
  logic signed [15:0] scan_first;
  logic signed [15:0] scan_final;
  logic        compare_valid;
  logic        compare_member;
  logic [2:0]  compare_slot;
  logic        compare_overlap;
  logic        compare_near;
  logic signed [15:0] before_low_wide;
  logic signed [15:0] before_high_wide;
  logic signed [15:0] after_low_wide;
  logic signed [15:0] after_high_wide;
  logic [4:0]  compare_before_low;
  logic [4:0]  compare_before_high;
  logic [4:0]  compare_after_low;
  logic [4:0]  compare_after_high;
  logic        compare_useful;
  logic        found_overlap;
  logic [3:0]  found_near;

  // Loaded pulse job
  logic        job_loaded;
  logic [2:0]  job_slot;
  logic [15:0] job_first;
  logic [15:0] job_final;
  logic [4:0]  job_gap;
  logic [4:0]  job_inside;
  logic        job_skew;
  logic [2:0]  job_entry;
  logic [15:0] job_length;
  logic [2:0]  near_count;
  logic [2:0]  near_slot [NEAR];
  logic [4:0]  near_before_low [NEAR];
  logic [4:0]  near_before_high [NEAR];
  logic [4:0]  near_after_low [NEAR];
  logic [4:0]  near_after_high [NEAR];

  // Gather stage: store s(p) and read the queued scores of the point
  logic [2:0]  gather_count;
  logic [27:0] gather_score;
  logic        gather_saturated;
  logic [6:0]  gather_point;
  logic        gather_last;
  logic [27:0] gather_piece [NEAR];
  logic        score_pulse;
  logic [1:0]  pred_return;
  logic [1:0]  pred_index [2];

  // Bin reads, two bins an entry, nearest tick first
  logic        bins_active;
  logic [2:0]  bins_step;
  logic [6:0]  bins_point;
  logic [1:0]  bins_return;
  logic [2:0]  bins_entry [2];
  logic [27:0] bins_high;
  logic [27:0] bins_low;

  // Walk stage, one pair of ticks on each side per cycle
  logic        walk_active;
  logic [2:0]  walk_step;
  logic [27:0] walk_score;
  logic        walk_saturated;
  logic        walk_last;
  logic [27:0] walk_piece [NEAR];
  logic [4:0]  tick_before_high;
  logic [4:0]  tick_before_low;
  logic [4:0]  tick_after_first;
  logic [4:0]  tick_after_second;
  logic [4:0]  mirror_high;
  logic [4:0]  mirror_low;
  logic [27:0] before_high_value;
  logic [27:0] before_low_value;
  logic [27:0] piece_before_high;
  logic [27:0] piece_before_low;
  logic [27:0] piece_after_first;
  logic [27:0] piece_after_second;
  logic [27:0] piece_mirror_high;
  logic [27:0] piece_mirror_low;
  logic        in_high;
  logic        in_low;
  logic        in_second;

  // Element stage
  logic        element_valid;
  logic        element_first;
  logic        element_last;
  logic [27:0] element_score;
  logic        element_saturated;
  logic        element_job_last;
  logic signed [28:0] before_element [2];
  logic        before_middle [2];
  logic        before_side [2];
  logic signed [28:0] after_element [2];
  logic        after_side [2];
  logic        after_pivot [2];

  // Pair stage
  logic        pair_valid;
  logic        pair_first;
  logic        pair_last;
  logic [27:0] pair_score;
  logic        pair_saturated;
  logic        pair_job_last;
  logic signed [29:0] before_pair;
  logic signed [29:0] after_pair;
  logic signed [29:0] before_middle_second;
  logic signed [29:0] before_side_second;
  logic signed [29:0] after_side_second;
  logic signed [29:0] before_sum;
  logic signed [29:0] before_middle_best;
  logic signed [29:0] before_side_best;
  logic        before_middle_any;
  logic        before_side_any;
  logic signed [29:0] after_sum;
  logic signed [29:0] after_side_best;
  logic        after_side_any;
  logic signed [29:0] pivot_value;
  logic        pivot_hit;

  // Running sums and their largest prefixes
  logic        running_done;
  logic [27:0] running_score;
  logic        running_saturated;
  logic        running_job_last;
  logic signed [33:0] before_base;
  logic signed [33:0] after_base;
  logic signed [33:0] before_total;
  logic signed [33:0] before_middle_peak;
  logic signed [33:0] before_side_peak;
  logic signed [33:0] after_total;
  logic signed [33:0] after_side_peak;
  logic signed [33:0] after_pivot_total;
  logic signed [33:0] before_middle_candidate;
  logic signed [33:0] before_side_candidate;
  logic signed [33:0] after_side_candidate;

  // Bound
  logic        combine_valid;
  logic [27:0] combine_score;
  logic        combine_saturated;
  logic        combine_job_last;
  logic signed [33:0] combine_after;
  logic signed [34:0] combine_before;
  logic        top_valid;
  logic [27:0] top_score;
  logic        top_saturated;
  logic        top_job_last;
  logic signed [34:0] top_value;
  logic signed [35:0] bound;
  logic        check_valid;
  logic        check_over;
  logic        check_job_last;
  logic        violation;
  logic        decide_pending;
  logic        decide_veto;
  logic        decide_apply;

  // Latest descriptor
  logic        latest_waiting;
  logic [2:0]  latest_slot;

  // Mark ranges
  logic [RANGES-1:0] range_valid;
  logic [15:0] range_start [RANGES];
  logic [15:0] range_end [RANGES];
  logic [RANGES-1:0] range_retire;
  logic [RANGES-1:0] range_kept;
  logic        mark_now;
  logic [15:0] mark_start;
  logic [15:0] mark_end;
  logic [1:0]  mark_index;
  logic        mark_merge;
  logic [15:0] range_distance [RANGES];

  // Capture a descriptor and check rules 1 to 4 at once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrived_in_tick <= 1'b0;
    end else if (desc_valid) begin
      arrived_in_tick <= 1'b1;
    end else if (tick_open) begin
      arrived_in_tick <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_pending <= 1'b0;
    end else if (desc_valid) begin
      arrival_pending <= 1'b1;
    end else if (state == IDLE) begin
      arrival_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_valid) begin
      arrival_seq   <= desc_seq;
      arrival_start <= tick_number + 16'(desc_offset);
      arrival_gap   <= (desc_offset >= 12'd16) ? 5'd16 : 5'(desc_offset);
      if (desc_duration == 12'd0) begin
        arrival_end <= tick_number + 16'(desc_offset);
      end else begin
        arrival_end <= tick_number + 16'(desc_offset) + 16'(desc_duration) - 16'd1;
      end
      if (!ready) begin
        arrival_reason <= 4'd1;
      end else if (desc_duration == 12'd0) begin
        arrival_reason <= 4'd2;
      end else if (desc_offset < 12'd2) begin
        arrival_reason <= 4'd3;
      end else if (arrived_in_tick && !tick_open) begin
        arrival_reason <= 4'd4;
      end else begin
        arrival_reason <= 4'd0;
      end
    end
  end

  // Lowest free slot
  always_comb begin
    free_slot = '0;
    for (int slot = 7; slot >= 0; slot--) begin
      if (!slot_occupied[slot]) begin
        free_slot = 3'(slot);
      end
    end
  end

  // Retire queued pulses whose end tick has passed
  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      slot_retire[slot] = tick_open & slot_accepted[slot] & (signed'(tick_number - slot_end[slot]) > 16'sd0);
    end
  end

  // Check arrivals, write their slots, and set up the next pulse job
  assign setup_begin = (state == IDLE) & ~arrival_pending & ~desc_valid & ~job_loaded & ~decide_pending
                     & (waiting_count != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step  <= '0;
    end else begin
      step <= step + 4'd1;
      case (state)
        IDLE: begin
          step <= '0;
          if (arrival_pending) begin
            state <= (arrival_reason == 4'd0) ? CHECK : DECIDE;
          end else if (setup_begin) begin
            state <= SETUP;
          end
        end

        CHECK: begin
          if (step == 4'd10) begin
            state <= DECIDE;
          end
        end

        DECIDE: begin
          step  <= '0;
          state <= (reason == 4'd0) ? WRITE : IDLE;
        end

        WRITE: begin
          if (step == 4'd3) begin
            state <= IDLE;
          end
        end

        default: begin
          if (step == 4'd12) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Reason of an arrival, in the order of the rules
  always_comb begin
    if (arrival_reason != 4'd0) begin
      reason = arrival_reason;
    end else if (found_overlap) begin
      reason = 4'd5;
    end else if (slot_occupied == 8'hFF) begin
      reason = 4'd6;
    end else if (found_near > 4'd4) begin
      reason = 4'd7;
    end else begin
      reason = 4'd0;
    end
  end

  assign reject_now = (state == DECIDE) & (reason != 4'd0);
  assign claim_now  = (state == DECIDE) & (reason == 4'd0);

  // Reference of a scan: the arrival in CHECK, the loaded job in SETUP
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      reference_start  <= arrival_start;
      reference_length <= signed'(arrival_end - arrival_start);
      reference_gap    <= arrival_gap;
    end else if (state == SETUP && step == 4'd1) begin
      reference_start  <= job_first;
      reference_length <= signed'(job_final - job_first);
      reference_gap    <= job_gap;
    end
  end

  // Scan one slot per cycle. An arrival counts every occupied slot, and a job only the
  // queued pulses that its own job has decided before it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_valid <= 1'b0;
    end else begin
      scan_valid <= ((state == CHECK) & (step < 4'd8)) | ((state == SETUP) & (step >= 4'd2) & (step < 4'd10));
    end
  end

  assign scan_index = (state == SETUP) ? 3'(step - 4'd2) : step[2:0];

  always_ff @(posedge clk) begin
    scan_slot  <= scan_index;
    scan_first <= signed'(slot_start[scan_index] - reference_start);
    scan_final <= signed'(slot_end[scan_index] - reference_start);
    if (state == SETUP) begin
      scan_member <= slot_accepted[scan_index] & (scan_index != job_slot);
    end else begin
      scan_member <= slot_occupied[scan_index];
    end
  end

  // Overlap and nearness for the rules, and tick offsets for the bound. Offsets before
  // the pulse count back from its start tick, those after it count on from its end
  // tick, and the offsets before it stop short of the arrival tick.
  assign before_low_wide  = -scan_final;
  assign before_high_wide = -scan_first;
  assign after_low_wide   = scan_first - reference_length;
  assign after_high_wide  = scan_final - reference_length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= scan_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_slot        <= scan_slot;
    compare_member      <= scan_member;
    compare_overlap     <= (scan_first <= reference_length) & (scan_final >= 16'sd0);
    compare_near        <= ((scan_final >= -16'sd15) & (scan_first <= -16'sd1))
                         | ((scan_first <= reference_length + 16'sd15) & (scan_final >= reference_length + 16'sd1));
    compare_before_low  <= (before_low_wide < 16'sd1) ? 5'd1
                         : ((before_low_wide > 16'sd16) ? 5'd31 : 5'(before_low_wide));
    compare_before_high <= (before_high_wide < 16'sd0) ? 5'd0
                         : ((before_high_wide >= 16'(reference_gap)) ? reference_gap - 5'd1 : 5'(before_high_wide));
    compare_after_low   <= (after_low_wide < 16'sd1) ? 5'd1
                         : ((after_low_wide > 16'sd16) ? 5'd31 : 5'(after_low_wide));
    compare_after_high  <= (after_high_wide < 16'sd0) ? 5'd0
                         : ((after_high_wide > 16'sd15) ? 5'd15 : 5'(after_high_wide));
  end

  assign compare_useful = (compare_before_low <= compare_before_high) | (compare_after_low <= compare_after_high);

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      found_overlap <= 1'b0;
      found_near    <= '0;
    end else if (compare_valid && compare_member && state == CHECK) begin
      if (compare_overlap) begin
        found_overlap <= 1'b1;
      end
      if (compare_near) begin
        found_near <= found_near + 4'd1;
      end
    end
  end

  // Keep the queued pulses that share a window with the job
  always_ff @(posedge clk) begin
    if (state == SETUP && step == 4'd1) begin
      near_count <= '0;
      for (int near = 0; near < NEAR; near++) begin
        near_before_low[near]  <= 5'd31;
        near_before_high[near] <= 5'd0;
        near_after_low[near]   <= 5'd31;
        near_after_high[near]  <= 5'd0;
      end
    end else if (state == SETUP && compare_valid && compare_member && compare_useful && near_count < 3'(NEAR)) begin
      near_slot[near_count[1:0]]       <= compare_slot;
      near_before_low[near_count[1:0]]   <= compare_before_low;
      near_before_high[near_count[1:0]]  <= compare_before_high;
      near_after_low[near_count[1:0]]  <= compare_after_low;
      near_after_high[near_count[1:0]] <= compare_after_high;
      near_count                       <= near_count + 3'd1;
    end
  end

  // Jobs waiting, in arrival order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_head  <= '0;
      waiting_tail  <= '0;
      waiting_count <= '0;
    end else if (clear_start) begin
      waiting_head  <= '0;
      waiting_tail  <= '0;
      waiting_count <= '0;
    end else begin
      if (claim_now) begin
        waiting_tail <= waiting_tail + 3'd1;
      end
      if (setup_begin) begin
        waiting_head <= waiting_head + 3'd1;
      end
      waiting_count <= waiting_count + 4'(claim_now) - 4'(setup_begin);
    end
  end

  always_ff @(posedge clk) begin
    if (claim_now) begin
      waiting_slot[waiting_tail] <= free_slot;
    end
  end

  // Slot state. The pulse queue empties when a clear sequence starts.
  assign clear_start = clear_write & (clear_address == 10'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_occupied <= '0;
      slot_accepted <= '0;
    end else if (clear_start) begin
      slot_occupied <= '0;
      slot_accepted <= '0;
    end else begin
      slot_occupied <= slot_occupied & ~slot_retire;
      slot_accepted <= slot_accepted & ~slot_retire;
      if (claim_now) begin
        slot_occupied[free_slot] <= 1'b1;
      end
      if (decide_apply) begin
        if (decide_veto) begin
          slot_occupied[job_slot] <= 1'b0;
        end else begin
          slot_accepted[job_slot] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (claim_now) begin
      slot_start[free_slot] <= arrival_start;
      slot_end[free_slot]   <= arrival_end;
      slot_gap[free_slot]   <= arrival_gap;
    end
  end

  assign queue = slot_occupied;

  // Load the job at the head of the waiting list
  always_ff @(posedge clk) begin
    if (setup_begin) begin
      job_slot <= waiting_slot[waiting_head];
    end
    if (state == SETUP && step == 4'd0) begin
      job_first  <= slot_start[job_slot];
      job_final  <= slot_end[job_slot];
      job_gap    <= slot_gap[job_slot];
      job_length <= slot_end[job_slot] - slot_start[job_slot] + 16'd1;
    end
    if (state == SETUP && step == 4'd1) begin
      job_inside <= (job_length >= 16'd16) ? 5'd0 : 5'd16 - 5'(job_length);
      job_skew   <= ~job_first[0];
      job_entry  <= 3'((job_first - 16'd1 - {15'd0, ~job_first[0]}) >> 1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_loaded  <= 1'b0;
      pulse_ready <= 1'b0;
    end else if (clear_start) begin
      job_loaded  <= 1'b0;
      pulse_ready <= 1'b0;
    end else begin
      if (setup_begin) begin
        job_loaded <= 1'b1;
      end else if (decide_apply) begin
        job_loaded <= 1'b0;
      end
      if (state == SETUP && step == 4'd12) begin
        pulse_ready <= 1'b1;
      end else if (job_start && job_pulse) begin
        pulse_ready <= 1'b0;
      end
    end
  end

  // Read the amplitudes back during the setup
  always_ff @(posedge clk) begin
    if (state == SETUP) begin
      case (step)
        4'd4: begin
          pulse_vector[63:0] <= desc_rdata;
        end
        4'd5: begin
          pulse_vector[127:64] <= desc_rdata;
        end
        4'd6: begin
          pulse_vector[191:128] <= desc_rdata;
        end
        default: begin
        end
      endcase
    end
  end

  // Write a claimed slot, or read one back during the setup
  always_comb begin
    desc_req   = 1'b0;
    desc_we    = 1'b0;
    desc_addr  = {job_slot, 1'b0, step[1:0] - 2'd2};
    desc_wmask = '1;
    case (step[1:0])
      2'd0: begin
        desc_wdata = desc_amp[63:0];
      end
      2'd1: begin
        desc_wdata = desc_amp[127:64];
      end
      2'd2: begin
        desc_wdata = desc_amp[191:128];
      end
      default: begin
        desc_wdata = {24'd0, arrival_seq, arrival_end, arrival_start};
      end
    endcase
    if (state == WRITE) begin
      desc_req  = 1'b1;
      desc_we   = 1'b1;
      desc_addr = {waiting_slot[waiting_tail - 3'd1], 1'b0, step[1:0]};
    end else if (state == SETUP && step >= 4'd2 && step < 4'd5) begin
      desc_req = 1'b1;
    end
  end

  // Gather the score of a point and the queued scores that share its windows
  assign score_pulse = score_valid & score_tag[TAG_PULSE];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_count <= '0;
    end else if (score_pulse) begin
      gather_count <= 3'd1;
    end else if (gather_count != 3'd0) begin
      gather_count <= gather_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (score_pulse) begin
      gather_score     <= (score_total[31:28] != 4'd0) ? BIN_FULL : score_total[27:0];
      gather_saturated <= (score_total[31:28] != 4'd0);
      gather_point     <= score_tag[6:0];
      gather_last      <= score_tag[TAG_LAST];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pred_return <= '0;
    end else begin
      pred_return <= {pred_return[0], (gather_count >= 3'd1) & (gather_count <= 3'd4)};
    end
  end

  always_ff @(posedge clk) begin
    pred_index[0] <= 2'(gather_count - 3'd1);
    pred_index[1] <= pred_index[0];
    if (pred_return[1]) begin
      gather_piece[pred_index[1]] <= pred_rdata[27:0];
    end
  end

  // Read the queued scores, then store s(p)
  always_comb begin
    pred_req   = 1'b0;
    pred_we    = 1'b0;
    pred_wmask = '1;
    pred_wdata = {4'd0, gather_score};
    pred_addr  = {job_slot, gather_point};
    if (clear_write) begin
      pred_req   = 1'b1;
      pred_we    = 1'b1;
      pred_addr  = clear_address;
      pred_wdata = '0;
    end else if (gather_count >= 3'd1 && gather_count <= 3'd4) begin
      pred_req  = (3'(gather_count - 3'd1) < near_count);
      pred_addr = {near_slot[2'(gather_count - 3'd1)], gather_point};
    end else if (gather_count == 3'd5) begin
      pred_req = 1'b1;
      pred_we  = 1'b1;
    end
  end

  // Read the bins of the point, one entry a cycle, from the tick before the start down
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bins_active <= 1'b0;
      bins_step   <= '0;
      bins_return <= '0;
    end else begin
      bins_return <= {bins_return[0], bins_active};
      if (gather_count == 3'd4) begin
        bins_active <= 1'b1;
        bins_step   <= '0;
      end else if (bins_active) begin
        bins_step <= bins_step + 3'd1;
        if (bins_step == 3'd7) begin
          bins_active <= 1'b0;
        end
      end
    end
  end

  // A bin of a blanked tick reads as zero until a pass writes it again
  always_ff @(posedge clk) begin
    if (gather_count == 3'd4) begin
      bins_point <= gather_point;
    end
    bins_entry[0] <= job_entry - bins_step;
    bins_entry[1] <= bins_entry[0];
    if (bins_return[1]) begin
      bins_high <= zeroed_bins[2 * bins_entry[1] + 1] ? 28'd0 : bins_rdata[59:32];
      bins_low  <= zeroed_bins[2 * bins_entry[1]] ? 28'd0 : bins_rdata[27:0];
    end
  end

  assign bins_req  = bins_active;
  assign bins_addr = {bins_point, job_entry - bins_step};

  // Hand the point over to the walk once every queued score is in
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_step   <= '0;
    end else if (gather_count == 3'd7) begin
      walk_active <= 1'b1;
      walk_step   <= '0;
    end else if (walk_active) begin
      walk_step <= walk_step + 3'd1;
      if (walk_step == 3'd7) begin
        walk_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gather_count == 3'd7) begin
      walk_score     <= gather_score;
      walk_saturated <= gather_saturated;
      walk_last      <= gather_last;
      for (int near = 0; near < NEAR; near++) begin
        walk_piece[near] <= gather_piece[near];
      end
    end
  end

  // Tick offsets of this step: two ticks before the pulse (the nearer one in the odd
  // slot), their mirrors after it for the windows that hold the whole pulse, and two
  // ticks after it
  assign tick_before_high  = 5'(job_skew) + {1'b0, walk_step, 1'b0};
  assign tick_before_low   = tick_before_high + 5'd1;
  assign tick_after_first  = {1'b0, walk_step, 1'b1};
  assign tick_after_second = {1'b0, walk_step, 1'b1} + 5'd1;
  assign mirror_high     = job_inside - tick_before_high + 5'd1;
  assign mirror_low      = job_inside - tick_before_low + 5'd1;

  always_comb begin
    piece_before_high   = '0;
    piece_before_low    = '0;
    piece_after_first   = '0;
    piece_after_second  = '0;
    piece_mirror_high = '0;
    piece_mirror_low  = '0;
    for (int near = 0; near < NEAR; near++) begin
      if (tick_before_high >= near_before_low[near] && tick_before_high <= near_before_high[near]) begin
        piece_before_high = piece_before_high | walk_piece[near];
      end
      if (tick_before_low >= near_before_low[near] && tick_before_low <= near_before_high[near]) begin
        piece_before_low = piece_before_low | walk_piece[near];
      end
      if (tick_after_first >= near_after_low[near] && tick_after_first <= near_after_high[near]) begin
        piece_after_first = piece_after_first | walk_piece[near];
      end
      if (tick_after_second >= near_after_low[near] && tick_after_second <= near_after_high[near]) begin
        piece_after_second = piece_after_second | walk_piece[near];
      end
      if (mirror_high >= near_after_low[near] && mirror_high <= near_after_high[near]) begin
        piece_mirror_high = piece_mirror_high | walk_piece[near];
      end
      if (mirror_low >= near_after_low[near] && mirror_low <= near_after_high[near]) begin
        piece_mirror_low = piece_mirror_low | walk_piece[near];
      end
    end
  end

  // Bins are measured up to the arrival tick, queued scores stand in after it
  assign before_high_value = (tick_before_high >= job_gap) ? bins_high : piece_before_high;
  assign before_low_value  = (tick_before_low >= job_gap) ? bins_low : piece_before_low;
  assign in_high           = (tick_before_high != 5'd0) & (tick_before_high <= 5'd15);
  assign in_low            = (tick_before_low != 5'd0) & (tick_before_low <= 5'd15);
  assign in_second         = (tick_after_second <= 5'd15);

  // Form the change that each tick makes to a window of sixteen pulse ticks. A tick
  // before the pulse, up to the middle offset, replaces the tick after it that mirrors
  // it, so those windows hold the whole pulse. Beyond that offset, and after the
  // pulse, a tick replaces one tick of the pulse.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element_valid <= 1'b0;
    end else begin
      element_valid <= walk_active;
    end
  end

  always_ff @(posedge clk) begin
    element_first     <= (walk_step == 3'd0);
    element_last      <= (walk_step == 3'd7);
    element_score     <= walk_score;
    element_saturated <= walk_saturated;
    element_job_last  <= walk_last;

    before_element[0] <= !in_high ? 29'sd0
                       : 29'(before_high_value)
                       - 29'((tick_before_high <= job_inside) ? piece_mirror_high : walk_score);
    before_element[1] <= !in_low ? 29'sd0
                       : 29'(before_low_value)
                       - 29'((tick_before_low <= job_inside) ? piece_mirror_low : walk_score);
    before_middle[0]  <= in_high & (tick_before_high <= job_inside);
    before_middle[1]  <= in_low & (tick_before_low <= job_inside);
    before_side[0]    <= in_high & (tick_before_high >= job_inside);
    before_side[1]    <= in_low & (tick_before_low >= job_inside);

    // The first tick after the pulse is at most 15, so it always lies in the window
    after_element[0]  <= 29'(piece_after_first) - 29'(walk_score);
    after_element[1]  <= in_second ? 29'(piece_after_second) - 29'(walk_score) : 29'sd0;
    after_side[0]     <= (tick_after_first >= job_inside);
    after_side[1]     <= in_second & (tick_after_second >= job_inside);
    after_pivot[0]    <= (tick_after_first == job_inside);
    after_pivot[1]    <= in_second & (tick_after_second == job_inside);
  end

  // Sum each pair, and find the larger of its two prefixes that are candidates. The
  // second tick counts in the best prefix when it alone is a candidate, or when both
  // are and it adds to the sum.
  assign before_pair          = 30'(before_element[0]) + 30'(before_element[1]);
  assign after_pair           = 30'(after_element[0]) + 30'(after_element[1]);
  assign before_middle_second = (before_middle[1] && (!before_middle[0] || before_element[1] > 29'sd0))
                              ? 30'(before_element[1]) : 30'sd0;
  assign before_side_second   = (before_side[1] && (!before_side[0] || before_element[1] > 29'sd0))
                              ? 30'(before_element[1]) : 30'sd0;
  assign after_side_second    = (after_side[1] && (!after_side[0] || after_element[1] > 29'sd0))
                              ? 30'(after_element[1]) : 30'sd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= element_valid;
    end
  end

  always_ff @(posedge clk) begin
    pair_first     <= element_first;
    pair_last      <= element_last;
    pair_score     <= element_score;
    pair_saturated <= element_saturated;
    pair_job_last  <= element_job_last;

    before_sum         <= before_pair;
    before_middle_best <= 30'(before_element[0]) + before_middle_second;
    before_side_best   <= 30'(before_element[0]) + before_side_second;
    before_middle_any  <= before_middle[0] | before_middle[1];
    before_side_any    <= before_side[0] | before_side[1];

    after_sum       <= after_pair;
    after_side_best <= 30'(after_element[0]) + after_side_second;
    after_side_any  <= after_side[0] | after_side[1];

    pivot_hit   <= after_pivot[0] | after_pivot[1];
    pivot_value <= after_pivot[0] ? 30'(after_element[0]) : after_pair;
  end

  // Run both sums and keep their largest prefixes. The middle peak starts at zero, the
  // window that ends just after the pulse.
  assign before_base             = pair_first ? 34'sd0 : before_total;
  assign after_base              = pair_first ? 34'sd0 : after_total;
  assign before_middle_candidate = before_base + 34'(before_middle_best);
  assign before_side_candidate   = before_base + 34'(before_side_best);
  assign after_side_candidate    = after_base + 34'(after_side_best);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_done <= 1'b0;
    end else begin
      running_done <= pair_valid & pair_last;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      running_score     <= pair_score;
      running_saturated <= pair_saturated;
      running_job_last  <= pair_job_last;
      before_total      <= before_base + 34'(before_sum);
      after_total       <= after_base + 34'(after_sum);

      if (before_middle_any && before_middle_candidate > (pair_first ? 34'sd0 : before_middle_peak)) begin
        before_middle_peak <= before_middle_candidate;
      end else if (pair_first) begin
        before_middle_peak <= 34'sd0;
      end

      if (before_side_any && (pair_first || before_side_candidate > before_side_peak)) begin
        before_side_peak <= before_side_candidate;
      end else if (pair_first) begin
        before_side_peak <= LOWEST;
      end

      if (after_side_any && (pair_first || after_side_candidate > after_side_peak)) begin
        after_side_peak <= after_side_candidate;
      end else if (pair_first) begin
        after_side_peak <= LOWEST;
      end

      if (pivot_hit) begin
        after_pivot_total <= after_base + 34'(pivot_value);
      end else if (pair_first) begin
        after_pivot_total <= 34'sd0;
      end
    end
  end

  // Bound: sixteen ticks of the pulse plus the largest change that any window makes.
  // A window that starts before the pulse first takes the ticks after it up to the
  // middle offset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      combine_valid <= 1'b0;
      top_valid     <= 1'b0;
      check_valid   <= 1'b0;
    end else begin
      combine_valid <= running_done;
      top_valid     <= combine_valid;
      check_valid   <= top_valid;
    end
  end

  always_ff @(posedge clk) begin
    combine_score     <= running_score;
    combine_saturated <= running_saturated;
    combine_job_last  <= running_job_last;
    combine_after     <= after_side_peak;
    combine_before    <= 35'(after_pivot_total)
                       + 35'((before_middle_peak > before_side_peak) ? before_middle_peak : before_side_peak);

    top_score     <= combine_score;
    top_saturated <= combine_saturated;
    top_job_last  <= combine_job_last;
    top_value     <= (combine_before > 35'(combine_after)) ? combine_before : 35'(combine_after);

    check_over     <= (bound > 36'(limit)) | top_saturated;
    check_job_last <= top_job_last;
  end

  assign bound = 36'({top_score, 4'd0}) + 36'(top_value);

  // Decide the pulse after its last point, and apply it while no arrival is decided
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      violation      <= 1'b0;
      decide_pending <= 1'b0;
      decide_veto    <= 1'b0;
    end else begin
      if (job_start && job_pulse) begin
        violation <= 1'b0;
      end else if (check_valid && check_over) begin
        violation <= 1'b1;
      end
      if (check_valid && check_job_last) begin
        decide_pending <= 1'b1;
        decide_veto    <= violation | check_over;
      end else if (decide_apply) begin
        decide_pending <= 1'b0;
      end
    end
  end

  assign decide_apply = decide_pending & (state != DECIDE);

  // Latch the veto and mark the ticks of a rejected or vetoed pulse
  assign mark_now     = reject_now | (decide_apply & decide_veto);
  assign mark_start   = reject_now ? arrival_start : job_first;
  assign mark_end     = reject_now ? arrival_end : job_final;
  assign desc_veto    = mark_now;
  assign alarm_reject = reject_now;

  // Empty a range once the blanking stage has passed its end
  always_comb begin
    for (int range = 0; range < RANGES; range++) begin
      range_retire[range]   = blank_tick_valid & range_valid[range]
                            & (signed'(blank_tick_number - range_end[range]) >= 16'sd0);
      range_kept[range]     = range_valid[range] & ~range_retire[range];
      range_distance[range] = (signed'(mark_start - range_start[range]) < 16'sd0) ? range_start[range] - mark_start
                                                                                   : mark_start - range_start[range];
    end
  end

  // Take a free range, or merge with the range whose start is nearest
  always_comb begin
    mark_index = '0;
    mark_merge = 1'b1;
    for (int range = RANGES - 1; range >= 0; range--) begin
      if (!range_kept[range]) begin
        mark_index = 2'(range);
        mark_merge = 1'b0;
      end
    end
    if (mark_merge) begin
      for (int range = 1; range < RANGES; range++) begin
        if (range_distance[range] < range_distance[mark_index]) begin
          mark_index = 2'(range);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_valid <= '0;
      for (int range = 0; range < RANGES; range++) begin
        range_start[range] <= '0;
        range_end[range]   <= '0;
      end
    end else begin
      range_valid <= range_kept;
      if (mark_now) begin
        range_valid[mark_index] <= 1'b1;
        if (!mark_merge || signed'(mark_start - range_start[mark_index]) < 16'sd0) begin
          range_start[mark_index] <= mark_start;
        end
        if (!mark_merge || signed'(mark_end - range_end[mark_index]) > 16'sd0) begin
          range_end[mark_index] <= mark_end;
        end
      end
    end
  end

  // Test the head of the verdict queue against the ranges, a cycle ahead of its use
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_in_range <= 1'b0;
    end else begin
      head_in_range <= 1'b0;
      for (int range = 0; range < RANGES; range++) begin
        if (range_valid[range] && signed'(head_tick_number - range_start[range]) >= 16'sd0
            && signed'(range_end[range] - head_tick_number) >= 16'sd0) begin
          head_in_range <= 1'b1;
        end
      end
    end
  end

  // Report the latest descriptor, with reason 15 until its job has decided
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_desc_valid  <= 1'b0;
      last_desc_reason <= '0;
      last_desc_seq    <= '0;
      latest_waiting   <= 1'b0;
      latest_slot      <= '0;
    end else if (state == DECIDE) begin
      last_desc_valid  <= 1'b1;
      last_desc_reason <= (reason == 4'd0) ? 4'd15 : reason;
      last_desc_seq    <= arrival_seq;
      latest_waiting   <= (reason == 4'd0);
      latest_slot      <= free_slot;
    end else if (decide_apply && latest_waiting && latest_slot == job_slot) begin
      last_desc_reason <= decide_veto ? 4'd8 : 4'd0;
      latest_waiting   <= 1'b0;
    end
  end

  assign busy = arrival_pending | (state != IDLE) | (waiting_count != 4'd0) | job_loaded | decide_pending
              | (gather_count != 3'd0) | bins_active | (bins_return != 2'd0) | walk_active | element_valid
              | pair_valid | running_done | combine_valid | top_valid | check_valid;

  // Scores of a pulse job come at least eight cycles apart
  assert property (@(posedge clk) disable iff (!rst_n) !score_pulse || (gather_count == 3'd0));

  // Rule 7 keeps the queued pulses that share a window with a job to four
  assert property (@(posedge clk) disable iff (!rst_n)
    !(state == SETUP && compare_valid && compare_member && compare_useful) || (near_count < 3'(NEAR)));

endmodule
