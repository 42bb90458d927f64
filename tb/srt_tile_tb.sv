`timescale 1ns/1ps

module srt_tile_tb;

  import srt_tile_ref_pkg::*;

  localparam int N = 32;
  localparam int BEATS = N / LANES;
  localparam int LATENCY = TILE_LATENCY;
  localparam int RESET_MINIMUM = 1;
  localparam int CASE_DEPTH = 2048;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int MISS_REPORTS = 6;

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic [255:0] in_data = '0;
  logic in_valid = 1'b0;
  logic in_sof = 1'b0;
  logic [295:0] out_data;
  logic out_valid;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  // scan_out is not compared, because in the netlist the stitched chains
  // drive it from flip-flops that have no reset
  logic [3:0] scan_out;

  srt_tile dut (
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
  string test_name = "workload";
  int seed = 1;

  srt_tile_random rng;
  srt_tile_scoreboard board;

  longint cycle = 0;
  int misses = 0;
  int model_misses = 0;
  longint checked_cycles = 0;
  bit noise = 1'b0;
  longint reset_from = -1;
  int reset_length = 0;

  // figures
  longint last_beats[$];
  int outputs_seen = 0;
  longint first_output = -1;
  longint last_output = -1;
  int latency_max = 0;
  int latency_min = 1000;

  // last expectation of the scoreboard, for the case files
  bit board_known = 1'b0;
  logic board_valid = 1'b0;
  tile_output_t board_data = '0;

  logic [259:0] case_inputs[CASE_DEPTH];
  logic [299:0] case_outputs[CASE_DEPTH];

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
    $display("watchdog: test %s seed %0d did not finish in %0d cycles", test_name, seed, WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

  function automatic string slot_text(input tile_output_t data, input int slot);
    logic [36:0] entry;
    entry = data[ENTRY_BITS*slot +: ENTRY_BITS];
    return $sformatf("slot %0d index %0d pt %03h object %08h", slot, entry[36:32], entry[11:0], entry[31:0]);
  endfunction

  task automatic report_miss(input string source, input logic valid, input tile_output_t data);
    misses++;
    if (misses > MISS_REPORTS) begin
      return;
    end
    $display("MISS test %s seed %0d cycle %0d (%s): expected out_valid %0b, seen %0b", test_name, seed, cycle, source, valid, out_valid);
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (out_data[ENTRY_BITS*slot +: ENTRY_BITS] !== data[ENTRY_BITS*slot +: ENTRY_BITS]) begin
        $display("  expected %s", slot_text(data, slot));
        $display("  seen     %s", slot_text(out_data, slot));
      end
    end
  endtask

  // outputs of the current cycle against the scoreboard
  task automatic check_cycle();
    board.expect_outputs(cycle, board_known, board_valid, board_data);
    if (!board_known) begin
      return;
    end
    checked_cycles++;
    if (out_valid !== board_valid || out_data !== board_data) begin
      report_miss("scoreboard", board_valid, board_data);
    end
    if (out_valid === 1'b1) begin
      outputs_seen++;
      if (first_output < 0) begin
        first_output = cycle;
      end
      last_output = cycle;
      if (last_beats.size() != 0) begin
        int latency;
        latency = int'(cycle - last_beats.pop_front());
        latency_max = latency > latency_max ? latency : latency_max;
        latency_min = latency < latency_min ? latency : latency_min;
      end
    end
  endtask

  // one cycle: drive the inputs, move to the next cycle, check its outputs
  task automatic drive(input bit reset_active, input bit valid, input bit sof, input beat_t data);
    if (reset_from >= 0 && cycle >= reset_from && cycle < reset_from + longint'(reset_length)) begin
      reset_active = 1'b1;
    end
    rst_n = !reset_active;
    in_valid = valid;
    in_sof = sof;
    in_data = data;
    scan_in = 4'(rng.next());
    if (reset_active) begin
      last_beats.delete();
    end
    if (board.take(cycle, rst_n, in_valid, in_sof, in_data)) begin
      last_beats.push_back(cycle);
    end
    @(negedge clk_core);
    cycle++;
    check_cycle();
  endtask

  task automatic idle(input int count);
    repeat (count) begin
      if (noise) begin
        drive(1'b0, 1'b0, rng.chance(50), rng.beat());
      end else begin
        drive(1'b0, 1'b0, 1'b0, '0);
      end
    end
  endtask

  task automatic apply_reset(input int count, input bit offered);
    repeat (count) begin
      drive(1'b1, offered, offered, rng.beat());
    end
  endtask

  task automatic send_beat(input event_t objects, input int beat, input bit sof);
    drive(1'b0, 1'b1, sof, event_beat(objects, beat));
  endtask

  // gap_percent: chance of idle cycles before each later beat
  task automatic send_event(input event_t objects, input int gap_percent, input int gap_max);
    for (int beat = 0; beat < BEATS; beat++) begin
      if (beat > 0 && gap_percent > 0 && rng.chance(gap_percent)) begin
        idle(rng.range(1, gap_max));
      end
      send_beat(objects, beat, beat == 0);
    end
  endtask

  // near ties keep every comparator one LSB from changing its result, so that
  // a mutant in the comparison or the tie rule is activated and, in the top
  // eight, seen (HDL-Mutation Based Simulation Data Generation by Propagation
  // Guided Search, sections on the macro fault propagation distance and the
  // local propagation cost).
  function automatic void near_tie_event(output event_t objects, input int low, input int high, input int window);
    int base;
    base = rng.range(low, high - window + 1);
    foreach (objects[i]) begin
      objects[i] = i < N ? make_object(base + rng.below(window), rng.fields()) : '0;
    end
  endfunction

  function automatic void random_event(output event_t objects);
    int kind;
    int values[4];
    kind = rng.below(7);
    foreach (values[k]) begin
      values[k] = rng.below(4096);
    end
    foreach (objects[i]) begin
      int momentum;
      case (kind)
        0: momentum = rng.below(4096);
        1: momentum = values[0] > 4092 ? 4092 + rng.below(4) : values[0] + rng.below(4);
        2: momentum = values[rng.below(3)];
        3: momentum = rng.chance(15) ? rng.range(1, 4095) : 0;
        4: momentum = values[1];
        5: momentum = (values[2] & 32'hFC0) + ((i * 7 + values[3]) % 32);
        default: momentum = values[0] ^ (1 << rng.below(12));
      endcase
      objects[i] = i < N ? make_object(momentum, rng.fields()) : '0;
    end
  endfunction

  // directed case from the reference model's files, run from cycle 0
  task automatic run_case_file(input string stem);
    int lines;
    int compared;
    foreach (case_inputs[i]) begin
      case_inputs[i] = '0;
      case_outputs[i] = '0;
    end
    $readmemh({stem, "_in.hex"}, case_inputs);
    $readmemh({stem, "_out.hex"}, case_outputs);
    if (cycle != 0) begin
      $display("MISS case %s must start at cycle 0", stem);
      misses++;
    end
    lines = 0;
    compared = 0;
    while (lines < CASE_DEPTH && case_inputs[lines][259] === 1'b1) begin
      drive(case_inputs[lines][258], case_inputs[lines][257], case_inputs[lines][256], case_inputs[lines][255:0]);
      lines++;
      if (lines < CASE_DEPTH && case_outputs[lines][298] === 1'b1 && case_outputs[lines][297] === 1'b1) begin
        compared++;
        if (out_valid !== case_outputs[lines][296] || out_data !== case_outputs[lines][295:0]) begin
          report_miss({stem, " file"}, case_outputs[lines][296], case_outputs[lines][295:0]);
        end
        if (!board_known || board_valid !== case_outputs[lines][296] || board_data !== case_outputs[lines][295:0]) begin
          model_misses++;
          $display("MISS cycle %0d: the scoreboard and %s disagree", cycle, stem);
        end
      end
    end
    if (lines == 0 || compared == 0) begin
      $display("MISS case %s has no lines", stem);
      misses++;
    end
    $display("case %s: %0d cycles, %0d compared", stem, lines, compared);
  endtask

  // peak workload: every object valid, back to back, near ties
  task automatic run_workload();
    event_t objects;
    apply_reset(4, 1'b0);
    for (int number = 0; number < 1200; number++) begin
      near_tie_event(objects, 1, 4095, 4);
      send_event(objects, 0, 0);
    end
  endtask

  task automatic run_ties();
    event_t objects;
    run_case_file("tests/cases/tile_ties");
    noise = 1'b1;
    for (int number = 0; number < 160; number++) begin
      int group;
      int value;
      group = 1 << rng.below(6);
      value = rng.below(4096);
      foreach (objects[i]) begin
        objects[i] = make_object(((i / group) % 2) == 0 ? value : rng.below(4096), rng.fields());
      end
      if (number % 4 == 0) begin
        int first;
        int second;
        first = rng.below(N);
        second = rng.below(N);
        objects[first] = make_object(4095, rng.fields());
        objects[second] = make_object(4095, rng.fields());
      end
      send_event(objects, number % 5 == 0 ? 50 : 0, 2);
    end
  endtask

  // round-robin pairing: 31 rounds of 16 disjoint pairs cover all 496 pairs
  function automatic void round_pair(input int round, input int position, output int low, output int high);
    int first;
    int second;
    if (position == 0) begin
      first = N - 1;
      second = round;
    end else begin
      first = (round + position) % (N - 1);
      second = (round - position + N - 1) % (N - 1);
    end
    low = first < second ? first : second;
    high = first < second ? second : first;
  endfunction

  // each comparator is made to decide a visible order: four disjoint pairs per
  // event sit at ranks 0/1, 2/3, 4/5 and across the slot 7 boundary, tied or
  // one LSB apart either way, so that a wrong comparison or tie rule reaches
  // out_data on one sensitized path (Functional Testing of LSI/VLSI Based
  // Systems with Measure of Fault Coverage, section on critical path test
  // generation at register transfer language level).
  task automatic run_pairs();
    event_t objects;
    apply_reset(2, 1'b0);
    for (int variant = 0; variant < 3; variant++) begin
      for (int round = 0; round < N - 1; round++) begin
        for (int group = 0; group < 4; group++) begin
          int levels[4];
          int low[4];
          int high[4];
          bit used[N];
          int filler;
          if (round % 2 == 0) begin
            int top_bit;
            top_bit = 6 + (round / 2 + group + variant) % 6;
            for (int q = 0; q < 4; q++) begin
              levels[q] = (1 << (top_bit - q)) - 1;
            end
          end else begin
            levels[0] = rng.range(3073, 4094);
            levels[1] = rng.range(2049, 3071);
            levels[2] = rng.range(1025, 2047);
            levels[3] = rng.range(20, 1020);
          end
          foreach (used[i]) begin
            used[i] = 1'b0;
          end
          for (int q = 0; q < 4; q++) begin
            round_pair(round, 4 * group + q, low[q], high[q]);
            used[low[q]] = 1'b1;
            used[high[q]] = 1'b1;
          end
          for (int i = 0; i < N; i++) begin
            objects[i] = make_object(levels[3] - 1 - rng.below(4), rng.fields());
          end
          filler = rng.below(N);
          while (used[filler]) begin
            filler = (filler + 1) % N;
          end
          objects[filler] = make_object(levels[3] + 2, rng.fields());
          for (int q = 0; q < 4; q++) begin
            int level;
            level = levels[(q + variant) % 4];
            objects[low[q]] = make_object(level + (variant == 1 ? 1 : 0), rng.fields());
            objects[high[q]] = make_object(level + (variant == 2 ? 1 : 0), rng.fields());
          end
          send_event(objects, 0, 0);
        end
      end
    end
  endtask

  // every object at every rank, with neighbours one LSB apart or tied
  task automatic run_ranks();
    event_t objects;
    int multipliers[4] = '{1, 7, 13, 31};
    int bases[8] = '{1, 'h7F0, 'h0F0, 'h3F0, 'hFE0, 'h1F0, 'h010, 'h070};
    apply_reset(2, 1'b0);
    for (int m = 0; m < 4; m++) begin
      for (int shift = 0; shift < N; shift++) begin
        int base;
        base = bases[(shift + m) % 8];
        for (int i = 0; i < N; i++) begin
          objects[i] = make_object(base + (multipliers[m] * i + shift) % N, rng.fields());
        end
        send_event(objects, 0, 0);
      end
    end
    for (int shift = 0; shift < N; shift++) begin
      int base;
      int width;
      base = bases[shift % 8];
      width = 1 + shift % 3;
      for (int i = 0; i < N; i++) begin
        objects[i] = make_object(base + (((5 * i + shift) % N) >> width), rng.fields());
      end
      send_event(objects, 0, 0);
    end
  endtask

  task automatic run_random();
    event_t objects;
    noise = 1'b1;
    apply_reset(3, 1'b1);
    while (cycle < 5000) begin
      int action;
      action = rng.below(100);
      if (action < 78) begin
        random_event(objects);
        send_event(objects, 25, 3);
      end else if (action < 86) begin
        idle(rng.range(1, 6));
      end else if (action < 93) begin
        int count;
        count = rng.range(1, BEATS - 1);
        random_event(objects);
        for (int beat = 0; beat < count; beat++) begin
          send_beat(objects, beat, beat == 0);
        end
      end else if (action < 98) begin
        random_event(objects);
        send_beat(objects, rng.below(BEATS), 1'b0);
      end else begin
        apply_reset(rng.range(RESET_MINIMUM, 3), rng.chance(50));
        random_event(objects);
        send_event(objects, 0, 0);
      end
    end
  endtask

  task automatic run_gaps();
    event_t objects;
    noise = 1'b1;
    apply_reset(2, 1'b1);
    for (int number = 0; number < 500; number++) begin
      if (number % 3 == 0) begin
        near_tie_event(objects, 0, 4095, 3);
      end else begin
        random_event(objects);
      end
      send_event(objects, 60, number % 10 == 0 ? 24 : 6);
      if (rng.chance(40)) begin
        idle(rng.range(1, 8));
      end
    end
  endtask

  task automatic run_framing();
    event_t objects;
    event_t interrupted;
    run_case_file("tests/cases/tile_framing");
    noise = 1'b1;
    for (int number = 0; number < 500; number++) begin
      random_event(objects);
      case (rng.below(6))
        0: begin
          int count;
          count = rng.range(1, BEATS - 1);
          random_event(interrupted);
          for (int beat = 0; beat < count; beat++) begin
            send_beat(interrupted, beat, beat == 0);
            if (rng.chance(30)) begin
              idle(rng.range(1, 3));
            end
          end
          send_event(objects, 30, 3);
        end
        1: begin
          int count;
          count = rng.range(1, 2 * BEATS);
          for (int beat = 0; beat < count; beat++) begin
            send_beat(objects, beat % BEATS, 1'b0);
          end
        end
        2: begin
          send_event(objects, 30, 3);
          send_beat(objects, rng.below(BEATS), 1'b0);
        end
        default: send_event(objects, 30, 3);
      endcase
    end
  endtask

  // resets of minimum and longer length at every offset around an event,
  // events that start in the first cycle after reset, resets at random
  task automatic run_resets();
    event_t objects;
    run_case_file("tests/cases/tile_reset");
    noise = 1'b1;
    for (int offset = -(BEATS - 1); offset <= LATENCY + 1; offset++) begin
      for (int length = RESET_MINIMUM; length <= 3; length++) begin
        reset_from = cycle + BEATS - 1 + offset;
        reset_length = length;
        near_tie_event(objects, 1, 4095, 4);
        send_event(objects, 0, 0);
        near_tie_event(objects, 1, 4095, 4);
        send_event(objects, 0, 0);
        idle(LATENCY + 2);
        reset_from = -1;
        apply_reset(length, 1'b1);
        near_tie_event(objects, 1, 4095, 4);
        send_event(objects, 0, 0);
        idle(rng.below(3));
      end
    end
    for (int number = 0; number < 300; number++) begin
      if (rng.chance(30)) begin
        reset_from = cycle + rng.below(4 * BEATS);
        reset_length = rng.range(RESET_MINIMUM, 2);
      end
      random_event(objects);
      send_event(objects, 20, 2);
      if (rng.chance(20)) begin
        apply_reset(RESET_MINIMUM, rng.chance(50));
        random_event(objects);
        send_event(objects, 0, 0);
      end
    end
    reset_from = -1;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed);
    board = new(N, LATENCY);

    case (test_name)
      "workload": run_workload();
      "ties": run_ties();
      "pairs": run_pairs();
      "ranks": run_ranks();
      "random": run_random();
      "gaps": run_gaps();
      "framing": run_framing();
      "reset": run_resets();
      default: begin
        $display("MISS unknown test %s", test_name);
        misses++;
      end
    endcase

    noise = 1'b0;
    idle(LATENCY + 3);
    if (!board.idle()) begin
      $display("MISS test %s seed %0d: %0d expected outputs never came", test_name, seed, board.pending.size());
      misses++;
    end
    if (board.events_accepted == 0 || checked_cycles == 0) begin
      $display("MISS test %s: no event was checked", test_name);
      misses++;
    end

    $display("test %s seed %0d: %0d cycles, %0d checked, %0d events sorted, %0d lost to reset, %0d framing errors, %0d misses",
             test_name, seed, cycle, checked_cycles, board.events_accepted, board.events_lost, board.frame_errors, misses);
    if (test_name == "workload" && outputs_seen > 1) begin
      $display("FIGURE event_cycles %0.2f", real'(last_output - first_output) / real'(outputs_seen - 1));
      $display("FIGURE latency_cycles %0d", latency_max);
    end
    if (misses == 0 && model_misses == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
