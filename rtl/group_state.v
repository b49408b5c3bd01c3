// Per-group barycentric state

module group_state #(
    parameter integer DEPTH = 6
) (
    input  wire        clk,
    input  wire        rst_n,

    // new group from the divide engine
    input  wire        write_valid,
    input  wire [31:0] write_b1,
    input  wire [31:0] write_b2,
    input  wire        write_kill,

    // first FMA of a component row
    input  wire        first_read,
    input  wire        first_release,
    output wire [31:0] first_b1,

    // second FMA of a component row
    input  wire        second_read,
    input  wire        second_release,
    output wire [31:0] second_b2,
    output wire        second_kill
);

    // The first FMA leaves an entry on the group's last row and the second
    // FMA five clocks later, so each has its own read pointer. The entry is
    // free for a new group once the second pointer has passed it. Pointers
    // are one-hot, which keeps the read of b1 short.
    reg [DEPTH-1:0] write_pointer;
    reg [DEPTH-1:0] first_pointer;
    reg [DEPTH-1:0] second_pointer;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= {{(DEPTH-1){1'b0}}, 1'b1};
            first_pointer <= {{(DEPTH-1){1'b0}}, 1'b1};
            second_pointer <= {{(DEPTH-1){1'b0}}, 1'b1};
        end else begin
            if (write_valid)
                write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
            if (first_release)
                first_pointer <= {first_pointer[DEPTH-2:0], first_pointer[DEPTH-1]};
            if (second_release)
                second_pointer <= {second_pointer[DEPTH-2:0], second_pointer[DEPTH-1]};
        end
    end

    // store a finished group
    reg [31:0] b1_entry [0:DEPTH-1];
    reg [31:0] b2_entry [0:DEPTH-1];
    reg        kill_entry [0:DEPTH-1];
    integer    write_index;

    always @(posedge clk) begin
        for (write_index = 0; write_index < DEPTH; write_index = write_index + 1) begin
            if (write_valid && write_pointer[write_index]) begin
                b1_entry[write_index] <= write_b1;
                b2_entry[write_index] <= write_b2;
                kill_entry[write_index] <= write_kill;
            end
        end
    end

    // read through AND-OR selects
    reg [31:0] first_b1_read;
    reg [31:0] second_b2_read;
    reg        second_kill_read;
    integer    read_index;

    always @* begin
        first_b1_read = 32'd0;
        second_b2_read = 32'd0;
        second_kill_read = 1'b0;
        for (read_index = 0; read_index < DEPTH; read_index = read_index + 1) begin
            first_b1_read = first_b1_read | ({32{first_pointer[read_index]}} & b1_entry[read_index]);
            second_b2_read = second_b2_read | ({32{second_pointer[read_index]}} & b2_entry[read_index]);
            second_kill_read = second_kill_read | (second_pointer[read_index] & kill_entry[read_index]);
        end
    end

    assign first_b1 = first_b1_read;
    assign second_b2 = second_b2_read;
    assign second_kill = second_kill_read;

    // Count the groups that each FMA has not yet left, for the checks only.
    integer first_count;
    integer stored_count;

    always @(posedge clk) begin
        if (!rst_n) begin
            first_count <= 0;
            stored_count <= 0;
        end else begin
            first_count <= first_count + (write_valid ? 1 : 0) - (first_release ? 1 : 0);
            stored_count <= stored_count + (write_valid ? 1 : 0) - (second_release ? 1 : 0);
        end
    end

    // Assertions wait for the first reset, because gate-level runs start
    // from random state. The flag has no other reader.
    reg assertions_on = 1'b0;

    always @(posedge clk)
        if (!rst_n)
            assertions_on <= 1'b1;

    always @(posedge clk) begin
        if (rst_n && assertions_on) begin
            assert (!(write_valid && !second_release && stored_count == DEPTH))
                else $error("group_state: write into a full store");
            assert (!(first_read && first_count == 0))
                else $error("group_state: component row with no group");
            assert (!(second_read && stored_count == 0))
                else $error("group_state: second FMA with no group");
            assert (!(first_release && !first_read))
                else $error("group_state: release without a read");
            assert (!(second_release && !second_read))
                else $error("group_state: release without a read");
        end
    end

endmodule
