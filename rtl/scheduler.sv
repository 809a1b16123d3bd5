// Job scheduler and coefficient issue

module scheduler #(
  parameter int LANES     = 4,
  parameter int TAG_WIDTH = 12
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // Job requests
  input  logic                 tick_request,
  input  logic                 pulse_request,

  // Work still in the units behind the issue stage
  input  logic                 units_busy,
  input  logic                 lookahead_busy,

  // Coefficient rows
  output logic                 coef_req,
  output logic [9:0]           coef_addr,

  // Row tag, aligned with the read data
  output logic                 row_valid,
  output logic                 row_half,
  output logic                 row_source,
  output logic [TAG_WIDTH-1:0] row_tag,

  // Job state
  output logic                 job_start,
  output logic                 job_tick,
  output logic                 job_pulse,
  output logic                 lanes_enable,
  output logic                 engine_idle
);

  localparam int POINTS      = 32 * LANES;
  localparam int BEATS       = 4 / LANES;
  localparam int KIND_POINT  = 0;
  localparam int KIND_NODE   = 1;
  localparam int KIND_ROOT   = 2;
  localparam int NODE_BASE   = 768;
  localparam int ROOT_BASE   = 896;

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    DRAIN
  } state_t;

  state_t               state;
  logic                 tick_pending;
  logic [1:0]           kind;
  logic [6:0]           item;
  logic [1:0]           column;
  logic                 half;
  logic                 beat;
  logic [9:0]           address;
  logic                 issue_now;
  logic                 column_last;
  logic                 item_last;
  logic                 job_last;
  logic [TAG_WIDTH-1:0] tag;

  logic                 issue_valid;
  logic                 issue_half;
  logic [TAG_WIDTH-1:0] issue_tag;
  logic                 read_valid;
  logic                 read_half;
  logic [TAG_WIDTH-1:0] read_tag;
  logic                 pipe_busy;
  logic                 start_tick;
  logic                 start_pulse;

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

  // Start a tick job first, then a waiting pulse job
  assign start_tick  = (state == IDLE) & tick_pending;
  assign start_pulse = (state == IDLE) & ~tick_pending & pulse_request;

  // Position in the job
  assign column_last = (kind == 2'(KIND_POINT)) ? (column == 2'd2) : (column == 2'd3);
  assign item_last   = (kind == 2'(KIND_ROOT)) | (kind == 2'(KIND_NODE) & item == 7'd15) | (kind == 2'(KIND_POINT) & int'(item) == POINTS - 1);
  assign job_last    = (kind == 2'(KIND_POINT)) & item_last & column_last & half;
  assign issue_now   = (state == ISSUE) & ~beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      job_tick  <= 1'b0;
      job_pulse <= 1'b0;
      kind      <= 2'(KIND_POINT);
      item      <= '0;
      column    <= '0;
      half      <= 1'b0;
      beat      <= 1'b0;
      address   <= '0;
    end else begin
      case (state)
        IDLE: begin
          beat   <= 1'b0;
          item   <= '0;
          column <= '0;
          half   <= 1'b0;
          if (start_tick) begin
            state    <= ISSUE;
            job_tick <= 1'b1;
            kind     <= 2'(KIND_ROOT);
            address  <= 10'(ROOT_BASE);
          end else if (start_pulse) begin
            state     <= ISSUE;
            job_pulse <= 1'b1;
            kind      <= 2'(KIND_POINT);
            address   <= '0;
          end
        end

        ISSUE: begin
          if (BEATS == 2) begin
            beat <= ~beat;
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
                      state <= DRAIN;
                    end
                  endcase
                end
              end
            end
          end
        end

        default: begin
          if (!pipe_busy && !units_busy) begin
            state     <= IDLE;
            job_tick  <= 1'b0;
            job_pulse <= 1'b0;
          end
        end
      endcase
    end
  end

  // Announce the job once its type is set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_start <= 1'b0;
    end else begin
      job_start <= start_tick | start_pulse;
    end
  end

  // Tag of the row being issued
  assign tag = {job_last, column_last, column == 2'd0, kind, item};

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
      coef_addr <= address;
      issue_half <= half;
      issue_tag  <= tag;
    end
    read_half <= issue_half;
    read_tag  <= issue_tag;
    row_half  <= read_half;
    row_tag   <= read_tag;
  end

  assign coef_req   = issue_valid;
  assign row_source = job_pulse;
  assign pipe_busy  = issue_valid | read_valid | row_valid;

  // Keep the lanes clocked from the job start until they drain
  assign lanes_enable = (state != IDLE);

  // Report idle one cycle late. No job starts while run is 0, so the host never
  // takes a memory that the engine is about to use.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_idle <= 1'b0;
    end else begin
      engine_idle <= (state == IDLE) & ~tick_pending & ~pulse_request & ~units_busy & ~lookahead_busy;
    end
  end

  initial begin
    assert (LANES == 2 || LANES == 4);
  end

  // One job at a time, and no new job while the last one drains
  assert property (@(posedge clk) disable iff (!rst_n) !(job_tick && job_pulse));
  assert property (@(posedge clk) disable iff (!rst_n) !job_start || !units_busy);

endmodule
