// ============================================================================
// dpd_xcheck_tb.v  Four-state check of the control outputs after reset
// ============================================================================

`timescale 1ps / 1ps

module dpd_xcheck_tb;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    // Inputs that the resets do not need stay X: data while its valid is
    // low, APB address, direction and data while psel is low, and the chain
    // inputs in func mode.
    reg         clk_core      = 1'b0;
    reg         clk_orx       = 1'b0;
    reg         pclk          = 1'b0;
    reg         rst_core_n    = 1'b0;
    reg         rst_orx_n     = 1'b0;
    reg         presetn       = 1'b0;
    reg  [31:0] tx_in_a_data  = 32'bx;
    reg         tx_in_a_valid = 1'b0;
    reg  [31:0] tx_in_b_data  = 32'bx;
    reg         tx_in_b_valid = 1'b0;
    reg  [31:0] orx_data      = 32'bx;
    reg         orx_valid     = 1'b0;
    reg         orx_branch    = 1'bx;
    reg  [11:0] apb_paddr     = 12'bx;
    reg         apb_psel      = 1'b0;
    reg         apb_penable   = 1'bx;
    reg         apb_pwrite    = 1'bx;
    reg  [31:0] apb_pwdata    = 32'bx;
    reg         frame_trig    = 1'b0;
    reg         scan_en       = 1'b0;
    reg         scan_mode     = 1'b0;
    reg  [9:0]  scan_in       = 10'bx;

    wire [31:0] tx_out_a_data;
    wire        tx_out_a_valid;
    wire [31:0] tx_out_b_data;
    wire        tx_out_b_valid;
    wire [31:0] apb_prdata;
    wire        apb_pready;
    wire        apb_pslverr;
    wire        irq;
    wire [9:0]  scan_out;

    dpd dut (
        .clk_core       (clk_core),
        .rst_core_n     (rst_core_n),
        .tx_in_a_data   (tx_in_a_data),
        .tx_in_a_valid  (tx_in_a_valid),
        .tx_in_b_data   (tx_in_b_data),
        .tx_in_b_valid  (tx_in_b_valid),
        .tx_out_a_data  (tx_out_a_data),
        .tx_out_a_valid (tx_out_a_valid),
        .tx_out_b_data  (tx_out_b_data),
        .tx_out_b_valid (tx_out_b_valid),
        .clk_orx        (clk_orx),
        .rst_orx_n      (rst_orx_n),
        .orx_data       (orx_data),
        .orx_valid      (orx_valid),
        .orx_branch     (orx_branch),
        .pclk           (pclk),
        .presetn        (presetn),
        .apb_paddr      (apb_paddr),
        .apb_psel       (apb_psel),
        .apb_penable    (apb_penable),
        .apb_pwrite     (apb_pwrite),
        .apb_pwdata     (apb_pwdata),
        .apb_prdata     (apb_prdata),
        .apb_pready     (apb_pready),
        .apb_pslverr    (apb_pslverr),
        .irq            (irq),
        .frame_trig     (frame_trig),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // Periods as in the top-level testbench, with clk_orx and pclk on odd
    // picoseconds so that no two domains share an edge.
    localparam CORE_PS = 888;
    localparam ORX_PS  = 4070;
    localparam PCLK_PS = 10000;

    always #(CORE_PS / 2) clk_core = !clk_core;

    initial begin
        #1001;
        forever begin
            clk_orx = 1'b1;
            #(ORX_PS / 2) clk_orx = 1'b0;
            #(ORX_PS / 2);
        end
    end

    initial begin
        #3333;
        forever begin
            pclk = 1'b1;
            #(PCLK_PS / 2) pclk = 1'b0;
            #(PCLK_PS / 2);
        end
    end

    // ------------------------------------------------------------------------
    // Output monitor
    // ------------------------------------------------------------------------

    // Minimum reset lengths of the block specification, in ps
    localparam CORE_RESET_PS = 40000;
    localparam ORX_RESET_PS  = 20000;
    localparam APB_RESET_PS  = 40000;

    reg     checking = 1'b0;
    integer checks   = 0;
    integer errors   = 0;

    task report_unknown(input [8*16-1:0] name, input [31:0] value);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("XCHECK ERROR %0t ps: %0s is %0b", $time, name, value);
        end
    endtask

    // Each output is sampled on the falling edge of its own clock.
    always @(negedge clk_core) begin
        if (checking) begin
            checks = checks + 1;
            if (^tx_out_a_valid === 1'bx) report_unknown("tx_out_a_valid", tx_out_a_valid);
            if (^tx_out_b_valid === 1'bx) report_unknown("tx_out_b_valid", tx_out_b_valid);
            if (^scan_out === 1'bx)       report_unknown("scan_out", scan_out);
        end
    end

    always @(negedge pclk) begin
        if (checking) begin
            checks = checks + 1;
            if (^apb_pready === 1'bx)  report_unknown("apb_pready", apb_pready);
            if (^apb_pslverr === 1'bx) report_unknown("apb_pslverr", apb_pslverr);
            if (^irq === 1'bx)         report_unknown("irq", irq);
            if (apb_pready === 1'b1 && ^apb_prdata === 1'bx)
                report_unknown("apb_prdata", apb_prdata);
        end
    end

    // ------------------------------------------------------------------------
    // APB read
    // ------------------------------------------------------------------------

    // Address and direction are known only for the access, and pwdata stays
    // X throughout, so a read must not depend on it.
    task apb_read(input [11:0] address, output [31:0] data, output error);
        integer cycles;
        begin
            @(posedge pclk) #1;
            apb_psel    = 1'b1;
            apb_penable = 1'b0;
            apb_paddr   = address;
            apb_pwrite  = 1'b0;
            @(posedge pclk) #1;
            apb_penable = 1'b1;
            cycles = 0;
            @(negedge pclk);
            while (apb_pready !== 1'b1 && cycles < 20) begin
                @(negedge pclk);
                cycles = cycles + 1;
            end
            data  = apb_prdata;
            error = apb_pslverr;
            @(posedge pclk) #1;
            apb_psel    = 1'b0;
            apb_penable = 1'bx;
            apb_paddr   = 12'bx;
            apb_pwrite  = 1'bx;
            if (cycles >= 20) begin
                errors = errors + 1;
                $display("XCHECK ERROR %0t ps: no apb_pready for the read of 0x%h", $time, address);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    reg [31:0] read_data;
    reg        read_error;

    initial begin
        // Power-up: every reset from time 0 at its minimum length, and the
        // outputs watched from the last release on
        fork
            #ORX_RESET_PS  rst_orx_n  = 1'b1;
            #CORE_RESET_PS rst_core_n = 1'b1;
            #APB_RESET_PS  presetn    = 1'b1;
        join
        checking = 1'b1;
        $display("XCHECK %0t ps: resets released after power-up", $time);

        // The APB side answers only once it has seen the core reset released
        repeat (5) @(posedge pclk);
        apb_read(12'h000, read_data, read_error);
        $display("XCHECK %0t ps: ID read 0x%h, pslverr %b", $time, read_data, read_error);
        if (read_data !== 32'h4450_0108 || read_error !== 1'b0) begin
            errors = errors + 1;
            $display("XCHECK ERROR ID read 0x%h with pslverr %b, expected 0x44500108 with 0", read_data, read_error);
        end

        // Each reset alone, with the other domains running
        #1 rst_core_n = 1'b0;
        #CORE_RESET_PS rst_core_n = 1'b1;
        $display("XCHECK %0t ps: rst_core_n alone released", $time);
        repeat (5) @(posedge pclk);

        #1 rst_orx_n = 1'b0;
        #ORX_RESET_PS rst_orx_n = 1'b1;
        $display("XCHECK %0t ps: rst_orx_n alone released", $time);
        repeat (5) @(posedge pclk);

        #1 presetn = 1'b0;
        #APB_RESET_PS presetn = 1'b1;
        $display("XCHECK %0t ps: presetn alone released", $time);
        repeat (5) @(posedge pclk);

        apb_read(12'h000, read_data, read_error);
        $display("XCHECK %0t ps: ID read 0x%h, pslverr %b", $time, read_data, read_error);
        if (read_data !== 32'h4450_0108 || read_error !== 1'b0) begin
            errors = errors + 1;
            $display("XCHECK ERROR ID read 0x%h with pslverr %b, expected 0x44500108 with 0", read_data, read_error);
        end
        repeat (2) @(posedge pclk);

        if (checks == 0)
            errors = errors + 1;
        $display("XCHECK %0d samples, %0d errors", checks, errors);
        if (errors == 0)
            $display("XCHECK PASS");
        else
            $display("XCHECK FAIL");
        $finish;
    end

endmodule
