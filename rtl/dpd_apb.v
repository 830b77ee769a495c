// ============================================================================
// dpd_apb.v  APB3 slave, pclk half of the register handshake
// ============================================================================

module dpd_apb (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        core_rst_n,

    input  wire [11:0] paddr,
    input  wire        psel,
    input  wire        penable,
    input  wire        pwrite,
    input  wire [31:0] pwdata,
    output wire [31:0] prdata,
    output wire        pready,
    output wire        pslverr,

    input  wire        irq_core,
    output wire        irq,

    output wire        req_toggle,
    output wire [9:0]  req_addr,
    output wire [31:0] req_wdata,
    output wire        req_write,
    input  wire        ack_toggle,
    input  wire [31:0] ack_rdata,
    input  wire        ack_error
);

    localparam [1:0] ST_IDLE = 2'd0;
    localparam [1:0] ST_WAIT = 2'd1;
    localparam [1:0] ST_DONE = 2'd2;

    reg  [1:0]  state_q;
    reg         core_seen_q;
    reg         req_toggle_q;
    reg  [9:0]  req_addr_q;
    reg  [31:0] req_wdata_q;
    reg         req_write_q;
    reg  [31:0] prdata_q;
    reg         pready_q;
    reg         pslverr_q;
    wire        ack_sync;

    // An access also starts from the access phase, which catches a setup
    // phase that fell in the two cycles of the reset synchronizer.
    wire start     = psel && (state_q == ST_IDLE);
    wire core_open = core_rst_n && core_seen_q;

    // ------------------------------------------------------------------------
    // Core reset seen
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n)
            core_seen_q <= 1'b0;
        else
            core_seen_q <= core_rst_n;
    end

    // ------------------------------------------------------------------------
    // Request toggle and held access
    // ------------------------------------------------------------------------

    // Either reset clears this half, so a reset alone never leaves a request
    // that the core could take for a new one.
    always @(posedge clk) begin
        if (!rst_n || !core_rst_n)
            req_toggle_q <= 1'b0;
        else if (start && core_open)
            req_toggle_q <= !req_toggle_q;
    end

    always @(posedge clk) begin
        if (start) begin
            req_addr_q  <= paddr[11:2];
            req_wdata_q <= pwdata;
            req_write_q <= pwrite;
        end
    end

    dpd_sync u_sync_ack (
        .clk (clk),
        .d   (ack_toggle),
        .q   (ack_sync)
    );

    // ------------------------------------------------------------------------
    // Access state
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            state_q   <= ST_IDLE;
            pready_q  <= 1'b0;
            pslverr_q <= 1'b0;
            prdata_q  <= 32'b0;
        end else begin
            case (state_q)
                ST_IDLE: begin
                    if (start && !core_open) begin
                        state_q   <= ST_DONE;
                        pready_q  <= 1'b1;
                        pslverr_q <= 1'b1;
                        prdata_q  <= 32'b0;
                    end else if (start) begin
                        state_q <= ST_WAIT;
                    end
                end
                ST_WAIT: begin
                    if (!core_rst_n) begin
                        state_q   <= ST_DONE;
                        pready_q  <= 1'b1;
                        pslverr_q <= 1'b1;
                        prdata_q  <= 32'b0;
                    end else if (ack_sync == req_toggle_q) begin
                        state_q   <= ST_DONE;
                        pready_q  <= 1'b1;
                        pslverr_q <= ack_error;
                        prdata_q  <= ack_rdata;
                    end
                end
                default: begin
                    state_q   <= ST_IDLE;
                    pready_q  <= 1'b0;
                    pslverr_q <= 1'b0;
                    prdata_q  <= 32'b0;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Interrupt level
    // ------------------------------------------------------------------------

    dpd_sync u_sync_irq (
        .clk (clk),
        .d   (irq_core),
        .q   (irq)
    );

    assign req_toggle = req_toggle_q;
    assign req_addr   = req_addr_q;
    assign req_wdata  = req_wdata_q;
    assign req_write  = req_write_q;
    assign prdata     = prdata_q;
    assign pready     = pready_q;
    assign pslverr    = pslverr_q;

endmodule
