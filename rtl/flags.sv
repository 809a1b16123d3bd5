// South flag registers

module flags (
  input  logic       clk,
  input  logic       rst_n,

  // Raw frame marker from the west pad
  input  logic       link_frame,

  // Flag sources
  input  logic       veto,
  input  logic       alarm_in,
  input  logic       ready_in,
  input  logic       tick_settled,
  input  logic       bist_done_in,
  input  logic [7:0] bist_fault,

  // South pads
  output logic       veto_n,
  output logic       alarm,
  output logic       ready,
  output logic       tick,
  output logic       bist_done,
  output logic       bist_fail
);

  logic frame_seen;
  logic phase_set;
  logic phasing;
  logic odd_slot;
  logic update;
  logic tick_pending;

  // Divide the clock by two, phased once by the first frame marker after rst_n
  assign phasing = frame_seen & ~phase_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_seen <= 1'b0;
      phase_set  <= 1'b0;
      odd_slot   <= 1'b0;
    end else begin
      frame_seen <= link_frame;
      phase_set  <= phase_set | frame_seen;
      odd_slot   <= phasing | ~odd_slot;
    end
  end

  // Update on the edge that starts an even slot. Phasing skips one edge at most, so a
  // flag never changes in two adjacent cycles. Later markers, even misplaced ones,
  // leave the phase alone.
  assign update = odd_slot & ~phasing;

  // Check the two-cycle rhythm that the flag timing relies on
  always @(posedge clk) begin
    if (rst_n && $past(rst_n) && $past(phase_set)) begin
      assert (update != $past(update));
    end
  end

  // Stretch a settled tick to one flag period
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_pending <= 1'b0;
    end else if (update) begin
      tick_pending <= 1'b0;
    end else if (tick_settled) begin
      tick_pending <= 1'b1;
    end
  end

  // Register the flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      veto_n    <= 1'b0;
      alarm     <= 1'b0;
      ready     <= 1'b0;
      tick      <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else if (update) begin
      veto_n    <= ~veto;
      alarm     <= alarm_in;
      ready     <= ready_in;
      tick      <= tick_pending | tick_settled;
      bist_done <= bist_done_in;
      bist_fail <= |bist_fault;
    end
  end

endmodule
