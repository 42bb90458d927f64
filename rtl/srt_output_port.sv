module srt_output_port (
  input  logic         clock,
  input  logic         reset_n,
  input  logic [319:0] tree_data,
  input  logic         tree_valid,
  output logic [319:0] res_data,
  output logic         res_valid
);

  logic accept;

  // zeros while not valid, also for lists still in flight when reset arrives
  assign accept = reset_n & tree_valid;

  always_ff @(posedge clock) begin
    res_data <= accept ? tree_data : 320'd0;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= tree_valid;
    end
  end

endmodule
