// Dot-product unit bench top

module dot_unit_top (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         start,
    input  wire [1:0]   start_tag,
    input  wire [127:0] a_elements,
    input  wire [127:0] b_elements,
    input  wire [1:0]   marker_in,
    output wire         result_valid,
    output wire [1:0]   result_tag,
    output wire [31:0]  result,
    output wire [1:0]   marker_out,
    output wire [7:0]   lanes
);

    `include "attn_config.vh"

    attn_dot u_dot (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .start        (start),
        .start_tag    (start_tag),
        .a_elements   (a_elements[16*LANES-1:0]),
        .b_elements   (b_elements[16*LANES-1:0]),
        .marker_in    (marker_in),
        .result_valid (result_valid),
        .result_tag   (result_tag),
        .result       (result),
        .marker_out   (marker_out)
    );

    assign lanes = LANES[7:0];

endmodule
