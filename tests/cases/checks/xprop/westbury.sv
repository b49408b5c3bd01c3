// Top with an unreset valid flag

module westbury (
  input logic clk, rst_n, cfg_clk, cfg_rst_n,
  input logic setup_valid, output logic setup_ready,
  input logic [3:0] setup_slot, input logic [4:0] setup_row, input logic [95:0] setup_data,
  input logic quad_valid, output logic quad_ready,
  input logic [13:0] quad_x0, quad_y0, input logic [3:0] quad_cov0,
  input logic [13:0] quad_x1, quad_y1, input logic [3:0] quad_cov1, input logic [3:0] quad_slot,
  output logic attr_valid, input logic attr_ready, output logic [255:0] attr_data, output logic [7:0] attr_mask,
  output logic [3:0] attr_slot, output logic [4:0] attr_comp, output logic attr_last,
  input logic reg_req, reg_write, input logic [7:0] reg_addr, input logic [31:0] reg_wdata,
  output logic reg_ack, output logic [31:0] reg_rdata,
  input logic scan_en, input logic [20:0] scan_in, output logic [20:0] scan_out);

  logic pending;

  always_ff @(posedge clk) begin
    setup_ready <= rst_n;
    quad_ready <= rst_n;
    attr_mask <= rst_n ? quad_cov0 : '0;
    attr_last <= 1'b0;
    // The valid flag toggles from its power-up value, which reset never sets.
    pending <= pending ^ quad_valid;
    attr_valid <= pending;
  end

  always_ff @(posedge cfg_clk) reg_ack <= cfg_rst_n & reg_req;

  assign attr_data = '0;
  assign attr_slot = '0;
  assign attr_comp = '0;
  assign reg_rdata = '0;
  assign scan_out = '0;
endmodule
