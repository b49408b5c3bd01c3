// Unknowns on the top's control outputs

`timescale 1ps / 1ps

module xprop_tb;
  localparam int CLK_HALF = 444;
  localparam int CFG_HALF = 2500;
  localparam int CYCLES = 400;

  logic clk = 1'b0, cfg_clk = 1'b0;
  logic rst_n = 1'b0, cfg_rst_n = 1'b0;
  logic setup_valid = 1'b0;
  logic [3:0] setup_slot = '0;
  logic [4:0] setup_row = '0;
  logic [95:0] setup_data = '0;
  logic quad_valid = 1'b0;
  logic [13:0] quad_x0 = '0, quad_y0 = '0, quad_x1 = '0, quad_y1 = '0;
  logic [3:0] quad_cov0 = '0, quad_cov1 = '0, quad_slot = '0;
  logic attr_ready = 1'b1;
  logic reg_req = 1'b0, reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic scan_en = 1'b0;
  logic [20:0] scan_in = '0;
  wire setup_ready, quad_ready, attr_valid, attr_last, reg_ack;
  wire [255:0] attr_data;
  wire [7:0] attr_mask;
  wire [3:0] attr_slot;
  wire [4:0] attr_comp;
  wire [31:0] reg_rdata;
  wire [20:0] scan_out;

  westbury dut (.*);

  always #CLK_HALF clk = ~clk;
  always #CFG_HALF cfg_clk = ~cfg_clk;

  // Check every clk cycle once both resets are released
  logic checking = 1'b0;
  int checked = 0, misses = 0;
  always @(negedge clk) begin
    if (checking) begin
      checked++;
      if ($isunknown({setup_ready, quad_ready, attr_valid, attr_last, attr_mask, reg_ack})) begin
        misses++;
        if (misses <= 10)
          $display("%0t ps: setup_ready %b quad_ready %b attr_valid %b attr_last %b attr_mask %b reg_ack %b",
                   $time, setup_ready, quad_ready, attr_valid, attr_last, attr_mask, reg_ack);
      end
    end
  end

  // Write one setup row when the block takes it
  task automatic setup_write(input logic [3:0] slot, input logic [4:0] row, input logic [95:0] data);
    @(posedge clk);
    setup_valid <= 1'b1;
    setup_slot <= slot;
    setup_row <= row;
    setup_data <= data;
    do @(posedge clk); while (setup_ready !== 1'b1);
    setup_valid <= 1'b0;
  endtask

  // Offer one quad group until it is taken
  task automatic quad_send(input logic [13:0] x, input logic [13:0] y, input logic [3:0] slot);
    @(posedge clk);
    quad_valid <= 1'b1;
    quad_x0 <= x;
    quad_y0 <= y;
    quad_cov0 <= 4'hf;
    quad_x1 <= x + 14'd2;
    quad_y1 <= y;
    quad_cov1 <= 4'h5;
    quad_slot <= slot;
    do @(posedge clk); while (quad_ready !== 1'b1);
    quad_valid <= 1'b0;
  endtask

  initial begin
    $display("xprop: reset, then %0d clk cycles of traffic", CYCLES);
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge cfg_clk);
    cfg_rst_n <= 1'b1;
    @(posedge clk);
    @(posedge clk);
    checking <= 1'b1;

    // Load a slot with one component, and send groups
    fork
      begin
        setup_write(4'd0, 5'd0, {32'h3f800000, 32'h00000000, 32'h00000000});
        setup_write(4'd0, 5'd1, {32'h00000000, 32'h3f800000, 32'h00000000});
        setup_write(4'd0, 5'd2, {32'h3f800000, 32'h00000000, 32'h00000000});
        setup_write(4'd0, 5'd3, {32'h40000000, 32'h3f800000, 32'h3f800000});
        quad_send(14'd4, 14'd8, 4'd0);
        quad_send(14'd6, 14'd8, 4'd0);
      end
      begin
        // Read STATUS through the register port
        @(posedge cfg_clk);
        reg_addr <= 8'h04;
        reg_req <= 1'b1;
        wait (reg_ack === 1'b1);
        @(posedge cfg_clk);
        reg_req <= 1'b0;
        wait (reg_ack === 1'b0);
      end
      begin
        // Stall the output port now and then
        repeat (CYCLES / 4) begin
          repeat (3) @(posedge clk);
          attr_ready <= ~attr_ready;
        end
        attr_ready <= 1'b1;
      end
    join_any

    repeat (CYCLES) @(posedge clk);
    if (misses) begin
      $display("FAIL xprop: %0d of %0d cycles with an unknown control output", misses, checked);
      $fatal(1);
    end
    $display("PASS xprop: %0d cycles, no unknown control output", checked);
    $finish;
  end
endmodule
