// yosys read_liberty skips the ICG cells, whose clock_gating_integrated_cell group leaves the latch
// output IQ without a function, so scripts/scan_shift.py wraps this model once for every ICG cell
// that the netlist uses
module scan_shift_icg (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK,
  output logic IQ
);

  // transparent while the clock is low
  always_latch
    if (!CLK)
      IQ = ENA | SE;

  assign GCLK = CLK & IQ;

endmodule
