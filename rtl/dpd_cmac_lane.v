// ============================================================================
// dpd_cmac_lane.v  Complex multiply-accumulate lane
// ============================================================================

// A matrix word is multiplied in two halves, the signed high half in the
// cycle after mv_load and the unsigned low half in the next, so the caller
// holds mv_ps over both cycles.

module dpd_cmac_lane (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        mode_mv,

    input  wire [17:0] term_a_re,
    input  wire [17:0] term_a_im,
    input  wire [17:0] term_b_re,
    input  wire [17:0] term_b_im,
    input  wire        term_valid,
    input  wire        term_first,

    input  wire        mv_load,
    input  wire        mv_first,
    input  wire        mv_conj,
    input  wire [31:0] mv_a_re,
    input  wire [31:0] mv_a_im,
    input  wire [17:0] mv_ps_re,
    input  wire [17:0] mv_ps_im,

    output reg  [55:0] acc_re,
    output reg  [55:0] acc_im
);

    // ------------------------------------------------------------------------
    // Matrix operand hold
    // ------------------------------------------------------------------------

    reg  [31:0] a_re;
    reg  [31:0] a_im;
    reg         conj;
    reg         row_first;
    reg         phase_high;
    reg         phase_low;

    always @(posedge clk) begin
        if (mv_load) begin
            a_re      <= mv_a_re;
            a_im      <= mv_a_im;
            conj      <= mv_conj;
            row_first <= mv_first;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            phase_high <= 1'b0;
            phase_low  <= 1'b0;
        end else begin
            phase_high <= mv_load;
            phase_low  <= phase_high;
        end
    end

    // ------------------------------------------------------------------------
    // Operand select
    // ------------------------------------------------------------------------

    wire [17:0] half_re;
    wire [17:0] half_im;
    wire [17:0] op_a_re;
    wire [17:0] op_a_im;
    wire [17:0] op_b_re;
    wire [17:0] op_b_im;
    wire        negate_im;
    wire        op_valid;
    wire        op_first;
    wire        op_shift;

    assign half_re = phase_high ? {{2{a_re[31]}}, a_re[31:16]} : {2'b00, a_re[15:0]};
    assign half_im = phase_high ? {{2{a_im[31]}}, a_im[31:16]} : {2'b00, a_im[15:0]};

    assign op_a_re = mode_mv ? half_re : term_a_re;
    assign op_a_im = mode_mv ? half_im : term_a_im;
    assign op_b_re = mode_mv ? mv_ps_re : term_b_re;
    assign op_b_im = mode_mv ? mv_ps_im : term_b_im;

    // conj(a) * b in term mode and below the diagonal, a * b above it
    assign negate_im = mode_mv & ~conj;

    assign op_valid = mode_mv ? (phase_high | phase_low) : term_valid;
    assign op_first = mode_mv ? (phase_high & row_first) : term_first;
    assign op_shift = mode_mv & phase_high;

    // ------------------------------------------------------------------------
    // Products
    // ------------------------------------------------------------------------

    wire [36:0] rr_sum;
    wire [36:0] rr_carry;
    wire [36:0] ii_sum;
    wire [36:0] ii_carry;
    wire [36:0] ri_sum;
    wire [36:0] ri_carry;
    wire [36:0] ir_sum;
    wire [36:0] ir_carry;

    dpd_mult18 #(
        .AW (18),
        .W  (37)
    ) u_mult_rr (
        .clk    (clk),
        .a      (op_a_re),
        .b      (op_b_re),
        .negate (1'b0),
        .bias   (16'd0),
        .sum    (rr_sum),
        .carry  (rr_carry)
    );

    dpd_mult18 #(
        .AW (18),
        .W  (37)
    ) u_mult_ii (
        .clk    (clk),
        .a      (op_a_im),
        .b      (op_b_im),
        .negate (negate_im),
        .bias   (16'd0),
        .sum    (ii_sum),
        .carry  (ii_carry)
    );

    dpd_mult18 #(
        .AW (18),
        .W  (37)
    ) u_mult_ri (
        .clk    (clk),
        .a      (op_a_re),
        .b      (op_b_im),
        .negate (1'b0),
        .bias   (16'd0),
        .sum    (ri_sum),
        .carry  (ri_carry)
    );

    dpd_mult18 #(
        .AW (18),
        .W  (37)
    ) u_mult_ir (
        .clk    (clk),
        .a      (op_a_im),
        .b      (op_b_re),
        .negate (~negate_im),
        .bias   (16'd0),
        .sum    (ir_sum),
        .carry  (ir_carry)
    );

    reg valid_1;
    reg first_1;
    reg shift_1;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
        end else begin
            valid_1 <= op_valid;
        end
    end

    always @(posedge clk) begin
        first_1 <= op_first;
        shift_1 <= op_shift;
    end

    // ------------------------------------------------------------------------
    // Complex sum
    // ------------------------------------------------------------------------

    function [73:0] compress;
        input [36:0] x;
        input [36:0] y;
        input [36:0] z;
        reg   [35:0] majority;
        begin
            majority = (x[35:0] & y[35:0]) | (x[35:0] & z[35:0]) | (y[35:0] & z[35:0]);
            compress = {majority, 1'b0, x ^ y ^ z};
        end
    endfunction

    wire [73:0] re_level_1;
    wire [73:0] re_level_2;
    wire [73:0] im_level_1;
    wire [73:0] im_level_2;

    assign re_level_1 = compress(rr_sum, rr_carry, ii_sum);
    assign re_level_2 = compress(re_level_1[36:0], re_level_1[73:37], ii_carry);
    assign im_level_1 = compress(ri_sum, ri_carry, ir_sum);
    assign im_level_2 = compress(im_level_1[36:0], im_level_1[73:37], ir_carry);

    // The two rows are registered before their adder
    reg [73:0] rows_re;
    reg [73:0] rows_im;
    reg        valid_2;
    reg        first_2;
    reg        shift_2;

    always @(posedge clk) begin
        rows_re <= re_level_2;
        rows_im <= im_level_2;
        first_2 <= first_1;
        shift_2 <= shift_1;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_2 <= 1'b0;
        end else begin
            valid_2 <= valid_1;
        end
    end

    wire [36:0] re_value;
    wire [36:0] im_value;

    assign re_value = rows_re[36:0] + rows_re[73:37];
    assign im_value = rows_im[36:0] + rows_im[73:37];

    // The high-half product is aligned here, so the accumulator stage has
    // only its adder and the clear mux.
    reg [52:0] sum_re;
    reg [52:0] sum_im;
    reg        valid_3;
    reg        first_3;

    always @(posedge clk) begin
        sum_re  <= shift_2 ? {re_value, 16'd0} : {{16{re_value[36]}}, re_value};
        sum_im  <= shift_2 ? {im_value, 16'd0} : {{16{im_value[36]}}, im_value};
        first_3 <= first_2;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_3 <= 1'b0;
        end else begin
            valid_3 <= valid_2;
        end
    end

    // ------------------------------------------------------------------------
    // Accumulators
    // ------------------------------------------------------------------------

    wire [55:0] add_re;
    wire [55:0] add_im;

    assign add_re = {{3{sum_re[52]}}, sum_re};
    assign add_im = {{3{sum_im[52]}}, sum_im};

    always @(posedge clk) begin
        if (valid_3) begin
            if (first_3) begin
                acc_re <= add_re;
                acc_im <= add_im;
            end else begin
                acc_re <= acc_re + add_re;
                acc_im <= acc_im + add_im;
            end
        end
    end

endmodule
