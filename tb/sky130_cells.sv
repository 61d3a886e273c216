// Clock gate model for the sky130 netlist simulation

// The kit's Liberty gives the latch as a state table, which Yosys does not
// read, so the cell is modeled here
module sky130_fd_sc_hd__sdlclkp_1 (
  input  logic GATE,
  input  logic SCE,
  input  logic CLK,
  output logic GCLK
);

  logic enable;

  always_latch
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
