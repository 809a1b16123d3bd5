// SPI host port

module spi_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pad_rst_n,
  input  logic        test_mode,

  // North pads
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  // Register requests on clk
  output logic        host_req,
  output logic        host_we,
  output logic [14:0] host_addr,
  output logic [31:0] host_wdata,
  input  logic [31:0] host_rdata,
  input  logic        host_refused,
  input  logic        host_done
);

  logic        spi_clk;
  logic        spi_rst_n;
  logic        frame_rst_n;

  // SPI side
  logic [5:0]  bit_count;
  logic [30:0] shift_in;
  logic [31:0] shift_out;
  logic        held_we;
  logic [14:0] held_addr;
  logic [31:0] held_wdata;
  logic        request_toggle;
  logic        ready_sync;
  logic        ready_seen;
  logic        access_refused;
  logic        address_edge;
  logic        data_edge;
  logic        status_edge;
  logic        read_edge;

  // Clock side
  logic        request_sync;
  logic        request_seen;
  logic        request_new;
  logic        spi_clear;
  logic        spi_cleared;
  logic        cs_n_sync;
  logic        cs_n_sync_rst_n;
  logic        armed;
  logic        ready_toggle;
  logic [31:0] response_rdata;
  logic        response_refused;

  // Run the SPI registers on clk in test mode
  clock_mux u_spi_clock_mux (
    .clk0    (spi_sclk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (spi_clk)
  );

  // Reset the SPI side once more, for one cycle, after the chip reset ends while the
  // chip select is high. Its flip-flops have no clock during reset, so a simulation
  // that starts them at random sees a reset edge here even if rst_n never fell.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_clear   <= 1'b0;
      spi_cleared <= 1'b0;
    end else begin
      spi_clear   <= ~spi_cleared;
      spi_cleared <= 1'b1;
    end
  end

  assign spi_rst_n   = pad_rst_n & ~(spi_clear & spi_cs_n & ~test_mode);
  assign frame_rst_n = spi_rst_n & (~spi_cs_n | (~rst_n & ~test_mode));

  assign address_edge = (bit_count == 6'd15);
  assign data_edge    = (bit_count == 6'd55);
  assign status_edge  = address_edge;
  assign read_edge    = (bit_count == 6'd23);

  // Count bits and shift in MOSI
  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count <= '0;
      shift_in  <= '0;
    end else begin
      if (bit_count != 6'd63) begin
        bit_count <= bit_count + 6'd1;
      end
      shift_in <= {shift_in[29:0], spi_mosi};
    end
  end

  // Launch MISO, the status byte from bit 16 and read data from bit 24
  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      shift_out <= '0;
    end else if (status_edge) begin
      shift_out <= {1'b1, access_refused, 30'd0};
    end else if (read_edge) begin
      shift_out <= (!held_we && ready_sync == request_toggle) ? response_rdata : 32'd0;
    end else begin
      shift_out <= {shift_out[30:0], 1'b0};
    end
  end

  assign spi_miso = shift_out[31];

  // Hold the request and toggle it across. A read goes after bit 15, a write after bit 55.
  always_ff @(posedge spi_clk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      held_we        <= 1'b0;
      held_addr      <= '0;
      held_wdata     <= '0;
      request_toggle <= 1'b0;
    end else begin
      if (address_edge) begin
        held_we   <= ~shift_in[14];
        held_addr <= {shift_in[13:0], spi_mosi};
      end
      if (data_edge && held_we) begin
        held_wdata <= {shift_in[30:0], spi_mosi};
      end
      if ((address_edge && shift_in[14]) || (data_edge && held_we)) begin
        request_toggle <= ~request_toggle;
      end
    end
  end

  // Bring the ready toggle back and keep the refusal for the next status byte
  sync_2ff u_ready_sync (
    .clk   (spi_clk),
    .rst_n (spi_rst_n),
    .d     (ready_toggle),
    .q     (ready_sync)
  );

  always_ff @(posedge spi_clk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      ready_seen     <= 1'b0;
      access_refused <= 1'b0;
    end else begin
      ready_seen <= ready_sync;
      if (ready_sync != ready_seen) begin
        access_refused <= response_refused;
      end else if (status_edge) begin
        access_refused <= 1'b0;
      end
    end
  end

  // Take requests into the clk domain
  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  assign request_new = (request_sync != request_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      host_req     <= 1'b0;
    end else begin
      request_seen <= request_sync;
      host_req     <= request_new & armed;
    end
  end

  always_ff @(posedge clk) begin
    if (request_new) begin
      host_we    <= held_we;
      host_addr  <= held_addr;
      host_wdata <= held_wdata;
    end
  end

  // Arm the port when the chip select is high at the end of reset, or later. The
  // synchronizer runs through reset, so a frame may start in the first cycle after it.
  // Test mode bypasses the reset synchronizers, so there the chip select synchronizer
  // is held low in reset instead. Otherwise it would still show a chip select that
  // fell up to two cycles before rst_n rose, and arm the port for that frame.
  assign cs_n_sync_rst_n = rst_n | ~test_mode;

  sync_2ff u_cs_n_sync (
    .clk   (clk),
    .rst_n (cs_n_sync_rst_n),
    .d     (spi_cs_n),
    .q     (cs_n_sync)
  );

  always_ff @(posedge clk) begin
    armed <= cs_n_sync | (rst_n & armed);
  end

  // Hold the answer and toggle ready back. A request of a frame that began in reset
  // is answered at once and reaches no register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_toggle     <= 1'b0;
      response_refused <= 1'b0;
    end else if (host_done || (request_new && !armed)) begin
      ready_toggle     <= ~ready_toggle;
      response_refused <= host_refused & armed;
    end
  end

  always_ff @(posedge clk) begin
    if (host_done) begin
      response_rdata <= host_rdata;
    end
  end

  // Check that the previous request was answered before the held registers change
  always @(posedge spi_clk) begin
    if (spi_rst_n && $past(spi_rst_n) && address_edge) begin
      assert (ready_sync == request_toggle);
    end
  end

endmodule
