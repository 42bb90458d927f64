module srt_tile_buffer #(
  parameter int N = 32
) (
  input  logic                        clock,
  input  logic                        test_enable,
  input  logic [255:0]                beat_data,
  input  logic [N/8-2:0]              slice_load,
  input  logic                        operand_load,
  output logic [N/8-1:0][N-1:0][11:0] momentum,
  output logic [N-1:0][31:0]          operand_object
);

  localparam int BEATS = N / 8;

  logic [BEATS-1:0][255:0] event_data;
  logic                    operand_clock;

  // event buffer slices
  for (genvar beat = 0; beat < BEATS - 1; beat++) begin : g_slice
    logic         slice_clock;
    logic [255:0] slice_data;

    srt_clock_gate slice_gate (
      .clock(clock),
      .enable(slice_load[beat]),
      .test_enable(test_enable),
      .gated_clock(slice_clock)
    );

    always_ff @(posedge slice_clock) begin
      slice_data <= beat_data;
    end

    assign event_data[beat] = slice_data;
  end

  // the last beat comes straight from the input register
  assign event_data[BEATS-1] = beat_data;

  // operand register
  srt_clock_gate operand_gate (
    .clock(clock),
    .enable(operand_load),
    .test_enable(test_enable),
    .gated_clock(operand_clock)
  );

  // one momentum copy per comparator group, so that no copy drives more than eight comparators.
  // keep on the block stops synthesis from joining these equal registers.
  for (genvar partner = 0; partner < BEATS; partner++) begin : g_partner
    for (genvar index = 0; index < N; index++) begin : g_object
      logic [11:0] momentum_copy;

      (* keep *) always_ff @(posedge operand_clock) begin
        momentum_copy <= event_data[index / 8][32 * (index % 8) +: 12];
      end

      assign momentum[partner][index] = momentum_copy;
    end
  end

  // eta, phi and quality, joined to the momentum copy of the own group
  for (genvar index = 0; index < N; index++) begin : g_object
    logic [19:0] attributes;

    always_ff @(posedge operand_clock) begin
      attributes <= event_data[index / 8][32 * (index % 8) + 12 +: 20];
    end

    assign operand_object[index] = {attributes, momentum[index / 8][index]};
  end

endmodule
