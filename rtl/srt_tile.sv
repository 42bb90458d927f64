module srt_tile #(
  parameter int N = 32
) (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic [255:0] in_data,
  input  logic         in_valid,
  input  logic         in_sof,
  output logic [295:0] out_data,
  output logic         out_valid,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  localparam int BEATS = N / 8;
  localparam int OPERAND_EDGE = 2;
  localparam int SELECT_EDGE = 5;

  // objects must hold from the operand load to the select edge while the operand
  // register reloads every BEATS cycles, so short events need further copies
  localparam int COPIES = (SELECT_EDGE - OPERAND_EDGE - 1) / BEATS;

  logic [255:0]                      beat_data;
  logic                              beat_valid;
  logic                              beat_sof;
  logic [BEATS-2:0]                  slice_load;
  logic                              operand_load;
  logic [SELECT_EDGE-1:OPERAND_EDGE] stage_valid;
  logic                              output_load;
  logic [BEATS-1:0][N-1:0][11:0]     momentum;
  logic [N-1:0][31:0]                operand_object;
  logic [N-1:0][31:0]                select_object;
  logic [N-1:0][2:0]                 inner_count;
  logic [N-1:0][BEATS-2:0][3:0]      outer_count;
  logic [7:0][N-1:0]                 select_line;

  if (N != 16 && N != 24 && N != 32) begin : g_size_check
    $error("srt_tile: N must be 16, 24 or 32");
  end

  // input register
  always_ff @(posedge clk_core) begin
    beat_data <= in_data;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_sof <= 1'b0;
    end else begin
      beat_valid <= in_valid;
      beat_sof <= in_sof;
    end
  end

  srt_tile_frame #(
    .N(N)
  ) frame (
    .clock(clk_core),
    .rst_n(rst_n),
    .beat_valid(beat_valid),
    .beat_sof(beat_sof),
    .slice_load(slice_load),
    .operand_load(operand_load)
  );

  // event valid, one bit per edge from the operand load on
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      stage_valid <= '0;
      out_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[SELECT_EDGE-2:OPERAND_EDGE], operand_load};
      out_valid <= stage_valid[SELECT_EDGE-1];
    end
  end

  assign output_load = rst_n & stage_valid[SELECT_EDGE-1];

  srt_tile_buffer #(
    .N(N)
  ) buffer (
    .clock(clk_core),
    .test_enable(scan_en),
    .beat_data(beat_data),
    .slice_load(slice_load),
    .operand_load(operand_load),
    .momentum(momentum),
    .operand_object(operand_object)
  );

  // copy c loads at edge OPERAND_EDGE + c * BEATS, the earliest edge at which copy c - 1 can reload
  if (COPIES > 0) begin : g_hold
    logic [COPIES-1:0] copy_load;

    for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
      assign copy_load[copy] = stage_valid[OPERAND_EDGE - 1 + (copy + 1) * BEATS];
    end

    srt_tile_hold #(
      .N(N),
      .COPIES(COPIES)
    ) hold (
      .clock(clk_core),
      .test_enable(scan_en),
      .copy_load(copy_load),
      .operand_object(operand_object),
      .held_object(select_object)
    );
  end else begin : g_direct
    assign select_object = operand_object;
  end

  srt_tile_compare #(
    .N(N)
  ) compare (
    .clock(clk_core),
    .momentum(momentum),
    .inner_count(inner_count),
    .outer_count(outer_count)
  );

  srt_tile_rank #(
    .N(N)
  ) rank (
    .clock(clk_core),
    .inner_count(inner_count),
    .outer_count(outer_count),
    .select_line(select_line)
  );

  srt_tile_select #(
    .N(N)
  ) select (
    .clock(clk_core),
    .load(output_load),
    .select_line(select_line),
    .object(select_object),
    .out_data(out_data)
  );

  // chains are stitched in layout
  assign scan_out = '0;

endmodule
