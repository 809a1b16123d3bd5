// Complex multiply-accumulate lanes

module mac_lanes #(
  parameter int LANES     = 4,
  parameter int TAG_WIDTH = 13
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // Coefficient row from the scheduler
  input  logic                 row_valid,
  input  logic                 row_half,
  input  logic [TAG_WIDTH-1:0] row_tag,
  input  logic [95:0]          coef_row,

  // Samples
  input  logic [191:0]         tick_vector,
  input  logic [191:0]         pulse_vector,

  // Column projection
  output logic                 proj_valid,
  output logic signed [27:0]   proj_re,
  output logic signed [27:0]   proj_im,
  output logic [TAG_WIDTH-1:0] proj_tag,
  output logic                 busy
);

  localparam int BEATS = 4 / LANES;

  // Beat sequencing
  logic                 beat_valid;
  logic                 beat_half;
  logic                 beat_source;
  logic                 beat_number;
  logic [TAG_WIDTH-1:0] beat_tag;
  logic                 second_valid;

  // Distribute stage
  logic                 distribute_valid;
  logic                 distribute_first;
  logic                 distribute_last;
  logic [TAG_WIDTH-1:0] distribute_tag;
  logic [23:0]          distribute_coef [LANES];
  logic [23:0]          distribute_sample [LANES];

  // Multiply stage
  logic signed [11:0]   coef_re [LANES];
  logic signed [11:0]   coef_im [LANES];
  logic signed [11:0]   sample_re [LANES];
  logic signed [11:0]   sample_im [LANES];
  logic                 multiply_valid;
  logic                 multiply_first;
  logic                 multiply_last;
  logic [TAG_WIDTH-1:0] multiply_tag;
  logic signed [23:0]   product_rr [LANES];
  logic signed [23:0]   product_ii [LANES];
  logic signed [23:0]   product_ri [LANES];
  logic signed [23:0]   product_ir [LANES];

  // Complex product stage
  logic                 complex_valid;
  logic                 complex_first;
  logic                 complex_last;
  logic [TAG_WIDTH-1:0] complex_tag;
  logic signed [24:0]   complex_re [LANES];
  logic signed [24:0]   complex_im [LANES];

  // Combine stage
  logic                 combine_valid;
  logic                 combine_first;
  logic                 combine_last;
  logic [TAG_WIDTH-1:0] combine_tag;
  logic signed [27:0]   combine_re;
  logic signed [27:0]   combine_im;
  logic signed [27:0]   lane_sum_re;
  logic signed [27:0]   lane_sum_im;

  logic [191:0]         source_vector;
  logic [95:0]          half_samples;

  initial begin
    assert (LANES == 2 || LANES == 4);
  end

  // Split each row into beats of LANES channels
  if (LANES == 4) begin : g_one_beat
    assign second_valid = 1'b0;
    assign beat_valid   = row_valid;
    assign beat_half    = row_half;
    assign beat_source  = row_tag[TAG_WIDTH-1];
    assign beat_number  = 1'b0;
    assign beat_tag     = row_tag;
  end else begin : g_two_beats
    logic                 held_valid;
    logic                 held_half;
    logic                 held_source;
    logic [TAG_WIDTH-1:0] held_tag;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held_valid <= 1'b0;
      end else begin
        held_valid <= row_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (row_valid) begin
        held_half   <= row_half;
        held_source <= row_tag[TAG_WIDTH-1];
        held_tag    <= row_tag;
      end
    end

    // The row data holds for two cycles because rows are issued every other cycle
    assign second_valid = held_valid;
    assign beat_valid   = row_valid | held_valid;
    assign beat_half    = held_valid ? held_half : row_half;
    assign beat_source  = held_valid ? held_source : row_tag[TAG_WIDTH-1];
    assign beat_number  = held_valid;
    assign beat_tag     = held_valid ? held_tag : row_tag;

    assert property (@(posedge clk) disable iff (!rst_n) !(row_valid && held_valid));
  end

  // Select the four channels of this half
  assign source_vector = beat_source ? pulse_vector : tick_vector;
  assign half_samples  = beat_half ? source_vector[191:96] : source_vector[95:0];

  // Distribute coefficients and samples to the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distribute_valid <= 1'b0;
    end else begin
      distribute_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    distribute_first <= ~beat_half & (beat_number == 1'b0);
    distribute_last  <= beat_half & (int'(beat_number) == BEATS - 1);
    distribute_tag   <= beat_tag;
    for (int lane = 0; lane < LANES; lane++) begin
      distribute_coef[lane]   <= coef_row[24 * (int'(beat_number) * LANES + lane) +: 24];
      distribute_sample[lane] <= half_samples[24 * (int'(beat_number) * LANES + lane) +: 24];
    end
  end

  // Multiply, four real products per lane
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      coef_re[lane]   = signed'(distribute_coef[lane][11:0]);
      coef_im[lane]   = signed'(distribute_coef[lane][23:12]);
      sample_re[lane] = signed'(distribute_sample[lane][11:0]);
      sample_im[lane] = signed'(distribute_sample[lane][23:12]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
    end else begin
      multiply_valid <= distribute_valid;
    end
  end

  always_ff @(posedge clk) begin
    multiply_first <= distribute_first;
    multiply_last  <= distribute_last;
    multiply_tag   <= distribute_tag;
    for (int lane = 0; lane < LANES; lane++) begin
      product_rr[lane] <= coef_re[lane] * sample_re[lane];
      product_ii[lane] <= coef_im[lane] * sample_im[lane];
      product_ri[lane] <= coef_re[lane] * sample_im[lane];
      product_ir[lane] <= coef_im[lane] * sample_re[lane];
    end
  end

  // Form the complex product of each lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complex_valid <= 1'b0;
    end else begin
      complex_valid <= multiply_valid;
    end
  end

  always_ff @(posedge clk) begin
    complex_first <= multiply_first;
    complex_last  <= multiply_last;
    complex_tag   <= multiply_tag;
    for (int lane = 0; lane < LANES; lane++) begin
      complex_re[lane] <= 25'(product_rr[lane]) - 25'(product_ii[lane]);
      complex_im[lane] <= 25'(product_ri[lane]) + 25'(product_ir[lane]);
    end
  end

  // Sum over the lanes
  always_comb begin
    lane_sum_re = '0;
    lane_sum_im = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_sum_re = lane_sum_re + 28'(complex_re[lane]);
      lane_sum_im = lane_sum_im + 28'(complex_im[lane]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      combine_valid <= 1'b0;
    end else begin
      combine_valid <= complex_valid;
    end
  end

  always_ff @(posedge clk) begin
    combine_first <= complex_first;
    combine_last  <= complex_last;
    combine_tag   <= complex_tag;
    combine_re    <= lane_sum_re;
    combine_im    <= lane_sum_im;
  end

  // Accumulate the column over its beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      proj_valid <= 1'b0;
    end else begin
      proj_valid <= combine_valid & combine_last;
    end
  end

  always_ff @(posedge clk) begin
    if (combine_valid) begin
      proj_re  <= combine_first ? combine_re : proj_re + combine_re;
      proj_im  <= combine_first ? combine_im : proj_im + combine_im;
      proj_tag <= combine_tag;
    end
  end

  assign busy = second_valid | distribute_valid | multiply_valid | complex_valid | combine_valid | proj_valid;

endmodule
