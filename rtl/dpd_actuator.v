// ============================================================================
// dpd_actuator.v  Live actuator of one branch with its coefficient bank
// ============================================================================

// A sample that arrives with in_valid in cycle t leaves with out_valid in
// cycle t + 9. Slots go through the lanes in four groups, group 0 in
// cycle t straight from the basis outputs and groups 1 to 3 from the tap
// registers, so a new sample may follow every fourth cycle. With the pair
// wait of 1 to 4 edges and the basis latency of 10, the TX latency from
// the tx_in register to tx_out_valid is 20 to 23 edges.
//
// The coupling terms use P1 and P2 of the partner only, so in_partner_p3
// has no load.

module dpd_actuator #(
    parameter N_TERMS = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        enable,

    input  wire        in_valid,
    input  wire        in_mark,
    input  wire        in_own_valid,
    input  wire [31:0] in_x,
    input  wire [17:0] in_p1,
    input  wire [17:0] in_p2,
    input  wire [17:0] in_p3,
    input  wire [17:0] in_partner_p1,
    input  wire [17:0] in_partner_p2,
    input  wire [17:0] in_partner_p3,

    input  wire        swap_req,
    output reg         swap_done,

    input  wire [3:0]  solver_rd_slot,
    output reg  [36:0] solver_rd_data,
    input  wire [3:0]  apb_rd_slot,
    input  wire        apb_rd_shadow,
    output reg  [36:0] apb_rd_data,
    input  wire        wr_en,
    input  wire [3:0]  wr_slot,
    input  wire [36:0] wr_data,

    output reg  [31:0] out_data,
    output reg         out_valid
);

    localparam LANES = (N_TERMS + 3) / 4;

    // Envelope zero gives these polynomials, used for cleared taps
    localparam [17:0] ZERO_P1 = -18'sd16384;
    localparam [17:0] ZERO_P2 = 18'd5461;
    localparam [17:0] ZERO_P3 = -18'sd1638;

    localparam [36:0] IDENTITY_SLOT = {5'd0, 16'd0, 16'd16384};

    // Enable low this many edges with nothing in flight means drained: a
    // sample accepted just before the enable fell reaches this unit at
    // most fourteen cycles later, after the pair wait and the basis.
    localparam [3:0] DRAINED = 4'd15;

    // ------------------------------------------------------------------------
    // Sample flow
    // ------------------------------------------------------------------------

    // flight[k] is high k + 1 cycles after a sample arrived
    wire       start;
    reg  [7:0] flight;

    assign start = in_valid & in_own_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            flight <= 8'd0;
        end else begin
            flight <= {flight[6:0], start};
        end
    end

    // ------------------------------------------------------------------------
    // Coefficient banks and swap
    // ------------------------------------------------------------------------

    reg [36:0] active [0:N_TERMS-1];
    reg [36:0] shadow [0:N_TERMS-1];
    reg        swap_pending;
    reg [3:0]  disabled_count;

    wire drained;
    wire swap_at_mark;
    wire swap_now;

    assign drained      = (disabled_count == DRAINED) & ~start & ~(|flight);
    assign swap_at_mark = swap_pending & in_valid & in_mark;
    assign swap_now     = swap_at_mark | (swap_pending & drained);

    integer s;

    always @(posedge clk) begin
        if (!rst_n) begin
            for (s = 0; s < N_TERMS; s = s + 1) begin
                active[s] <= (s == 0) ? IDENTITY_SLOT : 37'd0;
                shadow[s] <= (s == 0) ? IDENTITY_SLOT : 37'd0;
            end
        end else begin
            for (s = 0; s < N_TERMS; s = s + 1) begin
                if (swap_now) begin
                    active[s] <= shadow[s];
                end
                if (wr_en && (wr_slot == s[3:0])) begin
                    shadow[s] <= wr_data;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            swap_pending   <= 1'b0;
            swap_done      <= 1'b0;
            disabled_count <= 4'd0;
        end else begin
            swap_pending   <= (swap_pending & ~swap_now) | swap_req;
            swap_done      <= swap_now;
            if (enable) begin
                disabled_count <= 4'd0;
            end else if (disabled_count != DRAINED) begin
                disabled_count <= disabled_count + 4'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Bank reads
    // ------------------------------------------------------------------------

    reg [36:0] solver_word;
    reg [36:0] apb_word;

    integer r;

    always @(*) begin
        solver_word = 37'd0;
        apb_word    = 37'd0;
        for (r = 0; r < N_TERMS; r = r + 1) begin
            if (solver_rd_slot == r[3:0]) begin
                solver_word = active[r];
            end
            if (apb_rd_slot == r[3:0]) begin
                apb_word = apb_rd_shadow ? shadow[r] : active[r];
            end
        end
    end

    always @(posedge clk) begin
        solver_rd_data <= solver_word;
        apb_rd_data    <= apb_word;
    end

    // ------------------------------------------------------------------------
    // Tap memory
    // ------------------------------------------------------------------------

    // The clear is applied as the first sample after the enable rise is
    // loaded, not at the rise itself, so a sample never sees its taps change
    // between its slot groups. Reset sets the flag as well.
    reg        enable_q;
    reg        clear_pending;

    always @(posedge clk) begin
        if (!rst_n) begin
            enable_q      <= 1'b0;
            clear_pending <= 1'b1;
        end else begin
            enable_q      <= enable;
            clear_pending <= (clear_pending & ~start) | (enable & ~enable_q);
        end
    end

    // Latest sample and the two before it
    reg [31:0] tap0_x;
    reg [17:0] tap0_p1;
    reg [17:0] tap0_p2;
    reg [17:0] tap0_p3;
    reg [17:0] tap0_partner_p1;
    reg [17:0] tap0_partner_p2;
    reg [31:0] tap1_x;
    reg [17:0] tap1_p1;
    reg [17:0] tap1_p2;
    reg [17:0] tap1_p3;
    reg [17:0] tap1_partner_p1;
    reg [17:0] tap1_partner_p2;
    reg [31:0] tap2_x;
    reg [17:0] tap2_p1;
    reg [17:0] tap2_p2;
    reg [17:0] tap2_p3;

    // Taps as the arriving sample finds them
    wire [31:0] next_tap1_x;
    wire [17:0] next_tap1_p1;
    wire [17:0] next_tap1_p2;
    wire [17:0] next_tap1_p3;
    wire [17:0] next_tap1_partner_p1;
    wire [17:0] next_tap1_partner_p2;
    wire [31:0] next_tap2_x;
    wire [17:0] next_tap2_p1;
    wire [17:0] next_tap2_p2;
    wire [17:0] next_tap2_p3;

    assign next_tap1_x          = clear_pending ? 32'd0   : tap0_x;
    assign next_tap1_p1         = clear_pending ? ZERO_P1 : tap0_p1;
    assign next_tap1_p2         = clear_pending ? ZERO_P2 : tap0_p2;
    assign next_tap1_p3         = clear_pending ? ZERO_P3 : tap0_p3;
    assign next_tap1_partner_p1 = clear_pending ? ZERO_P1 : tap0_partner_p1;
    assign next_tap1_partner_p2 = clear_pending ? ZERO_P2 : tap0_partner_p2;
    assign next_tap2_x          = clear_pending ? 32'd0   : tap1_x;
    assign next_tap2_p1         = clear_pending ? ZERO_P1 : tap1_p1;
    assign next_tap2_p2         = clear_pending ? ZERO_P2 : tap1_p2;
    assign next_tap2_p3         = clear_pending ? ZERO_P3 : tap1_p3;

    always @(posedge clk) begin
        if (start) begin
            tap0_x          <= in_x;
            tap0_p1         <= in_p1;
            tap0_p2         <= in_p2;
            tap0_p3         <= in_p3;
            tap0_partner_p1 <= in_partner_p1;
            tap0_partner_p2 <= in_partner_p2;
            tap1_x          <= next_tap1_x;
            tap1_p1         <= next_tap1_p1;
            tap1_p2         <= next_tap1_p2;
            tap1_p3         <= next_tap1_p3;
            tap1_partner_p1 <= next_tap1_partner_p1;
            tap1_partner_p2 <= next_tap1_partner_p2;
            tap2_x          <= next_tap2_x;
            tap2_p1         <= next_tap2_p1;
            tap2_p2         <= next_tap2_p2;
            tap2_p3         <= next_tap2_p3;
        end
    end

    // ------------------------------------------------------------------------
    // Lane operands
    // ------------------------------------------------------------------------

    // Group 0 reads the arriving sample and the taps before they shift
    wire [31:0] x_now;
    wire [31:0] x_prev;
    wire [31:0] x_prev2;
    wire [17:0] own_now_p1;
    wire [17:0] own_now_p2;
    wire [17:0] own_now_p3;
    wire [17:0] own_prev_p1;
    wire [17:0] own_prev_p2;
    wire [17:0] own_prev_p3;
    wire [17:0] own_prev2_p1;
    wire [17:0] own_prev2_p2;
    wire [17:0] own_prev2_p3;
    wire [17:0] partner_now_p1;
    wire [17:0] partner_now_p2;
    wire [17:0] partner_prev_p1;
    wire [17:0] partner_prev_p2;

    assign x_now           = start ? in_x                 : tap0_x;
    assign x_prev          = start ? next_tap1_x          : tap1_x;
    assign x_prev2         = start ? next_tap2_x          : tap2_x;
    assign own_now_p1      = start ? in_p1                : tap0_p1;
    assign own_now_p2      = start ? in_p2                : tap0_p2;
    assign own_now_p3      = start ? in_p3                : tap0_p3;
    assign own_prev_p1     = start ? next_tap1_p1         : tap1_p1;
    assign own_prev_p2     = start ? next_tap1_p2         : tap1_p2;
    assign own_prev_p3     = start ? next_tap1_p3         : tap1_p3;
    assign own_prev2_p1    = start ? next_tap2_p1         : tap2_p1;
    assign own_prev2_p2    = start ? next_tap2_p2         : tap2_p2;
    assign own_prev2_p3    = start ? next_tap2_p3         : tap2_p3;
    assign partner_now_p1  = start ? in_partner_p1        : tap0_partner_p1;
    assign partner_now_p2  = start ? in_partner_p2        : tap0_partner_p2;
    assign partner_prev_p1 = start ? next_tap1_partner_p1 : tap1_partner_p1;
    assign partner_prev_p2 = start ? next_tap1_partner_p2 : tap1_partner_p2;

    // ------------------------------------------------------------------------
    // Slot groups and lanes
    // ------------------------------------------------------------------------

    wire [LANES*38-1:0] w_re_sum;
    wire [LANES*38-1:0] w_re_carry;
    wire [LANES*38-1:0] w_im_sum;
    wire [LANES*38-1:0] w_im_carry;

    genvar k;
    generate
        for (k = 0; k < LANES; k = k + 1) begin : lane
            wire [36:0] group0;
            wire [36:0] group1;
            wire [36:0] group2;
            wire [36:0] group3;
            wire [36:0] slot;

            // A marked pair swaps ahead of its own sample, so group 0 of
            // that sample reads the shadow copy directly
            if (k < N_TERMS) begin : g0
                assign group0 = swap_at_mark ? shadow[k] : active[k];
            end else begin : g0_empty
                assign group0 = 37'd0;
            end

            if (LANES + k < N_TERMS) begin : g1
                assign group1 = active[LANES + k];
            end else begin : g1_empty
                assign group1 = 37'd0;
            end

            if (2 * LANES + k < N_TERMS) begin : g2
                assign group2 = active[2 * LANES + k];
            end else begin : g2_empty
                assign group2 = 37'd0;
            end

            if (3 * LANES + k < N_TERMS) begin : g3
                assign group3 = active[3 * LANES + k];
            end else begin : g3_empty
                assign group3 = 37'd0;
            end

            assign slot = ({37{start}}     & group0)
                        | ({37{flight[0]}} & group1)
                        | ({37{flight[1]}} & group2)
                        | ({37{flight[2]}} & group3);

            dpd_slot_lane u_lane (
                .clk             (clk),
                .slot            (slot),
                .x_now           (x_now),
                .x_prev          (x_prev),
                .x_prev2         (x_prev2),
                .own_now_p1      (own_now_p1),
                .own_now_p2      (own_now_p2),
                .own_now_p3      (own_now_p3),
                .own_prev_p1     (own_prev_p1),
                .own_prev_p2     (own_prev_p2),
                .own_prev_p3     (own_prev_p3),
                .own_prev2_p1    (own_prev2_p1),
                .own_prev2_p2    (own_prev2_p2),
                .own_prev2_p3    (own_prev2_p3),
                .partner_now_p1  (partner_now_p1),
                .partner_now_p2  (partner_now_p2),
                .partner_prev_p1 (partner_prev_p1),
                .partner_prev_p2 (partner_prev_p2),
                .w_re_sum        (w_re_sum[k*38 +: 38]),
                .w_re_carry      (w_re_carry[k*38 +: 38]),
                .w_im_sum        (w_im_sum[k*38 +: 38]),
                .w_im_carry      (w_im_carry[k*38 +: 38])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Slot sum
    // ------------------------------------------------------------------------

    // Lane results of group g arrive in cycle t + 4 + g. The sum starts
    // from 2^13, the rounding half of rnd(sum, 14), and stays in carry-save
    // form until the output stage, so no carry runs through the loop.
    localparam [37:0] HALF_14 = 38'd1 << 13;

    reg  [37:0] acc_re_sum;
    reg  [37:0] acc_re_carry;
    reg  [37:0] acc_im_sum;
    reg  [37:0] acc_im_carry;
    wire        first;
    wire        adding;
    wire [37:0] base_re_sum;
    wire [37:0] base_re_carry;
    wire [37:0] base_im_sum;
    wire [37:0] base_im_carry;
    wire [37:0] sum_re;
    wire [37:0] carry_re;
    wire [37:0] sum_im;
    wire [37:0] carry_im;

    assign first         = flight[3];
    assign adding        = |flight[6:3];
    assign base_re_sum   = first ? HALF_14 : acc_re_sum;
    assign base_re_carry = first ? 38'd0   : acc_re_carry;
    assign base_im_sum   = first ? HALF_14 : acc_im_sum;
    assign base_im_carry = first ? 38'd0   : acc_im_carry;

    dpd_csa_tree #(
        .N (2 * LANES + 2),
        .W (38)
    ) u_sum_re (
        .rows  ({w_re_carry, w_re_sum, base_re_carry, base_re_sum}),
        .sum   (sum_re),
        .carry (carry_re)
    );

    dpd_csa_tree #(
        .N (2 * LANES + 2),
        .W (38)
    ) u_sum_im (
        .rows  ({w_im_carry, w_im_sum, base_im_carry, base_im_sum}),
        .sum   (sum_im),
        .carry (carry_im)
    );

    always @(posedge clk) begin
        if (adding) begin
            acc_re_sum   <= sum_re;
            acc_re_carry <= carry_re;
            acc_im_sum   <= sum_im;
            acc_im_carry <= carry_im;
        end
    end

    // ------------------------------------------------------------------------
    // Resolve, round, saturate, output register
    // ------------------------------------------------------------------------

    wire [37:0] acc_re;
    wire [37:0] acc_im;

    assign acc_re = acc_re_sum + acc_re_carry;
    assign acc_im = acc_im_sum + acc_im_carry;

    // acc >>> 14 fits 16 bits when bits 37 to 29 agree
    wire [15:0] y_re;
    wire [15:0] y_im;

    assign y_re = (acc_re[37:29] == {9{acc_re[37]}}) ? acc_re[29:14]
                : {acc_re[37], {15{~acc_re[37]}}};
    assign y_im = (acc_im[37:29] == {9{acc_im[37]}}) ? acc_im[29:14]
                : {acc_im[37], {15{~acc_im[37]}}};

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_data  <= 32'd0;
        end else begin
            out_valid <= flight[7];
            if (flight[7]) begin
                out_data <= {y_im, y_re};
            end
        end
    end

endmodule
