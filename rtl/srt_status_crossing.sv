module srt_status_crossing (
  input  logic       core_clock,
  input  logic       core_reset_n,
  input  logic [7:0] capture_valid,
  input  logic [7:0] frame_error,
  input  logic       apb_clock,
  input  logic [8:0] clear_mask,
  input  logic       clear_toggle,
  output logic [8:0] apb_status
);

  logic       align_error;
  logic       toggle_sample;
  logic       toggle_history;
  logic       clear_request;
  logic [8:0] status_set;
  logic [8:0] status_clear;
  logic [8:0] status;

  // lists out of step across the regions
  assign align_error = (|capture_valid) & ~(&capture_valid);
  assign status_set = {frame_error, align_error};

  // clear toggle, tracked without reset so that a core reset makes no request
  srt_sync u_toggle_sync (
    .clock    (core_clock),
    .data_in  (clear_toggle),
    .data_out (toggle_sample)
  );

  always_ff @(posedge core_clock) begin
    toggle_history <= toggle_sample;
  end

  // the mask settled in clk_apb before the toggle changed
  assign clear_request = toggle_sample ^ toggle_history;
  assign status_clear = clear_mask & {9{clear_request}};

  // sticky bits, a set wins over a clear in the same cycle
  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // read synchronizers
  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_read
    srt_sync u_sync (
      .clock    (apb_clock),
      .data_in  (status[bit_index]),
      .data_out (apb_status[bit_index])
    );
  end

endmodule
