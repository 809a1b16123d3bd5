// Unknown control outputs after reset, on the netlist

`timescale 1ns/1ps

module netlist_xcheck_tb;

  localparam real PERIOD = 10.0;
  localparam real INPUT_DELAY = 1.0;
  localparam int RESET_CYCLES = 3;
  localparam int BIST_DEADLINE = 14000;
  localparam int RUN_DEADLINE = 24000;

  localparam bit [14:0] ADDR_ID = 15'h0000;
  localparam bit [14:0] ADDR_CTRL = 15'h0001;
  localparam bit [14:0] ADDR_STATUS = 15'h0002;
  localparam bit [14:0] ADDR_VETO_CLEAR = 15'h0003;
  localparam bit [14:0] ADDR_ALARM = 15'h0004;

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

  string names[8] = '{"veto_n", "alarm", "ready", "tick", "bist_done", "bist_fail", "tx_frame", "spi_miso"};

  int failures;
  longint cycle;

  function automatic void fail(string text);
    failures++;
    $display("[%0d] xcheck: ERROR: %s", cycle, text);
  endfunction

  function automatic void note(string text);
    $display("[%0d] xcheck: %s", cycle, text);
  endfunction

  task automatic finish_run();
    if (failures == 0) begin
      $display("XCHECK PASS");
      $finish;
    end
    $display("XCHECK FAIL: %0d errors", failures);
    $fatal(1, "unknown control outputs");
  endtask

  function automatic logic [7:0] outputs();
    return {spi_miso, tx_frame, bist_fail, bist_done, tick, ready, alarm, veto_n};
  endfunction

  // Link words: frames of 32 slots with a good CRC and random payload
  function automatic bit [15:0] crc_word(bit [15:0] crc, bit [11:0] word);
    for (int b = 11; b >= 0; b--) begin
      bit feedback;
      feedback = crc[15] ^ word[b];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc ^= 16'h1021;
    end
    return crc;
  endfunction

  bit [11:0] frame_words[32];
  int slot;

  function automatic void build_frame();
    bit [15:0] crc;
    crc = 16'hFFFF;
    for (int s = 0; s < 30; s++) begin
      frame_words[s] = 12'($urandom());
      crc = crc_word(crc, frame_words[s]);
    end
    frame_words[30] = {4'h0, crc[15:8]};
    frame_words[31] = {4'h0, crc[7:0]};
  endfunction

  // Clock, link and the sampled outputs
  initial begin
    link_clk = 0;
    forever #(PERIOD / 2.0) link_clk = ~link_clk;
  end

  always @(posedge link_clk) begin
    cycle++;
    #(INPUT_DELAY);
    if (slot == 31) begin
      slot = 0;
      build_frame();
    end else begin
      slot++;
    end
    link_frame = (slot == 0);
    link_data = frame_words[slot];
  end

  bit checking;
  longint unknown_samples[8];
  longint first_unknown[8];
  longint samples;
  longint first_sample;
  longint rises[8];
  logic [7:0] last;

  always @(negedge link_clk)
    if (checking) begin
      logic [7:0] now;
      now = outputs();
      if (samples == 0)
        first_sample = cycle;
      samples++;
      for (int i = 0; i < 8; i++) begin
        if ($isunknown(now[i])) begin
          if (unknown_samples[i] == 0) begin
            first_unknown[i] = cycle;
            fail($sformatf("%s is %b", names[i], now[i]));
          end
          unknown_samples[i]++;
        end else if (now[i] === 1'b1 && last[i] === 1'b0) begin
          rises[i]++;
        end
      end
      last = now;
    end

  task automatic access(input bit read, input bit [14:0] address, input bit [31:0] write_data, output logic [31:0] value);
    logic [55:0] received;
    spi.transfer(read, address, write_data, received);
    value = received[31:0];
    note($sformatf("%s %h: status %h, data %h", read ? "read" : "write", address, received[39:32], received[31:0]));
    if ($isunknown(received))
      fail($sformatf("spi_miso carried an unknown bit in the frame to %h", address));
  endtask

  initial begin
    logic [31:0] value;
    logic [7:0] at_start;
    failures = 0;
    cycle = 0;
    checking = 0;
    samples = 0;
    last = 'x;
    for (int i = 0; i < 8; i++) begin
      unknown_samples[i] = 0;
      first_unknown[i] = -1;
      rises[i] = 0;
    end
    test_mode = 0;
    scan_en = 0;
    rst_n = 1;
    slot = 31;
    link_frame = 0;
    link_data = '0;

    // Every register and memory starts unknown, which the outputs must show
    repeat (4) @(negedge link_clk);
    at_start = outputs();
    note($sformatf("before rst_n: %s %b, %s %b, %s %b, %s %b, %s %b, %s %b, %s %b, %s %b", names[0], at_start[0], names[1],
                   at_start[1], names[2], at_start[2], names[3], at_start[3], names[4], at_start[4], names[5], at_start[5],
                   names[6], at_start[6], names[7], at_start[7]));
    if (!$isunknown(at_start))
      fail("no control output is unknown before rst_n, so the run did not start from unknown registers");

    // rst_n for its shortest length. It asserts at once, and every output
    // has a value in reset (east pads low, veto latched, flags and SPI port
    // cleared), so checking starts at the first falling edge after rst_n
    // falls. It covers the release too, which takes two edges for the
    // registers and four for the core datapath.
    @(posedge link_clk);
    #(INPUT_DELAY);
    rst_n = 0;
    checking = 1;
    note($sformatf("rst_n low for %0d cycles; outputs are checked from the next falling edge on", RESET_CYCLES));
    repeat (RESET_CYCLES) @(posedge link_clk);
    #(INPUT_DELAY);
    rst_n = 1;
    note("rst_n released");
    repeat (8) @(posedge link_clk);

    // Register traffic and a veto clear
    access(1, ADDR_ID, 0, value);
    if (value !== 32'h5341_524D)
      fail($sformatf("ID reads %h", value));
    access(1, ADDR_STATUS, 0, value);
    access(0, ADDR_VETO_CLEAR, 32'h1, value);
    access(1, ADDR_ALARM, 0, value);

    // The self-test under core_reset leaves every memory at zero, which
    // stands in for loading the coefficients
    access(0, ADDR_CTRL, 32'h2, value);
    access(0, ADDR_CTRL, 32'h6, value);
    note("self-test started");
    while (bist_done !== 1'b1 && cycle < BIST_DEADLINE)
      @(posedge link_clk);
    note($sformatf("bist_done is %b", bist_done));

    // Leave core reset, start the engine and clear the veto. The limit
    // stays at zero, which the zero scores never cross.
    access(0, ADDR_CTRL, 32'h0, value);
    access(0, ADDR_CTRL, 32'h1, value);
    access(0, ADDR_VETO_CLEAR, 32'h1, value);
    access(1, ADDR_STATUS, 0, value);

    // Run until two tick flags have been seen
    while (rises[3] < 2 && cycle < RUN_DEADLINE)
      @(posedge link_clk);
    repeat (64) @(posedge link_clk);
    checking = 0;

    note($sformatf("%0d samples from cycle %0d to %0d", samples, first_sample, cycle));
    for (int i = 0; i < 8; i++)
      note($sformatf("%s: %0d unknown samples%s, %0d rises", names[i], unknown_samples[i],
                     (first_unknown[i] >= 0) ? $sformatf(" from cycle %0d", first_unknown[i]) : "", rises[i]));

    // Each output but alarm and bist_fail must have moved, so that the run
    // reached every state that sets it
    for (int i = 0; i < 8; i++)
      if (rises[i] == 0 && !(names[i] inside {"alarm", "bist_fail"}))
        fail($sformatf("%s never rose", names[i]));
    finish_run();
  end

  // Watchdog
  initial begin
    #(PERIOD * (RUN_DEADLINE + 2000));
    fail("watchdog");
    finish_run();
  end

endmodule
