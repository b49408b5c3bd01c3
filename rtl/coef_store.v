// Coefficient store

module coef_store (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        accept_enable,

    input  wire        setup_valid,
    output reg         setup_ready,
    input  wire [3:0]  setup_slot,
    input  wire [4:0]  setup_row,
    input  wire [95:0] setup_data,
    output wire        setup_busy_next,
    output wire        setup_empty,

    input  wire        group_accepted,
    input  wire [3:0]  group_accepted_slot,
    input  wire        group_released,
    input  wire [3:0]  group_released_slot,

    input  wire        read_valid,
    input  wire [3:0]  read_slot,
    input  wire [4:0]  read_row,
    output wire [95:0] read_data,

    input  wire [3:0]  query_slot,
    output wire [4:0]  query_count
);

    localparam integer SLOTS = 16;

    // setup stage
    reg          stage_write_ptr;
    reg          stage_read_ptr;
    reg  [1:0]   stage_count;
    wire [104:0] stage_entry [0:1];
    wire         accept;
    wire [104:0] head;
    wire [3:0]   head_slot;
    wire [4:0]   head_row;
    wire [95:0]  head_data;
    wire         head_busy;
    wire         read_conflict;
    wire         land;
    wire [1:0]   stage_count_next;
    wire         stage_full_next;

    // per-slot state
    reg  [4:0]   component_count [0:SLOTS-1];
    reg  [4:0]   group_count [0:SLOTS-1];
    reg  [15:0]  slot_busy;

    // SRAM inputs
    reg  [1:0]   ram_ce;
    reg  [1:0]   ram_we;
    reg  [7:0]   ram_addr [0:1];
    reg  [95:0]  ram_wd;
    reg          read_set;
    wire [31:0]  ram_rd [0:5];

    assign accept = setup_valid & setup_ready;

    // hold staged writes, each entry clocked only on its write
    genvar e;
    generate
        for (e = 0; e < 2; e = e + 1) begin : g_stage
            wire        entry_clk;
            reg [104:0] data;

            clock_gate u_gate (
                .clk         (clk),
                .enable      ((accept & (stage_write_ptr == e)) | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk)
                data <= {setup_slot, setup_row, setup_data};

            assign stage_entry[e] = data;
        end
    endgenerate

    assign head = stage_entry[stage_read_ptr];
    assign head_slot = head[104:101];
    assign head_row = head[100:96];
    assign head_data = head[95:0];

    // A group accepted last clock is not yet in its slot count.
    assign head_busy = slot_busy[head_slot] | (group_accepted & (group_accepted_slot == head_slot));

    // let the feeder's read of the same set go first
    assign read_conflict = read_valid & (read_slot[3] == head_slot[3]);

    assign land = (stage_count != 2'd0) & ~head_busy & ~read_conflict;

    assign stage_count_next = stage_count + {1'b0, accept} - {1'b0, land};

    always @(posedge clk) begin
        if (!rst_n) begin
            stage_write_ptr <= 1'b0;
            stage_read_ptr <= 1'b0;
            stage_count <= 2'd0;
            setup_ready <= 1'b0;
        end else begin
            if (accept)
                stage_write_ptr <= ~stage_write_ptr;
            if (land)
                stage_read_ptr <= ~stage_read_ptr;
            stage_count <= stage_count_next;
            setup_ready <= accept_enable & ~stage_full_next;
        end
    end

    // form both flags from the count and the late accept
    assign stage_full_next = ~land & ((stage_count == 2'd2) | (accept & (stage_count == 2'd1)));
    assign setup_busy_next = accept | (stage_count == 2'd2) | ((stage_count == 2'd1) & ~land);
    assign setup_empty = stage_count == 2'd0;

    // load SRAM inputs, reads before writes
    genvar s;
    generate
        for (s = 0; s < 2; s = s + 1) begin : g_set
            wire read_here;
            wire write_here;

            assign read_here = read_valid & (read_slot[3] == s);
            assign write_here = land & (head_slot[3] == s);

            // Block writes from the first low sample of rst_n, since the
            // delivered reset discards what is still staged.
            always @(posedge clk) begin
                if (!rst_n) begin
                    ram_ce[s] <= 1'b0;
                    ram_we[s] <= 1'b0;
                end else begin
                    ram_ce[s] <= read_here | (write_here & accept_enable);
                    ram_we[s] <= write_here & accept_enable;
                end
            end

            always @(posedge clk) begin
                if (read_here)
                    ram_addr[s] <= {read_slot[2:0], read_row};
                else if (write_here)
                    ram_addr[s] <= {head_slot[2:0], head_row};
            end
        end
    endgenerate

    wire wd_clk;

    clock_gate u_wd_gate (
        .clk         (clk),
        .enable      (land | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (wd_clk)
    );

    always @(posedge wd_clk)
        ram_wd <= head_data;

    // coefficient SRAMs, word k of each set
    coef_ram u_set0_word0 (.clk(clk), .ce(ram_ce[0]), .we(ram_we[0]), .addr(ram_addr[0]), .wd(ram_wd[31:0]),  .rd(ram_rd[0]));
    coef_ram u_set0_word1 (.clk(clk), .ce(ram_ce[0]), .we(ram_we[0]), .addr(ram_addr[0]), .wd(ram_wd[63:32]), .rd(ram_rd[1]));
    coef_ram u_set0_word2 (.clk(clk), .ce(ram_ce[0]), .we(ram_we[0]), .addr(ram_addr[0]), .wd(ram_wd[95:64]), .rd(ram_rd[2]));
    coef_ram u_set1_word0 (.clk(clk), .ce(ram_ce[1]), .we(ram_we[1]), .addr(ram_addr[1]), .wd(ram_wd[31:0]),  .rd(ram_rd[3]));
    coef_ram u_set1_word1 (.clk(clk), .ce(ram_ce[1]), .we(ram_we[1]), .addr(ram_addr[1]), .wd(ram_wd[63:32]), .rd(ram_rd[4]));
    coef_ram u_set1_word2 (.clk(clk), .ce(ram_ce[1]), .we(ram_we[1]), .addr(ram_addr[1]), .wd(ram_wd[95:64]), .rd(ram_rd[5]));

    // select the set read last clock
    always @(posedge clk)
        read_set <= ram_ce[1] & ~ram_we[1];

    assign read_data = read_set ? {ram_rd[5], ram_rd[4], ram_rd[3]} : {ram_rd[2], ram_rd[1], ram_rd[0]};

    // update C one clock after the write lands
    wire       landed;
    wire [3:0] landed_slot;
    wire [4:0] landed_row;
    wire [4:0] landed_old;
    wire [4:0] landed_new;

    assign landed = ram_we[0] | ram_we[1];
    assign landed_slot = ram_we[1] ? {1'b1, ram_addr[1][7:5]} : {1'b0, ram_addr[0][7:5]};
    assign landed_row = ram_we[1] ? ram_addr[1][4:0] : ram_addr[0][4:0];
    assign landed_old = component_count[landed_slot];
    assign landed_new = (landed_row == 5'd0) ? 5'd0 :
                        ((landed_row >= 5'd3) && (landed_row - 5'd2 > landed_old)) ? landed_row - 5'd2 :
                        landed_old;

    // count queued and in-flight groups per slot
    genvar n;
    generate
        for (n = 0; n < SLOTS; n = n + 1) begin : g_slot
            wire       raise;
            wire       lower;
            wire [4:0] groups_next;

            assign raise = group_accepted & (group_accepted_slot == n);
            assign lower = group_released & (group_released_slot == n);
            assign groups_next = group_count[n] + {4'd0, raise} - {4'd0, lower};

            always @(posedge clk) begin
                if (!rst_n) begin
                    component_count[n] <= 5'd0;
                    group_count[n] <= 5'd0;
                    slot_busy[n] <= 1'b0;
                end else begin
                    if (landed && landed_slot == n)
                        component_count[n] <= landed_new;
                    group_count[n] <= groups_next;
                    slot_busy[n] <= groups_next != 5'd0;
                end
            end
        end
    endgenerate

    assign query_count = component_count[query_slot];

    // Assertions wait for the first reset, because gate-level runs start
    // from random state. The flag has no other reader.
    reg assertions_on = 1'b0;

    always @(posedge clk)
        if (!rst_n)
            assertions_on <= 1'b1;

    // check landing and slot counts
    always @(posedge clk) begin
        if (rst_n && assertions_on) begin
            assert (!(accept && stage_count == 2'd2)) else $error("setup stage overflow");
            assert (!(landed && group_count[landed_slot] != 5'd0)) else $error("setup write landed on a slot with groups");
            assert (!(ram_ce[0] && ram_ce[1] && ram_we[0] == ram_we[1])) else $error("two reads or two writes in one clock");
        end
    end

    genvar c;
    generate
        for (c = 0; c < SLOTS; c = c + 1) begin : g_check
            always @(posedge clk) begin
                if (rst_n && assertions_on)
                    assert (!(group_released && group_released_slot == c && group_count[c] == 5'd0 && !(group_accepted && group_accepted_slot == c)))
                        else $error("slot group count underflow");
            end
        end
    endgenerate

endmodule
