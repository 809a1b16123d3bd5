// Single-port 1024x64 SRAM wrapper

module sram_1p_1024x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Functional port
  input  logic        req,
  input  logic        we,
  input  logic [9:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata,

  // Self-test port
  input  logic        bist_en,
  input  logic        bist_req,
  input  logic        bist_we,
  input  logic [9:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  input  logic [63:0] bist_wmask
);

  logic [63:0] macro_dout;
  logic        read_pending;
  logic        read_clk;

  // No functional access while scan_en is high: a shift would store the
  // chains' passing bits, unknown until the first load ends, and a later
  // capture would read them. Accesses come from the loaded pattern alone.
  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (req & ~scan_en),
    .A_WEN       (we),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_BM        (wmask),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_req),
    .A_BIST_WEN  (bist_we),
    .A_BIST_REN  (~bist_we),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   (bist_wmask)
  );

  // Mark the cycle in which the macro output turns
  always_ff @(posedge clk) begin
    read_pending <= (req & ~we) | (bist_req & ~bist_we);
  end

  // Capture read data at the macro, only after a read
  clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_pending),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= macro_dout;
  end

  // Keep both ports idle next to a change of the self-test enable. The wrapper holds
  // no reset, so the check starts one edge after the chip reset ends, when both
  // samples come after that reset.
  always @(posedge clk) begin
    if (rst_n && $past(rst_n) && bist_en != $past(bist_en)) begin
      assert (!req && !bist_req && !$past(req) && !$past(bist_req));
    end
  end

endmodule
