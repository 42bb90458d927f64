module srt_tile_select #(
  parameter int N = 32
) (
  input  logic               clock,
  input  logic               load,
  input  logic [7:0][N-1:0]  select_line,
  input  logic [N-1:0][31:0] object,
  output logic [295:0]       out_data
);

  logic [7:0][36:0] slot_data;

  // rank-addressed select array
  for (genvar position = 0; position < 8; position++) begin : g_slot
    logic [36:0] gathered;

    always_comb begin
      gathered = '0;
      for (int index = 0; index < N; index++) begin
        gathered = gathered | ({37{select_line[position][index]}} & {5'(index), object[index]});
      end
    end

    assign slot_data[position] = gathered;
  end

  // all zeros while out_valid is low
  always_ff @(posedge clock) begin
    out_data <= load ? slot_data : '0;
  end

endmodule
