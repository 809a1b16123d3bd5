// 1024x32 SRAM with one stuck cell

module RM_IHPSG13_1P_1024x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [9:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [9:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM
);

  // A cell near the top of the array, which only the upper address bits reach
  parameter int STUCK_ADDRESS = 1000;
  parameter int STUCK_BIT = 21;
  parameter string FAULTY_INSTANCE = "u_pred";

  logic [31:0] cells [1024];
  logic [31:0] read_data;
  logic [31:0] stuck_mask;

  // Plant the fault only in the named instance, so the other user of this macro stays good
  initial begin
    string path;
    stuck_mask = '0;
    path = $sformatf("%m");
    for (int i = 0; i + FAULTY_INSTANCE.len() <= path.len(); i++)
      if (path.substr(i, i + FAULTY_INSTANCE.len() - 1) == FAULTY_INSTANCE)
        stuck_mask[STUCK_BIT] = 1'b1;
    if (stuck_mask != 0)
      $display("%m: bit %0d of address %0d stuck at 1", STUCK_BIT, STUCK_ADDRESS);
  end

  wire        clock  = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        enable = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        write  = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        read   = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [9:0]  addr   = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] din    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [31:0] mask   = A_BIST_EN ? A_BIST_BM   : A_BM;

  function automatic logic [31:0] stuck(logic [9:0] address, logic [31:0] value);
    return (address == STUCK_ADDRESS) ? (value | stuck_mask) : value;
  endfunction

  // Write through the bit mask; the stuck cell keeps 1 whatever is written
  always @(posedge clock) begin
    if (enable && write) begin
      cells[addr] <= stuck(addr, (cells[addr] & ~mask) | (din & mask));
      if (read)
        read_data <= stuck(addr, (cells[addr] & ~mask) | (din & mask));
    end else if (enable && read) begin
      read_data <= stuck(addr, cells[addr]);
    end
  end

  assign A_DOUT = read_data;

endmodule
