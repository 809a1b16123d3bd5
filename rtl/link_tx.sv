// East link transmitter

module link_tx (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        out_valid,
  input  logic [11:0] out_word,
  input  logic        out_frame,

  output logic        tx_clk,
  output logic        tx_frame,
  output logic [11:0] tx_data
);

  // Register the east outputs, low while nothing valid leaves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_frame <= 1'b0;
      tx_data  <= '0;
    end else begin
      tx_frame <= out_valid & out_frame;
      tx_data  <= out_valid ? out_word : 12'd0;
    end
  end

  // Forward the clock, so east data changes after its rising edge
  assign tx_clk = clk;

endmodule
