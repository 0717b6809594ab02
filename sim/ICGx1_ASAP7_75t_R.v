// simulation model of the kit's integrated clock gate: latch open while CLK is low
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg open_q;

  always @(CLK or ENA or SE)
    if (!CLK)
      open_q <= ENA | SE;

  assign GCLK = CLK & open_q;

endmodule
