// ============================================================================
// dpd_slot_lane.v  One bank slot a cycle: term select, c*P, v*x
// ============================================================================

// The slot word and the tap values are taken in the cycle they are
// presented. Four edges later the lane holds w = v * x(n-m) in carry-save
// form, real and imaginary parts, summing modulo 2^38.

module dpd_slot_lane (
    input  wire        clk,

    input  wire [36:0] slot,

    input  wire [31:0] x_now,
    input  wire [31:0] x_prev,
    input  wire [31:0] x_prev2,
    input  wire [17:0] own_now_p1,
    input  wire [17:0] own_now_p2,
    input  wire [17:0] own_now_p3,
    input  wire [17:0] own_prev_p1,
    input  wire [17:0] own_prev_p2,
    input  wire [17:0] own_prev_p3,
    input  wire [17:0] own_prev2_p1,
    input  wire [17:0] own_prev2_p2,
    input  wire [17:0] own_prev2_p3,
    input  wire [17:0] partner_now_p1,
    input  wire [17:0] partner_now_p2,
    input  wire [17:0] partner_prev_p1,
    input  wire [17:0] partner_prev_p2,

    output reg  [37:0] w_re_sum,
    output reg  [37:0] w_re_carry,
    output reg  [37:0] w_im_sum,
    output reg  [37:0] w_im_carry
);

    localparam [17:0] P0 = 18'd32768;

    // ------------------------------------------------------------------------
    // Term select
    // ------------------------------------------------------------------------

    // Terms 20 to 31 take P = 0, which makes v and w zero
    wire [4:0] term;
    reg  [17:0] poly;
    reg  [31:0] tap;

    assign term = slot[36:32];

    always @(*) begin
        case (term)
            5'd0:    poly = P0;
            5'd1:    poly = own_now_p1;
            5'd2:    poly = own_now_p2;
            5'd3:    poly = own_now_p3;
            5'd4:    poly = P0;
            5'd5:    poly = own_prev_p1;
            5'd6:    poly = own_prev_p2;
            5'd7:    poly = own_prev_p3;
            5'd8:    poly = P0;
            5'd9:    poly = own_prev2_p1;
            5'd10:   poly = own_prev2_p2;
            5'd11:   poly = own_prev2_p3;
            5'd12:   poly = own_prev_p1;
            5'd13:   poly = own_prev_p2;
            5'd14:   poly = own_now_p1;
            5'd15:   poly = own_now_p2;
            5'd16:   poly = partner_now_p1;
            5'd17:   poly = partner_now_p2;
            5'd18:   poly = partner_prev_p1;
            5'd19:   poly = partner_prev_p2;
            default: poly = 18'd0;
        endcase
    end

    always @(*) begin
        case (term)
            5'd4,
            5'd5,
            5'd6,
            5'd7,
            5'd14,
            5'd15,
            5'd18,
            5'd19:   tap = x_prev;
            5'd8,
            5'd9,
            5'd10,
            5'd11:   tap = x_prev2;
            default: tap = x_now;
        endcase
    end

    reg [15:0] op_c_re;
    reg [15:0] op_c_im;
    reg [17:0] op_poly;
    reg [31:0] op_x;

    always @(posedge clk) begin
        op_c_re <= slot[15:0];
        op_c_im <= slot[31:16];
        op_poly <= poly;
        op_x    <= tap;
    end

    // ------------------------------------------------------------------------
    // c * P in carry-save form
    // ------------------------------------------------------------------------

    // The rounding half of rnd(c*P, 15) rides in the tree as a constant row
    localparam [33:0] HALF_15 = 34'd1 << 14;

    wire [9*34-1:0] cp_re_rows;
    wire [9*34-1:0] cp_im_rows;
    wire [33:0]     cp_re_sum;
    wire [33:0]     cp_re_carry;
    wire [33:0]     cp_im_sum;
    wire [33:0]     cp_im_carry;

    dpd_booth #(
        .AW (18),
        .BW (16),
        .PW (34)
    ) u_cp_re (
        .a    (op_poly),
        .b    (op_c_re),
        .rows (cp_re_rows)
    );

    dpd_booth #(
        .AW (18),
        .BW (16),
        .PW (34)
    ) u_cp_im (
        .a    (op_poly),
        .b    (op_c_im),
        .rows (cp_im_rows)
    );

    dpd_csa_tree #(
        .N (10),
        .W (34)
    ) u_cp_re_tree (
        .rows  ({HALF_15, cp_re_rows}),
        .sum   (cp_re_sum),
        .carry (cp_re_carry)
    );

    dpd_csa_tree #(
        .N (10),
        .W (34)
    ) u_cp_im_tree (
        .rows  ({HALF_15, cp_im_rows}),
        .sum   (cp_im_sum),
        .carry (cp_im_carry)
    );

    // The tap word waits two stages for v. The middle copy is kept
    // inverted, so the QN-only scan flops chain without inverters.
    reg [33:0] cp_re_sum_q;
    reg [33:0] cp_re_carry_q;
    reg [33:0] cp_im_sum_q;
    reg [33:0] cp_im_carry_q;
    reg [31:0] cp_x_n;

    always @(posedge clk) begin
        cp_re_sum_q   <= cp_re_sum;
        cp_re_carry_q <= cp_re_carry;
        cp_im_sum_q   <= cp_im_sum;
        cp_im_carry_q <= cp_im_carry;
        cp_x_n        <= ~op_x;
    end

    // ------------------------------------------------------------------------
    // v = sat18(rnd(c * P, 15))
    // ------------------------------------------------------------------------

    wire [33:0] cp_re;
    wire [33:0] cp_im;
    wire [18:0] v_re_wide;
    wire [18:0] v_im_wide;
    wire [17:0] v_re_next;
    wire [17:0] v_im_next;

    assign cp_re = cp_re_sum_q + cp_re_carry_q;
    assign cp_im = cp_im_sum_q + cp_im_carry_q;

    assign v_re_wide = cp_re[33:15];
    assign v_im_wide = cp_im[33:15];

    assign v_re_next = (v_re_wide[18] == v_re_wide[17]) ? v_re_wide[17:0]
                     : {v_re_wide[18], {17{~v_re_wide[18]}}};
    assign v_im_next = (v_im_wide[18] == v_im_wide[17]) ? v_im_wide[17:0]
                     : {v_im_wide[18], {17{~v_im_wide[18]}}};

    reg [17:0] v_re;
    reg [17:0] v_im;
    reg [31:0] v_x;

    always @(posedge clk) begin
        v_re <= v_re_next;
        v_im <= v_im_next;
        v_x  <= ~cp_x_n;
    end

    // ------------------------------------------------------------------------
    // w = v * x in carry-save form
    // ------------------------------------------------------------------------

    wire [9*38-1:0] rr_rows;
    wire [9*38-1:0] ii_rows;
    wire [9*38-1:0] ri_rows;
    wire [9*38-1:0] ir_rows;
    wire [37:0]     w_re_sum_next;
    wire [37:0]     w_re_carry_next;
    wire [37:0]     w_im_sum_next;
    wire [37:0]     w_im_carry_next;

    dpd_booth #(
        .AW (18),
        .BW (16),
        .PW (38)
    ) u_rr (
        .a    (v_re),
        .b    (v_x[15:0]),
        .rows (rr_rows)
    );

    // vi * xi enters the real part negated
    dpd_booth #(
        .AW     (18),
        .BW     (16),
        .PW     (38),
        .NEGATE (1)
    ) u_ii (
        .a    (v_im),
        .b    (v_x[31:16]),
        .rows (ii_rows)
    );

    dpd_booth #(
        .AW (18),
        .BW (16),
        .PW (38)
    ) u_ri (
        .a    (v_re),
        .b    (v_x[31:16]),
        .rows (ri_rows)
    );

    dpd_booth #(
        .AW (18),
        .BW (16),
        .PW (38)
    ) u_ir (
        .a    (v_im),
        .b    (v_x[15:0]),
        .rows (ir_rows)
    );

    dpd_csa_tree #(
        .N (18),
        .W (38)
    ) u_re_tree (
        .rows  ({ii_rows, rr_rows}),
        .sum   (w_re_sum_next),
        .carry (w_re_carry_next)
    );

    dpd_csa_tree #(
        .N (18),
        .W (38)
    ) u_im_tree (
        .rows  ({ir_rows, ri_rows}),
        .sum   (w_im_sum_next),
        .carry (w_im_carry_next)
    );

    always @(posedge clk) begin
        w_re_sum   <= w_re_sum_next;
        w_re_carry <= w_re_carry_next;
        w_im_sum   <= w_im_sum_next;
        w_im_carry <= w_im_carry_next;
    end

endmodule
