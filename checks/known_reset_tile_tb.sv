`timescale 1ns/1ps

module known_reset_tile_tb;

  localparam real PERIOD = 0.7407;
  localparam int CYCLES = 40;

  logic         clk_core = 1'b0;
  logic         rst_n = 1'bx;
  logic [255:0] in_data = 'x;
  logic         in_valid = 1'bx;
  logic         in_sof = 1'bx;
  logic [295:0] out_data;
  logic         out_valid;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = 'x;
  logic [3:0]   scan_out;
  int           unknown = 0;
  int           first_unknown = -1;
  int           valid_cycles = 0;
  logic         unknown_start;

  srt_tile dut (.*);

  always #(PERIOD / 2) clk_core = ~clk_core;

  initial begin
    // every state bit and every input unknown for two cycles
    repeat (2) @(negedge clk_core);
    unknown_start = $isunknown(out_valid);

    // shortest reset, one rising edge, with the other inputs still unknown
    rst_n = 1'b0;
    @(negedge clk_core);
    rst_n = 1'b1;
    in_valid = 1'b0;
    in_sof = 1'b0;

    // one event of unknown objects after three idle cycles
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      in_valid = cycle >= 3 && cycle < 7;
      in_sof = cycle == 3;
      if (!$isunknown(out_valid)) begin
        valid_cycles += out_valid;
      end else begin
        unknown++;
        if (first_unknown < 0) begin
          first_unknown = cycle;
        end
      end
      @(negedge clk_core);
    end

    if (unknown_start) begin
      $display("PASS unknown_start out_valid unknown before reset");
    end else begin
      $display("FAIL unknown_start out_valid known before reset, so the run did not start from an unknown state");
    end
    if (unknown == 0) begin
      $display("PASS out_valid_known %0d cycles", CYCLES);
    end else begin
      $display("FAIL out_valid_known %0d of %0d cycles unknown, first %0d cycles after reset", unknown, CYCLES, first_unknown);
    end
    if (valid_cycles == 1) begin
      $display("PASS event_through out_valid high for 1 cycle");
    end else begin
      $display("FAIL event_through out_valid high for %0d cycles, expected 1", valid_cycles);
    end
    $display("BENCH DONE");
    $finish;
  end

endmodule
