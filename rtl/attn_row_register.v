// Rotating row register

module attn_row_register (
    clk,
    scan_en,
    load,
    rotate,
    select,
    word,
    head
);

    `include "attn_config.vh"

    localparam integer CHAINS = 8 / LANES;
    localparam integer GROUP_BITS = 16 * LANES;
    localparam integer CHAIN_BITS = 8 * GROUP_BITS;
    localparam integer SELECT_BITS = (CHAINS > 2) ? 2 : 1;

    input  wire                   clk;
    input  wire                   scan_en;
    input  wire                   load;
    input  wire                   rotate;
    input  wire [SELECT_BITS-1:0] select;
    input  wire [127:0]           word;
    output wire [GROUP_BITS-1:0]  head;

    wire [CHAINS*GROUP_BITS-1:0] chain_heads;

    // Split the row into 8/LANES chains of eight groups of LANES elements.
    // Chain k holds groups k, k + 8/LANES, and so on, so a row word shifts one
    // group into every chain at once, while a dot product reads the chains in
    // turn and rotates only the one it has just read.
    genvar k;
    generate
        for (k = 0; k < CHAINS; k = k + 1) begin : g_chain
            wire                  chain_clk;
            reg [CHAIN_BITS-1:0]  elements;
            wire                  chain_turn = rotate & (select == k);
            wire [GROUP_BITS-1:0] tail = load ? word[GROUP_BITS*k +: GROUP_BITS] : elements[GROUP_BITS-1:0];

            attn_clock_gate u_gate (
                .clk         (clk),
                .enable      (load | chain_turn),
                .test_enable (scan_en),
                .gated_clk   (chain_clk)
            );

            // Every other group is held inverted, so that each flip-flop takes its
            // neighbour's inverted output directly and the chain needs no inverters.
            // Eight groups a chain keep the head in true polarity.
            always @(posedge chain_clk) begin
                elements <= ~{tail, elements[CHAIN_BITS-1:GROUP_BITS]};
            end

            assign chain_heads[GROUP_BITS*k +: GROUP_BITS] = elements[GROUP_BITS-1:0];
        end
    endgenerate

    // Read the chain whose turn it is
    generate
        if (CHAINS > 1) begin : g_pick
            assign head = chain_heads[GROUP_BITS*select +: GROUP_BITS];
        end else begin : g_single
            assign head = chain_heads;
        end
    endgenerate

endmodule
