// ============================================================================
// dpd_term_former.v  Basis terms and error for the covariance lanes
// ============================================================================

// In the error mode the two b units share the error: b unit 0 forms its
// real part and b unit 1 its imaginary part, and both lanes take eps as
// their b operand.

module dpd_term_former (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        in_valid,
    input  wire [31:0] in_x,
    input  wire [17:0] in_p1,
    input  wire [17:0] in_p2,
    input  wire [17:0] in_p3,
    input  wire [17:0] in_partner_p1,
    input  wire [17:0] in_partner_p2,
    input  wire        yo_valid,
    input  wire [31:0] yo,
    input  wire [15:0] gain_re,
    input  wire [15:0] gain_im,

    input  wire        sel_load,
    input  wire [1:0]  sel_mode,
    input  wire [19:0] sel_terms,
    input  wire [5:0]  sel_lags,

    output reg  [17:0] lane0_a_re,
    output reg  [17:0] lane0_a_im,
    output reg  [17:0] lane0_b_re,
    output reg  [17:0] lane0_b_im,
    output reg  [17:0] lane1_a_re,
    output reg  [17:0] lane1_a_im,
    output reg  [17:0] lane1_b_re,
    output reg  [17:0] lane1_b_im
);

    localparam MODE_ERROR = 2'd1;
    localparam MODE_ALIGN = 2'd2;

    localparam [17:0] P0 = 18'd32768;

    // ------------------------------------------------------------------------
    // Sample, envelope and ORx taps
    // ------------------------------------------------------------------------

    reg [31:0] x_tap [0:2];
    reg [17:0] own_p [0:8];
    reg [17:0] partner_p [0:3];
    reg [31:0] yo_tap [0:4];

    integer t;

    always @(posedge clk) begin
        if (in_valid) begin
            x_tap[0] <= in_x;
            x_tap[1] <= x_tap[0];
            x_tap[2] <= x_tap[1];
            own_p[0] <= in_p1;
            own_p[1] <= in_p2;
            own_p[2] <= in_p3;
            for (t = 3; t < 9; t = t + 1) begin
                own_p[t] <= own_p[t-3];
            end
            partner_p[0] <= in_partner_p1;
            partner_p[1] <= in_partner_p2;
            partner_p[2] <= partner_p[0];
            partner_p[3] <= partner_p[1];
        end
    end

    // yo_tap[0] is yo(n + 2) and yo_tap[4] is yo(n - 2) for the sample n
    // at the taps.
    always @(posedge clk) begin
        if (yo_valid) begin
            yo_tap[0] <= yo;
            for (t = 1; t < 5; t = t + 1) begin
                yo_tap[t] <= yo_tap[t-1];
            end
        end
    end

    // Polynomial candidates: P0, own P1..P3 of e(n), e(n-1), e(n-2), then
    // partner P1, P2 of ep(n) and ep(n-1)
    wire [17:0] p_candidate [0:13];

    assign p_candidate[0] = P0;

    genvar g;
    generate
        for (g = 0; g < 9; g = g + 1) begin : own_candidate
            assign p_candidate[g+1] = own_p[g];
        end
        for (g = 0; g < 4; g = g + 1) begin : partner_candidate
            assign p_candidate[g+10] = partner_p[g];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Select decode
    // ------------------------------------------------------------------------

    function [13:0] p_select;
        input [4:0] term;
        begin
            p_select = 14'd0;
            if (term < 5'd12) begin
                if (term[1:0] == 2'd0) begin
                    p_select[0] = 1'b1;
                end else begin
                    p_select[3 * term[3:2] + term[1:0]] = 1'b1;
                end
            end else begin
                case (term)
                    5'd12:   p_select[4] = 1'b1;
                    5'd13:   p_select[5] = 1'b1;
                    5'd14:   p_select[1] = 1'b1;
                    5'd15:   p_select[2] = 1'b1;
                    5'd16:   p_select[10] = 1'b1;
                    5'd17:   p_select[11] = 1'b1;
                    5'd18:   p_select[12] = 1'b1;
                    default: p_select[13] = 1'b1;
                endcase
            end
        end
    endfunction

    function [2:0] x_select;
        input [4:0] term;
        begin
            x_select = 3'd0;
            if (term < 5'd12) begin
                x_select[term[3:2]] = 1'b1;
            end else if (term == 5'd14 || term == 5'd15 || term == 5'd18 || term == 5'd19) begin
                x_select[1] = 1'b1;
            end else begin
                x_select[0] = 1'b1;
            end
        end
    endfunction

    function [4:0] lag_select;
        input [2:0] lag_index;
        begin
            lag_select = 5'd0;
            lag_select[3'd4 - lag_index] = 1'b1;
        end
    endfunction

    reg  [13:0] p_sel [0:3];
    reg  [2:0]  x_sel [0:3];
    reg  [4:0]  lag_sel [0:1];
    reg         mode_error;
    reg         mode_align;

    always @(posedge clk) begin
        if (!rst_n) begin
            mode_error <= 1'b0;
            mode_align <= 1'b0;
        end else if (sel_load) begin
            mode_error <= sel_mode == MODE_ERROR;
            mode_align <= sel_mode == MODE_ALIGN;
        end
    end

    always @(posedge clk) begin
        if (sel_load) begin
            for (t = 0; t < 4; t = t + 1) begin
                p_sel[t] <= p_select(sel_terms[5*t +: 5]);
                x_sel[t] <= x_select(sel_terms[5*t +: 5]);
            end
            lag_sel[0] <= lag_select(sel_lags[2:0]);
            lag_sel[1] <= lag_select(sel_lags[5:3]);
        end
    end

    // ------------------------------------------------------------------------
    // Units
    // ------------------------------------------------------------------------

    // Unit order: lane 0 a, lane 0 b, lane 1 a, lane 1 b
    reg         error_1;
    reg         error_2;
    reg         error_3;
    wire [17:0] unit_re [0:3];
    wire [17:0] unit_im [0:3];

    always @(posedge clk) begin
        error_1 <= mode_error;
        error_2 <= error_1;
        error_3 <= error_2;
    end

    generate
        for (g = 0; g < 4; g = g + 1) begin : unit
            localparam B_UNIT = g % 2;
            localparam LANE   = g / 2;

            // Operand select
            reg [31:0] x_value;
            reg [17:0] p_value;
            integer    s;

            always @(*) begin
                x_value = 32'd0;
                for (s = 0; s < 3; s = s + 1) begin
                    x_value = x_value | ({32{x_sel[g][s]}} & x_tap[s]);
                end
                p_value = 18'd0;
                for (s = 0; s < 14; s = s + 1) begin
                    p_value = p_value | ({18{p_sel[g][s]}} & p_candidate[s]);
                end
            end

            reg  [15:0] re_a;
            reg  [17:0] re_b;
            reg  [15:0] im_a;
            reg  [17:0] im_b;

            if (B_UNIT == 1) begin : b_operands
                reg  [31:0] yo_value;
                wire [15:0] yo_re;
                wire [15:0] yo_im;

                always @(*) begin
                    yo_value = 32'd0;
                    for (s = 0; s < 5; s = s + 1) begin
                        yo_value = yo_value | ({32{lag_sel[LANE][s]}} & yo_tap[s]);
                    end
                end

                assign yo_re = yo_value[15:0];
                assign yo_im = yo_value[31:16];

                always @(posedge clk) begin
                    if (mode_error) begin
                        re_a <= gain_re;
                        im_a <= gain_im;
                        re_b <= (LANE == 0) ? {{2{yo_re[15]}}, yo_re} : {{2{yo_im[15]}}, yo_im};
                        im_b <= (LANE == 0) ? {{2{yo_im[15]}}, yo_im} : {{2{yo_re[15]}}, yo_re};
                    end else if (mode_align) begin
                        re_a <= yo_re;
                        im_a <= yo_im;
                        re_b <= P0;
                        im_b <= P0;
                    end else begin
                        re_a <= x_value[15:0];
                        im_a <= x_value[31:16];
                        re_b <= p_value;
                        im_b <= p_value;
                    end
                end
            end else begin : a_operands
                always @(posedge clk) begin
                    re_a <= x_value[15:0];
                    im_a <= x_value[31:16];
                    re_b <= p_value;
                    im_b <= p_value;
                end
            end

            // Products, with the rounding constants as bias: 2^14 for a term,
            // and 2^13 + 2^14 for the error, whose -x(n) * 2^14 row below is
            // the ones' complement
            wire        error_1_here;
            wire [35:0] re_sum;
            wire [35:0] re_carry;
            wire [35:0] im_sum;
            wire [35:0] im_carry;

            assign error_1_here = (B_UNIT == 1) && error_1;

            dpd_mult18 #(
                .AW (16),
                .W  (36)
            ) u_mult_re (
                .clk    (clk),
                .a      (re_a),
                .b      (re_b),
                .negate (1'b0),
                .bias   (error_1_here ? 16'h6000 : 16'h4000),
                .sum    (re_sum),
                .carry  (re_carry)
            );

            // Lane 0 forms Gr*yr - Gi*yi for the real part of the error
            dpd_mult18 #(
                .AW (16),
                .W  (36)
            ) u_mult_im (
                .clk    (clk),
                .a      (im_a),
                .b      (im_b),
                .negate (error_1_here && (LANE == 0)),
                .bias   (error_1_here ? 16'h0000 : 16'h4000),
                .sum    (im_sum),
                .carry  (im_carry)
            );

            // Round. The b units add the error rows and the plain product
            // side by side and select at the end, so the mode select does
            // not lead into the adder.
            wire        error_here;
            wire [21:0] error_x;
            wire [35:0] rows [0:2];
            wire [35:14] error_value;
            wire [35:15] re_value;
            wire [35:15] im_value;
            wire [13:0]  error_low_unused;
            wire [14:0]  re_low_unused;
            wire [14:0]  im_low_unused;
            reg  [21:0]  round_re;
            reg  [21:0]  round_im;

            assign error_here = (B_UNIT == 1) && error_2;

            // x(n) is at the oldest tap two cycles after its terms were
            // selected, since a stream has a sample in every cycle.
            assign error_x = (LANE == 0) ? {{6{x_tap[2][15]}}, x_tap[2][15:0]}
                                         : {{6{x_tap[2][31]}}, x_tap[2][31:16]};

            assign rows[0] = im_sum;
            assign rows[1] = im_carry;
            assign rows[2] = {~error_x, 14'd0};

            wire [71:0] level_1;
            wire [71:0] level_2;
            wire [71:0] level_3;

            assign level_1 = compress(re_sum, re_carry, rows[0]);
            assign level_2 = compress(level_1[35:0], level_1[71:36], rows[1]);
            assign level_3 = compress(level_2[35:0], level_2[71:36], rows[2]);

            assign {error_value, error_low_unused} = level_3[35:0] + level_3[71:36];
            assign {re_value, re_low_unused} = re_sum + re_carry;
            assign {im_value, im_low_unused} = im_sum + im_carry;

            always @(posedge clk) begin
                round_re <= error_here ? error_value : {re_value[35], re_value};
                round_im <= {im_value[35], im_value};
            end

            // Saturate
            assign unit_re[g] = saturate(round_re);
            assign unit_im[g] = saturate(round_im);
        end
    endgenerate

    function [71:0] compress;
        input [35:0] x;
        input [35:0] y;
        input [35:0] z;
        reg   [34:0] majority;
        begin
            majority = (x[34:0] & y[34:0]) | (x[34:0] & z[34:0]) | (y[34:0] & z[34:0]);
            compress = {majority, 1'b0, x ^ y ^ z};
        end
    endfunction

    function [17:0] saturate;
        input [21:0] value;
        begin
            if (value[21:17] == 5'b00000 || value[21:17] == 5'b11111) begin
                saturate = value[17:0];
            end else if (value[21]) begin
                saturate = 18'h20000;
            end else begin
                saturate = 18'h1ffff;
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Lane operands
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        lane0_a_re <= unit_re[0];
        lane0_a_im <= unit_im[0];
        lane1_a_re <= unit_re[2];
        lane1_a_im <= unit_im[2];
        if (error_3) begin
            lane0_b_re <= unit_re[1];
            lane0_b_im <= unit_re[3];
            lane1_b_re <= unit_re[1];
            lane1_b_im <= unit_re[3];
        end else begin
            lane0_b_re <= unit_re[1];
            lane0_b_im <= unit_im[1];
            lane1_b_re <= unit_re[3];
            lane1_b_im <= unit_im[3];
        end
    end

endmodule
