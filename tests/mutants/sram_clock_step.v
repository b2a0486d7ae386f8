// Clock of the SRAM proofs

module sram_clock_step (
    output reg clk
);

    // Toggle in every step of the model checker, so that a cycle takes two steps
    initial clk = 1'b0;

    always @($global_clock)
        clk <= !clk;

endmodule
