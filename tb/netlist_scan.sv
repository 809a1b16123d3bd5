// Scan shift through the netlist's chains

`timescale 1ns/1ps

module netlist_scan_tb;

  localparam int CHAINS = 12;
  localparam real PERIOD = 50.0;
  localparam real INPUT_DELAY = 10.0;
  localparam int LEAD = 64;
  localparam int RANDOM_BITS = 256;

  // Pads
  logic link_clk;
  logic link_frame;
  logic [11:0] link_data;
  logic spi_sclk;
  logic spi_cs_n;
  logic spi_mosi;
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

`ifdef NETLIST_CASE
  `NETLIST_CASE u_case ();
`endif

  int failures;

  function automatic void fail(string text);
    failures++;
    $display("scan: ERROR: %s", text);
  endfunction

  task automatic finish_run();
    if (failures == 0) begin
      $display("SCAN PASS");
      $finish;
    end
    $display("SCAN FAIL: %0d errors", failures);
    $fatal(1, "scan shift failed");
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
    $display("scan: read %0d lines of %s, %0d scan flops", lines, path, scan_flops.size());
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

  int chain_length[CHAINS];
  bit chain_polarity[CHAINS];

  // Follow each chain from its input pad, flop by flop, to its output pad
  task automatic trace_chains();
    int chain_of[string];
    int spares;
    int orphans;
    int total;
    int shortest;
    int longest;
    for (int k = 0; k < CHAINS; k++) begin
      string nets[$];
      bit polarities[$];
      string in_pin;
      string last;
      bit done;
      in_pin = $sformatf("u_pad_link_data_%0d p2c", k);
      chain_length[k] = 0;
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
          fail($sformatf("chain %0d: %0d scan inputs follow %s after %0d flops", k, ends.size(), last, chain_length[k]));
          foreach (ends[j])
            if (j < 4)
              $display("scan:   %s", ends[j]);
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
            fail($sformatf("chain %0d: %s reaches %0d output pads, not u_pad_tx_data_%0d alone", k, instance_name, outs.size(), k));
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
          chain_length[k]++;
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
      $display("scan: chain %0d, %0d flops from link_data[%0d] to tx_data[%0d]%s", k, chain_length[k], k, k,
               chain_polarity[k] ? ", inverted" : "");
    end

    // Every scan flop is in one chain, but spares, whose clock is tied
    spares = 0;
    orphans = 0;
    foreach (scan_flops[i]) begin
      string clock;
      if (chain_of.exists(scan_flops[i]))
        continue;
      clock = pin_net.exists({scan_flops[i], " CLK"}) ? pin_net[{scan_flops[i], " CLK"}] : "";
      if (tie_net.exists(clock) || (clock.len() > 0 && clock.getc(0) inside {["0":"9"]})) begin
        spares++;
      end else begin
        orphans++;
        if (orphans <= 4)
          $display("scan:   not in a chain: %s", scan_flops[i]);
      end
    end
    total = 0;
    shortest = chain_length[0];
    longest = chain_length[0];
    foreach (chain_length[k]) begin
      total += chain_length[k];
      shortest = (chain_length[k] < shortest) ? chain_length[k] : shortest;
      longest = (chain_length[k] > longest) ? chain_length[k] : longest;
    end
    $display("scan: %0d flops in chains of %0d to %0d, %0d spare scan flops with a tied clock, %0d scan flops in all", total,
             shortest, longest, spares, scan_flops.size());
    if (total + spares != scan_flops.size())
      fail($sformatf("%0d scan flops are in no chain", scan_flops.size() - total - spares));
    if (longest - shortest > 1)
      fail($sformatf("chain lengths differ by %0d flops", longest - shortest));
    if (total == 0)
      fail("no scan flop in any chain");
  endtask

  // Shift data
  // Each chain gets its own stream: a walking one at a slot that differs
  // per chain, an alternating pattern as long as the longest chain, a
  // pseudo-random stretch and the zeros that flush it out.
  bit stream[CHAINS][$];
  int walking_slot[CHAINS];

  function automatic void build_streams(int longest);
    for (int k = 0; k < CHAINS; k++) begin
      bit [15:0] lfsr;
      stream[k].delete();
      walking_slot[k] = 16 + 3 * k;
      for (int t = 0; t < LEAD; t++)
        stream[k].push_back(t == walking_slot[k]);
      for (int t = 0; t < longest; t++)
        stream[k].push_back((t + k) % 2);
      lfsr = 16'hACE1 ^ 16'(k * 16'h1F35);
      for (int t = 0; t < RANDOM_BITS; t++) begin
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        stream[k].push_back(lfsr[0]);
      end
      for (int t = 0; t < longest + 8; t++)
        stream[k].push_back(0);
    end
  endfunction

  task automatic shift_chains();
    int longest;
    int edges;
    int compared[CHAINS];
    int wrong[CHAINS];
    int walking_seen[CHAINS];
    longest = 0;
    foreach (chain_length[k])
      longest = (chain_length[k] > longest) ? chain_length[k] : longest;
    build_streams(longest);
    edges = stream[0].size();
    $display("scan: shifting %0d bits through every chain at 20 MHz", edges);
    foreach (compared[k]) begin
      compared[k] = 0;
      wrong[k] = 0;
      walking_seen[k] = -1;
    end

    // Bit t is driven before edge t + 1, so after edge e the last flop of a
    // chain of length L holds bit e - L.
    for (int e = 1; e <= edges; e++) begin
      for (int k = 0; k < CHAINS; k++)
        link_data[k] = stream[k][e - 1];
      @(posedge link_clk);
      @(negedge link_clk);
      for (int k = 0; k < CHAINS; k++) begin
        int t;
        logic expected;
        t = e - chain_length[k];
        if (t < 0)
          continue;
        expected = stream[k][t] ^ chain_polarity[k];
        compared[k]++;
        if (t < LEAD && (tx_data[k] ^ chain_polarity[k]) === 1'b1 && walking_seen[k] < 0)
          walking_seen[k] = e;
        if (tx_data[k] !== expected) begin
          wrong[k]++;
          if (wrong[k] <= 3)
            fail($sformatf("chain %0d: tx_data[%0d] is %b after edge %0d, expected bit %0d of the stream (%b)", k, k,
                           tx_data[k], e, t, expected));
        end
      end
    end

    for (int k = 0; k < CHAINS; k++) begin
      $display("scan: chain %0d, %0d bits compared, %0d wrong, walking one out after edge %0d, driven before edge %0d", k, compared[k],
               wrong[k], walking_seen[k], walking_slot[k] + 1);
      if (compared[k] < longest)
        fail($sformatf("chain %0d: only %0d bits compared", k, compared[k]));
      if (walking_seen[k] < 0)
        fail($sformatf("chain %0d: the walking one never came out", k));
      else if (walking_seen[k] != walking_slot[k] + chain_length[k])
        fail($sformatf("chain %0d: the walking one took %0d edges, not the chain's %0d flops", k,
                       walking_seen[k] - walking_slot[k], chain_length[k]));
    end
  endtask

  // Clock at 20 MHz, first rising edge at 25 ns
  initial begin
    link_clk = 0;
    forever #(PERIOD / 2.0) link_clk = ~link_clk;
  end

  initial begin
    string netlist;
    failures = 0;

    // Set the shift straps from time zero. rst_n stays high, so no register
    // is reset and every chain starts unknown. spi_cs_n is held low, because
    // while it is high the SPI frame registers are held in reset, and they
    // sit in the chains like every other flop.
    test_mode = 1;
    scan_en = 1;
    rst_n = 1;
    link_frame = 0;
    link_data = '0;
    spi_sclk = 0;
    spi_cs_n = 0;
    spi_mosi = 0;

    if (!$value$plusargs("netlist=%s", netlist)) begin
      fail("no +netlist= given");
      finish_run();
    end
    read_netlist(netlist);
    trace_chains();
    if (failures > 0)
      finish_run();

    #(INPUT_DELAY);
    shift_chains();
    finish_run();
  end

  // Watchdog
  initial begin
    #(PERIOD * 5000);
    fail("watchdog: the run did not finish in 5,000 cycles");
    finish_run();
  end

endmodule
