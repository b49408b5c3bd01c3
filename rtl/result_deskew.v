// Result deskew

module result_deskew (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [7:0]   result_valid,
    input  wire [7:0]   result_kill,
    input  wire [255:0] result_data,

    output wire         row_valid,
    output wire [7:0]   row_kill,
    output wire [255:0] row_data
);

    // delay lane i by 2(7 - i) stages so all lanes meet tile 7's
    genvar i;
    genvar k;
    generate
        for (i = 0; i < 7; i = i + 1) begin : g_lane
            localparam integer DEPTH = 2 * (7 - i);

            wire [32:0] stage_data [0:DEPTH];
            wire        stage_valid [0:DEPTH-1];

            assign stage_data[0] = {result_kill[i], result_data[32*i +: 32]};
            assign stage_valid[0] = result_valid[i];

            for (k = 1; k <= DEPTH; k = k + 1) begin : g_stage
                wire       stage_clk;
                reg [32:0] data;

                clock_gate u_gate (
                    .clk         (clk),
                    .enable      (stage_valid[k - 1] | ~rst_n),
                    .test_enable (scan_en),
                    .gated_clk   (stage_clk)
                );

                always @(posedge stage_clk)
                    data <= stage_data[k - 1];

                assign stage_data[k] = data;

                // The last stage needs no valid, since tile 7 gives it.
                if (k < DEPTH) begin : g_valid
                    reg valid;

                    always @(posedge clk) begin
                        if (!rst_n)
                            valid <= 1'b0;
                        else
                            valid <= stage_valid[k - 1];
                    end

                    assign stage_valid[k] = valid;
                end
            end

            assign row_kill[i] = stage_data[DEPTH][32];
            assign row_data[32*i +: 32] = stage_data[DEPTH][31:0];
        end
    endgenerate

    assign row_valid = result_valid[7];
    assign row_kill[7] = result_kill[7];
    assign row_data[255:224] = result_data[255:224];

endmodule
