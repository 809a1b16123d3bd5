// Raccoon-SARMON reference model

// Lanes of the build under test; the four-lane derivative's bench defines it
`ifndef LANES
`define LANES 2
`endif

package sarmon_model_pkg;

  localparam int LANES = `LANES;
  localparam int POINTS = 32 * LANES;
  localparam int NODES = 16;
  localparam int NODE_POINTS = 2 * LANES;

  // Coefficient rows
  localparam int NODE_BASE = 768;
  localparam int ROOT_BASE = NODE_BASE + 8 * NODES;

  // Job lengths
  // A column's projection takes 8 / LANES cycles. A tick job scores the root, the nodes and every point, then
  // drains and writes u_headroom. A pulse job gives each point at least eight cycles.
  localparam int PROJECTION = 8 / LANES;
  localparam int TICK_ISSUE = (4 * (NODES + 1) + 3 * POINTS) * PROJECTION;
  localparam int TICK_DRAIN = 40;
  localparam int TICK_JOB = TICK_ISSUE + TICK_DRAIN;
  localparam int PULSE_SLOT = (3 * PROJECTION > 8) ? 3 * PROJECTION : 8;
  localparam int PULSE_ISSUE = POINTS * PULSE_SLOT;
  localparam int PULSE_DRAIN = 26;
  localparam int PULSE_JOB = PULSE_ISSUE + PULSE_DRAIN;

  localparam int LATENCY = 2050;
  localparam int TICK_LENGTH = 2048;
  localparam int DEADLINE = 2033;
  localparam int CLEAR_LENGTH = 1024;
  localparam int BIST_LENGTH = 10240;
  localparam longint BIN_MAX = 64'h0FFF_FFFF;
  localparam longint SATURATED = 64'h1000_0000;
  localparam int RING = 8192;
  localparam int FLAG_LAG = 4;
  localparam int REJECT_WINDOW = 16;
  localparam int JOB_WINDOW = 5000;

  // A pulse job surely runs or waits for JOB_SURE cycles after its descriptor arrives. A tick job surely runs for
  // TICK_JOB_SURE cycles after its tick opens, and surely not after TICK_JOB_LONGEST, which allows for a pulse job
  // that yields at a point boundary and for the window unit's last writes.
  localparam int JOB_SURE = PULSE_ISSUE - 64;
  localparam int TICK_JOB_SURE = TICK_JOB - 80;
  localparam int TICK_JOB_LONGEST = TICK_JOB + 120;

  // A point's window work takes at most nine cycles of u_bins, and a tick job leaves a gap after every point whose
  // work outlasts its rows. That gives the longest tick job that link errors can cause, 1,328 cycles at four lanes,
  // and a job starts at most about 30 cycles after its tick opens.
  localparam int POINT_ROWS = 3 * PROJECTION;
  localparam int POINT_BINS_MOST = 9;
  localparam int POINT_GAP_MOST = (POINT_BINS_MOST > POINT_ROWS) ? POINT_BINS_MOST - POINT_ROWS : 0;
  localparam int TICK_JOB_WORST = TICK_JOB + POINTS * POINT_GAP_MOST;
  localparam int TICK_START_MOST = 30;

  // Once a pulse-free tick job has settled, its drain and the writes to u_headroom end it within this many cycles
  localparam int SETTLE_TO_END = 48;

  // After run is cleared, the window unit writes zero to the marked bins of every point, one entry a cycle
  localparam int SWEEP_LENGTH = 8 * POINTS;
  localparam int SWEEP_SLACK = 48;

  // A pulse job whose descriptor arrived less than this before a tick opens may still run then, behind a whole
  // tick job
  localparam int PULSE_REACH = TICK_JOB + PULSE_JOB + PULSE_DRAIN;

  // A tick job reaches its point of no return when it starts its last node, after the root and 15 nodes. The job
  // starts a few cycles after its tick opens, or up to about 30 behind a pulse job that yields at a point boundary.
  localparam int NO_RETURN = 16 * 4 * PROJECTION;
  localparam int START_LEAD = 4;
  localparam int START_BEHIND_PULSE = 40;

  localparam int VERDICT_DEPTH = 4;

  // CTRL.points: 0 on the two-lane chip, which supports 64 points
  localparam int CTRL_POINTS = (LANES == 2) ? 0 : POINTS;
  localparam int BIST_SLACK = 96;
  localparam int CLEAR_SLACK = 32;

  // Register addresses
  localparam bit [14:0] ADDR_ID = 15'h0000;
  localparam bit [14:0] ADDR_CTRL = 15'h0001;
  localparam bit [14:0] ADDR_STATUS = 15'h0002;
  localparam bit [14:0] ADDR_VETO_CLEAR = 15'h0003;
  localparam bit [14:0] ADDR_ALARM = 15'h0004;
  localparam bit [14:0] ADDR_LIMIT = 15'h0005;
  localparam bit [14:0] ADDR_TICK = 15'h0006;
  localparam bit [14:0] ADDR_WORST_TICK = 15'h0007;
  localparam bit [14:0] ADDR_QUEUE = 15'h0008;
  localparam bit [14:0] ADDR_LAST_DESC = 15'h0009;
  localparam bit [14:0] ADDR_BIST = 15'h000A;
  localparam bit [14:0] ADDR_EVENTS = 15'h000B;
  localparam bit [14:0] ADDR_EARLY = 15'h000C;
  localparam bit [14:0] ADDR_PROBE_POINT = 15'h000D;
  localparam bit [14:0] ADDR_PROBE_SUM = 15'h000E;
  localparam bit [14:0] ADDR_PROBE_SCORE = 15'h000F;
  localparam bit [14:0] WINDOW_COEF = 15'h1000;
  localparam bit [14:0] WINDOW_BINS = 15'h2000;
  localparam bit [14:0] WINDOW_SUMS = 15'h2800;
  localparam bit [14:0] WINDOW_HEADROOM = 15'h2A00;
  localparam bit [14:0] WINDOW_DESC = 15'h2A80;
  localparam bit [14:0] WINDOW_PRED = 15'h2C00;

  localparam int ALARM_CRC = 0;
  localparam int ALARM_FRAME = 1;
  localparam int ALARM_REJECT = 2;
  localparam int ALARM_DOMINANCE = 3;
  localparam int ALARM_LATE = 4;

  // Fold one 12-bit link word into the CRC, bit 11 first
  function automatic bit [15:0] crc_word(bit [15:0] crc, bit [11:0] word);
    for (int i = 11; i >= 0; i--) begin
      bit feedback;
      feedback = crc[15] ^ word[i];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc ^= 16'h1021;
    end
    return crc;
  endfunction

  function automatic longint round15(longint value);
    longint rounded;
    rounded = (value + 2048) >>> 12;
    if (rounded > 16383)
      rounded = 16383;
    if (rounded < -16384)
      rounded = -16384;
    return rounded;
  endfunction

  function automatic longint saturate_bin(longint score);
    return (score > BIN_MAX) ? BIN_MAX : score;
  endfunction

  // Ticks of [first, last] that fall in [low, high]
  function automatic longint overlap(longint first, longint last, longint low, longint high);
    longint from;
    longint to;
    from = (first > low) ? first : low;
    to = (last < high) ? last : high;
    return (to >= from) ? to - from + 1 : 0;
  endfunction

  // One change of a latched bit, known to fall somewhere in [lo, hi]
  function automatic string access_name(bit read);
    return read ? "read" : "write";
  endfunction

  class latch_event;
    bit value;
    longint lo;
    longint hi;

    function new(bit value, longint lo, longint hi);
      this.value = value;
      this.lo = lo;
      this.hi = hi;
    endfunction
  endclass

  // A latched bit whose changes are known only to within a window of cycles.
  // State 2 means that two changes of opposite value could have come in either order.
  class tri_latch;
    int state;
    longint unsure_until;
    latch_event pending[$];
    latch_event recent[$];

    function new(int state);
      this.state = state;
      unsure_until = 0;
    endfunction

    // Make the bit unknown until its next change, for an outcome that the specification leaves open
    function void make_unknown(longint cycle);
      state = 2;
      unsure_until = cycle + FLAG_LAG;
    endfunction

    function void force_value(bit value, longint cycle);
      pending.delete();
      recent.delete();
      if (state != int'(value))
        unsure_until = cycle + FLAG_LAG;
      state = value;
    endfunction

    function void post(bit value, longint lo, longint hi);
      latch_event change;
      change = new(value, lo, hi);
      pending.push_back(change);
    endfunction

    function void advance(longint cycle);
      forever begin
        int pick;
        latch_event change;
        bit conflict;
        pick = -1;
        foreach (pending[i])
          if (pending[i].hi < cycle && (pick < 0 || pending[i].hi < pending[pick].hi))
            pick = i;
        if (pick < 0)
          break;
        change = pending[pick];
        pending.delete(pick);
        conflict = 0;
        foreach (pending[i])
          if (pending[i].value != change.value && pending[i].lo <= change.hi && change.lo <= pending[i].hi)
            conflict = 1;
        foreach (recent[i])
          if (recent[i].value != change.value && recent[i].lo <= change.hi && change.lo <= recent[i].hi)
            conflict = 1;
        if (conflict || state != int'(change.value))
          unsure_until = (change.hi + FLAG_LAG > unsure_until) ? change.hi + FLAG_LAG : unsure_until;
        state = conflict ? 2 : int'(change.value);
        recent.push_back(change);
      end
      while (recent.size() > 0 && recent[0].hi + 8192 < cycle)
        void'(recent.pop_front());
    endfunction

    // Value as seen by logic at this cycle, 2 when a pending change may or may not have happened
    function int at(longint cycle);
      if (state == 2)
        return 2;
      foreach (pending[i])
        if (pending[i].lo <= cycle && int'(pending[i].value) != state)
          return 2;
      return state;
    endfunction

    // Value from now until a later cycle, as far as the changes posted so far go
    function int through(longint last);
      if (state == 2)
        return 2;
      foreach (pending[i])
        if (pending[i].lo <= last && int'(pending[i].value) != state)
          return 2;
      return state;
    endfunction

    function bit pad_known(longint cycle);
      if (state == 2 || cycle <= unsure_until)
        return 0;
      foreach (pending[i])
        if (pending[i].lo <= cycle + 1 && int'(pending[i].value) != state)
          return 0;
      return 1;
    endfunction
  endclass

  class tick_record;
    int number;
    longint open_cycle;
    longint first_word;
    bit scored;
    bit crc_known;
    bit crc_ok;
    bit root_standin;
    bit nodes_standin;
    bit standin;
    bit points_cross;
    int first_cross;
    int crossing_points;
    bit crossing;
    bit early;
    bit early_allowed;
    bit dominance;
    bit pulse_before;
    longint pulse_age;
    bit decided;
    bit blanked;
    int blank_state;
    int pad_pulses;
    int vector_re[8];
    int vector_im[8];
    longint job_known_until;
    bit cut_short;
    bit opened_early;
    int cut_tick;
    longint crc_cycle;
    bit entered;
    bit late;
    int took;
    longint pass_cycle;
    bit pass_done;
    bit [15:0] zeroes;
    int point_cycles_least;
    int point_cycles_most;
    int job_sure;
    int job_longest;
    longint entry_taken;
  endclass

  // Tick pulse of a scored tick: 1 due, 0 never, 2 either. Another tick's mark can take its verdict entry before
  // the verdict settles in it.
  function automatic int pulse_due(tick_record t);
    if (t.entry_taken < 0 || t.entry_taken > t.open_cycle + t.job_longest)
      return 1;
    if (!t.early && t.entry_taken < t.open_cycle + t.job_sure - SETTLE_TO_END)
      return 0;
    return 2;
  endfunction

  class pulse_record;
    int seq;
    int arrival_tick;
    longint arrival;
    int start;
    int finish;
    int duration;
    int slot;
    bit vetoed;
    bit saturated;
    longint score[POINTS];
  endclass

  class access_result;
    bit done;
    bit [31:0] value;
    bit [31:0] care;
    int refused;
    string what;
    longint at;
  endclass

  class sarmon_model;

    // Memory contents
    bit [63:0] coef_a[1024];
    bit [31:0] coef_b[1024];
    bit coef_valid;
    longint window_bins[POINTS][16];
    longint wsum[POINTS];
    longint carried[POINTS];
    longint node_carried[NODES];
    longint root_carried;
    bit [63:0] bins_spare[1024];
    bit [63:0] sums_spare[256];
    bit [63:0] headroom_raw[64];
    bit headroom_upper_known;
    bit [63:0] desc_raw[64];
    bit desc_known;
    bit [7:0] desc_slot_unknown;
    bit [31:0] pred_raw[1024];
    bit pred_known;
    bit state_valid;
    bit chain;
    bit [31:0] probe_sum;
    bit [31:0] probe_score;
    bit probe_known;
    longint probe_write_cycle;

    // Registers
    bit run;
    bit core_reset;
    longint limit;
    int probe_point;
    bit event_refused;
    bit event_refused_unknown;
    bit event_bist_refused;
    int early_count;
    bit last_valid;
    int last_seq;
    int last_reason;
    longint last_lo;
    longint last_hi;
    int previous_refused;

    // Resets, clear sequence and self-test
    bit in_rst_n;
    bit core_in_reset;
    bit entry_pending;
    longint entry_lo;
    longint entry_hi;
    bit release_pending;
    bit release_exact;
    longint release_lo;
    longint release_hi;
    bit clear_done;
    longint clear_lo;
    longint clear_hi;
    bit bist_running;
    longint bist_lo;
    longint bist_hi;
    bit bist_done_reg;
    bit bist_fail_reg;
    bit [7:0] bist_faults;
    bit [7:0] faults_expected;
    int epoch;
    longint ctrl_lo;
    longint ctrl_hi;

    tri_latch veto;
    tri_latch done_flag;
    tri_latch fail_flag;
    tri_latch alarm_bits[5];

    // Link receiver
    bit synced;
    bit first_frame;
    int slot;
    int frame_no;
    longint frame_start;
    bit frame_opening;
    bit frame_tick_open;
    bit [15:0] crc;
    bit [11:0] crc_high;
    int vec_re[8];
    int vec_im[8];
    bit [11:0] header;
    bit [11:0] words[13];
    bit first_pending;
    int first_seq;
    int first_frame_no;
    bit [11:0] first_words[13];
    longint open_cycle_pending;

    // Ticks, pulses and marks
    tick_record ticks[$];
    int verdict_entries[$];
    int bin_owner[16];
    int tick_count;
    int latest_tick;
    int arrived_tick;
    pulse_record queue[$];
    pulse_record bounds_waiting[$];
    longint queue_hi;
    longint last_job_arrival;
    int mark_lo[$];
    int mark_hi[$];
    int reached;

    // Bins to zero: the latest tick to open in each bin, the decision that marked a bin for the next pass, and the
    // bins that passes have zeroed and that read as zero until a pass writes them again
    int latest_of_bin[16];
    longint zero_decided[16];
    int zero_tick[16];
    bit zero_unsure[16];
    bit [15:0] zeroed;
    bit [15:0] zeroed_unsure;

    // Settle delay of a pulse-free tick job as the tick pad shows it, once the bench has measured it
    int settle_seen;

    // Stop of the engine: the cycles around the write that cleared run, and a cycle at which STATUS showed the
    // engine stopped
    longint stop_lo;
    longint stop_hi;
    longint idle_seen;
    int blank_mode;
    int blank_tick;

    // Delay line
    bit [11:0] ring_data[RING];
    bit ring_frame[RING];
    bit ring_accepted[RING];
    bit ring_maybe[RING];
    int ring_epoch[RING];
    int ring_first[RING];
    int ring_blank[RING];
    int ring_blank_tick[RING];

    // Release of core_reset whose first marker may or may not have been taken
    bit fork_pending;
    bit fork_strict;
    longint fork_marker;

    // Expected east pads after the latest clock
    bit out_frame;
    bit [11:0] out_data;
    bit out_maybe_low;
    bit out_frame_either;
    int out_blank;
    int out_tick;

    // Timed accesses waiting for their cycle
    longint access_cycle[$];
    bit access_read[$];
    bit [14:0] access_addr[$];
    bit [31:0] access_data[$];
    access_result access_slot[$];

    longint cycle;
    int errors;
    int timing_errors;
    bit verbose;

    // Tick categories met, for the scenarios' own coverage checks
    int count_scored;
    int count_crossing;
    int count_early_root;
    int count_early_nodes;
    int count_root_standins;
    int count_node_standins;
    int count_dominance;
    int count_late;
    int count_reason[9];

    function new();
      veto = new(1);
      done_flag = new(0);
      fail_flag = new(0);
      foreach (alarm_bits[i])
        alarm_bits[i] = new(0);
      for (int i = 0; i < RING; i++) begin
        ring_first[i] = -1;
        ring_accepted[i] = 0;
        ring_maybe[i] = 0;
        ring_epoch[i] = -1;
        ring_blank[i] = 1;
        ring_blank_tick[i] = -1;
      end
      foreach (bin_owner[b])
        bin_owner[b] = -1;
      settle_seen = -1;
      coef_valid = 0;
      desc_known = 0;
      pred_known = 0;
      headroom_upper_known = 0;
      epoch = 0;
      ctrl_lo = -1000;
      ctrl_hi = -1000;
      full_reset(0);
      in_rst_n = 1;
    endfunction

    function void error(string text);
      errors++;
      $display("[%0d] MODEL MISMATCH: %s", cycle, text);
    endfunction

    function void timing_error(string text);
      timing_errors++;
      $display("[%0d] BENCH TIMING: %s", cycle, text);
    endfunction

    // Reset handling

    function void reset_datapath(longint c);
      core_in_reset = 1;
      synced = 0;
      first_frame = 1;
      slot = 0;
      frame_no = -1;
      first_pending = 0;
      open_cycle_pending = -1;
      ticks.delete();
      verdict_entries.delete();
      tick_count = 0;
      latest_tick = -1;
      arrived_tick = -1;
      queue.delete();
      bounds_waiting.delete();
      queue_hi = -1;
      last_job_arrival = -1;
      mark_lo.delete();
      mark_hi.delete();
      reached = 0;
      foreach (latest_of_bin[b])
        latest_of_bin[b] = -1;
      drop_zero_marks();
      zeroed = 0;
      zeroed_unsure = 0;
      blank_mode = 1;
      blank_tick = -1;
      fork_pending = 0;
      epoch++;
      clear_done = 0;
      state_valid = 0;
      chain = 0;
      probe_sum = 0;
      probe_score = 0;
      probe_known = 1;
      last_valid = 0;
      early_count = 0;
      last_lo = -1;
      last_hi = -1;
    endfunction

    function void full_reset(longint c);
      reset_datapath(c);
      run = 0;
      core_reset = 0;
      stop_lo = -1;
      stop_hi = -1;
      idle_seen = -1;
      limit = 0;
      probe_point = 0;
      probe_write_cycle = -100000;
      event_refused = 0;
      event_refused_unknown = 0;
      event_bist_refused = 0;
      previous_refused = 0;
      bist_running = 0;
      bist_done_reg = 0;
      bist_fail_reg = 0;
      bist_faults = 0;
      entry_pending = 0;
      release_pending = 0;
      veto.force_value(1, c);
      done_flag.force_value(0, c);
      fail_flag.force_value(0, c);
      foreach (alarm_bits[i])
        alarm_bits[i].force_value(0, c);
    endfunction

    function bit ready_now();
      return run && !core_in_reset && clear_done && !release_pending && !bist_running;
    endfunction

    // The ready pad is unknown while any of its inputs may be changing
    longint ready_unsure_lo[$];
    longint ready_unsure_hi[$];

    function void update_ready(longint lo, longint hi);
      ready_unsure_lo.push_back(lo);
      ready_unsure_hi.push_back(hi + FLAG_LAG);
    endfunction

    function bit ready_known(longint c);
      foreach (ready_unsure_lo[i])
        if (c >= ready_unsure_lo[i] && c <= ready_unsure_hi[i])
          return 0;
      return 1;
    endfunction

    // Per-cycle step: word registered at edge c, rst_n seen low since the last edge
    function void clock(longint c, bit [11:0] data, bit marker, bit rst_low);
      cycle = c;
      veto.advance(c);
      done_flag.advance(c);
      fail_flag.advance(c);
      foreach (alarm_bits[i])
        alarm_bits[i].advance(c);

      // rst_n
      if (rst_low) begin
        if (!in_rst_n)
          $display("[%0d] model: rst_n asserted", c);
        full_reset(c);
        in_rst_n = 1;
        release_pending = 0;
        clear_lo = -1;
        clear_hi = -1;
      end else if (in_rst_n) begin
        in_rst_n = 0;
        release_pending = 1;
        release_exact = 1;
        release_lo = c + 4;
        release_hi = c + 4;
        clear_lo = c + 4 + CLEAR_LENGTH - 4;
        clear_hi = c + 4 + CLEAR_LENGTH + CLEAR_SLACK;
        update_ready(clear_lo, clear_hi);
      end

      // Timed accesses
      while (access_cycle.size() > 0 && access_cycle[0] <= c) begin
        access_result result;
        result = access_slot.pop_front();
        apply_access(c, access_read.pop_front(), access_addr.pop_front(), access_data.pop_front(), result);
        void'(access_cycle.pop_front());
      end

      // core_reset entry and release
      if (entry_pending && c > entry_hi) begin
        entry_pending = 0;
        reset_datapath(c);
      end
      while (ready_unsure_hi.size() > 0 && ready_unsure_hi[0] < c - 100) begin
        void'(ready_unsure_lo.pop_front());
        void'(ready_unsure_hi.pop_front());
      end
      if (release_pending && !in_rst_n && c >= release_lo && core_in_reset) begin
        core_in_reset = 0;
        epoch++;
      end
      if (release_pending && c > release_hi)
        release_pending = 0;

      // Self-test end
      if (bist_running && c > bist_hi) begin
        bist_running = 0;
        bist_done_reg = 1;
        bist_faults = faults_expected;
        bist_fail_reg = faults_expected != 0;
        run = 0;
        zero_memories();
        coef_valid = 1;
        desc_known = 1;
        desc_slot_unknown = 0;
        pred_known = 1;
        headroom_upper_known = 1;
        $display("[%0d] model: self-test ends", c);
      end

      // Clear sequence
      if (!core_in_reset && !clear_done && clear_lo >= 0 && c > clear_hi) begin
        clear_done = 1;
        clear_memories();
      end

      // Window pass of a scored tick whose job starts its last node
      foreach (ticks[i])
        if (ticks[i].scored && !ticks[i].pass_done && c >= ticks[i].pass_cycle)
          pass_tick(ticks[i], c);

      // Zero sweep after a stop
      begin
        longint sweep_lo;
        longint sweep_hi;
        if (sweep_bounds(sweep_lo, sweep_hi) && c > sweep_hi) begin
          zeroed = 0;
          zeroed_unsure = 0;
        end
      end

      // Tick opening
      if (open_cycle_pending == c) begin
        open_cycle_pending = -1;
        if (!core_in_reset)
          open_tick(c);
      end

      // Link word
      write_ring(c, data, marker);
      if (!core_in_reset && !in_rst_n)
        receive(c, data, marker);

      // Blanking stage and east pads
      blanking_stage(c);
      east_pads(c);
    endfunction

    function void write_ring(longint c, bit [11:0] data, bit marker);
      int index;
      index = int'(c % RING);
      ring_data[index] = data;
      ring_frame[index] = marker;
      ring_accepted[index] = !core_in_reset && !in_rst_n;
      ring_maybe[index] = release_pending && !release_exact && !in_rst_n;
      ring_epoch[index] = epoch;
      ring_first[index] = -1;
      ring_blank[index] = 1;
      ring_blank_tick[index] = -1;
      if (entry_pending && c >= entry_lo)
        ring_maybe[index] = 1;
    endfunction

    // Link receiver

    function void receive(longint c, bit [11:0] data, bit marker);
      if (!synced) begin
        if (!marker)
          return;
        synced = 1;
        if (release_pending && c <= release_hi && !fork_pending && first_frame) begin
          fork_pending = 1;
          fork_strict = release_exact;
          fork_marker = c;
        end
        frame_no = first_frame ? 0 : frame_no + 1;
        first_frame = 0;
        start_frame(c);
      end else begin
        int expected;
        expected = (slot + 1) % 32;
        if (marker && expected != 0) begin
          alarm_bits[ALARM_FRAME].post(1, c, c + 2);
          if (frame_opening && !frame_tick_open && open_cycle_pending < 0) begin
            $display("[%0d] model: opening frame cut in slot %0d, its tick opens crossing", c, expected);
            open_tick(c);
          end
          end_frame(c, 0);
          frame_no++;
          start_frame(c);
        end else if (!marker && expected == 0) begin
          // Count only frames that begin with a marker, so the tick numbers go on after the next one
          alarm_bits[ALARM_FRAME].post(1, c, c + 2);
          $display("[%0d] model: missing frame marker, waiting for the next one", c);
          synced = 0;
          return;
        end else if (expected == 0) begin
          frame_no++;
          start_frame(c);
        end else begin
          slot = expected;
        end
      end

      if (slot < 30)
        crc = crc_word(crc, data);
      if (slot < 16) begin
        if (slot % 2 == 0)
          vec_re[slot / 2] = $signed(data);
        else
          vec_im[slot / 2] = $signed(data);
      end
      if (slot == 15 && frame_opening)
        open_cycle_pending = c + 1;
      if (slot == 16)
        header = data;
      if (slot >= 17 && slot <= 29)
        words[slot - 17] = data;
      if (slot == 30)
        crc_high = data;
      if (slot == 31)
        end_frame(c, crc_high == {4'h0, crc[15:8]} && data == {4'h0, crc[7:0]});
    endfunction

    function void start_frame(longint c);
      slot = 0;
      crc = 16'hFFFF;
      frame_start = c;
      frame_opening = (frame_no % 64) == 0;
      frame_tick_open = 0;
      header = 12'h000;
    endfunction

    function void end_frame(longint c, bit good);
      int kind;
      int seq;
      if (frame_opening && frame_tick_open)
        finish_tick(c, good);
      if (!good) begin
        alarm_bits[ALARM_CRC].post(1, c, c + 4);
        first_pending = 0;
        if (verbose)
          $display("[%0d] model: frame %0d fails its CRC", c, frame_no);
        return;
      end
      kind = header[11:8];
      seq = header[7:0];
      if (kind == 1) begin
        first_pending = 1;
        first_seq = seq;
        first_frame_no = frame_no;
        first_words = words;
      end else if (kind == 2 && first_pending && first_frame_no == frame_no - 1 && first_seq == seq) begin
        first_pending = 0;
        arrival(c, seq);
      end else begin
        first_pending = 0;
      end
    endfunction

    // Scoring

    function void lane(int row, int index, output int re, output int im);
      bit [23:0] value;
      case (index)
        0: value = coef_a[row][23:0];
        1: value = coef_a[row][47:24];
        2: value = {coef_b[row][7:0], coef_a[row][63:48]};
        default: value = coef_b[row][31:8];
      endcase
      re = $signed(value[11:0]);
      im = $signed(value[23:12]);
    endfunction

    function longint factor_score(int base, int columns, int sample_re[8], int sample_im[8]);
      longint total;
      total = 0;
      for (int k = 0; k < columns; k++) begin
        longint yr;
        longint yi;
        yr = 0;
        yi = 0;
        for (int h = 0; h < 2; h++)
          for (int i = 0; i < 4; i++) begin
            int cr;
            int ci;
            int c;
            lane(base + 2 * k + h, i, cr, ci);
            c = 4 * h + i;
            yr += longint'(cr) * sample_re[c] - longint'(ci) * sample_im[c];
            yi += longint'(cr) * sample_im[c] + longint'(ci) * sample_re[c];
          end
        yr = round15(yr);
        yi = round15(yi);
        total += yr * yr + yi * yi;
      end
      return total;
    endfunction

    function longint point_score(int p, int sample_re[8], int sample_im[8]);
      return factor_score(6 * p, 3, sample_re, sample_im);
    endfunction

    function longint node_score(int n, int sample_re[8], int sample_im[8]);
      return factor_score(NODE_BASE + 8 * n, 4, sample_re, sample_im);
    endfunction

    function longint root_score(int sample_re[8], int sample_im[8]);
      return factor_score(ROOT_BASE, 4, sample_re, sample_im);
    endfunction

    function tick_record find_tick(int number);
      foreach (ticks[i])
        if (ticks[i].number == number)
          return ticks[i];
      return null;
    endfunction

    // Latest tick that was scored, whose job may still run or wait
    function tick_record latest_scored();
      for (int i = ticks.size() - 1; i >= 0; i--)
        if (ticks[i].scored)
          return ticks[i];
      return null;
    endfunction

    function void open_tick(longint c);
      tick_record t;
      tick_record running;
      bit collides;
      running = latest_scored();
      t = new();
      t.number = tick_count;
      t.open_cycle = c;
      t.first_word = frame_start;
      t.first_cross = -1;
      t.job_known_until = -1;
      t.cut_tick = -1;
      t.crc_cycle = -1;
      t.took = -1;
      t.job_sure = TICK_JOB_SURE;
      t.job_longest = TICK_JOB_LONGEST;
      t.entry_taken = -1;
      t.vector_re = vec_re;
      t.vector_im = vec_im;
      tick_count++;
      latest_tick = t.number;
      frame_tick_open = 1;
      ring_first[int'(frame_start % RING)] = t.number;

      latest_of_bin[t.number % 16] = t.number;

      // Retire pulses whose last tick has ended
      for (int i = queue.size() - 1; i >= 0; i--)
        if (queue[i].finish < t.number && !queue[i].vetoed)
          queue.delete(i);

      if (c >= ctrl_lo && c <= ctrl_hi)
        timing_error($sformatf("tick %0d opens inside a control write window [%0d, %0d]", t.number, ctrl_lo, ctrl_hi));
      if (run && !clear_done && clear_lo >= 0 && c >= clear_lo && c <= clear_hi)
        timing_error($sformatf("tick %0d opens at the end of the clear sequence", t.number));
      t.pulse_before = last_job_arrival >= 0 && c - last_job_arrival < PULSE_REACH;
      t.pulse_age = (last_job_arrival >= 0) ? c - last_job_arrival : -1;

      // A tick that finds the verdict queue full is not entered, so its mark will find no entry
      t.entered = verdict_entries.size() < VERDICT_DEPTH;
      if (t.entered)
        verdict_entries.push_back(t.number);
      else
        $display("[%0d] model: tick %0d opens with the verdict queue full and is not entered", c, t.number);

      // Any tick that opens while the latest scored tick's job still runs or waits cuts that tick short. Once that
      // tick is crossing, a tick that is not entered changes nothing, so its timing need not be known.
      collides = 0;
      if (running != null) begin
        if (t.entered || !running.cut_short)
          collides = job_still_runs(running, t.number, c);
        else
          collides = c <= running.open_cycle + running.job_longest || c <= running.job_known_until;
      end
      if (collides) begin
        t.opened_early = 1;
        t.cut_tick = running.number;
        cut_short(running, t.number, c);
      end
      t.scored = ready_now() && t.entered && !collides;
      if (t.scored)
        score_tick(t);
      else
        chain = 0;
      ticks.push_back(t);
      while (ticks.size() > 48)
        void'(ticks.pop_front());
      if (verbose)
        $display("[%0d] model: tick %0d opens, scored %0d", c, t.number, t.scored);
    endfunction

    // Whether the job of a scored tick still runs or waits when tick number opens at cycle c: surely within
    // job_sure cycles of its opening or up to a cycle that the bench knows it to reach, surely not after job_longest
    function bit job_still_runs(tick_record t, int number, longint c);
      if (c <= t.open_cycle + t.job_sure || c <= t.job_known_until)
        return 1;
      if (c <= t.open_cycle + t.job_longest)
        timing_error($sformatf("tick %0d opens %0d cycles after tick %0d, whose job may or may not still run",
                               number, c - t.open_cycle, t.number));
      return 0;
    endfunction

    // The bench knows that a tick's job runs at least until a given cycle, because its verdict has not settled
    function void job_runs_until(int number, longint until_cycle);
      tick_record t;
      t = find_tick(number);
      if (t != null)
        t.job_known_until = until_cycle;
    endfunction

    // A tick opened while the job of the previous one still ran: that tick's verdict is crossing, and the rows
    // that its job has left score the new vector, so every point must score the same on both
    function void cut_short(tick_record t, int number, longint c);
      t.cut_short = 1;
      for (int p = 0; p < POINTS; p++)
        if (point_score(p, t.vector_re, t.vector_im) != point_score(p, vec_re, vec_im)) begin
          timing_error($sformatf("tick %0d opens during the job of tick %0d with a vector that scores point %0d otherwise",
                                 number, t.number, p));
          break;
        end
      $display("[%0d] model: tick %0d opens %0d cycles after tick %0d, whose job still runs: tick %0d is crossing, tick %0d not scored",
               c, number, c - t.open_cycle, t.number, t.number, number);
      if (!t.crossing) begin
        t.crossing = 1;
        count_crossing++;
        if (!t.early)
          veto.post(1, c, c + 4);
      end
    endfunction

    // Zero the bins of blanked ticks as the job of tick t starts its last node. A blanking decision marks the
    // tick's bin unless a later tick of that bin has opened, and the first pass whose job starts its last node after
    // the decision zeroes it. A decision that comes with the last node may fall in this pass or the next, which
    // only a bin already at zero leaves unseen.
    function void zero_bins(tick_record t);
      longint lo;
      longint hi;
      bit [15:0] take;
      bit [15:0] unsure;
      int own;
      string names;
      lo = t.open_cycle + NO_RETURN;
      hi = lo + START_LEAD + (t.pulse_before ? START_BEHIND_PULSE : 0);
      own = t.number % 16;
      take = 0;
      unsure = 0;
      names = "";
      for (int b = 0; b < 16; b++) begin
        bit near;
        if (zero_decided[b] < 0 || zero_decided[b] > hi + 2)
          continue;
        near = zero_decided[b] >= lo - 2;
        if (b != own && (near || zero_unsure[b]))
          for (int p = 0; p < POINTS; p++)
            if (window_bins[p][b] != 0) begin
              if (near)
                timing_error($sformatf("tick %0d reaches the blanking stage as the job of tick %0d reaches its last node",
                                       zero_tick[b], t.number));
              else
                timing_error($sformatf("tick %0d may or may not be blanked, and its bins are not zero", zero_tick[b]));
              break;
            end
        take[b] = 1;
        unsure[b] = near || zero_unsure[b];
        zero_decided[b] = -1;
        if (b == own)
          continue;
        for (int p = 0; p < POINTS; p++) begin
          wsum[p] -= window_bins[p][b];
          window_bins[p][b] = 0;
        end
        bin_owner[b] = -1;
        names = {names, $sformatf(" %0d", zero_tick[b])};
      end

      // The pass writes its own bin, so a mark on it is dropped
      take[own] = 0;
      unsure[own] = 0;

      // A bin that already reads as zero is off the sums, so the pass leaves it out
      t.zeroes = take & ~zeroed;
      if (verbose || (take & ~(16'd1 << ((t.number + 15) % 16))) != 0)
        $display("[%0d] model: the pass of tick %0d zeroes bins %04h, those of ticks%s", cycle, t.number, take, names);
      plan_job(t, take, unsure);
      zeroed_unsure = (zeroed_unsure | (take & unsure)) & ~(16'd1 << own);
      zeroed = (zeroed | (take & ~unsure)) & ~(16'd1 << own);
    endfunction

    // Bounds of the job of tick t, from the cycles of u_bins that its points need, before the marks of this pass
    // are added. Once the bench has measured the settle delay of a pulse-free job, that job ends within its drain.
    function void plan_job(tick_record t, bit [15:0] take, bit [15:0] unsure);
      int least;
      int most;
      int gap_least;
      int gap_most;
      least = POINT_BINS_MOST;
      most = 0;
      for (int variant = 0; variant < 8; variant++) begin
        int cycles;
        cycles = point_cycles(variant[0] ? take : take & ~unsure, t.number % 16,
                              variant[1] ? zeroed | zeroed_unsure : zeroed, variant[2]);
        if (cycles < least)
          least = cycles;
        if (cycles > most)
          most = cycles;
      end
      t.point_cycles_least = least;
      t.point_cycles_most = most;
      gap_least = (least > POINT_ROWS) ? least - POINT_ROWS : 0;
      gap_most = (most > POINT_ROWS) ? most - POINT_ROWS : 0;
      t.job_sure = TICK_JOB_SURE + POINTS * gap_least;
      t.job_longest = TICK_JOB_LONGEST + POINTS * gap_most;
      if (settle_seen > 0 && !t.pulse_before) begin
        t.job_sure = settle_seen - FLAG_LAG + POINTS * gap_least;
        t.job_longest = settle_seen + SETTLE_TO_END + POINTS * gap_most;
      end
      if (verbose || gap_most > 0)
        $display("[%0d] model: the points of tick %0d take %0d to %0d cycles of u_bins, and its job %0d to %0d cycles",
                 cycle, t.number, least, most, t.job_sure, t.job_longest);
    endfunction

    // Drop every mark, as a reset or a clear sequence does
    function void drop_zero_marks();
      foreach (zero_decided[b]) begin
        zero_decided[b] = -1;
        zero_unsure[b] = 0;
      end
    endfunction

    // Cycles of u_bins that a point of the pass needs: its new bin, and the fewer of the entries that hold the old
    // bin, the next one and the bins to zero, and of those that hold the bins that stay. Marked bins are neither
    // read nor counted. The entry of the new bin may be read with the bins that stay.
    function int point_cycles(bit [15:0] zero_set, int own, bit [15:0] marked, bit with_own_entry);
      bit [15:0] subtract;
      bit [15:0] keep;
      int subtract_entries;
      int keep_entries;
      int reads;
      subtract = (zero_set | (16'd1 << own) | (16'd1 << ((own + 1) % 16))) & ~marked;
      keep = ~(zero_set | (16'd1 << own) | marked);
      subtract_entries = 0;
      keep_entries = 0;
      for (int e = 0; e < 8; e++) begin
        if (subtract[2 * e] || subtract[2 * e + 1])
          subtract_entries++;
        if (keep[2 * e] || keep[2 * e + 1] || (with_own_entry && e == own / 2))
          keep_entries++;
      end
      reads = (keep_entries < subtract_entries) ? keep_entries : subtract_entries;
      return reads + 1;
    endfunction

    // The engine takes the root and node scores against the carried sums of the tick before. Its window pass takes
    // the marks once the job starts its last node, so the points are scored in pass_tick from then on.
    function void score_tick(tick_record t);
      longint nscore[NODES];
      longint rscore;
      bit all_nodes;
      if (!coef_valid || !state_valid)
        timing_error("a tick is scored before the memories are known (run the self-test first)");

      // Stand-in of the root and of every node
      rscore = root_score(t.vector_re, t.vector_im);
      t.root_standin = rscore + root_carried <= limit;
      if (t.root_standin)
        count_root_standins++;
      all_nodes = 1;
      for (int n = 0; n < NODES; n++) begin
        nscore[n] = node_score(n, t.vector_re, t.vector_im);
        if (nscore[n] + node_carried[n] > limit)
          all_nodes = 0;
        else
          count_node_standins++;
      end
      t.nodes_standin = all_nodes;
      t.standin = t.root_standin || all_nodes;
      t.early_allowed = chain;
      chain = 1;
      t.pass_cycle = t.open_cycle + NO_RETURN + START_LEAD + (t.pulse_before ? START_BEHIND_PULSE : 0) + 3;
      headroom_upper_known = 0;
    endfunction

    function void pass_tick(tick_record t, longint c);
      int b;
      int next;
      t.pass_done = 1;
      zero_bins(t);
      b = t.number % 16;
      next = (t.number + 1) % 16;
      t.crossing_points = 0;
      for (int p = 0; p < POINTS; p++) begin
        longint score;
        longint bin;
        longint window;
        score = point_score(p, t.vector_re, t.vector_im);
        bin = saturate_bin(score);
        window = wsum[p] - window_bins[p][b] + bin;
        if (window > limit || score >= SATURATED) begin
          if (t.first_cross < 0)
            t.first_cross = p;
          t.crossing_points++;
        end
        window_bins[p][b] = bin;
        wsum[p] = window;
        carried[p] = window - window_bins[p][next];
        if (p == probe_point) begin
          probe_sum = window[31:0];
          probe_score = score[31:0];
        end
      end
      bin_owner[b] = t.number;
      probe_known = probe_point < POINTS && t.open_cycle - probe_write_cycle > 8;

      // Largest carried sum per node and over all points
      for (int n = 0; n < NODES; n++) begin
        node_carried[n] = carried[NODE_POINTS * n];
        for (int m = 1; m < NODE_POINTS; m++)
          if (carried[NODE_POINTS * n + m] > node_carried[n])
            node_carried[n] = carried[NODE_POINTS * n + m];
      end
      root_carried = node_carried[0];
      for (int n = 1; n < NODES; n++)
        if (node_carried[n] > root_carried)
          root_carried = node_carried[n];
      t.points_cross = t.first_cross >= 0;
      if (t.crc_known)
        settle_verdict(t, c);

      // Bound the pulses that arrived before the pass, since their jobs read the bins that it writes
      while (bounds_waiting.size() > 0)
        judge_pulse(bounds_waiting.pop_front());
    endfunction

    function void finish_tick(longint c, bit good);
      tick_record t;
      t = find_tick(latest_tick);
      if (t == null)
        return;
      t.crc_known = 1;
      t.crc_cycle = c;
      t.crc_ok = good;
      if (!t.scored)
        return;
      count_scored++;
      t.early = t.standin && good && t.early_allowed;
      if (t.early && t.root_standin)
        count_early_root++;
      if (t.early && !t.root_standin)
        count_early_nodes++;
      if (t.early && early_count < 65535)
        early_count++;

      // A verdict never settles before the CRC is checked, which matters when the opening frame is cut early
      if (!good && !t.crossing) begin
        t.crossing = 1;
        count_crossing++;
        veto.post(1, c + 1, t.open_cycle + DEADLINE);
      end
      if (t.pass_done)
        settle_verdict(t, c);
    endfunction

    // Verdict of a scored tick once its CRC is checked and its points are scored
    function void settle_verdict(tick_record t, longint c);
      if (t.points_cross && !t.crossing) begin
        t.crossing = 1;
        count_crossing++;
        veto.post(1, t.crc_cycle + 1, t.open_cycle + DEADLINE);
      end
      t.dominance = t.early && t.points_cross;
      if (t.dominance) begin
        count_dominance++;
        alarm_bits[ALARM_DOMINANCE].post(1, t.open_cycle, t.open_cycle + DEADLINE);
      end
      if (verbose || t.crossing || t.dominance) begin
        string text;
        text = t.crossing ? "crossing" : "clear";
        if (t.early)
          text = {text, ", early"};
        if (t.root_standin)
          text = {text, ", root stands in"};
        if (t.dominance)
          text = {text, ", dominance alarm"};
        $display("[%0d] model: tick %0d verdict %s (first crossing point %0d)", c, t.number, text, t.first_cross);
      end
    endfunction

    // Descriptors

    // Reason 5, 6 or 7 against the pulses that hold a slot; vetoed ones only while their job may wait or run
    function int queue_rules(longint c, int start, int finish, bit with_unsure);
      int held;
      int near_count;
      int reason;
      held = 0;
      near_count = 0;
      reason = 0;
      foreach (queue[i]) begin
        if (queue[i].vetoed && c > queue[i].arrival + (with_unsure ? JOB_WINDOW : JOB_SURE))
          continue;
        held++;
        if (overlap(queue[i].start, queue[i].finish, start, finish) > 0)
          reason = 5;
        if (overlap(queue[i].start, queue[i].finish, start - 15, start - 1) > 0 ||
            overlap(queue[i].start, queue[i].finish, finish + 1, finish + 15) > 0)
          near_count++;
      end
      if (reason == 0 && held >= 8)
        reason = 6;
      if (reason == 0 && near_count > 4)
        reason = 7;
      return reason;
    endfunction

    function int free_slot(longint c);
      bit [7:0] used;
      used = 0;
      foreach (queue[i])
        if (!queue[i].vetoed || c <= queue[i].arrival + JOB_WINDOW)
          used[queue[i].slot] = 1;
      for (int s = 0; s < 8; s++)
        if (!used[s])
          return s;
      return 0;
    endfunction

    // Largest sum over a 16-tick window that holds a tick of the pulse
    function longint pulse_bound(int p, pulse_record pulse);
      longint y[];
      longint best;
      longint sum;
      int first;
      int a;
      int start;
      int finish;
      longint s;
      a = pulse.arrival_tick;
      start = pulse.start;
      finish = pulse.finish;
      s = pulse.score[p];
      first = start - 15;
      y = new[finish - first + 16];
      foreach (y[i]) begin
        int t;
        t = first + i;
        y[i] = 0;
        if (t >= start && t <= finish)
          y[i] = s;
        else if (t <= a)
          y[i] = window_bins[p][((t % 16) + 16) % 16];
        else
          foreach (queue[q])
            if (queue[q] != pulse && !queue[q].vetoed && t >= queue[q].start && t <= queue[q].finish)
              y[i] += queue[q].score[p];
      end
      sum = 0;
      for (int i = 0; i < 16; i++)
        sum += y[i];
      best = sum;
      for (int j = 1; j <= finish - first; j++) begin
        sum += y[j + 15] - y[j - 1];
        if (sum > best)
          best = sum;
      end
      return best;
    endfunction

    function void arrival(longint c, int seq);
      pulse_record pulse;
      tick_record running;
      int a;
      int offset;
      int duration;
      int start;
      int finish;
      int reason;
      int amp_re[8];
      int amp_im[8];
      bit [11:0] amps[16];

      for (int i = 0; i < 13; i++)
        amps[i] = first_words[i];
      for (int i = 0; i < 3; i++)
        amps[13 + i] = words[i];
      offset = words[3];
      duration = words[4];
      for (int ch = 0; ch < 8; ch++) begin
        amp_re[ch] = $signed(amps[2 * ch]);
        amp_im[ch] = $signed(amps[2 * ch + 1]);
      end
      a = latest_tick;
      start = a + offset;
      finish = start + duration - 1;

      if (c >= ctrl_lo && c <= ctrl_hi)
        timing_error($sformatf("descriptor %0d arrives inside a control write window", seq));

      // Drop vetoed pulses whose job has surely ended
      for (int i = queue.size() - 1; i >= 0; i--)
        if (queue[i].vetoed && c > queue[i].arrival + JOB_WINDOW)
          queue.delete(i);

      reason = 0;
      if (!ready_now())
        reason = 1;
      else if (duration == 0)
        reason = 2;
      else if (offset < 2)
        reason = 3;
      else if (arrived_tick == a)
        reason = 4;
      else begin
        reason = queue_rules(c, start, finish, 0);
        if (queue_rules(c, start, finish, 1) != reason)
          timing_error($sformatf("descriptor %0d arrives while a vetoed pulse's job may or may not have ended", seq));
      end
      arrived_tick = a;

      last_valid = 1;
      last_seq = seq;
      last_reason = reason;
      last_lo = c;
      last_hi = c + ((reason == 0) ? JOB_WINDOW : REJECT_WINDOW);
      if (reason != 0) begin
        count_reason[reason]++;
        $display("[%0d] model: descriptor %0d arrives in tick %0d (start %0d, duration %0d): rejected, reason %0d", c, seq,
                 a, start, duration, reason);
        alarm_bits[ALARM_REJECT].post(1, c, c + REJECT_WINDOW);
        veto.post(1, c, c + REJECT_WINDOW);
        add_mark(start, (duration == 0) ? start : finish, c, c + REJECT_WINDOW);
        return;
      end

      // The pulse takes its slot at once and is queued or vetoed by its job
      pulse = new();
      pulse.seq = seq;
      pulse.arrival = c;
      pulse.arrival_tick = a;
      pulse.start = start;
      pulse.finish = finish;
      pulse.duration = duration;
      pulse.slot = free_slot(c);
      pulse.saturated = 0;
      for (int p = 0; p < POINTS; p++) begin
        longint score;
        score = point_score(p, amp_re, amp_im);
        pulse.score[p] = saturate_bin(score);
        if (score >= SATURATED)
          pulse.saturated = 1;
      end
      last_job_arrival = c;
      queue.push_back(pulse);
      queue_hi = c + JOB_WINDOW;
      pred_known = 0;

      // Record the slot's tick range and sequence number; the amplitude layout is not checked
      desc_slot_unknown[pulse.slot] = 1;
      desc_raw[8 * pulse.slot + 3] = {24'h0, 8'(seq), 16'(finish), 16'(start)};

      // The pulse job reads the bins that the tick job of tick a writes, so its bound waits for that window pass
      running = latest_scored();
      if (running != null && !running.pass_done)
        bounds_waiting.push_back(pulse);
      else
        judge_pulse(pulse);
    endfunction

    // Pulse check (rule 8)
    function void judge_pulse(pulse_record pulse);
      int reason;
      longint c;
      c = pulse.arrival;
      reason = pulse.saturated ? 8 : 0;
      for (int p = 0; p < POINTS; p++) begin
        longint bound;
        bound = pulse_bound(p, pulse);
        if (bound > limit) begin
          if (reason == 0 && verbose)
            $display("[%0d] model: pulse %0d crosses at point %0d (bound %0d, limit %0d, score %0d)", c, pulse.seq, p,
                     bound, limit, pulse.score[p]);
          reason = 8;
        end
      end
      count_reason[reason]++;
      if (last_valid && last_seq == pulse.seq && last_lo == c)
        last_reason = reason;
      $display("[%0d] model: descriptor %0d arrives in tick %0d (start %0d, duration %0d): %s", c, pulse.seq,
               pulse.arrival_tick, pulse.start, pulse.duration, (reason == 0) ? "queued" : "vetoed");
      if (reason == 8) begin
        pulse.vetoed = 1;
        veto.post(1, c, c + JOB_WINDOW);
        add_mark(pulse.start, pulse.finish, c, c + JOB_WINDOW);
      end
    endfunction

    // Cycle at which the first word of a tick reaches the blanking stage
    function longint decision_cycle(int number);
      tick_record t;
      t = find_tick(number);
      if (t != null)
        return t.first_word + LATENCY - 1;
      t = find_tick(latest_tick);
      if (t == null)
        return -1;
      return t.first_word + LATENCY - 1 + longint'(number - latest_tick) * TICK_LENGTH;
    endfunction

    // Up to four ranges; a fifth joins the range whose start is nearest
    function void add_mark(int start, int finish, longint lo, longint hi);
      int nearest;
      foreach (mark_hi[i]) begin
        longint empties;
        empties = decision_cycle(mark_hi[i] + 1);
        if (mark_hi.size() >= 4 && empties >= lo - 2 && empties <= hi + 2)
          timing_error($sformatf("mark range [%0d, %0d] may empty before or after range [%0d, %0d] arrives",
                                 mark_lo[i], mark_hi[i], start, finish));
      end
      if (mark_lo.size() < 4) begin
        mark_lo.push_back(start);
        mark_hi.push_back(finish);
        return;
      end
      nearest = 0;
      foreach (mark_lo[i]) begin
        longint distance;
        longint best;
        distance = (mark_lo[i] > start) ? mark_lo[i] - start : start - mark_lo[i];
        best = (mark_lo[nearest] > start) ? mark_lo[nearest] - start : start - mark_lo[nearest];
        if (distance < best)
          nearest = i;
      end
      $display("[%0d] model: mark range [%0d, %0d] joins [%0d, %0d]", cycle, start, finish, mark_lo[nearest], mark_hi[nearest]);
      if (start < mark_lo[nearest])
        mark_lo[nearest] = start;
      if (finish > mark_hi[nearest])
        mark_hi[nearest] = finish;
    endfunction

    // Blanking stage: word c - 2049 arrives there at edge c

    function void blanking_stage(longint c);
      longint word;
      int index;
      word = c - (LATENCY - 1);
      if (word < 0)
        return;
      index = int'(word % RING);
      if (ring_first[index] >= 0 && ring_epoch[index] == epoch && !core_in_reset)
        decide(c, ring_first[index]);
      ring_blank[index] = blank_mode;
      ring_blank_tick[index] = blank_tick;
    endfunction

    function void decide(longint c, int number);
      tick_record t;
      bit held;
      bit marked;
      int latched;
      t = find_tick(number);
      if (t == null) begin
        error($sformatf("no verdict entry for tick %0d at the blanking stage", number));
        return;
      end
      for (int i = mark_hi.size() - 1; i >= 0; i--)
        if (number > mark_hi[i]) begin
          mark_lo.delete(i);
          mark_hi.delete(i);
        end

      // Take the oldest entry; a missing one, or one of another tick, makes the verdict late
      t.late = 1;
      t.took = -1;
      if (verdict_entries.size() > 0) begin
        t.took = verdict_entries.pop_front();
        t.late = t.took != number;
        if (t.late && t.took % 16 == number % 16)
          timing_error($sformatf("tick %0d takes the entry of tick %0d, which has the same tag", number, t.took));

        // A verdict settles in its entry, so a tick whose entry is taken first never settles
        if (t.late) begin
          tick_record owner;
          owner = find_tick(t.took);
          if (owner != null)
            owner.entry_taken = c;
        end
      end
      held = (!t.late && !t.scored) || reached < 16;
      reached++;
      if (t.scored && !t.crc_known)
        timing_error($sformatf("tick %0d reaches the blanking stage before its CRC is known", number));
      marked = t.late || (t.scored && t.crossing);
      if (!t.late)
        foreach (mark_lo[i])
          if (number >= mark_lo[i] && number <= mark_hi[i])
            marked = 1;
      latched = veto.at(c);
      if (marked)
        veto.post(1, c, c);
      if (t.late) begin
        alarm_bits[ALARM_LATE].post(1, c - 1, c + 4);
        count_late++;
      end
      if (held || marked)
        blank_mode = 1;
      else
        blank_mode = latched;
      blank_tick = number;
      t.decided = 1;
      t.blanked = blank_mode == 1;
      t.blank_state = blank_mode;

      // Mark the bin of a blanked tick for the next pass, unless a later tick of that bin has opened
      if (blank_mode != 0 && latest_of_bin[number % 16] == number) begin
        zero_decided[number % 16] = c;
        zero_tick[number % 16] = number;
        zero_unsure[number % 16] = blank_mode == 2;
      end
      if (verbose || blank_mode != 1 || marked) begin
        string text;
        if (blank_mode == 0)
          text = "passes";
        else if (blank_mode == 1)
          text = "blanked";
        else
          text = "blanked if the veto latched in time";
        if (held)
          text = {text, " (held)"};
        if (t.late)
          text = {text, " (late, no verdict entry)"};
        else if (marked)
          text = {text, " (marked)"};
        $display("[%0d] model: tick %0d at the blanking stage: %s", c, number, text);
      end
    endfunction

    // Expected east pads after edge c: word c - 2050
    function void east_pads(longint c);
      longint word;
      int index;
      word = c - LATENCY;
      out_maybe_low = 0;
      out_frame_either = 0;
      out_blank = 1;
      out_tick = -1;
      out_frame = 0;
      out_data = 0;
      if (word < 0 || core_in_reset || in_rst_n)
        return;
      index = int'(word % RING);
      if (ring_epoch[index] != epoch || !ring_accepted[index])
        return;
      out_frame = ring_frame[index];
      out_blank = ring_blank[index];
      out_tick = ring_blank_tick[index];
      out_data = ring_data[index];
      if (ring_maybe[index])
        out_maybe_low = 1;
      if (fork_pending && word == fork_marker)
        out_frame_either = 1;
      if (entry_pending && c >= entry_lo)
        out_maybe_low = 1;
    endfunction

    // The bench reports the east frame marker of the first frame after a core_reset release
    function void resolve_fork(bit taken);
      tick_record t;
      if (!fork_pending)
        return;
      fork_pending = 0;
      if (taken) begin
        if (fork_strict)
          $display("[%0d] model: receiver took the marker in the first cycle after rst_n", cycle);
        else
          $display("[%0d] model: receiver took the marker in the first cycle after core_reset", cycle);
        return;
      end
      if (fork_strict)
        error("the core did not take the frame marker on the second edge after rst_n rose; following its next frame");
      else
        $display("[%0d] model: receiver synchronized on the frame after the release window", cycle);
      frame_no--;
      first_frame_no--;
      frame_opening = (frame_no % 64) == 0;
      t = find_tick(0);
      if (t != null) begin
        ring_first[int'(t.first_word % RING)] = -1;
        t.first_word += 32;
        t.open_cycle += 32;
        ring_first[int'(t.first_word % RING)] = 0;
        if (t.decided) begin
          t.decided = 0;
          reached--;
          if (t.took >= 0)
            verdict_entries.push_front(t.took);
        end
      end
    endfunction

    // The bench tells which way a blanking decision went when the veto was changing at that moment
    function void resolve_blanking(int number, bit blanked);
      tick_record t;
      t = find_tick(number);
      if (t == null)
        return;
      if (t.blank_state != 2)
        return;
      t.blank_state = blanked;
      t.blanked = blanked;

      // A mark that its decision left open is now known
      if (zero_decided[number % 16] >= 0 && zero_tick[number % 16] == number) begin
        zero_unsure[number % 16] = 0;
        if (!blanked)
          zero_decided[number % 16] = -1;
      end
    endfunction

    // Memories

    function void zero_memories();
      for (int r = 0; r < 1024; r++) begin
        coef_a[r] = 0;
        coef_b[r] = 0;
        pred_raw[r] = 0;
        bins_spare[r] = 0;
      end
      for (int e = 0; e < 64; e++) begin
        desc_raw[e] = 0;
        headroom_raw[e] = 0;
      end
      for (int e = 0; e < 256; e++)
        sums_spare[e] = 0;
      zero_state();
    endfunction

    function void clear_memories();
      for (int r = 0; r < 1024; r++) begin
        pred_raw[r] = 0;
        bins_spare[r] = 0;
      end
      for (int e = 0; e < 64; e++)
        headroom_raw[e] = 0;
      for (int e = 0; e < 256; e++)
        sums_spare[e] = 0;
      pred_known = 1;
      headroom_upper_known = 1;
      queue.delete();
      zero_state();

      // The clear drops the marks of decisions taken while it ran, and one near its end may or may not be kept
      foreach (zero_decided[b])
        if (zero_decided[b] >= 0 && zero_decided[b] < clear_lo - 2)
          zero_decided[b] = -1;
        else if (zero_decided[b] >= 0)
          zero_unsure[b] = 1;
    endfunction

    function void zero_state();
      for (int p = 0; p < POINTS; p++) begin
        for (int b = 0; b < 16; b++)
          window_bins[p][b] = 0;
        wsum[p] = 0;
        carried[p] = 0;
      end
      for (int n = 0; n < NODES; n++)
        node_carried[n] = 0;
      root_carried = 0;
      foreach (bin_owner[b])
        bin_owner[b] = -1;
      zeroed = 0;
      zeroed_unsure = 0;
      state_valid = 1;
      chain = 0;
    endfunction

    function bit windows_open();
      return !run && !core_in_reset && clear_done && !bist_running && !entry_pending && !release_pending;
    endfunction

    // Job activity: 1 surely running or waiting, 0 surely idle, 2 either. While run is 0 the zero sweep of marked
    // bins counts too.
    function int engine_busy(longint c);
      int busy;
      longint sweep_lo;
      longint sweep_hi;
      busy = 0;
      if (!run && idle_seen >= 0 && c >= idle_seen)
        return 0;
      foreach (ticks[i])
        if (ticks[i].scored && c >= ticks[i].open_cycle - 2) begin
          if (c <= ticks[i].open_cycle + ticks[i].job_sure && c >= ticks[i].open_cycle + 2)
            return 1;
          if (c <= ticks[i].open_cycle + ticks[i].job_longest)
            busy = 2;
        end
      foreach (queue[i])
        if (c >= queue[i].arrival) begin
          if (c <= queue[i].arrival + JOB_SURE)
            return 1;
          if (c <= queue[i].arrival + JOB_WINDOW)
            busy = 2;
        end
      if (sweep_bounds(sweep_lo, sweep_hi)) begin
        if (zeroed != 0 && c >= stop_hi + 2 && c <= sweep_lo)
          return 1;
        if (c >= stop_lo && c <= sweep_hi)
          busy = 2;
      end
      return busy;
    endfunction

    // After run is cleared and the last job has ended, the window unit writes zero to the marked bins of every
    // point. Gives the cycles by which the sweep has surely not ended and surely ended, or 0 when none is due.
    function bit sweep_bounds(output longint done_lo, output longint done_hi);
      longint end_lo;
      longint end_hi;
      done_lo = -1;
      done_hi = -1;
      if (run || stop_lo < 0 || (zeroed | zeroed_unsure) == 0)
        return 0;
      end_lo = stop_lo;
      end_hi = stop_hi;
      foreach (ticks[i])
        if (ticks[i].scored) begin
          if (ticks[i].open_cycle + ticks[i].job_sure > end_lo)
            end_lo = ticks[i].open_cycle + ticks[i].job_sure;
          if (ticks[i].open_cycle + ticks[i].job_longest > end_hi)
            end_hi = ticks[i].open_cycle + ticks[i].job_longest;
        end
      foreach (queue[i]) begin
        if (queue[i].arrival + JOB_SURE > end_lo)
          end_lo = queue[i].arrival + JOB_SURE;
        if (queue[i].arrival + JOB_WINDOW > end_hi)
          end_hi = queue[i].arrival + JOB_WINDOW;
      end
      done_lo = end_lo + SWEEP_LENGTH;
      done_hi = end_hi + SWEEP_LENGTH + SWEEP_SLACK;
      return 1;
    endfunction

    // The bench read STATUS with run 0 and saw the engine stopped at cycle c, so every job and the sweep are done
    function void engine_seen_idle(longint c);
      if (run)
        return;
      idle_seen = c;
      zeroed = 0;
      zeroed_unsure = 0;
    endfunction

    // Register and window accesses

    function void post_access(longint at, bit read, bit [14:0] addr, bit [31:0] data, access_result result);
      int place;
      place = access_cycle.size();
      for (int i = 0; i < access_cycle.size(); i++)
        if (access_cycle[i] > at) begin
          place = i;
          break;
        end
      access_cycle.insert(place, at);
      access_read.insert(place, read);
      access_addr.insert(place, addr);
      access_data.insert(place, data);
      access_slot.insert(place, result);
    endfunction

    function bit ambiguous_reset(longint c);
      return (entry_pending && c >= entry_lo - 4) || (release_pending && c <= release_hi + 4);
    endfunction

    function void apply_access(longint c, bit read, bit [14:0] addr, bit [31:0] data, access_result result);
      bit core_register;
      bit window;
      result.done = 1;
      result.at = c;
      result.value = 0;
      result.care = 32'hFFFF_FFFF;
      result.refused = 0;
      result.what = $sformatf("%s 0x%04h", access_name(read), addr);

      core_register = addr inside {ADDR_TICK, ADDR_WORST_TICK, ADDR_QUEUE, ADDR_LAST_DESC, ADDR_EARLY, ADDR_PROBE_SUM, ADDR_PROBE_SCORE};
      window = addr >= WINDOW_COEF && addr < 15'h3000 && !(addr >= 15'h2B00 && addr < WINDOW_PRED);

      if ((core_register || window || (addr == ADDR_LIMIT && !read)) && ambiguous_reset(c)) begin
        result.refused = 2;
        result.care = 0;
        previous_refused = 2;
        return;
      end
      if ((core_register && core_in_reset) || (window && !windows_open())) begin
        if (window && !core_in_reset && !clear_done && clear_lo >= 0 && c >= clear_lo - 4 && c <= clear_hi + 4) begin
          timing_error($sformatf("%s at the end of the clear sequence", result.what));
          result.refused = 2;
          result.care = 0;
        end else begin
          result.refused = 1;
          event_refused = 1;
        end
        previous_refused = result.refused;
        return;
      end

      if (window || (addr == ADDR_LIMIT && !read)) begin
        int busy;
        busy = engine_busy(c);
        if (busy == 2 && !run) begin
          timing_error($sformatf("%s while a job may still run after run was cleared", result.what));
          result.refused = 2;
          result.care = 0;
          previous_refused = 2;
          event_refused_unknown = 1;
          return;
        end
        if (busy == 1 || (addr == ADDR_LIMIT && !windows_open())) begin
          result.refused = 1;
          event_refused = 1;
          previous_refused = 1;
          return;
        end
      end
      if (window)
        window_access(c, read, addr, data, result);
      else if (read)
        register_read(c, addr, result);
      else
        register_write(c, addr, data, result);
      if (result.refused == 2)
        event_refused_unknown = 1;
      previous_refused = result.refused;
    endfunction

    // A tick job may still be running this many cycles after its tick opens
    function bit job_running(longint c);
      tick_record t;
      t = find_tick(latest_tick);
      if (t == null)
        return 0;
      if (!t.scored)
        return 0;
      return c >= t.open_cycle - 2 && c <= t.open_cycle + t.job_longest;
    endfunction

    function void register_read(longint c, bit [14:0] addr, access_result result);
      if (addr inside {ADDR_PROBE_SUM, ADDR_PROBE_SCORE, ADDR_EARLY} && job_running(c))
        timing_error($sformatf("read of 0x%04h while a tick job may still be running", addr));
      case (addr)
        ADDR_ID: result.value = 32'h5341_524D;
        ADDR_CTRL: result.value = {8'(CTRL_POINTS), 22'h0, core_reset, run};
        ADDR_STATUS: status_value(c, result);
        ADDR_ALARM: begin
          for (int i = 0; i < 5; i++) begin
            int state;
            state = alarm_bits[i].at(c);
            if (state == 2)
              result.care[i] = 0;
            else
              result.value[i] = state[0];
          end
        end
        ADDR_LIMIT: result.value = limit[31:0];
        ADDR_TICK: begin
          result.value = (latest_tick < 0) ? 0 : latest_tick[15:0];
          result.care = 32'h0000_FFFF;
          if (latest_tick < 0 || (open_cycle_pending >= 0 && open_cycle_pending <= c + 8))
            result.care = 0;
        end
        ADDR_WORST_TICK: result.care = 0;
        ADDR_QUEUE: begin
          result.value = queue.size();
          result.care = 0;
          if (c > queue_hi)
            result.what = "QUEUE count";
        end
        ADDR_LAST_DESC: begin
          result.value = last_valid ? {1'b1, 19'h0, last_reason[3:0], last_seq[7:0]} : 0;
          if (last_valid && (last_reason == 0 || last_reason == 8) && c >= last_lo + 8 && c <= last_lo + JOB_SURE)
            result.value[11:8] = 4'd15;
          else if (c >= last_lo && c <= last_hi)
            result.care = 0;
        end
        ADDR_BIST: begin
          result.value = {22'h0, bist_running, bist_done_reg, bist_faults};
          if (c >= bist_lo - 4 && c <= bist_hi + 4)
            result.care = 0;
          if (bist_running && faults_expected != 0)
            result.care[7:0] = 0;
        end
        ADDR_EVENTS: begin
          result.value = {30'h0, event_bist_refused, event_refused};
          if (event_refused_unknown)
            result.care[0] = 0;
        end
        ADDR_EARLY: result.value = early_count;
        ADDR_PROBE_POINT: result.value = probe_point;
        ADDR_PROBE_SUM: begin
          result.value = probe_sum;
          if (!probe_known)
            result.care = 0;
        end
        ADDR_PROBE_SCORE: begin
          result.value = probe_score;
          if (!probe_known)
            result.care = 0;
        end
        default: result.value = 0;
      endcase
    endfunction

    function void status_value(longint c, access_result result);
      int state;
      bit any_alarm;
      bit alarm_unsure;
      state = veto.at(c);
      if (state == 2)
        result.care[0] = 0;
      else
        result.value[0] = state[0];
      any_alarm = 0;
      alarm_unsure = 0;
      foreach (alarm_bits[i]) begin
        state = alarm_bits[i].at(c);
        if (state == 1)
          any_alarm = 1;
        if (state == 2)
          alarm_unsure = 1;
      end
      result.value[1] = any_alarm;
      if (alarm_unsure && !any_alarm)
        result.care[1] = 0;
      result.value[2] = ready_now();
      if ((c >= ctrl_lo && c <= ctrl_hi + 4) || (clear_lo >= 0 && c >= clear_lo - 4 && c <= clear_hi + 4) || ambiguous_reset(c))
        result.care[2] = 0;
      result.value[3] = !core_in_reset && !clear_done && clear_lo >= 0;
      if ((clear_lo >= 0 && c >= clear_lo - 4 && c <= clear_hi + 4) || ambiguous_reset(c))
        result.care[3] = 0;
      result.value[4] = bist_running;
      result.value[5] = bist_done_reg;
      result.value[6] = bist_fail_reg;
      if (c >= bist_lo - 4 && c <= bist_hi + 4)
        result.care[6:4] = 0;
      if (bist_running && faults_expected != 0)
        result.care[6] = 0;
      result.value[7] = out_blank != 0 || core_in_reset || out_maybe_low;
      if (out_blank == 2 || out_maybe_low || decision_near(c))
        result.care[7] = 0;
      result.value[8] = core_in_reset;
      if (ambiguous_reset(c))
        result.care[8] = 0;
      begin
        int busy;
        busy = engine_busy(c);
        result.value[9] = busy == 1;
        if (busy == 2 || ambiguous_reset(c))
          result.care[9] = 0;
      end
    endfunction

    function bit decision_near(longint c);
      foreach (ticks[i])
        if (c >= ticks[i].first_word + LATENCY - 8 && c <= ticks[i].first_word + LATENCY + 8)
          return 1;
      return 0;
    endfunction

    function void register_write(longint c, bit [14:0] addr, bit [31:0] data, access_result result);
      case (addr)
        ADDR_CTRL: begin
          bit was_run;
          bit was_reset;
          was_run = run;
          was_reset = core_reset;
          if (bist_running) begin
            if (data[2]) begin
              event_bist_refused = 1;
              $display("[%0d] model: self-test start refused", c);
            end
            return;
          end
          if (data[2]) begin
            if (core_reset && data[1]) begin
              bist_running = 1;
              bist_done_reg = 0;
              bist_fail_reg = 0;
              bist_lo = c + BIST_LENGTH - 8;
              bist_hi = c + BIST_LENGTH + BIST_SLACK;
              done_flag.post(0, c - 8, c + 8);
              fail_flag.post(0, c - 8, c + 8);
              // A fault may show as soon as the test finds it, not only at the end
              if (faults_expected != 0)
                fail_flag.post(1, c + 9, bist_hi);
              bist_faults = 0;
              done_flag.post(1, bist_lo, bist_hi);
              veto.post(1, bist_lo, bist_hi);
              update_ready(bist_lo, bist_hi);
              $display("[%0d] model: self-test starts", c);
            end else begin
              event_bist_refused = 1;
              $display("[%0d] model: self-test start refused", c);
            end
          end
          run = data[0];
          core_reset = data[1];
          if (was_run && !run) begin
            stop_lo = c - 8;
            stop_hi = c + 10;
          end
          if (run != was_run)
            idle_seen = -1;
          if (run != was_run || core_reset != was_reset) begin
            ctrl_lo = c - 8;
            ctrl_hi = c + 10;
          end
          if (core_reset && !was_reset && !core_in_reset) begin
            entry_pending = 1;
            entry_lo = c - 8;
            entry_hi = c + 10;
            veto.post(1, entry_lo, entry_hi);
            update_ready(entry_lo, entry_hi);
          end else if (core_reset && !was_reset) begin
            entry_pending = 0;
          end
          if (!core_reset && was_reset) begin
            if (entry_pending) begin
              entry_pending = 0;
              reset_datapath(c);
            end
            release_pending = 1;
            release_exact = 0;
            release_lo = c - 6;
            release_hi = c + 12;
            clear_lo = release_lo + CLEAR_LENGTH - 4;
            clear_hi = release_hi + CLEAR_LENGTH + CLEAR_SLACK;
            update_ready(release_lo, release_hi);
            update_ready(clear_lo, clear_hi);
          end
          if (run != was_run)
            update_ready(c - 8, c + 10);

          // Start the clear sequence and the hold when run is set
          if (run && !was_run && !core_reset && !was_reset && !core_in_reset) begin
            clear_done = 0;
            clear_lo = c - 8 + CLEAR_LENGTH - 4;
            clear_hi = c + 10 + CLEAR_LENGTH + CLEAR_SLACK;
            reached = 0;
            chain = 0;
            update_ready(clear_lo, clear_hi);
            $display("[%0d] model: run set, clear sequence starts", c);
          end
        end
        ADDR_VETO_CLEAR: if (data[0])
          veto.post(0, c - 8, c + 10);
        ADDR_ALARM: begin
          for (int i = 0; i < 5; i++)
            if (data[i])
              alarm_bits[i].post(0, c - 8, c + 10);
        end
        ADDR_LIMIT: limit = data[27:0];
        ADDR_WORST_TICK: ;
        ADDR_EVENTS: begin
          if (data[0]) begin
            event_refused = 0;
            event_refused_unknown = 0;
          end
          if (data[1])
            event_bist_refused = 0;
        end
        ADDR_PROBE_POINT: begin
          probe_point = data[6:0];
          probe_write_cycle = c;
          if (job_running(c))
            probe_known = 0;
        end
        default: ;
      endcase
    endfunction

    function void window_access(longint c, bit read, bit [14:0] addr, bit [31:0] data, access_result result);
      int offset;
      int entry;
      bit half;
      if (addr < WINDOW_BINS) begin
        int row;
        int word;
        offset = addr - WINDOW_COEF;
        row = offset / 4;
        word = offset % 4;
        if (read) begin
          case (word)
            0: result.value = coef_a[row][31:0];
            1: result.value = coef_a[row][63:32];
            2: result.value = coef_b[row];
            default: result.value = 0;
          endcase
          if (!coef_valid)
            result.care = 0;
        end else begin
          case (word)
            0: coef_a[row][31:0] = data;
            1: coef_a[row][63:32] = data;
            2: coef_b[row] = data;
            default: ;
          endcase
        end
      end else if (addr < WINDOW_SUMS) begin
        int p;
        int b;
        offset = addr - WINDOW_BINS;
        p = offset / 16;
        b = offset % 16;
        if (p >= POINTS) begin
          entry = offset / 2;
          half = offset % 2;
          if (read) begin
            result.value = half ? bins_spare[entry][63:32] : bins_spare[entry][31:0];
            if (!state_valid)
              result.care = 0;
          end else if (half) begin
            bins_spare[entry][63:32] = data;
          end else begin
            bins_spare[entry][31:0] = data;
          end
        end else if (read) begin
          result.value = window_bins[p][b][31:0];
          if (!state_valid)
            result.care = 0;
        end else begin
          window_bins[p][b] = data;
        end
      end else if (addr < WINDOW_HEADROOM) begin
        offset = addr - WINDOW_SUMS;
        entry = offset / 2;
        half = offset % 2;
        if (entry < POINTS) begin
          if (read) begin
            result.value = half ? carried[entry][31:0] : wsum[entry][31:0];
            if (!state_valid)
              result.care = 0;
          end else if (half) begin
            carried[entry] = data;
          end else begin
            wsum[entry] = data;
          end
        end else begin
          if (read) begin
            result.value = half ? sums_spare[entry][63:32] : sums_spare[entry][31:0];
            if (!state_valid)
              result.care = 0;
          end else if (half) begin
            sums_spare[entry][63:32] = data;
          end else begin
            sums_spare[entry][31:0] = data;
          end
        end
      end else if (addr < WINDOW_DESC) begin
        offset = addr - WINDOW_HEADROOM;
        entry = offset / 2;
        half = offset % 2;
        if (read) begin
          if (!half && entry < NODES)
            result.value = node_carried[entry][31:0];
          else if (!half && entry == NODES)
            result.value = root_carried[31:0];
          else
            result.value = half ? headroom_raw[entry][63:32] : headroom_raw[entry][31:0];
          if (!state_valid || (half && !headroom_upper_known))
            result.care = 0;
        end else begin
          if (half)
            headroom_raw[entry][63:32] = data;
          else
            headroom_raw[entry][31:0] = data;
          if (!half && entry < NODES)
            node_carried[entry] = data;
          if (!half && entry == NODES)
            root_carried = data;
        end
      end else if (addr < 15'h2B00) begin
        offset = addr - WINDOW_DESC;
        entry = offset / 2;
        half = offset % 2;
        if (read) begin
          result.value = half ? desc_raw[entry][63:32] : desc_raw[entry][31:0];
          if (!desc_known)
            result.care = 0;
          else if (desc_slot_unknown[entry / 8])
            result.care = (entry % 8 != 3) ? 32'h0 : half ? 32'h0000_00FF : 32'hFFFF_FFFF;
        end else if (half) begin
          desc_raw[entry][63:32] = data;
        end else begin
          desc_raw[entry][31:0] = data;
        end
      end else begin
        entry = addr - WINDOW_PRED;
        if (read) begin
          result.value = pred_raw[entry];
          if (!pred_known)
            result.care = 0;
        end else begin
          pred_raw[entry] = data;
        end
      end
    endfunction

    // Expected south pads; a flag is unknown while one of its changes is in flight
    function bit flag_known(int which, output bit value);
      tri_latch latch;
      value = 0;
      case (which)
        0: latch = veto;
        1: begin
          value = ready_now();
          return ready_known(cycle) && !entry_pending && !release_pending;
        end
        2: latch = done_flag;
        3: latch = fail_flag;
        default: begin
          bit any;
          bit unsure;
          any = 0;
          unsure = 0;
          foreach (alarm_bits[i]) begin
            if (alarm_bits[i].pad_known(cycle) && alarm_bits[i].state == 1)
              any = 1;
            if (!alarm_bits[i].pad_known(cycle))
              unsure = 1;
          end
          value = any;
          return any || !unsure;
        end
      endcase
      if (!latch.pad_known(cycle))
        return 0;
      value = latch.state[0];
      return 1;
    endfunction

    // Decision cycle of the latest tick, for the bench's scheduling
    function longint next_open_estimate();
      tick_record t;
      if (open_cycle_pending >= 0)
        return open_cycle_pending;
      t = find_tick(latest_tick);
      if (t == null || !synced)
        return -1;
      return t.open_cycle + TICK_LENGTH;
    endfunction

    function int queue_count();
      int count;
      count = 0;
      foreach (queue[i])
        if (!queue[i].vetoed)
          count++;
      return count;
    endfunction

  endclass

endpackage
