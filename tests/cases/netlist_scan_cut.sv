// Scan chain cut at one flop

module netlist_scan_cut;

  // Hold one flop's scan input low, which cuts whichever chain holds it
  initial force netlist_scan_tb.dut.\u_core/u_bins/rdata[0]$_DFF_P_ .SCD = 1'b0;

endmodule
