// Tile bus register stage

module attn_bus_stage (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         in_valid,
    input  wire [2:0]   in_op,
    input  wire [6:0]   in_tag,
    input  wire [127:0] in_data,
    output wire         out_valid,
    output wire [2:0]   out_op,
    output wire [6:0]   out_tag,
    output wire [127:0] out_data
);

    // Keep every copy, because stages with equal inputs must not be merged
    (* keep *) reg         valid_q;
    (* keep *) reg [2:0]   op_q;
    (* keep *) reg [6:0]   tag_q;
    (* keep *) reg [127:0] data_q;

    always @(posedge clk) begin
        if (!reset_n) begin
            valid_q <= 1'b0;
        end else begin
            valid_q <= in_valid;
        end
    end

    always @(posedge clk) begin
        op_q <= in_op;
        tag_q <= in_tag;
        data_q <= in_data;
    end

    assign out_valid = valid_q;
    assign out_op = op_q;
    assign out_tag = tag_q;
    assign out_data = data_q;

endmodule
