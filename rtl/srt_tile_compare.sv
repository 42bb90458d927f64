module srt_tile_compare #(
  parameter int N = 32
) (
  input  logic                        clock,
  input  logic [N/8-1:0][N-1:0][11:0] momentum,
  output logic [N-1:0][2:0]           inner_count,
  output logic [N-1:0][N/8-2:0][3:0]  outer_count
);

  localparam int GROUPS = N / 8;

  logic [N-1:0][2:0]             inner_sum;
  logic [N-1:0][GROUPS-2:0][3:0] outer_sum;

  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    logic [3:0] count;
    count = '0;
    for (int position = 0; position < 8; position++) begin
      count = count + 4'(bits[position]);
    end
    return count;
  endfunction

  // one comparator group per pair of beat groups, row <= column
  for (genvar row = 0; row < GROUPS; row++) begin : g_row
    for (genvar column = row; column < GROUPS; column++) begin : g_column
      if (row == column) begin : g_inner
        // beaten[y][x] is set when object x beats object y
        logic [7:0][7:0] beaten;

        for (genvar x = 0; x < 8; x++) begin : g_first
          assign beaten[x][x] = 1'b0;

          for (genvar y = x + 1; y < 8; y++) begin : g_second
            logic win;

            assign win = momentum[row][8 * row + x] >= momentum[row][8 * row + y];
            assign beaten[y][x] = win;
            assign beaten[x][y] = ~win;
          end
        end

        // seven rivals at most, so three bits hold the count
        for (genvar x = 0; x < 8; x++) begin : g_count
          assign inner_sum[8 * row + x] = 3'(count_ones(beaten[x]));
        end
      end else begin : g_outer
        // win[x][y] is set when object x of the row group beats object y of the column group
        logic [7:0][7:0] win;
        logic [7:0][7:0] column_beaten;

        for (genvar x = 0; x < 8; x++) begin : g_first
          for (genvar y = 0; y < 8; y++) begin : g_second
            assign win[x][y] = momentum[column][8 * row + x] >= momentum[row][8 * column + y];
            assign column_beaten[y][x] = win[x][y];
          end
        end

        for (genvar x = 0; x < 8; x++) begin : g_count
          assign outer_sum[8 * row + x][column - 1] = count_ones(~win[x]);
          assign outer_sum[8 * column + x][row] = count_ones(column_beaten[x]);
        end
      end
    end
  end

  // partial counts, first adder levels of the rank
  always_ff @(posedge clock) begin
    inner_count <= inner_sum;
    outer_count <= outer_sum;
  end

endmodule
