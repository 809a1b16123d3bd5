// SPI host for the netlist testbenches

`timescale 1ns/1ps

module netlist_spi_host (
  output logic spi_sclk,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  wire  spi_miso
);

  // 25 MHz, and the chip select's least high time between frames
  localparam real HALF = 20.0;
  localparam real GAP = 100.0;

  initial begin
    spi_sclk = 0;
    spi_cs_n = 1;
    spi_mosi = 0;
  end

  // One mode 0 frame of 56 bits, most significant first. MISO bit j is
  // launched by the rising edge of bit j - 1, so it is sampled just before
  // the rising edge of bit j.
  task automatic transfer(input bit read, input bit [14:0] address, input bit [31:0] write_data,
                          output logic [55:0] received);
    bit [55:0] bits;
    bits = {read, address, 8'h00, write_data};
    spi_cs_n = 0;
    spi_mosi = bits[55];
    #(HALF);
    for (int j = 0; j < 56; j++) begin
      received[55 - j] = spi_miso;
      spi_sclk = 1;
      #(HALF);
      spi_sclk = 0;
      if (j < 55)
        spi_mosi = bits[54 - j];
      #(HALF);
    end
    spi_cs_n = 1;
    spi_mosi = 0;
    #(GAP);
  endtask

endmodule
