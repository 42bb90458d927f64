module srt_tile_hold #(
  parameter int N = 32,
  parameter int COPIES = 1
) (
  input  logic               clock,
  input  logic               test_enable,
  input  logic [COPIES-1:0]  copy_load,
  input  logic [N-1:0][31:0] operand_object,
  output logic [N-1:0][31:0] held_object
);

  logic [COPIES:0][N-1:0][31:0] stage_object;

  assign stage_object[0] = operand_object;

  // each copy loads from the one before at the edge where that one can first reload
  for (genvar copy = 1; copy <= COPIES; copy++) begin : g_copy
    logic               copy_clock;
    logic [N-1:0][31:0] copy_data;

    srt_clock_gate copy_gate (
      .clock(clock),
      .enable(copy_load[copy-1]),
      .test_enable(test_enable),
      .gated_clock(copy_clock)
    );

    always_ff @(posedge copy_clock) begin
      copy_data <= stage_object[copy-1];
    end

    assign stage_object[copy] = copy_data;
  end

  assign held_object = stage_object[COPIES];

endmodule
