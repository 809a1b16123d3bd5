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
  input  logic        run,
  input  logic        clear_busy,
  input  logic        veto_clear,
  input  logic        worst_clear,
  output logic        tick_request,

  // Tick job results
  input  logic        job_start,
  input  logic        job_tick,
  input  logic        item_valid,
  input  logic [1:0]  item_kind,
  input  logic        item_ok,
  input  logic        item_last,

  // Look-ahead
  input  logic        desc_veto,
  input  logic        mark_valid,
  input  logic [15:0] mark_start,
  input  logic [15:0] mark_end,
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

  localparam int KIND_POINT = 0;
  localparam int KIND_NODE  = 1;
  localparam int KIND_ROOT  = 2;

  // Queue of two ticks
  logic [1:0]  entry_valid;
  logic [1:0]  entry_scored;
  logic [1:0]  entry_crc_known;
  logic [1:0]  entry_crc_bad;
  logic [1:0]  entry_cleared;
  logic [1:0]  entry_crossing;
  logic [1:0]  entry_complete;
  logic [1:0]  entry_settled;
  logic [15:0] entry_tick [2];
  logic [11:0] entry_age [2];
  logic        write_pointer;
  logic        read_pointer;
  logic        newest;

  // Tick job in progress
  logic        pending_entry;
  logic        job_entry;
  logic        job_bound;
  logic [4:0]  nodes_clear;
  logic        result;
  logic        root_clear;
  logic        node_clear;
  logic        point_cross;
  logic        dominance;

  // Settling
  logic [1:0]  settle;
  logic        settle_any;
  logic        settle_cross;
  logic        settle_early;
  logic [11:0] settle_age;

  // Blanking stage
  logic        tick_arrives;
  logic        head_valid;
  logic        head_match;
  logic        head_scored;
  logic        head_in_range;
  logic        held;
  logic        late;
  logic        marked;
  logic        decision;
  logic        blank_now;
  logic        sticky;
  logic [4:0]  ticks_seen;
  logic        veto_set;

  // Ask for a job when a scored tick opens
  assign tick_request = tick_open & run & ~clear_busy;
  assign newest       = ~write_pointer;

  // Results of the bound tick job
  assign result      = item_valid & job_bound;
  assign root_clear  = result & (item_kind == 2'(KIND_ROOT)) & item_ok;
  assign node_clear  = result & (item_kind == 2'(KIND_NODE)) & item_ok;
  assign point_cross = result & (item_kind == 2'(KIND_POINT)) & ~item_ok;
  assign dominance   = point_cross & entry_cleared[job_entry];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_entry <= 1'b0;
      job_entry     <= 1'b0;
      job_bound     <= 1'b0;
      nodes_clear   <= '0;
    end else begin
      if (tick_request) begin
        pending_entry <= write_pointer;
      end
      if (job_start && job_tick) begin
        job_entry   <= pending_entry;
        job_bound   <= 1'b1;
        nodes_clear <= '0;
      end else if (tick_arrives && job_entry == read_pointer) begin
        job_bound <= 1'b0;
      end
      if (node_clear) begin
        nodes_clear <= nodes_clear + 5'd1;
      end
    end
  end

  // Settle once the CRC is known and the job has decided
  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      settle[entry] = entry_valid[entry] & entry_scored[entry] & ~entry_settled[entry] & entry_crc_known[entry]
                    & (entry_crc_bad[entry] | entry_crossing[entry] | entry_cleared[entry] | entry_complete[entry]);
    end
  end

  always_comb begin
    settle_any   = 1'b0;
    settle_cross = 1'b0;
    settle_early = 1'b0;
    settle_age   = '0;
    for (int entry = 0; entry < 2; entry++) begin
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

  // Queue entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid     <= '0;
      entry_scored    <= '0;
      entry_crc_known <= '0;
      entry_crc_bad   <= '0;
      entry_cleared   <= '0;
      entry_crossing  <= '0;
      entry_complete  <= '0;
      entry_settled   <= '0;
      write_pointer   <= 1'b0;
      read_pointer    <= 1'b0;
    end else begin
      entry_settled <= entry_settled | settle;

      if (tick_crc_done && entry_valid[newest] && !entry_crc_known[newest]) begin
        entry_crc_known[newest] <= 1'b1;
        entry_crc_bad[newest]   <= ~tick_crc_ok;
      end

      if (root_clear || (node_clear && nodes_clear == 5'd15)) begin
        entry_cleared[job_entry] <= 1'b1;
      end
      if (point_cross) begin
        entry_crossing[job_entry] <= 1'b1;
      end
      if (result && item_last) begin
        entry_complete[job_entry] <= 1'b1;
      end

      if (tick_arrives && head_valid) begin
        entry_valid[read_pointer] <= 1'b0;
        read_pointer              <= ~read_pointer;
      end

      if (tick_open) begin
        entry_valid[write_pointer]     <= 1'b1;
        entry_scored[write_pointer]    <= run & ~clear_busy;
        entry_crc_known[write_pointer] <= 1'b0;
        entry_crc_bad[write_pointer]   <= 1'b0;
        entry_cleared[write_pointer]   <= 1'b0;
        entry_crossing[write_pointer]  <= 1'b0;
        entry_complete[write_pointer]  <= 1'b0;
        entry_settled[write_pointer]   <= 1'b0;
        write_pointer                  <= ~write_pointer;
      end
    end
  end

  // Count the cycles from opening to settling
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (tick_open && write_pointer == 1'(entry)) begin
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

  // Head of the queue against the mark range, a cycle ahead of its use
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_in_range <= 1'b0;
    end else begin
      head_in_range <= mark_valid
                     & (signed'(entry_tick[read_pointer] - mark_start) >= 16'sd0)
                     & (signed'(mark_end - entry_tick[read_pointer]) >= 16'sd0);
    end
  end

  // Decide the blanking of a tick as its first word arrives. The head of the
  // queue counts only if it carries the tag of the arriving tick. Any other
  // arrival is held, and still takes the head, so the queue cannot stall.
  assign tick_arrives = dl_valid & dl_tick_start;
  assign head_valid   = entry_valid[read_pointer];
  assign head_match   = head_valid & (entry_tick[read_pointer][3:0] == dl_tick_tag);
  assign head_scored  = head_match & entry_scored[read_pointer];
  assign held         = ~head_scored | (ticks_seen < 5'd16);
  assign late         = head_scored & ~entry_settled[read_pointer];
  assign marked       = (head_scored & (late | entry_crossing[read_pointer] | entry_crc_bad[read_pointer]))
                      | (head_match & head_in_range);
  assign decision     = held | marked | (veto & sticky);
  assign blank_now    = tick_arrives ? decision : blanking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blanking   <= 1'b1;
      sticky     <= 1'b1;
      ticks_seen <= '0;
    end else if (tick_arrives) begin
      blanking <= decision;
      if (marked) begin
        sticky <= 1'b1;
      end else if (!decision) begin
        sticky <= 1'b0;
      end
      if (ticks_seen != 5'd16) begin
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

  // A tick's verdict has settled when its first word reaches the blanking stage
  assert property (@(posedge clk) disable iff (!rst_n) !(tick_arrives && head_scored) || entry_settled[read_pointer]);

  // The queue never holds more than two ticks
  assert property (@(posedge clk) disable iff (!rst_n) !tick_open || !entry_valid[write_pointer] || (tick_arrives && read_pointer == write_pointer));

endmodule
