// Pulse look-ahead

module lookahead #(
  parameter int LANES     = 4,
  parameter int TAG_WIDTH = 12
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
  input  logic                 run,
  input  logic                 clear_busy,
  input  logic                 clear_write,
  input  logic [9:0]           clear_address,
  input  logic [27:0]          limit,

  // Pulse job
  input  logic                 job_start,
  input  logic                 job_pulse,
  output logic                 pulse_request,
  output logic [191:0]         pulse_vector,
  output logic [15:0]          pulse_arrival,
  output logic [15:0]          pulse_start,

  // Scores and A(p)
  input  logic                 score_valid,
  input  logic [31:0]          score_total,
  input  logic [TAG_WIDTH-1:0] score_tag,
  input  logic                 pulse_sum_valid,
  input  logic [28:0]          pulse_sum,

  // Mark range and veto
  input  logic                 blank_tick_valid,
  input  logic [15:0]          blank_tick_number,
  output logic                 mark_valid,
  output logic [15:0]          mark_start,
  output logic [15:0]          mark_end,
  output logic                 desc_veto,

  // Status
  output logic [7:0]           queue,
  output logic                 last_desc_valid,
  output logic [3:0]           last_desc_reason,
  output logic [7:0]           last_desc_seq,
  output logic                 alarm_reject,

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

  output logic                 job_busy,
  output logic                 busy
);

  localparam int POINTS   = 32 * LANES;
  localparam int DEPTH    = 3;
  localparam int JOB_LAST = 11;
  localparam logic [27:0] BIN_FULL = 28'hFFFFFFF;

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    SCAN,
    DECIDE,
    WRITE,
    SETUP
  } state_t;

  // Slots
  logic [7:0]  slot_occupied;
  logic [7:0]  slot_accepted;
  logic [15:0] slot_start [8];
  logic [15:0] slot_end [8];
  logic [15:0] previous_tick;
  logic [7:0]  slot_retire;
  logic [2:0]  free_slot;
  logic        slot_claim;
  logic        slot_decide;

  // Descriptor that has arrived
  logic        arrived_in_tick;
  logic        arrival_pending;
  logic [7:0]  arrival_seq;
  logic [15:0] arrival_tick;
  logic [15:0] arrival_start;
  logic [15:0] arrival_end;
  logic [15:0] arrival_relative_end;
  logic [4:0]  arrival_spread;
  logic [3:0]  arrival_reason;
  logic [15:0] offset_end;

  // Pulse that passed the rules and waits for its job
  logic        pending_valid;
  logic        pending_newest;
  logic [2:0]  pending_slot;
  logic [15:0] pending_tick;
  logic [15:0] pending_relative_end;
  logic [4:0]  pending_spread;

  // Pulse of the loaded job
  logic        job_loaded;
  logic        job_newest;
  logic [2:0]  job_slot;
  logic [15:0] job_end;
  logic [4:0]  job_spread;
  logic [7:0]  job_seq;
  logic [2:0]  near_slot [4];
  logic [3:0]  near_count [4];
  logic [2:0]  near_total;

  // Controller
  state_t      state;
  logic        scan_setup;
  logic [3:0]  step;
  logic [2:0]  reason;

  // Scan references, relative to the arrival tick
  logic signed [15:0] reference_start;
  logic signed [15:0] reference_end;
  logic signed [15:0] reference_near_low;
  logic signed [15:0] reference_before_low;
  logic signed [15:0] reference_after_high;
  logic [15:0] reference_tick;
  logic signed [15:0] prepare_start;
  logic signed [15:0] prepare_end;

  // Scan pipeline
  logic        scan_a_valid;
  logic        scan_a_member;
  logic [2:0]  scan_a_slot;
  logic signed [15:0] scan_a_start;
  logic signed [15:0] scan_a_end;
  logic        scan_b_valid;
  logic        scan_b_member;
  logic [2:0]  scan_b_slot;
  logic        scan_b_before;
  logic        scan_b_after;
  logic        scan_b_near;
  logic signed [15:0] scan_b_low;
  logic signed [15:0] scan_b_high;
  logic signed [15:0] scan_b_length;
  logic        scan_overlap;
  logic [3:0]  scan_near;

  // Prefetch of the queued scores
  logic        prefetch_active;
  logic [6:0]  prefetch_point;
  logic [1:0]  prefetch_op;
  logic [2:0]  prefetch_ops;
  logic [1:0]  reserved;
  logic        op_first;
  logic        op_last;
  logic        op_read;
  logic        op_fire;
  logic        pred_write;
  logic [1:0]  return_valid;
  logic [1:0]  return_first;
  logic [1:0]  return_last;
  logic [1:0]  return_read;
  logic [3:0]  return_count [2];
  logic        product_valid;
  logic        product_first;
  logic        product_last;
  logic [31:0] product_value;
  logic [30:0] product_clamped;
  logic [30:0] accumulate;
  logic        record_valid;
  logic [30:0] record_value;
  logic [30:0] queue_value [DEPTH];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [1:0]  queue_count;

  // Bound pipeline
  logic        stage1_valid;
  logic [6:0]  stage1_index;
  logic        stage1_last;
  logic [31:0] stage1_score;
  logic [30:0] stage1_queued;
  logic        stage2_valid;
  logic [6:0]  stage2_index;
  logic        stage2_last;
  logic        stage2_saturated;
  logic [27:0] stage2_bin;
  logic [28:0] stage2_own;
  logic [31:0] stage2_partial;
  logic [27:0] own_bin;
  logic [32:0] own_product;
  logic        stage3_valid;
  logic        stage3_last;
  logic        stage3_over;
  logic        violation;
  logic        decide_valid;
  logic        decide_veto;
  logic signed [33:0] margin;

  // Outcome events
  logic        reject_now;
  logic        veto_now;
  logic        mark_now;
  logic [15:0] mark_new_start;
  logic [15:0] mark_new_end;

  // Check rules 1 to 4 at arrival
  assign offset_end = 16'(desc_offset) + 16'(desc_duration) - 16'd1;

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
    end else if (state == PREPARE && !scan_setup) begin
      arrival_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_valid) begin
      arrival_seq    <= desc_seq;
      arrival_tick   <= tick_number;
      arrival_start  <= tick_number + 16'(desc_offset);
      arrival_spread <= (desc_duration >= 12'd16) ? 5'd16 : 5'(desc_duration);
      if (desc_duration == 12'd0) begin
        arrival_end          <= tick_number + 16'(desc_offset);
        arrival_relative_end <= 16'(desc_offset);
      end else begin
        arrival_end          <= tick_number + offset_end;
        arrival_relative_end <= offset_end;
      end
      if (!(run && !clear_busy)) begin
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

  // Retire pulses whose end tick has passed
  assign previous_tick = tick_number - 16'd1;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      slot_retire[slot] = tick_open & slot_accepted[slot] & (slot_end[slot] == previous_tick);
    end
  end

  // Check arrivals and load the next pulse job
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      scan_setup <= 1'b0;
      step       <= '0;
    end else begin
      case (state)
        IDLE: begin
          step <= '0;
          if (arrival_pending) begin
            state      <= PREPARE;
            scan_setup <= 1'b0;
          end else if (pending_valid && !job_loaded) begin
            state      <= PREPARE;
            scan_setup <= 1'b1;
          end
        end

        PREPARE: begin
          state <= (scan_setup || arrival_reason == 4'd0) ? SCAN : DECIDE;
          step  <= '0;
        end

        SCAN: begin
          step <= step + 4'd1;
          if (step == 4'd10) begin
            state <= scan_setup ? IDLE : DECIDE;
          end
        end

        DECIDE: begin
          if (!decide_valid) begin
            state <= (reason == 3'd0) ? WRITE : IDLE;
          end
          step <= '0;
        end

        WRITE: begin
          step <= step + 4'd1;
          if (step == 4'd3) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Reason of a scanned arrival, in the order of the rules. A pulse that still
  // waits for its job holds the only pending place, so a second one is refused
  // as a full queue rather than lose its slot. The budget of jobs per tick keeps
  // this from happening in operation.
  always_comb begin
    if (arrival_reason != 4'd0) begin
      reason = arrival_reason[2:0];
    end else if (scan_overlap) begin
      reason = 3'd5;
    end else if (slot_occupied == 8'hFF || pending_valid) begin
      reason = 3'd6;
    end else if (scan_near > 4'd4) begin
      reason = 3'd7;
    end else begin
      reason = 3'd0;
    end
  end

  // Reference of the scan
  assign prepare_start = scan_setup ? signed'(slot_start[pending_slot] - pending_tick) : signed'(arrival_start - arrival_tick);
  assign prepare_end   = scan_setup ? signed'(pending_relative_end) : signed'(arrival_relative_end);

  always_ff @(posedge clk) begin
    if (state == PREPARE) begin
      reference_tick       <= scan_setup ? pending_tick : arrival_tick;
      reference_start      <= prepare_start;
      reference_end        <= prepare_end;
      reference_near_low   <= prepare_start - 16'sd15;
      reference_after_high <= prepare_end + 16'sd15;
      reference_before_low <= (prepare_start < 16'sd16) ? 16'sd1 : prepare_start - 16'sd15;
    end
  end

  // Scan one slot per cycle, relative to the arrival tick
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_a_valid <= 1'b0;
    end else begin
      scan_a_valid <= (state == SCAN) & (step < 4'd8);
    end
  end

  always_ff @(posedge clk) begin
    scan_a_slot   <= step[2:0];
    scan_a_member <= scan_setup ? slot_accepted[step[2:0]] : slot_occupied[step[2:0]];
    scan_a_start  <= 16'(slot_start[step[2:0]] - reference_tick);
    scan_a_end    <= 16'(slot_end[step[2:0]] - reference_tick);
  end

  // Find the side of the pulse and clip its near ticks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_b_valid <= 1'b0;
    end else begin
      scan_b_valid <= scan_a_valid;
    end
  end

  always_ff @(posedge clk) begin
    scan_b_slot   <= scan_a_slot;
    scan_b_member <= scan_a_member;
    scan_b_before <= scan_a_end < reference_start;
    scan_b_after  <= scan_a_start > reference_end;
    scan_b_near   <= ((scan_a_end < reference_start) && (scan_a_end >= reference_near_low))
                   || ((scan_a_start > reference_end) && (scan_a_start <= reference_after_high));
    if (scan_a_end < reference_start) begin
      scan_b_low  <= (scan_a_start > reference_before_low) ? scan_a_start : reference_before_low;
      scan_b_high <= scan_a_end;
    end else begin
      scan_b_low  <= scan_a_start;
      scan_b_high <= (scan_a_end < reference_after_high) ? scan_a_end : reference_after_high;
    end
  end

  assign scan_b_length = scan_b_high - scan_b_low + 16'sd1;

  // Collect rules 5 and 7
  always_ff @(posedge clk) begin
    if (state == PREPARE) begin
      scan_overlap <= 1'b0;
      scan_near    <= '0;
    end else if (scan_b_valid && scan_b_member) begin
      if (!scan_b_before && !scan_b_after) begin
        scan_overlap <= 1'b1;
      end
      if (scan_b_near) begin
        scan_near <= scan_near + 4'd1;
      end
    end
  end

  // Keep the near list of the loaded job apart from arrival checks
  always_ff @(posedge clk) begin
    if (state == PREPARE && scan_setup) begin
      near_total <= '0;
    end else if (scan_setup && scan_b_valid && scan_b_member && (scan_b_before || scan_b_after) && scan_b_length > 16'sd0 && near_total < 3'd4) begin
      near_slot[near_total[1:0]]  <= scan_b_slot;
      near_count[near_total[1:0]] <= scan_b_length[3:0];
      near_total                  <= near_total + 3'd1;
    end
  end

  // Outcome of an arrival
  assign reject_now = (state == DECIDE) & ~decide_valid & (reason != 3'd0);
  assign slot_claim = (state == DECIDE) & ~decide_valid & (reason == 3'd0);

  // Pulse waiting for its job
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid  <= 1'b0;
      pending_newest <= 1'b0;
    end else begin
      if (slot_claim) begin
        pending_valid <= 1'b1;
      end else if (state == PREPARE && scan_setup) begin
        pending_valid <= 1'b0;
      end
      if (desc_valid) begin
        pending_newest <= 1'b0;
      end else if (slot_claim) begin
        pending_newest <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_claim) begin
      pending_slot         <= free_slot;
      pending_tick         <= arrival_tick;
      pending_relative_end <= arrival_relative_end;
      pending_spread       <= arrival_spread;
    end
  end

  // Slot state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_occupied <= '0;
      slot_accepted <= '0;
    end else begin
      slot_occupied <= slot_occupied & ~slot_retire;
      slot_accepted <= slot_accepted & ~slot_retire;
      if (slot_claim) begin
        slot_occupied[free_slot] <= 1'b1;
      end
      if (slot_decide) begin
        if (decide_veto) begin
          slot_occupied[job_slot] <= 1'b0;
        end else begin
          slot_accepted[job_slot] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_claim) begin
      slot_start[free_slot] <= arrival_start;
      slot_end[free_slot]   <= arrival_end;
    end
  end

  assign queue = slot_occupied;

  // Load the next job
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_loaded    <= 1'b0;
      job_newest    <= 1'b0;
      pulse_request <= 1'b0;
    end else begin
      if (state == PREPARE && scan_setup) begin
        job_loaded <= 1'b1;
        job_newest <= pending_newest & ~desc_valid;
      end else if (desc_valid) begin
        job_newest <= 1'b0;
      end
      if (state == SCAN && scan_setup && step == 4'd10) begin
        pulse_request <= 1'b1;
      end else if (job_start && job_pulse) begin
        pulse_request <= 1'b0;
      end
      if (slot_decide) begin
        job_loaded <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == PREPARE && scan_setup) begin
      job_slot      <= pending_slot;
      job_end       <= slot_end[pending_slot];
      job_spread    <= pending_spread;
      pulse_arrival <= pending_tick;
      pulse_start   <= slot_start[pending_slot];
    end
  end

  // Read the amplitudes back during the scan
  always_ff @(posedge clk) begin
    if (state == SCAN && scan_setup) begin
      case (step)
        4'd2: begin
          pulse_vector[63:0] <= desc_rdata;
        end
        4'd3: begin
          pulse_vector[127:64] <= desc_rdata;
        end
        4'd4: begin
          pulse_vector[191:128] <= desc_rdata;
        end
        4'd5: begin
          job_seq <= desc_rdata[39:32];
        end
        default: begin
        end
      endcase
    end
  end

  // Write a claimed slot, or read one back during a setup scan
  always_comb begin
    desc_req   = 1'b0;
    desc_we    = 1'b0;
    desc_addr  = {pending_slot, step[2:0]};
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
      desc_req = 1'b1;
      desc_we  = 1'b1;
    end else if (state == SCAN && scan_setup && step < 4'd4) begin
      desc_req  = 1'b1;
      desc_addr = {job_slot, step[2:0]};
    end
  end

  // Prefetch the scores of the near pulses, point by point
  assign prefetch_ops = (near_total == 3'd0) ? 3'd1 : near_total;
  assign op_first     = (prefetch_op == 2'd0);
  assign op_last      = (3'(prefetch_op) == prefetch_ops - 3'd1);
  assign op_read      = (near_total != 3'd0);
  assign op_fire      = prefetch_active & (~op_first | (reserved < 2'(DEPTH))) & ~(op_read & pred_write);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_active <= 1'b0;
      prefetch_point  <= '0;
      prefetch_op     <= '0;
    end else if (job_start && job_pulse) begin
      prefetch_active <= 1'b1;
      prefetch_point  <= '0;
      prefetch_op     <= '0;
    end else if (op_fire) begin
      prefetch_op <= prefetch_op + 2'd1;
      if (op_last) begin
        prefetch_op    <= '0;
        prefetch_point <= prefetch_point + 7'd1;
        if (int'(prefetch_point) == POINTS - 1) begin
          prefetch_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 2'(op_fire & op_first) - 2'(score_valid & job_pulse);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[0], op_fire};
    end
  end

  always_ff @(posedge clk) begin
    return_first    <= {return_first[0], op_first};
    return_last     <= {return_last[0], op_last};
    return_read     <= {return_read[0], op_read};
    return_count[0] <= near_count[prefetch_op];
    return_count[1] <= return_count[0];
  end

  // Weight each queued score by its count of near ticks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      record_valid  <= 1'b0;
    end else begin
      product_valid <= return_valid[1];
      record_valid  <= product_valid & product_last;
    end
  end

  always_ff @(posedge clk) begin
    product_first <= return_first[1];
    product_last  <= return_last[1];
    product_value <= return_read[1] ? 32'(pred_rdata[27:0]) * 32'(return_count[1]) : 32'd0;
  end

  assign product_clamped = (product_value > 32'h10000000) ? 31'h10000000 : 31'(product_value);
  assign record_value    = accumulate;

  always_ff @(posedge clk) begin
    if (product_valid) begin
      accumulate <= (product_first ? 31'd0 : accumulate) + product_clamped;
    end
  end

  // Record queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      if (record_valid) begin
        queue_write <= (queue_write == 2'(DEPTH - 1)) ? 2'd0 : queue_write + 2'd1;
      end
      if (score_valid && job_pulse) begin
        queue_read <= (queue_read == 2'(DEPTH - 1)) ? 2'd0 : queue_read + 2'd1;
      end
      queue_count <= queue_count + 2'(record_valid) - 2'(score_valid & job_pulse);
    end
  end

  always_ff @(posedge clk) begin
    if (record_valid) begin
      queue_value[queue_write] <= record_value;
    end
  end

  // Bound A(p) + Q(p) + s(p) min(D, 16), each term saturated at 2^28
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= score_valid & job_pulse;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (score_valid) begin
      stage1_index  <= score_tag[6:0];
      stage1_last   <= score_tag[JOB_LAST];
      stage1_score  <= score_total;
      stage1_queued <= queue_value[queue_read];
    end
  end

  assign own_bin     = (stage1_score >= 32'(BIN_FULL)) ? BIN_FULL : stage1_score[27:0];
  assign own_product = 33'(own_bin) * 33'(job_spread);

  always_ff @(posedge clk) begin
    stage2_index     <= stage1_index;
    stage2_last      <= stage1_last;
    stage2_saturated <= (stage1_score >= 32'(BIN_FULL));
    stage2_bin       <= own_bin;
    stage2_own       <= (own_product > 33'h10000000) ? 29'h10000000 : 29'(own_product);
    stage2_partial   <= 32'(pulse_sum) + 32'(stage1_queued);
  end

  assign margin = 34'(limit) - 34'(stage2_partial) - 34'(stage2_own);

  always_ff @(posedge clk) begin
    stage3_last <= stage2_last;
    stage3_over <= margin[33] | stage2_saturated;
  end

  // Store s(p) in the slot of the pulse
  assign pred_write = stage2_valid | clear_write;

  always_comb begin
    pred_req   = pred_write | (op_fire & op_read);
    pred_we    = pred_write;
    pred_wmask = '1;
    if (clear_write) begin
      pred_addr  = clear_address;
      pred_wdata = '0;
    end else if (stage2_valid) begin
      pred_addr  = {job_slot, stage2_index};
      pred_wdata = {4'd0, stage2_bin};
    end else begin
      pred_addr  = {near_slot[prefetch_op], prefetch_point};
      pred_wdata = '0;
    end
  end

  // Decide the pulse after its last point
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      violation    <= 1'b0;
      decide_valid <= 1'b0;
      decide_veto  <= 1'b0;
    end else begin
      if (job_start && job_pulse) begin
        violation <= 1'b0;
      end else if (stage3_valid && stage3_over) begin
        violation <= 1'b1;
      end
      decide_valid <= stage3_valid & stage3_last;
      decide_veto  <= violation | (stage3_valid & stage3_over);
    end
  end

  assign slot_decide = decide_valid;
  assign veto_now    = decide_valid & decide_veto;

  // Latch the veto and mark the ticks of a rejected or vetoed pulse
  assign mark_now       = reject_now | veto_now;
  assign mark_new_start = decide_valid ? pulse_start : arrival_start;
  assign mark_new_end   = decide_valid ? job_end : arrival_end;
  assign desc_veto      = mark_now;
  assign alarm_reject   = reject_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_valid <= 1'b0;
      mark_start <= '0;
      mark_end   <= '0;
    end else if (mark_now) begin
      mark_valid <= 1'b1;
      if (!mark_valid || signed'(mark_new_start - mark_start) < 16'sd0) begin
        mark_start <= mark_new_start;
      end
      if (!mark_valid || signed'(mark_new_end - mark_end) > 16'sd0) begin
        mark_end <= mark_new_end;
      end
    end else if (mark_valid && blank_tick_valid) begin
      if (signed'(blank_tick_number - mark_end) >= 16'sd0) begin
        mark_valid <= 1'b0;
      end else if (signed'(blank_tick_number - mark_start) >= 16'sd0) begin
        mark_start <= blank_tick_number + 16'd1;
      end
    end
  end

  // Report the latest descriptor, and never an older one after it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_desc_valid  <= 1'b0;
      last_desc_reason <= '0;
      last_desc_seq    <= '0;
    end else if (reject_now) begin
      last_desc_valid  <= 1'b1;
      last_desc_reason <= 4'(reason);
      last_desc_seq    <= arrival_seq;
    end else if (decide_valid && job_newest) begin
      last_desc_valid  <= 1'b1;
      last_desc_reason <= decide_veto ? 4'd8 : 4'd0;
      last_desc_seq    <= job_seq;
    end
  end

  assign job_busy = prefetch_active | (reserved != 2'd0) | (return_valid != 2'd0) | product_valid | record_valid
                  | stage1_valid | stage2_valid | stage3_valid | decide_valid;
  assign busy     = job_busy | arrival_pending | (state != IDLE) | pending_valid | job_loaded;

  // Invariants
  assert property (@(posedge clk) disable iff (!rst_n) !(score_valid && job_pulse) || (queue_count != 2'd0));
  assert property (@(posedge clk) disable iff (!rst_n) !stage1_valid || pulse_sum_valid);
  assert property (@(posedge clk) disable iff (!rst_n) !(reject_now && reason == 3'd6) || slot_occupied == 8'hFF);
  assert property (@(posedge clk) disable iff (!rst_n) !(scan_setup && scan_b_valid && scan_b_member && (scan_b_before || scan_b_after) && scan_b_length > 16'sd0) || (near_total < 3'd4));

endmodule
