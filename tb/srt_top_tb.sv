`timescale 1ns/1ps

module srt_top_tb;

  localparam int REGIONS = 8;
  localparam int OBJECTS = 32;
  localparam int BEATS = OBJECTS / 8;
  localparam int STATUS_BITS = 1 + REGIONS;

  // spine depths as the top sets them by default
  localparam int SPINE_INPUT_DEPTH = 0;
  localparam int SPINE_LEVEL2_DEPTH = 0;
  localparam int SPINE_LEVEL3_DEPTH = 1;
  localparam int SPINE_RESULT_DEPTH = 0;

  // port register, filter and drive register, tile, capture, three merge levels of two stages each,
  // result register
  localparam int MERGE_STAGES = 6 + SPINE_LEVEL2_DEPTH + SPINE_LEVEL3_DEPTH + SPINE_RESULT_DEPTH;
  localparam int LATENCY = 1 + SPINE_INPUT_DEPTH + 1 + 5 + 1 + MERGE_STAGES + 1;

  // Counting the first core edge after a write's APB edge as 1, an event whose start-of-event beats
  // the ports take at edge k sees the old value up to k = 5 and the new one from k = 8. The filter
  // takes those beats at edge k + 1, which is edge 1 plus k.
  localparam int CROSS_EARLY = 6;
  localparam int CROSS_LATE = 8;

  localparam logic [7:0] ADDRESS_ID = 8'h40;
  localparam logic [7:0] ADDRESS_STATUS = 8'h44;

  localparam int SCHEDULE_LENGTH = 1024;

  // pins
  logic clk_core = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_apb_n = 1'b0;
  logic [255:0] pin_data [REGIONS];
  logic pin_valid [REGIONS];
  logic pin_sof [REGIONS];
  wire [319:0] res_data;
  wire res_valid;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [7:0] apb_paddr = 8'h00;
  logic [31:0] apb_pwdata = 32'h0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en = 1'b0;
  logic [44:0] scan_in = '0;
  wire [44:0] scan_out;

  srt_top dut (
    .clk_core(clk_core),
    .clk_apb(clk_apb),
    .rst_core_n(rst_core_n),
    .rst_apb_n(rst_apb_n),
    .obj_r0_data(pin_data[0]),
    .obj_r0_valid(pin_valid[0]),
    .obj_r0_sof(pin_sof[0]),
    .obj_r1_data(pin_data[1]),
    .obj_r1_valid(pin_valid[1]),
    .obj_r1_sof(pin_sof[1]),
    .obj_r2_data(pin_data[2]),
    .obj_r2_valid(pin_valid[2]),
    .obj_r2_sof(pin_sof[2]),
    .obj_r3_data(pin_data[3]),
    .obj_r3_valid(pin_valid[3]),
    .obj_r3_sof(pin_sof[3]),
    .obj_r4_data(pin_data[4]),
    .obj_r4_valid(pin_valid[4]),
    .obj_r4_sof(pin_sof[4]),
    .obj_r5_data(pin_data[5]),
    .obj_r5_valid(pin_valid[5]),
    .obj_r5_sof(pin_sof[5]),
    .obj_r6_data(pin_data[6]),
    .obj_r6_valid(pin_valid[6]),
    .obj_r6_sof(pin_sof[6]),
    .obj_r7_data(pin_data[7]),
    .obj_r7_valid(pin_valid[7]),
    .obj_r7_sof(pin_sof[7]),
    .res_data(res_data),
    .res_valid(res_valid),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  string test_name = "workload";
  int unsigned seed = 1;
  real core_half = 0.37035;
  real apb_half = 5.0;
  real core_period = 0.7407;
  real core_first_edge = 0.0;
  longint core_edges = 0;
  longint apb_edges = 0;
  bit core_checking = 1'b0;
  bit apb_checking = 1'b0;
  bit junk_sof = 1'b0;
  int error_count = 0;
  int message_count = 0;
  int result_count = 0;
  int checked_cycles = 0;
  int apb_checked_cycles = 0;
  longint first_result_edge = -1;
  longint last_result_edge = -1;
  int latency_low = 1000;
  int latency_high = -1;
  real watchdog_ns = 100000.0;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.7407;
    core_half = core_period / 2.0;
    forever begin
      #(core_half) clk_core = ~clk_core;
    end
  end

  // The APB clock starts 123 ps late so that its edges never meet a core edge on the 1 ps grid.
  initial begin
    real apb_period;
    if (!$value$plusargs("apb_period_ns=%f", apb_period)) apb_period = 10.0;
    apb_half = apb_period / 2.0;
    #0.123;
    forever begin
      #(apb_half) clk_apb = ~clk_apb;
    end
  end

  function automatic void report_error(input string text);
    error_count++;
    if (message_count < 40) begin
      $display("ERROR %0t ns core edge %0d: %s", $realtime, core_edges, text);
      message_count++;
    end
  endfunction

  function automatic void bench_error(input string text);
    error_count++;
    $display("ERROR bench %0t ns: %s", $realtime, text);
  endfunction

  function automatic real edge_time(input longint edge_number);
    return core_first_edge + real'(edge_number - 1) * core_period;
  endfunction

  // object and list helpers
  function automatic logic [11:0] pt_of(input logic [31:0] object);
    return object[11:0];
  endfunction

  function automatic logic [1023:0] filter_objects(input logic [1023:0] raw, input logic [11:0] thresh,
                                                   input logic [31:0] mask);
    logic [1023:0] result;
    for (int i = 0; i < OBJECTS; i++) begin
      logic [31:0] object;
      object = raw[32*i +: 32];
      if (mask[i] || object[11:0] < thresh) object = '0;
      result[32*i +: 32] = object;
    end
    return result;
  endfunction

  function automatic logic [295:0] tile_sort(input logic [1023:0] objects);
    logic [295:0] list;
    logic [OBJECTS-1:0] taken;
    taken = '0;
    for (int slot = 0; slot < 8; slot++) begin
      int best;
      best = -1;
      for (int i = 0; i < OBJECTS; i++) begin
        if (!taken[i]) begin
          if (best < 0) best = i;
          else if (objects[32*i +: 12] > objects[32*best +: 12]) best = i;
        end
      end
      taken[best] = 1'b1;
      list[37*slot +: 37] = {best[4:0], objects[32*best +: 32]};
    end
    return list;
  endfunction

  function automatic logic [319:0] region_list(input int region, input logic [295:0] list);
    logic [319:0] result;
    for (int slot = 0; slot < 8; slot++) begin
      result[40*slot +: 40] = {region[2:0], list[37*slot +: 37]};
    end
    return result;
  endfunction

  function automatic logic [319:0] merge_pair(input logic [319:0] a, input logic [319:0] b);
    logic [319:0] result;
    int i;
    int j;
    i = 0;
    j = 0;
    for (int slot = 0; slot < 8; slot++) begin
      if (a[40*i +: 12] >= b[40*j +: 12]) begin
        result[40*slot +: 40] = a[40*i +: 40];
        i++;
      end else begin
        result[40*slot +: 40] = b[40*j +: 40];
        j++;
      end
    end
    return result;
  endfunction

  function automatic logic [319:0] merge_tree(input logic [319:0] lists [REGIONS]);
    logic [319:0] level1 [4];
    logic [319:0] level2 [2];
    for (int u = 0; u < 4; u++) level1[u] = merge_pair(lists[2*u], lists[2*u+1]);
    for (int u = 0; u < 2; u++) level2[u] = merge_pair(level1[2*u], level1[2*u+1]);
    return merge_pair(level2[0], level2[1]);
  endfunction

  // global order: pt descending, then 32*region + local ascending
  function automatic logic [319:0] global_top(input logic [1023:0] objects [REGIONS]);
    logic [319:0] result;
    logic [REGIONS*OBJECTS-1:0] taken;
    taken = '0;
    for (int slot = 0; slot < 8; slot++) begin
      int best;
      best = -1;
      for (int g = 0; g < REGIONS*OBJECTS; g++) begin
        if (!taken[g]) begin
          if (best < 0) best = g;
          else if (objects[g/OBJECTS][32*(g%OBJECTS) +: 12] > objects[best/OBJECTS][32*(best%OBJECTS) +: 12]) best = g;
        end
      end
      taken[best] = 1'b1;
      result[40*slot +: 40] = {best[7:0], objects[best/OBJECTS][32*(best%OBJECTS) +: 32]};
    end
    return result;
  endfunction

  // configuration as the core sees it
  typedef struct packed {
    logic [11:0] thresh;
    logic [31:0] mask;
  } region_setting_t;

  typedef struct packed {
    region_setting_t primary;
    region_setting_t alternate;
    logic ambiguous;
    logic nearby;
    logic signed [15:0] offset;
  } event_setting_t;

  logic [11:0] apb_thresh [REGIONS];
  logic [31:0] apb_mask [REGIONS];
  logic [11:0] thresh_before [REGIONS];
  logic [11:0] thresh_after [REGIONS];
  longint thresh_change [REGIONS];
  logic [31:0] mask_before [REGIONS];
  logic [31:0] mask_after [REGIONS];
  longint mask_change [REGIONS];

  initial begin
    for (int r = 0; r < REGIONS; r++) begin
      apb_thresh[r] = '0;
      apb_mask[r] = '0;
      thresh_before[r] = '0;
      thresh_after[r] = '0;
      thresh_change[r] = -1000;
      mask_before[r] = '0;
      mask_after[r] = '0;
      mask_change[r] = -1000;
    end
  end

  // the alternate value is the other side of a change near this edge, which only counts when ambiguous
  function automatic event_setting_t core_setting(input int region, input longint edge_number);
    event_setting_t setting;
    longint thresh_offset;
    longint mask_offset;
    bit thresh_near;
    bit mask_near;
    setting = '0;
    thresh_offset = edge_number - thresh_change[region];
    mask_offset = edge_number - mask_change[region];
    thresh_near = thresh_offset >= CROSS_EARLY - 3 && thresh_offset < CROSS_LATE + 3;
    mask_near = mask_offset >= CROSS_EARLY - 3 && mask_offset < CROSS_LATE + 3;
    setting.primary.thresh = thresh_offset < CROSS_EARLY ? thresh_before[region] : thresh_after[region];
    setting.primary.mask = mask_offset < CROSS_EARLY ? mask_before[region] : mask_after[region];
    setting.alternate = setting.primary;
    if (thresh_near) begin
      setting.nearby = 1'b1;
      setting.offset = 16'(thresh_offset);
      setting.alternate.thresh = thresh_offset < CROSS_EARLY ? thresh_after[region] : thresh_before[region];
      setting.ambiguous = thresh_offset < CROSS_LATE && thresh_offset >= CROSS_EARLY;
    end else if (mask_near) begin
      setting.nearby = 1'b1;
      setting.offset = 16'(mask_offset);
      setting.alternate.mask = mask_offset < CROSS_EARLY ? mask_after[region] : mask_before[region];
      setting.ambiguous = mask_offset < CROSS_LATE && mask_offset >= CROSS_EARLY;
    end
    if (thresh_near && mask_near && (setting.ambiguous || mask_offset >= CROSS_EARLY && mask_offset < CROSS_LATE)) begin
      bench_error($sformatf("region %0d: THRESH and MASK change too close together", region));
    end
    return setting;
  endfunction

  function automatic void record_thresh(input int region, input logic [11:0] value);
    longint edge_number;
    if (value == apb_thresh[region]) return;
    edge_number = core_edges + 1;
    if (edge_number < thresh_change[region] + CROSS_LATE) begin
      bench_error($sformatf("THRESH_%0d changed again inside its crossing window", region));
    end
    thresh_before[region] = thresh_after[region];
    thresh_after[region] = value;
    thresh_change[region] = edge_number;
    apb_thresh[region] = value;
  endfunction

  function automatic void record_mask(input int region, input logic [31:0] value);
    longint edge_number;
    if (value == apb_mask[region]) return;
    edge_number = core_edges + 1;
    if (edge_number < mask_change[region] + CROSS_LATE) begin
      bench_error($sformatf("MASK_%0d changed again inside its crossing window", region));
    end
    mask_before[region] = mask_after[region];
    mask_after[region] = value;
    mask_change[region] = edge_number;
    apb_mask[region] = value;
  endfunction

  // STATUS in the core, as the set of values that each bit may hold after every core edge. A state
  // carries the value and whether a STATUS write's clear may still act.
  localparam int HISTORY = 4096;
  localparam int CLEAR_FIRST = 3;
  localparam int CLEAR_LAST = 5;

  logic [3:0] status_states [STATUS_BITS];
  logic [1:0] status_history [STATUS_BITS][HISTORY];
  bit frame_set_next [REGIONS];
  longint clear_lo [$];
  longint clear_hi [$];
  logic [STATUS_BITS-1:0] clear_mask [$];
  int frame_error_count [REGIONS];
  int align_error_count = 0;

  initial begin
    for (int b = 0; b < STATUS_BITS; b++) begin
      status_states[b] = 4'b0011;
      for (int h = 0; h < HISTORY; h++) status_history[b][h] = 2'b11;
    end
    for (int r = 0; r < REGIONS; r++) begin
      frame_error_count[r] = 0;
      frame_set_next[r] = 1'b0;
    end
  end

  // state encoding: index = 2 * pending + value
  function automatic void status_step(input logic [STATUS_BITS-1:0] set, input bit reset);
    logic [STATUS_BITS-1:0] window;
    bit last;
    while (clear_hi.size() > 0 && clear_hi[0] < core_edges) begin
      void'(clear_lo.pop_front());
      void'(clear_hi.pop_front());
      void'(clear_mask.pop_front());
    end
    window = '0;
    last = 1'b0;
    if (clear_lo.size() > 0 && clear_lo[0] <= core_edges) begin
      window = clear_mask[0];
      last = clear_hi[0] == core_edges;
    end
    for (int b = 0; b < STATUS_BITS; b++) begin
      logic [3:0] next;
      next = '0;
      for (int state = 0; state < 4; state++) begin
        if (status_states[b][state]) begin
          bit value;
          bit pending;
          value = state[0];
          pending = state[1];
          if (window[b] && clear_lo[0] == core_edges) pending = 1'b1;
          if (pending && window[b]) begin
            next[reset ? 0 : int'(set[b])] = 1'b1;
            if (!last) next[2 + (reset ? 0 : int'(value | set[b]))] = 1'b1;
          end else begin
            next[reset ? 0 : int'(value | set[b])] = 1'b1;
          end
        end
      end
      status_states[b] = next;
      status_history[b][core_edges % HISTORY] = {next[1] | next[3], next[0] | next[2]};
    end
  endfunction

  function automatic void record_clear(input logic [STATUS_BITS-1:0] mask);
    longint first;
    first = core_edges + CLEAR_FIRST;
    if (clear_hi.size() > 0 && clear_hi[clear_hi.size() - 1] >= first) bench_error("STATUS clears overlap");
    clear_lo.push_back(first);
    clear_hi.push_back(core_edges + CLEAR_LAST);
    clear_mask.push_back(mask);
  endfunction

  // values that a bit may show between two core edges, as {can be 1, can be 0}
  function automatic logic [1:0] status_possible(input int b, input longint first, input longint last);
    logic [1:0] possible;
    possible = '0;
    for (longint x = first; x <= last; x++) possible |= status_history[b][x % HISTORY];
    return possible;
  endfunction

  // model pipeline
  typedef struct packed {
    logic valid;
    logic sof;
    logic [255:0] data;
  } beat_t;

  typedef struct packed {
    logic valid;
    logic sof;
    logic [255:0] data;
    event_setting_t setting;
  } drive_t;

  typedef struct packed {
    logic valid;
    logic [295:0] list_primary;
    logic [295:0] list_alternate;
    logic [1023:0] objects;
    logic ambiguous;
    logic signed [15:0] offset;
    logic [31:0] last_edge;
  } tile_result_t;

  typedef struct packed {
    logic valid;
    logic [3:0][319:0] candidates;
    logic [2:0] count;
    logic [1:0] ambiguous_count;
    logic [1:0][15:0] ambiguous_offset;
    logic [31:0] last_edge;
  } merged_t;

  logic model_sync1 = 1'b0;
  logic model_sync2 = 1'b0;
  logic model_tap0 = 1'b0;
  logic model_tap1 = 1'b0;
  logic model_tap2 = 1'b0;
  logic model_tile_reset_n = 1'b0;
  beat_t port_stage [REGIONS][SPINE_INPUT_DEPTH+1];
  logic frame_open [REGIONS];
  int frame_count [REGIONS];
  event_setting_t frame_setting [REGIONS];
  drive_t drive_stage [REGIONS];
  drive_t tile_input [REGIONS];
  logic tile_open [REGIONS];
  int tile_count [REGIONS];
  logic [1023:0] tile_buffer [REGIONS];
  event_setting_t tile_setting [REGIONS];
  tile_result_t tile_stage [REGIONS][4];
  tile_result_t capture_stage [REGIONS];
  merged_t merge_stage [MERGE_STAGES];
  merged_t result_stage;
  int cross_old_high = -1000;
  int cross_new_low = 1000;
  bit [31:0] cross_covered = '0;
  int model_mismatches = 0;

  initial begin
    for (int r = 0; r < REGIONS; r++) begin
      for (int s = 0; s <= SPINE_INPUT_DEPTH; s++) port_stage[r][s] = '0;
      frame_open[r] = 1'b0;
      frame_count[r] = 0;
      frame_setting[r] = '0;
      drive_stage[r] = '0;
      tile_input[r] = '0;
      tile_open[r] = 1'b0;
      tile_count[r] = 0;
      tile_buffer[r] = '0;
      tile_setting[r] = '0;
      for (int s = 0; s < 4; s++) tile_stage[r][s] = '0;
      capture_stage[r] = '0;
      pin_data[r] = '0;
      pin_valid[r] = 1'b0;
      pin_sof[r] = 1'b0;
    end
    for (int s = 0; s < MERGE_STAGES; s++) merge_stage[s] = '0;
    result_stage = '0;
  end

  function automatic merged_t merge_captures();
    merged_t merged;
    int ambiguous [$];
    logic [319:0] lists [REGIONS];
    logic [1023:0] objects [REGIONS];
    bit aligned;
    merged = '0;
    aligned = 1'b1;
    for (int r = 0; r < REGIONS; r++) begin
      if (capture_stage[r].valid) begin
        merged.valid = 1'b1;
        if (capture_stage[r].last_edge > merged.last_edge) merged.last_edge = capture_stage[r].last_edge;
        if (capture_stage[r].ambiguous) ambiguous.push_back(r);
      end
      if (!capture_stage[r].valid || capture_stage[r].last_edge != capture_stage[0].last_edge || capture_stage[r].ambiguous) aligned = 1'b0;
    end
    if (!merged.valid) return merged;
    if (ambiguous.size() > 2) begin
      bench_error("more than two regions in a crossing window in one event");
      ambiguous = ambiguous[0:1];
    end
    merged.count = 3'(1 << ambiguous.size());
    merged.ambiguous_count = 2'(ambiguous.size());
    for (int i = 0; i < ambiguous.size(); i++) merged.ambiguous_offset[i] = capture_stage[ambiguous[i]].offset;
    for (int c = 0; c < merged.count; c++) begin
      for (int r = 0; r < REGIONS; r++) begin
        logic [295:0] list;
        list = capture_stage[r].list_primary;
        for (int i = 0; i < ambiguous.size(); i++) begin
          if (ambiguous[i] == r && c[i]) list = capture_stage[r].list_alternate;
        end
        lists[r] = capture_stage[r].valid ? region_list(r, list) : '0;
      end
      merged.candidates[c] = merge_tree(lists);
    end
    if (aligned) begin
      logic [319:0] reference;
      for (int r = 0; r < REGIONS; r++) objects[r] = capture_stage[r].objects;
      reference = global_top(objects);
      if (reference != merged.candidates[0]) begin
        model_mismatches++;
        bench_error("merge tree and global order disagree");
      end
    end
    return merged;
  endfunction

  function automatic tile_result_t close_event(input int region);
    tile_result_t closed;
    logic [1023:0] primary;
    logic [1023:0] alternate;
    closed = '0;
    closed.valid = 1'b1;
    primary = filter_objects(tile_buffer[region], tile_setting[region].primary.thresh, tile_setting[region].primary.mask);
    alternate = filter_objects(tile_buffer[region], tile_setting[region].alternate.thresh, tile_setting[region].alternate.mask);
    closed.objects = primary;
    closed.list_primary = tile_sort(primary);
    closed.list_alternate = tile_sort(alternate);
    closed.ambiguous = tile_setting[region].ambiguous && closed.list_primary != closed.list_alternate;
    if (tile_setting[region].nearby && closed.list_primary != closed.list_alternate) begin
      cross_covered[tile_setting[region].offset] = 1'b1;
    end
    closed.offset = tile_setting[region].offset;
    closed.last_edge = 32'(core_edges - 3 - SPINE_INPUT_DEPTH);
    return closed;
  endfunction

  task automatic core_model_step();
    bit port_reset;
    bit core_reset;
    bit tile_reset;
    bit any_valid;
    bit all_valid;
    core_edges++;
    if (core_edges == 1) core_first_edge = $realtime;
    if (core_edges == 2) core_period = $realtime - core_first_edge;
    port_reset = !model_tap0 || !model_tap2;
    core_reset = !model_tap1;
    tile_reset = !model_tile_reset_n;

    // result register
    result_stage = port_reset ? '0 : merge_stage[MERGE_STAGES-1];

    // merge levels and alignment
    any_valid = 1'b0;
    all_valid = 1'b1;
    for (int r = 0; r < REGIONS; r++) begin
      any_valid |= capture_stage[r].valid;
      all_valid &= capture_stage[r].valid;
    end
    begin
      logic [STATUS_BITS-1:0] set;
      set = '0;
      set[0] = any_valid && !all_valid;
      for (int r = 0; r < REGIONS; r++) set[r + 1] = frame_set_next[r];
      if (set[0] && !core_reset) align_error_count++;
      status_step(set, core_reset);
    end
    for (int s = MERGE_STAGES - 1; s > 0; s--) merge_stage[s] = core_reset ? '0 : merge_stage[s-1];
    merge_stage[0] = core_reset ? '0 : merge_captures();

    // capture
    for (int r = 0; r < REGIONS; r++) capture_stage[r] = core_reset ? '0 : tile_stage[r][3];

    // tiles
    for (int r = 0; r < REGIONS; r++) begin
      if (tile_reset) begin
        for (int s = 0; s < 4; s++) tile_stage[r][s] = '0;
        tile_input[r] = '0;
        tile_open[r] = 1'b0;
        tile_count[r] = 0;
      end else begin
        bit closing;
        for (int s = 3; s > 0; s--) tile_stage[r][s] = tile_stage[r][s-1];
        closing = 1'b0;
        if (tile_input[r].valid) begin
          if (tile_input[r].sof) begin
            tile_open[r] = 1'b1;
            tile_count[r] = 1;
            tile_buffer[r][255:0] = tile_input[r].data;
            tile_setting[r] = tile_input[r].setting;
          end else if (tile_open[r]) begin
            tile_buffer[r][256*tile_count[r] +: 256] = tile_input[r].data;
            tile_count[r]++;
          end
          if (tile_open[r] && tile_count[r] == BEATS) begin
            closing = 1'b1;
            tile_open[r] = 1'b0;
          end
        end
        if (closing) tile_stage[r][0] = close_event(r);
        else tile_stage[r][0] = '0;
        tile_input[r] = drive_stage[r];
      end
    end

    // filter and drive register
    for (int r = 0; r < REGIONS; r++) frame_set_next[r] = 1'b0;
    for (int r = 0; r < REGIONS; r++) begin
      beat_t beat;
      beat = port_stage[r][SPINE_INPUT_DEPTH];
      if (core_reset) begin
        drive_stage[r] = '0;
        frame_open[r] = 1'b0;
        frame_count[r] = 0;
      end else begin
        drive_stage[r] = '0;
        if (beat.valid) begin
          if (beat.sof) begin
            if (frame_open[r]) begin
              frame_set_next[r] = 1'b1;
              frame_error_count[r]++;
            end
            frame_open[r] = 1'b1;
            frame_count[r] = 0;
            frame_setting[r] = core_setting(r, core_edges);
          end
          if (frame_open[r]) begin
            drive_stage[r].valid = 1'b1;
            drive_stage[r].sof = beat.sof;
            drive_stage[r].data = beat.data;
            drive_stage[r].setting = frame_setting[r];
            frame_count[r]++;
            if (frame_count[r] == BEATS) frame_open[r] = 1'b0;
          end else begin
            frame_set_next[r] = 1'b1;
            frame_error_count[r]++;
          end
        end
      end
    end

    // input spine and port register
    for (int r = 0; r < REGIONS; r++) begin
      for (int s = SPINE_INPUT_DEPTH; s > 0; s--) port_stage[r][s] = core_reset ? '0 : port_stage[r][s-1];
      if (port_reset) begin
        port_stage[r][0] = '0;
      end else begin
        port_stage[r][0].valid = pin_valid[r];
        port_stage[r][0].sof = pin_sof[r];
        port_stage[r][0].data = pin_data[r];
      end
    end


    // reset synchronizer and distribution taps
    model_tile_reset_n = model_tap1;
    model_tap2 = model_tap1;
    model_tap1 = model_tap0;
    model_tap0 = model_sync2;
    model_sync2 = model_sync1;
    model_sync1 = rst_core_n;
  endtask

  always @(posedge clk_core) core_model_step();

  // result check
  always @(negedge clk_core) begin
    if (core_checking) begin
      checked_cycles++;
      if (!result_stage.valid) begin
        if (res_valid !== 1'b0 || res_data !== '0) begin
          report_error($sformatf("idle result expected, res_valid %b res_data %h", res_valid, res_data));
        end
      end else if (res_valid !== 1'b1) begin
        report_error($sformatf("result expected, res_valid %b; expected %h", res_valid, result_stage.candidates[0]));
      end else begin
        bit [3:0] hits;
        hits = '0;
        for (int c = 0; c < result_stage.count; c++) begin
          if (res_data === result_stage.candidates[c]) hits[c] = 1'b1;
        end
        if (hits == '0) begin
          report_error($sformatf("result mismatch\n  got      %h\n  expected %h", res_data, result_stage.candidates[0]));
          for (int c = 1; c < result_stage.count; c++) $display("  or       %h", result_stage.candidates[c]);
          for (int slot = 0; slot < 8; slot++) begin
            logic [39:0] got;
            logic [39:0] want;
            got = res_data[40*slot +: 40];
            want = result_stage.candidates[0][40*slot +: 40];
            if (message_count < 40) begin
              $display("  slot %0d got region %0d index %0d pt %0d, expected region %0d index %0d pt %0d", slot,
                       got[39:37], got[36:32], got[11:0], want[39:37], want[36:32], want[11:0]);
            end
          end
        end else begin
          int latency;
          result_count++;
          if (first_result_edge < 0) first_result_edge = core_edges;
          last_result_edge = core_edges;
          latency = int'(core_edges - longint'(result_stage.last_edge)) + 1;
          if (latency < latency_low) latency_low = latency;
          if (latency > latency_high) latency_high = latency;
          for (int i = 0; i < result_stage.ambiguous_count; i++) begin
            bit old_seen;
            bit new_seen;
            int offset;
            old_seen = 1'b0;
            new_seen = 1'b0;
            for (int c = 0; c < result_stage.count; c++) begin
              if (hits[c] && c[i]) new_seen = 1'b1;
              if (hits[c] && !c[i]) old_seen = 1'b1;
            end
            offset = int'($signed(result_stage.ambiguous_offset[i]));
            if (old_seen && !new_seen && offset > cross_old_high) cross_old_high = offset;
            if (new_seen && !old_seen && offset < cross_new_low) cross_new_low = offset;
          end
        end
      end
    end
  end

  // APB model
  logic apb_sync1 = 1'b0;
  logic apb_sync2 = 1'b0;
  logic sample_pready = 1'b0;
  logic [31:0] sample_prdata = '0;
  logic sample_pslverr = 1'b0;
  int apb_completed = 0;
  int apb_requested = 0;
  logic [31:0] apb_read_data [256];
  bit apb_read_error [256];
  int status_reads_exact = 0;
  int status_reads_loose = 0;
  bit apb_done_flag = 1'b0;
  longint apb_edge_core [8];
  longint apb_release_edge = 0;

  function automatic bit address_mapped(input logic [7:0] address);
    return address < 8'h40 && address[1:0] == 2'b00 || address == ADDRESS_ID || address == ADDRESS_STATUS;
  endfunction

  always @(negedge clk_apb) begin
    #(apb_half - 0.02);
    sample_pready = apb_pready;
    sample_prdata = apb_prdata;
    sample_pslverr = apb_pslverr;
    if (apb_checking) begin
      apb_checked_cycles++;
      if (apb_pready !== apb_sync2) begin
        report_error($sformatf("apb_pready %b, expected %b", apb_pready, apb_sync2));
      end
      if ($isunknown(apb_prdata) || $isunknown(apb_pslverr)) begin
        report_error($sformatf("APB outputs unknown: prdata %h pslverr %b", apb_prdata, apb_pslverr));
      end
      if (apb_psel && apb_penable && apb_sync2) begin
        if (apb_pslverr !== !address_mapped(apb_paddr)) begin
          report_error($sformatf("apb_pslverr %b at address %h", apb_pslverr, apb_paddr));
        end
        if (!apb_pwrite) check_read_data();
        else if (apb_prdata !== '0) report_error($sformatf("apb_prdata %h in a write access phase", apb_prdata));
      end else begin
        if (apb_pslverr !== 1'b0) report_error("apb_pslverr high outside an access phase");
        // a read held through the reset may show the register before or after its reset
        if (apb_prdata !== '0 && !(apb_psel && apb_penable && !apb_pwrite)) begin
          report_error($sformatf("apb_prdata %h outside a read access phase", apb_prdata));
        end
      end
    end
  end

  task automatic check_read_data();
    logic [31:0] expected;
    logic [31:0] care;
    expected = '0;
    care = '1;
    if (apb_paddr < 8'h40 && apb_paddr[2:0] == 3'b000) expected = {20'h0, apb_thresh[apb_paddr[5:3]]};
    else if (apb_paddr < 8'h40 && apb_paddr[2:0] == 3'b100) expected = apb_mask[apb_paddr[5:3]];
    else if (apb_paddr == ADDRESS_ID) expected = OBJECTS;
    else if (apb_paddr == ADDRESS_STATUS) begin
      bit loose;
      loose = 1'b0;
      // a change before the third APB edge back is seen, one after the second edge back is not
      for (int b = 0; b < STATUS_BITS; b++) begin
        logic [1:0] possible;
        possible = status_possible(b, apb_edge_core[(apb_edges - 2) % 8], apb_edge_core[(apb_edges - 1) % 8]);
        if (possible == 2'b11) begin
          care[b] = 1'b0;
          loose = 1'b1;
        end else begin
          expected[b] = possible[1];
        end
      end
      if (loose) status_reads_loose++;
      else status_reads_exact++;
    end
    if ((apb_prdata & care) !== (expected & care)) begin
      report_error($sformatf("read of %h gave %h, expected %h (care %h)", apb_paddr, apb_prdata, expected, care));
    end
  endtask

  task automatic apb_model_step();
    bit in_reset;
    apb_edges++;
    if (!apb_sync1 && rst_apb_n) apb_release_edge = apb_edges;
    apb_edge_core[apb_edges % 8] = core_edges;
    in_reset = !apb_sync2;
    if (apb_psel && apb_penable && sample_pready) begin
      if (!in_reset && apb_pwrite) begin
        if (apb_paddr < 8'h40 && apb_paddr[2:0] == 3'b000) record_thresh(apb_paddr[5:3], apb_pwdata[11:0]);
        else if (apb_paddr < 8'h40 && apb_paddr[2:0] == 3'b100) record_mask(apb_paddr[5:3], apb_pwdata);
        else if (apb_paddr == ADDRESS_STATUS && apb_pwdata[STATUS_BITS-1:0] != '0) begin
          record_clear(apb_pwdata[STATUS_BITS-1:0]);
        end
      end
      apb_read_data[apb_completed % 256] = sample_prdata;
      apb_read_error[apb_completed % 256] = sample_pslverr;
      apb_completed++;
      apb_done_flag = 1'b1;
    end
    if (in_reset) begin
      for (int r = 0; r < REGIONS; r++) begin
        record_thresh(r, '0);
        record_mask(r, '0);
      end
    end
    apb_sync2 = apb_sync1;
    apb_sync1 = rst_apb_n;
  endtask

  always @(posedge clk_apb) apb_model_step();

  // APB driver
  typedef struct packed {
    logic write;
    logic [7:0] address;
    logic [31:0] data;
  } apb_request_t;

  apb_request_t apb_queue [$];
  int apb_state = 0;
  real apb_setup_time = 0.0;
  event apb_setup;

  always @(negedge clk_apb) begin
    if (apb_state == 2 && apb_done_flag) begin
      apb_done_flag = 1'b0;
      apb_state = 0;
    end
    if (apb_state == 1) begin
      apb_penable = 1'b1;
      apb_state = 2;
    end else if (apb_state == 0) begin
      if (apb_queue.size() > 0) begin
        apb_request_t request;
        request = apb_queue.pop_front();
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = request.write;
        apb_paddr = request.address;
        apb_pwdata = request.write ? request.data : $urandom;
        apb_state = 1;
        apb_setup_time = $realtime;
        -> apb_setup;
      end else begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'($urandom);
        apb_paddr = 8'($urandom);
        apb_pwdata = $urandom;
      end
    end
  end

  task automatic apb_write(input logic [7:0] address, input logic [31:0] data);
    int ticket;
    ticket = apb_requested;
    apb_requested++;
    apb_queue.push_back({1'b1, address, data});
    wait (apb_completed > ticket);
  endtask

  task automatic apb_read(input logic [7:0] address, output logic [31:0] data);
    int ticket;
    ticket = apb_requested;
    apb_requested++;
    apb_queue.push_back({1'b0, address, 32'h0});
    wait (apb_completed > ticket);
    data = apb_read_data[ticket % 256];
  endtask

  task automatic apb_write_error(input logic [7:0] address, input logic [31:0] data, output bit error);
    int ticket;
    ticket = apb_requested;
    apb_requested++;
    apb_queue.push_back({1'b1, address, data});
    wait (apb_completed > ticket);
    error = apb_read_error[ticket % 256];
  endtask

  task automatic apb_idle(input int cycles);
    repeat (cycles) @(posedge clk_apb);
  endtask

  task automatic status_wait();
    // four APB cycles for the read synchronizers and a margin for the core side
    #(8.0 * apb_half + 10.0 * core_period);
  endtask

  task automatic expect_status(input logic [31:0] expected, input string where);
    logic [31:0] value;
    status_wait();
    apb_read(ADDRESS_STATUS, value);
    if (value !== expected) report_error($sformatf("%s: STATUS %h, expected %h", where, value, expected));
  endtask

  task automatic clear_status();
    status_wait();
    apb_write(ADDRESS_STATUS, 32'h1ff);
    expect_status(32'h0, "after clearing STATUS");
  endtask

  // Loops in the stimulus run to variable limits, so that the simulator does not unroll them at every
  // call site of the inlined tasks.
  int region_limit = REGIONS;
  int object_limit = OBJECTS;
  int beat_limit = BEATS;

  // object stimulus
  logic [1023:0] event_objects [REGIONS];

  function automatic logic [31:0] make_object(input int pt);
    logic [31:0] object;
    if (pt <= 0) return '0;
    object[11:0] = 12'(pt);
    object[19:12] = 8'($urandom);
    object[27:20] = 8'($urandom);
    object[31:28] = 4'($urandom);
    return object;
  endfunction

  function automatic void put_object(input int region, input int index, input int pt);
    event_objects[region][32*index +: 32] = make_object(pt);
  endfunction

  function automatic void clear_event();
    for (int r = 0; r < region_limit; r++) event_objects[r] = '0;
  endfunction

  function automatic void fill_event(input int low, input int high, input int percent);
    for (int r = 0; r < region_limit; r++) begin
      for (int i = 0; i < object_limit; i++) begin
        if ($urandom_range(99) < percent) put_object(r, i, $urandom_range(high, low));
        else put_object(r, i, 0);
      end
    end
  endfunction

  // every object valid, momenta inside a window of eight counts
  function automatic void workload_event();
    int base;
    base = $urandom_range(4088, 1);
    for (int r = 0; r < region_limit; r++) begin
      for (int i = 0; i < object_limit; i++) put_object(r, i, base + $urandom_range(7, 0));
    end
  endfunction

  function automatic void random_event();
    int kind;
    int base;
    kind = $urandom_range(5);
    case (kind)
      0: workload_event();
      1: fill_event(1, 3, 100);
      2: fill_event(0, 3, 60);
      3: fill_event(1, 4095, 20);
      4: begin
        base = $urandom_range(4000, 2);
        fill_event(base - 1, base + 1, 70);
      end
      default: fill_event(1, 4095, 100);
    endcase
  endfunction

  // One driver owns the object pins. A cycle that no task fills is idle, with junk on the ignored bits.
  logic next_valid [REGIONS];
  logic next_sof [REGIONS];
  logic [255:0] next_data [REGIONS];
  bit beat_ready = 1'b0;
  event beat_taken;

  always @(negedge clk_core) begin
    for (int r = 0; r < REGIONS; r++) begin
      if (beat_ready && next_valid[r]) begin
        pin_valid[r] = 1'b1;
        pin_sof[r] = next_sof[r];
        pin_data[r] = next_data[r];
      end else begin
        pin_valid[r] = 1'b0;
        pin_sof[r] = junk_sof && 1'($urandom);
        pin_data[r] = {8{$urandom}};
      end
    end
    if (beat_ready) begin
      beat_ready = 1'b0;
      -> beat_taken;
    end
  end

  task automatic drive_cycle();
    beat_ready = 1'b1;
    @(beat_taken);
  endtask

  task automatic core_cycle(input logic [REGIONS-1:0] valid, input logic [REGIONS-1:0] sof,
                            input int beat);
    for (int r = 0; r < region_limit; r++) begin
      next_valid[r] = valid[r];
      next_sof[r] = sof[r];
      next_data[r] = event_objects[r][256*beat +: 256];
    end
    drive_cycle();
  endtask

  task automatic core_idle(input int cycles);
    repeat (cycles) core_cycle('0, '0, 0);
  endtask

  task automatic send_event();
    for (int b = 0; b < beat_limit; b++) core_cycle('1, b == 0 ? '1 : '0, b);
  endtask

  // cycle schedule for streams that differ between regions
  logic schedule_valid [SCHEDULE_LENGTH][REGIONS];
  logic schedule_sof [SCHEDULE_LENGTH][REGIONS];
  logic [255:0] schedule_data [SCHEDULE_LENGTH][REGIONS];
  int schedule_end = 0;

  function automatic void schedule_clear();
    for (int c = 0; c < SCHEDULE_LENGTH; c++) begin
      for (int r = 0; r < region_limit; r++) begin
        schedule_valid[c][r] = 1'b0;
        schedule_sof[c][r] = 1'b0;
        schedule_data[c][r] = '0;
      end
    end
    schedule_end = 0;
  endfunction

  function automatic void schedule_beat(input int cycle, input int region, input bit sof, input logic [255:0] data);
    if (cycle >= SCHEDULE_LENGTH) begin
      bench_error("schedule overflow");
      return;
    end
    if (schedule_valid[cycle][region]) bench_error("schedule collision");
    schedule_valid[cycle][region] = 1'b1;
    schedule_sof[cycle][region] = sof;
    schedule_data[cycle][region] = data;
    if (cycle + 1 > schedule_end) schedule_end = cycle + 1;
  endfunction

  // beats of event_objects[region] at the given cycles
  function automatic void schedule_event(input int region, input int cycle0, input int cycle1, input int cycle2,
                                         input int cycle3);
    schedule_beat(cycle0, region, 1'b1, event_objects[region][255:0]);
    schedule_beat(cycle1, region, 1'b0, event_objects[region][511:256]);
    schedule_beat(cycle2, region, 1'b0, event_objects[region][767:512]);
    schedule_beat(cycle3, region, 1'b0, event_objects[region][1023:768]);
  endfunction

  task automatic schedule_play();
    for (int c = 0; c < schedule_end; c++) begin
      for (int r = 0; r < region_limit; r++) begin
        next_valid[r] = schedule_valid[c][r];
        next_sof[r] = schedule_sof[c][r];
        next_data[r] = schedule_data[c][r];
      end
      drive_cycle();
    end
    schedule_clear();
  endtask

  // endless back-to-back stream, one beat per call
  int stream_beat = 0;
  int stray_region = -1;

  // a pending stray region gets a start-of-event inside its event
  task automatic stream_step(input bit restart);
    logic [REGIONS-1:0] sof;
    if (restart) stream_beat = 0;
    if (stream_beat == 0) random_event();
    sof = stream_beat == 0 ? '1 : '0;
    if (stray_region >= 0 && stream_beat != 0) begin
      sof[stray_region] = 1'b1;
      stray_region = -1;
    end
    core_cycle('1, sof, stream_beat);
    stream_beat = (stream_beat + 1) % BEATS;
  endtask

  // Checked right after drive_cycle returns: whether the object ports will take the beat of the next
  // call, and of the call after it. Both follow from the synchronizer and the outer taps.
  function automatic bit port_takes_next();
    return model_sync2 && model_tap1;
  endfunction

  function automatic bit port_takes_after();
    return model_sync1 && model_tap0;
  endfunction

  task automatic core_reset_pulse(input int cycles);
    @(negedge clk_core);
    #(0.01 + 0.3 * real'($urandom_range(100)) / 100.0 * core_half);
    rst_core_n = 1'b0;
    #(real'(cycles) * core_period);
    rst_core_n = 1'b1;
  endtask

  // held for exactly four APB edges, asserted at the given time after an APB rising edge
  task automatic apb_reset_pulse(input real offset);
    @(posedge clk_apb);
    #(offset);
    rst_apb_n = 1'b0;
    #(8.0 * apb_half);
    rst_apb_n = 1'b1;
  endtask

  task automatic wait_apb_ready();
    while (!apb_sync2) @(posedge clk_apb);
  endtask

  task automatic drain();
    core_idle(LATENCY + 8);
  endtask

  // peak workload
  task automatic test_workload();
    int events;
    real cycles_per_event;
    events = 320;
    for (int e = 0; e < events; e++) begin
      workload_event();
      send_event();
    end
    drain();
    if (result_count != events) report_error($sformatf("%0d results for %0d events", result_count, events));
    cycles_per_event = real'(last_result_edge - first_result_edge) / real'(result_count - 1);
    $display("FIGURE event_cycles %0.2f", cycles_per_event);
    $display("FIGURE latency_cycles %0d", latency_high);
    expect_status(32'h0, "workload");
  endtask

  // two highest objects in regions 0 and 7, and ties across regions
  task automatic test_regions07();
    int previous;
    previous = result_count;
    for (int i = 0; i < object_limit; i++) begin
      fill_event(1, 3000, 60);
      put_object(0, i, 4095);
      put_object(7, OBJECTS - 1 - i, 4094 - (i % 2));
      send_event();
      fill_event(1, 3000, 60);
      put_object(7, i, 4095);
      put_object(0, OBJECTS - 1 - i, 4094);
      send_event();
      fill_event(1, 3000, 60);
      put_object(0, OBJECTS - 1 - i, 4000);
      put_object(7, i, 4000);
      send_event();
      fill_event(1, 3000, 60);
      put_object(7, i, 3001);
      put_object(0, i, 3000);
      put_object(0, (i + 1) % OBJECTS, 3000);
      send_event();
    end

    // one tie over all regions, two per region
    clear_event();
    for (int r = 0; r < region_limit; r++) begin
      put_object(r, 5, 3333);
      put_object(r, 6, 3333);
    end
    send_event();
    clear_event();
    put_object(3, 31, 2000);
    put_object(6, 30, 2000);
    put_object(7, 1, 2000);
    put_object(7, 0, 2001);
    put_object(0, 31, 1999);
    send_event();

    // few objects: the zero entries follow the global index
    clear_event();
    put_object(7, 9, 10);
    put_object(0, 2, 10);
    put_object(0, 0, 9);
    send_event();
    clear_event();
    send_event();
    core_idle(3);
    clear_event();
    put_object(7, 31, 1);
    send_event();

    // tie-heavy and near-tie events
    for (int e = 0; e < 48; e++) begin
      fill_event(0, 3, 80);
      if (e % 2 == 0) begin
        put_object(0, $urandom_range(31), 5);
        put_object(7, $urandom_range(31), 5);
      end
      send_event();
      if (e % 5 == 0) core_idle($urandom_range(3));
    end
    for (int e = 0; e < 48; e++) begin
      int base;
      base = $urandom_range(4000, 10);
      fill_event(base - 2, base, 100);
      put_object(0, $urandom_range(31), base + 1);
      put_object(7, $urandom_range(31), base + 1);
      send_event();
    end
    drain();
    if (result_count - previous != 4 * OBJECTS + 5 + 96) report_error($sformatf("%0d results", result_count - previous));
    expect_status(32'h0, "regions07");
  endtask

  // misaligned input streams
  task automatic test_align();
    int previous;

    // identical gaps on every region are legal
    schedule_clear();
    for (int e = 0; e < 4; e++) begin
      random_event();
      for (int r = 0; r < region_limit; r++) schedule_event(r, 7 * e, 7 * e + 2, 7 * e + 3, 7 * e + 6);
    end
    previous = result_count;
    schedule_play();
    drain();
    if (result_count - previous != 4) report_error("aligned events with gaps");
    expect_status(32'h0, "aligned gaps");

    // region 7 one cycle late
    schedule_clear();
    random_event();
    for (int r = 0; r < region_limit; r++) begin
      int d;
      d = r == 7 ? 1 : 0;
      schedule_event(r, d, d + 1, d + 2, d + 3);
    end
    schedule_play();
    drain();
    expect_status(32'h1, "region 7 late");
    apb_write(ADDRESS_STATUS, 32'h0);
    expect_status(32'h1, "STATUS write of zero");
    apb_write(ADDRESS_STATUS, 32'h1fe);
    expect_status(32'h1, "STATUS write of FRAME_ERR bits");
    apb_write(ADDRESS_STATUS, 32'h1);
    expect_status(32'h0, "ALIGN_ERR cleared");

    // region 0 without an event, region 4 with a gap, region 2 early and region 5 late
    schedule_clear();
    random_event();
    for (int r = 1; r < region_limit; r++) schedule_event(r, 0, 1, 2, 3);
    random_event();
    for (int r = 0; r < region_limit; r++) begin
      if (r == 4) schedule_event(r, 8, 9, 11, 12);
      else schedule_event(r, 8, 9, 10, 11);
    end
    random_event();
    for (int r = 0; r < region_limit; r++) begin
      int d;
      d = r == 2 ? -1 : r == 5 ? 2 : 0;
      schedule_event(r, 20 + d, 21 + d, 22 + d, 23 + d);
    end
    schedule_play();
    drain();
    expect_status(32'h1, "partial results");
    apb_write(ADDRESS_STATUS, 32'h1);
    expect_status(32'h0, "ALIGN_ERR cleared");

    // region 3 one event late in a back-to-back stream
    schedule_clear();
    for (int e = 0; e < 8; e++) begin
      random_event();
      for (int r = 0; r < region_limit; r++) begin
        int c;
        c = 4 * e + (r == 3 ? 4 : 0);
        schedule_event(r, c, c + 1, c + 2, c + 3);
      end
    end
    schedule_play();
    drain();
    expect_status(32'h1, "region 3 one event late");

    // near ties so that the partial merges are tested
    schedule_clear();
    for (int e = 0; e < 16; e++) begin
      workload_event();
      for (int r = 0; r < region_limit; r++) begin
        int c;
        c = 8 * e + (r == e % REGIONS ? 1 + e % 3 : 0);
        schedule_event(r, c, c + 1, c + 2, c + 3);
      end
    end
    schedule_play();
    drain();
    apb_write(ADDRESS_STATUS, 32'h1);
    expect_status(32'h0, "ALIGN_ERR cleared again");
  endtask

  // configuration change between back-to-back events, written in each core cycle of the crossing
  task automatic config_event(input int region, input bit mask_kind);
    fill_event(1, 200, 50);
    if (!mask_kind) begin
      put_object(region, 2, 12'h100);
      put_object(region, 5, 12'h0ff);
      put_object(region, 11, 12'h0ff);
      put_object(region, 24, 12'h100);
      put_object(region, 27, 12'h0ff);
      put_object(region, 30, 12'h0fe);
    end else begin
      put_object(region, 1, 3000);
      put_object(region, 9, 3001);
      put_object(region, 30, 3002);
      put_object(region, 31, 2999);
    end
  endtask

  task automatic test_config();
    logic [11:0] thresh_values [2];
    logic [31:0] mask_values [2];
    bit thresh_state [REGIONS];
    bit mask_state [REGIONS];
    thresh_values[0] = 12'h0ff;
    thresh_values[1] = 12'h100;
    mask_values[0] = 32'h0000_0200;
    mask_values[1] = 32'h4000_0002;
    for (int r = 0; r < region_limit; r++) begin
      apb_write(8'(8 * r), thresh_values[0]);
      apb_write(8'(8 * r + 4), mask_values[0]);
      thresh_state[r] = 1'b0;
      mask_state[r] = 1'b0;
    end
    core_idle(2 * CROSS_LATE);
    for (int trial = 0; trial < 64; trial++) begin
      int region;
      bit mask_kind;
      int phase;
      region = trial % REGIONS;
      mask_kind = trial / REGIONS % 2;
      phase = trial / 16;
      fork
        begin
          if (mask_kind) begin
            mask_state[region] = !mask_state[region];
            apb_write(8'(8 * region + 4), mask_values[mask_state[region]]);
          end else begin
            thresh_state[region] = !thresh_state[region];
            apb_write(8'(8 * region), thresh_values[thresh_state[region]]);
          end
        end
        begin
          int previous;
          previous = apb_completed;
          while (apb_completed == previous) begin
            config_event(region, mask_kind);
            send_event();
          end
          core_idle(phase);
          for (int e = 0; e < 4; e++) begin
            config_event(region, mask_kind);
            send_event();
          end
        end
      join
      core_idle(2 * CROSS_LATE);
    end
    drain();
    $display("configuration crossing: in the window the old value was seen up to k = %0d and the new one from k = %0d",
             cross_old_high, cross_new_low);
    for (int offset = CROSS_EARLY - 2; offset < CROSS_LATE + 2; offset++) begin
      if (!cross_covered[offset]) report_error($sformatf("no event told old from new at k = %0d", offset));
    end
    expect_status(32'h0, "configuration");
  endtask

  // framing rule and FRAME_ERR per region
  task automatic test_framing();
    for (int r = 0; r < region_limit; r++) begin
      // beat with no open event
      schedule_clear();
      random_event();
      for (int q = 0; q < region_limit; q++) schedule_event(q, 0, 1, 2, 3);
      schedule_beat(5, r, 1'b0, {8{$urandom}});
      random_event();
      for (int q = 0; q < region_limit; q++) schedule_event(q, 7, 8, 9, 10);
      schedule_play();
      drain();
      expect_status(32'h1 << (r + 1), "beat with no open event");
      apb_write(ADDRESS_STATUS, 32'h1 << (r + 1));
      expect_status(32'h0, "FRAME_ERR cleared");

      // start-of-event inside an event of one region
      schedule_clear();
      random_event();
      for (int q = 0; q < region_limit; q++) begin
        if (q == r) begin
          schedule_beat(0, q, 1'b1, {8{$urandom}});
          schedule_beat(1, q, 1'b0, {8{$urandom}});
          schedule_event(q, 2, 3, 4, 5);
        end else begin
          schedule_event(q, 2, 3, 4, 5);
        end
      end
      schedule_play();
      drain();
      expect_status(32'h1 << (r + 1), "start-of-event inside an event");
      apb_write(ADDRESS_STATUS, 32'h1 << (r + 1));
      expect_status(32'h0, "FRAME_ERR cleared");
    end

    // restart after one, two and three beats on every region
    for (int k = 1; k < beat_limit; k++) begin
      schedule_clear();
      random_event();
      for (int q = 0; q < region_limit; q++) begin
        for (int b = 0; b < k; b++) schedule_beat(b, q, b == 0, {8{$urandom}});
        schedule_event(q, k + q % 2, k + 1 + q % 2, k + 2 + q % 2, k + 3 + q % 2);
      end
      schedule_play();
      drain();
      expect_status(32'h1ff, "restart in every region");
      clear_status();
    end

    // restart at the same cycle in every region keeps them aligned
    schedule_clear();
    random_event();
    for (int q = 0; q < region_limit; q++) begin
      schedule_beat(0, q, 1'b1, {8{$urandom}});
      schedule_beat(1, q, 1'b0, {8{$urandom}});
      schedule_beat(2, q, 1'b0, {8{$urandom}});
      schedule_event(q, 3, 4, 6, 7);
    end
    schedule_play();
    drain();
    expect_status(32'h1fe, "aligned restart");
    clear_status();

    // event tail after a reset in mid-traffic
    for (int k = 0; k < 8; k++) begin
      repeat (6 + k) stream_step(1'b0);
      fork
        core_reset_pulse(8 + k % 3);
      join_none
      repeat (40) stream_step(1'b0);
      drain();
      status_wait();
      status_wait();
      begin
        logic [31:0] value;
        apb_read(ADDRESS_STATUS, value);
        $display("reset at beat %0d: STATUS %h after the tail", (6 + k) % BEATS, value);
      end
      clear_status();
    end
  endtask

  // register map
  task automatic test_apb();
    logic [31:0] value;
    logic [31:0] thresh_written [REGIONS];
    logic [31:0] mask_written [REGIONS];
    bit error;
    for (int a = 0; a < 256; a++) apb_read(8'(a), value);
    apb_read(ADDRESS_ID, value);
    if (value !== 32'd32) report_error($sformatf("ID %h", value));
    apb_write_error(ADDRESS_ID, 32'hffff_ffff, error);
    if (error) report_error("write to ID gave pslverr");
    apb_read(ADDRESS_ID, value);
    if (value !== 32'd32) report_error($sformatf("ID %h after a write", value));
    for (int r = 0; r < region_limit; r++) begin
      thresh_written[r] = $urandom;
      mask_written[r] = $urandom;
      apb_write(8'(8 * r), thresh_written[r]);
      apb_write(8'(8 * r + 4), mask_written[r]);
    end
    for (int r = 0; r < region_limit; r++) begin
      apb_read(8'(8 * r), value);
      if (value !== {20'h0, thresh_written[r][11:0]}) report_error($sformatf("THRESH_%0d %h", r, value));
      apb_read(8'(8 * r + 4), value);
      if (value !== mask_written[r]) report_error($sformatf("MASK_%0d %h", r, value));
    end
    for (int a = 0; a < 256; a++) begin
      if (!address_mapped(8'(a))) begin
        apb_write_error(8'(a), $urandom, error);
        if (!error) report_error($sformatf("no pslverr on a write to %h", a));
      end
    end
    for (int a = 0; a < 256; a++) apb_read(8'(a), value);
    apb_write_error(ADDRESS_STATUS, 32'hffff_ffff, error);
    if (error) report_error("write to STATUS gave pslverr");
    for (int r = 0; r < region_limit; r++) begin
      apb_write(8'(8 * r), 32'hffff_ffff);
      apb_write(8'(8 * r + 4), 32'hffff_ffff);
    end
    for (int a = 0; a < 8'h48; a++) apb_read(8'(a), value);

    // each region takes its own registers
    for (int r = 0; r < region_limit; r++) begin
      apb_write(8'(8 * r), 100 + 10 * r);
      apb_write(8'(8 * r + 4), 32'h1 << (3 * r + 1));
    end
    core_idle(2 * CROSS_LATE);
    for (int e = 0; e < 24; e++) begin
      clear_event();
      for (int r = 0; r < region_limit; r++) begin
        put_object(r, (e + r) % OBJECTS, 100 + 10 * r);
        put_object(r, (e + r + 7) % OBJECTS, 99 + 10 * r + (e % 3 == 0 ? 80 : 0));
        put_object(r, 3 * r + 1, 4000 - r);
        put_object(r, (3 * r + 2) % OBJECTS, 100 + 10 * (REGIONS - 1 - r));
      end
      send_event();
      if (e % 2 == 0) begin
        random_event();
        send_event();
      end
    end
    drain();
    for (int r = 0; r < region_limit; r++) begin
      apb_write(8'(8 * r), 0);
      apb_write(8'(8 * r + 4), 0);
    end
    for (int a = 0; a < 8'h48; a += 4) apb_read(8'(a), value);
    expect_status(32'h0, "register map");
  endtask

  // core reset alone in mid-traffic
  task automatic test_reset_core();
    apb_write(8'h08, 50);
    apb_write(8'h34, 32'h0000_f00f);
    core_idle(2 * CROSS_LATE);
    for (int k = 0; k < 12; k++) begin
      bit resync;
      bit early;
      resync = k % 3 != 2;
      early = k % 3 == 1;
      fork
        begin
          repeat (8 + k) stream_step(1'b0);
          fork
            core_reset_pulse(8);
          join_none
          // the link keeps sending while the core is in reset
          while (port_takes_next()) stream_step(1'b0);
          while (!port_takes_next() && !(early && port_takes_after())) stream_step(1'b0);
          if (resync) begin
            for (int e = 0; e < 6 * BEATS; e++) stream_step(e == 0);
          end else begin
            repeat (6 * BEATS) stream_step(1'b0);
          end
        end
        begin
          logic [31:0] value;
          if (k % 4 == 1) apb_write(8'h18, 12'(20 * k));
          if (k % 4 == 2) apb_write(ADDRESS_STATUS, 32'h1ff);
          if (k % 4 == 3) apb_read(ADDRESS_STATUS, value);
        end
      join
      drain();
      status_wait();
      clear_status();
    end
    apb_write(8'h08, 0);
    apb_write(8'h34, 0);
    apb_write(8'h18, 0);
  endtask

  // APB transfers at the end of a reset: one held through it, or one set up in its last cycle
  task automatic apb_access_at_release(input bit held, input logic [7:0] address, output logic [31:0] value);
    if (held) begin
      do begin
        @(posedge clk_apb);
        #1;
      end while (apb_sync2);
    end else begin
      do begin
        @(posedge clk_apb);
        #1;
      end while (!(apb_sync1 && !apb_sync2));
    end
    apb_read(address, value);
    if (apb_edges != apb_release_edge + 2) begin
      report_error($sformatf("transfer after the APB reset completed %0d edges after B", apb_edges - apb_release_edge));
    end
  endtask

  // APB reset alone, released in each core cycle of an APB cycle
  task automatic test_reset_apb();
    for (int k = 0; k < 14; k++) begin
      bit stop;
      stop = 1'b0;
      apb_write(8'h10, 77);
      fork
        begin
          while (!stop) stream_step(1'b0);
        end
        begin
          logic [31:0] value;
          fork
            apb_reset_pulse(0.5 + real'(k) * core_period);
          join_none
          apb_access_at_release(k % 2 == 0, k % 4 < 2 ? 8'h10 : ADDRESS_STATUS, value);
          if (k % 4 < 2 && value !== 0) report_error($sformatf("THRESH_2 %h after an APB reset", value));
          apb_write(8'h10, 12'(77 + k));
          apb_write(8'h2c, 32'h0100_0000 << (k % 8));
          apb_idle(4);
          apb_write(8'h2c, 32'h0);
          apb_idle(2);
          stop = 1'b1;
        end
        begin
          // a framing error that crosses to the APB side near the release
          @(negedge rst_apb_n);
          #(8.0 * apb_half - real'(k % 7) * core_period);
          stray_region = k % REGIONS;
        end
      join
      drain();
      status_wait();
      begin
        logic [31:0] value;
        apb_read(ADDRESS_STATUS, value);
        apb_read(8'h10, value);
        if (value !== 12'(77 + k)) report_error($sformatf("THRESH_2 %h", value));
      end
      clear_status();
    end
    // a configuration write that completes at the last edge before the reset is overwritten
    for (int k = 0; k < 2; k++) begin
      logic [31:0] value;
      fork
        apb_write(8'h10 + 8'(8 * k), 12'h123);
        begin
          @(apb_setup);
          rst_apb_n = 1'b0;
          #(8.0 * apb_half);
          rst_apb_n = 1'b1;
        end
      join
      wait_apb_ready();
      apb_read(8'h10 + 8'(8 * k), value);
      if (value !== 0) report_error($sformatf("write before the APB reset left %h", value));
      repeat (8) begin
        random_event();
        send_event();
      end
    end
    apb_write(8'h10, 0);
  endtask

  // both resets together, each at its minimum length
  task automatic test_reset_both();
    apb_write(8'h28, 33);
    for (int k = 0; k < 13; k++) begin
      bit stop;
      stop = 1'b0;
      fork
        begin
          repeat (4 + k) stream_step(1'b0);
          while (!stop) begin
            if (!port_takes_next()) begin
              while (!port_takes_next()) stream_step(1'b0);
              for (int e = 0; e < 4 * beat_limit; e++) stream_step(e == 0);
            end else begin
              stream_step(1'b0);
            end
          end
        end
        begin
          logic [31:0] value;
          @(posedge clk_apb);
          #(0.5 + real'(k) * core_period);
          fork
            begin
              rst_apb_n = 1'b0;
              rst_core_n = 1'b0;
              #(8.0 * core_period);
              rst_core_n = 1'b1;
              #(8.0 * apb_half - 8.0 * core_period);
              rst_apb_n = 1'b1;
            end
          join_none
          apb_access_at_release(k % 2 == 1, ADDRESS_STATUS, value);
          apb_write(8'h28, 12'(33 + k));
          apb_read(8'h28, value);
          if (value !== 12'(33 + k)) report_error($sformatf("THRESH_5 %h", value));
          apb_idle(6);
          stop = 1'b1;
        end
      join
      drain();
      clear_status();
    end
    apb_write(8'h28, 0);
  endtask

  // STATUS clear against a new error, and resets of one side
  task automatic test_status();
    int pattern [16];
    real saved_half;

    // a clear that meets a continuous error: the set wins, read with a fast APB clock
    saved_half = apb_half;
    apb_half = 0.65;
    apb_idle(4);
    for (int trial = 0; trial < 24; trial++) begin
      int region;
      bit stop;
      region = trial % REGIONS;
      stop = 1'b0;
      fork
        begin
          while (!stop) begin
            for (int r = 0; r < region_limit; r++) begin
              next_valid[r] = r == region;
              next_sof[r] = 1'b0;
              next_data[r] = {8{$urandom}};
            end
            drive_cycle();
          end
        end
        begin
          logic [31:0] value;
          #(40.0 * core_period + real'($urandom_range(100)) / 100.0 * core_period);
          fork
            apb_write(ADDRESS_STATUS, 32'h1ff);
          join_none
          for (int i = 0; i < 12; i++) begin
            apb_read(ADDRESS_STATUS, value);
            if (i > 1 && !value[region + 1]) report_error($sformatf("FRAME_ERR[%0d] lost to a clear", region));
          end
          stop = 1'b1;
        end
      join
      clear_status();
    end
    apb_half = saved_half;
    apb_idle(4);

    // one error swept across the cycle of the clear
    for (int j = 0; j < 16; j++) begin
      int region;
      logic [31:0] value;
      region = j % REGIONS;
      fork
        apb_write(ADDRESS_STATUS, 32'h1 << (region + 1));
        begin
          real write_time;
          longint target;
          @(apb_setup);
          write_time = apb_setup_time + 3.0 * apb_half;
          target = core_edges + longint'((write_time - $realtime) / core_period) + 1 + j - 8;
          while (core_edges + 1 < target) core_idle(1);
          clear_event();
          schedule_clear();
          schedule_beat(0, region, 1'b0, '0);
          schedule_play();
        end
      join
      drain();
      status_wait();
      apb_read(ADDRESS_STATUS, value);
      pattern[j] = value[region + 1];
      clear_status();
    end
    begin
      int changes;
      changes = 0;
      for (int j = 1; j < 16; j++) if (pattern[j] != pattern[j-1]) changes++;
      $display("error swept across a clear: %p", pattern);
      if (changes != 1 || pattern[0] != 0) report_error("error against clear is not one clean step");
    end

    // APB reset after an odd number of clears keeps an error that was not cleared
    for (int clears = 1; clears <= 4; clears++) begin
      schedule_clear();
      random_event();
      for (int q = 0; q < region_limit; q++) schedule_event(q, q == 6 ? 1 : 0, q == 6 ? 2 : 1, q == 6 ? 3 : 2, q == 6 ? 4 : 3);
      schedule_beat(10, 2, 1'b0, '0);
      schedule_beat(10, 5, 1'b0, '0);
      schedule_play();
      drain();
      expect_status(32'h49, "errors previous the clears");
      for (int c = 0; c < clears; c++) begin
        apb_write(ADDRESS_STATUS, 32'h8);
        expect_status(32'h41, "after a clear");
        schedule_clear();
        schedule_beat(0, 2, 1'b0, '0);
        schedule_play();
        expect_status(32'h49, "new error after the clear");
      end
      apb_reset_pulse(1.0 + real'(clears) * 1.3);
      wait_apb_ready();
      expect_status(32'h49, $sformatf("APB reset after %0d clears", clears));
      status_wait();
      expect_status(32'h49, "later");
      clear_status();
    end

    // a STATUS write that completes at the last edge before an APB reset is carried out
    for (int trial = 0; trial < 4; trial++) begin
      schedule_clear();
      schedule_beat(0, trial, 1'b0, '0);
      schedule_beat(0, trial + 4, 1'b0, '0);
      schedule_play();
      expect_status((32'h1 << (trial + 1)) | (32'h1 << (trial + 5)), "errors before the write");
      fork
        apb_write(ADDRESS_STATUS, 32'h1 << (trial + 1));
        begin
          @(apb_setup);
          rst_apb_n = 1'b0;
          #(8.0 * apb_half);
          rst_apb_n = 1'b1;
        end
      join
      wait_apb_ready();
      expect_status(32'h1 << (trial + 5), "STATUS write just before an APB reset");
      clear_status();
    end

    // core reset alone gives no phantom clear
    for (int clears = 1; clears <= 6; clears++) begin
      apb_write(ADDRESS_STATUS, 32'h1ff);
      status_wait();
      core_reset_pulse(8);
      while (!port_takes_next()) core_idle(1);
      core_idle(clears - 1);
      schedule_clear();
      schedule_beat(0, 4, 1'b0, '0);
      schedule_play();
      drain();
      status_wait();
      status_wait();
      expect_status(32'h20, $sformatf("error after a core reset following %0d clears", clears));
      if (clears % 2 == 1) apb_write(ADDRESS_STATUS, 32'h1ff);
      clear_status();
    end
  endtask

  // random mix
  task automatic test_random();
    bit stop;
    int steps;
    stop = 1'b0;
    junk_sof = 1'b1;
    steps = 1200;
    fork
      begin
        for (int step = 0; step < steps; step++) begin
          int action;
          action = $urandom_range(99);
          if (action < 55) begin
            random_event();
            send_event();
          end else if (action < 65) begin
            random_event();
            schedule_clear();
            for (int r = 0; r < region_limit; r++) begin
              int c;
              c = $urandom_range(2);
              schedule_event(r, c, c + 1 + $urandom_range(1), c + 3 + $urandom_range(1), c + 5);
            end
            schedule_play();
          end else if (action < 75) begin
            int gap;
            random_event();
            gap = $urandom_range(2);
            schedule_clear();
            for (int r = 0; r < region_limit; r++) schedule_event(r, 0, 1 + gap, 2 + gap, 3 + 2 * gap);
            schedule_play();
          end else if (action < 82) begin
            core_idle($urandom_range(6, 1));
          end else if (action < 90) begin
            schedule_clear();
            for (int r = 0; r < region_limit; r++) begin
              if ($urandom_range(3) == 0) schedule_beat($urandom_range(3), r, 1'($urandom), {8{$urandom}});
            end
            schedule_play();
          end else if (action < 97) begin
            repeat ($urandom_range(12, 1)) stream_step(1'b0);
          end else begin
            fork
              core_reset_pulse($urandom_range(12, 8));
            join_none
            repeat ($urandom_range(24, 4)) stream_step(1'b0);
            while (!port_takes_next()) stream_step(1'b0);
            stream_step(1'b1);
            repeat (BEATS - 1) stream_step(1'b0);
          end
        end
        stop = 1'b1;
      end
      begin
        while (!stop) begin
          int action;
          int region;
          logic [31:0] value;
          action = $urandom_range(99);
          region = $urandom_range(REGIONS - 1);
          if (action < 30) apb_write(8'(8 * region), $urandom_range(1) ? $urandom_range(4) : $urandom_range(4095));
          else if (action < 50) apb_write(8'(8 * region + 4), $urandom_range(1) ? $urandom : 32'h1 << $urandom_range(31));
          else if (action < 55) apb_write(8'(8 * region), 0);
          else if (action < 60) apb_write(8'(8 * region + 4), 0);
          else if (action < 75) apb_read(ADDRESS_STATUS, value);
          else if (action < 85) apb_write(ADDRESS_STATUS, $urandom);
          else if (action < 95) apb_read(8'($urandom), value);
          else apb_idle($urandom_range(5));
        end
      end
    join
    drain();
  endtask

  // main sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int r = 0; r < region_limit; r++) pin_valid[r] = 1'b0;

    // both resets at their minimum length from the start
    fork
      begin
        repeat (2) @(negedge clk_core);
        #(8.0 * core_period);
        rst_core_n = 1'b1;
      end
      begin
        @(posedge clk_apb);
        #(0.3);
        #(8.0 * apb_half);
        rst_apb_n = 1'b1;
      end
      begin
        repeat (6) @(posedge clk_core);
        core_checking = 1'b1;
      end
      begin
        repeat (2) @(posedge clk_apb);
        apb_checking = 1'b1;
      end
    join
    wait_apb_ready();
    core_idle(4 * CROSS_LATE);

    case (test_name)
      "workload": test_workload();
      "regions07": test_regions07();
      "align": test_align();
      "config": test_config();
      "framing": test_framing();
      "apb": test_apb();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_both": test_reset_both();
      "status": test_status();
      "random": test_random();
      default: bench_error($sformatf("unknown test %s", test_name));
    endcase
    drain();
    apb_idle(2);
    finish_run();
  end

  task automatic finish_run();
    $display("run %s seed %0d: %0d results, %0d core cycles and %0d APB cycles checked, %0d exact and %0d partial STATUS reads",
             test_name, seed, result_count, checked_cycles, apb_checked_cycles, status_reads_exact, status_reads_loose);
    if (result_count > 0 && (latency_low != LATENCY || latency_high != LATENCY)) begin
      bench_error($sformatf("latency %0d to %0d, expected %0d", latency_low, latency_high, LATENCY));
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", error_count);
    end
    $finish;
  endtask

  // watchdog
  initial begin
    real limit;
    if (!$value$plusargs("watchdog_ns=%f", limit)) limit = watchdog_ns;
    #(limit);
    report_error("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
