// APB registers

module attn_apb_regs (
    input  wire        pclk,
    input  wire        port_reset_n,
    input  wire        reset_n,

    // APB3
    input  wire [11:0] apb_paddr,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [31:0] apb_pwdata,
    output reg  [31:0] apb_prdata,
    output wire        apb_pready,
    output reg         apb_pslverr,
    output reg         irq_done,

    // Core side, crossed here
    output reg         start_request,
    output reg         done_ack,
    input  wire        start_ack,
    input  wire        core_ready,
    input  wire        busy,
    input  wire        done_flag,
    input  wire        load_error,
    input  wire [31:0] cycle_count
);

    `include "attn_config.vh"

    localparam [9:0] ADDRESS_CTRL   = 10'd0;
    localparam [9:0] ADDRESS_STATUS = 10'd1;
    localparam [9:0] ADDRESS_IRQ    = 10'd2;
    localparam [9:0] ADDRESS_CYCLES = 10'd3;
    localparam [9:0] ADDRESS_ID     = 10'd4;
    localparam [31:0] ID_VALUE = 32'h41540000 + LANES;

    reg         ready_q;
    reg         irq_enable;
    reg         done_pending;
    reg         done_seen;
    reg  [2:0]  done_hold;
    reg         start_error;
    reg         block_error;
    reg  [31:0] block_cycles;
    reg  [31:0] read_value;

    wire        start_ack_sync;
    wire        core_ready_sync;
    wire        busy_sync;
    wire        done_sync;

    // Synchronize the core flags
    attn_sync u_sync_start_ack (
        .clk (pclk),
        .d   (start_ack),
        .q   (start_ack_sync)
    );

    attn_sync u_sync_core_ready (
        .clk (pclk),
        .d   (core_ready),
        .q   (core_ready_sync)
    );

    attn_sync u_sync_busy (
        .clk (pclk),
        .d   (busy),
        .q   (busy_sync)
    );

    attn_sync u_sync_done (
        .clk (pclk),
        .d   (done_flag),
        .q   (done_sync)
    );

    // Decode the access, which completes one cycle after it is seen
    wire [9:0] word_address = apb_paddr[11:2];
    wire access = apb_psel && apb_penable && !ready_q && port_reset_n;
    wire write_ctrl = access && apb_pwrite && (word_address == ADDRESS_CTRL);
    wire write_irq = access && apb_pwrite && (word_address == ADDRESS_IRQ);
    wire busy_view = busy_sync && core_ready_sync;
    wire start_blocked = !core_ready_sync || busy_view || start_request || start_ack_sync;
    wire start_refused = write_ctrl && apb_pwdata[0] && start_blocked;
    wire done_event = done_sync && !done_seen;

    wire irq_enable_next = (write_ctrl && !start_refused) ? apb_pwdata[1] : irq_enable;
    wire done_pending_next = done_event || (done_pending && !(write_irq && apb_pwdata[0]));
    wire start_error_next = start_refused || (start_error && !(write_irq && apb_pwdata[1]));

    assign apb_pready = ready_q;

    // Select the read data
    always @* begin
        case (word_address)
            ADDRESS_CTRL:   read_value = {30'd0, irq_enable, start_request};
            ADDRESS_STATUS: read_value = {27'd0, start_error, block_error, core_ready_sync, done_pending, busy_view};
            ADDRESS_IRQ:    read_value = {30'd0, start_error, done_pending};
            ADDRESS_CYCLES: read_value = block_cycles;
            ADDRESS_ID:     read_value = ID_VALUE;
            default:        read_value = 32'd0;
        endcase
    end

    // Answer the access
    always @(posedge pclk) begin
        if (!port_reset_n || !reset_n) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= access;
        end
    end

    always @(posedge pclk) begin
        if (!reset_n) begin
            apb_pslverr <= 1'b0;
            apb_prdata <= 32'd0;
        end else begin
            apb_pslverr <= start_refused;
            if (access && !apb_pwrite) begin
                apb_prdata <= read_value;
            end
        end
    end

    // Update control, status and interrupt
    always @(posedge pclk) begin
        if (!reset_n) begin
            irq_enable <= 1'b0;
            done_pending <= 1'b0;
            start_error <= 1'b0;
            irq_done <= 1'b0;
            start_request <= 1'b0;
        end else begin
            irq_enable <= irq_enable_next;
            done_pending <= done_pending_next;
            start_error <= start_error_next;
            irq_done <= done_pending_next && irq_enable_next;
            // Drop a pending start once the core is seen in reset
            if (write_ctrl && apb_pwdata[0] && !start_blocked) begin
                start_request <= 1'b1;
            end else if (start_ack_sync || !core_ready_sync) begin
                start_request <= 1'b0;
            end
        end
    end

    // Take the core's held figures when its done flag arrives
    always @(posedge pclk) begin
        if (!reset_n) begin
            done_seen <= 1'b0;
            done_hold <= 3'd0;
            done_ack <= 1'b0;
            block_error <= 1'b0;
            block_cycles <= 32'd0;
        end else begin
            done_seen <= done_sync;

            // Acknowledge only a done that has stood for four edges, longer
            // than an APB reset takes to arrive, so that a done which meets
            // one stays with the core and is seen again afterwards
            done_hold <= {done_hold[1:0], done_seen && done_sync};
            done_ack <= done_hold[2] && done_sync;

            if (done_event) begin
                block_error <= load_error;
                block_cycles <= cycle_count;
            end
        end
    end

endmodule
