// Clock gate model for the proofs

module ICGx1_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enabled;

    // Open the latch while the clock is low
    always @*
        if (!CLK)
            enabled = ENA | SE;

    assign GCLK = CLK & enabled;

endmodule
