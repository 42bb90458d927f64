module srt_clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  // one gate serves a whole 256-bit slice or more, so the x4 cell drives the gated tree
  ICGx4_ASAP7_75t_L integrated_gate (
    .CLK(clock),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gated_clock)
  );

endmodule
