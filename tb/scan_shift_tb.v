// ============================================================================
// scan_shift_tb.v  Pattern shift through the ten scan chains
// ============================================================================

`timescale 1ps / 1ps

module scan_shift_tb;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    reg         clk_core      = 1'b0;
    reg         clk_orx       = 1'b0;
    reg         pclk          = 1'b0;
    reg         rst_core_n    = 1'b1;
    reg         rst_orx_n     = 1'b1;
    reg         presetn       = 1'b1;
    reg  [31:0] tx_in_a_data  = 32'd0;
    reg         tx_in_a_valid = 1'b0;
    reg  [31:0] tx_in_b_data  = 32'd0;
    reg         tx_in_b_valid = 1'b0;
    reg  [31:0] orx_data      = 32'd0;
    reg         orx_valid     = 1'b0;
    reg         orx_branch    = 1'b0;
    reg  [11:0] apb_paddr     = 12'd0;
    reg         apb_psel      = 1'b0;
    reg         apb_penable   = 1'b0;
    reg         apb_pwrite    = 1'b0;
    reg  [31:0] apb_pwdata    = 32'd0;
    reg         frame_trig    = 1'b0;
    reg         scan_en       = 1'b1;
    reg         scan_mode     = 1'b1;
    reg  [9:0]  scan_in       = 10'd0;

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
    // Settings
    // ------------------------------------------------------------------------

    // +lengths=FILE names ten hex chain lengths, one a line. +extra=N is the
    // number of shift cycles beyond the longest chain.
    localparam CHAINS     = 10;
    localparam MAX_CYCLES = 8192;
    localparam MIN_CHECKS = 64;
    localparam PERIOD_PS  = 10000;

    reg [8*256-1:0] lengths_file;
    reg [31:0]      expected [0:CHAINS-1];
    integer         extra;
    integer         cycles;
    integer         longest;
    integer         setup_errors;
    integer         chain;

    initial begin
        setup_errors = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            expected[chain] = 32'bx;
        if (!$value$plusargs("lengths=%s", lengths_file)) begin
            $display("SCAN ERROR no +lengths file");
            setup_errors = setup_errors + 1;
        end else begin
            $readmemh(lengths_file, expected);
        end
        if (!$value$plusargs("extra=%d", extra))
            extra = 256;
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (^expected[chain] === 1'bx || expected[chain] == 0) begin
                $display("SCAN ERROR chain %0d has no expected length", chain);
                setup_errors = setup_errors + 1;
            end else if (expected[chain] > longest) begin
                longest = expected[chain];
            end
        end
        cycles = longest + extra;
        if (extra < MIN_CHECKS || cycles >= MAX_CYCLES) begin
            $display("SCAN ERROR %0d shift cycles do not fit 0..%0d with %0d checks", cycles, MAX_CYCLES - 1, MIN_CHECKS);
            setup_errors = setup_errors + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // All three domains run in phase at the shift period.
    always #(PERIOD_PS / 2) clk_core = !clk_core;
    always #(PERIOD_PS / 2) clk_orx  = !clk_orx;
    always #(PERIOD_PS / 2) pclk     = !pclk;

    // ------------------------------------------------------------------------
    // Pattern
    // ------------------------------------------------------------------------

    // One PRBS31 per chain, each from its own seed, so that two chains
    // swapped at their ports are told apart.
    reg [30:0] lfsr [0:CHAINS-1];
    reg [9:0]  pattern  [0:MAX_CYCLES-1];
    reg [9:0]  observed [0:MAX_CYCLES-1];

    function [30:0] lfsr_next(input [30:0] state);
        lfsr_next = {state[29:0], state[30] ^ state[27]};
    endfunction

    task next_pattern(input integer cycle);
        integer index;
        begin
            for (index = 0; index < CHAINS; index = index + 1) begin
                lfsr[index] = lfsr_next(lfsr[index]);
                pattern[cycle][index] = lfsr[index][0];
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------

    // observed[e] is scan_out after e rising edges, read on the falling edge
    // that follows, and pattern[e] is what scan_in holds for edge e + 1. A
    // chain of N flip-flops therefore gives observed[e] = pattern[e - N],
    // inverted when N is odd.
    integer edges;

    initial begin
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            lfsr[chain] = 31'h1234567 * (chain + 1) + 31'h0bad5eed;
        #1;
        if (setup_errors == 0) begin
            next_pattern(0);
            scan_in = pattern[0];
            observed[0] = scan_out;
            for (edges = 1; edges <= cycles; edges = edges + 1) begin
                @(negedge clk_core);
                observed[edges] = scan_out;
                next_pattern(edges);
                scan_in = pattern[edges];
            end
        end
        evaluate;
        $finish;
    end

    // ------------------------------------------------------------------------
    // Evaluation
    // ------------------------------------------------------------------------

    integer failures;

    // Smallest delay and polarity with which the output repeats the input
    // over every cycle after it, or -1.
    task measure(input integer index, output integer delay, output reg inverted);
        integer candidate;
        integer edge_index;
        reg     polarity;
        reg     matched;
        begin
            delay = -1;
            inverted = 1'bx;
            for (candidate = 0; candidate <= cycles - MIN_CHECKS && delay < 0; candidate = candidate + 1) begin
                polarity = observed[candidate][index] ^ pattern[0][index];
                matched = (^polarity !== 1'bx);
                for (edge_index = candidate; edge_index <= cycles && matched; edge_index = edge_index + 1)
                    matched = (observed[edge_index][index] === (pattern[edge_index - candidate][index] ^ polarity));
                if (matched) begin
                    delay = candidate;
                    inverted = polarity;
                end
            end
        end
    endtask

    task evaluate;
        integer index;
        integer length;
        integer edge_index;
        integer checks;
        integer mismatches;
        integer unknowns;
        integer delay;
        reg     inverted;
        reg     passed;
        reg     want;
        reg [8*24-1:0] measured_text;
        begin
            failures = setup_errors;
            for (index = 0; index < CHAINS && setup_errors == 0; index = index + 1) begin
                length = expected[index];
                checks = 0;
                mismatches = 0;
                unknowns = 0;
                for (edge_index = length; edge_index <= cycles; edge_index = edge_index + 1) begin
                    want = pattern[edge_index - length][index] ^ length[0];
                    checks = checks + 1;
                    if (observed[edge_index][index] === 1'bx || observed[edge_index][index] === 1'bz)
                        unknowns = unknowns + 1;
                    else if (observed[edge_index][index] !== want)
                        mismatches = mismatches + 1;
                end
                measure(index, delay, inverted);
                passed = checks >= MIN_CHECKS && mismatches == 0 && unknowns == 0
                         && delay == length && inverted === length[0];
                if (!passed)
                    failures = failures + 1;
                if (delay < 0)
                    measured_text = "none none";
                else
                    $sformat(measured_text, "%0d %0s", delay, inverted ? "inverted" : "true");
                $display("SCAN chain %0d expected %0d %0s measured %0s checks %0d mismatches %0d unknown %0d %0s",
                         index, length, length[0] ? "inverted" : "true", measured_text,
                         checks, mismatches, unknowns, passed ? "PASS" : "FAIL");
            end
            $display("SCAN %0d shift cycles, %0d failures", cycles, failures);
            if (failures == 0)
                $display("SCAN PASS");
            else
                $display("SCAN FAIL");
        end
    endtask

endmodule
