module srt_input_port (
  input  logic         clock,
  input  logic         reset_n,
  input  logic [255:0] link_data,
  input  logic         link_valid,
  input  logic         link_sof,
  output logic [255:0] port_data,
  output logic         port_valid,
  output logic         port_sof
);

  always_ff @(posedge clock) begin
    port_data <= link_data;
    port_sof <= link_sof;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= link_valid;
    end
  end

endmodule
