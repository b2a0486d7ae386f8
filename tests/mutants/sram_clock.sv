// K/V SRAM with its macro clocked on the falling edge

module sram_clock (
    input wire         ce_in,
    input wire         we_in,
    input wire [7:0]   addr_in,
    input wire [127:0] wd_in
);
    wire clk;

    sram_clock_step u_clock (
        .clk (clk)
    );

    // Take the pins from registers, as the SRAM port does
    reg         ce = 1'b0;
    reg         we = 1'b0;
    reg [7:0]   addr;
    reg [127:0] wd;
    reg         read_select = 1'b0;

    always @(posedge clk) begin
        ce <= ce_in;
        we <= we_in;
        addr <= addr_in;
        wd <= wd_in;
        read_select <= ce & ~we;
    end

    wire [127:0] original;
    wire [127:0] mutant;

    attn_sram u_original (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wd),
        .rd_out  (original)
    );

    attn_sram_mutant u_mutant (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wd),
        .rd_out  (mutant)
    );

    // Watch one word, any of the 256, chosen by the register's free start value
    reg [7:0] watch;

    always @(posedge clk)
        watch <= watch;

    wire [127:0] word = u_original.u_macro.memory[watch];
    wire [127:0] early = u_mutant.u_macro.memory[watch];
    reg          first = 1'b1;
    reg          watched = 1'b0;

    always @(posedge clk) begin
        first <= 1'b0;
        watched <= ce & ~we & (addr == watch);
    end

    // Start both macros with the same word. Keep to the access rule of the top: no
    // access in the cycle after a read. The fault run drops the access rule.
    always @* begin
        if (first)
            assume (early == word);
`ifndef FAULT
        assume (!(ce_in & ce & ~we));
`endif
    end

    // The hub takes the read data at the end of the cycle after the read
    always @*
        if (watched)
            assert (mutant == original);

    // While the clock is high both macros hold the same word. While it is low the
    // mutant has already taken the access of this cycle.
`ifndef FAULT
    always @* begin
        assert (!(read_select & ce));
        assert (!watched | read_select);
        if (watched)
            assert (original == word);
        if (clk)
            assert (early == word);
        if (!clk)
            assert (early == ((ce & we & (addr == watch)) ? wd : word));
        if (!clk & ce & ~we & (addr == watch))
            assert (mutant == word);
    end
`endif

endmodule
