// Memory self-test

module mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        bist_start,
  output logic        bist_busy,
  output logic        bist_done,
  output logic [7:0]  bist_fail,

  // u_delay
  output logic        delay_bist_en,
  output logic        delay_bist_req,
  output logic        delay_bist_we,
  output logic [9:0]  delay_bist_addr,
  output logic [31:0] delay_bist_wdata,
  output logic [31:0] delay_bist_wmask,
  output logic        delay_bist_read_req,
  output logic [9:0]  delay_bist_read_addr,
  input  logic [31:0] delay_bist_rdata,
  input  logic [31:0] delay_rdata,

  // u_coef_a
  output logic        coef_a_bist_en,
  output logic        coef_a_bist_req,
  output logic        coef_a_bist_we,
  output logic [9:0]  coef_a_bist_addr,
  output logic [63:0] coef_a_bist_wdata,
  output logic [63:0] coef_a_bist_wmask,
  input  logic [63:0] coef_a_rdata,

  // u_coef_b
  output logic        coef_b_bist_en,
  output logic        coef_b_bist_req,
  output logic        coef_b_bist_we,
  output logic [9:0]  coef_b_bist_addr,
  output logic [31:0] coef_b_bist_wdata,
  output logic [31:0] coef_b_bist_wmask,
  input  logic [31:0] coef_b_rdata,

  // u_headroom
  output logic        headroom_bist_en,
  output logic        headroom_bist_req,
  output logic        headroom_bist_we,
  output logic [5:0]  headroom_bist_addr,
  output logic [63:0] headroom_bist_wdata,
  output logic [63:0] headroom_bist_wmask,
  input  logic [63:0] headroom_rdata,

  // u_bins
  output logic        bins_bist_en,
  output logic        bins_bist_req,
  output logic        bins_bist_we,
  output logic [9:0]  bins_bist_addr,
  output logic [63:0] bins_bist_wdata,
  output logic [63:0] bins_bist_wmask,
  input  logic [63:0] bins_rdata,

  // u_sums
  output logic        sums_bist_en,
  output logic        sums_bist_req,
  output logic        sums_bist_we,
  output logic [7:0]  sums_bist_addr,
  output logic [63:0] sums_bist_wdata,
  output logic [63:0] sums_bist_wmask,
  input  logic [63:0] sums_rdata,

  // u_desc
  output logic        desc_bist_en,
  output logic        desc_bist_req,
  output logic        desc_bist_we,
  output logic [5:0]  desc_bist_addr,
  output logic [63:0] desc_bist_wdata,
  output logic [63:0] desc_bist_wmask,
  input  logic [63:0] desc_rdata,

  // u_pred
  output logic        pred_bist_en,
  output logic        pred_bist_req,
  output logic        pred_bist_we,
  output logic [9:0]  pred_bist_addr,
  output logic [31:0] pred_bist_wdata,
  output logic [31:0] pred_bist_wmask,
  input  logic [31:0] pred_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    RUN,
    DRAIN,
    LEAVE
  } state_t;

  state_t      state;
  logic        busy;
  logic [1:0]  wait_count;
  logic        enable;
  logic        port_enable;
  logic [2:0]  element;
  logic        second_op;
  logic [9:0]  address;

  logic        access;
  logic        write;
  logic        value;
  logic        port_b;
  logic        two_ops;
  logic        down;
  logic        last_address;
  logic [2:0]  next_element;
  logic [7:0]  in_range;

  logic [7:0]  check_1;
  logic [7:0]  check_2;
  logic        expect_1;
  logic        expect_2;
  logic        port_b_1;
  logic        port_b_2;
  logic [7:0]  mismatch;
  logic [31:0] delay_compare;

  // Decode the current March operation
  assign access  = (state == RUN);
  assign write   = (element == 3'd0) | second_op;
  assign value   = write ? (element == 3'd1 || element == 3'd3) : (element == 3'd2 || element == 3'd4);
  assign port_b  = (element == 3'd5);
  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign down    = (element == 3'd3) || (element == 3'd4);

  assign last_address = down ? (address == 10'd0) : (address == 10'd1023);
  assign next_element = element + 3'd1;

  // Enable each memory only below its size, in memory order
  assign in_range[0] = 1'b1;
  assign in_range[1] = 1'b1;
  assign in_range[2] = 1'b1;
  assign in_range[3] = (address[9:6] == 4'd0);
  assign in_range[4] = 1'b1;
  assign in_range[5] = (address[9:8] == 2'd0);
  assign in_range[6] = (address[9:6] == 4'd0);
  assign in_range[7] = 1'b1;

  // Sequence the elements with one address counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      wait_count <= '0;
      enable     <= 1'b0;
      element    <= '0;
      second_op  <= 1'b0;
      address    <= '0;
      busy       <= 1'b0;
      bist_done  <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (bist_start) begin
            state      <= ENTER;
            enable     <= 1'b1;
            wait_count <= 2'd1;
            element    <= '0;
            second_op  <= 1'b0;
            address    <= '0;
            busy       <= 1'b1;
            bist_done  <= 1'b0;
          end
        end
        ENTER: begin
          wait_count <= wait_count - 2'd1;
          if (wait_count == 2'd0) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (two_ops && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!last_address) begin
              address <= down ? address - 10'd1 : address + 10'd1;
            end else if (element == 3'd5) begin
              state      <= DRAIN;
              wait_count <= 2'd2;
            end else begin
              element <= next_element;
              address <= (next_element == 3'd3 || next_element == 3'd4) ? 10'd1023 : 10'd0;
            end
          end
        end
        DRAIN: begin
          wait_count <= wait_count - 2'd1;
          if (wait_count == 2'd0) begin
            state  <= LEAVE;
            enable <= 1'b0;
          end
        end
        LEAVE: begin
          state     <= IDLE;
          busy      <= 1'b0;
          bist_done <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Keep busy in a flip-flop, since it holds the core in reset
  assign bist_busy = busy;

  // Carry each read to its compare, two cycles later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_1  <= '0;
      check_2  <= '0;
      expect_1 <= 1'b0;
      expect_2 <= 1'b0;
      port_b_1 <= 1'b0;
      port_b_2 <= 1'b0;
    end else begin
      check_1  <= (access && !write) ? in_range : 8'd0;
      check_2  <= check_1;
      expect_1 <= value;
      expect_2 <= expect_1;
      port_b_1 <= port_b;
      port_b_2 <= port_b_1;
    end
  end

  // Compare read data with the expected background
  assign delay_compare = port_b_2 ? delay_rdata : delay_bist_rdata;

  assign mismatch[0] = (delay_compare != {32{expect_2}});
  assign mismatch[1] = (coef_a_rdata != {64{expect_2}});
  assign mismatch[2] = (coef_b_rdata != {32{expect_2}});
  assign mismatch[3] = (headroom_rdata != {64{expect_2}});
  assign mismatch[4] = (bins_rdata != {64{expect_2}});
  assign mismatch[5] = (sums_rdata != {64{expect_2}});
  assign mismatch[6] = (desc_rdata != {64{expect_2}});
  assign mismatch[7] = (pred_rdata != {32{expect_2}});

  // Collect faults per memory, cleared at each start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else if (state == IDLE && bist_start) begin
      bist_fail <= '0;
    end else begin
      bist_fail <= bist_fail | (check_2 & mismatch);
    end
  end

  // Hold the self-test ports off in test mode
  // The enable register lies in a scan chain, and a change of A_BIST_EN next
  // to a macro access leaves the access undefined, so every pattern would
  // load unknown words into the macros.
  assign port_enable = enable & ~test_mode;

  // Drive the self-test ports
  assign delay_bist_en        = port_enable;
  assign delay_bist_req       = access & ~port_b;
  assign delay_bist_we        = write;
  assign delay_bist_addr      = address;
  assign delay_bist_wdata     = {32{value}};
  assign delay_bist_wmask     = {32{1'b1}};
  assign delay_bist_read_req  = access & port_b;
  assign delay_bist_read_addr = address;

  assign coef_a_bist_en    = port_enable;
  assign coef_a_bist_req   = access;
  assign coef_a_bist_we    = write;
  assign coef_a_bist_addr  = address;
  assign coef_a_bist_wdata = {64{value}};
  assign coef_a_bist_wmask = {64{1'b1}};

  assign coef_b_bist_en    = port_enable;
  assign coef_b_bist_req   = access;
  assign coef_b_bist_we    = write;
  assign coef_b_bist_addr  = address;
  assign coef_b_bist_wdata = {32{value}};
  assign coef_b_bist_wmask = {32{1'b1}};

  assign headroom_bist_en    = port_enable;
  assign headroom_bist_req   = access & in_range[3];
  assign headroom_bist_we    = write;
  assign headroom_bist_addr  = address[5:0];
  assign headroom_bist_wdata = {64{value}};
  assign headroom_bist_wmask = {64{1'b1}};

  assign bins_bist_en    = port_enable;
  assign bins_bist_req   = access;
  assign bins_bist_we    = write;
  assign bins_bist_addr  = address;
  assign bins_bist_wdata = {64{value}};
  assign bins_bist_wmask = {64{1'b1}};

  assign sums_bist_en    = port_enable;
  assign sums_bist_req   = access & in_range[5];
  assign sums_bist_we    = write;
  assign sums_bist_addr  = address[7:0];
  assign sums_bist_wdata = {64{value}};
  assign sums_bist_wmask = {64{1'b1}};

  assign desc_bist_en    = port_enable;
  assign desc_bist_req   = access & in_range[6];
  assign desc_bist_we    = write;
  assign desc_bist_addr  = address[5:0];
  assign desc_bist_wdata = {64{value}};
  assign desc_bist_wmask = {64{1'b1}};

  assign pred_bist_en    = port_enable;
  assign pred_bist_req   = access;
  assign pred_bist_we    = write;
  assign pred_bist_addr  = address;
  assign pred_bist_wdata = {32{value}};
  assign pred_bist_wmask = {32{1'b1}};

endmodule
