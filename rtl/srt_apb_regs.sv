module srt_apb_regs #(
  parameter int OBJECTS = 32
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             psel,
  input  logic             penable,
  input  logic             pwrite,
  input  logic [7:0]       paddr,
  input  logic [31:0]      pwdata,
  output logic [31:0]      prdata,
  output logic             pready,
  output logic             pslverr,
  output logic [7:0][11:0] threshold,
  output logic [7:0][31:0] mask,
  input  logic [8:0]       status,
  output logic [8:0]       clear_mask,
  output logic             clear_toggle
);

  localparam logic [7:0] ID_ADDRESS = 8'h40;
  localparam logic [7:0] STATUS_ADDRESS = 8'h44;

  logic        access;
  logic        write;
  logic        read;
  logic [2:0]  region;
  logic        config_hit;
  logic        threshold_hit;
  logic        mask_hit;
  logic        id_hit;
  logic        status_hit;
  logic [31:0] read_value;

  // address decode, THRESH_r at 8r and MASK_r at 8r + 4
  assign region = paddr[5:3];
  assign config_hit = (paddr[7:6] == 2'b00) & (paddr[1:0] == 2'b00);
  assign threshold_hit = config_hit & ~paddr[2];
  assign mask_hit = config_hit & paddr[2];
  assign id_hit = paddr == ID_ADDRESS;
  assign status_hit = paddr == STATUS_ADDRESS;

  // access phase, never while the block is in reset
  assign pready = reset_n;
  assign access = psel & penable & reset_n;
  assign write = access & pwrite;
  assign read = access & ~pwrite;
  assign pslverr = access & ~(config_hit | id_hit | status_hit);

  always_comb begin
    read_value = '0;
    if (threshold_hit) begin
      read_value[11:0] = threshold[region];
    end
    if (mask_hit) begin
      read_value = mask[region];
    end
    if (id_hit) begin
      read_value[7:0] = 8'(OBJECTS);
    end
    if (status_hit) begin
      read_value[8:0] = status;
    end
  end

  assign prdata = read ? read_value : 32'd0;

  // configuration registers
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      threshold <= '0;
    end else if (write & threshold_hit) begin
      threshold[region] <= pwdata[11:0];
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      mask <= '0;
    end else if (write & mask_hit) begin
      mask[region] <= pwdata;
    end
  end

  // status clear request, mask and toggle change together
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      clear_mask <= '0;
      clear_toggle <= 1'b0;
    end else if (write & status_hit) begin
      clear_mask <= pwdata[8:0];
      clear_toggle <= ~clear_toggle;
    end
  end

endmodule
