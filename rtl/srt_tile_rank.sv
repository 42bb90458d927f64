module srt_tile_rank #(
  parameter int N = 32
) (
  input  logic                       clock,
  input  logic [N-1:0][2:0]          inner_count,
  input  logic [N-1:0][N/8-2:0][3:0] outer_count,
  output logic [7:0][N-1:0]          select_line
);

  localparam int GROUPS = N / 8;

  logic [7:0][N-1:0] select_decode;

  for (genvar index = 0; index < N; index++) begin : g_object
    logic [4:0] object_rank;

    always_comb begin
      object_rank = 5'(inner_count[index]);
      for (int slot = 0; slot < GROUPS - 1; slot++) begin
        object_rank = object_rank + 5'(outer_count[index][slot]);
      end
    end

    for (genvar position = 0; position < 8; position++) begin : g_position
      assign select_decode[position][index] = object_rank == 5'(position);
    end
  end

  always_ff @(posedge clock) begin
    select_line <= select_decode;
  end

endmodule
