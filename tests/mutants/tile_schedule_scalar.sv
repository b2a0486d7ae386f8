// Scalar unit replaced by its schedule check

module attn_scalar (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        begin1,
    input  wire        end1,
    input  wire        dot_valid,
    input  wire [1:0]  dot_kind,
    input  wire [31:0] dot_value,
    output wire        res_valid,
    output wire [31:0] res_data
);

    scalar_schedule #(
        .CHECK (1)
    ) u_schedule (
        .clk       (clk),
        .rst_n     (rst_n),
        .begin1    (begin1),
        .end1      (end1),
        .dot_valid (dot_valid),
        .dot_kind  (dot_kind)
    );

    assign res_valid = 1'b0;
    assign res_data = 32'd0;

endmodule
