// SRAM pin registers

module attn_sram_port (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,

    // Reads from the sequencer
    input  wire [7:0]   read_enable,
    input  wire [7:0]   read_address,

    // Writes from the load path
    input  wire         write_valid,
    input  wire         write_value,
    input  wire         write_pair,
    input  wire [7:0]   write_address,
    input  wire [255:0] write_data,

    // Macro pins, K0 to K3 then V0 to V3
    output reg  [7:0]   sram_ce,
    output reg  [7:0]   sram_we,
    output reg  [63:0]  sram_addr,
    output reg  [255:0] sram_wd_key,
    output reg  [255:0] sram_wd_value,

    // Macro read at the last edge, for the hub multiplexer
    output reg  [7:0]   read_select
);

    wire [7:0] write_enable;
    wire       write_key_clk;
    wire       write_value_clk;
    integer    macro;

    // Decode the two macros of a beat
    assign write_enable[0] = write_valid && !write_value && !write_pair;
    assign write_enable[1] = write_valid && !write_value && !write_pair;
    assign write_enable[2] = write_valid && !write_value && write_pair;
    assign write_enable[3] = write_valid && !write_value && write_pair;
    assign write_enable[4] = write_valid && write_value && !write_pair;
    assign write_enable[5] = write_valid && write_value && !write_pair;
    assign write_enable[6] = write_valid && write_value && write_pair;
    assign write_enable[7] = write_valid && write_value && write_pair;

    // Register the enables
    always @(posedge clk) begin
        if (!reset_n) begin
            sram_ce <= 8'd0;
            sram_we <= 8'd0;
        end else begin
            sram_ce <= read_enable | write_enable;
            sram_we <= write_enable;
        end
    end

    // Register one address per macro
    always @(posedge clk) begin
        for (macro = 0; macro < 8; macro = macro + 1) begin
            sram_addr[8*macro +: 8] <= write_enable[macro] ? write_address : read_address;
        end
    end

    // Note the macro that reads at this edge
    always @(posedge clk) begin
        read_select <= sram_ce & ~sram_we;
    end

    // Write data of each group, loaded only on its beats
    attn_clock_gate u_gate_key (
        .clk         (clk),
        .enable      (write_valid && !write_value),
        .test_enable (scan_en),
        .gated_clk   (write_key_clk)
    );

    attn_clock_gate u_gate_value (
        .clk         (clk),
        .enable      (write_valid && write_value),
        .test_enable (scan_en),
        .gated_clk   (write_value_clk)
    );

    always @(posedge write_key_clk) begin
        sram_wd_key <= write_data;
    end

    always @(posedge write_value_clk) begin
        sram_wd_value <= write_data;
    end

endmodule
