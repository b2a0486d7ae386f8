// Tile scan shift bench

`timescale 1ns/1ps

module attn_tile_scan_tb;

    logic       clk = 1'b0;
    logic [3:0] scan_in;
    logic [3:0] scan_out;
    logic       res_valid;
    logic [31:0] res_data;

    // Shift clock at 100 MHz
    always #5 clk = ~clk;

    attn_tile dut (
        .clk       (clk),
        .rst_n     (1'b1),
        .tile_id   (4'd0),
        .bus_valid (1'b0),
        .bus_op    (3'd0),
        .bus_tag   (7'd0),
        .bus_data  (128'd0),
        .res_valid (res_valid),
        .res_data  (res_data),
        .scan_en   (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    scan_checker #(.CHAINS(4)) u_checker (
        .clk      (clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

endmodule
