// Projection energy and score

module score #(
  parameter int TAG_WIDTH = 13
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // Column projection
  input  logic                 proj_valid,
  input  logic signed [27:0]   proj_re,
  input  logic signed [27:0]   proj_im,
  input  logic [TAG_WIDTH-1:0] proj_tag,

  // Score of a point, node or the root
  output logic                 score_valid,
  output logic [31:0]          score_total,
  output logic [TAG_WIDTH-1:0] score_tag,
  output logic                 busy
);

  localparam int COLUMN_FIRST = 9;
  localparam int COLUMN_LAST  = 10;

  logic signed [28:0]   offset_re;
  logic signed [28:0]   offset_im;
  logic signed [16:0]   shifted_re;
  logic signed [16:0]   shifted_im;
  logic signed [14:0]   clipped_re;
  logic signed [14:0]   clipped_im;

  logic                 round_valid;
  logic [TAG_WIDTH-1:0] round_tag;
  logic signed [14:0]   round_re;
  logic signed [14:0]   round_im;

  logic                 square_valid;
  logic [TAG_WIDTH-1:0] square_tag;
  logic [28:0]          square_re;
  logic [28:0]          square_im;

  // Round to 15 bits and saturate
  assign offset_re  = 29'(proj_re) + 29'sd2048;
  assign offset_im  = 29'(proj_im) + 29'sd2048;
  assign shifted_re = 17'(offset_re >>> 12);
  assign shifted_im = 17'(offset_im >>> 12);

  // The real part is at least -(2048 x 2047 + 2048 x 2048) per channel, so it
  // rounds to no less than -16,380 and needs no lower clamp.
  always_comb begin
    if (shifted_re > 17'sd16383) begin
      clipped_re = 15'sd16383;
    end else begin
      clipped_re = 15'(shifted_re);
    end
    if (shifted_im > 17'sd16383) begin
      clipped_im = 15'sd16383;
    end else if (shifted_im < -17'sd16384) begin
      clipped_im = -15'sd16384;
    end else begin
      clipped_im = 15'(shifted_im);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= proj_valid;
    end
  end

  always_ff @(posedge clk) begin
    round_tag <= proj_tag;
    round_re  <= clipped_re;
    round_im  <= clipped_im;
  end

  // Square both parts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= round_valid;
    end
  end

  always_ff @(posedge clk) begin
    square_tag <= round_tag;
    square_re  <= 29'(round_re * round_re);
    square_im  <= 29'(round_im * round_im);
  end

  // Sum the energies of the columns of the item
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_valid <= 1'b0;
    end else begin
      score_valid <= square_valid & square_tag[COLUMN_LAST];
    end
  end

  always_ff @(posedge clk) begin
    if (square_valid) begin
      score_total <= (square_tag[COLUMN_FIRST] ? 32'd0 : score_total) + 32'(square_re) + 32'(square_im);
      score_tag   <= square_tag;
    end
  end

  assign busy = round_valid | square_valid | score_valid;

endmodule
