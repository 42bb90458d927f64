`timescale 1ns/1ps

module srt_tile_sizes_tb #(
  parameter int N = 32
);

  import srt_tile_ref_pkg::*;

  localparam int BEATS = N / LANES;
  localparam int LATENCY = TILE_LATENCY;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int MISS_REPORTS = 6;
  localparam int BACK_TO_BACK = 600;

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic [255:0] in_data = '0;
  logic in_valid = 1'b0;
  logic in_sof = 1'b0;
  logic [295:0] out_data;
  logic out_valid;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  srt_tile #(
    .N (N)
  ) dut (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .in_data   (in_data),
    .in_valid  (in_valid),
    .in_sof    (in_sof),
    .out_data  (out_data),
    .out_valid (out_valid),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  real period_ns = 0.7407;
  real high_ns = 0.370;
  real low_ns = 0.371;
  int seed = 1;

  srt_tile_random rng;
  srt_tile_scoreboard board;

  longint cycle = 0;
  int misses = 0;
  longint checked_cycles = 0;
  int outputs_seen = 0;
  longint first_output = -1;
  longint last_output = -1;
  longint back_to_back_last = -1;

  bit board_known = 1'b0;
  logic board_valid = 1'b0;
  tile_output_t board_data = '0;

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk_core = 1'b1;
      #(high_ns) clk_core = 1'b0;
    end
  end

  // watchdog
  initial begin
    #(1.0);
    #(WATCHDOG_CYCLES * period_ns);
    $display("watchdog: N = %0d seed %0d did not finish in %0d cycles", N, seed, WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

  task automatic check_cycle();
    board.expect_outputs(cycle, board_known, board_valid, board_data);
    if (!board_known) begin
      return;
    end
    checked_cycles++;
    if (out_valid !== board_valid || out_data !== board_data) begin
      misses++;
      if (misses <= MISS_REPORTS) begin
        $display("MISS N = %0d seed %0d cycle %0d: expected out_valid %0b, seen %0b", N, seed, cycle, board_valid, out_valid);
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (out_data[ENTRY_BITS*slot +: ENTRY_BITS] !== board_data[ENTRY_BITS*slot +: ENTRY_BITS]) begin
            $display("  slot %0d expected %010h seen %010h", slot, board_data[ENTRY_BITS*slot +: ENTRY_BITS], out_data[ENTRY_BITS*slot +: ENTRY_BITS]);
          end
        end
      end
    end
    if (out_valid === 1'b1) begin
      outputs_seen++;
      if (first_output < 0) begin
        first_output = cycle;
      end
      last_output = cycle;
      if (outputs_seen == BACK_TO_BACK) begin
        back_to_back_last = cycle;
      end
    end
  endtask

  task automatic drive(input bit reset_active, input bit valid, input bit sof, input beat_t data);
    rst_n = !reset_active;
    in_valid = valid;
    in_sof = sof;
    in_data = data;
    void'(board.take(cycle, rst_n, in_valid, in_sof, in_data));
    @(negedge clk_core);
    cycle++;
    check_cycle();
  endtask

  task automatic idle(input int count);
    repeat (count) begin
      drive(1'b0, 1'b0, rng.chance(50), rng.beat());
    end
  endtask

  task automatic send_event(input event_t objects, input int gap_percent);
    for (int beat = 0; beat < BEATS; beat++) begin
      if (beat > 0 && gap_percent > 0 && rng.chance(gap_percent)) begin
        idle(rng.range(1, 3));
      end
      drive(1'b0, 1'b1, beat == 0, event_beat(objects, beat));
    end
  endtask

  function automatic void near_tie_event(output event_t objects);
    int base;
    base = rng.range(1, 4092);
    foreach (objects[i]) begin
      objects[i] = i < N ? make_object(base + rng.below(4), rng.fields()) : '0;
    end
  endfunction

  initial begin
    event_t objects;
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed);
    board = new(N, LATENCY);

    // back to back near ties
    repeat (2) begin
      drive(1'b1, 1'b0, 1'b0, '0);
    end
    for (int number = 0; number < BACK_TO_BACK; number++) begin
      near_tie_event(objects);
      send_event(objects, 0);
    end

    // every object at every rank, one LSB apart, back to back
    for (int shift = 0; shift < N; shift++) begin
      foreach (objects[i]) begin
        objects[i] = i < N ? make_object('h7F0 + ((7 * i + shift) % N), rng.fields()) : '0;
      end
      send_event(objects, 0);
    end

    // gaps, a start-of-event inside an event and resets in mid-traffic
    for (int number = 0; number < 200; number++) begin
      near_tie_event(objects);
      if (number % 10 == 3) begin
        drive(1'b0, 1'b1, 1'b1, rng.beat());
      end
      if (number % 25 == 7) begin
        drive(1'b1, 1'b1, 1'b1, rng.beat());
      end
      send_event(objects, 40);
    end

    idle(LATENCY + 3);
    if (!board.idle() || board.events_accepted == 0) begin
      $display("MISS N = %0d: %0d expected outputs never came", N, board.pending.size());
      misses++;
    end
    $display("N = %0d seed %0d: %0d cycles, %0d checked, %0d events sorted, the first %0d back to back at %0.2f cycles each, %0d misses",
             N, seed, cycle, checked_cycles, board.events_accepted, BACK_TO_BACK,
             real'(back_to_back_last - first_output) / real'(BACK_TO_BACK - 1), misses);
    if (misses == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
