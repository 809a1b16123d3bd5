// Two-port 1024x32 SRAM wrapper

module sram_2p_1024x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Functional write port (A)
  input  logic        write_req,
  input  logic [9:0]  write_addr,
  input  logic [31:0] write_data,

  // Functional read port (B)
  input  logic        read_req,
  input  logic [9:0]  read_addr,
  output logic [31:0] rdata,

  // Self-test port, reads and writes on A and reads on B
  input  logic        bist_en,
  input  logic        bist_req,
  input  logic        bist_we,
  input  logic [9:0]  bist_addr,
  input  logic [31:0] bist_wdata,
  input  logic [31:0] bist_wmask,
  output logic [31:0] bist_rdata,
  input  logic        bist_read_req,
  input  logic [9:0]  bist_read_addr
);

  logic [31:0] a_dout;
  logic [31:0] b_dout;
  logic        a_read_pending;
  logic        b_read_pending;
  logic        a_read_clk;
  logic        b_read_clk;

  // No functional access while scan_en is high: a shift would store the
  // chains' passing bits, unknown until the first load ends, and a later
  // capture would read them. Accesses come from the loaded pattern alone.
  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_req & ~scan_en),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (write_addr),
    .A_DIN       (write_data),
    .A_BM        ({32{1'b1}}),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_req),
    .A_BIST_WEN  (bist_we),
    .A_BIST_REN  (~bist_we),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   (bist_wmask),
    .B_CLK       (clk),
    .B_MEN       (read_req & ~scan_en),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (read_addr),
    .B_DIN       ({32{1'b0}}),
    .B_BM        ({32{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_read_req),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b1),
    .B_BIST_ADDR (bist_read_addr),
    .B_BIST_DIN  ({32{1'b0}}),
    .B_BIST_BM   ({32{1'b0}})
  );

  // Mark the cycles in which the macro outputs turn
  always_ff @(posedge clk) begin
    a_read_pending <= bist_req & ~bist_we;
    b_read_pending <= read_req | bist_read_req;
  end

  // Capture read data at the macro, only after a read
  clock_gate u_a_read_gate (
    .clk     (clk),
    .enable  (a_read_pending),
    .scan_en (scan_en),
    .gclk    (a_read_clk)
  );

  clock_gate u_b_read_gate (
    .clk     (clk),
    .enable  (b_read_pending),
    .scan_en (scan_en),
    .gclk    (b_read_clk)
  );

  always_ff @(posedge a_read_clk) begin
    bist_rdata <= a_dout;
  end

  always_ff @(posedge b_read_clk) begin
    rdata <= b_dout;
  end

  // Keep every port idle next to a change of the self-test enable. The wrapper holds
  // no reset, so the check starts one edge after the chip reset ends, when both
  // samples come after that reset.
  always @(posedge clk) begin
    if (rst_n && $past(rst_n) && bist_en != $past(bist_en)) begin
      assert (!write_req && !read_req && !bist_req && !bist_read_req);
      assert (!$past(write_req) && !$past(read_req) && !$past(bist_req) && !$past(bist_read_req));
    end
  end

endmodule
