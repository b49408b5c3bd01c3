// Westbury pixel tile

module westbury_tile (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [2:0]  tile_index,

    // chain from the west neighbour
    input  wire        chain_in_valid,
    input  wire [1:0]  chain_in_kind,
    input  wire        chain_in_last,
    input  wire [27:0] chain_in_pos,
    input  wire [95:0] chain_in_data,

    // chain to the east neighbour
    output wire        chain_out_valid,
    output wire [1:0]  chain_out_kind,
    output wire        chain_out_last,
    output wire [27:0] chain_out_pos,
    output wire [95:0] chain_out_data,

    // component result
    output wire        result_valid,
    output wire        result_kill,
    output wire [31:0] result_data,

    // scan
    input  wire        scan_en,
    input  wire [1:0]  scan_in,
    output wire [1:0]  scan_out
);

`include "westbury_defs.vh"

    localparam [1:0] KIND_COMPONENT = 2'd3;

    // register the delivered reset once
    reg reset_n;

    always @(posedge clk)
        reset_n <= rst_n;

    // register the chain at both edges
    reg        west_valid;
    reg [1:0]  west_kind;
    reg        west_last;
    reg [27:0] west_pos;
    reg [95:0] west_data;

    reg        east_valid;
    reg [1:0]  east_kind;
    reg        east_last;
    reg [27:0] east_pos;
    reg [95:0] east_data;

    always @(posedge clk) begin
        if (!reset_n) begin
            west_valid <= 1'b0;
            east_valid <= 1'b0;
        end else begin
            west_valid <= chain_in_valid;
            east_valid <= west_valid;
        end
    end

    always @(posedge clk) begin
        west_kind <= chain_in_kind;
        west_last <= chain_in_last;
        west_pos <= chain_in_pos;
        west_data <= chain_in_data;
        east_kind <= west_kind;
        east_last <= west_last;
        east_pos <= west_pos;
        east_data <= west_data;
    end

    assign chain_out_valid = east_valid;
    assign chain_out_kind = east_kind;
    assign chain_out_last = east_last;
    assign chain_out_pos = east_pos;
    assign chain_out_data = east_data;

    // divide path, group state and attribute engine
    wire        group_valid;
    wire [31:0] group_b1;
    wire [31:0] group_b2;
    wire        group_kill;

    wire [31:0] first_b1;
    wire        first_read;
    wire        first_release;
    wire [31:0] second_b2;
    wire        second_kill;
    wire        second_read;
    wire        second_release;

    divide_engine u_divide (
        .clk         (clk),
        .rst_n       (reset_n),
        .test_enable (scan_en),
        .tile_index  (tile_index),
        .row_valid   (west_valid),
        .row_kind    (west_kind),
        .row_pos     (west_pos),
        .row_data    (west_data),
        .group_valid (group_valid),
        .group_b1    (group_b1),
        .group_b2    (group_b2),
        .group_kill  (group_kill)
    );

    group_state #(
        .DEPTH (TILE_GROUPS)
    ) u_groups (
        .clk            (clk),
        .rst_n          (reset_n),
        .write_valid    (group_valid),
        .write_b1       (group_b1),
        .write_b2       (group_b2),
        .write_kill     (group_kill),
        .first_read     (first_read),
        .first_release  (first_release),
        .first_b1       (first_b1),
        .second_read    (second_read),
        .second_release (second_release),
        .second_b2      (second_b2),
        .second_kill    (second_kill)
    );

    attribute_engine #(
        .PIPES (ATTR_PIPES)
    ) u_attribute (
        .clk            (clk),
        .rst_n          (reset_n),
        .test_enable    (scan_en),
        .row_valid      (west_valid & (west_kind == KIND_COMPONENT)),
        .row_last       (west_last),
        .row_data       (west_data),
        .first_b1       (first_b1),
        .first_read     (first_read),
        .first_release  (first_release),
        .second_b2      (second_b2),
        .second_kill    (second_kill),
        .second_read    (second_read),
        .second_release (second_release),
        .result_valid   (result_valid),
        .result_kill    (result_kill),
        .result_data    (result_data)
    );

    // chains are stitched after placement
    assign scan_out = 2'b00;

endmodule
