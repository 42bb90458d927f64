module srt_reset_sync (
  input  logic clock,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic first_stage_n;

  // assertion is synchronous too, so both flops are plain data flops
  always_ff @(posedge clock) begin
    first_stage_n <= reset_in_n;
    reset_out_n <= first_stage_n;
  end

endmodule
