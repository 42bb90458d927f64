module srt_tile_frame #(
  parameter int N = 32
) (
  input  logic           clock,
  input  logic           rst_n,
  input  logic           beat_valid,
  input  logic           beat_sof,
  output logic [N/8-2:0] slice_load,
  output logic           operand_load
);

  localparam int BEATS = N / 8;
  localparam int COUNT_BITS = $clog2(BEATS);

  logic                  event_open;
  logic [COUNT_BITS-1:0] beat_count;
  logic                  accept;
  logic [COUNT_BITS-1:0] beat_index;
  logic                  last_beat;

  // a start-of-event beat always opens an event as beat 0
  assign accept = beat_valid & (beat_sof | event_open);
  assign beat_index = beat_sof ? '0 : beat_count;
  assign last_beat = beat_index == COUNT_BITS'(BEATS - 1);
  assign operand_load = accept & last_beat;

  for (genvar beat = 0; beat < BEATS - 1; beat++) begin : g_slice
    assign slice_load[beat] = accept & (beat_index == COUNT_BITS'(beat));
  end

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      event_open <= 1'b0;
      beat_count <= '0;
    end else if (accept) begin
      event_open <= ~last_beat;
      beat_count <= last_beat ? '0 : beat_index + COUNT_BITS'(1);
    end
  end

endmodule
