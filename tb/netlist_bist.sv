// March C- memory self-test on the netlist

`timescale 1ns/1ps

module netlist_bist_tb;

  localparam real PERIOD = 10.0;
  localparam real START = 100.0;
  localparam real STROBE_LEAD = 1.0;
  localparam int MARCH_CYCLES = 10240;
  localparam int MARCH_SLACK = 256;

  localparam bit [14:0] ADDR_ID = 15'h0000;
  localparam bit [14:0] ADDR_CTRL = 15'h0001;
  localparam bit [14:0] ADDR_STATUS = 15'h0002;
  localparam bit [14:0] ADDR_BIST = 15'h000A;
  localparam bit [14:0] ADDR_EVENTS = 15'h000B;

  // Pads
  logic link_clk;
  logic link_frame;
  logic [11:0] link_data;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  wire spi_sclk;
  wire spi_cs_n;
  wire spi_mosi;
  wire tx_clk;
  wire tx_frame;
  wire [11:0] tx_data;
  wire spi_miso;
  wire veto_n;
  wire alarm;
  wire ready;
  wire tick;
  wire bist_done;
  wire bist_fail;

  sarmon_chip dut (
    .link_clk   (link_clk),
    .link_frame (link_frame),
    .link_data  (link_data),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .tx_clk     (tx_clk),
    .tx_frame   (tx_frame),
    .tx_data    (tx_data),
    .spi_miso   (spi_miso),
    .veto_n     (veto_n),
    .alarm      (alarm),
    .ready      (ready),
    .tick       (tick),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  netlist_spi_host spi (
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

`ifdef NETLIST_CASE
  `NETLIST_CASE u_case ();
`endif

  string memories[8] = '{"u_delay", "u_coef_a", "u_coef_b", "u_headroom", "u_bins", "u_sums", "u_desc", "u_pred"};

  int failures;
  longint cycle;

  function automatic void fail(string text);
    failures++;
    $display("[%0d] bist: ERROR: %s", cycle, text);
  endfunction

  function automatic void note(string text);
    $display("[%0d] bist: %s", cycle, text);
  endfunction

  task automatic finish_run();
    if (failures == 0) begin
      $display("BIST PASS");
      $finish;
    end
    $display("BIST FAIL: %0d errors", failures);
    $fatal(1, "memory self-test failed");
  endtask

  // Register access with the status byte checked
  bit first_frame;

  task automatic access(input bit read, input bit [14:0] address, input bit [31:0] write_data, output logic [31:0] value);
    logic [55:0] received;
    logic [7:0] status;
    spi.transfer(read, address, write_data, received);
    status = received[39:32];
    value = received[31:0];
    if (received[55:40] !== 16'h0000)
      fail($sformatf("spi_miso is %h in frame bits 0 to 15, not low", received[55:40]));
    if (status[7] !== 1'b1 || status[5:0] !== 6'h00 || $isunknown(status))
      fail($sformatf("status byte %b", status));
    else if (first_frame && status !== 8'h80)
      fail($sformatf("status byte %h after rst_n, expected 80", status));
    else if (status[6])
      fail("the previous access was refused");
    first_frame = 0;
  endtask

  task automatic write(bit [14:0] address, bit [31:0] write_data);
    logic [31:0] ignored;
    access(0, address, write_data, ignored);
  endtask

  task automatic read(input bit [14:0] address, output logic [31:0] value);
    access(1, address, 32'h0, value);
  endtask

  function automatic string fault_names(logic [7:0] faults);
    string names;
    names = "";
    for (int m = 0; m < 8; m++)
      if (faults[m] !== 1'b0)
        names = {names, (names == "") ? "" : ", ", memories[m]};
    return (names == "") ? "none" : names;
  endfunction

  // Clock, cycle count and the bist_fail pad, which must never rise
  // The first edge waits until the netlist has settled from its unknown
  // start under rst_n. With slow-corner delays the logic is still settling
  // at 5 ns, where an edge breaks the setup and hold checks of the flops and
  // macros.
  initial begin
    link_clk = 0;
    #(START);
    forever #(PERIOD / 2.0) link_clk = ~link_clk;
  end

  bit watching;
  longint fail_seen;

  always @(posedge link_clk)
    cycle++;

  // Sample the pads 1 ns before each rising edge
  // With slow-corner delays the flags change about 7 ns after the link_clk
  // edge, so a sample at the falling edge would see them a cycle later than
  // at the fast corner or without delays.
  event strobe;

  always @(posedge link_clk) begin
    #(PERIOD - STROBE_LEAD);
    -> strobe;
  end

  always @(strobe)
    if (watching && bist_fail !== 1'b0 && fail_seen < 0) begin
      fail_seen = cycle;
      fail($sformatf("bist_fail is %b during the self-test", bist_fail));
    end

  initial begin
    logic [31:0] value;
    longint started;
    longint done_at;
    failures = 0;
    cycle = 0;
    watching = 0;
    fail_seen = -1;
    first_frame = 1;
    link_frame = 0;
    link_data = '0;
    test_mode = 0;
    scan_en = 0;

    // Reset for eight cycles, longer than the three that the interface asks
    // rst_n rises half a period after an edge of the pad. Released 1 ns
    // after it, it reached the reset synchronizer within the recovery time
    // of the tree's delayed edge on the four-lane layout's slow corner, and
    // the timing check made the synchronizer unknown.
    rst_n = 0;
    repeat (8) @(posedge link_clk);
    #(PERIOD / 2.0);
    rst_n = 1;
    repeat (8) @(posedge link_clk);
    note("rst_n released");

    // The port answers, and no self-test has run
    read(ADDR_ID, value);
    if (value !== 32'h5341_524D)
      fail($sformatf("ID reads %h", value));
    read(ADDR_BIST, value);
    note($sformatf("BIST reads %h after rst_n", value));
    if (value !== 32'h0)
      fail("BIST is not zero after rst_n");
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      fail($sformatf("bist_done %b and bist_fail %b after rst_n", bist_done, bist_fail));

    // Start under core_reset, set by a write of its own first
    write(ADDR_CTRL, 32'h2);
    watching = 1;
    write(ADDR_CTRL, 32'h6);
    started = cycle;
    note("self-test started");
    read(ADDR_EVENTS, value);
    if (value[1] !== 1'b0)
      fail($sformatf("the start was refused (EVENTS %h)", value));
    read(ADDR_BIST, value);
    if (value[9] !== 1'b1)
      fail($sformatf("BIST reads %h, not running", value));

    // Wait for bist_done
    done_at = -1;
    while (cycle - started < MARCH_CYCLES + MARCH_SLACK + 200) begin
      @(strobe);
      if (bist_done === 1'b1) begin
        done_at = cycle;
        break;
      end
      if ((cycle - started) % 2048 == 0)
        note($sformatf("%0d cycles, bist_fail %b", cycle - started, bist_fail));
    end
    if (done_at < 0) begin
      fail($sformatf("bist_done did not rise in %0d cycles", cycle - started));
      finish_run();
    end

    // The start write ends after bit 55, so the count is a few cycles short of the test
    note($sformatf("bist_done after %0d cycles, bist_fail %b", done_at - started, bist_fail));
    if (done_at - started < MARCH_CYCLES - 64 || done_at - started > MARCH_CYCLES + MARCH_SLACK)
      fail($sformatf("the self-test took %0d cycles, not about %0d", done_at - started, MARCH_CYCLES));
    repeat (4) @(posedge link_clk);
    watching = 0;

    // Per-memory results
    read(ADDR_BIST, value);
    note($sformatf("BIST reads %h: faults in %s", value, fault_names(value[7:0])));
    if (value[7:0] !== 8'h00)
      fail($sformatf("faults in %s", fault_names(value[7:0])));
    if (value[9:8] !== 2'b01)
      fail($sformatf("BIST done and running bits are %b, expected done alone", value[9:8]));
    read(ADDR_STATUS, value);
    note($sformatf("STATUS reads %h", value));
    if (value[6:4] !== 3'b010)
      fail($sformatf("STATUS bits 6 to 4 are %b, expected bist_done alone", value[6:4]));
    if (bist_done !== 1'b1 || bist_fail !== 1'b0)
      fail($sformatf("bist_done %b and bist_fail %b at the end", bist_done, bist_fail));
    finish_run();
  end

  // Watchdog
  initial begin
    #(PERIOD * (MARCH_CYCLES + 20000));
    fail("watchdog");
    finish_run();
  end

endmodule
