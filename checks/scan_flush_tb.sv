`timescale 1ns/1ps

module scan_flush_tb;

  logic               clock = 1'b0;
  logic               scan_en = 1'b1;
  logic [`CHAINS-1:0] scan_in = '0;
  logic [`CHAINS-1:0] scan_out;
  logic [`CHAINS-1:0] pattern [0:`CYCLES-1];
  integer             observed;

`ifdef TOP
  srt_top dut (
    .clk_core   (clock),
    .clk_apb    (clock),
    .rst_core_n (1'b1),
    .rst_apb_n  (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  srt_tile dut (
    .clk_core  (clock),
    .rst_n     (1'b1),
    .in_data   (256'd0),
    .in_valid  (1'b0),
    .in_sof    (1'b0),
    .out_data  (),
    .out_valid (),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // shift at 100 MHz, input changed and output read at the falling edge
  initial begin
    $readmemb(`PATTERNS, pattern);
    observed = $fopen(`OBSERVED, "w");
    for (int cycle = 0; cycle < `CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      #5 clock = 1'b1;
      #5 clock = 1'b0;
      $fdisplay(observed, "%b", scan_out);
    end
    $fclose(observed);
    $finish;
  end

endmodule
