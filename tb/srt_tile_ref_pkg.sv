`timescale 1ns/1ps

package srt_tile_ref_pkg;

  localparam int LANES = 8;
  localparam int SLOTS = 8;
  localparam int MAX_OBJECTS = 32;
  localparam int ENTRY_BITS = 37;
  localparam int BEAT_BITS = 256;
  localparam int OUTPUT_BITS = SLOTS * ENTRY_BITS;
  localparam int TILE_LATENCY = 5;

  typedef logic [31:0] object_t;
  typedef object_t event_t[MAX_OBJECTS];
  typedef logic [BEAT_BITS-1:0] beat_t;
  typedef logic [OUTPUT_BITS-1:0] tile_output_t;

  function automatic object_t make_object(input int momentum, input logic [19:0] fields);
    object_t value;
    value = {fields, 12'(momentum)};
    return value;
  endfunction

  function automatic beat_t event_beat(input event_t objects, input int beat);
    beat_t data;
    for (int lane = 0; lane < LANES; lane++) begin
      data[32*lane +: 32] = objects[LANES*beat + lane];
    end
    return data;
  endfunction

  // rank is the number of objects that beat this one
  function automatic tile_output_t sort_event(input event_t objects, input int count);
    tile_output_t result;
    result = '0;
    for (int i = 0; i < count; i++) begin
      int rank;
      rank = 0;
      for (int j = 0; j < count; j++) begin
        if (objects[j][11:0] > objects[i][11:0] || (objects[j][11:0] == objects[i][11:0] && j < i)) begin
          rank++;
        end
      end
      if (rank < SLOTS) begin
        result[ENTRY_BITS*rank +: ENTRY_BITS] = {5'(i), objects[i]};
      end
    end
    return result;
  endfunction

  // xorshift64* so that a seed gives the same stimulus in every simulator
  class srt_tile_random;
    longint unsigned state;

    function new(input int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(unsigned'(seed));
      if (state == 0) begin
        state = 1;
      end
      repeat (4) begin
        void'(next());
      end
    endfunction

    function logic [31:0] next();
      longint unsigned product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int below(input int limit);
      return int'(next() % unsigned'(limit));
    endfunction

    function int range(input int low, input int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(input int percent);
      return below(100) < percent;
    endfunction

    function beat_t beat();
      beat_t data;
      for (int word = 0; word < BEAT_BITS / 32; word++) begin
        data[32*word +: 32] = next();
      end
      return data;
    endfunction

    function logic [19:0] fields();
      return 20'(next());
    endfunction
  endclass

  // framing rule and expected outputs at the tile ports
  class srt_tile_scoreboard;
    typedef struct {
      longint due;
      longint last_beat;
      tile_output_t data;
    } pending_t;

    int objects_per_event;
    int beats_per_event;
    int latency;
    bit known;
    bit open;
    int beat_count;
    event_t collected;
    pending_t pending[$];
    int events_accepted;
    int events_lost;
    int frame_errors;

    function new(input int objects, input int pipeline_latency);
      objects_per_event = objects;
      beats_per_event = objects / LANES;
      latency = pipeline_latency;
      known = 0;
      open = 0;
      beat_count = 0;
      events_accepted = 0;
      events_lost = 0;
      frame_errors = 0;
      foreach (collected[i]) begin
        collected[i] = '0;
      end
    endfunction

    // inputs driven in cycle t; returns 1 when the beat closes an event
    function bit take(input longint cycle, input logic rst_n, input logic valid, input logic sof, input beat_t data);
      if (rst_n !== 1'b1) begin
        events_lost += pending.size();
        pending.delete();
        open = 0;
        beat_count = 0;
        known = 1;
        return 0;
      end
      if (valid !== 1'b1) begin
        return 0;
      end
      if (sof === 1'b1) begin
        if (open) begin
          frame_errors++;
        end
        open = 1;
        beat_count = 0;
      end else if (!open) begin
        frame_errors++;
        return 0;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        collected[LANES*beat_count + lane] = data[32*lane +: 32];
      end
      beat_count++;
      if (beat_count < beats_per_event) begin
        return 0;
      end
      open = 0;
      beat_count = 0;
      if (!known) begin
        return 0;
      end
      pending.push_back('{due: cycle + longint'(latency), last_beat: cycle, data: sort_event(collected, objects_per_event)});
      events_accepted++;
      return 1;
    endfunction

    // outputs expected in cycle t; known is 0 before the first reset
    function void expect_outputs(input longint cycle, output bit is_known, output logic valid, output tile_output_t data);
      is_known = known;
      valid = 1'b0;
      data = '0;
      if (pending.size() != 0 && pending[0].due == cycle) begin
        valid = 1'b1;
        data = pending[0].data;
        void'(pending.pop_front());
      end
    endfunction

    function bit idle();
      return pending.size() == 0;
    endfunction
  endclass

endpackage
