// Westbury-BCI attribute interpolator

module westbury (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         cfg_clk,
    input  wire         cfg_rst_n,

    input  wire         setup_valid,
    output wire         setup_ready,
    input  wire [3:0]   setup_slot,
    input  wire [4:0]   setup_row,
    input  wire [95:0]  setup_data,

    input  wire         quad_valid,
    output wire         quad_ready,
    input  wire [13:0]  quad_x0,
    input  wire [13:0]  quad_y0,
    input  wire [3:0]   quad_cov0,
    input  wire [13:0]  quad_x1,
    input  wire [13:0]  quad_y1,
    input  wire [3:0]   quad_cov1,
    input  wire [3:0]   quad_slot,

    output wire         attr_valid,
    input  wire         attr_ready,
    output wire [255:0] attr_data,
    output wire [7:0]   attr_mask,
    output wire [3:0]   attr_slot,
    output wire [4:0]   attr_comp,
    output wire         attr_last,

    input  wire         reg_req,
    input  wire         reg_write,
    input  wire [7:0]   reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire [31:0]  reg_rdata,

    input  wire         scan_en,
    input  wire [20:0]  scan_in,
    output wire [20:0]  scan_out
);

    // resets
    wire tile_rst_n;
    wire strip_rst_n;
    wire accept_enable;

    reset_control u_reset (
        .clk           (clk),
        .rst_n         (rst_n),
        .tile_rst_n    (tile_rst_n),
        .strip_rst_n   (strip_rst_n),
        .accept_enable (accept_enable)
    );

    // register port
    wire [4:0] queue_count;
    wire       setup_empty;
    wire       groups_idle;
    wire       buffer_empty;
    wire       killed_valid;
    wire [3:0] killed_count;
    wire       group_done;
    wire       feed_enable;

    reg_port u_regs (
        .cfg_clk       (cfg_clk),
        .cfg_rst_n     (cfg_rst_n),
        .reg_req       (reg_req),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .clk           (clk),
        .rst_n         (strip_rst_n),
        .hold_n        (tile_rst_n),
        .accept_enable (accept_enable),
        .queue_count   (queue_count),
        .setup_empty   (setup_empty),
        .groups_idle   (groups_idle),
        .buffer_empty  (buffer_empty),
        .killed_valid  (killed_valid),
        .killed_count  (killed_count),
        .group_done    (group_done),
        .feed_enable   (feed_enable)
    );

    // quad queue
    wire        setup_busy_next;
    wire        queue_pop;
    wire        head_present;
    wire [27:0] head_pos0;
    wire [27:0] head_pos1;
    wire [7:0]  head_cov;
    wire [3:0]  head_slot;
    wire        group_accepted;
    wire [3:0]  group_accepted_slot;

    quad_queue u_queue (
        .clk             (clk),
        .rst_n           (strip_rst_n),
        .scan_en         (scan_en),
        .accept_enable   (accept_enable),
        .quad_valid      (quad_valid),
        .quad_ready      (quad_ready),
        .quad_x0         (quad_x0),
        .quad_y0         (quad_y0),
        .quad_cov0       (quad_cov0),
        .quad_x1         (quad_x1),
        .quad_y1         (quad_y1),
        .quad_cov1       (quad_cov1),
        .quad_slot       (quad_slot),
        .setup_busy_next (setup_busy_next),
        .pop             (queue_pop),
        .head_present    (head_present),
        .head_pos0       (head_pos0),
        .head_pos1       (head_pos1),
        .head_cov        (head_cov),
        .head_slot       (head_slot),
        .count           (queue_count),
        .accepted        (group_accepted),
        .accepted_slot   (group_accepted_slot)
    );

    // coefficient store
    wire        group_released;
    wire [3:0]  group_released_slot;
    wire        read_valid;
    wire [3:0]  read_slot;
    wire [4:0]  read_row;
    wire [95:0] read_data;
    wire [3:0]  query_slot;
    wire [4:0]  query_count;

    coef_store u_store (
        .clk                 (clk),
        .rst_n               (strip_rst_n),
        .scan_en             (scan_en),
        .accept_enable       (accept_enable),
        .setup_valid         (setup_valid),
        .setup_ready         (setup_ready),
        .setup_slot          (setup_slot),
        .setup_row           (setup_row),
        .setup_data          (setup_data),
        .setup_busy_next     (setup_busy_next),
        .setup_empty         (setup_empty),
        .group_accepted      (group_accepted),
        .group_accepted_slot (group_accepted_slot),
        .group_released      (group_released),
        .group_released_slot (group_released_slot),
        .read_valid          (read_valid),
        .read_slot           (read_slot),
        .read_row            (read_row),
        .read_data           (read_data),
        .query_slot          (query_slot),
        .query_count         (query_count)
    );

    // feeder
    wire         group_room;
    wire         row_taken;
    wire         group_issue;
    wire [3:0]   issue_slot;
    wire [7:0]   issue_cov;
    wire [4:0]   issue_last;
    wire         row_read;
    wire [8:0]   chain_valid;
    wire [17:0]  chain_kind;
    wire [8:0]   chain_last;
    wire [251:0] chain_pos;
    wire [863:0] chain_data;

    feeder u_feeder (
        .clk                 (clk),
        .rst_n               (strip_rst_n),
        .scan_en             (scan_en),
        .feed_enable         (feed_enable),
        .head_present        (head_present),
        .head_pos0           (head_pos0),
        .head_pos1           (head_pos1),
        .head_cov            (head_cov),
        .head_slot           (head_slot),
        .pop                 (queue_pop),
        .query_slot          (query_slot),
        .query_count         (query_count),
        .group_room          (group_room),
        .row_taken           (row_taken),
        .group_issue         (group_issue),
        .issue_slot          (issue_slot),
        .issue_cov           (issue_cov),
        .issue_last          (issue_last),
        .read_valid          (read_valid),
        .read_slot           (read_slot),
        .read_row            (read_row),
        .read_data           (read_data),
        .group_released      (group_released),
        .group_released_slot (group_released_slot),
        .chain_valid         (chain_valid[0]),
        .chain_kind          (chain_kind[1:0]),
        .chain_last          (chain_last[0]),
        .chain_pos           (chain_pos[27:0]),
        .chain_data          (chain_data[95:0]),
        .row_read            (row_read)
    );

    // tiles, chained west to east
    wire [7:0]   result_valid;
    wire [7:0]   result_kill;
    wire [255:0] result_data;

    westbury_tile u_tile0 (
        .clk             (clk),
        .rst_n           (tile_rst_n),
        .tile_index      (3'd0),
        .chain_in_valid  (chain_valid[0]),
        .chain_in_kind   (chain_kind[1:0]),
        .chain_in_last   (chain_last[0]),
        .chain_in_pos    (chain_pos[27:0]),
        .chain_in_data   (chain_data[95:0]),
        .chain_out_valid (chain_valid[1]),
        .chain_out_kind  (chain_kind[3:2]),
        .chain_out_last  (chain_last[1]),
        .chain_out_pos   (chain_pos[55:28]),
        .chain_out_data  (chain_data[191:96]),
        .result_valid    (result_valid[0]),
        .result_kill     (result_kill[0]),
        .result_data     (result_data[31:0]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[1:0]),
        .scan_out        (scan_out[1:0])
    );

    westbury_tile u_tile1 (
        .clk             (clk),
        .rst_n           (tile_rst_n),
        .tile_index      (3'd1),
        .chain_in_valid  (chain_valid[1]),
        .chain_in_kind   (chain_kind[3:2]),
        .chain_in_last   (chain_last[1]),
        .chain_in_pos    (chain_pos[55:28]),
        .chain_in_data   (chain_data[191:96]),
        .chain_out_valid (chain_valid[2]),
        .chain_out_kind  (chain_kind[5:4]),
        .chain_out_last  (chain_last[2]),
        .chain_out_pos   (chain_pos[83:56]),
        .chain_out_data  (chain_data[287:192]),
        .result_valid    (result_valid[1]),
        .result_kill     (result_kill[1]),
        .result_data     (result_data[63:32]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[3:2]),
        .scan_out        (scan_out[3:2])
    );

    westbury_tile u_tile2 (
        .clk             (clk),
        .rst_n           (tile_rst_n),
        .tile_index      (3'd2),
        .chain_in_valid  (chain_valid[2]),
        .chain_in_kind   (chain_kind[5:4]),
        .chain_in_last   (chain_last[2]),
        .chain_in_pos    (chain_pos[83:56]),
        .chain_in_data   (chain_data[287:192]),
        .chain_out_valid (chain_valid[3]),
        .chain_out_kind  (chain_kind[7:6]),
        .chain_out_last  (chain_last[3]),
        .chain_out_pos   (chain_pos[111:84]),
        .chain_out_data  (chain_data[383:288]),
        .result_valid    (result_valid[2]),
        .result_kill     (result_kill[2]),
        .result_data     (result_data[95:64]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[5:4]),
        .scan_out        (scan_out[5:4])
    );

    westbury_tile u_tile3 (
        .clk             (clk),
        .rst_n           (tile_rst_n),
        .tile_index      (3'd3),
        .chain_in_valid  (chain_valid[3]),
        .chain_in_kind   (chain_kind[7:6]),
        .chain_in_last   (chain_last[3]),
        .chain_in_pos    (chain_pos[111:84]),
        .chain_in_data   (chain_data[383:288]),
        .chain_out_valid (chain_valid[4]),
        .chain_out_kind  (chain_kind[9:8]),
        .chain_out_last  (chain_last[4]),
        .chain_out_pos   (chain_pos[139:112]),
        .chain_out_data  (chain_data[479:384]),
        .result_valid    (result_valid[3]),
        .result_kill     (result_kill[3]),
        .result_data     (result_data[127:96]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[7:6]),
        .scan_out        (scan_out[7:6])
    );

    westbury_tile u_tile4 (
        .clk             (clk),
        .rst_n           (tile_rst_n),
        .tile_index      (3'd4),
        .chain_in_valid  (chain_valid[4]),
        .chain_in_kind   (chain_kind[9:8]),
        .chain_in_last   (chain_last[4]),
        .chain_in_pos    (chain_pos[139:112]),
        .chain_in_data   (chain_data[479:384]),
        .chain_out_valid (chain_valid[5]),
        .chain_out_kind  (chain_kind[11:10]),
        .chain_out_last  (chain_last[5]),
        .chain_out_pos   (chain_pos[167:140]),
        .chain_out_data  (chain_data[575:480]),
        .result_valid    (result_valid[4]),
        .result_kill     (result_kill[4]),
        .result_data     (result_data[159:128]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[9:8]),
        .scan_out        (scan_out[9:8])
    );

    westbury_tile u_tile5 (
        .clk             (clk),
        .rst_n           (tile_rst_n),
        .tile_index      (3'd5),
        .chain_in_valid  (chain_valid[5]),
        .chain_in_kind   (chain_kind[11:10]),
        .chain_in_last   (chain_last[5]),
        .chain_in_pos    (chain_pos[167:140]),
        .chain_in_data   (chain_data[575:480]),
        .chain_out_valid (chain_valid[6]),
        .chain_out_kind  (chain_kind[13:12]),
        .chain_out_last  (chain_last[6]),
        .chain_out_pos   (chain_pos[195:168]),
        .chain_out_data  (chain_data[671:576]),
        .result_valid    (result_valid[5]),
        .result_kill     (result_kill[5]),
        .result_data     (result_data[191:160]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[11:10]),
        .scan_out        (scan_out[11:10])
    );

    westbury_tile u_tile6 (
        .clk             (clk),
        .rst_n           (tile_rst_n),
        .tile_index      (3'd6),
        .chain_in_valid  (chain_valid[6]),
        .chain_in_kind   (chain_kind[13:12]),
        .chain_in_last   (chain_last[6]),
        .chain_in_pos    (chain_pos[195:168]),
        .chain_in_data   (chain_data[671:576]),
        .chain_out_valid (chain_valid[7]),
        .chain_out_kind  (chain_kind[15:14]),
        .chain_out_last  (chain_last[7]),
        .chain_out_pos   (chain_pos[223:196]),
        .chain_out_data  (chain_data[767:672]),
        .result_valid    (result_valid[6]),
        .result_kill     (result_kill[6]),
        .result_data     (result_data[223:192]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[13:12]),
        .scan_out        (scan_out[13:12])
    );

    westbury_tile u_tile7 (
        .clk             (clk),
        .rst_n           (tile_rst_n),
        .tile_index      (3'd7),
        .chain_in_valid  (chain_valid[7]),
        .chain_in_kind   (chain_kind[15:14]),
        .chain_in_last   (chain_last[7]),
        .chain_in_pos    (chain_pos[223:196]),
        .chain_in_data   (chain_data[767:672]),
        .chain_out_valid (chain_valid[8]),
        .chain_out_kind  (chain_kind[17:16]),
        .chain_out_last  (chain_last[8]),
        .chain_out_pos   (chain_pos[251:224]),
        .chain_out_data  (chain_data[863:768]),
        .result_valid    (result_valid[7]),
        .result_kill     (result_kill[7]),
        .result_data     (result_data[255:224]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[15:14]),
        .scan_out        (scan_out[15:14])
    );

    // Strip chains are stitched after placement.
    assign scan_out[20:16] = 5'd0;

    // deskew and output buffer
    wire         row_valid;
    wire [7:0]   row_kill;
    wire [255:0] row_data;

    result_deskew u_deskew (
        .clk          (clk),
        .rst_n        (strip_rst_n),
        .scan_en      (scan_en),
        .result_valid (result_valid),
        .result_kill  (result_kill),
        .result_data  (result_data),
        .row_valid    (row_valid),
        .row_kill     (row_kill),
        .row_data     (row_data)
    );

    output_buffer u_output (
        .clk           (clk),
        .rst_n         (strip_rst_n),
        .scan_en       (scan_en),
        .accept_enable (accept_enable),
        .group_issue   (group_issue),
        .issue_slot    (issue_slot),
        .issue_cov     (issue_cov),
        .issue_last    (issue_last),
        .group_room    (group_room),
        .row_valid     (row_valid),
        .row_kill      (row_kill),
        .row_data      (row_data),
        .attr_valid    (attr_valid),
        .attr_ready    (attr_ready),
        .attr_data     (attr_data),
        .attr_mask     (attr_mask),
        .attr_slot     (attr_slot),
        .attr_comp     (attr_comp),
        .attr_last     (attr_last),
        .row_taken     (row_taken),
        .group_done    (group_done),
        .killed_valid  (killed_valid),
        .killed_count  (killed_count),
        .groups_idle   (groups_idle),
        .buffer_empty  (buffer_empty)
    );

    // check that every row reaches tile 7's west register in time
    // Tile 7 copies its west register to chain_out one clock later, and
    // takes a row 17 clocks after its read, inside the limit of 19. A
    // delivered reset lasts at least four clocks, so sampling it every
    // four clocks over the row's flight finds any reset that dropped it.
    // Assertions wait for the first reset, because gate-level runs start
    // from random state. The flag has no other reader.
    reg assertions_on = 1'b0;

    always @(posedge clk)
        if (!strip_rst_n)
            assertions_on <= 1'b1;

    always @(posedge clk) begin
        assert (!assertions_on || !((strip_rst_n === 1'b1) && ($past(strip_rst_n, 4) === 1'b1) && ($past(strip_rst_n, 8) === 1'b1) &&
                  ($past(strip_rst_n, 12) === 1'b1) && ($past(strip_rst_n, 16) === 1'b1) &&
                  ($past(strip_rst_n, 18) === 1'b1)) || (chain_valid[8] === $past(row_read, 18)))
            else $error("chain row missed tile 7's west register");
    end

endmodule
