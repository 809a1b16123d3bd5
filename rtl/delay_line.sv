// Link delay line

module delay_line (
  input  logic        clk,
  input  logic        rst_n,

  // From the link receiver
  input  logic        in_valid,
  input  logic [11:0] in_word,
  input  logic        in_frame,
  input  logic        in_tick_start,
  input  logic [3:0]  in_tick_tag,

  // To the blanking stage
  output logic        out_valid,
  output logic [11:0] out_word,
  output logic        out_frame,
  output logic        out_tick_start,
  output logic [3:0]  out_tick_tag,

  // Delay memory (u_delay)
  output logic        delay_write_req,
  output logic [9:0]  delay_write_addr,
  output logic [31:0] delay_write_data,
  output logic        delay_read_req,
  output logic [9:0]  delay_read_addr,
  input  logic [31:0] delay_rdata
);

  logic [10:0] count;
  logic [13:0] first_half;
  logic [3:0]  first_tag;
  logic        filled;
  logic [13:0] slot_out;

  // Count words, one memory entry per two
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count  <= '0;
      filled <= 1'b0;
    end else if (in_valid) begin
      count <= count + 11'd1;
      if (count == 11'd2047) begin
        filled <= 1'b1;
      end
    end
  end

  // Hold the even word until its partner arrives
  always_ff @(posedge clk) begin
    if (in_valid && !count[0]) begin
      first_half <= {in_tick_start, in_frame, in_word};
      first_tag  <= in_tick_tag;
    end
  end

  // Write an entry on every odd word. Tick marks are at least 64 words apart, so one
  // tag field serves both words of an entry.
  assign delay_write_req  = in_valid & count[0];
  assign delay_write_addr = count[10:1];
  assign delay_write_data = {in_tick_start ? in_tick_tag : first_tag, in_tick_start, in_frame, in_word, first_half};

  // Fetch the next entry two cycles before its first word leaves. Reads fall on even
  // words and writes on odd ones, so the two ports never meet on one address.
  assign delay_read_req  = in_valid & ~count[0];
  assign delay_read_addr = count[10:1] + 10'd1;

  // Unpack the word of this slot
  assign slot_out = count[0] ? delay_rdata[27:14] : delay_rdata[13:0];

  assign out_valid      = filled;
  assign out_word       = slot_out[11:0];
  assign out_frame      = filled & slot_out[12];
  assign out_tick_start = filled & slot_out[13];
  assign out_tick_tag   = out_tick_start ? delay_rdata[31:28] : 4'd0;

  // Check that the stream is unbroken, which the fixed latency needs
  always @(posedge clk) begin
    if (rst_n && $past(rst_n) && $past(in_valid)) begin
      assert (in_valid);
    end
  end

endmodule
