module srt_reset_tree #(
  parameter int REGIONS = 8
) (
  input  logic               clock,
  input  logic               reset_in_n,
  output logic               spine_reset_n,
  output logic               port_reset_n,
  output logic [REGIONS-1:0] tile_reset_n
);

  logic synchronized_n;
  logic tap0_n;
  logic tap1_n;
  logic tap2_n;

  srt_reset_sync u_reset_sync (
    .clock       (clock),
    .reset_in_n  (reset_in_n),
    .reset_out_n (synchronized_n)
  );

  // distribution taps
  always_ff @(posedge clock) begin
    tap0_n <= synchronized_n;
    tap1_n <= tap0_n;
    tap2_n <= tap1_n;
  end

  // one register per tile, driving its rst_n pin; no layout stage anchors it
  always_ff @(posedge clock) begin
    tile_reset_n <= {REGIONS{tap1_n}};
  end

  assign spine_reset_n = tap1_n;

  // port stages enter reset at tap0 and leave it after tap2
  assign port_reset_n = tap0_n & tap2_n;

endmodule
