// Verdict queue, veto and blanking

module verdict (
  input  logic        clk,
  input  logic        rst_n,

  // Ticks from the link receiver
  input  logic        tick_open,
  input  logic [15:0] tick_number,
  input  logic        tick_crc_done,
  input  logic        tick_crc_ok,

  // Control
  input  logic        ready,
  input  logic        start,
  input  logic        clear_busy,
  input  logic        veto_clear,
  input  logic        worst_clear,

  // Tick jobs
  input  logic        tick_active,
  output logic        tick_request,
  output logic [3:0]  job_bin,
  output logic [15:0] void_bins,
  input  logic        job_start,
  input  logic        last_node_start,
  input  logic        job_tick,
  input  logic        item_valid,
  input  logic [1:0]  item_kind,
  input  logic        item_ok,
  input  logic        item_last,

  // Look-ahead
  input  logic        desc_veto,
  input  logic        head_in_range,
  output logic [15:0] head_tick_number,
  output logic        blank_tick_valid,
  output logic [15:0] blank_tick_number,

  // Delayed stream in, blanked stream out
  input  logic        dl_valid,
  input  logic [11:0] dl_word,
  input  logic        dl_frame,
  input  logic        dl_tick_start,
  input  logic [3:0]  dl_tick_tag,
  output logic        out_valid,
  output logic [11:0] out_word,
  output logic        out_frame,

  // Status
  output logic        veto,
  output logic        blanking,
  output logic [11:0] worst_tick,
  output logic [15:0] early_count,
  output logic        alarm_dominance,
  output logic        alarm_late,
  output logic        tick_settled
);

  localparam int DEPTH      = 4;
  localparam int KIND_POINT = 0;
  localparam int KIND_NODE  = 1;
  localparam int KIND_ROOT  = 2;

  // Queue of ticks between opening and the blanking stage
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_scored;
  logic [DEPTH-1:0] entry_crc_known;
  logic [DEPTH-1:0] entry_crc_bad;
  logic [DEPTH-1:0] entry_stood_in;
  logic [DEPTH-1:0] entry_early_allowed;
  logic [DEPTH-1:0] entry_crossing;
  logic [DEPTH-1:0] entry_complete;
  logic [DEPTH-1:0] entry_settled;
  logic [15:0]      entry_tick [DEPTH];
  logic [11:0]      entry_age [DEPTH];
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [1:0]       newest;
  logic             queue_full;
  logic             entered;
  logic             scored;

  // Tick jobs
  logic             pending_bound;
  logic [1:0]       pending_entry;
  logic [15:0]      pending_tick;
  logic             pending_leaves;
  logic             job_leaves;
  logic             job_bound;
  logic [1:0]       job_entry;
  logic [15:0]      job_number;
  logic [4:0]       nodes_clear;
  logic             completed_valid;
  logic [15:0]      completed_tick;
  logic             result;
  logic             root_clear;
  logic             node_clear;
  logic             point_cross;
  logic             dominance;
  logic             collision;

  // Settling
  logic [DEPTH-1:0] settle;
  logic             settle_any;
  logic             settle_cross;
  logic             settle_early;
  logic [11:0]      settle_age;

  // Blanking stage
  logic             tick_arrives;
  logic             head_valid;
  logic             head_match;
  logic             head_scored;
  logic             held;
  logic             late;
  logic             marked;
  logic             decision;
  logic             blank_now;
  logic [4:0]       ticks_seen;
  logic [1:0]       bin_ticks [16];
  logic             veto_set;

  // Enter each opened tick while the queue has room, and score it when the engine
  // scores and no earlier tick job still needs the vector
  assign newest     = write_pointer - 2'd1;
  assign queue_full = &entry_valid;
  assign entered    = tick_open & ~queue_full;
  assign scored     = ready & ~tick_active;

  assign tick_request = entered & scored;
  assign collision    = tick_open & tick_active;

  // Count the ticks of each bin between opening and the blanking stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int bin = 0; bin < 16; bin++) begin
        bin_ticks[bin] <= '0;
      end
    end else begin
      for (int bin = 0; bin < 16; bin++) begin
        if (tick_open && tick_number[3:0] == 4'(bin) && !(tick_arrives && dl_tick_tag == 4'(bin))) begin
          if (bin_ticks[bin] != 2'd3) begin
            bin_ticks[bin] <= bin_ticks[bin] + 2'd1;
          end
        end else if (tick_arrives && dl_tick_tag == 4'(bin) && !(tick_open && tick_number[3:0] == 4'(bin))) begin
          if (bin_ticks[bin] != 2'd0) begin
            bin_ticks[bin] <= bin_ticks[bin] - 2'd1;
          end
        end
      end
    end
  end

  // Mark the bin of every blanked tick as it reaches the blanking stage, unless a later
  // tick of the same bin has opened, which owns the bin from then on. The window takes
  // the marks when a tick job starts its last node and zeroes those bins in that pass.
  // The clear sequence zeroes every bin.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      void_bins <= '0;
    end else if (clear_busy) begin
      void_bins <= '0;
    end else begin
      if (last_node_start) begin
        void_bins <= '0;
      end
      if (tick_arrives && decision && bin_ticks[dl_tick_tag] == 2'd1) begin
        void_bins[dl_tick_tag] <= 1'b1;
      end
    end
  end

  // Entries of the pending and the running job that leave at the blanking stage
  assign pending_leaves = tick_arrives & head_valid & (read_pointer == pending_entry);
  assign job_leaves     = tick_arrives & head_valid & (read_pointer == job_entry);

  // Results of the bound tick job
  assign result      = item_valid & job_bound;
  assign root_clear  = result & (item_kind == 2'(KIND_ROOT)) & item_ok;
  assign node_clear  = result & (item_kind == 2'(KIND_NODE)) & item_ok;
  assign point_cross = result & (item_kind == 2'(KIND_POINT)) & ~item_ok;
  assign dominance   = point_cross & entry_settled[job_entry] & ~entry_crossing[job_entry] & ~entry_crc_bad[job_entry];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_bound   <= 1'b0;
      pending_entry   <= '0;
      pending_tick    <= '0;
      job_bound       <= 1'b0;
      job_entry       <= '0;
      job_number      <= '0;
      nodes_clear     <= '0;
      completed_valid <= 1'b0;
      completed_tick  <= '0;
    end else begin
      // A new request rebinds the pending job even as the old pending entry leaves, and
      // an entry that leaves as its job starts does not bind it
      if (tick_request) begin
        pending_bound <= 1'b1;
        pending_entry <= write_pointer;
        pending_tick  <= tick_number;
      end else if ((job_start && job_tick) || pending_leaves) begin
        pending_bound <= 1'b0;
      end
      if (job_start && job_tick) begin
        job_entry   <= pending_entry;
        job_number  <= pending_tick;
        job_bound   <= pending_bound & ~pending_leaves;
        nodes_clear <= '0;
      end else if (job_leaves) begin
        job_bound <= 1'b0;
      end
      if (node_clear) begin
        nodes_clear <= nodes_clear + 5'd1;
      end

      // Remember the latest tick whose job wrote every carried sum
      if (clear_busy) begin
        completed_valid <= 1'b0;
      end else if (result && item_last) begin
        completed_valid <= 1'b1;
        completed_tick  <= job_number;
      end
    end
  end

  // Settle once the CRC is known and the job has decided
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      settle[entry] = entry_valid[entry] & entry_scored[entry] & ~entry_settled[entry] & entry_crc_known[entry]
                    & (entry_crc_bad[entry] | entry_crossing[entry] | entry_complete[entry]
                       | (entry_stood_in[entry] & entry_early_allowed[entry]));
    end
  end

  always_comb begin
    settle_any   = 1'b0;
    settle_cross = 1'b0;
    settle_early = 1'b0;
    settle_age   = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (settle[entry]) begin
        settle_any = 1'b1;
        if (entry_crc_bad[entry] || entry_crossing[entry]) begin
          settle_cross = 1'b1;
        end else if (!entry_complete[entry]) begin
          settle_early = 1'b1;
        end
        if (entry_age[entry] > settle_age) begin
          settle_age = entry_age[entry];
        end
      end
    end
  end

  assign tick_settled = settle_any;
  assign job_bin      = pending_tick[3:0];

  // Queue entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid         <= '0;
      entry_scored        <= '0;
      entry_crc_known     <= '0;
      entry_crc_bad       <= '0;
      entry_stood_in      <= '0;
      entry_early_allowed <= '0;
      entry_crossing      <= '0;
      entry_complete      <= '0;
      entry_settled       <= '0;
      write_pointer       <= '0;
      read_pointer        <= '0;
    end else begin
      entry_settled <= entry_settled | settle;

      if (tick_crc_done && entry_valid[newest] && !entry_crc_known[newest]) begin
        entry_crc_known[newest] <= 1'b1;
        entry_crc_bad[newest]   <= ~tick_crc_ok;
      end

      if (job_start && job_tick) begin
        entry_early_allowed[pending_entry] <= completed_valid & (completed_tick == pending_tick - 16'd1);
      end
      if (root_clear || (node_clear && nodes_clear == 5'd15)) begin
        entry_stood_in[job_entry] <= 1'b1;
      end
      if (point_cross) begin
        entry_crossing[job_entry] <= 1'b1;
      end
      if (result && item_last) begin
        entry_complete[job_entry] <= 1'b1;
      end

      // Mark a tick job that waits or runs when the next tick opens, because its
      // remaining rows would score the new vector
      if (collision && pending_bound) begin
        entry_crossing[pending_entry] <= 1'b1;
      end
      if (collision && job_bound) begin
        entry_crossing[job_entry] <= 1'b1;
      end

      if (tick_arrives && head_valid) begin
        entry_valid[read_pointer] <= 1'b0;
        read_pointer              <= read_pointer + 2'd1;
      end

      if (entered) begin
        entry_valid[write_pointer]         <= 1'b1;
        entry_scored[write_pointer]        <= scored;
        entry_crc_known[write_pointer]     <= 1'b0;
        entry_crc_bad[write_pointer]       <= 1'b0;
        entry_stood_in[write_pointer]      <= 1'b0;
        entry_early_allowed[write_pointer] <= 1'b0;
        entry_crossing[write_pointer]      <= 1'b0;
        entry_complete[write_pointer]      <= 1'b0;
        entry_settled[write_pointer]       <= 1'b0;
        write_pointer                      <= write_pointer + 2'd1;
      end
    end
  end

  // Count the cycles from opening to settling
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (entered && write_pointer == 2'(entry)) begin
        entry_tick[entry] <= tick_number;
        entry_age[entry]  <= 12'd1;
      end else if (!entry_settled[entry] && entry_age[entry] != 12'hFFF) begin
        entry_age[entry] <= entry_age[entry] + 12'd1;
      end
    end
  end

  // Settled-tick statistics
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      worst_tick  <= '0;
      early_count <= '0;
    end else begin
      if (worst_clear) begin
        worst_tick <= settle_any ? settle_age : 12'd0;
      end else if (settle_any && settle_age > worst_tick) begin
        worst_tick <= settle_age;
      end
      if (settle_early && early_count != 16'hFFFF) begin
        early_count <= early_count + 16'd1;
      end
    end
  end

  // Decide the blanking of a tick as its first word arrives. The oldest entry is
  // always taken, and one that is missing, belongs to another tick or has not settled
  // by that cycle counts as a crossing that came late.
  assign tick_arrives     = dl_valid & dl_tick_start;
  assign head_valid       = entry_valid[read_pointer];
  assign head_tick_number = entry_tick[read_pointer];
  assign head_match       = head_valid & (entry_tick[read_pointer][3:0] == dl_tick_tag);
  assign head_scored      = head_match & entry_scored[read_pointer];
  assign late             = ~head_match | (head_scored & ~entry_settled[read_pointer] & ~settle[read_pointer]);
  assign held             = (head_match & ~entry_scored[read_pointer]) | (ticks_seen < 5'd16);
  assign marked           = late | (head_scored & (entry_crossing[read_pointer] | entry_crc_bad[read_pointer]))
                          | (head_match & head_in_range);
  assign decision         = held | marked | veto;
  assign blank_now        = tick_arrives ? decision : blanking;

  // Count ticks at the blanking stage from a reset or a start, for the hold
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blanking   <= 1'b1;
      ticks_seen <= '0;
    end else begin
      if (tick_arrives) begin
        blanking <= decision;
      end
      if (start) begin
        ticks_seen <= '0;
      end else if (tick_arrives && ticks_seen != 5'd16) begin
        ticks_seen <= ticks_seen + 5'd1;
      end
    end
  end

  assign blank_tick_valid  = tick_arrives & head_match;
  assign blank_tick_number = entry_tick[read_pointer];

  // Blank the delayed stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_frame <= 1'b0;
      out_word  <= '0;
    end else begin
      out_valid <= dl_valid;
      out_frame <= dl_valid & dl_frame;
      out_word  <= (dl_valid && !blank_now) ? dl_word : 12'd0;
    end
  end

  // Veto latch
  assign veto_set = (settle_any & settle_cross) | dominance | desc_veto | (tick_arrives & marked);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      veto <= 1'b1;
    end else if (veto_set) begin
      veto <= 1'b1;
    end else if (veto_clear) begin
      veto <= 1'b0;
    end
  end

  assign alarm_dominance = dominance;
  assign alarm_late      = tick_arrives & late;

endmodule
