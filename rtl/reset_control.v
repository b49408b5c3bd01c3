// Reset control

module reset_control (
    input  wire clk,
    input  wire rst_n,
    output reg  tile_rst_n,
    output reg  strip_rst_n,
    output wire accept_enable
);

    reg [1:0] stretch;

    // stretch a low sample to four clocks
    always @(posedge clk) begin
        if (!rst_n)
            stretch <= 2'd3;
        else if (stretch != 2'd0)
            stretch <= stretch - 2'd1;
    end

    // The tile registers its pin once, so the strip takes one more stage
    // here and both leave reset at the same edge.
    always @(posedge clk) begin
        tile_rst_n <= rst_n & (stretch == 2'd0);
        strip_rst_n <= tile_rst_n;
    end

    // The ready flops, attr_valid, coefficient writes and the register
    // acknowledge sample the pin directly, so nothing is taken between
    // the first low sample and the delivered reset.
    assign accept_enable = rst_n & tile_rst_n;

endmodule
