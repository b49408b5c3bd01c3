// Barycentric divide engine

module divide_engine (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire [2:0]  tile_index,

    // plane row in the west register
    input  wire        row_valid,
    input  wire [1:0]  row_kind,
    input  wire [27:0] row_pos,
    input  wire [95:0] row_data,

    // finished group, written at the end of clock 40
    output wire        group_valid,
    output wire [31:0] group_b1,
    output wire [31:0] group_b2,
    output wire        group_kill
);

    localparam [31:0] ONE = 32'h3f800000;
    localparam [31:0] NEGATIVE_ZERO = 32'h80000000;

    // decode the row
    wire edge_0 = row_valid & (row_kind == 2'd0);
    wire edge_1 = row_valid & (row_kind == 2'd1);
    wire plane = row_valid & (row_kind == 2'd2);

    // Clocks count from edge plane 0 in the west register (clock 0), and
    // each operation has its own slot modulo 12:
    //   3 P2 = fma(a2, xc, c2)     14 e = fma(-q, r0, 1.0)
    //   4 P1 = fma(a1, xc, c1)     19 r1 = fma(r0, e, r0)
    //   8 q = fma(b2, yc, P2)      24 e' = fma(-q, r1, 1.0)
    //   9 E1 = fma(b1, yc, P1)     29 r2 = fma(r1, e', r1)
    //  13 P0 = fma(a0, xc, c0)     34 b1 = fma(E0, r2, -0.0)
    //  18 E0 = fma(b0, yc, P0)     35 b2 = fma(E1, r2, -0.0)
    // P0 waits for slot 1 of the second frame, because a tile of quad 1 has
    // its centre only from clock 2.

    // Groups start a multiple of 12 clocks apart, so a one-hot phase of the
    // frame and one flag per elapsed frame place every group. Clock t of a
    // group is phase t mod 12 in frame (t - 1) / 12. The flags shift when a
    // frame ends, and each carries its group's parity, which selects a
    // register set.
    reg        group_parity;
    reg [11:0] phase;
    reg [3:0]  frame;
    reg [3:0]  frame_parity;

    wire row_parity = edge_0 ? ~group_parity : group_parity;
    wire frame_end = phase[0];

    wire [11:0] phase_next = edge_0 ? 12'd2 : {phase[10:0], phase[11]};
    wire [3:0]  frame_next = (edge_0 | frame_end) ? {frame[2:0], edge_0} : frame;
    wire [3:0]  frame_parity_next = (edge_0 | frame_end) ? {frame_parity[2:0], row_parity} : frame_parity;

    always @(posedge clk) begin
        if (!rst_n) begin
            group_parity <= 1'b0;
            phase <= 12'd1;
            frame <= 4'd0;
            frame_parity <= 4'd0;
        end else begin
            group_parity <= row_parity;
            phase <= phase_next;
            frame <= frame_next;
            frame_parity <= frame_parity_next;
        end
    end

    // Decode each operation a clock early from the next schedule state, so
    // that the operand selects leave registers.
    reg issue_p2;
    reg issue_p1;
    reg issue_q;
    reg issue_e1;
    reg issue_p0;
    reg issue_e;
    reg issue_e0;
    reg issue_r1;
    reg issue_e_second;
    reg issue_r2;
    reg issue_b1;
    reg issue_b2;
    reg issue_parity;
    reg e1_parity;

    always @(posedge clk) begin
        if (!rst_n) begin
            issue_p2 <= 1'b0;
            issue_p1 <= 1'b0;
            issue_q <= 1'b0;
            issue_e1 <= 1'b0;
            issue_p0 <= 1'b0;
            issue_e <= 1'b0;
            issue_e0 <= 1'b0;
            issue_r1 <= 1'b0;
            issue_e_second <= 1'b0;
            issue_r2 <= 1'b0;
            issue_b1 <= 1'b0;
            issue_b2 <= 1'b0;
            issue_parity <= 1'b0;
            e1_parity <= 1'b0;
        end else begin
            issue_p2 <= phase_next[3] & frame_next[0];
            issue_p1 <= phase_next[4] & frame_next[0];
            issue_q <= phase_next[8] & frame_next[0];
            issue_e1 <= phase_next[9] & frame_next[0];
            issue_p0 <= phase_next[1] & frame_next[1];
            issue_e <= phase_next[2] & frame_next[1];
            issue_e0 <= phase_next[6] & frame_next[1];
            issue_r1 <= phase_next[7] & frame_next[1];
            issue_e_second <= phase_next[0] & frame_next[1];
            issue_r2 <= phase_next[5] & frame_next[2];
            issue_b1 <= phase_next[10] & frame_next[2];
            issue_b2 <= phase_next[11] & frame_next[2];
            issue_parity <= (phase_next[3] | phase_next[4] | phase_next[8] | phase_next[9]) ? frame_parity_next[0] : frame_parity_next[1];
            e1_parity <= frame_parity_next[2];
        end
    end

    // results five clocks later
    wire take_q = phase[1] & frame[1];
    wire take_e1 = phase[2] & frame[1];
    wire take_e0 = phase[11] & frame[1];
    wire take_r1 = phase[0] & frame[1];
    wire take_r2 = phase[10] & frame[2];
    wire take_b1 = phase[3] & frame[3];
    wire take_b2 = phase[4] & frame[3];

    wire issue = issue_p2 | issue_p1 | issue_q | issue_e1 | issue_p0 | issue_e | issue_e0 | issue_r1 | issue_e_second | issue_r2 | issue_b1 | issue_b2;

    // Keep the plane rows. Rows 1 and 2 are last read in clock 9, before the
    // next group's rows arrive, so only row 0 needs a set for each parity.
    reg [95:0] row_0 [0:1];
    reg [95:0] row_1;
    reg [95:0] row_2;

    always @(posedge clk) begin
        if (edge_0)
            row_0[row_parity] <= row_data;
        if (edge_1)
            row_1 <= row_data;
        if (plane)
            row_2 <= row_data;
    end

    // this pixel's coordinates, from the edge plane row of its quad
    wire        position_row = row_valid & (row_kind == {1'b0, tile_index[2]});
    wire [14:0] pixel_x = {1'b0, row_pos[13:0]} + {14'd0, tile_index[0]};
    wire [14:0] pixel_y = {1'b0, row_pos[27:14]} + {14'd0, tile_index[1]};

    // An FP32 centre x + 0.5 is exact: exponent 141 - z and the 15 bits
    // below the leading one of 2x + 1, where z counts its leading zeros.
    function [22:0] centre;
        input [14:0] coordinate;
        reg   [15:0] odd;
        reg   [3:0]  zeros;
        reg   [14:0] fraction;
        integer      i;
        begin
            odd = {coordinate, 1'b1};
            zeros = 4'd0;
            for (i = 0; i < 16; i = i + 1)
                if (odd[i])
                    zeros = 4'd15 - i[3:0];
            fraction = odd[14:0] << zeros;
            centre = {8'd141 - {4'd0, zeros}, fraction};
        end
    endfunction

    // keep the centres in the FP32 bits that can be set
    reg [22:0] centre_x [0:1];
    reg [22:0] centre_y [0:1];

    always @(posedge clk) begin
        if (position_row) begin
            centre_x[row_parity] <= centre(pixel_x);
            centre_y[row_parity] <= centre(pixel_y);
        end
    end

    // stored values and results
    wire [31:0] result;
    wire        result_valid;

    reg  [31:0] q_value;
    wire [31:0] r0_value;
    reg  [31:0] r1_value;
    reg  [31:0] r2_value;
    reg  [31:0] e0_value;
    reg  [31:0] e1_value [0:1];
    reg         kill_value [0:1];

    // select the operands
    wire [95:0] row_0_issue = row_0[issue_parity];
    wire [31:0] x_issue = {1'b0, centre_x[issue_parity], 8'd0};
    wire [31:0] y_issue = {1'b0, centre_y[issue_parity], 8'd0};
    wire [31:0] minus_q = {~q_value[31], q_value[30:0]};

    wire [31:0] operand_a = ({32{issue_p2}} & row_2[31:0])
                          | ({32{issue_p1}} & row_1[31:0])
                          | ({32{issue_q}} & row_2[63:32])
                          | ({32{issue_e1}} & row_1[63:32])
                          | ({32{issue_p0}} & row_0_issue[31:0])
                          | ({32{issue_e0}} & row_0_issue[63:32])
                          | ({32{issue_e | issue_e_second}} & minus_q)
                          | ({32{issue_r1}} & r0_value)
                          | ({32{issue_r2}} & r1_value)
                          | ({32{issue_b1}} & e0_value)
                          | ({32{issue_b2}} & e1_value[e1_parity]);

    wire [31:0] operand_b = ({32{issue_p2 | issue_p1 | issue_p0}} & x_issue)
                          | ({32{issue_q | issue_e1 | issue_e0}} & y_issue)
                          | ({32{issue_e}} & r0_value)
                          | ({32{issue_r1 | issue_e_second | issue_r2 | issue_b1}} & result)
                          | ({32{issue_b2}} & r2_value);

    wire [31:0] operand_c = ({32{issue_p2}} & row_2[95:64])
                          | ({32{issue_p1}} & row_1[95:64])
                          | ({32{issue_p0}} & row_0_issue[95:64])
                          | ({32{issue_q | issue_e1 | issue_e0}} & result)
                          | ({32{issue_e | issue_e_second}} & ONE)
                          | ({32{issue_r1}} & r0_value)
                          | ({32{issue_r2}} & r1_value)
                          | ({32{issue_b1 | issue_b2}} & NEGATIVE_ZERO);

    fma32 #(
        .TAG_WIDTH (0)
    ) u_fma (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .in_valid    (issue),
        .in_a        (operand_a),
        .in_b        (operand_b),
        .in_c        (operand_c),
        .in_tag      (1'b0),
        .out_valid   (result_valid),
        .out_result  (result),
        .out_tag     ()
    );

    // look up r0 as q arrives
    reciprocal_seed u_seed (
        .clk      (clk),
        .enable   (take_q),
        .exponent (result[30:23]),
        .index    (result[22:15]),
        .seed     (r0_value)
    );

    // kill on q of +0, -0, below zero, infinite or NaN
    wire q_kill = q_value[31] | (q_value[30:23] == 8'd0) | (q_value[30:23] == 8'hff);

    // Store the results. The r2 register holds b1 too, from clock 39, once
    // r2 is no longer needed.
    always @(posedge clk) begin
        if (take_q)
            q_value <= result;
        if (take_e1)
            e1_value[frame_parity[1]] <= result;
        if (take_e0)
            e0_value <= result;
        if (take_r1)
            r1_value <= result;
        if (take_r1)
            kill_value[frame_parity[1]] <= q_kill;
        if (take_r2 | take_b1)
            r2_value <= result;
    end

    assign group_valid = take_b2;
    assign group_b1 = r2_value;
    assign group_b2 = result;
    assign group_kill = kill_value[frame_parity[3]];

    // check the schedule
    wire [11:0] issues = {issue_p2, issue_p1, issue_q, issue_e1, issue_p0, issue_e, issue_e0, issue_r1, issue_e_second, issue_r2, issue_b1, issue_b2};
    wire [6:0]  takes = {take_q, take_e1, take_e0, take_r1, take_r2, take_b1, take_b2};

    // Assertions wait for the first reset, because gate-level runs start
    // from random state. The flag has no other reader.
    reg assertions_on = 1'b0;

    always @(posedge clk)
        if (!rst_n)
            assertions_on <= 1'b1;

    always @(posedge clk) begin
        if (rst_n && assertions_on) begin
            assert ((issues & (issues - 12'd1)) == 12'd0)
                else $error("divide_engine: two operations in one clock");
            assert (!(edge_0 && !frame_end && frame != 4'd0))
                else $error("divide_engine: groups not a multiple of 12 clocks apart");
            assert (!(takes != 7'd0 && !result_valid))
                else $error("divide_engine: result taken with no operation");
        end
    end

endmodule
