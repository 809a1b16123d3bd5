// Job scheduler and coefficient issue

module scheduler #(
  parameter int LANES     = 4,
  parameter int TAG_WIDTH = 13
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // Job requests
  input  logic                 tick_request,
  input  logic                 pulse_ready,
  input  logic                 clear_write,

  // Work behind the issue stage
  input  logic                 lanes_busy,
  input  logic                 score_busy,
  input  logic                 window_busy,
  input  logic                 lookahead_busy,
  input  logic [3:0]           point_gap,

  // Coefficient rows
  output logic                 coef_req,
  output logic [9:0]           coef_addr,

  // Row tag, aligned with the read data
  output logic                 row_valid,
  output logic                 row_half,
  output logic [TAG_WIDTH-1:0] row_tag,

  // Job state
  output logic                 job_start,
  output logic                 job_tick,
  output logic                 job_pulse,
  output logic                 tick_active,
  output logic                 last_node_start,
  output logic                 lanes_enable,
  output logic                 engine_idle
);

  localparam int POINTS     = 32 * LANES;
  localparam int BEATS      = 4 / LANES;
  localparam int ROWS       = 6 * BEATS;
  localparam int SLOT       = (ROWS > 8) ? ROWS : 8;
  localparam int KIND_POINT = 0;
  localparam int KIND_NODE  = 1;
  localparam int KIND_ROOT  = 2;
  localparam int NODE_BASE  = 768;
  localparam int ROOT_BASE  = 896;

  typedef enum logic [1:0] {
    IDLE,
    TICK,
    TICK_DRAIN,
    PULSE
  } state_t;

  state_t               state;
  logic                 tick_pending;
  logic                 suspended;
  logic [6:0]           resume_item;
  logic [1:0]           kind;
  logic [6:0]           item;
  logic [1:0]           column;
  logic                 half;
  logic [3:0]           slot_cycle;
  logic [3:0]           gap_count;
  logic                 point_end;
  logic [9:0]           address;
  logic                 issue_now;
  logic                 column_last;
  logic                 item_last;
  logic                 job_last;
  logic                 point_done;
  logic [TAG_WIDTH-1:0] tag;

  logic                 issue_valid;
  logic                 issue_half;
  logic [TAG_WIDTH-1:0] issue_tag;
  logic                 read_valid;
  logic                 read_half;
  logic [TAG_WIDTH-1:0] read_tag;
  logic                 pipe_busy;
  logic                 units_quiet;
  logic                 start_tick;
  logic                 start_pulse;
  logic                 resume_pulse;

  // Hold a scored tick until the engine is free
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_pending <= 1'b0;
    end else if (tick_request) begin
      tick_pending <= 1'b1;
    end else if (start_tick) begin
      tick_pending <= 1'b0;
    end
  end

  // Start a tick job first, then the suspended pulse job, then a new one. Every start
  // waits for the window unit to finish the writes of a tick job.
  assign units_quiet  = ~window_busy & ~clear_write;
  assign start_tick   = (state == IDLE) & units_quiet & tick_pending;
  assign resume_pulse = (state == IDLE) & units_quiet & ~tick_pending & suspended;
  assign start_pulse  = (state == IDLE) & units_quiet & ~tick_pending & ~suspended & pulse_ready;

  // Position in the job
  assign column_last = (kind == 2'(KIND_POINT)) ? (column == 2'd2) : (column == 2'd3);
  assign item_last   = (kind == 2'(KIND_ROOT)) | ((kind == 2'(KIND_NODE)) & (item == 7'd15))
                     | ((kind == 2'(KIND_POINT)) & (int'(item) == POINTS - 1));
  assign job_last    = (kind == 2'(KIND_POINT)) & item_last & column_last;

  // Issue a row every beat of a tick job, and the rows of a pulse point at the start of its slot
  always_comb begin
    issue_now = 1'b0;
    if (state == TICK) begin
      issue_now = (gap_count == 4'd0) & ((slot_cycle[0] == 1'b0) | (BEATS == 1));
    end else if (state == PULSE) begin
      issue_now = (int'(slot_cycle) < ROWS) & ((slot_cycle[0] == 1'b0) | (BEATS == 1));
    end
  end

  assign point_done = issue_now & half & column_last;

  // Leave a gap after each point of a tick job while the window unit needs more
  // memory cycles per point than the rows take, to read the bins of its plan
  assign point_end = (state == TICK) & point_done & (kind == 2'(KIND_POINT)) & ~item_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_count <= '0;
    end else if (point_end) begin
      gap_count <= point_gap;
    end else if (gap_count != 4'd0) begin
      gap_count <= gap_count - 4'd1;
    end
  end

  // Mark the first row of the last node, where the window unit takes the bins to zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_node_start <= 1'b0;
    end else begin
      last_node_start <= (state == TICK) & issue_now & half & column_last & (kind == 2'(KIND_NODE)) & (item == 7'd14);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      job_tick    <= 1'b0;
      job_pulse   <= 1'b0;
      suspended   <= 1'b0;
      resume_item <= '0;
      kind        <= 2'(KIND_POINT);
      item        <= '0;
      column      <= '0;
      half        <= 1'b0;
      slot_cycle  <= '0;
      address     <= '0;
    end else begin
      case (state)
        IDLE: begin
          column     <= '0;
          half       <= 1'b0;
          slot_cycle <= '0;
          if (start_tick) begin
            state    <= TICK;
            job_tick <= 1'b1;
            kind     <= 2'(KIND_ROOT);
            item     <= '0;
            address  <= 10'(ROOT_BASE);
          end else if (resume_pulse) begin
            state     <= PULSE;
            job_pulse <= 1'b1;
            suspended <= 1'b0;
            kind      <= 2'(KIND_POINT);
            item      <= resume_item;
            address   <= {1'b0, resume_item, 2'd0} + {2'd0, resume_item, 1'b0};
          end else if (start_pulse) begin
            state     <= PULSE;
            job_pulse <= 1'b1;
            kind      <= 2'(KIND_POINT);
            item      <= '0;
            address   <= '0;
          end
        end

        TICK: begin
          if (gap_count == 4'd0) begin
            slot_cycle <= slot_cycle + 4'd1;
          end
          if (issue_now) begin
            address <= address + 10'd1;
            half    <= ~half;
            if (half) begin
              column <= column + 2'd1;
              if (column_last) begin
                column <= '0;
                item   <= item + 7'd1;
                if (item_last) begin
                  item <= '0;
                  case (kind)
                    2'(KIND_ROOT): begin
                      kind    <= 2'(KIND_NODE);
                      address <= 10'(NODE_BASE);
                    end
                    2'(KIND_NODE): begin
                      kind    <= 2'(KIND_POINT);
                      address <= '0;
                    end
                    default: begin
                      state <= TICK_DRAIN;
                    end
                  endcase
                end
              end
            end
          end
        end

        TICK_DRAIN: begin
          if (!pipe_busy && !lanes_busy && !score_busy && !window_busy) begin
            state    <= IDLE;
            job_tick <= 1'b0;
          end
        end

        default: begin
          slot_cycle <= (int'(slot_cycle) == SLOT - 1) ? 4'd0 : slot_cycle + 4'd1;
          if (issue_now) begin
            address <= address + 10'd1;
            half    <= ~half;
            if (half) begin
              column <= column + 2'd1;
            end
          end

          // Leave at the end of a point for a waiting tick job or the end of the job
          if (point_done) begin
            column <= '0;
            item   <= item + 7'd1;
            if (item_last) begin
              state     <= IDLE;
              job_pulse <= 1'b0;
            end else if (tick_pending) begin
              state       <= IDLE;
              job_pulse   <= 1'b0;
              suspended   <= 1'b1;
              resume_item <= item + 7'd1;
            end
          end
        end
      endcase
    end
  end

  // Announce a new job once its type is set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_start <= 1'b0;
    end else begin
      job_start <= start_tick | start_pulse;
    end
  end

  // Tag of the row being issued
  assign tag = {job_pulse, job_last, column_last, column == 2'd0, kind, item};

  // Issue register, then two cycles of memory read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      read_valid  <= 1'b0;
      row_valid   <= 1'b0;
    end else begin
      issue_valid <= issue_now;
      read_valid  <= issue_valid;
      row_valid   <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_now) begin
      coef_addr  <= address;
      issue_half <= half;
      issue_tag  <= tag;
    end
    read_half <= issue_half;
    read_tag  <= issue_tag;
    row_half  <= read_half;
    row_tag   <= read_tag;
  end

  assign coef_req  = issue_valid;
  assign pipe_busy = issue_valid | read_valid | row_valid;

  // The tick vector is in use from the request until the tick job has drained
  assign tick_active = tick_pending | job_tick;

  // Clock the lanes while rows are on their way or still inside
  assign lanes_enable = (state != IDLE) | pipe_busy | lanes_busy;

  // Report idle one cycle late. A request in the same cycle counts as work, so the
  // clear sequence never arms in the cycle before a job starts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_idle <= 1'b0;
    end else begin
      engine_idle <= (state == IDLE) & ~tick_request & ~tick_pending & ~suspended & ~pulse_ready & ~pipe_busy
                   & ~lanes_busy & ~score_busy & ~window_busy & ~lookahead_busy;
    end
  end

  initial begin
    assert (LANES == 2 || LANES == 4);
  end

  // One job at a time
  assert property (@(posedge clk) disable iff (!rst_n) !(job_tick && job_pulse));

endmodule
