// Attribute component engine

module attribute_engine #(
    parameter integer PIPES = 2
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,

    // component row in the west register: (v0, d1, d2)
    input  wire        row_valid,
    input  wire        row_last,
    input  wire [95:0] row_data,

    // group state
    input  wire [31:0] first_b1,
    output wire        first_read,
    output wire        first_release,
    input  wire [31:0] second_b2,
    input  wire        second_kill,
    output wire        second_read,
    output wire        second_release,

    // result at the south edge
    output reg         result_valid,
    output reg         result_kill,
    output reg  [31:0] result_data
);

    // split the row
    wire [31:0] v0 = row_data[31:0];
    wire [31:0] d1 = row_data[63:32];
    wire [31:0] d2 = row_data[95:64];

    // second FMA, five clocks after the first
    wire        second_valid;
    wire        second_last;
    wire [31:0] second_d2;
    wire [31:0] partial;

    // finished component
    wire        done_valid;
    wire        done_kill;
    wire [31:0] done_data;

    // read and release the group state
    assign first_read = row_valid;
    assign first_release = row_valid & row_last;
    assign second_read = second_valid;
    assign second_release = second_valid & second_last;

    generate
        if (PIPES >= 2) begin : two_pipes
            // first FMA on pipeline 0, with the row's last flag and d2 alongside
            wire [32:0] first_tag;

            fma32 #(
                .TAG_WIDTH (33)
            ) u_first (
                .clk         (clk),
                .rst_n       (rst_n),
                .test_enable (test_enable),
                .in_valid    (row_valid),
                .in_a        (first_b1),
                .in_b        (d1),
                .in_c        (v0),
                .in_tag      ({row_last, d2}),
                .out_valid   (second_valid),
                .out_result  (partial),
                .out_tag     (first_tag)
            );

            assign second_last = first_tag[32];
            assign second_d2 = first_tag[31:0];

            // second FMA on pipeline 1, with the kill flag alongside
            fma32 #(
                .TAG_WIDTH (1)
            ) u_second (
                .clk         (clk),
                .rst_n       (rst_n),
                .test_enable (test_enable),
                .in_valid    (second_valid),
                .in_a        (second_b2),
                .in_b        (second_d2),
                .in_c        (partial),
                .in_tag      (second_kill),
                .out_valid   (done_valid),
                .out_result  (done_data),
                .out_tag     (done_kill)
            );
        end else begin : one_pipe
            // Both FMAs share pipeline 0. First FMAs arrive on even clocks of
            // the frame, so a second FMA, five clocks later, finds it free.
            // The tag marks the second pass and carries the last flag on the
            // first pass and the kill flag on the second.
            wire        pipe_valid;
            wire [33:0] pipe_tag;

            fma32 #(
                .TAG_WIDTH (34)
            ) u_pipe (
                .clk         (clk),
                .rst_n       (rst_n),
                .test_enable (test_enable),
                .in_valid    (row_valid | second_valid),
                .in_a        (second_valid ? second_b2 : first_b1),
                .in_b        (second_valid ? second_d2 : d1),
                .in_c        (second_valid ? partial : v0),
                .in_tag      ({second_valid, (second_valid ? second_kill : row_last), d2}),
                .out_valid   (pipe_valid),
                .out_result  (partial),
                .out_tag     (pipe_tag)
            );

            assign second_valid = pipe_valid & ~pipe_tag[33];
            assign second_last = pipe_tag[32];
            assign second_d2 = pipe_tag[31:0];
            assign done_valid = pipe_valid & pipe_tag[33];
            assign done_kill = pipe_tag[32];
            assign done_data = partial;

            // Assertions wait for the first reset, because gate-level runs
            // start from random state. The flag has no other reader.
            reg assertions_on = 1'b0;

            always @(posedge clk)
                if (!rst_n)
                    assertions_on <= 1'b1;

            always @(posedge clk) begin
                if (rst_n && assertions_on) begin
                    assert (!(row_valid && second_valid))
                        else $error("attribute_engine: first and second FMA in one clock");
                end
            end
        end
    endgenerate

    // register the result at the south edge
    always @(posedge clk) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= done_valid;
        end
    end

    always @(posedge clk) begin
        result_kill <= done_kill;
        result_data <= done_data;
    end

endmodule
