// Behavioural model of the kit's ICGx1 clock gate for the mutant proofs
module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latch;

  always @(*)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
