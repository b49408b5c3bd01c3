// Register port

module reg_port (
    input  wire        cfg_clk,
    input  wire        cfg_rst_n,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,

    input  wire        clk,
    input  wire        rst_n,
    input  wire        hold_n,
    input  wire        accept_enable,

    input  wire [4:0]  queue_count,
    input  wire        setup_empty,
    input  wire        groups_idle,
    input  wire        buffer_empty,
    input  wire        killed_valid,
    input  wire [3:0]  killed_count,
    input  wire        group_done,
    output wire        feed_enable
);

    localparam [7:0] ADDR_CONTROL = 8'h00;
    localparam [7:0] ADDR_STATUS = 8'h04;
    localparam [7:0] ADDR_KILLED = 8'h08;
    localparam [7:0] ADDR_GROUPS = 8'h0C;

    // cfg_clk side
    reg         cfg_req;
    reg         cfg_write;
    reg  [7:0]  cfg_addr;
    reg  [31:0] cfg_wdata;
    wire        ack_seen;

    // clk side
    wire        req_seen;
    reg         ack_flag;
    reg  [31:0] read_data;
    reg         control_feed;
    reg  [31:0] killed_pixels;
    reg  [31:0] groups;

    // A new request waits until the clk side has dropped the last
    // acknowledge, so a request held through cfg_rst_n is served anew.
    always @(posedge cfg_clk) begin
        if (!cfg_rst_n)
            cfg_req <= 1'b0;
        else
            cfg_req <= reg_req & (cfg_req | ~ack_seen);
    end

    // hold the access fields for the clk side
    always @(posedge cfg_clk) begin
        if (!cfg_req) begin
            cfg_write <= reg_write;
            cfg_addr <= reg_addr;
            cfg_wdata <= reg_wdata;
        end
    end

    sync_2ff u_ack_sync (
        .clk (cfg_clk),
        .d   (ack_flag),
        .q   (ack_seen)
    );

    // acknowledge and take the read data together
    always @(posedge cfg_clk) begin
        if (!cfg_rst_n)
            reg_ack <= 1'b0;
        else
            reg_ack <= ack_seen & (reg_ack | cfg_req);
    end

    always @(posedge cfg_clk) begin
        if (cfg_rst_n && ack_seen && cfg_req && !reg_ack)
            reg_rdata <= read_data;
    end

    sync_2ff u_req_sync (
        .clk (clk),
        .d   (cfg_req),
        .q   (req_seen)
    );

    // make the access once per request
    wire access;
    wire write_control;
    wire write_killed;
    wire write_groups;

    assign access = req_seen & ~ack_flag & hold_n & rst_n;
    assign write_control = access & cfg_write & (cfg_addr == ADDR_CONTROL);
    assign write_killed = access & cfg_write & (cfg_addr == ADDR_KILLED);
    assign write_groups = access & cfg_write & (cfg_addr == ADDR_GROUPS);

    // The flag follows the request and needs no reset, so rst_n never
    // drops an acknowledge the master has not seen yet. An access in the
    // clock that first samples rst_n low is not acknowledged, because
    // the delivered reset undoes it, and it is made again afterwards.
    always @(posedge clk)
        ack_flag <= req_seen & (ack_flag | (access & accept_enable));

    always @(posedge clk) begin
        if (access) begin
            case (cfg_addr)
                ADDR_CONTROL: read_data <= {31'd0, control_feed};
                ADDR_STATUS: read_data <= {21'd0, buffer_empty, groups_idle, setup_empty, 3'd0, queue_count};
                ADDR_KILLED: read_data <= killed_pixels;
                ADDR_GROUPS: read_data <= groups;
                default: read_data <= 32'd0;
            endcase
        end
    end

    // Register the count events beside the counters, because they come
    // from the output buffer at the far end of the strip.
    reg        killed_event;
    reg  [3:0] killed_amount;
    reg        group_event;

    always @(posedge clk) begin
        if (!rst_n) begin
            killed_event <= 1'b0;
            killed_amount <= 4'd0;
            group_event <= 1'b0;
        end else begin
            killed_event <= killed_valid;
            killed_amount <= killed_count;
            group_event <= group_done;
        end
    end

    // update registers, a write beating a count in the same clock
    always @(posedge clk) begin
        if (!rst_n) begin
            control_feed <= 1'b1;
            killed_pixels <= 32'd0;
            groups <= 32'd0;
        end else begin
            if (write_control)
                control_feed <= cfg_wdata[0];
            if (write_killed)
                killed_pixels <= cfg_wdata;
            else if (killed_event)
                killed_pixels <= killed_pixels + {28'd0, killed_amount};
            if (write_groups)
                groups <= cfg_wdata;
            else if (group_event)
                groups <= groups + 32'd1;
        end
    end

    assign feed_enable = control_feed;

endmodule
