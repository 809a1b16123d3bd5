// West link receiver

module link_rx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // West pads
  input  logic         link_frame,
  input  logic [11:0]  link_data,

  // To the delay line
  output logic         word_valid,
  output logic [11:0]  word,
  output logic         word_frame,
  output logic         word_tick_start,
  output logic [3:0]   word_tick_tag,

  // Tick vector
  output logic         tick_open,
  output logic [15:0]  tick_number,
  output logic [191:0] vector,
  output logic         tick_crc_done,
  output logic         tick_crc_ok,

  // Pulse descriptor
  output logic         desc_valid,
  output logic [7:0]   desc_seq,
  output logic [191:0] desc_amp,
  output logic [11:0]  desc_offset,
  output logic [11:0]  desc_duration,

  // Alarm events
  output logic         crc_error,
  output logic         frame_error
);

  localparam logic [3:0] HEADER_FIRST  = 4'd1;
  localparam logic [3:0] HEADER_SECOND = 4'd2;

  // Input register
  logic        valid_in;
  logic        frame_in;
  logic [11:0] data_in;

  // Frame state
  logic        synced;
  logic [4:0]  slot;
  logic [5:0]  frame_low;
  logic        opening;
  logic        tick_waiting;
  logic        cut_done;
  logic        first_tick;
  logic [15:0] crc;
  logic        crc_high_ok;

  // Descriptor state
  logic        frame_first;
  logic        frame_second;
  logic        pending_first;
  logic [7:0]  pending_seq;
  logic [7:0]  header_seq;
  logic [11:0] offset_staged;
  logic [11:0] duration_staged;

  // Wide registers behind clock gates
  logic [179:0] vector_fill;
  logic [191:0] amp_staged;
  logic         fill_clk;
  logic         vector_clk;
  logic         amp_clk;
  logic         desc_clk;

  // Word decode
  logic        in_frame_word;
  logic        marker_expected;
  logic        marker_missing;
  logic        marker_wrong;
  logic [15:0] crc_seed;
  logic [15:0] crc_next;
  logic        crc_ok;
  logic        end_of_frame;
  logic        shift_vector;
  logic        load_vector;
  logic        shift_amp;
  logic        load_desc;
  logic [3:0]  header_type;

  // Register the pads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_in <= 1'b0;
      frame_in <= 1'b0;
      data_in  <= '0;
    end else begin
      valid_in <= 1'b1;
      frame_in <= link_frame;
      data_in  <= link_data;
    end
  end

  assign word_valid      = valid_in;
  assign word            = data_in;
  assign word_frame      = valid_in & frame_in;
  assign word_tick_start = valid_in & frame_in & (frame_low == 6'd0);

  // Tag the mark with the low bits of the tick that it opens
  assign word_tick_tag = first_tick ? 4'd0 : tick_number[3:0] + 4'd1;

  // Place the registered word in its frame
  assign in_frame_word   = valid_in & synced & (slot != 5'd0);
  assign marker_expected = valid_in & frame_in & synced & (slot == 5'd0);
  assign marker_missing  = valid_in & ~frame_in & synced & (slot == 5'd0);
  assign marker_wrong    = valid_in & frame_in & in_frame_word;
  assign end_of_frame    = in_frame_word & ~frame_in & (slot == 5'd31);
  assign header_type     = data_in[11:8];

  // Step the CRC over one word, bit 11 first
  assign crc_seed = frame_in ? 16'hFFFF : crc;

  always_comb begin
    crc_next = crc_seed;
    for (int i = 11; i >= 0; i--) begin
      crc_next = {crc_next[14:0], 1'b0} ^ ((crc_next[15] ^ data_in[i]) ? 16'h1021 : 16'h0000);
    end
  end

  assign crc_ok = crc_high_ok & (data_in == {4'b0000, crc[7:0]});

  // Track slots, frames and the CRC
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced      <= 1'b0;
      slot        <= '0;
      frame_low   <= '0;
      opening     <= 1'b0;
      crc         <= '0;
      crc_high_ok <= 1'b0;
    end else if (valid_in) begin
      if (frame_in) begin
        synced    <= 1'b1;
        slot      <= 5'd1;
        frame_low <= frame_low + 6'd1;
        opening   <= (frame_low == 6'd0);
        crc       <= crc_next;
      end else if (marker_missing) begin
        synced <= 1'b0;
      end else if (in_frame_word) begin
        slot <= slot + 5'd1;
        if (slot <= 5'd29) begin
          crc <= crc_next;
        end
        if (slot == 5'd30) begin
          crc_high_ok <= (data_in == {4'b0000, crc[15:8]});
        end
      end
    end
  end

  // Raise the alarm events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_error   <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      crc_error   <= marker_wrong | (end_of_frame & ~crc_ok);
      frame_error <= marker_wrong | marker_missing;
    end
  end

  // Open the tick after slot 15 of its opening frame. A frame cut before then still
  // opens it, so that every marked first word has a verdict entry behind it.
  assign shift_vector = valid_in & (frame_in ? (frame_low == 6'd0) : (in_frame_word & opening & tick_waiting & (slot < 5'd15)));
  assign load_vector  = tick_waiting & ((in_frame_word & ~frame_in & (slot == 5'd15)) | marker_wrong);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_waiting  <= 1'b0;
      tick_open     <= 1'b0;
      tick_number   <= '0;
      first_tick    <= 1'b1;
      tick_crc_done <= 1'b0;
      tick_crc_ok   <= 1'b0;
      cut_done      <= 1'b0;
    end else begin
      tick_open     <= load_vector;
      tick_crc_done <= cut_done | (opening & end_of_frame) | (opening & marker_wrong & ~tick_waiting);
      tick_crc_ok   <= ~cut_done & opening & end_of_frame & crc_ok;
      cut_done      <= tick_waiting & marker_wrong;
      if (load_vector) begin
        tick_waiting <= 1'b0;
        first_tick   <= 1'b0;
        tick_number  <= first_tick ? 16'd0 : tick_number + 16'd1;
      end
      if (valid_in && frame_in && frame_low == 6'd0) begin
        tick_waiting <= 1'b1;
      end
    end
  end

  // Check that the previous tick has opened by the next opening marker, which the tag needs
  always @(posedge clk) begin
    if (rst_n && $past(rst_n) && word_tick_start) begin
      assert (!tick_waiting);
    end
  end

  // Fill the vector, then hand it over whole
  clock_gate u_fill_gate (
    .clk     (clk),
    .enable  (shift_vector),
    .scan_en (scan_en),
    .gclk    (fill_clk)
  );

  clock_gate u_vector_gate (
    .clk     (clk),
    .enable  (load_vector),
    .scan_en (scan_en),
    .gclk    (vector_clk)
  );

  always_ff @(posedge fill_clk) begin
    vector_fill <= {data_in, vector_fill[179:12]};
  end

  always_ff @(posedge vector_clk) begin
    vector <= {data_in, vector_fill};
  end

  // Classify descriptor halves by their header
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_first   <= 1'b0;
      frame_second  <= 1'b0;
      pending_first <= 1'b0;
      pending_seq   <= '0;
      header_seq    <= '0;
    end else if (valid_in) begin
      if (frame_in) begin
        frame_first  <= 1'b0;
        frame_second <= 1'b0;
        if (!marker_expected) begin
          pending_first <= 1'b0;
        end
      end else if (marker_missing) begin
        pending_first <= 1'b0;
      end else if (in_frame_word && slot == 5'd16) begin
        frame_first  <= (header_type == HEADER_FIRST);
        frame_second <= (header_type == HEADER_SECOND) & pending_first & (data_in[7:0] == pending_seq);
        header_seq   <= data_in[7:0];
      end else if (end_of_frame) begin
        pending_first <= frame_first & crc_ok;
        pending_seq   <= header_seq;
      end
    end
  end

  // Collect amplitude words, first half then second half
  assign shift_amp = in_frame_word & ~frame_in & ((frame_first & (slot >= 5'd17) & (slot <= 5'd29)) | (frame_second & (slot >= 5'd17) & (slot <= 5'd19)));

  clock_gate u_amp_gate (
    .clk     (clk),
    .enable  (shift_amp),
    .scan_en (scan_en),
    .gclk    (amp_clk)
  );

  always_ff @(posedge amp_clk) begin
    amp_staged <= {data_in, amp_staged[191:12]};
  end

  always_ff @(posedge clk) begin
    if (in_frame_word && !frame_in && frame_second && slot == 5'd20) begin
      offset_staged <= data_in;
    end
    if (in_frame_word && !frame_in && frame_second && slot == 5'd21) begin
      duration_staged <= data_in;
    end
  end

  // Deliver a descriptor once its second half passes
  assign load_desc = end_of_frame & frame_second & crc_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= load_desc;
    end
  end

  clock_gate u_desc_gate (
    .clk     (clk),
    .enable  (load_desc),
    .scan_en (scan_en),
    .gclk    (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc_seq      <= header_seq;
    desc_amp      <= amp_staged;
    desc_offset   <= offset_staged;
    desc_duration <= duration_staged;
  end

endmodule
