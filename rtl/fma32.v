// FP32 fused multiply-add

module fma32 #(
    parameter integer TAG_WIDTH = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire        in_valid,
    input  wire [31:0] in_a,
    input  wire [31:0] in_b,
    input  wire [31:0] in_c,
    input  wire [(TAG_WIDTH > 0 ? TAG_WIDTH : 1)-1:0] in_tag,
    output wire        out_valid,
    output wire [31:0] out_result,
    output wire [(TAG_WIDTH > 0 ? TAG_WIDTH : 1)-1:0] out_tag
);

    // The addend starts 50 bits above the product's LSB, so the sum field
    // is 74 bits wide. A shift of 74 or more leaves the whole addend in the
    // sticky bit.
    localparam integer FIELD = 74;
    localparam integer MAX_SHIFT = FIELD;

    // Split the multiplier into four slices of six bits. Narrow products
    // keep stage 1, which also holds the caller's operand select, short.
    localparam integer SLICES = 4;
    localparam integer SLICE_BITS = 24 / SLICES;
    localparam integer SLICE_WIDTH = 24 + SLICE_BITS;

    // shift the valid bits on the ungated clock
    reg [5:1] valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid <= 5'd0;
        end else begin
            valid <= {valid[4:1], in_valid};
        end
    end

    assign out_valid = valid[5];

    // gate each stage by the valid that enters it
    wire [5:1] stage_clk;
    wire [5:1] stage_enable = {valid[4:1], in_valid} | {5{~rst_n}};

    genvar g;
    generate
        for (g = 1; g <= 5; g = g + 1) begin : gate
            clock_gate u_gate (
                .clk         (clk),
                .enable      (stage_enable[g]),
                .test_enable (test_enable),
                .gated_clk   (stage_clk[g])
            );
        end
    endgenerate

    // Leading zeros of a word that holds a one, formed by a binary tree of
    // (all-zero, count) pairs so that the high count bits settle first.
    function [6:0] leading_zero_count;
        input [127:0] value;
        reg   [63:0]  zero;
        reg   [447:0] count;
        reg           zero_high;
        reg   [6:0]   count_high;
        reg   [6:0]   count_low;
        integer       level;
        integer       i;
        begin
            for (i = 0; i < 64; i = i + 1) begin
                zero[i] = ~(value[2*i+1] | value[2*i]);
                count[7*i +: 7] = {6'd0, ~value[2*i+1]};
            end
            for (level = 1; level < 7; level = level + 1) begin
                for (i = 0; i < (64 >> level); i = i + 1) begin
                    zero_high = zero[2*i+1];
                    count_high = count[7*(2*i+1) +: 7];
                    count_low = count[7*(2*i) +: 7];
                    zero[i] = zero_high & zero[2*i];
                    count[7*i +: 7] = zero_high ? (count_low | (7'd1 << level)) : count_high;
                end
            end
            leading_zero_count = count[6:0];
        end
    endfunction

    // trailing zeros, 24 for a zero word
    function [4:0] trailing_zero_count;
        input [23:0] value;
        integer      i;
        begin
            trailing_zero_count = 5'd24;
            for (i = 23; i >= 0; i = i - 1)
                if (value[i])
                    trailing_zero_count = i[4:0];
        end
    endfunction

    // stage 1: unpack and multiply slices

    wire        a_sign = in_a[31];
    wire [7:0]  a_exp = in_a[30:23];
    wire [22:0] a_frac = in_a[22:0];
    wire        b_sign = in_b[31];
    wire [7:0]  b_exp = in_b[30:23];
    wire [22:0] b_frac = in_b[22:0];
    wire        c_sign = in_c[31];
    wire [7:0]  c_exp = in_c[30:23];
    wire [22:0] c_frac = in_c[22:0];

    // classify, taking a zero exponent field as zero
    wire a_zero = (a_exp == 8'd0);
    wire b_zero = (b_exp == 8'd0);
    wire c_zero = (c_exp == 8'd0);
    wire a_top = (a_exp == 8'hff);
    wire b_top = (b_exp == 8'hff);
    wire c_top = (c_exp == 8'hff);
    wire a_inf = a_top & (a_frac == 23'd0);
    wire b_inf = b_top & (b_frac == 23'd0);
    wire c_inf = c_top & (c_frac == 23'd0);
    wire a_nan = a_top & (a_frac != 23'd0);
    wire b_nan = b_top & (b_frac != 23'd0);
    wire c_nan = c_top & (c_frac != 23'd0);

    // Leave the fractions of flushed inputs in place to keep the multiplier
    // inputs short. The product of a zero is cleared in stage 2.
    wire [23:0] a_mant = {~a_zero, a_frac};
    wire [23:0] b_mant = {~b_zero, b_frac};
    wire [23:0] c_mant = c_zero ? 24'd0 : {1'b1, c_frac};

    // sign and class of the product
    wire product_sign = a_sign ^ b_sign;
    wire product_zero = a_zero | b_zero;
    wire product_inf = a_inf | b_inf;

    // flag results that bypass the datapath
    wire special_nan = a_nan | b_nan | c_nan | (a_inf & b_zero) | (a_zero & b_inf) | (product_inf & c_inf & (product_sign ^ c_sign));
    wire special_inf = product_inf | c_inf;
    wire special_inf_sign = product_inf ? product_sign : c_sign;

    // multiply each slice
    wire [SLICES*SLICE_WIDTH-1:0] partials;

    genvar k;
    generate
        for (k = 0; k < SLICES; k = k + 1) begin : slice
            assign partials[k*SLICE_WIDTH +: SLICE_WIDTH] = a_mant * b_mant[k*SLICE_BITS +: SLICE_BITS];
        end
    endgenerate

    // Place the addend. Its right shift from the field top is ea + eb - ec -
    // 100. When the addend dominates (shift 0 or less, or a zero product) it
    // stays at the top and the product only takes part in the rounding.
    wire [9:0]         exp_sum = {2'b00, a_exp} + {2'b00, b_exp};
    wire signed [10:0] shift_raw = $signed({1'b0, exp_sum}) - $signed({3'b000, c_exp}) - 11'sd100;
    wire               addend_dominant = ~c_zero & (product_zero | (shift_raw <= 11'sd0));
    wire               shift_saturate = (shift_raw >= $signed(MAX_SHIFT[10:0]));
    wire [6:0]         align_next = addend_dominant ? 7'd0 : (shift_saturate ? MAX_SHIFT[6:0] : shift_raw[6:0]);
    wire [9:0]         exp_base_next = addend_dominant ? {2'b00, c_exp} : (exp_sum - 10'd100);

    // Find the addend's bits that will fall below the field (bit k is lost
    // when k < shift - 50) here, beside the multiplier, rather than behind
    // the shifter in stage 2.
    wire [4:0]         c_trailing = trailing_zero_count(c_mant);
    wire signed [10:0] lost_margin = shift_raw - 11'sd50 - $signed({6'd0, c_trailing});
    wire               sticky_next = ~c_zero & ~addend_dominant & (lost_margin > 11'sd0);

    reg [SLICES*SLICE_WIDTH-1:0] s1_partials;
    reg [23:0] s1_c_mant;
    reg        s1_product_zero;
    reg [6:0]  s1_align;
    reg        s1_sticky;
    reg [9:0]  s1_exp_base;
    reg        s1_product_sign;
    reg        s1_c_sign;
    reg        s1_nan;
    reg        s1_inf;
    reg        s1_inf_sign;

    always @(posedge stage_clk[1]) begin
        if (!rst_n) begin
            s1_partials <= {(SLICES*SLICE_WIDTH){1'b0}};
            s1_c_mant <= 24'd0;
            s1_product_zero <= 1'b0;
            s1_align <= 7'd0;
            s1_sticky <= 1'b0;
            s1_exp_base <= 10'd0;
            s1_product_sign <= 1'b0;
            s1_c_sign <= 1'b0;
            s1_nan <= 1'b0;
            s1_inf <= 1'b0;
            s1_inf_sign <= 1'b0;
        end else begin
            s1_partials <= partials;
            s1_c_mant <= c_mant;
            s1_product_zero <= product_zero;
            s1_align <= align_next;
            s1_sticky <= sticky_next;
            s1_exp_base <= exp_base_next;
            s1_product_sign <= product_sign;
            s1_c_sign <= c_sign;
            s1_nan <= special_nan;
            s1_inf <= special_inf;
            s1_inf_sign <= special_inf_sign;
        end
    end

    // stage 2: sum slices, align addend

    // add the slices at their weights
    reg [47:0] product_sum;
    integer    slice_index;

    always @* begin
        product_sum = 48'd0;
        for (slice_index = 0; slice_index < SLICES; slice_index = slice_index + 1)
            product_sum = product_sum + ({{(48-SLICE_WIDTH){1'b0}}, s1_partials[slice_index*SLICE_WIDTH +: SLICE_WIDTH]} << (slice_index * SLICE_BITS));
    end

    wire [47:0] product = s1_product_zero ? 48'd0 : product_sum;

    // shift the addend into the field
    wire [FIELD-1:0] addend_field = {s1_c_mant, {(FIELD-24){1'b0}}} >> s1_align;

    reg [47:0]      s2_product;
    reg [FIELD-1:0] s2_addend;
    reg             s2_sticky;
    reg [9:0]       s2_exp_base;
    reg             s2_product_sign;
    reg             s2_c_sign;
    reg             s2_nan;
    reg             s2_inf;
    reg             s2_inf_sign;

    always @(posedge stage_clk[2]) begin
        if (!rst_n) begin
            s2_product <= 48'd0;
            s2_addend <= {FIELD{1'b0}};
            s2_sticky <= 1'b0;
            s2_exp_base <= 10'd0;
            s2_product_sign <= 1'b0;
            s2_c_sign <= 1'b0;
            s2_nan <= 1'b0;
            s2_inf <= 1'b0;
            s2_inf_sign <= 1'b0;
        end else begin
            s2_product <= product;
            s2_addend <= addend_field;
            s2_sticky <= s1_sticky;
            s2_exp_base <= s1_exp_base;
            s2_product_sign <= s1_product_sign;
            s2_c_sign <= s1_c_sign;
            s2_nan <= s1_nan;
            s2_inf <= s1_inf;
            s2_inf_sign <= s1_inf_sign;
        end
    end

    // stage 3: add

    // Subtract with the addend's lost bits folded in. Without a carry-in the
    // field holds the floor of the exact difference and the sticky bit
    // stands for the rest. Lost bits only occur when the product is the
    // larger term, so the reversed difference never needs them.
    wire              subtract = s2_product_sign ^ s2_c_sign;
    wire [FIELD:0]    sum_forward = {{(FIELD-47){1'b0}}, s2_product} + {1'b0, s2_addend ^ {FIELD{subtract}}} + {{FIELD{1'b0}}, subtract & ~s2_sticky};
    wire [FIELD-1:0]  sum_reverse = s2_addend - {{(FIELD-48){1'b0}}, s2_product};
    wire              negative = subtract & ~sum_forward[FIELD];

    reg [FIELD-1:0] s3_magnitude;
    reg             s3_sticky;
    reg [9:0]       s3_exp_base;
    reg             s3_sign;
    reg             s3_zero_sign;
    reg             s3_nan;
    reg             s3_inf;
    reg             s3_inf_sign;

    always @(posedge stage_clk[3]) begin
        if (!rst_n) begin
            s3_magnitude <= {FIELD{1'b0}};
            s3_sticky <= 1'b0;
            s3_exp_base <= 10'd0;
            s3_sign <= 1'b0;
            s3_zero_sign <= 1'b0;
            s3_nan <= 1'b0;
            s3_inf <= 1'b0;
            s3_inf_sign <= 1'b0;
        end else begin
            s3_magnitude <= negative ? sum_reverse : sum_forward[FIELD-1:0];
            s3_sticky <= s2_sticky;
            s3_exp_base <= s2_exp_base;
            s3_sign <= negative ? s2_c_sign : s2_product_sign;
            s3_zero_sign <= s2_product_sign & s2_c_sign;
            s3_nan <= s2_nan;
            s3_inf <= s2_inf;
            s3_inf_sign <= s2_inf_sign;
        end
    end

    // stage 4: normalize

    // Count in a 128-bit frame padded with ones below the field. A zero
    // magnitude then counts 74 and leaves no leading one.
    wire [127:0] count_frame = {s3_magnitude, {(128-FIELD){1'b1}}};
    wire [6:0]   leading_zeros = leading_zero_count(count_frame);

    // shift by the high count bits first, since they settle first
    wire [FIELD-1:0] shifted_64 = leading_zeros[6] ? (s3_magnitude << 64) : s3_magnitude;
    wire [FIELD-1:0] shifted_32 = leading_zeros[5] ? (shifted_64 << 32) : shifted_64;
    wire [FIELD-1:0] shifted_16 = leading_zeros[4] ? (shifted_32 << 16) : shifted_32;
    wire [FIELD-1:0] shifted_8 = leading_zeros[3] ? (shifted_16 << 8) : shifted_16;
    wire [FIELD-1:0] shifted_4 = leading_zeros[2] ? (shifted_8 << 4) : shifted_8;
    wire [FIELD-1:0] shifted_2 = leading_zeros[1] ? (shifted_4 << 2) : shifted_4;
    wire [FIELD-1:0] normalized = leading_zeros[0] ? (shifted_2 << 1) : shifted_2;
    wire [9:0]       exp_normalized = s3_exp_base - {3'b000, leading_zeros};

    reg [FIELD-2:0] s4_fraction;
    reg             s4_sticky;
    reg [9:0]       s4_exp;
    reg             s4_sign;
    reg             s4_zero;
    reg             s4_zero_sign;
    reg             s4_nan;
    reg             s4_inf;
    reg             s4_inf_sign;

    always @(posedge stage_clk[4]) begin
        if (!rst_n) begin
            s4_fraction <= {(FIELD-1){1'b0}};
            s4_sticky <= 1'b0;
            s4_exp <= 10'd0;
            s4_sign <= 1'b0;
            s4_zero <= 1'b0;
            s4_zero_sign <= 1'b0;
            s4_nan <= 1'b0;
            s4_inf <= 1'b0;
            s4_inf_sign <= 1'b0;
        end else begin
            s4_fraction <= normalized[FIELD-2:0];
            s4_sticky <= s3_sticky;
            s4_exp <= exp_normalized;
            s4_sign <= s3_sign;
            s4_zero <= ~normalized[FIELD-1];
            s4_zero_sign <= s3_zero_sign;
            s4_nan <= s3_nan;
            s4_inf <= s3_inf;
            s4_inf_sign <= s3_inf_sign;
        end
    end

    // stage 5: round, flush and pack

    // keep the fraction below the leading one, which is always set
    wire [22:0] fraction = s4_fraction[FIELD-2:FIELD-24];
    wire        guard = s4_fraction[FIELD-25];
    wire        round_sticky = (|s4_fraction[FIELD-26:0]) | s4_sticky;
    wire        round_up = guard & (round_sticky | fraction[0]);
    wire [23:0] rounded = {1'b0, fraction} + {23'd0, round_up};

    // Compare the exponent after the rounding carry, with the exponent
    // unbounded, so a value that rounds up to 2^-126 stays normal.
    wire signed [9:0] exp_final = $signed(s4_exp) + $signed({9'd0, rounded[23]});
    wire              overflow = (exp_final >= 10'sd255);
    wire              underflow = (exp_final <= 10'sd0);

    // pick the result
    reg [31:0] result_next;

    always @* begin
        if (s4_nan) begin
            result_next = 32'h7fc00000;
        end else if (s4_inf) begin
            result_next = {s4_inf_sign, 8'hff, 23'd0};
        end else if (s4_zero) begin
            result_next = {s4_zero_sign, 31'd0};
        end else if (overflow) begin
            result_next = {s4_sign, 8'hff, 23'd0};
        end else if (underflow) begin
            result_next = {s4_sign, 31'd0};
        end else begin
            result_next = {s4_sign, exp_final[7:0], rounded[22:0]};
        end
    end

    reg [31:0] s5_result;

    always @(posedge stage_clk[5]) begin
        if (!rst_n) begin
            s5_result <= 32'd0;
        end else begin
            s5_result <= result_next;
        end
    end

    assign out_result = s5_result;

    // carry the tag alongside
    generate
        if (TAG_WIDTH > 0) begin : with_tag
            wire [TAG_WIDTH-1:0] tag_chain [0:5];

            assign tag_chain[0] = in_tag;

            for (g = 1; g <= 5; g = g + 1) begin : stage
                reg [TAG_WIDTH-1:0] tag;

                always @(posedge stage_clk[g]) begin
                    if (!rst_n) begin
                        tag <= {TAG_WIDTH{1'b0}};
                    end else begin
                        tag <= tag_chain[g-1];
                    end
                end

                assign tag_chain[g] = tag;
            end

            assign out_tag = tag_chain[5];
        end else begin : without_tag
            assign out_tag = 1'b0;
        end
    endgenerate

endmodule
