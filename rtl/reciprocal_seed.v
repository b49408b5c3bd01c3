// Reciprocal seed table

module reciprocal_seed (
    input  wire        clk,
    input  wire        enable,
    input  wire [7:0]  exponent,
    input  wire [7:0]  index,
    output wire [31:0] seed
);

    // Entry i is round(262144 / (513 + 2i)) - 256, where i is the top
    // eight fraction bits of q. Entry 0 is in the low byte of the last row.
    localparam [2047:0] ENTRIES = {
        64'h00_01_01_02_02_03_03_04,
        64'h04_05_05_06_06_07_07_08,
        64'h09_09_0a_0a_0b_0b_0c_0c,
        64'h0d_0d_0e_0f_0f_10_10_11,
        64'h11_12_12_13_14_14_15_15,
        64'h16_17_17_18_18_19_1a_1a,
        64'h1b_1b_1c_1d_1d_1e_1e_1f,
        64'h20_20_21_22_22_23_24_24,
        64'h25_26_26_27_28_28_29_2a,
        64'h2a_2b_2c_2c_2d_2e_2e_2f,
        64'h30_30_31_32_33_33_34_35,
        64'h35_36_37_38_38_39_3a_3b,
        64'h3b_3c_3d_3e_3f_3f_40_41,
        64'h42_42_43_44_45_46_46_47,
        64'h48_49_4a_4b_4b_4c_4d_4e,
        64'h4f_50_51_51_52_53_54_55,
        64'h56_57_58_58_59_5a_5b_5c,
        64'h5d_5e_5f_60_61_62_63_64,
        64'h65_66_67_68_69_6a_6b_6c,
        64'h6d_6e_6f_70_71_72_73_74,
        64'h75_76_77_78_79_7a_7b_7c,
        64'h7e_7f_80_81_82_83_84_86,
        64'h87_88_89_8a_8b_8d_8e_8f,
        64'h90_91_93_94_95_96_98_99,
        64'h9a_9c_9d_9e_9f_a1_a2_a3,
        64'ha5_a6_a7_a9_aa_ac_ad_ae,
        64'hb0_b1_b3_b4_b6_b7_b9_ba,
        64'hbc_bd_bf_c0_c2_c3_c5_c6,
        64'hc8_c9_cb_cd_ce_d0_d2_d3,
        64'hd5_d7_d8_da_dc_dd_df_e1,
        64'he3_e5_e6_e8_ea_ec_ee_f0,
        64'hf1_f3_f5_f7_f9_fb_fd_ff
    };

    // seed exponent 253 - E, or a zero seed when that is not positive
    wire       seed_zero = (exponent >= 8'd253);
    wire [7:0] seed_exponent_next = 8'd253 - exponent;
    wire [7:0] entry = ENTRIES[index*8 +: 8];

    reg [7:0] seed_exponent;
    reg [7:0] seed_entry;

    always @(posedge clk) begin
        if (enable) begin
            seed_exponent <= seed_zero ? 8'd0 : seed_exponent_next;
            seed_entry <= seed_zero ? 8'd0 : entry;
        end
    end

    assign seed = {1'b0, seed_exponent, seed_entry, 15'd0};

endmodule
