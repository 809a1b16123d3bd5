// Sliding windows, carried sums and clear sequence

module window #(
  parameter int LANES     = 4,
  parameter int TAG_WIDTH = 13
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // Control
  input  logic                 run,
  input  logic                 engine_idle,
  input  logic [27:0]          limit,

  // Tick job
  input  logic                 job_start,
  input  logic                 job_tick,
  input  logic [3:0]           job_bin,
  input  logic                 last_node_start,
  input  logic [15:0]          void_bins,
  output logic [3:0]           point_gap,

  // Scores
  input  logic                 score_valid,
  input  logic [31:0]          score_total,
  input  logic [TAG_WIDTH-1:0] score_tag,

  // Results of a tick job
  output logic                 item_valid,
  output logic [1:0]           item_kind,
  output logic                 item_ok,
  output logic                 item_last,

  // Probe
  input  logic [6:0]           probe_point,
  output logic [31:0]          probe_sum,
  output logic [31:0]          probe_score,

  // Bin reads of the pulse job
  input  logic                 pulse_bins_req,
  input  logic [9:0]           pulse_bins_addr,
  output logic [15:0]          zeroed_bins,

  // Clear sequence
  output logic                 start,
  output logic                 clear_busy,
  output logic                 zero_sweep,
  output logic                 clear_write,
  output logic [9:0]           clear_address,

  // Bins (u_bins)
  output logic                 bins_req,
  output logic                 bins_we,
  output logic [9:0]           bins_addr,
  output logic [63:0]          bins_wdata,
  output logic [63:0]          bins_wmask,
  input  logic [63:0]          bins_rdata,

  // Window and carried sums (u_sums)
  output logic                 sums_req,
  output logic                 sums_we,
  output logic [7:0]           sums_addr,
  output logic [63:0]          sums_wdata,
  output logic [63:0]          sums_wmask,
  input  logic [63:0]          sums_rdata,

  // Largest carried sums of the nodes and the root (u_headroom)
  output logic                 headroom_req,
  output logic                 headroom_we,
  output logic [5:0]           headroom_addr,
  output logic [63:0]          headroom_wdata,
  output logic [63:0]          headroom_wmask,
  input  logic [63:0]          headroom_rdata,

  output logic                 busy
);

  localparam int POINTS     = 32 * LANES;
  localparam int NODE_SIZE  = 2 * LANES;
  localparam int DEPTH      = 3;
  localparam int KIND_POINT = 0;
  localparam int KIND_NODE  = 1;
  localparam int KIND_ROOT  = 2;
  localparam int TAG_PULSE  = TAG_WIDTH - 1;
  localparam int TAG_LAST   = TAG_WIDTH - 2;
  localparam int ROW_CYCLES = 24 / LANES;
  localparam logic [27:0] BIN_FULL = 28'hFFFFFFF;

  // Job parameters
  logic [3:0]  tick_bin;
  logic [3:0]  next_bin;
  logic [2:0]  entry_here;

  // Plan of the pass: entries read for every point
  logic [15:0] pass_void;
  logic [15:0] tick_half;
  logic [15:0] next_half;
  logic [15:0] subtract_set;
  logic [15:0] keep_set;
  logic [7:0]  subtract_entries;
  logic [7:0]  keep_entries;
  logic [3:0]  subtract_reads;
  logic [3:0]  keep_reads;
  logic [4:0]  point_cycles;
  logic        plan_armed;
  logic        plan_ready;
  logic        recount;
  logic [7:0]  read_entries;
  logic [15:0] minus_halves;
  logic [15:0] plus_halves;
  logic        next_void;

  // Prefetch sequencer
  logic        prefetch_active;
  logic [1:0]  prefetch_kind;
  logic [6:0]  prefetch_item;
  logic        prefetch_op;
  logic [7:0]  prefetch_left;
  logic [7:0]  op_set;
  logic [1:0]  reserved;
  logic        op_first;
  logic        op_last;
  logic        op_point;
  logic        op_fire;
  logic [2:0]  op_entry;

  // Read returns
  logic [1:0]  return_valid;
  logic [1:0]  return_first;
  logic [1:0]  return_last;
  logic [1:0]  return_point;
  logic [2:0]  return_entry [2];
  logic [27:0] return_low;
  logic [27:0] return_high;
  logic [1:0]  return_minus;
  logic [1:0]  return_plus;
  logic [33:0] return_change;
  logic [31:0] assemble_value;
  logic [33:0] assemble_change;
  logic [27:0] assemble_next;
  logic        finalize_valid;

  // Record queue
  logic [31:0] queue_value [DEPTH];
  logic [33:0] queue_change [DEPTH];
  logic [27:0] queue_next [DEPTH];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [1:0]  queue_count;
  logic [31:0] record_value;
  logic [33:0] record_change;
  logic [27:0] record_next;
  logic        score_tick;

  // Compute pipeline
  logic        stage1_valid;
  logic [1:0]  stage1_kind;
  logic [6:0]  stage1_index;
  logic        stage1_last;
  logic [31:0] stage1_score;
  logic [27:0] stage1_bin;
  logic        stage1_saturated;
  logic [31:0] stage1_value;
  logic [33:0] stage1_change;
  logic [27:0] stage1_next;

  logic        stage2_valid;
  logic [1:0]  stage2_kind;
  logic [6:0]  stage2_index;
  logic        stage2_last;
  logic [31:0] stage2_score;
  logic [27:0] stage2_bin;
  logic        stage2_saturated;
  logic [32:0] stage2_sum;
  logic [27:0] stage2_next;

  logic        stage3_valid;
  logic        stage3_item;
  logic        stage3_ok;
  logic [1:0]  stage3_kind;
  logic [6:0]  stage3_index;
  logic        stage3_last;
  logic [31:0] stage3_score;
  logic [27:0] stage3_bin;
  logic        stage3_saturated;
  logic [31:0] stage3_sum;
  logic [31:0] stage3_carried;

  logic        stage4_valid;
  logic        stage4_cross;
  logic [6:0]  stage4_index;
  logic        stage4_last;
  logic [27:0] stage4_bin;
  logic [31:0] stage4_sum;
  logic [31:0] stage4_carried;

  // Zero sweep after a stop
  logic        sweep_busy;
  logic [9:0]  sweep_address;
  logic        sweep_last;
  logic        sweep_write;

  // Carried-sum maxima
  logic [31:0] node_maximum;
  logic [31:0] root_maximum;
  logic        node_first;
  logic        node_last;
  logic        node_write;
  logic [3:0]  node_write_index;
  logic        root_write;

  // Clear sequence
  logic        run_seen;
  logic        clear_armed;
  logic        clear_last;
  logic        write_bins;
  logic        write_sums;
  logic        write_headroom;

  // Latch the bin of the tick being scored
  always_ff @(posedge clk) begin
    if (job_start && job_tick) begin
      tick_bin <= job_bin;
    end
  end

  assign next_bin   = tick_bin + 4'd1;
  assign entry_here = tick_bin[3:1];
  assign tick_half  = 16'd1 << tick_bin;
  assign next_half  = 16'd1 << next_bin;

  // Take the bins to zero as the job starts its last node. The tick's own bin is
  // rewritten by this pass, and a bin that already reads as zero is off the sums.
  always_ff @(posedge clk) begin
    if (last_node_start) begin
      pass_void <= void_bins & ~tick_half & ~zeroed_bins;
    end
  end

  // Plan the reads of each point. Either subtract the old bin and the bins to zero from
  // the stored window sum, or add up the bins that stay, whichever reads fewer entries.
  // Bins that read as zero are neither read nor counted.
  assign subtract_set = (pass_void | tick_half | next_half) & ~zeroed_bins;
  assign keep_set     = ~(pass_void | tick_half | zeroed_bins);

  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      subtract_entries[entry] = subtract_set[2 * entry] | subtract_set[2 * entry + 1];
      keep_entries[entry]     = keep_set[2 * entry] | keep_set[2 * entry + 1] | (3'(entry) == entry_here);
    end
    subtract_reads = '0;
    keep_reads     = '0;
    for (int entry = 0; entry < 8; entry++) begin
      subtract_reads = subtract_reads + 4'(subtract_entries[entry]);
      keep_reads     = keep_reads + 4'(keep_entries[entry]);
    end
  end

  assign point_cycles = 5'((keep_reads < subtract_reads) ? keep_reads : subtract_reads) + 5'd1;

  // Hold the plan for the rest of the pass, and open the points once it is set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_armed <= 1'b0;
      plan_ready <= 1'b0;
    end else if (job_start && job_tick) begin
      plan_armed <= 1'b0;
      plan_ready <= 1'b0;
    end else begin
      plan_armed <= last_node_start;
      if (plan_armed) begin
        plan_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (plan_armed) begin
      recount      <= keep_reads < subtract_reads;
      read_entries <= (keep_reads < subtract_reads) ? keep_entries : subtract_entries;
      minus_halves <= (keep_reads < subtract_reads) ? 16'd0 : ((pass_void | tick_half) & ~zeroed_bins);
      plus_halves  <= (keep_reads < subtract_reads) ? keep_set : 16'd0;
      next_void    <= |((pass_void | zeroed_bins) & next_half);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_gap <= '0;
    end else if (job_start && job_tick) begin
      point_gap <= '0;
    end else if (plan_armed) begin
      point_gap <= (point_cycles > 5'(ROW_CYCLES)) ? 4'(point_cycles - 5'(ROW_CYCLES)) : 4'd0;
    end
  end

  // Reads of the current item. A point reads the entries of its plan, lowest first.
  assign op_point = (prefetch_kind == 2'(KIND_POINT));
  assign op_set   = prefetch_op ? prefetch_left : read_entries;
  assign op_first = ~prefetch_op;
  assign op_last  = ~op_point | ((op_set & (op_set - 8'd1)) == 8'd0);

  always_comb begin
    op_entry = entry_here;
    for (int entry = 7; entry >= 0; entry--) begin
      if (op_set[entry]) begin
        op_entry = 3'(entry);
      end
    end
  end

  // Start an item only with room for its record, a point only once the plan is set, and
  // yield to writes
  assign op_fire = prefetch_active & (~op_first | (reserved < 2'(DEPTH))) & (~op_point | plan_ready)
                 & ~(op_point & write_bins) & ~(op_point & op_first & write_sums) & ~(~op_point & write_headroom);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_active <= 1'b0;
      prefetch_kind   <= 2'(KIND_POINT);
      prefetch_item   <= '0;
      prefetch_op     <= 1'b0;
      prefetch_left   <= '0;
    end else if (job_start && job_tick) begin
      prefetch_active <= 1'b1;
      prefetch_kind   <= 2'(KIND_ROOT);
      prefetch_item   <= '0;
      prefetch_op     <= 1'b0;
      prefetch_left   <= '0;
    end else if (op_fire) begin
      prefetch_op   <= ~op_last;
      prefetch_left <= op_set & ~(8'd1 << op_entry);
      if (op_last) begin
        prefetch_item <= prefetch_item + 7'd1;
        case (prefetch_kind)
          2'(KIND_ROOT): begin
            prefetch_kind <= 2'(KIND_NODE);
            prefetch_item <= '0;
          end
          2'(KIND_NODE): begin
            if (prefetch_item == 7'd15) begin
              prefetch_kind <= 2'(KIND_POINT);
              prefetch_item <= '0;
            end
          end
          default: begin
            if (int'(prefetch_item) == POINTS - 1) begin
              prefetch_active <= 1'b0;
            end
          end
        endcase
      end
    end
  end

  // Count records started and not yet taken
  assign score_tick = score_valid & ~score_tag[TAG_PULSE];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 2'(op_fire & op_first) - 2'(score_tick);
    end
  end

  // Track reads through the two cycles of the memory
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
    return_point    <= {return_point[0], op_point};
    return_entry[0] <= op_entry;
    return_entry[1] <= return_entry[0];
  end

  // Signed change of the window sum from the two bins of a returned entry
  assign return_low   = bins_rdata[27:0];
  assign return_high  = bins_rdata[59:32];
  assign return_minus = {minus_halves[2 * return_entry[1] + 1], minus_halves[2 * return_entry[1]]};
  assign return_plus  = {plus_halves[2 * return_entry[1] + 1], plus_halves[2 * return_entry[1]]};

  always_comb begin
    return_change = '0;
    if (return_minus[0]) begin
      return_change = return_change - 34'(return_low);
    end
    if (return_minus[1]) begin
      return_change = return_change - 34'(return_high);
    end
    if (return_plus[0]) begin
      return_change = return_change + 34'(return_low);
    end
    if (return_plus[1]) begin
      return_change = return_change + 34'(return_high);
    end
  end

  // Assemble the record from the returned words
  always_ff @(posedge clk) begin
    if (return_valid[1]) begin
      if (!return_point[1]) begin
        assemble_value <= headroom_rdata[31:0];
      end else begin
        if (return_first[1]) begin
          assemble_value  <= recount ? 32'd0 : sums_rdata[31:0];
          assemble_change <= return_change;
          assemble_next   <= '0;
        end else begin
          assemble_change <= assemble_change + return_change;
        end
        if (return_entry[1] == next_bin[3:1] && !next_void) begin
          assemble_next <= next_bin[0] ? return_high : return_low;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finalize_valid <= 1'b0;
    end else begin
      finalize_valid <= return_valid[1] & return_last[1];
    end
  end

  // Record queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      if (finalize_valid) begin
        queue_write <= (queue_write == 2'(DEPTH - 1)) ? 2'd0 : queue_write + 2'd1;
      end
      if (score_tick) begin
        queue_read <= (queue_read == 2'(DEPTH - 1)) ? 2'd0 : queue_read + 2'd1;
      end
      queue_count <= queue_count + 2'(finalize_valid) - 2'(score_tick);
    end
  end

  always_ff @(posedge clk) begin
    if (finalize_valid) begin
      queue_value[queue_write]  <= assemble_value;
      queue_change[queue_write] <= assemble_change;
      queue_next[queue_write]   <= assemble_next;
    end
  end

  // Oldest record
  always_comb begin
    record_value  = queue_value[0];
    record_change = queue_change[0];
    record_next   = queue_next[0];
    if (queue_read == 2'd1) begin
      record_value  = queue_value[1];
      record_change = queue_change[1];
      record_next   = queue_next[1];
    end else if (queue_read == 2'd2) begin
      record_value  = queue_value[2];
      record_change = queue_change[2];
      record_next   = queue_next[2];
    end
  end

  // Take the record with its score
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= score_tick;
    end
  end

  always_ff @(posedge clk) begin
    if (score_tick) begin
      stage1_kind      <= score_tag[8:7];
      stage1_index     <= score_tag[6:0];
      stage1_last      <= score_tag[TAG_LAST];
      stage1_score     <= score_total;
      stage1_saturated <= (score_total[31:28] != 4'd0);
      stage1_bin       <= (score_total[31:28] != 4'd0) ? BIN_FULL : score_total[27:0];
      stage1_value     <= record_value;
      stage1_change    <= record_change;
      stage1_next      <= record_next;
    end
  end

  // Take the leaving and zeroed bins off the window, or add the largest carried sum to a
  // node score
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_kind      <= stage1_kind;
      stage2_index     <= stage1_index;
      stage2_last      <= stage1_last;
      stage2_score     <= stage1_score;
      stage2_bin       <= stage1_bin;
      stage2_saturated <= stage1_saturated;
      stage2_next      <= stage1_next;
      if (stage1_kind == 2'(KIND_POINT)) begin
        stage2_sum <= 33'(34'(stage1_value) + stage1_change);
      end else begin
        stage2_sum <= 33'(stage1_score) + 33'(stage1_value);
      end
    end
  end

  // New window sum and carried sum, or the stand-in test
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage3_item  <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid & (stage2_kind == 2'(KIND_POINT));
      stage3_item  <= stage2_valid & (stage2_kind != 2'(KIND_POINT));
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      stage3_ok        <= (stage2_sum <= 33'(limit));
      stage3_kind      <= stage2_kind;
      stage3_index     <= stage2_index;
      stage3_last      <= stage2_last;
      stage3_score     <= stage2_score;
      stage3_bin       <= stage2_bin;
      stage3_saturated <= stage2_saturated;
      stage3_sum       <= 32'(stage2_sum) + 32'(stage2_bin);
      stage3_carried   <= 32'(stage2_sum) + 32'(stage2_bin) - 32'(stage2_next);
    end
  end

  // Test the crossing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_valid) begin
      stage4_cross   <= (stage3_sum > 32'(limit)) | stage3_saturated;
      stage4_index   <= stage3_index;
      stage4_last    <= stage3_last;
      stage4_bin     <= stage3_bin;
      stage4_sum     <= stage3_sum;
      stage4_carried <= stage3_carried;
    end
  end

  // Results to the verdict
  always_comb begin
    item_valid = stage3_item | stage4_valid;
    item_kind  = stage3_item ? stage3_kind : 2'(KIND_POINT);
    item_ok    = stage3_item ? stage3_ok : ~stage4_cross;
    item_last  = ~stage3_item & stage4_last;
  end

  // Probe the chosen point
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_sum   <= '0;
      probe_score <= '0;
    end else if (stage3_valid && stage3_index == probe_point) begin
      probe_sum   <= stage3_sum;
      probe_score <= stage3_score;
    end
  end

  // Keep the largest carried sum of the node and of the root
  assign node_first = (int'(stage4_index) % NODE_SIZE) == 0;
  assign node_last  = (int'(stage4_index) % NODE_SIZE) == NODE_SIZE - 1;

  always_ff @(posedge clk) begin
    if (stage4_valid) begin
      if (node_first || stage4_carried > node_maximum) begin
        node_maximum <= stage4_carried;
      end
      if (stage4_index == 7'd0 || stage4_carried > root_maximum) begin
        root_maximum <= stage4_carried;
      end
      node_write_index <= 4'(int'(stage4_index) / NODE_SIZE);
    end
  end

  // Write the largest carried sums after the last point of each node and of the root
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      node_write <= 1'b0;
      root_write <= 1'b0;
    end else begin
      node_write <= stage4_valid & node_last;
      if (stage4_valid && stage4_last) begin
        root_write <= 1'b1;
      end else if (!node_write) begin
        root_write <= 1'b0;
      end
    end
  end

  // Bins that read as zero. A pass marks the bins that it takes off the window sums and
  // frees its own bin, which it has written for every point. A job that runs or waits
  // through a start still reads the old bins, so the marks stay until the clear
  // sequence has zeroed them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zeroed_bins <= '0;
    end else if ((clear_write && clear_last) || (sweep_busy && sweep_last)) begin
      zeroed_bins <= '0;
    end else if (stage4_valid && stage4_last) begin
      zeroed_bins <= (zeroed_bins | pass_void) & ~tick_half;
    end
  end

  // Write zero to the marked bins of every point once the engine has stopped, so that the
  // memory window reads them as zero. The sweep counts as due from the moment run is
  // cleared, so the host never sees the engine stopped before it. A start drops the
  // sweep, since its clear zeroes all.
  assign zero_sweep  = sweep_busy | (~run & ~clear_busy & (zeroed_bins != 16'd0));
  assign sweep_last  = (sweep_address == 10'(8 * POINTS - 1));
  assign sweep_write = sweep_busy & (zeroed_bins[2 * sweep_address[2:0]] | zeroed_bins[2 * sweep_address[2:0] + 1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_busy    <= 1'b0;
      sweep_address <= '0;
    end else if (start) begin
      sweep_busy <= 1'b0;
    end else if (sweep_busy) begin
      sweep_address <= sweep_address + 10'd1;
      if (sweep_last) begin
        sweep_busy <= 1'b0;
      end
    end else if (!run && engine_idle && !clear_busy && zeroed_bins != 16'd0) begin
      sweep_busy    <= 1'b1;
      sweep_address <= '0;
    end
  end

  // Run the clear sequence after every reset and every start. A start waits until no
  // job runs or waits, and the first writes come one cycle after a reset ends, so the
  // macros see no access while the core is held in reset.
  assign start       = run & ~run_seen;
  assign clear_last  = (clear_address == 10'd1023);
  assign clear_write = clear_busy & clear_armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_seen      <= 1'b0;
      clear_busy    <= 1'b1;
      clear_armed   <= 1'b0;
      clear_address <= '0;
    end else begin
      run_seen <= run;
      if (start) begin
        clear_busy    <= 1'b1;
        clear_armed   <= 1'b0;
        clear_address <= '0;
      end else if (clear_write) begin
        clear_address <= clear_address + 10'd1;
        if (clear_last) begin
          clear_busy  <= 1'b0;
          clear_armed <= 1'b0;
        end
      end else if (clear_busy && engine_idle) begin
        clear_armed <= 1'b1;
      end
    end
  end

  // Give the ports to the clear, then to writes, then to reads
  assign write_bins     = clear_write | stage4_valid | sweep_write;
  assign write_sums     = (clear_write & (clear_address < 10'd256)) | stage4_valid;
  assign write_headroom = (clear_write & (clear_address < 10'd64)) | node_write | root_write;

  always_comb begin
    bins_req   = write_bins | (op_fire & op_point) | pulse_bins_req;
    bins_we    = write_bins;
    bins_wdata = {4'd0, stage4_bin, 4'd0, stage4_bin};
    bins_wmask = '1;
    bins_addr  = pulse_bins_addr;
    if (clear_write) begin
      bins_addr  = clear_address;
      bins_wdata = '0;
    end else if (stage4_valid) begin
      bins_addr  = {stage4_index, entry_here};
      bins_wmask = {{32{tick_bin[0]}}, {32{~tick_bin[0]}}};
    end else if (sweep_write) begin
      bins_addr  = sweep_address;
      bins_wdata = '0;
      bins_wmask = {{32{zeroed_bins[2 * sweep_address[2:0] + 1]}}, {32{zeroed_bins[2 * sweep_address[2:0]]}}};
    end else if (op_fire && op_point) begin
      bins_addr = {prefetch_item, op_entry};
    end
  end

  always_comb begin
    sums_req   = write_sums | (op_fire & op_point & op_first);
    sums_we    = write_sums;
    sums_wdata = clear_write ? 64'd0 : {stage4_carried, stage4_sum};
    sums_wmask = '1;
    if (clear_write) begin
      sums_addr = clear_address[7:0];
    end else if (stage4_valid) begin
      sums_addr = {1'b0, stage4_index};
    end else begin
      sums_addr = {1'b0, prefetch_item};
    end
  end

  always_comb begin
    headroom_req   = write_headroom | (op_fire & ~op_point);
    headroom_we    = write_headroom;
    headroom_wmask = '1;
    headroom_wdata = '0;
    if (clear_write) begin
      headroom_addr = clear_address[5:0];
    end else if (node_write) begin
      headroom_addr  = {2'd0, node_write_index};
      headroom_wdata = {32'd0, node_maximum};
    end else if (root_write) begin
      headroom_addr  = 6'd16;
      headroom_wdata = {32'd0, root_maximum};
    end else begin
      headroom_addr = (prefetch_kind == 2'(KIND_ROOT)) ? 6'd16 : {2'd0, prefetch_item[3:0]};
    end
  end

  assign busy = prefetch_active | (reserved != 2'd0) | (return_valid != 2'd0) | finalize_valid
              | stage1_valid | stage2_valid | stage3_valid | stage3_item | stage4_valid | node_write | root_write
              | sweep_busy;

  // Every score finds its record ready, and results never meet
  assert property (@(posedge clk) disable iff (!rst_n) !score_tick || (queue_count != 2'd0));
  assert property (@(posedge clk) disable iff (!rst_n) !stage3_item || !stage4_valid);

  // The pulse job reads bins only while this unit leaves the port alone
  assert property (@(posedge clk) disable iff (!rst_n) !pulse_bins_req || !(write_bins || (op_fire && op_point)));

endmodule
