// 64x64 SRAM with one stuck data bit

module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [5:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [5:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  parameter int STUCK_BIT = 13;
  parameter string FAULTY_INSTANCE = "u_headroom";

  logic [63:0] cells [64];
  logic [63:0] read_data;
  logic [63:0] stuck_mask;

  // Plant the fault only in the named instance, so the other users of this macro stay good
  initial begin
    string path;
    stuck_mask = '0;
    path = $sformatf("%m");
    for (int i = 0; i + FAULTY_INSTANCE.len() <= path.len(); i++)
      if (path.substr(i, i + FAULTY_INSTANCE.len() - 1) == FAULTY_INSTANCE)
        stuck_mask[STUCK_BIT] = 1'b1;
    if (stuck_mask != 0)
      $display("%m: data bit %0d stuck at 0", STUCK_BIT);
  end

  wire        clock  = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        enable = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        write  = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        read   = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [5:0]  addr   = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] din    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [63:0] mask   = A_BIST_EN ? A_BIST_BM   : A_BM;

  // Write through the bit mask; the stuck cell keeps 0 whatever is written
  always @(posedge clock) begin
    if (enable && write) begin
      cells[addr] <= ((cells[addr] & ~mask) | (din & mask)) & ~stuck_mask;
      if (read)
        read_data <= ((cells[addr] & ~mask) | (din & mask)) & ~stuck_mask;
    end else if (enable && read) begin
      read_data <= cells[addr] & ~stuck_mask;
    end
  end

  assign A_DOUT = read_data;

endmodule
