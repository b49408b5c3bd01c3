// Output buffer

module output_buffer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         accept_enable,

    input  wire         group_issue,
    input  wire [3:0]   issue_slot,
    input  wire [7:0]   issue_cov,
    input  wire [4:0]   issue_last,
    output wire         group_room,

    input  wire         row_valid,
    input  wire [7:0]   row_kill,
    input  wire [255:0] row_data,

    output reg          attr_valid,
    input  wire         attr_ready,
    output reg  [255:0] attr_data,
    output reg  [7:0]   attr_mask,
    output reg  [3:0]   attr_slot,
    output reg  [4:0]   attr_comp,
    output reg          attr_last,

    output reg          row_taken,
    output reg          group_done,
    output reg          killed_valid,
    output reg  [3:0]   killed_count,
    output wire         groups_idle,
    output wire         buffer_empty
);

    `include "westbury_defs.vh"

    // Pointer widths follow OUT_GROUPS = 8 and OUT_ROWS = 128, each with
    // a wrap bit.
    localparam integer GROUP_BITS = 3;
    localparam integer ROW_BITS = 7;
    localparam integer META_BITS = 18;
    localparam integer ENTRY_BITS = 256 + META_BITS;
    localparam [ROW_BITS:0] ROW_LIMIT = OUT_ROWS[ROW_BITS:0];

    // group records
    reg  [3:0]          group_slot [0:OUT_GROUPS-1];
    reg  [7:0]          group_mask [0:OUT_GROUPS-1];
    reg  [4:0]          group_last [0:OUT_GROUPS-1];
    reg  [GROUP_BITS:0] issue_ptr;
    reg  [GROUP_BITS:0] drain_group;
    reg  [GROUP_BITS-1:0] write_group;
    reg  [4:0]          write_comp;
    reg  [4:0]          drain_comp;

    // row pointers
    reg  [ROW_BITS:0]   write_ptr;
    reg  [ROW_BITS:0]   read_ptr;

    // SRAM inputs
    reg  [1:0]          bank_ce;
    reg  [1:0]          bank_we;
    reg  [5:0]          bank_addr [0:1];
    reg  [255:0]        bank_wd;
    wire [255:0]        bank_rd [0:1];

    // reads in flight and the output queue
    reg                 read0_valid;
    reg                 read0_bank;
    reg  [META_BITS-1:0] read0_meta;
    reg                 read1_valid;
    reg                 read1_bank;
    reg  [META_BITS-1:0] read1_meta;
    reg  [1:0]          drain_count;
    reg                 queue_write_ptr;
    reg                 queue_read_ptr;
    reg  [1:0]          queue_count;
    wire [ENTRY_BITS-1:0] queue_entry [0:1];

    // write side
    wire [7:0]   write_mask;
    wire [7:0]   keep;
    wire [7:0]   killed;
    wire         write_first;
    wire         write_final;
    wire [255:0] kept_data;

    assign write_mask = group_mask[write_group];
    assign keep = write_mask & ~row_kill;
    assign killed = write_mask & row_kill;
    assign write_first = write_comp == 5'd0;
    assign write_final = write_comp == group_last[write_group];

    // zero lanes that are uncovered or killed
    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_lane
            assign kept_data[32*i +: 32] = keep[i] ? row_data[32*i +: 32] : 32'd0;
        end
    endgenerate

    // drain side
    wire                 take;
    wire                 rows_ready;
    wire                 bank_free;
    wire                 read_go;
    wire [GROUP_BITS-1:0] drain_index;
    wire                 drain_final;
    wire [META_BITS-1:0] drain_meta;

    assign take = attr_valid & attr_ready;
    assign rows_ready = write_ptr != read_ptr;
    assign bank_free = ~(row_valid & (write_ptr[0] == read_ptr[0]));

    // The drain holds at most three rows between its read and the port,
    // and the port's take frees one in the same clock.
    assign read_go = rows_ready & bank_free & ((drain_count != 2'd3) | take);

    assign drain_index = drain_group[GROUP_BITS-1:0];
    assign drain_final = drain_comp == group_last[drain_index];
    assign drain_meta = {group_slot[drain_index], group_mask[drain_index], drain_comp, drain_final};

    // keep group records
    always @(posedge clk) begin
        if (!rst_n) begin
            issue_ptr <= {(GROUP_BITS + 1){1'b0}};
            write_group <= {GROUP_BITS{1'b0}};
            write_comp <= 5'd0;
            drain_group <= {(GROUP_BITS + 1){1'b0}};
            drain_comp <= 5'd0;
        end else begin
            if (group_issue)
                issue_ptr <= issue_ptr + 1'b1;
            if (row_valid) begin
                write_comp <= write_final ? 5'd0 : write_comp + 5'd1;
                if (write_final)
                    write_group <= write_group + 1'b1;
            end
            if (read_go) begin
                drain_comp <= drain_final ? 5'd0 : drain_comp + 5'd1;
                if (drain_final)
                    drain_group <= drain_group + 1'b1;
            end
        end
    end

    // The mask replaces the coverage once component 0 brings the kills.
    always @(posedge clk) begin
        if (group_issue) begin
            group_slot[issue_ptr[GROUP_BITS-1:0]] <= issue_slot;
            group_last[issue_ptr[GROUP_BITS-1:0]] <= issue_last;
        end
        if (row_valid && write_first)
            group_mask[write_group] <= keep;
        if (group_issue)
            group_mask[issue_ptr[GROUP_BITS-1:0]] <= issue_cov;
    end

    assign group_room = ~((issue_ptr[GROUP_BITS-1:0] == drain_index) & (issue_ptr[GROUP_BITS] != drain_group[GROUP_BITS]));
    assign groups_idle = issue_ptr == drain_group;

    // count killed pixels once per group
    always @(posedge clk) begin
        if (!rst_n)
            killed_valid <= 1'b0;
        else
            killed_valid <= row_valid & write_first;
        killed_count <= {3'd0, killed[0]} + {3'd0, killed[1]} + {3'd0, killed[2]} + {3'd0, killed[3]} +
                        {3'd0, killed[4]} + {3'd0, killed[5]} + {3'd0, killed[6]} + {3'd0, killed[7]};
    end

    // load SRAM inputs, writes before reads
    genvar b;
    generate
        for (b = 0; b < 2; b = b + 1) begin : g_bank
            wire write_here;
            wire read_here;

            assign write_here = row_valid & (write_ptr[0] == b);
            assign read_here = read_go & (read_ptr[0] == b);

            always @(posedge clk) begin
                if (!rst_n) begin
                    bank_ce[b] <= 1'b0;
                    bank_we[b] <= 1'b0;
                end else begin
                    bank_ce[b] <= write_here | read_here;
                    bank_we[b] <= write_here;
                end
            end

            // The read address goes in whenever the bank is not written,
            // so attr_ready reaches only the enable.
            always @(posedge clk) begin
                if (write_here)
                    bank_addr[b] <= write_ptr[ROW_BITS-1:1];
                else
                    bank_addr[b] <= read_ptr[ROW_BITS-1:1];
            end

            out_ram u_bank (
                .clk  (clk),
                .ce   (bank_ce[b]),
                .we   (bank_we[b]),
                .addr (bank_addr[b]),
                .wd   (bank_wd),
                .rd   (bank_rd[b])
            );
        end
    endgenerate

    wire wd_clk;

    clock_gate u_wd_gate (
        .clk         (clk),
        .enable      (row_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (wd_clk)
    );

    always @(posedge wd_clk)
        bank_wd <= kept_data;

    // advance row pointers
    wire [ROW_BITS:0] read_step;

    assign read_step = read_ptr + 1'b1;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_ptr <= {(ROW_BITS + 1){1'b0}};
            read_ptr <= {(ROW_BITS + 1){1'b0}};
        end else begin
            if (row_valid)
                write_ptr <= write_ptr + 1'b1;
            read_ptr <= read_go ? read_step : read_ptr;
        end
    end

    // follow each read to its data
    always @(posedge clk) begin
        if (!rst_n) begin
            read0_valid <= 1'b0;
            read1_valid <= 1'b0;
            drain_count <= 2'd0;
        end else begin
            read0_valid <= read_go;
            read1_valid <= read0_valid;
            drain_count <= drain_count + {1'b0, read_go} - {1'b0, take};
        end
        read0_bank <= read_ptr[0];
        read0_meta <= drain_meta;
        read1_bank <= read0_bank;
        read1_meta <= read0_meta;
    end

    wire [ENTRY_BITS-1:0] read_row;

    assign read_row = {read1_meta, read1_bank ? bank_rd[1] : bank_rd[0]};

    // queue rows that the port cannot take yet
    wire port_free;
    wire from_queue;
    wire from_read;
    wire queue_push;

    assign port_free = ~attr_valid | take;
    assign from_queue = port_free & (queue_count != 2'd0);
    assign from_read = port_free & (queue_count == 2'd0) & read1_valid;
    assign queue_push = read1_valid & ~from_read;

    genvar q;
    generate
        for (q = 0; q < 2; q = q + 1) begin : g_queue
            wire                  entry_clk;
            reg [ENTRY_BITS-1:0]  data;

            clock_gate u_gate (
                .clk         (clk),
                .enable      ((queue_push & (queue_write_ptr == q)) | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk)
                data <= read_row;

            assign queue_entry[q] = data;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_write_ptr <= 1'b0;
            queue_read_ptr <= 1'b0;
            queue_count <= 2'd0;
        end else begin
            if (queue_push)
                queue_write_ptr <= ~queue_write_ptr;
            if (from_queue)
                queue_read_ptr <= ~queue_read_ptr;
            queue_count <= queue_count + {1'b0, queue_push} - {1'b0, from_queue};
        end
    end

    // load the port registers
    wire                  attr_clk;
    wire [ENTRY_BITS-1:0] attr_next;

    // Select by the queue alone, so attr_ready reaches only the gate.
    assign attr_next = (queue_count != 2'd0) ? queue_entry[queue_read_ptr] : read_row;

    clock_gate u_attr_gate (
        .clk         (clk),
        .enable      (from_queue | from_read | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (attr_clk)
    );

    // Clear the qualifiers in reset, so that no control output is unknown
    // before the first row.
    always @(posedge attr_clk) begin
        if (!rst_n)
            {attr_slot, attr_mask, attr_comp, attr_last} <= {ENTRY_BITS-256{1'b0}};
        else
            {attr_slot, attr_mask, attr_comp, attr_last} <= attr_next[ENTRY_BITS-1:256];
    end

    always @(posedge attr_clk)
        attr_data <= attr_next[255:0];

    always @(posedge clk) begin
        if (!rst_n)
            attr_valid <= 1'b0;
        else
            attr_valid <= accept_enable & (from_queue | from_read | (attr_valid & ~take));
    end

    // report port events
    always @(posedge clk) begin
        if (!rst_n) begin
            row_taken <= 1'b0;
            group_done <= 1'b0;
        end else begin
            row_taken <= take;
            group_done <= take & attr_last;
        end
    end

    assign buffer_empty = (write_ptr == read_ptr) & (drain_count == 2'd0);

    // check buffer limits
    wire [ROW_BITS:0] rows_held;

    assign rows_held = write_ptr - read_ptr;

    // Assertions wait for the first reset, because gate-level runs start
    // from random state. The flag has no other reader.
    reg assertions_on = 1'b0;

    always @(posedge clk)
        if (!rst_n)
            assertions_on <= 1'b1;

    always @(posedge clk) begin
        if (rst_n && assertions_on) begin
            assert (rows_held <= ROW_LIMIT) else $error("output buffer overflow");
            assert (!(queue_push && queue_count == 2'd2)) else $error("output queue overflow");
            assert (!(group_issue && !group_room)) else $error("group records overflow");
            assert (!(row_valid && write_group == issue_ptr[GROUP_BITS-1:0] && groups_idle)) else $error("result row without a group");
            assert (!(group_issue && row_valid && write_first && write_group == issue_ptr[GROUP_BITS-1:0])) else $error("group record written twice");
        end
    end

endmodule
