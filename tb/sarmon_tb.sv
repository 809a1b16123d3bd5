// Raccoon-SARMON top-level testbench

`timescale 1ns/1ps

module sarmon_tb;

  import sarmon_model_pkg::*;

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

  localparam real SPI_HALF = 20.0;
  localparam int SPI_TO_BIT15 = 63;
  localparam int SPI_TO_BIT55 = 224;
  localparam int EARLY_ROOT_BOUND = 200;
  localparam int EARLY_NODES_BOUND = 4 * (NODES + 1) * PROJECTION + 128;

  sarmon_model model;
  string test_name;
  real period_ns;
  real input_delay;
  longint cycle;
  longint max_cycles;
  int failures;
  bit started;
  bit trace_flags;
  bit rst_fell;
  bit test_window;
  event edge_done;

  // Link generator
  bit [11:0] frame_word[32];
  bit frame_mark[32];
  int next_slot;
  int drive_slot;
  int edge_slot;
  int vec_re[8];
  int vec_im[8];
  bit vec_fixed[8];

  typedef struct {
    int first_frame;
    int seq;
    int amp_re[8];
    int amp_im[8];
    int offset;
    int duration;
    int flavor;
  } descriptor_t;

  localparam int BAD_FIRST = 1;
  localparam int BAD_SECOND = 2;
  localparam int NO_SECOND = 4;
  localparam int WRONG_SEQ = 8;
  localparam int NO_FIRST = 16;

  descriptor_t plan[$];
  int crc_fault[int];
  int cut_slot[int];
  bit no_marker[int];
  longint arrival_cycles[$];
  int cut_pending;
  int cut_next;

  // East monitor
  bit [11:0] sent_data[4096];
  bit sent_frame[4096];
  int resolved[longint];
  int latency_seen;
  int latency_samples;
  bit [40:0] data_offsets;
  bit data_offsets_set;
  int data_latency;
  longint data_checked;
  longint data_passed;

  // South monitor
  logic [5:0] last_flags;
  longint flag_changes;
  logic last_tick_pad;
  longint tick_rise;
  int pad_worst;
  int pad_last_tick;
  int pad_last_delay;
  int pad_delay[int];
  int status_unknown;

  // Flag phase in edges of clk
  typedef struct {
    longint at;
    logic [5:0] from;
    logic [5:0] to;
  } flag_change_t;

  longint release_edge;
  bit release_test_mode;
  longint phase_edge;
  longint phase_checked;
  flag_change_t unphased[$];

  access_result last_result;
  int spi_bit;
  int spi_issued;
  int spi_completed;
  bit [31:0] spi_value;
  bit [7:0] spi_status;

  // Reporting

  function automatic void fail(string text);
    failures++;
    $display("[%0d] ERROR: %s", cycle, text);
    if (failures > 200) begin
      $display("[%0d] too many errors, stopping", cycle);
      $display("BENCH FAIL: %s: more than 200 errors", test_name);
      $finish;
    end
  endfunction

  // Report a failing check once per run of failures, so one fault does not fill the log
  bit failing[int];

  function automatic bit first_failure(int key, bit bad);
    bit report;
    report = bad && !(failing.exists(key) && failing[key]);
    failing[key] = bad;
    return report;
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s: %s", cycle, test_name, text);
  endfunction

  task automatic finish_run();
    int total;
    wait_cycles(8);
    total = failures + model.errors + model.timing_errors;
    note($sformatf("%0d cycles, %0d ticks scored, %0d crossing, %0d early by root, %0d early by nodes, %0d dominance",
                   cycle, model.count_scored, model.count_crossing, model.count_early_root, model.count_early_nodes,
                   model.count_dominance));
    note($sformatf("east words compared %0d, passed unblanked %0d, flag changes %0d, %0d of them checked against the flag phase",
                   data_checked, data_passed, flag_changes, phase_checked));
    if (phase_edge < 0)
      fail("no frame marker set the flag phase after the last release of rst_n");
    if (phase_checked == 0)
      fail("no south flag change was checked against the flag phase");
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s: %0d bench errors, %0d model mismatches, %0d timing conflicts", test_name, failures,
               model.errors, model.timing_errors);
    end
    $finish;
  endtask

  // Clock and per-edge work

  // Start the clock from the main process once the period is known, since a random start may fill any variable
  task automatic clock_process();
    forever #(period_ns / 2.0) link_clk = ~link_clk;
  endtask

  always @(negedge rst_n)
    rst_fell = 1;

  task automatic edge_process();
    forever begin
      @(posedge link_clk);
      cycle++;
      edge_slot = drive_slot;
      sent_data[int'(cycle % 4096)] = link_data;
      sent_frame[int'(cycle % 4096)] = link_frame;
      track_flag_phase();
      model.clock(cycle, link_data, link_frame, !rst_n || rst_fell || test_window);
      rst_fell = 0;
      if (cycle == 2)
        started = 1;
      if (cycle > max_cycles) begin
        $display("[%0d] watchdog: the run did not finish in %0d cycles", cycle, max_cycles);
        $display("BENCH FAIL: %s: watchdog", test_name);
        $finish;
      end
      -> edge_done;
      #(input_delay);
      if (first_failure(6, started && rst_n && tx_clk !== 1'b1))
        fail("tx_clk is not high after the rising edge of link_clk");
      drive_word();
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(edge_done);
  endtask

  // Find the edge that registers the first frame marker after rst_n rises. The clk domain leaves
  // reset two edges after the release, so a marker on either of those edges goes unseen, except
  // in test mode, which bypasses the synchronizer.
  function automatic void track_flag_phase();
    if (!rst_n || rst_fell) begin
      if (unphased.size() > 0)
        fail($sformatf("south flags changed %0d times after rst_n rose, from edge %0d, with no frame marker to phase them",
                       unphased.size(), unphased[0].at));
      unphased.delete();
      release_edge = -1;
      phase_edge = -1;
      return;
    end
    if (release_edge < 0) begin
      release_edge = cycle;
      release_test_mode = test_mode;
    end
    if (phase_edge < 0 && link_frame && cycle >= release_edge + (release_test_mode ? 0 : 2)) begin
      string mode;
      phase_edge = cycle;
      mode = release_test_mode ? "in test mode" : "in operation";
      note($sformatf("flag phase set by the frame marker on edge %0d, edge %0d after rst_n rose %s", cycle,
                     cycle - release_edge + 1, mode));
      foreach (unphased[i])
        check_flag_phase(unphased[i]);
      unphased.delete();
    end
  endfunction

  // Fail a flag change an odd number of edges away from the phasing marker
  function automatic void check_flag_phase(flag_change_t change);
    phase_checked++;
    if ((change.at - phase_edge) % 2 != 0)
      fail($sformatf("south flags changed from %b to %b on edge %0d, %0d edges from the frame marker that set their phase",
                     change.from, change.to, change.at, change.at - phase_edge));
  endfunction

  // Link generator

  function automatic int random_sample();
    return $signed(12'($urandom()));
  endfunction

  // A random word that differs from the one sent in its slot of the previous frame, and from the next vector
  // sample where the next frame opens a tick, so that every slot toggles from frame to frame
  function automatic bit [11:0] fresh_word(bit [11:0] previous, bit avoid_next, bit [11:0] next);
    bit [11:0] word;
    do
      word = 12'($urandom());
    while (word == previous || (avoid_next && word == next));
    return word;
  endfunction

  function automatic void build_frame();
    int f;
    bit [15:0] crc;
    bit [11:0] header;
    bit half_first;
    bit half_second;
    descriptor_t d;

    f = model.frame_no + 1;
    for (int ch = 0; ch < 8; ch++) begin
      bit opening;
      bit before_opening;
      opening = (f % 64) == 0;
      before_opening = ((f + 1) % 64) == 0 && vec_fixed[ch];
      frame_word[2 * ch] = (opening && vec_fixed[ch]) ? vec_re[ch][11:0]
                         : fresh_word(frame_word[2 * ch], before_opening, vec_re[ch][11:0]);
      frame_word[2 * ch + 1] = (opening && vec_fixed[ch]) ? vec_im[ch][11:0]
                             : fresh_word(frame_word[2 * ch + 1], before_opening, vec_im[ch][11:0]);
    end

    // Idle descriptor slots carry noise under an idle header
    do begin
      int kind;
      kind = $urandom_range(0, 13);
      if (kind >= 1)
        kind += 2;
      header = {kind[3:0], 8'($urandom())};
    end while (header == frame_word[16]);
    for (int s = 17; s < 30; s++)
      frame_word[s] = fresh_word(frame_word[s], 0, 12'h000);

    half_first = 0;
    half_second = 0;
    foreach (plan[i]) begin
      if (plan[i].first_frame == f && !(plan[i].flavor & NO_FIRST)) begin
        d = plan[i];
        half_first = 1;
      end
      if (plan[i].first_frame + 1 == f && !(plan[i].flavor & NO_SECOND)) begin
        d = plan[i];
        half_second = 1;
      end
    end
    if (half_first) begin
      bit [11:0] amp[16];
      for (int ch = 0; ch < 8; ch++) begin
        amp[2 * ch] = d.amp_re[ch][11:0];
        amp[2 * ch + 1] = d.amp_im[ch][11:0];
      end
      header = {4'h1, d.seq[7:0]};
      for (int s = 17; s < 30; s++)
        frame_word[s] = amp[s - 17];
    end else if (half_second) begin
      bit [11:0] amp[16];
      bit [7:0] seq;
      for (int ch = 0; ch < 8; ch++) begin
        amp[2 * ch] = d.amp_re[ch][11:0];
        amp[2 * ch + 1] = d.amp_im[ch][11:0];
      end
      seq = (d.flavor & WRONG_SEQ) ? d.seq[7:0] + 8'd1 : d.seq[7:0];
      header = {4'h2, seq};
      frame_word[17] = amp[13];
      frame_word[18] = amp[14];
      frame_word[19] = amp[15];
      frame_word[20] = d.offset[11:0];
      frame_word[21] = d.duration[11:0];
      for (int s = 22; s < 30; s++)
        frame_word[s] = 12'h000;
      arrival_cycles.push_back(cycle + 32);
      while (arrival_cycles.size() > 0 && arrival_cycles[0] + 64 < cycle)
        void'(arrival_cycles.pop_front());
    end
    frame_word[16] = header;

    crc = 16'hFFFF;
    for (int s = 0; s < 30; s++)
      crc = crc_word(crc, frame_word[s]);
    frame_word[30] = {4'h0, crc[15:8]};
    frame_word[31] = {4'h0, crc[7:0]};
    if ((half_first && (d.flavor & BAD_FIRST)) || (half_second && (d.flavor & BAD_SECOND)))
      frame_word[31][0] = ~frame_word[31][0];
    if (crc_fault.exists(f)) begin
      if (crc_fault[f] == 1)
        frame_word[31][3] = ~frame_word[31][3];
      else
        frame_word[30][9] = 1'b1;
    end

    for (int s = 0; s < 32; s++)
      frame_mark[s] = 0;
    frame_mark[0] = !no_marker.exists(f);
    no_marker.delete(f);
    cut_pending = cut_slot.exists(f) ? cut_slot[f] : -1;
    if (cut_next > 0) begin
      cut_pending = cut_next;
      cut_next = -1;
    end
  endfunction

  task automatic drive_word();
    if (next_slot >= 32 || (cut_pending > 0 && next_slot == cut_pending)) begin
      build_frame();
      next_slot = 0;
    end
    link_data = frame_word[next_slot];
    link_frame = frame_mark[next_slot];
    drive_slot = next_slot;
    next_slot++;
  endtask

  function automatic void set_vector(int ch, int re, int im);
    vec_re[ch] = re;
    vec_im[ch] = im;
    vec_fixed[ch] = 1;
  endfunction

  function automatic int frame_of(int tick_number, int frame_in_tick);
    return tick_number * 64 + frame_in_tick;
  endfunction

  // Cut the frames of a tick after its opening frame, so that the next tick opens length cycles after it
  // (95 to 2,048). The first frames stay whole, one is cut short, and the rest carry one word each.
  function automatic void plan_short_tick(int tick_number, int length);
    int spare;
    spare = length - 32 - 63;
    for (int f = 1; f < 64; f++) begin
      int words;
      words = 1 + ((spare > 31) ? 31 : spare);
      spare -= words - 1;
      if (words < 32)
        cut_slot[frame_of(tick_number, f)] = words;
    end
  endfunction

  function automatic void plan_descriptor(int tick_number, int frame_in_tick, int seq, int amp_re[8], int amp_im[8],
                                          int offset, int duration, int flavor = 0);
    descriptor_t d;
    d.first_frame = frame_of(tick_number, frame_in_tick);
    d.seq = seq;
    d.amp_re = amp_re;
    d.amp_im = amp_im;
    d.offset = offset;
    d.duration = duration;
    d.flavor = flavor;
    plan.push_back(d);
  endfunction

  // Descriptor stream
  bit stream_on;
  int stream_count;

  // Plan a descriptor in every second frame while stream_on is set, a few frames ahead. Each one starts at the same
  // tick, so that all their marks fall into one range however long the stream runs.
  task automatic feed_descriptors(int start_tick);
    int next_frame;
    next_frame = model.frame_no + 3;
    while (stream_on) begin
      while (plan.size() > 0 && plan[0].first_frame + 1 < model.frame_no)
        void'(plan.pop_front());
      while (next_frame <= model.frame_no + 8) begin
        descriptor_t d;
        d.first_frame = next_frame;
        d.seq = stream_count % 256;
        for (int ch = 0; ch < 8; ch++) begin
          d.amp_re[ch] = random_sample();
          d.amp_im[ch] = random_sample();
        end
        d.offset = start_tick - (next_frame + 1) / 64;
        d.duration = 1;
        d.flavor = 0;
        plan.push_back(d);
        stream_count++;
        next_frame += 2;
      end
      wait_cycles(16);
    end
  endtask

  // East pads

  always @(negedge link_clk)
    if (started)
      check_east();

  function automatic void check_east();
    bit expected_frame;
    bit [11:0] expected_data;
    bit low_ok;
    if (test_window)
      return;
    if (!rst_n) begin
      if (first_failure(4, tx_frame !== 1'b0 || tx_data !== 12'h000))
        fail("east pads are not low during rst_n");
      return;
    end
    if (first_failure(5, tx_clk !== 1'b0))
      fail("tx_clk is not low after the falling edge of link_clk");
    if (first_failure(8, $isunknown({tx_frame, tx_data}))) begin
      fail($sformatf("east pads unknown: frame %b data %h", tx_frame, tx_data));
      return;
    end

    expected_frame = model.out_frame;
    expected_data = model.out_data;
    low_ok = model.out_maybe_low && tx_frame === 1'b0 && tx_data === 12'h000;

    // Latency from the frame marker; markers on consecutive words keep the latency already seen
    if (tx_frame === 1'b1) begin
      int found;
      found = -1;
      for (int back = 2040; back <= 2060; back++)
        if (cycle - back > 0 && sent_frame[int'((cycle - back) % 4096)])
          found = back;
      if (latency_samples > 0 && cycle - latency_seen > 0 && sent_frame[int'((cycle - latency_seen) % 4096)])
        found = latency_seen;
      if (found < 0)
        fail("east frame marker with no link marker 2,040 to 2,060 cycles before");
      else if (latency_samples == 0)
        latency_seen = found;
      else if (found != latency_seen)
        fail($sformatf("latency changed from %0d to %0d cycles", latency_seen, found));
      latency_samples++;
    end

    if (model.out_frame_either) begin
      model.resolve_fork(tx_frame === 1'b1);
    end else if (first_failure(3, tx_frame !== expected_frame && !low_ok)) begin
      fail($sformatf("tx_frame %b, expected %b", tx_frame, expected_frame));
    end

    if (low_ok)
      return;
    data_checked++;
    case (model.out_blank)
      0: begin
        if (first_failure(1, tx_data !== expected_data))
          fail($sformatf("tx_data %h, expected %h unblanked (word of cycle %0d)", tx_data, expected_data, cycle - LATENCY));
        data_passed++;
        measure_data_latency();
      end
      1: begin
        if (first_failure(2, tx_data !== 12'h000))
          fail($sformatf("tx_data %h, expected blanked (word %h of cycle %0d, tick %0d)", tx_data, expected_data,
                         cycle - LATENCY, model.out_tick));
      end
      2: begin
        longint key;
        key = longint'(model.epoch) * 100000 + model.out_tick;
        if (tx_data !== 12'h000 && tx_data !== expected_data) begin
          fail($sformatf("tx_data %h is neither the word %h nor blanked", tx_data, expected_data));
        end else if (expected_data != 0) begin
          int passed;
          passed = (tx_data === expected_data) ? 1 : 0;
          if (!resolved.exists(key)) begin
            resolved[key] = passed;
            model.resolve_blanking(model.out_tick, !passed);
            note($sformatf("tick %0d %s, the veto having latched %s its blanking decision", model.out_tick,
                           passed ? "passes" : "is blanked", passed ? "after" : "before"));
          end else if (resolved[key] != passed) begin
            fail($sformatf("tick %0d is blanked for part of its words only", model.out_tick));
          end
          if (passed)
            data_passed++;
        end
      end
      default: begin
        if (tx_data !== 12'h000 && tx_data !== expected_data)
          fail($sformatf("tx_data %h is neither the word %h nor blanked", tx_data, expected_data));
      end
    endcase
  endfunction

  // Offsets at which every unblanked east word matches the link word sent that many cycles before
  function automatic void measure_data_latency();
    bit [40:0] match;
    if (tx_data === 12'h000)
      return;
    for (int i = 0; i <= 40; i++)
      match[i] = cycle - (2030 + i) > 0 && sent_data[int'((cycle - (2030 + i)) % 4096)] == tx_data;
    data_offsets = data_offsets_set ? (data_offsets & match) : match;
    data_offsets_set = 1;
    data_latency = -1;
    if ($countones(data_offsets) == 1)
      for (int i = 0; i <= 40; i++)
        if (data_offsets[i])
          data_latency = 2030 + i;
  endfunction

  // South pads

  always @(negedge link_clk)
    if (started)
      check_south();

  function automatic void check_south();
    logic [5:0] flags;
    bit value;
    flags = {bist_fail, bist_done, tick, ready, alarm, veto_n};
    void'(first_failure(7, $isunknown(flags)));
    if ($isunknown(flags)) begin
      if (!failing[7] || flags !== last_flags)
        fail($sformatf("south flags unknown: %b", flags));
      last_flags = flags;
      return;
    end
    if (!rst_n || rst_fell) begin
      last_flags = flags;
      last_tick_pad = tick;
      return;
    end

    // Judge each change against the phase, in test mode as well. A change before the marker waits for it.
    if (flags !== last_flags && !$isunknown(last_flags)) begin
      flag_change_t change;
      flag_changes++;
      if (trace_flags)
        note($sformatf("flags bist_fail bist_done tick ready alarm veto_n: %b -> %b (slot %0d)", last_flags, flags, edge_slot));
      change.at = cycle;
      change.from = last_flags;
      change.to = flags;
      if (phase_edge >= 0)
        check_flag_phase(change);
      else
        unphased.push_back(change);
    end
    last_flags = flags;
    if (test_window) begin
      last_tick_pad = tick;
      return;
    end

    if (first_failure(10, model.flag_known(0, value) && veto_n !== !value))
      fail($sformatf("veto_n is %b, expected %b", veto_n, !value));
    if (first_failure(11, model.flag_known(1, value) && ready !== value))
      fail($sformatf("ready is %b, expected %b", ready, value));
    if (first_failure(12, model.flag_known(2, value) && bist_done !== value))
      fail($sformatf("bist_done is %b, expected %b", bist_done, value));
    if (first_failure(13, model.flag_known(3, value) && bist_fail !== value))
      fail($sformatf("bist_fail is %b, expected %b", bist_fail, value));
    if (first_failure(14, model.flag_known(4, value) && alarm !== value))
      fail($sformatf("alarm is %b, expected %b", alarm, value));

    check_tick_pad();
  endfunction

  function automatic void check_tick_pad();
    tick_record owner;
    if (tick === 1'b1 && last_tick_pad !== 1'b1) begin
      tick_rise = cycle;
      owner = null;
      foreach (model.ticks[i])
        if (model.ticks[i].open_cycle < cycle)
          owner = model.ticks[i];

      // A tick that opens during a tick's job makes that tick settle as crossing at once
      if (owner != null)
        if (owner.opened_early && cycle - owner.open_cycle <= 8)
          owner = model.find_tick(owner.cut_tick);
      if (owner == null || model.core_in_reset) begin
        fail("tick pulse with no opened tick");
      end else if (!owner.scored) begin
        fail($sformatf("tick pulse for tick %0d, which was not scored", owner.number));
      end else begin
        int delay;
        delay = int'(cycle - owner.open_cycle);
        owner.pad_pulses++;
        if (owner.scored) begin
          if (owner.pad_pulses > 1)
            fail($sformatf("second tick pulse for tick %0d", owner.number));
          if (pulse_due(owner) == 0)
            fail($sformatf("tick pulse for tick %0d, whose verdict entry another tick took before its verdict could settle",
                           owner.number));
          // An opening frame cut short has its CRC checked at the cut, which opens the tick
          if (!owner.crc_known || cycle <= owner.crc_cycle)
            fail($sformatf("tick %0d settled %0d cycles after opening, before its CRC was checked", owner.number, delay));
          if (delay > DEADLINE + 3)
            fail($sformatf("tick %0d settled %0d cycles after opening, after its first word reached the blanking stage",
                           owner.number, delay));
          if (owner.crc_known && owner.early && !owner.pulse_before) begin
            if (owner.root_standin && delay > EARLY_ROOT_BOUND)
              fail($sformatf("tick %0d settled %0d cycles after opening though the root stood in", owner.number, delay));
            if (!owner.root_standin && delay > EARLY_NODES_BOUND)
              fail($sformatf("tick %0d settled %0d cycles after opening though every node stood in", owner.number, delay));
          end
          if (delay > pad_worst)
            pad_worst = delay;
          pad_last_tick = owner.number;
          pad_last_delay = delay;
          pad_delay[owner.number] = delay;
        end
      end
    end
    if (tick !== 1'b1 && last_tick_pad === 1'b1) begin
      if (cycle - tick_rise != 2)
        fail($sformatf("tick pulse lasted %0d cycles, not one flag period", cycle - tick_rise));
    end
    last_tick_pad = tick;

    // Every scored tick has settled before its first word reaches the blanking stage
    foreach (model.ticks[i]) begin
      tick_record t;
      t = model.ticks[i];
      if (t.scored && cycle == t.first_word + LATENCY + 4 && t.pad_pulses != 1 && pulse_due(t) == 1)
        fail($sformatf("no tick pulse for tick %0d before its first word reached the blanking stage", t.number));
    end
  endfunction

  // SPI master

  function automatic bit unsafe_cycle(longint at);
    longint open;
    open = model.next_open_estimate();
    if (open >= 0)
      for (int k = -1; k <= 2; k++) begin
        longint o;
        o = open + k * TICK_LENGTH;
        if (at + 14 >= o - 48 && at <= o + 40)
          return 1;
      end
    foreach (arrival_cycles[i])
      if (at + 14 >= arrival_cycles[i] - 4 && at <= arrival_cycles[i] + 24)
        return 1;
    if (model.clear_lo >= 0 && !model.clear_done && at + 14 >= model.clear_lo - 8 && at <= model.clear_hi + 8)
      return 1;
    if (model.bist_running && at + 14 >= model.bist_lo - 8 && at <= model.bist_hi + 8)
      return 1;
    return 0;
  endfunction

  // SPI master: one process drives every frame, so a test only queues its requests

  typedef struct {
    bit [55:0] bits;
    int length;
    bit post;
    bit safe;
    real cs_high;
  } spi_request_t;

  spi_request_t spi_requests[$];

  function automatic void spi_submit(bit [55:0] bits, int length, bit post, bit safe, real cs_high);
    spi_request_t request;
    request.bits = bits;
    request.length = length;
    request.post = post;
    request.safe = safe;
    request.cs_high = cs_high;
    spi_requests.push_back(request);
    spi_issued++;
  endfunction

  task automatic spi_wait();
    wait (spi_completed == spi_issued);
  endtask

  task automatic spi_server();
    forever begin
      spi_request_t request;
      access_result result;
      bit [55:0] received;
      bit read;
      real offset;
      int expect_refused;
      wait (spi_requests.size() > 0);
      request = spi_requests.pop_front();
      read = request.bits[55];

      // Keep bit 15 and bit 55 away from tick openings, blanking decisions and arrivals
      if (request.safe)
        while (unsafe_cycle(cycle + SPI_TO_BIT15) || unsafe_cycle(cycle + SPI_TO_BIT55))
          @(edge_done);
      expect_refused = (status_unknown > 0) ? 2 : model.previous_refused;
      result = new();
      result.what = $sformatf("%s 0x%04h", access_name(read), request.bits[54:40]);

      // Start at a random phase of the link clock
      offset = 0.3 + 0.1 * $urandom_range(0, 43);
      if (offset >= 4.7)
        offset += 0.6;
      #(offset);
      spi_cs_n = 0;
      spi_mosi = request.bits[55];
      received = '0;
      #(SPI_HALF);
      for (int j = 0; j < request.length; j++) begin
        if (j < 56)
          received[55 - j] = spi_miso;
        spi_sclk = 1;
        spi_bit = j;
        if (request.post && ((read && j == 15) || (!read && j == 55)))
          model.post_access(cycle + 4, read, request.bits[54:40], request.bits[31:0], result);
        #(SPI_HALF);
        spi_sclk = 0;
        if (j < 55)
          spi_mosi = request.bits[54 - j];
        #(SPI_HALF);
      end
      spi_cs_n = 1;
      spi_mosi = 0;
      spi_bit = -1;
      #(request.cs_high);

      if (request.post) begin
        while (!result.done)
          @(edge_done);
        check_access(read, result, received, expect_refused);
      end else begin
        result.refused = 2;
      end
      last_result = result;
      spi_value = received[31:0];
      spi_status = received[39:32];
      spi_completed++;
    end
  endtask

  function automatic void check_access(bit read, access_result result, bit [55:0] received, int expect_refused);
    bit [7:0] status;
    bit [31:0] value;
    status = received[39:32];
    value = received[31:0];
    if (status_unknown > 0)
      status_unknown--;
    if (status[7] !== 1'b1 || status[5:0] !== 6'h00)
      fail($sformatf("%s: status byte %b", result.what, status));
    if (received[55:40] !== 16'h0000)
      fail($sformatf("%s: spi_miso not low in frame bits 0 to 15 (%h)", result.what, received[55:40]));
    if (expect_refused != 2 && status[6] !== expect_refused[0])
      fail($sformatf("%s: status byte gives refused %b for the previous access, expected %0d", result.what, status[6],
                     expect_refused));
    if (read && ((value & result.care) !== (result.value & result.care)))
      fail($sformatf("%s read %h, expected %h (mask %h)", result.what, value, result.value, result.care));
  endfunction

  task automatic spi_access(input bit read, input bit [14:0] addr, input bit [31:0] data, output bit [31:0] value,
                            input bit safe = 1, input real cs_high = 100.0);
    spi_submit({read, addr, 8'h00, data}, 56, 1, safe, cs_high);
    spi_wait();
    value = spi_value;
  endtask

  // A frame clocked past bit 55, as a host that sends whole bytes may do
  task automatic spi_long_access(bit read, bit [14:0] addr, bit [31:0] data, int length);
    spi_submit({read, addr, 8'h00, data}, length, 1, 1, 100.0);
    spi_wait();
  endtask

  // A frame that the model is not told about, cut after a number of bits; the caller waits with spi_wait
  function automatic void spi_raw(bit read, bit [14:0] addr, bit [31:0] data, int length, real cs_high = 100.0);
    spi_submit({read, addr, 8'h00, data}, length, 0, 0, cs_high);
  endfunction

  task automatic spi_write(bit [14:0] addr, bit [31:0] data, bit safe = 1);
    bit [31:0] ignored;
    spi_access(0, addr, data, ignored, safe);
  endtask

  task automatic spi_read(bit [14:0] addr, output bit [31:0] value);
    spi_access(1, addr, 32'h0, value);
  endtask

  task automatic spi_check(bit [14:0] addr);
    bit [31:0] ignored;
    spi_access(1, addr, 32'h0, ignored);
  endtask

  task automatic expect_refused(bit read, bit [14:0] addr, bit [31:0] data = 0);
    bit [31:0] ignored;
    spi_access(read, addr, data, ignored);
    if (last_result.refused != 1)
      fail($sformatf("%s should be refused here", last_result.what));
  endtask

  // Coefficients

  function automatic bit [23:0] pack(int re, int im);
    return {im[11:0], re[11:0]};
  endfunction

  task automatic write_row(int row, bit [63:0] a, bit [31:0] b);
    if (a[31:0] != model.coef_a[row][31:0])
      spi_write(WINDOW_COEF + 15'(4 * row), a[31:0]);
    if (a[63:32] != model.coef_a[row][63:32])
      spi_write(WINDOW_COEF + 15'(4 * row + 1), a[63:32]);
    if (b != model.coef_b[row])
      spi_write(WINDOW_COEF + 15'(4 * row + 2), b);
  endtask

  // Set channel ch of column k of the factor whose first row is base
  task automatic set_coefficient(int base, int k, int ch, int re, int im);
    int row;
    bit [63:0] a;
    bit [31:0] b;
    bit [23:0] v;
    row = base + 2 * k + ch / 4;
    a = model.coef_a[row];
    b = model.coef_b[row];
    v = pack(re, im);
    case (ch % 4)
      0: a[23:0] = v;
      1: a[47:24] = v;
      2: {b[7:0], a[63:48]} = v;
      default: b[31:8] = v;
    endcase
    write_row(row, a, b);
  endtask

  // Set a whole column in at most six writes
  task automatic set_column(int base, int k, int re[8], int im[8]);
    for (int h = 0; h < 2; h++) begin
      bit [63:0] a;
      bit [31:0] b;
      bit [23:0] v0;
      bit [23:0] v1;
      bit [23:0] v2;
      bit [23:0] v3;
      v0 = pack(re[4 * h], im[4 * h]);
      v1 = pack(re[4 * h + 1], im[4 * h + 1]);
      v2 = pack(re[4 * h + 2], im[4 * h + 2]);
      v3 = pack(re[4 * h + 3], im[4 * h + 3]);
      a = {v2[15:0], v1, v0};
      b = {v3, v2[23:16]};
      write_row(base + 2 * k + h, a, b);
    end
  endtask

  function automatic int point_base(int p);
    return 6 * p;
  endfunction

  function automatic int node_base(int n);
    return NODE_BASE + 8 * n;
  endfunction

  // Reset and bring-up

  // Pulse rst_n low for a number of cycles so that the first word the core takes is a frame marker
  task automatic rst_pulse(int low_cycles);
    while (edge_slot != ((27 - low_cycles) % 32 + 32) % 32)
      wait_cycles(1);
    #(input_delay);
    rst_n = 0;
    wait_cycles(low_cycles);
    #(input_delay);
    rst_n = 1;
    status_unknown = 1;
    note($sformatf("rst_n low for %0d cycles", low_cycles));
  endtask

  // Shift one SPI frame in test mode, one bit on each edge of link_clk; called just after an edge.
  // With reset_edges above zero, rst_n is low, spi_cs_n falls that many edges before rst_n rises,
  // and bit 0 is taken on the first edge after the release.
  task automatic test_mode_frame(bit [55:0] bits, int reset_edges, output bit [55:0] received);
    received = '0;
    #(input_delay);
    spi_cs_n = 0;
    spi_mosi = bits[55];
    if (reset_edges > 0) begin
      wait_cycles(reset_edges);
      #(input_delay);
      rst_n = 1;
    end
    for (int j = 0; j < 56; j++) begin
      wait_cycles(1);
      #(input_delay);
      if (j < 55) begin
        received[54 - j] = spi_miso;
        spi_mosi = bits[54 - j];
      end
    end
    spi_cs_n = 1;
    spi_mosi = 0;
  endtask

  task automatic test_mode_read(bit [14:0] addr, output bit [55:0] received);
    test_mode_frame({1'b1, addr, 8'h00, 32'h0}, 0, received);
  endtask

  // Release rst_n in test mode with scan_en low. The pads are judged here alone, since the model
  // knows only the synchronized release; it is held in reset until rst_n falls again.
  task automatic test_mode_release();
    bit [55:0] received;
    test_window = 1;
    wait_cycles(1);
    #(input_delay);
    rst_n = 0;

    // Switch while link_clk is low, so the SPI clock mux makes no edge
    #(period_ns / 2.0);
    test_mode = 1;
    note("test mode, rst_n low");

    // Release so that the marker of slot 0 is the first word after it, and send the next marker in slot 9
    while (edge_slot != 30)
      wait_cycles(1);
    cut_next = 9;
    wait_cycles(1);
    #(input_delay);
    rst_n = 1;
    note("rst_n released in test mode before a frame marker");

    // Only a receiver out of reset at that marker sees the next one in the wrong slot
    wait_cycles(40);
    if (alarm !== 1'b1)
      fail($sformatf("alarm is %b after a marker in slot 9: the core missed the marker just after rst_n", alarm));

    // Read ID with the port on link_clk
    test_mode_read(ADDR_ID, received);
    note($sformatf("test mode read of ID: status %h, data %h", received[39:32], received[31:0]));
    if (received[55:40] !== 16'h0000 || received[39:32] !== 8'h80)
      fail($sformatf("test mode read: frame bits 0 to 23 are %h, expected status 80 after rst_n", received[55:32]));
    if (received[31:0] !== 32'h5341_524D)
      fail($sformatf("test mode read: ID is %h", received[31:0]));

    // Frames whose chip select fell one and two cycles before rst_n rose are ignored
    for (int lead = 1; lead <= 2; lead++) begin
      bit [6:0] probe;
      string cycles_word;
      probe = 7'h28 + 7'(lead);
      cycles_word = (lead > 1) ? "cycles" : "cycle";
      wait_cycles(4);
      #(input_delay);
      rst_n = 0;
      wait_cycles(4);
      test_mode_frame({1'b0, ADDR_PROBE_POINT, 8'h00, 25'h0, probe}, lead, received);
      note($sformatf("test mode write of PROBE_POINT = %0d, chip select low %0d %s before rst_n rose", probe, lead,
                     cycles_word));

      // Keep the chip select high for two cycles, then read PROBE_POINT and ID
      wait_cycles(2);
      test_mode_read(ADDR_PROBE_POINT, received);
      note($sformatf("test mode read of PROBE_POINT: status %h, data %h", received[39:32], received[31:0]));
      if (received[39:32] !== 8'h80)
        fail($sformatf("test mode read after an early frame: status %h, expected 80", received[39:32]));
      if (received[31:0] === 32'(probe))
        fail($sformatf("the write of a frame begun %0d %s before rst_n rose was carried out", lead, cycles_word));
      else if (received[31:0] !== 32'h0)
        fail($sformatf("test mode read of PROBE_POINT after rst_n gave %h, expected 0", received[31:0]));
      test_mode_read(ADDR_ID, received);
      if (received[31:0] !== 32'h5341_524D)
        fail($sformatf("test mode read of ID after an early frame gave %h", received[31:0]));
    end

    // Leave test mode in reset
    wait_cycles(4);
    #(input_delay);
    rst_n = 0;
    #(period_ns / 2.0);
    test_mode = 0;
    wait_cycles(4);
    test_window = 0;
    rst_pulse(3);
  endtask

  task automatic run_bist();
    bit [31:0] value;
    spi_write(ADDR_CTRL, 32'h2);
    spi_write(ADDR_CTRL, 32'h6);
    note("self-test started");
    wait_cycles(BIST_LENGTH - 400);
    while (model.bist_running)
      wait_cycles(16);
    wait_cycles(8);
    if (bist_done !== 1'b1)
      fail("bist_done is not high after the self-test");
    if (bist_fail !== (model.faults_expected != 0))
      fail($sformatf("bist_fail is %b after the self-test, expected faults %h", bist_fail, model.faults_expected));
    spi_read(ADDR_BIST, value);
    note($sformatf("self-test done, BIST reads %h", value));
  endtask

  // Release core_reset, wait out the clear sequence; run stays 0
  task automatic leave_core_reset();
    spi_write(ADDR_CTRL, 32'h0);
    while (!model.clear_done)
      wait_cycles(16);
  endtask

  // Power-up, self-test, limit; the caller loads coefficients and starts the engine
  task automatic bring_up(longint limit_value);
    wait_cycles(24);
    run_bist();
    leave_core_reset();
    spi_write(ADDR_LIMIT, limit_value[31:0]);
    note("memories cleared by the self-test, limit set");
  endtask

  // Set run early in a tick, so that a slow start of the engine shows on ready alone
  task automatic start_engine();
    spi_write(ADDR_WORST_TICK, 0);
    if (model.synced && model.latest_tick >= 0)
      wait_phase(60);
    spi_write(ADDR_CTRL, 32'h1);
    spi_write(ADDR_VETO_CLEAR, 32'h1);
    pad_worst = 0;
    note("engine running, veto cleared");
  endtask

  // Clear run once the tick job is done, and wait for the next tick, which is not scored
  task automatic stop_engine();
    wait_phase(model.find_tick(model.latest_tick).pulse_before ? 2000 : 1300);
    spi_write(ADDR_CTRL, 32'h0);
    wait_tick(model.latest_tick + 1);
    wait_phase(300);
    wait_stopped();
  endtask

  // Read STATUS until the engine shows stopped. With run cleared, the window unit first writes zero to the marked
  // bins of every point, for up to SWEEP_LENGTH cycles after the last job.
  task automatic wait_stopped();
    bit [31:0] value;
    longint from;
    from = cycle;
    forever begin
      spi_read(ADDR_STATUS, value);
      if (!value[9]) begin
        model.engine_seen_idle(last_result.at);
        break;
      end
      if (cycle > from + SWEEP_LENGTH + TICK_LENGTH) begin
        fail($sformatf("STATUS %h %0d cycles after the stop: the engine is still busy", value, cycle - from));
        break;
      end
      wait_cycles(64);
    end
  endtask

  task automatic wait_tick(int number);
    while (model.latest_tick < number || model.core_in_reset)
      wait_cycles(1);
  endtask

  // Wait until a given number of cycles after the latest tick opened
  task automatic wait_phase(int phase);
    tick_record t;
    int from;
    from = model.latest_tick;
    t = model.find_tick(from);
    if (t == null) begin
      wait_tick(from + 1);
      t = model.find_tick(model.latest_tick);
    end else if (cycle >= t.open_cycle + phase) begin
      wait_tick(from + 1);
      t = model.find_tick(model.latest_tick);
    end
    while (cycle < t.open_cycle + phase)
      wait_cycles(1);
  endtask

  function automatic int first_scored();
    foreach (model.ticks[i])
      if (model.ticks[i].scored)
        return model.ticks[i].number;
    return -1;
  endfunction

  task automatic wait_first_scored(output int number);
    number = -1;
    while (number < 0) begin
      wait_cycles(1);
      number = first_scored();
    end
    note($sformatf("tick %0d is the first scored", number));
  endtask

  // Wait for a descriptor's outcome, then read LAST_DESC
  task automatic check_last_desc(int seq, int reason);
    bit [31:0] value;
    longint limit;
    limit = cycle + 3 * TICK_LENGTH;
    while ((!model.last_valid || model.last_seq != seq) && cycle < limit)
      wait_cycles(8);
    while (cycle <= model.last_hi)
      wait_cycles(16);
    if (model.last_seq != seq || model.last_reason != reason)
      fail($sformatf("model gives descriptor %0d reason %0d where the scenario wanted %0d reason %0d", model.last_seq,
                     model.last_reason, seq, reason));
    spi_read(ADDR_LAST_DESC, value);
    note($sformatf("LAST_DESC %h", value));
  endtask

  task automatic check_queue();
    bit [31:0] value;
    while (cycle <= model.queue_hi)
      wait_cycles(16);
    spi_read(ADDR_QUEUE, value);
    if ($countones(value[7:0]) != model.queue_count() || value[31:8] != 0)
      fail($sformatf("QUEUE %h, expected %0d occupied slots", value, model.queue_count()));
  endtask

  task automatic check_worst_tick(output int value);
    bit [31:0] read_value;
    spi_read(ADDR_WORST_TICK, read_value);
    value = read_value[11:0];
    if (read_value[31:12] != 0)
      fail($sformatf("WORST_TICK %h has bits above 11", read_value));
    if (pad_worst - value < 0 || pad_worst - value > 4)
      fail($sformatf("WORST_TICK %0d does not match the tick pad, which rose %0d cycles after its tick opened", value, pad_worst));
  endtask

  task automatic set_probe(int point);
    spi_write(ADDR_PROBE_POINT, point);
  endtask

  // Host loading: read CTRL.points before any coefficient and refuse a model made for another number of points,
  // whose node factors would cover the wrong members. The model here is point 0 with node 0 and the root.
  task automatic host_load(int model_points, output bit loaded);
    bit [31:0] value;
    int supported;
    spi_read(ADDR_CTRL, value);
    supported = (value[31:24] == 8'd0) ? 64 : int'(value[31:24]);
    loaded = model_points == supported;
    if (!loaded) begin
      note($sformatf("host refuses a model of %0d points, CTRL.points gives %0d", model_points, supported));
      return;
    end
    load_single_point();
    note($sformatf("host loaded a model of %0d points", model_points));
  endtask

  task automatic read_probe();
    spi_check(ADDR_PROBE_SUM);
    spi_check(ADDR_PROBE_SCORE);
  endtask

  // Tests

  // Address lists

  bit [14:0] probe_addresses[] = '{
    15'h1000, 15'h1001, 15'h1002, 15'h1003, 15'h1FFC, 15'h1FFD, 15'h1FFE,
    15'h2000, 15'h2001, 15'h27FF, WINDOW_BINS + 15'(16 * (POINTS - 1)),
    15'h2800, 15'h2801, 15'h29FE, 15'h29FF, WINDOW_SUMS + 15'(2 * (POINTS - 1)),
    15'h2A20, 15'h2A21, 15'h2A7E, 15'h2A7F,
    15'h2A80, 15'h2A81, 15'h2AFF,
    15'h2C00, 15'h2FFF, WINDOW_PRED + 15'(POINTS - 1)
  };

  bit [14:0] reset_registers[] = '{ADDR_ID, ADDR_CTRL, ADDR_LIMIT, ADDR_PROBE_POINT, ADDR_BIST, ADDR_EVENTS, ADDR_ALARM,
                                   ADDR_STATUS};

  bit [14:0] unmapped[] = '{15'h0010, 15'h0FFF, 15'h2B00, 15'h2BFF, 15'h3000, 15'h7FFF};

  bit [14:0] core_registers[] = '{ADDR_TICK, ADDR_WORST_TICK, ADDR_QUEUE, ADDR_LAST_DESC, ADDR_EARLY, ADDR_PROBE_SUM,
                                  ADDR_PROBE_SCORE};

  // Scenario helpers

  function automatic void fill(ref int values[8], input int value);
    for (int i = 0; i < 8; i++)
      values[i] = value;
  endfunction

  task automatic set_all_channels(int re, int im);
    for (int ch = 0; ch < 8; ch++)
      set_vector(ch, re, im);
  endtask

  // Point 0, node 0 and the root share one coefficient on channel 0, so the factors dominate exactly
  task automatic load_single_point();
    set_coefficient(point_base(0), 0, 0, 1024, 0);
    set_coefficient(node_base(0), 0, 0, 1024, 0);
    set_coefficient(ROOT_BASE, 0, 0, 1024, 0);
  endtask

  task automatic expect_model(bit condition, string text);
    if (!condition)
      fail($sformatf("scenario did not reach its case: %s", text));
  endtask

  // 1 blanked, 0 passed, -1 not decided or no longer recorded
  function automatic int tick_blanked(int number);
    tick_record t;
    t = model.find_tick(number);
    if (t == null)
      return -1;
    if (!t.decided)
      return -1;
    return t.blanked;
  endfunction

  // Score zero until the hold after the start is over, so that windows start empty on both sides
  task automatic warm_up();
    int saved_re[8];
    int saved_im[8];
    int from;
    saved_re = vec_re;
    saved_im = vec_im;
    for (int ch = 0; ch < 8; ch++)
      if (vec_fixed[ch])
        set_vector(ch, 0, 0);
    from = model.latest_tick;
    wait_tick(from + 16);
    vec_re = saved_re;
    vec_im = saved_im;
    wait_tick(from + 17);
    note("warm-up over, windows empty");
  endtask

  // Sample turned by a number of quarter turns; no part is -2048, so every turn is exact
  function automatic void quarter_turn(int re, int im, int turns, output int turned_re, output int turned_im);
    case (turns % 4)
      0: begin
        turned_re = re;
        turned_im = im;
      end
      1: begin
        turned_re = -im;
        turned_im = re;
      end
      2: begin
        turned_re = -re;
        turned_im = -im;
      end
      default: begin
        turned_re = im;
        turned_im = -re;
      end
    endcase
  endfunction

  function automatic int signed_magnitude(int low, int high);
    int magnitude;
    magnitude = $urandom_range(low, high);
    return $urandom_range(0, 1) ? magnitude : -magnitude;
  endfunction

  // Peak workload and worst tick (R3): every point scored with no stand-in, a pulse job every tick, the link full
  task automatic test_workload();
    int peak_ticks;
    int first;
    int worst;
    int number;
    int planned;
    int from_tick;
    int candidate;
    int base_re[8];
    int base_im[8];
    int re[8];
    int im[8];
    int amp_re[8];
    int amp_im[8];
    realtime power_from;
    realtime power_to;
    if (!$value$plusargs("ticks=%d", peak_ticks))
      peak_ticks = 16;
    bring_up(32'h0FFF_FFFF);

    // Base vector with every part between 1,200 and 2,047 in magnitude, given a quarter turn each tick.
    // A turn leaves every score as it was, give or take rounding, while every sample changes.
    for (int ch = 0; ch < 8; ch++) begin
      base_re[ch] = signed_magnitude(1200, 2047);
      base_im[ch] = signed_magnitude(1200, 2047);
    end

    // Points get random coefficients within +-200. A column then projects to at most 1,600 after rounding,
    // so a score is at most 15,360,000 and 16 of them fit under the limit with any vector or amplitudes.
    for (int p = 0; p < POINTS; p++)
      for (int k = 0; k < 3; k++) begin
        for (int ch = 0; ch < 8; ch++) begin
          re[ch] = $urandom_range(0, 400) - 200;
          im[ch] = $urandom_range(0, 400) - 200;
        end
        set_column(point_base(p), k, re, im);
      end
    note($sformatf("coefficients of all %0d points loaded", POINTS));

    // Nodes and the root get full-scale coefficients that line up with the base vector. Every column then
    // projects to at least 9,590, so their scores exceed 368,000,000 and none ever stands in.
    for (int n = 0; n <= NODES; n++)
      for (int k = 0; k < 4; k++) begin
        for (int ch = 0; ch < 8; ch++)
          quarter_turn((base_re[ch] < 0) ? -2047 : 2047, (base_im[ch] < 0) ? 2047 : -2047, n + k, re[ch], im[ch]);
        set_column((n < NODES) ? node_base(n) : ROOT_BASE, k, re, im);
      end
    note("node and root factors loaded");

    for (int ch = 0; ch < 8; ch++) begin
      quarter_turn(base_re[ch], base_im[ch], model.latest_tick + 1, re[ch], im[ch]);
      set_vector(ch, re[ch], im[ch]);
    end
    set_probe(POINTS - 1);
    start_engine();
    wait_first_scored(first);

    // Every tick a descriptor arrives in one of its last four frames, so its pulse job still runs when the next
    // tick opens. The power window runs from the first tick that leaves unblanked after the hold, for peak_ticks
    // whole ticks at the east pads.
    number = -1;
    planned = 0;
    from_tick = -1;
    candidate = first;
    power_from = 0;
    power_to = 0;
    while (power_to == 0) begin
      wait_cycles(1);
      if (model.latest_tick != number) begin
        number = model.latest_tick;
        for (int ch = 0; ch < 8; ch++) begin
          quarter_turn(base_re[ch], base_im[ch], number + 1, re[ch], im[ch]);
          set_vector(ch, re[ch], im[ch]);
        end
        if (from_tick < 0 || number + 1 <= from_tick + peak_ticks) begin
          for (int ch = 0; ch < 8; ch++) begin
            amp_re[ch] = signed_magnitude(1, 2047);
            amp_im[ch] = signed_magnitude(1, 2047);
          end
          plan_descriptor(number + 1, 62 - planned % 4, planned + 1, amp_re, amp_im, 2, 1);
          planned++;
        end
        if ((number - first) % 4 == 0)
          note($sformatf("tick %0d, %0d pulses queued, worst tick so far %0d cycles", number, model.queue_count(),
                         pad_worst));
      end
      if (alarm !== 1'b0)
        fail($sformatf("alarm is %b during the workload", alarm));

      // Open the window at the first tick that passes, and close it peak_ticks ticks later
      if (tick_blanked(candidate) == 1) begin
        candidate++;
      end else if (tick_blanked(candidate) == 0) begin
        if (from_tick < 0) begin
          from_tick = candidate;
          power_from = $realtime;
          note($sformatf("tick %0d is the first to pass; power window opens", from_tick));
        end else if (candidate == from_tick + peak_ticks) begin
          power_to = $realtime;
          note($sformatf("tick %0d reaches the blanking stage; power window closes after %0d ticks", candidate,
                         peak_ticks));
        end
        candidate++;
      end
    end
    for (int t = from_tick; t < from_tick + peak_ticks; t++)
      expect_model(tick_blanked(t) == 0, $sformatf("tick %0d in the power window passes", t));

    // A pulse job runs when every tick of the window opens, since its descriptor arrived in the last four frames
    // before and the job takes longer than that
    for (int t = from_tick; t < from_tick + peak_ticks; t++) begin
      tick_record opened;
      opened = model.find_tick(t);
      expect_model(opened != null && opened.pulse_age > 0 && opened.pulse_age <= 4 * 32 + 16,
                   $sformatf("a pulse job runs as tick %0d opens", t));
    end

    // Stop the engine, then read the figures once no tick is scored
    stop_engine();
    read_probe();
    expect_model(model.probe_score != 0, $sformatf("point %0d scores", POINTS - 1));
    note($sformatf("%0d points scored in every tick, point %0d last with PROBE_SCORE %0d", POINTS, POINTS - 1,
                   model.probe_score));
    check_worst_tick(worst);
    spi_check(ADDR_ALARM);
    spi_check(ADDR_STATUS);
    spi_check(ADDR_EARLY);
    check_queue();
    expect_model(model.count_reason[0] == planned, "every workload pulse queued");
    expect_model(model.count_root_standins == 0 && model.count_node_standins == 0, "no node or root stands in");
    expect_model(model.count_early_root == 0 && model.count_early_nodes == 0, "no early verdict in the workload");
    expect_model(model.count_crossing == 0, "no crossing tick in the workload");
    if (latency_samples == 0)
      fail("no frame marker reached the east pads");
    if (latency_seen != LATENCY)
      fail($sformatf("latency is %0d cycles, not %0d", latency_seen, LATENCY));
    if (data_latency != latency_seen)
      fail($sformatf("east data follows the link %0d cycles late, the frame marker %0d", data_latency, latency_seen));
    if (data_passed < 1000)
      fail("too few words passed unblanked to measure the data latency");
    note($sformatf("%0d pulses queued, power window %0d ns long", planned, longint'(power_to - power_from)));
    $display("FIGURE tick_cycles %0d", worst);
    $display("FIGURE latency_cycles %0d", latency_seen);
    $display("FIGURE workload_from_ns %0d", longint'(power_from));
    $display("FIGURE workload_to_ns %0d", longint'(power_to));
  endtask

  // Pulses against the 16-tick window, with the sums compared every tick (R1)
  task automatic test_r1_pulses();
    int first;
    int a1, s1, e1;
    int a2, s2, e2;
    int a3, s3;
    int arrival;
    int amp_re[8];
    int amp_im[8];
    // Channel 0 from tick a - 13 to a + 3
    int played_re[17] = '{2000, 0, 1600, 1200, 0, 0, 800, 1800, 0, 400, 0, 1400, 0, 1600, 0, 1800, 1160};
    int played_im[17] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1600, 0, 1800, 0};
    bring_up(1_600_000);
    load_single_point();
    set_vector(0, 4, 0);
    set_probe(0);
    start_engine();
    warm_up();
    first = model.latest_tick;

    // Long pulse at 0.4 L per window, short one at 0.6 L after it, both queued; an isolated one at 1.05 L vetoed.
    // Idle ticks score zero.
    a1 = first + 1;
    s1 = a1 + 2;
    e1 = s1 + 19;
    a2 = e1 - 4;
    s2 = e1 + 1;
    e2 = s2 + 5;
    a3 = e2 + 2;
    s3 = a3 + 16;
    fill(amp_re, 0);
    fill(amp_im, 0);
    amp_re[0] = 800;
    plan_descriptor(a1, 2, 1, amp_re, amp_im, s1 - a1, e1 - s1 + 1);
    amp_re[0] = 1600;
    plan_descriptor(a2, 2, 2, amp_re, amp_im, s2 - a2, e2 - s2 + 1);
    amp_re[0] = 1296;
    amp_im[0] = 20;
    plan_descriptor(a3, 2, 3, amp_re, amp_im, s3 - a3, 16);
    note($sformatf("long pulse %0d-%0d, short pulse %0d-%0d, vetoed pulse from %0d", s1, e1, s2, e2, s3));

    for (int t = first; t <= s3; t++) begin
      int next;
      wait_tick(t);

      // Play the pulses as announced
      next = t + 1;
      if (next >= s1 && next <= e1)
        set_vector(0, 800, 0);
      else if (next >= s2 && next <= e2)
        set_vector(0, 1600, 0);
      else
        set_vector(0, 0, 0);

      wait_phase(1150);
      read_probe();
      if (t == a1 + 2) begin
        check_last_desc(1, 0);
        check_queue();
      end
      if (t == a2 + 2) begin
        check_last_desc(2, 0);
        check_queue();
      end
      if (t == a3 + 2) begin
        check_last_desc(3, 8);
        spi_write(ADDR_VETO_CLEAR, 32'h1);
      end
    end
    wait_tick(s3 + 1);
    wait_cycles(100);
    spi_check(ADDR_ALARM);
    expect_model(model.count_reason[0] == 2 && model.count_reason[8] == 1, "two pulses queued and one vetoed");
    expect_model(model.count_crossing == 0, "no tick crosses while the pulses play as announced");
    expect_model(tick_blanked(s3) == 1, "the vetoed pulse's start tick is blanked");

    // A one-tick pulse at 0.3 L between two queued pulses of 15 ticks at 0.03 L each. Any 16-tick window holds
    // 15 of their ticks, so the bound is 0.75 L and the pulse is queued; summing every tick around it would veto it.
    a1 = model.latest_tick + 1;
    s1 = a1 + 35;
    fill(amp_re, 0);
    fill(amp_im, 0);
    amp_re[0] = 876;
    plan_descriptor(a1, 2, 4, amp_re, amp_im, s1 - 15 - a1, 15);
    plan_descriptor(a1 + 1, 2, 5, amp_re, amp_im, s1 + 1 - (a1 + 1), 15);
    amp_re[0] = 1960;
    amp_im[0] = 1960;
    plan_descriptor(a1 + 2, 2, 6, amp_re, amp_im, s1 - (a1 + 2), 1);
    set_vector(0, 0, 0);
    while (!model.last_valid || model.last_seq != 6)
      wait_cycles(4);
    spi_check(ADDR_LAST_DESC);
    spi_check(ADDR_STATUS);
    check_last_desc(6, 0);
    check_queue();

    // A one-tick pulse of 160,000 right after a queued pulse of 15 ticks at 96,100. Only the queued ticks, which
    // all come after its arrival, take the bound over the limit (1,601,500), so the pulse is vetoed.
    a2 = model.latest_tick + 1;
    fill(amp_re, 0);
    fill(amp_im, 0);
    amp_re[0] = 1241;
    plan_descriptor(a2, 2, 7, amp_re, amp_im, s1 + 40 - a2, 15);
    amp_re[0] = 1600;
    plan_descriptor(a2 + 3, 2, 8, amp_re, amp_im, s1 + 55 - (a2 + 3), 1);
    check_last_desc(7, 0);
    check_last_desc(8, 8);
    check_queue();

    // Read the slots' tick ranges with the engine stopped
    stop_engine();
    for (int slot = 0; slot < 4; slot++) begin
      spi_check(WINDOW_DESC + 15'(16 * slot + 6));
      spi_check(WINDOW_DESC + 15'(16 * slot + 7));
    end
    spi_check(ADDR_QUEUE);
    expect_model(model.count_reason[0] == 6, "every pulse but the two over the limit is queued");
    expect_model(model.count_reason[8] == 2, "the pulse after a queued pulse is vetoed by the queued ticks alone");

    // Two one-tick pulses over bins that differ strongly from tick to tick, in windows emptied by a restart. The
    // first arrives in tick a, where the 14 bins it reads sum to 1,195,000, and scores 405,000, so its bound equals
    // the limit. It is queued and then played. The second arrives in tick a + 3, where its 14 bins sum to 1,274,100,
    // and scores 325,901, so its bound exceeds the limit by one. A bin read too high would veto the first, and a
    // nonzero bin read too low would queue the second. Because the second scores less than the first, the same
    // value read in every bin would turn at least one of them.
    start_engine();
    set_vector(0, 0, 0);
    warm_up();
    arrival = model.latest_tick + 15;
    fill(amp_re, 0);
    fill(amp_im, 0);
    amp_re[0] = 1800;
    amp_im[0] = 1800;
    plan_descriptor(arrival, 2, 9, amp_re, amp_im, 2, 1);
    amp_re[0] = 1804;
    amp_im[0] = 1400;
    plan_descriptor(arrival + 3, 2, 10, amp_re, amp_im, 2, 1);
    note($sformatf("pulse at the limit in tick %0d, pulse over it in tick %0d, bins from tick %0d", arrival + 2,
                   arrival + 5, arrival - 13));

    for (int t = model.latest_tick; t <= arrival + 5; t++) begin
      int index;
      wait_tick(t);

      // Play the bins from tick a - 13 to a + 3, the first pulse at a + 2
      index = t + 1 - (arrival - 13);
      if (index >= 0 && index < 17)
        set_vector(0, played_re[index], played_im[index]);
      else
        set_vector(0, 0, 0);

      wait_phase(1150);
      read_probe();
      if (t == arrival)
        expect_model(model.wsum[0] == 1_195_000, "the bins up to the first arrival make 1,195,000");
      if (t == arrival + 2) begin
        expect_model(model.wsum[0] == 1_600_000, "the window of the played pulse is at the limit");
        check_last_desc(9, 0);
      end
    end
    check_last_desc(10, 8);
    check_queue();
    wait_tick(arrival + 6);
    wait_cycles(100);
    spi_check(ADDR_ALARM);
    expect_model(model.count_reason[0] == 7 && model.count_reason[8] == 3,
                 "the pulse at the limit is queued and the one over it vetoed");
    expect_model(model.count_crossing == 0, "the tick at the limit does not cross");
    expect_model(tick_blanked(arrival + 5) == 1, "the start tick of the pulse over the limit is blanked");
  endtask

  // Pulses against windows of 50,000 a tick at every scored point and a limit of 1,600,000

  // Plan a pulse queued just under the limit, followed by four queued neighbours
  task automatic plan_pulse_neighbours(int a);
    int zero[8];
    int amp_re[8];
    int amp_im[8];
    fill(zero, 0);
    fill(amp_re, 0);
    fill(amp_im, 0);

    // Neighbours of 19,881 a tick, bit 14 set, three ticks each from a + 6 to a + 17
    amp_re[0] = 564;
    for (int i = 0; i < 4; i++)
      plan_descriptor(a - 4 + i, 2, 60 + i, amp_re, zero, 10 + 2 * i, 3);

    // Four ticks of 259,202 from a + 2: the window from a - 10 holds 11 bins and the pulse, 1,586,808
    amp_re[0] = 1444;
    amp_im[0] = 1436;
    plan_descriptor(a, 2, 64, amp_re, amp_im, 2, 4);
    note($sformatf("pulse at %0d to %0d before four queued neighbours, bound 1,586,808", a + 2, a + 5));
  endtask

  // Plan a pulse vetoed by the bins before its arrival, behind a queued pulse that starts later
  task automatic plan_pulse_gap(int a);
    int zero[8];
    int amp_re[8];
    int amp_im[8];
    fill(zero, 0);
    fill(amp_re, 0);
    fill(amp_im, 0);

    // Silent pulse ten ticks after its arrival, one tick ahead so that it takes the lower slot
    plan_descriptor(a - 1, 2, 65, zero, zero, 10, 1);

    // Four ticks of 312,050 from a + 2: 11 bins up to a make 1,798,200, but only 3 lie ten ticks before the pulse
    amp_re[0] = 1580;
    amp_im[0] = 1580;
    plan_descriptor(a, 2, 66, amp_re, amp_im, 2, 4);
    note($sformatf("pulse at %0d to %0d over the bins up to %0d, bound 1,798,200", a + 2, a + 5, a));
  endtask

  // Steady vector at half and at 1.1 times the limit (R2)
  task automatic test_r2_steady();
    int first;
    bring_up(1_600_000);

    // One point a node, each node factor loose by a factor of two in score, the root by four
    for (int n = 0; n < NODES; n++) begin
      set_coefficient(point_base(NODE_POINTS * n + n % NODE_POINTS), 0, 0, 1024, 0);
      set_coefficient(node_base(n), 0, 0, 1448, 0);
    end
    set_coefficient(ROOT_BASE, 0, 0, 2047, 0);
    set_vector(0, 800, 400);
    set_probe(0);
    start_engine();
    warm_up();
    first = model.latest_tick;

    for (int t = first; t < first + 40; t++) begin
      wait_tick(t);
      if (t == first + 39)
        set_vector(0, 1200, 560);
      if (t == first + 5)
        plan_pulse_neighbours(first + 11);
      if (t == first + 33)
        plan_pulse_gap(t + 1);
      if (t == first + 13)
        check_last_desc(64, 0);
      if (t == first + 37) begin
        check_last_desc(66, 8);
        spi_check(ADDR_QUEUE);
      end
      if ((t - first) % 5 == 0) begin
        wait_phase(1150);
        read_probe();
      end
    end
    wait_phase(1150);
    spi_check(ADDR_EARLY);
    expect_model(model.count_crossing == 0, "40 ticks at half the limit pass");
    note("40 ticks at half the limit passed without a veto");

    for (int t = first + 40; t < first + 60; t++) begin
      wait_tick(t);
      wait_phase(1150);
      read_probe();

      // Release the stream once the vetoed pulse has left
      if (t == first + 40)
        spi_write(ADDR_VETO_CLEAR, 32'h1);
    end
    spi_check(ADDR_ALARM);
    spi_check(ADDR_EARLY);
    expect_model(model.count_crossing > 0, "1.1 times the limit crosses");
    expect_model(model.count_dominance == 0, "no dominance alarm with loose factors");
  endtask

  // Descriptor rules, and back-to-back descriptors at the worst phase (R4)
  task automatic test_r4_descriptors();
    int first;
    int a;
    int b;
    int c;
    int base;
    int t;
    int zero[8];
    int amp[8];
    bring_up(1_600_000);
    load_single_point();
    set_vector(0, 400, 0);
    fill(zero, 0);
    fill(amp, 0);

    // Reason 1: the engine is not scoring
    t = model.latest_tick + 1;
    plan_descriptor(t, 2, 10, zero, zero, 3, 1);
    wait_tick(t);
    check_last_desc(10, 1);
    spi_check(ADDR_ALARM);
    spi_write(ADDR_ALARM, 32'h4);
    start_engine();
    wait_first_scored(first);

    // Reasons 2 to 5
    a = first + 1;
    plan_descriptor(a, 2, 11, zero, zero, 2, 0);
    plan_descriptor(a + 1, 2, 12, zero, zero, 1, 2);
    amp[0] = 400;
    plan_descriptor(a + 2, 2, 13, amp, zero, 4, 1);
    plan_descriptor(a + 2, 56, 14, amp, zero, 8, 1);
    plan_descriptor(a + 3, 2, 15, amp, zero, 3, 2);
    wait_tick(a);
    check_last_desc(11, 2);
    wait_tick(a + 1);
    check_last_desc(12, 3);
    wait_tick(a + 3);
    wait_phase(100);
    check_last_desc(14, 4);
    check_last_desc(15, 5);
    check_queue();
    spi_check(ADDR_ALARM);
    note("reasons 1 to 5 seen");

    // Let the marks pass and the hold end, then clear the alarms and the veto
    wait_tick((a + 12 > 17) ? a + 12 : 17);
    wait_phase(700);
    spi_write(ADDR_ALARM, 32'h1F);
    spi_write(ADDR_VETO_CLEAR, 32'h1);

    // R4: A arrives at the end of tick b, B in the first two frames of b + 1, and B crosses
    b = model.latest_tick + 1;
    amp[0] = 400;
    plan_descriptor(b, 62, 20, amp, zero, 2, 1);
    amp[0] = 2047;
    plan_descriptor(b + 1, 0, 21, amp, zero, 2, 16);
    check_last_desc(21, 8);
    wait_tick(b + 3);
    wait_phase(1000);
    spi_write(ADDR_VETO_CLEAR, 32'h1);
    wait_tick(b + 4);
    wait_cycles(100);
    expect_model(tick_blanked(b + 3) == 1, "the crossing pulse's start tick is blanked");
    note($sformatf("tick %0d, the start of the vetoed pulse, left blanked from its first word", b + 3));

    // Reason 7: more than four queued pulses near the new one; reason 6: eight queued
    c = model.latest_tick + 1;
    base = c + 40;
    for (int i = 0; i < 5; i++)
      plan_descriptor(c + i, 2, 30 + i, zero, zero, base + 2 * i - (c + i), 1);
    plan_descriptor(c + 5, 2, 35, zero, zero, base + 10 - (c + 5), 1);
    for (int i = 0; i < 3; i++)
      plan_descriptor(c + 6 + i, 2, 36 + i, zero, zero, base + 40 + 20 * i - (c + 6 + i), 1);
    plan_descriptor(c + 9, 2, 39, zero, zero, base + 120 - (c + 9), 1);
    wait_tick(c + 5);
    wait_phase(100);
    check_last_desc(35, 7);
    check_queue();
    wait_tick(c + 9);
    wait_phase(100);
    check_last_desc(39, 6);
    check_queue();
    spi_check(ADDR_ALARM);
    for (int r = 0; r <= 8; r++)
      expect_model(model.count_reason[r] > 0, $sformatf("a descriptor with reason %0d", r));
  endtask

  // Full-scale coefficients and samples on every channel (R5)
  task automatic test_r5_fullscale();
    int first;
    int t1;
    int a;
    int full_re[8];
    int full_im[8];
    int re[8];
    int im[8];
    int random_re[8];
    int random_im[8];
    bring_up(32'hFFFF_FFFF);
    spi_check(ADDR_LIMIT);
    fill(full_re, -2048);
    fill(full_im, -2048);

    // Phase 1: point 2 scores just under saturation; node 0 and the root dominate it exactly
    set_column(point_base(2), 0, full_re, full_im);
    set_column(node_base(0), 0, full_re, full_im);
    set_column(ROOT_BASE, 0, full_re, full_im);
    set_all_channels(1, 0);
    set_probe(2);
    start_engine();
    warm_up();
    first = model.latest_tick;
    t1 = first + 2;
    wait_tick(t1 - 1);
    set_all_channels(-2048, -2048);
    wait_tick(t1);
    set_all_channels(1, 0);
    wait_phase(1150);
    read_probe();

    // A 16-tick pulse on that point has a bound past 2^32; it must be vetoed, not wrapped
    a = t1 + 1;
    plan_descriptor(a, 2, 1, full_re, full_im, 2, 16);
    wait_tick(a);
    wait_phase(1150);
    read_probe();
    wait_tick(a + 2);
    check_last_desc(1, 8);

    // Phase 2: points 0 and 1 with full-scale coefficients of several patterns on every channel
    stop_engine();
    set_column(point_base(0), 0, full_re, full_im);
    fill(re, 2047);
    fill(im, -2048);
    set_column(point_base(0), 1, re, im);
    for (int ch = 0; ch < 8; ch++) begin
      re[ch] = (ch % 2) ? 2047 : -2048;
      im[ch] = (ch % 2) ? -2048 : 2047;
    end
    set_column(point_base(0), 2, re, im);
    set_column(point_base(1), 0, im, re);
    fill(re, 2047);
    fill(im, 2047);
    set_column(point_base(1), 1, re, im);
    fill(re, -2048);
    fill(im, 0);
    set_column(point_base(1), 2, re, im);
    for (int ch = 0; ch < 8; ch++) begin
      random_re[ch] = random_sample();
      random_im[ch] = random_sample();
    end
    note("full-scale coefficients loaded on points 0 and 1");
    wait_phase(60);
    spi_write(ADDR_CTRL, 32'h1);

    for (int i = 0; i < 12; i++) begin
      int u;
      u = model.latest_tick + 1;
      wait_tick(u);
      for (int ch = 0; ch < 8; ch++)
        case (i % 5)
          0: set_vector(ch, -2048, -2048);
          1: set_vector(ch, 2047, 2047);
          2: set_vector(ch, (ch % 2) ? -2048 : 2047, (ch % 2) ? 2047 : -2048);
          3: set_vector(ch, random_re[ch], random_im[ch]);
          default: set_vector(ch, (ch % 2) ? 0 : -2048, (ch % 2) ? 2047 : 0);
        endcase
      wait_phase(1150);
      read_probe();
      wait_phase(1650);
      set_probe(i % 3);
    end

    // A saturated score alone vetoes a pulse whose bound equals the limit
    a = model.latest_tick + 1;
    plan_descriptor(a, 2, 3, full_re, full_im, 16, 1);
    wait_tick(a + 2);
    check_last_desc(3, 8);

    // Read the windows, sums and headroom through the memory windows with the engine stopped
    stop_engine();
    for (int p = 0; p < 3; p++) begin
      spi_check(WINDOW_SUMS + 15'(2 * p));
      spi_check(WINDOW_SUMS + 15'(2 * p + 1));
    end
    for (int b = 0; b < 16; b++)
      spi_check(WINDOW_BINS + 15'(b));
    spi_check(WINDOW_HEADROOM);
    spi_check(WINDOW_HEADROOM + 15'(2 * NODES));
    expect_model(model.count_crossing > 0, "saturated bins cross");
  endtask

  // Memory self-test, its interlocks and the memory windows (R6, R8)
  task automatic test_r6_r8_bist();
    bit [31:0] value;
    wait_cycles(24);
    spi_check(ADDR_STATUS);
    spi_check(ADDR_BIST);

    // A self-test start in the write that sets core_reset is refused, and the rest of the write is kept
    spi_write(ADDR_CTRL, 32'h6);
    spi_check(ADDR_EVENTS);
    spi_check(ADDR_CTRL);
    spi_write(ADDR_EVENTS, 32'h2);

    // Windows and core registers are refused in core reset
    spi_write(ADDR_CTRL, 32'h3);
    expect_refused(1, WINDOW_COEF);
    expect_refused(1, ADDR_TICK);
    spi_check(ADDR_EVENTS);
    spi_write(ADDR_EVENTS, 32'h1);

    // Start under core_reset with run set, so the end of the test must clear run
    spi_write(ADDR_CTRL, 32'h7);
    spi_check(ADDR_STATUS);
    spi_check(ADDR_BIST);
    if (bist_done !== 1'b0)
      fail("bist_done is high while the self-test runs");

    // A second start while it runs is refused, and so is a window access
    spi_write(ADDR_CTRL, 32'h7);
    spi_check(ADDR_EVENTS);
    spi_write(ADDR_EVENTS, 32'h2);
    expect_refused(0, WINDOW_BINS, 32'h1234);
    while (model.bist_running)
      wait_cycles(64);
    wait_cycles(16);
    spi_check(ADDR_BIST);
    spi_check(ADDR_STATUS);
    spi_check(ADDR_CTRL);
    note("self-test passed, run cleared and veto latched");

    // Every memory reads zero after the self-test
    leave_core_reset();
    foreach (probe_addresses[i])
      spi_check(probe_addresses[i]);

    // Write and read back through every window
    for (int i = 0; i < probe_addresses.size(); i++)
      spi_write(probe_addresses[i], 32'hA5C3_0000 + i);
    foreach (probe_addresses[i])
      spi_check(probe_addresses[i]);
    spi_check(15'h2B00);
    spi_check(15'h3000);
    note("memory windows read back what was written");

    // With the engine running, windows and self-test starts are refused
    spi_write(ADDR_CTRL, 32'h1);
    expect_refused(1, WINDOW_COEF);
    expect_refused(0, WINDOW_PRED, 32'h1);
    spi_write(ADDR_CTRL, 32'h5);
    spi_check(ADDR_EVENTS);
    spi_check(ADDR_BIST);
    spi_write(ADDR_EVENTS, 32'h3);
    spi_write(ADDR_CTRL, 32'h0);

    // A second self-test clears what was written
    run_bist();
    leave_core_reset();
    foreach (probe_addresses[i])
      spi_check(probe_addresses[i]);

    // rst_n clears the self-test results
    rst_pulse(3);
    wait_cycles(8);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      fail("rst_n did not clear the self-test flags");
    spi_check(ADDR_BIST);
    spi_check(ADDR_STATUS);
  endtask


  // Resets alone and together, at minimum length, in mid-traffic and across an SPI transfer (R7)
  task automatic test_r7_resets();
    int first;
    bit [31:0] value;
    bring_up(1_600_000);
    load_single_point();
    set_vector(0, 400, 0);
    set_probe(0);
    start_engine();
    wait_first_scored(first);
    wait_tick(first + 1);
    wait_phase(900);

    // rst_n in mid-traffic cuts an SPI write; the core's first word after it is a frame marker
    spi_raw(0, ADDR_PROBE_POINT, 32'h9, 56);
    wait_cycles(60);
    rst_pulse(3);
    spi_wait();
    foreach (reset_registers[i])
      spi_check(reset_registers[i]);

    // An SPI frame in the first cycle after rst_n ends
    rst_pulse(3);
    spi_access(1, ADDR_ID, 32'h0, value, 0);
    spi_check(ADDR_CTRL);

    // Coefficients survive rst_n; the first verdicts after it follow the model
    while (!model.clear_done)
      wait_cycles(16);
    spi_check(WINDOW_COEF);
    spi_write(ADDR_LIMIT, 1_600_000);
    set_probe(0);
    start_engine();
    wait_first_scored(first);
    wait_phase(1150);
    read_probe();
    wait_tick(first + 1);
    wait_phase(1150);
    read_probe();
    note("first verdicts after rst_n match the model");

    // core_reset alone, one write long, with a core register read in the next frame
    spi_write(ADDR_CTRL, 32'h3);
    spi_write(ADDR_CTRL, 32'h1, 0);
    spi_access(1, ADDR_TICK, 32'h0, value, 0);
    if (last_result.refused != 0)
      fail("a core register read right after core_reset was refused");

    // Release core_reset at each phase around a frame marker
    for (int d = 0; d < 8; d++) begin
      int target;
      spi_write(ADDR_CTRL, 32'h3);
      target = (22 + 2 * d) % 32;
      while ((edge_slot + SPI_TO_BIT55) % 32 != target)
        wait_cycles(1);
      spi_write(ADDR_CTRL, 32'h1, 0);
      wait_cycles(2150);
    end
    note("core_reset released at eight phases of the frame");

    // Chip select high cuts a write short; the next frame follows after the minimum high time
    spi_raw(0, ADDR_PROBE_POINT, 32'h5, 30, 80.0);
    spi_wait();
    status_unknown = 1;
    spi_access(1, ADDR_PROBE_POINT, 32'h0, value, 0);
    spi_access(0, ADDR_PROBE_POINT, 32'h6, value, 0, 80.0);
    spi_access(1, ADDR_PROBE_POINT, 32'h0, value, 0);
    spi_raw(1, ADDR_ID, 32'h0, 20, 80.0);
    spi_wait();
    status_unknown = 1;
    spi_access(1, ADDR_ID, 32'h0, value, 0);

    // rst_n and core_reset together
    spi_write(ADDR_CTRL, 32'h3);
    rst_pulse(3);
    spi_check(ADDR_CTRL);
    spi_check(ADDR_STATUS);

    // A frame that began while rst_n was low is ignored
    #(input_delay);
    rst_n = 0;
    status_unknown = 1;
    spi_raw(0, ADDR_PROBE_POINT, 32'h5, 56);
    wait_cycles(40);
    #(input_delay);
    rst_n = 1;
    spi_wait();
    spi_check(ADDR_PROBE_POINT);

    // rst_n in each cycle of an SPI write crossing into the core clock
    for (int d = -3; d <= 10; d++) begin
      spi_raw(0, ADDR_PROBE_POINT, 32'h55, 56);
      while (spi_bit != ((d < 0) ? 54 : 55))
        wait_cycles(1);
      wait_cycles((d < 0) ? 4 + d : d);
      #(input_delay);
      rst_n = 0;
      wait_cycles(3);
      #(input_delay);
      rst_n = 1;
      spi_wait();
      status_unknown = 1;
      spi_check(ADDR_PROBE_POINT);
      spi_write(ADDR_PROBE_POINT, d + 4);
      spi_check(ADDR_PROBE_POINT);
    end
    note("rst_n at every cycle of an SPI transfer left no stale write");

    // After the last reset, the first tick out of the hold passes and matches the model
    while (!model.clear_done)
      wait_cycles(16);
    spi_write(ADDR_LIMIT, 1_600_000);
    set_probe(0);
    start_engine();
    first = model.latest_tick;
    wait_tick(first + 17);
    wait_cycles(100);
    expect_model(tick_blanked(first + 15) == 1 && tick_blanked(first + 16) == 0,
                 "the sixteenth tick after the start passes");

    // Test mode bypasses the reset synchronizer and puts the SPI port on link_clk
    test_mode_release();
    foreach (reset_registers[i])
      spi_check(reset_registers[i]);
  endtask


  // Early verdicts, EARLY and the dominance alarm
  task automatic test_dominance();
    int first;
    bring_up(1_600_000);

    // The first points of nodes 0, 1 and 2 on channels 0, 1 and 2; node 1 is too weak for its point, the root
    // ignores channel 2
    set_coefficient(point_base(0), 0, 0, 1024, 0);
    set_coefficient(point_base(NODE_POINTS), 0, 1, 1024, 0);
    set_coefficient(point_base(2 * NODE_POINTS), 0, 2, 1024, 0);
    set_coefficient(node_base(0), 0, 0, 1024, 0);
    set_coefficient(node_base(1), 0, 1, 256, 0);
    set_coefficient(node_base(2), 0, 2, 1024, 0);
    for (int k = 0; k < 4; k++) begin
      set_coefficient(ROOT_BASE, k, 0, 2047, 0);
      set_coefficient(ROOT_BASE, k, 1, 2047, 0);
    end
    set_vector(0, 400, 0);
    set_vector(1, 0, 0);
    set_vector(2, 0, 0);
    start_engine();
    warm_up();
    first = model.latest_tick;

    // The root stands in
    wait_tick(first + 3);
    set_vector(0, 800, 0);
    set_vector(1, 800, 0);
    wait_phase(1150);
    spi_check(ADDR_EARLY);
    expect_model(model.count_early_root > 0, "the root stands in");

    // Every node stands in while the root does not
    wait_tick(first + 6);
    set_vector(1, 2047, 0);
    wait_phase(1150);
    spi_check(ADDR_EARLY);
    expect_model(model.count_early_nodes > 0, "every node stands in");

    // Node 1's point crosses under node 1, which stood in: dominance alarm
    for (int i = 0; i < 10 && model.count_dominance == 0; i++)
      wait_tick(model.latest_tick + 1);
    expect_model(model.count_dominance > 0, "a dominance alarm through the nodes");
    wait_phase(1200);
    set_vector(0, 400, 0);
    set_vector(1, 16, 0);
    spi_check(ADDR_ALARM);
    spi_check(ADDR_EARLY);
    spi_write(ADDR_ALARM, 32'h8);
    spi_check(ADDR_ALARM);

    // Let that point's window drain and release the stream, then node 2's point crosses while the root stands in
    wait_tick(model.latest_tick + 17);
    wait_phase(700);
    spi_write(ADDR_VETO_CLEAR, 32'h1);
    set_vector(0, 0, 0);
    set_vector(2, 2047, 0);
    for (int i = 0; i < 10 && model.count_dominance < 2; i++)
      wait_tick(model.latest_tick + 1);
    expect_model(model.count_dominance > 1, "a dominance alarm through the root");
    wait_phase(1200);
    spi_check(ADDR_ALARM);
    spi_check(ADDR_EARLY);
    note($sformatf("%0d ticks settled early by the root, %0d by the nodes", model.count_early_root, model.count_early_nodes));
  endtask

  // Veto latch and blanking: marks, release at an unmarked tick, run cleared and set mid-tick
  task automatic test_veto_blanking();
    int first;
    int m;
    int a;
    int k;
    int x;
    int b;
    int zero[8];
    int re[8];
    int im[8];
    bring_up(1_600_000);

    // Point 0 and its factors use every channel of column 0
    fill(re, 1024);
    fill(im, 0);
    set_column(point_base(0), 0, re, im);
    set_column(node_base(0), 0, re, im);
    set_column(ROOT_BASE, 0, re, im);
    set_all_channels(0, 0);
    set_vector(0, 400, 0);
    fill(zero, 0);
    start_engine();
    warm_up();

    // A rejected descriptor marks tick a + 2. Clearing the veto while tick a + 1 leaves does not release
    // a + 2; the stream stays blanked until the next clear and is released at the next unmarked tick.
    a = model.latest_tick + 1;
    plan_descriptor(a, 2, 50, zero, zero, 2, 0);
    wait_tick(a);
    wait_phase(700);
    spi_write(ADDR_VETO_CLEAR, 32'h1);
    wait_tick(a + 1);
    wait_phase(700);
    spi_write(ADDR_VETO_CLEAR, 32'h1);
    wait_tick(a + 4);
    wait_phase(700);
    spi_write(ADDR_VETO_CLEAR, 32'h1);
    wait_tick(a + 6);
    expect_model(tick_blanked(a + 1) == 0 && tick_blanked(a + 2) == 1 && tick_blanked(a + 3) == 1,
                 "the marked tick and the one after it are blanked");
    expect_model(tick_blanked(a + 4) == 0, "the stream is released at the next unmarked tick");
    spi_write(ADDR_ALARM, 32'h4);

    // Five rejected descriptors in five ticks: the fifth range joins the one whose start is nearest,
    // which also blanks the tick between them. A sixth, just before the second range, joins that one
    // and keeps its end.
    m = model.latest_tick + 1;
    plan_descriptor(m, 2, 51, zero, zero, 20, 0);
    plan_descriptor(m + 1, 2, 52, zero, zero, 59, 0);
    plan_descriptor(m + 2, 2, 53, zero, zero, 59, 0);
    plan_descriptor(m + 3, 2, 54, zero, zero, 59, 0);
    plan_descriptor(m + 4, 2, 55, zero, zero, 18, 0);
    plan_descriptor(m + 5, 2, 57, zero, zero, 54, 0);
    wait_tick(m + 5);
    wait_phase(700);
    spi_write(ADDR_VETO_CLEAR, 32'h1);
    wait_tick(m + 21);
    wait_phase(700);
    spi_write(ADDR_VETO_CLEAR, 32'h1);
    wait_tick(m + 23);
    wait_phase(700);
    spi_write(ADDR_VETO_CLEAR, 32'h1);
    spi_write(ADDR_ALARM, 32'h4);
    wait_tick(m + 24);
    wait_cycles(100);
    expect_model(tick_blanked(m + 19) == 0 && tick_blanked(m + 20) == 1, "the first range is blanked");
    expect_model(tick_blanked(m + 21) == 1 && tick_blanked(m + 22) == 1, "the merged range is blanked");
    expect_model(tick_blanked(m + 23) == 0, "the stream is released after the merged range");

    // A spike crosses and is blanked, so its bin leaves the windows in the next tick's pass
    k = model.latest_tick + 1;
    set_all_channels(2047, 0);
    wait_tick(k);
    set_all_channels(0, 0);
    set_vector(0, 400, 0);
    wait_phase(700);
    spi_write(ADDR_VETO_CLEAR, 32'h1);
    wait_tick(k + 2);
    wait_phase(700);
    spi_write(ADDR_VETO_CLEAR, 32'h1);
    wait_tick(k + 3);
    wait_phase(1150);
    set_probe(0);
    wait_tick(k + 4);
    wait_phase(1150);
    read_probe();
    expect_model(model.find_tick(k).crossing && !model.find_tick(k + 1).crossing, "only the spike crosses");
    expect_model(tick_blanked(k) == 1 && tick_blanked(k + 1) == 1, "the spike and the tick after it are blanked");
    expect_model(tick_blanked(k + 2) == 0, "the stream is released after the spike");
    note("the blanked spike left the windows, and a veto clear released the stream");

    // Three ranges are still ahead, so a new one takes the free fourth. Ranges already passed must have emptied,
    // or it would join the merged one and blank the two ticks before its own.
    x = model.latest_tick + 1;
    plan_descriptor(x, 2, 56, zero, zero, 2, 0);
    wait_tick(x);
    wait_phase(700);
    spi_write(ADDR_VETO_CLEAR, 32'h1);
    wait_tick(x + 3);
    wait_phase(700);
    spi_write(ADDR_VETO_CLEAR, 32'h1);
    spi_write(ADDR_ALARM, 32'h4);
    wait_tick(x + 4);
    wait_cycles(100);
    expect_model(tick_blanked(x) == 0 && tick_blanked(x + 1) == 0, "the ticks before a new range pass");
    expect_model(tick_blanked(x + 2) == 1 && tick_blanked(x + 3) == 0, "only the new range is blanked");

    // Ticks that open while run is 0 are blanked; run set mid-tick starts scoring at the next tick
    wait_phase(700);
    b = model.latest_tick;
    spi_write(ADDR_CTRL, 32'h0);
    wait_tick(b + 1);
    wait_phase(1500);
    spi_check(ADDR_STATUS);
    wait_tick(b + 2);
    wait_phase(600);
    spi_write(ADDR_CTRL, 32'h1);
    spi_check(ADDR_STATUS);
    expect_refused(1, WINDOW_BINS);
    wait_phase(1800);
    spi_check(ADDR_STATUS);
    wait_tick(b + 4);
    wait_cycles(100);
    expect_model(tick_blanked(b + 1) == 1 && tick_blanked(b + 2) == 1, "unscored ticks are blanked");
    expect_model(model.find_tick(b + 3).scored && tick_blanked(b + 3) == 1, "scoring resumes at the next tick, held");

    // The sixth range blanks its own tick and none before it
    wait_tick(m + 60);
    wait_cycles(100);
    expect_model(tick_blanked(m + 58) == 0 && tick_blanked(m + 59) == 1, "the sixth range blanks from its own tick");

    // The last of the five ranges still blanks its tick after a veto clear, and the clear after it releases the stream
    wait_tick(m + 62);
    wait_phase(700);
    spi_write(ADDR_VETO_CLEAR, 32'h1);
    wait_tick(m + 63);
    wait_phase(700);
    spi_write(ADDR_VETO_CLEAR, 32'h1);
    wait_tick(m + 64);
    wait_cycles(100);
    expect_model(tick_blanked(m + 62) == 1 && tick_blanked(m + 63) == 0, "the last range is blanked after a clear");
  endtask

  // CRC errors, descriptor halves, frame errors
  task automatic test_link_errors();
    int first;
    int t;
    int amp[8];
    int zero[8];
    bring_up(1_600_000);
    load_single_point();
    set_vector(0, 400, 0);
    start_engine();
    warm_up();
    first = model.latest_tick;
    fill(zero, 0);
    fill(amp, 0);
    amp[0] = 100;

    // A frame without a descriptor fails its CRC, in its low bits and then in its upper bits
    crc_fault[frame_of(first + 1, 10)] = 1;
    crc_fault[frame_of(first + 2, 10)] = 2;
    wait_tick(first + 1);
    wait_phase(900);
    spi_check(ADDR_ALARM);
    spi_write(ADDR_ALARM, 32'h1);
    wait_tick(first + 2);
    wait_phase(900);
    spi_check(ADDR_ALARM);
    spi_write(ADDR_ALARM, 32'h1);

    // Descriptor halves that fail their CRC or do not pair are dropped
    plan_descriptor(first + 3, 2, 60, amp, zero, 3, 1, BAD_FIRST);
    plan_descriptor(first + 4, 2, 61, amp, zero, 3, 1, BAD_SECOND);
    plan_descriptor(first + 5, 2, 62, amp, zero, 3, 1, NO_SECOND);
    plan_descriptor(first + 6, 2, 63, amp, zero, 3, 1, NO_FIRST);
    plan_descriptor(first + 7, 2, 64, amp, zero, 3, 1, WRONG_SEQ);
    for (int i = 3; i <= 7; i++) begin
      wait_tick(first + i);
      wait_phase(900);
      spi_check(ADDR_ALARM);
      spi_check(ADDR_LAST_DESC);
      spi_write(ADDR_ALARM, 32'h1);
    end
    plan_descriptor(first + 8, 2, 65, amp, zero, 3, 1);
    wait_tick(first + 10);
    check_last_desc(65, 0);
    note("dropped halves left LAST_DESC alone; a good descriptor arrived");

    // An opening frame that fails its CRC makes its tick crossing
    wait_phase(700);
    spi_write(ADDR_VETO_CLEAR, 32'h1);
    t = model.latest_tick + 2;
    crc_fault[frame_of(t, 0)] = 1;
    wait_tick(t + 1);
    wait_phase(700);
    spi_check(ADDR_ALARM);
    spi_write(ADDR_ALARM, 32'h1);
    spi_write(ADDR_VETO_CLEAR, 32'h1);
    wait_tick(t + 2);
    expect_model(tick_blanked(t) == 1 && model.find_tick(t).crossing, "a tick whose opening frame fails is crossing");

    // A marker in slot 20 starts a new frame at once; the cut frame fails its CRC
    cut_slot[frame_of(t + 2, 20)] = 20;
    wait_tick(t + 3);
    wait_phase(700);
    spi_check(ADDR_ALARM);
    spi_write(ADDR_ALARM, 32'h3);
    spi_write(ADDR_VETO_CLEAR, 32'h1);
    wait_tick(t + 5);
    wait_cycles(100);
    expect_model(tick_blanked(t + 4) == 0, "ticks pass again after a misplaced marker");

    // A missing marker: the receiver waits for the next one
    no_marker[frame_of(t + 5, 10)] = 1;
    wait_tick(t + 6);
    wait_phase(900);
    spi_check(ADDR_ALARM);
    spi_check(ADDR_TICK);
    spi_write(ADDR_ALARM, 32'h3);
    spi_write(ADDR_VETO_CLEAR, 32'h1);
    wait_tick(t + 8);
    wait_cycles(100);
    expect_model(tick_blanked(t + 7) == 0, "ticks pass again after a missing marker");

    // core_reset brings the receiver back in phase
    spi_write(ADDR_CTRL, 32'h3);
    spi_write(ADDR_CTRL, 32'h1);
    wait_tick(2);
    wait_phase(1150);
    spi_check(ADDR_TICK);
    spi_check(ADDR_ALARM);

    early_markers();
  endtask

  // Early frame markers make a tick open while the previous tick's job still runs
  task automatic early_markers();
    int t;
    int settle;
    bit [31:0] value;

    // Point 0 scores 2,048 a tick, while the root and node 0 score 16,760,836, so no tick settles early. The tick
    // numbers have started again after core_reset, so the link events planned for the first ones are dropped.
    stop_engine();
    spi_write(ADDR_ALARM, 32'h1F);
    plan.delete();
    crc_fault.delete();
    cut_slot.delete();
    no_marker.delete();
    set_coefficient(point_base(0), 0, 0, 64, 0);
    for (int k = 0; k < 4; k++) begin
      set_coefficient(node_base(0), k, 0, -2048, -2048);
      set_coefficient(ROOT_BASE, k, 0, -2048, -2048);
    end
    set_vector(0, 2047, 2047);
    start_engine();
    warm_up();

    // The next tick opens 600 cycles after this one, in the middle of its job
    t = model.latest_tick + 1;
    plan_short_tick(t, 600);
    wait_tick(t + 1);
    note($sformatf("tick %0d opened %0d cycles after tick %0d", t + 1,
                   model.find_tick(t + 1).open_cycle - model.find_tick(t).open_cycle, t));
    wait_phase(900);
    spi_check(ADDR_ALARM);
    spi_check(ADDR_STATUS);
    spi_write(ADDR_ALARM, 32'h3);
    wait_tick(t + 2);
    wait_phase(700);
    spi_write(ADDR_VETO_CLEAR, 32'h1);
    wait_tick(t + 3);
    wait_cycles(100);
    expect_model(model.find_tick(t).crossing && model.find_tick(t).cut_short, "a tick cut short by the next one crosses");
    expect_model(!model.find_tick(t + 1).scored && tick_blanked(t + 1) == 1, "a tick that opens early is not scored");
    expect_model(tick_blanked(t) == 1 && tick_blanked(t + 2) == 0, "both ticks are blanked, and the next passes");

    // Find when a whole tick job settles, then open the next tick one cycle before that. The job is still scoring
    // its last point then, so the tick is cut short.
    spi_write(ADDR_WORST_TICK, 32'h0);
    wait_tick(t + 4);
    wait_phase(1400);
    spi_read(ADDR_WORST_TICK, value);
    settle = value[11:0];
    note($sformatf("a whole tick job settles %0d cycles after its tick opens", settle));
    if (settle < TICK_JOB_SURE || settle > TICK_JOB_LONGEST) begin
      fail($sformatf("WORST_TICK reads %0d after whole tick jobs, outside %0d to %0d", settle, TICK_JOB_SURE,
                     TICK_JOB_LONGEST));
      return;
    end
    wait_tick(t + 5);
    model.job_runs_until(t + 5, model.find_tick(t + 5).open_cycle + settle - 1);
    plan_short_tick(t + 5, settle - 1);
    wait_tick(t + 6);
    wait_phase(900);
    spi_write(ADDR_ALARM, 32'h3);
    wait_tick(t + 7);
    wait_phase(700);
    spi_write(ADDR_VETO_CLEAR, 32'h1);
    wait_tick(t + 8);
    wait_cycles(100);
    expect_model(model.find_tick(t + 5).cut_short && !model.find_tick(t + 6).scored,
                 "a tick that opens one cycle before the previous verdict settles cuts that tick short");
    expect_model(tick_blanked(t + 7) == 0, "the stream passes again after the early tick");
    spi_check(ADDR_ALARM);
  endtask

  // WORST_TICK clears that land one cycle later in each tick, from before its verdict settles to after.
  // Every tick settles at the same age, so the last clear that keeps the count came in the verdict's own cycle.
  task automatic worst_tick_race(int age);
    int kept;
    bit cleared;
    bit [31:0] value;
    kept = 0;
    cleared = 0;
    for (int step = 0; step < 32 && !cleared; step++) begin
      int number;
      longint open;
      number = model.latest_tick + 1;
      open = model.next_open_estimate();
      if (cycle > open + age - 14 + step - SPI_TO_BIT55) begin
        wait_tick(number);
        number++;
        open = model.next_open_estimate();
      end
      while (cycle < open + age - 14 + step - SPI_TO_BIT55)
        wait_cycles(1);
      spi_submit({1'b0, ADDR_WORST_TICK, 8'h00, 32'h0}, 56, 1, 0, 100.0);
      spi_wait();
      wait_tick(number);
      wait_phase(1150);
      spi_read(ADDR_WORST_TICK, value);
      if (pad_last_tick != number)
        fail($sformatf("no tick pulse for tick %0d before WORST_TICK was read", number));
      if (value == 0) begin
        cleared = 1;
      end else if (pad_last_delay - int'(value) < 0 || pad_last_delay - int'(value) > 4) begin
        fail($sformatf("WORST_TICK %0d after a clear near the verdict of tick %0d, whose tick pulse rose %0d cycles after it opened",
                       value, number, pad_last_delay));
      end else begin
        kept++;
      end
    end
    if (kept == 0 || !cleared)
      fail($sformatf("the WORST_TICK clears did not straddle the verdict: %0d kept the count, cleared %0d", kept, cleared));
    note($sformatf("WORST_TICK cleared in %0d ticks at or before the verdict kept its count, then one later read 0", kept));
  endtask

  // Registers, refusals and flags
  task automatic test_spi_registers();
    int first;
    int alarm_tick;
    int worst;
    int issued;
    bit loaded;
    bit [31:0] value;
    bring_up(1_600_000);
    spi_check(ADDR_ID);
    spi_check(ADDR_STATUS);

    // Identity: CTRL.points gives 128 on the four-lane chip and 0 on the two-lane one, which supports 64
    spi_read(ADDR_CTRL, value);
    if (value[31:24] !== 8'(CTRL_POINTS))
      fail($sformatf("CTRL.points reads %0d on a chip of %0d points, expected %0d", value[31:24], POINTS, CTRL_POINTS));
    note($sformatf("CTRL.points reads %0d, %0d lanes and %0d points", value[31:24], LANES, POINTS));

    // Register widths
    spi_write(ADDR_LIMIT, 32'hFFFF_FFFF);
    spi_check(ADDR_LIMIT);
    spi_write(ADDR_LIMIT, 32'h1234_5678);
    spi_check(ADDR_LIMIT);
    spi_write(ADDR_PROBE_POINT, 32'hFFFF_FFFF);
    spi_check(ADDR_PROBE_POINT);
    spi_write(ADDR_PROBE_POINT, 32'h0);

    // Frames clocked on past bit 55 write once and read back as usual
    spi_long_access(0, ADDR_PROBE_POINT, 32'h0000_002A, 64);
    spi_long_access(1, ADDR_PROBE_POINT, 32'h0, 72);
    spi_long_access(1, ADDR_ID, 32'h0, 96);
    spi_write(ADDR_PROBE_POINT, 32'h0);
    spi_write(ADDR_CTRL, 32'hFFFF_FFF8);
    spi_check(ADDR_CTRL);

    // Unmapped addresses read zero without refusal and ignore writes
    foreach (unmapped[i]) begin
      spi_write(unmapped[i], 32'hFFFF_FFFF);
      spi_check(unmapped[i]);
      if (last_result.refused != 0)
        fail("an unmapped address was refused");
    end

    // Core registers, windows and LIMIT writes are refused in core reset; the refusal shows in the next status byte
    spi_write(ADDR_CTRL, 32'h2);
    expect_refused(0, ADDR_LIMIT, 32'h0000_1234);
    spi_check(ADDR_LIMIT);
    foreach (core_registers[i])
      expect_refused(1, core_registers[i]);
    expect_refused(0, WINDOW_SUMS, 32'h1);
    spi_check(ADDR_EVENTS);
    spi_write(ADDR_EVENTS, 32'h1);
    spi_check(ADDR_EVENTS);

    // Windows are refused during the clear sequence
    spi_write(ADDR_CTRL, 32'h0);
    expect_refused(1, WINDOW_BINS);
    while (!model.clear_done)
      wait_cycles(16);
    spi_check(WINDOW_BINS);

    // The host refuses a model of the other build's size and writes nothing, then loads one of its own size
    spi_write(ADDR_LIMIT, 1_600_000);
    issued = spi_issued;
    host_load((POINTS == 64) ? 128 : 64, loaded);
    if (loaded || spi_issued != issued + 1)
      fail($sformatf("the host loaded a model of %0d points into a chip of %0d", (POINTS == 64) ? 128 : 64, POINTS));
    spi_check(WINDOW_COEF + 15'(4 * point_base(0)));
    spi_check(WINDOW_COEF + 15'(4 * node_base(0)));
    spi_check(WINDOW_COEF + 15'(4 * ROOT_BASE));
    host_load(POINTS, loaded);
    if (!loaded)
      fail($sformatf("the host refused a model of %0d points on a chip of %0d", POINTS, POINTS));

    // Running: windows refused, LIMIT held
    set_vector(0, 400, 0);
    start_engine();
    expect_refused(1, WINDOW_COEF);
    expect_refused(0, ADDR_LIMIT, 32'h5);
    spi_check(ADDR_LIMIT);
    spi_check(ADDR_EVENTS);
    spi_check(ADDR_STATUS);
    spi_write(ADDR_EVENTS, 32'h3);
    wait_first_scored(first);

    // TICK, WORST_TICK and its clear, PROBE registers, QUEUE and LAST_DESC
    wait_tick(first + 1);
    wait_phase(1150);
    spi_check(ADDR_PROBE_SUM);
    spi_check(ADDR_PROBE_SCORE);
    spi_check(ADDR_TICK);
    wait_tick(first + 2);
    wait_phase(1150);
    check_worst_tick(worst);
    spi_write(ADDR_WORST_TICK, 32'h0);
    spi_read(ADDR_WORST_TICK, value);
    if (value != 0)
      fail($sformatf("WORST_TICK reads %0d after its clear", value));
    pad_worst = 0;
    wait_tick(first + 3);
    wait_phase(1150);
    spi_check(ADDR_EARLY);
    spi_check(ADDR_TICK);
    check_worst_tick(worst);
    check_queue();
    spi_check(ADDR_LAST_DESC);
    worst_tick_race(worst);

    // ALARM bits clear only where a 1 is written; the alarm pad follows
    alarm_tick = model.latest_tick + 1;
    crc_fault[frame_of(alarm_tick, 20)] = 1;
    wait_tick(alarm_tick);
    wait_phase(1150);
    spi_check(ADDR_ALARM);
    spi_write(ADDR_ALARM, 32'h1E);
    spi_check(ADDR_ALARM);
    spi_write(ADDR_ALARM, 32'h1);
    spi_check(ADDR_ALARM);

    // The veto clears on request and the status follows
    spi_check(ADDR_STATUS);
    spi_write(ADDR_VETO_CLEAR, 32'h0);
    spi_check(ADDR_STATUS);
    spi_write(ADDR_VETO_CLEAR, 32'h1);
    spi_check(ADDR_STATUS);
    spi_check(ADDR_EVENTS);

    // A window equal to the limit passes, one above it crosses
    limit_boundary(20_000, 0);
    limit_boundary(19_999, 1);

    // Window accesses that meet descriptors while run is 0
    windows_under_descriptors();
  endtask

  // Window accesses under a descriptor stream

  // Cycles from submitting a frame to its request in the core: bit 55 of a write, bit 15 of a read, then the
  // clock crossing
  localparam int WRITE_LEAD = 226;
  localparam int READ_LEAD = 66;

  // Request phase after an arrival at which no descriptor is being checked
  localparam int QUIET_PHASE = 40;

  bit [14:0] sweep_words[$];
  bit sweep_taken[bit [14:0]];

  // Pick distinct words of a window, leaving out the spare word of each coefficient row
  function automatic void pick_words(bit [14:0] base, int span, int count);
    int picked;
    picked = 0;
    while (picked < count) begin
      bit [14:0] address;
      address = base + 15'($urandom_range(0, span - 1));
      if (!sweep_taken.exists(address) && !(base == WINDOW_COEF && address[1:0] == 2'd3)) begin
        sweep_taken[address] = 1;
        sweep_words.push_back(address);
        picked++;
      end
    end
  endfunction

  function automatic void shuffle_words(ref bit [14:0] words[$]);
    for (int i = words.size() - 1; i > 0; i--) begin
      int j;
      bit [14:0] swap;
      j = $urandom_range(0, i);
      swap = words[i];
      words[i] = words[j];
      words[j] = swap;
    end
  endfunction

  // Phase in the descriptor period at which a request submitted now reaches the core. Phase 0 is the edge that
  // registers the last word of a descriptor.
  function automatic int request_phase(int lead);
    longint reference;
    reference = arrival_cycles[arrival_cycles.size() - 1];
    return int'(((cycle + lead - reference) % 64 + 64) % 64);
  endfunction

  // Send one frame so that its request reaches the core at a given phase; only a posted frame is seen by the model
  task automatic spi_at_phase(bit read, bit [14:0] address, bit [31:0] data, int phase, bit post = 0);
    spi_wait();
    while (request_phase(read ? READ_LEAD : WRITE_LEAD) != phase)
      wait_cycles(1);
    spi_submit({read, address, 8'h00, data}, 56, post, 0, 100.0);
    spi_wait();
  endtask

  function automatic int arrivals_seen();
    int total;
    total = 0;
    foreach (model.count_reason[i])
      total += model.count_reason[i];
    return total;
  endfunction

  // Read LAST_DESC and ALARM between arrivals, clear ALARM.reject and see the next descriptor set it again
  task automatic check_stream();
    bit [31:0] last_desc;
    status_unknown = 1;
    spi_at_phase(1, ADDR_LAST_DESC, 32'h0, QUIET_PHASE, 1);
    last_desc = spi_value;
    if (last_desc[31] !== 1'b1 || last_desc[11:8] !== 4'd1)
      fail($sformatf("LAST_DESC %h under the descriptor stream, expected reason 1", last_desc));
    spi_at_phase(0, ADDR_ALARM, 32'h4, QUIET_PHASE, 1);
    spi_at_phase(1, ADDR_ALARM, 32'h0, QUIET_PHASE, 1);
    if (spi_value[2] !== 1'b1)
      fail($sformatf("ALARM %h: the descriptor after the clear did not set reject", spi_value));
    if (alarm !== 1'b1)
      fail("alarm is low after a descriptor that run 0 rejects");
    note($sformatf("LAST_DESC %h, ALARM.reject set again after its clear", last_desc));
  endtask

  // Descriptors arrive every 64 cycles while run is 0, and each one keeps the look-ahead busy for a few cycles.
  // Window writes and reads are sent so that their requests sweep every phase of that period. Each access must be
  // carried out or refused, never lost.
  task automatic windows_under_descriptors();
    bit [31:0] value;
    bit [31:0] old_value[bit [14:0]];
    bit [31:0] expected[bit [14:0]];
    bit [31:0] care[bit [14:0]];
    bit write_served[bit [14:0]];
    int write_phase[bit [14:0]];
    bit [14:0] order[$];
    bit [31:0] read_value[$];
    bit read_refused[$];
    bit [14:0] recheck[$];
    int served_writes;
    int refused_writes;
    int lost_writes;
    int served_reads;
    int refused_reads;
    int wrong_reads;
    int refused_at[64];
    int read_refused_at[64];
    int arrived_before;
    int reason_one_before;
    string phases;
    access_result scratch;

    // Stop the engine and wait until it is idle
    stop_engine();
    for (int tries = 0; tries < 20; tries++) begin
      spi_read(ADDR_STATUS, value);
      if (!value[9] && !value[3])
        break;
      wait_cycles(200);
    end
    if (value[9] || value[3] || value[4] || value[8] || value[2])
      fail($sformatf("STATUS %h after run was cleared, expected the engine idle", value));
    note($sformatf("run 0, STATUS %h", value));

    // Drop link events planned for tick numbers from before the core resets
    plan.delete();
    crc_fault.delete();
    cut_slot.delete();
    no_marker.delete();

    // Start the descriptor stream
    spi_write(ADDR_ALARM, 32'h1F);
    arrived_before = arrivals_seen();
    reason_one_before = model.count_reason[1];
    stream_count = 0;
    stream_on = 1;
    fork
      feed_descriptors(model.latest_tick + 400);
    join_none
    while (arrivals_seen() == arrived_before)
      wait_cycles(8);
    note("descriptors arrive every 64 cycles");
    check_stream();

    // Pick the words
    sweep_words.delete();
    sweep_taken.delete();
    pick_words(WINDOW_COEF, 4096, 96);
    pick_words(WINDOW_BINS, 2048, 96);
    pick_words(WINDOW_SUMS, 512, 32);
    pick_words(WINDOW_HEADROOM, 128, 16);
    pick_words(WINDOW_DESC, 128, 16);
    pick_words(WINDOW_PRED, 1024, 128);
    shuffle_words(sweep_words);
    scratch = new();
    served_writes = 0;
    refused_writes = 0;
    foreach (refused_at[i]) begin
      refused_at[i] = 0;
      read_refused_at[i] = 0;
    end

    // Write each word with its request one phase later than the last, and read EVENTS after it
    foreach (sweep_words[i]) begin
      bit [14:0] address;
      bit [31:0] data;
      int phase;
      address = sweep_words[i];
      model.window_access(cycle, 1, address, 32'h0, scratch);
      old_value[address] = scratch.value;
      do
        data = $urandom();
      while (data == scratch.value);
      phase = i % 64;
      write_phase[address] = phase;
      spi_at_phase(0, address, data, phase);
      if (spi_status[6] !== 1'b0)
        fail($sformatf("write 0x%04h: status %h reports the register access before it as refused", address,
                       spi_status));

      spi_raw(1, ADDR_EVENTS, 32'h0, 56);
      spi_wait();
      if (spi_value[31:1] !== 31'h0 || spi_status[6] !== spi_value[0])
        fail($sformatf("write 0x%04h: EVENTS %h disagrees with status %h", address, spi_value, spi_status));
      if (spi_value[0] === 1'b1) begin
        refused_writes++;
        refused_at[phase]++;
        expected[address] = old_value[address];
        care[address] = scratch.care;
        write_served[address] = 0;
        spi_raw(0, ADDR_EVENTS, 32'h1, 56);
        spi_wait();
      end else begin
        served_writes++;
        model.window_access(cycle, 0, address, data, scratch);
        expected[address] = data;
        care[address] = 32'hFFFF_FFFF;
        write_served[address] = 1;
      end
      if ((i + 1) % 64 == 0) begin
        note($sformatf("%0d window writes: %0d served, %0d refused", i + 1, served_writes, refused_writes));
        check_stream();
      end
    end

    // Read every word back, sweeping the phases again; the status byte of each frame reports the read before it
    order = sweep_words;
    shuffle_words(order);
    foreach (order[k]) begin
      spi_at_phase(1, order[k], 32'h0, (k + 32) % 64);
      read_value.push_back(spi_value);
      if (k > 0)
        read_refused.push_back(spi_status[6]);
    end
    spi_raw(1, ADDR_EVENTS, 32'h0, 56);
    spi_wait();
    read_refused.push_back(spi_status[6]);
    served_reads = 0;
    refused_reads = 0;
    foreach (order[k]) begin
      bit [14:0] address;
      address = order[k];
      if (read_refused[k] === 1'b1) begin
        refused_reads++;
        read_refused_at[(k + 32) % 64]++;
        if (read_value[k] !== 32'h0)
          fail($sformatf("refused read of 0x%04h returned %h", address, read_value[k]));
        recheck.push_back(address);
      end else begin
        served_reads++;
        if (((read_value[k] ^ expected[address]) & care[address]) !== 32'h0)
          recheck.push_back(address);
      end
    end
    if (spi_value[0] !== (refused_reads > 0))
      fail($sformatf("EVENTS %h after the reads, of which %0d were refused", spi_value, refused_reads));
    spi_raw(0, ADDR_EVENTS, 32'h1, 56);
    spi_wait();
    note($sformatf("%0d window reads: %0d served, %0d refused, %0d to read again between arrivals", order.size(),
                   served_reads, refused_reads, recheck.size()));

    // Read again between arrivals what was refused or did not match, and tell a wrong read from a lost write
    lost_writes = 0;
    wrong_reads = 0;
    foreach (recheck[i]) begin
      bit [14:0] address;
      int k;
      address = recheck[i];
      spi_at_phase(1, address, 32'h0, QUIET_PHASE);
      value = spi_value;
      spi_raw(1, ADDR_EVENTS, 32'h0, 56);
      spi_wait();
      if (spi_status[6] !== 1'b0 || spi_value[0] !== 1'b0) begin
        fail($sformatf("read of 0x%04h between arrivals was refused", address));
        continue;
      end
      k = -1;
      foreach (order[j])
        if (order[j] == address)
          k = j;
      if (((value ^ expected[address]) & care[address]) == 32'h0) begin
        if (read_refused[k] !== 1'b1) begin
          wrong_reads++;
          fail($sformatf("read of 0x%04h at phase %0d returned %h, not refused; the word holds %h", address,
                         (k + 32) % 64, read_value[k], value));
        end
      end else if (write_served[address] && ((value ^ old_value[address]) & care[address]) == 32'h0) begin
        lost_writes++;
        fail($sformatf("write of %h to 0x%04h at phase %0d was neither carried out nor refused; the word holds %h",
                       expected[address], address, write_phase[address], value));
      end else begin
        fail($sformatf("0x%04h holds %h, expected %h (%s write at phase %0d)", address, value, expected[address],
                       write_served[address] ? "served" : "refused", write_phase[address]));
      end
    end

    // Stop the stream and let the planned descriptors arrive
    stream_on = 0;
    wait_cycles(400);
    if (arrivals_seen() - arrived_before != stream_count || model.count_reason[1] - reason_one_before != stream_count)
      fail($sformatf("%0d descriptors sent, %0d arrived, %0d rejected with reason 1", stream_count,
                     arrivals_seen() - arrived_before, model.count_reason[1] - reason_one_before));
    status_unknown = 1;
    spi_read(ADDR_LAST_DESC, value);
    if (value !== {1'b1, 19'h0, 4'd1, 8'(stream_count - 1)})
      fail($sformatf("LAST_DESC %h after the last descriptor of the stream", value));
    spi_check(ADDR_EVENTS);
    spi_check(ADDR_ALARM);

    note($sformatf("%0d descriptors rejected with reason 1 while the windows were used", stream_count));
    phases = "";
    foreach (refused_at[i])
      if (refused_at[i] > 0)
        phases = {phases, $sformatf(" %0d", i)};
    note($sformatf("writes refused at phases%s", (phases == "") ? " none" : phases));
    phases = "";
    foreach (read_refused_at[i])
      if (read_refused_at[i] > 0)
        phases = {phases, $sformatf(" %0d", i)};
    note($sformatf("reads refused at phases%s", (phases == "") ? " none" : phases));
    note($sformatf("window writes %0d served, %0d refused, %0d lost; reads %0d served, %0d refused, %0d wrong",
                   served_writes, refused_writes, lost_writes, served_reads, refused_reads, wrong_reads));
  endtask

  // From empty windows after the hold, point 0 scores 10,000 a tick, so its second sent tick brings the window to 20,000
  task automatic limit_boundary(int limit_value, bit crosses);
    int second;
    stop_engine();
    spi_write(ADDR_CTRL, 32'h2);
    leave_core_reset();
    spi_write(ADDR_LIMIT, limit_value);
    set_vector(0, 400, 0);
    start_engine();
    warm_up();
    second = model.latest_tick + 1;
    wait_tick(second + 1);
    wait_cycles(100);
    expect_model(model.find_tick(second).crossing == crosses && !model.find_tick(second - 1).crossing,
                 $sformatf("a window of 20,000 against a limit of %0d", limit_value));
    note($sformatf("window of 20,000 against a limit of %0d: %s", limit_value, crosses ? "crossing" : "passes"));
  endtask


  // Verdict queue: bins of blanked ticks, ticks that open during a job, and verdicts that must settle

  localparam int TICK_GOAL = 1900;

  bit vectors_frozen;

  function automatic void random_vector();
    for (int ch = 0; ch < 6; ch++)
      set_vector(ch, random_sample(), random_sample());
  endfunction

  // Give the next tick new samples on channels 0 to 5 whenever a tick opens
  task automatic vary_vectors();
    int seen;
    seen = model.latest_tick;
    forever begin
      wait_cycles(1);
      if (model.latest_tick != seen) begin
        seen = model.latest_tick;
        if (!vectors_frozen)
          random_vector();
      end
    end
  endtask

  // Start the engine and run normal ticks through the hold. Returns the tick that the case changes, which opens
  // after three ticks that left the hold.
  task automatic queue_start(bit clear_veto, output int target);
    int from;
    spi_write(ADDR_ALARM, 32'h1F);
    wait_phase(60);
    spi_write(ADDR_CTRL, 32'h1);
    if (clear_veto)
      spi_write(ADDR_VETO_CLEAR, 32'h1);
    from = model.latest_tick;
    target = from + 19;
    wait_tick(target - 1);
    wait_phase(700);
    expect_model(model.find_tick(target - 1).scored && tick_blanked(target - 2) == (clear_veto ? 0 : 1),
                 clear_veto ? "ticks pass after the hold" : "the veto blanks every tick after the hold");
  endtask

  // Read the bins and sums of point 0 with the engine stopped. Each listed tick was blanked, so its bin must read
  // zero unless a later tick has written it, and the window sum must be the sum of the 16 bins.
  task automatic check_point_window(string name, int blanked[$], int written[$]);
    bit [31:0] bin_values[16];
    bit [31:0] window;
    bit [31:0] carried;
    longint total;
    int latest[16];
    string text;
    total = 0;
    text = "";
    for (int b = 0; b < 16; b++) begin
      spi_read(WINDOW_BINS + 15'(b), bin_values[b]);
      total += bin_values[b];
      text = {text, $sformatf(" %08h", bin_values[b])};
    end
    spi_read(WINDOW_SUMS, window);
    spi_read(WINDOW_SUMS + 15'd1, carried);
    note($sformatf("%s: point 0 bins 0 to 15:%s", name, text));
    note($sformatf("%s: window sum %08h, sum of the bins %08h, carried sum %08h", name, window, total, carried));
    if (longint'(window) != total)
      fail($sformatf("%s: window sum %08h differs from the sum of the bins, %08h", name, window, total));

    // Check each bin against the latest listed tick that falls in it
    foreach (latest[b])
      latest[b] = -1;
    foreach (blanked[i])
      latest[blanked[i] % 16] = blanked[i];
    foreach (written[i])
      if (latest[written[i] % 16] < written[i])
        latest[written[i] % 16] = -1;
    foreach (latest[b])
      if (latest[b] >= 0 && bin_values[b] != 0)
        fail($sformatf("%s: bin %0d reads %08h, but its latest tick %0d was blanked, so it must read zero", name, b,
                       bin_values[b], latest[b]));
  endtask

  // Score up to tick last, clear run in it, check that no verdict came late and read the window
  task automatic queue_finish(string name, int blanked[$], int last, bit last_sent);
    bit [31:0] value;
    int written[$];
    for (int x = last - 2; x <= last; x++)
      written.push_back(x);
    wait_tick(last);
    stop_engine();
    if (last_sent)
      expect_sent(name, last);
    spi_read(ADDR_ALARM, value);
    if (value[ALARM_LATE] !== 1'b0)
      fail($sformatf("%s: ALARM %h has late set, so a tick reached the blanking stage without a settled verdict", name,
                     value));
    check_point_window(name, blanked, written);
  endtask

  // A scored tick's verdict settled once, within the goal
  task automatic expect_settled(string name, int number);
    if (!pad_delay.exists(number))
      fail($sformatf("%s: no tick pulse for tick %0d, which was scored", name, number));
    else if (pad_delay[number] > TICK_GOAL)
      fail($sformatf("%s: tick %0d settled %0d cycles after opening, beyond the goal of %0d", name, number,
                     pad_delay[number], TICK_GOAL));
    else
      note($sformatf("%s: tick %0d settled %0d cycles after opening", name, number, pad_delay[number]));
  endtask

  // While the words of a tick leave on the east pads, STATUS must show them unblanked
  task automatic expect_sent(string name, int number);
    bit [31:0] value;
    spi_read(ADDR_STATUS, value);
    if (value[7] !== 1'b0)
      fail($sformatf("%s: STATUS %h shows tick %0d blanked, though its window is under the limit", name, value, number));
    expect_model(tick_blanked(number) == 0, $sformatf("tick %0d passes", number));
  endtask

  task automatic expect_worst_tick(string name);
    int worst;
    check_worst_tick(worst);
    note($sformatf("%s: WORST_TICK %0d", name, worst));
    if (worst > TICK_GOAL)
      fail($sformatf("%s: WORST_TICK reads %0d, beyond the goal of %0d", name, worst, TICK_GOAL));
  endtask

  // The opening frame is cut after a number of words, so its tick opens at the cut, crossing, and is blanked. The
  // next tick opens 17 minus that number of cycles before the cut tick reaches the blanking stage, and its job
  // reaches its last node long after, so its pass must zero the cut tick's bin.
  task automatic cut_opening_frame(int words);
    string name;
    int t;
    int blanked[$];
    name = $sformatf("opening frame cut after %0d words", words);
    queue_start(1, t);
    cut_slot[frame_of(t, 0)] = words;
    wait_tick(t + 1);
    note($sformatf("%s: tick %0d opened %0d cycles after tick %0d, %0d cycles before that tick's blanking decision",
                   name, t + 1, model.find_tick(t + 1).open_cycle - model.find_tick(t).open_cycle, t,
                   model.decision_cycle(t) - model.find_tick(t + 1).open_cycle));
    wait_phase(700);
    spi_write(ADDR_ALARM, 32'h1F);
    spi_write(ADDR_VETO_CLEAR, 32'h1);
    expect_model(model.find_tick(t).scored && model.find_tick(t).crossing, "the tick opened at the cut crosses");
    blanked.push_back(t);
    queue_finish(name, blanked, t + 3, 1);
    expect_model(tick_blanked(t) == 1 && tick_blanked(t + 1) == 0 && model.find_tick(t + 3).scored,
                 "only the cut tick is blanked");
  endtask

  // With the veto latched every tick is blanked. Frame 20 is cut after a number of words, so the tick is 16 to 31
  // words short and the next tick opens before its blanking decision.
  task automatic cut_blanked_tick(int words);
    string name;
    int t;
    int blanked[$];
    name = $sformatf("frame 20 cut after %0d words under the veto", words);
    queue_start(0, t);
    expect_model(model.veto.state == 1, "the veto is latched");
    cut_slot[frame_of(t, 20)] = words;
    wait_tick(t + 1);
    note($sformatf("%s: tick %0d opened %0d cycles after tick %0d, %0d cycles before that tick's blanking decision",
                   name, t + 1, model.find_tick(t + 1).open_cycle - model.find_tick(t).open_cycle, t,
                   model.decision_cycle(t) - model.find_tick(t + 1).open_cycle));
    wait_phase(700);
    spi_write(ADDR_ALARM, 32'h1F);
    for (int x = t - 3; x <= t + 2; x++)
      blanked.push_back(x);
    queue_finish(name, blanked, t + 3, 0);
    expect_model(tick_blanked(t) == 1 && !model.find_tick(t).crossing && model.find_tick(t + 3).scored,
                 "the veto blanks a tick that does not cross");
  endtask

  // The opening frame is 16 words long, so the tick opens after slot 15 and crosses at the cut. The next tick
  // opens as the cut tick's first word reaches the blanking stage, and must settle and pass.
  task automatic opening_frame_16();
    string name;
    int t;
    int blanked[$];
    name = "opening frame of 16 words";
    queue_start(1, t);
    cut_slot[frame_of(t, 0)] = 16;
    wait_tick(t);
    wait_phase(700);
    spi_write(ADDR_WORST_TICK, 32'h0);
    pad_worst = 0;
    wait_tick(t + 1);
    note($sformatf("%s: tick %0d opened %0d cycles after tick %0d, %0d cycles before that tick's blanking decision",
                   name, t + 1, model.find_tick(t + 1).open_cycle - model.find_tick(t).open_cycle, t,
                   model.decision_cycle(t) - model.find_tick(t + 1).open_cycle));
    wait_phase(700);
    spi_write(ADDR_ALARM, 32'h1F);
    spi_write(ADDR_VETO_CLEAR, 32'h1);
    wait_tick(t + 2);
    wait_phase(700);
    expect_sent(name, t + 1);
    expect_settled(name, t + 1);
    blanked.push_back(t);
    queue_finish(name, blanked, t + 3, 1);
    expect_worst_tick(name);
    expect_model(model.find_tick(t).crossing && model.find_tick(t + 1).scored, "the cut tick crosses, the next is scored");
  endtask

  // Tick t has a whole opening frame, and it and the count - 1 ticks after it carry one-word frames after that, so
  // each of the next count ticks opens 95 cycles after the one before, while a job runs or the verdict queue is
  // full. None of them is scored. The ticks after them are normal, and must be scored, settle and pass.
  task automatic early_ticks(int count, int normal);
    string name;
    int t;
    int blanked[$];
    name = (count == 1) ? "next tick opened during the job" : $sformatf("%0d ticks opened during the job", count);
    queue_start(1, t);
    vectors_frozen = 1;
    for (int i = 0; i < count; i++)
      plan_short_tick(t + i, 95);
    wait_tick(t + count);
    vectors_frozen = 0;
    random_vector();
    note($sformatf("%s: ticks %0d to %0d opened %0d cycles apart", name, t, t + count,
                   model.find_tick(t + 1).open_cycle - model.find_tick(t).open_cycle));
    wait_phase(700);
    spi_write(ADDR_WORST_TICK, 32'h0);
    pad_worst = 0;
    wait_tick(t + count + 1);
    wait_phase(700);
    spi_write(ADDR_ALARM, 32'h1F);
    spi_write(ADDR_VETO_CLEAR, 32'h1);
    expect_model(model.find_tick(t).crossing && tick_blanked(t) == 1, "the tick whose job ran crosses");
    for (int x = t + 1; x <= t + count; x++)
      expect_model(!model.find_tick(x).scored && tick_blanked(x) == 1, $sformatf("tick %0d is not scored", x));
    for (int x = t + count + 2; x <= t + count + normal; x++) begin
      wait_tick(x);
      wait_phase(700);
      expect_sent(name, x - 1);
    end
    for (int x = t; x <= t + count; x++)
      blanked.push_back(x);
    queue_finish(name, blanked, t + count + normal, 1);
    for (int x = t + count + 1; x <= t + count + normal; x++)
      expect_settled(name, x);
    expect_worst_tick(name);
  endtask

  task automatic test_verdict_queue();
    int opening_cuts[] = '{1, 2, 6, 14, 15};
    int blanked_cuts[] = '{1, 5, 15, 16};
    if (!$test$plusargs("max_cycles="))
      max_cycles = 1_000_000;
    bring_up(200_000_000);

    // Point 0 scores channels 4 and 5, and node 0 and the root have the same column, so they dominate it exactly
    set_coefficient(point_base(0), 0, 4, 300, 0);
    set_coefficient(point_base(0), 0, 5, 0, 200);
    set_coefficient(node_base(0), 0, 4, 300, 0);
    set_coefficient(node_base(0), 0, 5, 0, 200);
    set_coefficient(ROOT_BASE, 0, 4, 300, 0);
    set_coefficient(ROOT_BASE, 0, 5, 0, 200);
    random_vector();
    vectors_frozen = 0;
    fork
      vary_vectors();
    join_none

    // The veto has been latched since the self-test, for the cases that need it
    foreach (blanked_cuts[i])
      cut_blanked_tick(blanked_cuts[i]);
    opening_frame_16();
    early_ticks(1, 2);
    early_ticks(20, 3);
    foreach (opening_cuts[i])
      cut_opening_frame(opening_cuts[i]);
  endtask


  // Burst of short ticks

  // Link errors can cut ticks short, so that several blanking decisions fall between two passes and the bins to
  // zero alternate with bins that stay. At four lanes the first burst tick has the bin of tick 53, as in the case
  // that showed it; at two lanes the burst needs a bin of its own (see plan_burst_lengths).
  localparam int BURST_LIMIT = 100_000_000;
  localparam int BURST_BIN = (LANES == 4) ? 5 : 0;
  localparam int TICK_SETTLE_MOST = TICK_JOB_WORST + TICK_START_MOST;

  int burst_lengths[$];

  // Cut frames 1 to 63 of a tick evenly, so that the next tick opens length cycles after it (95 to 2,048)
  function automatic void plan_cut_frames(int tick_number, int length);
    int extra;
    extra = length - 95;
    for (int f = 1; f < 64; f++)
      cut_slot[frame_of(tick_number, f)] = 1 + (f * extra) / 63 - ((f - 1) * extra) / 63;
  endfunction

  // Lengths of the burst's ticks, each a whole opening frame and 63 cut frames. Where 16 consecutive ticks last
  // 2,036 cycles, the next tick of the same bin opens after the first one's blanking decision, which marks its bin;
  // where they last 2,028, it opens before and keeps the bin.
  //
  // At four lanes the ticks last 150 and 104 cycles in turn, and 108 for the sixteenth, and every later tick 8 cycles
  // less or more than the tick 16 before it, so the windows alternate over all 83 ticks. Jobs of about 945 cycles
  // leave the passes about eight ticks apart.
  //
  // At two lanes a point's rows take 12 cycles, so only a pass after many such decisions is long, and a job of about
  // 1,080 cycles spans no more than ten short ticks. The first 16 ticks fill the verdict queue, so tick 16 is the
  // first scored after tick 0. Ticks 0 to 10 last 95 and 103 cycles in turn and ticks 11 to 15 fill the first 16 to
  // 2,036 cycles. Tick 16 repeats tick 0 and ticks 17 to 25 repeat ticks 1 to 9, 8 cycles less or more, so the
  // windows from ticks 1 to 10 alternate. A last tick of 500 cycles lets the job of tick 16 end before the first
  // whole tick opens, whose pass then takes the marks of ticks 3 to 14. With the first tick in an even bin these
  // leave a zeroed and a kept bin in most entries.
  function automatic void plan_burst_lengths();
    burst_lengths.delete();
    if (LANES == 4) begin
      for (int i = 0; i < 83; i++)
        if (i < 15)
          burst_lengths.push_back((i % 2 == 0) ? 150 : 104);
        else if (i == 15)
          burst_lengths.push_back(108);
        else
          burst_lengths.push_back(burst_lengths[i - 16] + ((i % 2 == 0) ? -8 : 8));
      burst_lengths[82] = 119;
    end else begin
      for (int i = 0; i < 26; i++)
        if (i <= 10)
          burst_lengths.push_back((i % 2 == 0) ? 95 : 103);
        else if (i <= 15)
          burst_lengths.push_back((i == 11) ? 191 : 190);
        else if (i == 16)
          burst_lengths.push_back(burst_lengths[0]);
        else
          burst_lengths.push_back(burst_lengths[i - 16] + ((i % 2 == 0) ? 8 : -8));
      burst_lengths.push_back(500);
    end
  endfunction

  // A scored tick after the burst settled within the longest tick job and start delay of the specification
  function automatic void check_burst_settle(int number, bit first);
    tick_record t;
    t = model.find_tick(number);
    if (t == null || !t.scored)
      return;
    if (!pad_delay.exists(number)) begin
      if (pulse_due(t) == 1)
        fail($sformatf("short ticks: no tick pulse for tick %0d, which was scored", number));
      else
        note($sformatf("short ticks: tick %0d, scored, has no verdict to settle, since another tick took its entry; its pass zeroed bins %04h, its points take %0d to %0d cycles of u_bins",
                       number, t.zeroes, t.point_cycles_least, t.point_cycles_most));
      return;
    end
    note($sformatf("short ticks: tick %0d%s settled %0d cycles after opening (at most %0d, goal %0d); its pass zeroed bins %04h, its points take %0d to %0d cycles of u_bins",
                   number, first ? string'(", the first scored after the burst,") : string'(""), pad_delay[number],
                   TICK_SETTLE_MOST, TICK_GOAL, t.zeroes, t.point_cycles_least, t.point_cycles_most));
    if (pad_delay[number] > TICK_SETTLE_MOST || pad_delay[number] > TICK_GOAL)
      fail($sformatf("short ticks: tick %0d settled %0d cycles after opening, beyond the longest tick job of %0d cycles and its start",
                     number, pad_delay[number], TICK_JOB_WORST));
  endfunction

  // STATUS shows the engine idle once the longest tick job and its start delay of the specification have passed
  // since tick number opened. A tick whose verdict entry another tick took shows its job's length here alone.
  task automatic check_job_ended(int number);
    bit [31:0] value;
    tick_record t;
    t = model.find_tick(number);
    wait_phase(TICK_SETTLE_MOST + 16 - SPI_TO_BIT15);
    spi_read(ADDR_STATUS, value);
    note($sformatf("short ticks: STATUS %h %0d cycles after tick %0d opened, %s", value, last_result.at - t.open_cycle,
                   number, value[9] ? string'("the engine still busy") : string'("the engine idle")));
    if (value[9] !== 1'b0) begin
      longint busy_at;
      longint sampled;
      fail($sformatf("short ticks: the job of tick %0d still runs %0d cycles after its tick opened, beyond the longest tick job of %0d cycles and its start",
                     number, last_result.at - t.open_cycle, TICK_JOB_WORST));

      // Follow the job to its end for the log, with frames that the model does not check
      busy_at = last_result.at;
      sampled = busy_at;
      while (value[9] === 1'b1 && cycle < t.open_cycle + 2 * TICK_LENGTH) begin
        busy_at = sampled;
        sampled = cycle + SPI_TO_BIT15 + 4;
        spi_raw(1, ADDR_STATUS, 32'h0, 56);
        spi_wait();
        value = spi_value;
      end
      note($sformatf("short ticks: the engine went idle between %0d and %0d cycles after tick %0d opened",
                     busy_at - t.open_cycle, sampled - t.open_cycle, number));
    end
  endtask

  task automatic test_short_ticks();
    int first;
    int burst_first;
    int after;
    int settle;
    int late_before;
    int first_after;
    bit [31:0] value;
    bring_up(BURST_LIMIT);

    // Points 0 and 1 score on channel 0 alone, far under the limit in any window. Node 0 and the root line up with
    // the vector on every channel and score above the limit, so no verdict settles early and every settle shows the
    // whole job.
    set_coefficient(point_base(0), 0, 0, 64, 0);
    set_coefficient(point_base(1), 0, 0, 96, 0);
    for (int ch = 0; ch < 8; ch++) begin
      set_coefficient(node_base(0), 0, ch, 2047, -2047);
      set_coefficient(ROOT_BASE, 0, ch, 2047, -2047);
    end
    set_all_channels(1800, 1800);
    set_probe(1);
    start_engine();
    wait_first_scored(first);

    // Score and send whole ticks past the hold
    burst_first = first + 20;
    while (burst_first % 16 != BURST_BIN)
      burst_first++;
    plan_burst_lengths();
    after = burst_first + burst_lengths.size();
    wait_tick(burst_first - 3);
    wait_phase(1500);
    for (int x = first + 17; x < burst_first - 3; x++)
      expect_model(model.find_tick(x).scored && tick_blanked(x - 1) == 0, $sformatf("tick %0d is scored and sent", x));

    // The whole ticks settle at the same age; the model takes the job's end from there
    settle = pad_delay[burst_first - 4];
    for (int x = burst_first - 8; x < burst_first - 3; x++)
      if (pad_delay[x] != settle)
        fail($sformatf("short ticks: whole ticks settled %0d and %0d cycles after opening", settle, pad_delay[x]));
    model.settle_seen = settle;
    note($sformatf("short ticks: whole ticks settle %0d cycles after opening; the burst is ticks %0d to %0d",
                   settle, burst_first, after - 1));

    // Cut every frame after the opening frame of each burst tick
    foreach (burst_lengths[i])
      plan_cut_frames(burst_first + i, burst_lengths[i]);
    late_before = model.count_late;
    wait_tick(after);
    note($sformatf("short ticks: %0d ticks from %0d opened %0d cycles before tick %0d, with %0d ticks late for want of a verdict entry of their own",
                   burst_lengths.size(), burst_first, model.find_tick(after).open_cycle -
                   model.find_tick(after - 16).open_cycle, after, model.count_late - late_before));

    // Whole ticks again. Clear the alarms and the veto once the burst and the first whole tick have reached the
    // blanking stage.
    first_after = -1;
    for (int x = after; x <= after + 4; x++) begin
      wait_tick(x);
      if (x == after + 1) begin
        wait_phase(60);
        note($sformatf("short ticks: %0d ticks late for want of a verdict entry of their own, ALARM and veto cleared",
                       model.count_late - late_before));
        spi_check(ADDR_ALARM);
        spi_write(ADDR_ALARM, 32'h1F);
        spi_write(ADDR_VETO_CLEAR, 32'h1);
      end
      if (x >= after + 2) begin
        wait_phase(700);
        expect_sent("short ticks", x - 1);
      end
      check_job_ended(x);
      read_probe();
    end
    expect_model(model.find_tick(after + 1).scored, "the second whole tick after the burst is scored");
    for (int x = after; x <= after + 3; x++) begin
      tick_record t;
      t = model.find_tick(x);
      note($sformatf("short ticks: whole tick %0d %s, %s, %s", x, t.scored ? string'("scored") : string'("not scored"),
                     t.late ? string'("late for want of its own verdict entry") : string'("with its own verdict entry"),
                     t.blanked ? string'("blanked") : string'("sent")));
      if (first_after < 0 && t.scored)
        first_after = x;
      check_burst_settle(x, x == first_after);
    end

    // No verdict came late after the burst
    spi_read(ADDR_ALARM, value);
    if (value[ALARM_LATE] !== 1'b0)
      fail($sformatf("short ticks: ALARM %h has late set after the burst", value));
    stop_engine();

    // Windows of the scoring points, after the window unit has written the marked bins
    for (int p = 0; p < 2; p++) begin
      for (int b = 0; b < 16; b++)
        spi_check(WINDOW_BINS + 15'(16 * p + b));
      spi_check(WINDOW_SUMS + 15'(2 * p));
      spi_check(WINDOW_SUMS + 15'(2 * p + 1));
    end
  endtask


  // Main

  initial begin
    link_clk = 0;
    rst_fell = 0;
    link_frame = 0;
    link_data = 0;
    spi_sclk = 0;
    spi_cs_n = 1;
    spi_mosi = 0;
    rst_n = 0;
    test_mode = 0;
    scan_en = 0;
    cycle = 0;
    started = 0;
    failures = 0;
    release_edge = -1;
    release_test_mode = 0;
    phase_edge = -1;
    phase_checked = 0;
    flag_changes = 0;
    tick_rise = 0;
    data_checked = 0;
    data_passed = 0;
    trace_flags = 0;
    next_slot = 0;
    edge_slot = 0;
    pad_worst = 0;
    pad_last_tick = -1;
    pad_last_delay = 0;
    latency_samples = 0;
    data_offsets_set = 0;
    data_latency = -1;
    spi_bit = -1;
    spi_issued = 0;
    spi_completed = 0;
    status_unknown = 1;
    last_tick_pad = 0;
    last_flags = 'x;
    cut_pending = -1;
    cut_next = -1;
    test_window = 0;
    stream_on = 0;
    stream_count = 0;
    for (int ch = 0; ch < 8; ch++) begin
      vec_re[ch] = 0;
      vec_im[ch] = 0;
      vec_fixed[ch] = 0;
    end
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 10.0;
    input_delay = period_ns / 10.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    // The workload loads every point through the SPI port, about 6,000 cycles a point
    if (!$value$plusargs("max_cycles=%d", max_cycles))
      max_cycles = 600000 + 6000 * (POINTS - 64);
    model = new();
    model.verbose = $test$plusargs("verbose");

    // A run on a memory model with a planted fault names the fault bits it expects
    if (!$value$plusargs("bist_faults=%h", model.faults_expected))
      model.faults_expected = 0;
    trace_flags = $test$plusargs("trace_flags");

    // Start the link so that the first word the core takes after rst_n is a frame marker
    build_frame();
    next_slot = 25;
    drive_slot = 24;
    drive_word();
    $display("[0] %s: link clock %0.2f ns, SPI clock 40 ns, %0d lanes", test_name, period_ns, LANES);

    fork
      clock_process();
      edge_process();
      spi_server();
    join_none

    // rst_n at its minimum length from power-up
    wait_cycles(3);
    #(input_delay);
    rst_n = 1;
    note("rst_n released after 3 cycles");

    if (LANES != 2 && LANES != 4)
      fail($sformatf("LANES is %0d; the chip is built with 2 or 4", LANES));
    case (test_name)
      "workload": test_workload();
      "r1_pulses": test_r1_pulses();
      "r2_steady": test_r2_steady();
      "r4_descriptors": test_r4_descriptors();
      "r5_fullscale": test_r5_fullscale();
      "r6_r8_bist": test_r6_r8_bist();
      "r7_resets": test_r7_resets();
      "dominance": test_dominance();
      "veto_blanking": test_veto_blanking();
      "link_errors": begin
        test_link_errors();

        // Run the burst of short ticks and then the verdict queue's cases, each after a reset, in the same run.
        // The verdict queue's cases vary the vector from then on, so they come last.
        rst_pulse(3);
        plan.delete();
        crc_fault.delete();
        cut_slot.delete();
        no_marker.delete();
        test_short_ticks();
        rst_pulse(3);
        plan.delete();
        crc_fault.delete();
        cut_slot.delete();
        no_marker.delete();
        test_verdict_queue();
      end
      "spi_registers": test_spi_registers();
      "verdict_queue": test_verdict_queue();
      "short_ticks": test_short_ticks();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

endmodule
