// Logarithm sign over the exponent field

// Two logarithms on one fraction, the reference with the exponent field of 1.0.
// Their sums differ by exactly (e - 127) ln2 until step 13.
module ln_sign_offset (
    input wire        clk,
    input wire        rst_n,
    input wire        start,
    input wire [31:0] x,
    input wire [47:0] mul_product
);
    // The fault run gives the reference another fraction
`ifdef FAULT
    wire [31:0] reference_x = {1'b0, 8'd127, x[22:1], ~x[0]};
`else
    wire [31:0] reference_x = {1'b0, 8'd127, x[22:0]};
`endif

    wire        reference_done;
    wire        original_done;
    wire [31:0] reference_y;
    wire [31:0] original_y;
    wire        reference_select;
    wire        original_select;
    wire [28:0] reference_a;
    wire [28:0] original_a;
    wire [23:0] reference_b;
    wire [23:0] original_b;

    // One product stream serves both, so equal operands see equal products
    attn_ln u_reference (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (start),
        .x           (reference_x),
        .done        (reference_done),
        .y           (reference_y),
        .mul_select  (reference_select),
        .mul_a       (reference_a),
        .mul_b       (reference_b),
        .mul_product (mul_product)
    );

    attn_ln u_original (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (start),
        .x           (x),
        .done        (original_done),
        .y           (original_y),
        .mul_select  (original_select),
        .mul_a       (original_a),
        .mul_b       (original_b),
        .mul_product (mul_product)
    );

    // Track what is known of the run
    reg control_known = 1'b0;
    reg run_started = 1'b0;
    reg product_known = 1'b0;

    always @(posedge clk) begin
        product_known <= 1'b1;
        if (!rst_n | start)
            control_known <= 1'b1;
        if (start)
            run_started <= rst_n;
    end

    wire [4:0] step = u_original.step;
    wire       busy = u_original.busy;
    wire       running = busy & run_started;

    always @*
        if (control_known) begin
            assert (u_reference.busy == busy && u_reference.step == step);
            assert (run_started || !busy);
        end

    always @*
        assert (!run_started || control_known);

    always @*
        if (product_known)
            assert (u_reference.product == u_original.product);

    always @*
        if (running) begin
            assert (u_reference.index == u_original.index && u_reference.rest == u_original.rest);
            assert (u_reference.raw_exponent == 8'd127);
            assert (reference_a == original_a && reference_b == original_b);
        end

    always @*
        if (running & (step > 5'd3))
            assert (u_reference.delta == u_original.delta);

    always @*
        if (running & (step > 5'd6))
            assert (u_reference.delta_squared == u_original.delta_squared);

    // Follow each sum without its exponent term, with the unit's own addends
    wire [37:0] reference_addend = (u_reference.acc_b ^ {38{u_reference.acc_subtract}}) + {37'd0, u_reference.acc_subtract};
    wire [37:0] original_addend = (u_original.acc_b ^ {38{u_original.acc_subtract}}) + {37'd0, u_original.acc_subtract};

    reg [37:0] reference_rest;
    reg [37:0] original_rest;

    always @(posedge clk) begin
        reference_rest <= (step == 5'd0) ? reference_addend : reference_rest + reference_addend;
        original_rest <= (step == 5'd0) ? original_addend : original_rest + original_addend;
    end

    // The sums then differ only in their exponent terms, which gives (e - 127) ln2
    always @*
        if (running & (step >= 5'd1) & (step <= 5'd13)) begin
            assert (u_reference.acc == u_reference.exponent_term + reference_rest);
            assert (u_original.acc == u_original.exponent_term + original_rest);
            assert (original_rest == reference_rest);
        end

endmodule

// The logarithm and its mutant on one argument. Both give the same result
// wherever the sum at step 13 has sign 0.
module ln_sign_result (
    input wire        clk,
    input wire        rst_n,
    input wire        start,
    input wire [31:0] x,
    input wire [47:0] mul_product
);
    localparam [1:0] KIND_NORMAL = 2'd0;

    wire        original_done;
    wire        mutant_done;
    wire [31:0] original_y;
    wire [31:0] mutant_y;
    wire        original_select;
    wire        mutant_select;
    wire [28:0] original_a;
    wire [28:0] mutant_a;
    wire [23:0] original_b;
    wire [23:0] mutant_b;

    attn_ln u_original (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (start),
        .x           (x),
        .done        (original_done),
        .y           (original_y),
        .mul_select  (original_select),
        .mul_a       (original_a),
        .mul_b       (original_b),
        .mul_product (mul_product)
    );

    attn_ln_mutant u_mutant (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (start),
        .x           (x),
        .done        (mutant_done),
        .y           (mutant_y),
        .mul_select  (mutant_select),
        .mul_a       (mutant_a),
        .mul_b       (mutant_b),
        .mul_product (mul_product)
    );

    // Track the run whose result the units hold
    reg        control_known = 1'b0;
    reg        finish_known = 1'b0;
    reg        run_started = 1'b0;
    reg [31:0] run_x = 32'd0;
    reg        result_known = 1'b0;
    reg [31:0] result_x = 32'd0;
    reg        product_known = 1'b0;

    always @(posedge clk) begin
        product_known <= 1'b1;
        finish_known <= control_known;
        if (!rst_n | start)
            control_known <= 1'b1;
        if (start) begin
            run_x <= x;
            run_started <= rst_n;
        end
        if (u_original.busy & (u_original.step == 5'd15)) begin
            result_known <= run_started;
            result_x <= run_x;
        end
    end

    // Positive normal arguments below 1 are the only ones where the two may differ
    function automatic below_one(input [31:0] value);
        below_one = ~value[31] & (value[30:23] != 8'd0) & (value[30:23] < 8'd127);
    endfunction

    wire [4:0] step = u_original.step;
    wire       busy = u_original.busy;
    wire       running = busy & run_started;
    wire       upward = (u_original.kind == KIND_NORMAL) & (u_original.raw_exponent >= 8'd127);

    // From 1.0 upward the sum at step 13 lies in [0, 2^37). The sweep and the
    // offset proof give this.
    always @*
        if (running & upward & (step == 5'd13))
            assume (~u_original.acc[37]);

    // The fault run claims equal results for 0.75 too, with zero products
`ifdef FAULT
    always @*
        assume (x == 32'h3F400000 && mul_product == 48'd0);

    wire claimed = 1'b1;
