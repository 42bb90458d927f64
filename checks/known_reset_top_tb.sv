`timescale 1ns/1ps

module known_reset_top_tb;

  localparam real CORE_PERIOD = 0.7407;
  localparam real APB_PERIOD = 10.0;
  localparam int CORE_CYCLES = 80;
  localparam int APB_CYCLES = 8;

  logic         clk_core = 1'b0;
  logic         clk_apb = 1'b0;
  logic         rst_core_n = 1'bx;
  logic         rst_apb_n = 1'bx;
  logic [255:0] obj_r0_data = 'x;
  logic         obj_r0_valid = 1'bx;
  logic         obj_r0_sof = 1'bx;
  logic [255:0] obj_r1_data = 'x;
  logic         obj_r1_valid = 1'bx;
  logic         obj_r1_sof = 1'bx;
  logic [255:0] obj_r2_data = 'x;
  logic         obj_r2_valid = 1'bx;
  logic         obj_r2_sof = 1'bx;
  logic [255:0] obj_r3_data = 'x;
  logic         obj_r3_valid = 1'bx;
  logic         obj_r3_sof = 1'bx;
  logic [255:0] obj_r4_data = 'x;
  logic         obj_r4_valid = 1'bx;
  logic         obj_r4_sof = 1'bx;
  logic [255:0] obj_r5_data = 'x;
  logic         obj_r5_valid = 1'bx;
  logic         obj_r5_sof = 1'bx;
  logic [255:0] obj_r6_data = 'x;
  logic         obj_r6_valid = 1'bx;
  logic         obj_r6_sof = 1'bx;
  logic [255:0] obj_r7_data = 'x;
  logic         obj_r7_valid = 1'bx;
  logic         obj_r7_sof = 1'bx;
  logic [319:0] res_data;
  logic         res_valid;
  logic         apb_psel = 1'bx;
  logic         apb_penable = 1'bx;
  logic         apb_pwrite = 1'bx;
  logic [7:0]   apb_paddr = 'x;
  logic [31:0]  apb_pwdata = 'x;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic [44:0]  scan_in = 'x;
  logic [44:0]  scan_out;
  int           unknown_valid = 0;
  int           first_unknown_valid = -1;
  int           valid_cycles = 0;
  int           unknown_ready = 0;
  int           unknown_error = 0;
  int           first_unknown_apb = -1;
  logic         unknown_start;

  srt_top dut (.*);

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  // the register clock starts a third of a period late, so its edges fall between core edges
  initial begin
    #(APB_PERIOD / 3);
    forever #(APB_PERIOD / 2) clk_apb = ~clk_apb;
  end

  task automatic object_beats(input logic valid, input logic sof);
    begin
        obj_r0_valid = valid;
        obj_r0_sof = sof;
        obj_r1_valid = valid;
        obj_r1_sof = sof;
        obj_r2_valid = valid;
        obj_r2_sof = sof;
        obj_r3_valid = valid;
        obj_r3_sof = sof;
        obj_r4_valid = valid;
        obj_r4_sof = sof;
        obj_r5_valid = valid;
        obj_r5_sof = sof;
        obj_r6_valid = valid;
        obj_r6_sof = sof;
        obj_r7_valid = valid;
        obj_r7_sof = sof;
    end
  endtask

  task automatic apb_phase(input logic select, input logic enable, input logic [7:0] address);
    begin
      apb_psel = select;
      apb_penable = enable;
      apb_pwrite = select ? 1'b0 : 1'bx;
      apb_paddr = select ? address : 'x;
    end
  endtask

  initial begin
    // every state bit and every input unknown for two register clock cycles
    #(2 * APB_PERIOD);
    unknown_start = $isunknown(res_valid) && $isunknown(apb_pready);
    fork
      begin
        // shortest core reset, eight rising edges of clk_core
        @(negedge clk_core);
        rst_core_n = 1'b0;
        repeat (8) @(negedge clk_core);
        rst_core_n = 1'b1;
        object_beats(1'b0, 1'b0);

        // one aligned event of unknown objects on all eight buses
        for (int cycle = 0; cycle < CORE_CYCLES; cycle++) begin
          if (!$isunknown(res_valid)) begin
            valid_cycles += res_valid;
          end else begin
            unknown_valid++;
            if (first_unknown_valid < 0) begin
              first_unknown_valid = cycle;
            end
          end
          object_beats(cycle >= 12 && cycle < 16, cycle == 12);
          @(negedge clk_core);
        end
      end
      begin
        // shortest register reset, four rising edges of clk_apb
        @(negedge clk_apb);
        rst_apb_n = 1'b0;
        repeat (4) @(negedge clk_apb);
        rst_apb_n = 1'b1;

        // a read of ID and a read of an unused address
        for (int cycle = 0; cycle < APB_CYCLES; cycle++) begin
          unknown_ready += $isunknown(apb_pready);
          unknown_error += $isunknown(apb_pslverr);
          if (first_unknown_apb < 0 && $isunknown({apb_pready, apb_pslverr})) begin
            first_unknown_apb = cycle;
          end
          case (cycle)
            2: apb_phase(1'b1, 1'b0, 8'h40);
            3: apb_phase(1'b1, 1'b1, 8'h40);
            5: apb_phase(1'b1, 1'b0, 8'h48);
            6: apb_phase(1'b1, 1'b1, 8'h48);
            default: apb_phase(1'b0, 1'b0, 8'h00);
          endcase
          @(negedge clk_apb);
        end
      end
    join

    if (unknown_start) begin
      $display("PASS unknown_start res_valid and apb_pready unknown before reset");
    end else begin
      $display("FAIL unknown_start res_valid or apb_pready known before reset, so the run did not start from an unknown state");
    end
    if (unknown_valid == 0) begin
      $display("PASS res_valid_known %0d cycles", CORE_CYCLES);
    end else begin
      $display("FAIL res_valid_known %0d of %0d cycles unknown, first %0d cycles after reset", unknown_valid, CORE_CYCLES, first_unknown_valid);
    end
    if (unknown_ready == 0) begin
      $display("PASS apb_pready_known %0d cycles", APB_CYCLES);
    end else begin
      $display("FAIL apb_pready_known %0d of %0d cycles unknown, first %0d cycles after reset", unknown_ready, APB_CYCLES, first_unknown_apb);
    end
    if (unknown_error == 0) begin
      $display("PASS apb_pslverr_known %0d cycles", APB_CYCLES);
    end else begin
      $display("FAIL apb_pslverr_known %0d of %0d cycles unknown, first %0d cycles after reset", unknown_error, APB_CYCLES, first_unknown_apb);
    end
    if (valid_cycles == 1) begin
      $display("PASS event_through res_valid high for 1 cycle");
    end else begin
      $display("FAIL event_through res_valid high for %0d cycles, expected 1", valid_cycles);
    end
    $display("BENCH DONE");
    $finish;
  end

endmodule
