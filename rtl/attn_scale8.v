// Score scaling by one eighth

module attn_scale8 (
    input  wire [31:0] x,
    output reg  [31:0] y
);

    wire [7:0] exponent = x[30:23];

    // Lower the exponent by three, flushing what leaves the normal range
    always @* begin
        if (exponent == 8'd255) begin
            y = (x[22:0] != 23'd0) ? 32'h7FC00000 : x;
        end else if (exponent <= 8'd3) begin
            y = {x[31], 31'd0};
        end else begin
            y = {x[31], exponent - 8'd3, x[22:0]};
        end
    end

endmodule
