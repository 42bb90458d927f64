module srt_spine_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 0
) (
  // verilator lint_off UNUSEDSIGNAL
  input  logic             clock,
  input  logic             reset_n,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic [WIDTH-1:0] out_data,
  output logic             out_valid
);

  if (DEPTH == 0) begin : g_through
    assign out_data = in_data;
    assign out_valid = in_valid;
  end else begin : g_stages
    logic [WIDTH-1:0] stage_data [DEPTH];
    logic [DEPTH-1:0] stage_valid;

    always_ff @(posedge clock) begin
      stage_data[0] <= in_data;
      for (int stage = 1; stage < DEPTH; stage++) begin
        stage_data[stage] <= stage_data[stage-1];
      end
    end

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        stage_valid <= '0;
      end else begin
        stage_valid[0] <= in_valid;
        for (int stage = 1; stage < DEPTH; stage++) begin
          stage_valid[stage] <= stage_valid[stage-1];
        end
      end
    end

    assign out_data = stage_data[DEPTH-1];
    assign out_valid = stage_valid[DEPTH-1];
  end

endmodule
