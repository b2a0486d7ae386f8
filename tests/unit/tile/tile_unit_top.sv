// Tile bench top

module tile_unit_top (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [3:0]   tile_id,
    input  wire         bus_valid,
    input  wire [2:0]   bus_op,
    input  wire [6:0]   bus_tag,
    input  wire [127:0] bus_data,
    output wire         res_valid,
    output wire [31:0]  res_data,
    output wire         dot_valid,
    output wire [1:0]   dot_kind,
    output wire [31:0]  dot_value,
    output wire         begin1,
    output wire         end1,
    output wire [7:0]   lanes
);

    `include "attn_config.vh"

    wire [3:0] scan_out;

    attn_tile u_tile (
        .clk       (clk),
        .rst_n     (rst_n),
        .tile_id   (tile_id),
        .bus_valid (bus_valid),
        .bus_op    (bus_op),
        .bus_tag   (bus_tag),
        .bus_data  (bus_data),
        .res_valid (res_valid),
        .res_data  (res_data),
        .scan_en   (1'b0),
        .scan_in   (4'b0000),
        .scan_out  (scan_out)
    );

    // Probe the dot-product results and markers on their way to the scalar unit
    assign dot_valid = u_tile.dot_valid;
    assign dot_kind = u_tile.dot_kind;
    assign dot_value = u_tile.dot_value;
    assign begin1 = u_tile.markers[0];
    assign end1 = u_tile.markers[1];
    assign lanes = LANES[7:0];

endmodule
