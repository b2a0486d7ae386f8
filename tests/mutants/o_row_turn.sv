// O row register under the tile's dot-product runs

module o_row_turn (
    input wire         clk,
    input wire         start_in,
    input wire         stop_in,
    input wire         load_in,
    input wire [127:0] word_in
);
    // Take the controls from registers, as the tile does
    reg         start = 1'b0;
    reg         stop = 1'b0;
    reg         load = 1'b0;
    reg [127:0] word;

    always @(posedge clk) begin
        start <= start_in;
        stop <= stop_in;
        load <= load_in;
        word <= word_in;
    end

    // Runs of sixteen cycles, reading the chains in turn from chain 0. A run may be
    // cut at any cycle, as a tile reset cuts it.
    reg       active = 1'b0;
    reg [3:0] count = 4'd0;
`ifdef FAULT
    reg [3:0] loads = 4'd8;
`else
    reg [3:0] loads = 4'd0;
`endif

    wire rotate = (start | active) & ~stop;
    wire select = start ? 1'b0 : count[0];

    always @(posedge clk) begin
        if (start & ~stop) begin
            active <= 1'b1;
            count <= 4'd1;
        end else if (active & ~stop) begin
            active <= (count != 4'd15);
            count <= count + 4'd1;
        end else begin
            active <= 1'b0;
        end
        if (stop & (start | active))
            loads <= 4'd0;
        else if (load & (loads != 4'd8))
            loads <= loads + 4'd1;
    end

    // Keep to the bus rules: D starts after the row's eight O words, no dot product
    // starts during it, and no O word loads during it. The fault run starts from two
    // equal rows and lets a dot product start again during D.
`ifdef FAULT
    reg first = 1'b1;

    always @(posedge clk)
        first <= 1'b0;

    always @*
        assume (!(start & (loads != 4'd8)) && !(load & (start | active))
                && !(first & ((u_original.g_chain[0].elements != u_mutant.g_chain[0].elements)
                              | (u_original.g_chain[1].elements != u_mutant.g_chain[1].elements))));
`else
    always @*
        assume (!(start & (active | (loads != 4'd8))) && !(load & (start | active)));
`endif

    wire [63:0] original;
    wire [63:0] mutant;

    attn_row_register u_original (
        .clk     (clk),
        .scan_en (1'b0),
        .load    (load),
        .rotate  (rotate),
        .select  (select),
        .word    (word),
        .head    (original)
    );

    attn_row_register_mutant u_mutant (
        .clk     (clk),
        .scan_en (1'b0),
        .load    (load),
        .rotate  (rotate),
        .select  (select),
        .word    (word),
        .head    (mutant)
    );

    // The dot product reads the head in every cycle of a run
    always @*
        if (rotate)
            assert (original == mutant);

    // Chain 0 of the original is one turn ahead in the odd cycles of a run. After a cut,
    // the groups loaded since agree.
    wire [511:0] original0 = u_original.g_chain[0].elements;
    wire [511:0] original1 = u_original.g_chain[1].elements;
    wire [511:0] mutant0 = u_mutant.g_chain[0].elements;
    wire [511:0] mutant1 = u_mutant.g_chain[1].elements;
    wire [511:0] turned0 = ~{mutant0[63:0], mutant0[511:64]};
    wire         odd = active & count[0];

    always @* begin
        assert (loads <= 4'd8);
        assert (!(active & (loads != 4'd8)));
        if (loads == 4'd8) begin
            assert (original1 == mutant1);
            assert (original0 == (odd ? turned0 : mutant0));
        end
    end

    genvar group;
    generate
        for (group = 0; group < 8; group = group + 1) begin : g_loaded
            always @*
                if ((loads < 4'd8) && (loads >= 4'd8 - group)) begin
                    assert (original0[64*group +: 64] == mutant0[64*group +: 64]);
                    assert (original1[64*group +: 64] == mutant1[64*group +: 64]);
                end
        end
    endgenerate

    // Each gate's latch follows its enable while the clock is low
    always @*
        if (!clk) begin
            assert (u_original.g_chain[0].u_gate.u_icg.enabled == (load | (rotate & ~select)));
            assert (u_original.g_chain[1].u_gate.u_icg.enabled == (load | (rotate & select)));
            assert (u_mutant.g_chain[0].u_gate.u_icg.enabled == (load | (rotate & select)));
            assert (u_mutant.g_chain[1].u_gate.u_icg.enabled == (load | (rotate & select)));
        end

endmodule