`else
    wire claimed = ~below_one(result_x);
`endif

    always @*
        if (control_known) begin
            assert (u_mutant.busy == busy && u_mutant.step == step);
            assert (busy || step != 5'd15);
            assert (run_started || !busy);
        end

    always @*
        if (finish_known)
            assert (u_mutant.finished == u_original.finished);

    always @*
        assert ((!run_started && !result_known) || control_known);

    always @*
        if (product_known)
            assert (u_mutant.product == u_original.product);

    always @*
        if (running) begin
            assert (u_mutant.index == u_original.index && u_mutant.rest == u_original.rest);
            assert (u_mutant.kind == u_original.kind && u_mutant.raw_exponent == u_original.raw_exponent);
            assert (u_original.raw_exponent == run_x[30:23]);
            assert ((u_original.kind == KIND_NORMAL) == (~run_x[31] & (run_x[30:23] != 8'd0) & (run_x[30:23] != 8'hFF)));
            assert (u_mutant.acc == u_original.acc || step == 5'd0);
            assert (mutant_a == original_a && mutant_b == original_b);
        end

    always @*
        if (running & (step > 5'd3))
            assert (u_mutant.delta == u_original.delta);

    always @*
        if (running & (step > 5'd6))
            assert (u_mutant.delta_squared == u_original.delta_squared);

    always @*
        if (running & upward & (step >= 5'd14))
            assert (~u_original.negative && ~u_mutant.negative && ~u_original.acc[37]);

    always @*
        if (running & (step == 5'd15))
            assert (u_mutant.leading == u_original.leading);

    // Equal results for every argument but a positive normal below 1
    always @*
        if (result_known & claimed)
            assert (original_y == mutant_y);

endmodule
