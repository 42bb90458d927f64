module srt_capture #(
  parameter logic [2:0] REGION = 3'd0
) (
  input  logic         clock,
  input  logic         reset_n,
  input  logic [295:0] tile_data,
  input  logic         tile_valid,
  output logic [319:0] list_data,
  output logic         list_valid
);

  logic [295:0] capture_data;
  logic [2:0]   region;

  always_ff @(posedge clock) begin
    capture_data <= tile_data;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      list_valid <= 1'b0;
    end else begin
      list_valid <= tile_valid;
    end
  end

  // the tile sends zeros while its list is not valid, so only the region field needs gating
  assign region = REGION & {3{list_valid}};

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    assign list_data[40*slot +: 40] = {region, capture_data[37*slot +: 37]};
  end

endmodule
