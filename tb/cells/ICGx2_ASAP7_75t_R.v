// ICGx2_ASAP7_75t_R simulation model

module ICGx2_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latched;

    // hold the enable while the clock is high
    always_latch
        if (!CLK)
            enable_latched = ENA | SE;

    assign GCLK = CLK & enable_latched;

endmodule
