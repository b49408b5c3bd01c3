// fma32 unit testbench

module fma32_tb;

    localparam integer MAX_VECTORS = 65536;
    localparam integer LATENCY = 5;
    localparam integer TAG_WIDTH = 16;

    // an unwritten line holds a NaN that no result can take
    localparam logic [127:0] EMPTY = {128{1'b1}};

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic in_valid = 1'b0;
    logic [31:0] in_a = 32'd0;
    logic [31:0] in_b = 32'd0;
    logic [31:0] in_c = 32'd0;
    logic [TAG_WIDTH-1:0] in_tag = '0;
    logic out_valid;
    logic [31:0] out_result;
    logic [TAG_WIDTH-1:0] out_tag;

    // one line each: a, b, c and the expected result, a in the top word
    logic [127:0] vectors [0:MAX_VECTORS-1];
    integer vector_count;
    integer passed = 0;
    integer failed = 0;
    integer errors = 0;
    bit     vector_failed [0:MAX_VECTORS-1];
    integer received = 0;
    integer expected_index = 0;
    integer cycle = 0;
    integer issue_cycle [0:MAX_VECTORS-1];
    integer pass_number = 0;

    fma32 #(
        .TAG_WIDTH (TAG_WIDTH)
    ) dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (1'b0),
        .in_valid    (in_valid),
        .in_a        (in_a),
        .in_b        (in_b),
        .in_c        (in_c),
        .in_tag      (in_tag),
        .out_valid   (out_valid),
        .out_result  (out_result),
        .out_tag     (out_tag)
    );

    always #1 clk = ~clk;

    always @(posedge clk)
        cycle <= cycle + 1;

    // check every result, its tag and its latency
    always @(posedge clk) begin
        if (rst_n && out_valid) begin
            if (expected_index >= vector_count) begin
                $display("FAIL result with no vector: %08x", out_result);
                errors = errors + 1;
            end else begin
                if (out_result !== vectors[expected_index][31:0]) begin
                    if (errors < 20)
                        $display("FAIL vector %0d: a %08x b %08x c %08x gave %08x, expected %08x", expected_index, vectors[expected_index][127:96], vectors[expected_index][95:64], vectors[expected_index][63:32], out_result, vectors[expected_index][31:0]);
                    vector_failed[expected_index] = 1'b1;
                    errors = errors + 1;
                end else if (out_tag !== expected_index[TAG_WIDTH-1:0]) begin
                    $display("FAIL vector %0d: tag %0d", expected_index, out_tag);
                    vector_failed[expected_index] = 1'b1;
                    errors = errors + 1;
                end else if (cycle - issue_cycle[expected_index] != LATENCY) begin
                    $display("FAIL vector %0d: latency %0d", expected_index, cycle - issue_cycle[expected_index]);
                    vector_failed[expected_index] = 1'b1;
                    errors = errors + 1;
                end
                expected_index = expected_index + 1;
                received = received + 1;
                if (received % 1000 == 0)
                    $display("pass %0d: checked %0d of %0d", pass_number, expected_index, vector_count);
            end
        end
    end

    // drive every vector, back to back or with random gaps
    task automatic drive_all(input bit with_gaps);
        integer i;
        integer first_out;
        expected_index = 0;
        first_out = received;
        for (i = 0; i < vector_count; i = i + 1) begin
            if (with_gaps) begin
                while ($urandom_range(3) == 0) begin
                    @(negedge clk);
                    in_valid = 1'b0;
                    in_a = $urandom;
                    in_b = $urandom;
                    in_c = $urandom;
                end
            end
            @(negedge clk);
            in_valid = 1'b1;
            in_a = vectors[i][127:96];
            in_b = vectors[i][95:64];
            in_c = vectors[i][63:32];
            in_tag = i[TAG_WIDTH-1:0];
            issue_cycle[i] = cycle;
        end
        @(negedge clk);
        in_valid = 1'b0;
        repeat (LATENCY + 2) @(negedge clk);
        if (received - first_out != vector_count) begin
            $display("FAIL pass %0d: %0d results for %0d vectors", pass_number, received - first_out, vector_count);
            errors = errors + 1;
        end
    endtask

    // confirm one result per clock on a back-to-back stream
    integer streak = 0;
    integer longest_streak = 0;

    always @(posedge clk) begin
        if (out_valid) begin
            streak <= streak + 1;
            if (streak + 1 > longest_streak)
                longest_streak <= streak + 1;
        end else begin
            streak <= 0;
        end
    end

    initial begin
        string path;
        integer i;
        if (!$value$plusargs("vectors=%s", path))
            path = "tests/cases/fma32_vectors.hex";
        for (i = 0; i < MAX_VECTORS; i = i + 1) begin
            vectors[i] = EMPTY;
            vector_failed[i] = 1'b0;
        end
        $readmemh(path, vectors);
        vector_count = 0;
        while (vector_count < MAX_VECTORS && vectors[vector_count] !== EMPTY)
            vector_count = vector_count + 1;
        $display("read %0d vectors from %s", vector_count, path);
        if (vector_count == 0) begin
            $display("FAIL no vectors");
            errors = errors + 1;
        end

        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);

        pass_number = 1;
        drive_all(1'b0);
        if (longest_streak != vector_count) begin
            $display("FAIL throughput: longest run of results %0d, expected %0d", longest_streak, vector_count);
            errors = errors + 1;
        end else begin
            $display("throughput: %0d results in %0d consecutive clocks", longest_streak, longest_streak);
        end

        pass_number = 2;
        drive_all(1'b1);

        // count each vector once over both passes, and a stream fault as a failure
        for (i = 0; i < vector_count; i = i + 1) begin
            if (vector_failed[i])
                failed = failed + 1;
            else
                passed = passed + 1;
        end
        if (errors != 0 && failed == 0)
            failed = 1;
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // stop a hung run
    initial begin
        #(200 * MAX_VECTORS);
        $display("FAIL timeout");
        $display("%0d passed, %0d failed", 0, vector_count);
        $finish;
    end

endmodule
