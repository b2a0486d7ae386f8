// Operand broadcast spine

module attn_broadcast (
    input  wire          clk,
    input  wire          reset_n,

    // SRAM read data and the macro that was read
    input  wire [1023:0] read_data,
    input  wire [7:0]    read_select,

    // Words from the sequencer
    input  wire          word_valid,
    input  wire [2:0]    word_op,
    input  wire [6:0]    word_tag,

    // Row words from the gearbox
    input  wire          row_valid,
    input  wire [2:0]    row_op,
    input  wire [6:0]    row_tag,
    input  wire [127:0]  row_data,

    // Branch registers, one per tile pair
    output wire [7:0]    branch_valid,
    output wire [23:0]   branch_op,
    output wire [55:0]   branch_tag,
    output wire [1023:0] branch_data
);

    reg  [127:0] hub_data;
    wire         hub_valid;
    wire [2:0]   hub_op;
    wire [6:0]   hub_tag;
    integer      macro;

    // Merge the row word and the macro read data
    always @* begin
        hub_data = {128{row_valid}} & row_data;
        for (macro = 0; macro < 8; macro = macro + 1) begin
            hub_data = hub_data | ({128{read_select[macro]}} & read_data[128*macro +: 128]);
        end
    end

    assign hub_valid = row_valid || word_valid;
    assign hub_op = row_valid ? row_op : word_op;
    assign hub_tag = row_valid ? row_tag : word_tag;

    // Hub read register, edge 1
    wire         hub_out_valid;
    wire [2:0]   hub_out_op;
    wire [6:0]   hub_out_tag;
    wire [127:0] hub_out_data;

    attn_bus_stage u_hub (
        .clk       (clk),
        .reset_n   (reset_n),
        .in_valid  (hub_valid),
        .in_op     (hub_op),
        .in_tag    (hub_tag),
        .in_data   (hub_data),
        .out_valid (hub_out_valid),
        .out_op    (hub_out_op),
        .out_tag   (hub_out_tag),
        .out_data  (hub_out_data)
    );

    // Spine registers, edge 2
    wire         west_valid;
    wire [2:0]   west_op;
    wire [6:0]   west_tag;
    wire [127:0] west_data;
    wire         east_valid;
    wire [2:0]   east_op;
    wire [6:0]   east_tag;
    wire [127:0] east_data;

    attn_bus_stage u_spine_west (
        .clk       (clk),
        .reset_n   (reset_n),
        .in_valid  (hub_out_valid),
        .in_op     (hub_out_op),
        .in_tag    (hub_out_tag),
        .in_data   (hub_out_data),
        .out_valid (west_valid),
        .out_op    (west_op),
        .out_tag   (west_tag),
        .out_data  (west_data)
    );

    attn_bus_stage u_spine_east (
        .clk       (clk),
        .reset_n   (reset_n),
        .in_valid  (hub_out_valid),
        .in_op     (hub_out_op),
        .in_tag    (hub_out_tag),
        .in_data   (hub_out_data),
        .out_valid (east_valid),
        .out_op    (east_op),
        .out_tag   (east_tag),
        .out_data  (east_data)
    );

    // Branch registers, edge 3 (columns 0 to 3 west of the hub, 4 to 7 east)
    attn_bus_stage u_branch_0 (
        .clk       (clk),
        .reset_n   (reset_n),
        .in_valid  (west_valid),
        .in_op     (west_op),
        .in_tag    (west_tag),
        .in_data   (west_data),
        .out_valid (branch_valid[0]),
        .out_op    (branch_op[2:0]),
        .out_tag   (branch_tag[6:0]),
        .out_data  (branch_data[127:0])
    );

    attn_bus_stage u_branch_1 (
        .clk       (clk),
        .reset_n   (reset_n),
        .in_valid  (west_valid),
        .in_op     (west_op),
        .in_tag    (west_tag),
        .in_data   (west_data),
        .out_valid (branch_valid[1]),
        .out_op    (branch_op[5:3]),
        .out_tag   (branch_tag[13:7]),
        .out_data  (branch_data[255:128])
    );

    attn_bus_stage u_branch_2 (
        .clk       (clk),
        .reset_n   (reset_n),
        .in_valid  (west_valid),
        .in_op     (west_op),
        .in_tag    (west_tag),
        .in_data   (west_data),
        .out_valid (branch_valid[2]),
        .out_op    (branch_op[8:6]),
        .out_tag   (branch_tag[20:14]),
        .out_data  (branch_data[383:256])
    );

    attn_bus_stage u_branch_3 (
        .clk       (clk),
        .reset_n   (reset_n),
        .in_valid  (west_valid),
        .in_op     (west_op),
        .in_tag    (west_tag),
        .in_data   (west_data),
        .out_valid (branch_valid[3]),
        .out_op    (branch_op[11:9]),
        .out_tag   (branch_tag[27:21]),
        .out_data  (branch_data[511:384])
    );

    attn_bus_stage u_branch_4 (
        .clk       (clk),
        .reset_n   (reset_n),
        .in_valid  (east_valid),
        .in_op     (east_op),
        .in_tag    (east_tag),
        .in_data   (east_data),
        .out_valid (branch_valid[4]),
        .out_op    (branch_op[14:12]),
        .out_tag   (branch_tag[34:28]),
        .out_data  (branch_data[639:512])
    );

    attn_bus_stage u_branch_5 (
        .clk       (clk),
        .reset_n   (reset_n),
        .in_valid  (east_valid),
        .in_op     (east_op),
        .in_tag    (east_tag),
        .in_data   (east_data),
        .out_valid (branch_valid[5]),
        .out_op    (branch_op[17:15]),
        .out_tag   (branch_tag[41:35]),
        .out_data  (branch_data[767:640])
    );

    attn_bus_stage u_branch_6 (
        .clk       (clk),
        .reset_n   (reset_n),
        .in_valid  (east_valid),
        .in_op     (east_op),
        .in_tag    (east_tag),
        .in_data   (east_data),
        .out_valid (branch_valid[6]),
        .out_op    (branch_op[20:18]),
        .out_tag   (branch_tag[48:42]),
        .out_data  (branch_data[895:768])
    );

    attn_bus_stage u_branch_7 (
        .clk       (clk),
        .reset_n   (reset_n),
        .in_valid  (east_valid),
        .in_op     (east_op),
        .in_tag    (east_tag),
        .in_data   (east_data),
        .out_valid (branch_valid[7]),
        .out_op    (branch_op[23:21]),
        .out_tag   (branch_tag[55:49]),
        .out_data  (branch_data[1023:896])
    );

endmodule
