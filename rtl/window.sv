// Sliding window, headroom and clear sequence

module window #(
  parameter int LANES     = 4,
  parameter int TAG_WIDTH = 12
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // Job
  input  logic                 job_start,
  input  logic                 job_tick,
  input  logic                 job_pulse,
  input  logic [3:0]           tick_number,
  input  logic [15:0]          pulse_arrival,
  input  logic [15:0]          pulse_start,
  input  logic [27:0]          limit,

  // Scores
  input  logic                 score_valid,
  input  logic [31:0]          score_total,
  input  logic [TAG_WIDTH-1:0] score_tag,

  // Results of a tick job
  output logic                 item_valid,
  output logic [1:0]           item_kind,
  output logic                 item_ok,
  output logic                 item_last,

  // Bins of a pulse window, A(p), beside the score
  output logic                 pulse_sum_valid,
  output logic [28:0]          pulse_sum,

  // Probe
  input  logic [6:0]           probe_point,
  output logic [31:0]          probe_sum,
  output logic [31:0]          probe_score,

  // Clear sequence
  output logic                 clear_busy,
  output logic                 clear_write,
  output logic [9:0]           clear_address,

  // Bins (u_bins)
  output logic                 bins_req,
  output logic                 bins_we,
  output logic [9:0]           bins_addr,
  output logic [63:0]          bins_wdata,
  output logic [63:0]          bins_wmask,
  input  logic [63:0]          bins_rdata,

  // Window sums (u_sums)
  output logic                 sums_req,
  output logic                 sums_we,
  output logic [7:0]           sums_addr,
  output logic [63:0]          sums_wdata,
  output logic [63:0]          sums_wmask,
  input  logic [63:0]          sums_rdata,

  // Node and root headroom (u_headroom)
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
  localparam int JOB_LAST   = 11;
  localparam logic [27:0] BIN_FULL = 28'hFFFFFFF;

  // Job parameters
  logic [3:0]  tick_bin;
  logic [15:0] pulse_distance;
  logic        pulse_subtract;
  logic [3:0]  pulse_first_bin;
  logic [4:0]  pulse_bin_count;
  logic [2:0]  pulse_first_entry;
  logic [2:0]  pulse_entries;
  logic [3:0]  pulse_end_bin;

  // Prefetch sequencer
  logic        prefetch_active;
  logic        prefetch_pulse;
  logic [1:0]  prefetch_kind;
  logic [6:0]  prefetch_item;
  logic [2:0]  prefetch_op;
  logic [2:0]  prefetch_ops;
  logic [1:0]  reserved;
  logic        op_ready;
  logic        op_fire;
  logic        op_first;
  logic        op_last;
  logic        op_bins;
  logic        op_sums;
  logic        op_headroom;
  logic [2:0]  op_entry;
  logic        op_select_low;
  logic        op_select_high;
  logic [3:0]  op_low_offset;
  logic [3:0]  op_high_offset;

  // Read returns
  logic [1:0]  return_valid;
  logic [1:0]  return_first;
  logic [1:0]  return_last;
  logic [1:0]  return_bins;
  logic [1:0]  return_select_low;
  logic [1:0]  return_select_high;
  logic [1:0]  return_headroom;
  logic [31:0] assemble_word;
  logic [27:0] assemble_old;
  logic [27:0] assemble_next;
  logic [30:0] assemble_bins;
  logic        finalize_valid;
  logic        finalize_kind_point;
  logic [31:0] finalize_difference;
  logic [31:0] record_value;
  logic [27:0] record_next;

  // Record queue
  logic [31:0] queue_value [DEPTH];
  logic [27:0] queue_next [DEPTH];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [1:0]  queue_count;

  // Compute pipeline
  logic        stage1_valid;
  logic        stage1_pulse;
  logic [1:0]  stage1_kind;
  logic [6:0]  stage1_index;
  logic        stage1_last;
  logic [31:0] stage1_score;
  logic [27:0] stage1_bin;
  logic        stage1_saturated;
  logic [31:0] stage1_value;
  logic [27:0] stage1_next;

  logic        stage2_valid;
  logic        stage2_item;
  logic        stage2_ok;
  logic [1:0]  stage2_kind;
  logic [6:0]  stage2_index;
  logic        stage2_last;
  logic [31:0] stage2_score;
  logic [27:0] stage2_bin;
  logic        stage2_saturated;
  logic [31:0] stage2_sum;
  logic signed [32:0] stage2_rest;

  logic        stage3_valid;
  logic [6:0]  stage3_index;
  logic        stage3_last;
  logic        stage3_cross;
  logic [31:0] stage3_score;
  logic [27:0] stage3_bin;
  logic [31:0] stage3_sum;
  logic [31:0] stage3_headroom;
  logic signed [33:0] headroom_raw;

  logic [31:0] node_minimum;
  logic [31:0] root_minimum;
  logic        node_write;
  logic [3:0]  node_write_index;
  logic        root_write;
  logic        node_first;
  logic        node_last;

  logic        clear_last;
  logic        clear_armed;
  logic        write_bins;
  logic        write_sums;
  logic        write_headroom;

  // Latch the bin of the tick being scored
  always_ff @(posedge clk) begin
    if (job_start) begin
      tick_bin <= tick_number;
    end
  end

  // Derive the bins of A(p) from the distance between start and arrival. Near
  // starts subtract the bins that leave the window from the window sum, far
  // starts add the bins that stay, so no more than eight are read.
  always_ff @(posedge clk) begin
    pulse_distance <= pulse_start - pulse_arrival;
    if (pulse_distance >= 16'd16) begin
      pulse_subtract  <= 1'b0;
      pulse_first_bin <= '0;
      pulse_bin_count <= '0;
    end else if (pulse_distance <= 16'd8) begin
      pulse_subtract  <= 1'b1;
      pulse_first_bin <= pulse_arrival[3:0] + 4'd1;
      pulse_bin_count <= 5'(pulse_distance);
    end else begin
      pulse_subtract  <= 1'b0;
      pulse_first_bin <= pulse_start[3:0] + 4'd1;
      pulse_bin_count <= 5'd16 - 5'(pulse_distance);
    end
  end

  assign pulse_end_bin = pulse_first_bin + 4'(pulse_bin_count) - 4'd1;

  always_ff @(posedge clk) begin
    pulse_first_entry <= pulse_first_bin[3:1];
    pulse_entries     <= (pulse_bin_count == 5'd0) ? 3'd0 : (pulse_end_bin[3:1] - pulse_first_bin[3:1] + 3'd1);
  end

  // Reads of the current item
  assign op_entry       = prefetch_pulse ? pulse_first_entry + prefetch_op : tick_bin[3:1] + prefetch_op;
  assign op_low_offset  = {op_entry, 1'b0} - pulse_first_bin;
  assign op_high_offset = {op_entry, 1'b1} - pulse_first_bin;

  always_comb begin
    op_bins        = 1'b0;
    op_sums        = 1'b0;
    op_headroom    = 1'b0;
    op_select_low  = 1'b0;
    op_select_high = 1'b0;
    prefetch_ops   = 3'd1;
    if (prefetch_pulse) begin
      op_bins        = (prefetch_op < pulse_entries);
      op_sums        = (prefetch_op == 3'd0);
      op_select_low  = (5'(op_low_offset) < pulse_bin_count);
      op_select_high = (5'(op_high_offset) < pulse_bin_count);
      prefetch_ops   = (pulse_entries == 3'd0) ? 3'd1 : pulse_entries;
    end else if (prefetch_kind == 2'(KIND_POINT)) begin
      op_bins      = 1'b1;
      op_sums      = (prefetch_op == 3'd0);
      prefetch_ops = tick_bin[0] ? 3'd2 : 3'd1;
    end else begin
      op_headroom = 1'b1;
    end
  end

  assign op_first = (prefetch_op == 3'd0);
  assign op_last  = (prefetch_op == prefetch_ops - 3'd1);

  // Start an item only with room for its record, and yield to writes
  assign op_ready = prefetch_active & (~op_first | (reserved < 2'(DEPTH)));
  assign op_fire  = op_ready & ~(op_bins & write_bins) & ~(op_sums & write_sums) & ~(op_headroom & write_headroom);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_active <= 1'b0;
      prefetch_pulse  <= 1'b0;
      prefetch_kind   <= 2'(KIND_POINT);
      prefetch_item   <= '0;
      prefetch_op     <= '0;
    end else if (job_start) begin
      prefetch_active <= 1'b1;
      prefetch_pulse  <= ~job_tick;
      prefetch_kind   <= job_tick ? 2'(KIND_ROOT) : 2'(KIND_POINT);
      prefetch_item   <= '0;
      prefetch_op     <= '0;
    end else if (op_fire) begin
      prefetch_op <= prefetch_op + 3'd1;
      if (op_last) begin
        prefetch_op   <= '0;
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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 2'(op_fire & op_first) - 2'(score_valid);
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
    return_first       <= {return_first[0], op_first};
    return_last        <= {return_last[0], op_last};
    return_bins        <= {return_bins[0], op_bins};
    return_select_low  <= {return_select_low[0], op_select_low};
    return_select_high <= {return_select_high[0], op_select_high};
    return_headroom    <= {return_headroom[0], op_headroom};
  end

  // Assemble the record from the returned words
  always_ff @(posedge clk) begin
    if (return_valid[1]) begin
      if (return_first[1]) begin
        assemble_word <= return_headroom[1] ? headroom_rdata[31:0] : sums_rdata[31:0];
      end
      if (prefetch_pulse) begin
        assemble_bins <= (return_first[1] ? 31'd0 : assemble_bins)
                       + (return_bins[1] & return_select_low[1] ? 31'(bins_rdata[27:0]) : 31'd0)
                       + (return_bins[1] & return_select_high[1] ? 31'(bins_rdata[59:32]) : 31'd0);
      end else if (return_first[1]) begin
        assemble_old  <= tick_bin[0] ? bins_rdata[59:32] : bins_rdata[27:0];
        assemble_next <= bins_rdata[59:32];
      end else begin
        assemble_next <= bins_rdata[27:0];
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

  always_ff @(posedge clk) begin
    if (return_valid[1] && return_last[1]) begin
      finalize_kind_point <= ~return_headroom[1];
    end
  end

  // Finish the record, W - B_old for a tick point and A(p) for a pulse
  always_comb begin
    finalize_difference = assemble_word - (prefetch_pulse ? 32'(assemble_bins) : 32'(assemble_old));
    record_next         = '0;
    if (!finalize_kind_point) begin
      record_value = assemble_word;
    end else if (prefetch_pulse) begin
      record_value = pulse_subtract ? finalize_difference : 32'(assemble_bins);
      if (record_value > 32'h10000000) begin
        record_value = 32'h10000000;
      end
    end else begin
      record_value = finalize_difference;
      record_next  = assemble_next;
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
      if (score_valid) begin
        queue_read <= (queue_read == 2'(DEPTH - 1)) ? 2'd0 : queue_read + 2'd1;
      end
      queue_count <= queue_count + 2'(finalize_valid) - 2'(score_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (finalize_valid) begin
      queue_value[queue_write] <= record_value;
      queue_next[queue_write]  <= record_next;
    end
  end

  // Take the record with its score
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= score_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (score_valid) begin
      stage1_pulse     <= job_pulse;
      stage1_kind      <= score_tag[8:7];
      stage1_index     <= score_tag[6:0];
      stage1_last      <= score_tag[JOB_LAST];
      stage1_score     <= score_total;
      stage1_saturated <= (score_total >= 32'(BIN_FULL));
      stage1_bin       <= (score_total >= 32'(BIN_FULL)) ? BIN_FULL : score_total[27:0];
      stage1_value     <= queue_value[queue_read];
      stage1_next      <= queue_next[queue_read];
    end
  end

  assign pulse_sum_valid = stage1_valid & stage1_pulse;
  assign pulse_sum       = stage1_value[28:0];

  // New window sum, and what the next tick leaves of it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_item  <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid & ~stage1_pulse & (stage1_kind == 2'(KIND_POINT));
      stage2_item  <= stage1_valid & ~stage1_pulse & (stage1_kind != 2'(KIND_POINT));
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_ok        <= (stage1_score <= stage1_value);
      stage2_kind      <= stage1_kind;
      stage2_index     <= stage1_index;
      stage2_last      <= stage1_last;
      stage2_score     <= stage1_score;
      stage2_bin       <= stage1_bin;
      stage2_saturated <= stage1_saturated;
      stage2_sum       <= stage1_value + 32'(stage1_bin);
      stage2_rest      <= 33'(stage1_value) - 33'(stage1_next);
    end
  end

  // Test the crossing and take the headroom L - (W_new - B_next)
  assign headroom_raw = 34'(limit) - 34'(stage2_rest) - 34'(stage2_bin);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      stage3_index    <= stage2_index;
      stage3_last     <= stage2_last;
      stage3_cross    <= (stage2_sum > 32'(limit)) | stage2_saturated;
      stage3_score    <= stage2_score;
      stage3_bin      <= stage2_bin;
      stage3_sum      <= stage2_sum;
      stage3_headroom <= headroom_raw[33] ? 32'd0 : headroom_raw[31:0];
    end
  end

  // Results to the verdict
  always_comb begin
    item_valid = stage2_item | stage3_valid;
    item_kind  = stage2_item ? stage2_kind : 2'(KIND_POINT);
    item_ok    = stage2_item ? stage2_ok : ~stage3_cross;
    item_last  = ~stage2_item & stage3_last;
  end

  // Running headroom minima of the node and the root
  assign node_first = (int'(stage3_index) % NODE_SIZE) == 0;
  assign node_last  = (int'(stage3_index) % NODE_SIZE) == NODE_SIZE - 1;

  always_ff @(posedge clk) begin
    if (stage3_valid) begin
      if (node_first || stage3_headroom < node_minimum) begin
        node_minimum <= stage3_headroom;
      end
      if (stage3_index == 7'd0 || stage3_headroom < root_minimum) begin
        root_minimum <= stage3_headroom;
      end
      node_write_index <= 4'(int'(stage3_index) / NODE_SIZE);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      node_write <= 1'b0;
      root_write <= 1'b0;
    end else begin
      node_write <= stage3_valid & node_last;
      if (stage3_valid && stage3_last) begin
        root_write <= 1'b1;
      end else if (!node_write) begin
        root_write <= 1'b0;
      end
    end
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

  // Clear sequence after every reset. Writes start one cycle after the
  // release, so the macros see no access while the core is held in reset.
  assign clear_last  = (clear_address == 10'd1023);
  assign clear_write = clear_busy & clear_armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy    <= 1'b1;
      clear_armed   <= 1'b0;
      clear_address <= '0;
    end else begin
      clear_armed <= 1'b1;
      if (clear_write) begin
        clear_address <= clear_address + 10'd1;
        if (clear_last) begin
          clear_busy <= 1'b0;
        end
      end
    end
  end

  // Give the ports to the clear, then to writes, then to reads
  assign write_bins     = clear_write | stage3_valid;
  assign write_sums     = (clear_write & clear_address < 10'd256) | stage3_valid;
  assign write_headroom = (clear_write & clear_address < 10'd64) | node_write | (root_write & ~node_write);

  always_comb begin
    bins_req   = write_bins | (op_fire & op_bins);
    bins_we    = write_bins;
    bins_wdata = clear_busy ? 64'd0 : {4'd0, stage3_bin, 4'd0, stage3_bin};
    bins_wmask = '1;
    if (clear_busy) begin
      bins_addr = clear_address;
    end else if (stage3_valid) begin
      bins_addr  = {stage3_index[6:0], tick_bin[3:1]};
      bins_wmask = tick_bin[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    end else begin
      bins_addr = {prefetch_item, op_entry};
    end
  end

  always_comb begin
    sums_req   = write_sums | (op_fire & op_sums);
    sums_we    = write_sums;
    sums_wdata = clear_busy ? 64'd0 : {stage3_headroom, stage3_sum};
    sums_wmask = '1;
    if (clear_busy) begin
      sums_addr = clear_address[7:0];
    end else if (stage3_valid) begin
      sums_addr = {1'b0, stage3_index};
    end else begin
      sums_addr = {1'b0, prefetch_item};
    end
  end

  always_comb begin
    headroom_req   = write_headroom | (op_fire & op_headroom);
    headroom_we    = write_headroom;
    headroom_wmask = clear_busy ? '1 : {32'd0, {32{1'b1}}};
    if (clear_busy) begin
      headroom_addr  = clear_address[5:0];
      headroom_wdata = '0;
    end else if (node_write) begin
      headroom_addr  = {2'd0, node_write_index};
      headroom_wdata = {32'd0, node_minimum};
    end else if (root_write) begin
      headroom_addr  = 6'd16;
      headroom_wdata = {32'd0, root_minimum};
    end else begin
      headroom_addr  = (prefetch_kind == 2'(KIND_ROOT)) ? 6'd16 : {2'd0, prefetch_item[3:0]};
      headroom_wdata = '0;
    end
  end

  assign busy = prefetch_active | (reserved != 2'd0) | (return_valid != 2'd0) | finalize_valid
              | stage1_valid | stage2_valid | stage2_item | stage3_valid | node_write | root_write;

  // Every score finds its record ready
  assert property (@(posedge clk) disable iff (!rst_n) !score_valid || (queue_count != 2'd0));
  assert property (@(posedge clk) disable iff (!rst_n) !stage2_item || !stage3_valid);

endmodule
