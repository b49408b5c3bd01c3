// Quad queue

module quad_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        accept_enable,

    input  wire        quad_valid,
    output reg         quad_ready,
    input  wire [13:0] quad_x0,
    input  wire [13:0] quad_y0,
    input  wire [3:0]  quad_cov0,
    input  wire [13:0] quad_x1,
    input  wire [13:0] quad_y1,
    input  wire [3:0]  quad_cov1,
    input  wire [3:0]  quad_slot,

    input  wire        setup_busy_next,
    input  wire        pop,

    output wire        head_present,
    output wire [27:0] head_pos0,
    output wire [27:0] head_pos1,
    output wire [7:0]  head_cov,
    output wire [3:0]  head_slot,
    output reg  [4:0]  count,

    output reg         accepted,
    output reg  [3:0]  accepted_slot
);

    localparam integer DEPTH = 16;
    localparam [4:0] FULL = 5'd16;

    reg  [3:0]  write_ptr;
    reg  [3:0]  read_ptr;
    wire [67:0] entry_data [0:DEPTH-1];
    wire        push;
    wire [4:0]  count_next;
    wire [67:0] head;

    assign push = quad_valid & quad_ready;

    // store one group per entry, clocked only on its write
    genvar k;
    generate
        for (k = 0; k < DEPTH; k = k + 1) begin : g_entry
            wire       entry_clk;
            reg [67:0] data;

            clock_gate u_gate (
                .clk         (clk),
                .enable      ((push & (write_ptr == k)) | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk)
                data <= {quad_slot, quad_cov1, quad_y1, quad_x1, quad_cov0, quad_y0, quad_x0};

            assign entry_data[k] = data;
        end
    endgenerate

    // advance pointers
    always @(posedge clk) begin
        if (!rst_n) begin
            write_ptr <= 4'd0;
            read_ptr <= 4'd0;
            count <= 5'd0;
        end else begin
            if (push)
                write_ptr <= write_ptr + 4'd1;
            if (pop)
                read_ptr <= read_ptr + 4'd1;
            count <= count_next;
        end
    end

    assign count_next = count + {4'd0, push} - {4'd0, pop};

    // take a group only when it has room next clock and no write is staged
    wire full_next;

    assign full_next = ~pop & ((count == FULL) | (push & (count == FULL - 5'd1)));

    always @(posedge clk) begin
        if (!rst_n)
            quad_ready <= 1'b0;
        else
            quad_ready <= accept_enable & ~setup_busy_next & ~full_next;
    end

    // report the accepted slot to the store's group counts
    always @(posedge clk) begin
        if (!rst_n)
            accepted <= 1'b0;
        else
            accepted <= push;
        accepted_slot <= quad_slot;
    end

    assign head = entry_data[read_ptr];
    assign head_present = count != 5'd0;
    assign head_pos0 = head[27:0];
    assign head_cov[3:0] = head[31:28];
    assign head_pos1 = head[59:32];
    assign head_cov[7:4] = head[63:60];
    assign head_slot = head[67:64];

    // Assertions wait for the first reset, because gate-level runs start
    // from random state. The flag has no other reader.
    reg assertions_on = 1'b0;

    always @(posedge clk)
        if (!rst_n)
            assertions_on <= 1'b1;

    // check queue limits
    always @(posedge clk) begin
        if (rst_n && assertions_on) begin
            assert (!(push && count == FULL)) else $error("quad queue overflow");
            assert (!(pop && count == 5'd0)) else $error("quad queue underflow");
        end
    end

endmodule
