// Feeder

module feeder (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        feed_enable,

    input  wire        head_present,
    input  wire [27:0] head_pos0,
    input  wire [27:0] head_pos1,
    input  wire [7:0]  head_cov,
    input  wire [3:0]  head_slot,
    output wire        pop,

    output wire [3:0]  query_slot,
    input  wire [4:0]  query_count,

    input  wire        group_room,
    input  wire        row_taken,
    output wire        group_issue,
    output wire [3:0]  issue_slot,
    output wire [7:0]  issue_cov,
    output wire [4:0]  issue_last,

    output wire        read_valid,
    output wire [3:0]  read_slot,
    output wire [4:0]  read_row,
    input  wire [95:0] read_data,
    output reg         group_released,
    output reg  [3:0]  group_released_slot,

    output reg         chain_valid,
    output reg  [1:0]  chain_kind,
    output reg         chain_last,
    output reg  [27:0] chain_pos,
    output reg  [95:0] chain_data,
    output wire        row_read
);

    `include "westbury_defs.vh"

    localparam [1:0] KIND_EDGE0 = 2'd0;
    localparam [1:0] KIND_EDGE1 = 2'd1;
    localparam [1:0] KIND_COMPONENT = 2'd3;

    // A group turns eligible for components when its edge plane 0 is D
    // clocks old. Issues fall on phase 0 only, so a short history of
    // issuing frames tells which frame's group turns eligible, and when.
    localparam integer READY_PHASE = (PLANE_TO_COMPONENT - 1) % FRAME;
    localparam integer READY_AGE = (PLANE_TO_COMPONENT - 1) / FRAME;
    localparam integer READY_INDEX = (READY_PHASE == 0) ? READY_AGE - 1 : READY_AGE;

    localparam [3:0] LAST_PHASE = FRAME[3:0] - 4'd1;
    localparam [3:0] READY_CLOCK = READY_PHASE[3:0];
    localparam [2:0] FLIGHT_LIMIT = TILE_GROUPS[2:0];
    localparam [7:0] CREDIT_LIMIT = OUT_ROWS[7:0];

    // frame and head snapshot
    reg  [3:0]  phase;
    reg         head_present_q;
    reg         head_known;
    reg  [3:0]  head_slot_q;
    reg  [4:0]  head_count_q;
    reg         issue_ok;
    reg         discard_ok;
    reg  [7:0]  credits;

    // issued groups with component rows left, oldest in entry 0
    reg  [3:0]  flight_slot [0:TILE_GROUPS-1];
    reg  [4:0]  flight_last [0:TILE_GROUPS-1];
    reg  [2:0]  flight_count;
    reg  [4:0]  component_row;
    reg  [2:0]  eligible;
    reg  [READY_INDEX:0] history;

    // plane rows of the group being issued
    reg         planes_active;
    reg  [3:0]  plane_slot;

    // row sideband, SRAM clock and read-data clock
    reg         row0_valid;
    reg  [1:0]  row0_kind;
    reg         row0_last;
    reg         row1_valid;
    reg  [1:0]  row1_kind;
    reg         row1_last;

    wire        discard;
    wire        plane;
    wire        component;
    wire        component_last;
    wire        became_eligible;
    wire [3:0]  plane_slot_now;

    // Snapshot the head, its C a clock later, then its issue conditions.
    // The head changes at most once in a frame, so the snapshot is
    // settled before phase 0 uses it.
    always @(posedge clk) begin
        if (!rst_n) begin
            head_present_q <= 1'b0;
            head_known <= 1'b0;
            issue_ok <= 1'b0;
            discard_ok <= 1'b0;
        end else begin
            head_present_q <= head_present;
            head_known <= head_present_q;
            issue_ok <= head_known & feed_enable & (head_count_q != 5'd0) & (credits >= {3'd0, head_count_q}) &
                        (flight_count < FLIGHT_LIMIT) & group_room;
            discard_ok <= head_known & feed_enable & (head_count_q == 5'd0);
        end
        head_slot_q <= head_slot;
        head_count_q <= query_count;
    end

    assign query_slot = head_slot_q;

    // run the free frame
    always @(posedge clk) begin
        if (!rst_n)
            phase <= 4'd0;
        else if (phase == LAST_PHASE)
            phase <= 4'd0;
        else
            phase <= phase + 4'd1;
    end

    // plan the read for the next clock
    assign group_issue = (phase == 4'd0) & issue_ok;
    assign discard = (phase == 4'd0) & discard_ok;
    assign plane = group_issue | (planes_active & ((phase == 4'd1) | (phase == 4'd2)));
    assign plane_slot_now = group_issue ? head_slot_q : plane_slot;
    assign component = ~plane & ~discard & (eligible != 3'd0) & ((ATTR_PIPES > 1) | ~phase[0]);
    assign component_last = component_row == flight_last[0];

    assign read_valid = plane | component;
    assign read_slot = plane ? plane_slot_now : flight_slot[0];
    assign read_row = plane ? {3'd0, phase[1:0]} : component_row;

    assign issue_slot = head_slot_q;
    assign issue_cov = head_cov;
    assign issue_last = head_count_q - 5'd1;

    always @(posedge clk) begin
        if (!rst_n)
            planes_active <= 1'b0;
        else
            planes_active <= group_issue | (planes_active & (phase != 4'd2));
        if (group_issue)
            plane_slot <= head_slot_q;
    end

    // track groups in flight
    assign became_eligible = (phase == READY_CLOCK) & history[READY_INDEX];

    integer f;
    always @(posedge clk) begin
        if (!rst_n) begin
            flight_count <= 3'd0;
            component_row <= 5'd3;
            eligible <= 3'd0;
            history <= {(READY_INDEX + 1){1'b0}};
        end else begin
            if (group_issue)
                flight_count <= flight_count + 3'd1;
            else if (component && component_last)
                flight_count <= flight_count - 3'd1;
            if (component)
                component_row <= component_last ? 5'd3 : component_row + 5'd1;
            eligible <= eligible + {2'd0, became_eligible} - {2'd0, component & component_last};
            if (phase == 4'd0)
                history <= {history[READY_INDEX-1:0], group_issue};
        end
    end

    always @(posedge clk) begin
        for (f = 0; f < TILE_GROUPS; f = f + 1) begin
            if (component && component_last) begin
                if (f < TILE_GROUPS - 1) begin
                    flight_slot[f] <= flight_slot[f + 1];
                    flight_last[f] <= flight_last[f + 1];
                end
            end else if (group_issue && flight_count == f[2:0]) begin
                flight_slot[f] <= head_slot_q;
                flight_last[f] <= head_count_q + 5'd2;
            end
        end
    end

    // debit credits at issue, return one per row taken
    wire [7:0] credits_returned;
    wire [7:0] credits_debited;

    assign credits_returned = credits + {7'd0, row_taken};
    assign credits_debited = credits_returned - {3'd0, head_count_q};

    always @(posedge clk) begin
        if (!rst_n)
            credits <= CREDIT_LIMIT;
        else
            credits <= group_issue ? credits_debited : credits_returned;
    end

    // release the slot when its last row is read
    always @(posedge clk) begin
        if (!rst_n)
            group_released <= 1'b0;
        else
            group_released <= discard | (component & component_last);
        group_released_slot <= discard ? head_slot_q : flight_slot[0];
    end

    // carry the sideband beside the SRAM read
    always @(posedge clk) begin
        if (!rst_n) begin
            row0_valid <= 1'b0;
            row0_kind <= 2'd0;
            row0_last <= 1'b0;
            row1_valid <= 1'b0;
            row1_kind <= 2'd0;
            row1_last <= 1'b0;
        end else begin
            row0_valid <= read_valid;
            row0_kind <= plane ? phase[1:0] : (component ? KIND_COMPONENT : 2'd0);
            row0_last <= component & component_last;
            row1_valid <= row0_valid;
            row1_kind <= row0_kind;
            row1_last <= row0_last;
        end
    end

    assign row_read = row0_valid;

    // The head group stays queued until its edge plane 1 is launched,
    // because both planes take their positions from it.
    assign pop = discard | (row1_valid & (row1_kind == KIND_EDGE1));

    // launch the chain
    always @(posedge clk) begin
        if (!rst_n) begin
            chain_valid <= 1'b0;
            chain_kind <= 2'd0;
            chain_last <= 1'b0;
            chain_pos <= 28'd0;
        end else begin
            chain_valid <= row1_valid;
            chain_kind <= row1_kind;
            chain_last <= row1_last;
            if (row1_valid && row1_kind == KIND_EDGE0)
                chain_pos <= head_pos0;
            else if (row1_valid && row1_kind == KIND_EDGE1)
                chain_pos <= head_pos1;
            else
                chain_pos <= 28'd0;
        end
    end

    wire data_clk;

    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (row1_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk)
        chain_data <= read_data;

    // Assertions wait for the first reset, because gate-level runs start
    // from random state. The flag has no other reader.
    reg assertions_on = 1'b0;

    always @(posedge clk)
        if (!rst_n)
            assertions_on <= 1'b1;

    // check credits and groups in flight
    always @(posedge clk) begin
        if (rst_n && assertions_on) begin
            assert (!(group_issue && credits < {3'd0, head_count_q})) else $error("credits below zero");
            assert (!(group_issue && flight_count == FLIGHT_LIMIT)) else $error("too many groups in flight");
            assert (credits <= CREDIT_LIMIT) else $error("credits above the buffer size");
            assert (eligible <= flight_count) else $error("eligible groups not in flight");
        end
    end

endmodule
