// Scan capture on the netlist

`timescale 1ns/1ps

module netlist_capture_tb;

  localparam int CHAINS = 12;
  localparam real PERIOD = 50.0;
  localparam int RESET_CYCLES = 4;
  localparam int DEFAULT_PATTERNS = 4;
  localparam int DEFAULT_SEED = 20261;

  // Self-test in operation, before test mode
  localparam real SELF_TEST_PERIOD = 10.0;
  localparam real START = 100.0;
  localparam real STROBE_LEAD = 1.0;
  localparam int SELF_TEST_RESET_CYCLES = 8;
  localparam int MARCH_CYCLES = 10240;
  localparam int MARCH_SLACK = 256;

  localparam bit [14:0] ADDR_ID = 15'h0000;
  localparam bit [14:0] ADDR_CTRL = 15'h0001;
  localparam bit [14:0] ADDR_STATUS = 15'h0002;
  localparam bit [14:0] ADDR_BIST = 15'h000A;
  localparam bit [14:0] ADDR_EVENTS = 15'h000B;

  // Flops that may capture an unknown value, each with its reason
  string known_unknown[$];

  // Pads
  logic link_clk = 1'b0;
  logic link_frame;
  logic [11:0] link_data;
  wire spi_sclk;
  wire spi_cs_n;
  wire spi_mosi;
  logic rst_n;
  logic test_mode;
  logic scan_en;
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

  // SPI pads, from the host in operation and from the bench in test mode
  bit spi_from_host = 1'b1;
  wire host_sclk;
  wire host_cs_n;
  wire host_mosi;
  logic scan_sclk;
  logic scan_cs_n;
  logic scan_mosi;

  assign spi_sclk = spi_from_host ? host_sclk : scan_sclk;
  assign spi_cs_n = spi_from_host ? host_cs_n : scan_cs_n;
  assign spi_mosi = spi_from_host ? host_mosi : scan_mosi;

  netlist_spi_host spi (
    .spi_sclk (host_sclk),
    .spi_cs_n (host_cs_n),
    .spi_mosi (host_mosi),
    .spi_miso (spi_miso)
  );

  int failures;

  function automatic void fail(string text);
    failures++;
    $display("capture: ERROR: %s", text);
  endfunction

  task automatic finish_run();
    if (failures == 0) begin
      $display("CAPTURE PASS");
      $finish;
    end
    $display("CAPTURE FAIL: %0d errors", failures);
    $fatal(1, "scan capture failed");
  endtask

  // Netlist reader
  // Only the cells that a scan path can pass through are kept: scan flops,
  // buffers, delay cells, inverters, tie cells, the scan output muxes and
  // the pads. Each pin is stored as "instance pin" with its net.
  string cell_master[string];
  string pin_net[string];
  string net_loads[string][$];
  bit tie_net[string];
  string scan_flops[$];

  function automatic bit blank(byte c);
    return c inside {8'd9, 8'd10, 8'd13, 8'd32};
  endfunction

  function automatic void skip_blanks(string text, inout int i);
    while (i < text.len() && blank(text.getc(i)))
      i++;
  endfunction

  // A plain name ends at a delimiter, an escaped one at the first blank
  function automatic string read_name(string text, inout int i);
    int first;
    skip_blanks(text, i);
    first = i;
    if (i < text.len() && text.getc(i) == "\\") begin
      while (i < text.len() && !blank(text.getc(i)))
        i++;
    end else begin
      while (i < text.len() && !blank(text.getc(i)) && !(text.getc(i) inside {"(", ")", ",", ";", "=", "{", "}"}))
        i++;
    end
    return (i > first) ? text.substr(first, i - 1) : "";
  endfunction

  function automatic bit starts_with(string text, string prefix);
    return text.len() >= prefix.len() && text.substr(0, prefix.len() - 1) == prefix;
  endfunction

  function automatic bit is_scan_flop(string master);
    return starts_with(master, "sg13g2_sdf");
  endfunction

  function automatic bit is_inverter(string master);
    return starts_with(master, "sg13g2_inv_");
  endfunction

  function automatic bit is_buffer(string master);
    return starts_with(master, "sg13g2_buf_") || starts_with(master, "sg13g2_dlygate") || master == "assign";
  endfunction

  function automatic bit kept(string master, string name);
    return is_scan_flop(master) || is_buffer(master) || is_inverter(master) || starts_with(master, "sg13g2_tie")
        || starts_with(master, "sg13g2_IOPad") || (starts_with(master, "sg13g2_mux2") && starts_with(name, "u_scan_out_mux_"));
  endfunction

  // Inputs that a trace follows
  function automatic bit followed(string master, string pin);
    if (is_scan_flop(master))
      return pin == "SCD";
    if (is_buffer(master) || is_inverter(master))
      return pin == "A";
    if (starts_with(master, "sg13g2_mux2"))
      return pin == "A1";
    return pin == "c2p";
  endfunction

  function automatic void connect(string instance_name, string pin, string net);
    string master;
    master = cell_master[instance_name];
    pin_net[{instance_name, " ", pin}] = net;
    if (followed(master, pin))
      net_loads[net].push_back({instance_name, " ", pin});
    if (pin inside {"L_HI", "L_LO"})
      tie_net[net] = 1;
  endfunction

  // Parse the flat netlist line by line, with a small state machine that
  // carries over line ends: statement start, port list, concatenation, and
  // skipping to the next semicolon.
  task automatic read_netlist(string path);
    int fd;
    string text;
    int state;
    int depth;
    string instance_name;
    bit keep;
    int lines;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot read the netlist %s", path));
      finish_run();
    end
    state = 0;
    lines = 0;
    while ($fgets(text, fd)) begin
      int i;
      lines++;
      i = 0;
      while (1) begin
        skip_blanks(text, i);
        if (i >= text.len())
          break;
        case (state)

          // Statement start
          0: begin
            string word;
            if (text.getc(i) == "/" && i + 1 < text.len() && text.getc(i + 1) == "/")
              break;
            word = read_name(text, i);
            if (word == "") begin
              i++;
            end else if (word == "endmodule") begin
              state = 0;
            end else if (word inside {"module", "input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}) begin
              state = 3;
            end else if (word == "assign") begin
              string left;
              string right;
              left = read_name(text, i);
              skip_blanks(text, i);
              if (i < text.len() && text.getc(i) == "=")
                i++;
              right = read_name(text, i);
              instance_name = $sformatf("assign_%0d", lines);
              cell_master[instance_name] = "assign";
              connect(instance_name, "A", right);
              connect(instance_name, "X", left);
              state = 3;
            end else begin
              instance_name = read_name(text, i);
              keep = kept(word, instance_name);
              if (keep) begin
                cell_master[instance_name] = word;
                if (is_scan_flop(word))
                  scan_flops.push_back(instance_name);
              end
              skip_blanks(text, i);
              if (i < text.len() && text.getc(i) == "(")
                i++;
              state = 1;
            end
          end

          // Port list
          1: begin
            byte c;
            c = text.getc(i);
            if (c == ".") begin
              string pin;
              string net;
              i++;
              pin = read_name(text, i);
              skip_blanks(text, i);
              if (i < text.len() && text.getc(i) == "(")
                i++;
              skip_blanks(text, i);
              if (i < text.len() && text.getc(i) == "{") begin
                i++;
                depth = 1;
                state = 2;
              end else begin
                net = read_name(text, i);
                skip_blanks(text, i);
                if (i < text.len() && text.getc(i) == ")")
                  i++;
                if (keep && net != "")
                  connect(instance_name, pin, net);
              end
            end else if (c == ";") begin
              i++;
              state = 0;
            end else begin
              i++;
            end
          end

          // Concatenation, which no scan path uses
          2: begin
            byte c;
            c = text.getc(i);
            i++;
            if (c == "{")
              depth++;
            if (c == "}") begin
              depth--;
              if (depth == 0) begin
                skip_blanks(text, i);
                if (i < text.len() && text.getc(i) == ")")
                  i++;
                state = 1;
              end
            end
          end

          // Skip to the end of the statement
          default: begin
            if (text.getc(i) == ";")
              state = 0;
            i++;
          end
        endcase
      end
    end
    $fclose(fd);
    $display("capture: read %0d lines of %s, %0d scan flops", lines, path, scan_flops.size());
  endtask

  function automatic string instance_of(string load);
    for (int i = load.len() - 1; i >= 0; i--)
      if (load.getc(i) == " ")
        return load.substr(0, i - 1);
    return load;
  endfunction

  function automatic string pin_of(string load);
    for (int i = load.len() - 1; i >= 0; i--)
      if (load.getc(i) == " ")
        return load.substr(i + 1, load.len() - 1);
    return "";
  endfunction

  // Inputs reached from a net through buffers and inverters, with the polarity at each
  function automatic void reach(ref string nets[$], ref bit polarities[$], input string pin, ref string ends[$], ref bit end_polarity[$]);
    bit seen[string];
    while (nets.size() > 0) begin
      string net;
      bit polarity;
      net = nets.pop_front();
      polarity = polarities.pop_front();
      if (seen.exists(net) || !net_loads.exists(net))
        continue;
      seen[net] = 1;
      for (int j = 0; j < net_loads[net].size(); j++) begin
        string load;
        string instance_name;
        string master;
        load = net_loads[net][j];
        instance_name = instance_of(load);
        master = cell_master[instance_name];
        if (is_buffer(master) && pin_net.exists({instance_name, " X"})) begin
          nets.push_back(pin_net[{instance_name, " X"}]);
          polarities.push_back(polarity);
        end else if (is_inverter(master) && pin_net.exists({instance_name, " Y"})) begin
          nets.push_back(pin_net[{instance_name, " Y"}]);
          polarities.push_back(!polarity);
        end else if (pin_of(load) == pin || (pin == "SCD" && pin_of(load) == "A1")) begin
          ends.push_back(load);
          end_polarity.push_back(polarity);
        end
      end
    end
  endfunction

  // Chains
  string chain_flops[CHAINS][$];
  bit chain_polarity[CHAINS];
  int longest;
  int total_flops;

  // Follow each chain from its input pad, flop by flop, to its output pad,
  // and keep the flops in order from the input
  task automatic trace_chains();
    int chain_of[string];
    int shortest;
    for (int k = 0; k < CHAINS; k++) begin
      string nets[$];
      bit polarities[$];
      string in_pin;
      string last;
      bit done;
      in_pin = $sformatf("u_pad_link_data_%0d p2c", k);
      if (!pin_net.exists(in_pin)) begin
        fail($sformatf("chain %0d: no pad u_pad_link_data_%0d", k, k));
        continue;
      end
      nets.push_back(pin_net[in_pin]);
      polarities.push_back(0);
      last = "the pad";
      done = 0;
      while (!done) begin
        string ends[$];
        bit end_polarity[$];
        string instance_name;
        reach(nets, polarities, "SCD", ends, end_polarity);
        if (ends.size() != 1) begin
          fail($sformatf("chain %0d: %0d scan inputs follow %s after %0d flops", k, ends.size(), last,
                         chain_flops[k].size()));
          break;
        end
        instance_name = instance_of(ends[0]);
        if (pin_of(ends[0]) == "A1") begin
          string outs[$];
          bit out_polarity[$];
          if (instance_name != $sformatf("u_scan_out_mux_%0d", k)) begin
            fail($sformatf("chain %0d: ends on %s", k, instance_name));
            break;
          end
          nets.push_back(pin_net[{instance_name, " X"}]);
          polarities.push_back(end_polarity[0]);
          reach(nets, polarities, "c2p", outs, out_polarity);
          if (outs.size() != 1 || outs[0] != $sformatf("u_pad_tx_data_%0d c2p", k)) begin
            fail($sformatf("chain %0d: %s reaches %0d output pads, not u_pad_tx_data_%0d alone", k, instance_name,
                           outs.size(), k));
            break;
          end
          chain_polarity[k] = out_polarity[0];
          done = 1;
        end else begin
          if (chain_of.exists(instance_name)) begin
            fail($sformatf("chain %0d: %s is already in chain %0d", k, instance_name, chain_of[instance_name]));
            break;
          end
          chain_of[instance_name] = k;
          chain_flops[k].push_back(instance_name);
          last = instance_name;
          if (pin_net.exists({instance_name, " Q"})) begin
            nets.push_back(pin_net[{instance_name, " Q"}]);
            polarities.push_back(end_polarity[0]);
          end
          if (pin_net.exists({instance_name, " Q_N"})) begin
            nets.push_back(pin_net[{instance_name, " Q_N"}]);
            polarities.push_back(!end_polarity[0]);
          end
        end
      end
    end

    total_flops = 0;
    longest = 0;
    shortest = chain_flops[0].size();
    foreach (chain_flops[k]) begin
      total_flops += chain_flops[k].size();
      longest = (chain_flops[k].size() > longest) ? chain_flops[k].size() : longest;
      shortest = (chain_flops[k].size() < shortest) ? chain_flops[k].size() : shortest;
    end
    $display("capture: %0d flops in 12 chains of %0d to %0d", total_flops, shortest, longest);
    if (shortest == 0)
      fail("a chain holds no flop");
  endtask

  // Random numbers
  // The bench draws its own numbers (xorshift64), so that the zero-delay
  // and the timed runs see the same stream whatever the simulator seeds.
  int random_seed;
  bit [63:0] random_state;

  function automatic bit [31:0] draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic bit [63:0] draw_word();
    return {draw(), draw()};
  endfunction

  // Memory contents
  // The macros and their read registers hold no known word after power-up,
  // and a tester cannot write them directly. The bench therefore runs March
  // C- in operation first, as a tester would. It ends with a read of zero at
  // every address, so every word is zero and every read register is known.
  longint cycle;

  always @(posedge link_clk)
    cycle++;

  // Register access with the status byte checked
  // Each frame starts at a falling edge of link_clk. In operation the SPI
  // registers run on spi_sclk, and some of them drive the scan input of a
  // link_clk flop, whose setup and hold checks apply whatever scan_en is.
  // The spi_sclk edges come every 20 ns, so at a 10 ns period they all fall
  // on falling edges of link_clk, 5 ns from the nearest rising edge.
  bit first_frame = 1'b1;

  task automatic access(input bit read, input bit [14:0] address, input bit [31:0] write_data,
                        output logic [31:0] value);
    logic [55:0] received;
    logic [7:0] status;
    @(negedge link_clk);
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
      fail($sformatf("the access before the one to %h was refused", address));
    first_frame = 0;
  endtask

  task automatic write(bit [14:0] address, bit [31:0] write_data);
    logic [31:0] ignored;
    access(0, address, write_data, ignored);
  endtask

  task automatic read(input bit [14:0] address, output logic [31:0] value);
    access(1, address, 32'h0, value);
  endtask

  task automatic run_self_test();
    logic [31:0] value;
    longint started;
    longint done_at;

    // Reset for eight cycles and release half a period after an edge
    // A release 1 ns after the edge fails the reset synchronizer's recovery
    // check at the slow corner.
    repeat (SELF_TEST_RESET_CYCLES) @(posedge link_clk);
    #(SELF_TEST_PERIOD / 2.0);
    rst_n = 1;
    repeat (8) @(posedge link_clk);
    $display("capture: rst_n released in operation, link_clk at 100 MHz");

    // Check the port
    read(ADDR_ID, value);
    if (value !== 32'h5341_524D)
      fail($sformatf("ID reads %h", value));

    // Start March C- under core_reset
    write(ADDR_CTRL, 32'h2);
    write(ADDR_CTRL, 32'h6);
    started = cycle;
    $display("capture: memory self-test started");
    read(ADDR_EVENTS, value);
    if (value[1] !== 1'b0)
      fail($sformatf("the self-test start was refused (EVENTS %h)", value));
    read(ADDR_BIST, value);
    if (value[9] !== 1'b1)
      fail($sformatf("BIST reads %h, not running", value));

    // Wait for bist_done, sampled 1 ns before each rising edge
    // The flags change about 7 ns after the edge at the slow corner.
    done_at = -1;
    while (cycle - started < MARCH_CYCLES + MARCH_SLACK + 200) begin
      @(posedge link_clk);
      #(SELF_TEST_PERIOD - STROBE_LEAD);
      if (bist_fail !== 1'b0) begin
        fail($sformatf("bist_fail is %b during the self-test", bist_fail));
        break;
      end
      if (bist_done === 1'b1) begin
        done_at = cycle;
        break;
      end
    end
    if (done_at < 0) begin
      fail($sformatf("the self-test did not end with bist_done in %0d cycles", cycle - started));
      return;
    end
    if (done_at - started < MARCH_CYCLES - 64 || done_at - started > MARCH_CYCLES + MARCH_SLACK)
      fail($sformatf("the self-test took %0d cycles, not about %0d", done_at - started, MARCH_CYCLES));
    repeat (4) @(posedge link_clk);

    // Check the result
    read(ADDR_BIST, value);
    if (value[7:0] !== 8'h00)
      fail($sformatf("BIST reads %h, with memory faults", value));
    if (value[9:8] !== 2'b01)
      fail($sformatf("BIST done and running bits are %b, expected done alone", value[9:8]));
    read(ADDR_STATUS, value);
    if (value[6:4] !== 3'b010)
      fail($sformatf("STATUS bits 6 to 4 are %b, expected bist_done alone", value[6:4]));
    if (bist_done !== 1'b1 || bist_fail !== 1'b0)
      fail($sformatf("bist_done %b and bist_fail %b after the self-test", bist_done, bist_fail));
    if (failures == 0)
      $display("capture: March C- passed in %0d cycles", done_at - started);
  endtask

  // Patterns
  // Bit t of a load is driven before shift edge t + 1, so after the whole
  // load flop j of a chain (counted from its input) holds bit longest - 1 - j.
  // After the capture, strobe s shows flop length - 1 - s.
  int patterns;
  bit load_bits[int];
  logic [11:0] capture_link_data[int];
  logic capture_link_frame[int];
  logic capture_spi_sclk[int];
  logic capture_spi_mosi[int];

  function automatic int bit_index(int pattern, int chain, int position);
    return (pattern * CHAINS + chain) * longest + position;
  endfunction

  function automatic void make_pattern(int pattern);
    bit [31:0] inputs;
    for (int k = 0; k < CHAINS; k++)
      for (int t = 0; t < longest; t += 32) begin
        bit [31:0] word;
        word = draw();
        for (int b = 0; b < 32 && t + b < longest; b++)
          load_bits[bit_index(pattern, k, t + b)] = word[b];
      end
    inputs = draw();
    capture_link_data[pattern] = inputs[11:0];
    capture_link_frame[pattern] = inputs[12];
    capture_spi_sclk[pattern] = inputs[13];
    capture_spi_mosi[pattern] = inputs[14];
  endfunction

  // Reference
  // The zero-delay run writes every strobed bit, one line for each pattern
  // and chain; a timed run reads them back and compares.
  bit writing;
  int reference_file;
  string reference_path;
  logic expected_bits[int];
  string captured[int];

  function automatic string header();
    string text;
    text = $sformatf("capture reference: seed %0d, %0d patterns, chains", random_seed, patterns);
    foreach (chain_flops[k])
      text = {text, $sformatf(" %0d", chain_flops[k].size())};
    return text;
  endfunction

  task automatic open_reference();
    string line;
    int lines;
    if ($value$plusargs("write_reference=%s", reference_path)) begin
      writing = 1;
      reference_file = $fopen(reference_path, "w");
      if (reference_file == 0) begin
        fail($sformatf("cannot write the reference %s", reference_path));
        finish_run();
      end
      $fdisplay(reference_file, "%s", header());
      $display("capture: writing the reference to %s", reference_path);
      return;
    end
    if (!$value$plusargs("reference=%s", reference_path)) begin
      fail("neither +write_reference= nor +reference= given");
      finish_run();
    end
    writing = 0;
    reference_file = $fopen(reference_path, "r");
    if (reference_file == 0) begin
      fail($sformatf("cannot read the reference %s", reference_path));
      finish_run();
    end
    void'($fgets(line, reference_file));
    if (line.len() > 0 && line.getc(line.len() - 1) == "\n")
      line = line.substr(0, line.len() - 2);
    if (line != header()) begin
      fail($sformatf("the reference was made for another run: '%s', this run is '%s'", line, header()));
      finish_run();
    end
    lines = 0;
    while (!$feof(reference_file)) begin
      int pattern;
      int chain;
      string bits;
      if ($fscanf(reference_file, "%d %d %s\n", pattern, chain, bits) != 3)
        break;
      if (pattern < 0 || pattern >= patterns || chain < 0 || chain >= CHAINS || bits.len() != chain_flops[chain].size()) begin
        fail($sformatf("bad reference line %0d: pattern %0d, chain %0d, %0d bits", lines + 2, pattern, chain, bits.len()));
        continue;
      end
      for (int s = 0; s < bits.len(); s++)
        case (bits.getc(s))
          "0": expected_bits[bit_index(pattern, chain, s)] = 1'b0;
          "1": expected_bits[bit_index(pattern, chain, s)] = 1'b1;
          "z": expected_bits[bit_index(pattern, chain, s)] = 1'bz;
          default: expected_bits[bit_index(pattern, chain, s)] = 1'bx;
        endcase
      lines++;
    end
    $fclose(reference_file);
    $display("capture: read %0d lines of the reference %s", lines, reference_path);
    if (lines != patterns * CHAINS) begin
      fail($sformatf("the reference holds %0d lines, not %0d", lines, patterns * CHAINS));
      finish_run();
    end
  endtask

  // Strobes
  int compared;
  int mismatches;
  int unknowns;
  int changed;
  int pattern_compared;
  int pattern_mismatches;
  int pattern_changed;
  localparam int PRINTED = 100;

  function automatic bit known_unknown_flop(string name);
    foreach (known_unknown[i])
      if (known_unknown[i] == name)
        return 1;
    return 0;
  endfunction

  function automatic void strobe(int pattern, int s);
    for (int k = 0; k < CHAINS; k++) begin
      int length;
      int position;
      string flop;
      logic observed;
      logic expected;
      length = chain_flops[k].size();
      if (s >= length)
        continue;
      position = length - 1 - s;
      flop = chain_flops[k][position];
      observed = tx_data[k];
      if (s == 0)
        captured[pattern * CHAINS + k] = "";
      captured[pattern * CHAINS + k] = {captured[pattern * CHAINS + k], $sformatf("%b", observed)};
      if (observed !== (load_bits[bit_index(pattern, k, longest - length + s)] ^ chain_polarity[k]))
        pattern_changed++;
      expected = writing ? observed : expected_bits[bit_index(pattern, k, s)];

      // Count an unknown reference bit, which passes only for a listed flop
      if (expected === 1'bx || expected === 1'bz) begin
        unknowns++;
        if (!known_unknown_flop(flop))
          fail($sformatf("pattern %0d, chain %0d, flop %0d (%s): the reference captured %b", pattern, k, position, flop,
                         expected));
        continue;
      end

      pattern_compared++;
      if (observed !== expected) begin
        pattern_mismatches++;
        if (mismatches + pattern_mismatches <= PRINTED)
          fail($sformatf("pattern %0d, chain %0d, flop %0d (%s): captured %b, expected %b", pattern, k, position, flop,
                         observed, expected));
        else
          failures++;
      end
    end
  endfunction

  // Close a pattern after its last strobe
  function automatic void close_pattern(int pattern);
    if (writing)
      for (int k = 0; k < CHAINS; k++)
        $fdisplay(reference_file, "%0d %0d %s", pattern, k, captured[pattern * CHAINS + k]);
    compared += pattern_compared;
    mismatches += pattern_mismatches;
    changed += pattern_changed;
    $display("capture: pattern %0d of %0d, %0d bits %s, %0d wrong, %0d changed by the capture; %0d bits so far",
             pattern + 1, patterns, pattern_compared, writing ? "recorded" : "compared", pattern_mismatches,
             pattern_changed, compared);
    if (pattern_changed == 0)
      fail($sformatf("pattern %0d: the capture changed no bit", pattern));
    pattern_compared = 0;
    pattern_mismatches = 0;
    pattern_changed = 0;
  endfunction

  // Macro writes in the first load
  // With +macro_writes, every macro port is watched from the release of
  // rst_n in test mode to the start of the first capture cycle, where the
  // arrays are read. The ports are taken behind the model's BIST multiplexer,
  // where the array takes its writes. A missing macro or array stops the
  // compilation.
  bit watch_macros;
  bit macro_window;
  realtime window_start;

`define MACRO_COEF_B dut.\u_core/u_coef_b/u_macro .i_SRAM_1P_behavioral_bm_bist
`define MACRO_COEF_A dut.\u_core/u_coef_a/u_macro .i_SRAM_1P_behavioral_bm_bist
`define MACRO_PRED dut.\u_core/u_pred/u_macro .i_SRAM_1P_behavioral_bm_bist
`define MACRO_DESC dut.\u_core/u_desc/u_macro .i_SRAM_1P_behavioral_bm_bist
`define MACRO_HEADROOM dut.\u_core/u_headroom/u_macro .i_SRAM_1P_behavioral_bm_bist
`define MACRO_DELAY dut.\u_core/u_delay/u_macro .i_SRAM_2P_behavioral_bm_bist
`define MACRO_BINS dut.\u_core/u_bins/u_macro .i_SRAM_1P_behavioral_bm_bist
`define MACRO_SUMS dut.\u_core/u_sums/u_macro .i_SRAM_1P_behavioral_bm_bist

  macro_write_monitor #(.NAME("u_core/u_coef_b/u_macro"), .WIDTH(32), .DEPTH(1024)) coef_b_writes (
    .clk (`MACRO_COEF_B.CLK_MUX), .men (`MACRO_COEF_B.MEN_MUX), .wen (`MACRO_COEF_B.WEN_MUX),
    .din (`MACRO_COEF_B.DIN_MUX), .bm (`MACRO_COEF_B.BM_MUX), .address (`MACRO_COEF_B.ADDR_MUX),
    .window (macro_window));

  macro_write_monitor #(.NAME("u_core/u_coef_a/u_macro"), .WIDTH(64), .DEPTH(1024)) coef_a_writes (
    .clk (`MACRO_COEF_A.CLK_MUX), .men (`MACRO_COEF_A.MEN_MUX), .wen (`MACRO_COEF_A.WEN_MUX),
    .din (`MACRO_COEF_A.DIN_MUX), .bm (`MACRO_COEF_A.BM_MUX), .address (`MACRO_COEF_A.ADDR_MUX),
    .window (macro_window));

  macro_write_monitor #(.NAME("u_core/u_pred/u_macro"), .WIDTH(32), .DEPTH(1024)) pred_writes (
    .clk (`MACRO_PRED.CLK_MUX), .men (`MACRO_PRED.MEN_MUX), .wen (`MACRO_PRED.WEN_MUX),
    .din (`MACRO_PRED.DIN_MUX), .bm (`MACRO_PRED.BM_MUX), .address (`MACRO_PRED.ADDR_MUX),
    .window (macro_window));

  macro_write_monitor #(.NAME("u_core/u_desc/u_macro"), .WIDTH(64), .DEPTH(64)) desc_writes (
    .clk (`MACRO_DESC.CLK_MUX), .men (`MACRO_DESC.MEN_MUX), .wen (`MACRO_DESC.WEN_MUX),
    .din (`MACRO_DESC.DIN_MUX), .bm (`MACRO_DESC.BM_MUX), .address (`MACRO_DESC.ADDR_MUX),
    .window (macro_window));

  macro_write_monitor #(.NAME("u_core/u_headroom/u_macro"), .WIDTH(64), .DEPTH(64)) headroom_writes (
    .clk (`MACRO_HEADROOM.CLK_MUX), .men (`MACRO_HEADROOM.MEN_MUX), .wen (`MACRO_HEADROOM.WEN_MUX),
    .din (`MACRO_HEADROOM.DIN_MUX), .bm (`MACRO_HEADROOM.BM_MUX), .address (`MACRO_HEADROOM.ADDR_MUX),
    .window (macro_window));

  macro_write_monitor #(.NAME("u_core/u_delay/u_macro"), .PORTS(2), .WIDTH(32), .DEPTH(1024)) delay_writes (
    .clk ({`MACRO_DELAY.B_CLK_MUX, `MACRO_DELAY.A_CLK_MUX}),
    .men ({`MACRO_DELAY.B_MEN_MUX, `MACRO_DELAY.A_MEN_MUX}),
    .wen ({`MACRO_DELAY.B_WEN_MUX, `MACRO_DELAY.A_WEN_MUX}),
    .din ({`MACRO_DELAY.B_DIN_MUX, `MACRO_DELAY.A_DIN_MUX}),
    .bm ({`MACRO_DELAY.B_BM_MUX, `MACRO_DELAY.A_BM_MUX}),
    .address ({`MACRO_DELAY.B_ADDR_MUX, `MACRO_DELAY.A_ADDR_MUX}),
    .window (macro_window));

  macro_write_monitor #(.NAME("u_core/u_bins/u_macro"), .WIDTH(64), .DEPTH(1024)) bins_writes (
    .clk (`MACRO_BINS.CLK_MUX), .men (`MACRO_BINS.MEN_MUX), .wen (`MACRO_BINS.WEN_MUX),
    .din (`MACRO_BINS.DIN_MUX), .bm (`MACRO_BINS.BM_MUX), .address (`MACRO_BINS.ADDR_MUX),
    .window (macro_window));

  macro_write_monitor #(.NAME("u_core/u_sums/u_macro"), .WIDTH(64), .DEPTH(256)) sums_writes (
    .clk (`MACRO_SUMS.CLK_MUX), .men (`MACRO_SUMS.MEN_MUX), .wen (`MACRO_SUMS.WEN_MUX),
    .din (`MACRO_SUMS.DIN_MUX), .bm (`MACRO_SUMS.BM_MUX), .address (`MACRO_SUMS.ADDR_MUX),
    .window (macro_window));

  // Close the window and print a line for each macro and the totals
  task automatic report_macro_writes();
    int writes;
    int unknown_data;
    int unknown_address;
    int unknown_enable;
    int words;
    int bits;
    macro_window = 0;
    $display("macro_writes: first load from %.3f us to %.3f us", window_start / 1000.0, $realtime / 1000.0);
    writes = 0;
    unknown_data = 0;
    unknown_address = 0;
    unknown_enable = 0;
    words = 0;
    bits = 0;
    coef_b_writes.report(`MACRO_COEF_B.memory, writes, unknown_data, unknown_address, unknown_enable, words, bits);
    coef_a_writes.report(`MACRO_COEF_A.memory, writes, unknown_data, unknown_address, unknown_enable, words, bits);
    pred_writes.report(`MACRO_PRED.memory, writes, unknown_data, unknown_address, unknown_enable, words, bits);
    desc_writes.report(`MACRO_DESC.memory, writes, unknown_data, unknown_address, unknown_enable, words, bits);
    headroom_writes.report(`MACRO_HEADROOM.memory, writes, unknown_data, unknown_address, unknown_enable, words, bits);
    delay_writes.report(`MACRO_DELAY.mem_arr, writes, unknown_data, unknown_address, unknown_enable, words, bits);
    bins_writes.report(`MACRO_BINS.memory, writes, unknown_data, unknown_address, unknown_enable, words, bits);
    sums_writes.report(`MACRO_SUMS.memory, writes, unknown_data, unknown_address, unknown_enable, words, bits);
    $display("macro_writes: 8 macros, %0d enabled writes (%0d with unknown data under the bit mask, %0d with an unknown address), %0d possible writes with an unknown enable, %0d words (%0d bits) unknown at the load's end",
             writes, unknown_data, unknown_address, unknown_enable, words, bits);
  endtask

`undef MACRO_COEF_B
`undef MACRO_COEF_A
`undef MACRO_PRED
`undef MACRO_DESC
`undef MACRO_HEADROOM
`undef MACRO_DELAY
`undef MACRO_BINS
`undef MACRO_SUMS

  // Clock, 100 MHz in operation and 20 MHz in test mode
  // The clock starts low from its declaration. Set in an initial block, its
  // step from x at time zero would count as a falling edge in one run and
  // not in the other, and shift the timed run a cycle against the reference.
  // The first edge waits until the netlist has settled from its unknown
  // start, which takes longer than 5 ns at the slow corner. The self-test
  // runs at the operating rate, because at 20 MHz a register read is
  // answered only one spi_sclk period before the frame sends its data.
  real half_period = SELF_TEST_PERIOD / 2.0;

  initial begin
    #(START);
    forever #(half_period) link_clk = ~link_clk;
  end

  initial begin
    string netlist;
    int cycles;
    failures = 0;

    // Start in operation, with rst_n asserted
    test_mode = 0;
    scan_en = 0;
    rst_n = 0;
    link_frame = 0;
    link_data = '0;
    scan_sclk = 0;
    scan_cs_n = 0;
    scan_mosi = 0;

    if (!$value$plusargs("patterns=%d", patterns))
      patterns = DEFAULT_PATTERNS;
    if (!$value$plusargs("seed=%d", random_seed))
      random_seed = DEFAULT_SEED;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(random_seed);
    if (patterns < 1) begin
      fail($sformatf("+patterns=%0d, at least one is needed", patterns));
      finish_run();
    end
    watch_macros = $test$plusargs("macro_writes");
    if (!$value$plusargs("netlist=%s", netlist)) begin
      fail("no +netlist= given");
      finish_run();
    end
    read_netlist(netlist);
    trace_chains();
    if (failures > 0)
      finish_run();
    open_reference();

    // Bound the run by its own length
    cycles = RESET_CYCLES + 2 + (patterns + 1) * (longest + 1) + 20;
    fork
      begin
        #(START + SELF_TEST_PERIOD * (MARCH_CYCLES + 20000) + PERIOD * cycles);
        fail($sformatf("watchdog: the run did not end within the self-test's bound and %0d shift cycles", cycles));
        finish_run();
      end
    join_none

    // Run the memory self-test in operation
    run_self_test();
    if (failures > 0)
      finish_run();

    // Slow the clock to the shift rate
    @(negedge link_clk);
    half_period = PERIOD / 2.0;
    repeat (2) @(negedge link_clk);

    // Enter test mode with spi_cs_n low and rst_n asserted
    // The straps change a quarter period after a falling edge, while
    // link_clk and spi_sclk are both low, so that the SPI clock multiplexer
    // switches between two low inputs. A high spi_cs_n would hold the SPI
    // frame registers in reset, and these lie in the chains.
    #(PERIOD / 4.0);
    spi_from_host = 0;
    test_mode = 1;
    scan_en = 1;
    rst_n = 0;

    // Reset every flop through the test-mode bypass
    repeat (RESET_CYCLES) @(negedge link_clk);
    rst_n = 1;
    macro_window = watch_macros;
    window_start = $realtime;
    repeat (2) @(negedge link_clk);
    $display("capture: test mode, seed %0d, %0d patterns", random_seed, patterns);

    compared = 0;
    mismatches = 0;
    unknowns = 0;
    changed = 0;
    pattern_compared = 0;
    pattern_mismatches = 0;
    pattern_changed = 0;
    for (int p = 0; p <= patterns; p++) begin

      // Shift pattern p in and the capture of pattern p - 1 out
      if (p < patterns)
        make_pattern(p);
      for (int e = 1; e <= longest; e++) begin
        for (int k = 0; k < CHAINS; k++)
          link_data[k] = (p < patterns) ? load_bits[bit_index(p, k, e - 1)] : 1'b0;
        @(posedge link_clk);
        @(negedge link_clk);
        if (p > 0)
          strobe(p - 1, e);
      end
      if (p > 0)
        close_pattern(p - 1);
      if (p == patterns)
        break;

      // Read the macros before the first capture
      if (p == 0 && watch_macros)
        report_macro_writes();

      // Capture once with scan_en low and random inputs held over the edge
      scan_en = 0;
      link_data = capture_link_data[p];
      link_frame = capture_link_frame[p];
      scan_sclk = capture_spi_sclk[p];
      scan_mosi = capture_spi_mosi[p];
      @(posedge link_clk);
      @(negedge link_clk);
      strobe(p, 0);
      scan_en = 1;
      link_frame = 0;
      scan_sclk = 0;
      scan_mosi = 0;
    end

    if (writing)
      $fclose(reference_file);
    $display("capture: %0d bits %s in %0d patterns, %0d wrong, %0d unknown in the reference, %0d changed by the capture",
             compared, writing ? "recorded" : "compared", patterns, mismatches, unknowns, changed);
    if (mismatches > PRINTED)
      $display("capture: %0d mismatches not printed", mismatches - PRINTED);
    if (compared + unknowns != patterns * total_flops)
      fail($sformatf("%0d bits strobed, not %0d", compared + unknowns, patterns * total_flops));
    finish_run();
  end

endmodule

// Writes at the ports of one macro
module macro_write_monitor #(
  parameter string NAME = "",
  parameter int PORTS = 1,
  parameter int WIDTH = 64,
  parameter int DEPTH = 64,
  parameter int ADDRESS_BITS = $clog2(DEPTH)
) (
  input logic [PORTS-1:0] clk,
  input logic [PORTS-1:0] men,
  input logic [PORTS-1:0] wen,
  input logic [PORTS*WIDTH-1:0] din,
  input logic [PORTS*WIDTH-1:0] bm,
  input logic [PORTS*ADDRESS_BITS-1:0] address,
  input bit window
);

  int edges[PORTS];
  int writes[PORTS];
  int unknown_data[PORTS];
  int unknown_enable[PORTS];
  int unknown_address[PORTS];

  // Sample each port at its rising clock edge, as the model does
  // The model skips a write whose enables are unknown and one to an unknown
  // address, either of which may change a word in silicon, so both are
  // counted. The unknown words at the end are therefore a lower bound.
  for (genvar p = 0; p < PORTS; p++) begin : port
    always @(posedge clk[p])
      if (window) begin
        edges[p]++;
        if (men[p] === 1'b1 && wen[p] === 1'b1) begin
          writes[p]++;
          if ($isunknown(din[p * WIDTH +: WIDTH] & bm[p * WIDTH +: WIDTH]))
            unknown_data[p]++;
          if ($isunknown(address[p * ADDRESS_BITS +: ADDRESS_BITS]))
            unknown_address[p]++;
        end else if (men[p] !== 1'b0 && wen[p] !== 1'b0) begin
          unknown_enable[p]++;
        end
      end
  end

  // Count the array's unknown words, print the line and add to the totals
  function automatic void report(input logic [WIDTH-1:0] words [DEPTH], inout int total_writes,
                                 inout int total_unknown_data, inout int total_unknown_address,
                                 inout int total_unknown_enable, inout int total_words, inout int total_bits);
    string text;
    int unknown_words;
    int unknown_bits;
    unknown_words = 0;
    unknown_bits = 0;
    foreach (words[i])
      if ($isunknown(words[i])) begin
        unknown_words++;
        unknown_bits += $countbits(words[i], 1'bx, 1'bz);
      end

    text = {"macro_writes: ", NAME};
    for (int p = 0; p < PORTS; p++) begin
      text = {text, $sformatf(" port %s: %0d clock edges, %0d enabled writes (%0d with unknown data under the bit mask, %0d with an unknown address), %0d possible writes with an unknown enable,",
                              (p == 0) ? "A" : "B", edges[p], writes[p], unknown_data[p], unknown_address[p], unknown_enable[p])};
      total_writes += writes[p];
      total_unknown_data += unknown_data[p];
      total_unknown_address += unknown_address[p];
      total_unknown_enable += unknown_enable[p];
    end
    $display("%s %0d of %0d words (%0d bits) unknown at the load's end", text, unknown_words, DEPTH, unknown_bits);
    total_words += unknown_words;
    total_bits += unknown_bits;
  endfunction

endmodule
