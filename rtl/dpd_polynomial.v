// ============================================================================
// dpd_polynomial.v  Envelope and basis polynomials of one sample
// ============================================================================

// Ten register stages, no reset. The square root runs radix-4 over
// stages 2 to 7, two steps a stage in stages 2 and 3 and one from then on,
// and its final remainder gives e*e without a multiplier.

module dpd_polynomial (
    input  wire        clk,
    input  wire [31:0] sample,
    output reg  [15:0] envelope,
    output reg  [17:0] p1,
    output reg  [17:0] p2,
    output reg  [17:0] p3
);

    // ------------------------------------------------------------------------
    // Stage 1: I*I + Q*Q in carry-save form
    // ------------------------------------------------------------------------

    wire [9*32-1:0] square_re_rows;
    wire [9*32-1:0] square_im_rows;
    wire [31:0]     square_sum;
    wire [31:0]     square_carry;

    dpd_booth #(
        .AW (16),
        .BW (16),
        .PW (32)
    ) u_square_re (
        .a    (sample[15:0]),
        .b    (sample[15:0]),
        .rows (square_re_rows)
    );

    dpd_booth #(
        .AW (16),
        .BW (16),
        .PW (32)
    ) u_square_im (
        .a    (sample[31:16]),
        .b    (sample[31:16]),
        .rows (square_im_rows)
    );

    dpd_csa_tree #(
        .N (18),
        .W (32)
    ) u_square_tree (
        .rows  ({square_im_rows, square_re_rows}),
        .sum   (square_sum),
        .carry (square_carry)
    );

    reg [31:0] s1_sum;
    reg [31:0] s1_carry;

    always @(posedge clk) begin
        s1_sum   <= square_sum;
        s1_carry <= square_carry;
    end

    // ------------------------------------------------------------------------
    // Stages 2 to 7: square root, two bits a step
    // ------------------------------------------------------------------------

    // The radicand rides along to stage 8 for e2. Stages 3, 5 and 7 hold it
    // inverted, so the QN-only scan flops chain without inverters.

    wire [31:0] radicand;
    wire [3:0]  top;
    wire        top_ge1;
    wire        top_ge4;
    wire        top_ge9;
    wire [1:0]  root0;
    wire [2:0]  remainder0;
    wire [3:0]  triple0;

    assign radicand = s1_sum + s1_carry;

    // First step on the top four bits, where the trials are 1, 4 and 9
    assign top     = radicand[31:28];
    assign top_ge1 = top != 4'd0;
    assign top_ge4 = top >= 4'd4;
    assign top_ge9 = top >= 4'd9;

    assign root0 = {top_ge4, top_ge9 | (top_ge1 & ~top_ge4)};

    assign remainder0 = top_ge9 ? top[2:0] - 3'd1
                      : (top_ge4 ? top[2:0] - 3'd4
                      : (top_ge1 ? top[2:0] - 3'd1
                      : 3'd0));

    assign triple0 = top_ge9 ? 4'd10 : (top_ge4 ? 4'd7 : (top_ge1 ? 4'd4 : 4'd1));

    // Stage 2 also takes the second step
    wire [3:0]  root1;
    wire [4:0]  remainder1;
    wire [5:0]  triple1;

    dpd_sqrt_step #(
        .J (1)
    ) u_step1 (
        .radicand       (radicand[27:24]),
        .root           (root0),
        .remainder      (remainder0),
        .triple         (triple0),
        .root_next      (root1),
        .remainder_next (remainder1),
        .triple_next    (triple1)
    );

    reg [31:0] s2_radicand;
    reg [3:0]  s2_root;
    reg [4:0]  s2_remainder;
    reg [5:0]  s2_triple;

    always @(posedge clk) begin
        s2_radicand  <= radicand;
        s2_root      <= root1;
        s2_remainder <= remainder1;
        s2_triple    <= triple1;
    end

    // Stage 3
    wire [5:0]  root2;
    wire [6:0]  remainder2;
    wire [7:0]  triple2;
    wire [7:0]  root3;
    wire [8:0]  remainder3;
    wire [9:0]  triple3;

    dpd_sqrt_step #(
        .J (2)
    ) u_step2 (
        .radicand       (s2_radicand[23:20]),
        .root           (s2_root),
        .remainder      (s2_remainder),
        .triple         (s2_triple),
        .root_next      (root2),
        .remainder_next (remainder2),
        .triple_next    (triple2)
    );

    dpd_sqrt_step #(
        .J (3)
    ) u_step3 (
        .radicand       (s2_radicand[19:16]),
        .root           (root2),
        .remainder      (remainder2),
        .triple         (triple2),
        .root_next      (root3),
        .remainder_next (remainder3),
        .triple_next    (triple3)
    );

    reg [31:0] s3_radicand_n;
    reg [7:0]  s3_root;
    reg [8:0]  s3_remainder;
    reg [9:0]  s3_triple;

    always @(posedge clk) begin
        s3_radicand_n <= ~s2_radicand;
        s3_root       <= root3;
        s3_remainder  <= remainder3;
        s3_triple     <= triple3;
    end

    // Stage 4
    wire [9:0]  root4;
    wire [10:0] remainder4;
    wire [11:0] triple4;

    dpd_sqrt_step #(
        .J (4)
    ) u_step4 (
        .radicand       (~s3_radicand_n[15:12]),
        .root           (s3_root),
        .remainder      (s3_remainder),
        .triple         (s3_triple),
        .root_next      (root4),
        .remainder_next (remainder4),
        .triple_next    (triple4)
    );

    reg [31:0] s4_radicand;
    reg [9:0]  s4_root;
    reg [10:0] s4_remainder;
    reg [11:0] s4_triple;

    always @(posedge clk) begin
        s4_radicand  <= ~s3_radicand_n;
        s4_root      <= root4;
        s4_remainder <= remainder4;
        s4_triple    <= triple4;
    end

    // Stage 5
    wire [11:0] root5;
    wire [12:0] remainder5;
    wire [13:0] triple5;

    dpd_sqrt_step #(
        .J (5)
    ) u_step5 (
        .radicand       (s4_radicand[11:8]),
        .root           (s4_root),
        .remainder      (s4_remainder),
        .triple         (s4_triple),
        .root_next      (root5),
        .remainder_next (remainder5),
        .triple_next    (triple5)
    );

    reg [31:0] s5_radicand_n;
    reg [11:0] s5_root;
    reg [12:0] s5_remainder;
    reg [13:0] s5_triple;

    always @(posedge clk) begin
        s5_radicand_n <= ~s4_radicand;
        s5_root       <= root5;
        s5_remainder  <= remainder5;
        s5_triple     <= triple5;
    end

    // Stage 6
    wire [13:0] root6;
    wire [14:0] remainder6;
    wire [15:0] triple6;

    dpd_sqrt_step #(
        .J (6)
    ) u_step6 (
        .radicand       (~s5_radicand_n[7:4]),
        .root           (s5_root),
        .remainder      (s5_remainder),
        .triple         (s5_triple),
        .root_next      (root6),
        .remainder_next (remainder6),
        .triple_next    (triple6)
    );

    reg [31:0] s6_radicand;
    reg [13:0] s6_root;
    reg [14:0] s6_remainder;
    reg [15:0] s6_triple;

    always @(posedge clk) begin
        s6_radicand  <= ~s5_radicand_n;
        s6_root      <= root6;
        s6_remainder <= remainder6;
        s6_triple    <= triple6;
    end

    // Stage 7: the last step needs no 3r + 1 after it
    wire [15:0] root7;
    wire [16:0] remainder7;

    dpd_sqrt_step #(
        .J (7)
    ) u_step7 (
        .radicand       (s6_radicand[3:0]),
        .root           (s6_root),
        .remainder      (s6_remainder),
        .triple         (s6_triple),
        .root_next      (root7),
        .remainder_next (remainder7),
        .triple_next    ()
    );

    reg [31:0] s7_radicand_n;
    reg [15:0] s7_envelope;
    reg [16:0] s7_remainder;

    always @(posedge clk) begin
        s7_radicand_n <= ~s6_radicand;
        s7_envelope   <= root7;
        s7_remainder  <= remainder7;
    end

    // ------------------------------------------------------------------------
    // Stage 8: e2, (19661 * e) >>> 15, P1
    // ------------------------------------------------------------------------

    // The final remainder is radicand - e*e, so e2 = (radicand - remainder)
    // >>> 15, with the low fifteen bits reduced to a borrow
    wire        fraction_borrow;
    wire [16:0] e2;

    assign fraction_borrow = ~s7_radicand_n[14:0] < s7_remainder[14:0];
    assign e2 = ~s7_radicand_n[31:15] - {15'd0, s7_remainder[16:15]} - {16'd0, fraction_borrow};

    // 19661 = 2^14 + 2^11 + 2^10 + 2^7 + 2^6 + 2^3 + 2^2 + 2^0
    wire [30:0] scaled_sum;
    wire [30:0] scaled_carry;
    wire [30:0] scaled;

    dpd_csa_tree #(
        .N (8),
        .W (31)
    ) u_scaled_tree (
        .rows  ({{1'b0,  s7_envelope, 14'd0},
                 {4'd0,  s7_envelope, 11'd0},
                 {5'd0,  s7_envelope, 10'd0},
                 {8'd0,  s7_envelope, 7'd0},
                 {9'd0,  s7_envelope, 6'd0},
                 {12'd0, s7_envelope, 3'd0},
                 {13'd0, s7_envelope, 2'd0},
                 {15'd0, s7_envelope}}),
        .sum   (scaled_sum),
        .carry (scaled_carry)
    );

    assign scaled = scaled_sum + scaled_carry;

    reg [16:0] s8_e2;
    reg [15:0] s8_envelope;
    reg [15:0] s8_scaled;
    reg [17:0] s8_p1;

    always @(posedge clk) begin
        s8_e2       <= e2;
        s8_envelope <= s7_envelope;
        s8_scaled   <= scaled[30:15];
        s8_p1       <= {2'b00, s7_envelope} - 18'd16384;
    end

    // ------------------------------------------------------------------------
    // Stage 9: e2 * e in carry-save form, P2
    // ------------------------------------------------------------------------

    // e2 * e < 2^32, so 33 bits hold it with its sign
    wire [10*33-1:0] cube_rows;
    wire [32:0]      cube_sum;
    wire [32:0]      cube_carry;

    dpd_booth #(
        .AW (18),
        .BW (18),
        .PW (33)
    ) u_cube (
        .a    ({1'b0, s8_e2}),
        .b    ({2'b00, s8_envelope}),
        .rows (cube_rows)
    );

    dpd_csa_tree #(
        .N (10),
        .W (33)
    ) u_cube_tree (
        .rows  (cube_rows),
        .sum   (cube_sum),
        .carry (cube_carry)
    );

    reg [32:0] s9_cube_sum;
    reg [32:0] s9_cube_carry;
    reg [16:0] s9_e2;
    reg [15:0] s9_envelope;
    reg [15:0] s9_scaled;
    reg [17:0] s9_p1;
    reg [17:0] s9_p2;

    always @(posedge clk) begin
        s9_cube_sum   <= cube_sum;
        s9_cube_carry <= cube_carry;
        s9_e2         <= s8_e2;
        s9_envelope   <= s8_envelope;
        s9_scaled     <= s8_scaled;
        s9_p1         <= s8_p1;
        s9_p2         <= {1'b0, s8_e2} - {2'b00, s8_envelope} + 18'd5461;
    end

    // ------------------------------------------------------------------------
    // Stage 10: P3
    // ------------------------------------------------------------------------

    // The terms after e3 are whole multiples of 2^15, so they join the
    // carry-save e2 * e before its single shift. Both subtractions are
    // inverted rows, and their two +1 sit in the constant with -1638.
    localparam [32:0] P3_CONSTANT = 33'd2 - (33'd1638 << 15);

    wire [32:0] p3_sum;
    wire [32:0] p3_carry;
    wire [32:0] p3_total;

    dpd_csa_tree #(
        .N (6),
        .W (33)
    ) u_p3_tree (
        .rows  ({s9_cube_sum,
                 s9_cube_carry,
                 {2'd0, s9_scaled, 15'd0},
                 ~{1'd0, s9_e2, 15'd0},
                 ~{2'd0, s9_e2[16:1], 15'd0},
                 P3_CONSTANT}),
        .sum   (p3_sum),
        .carry (p3_carry)
    );

    assign p3_total = p3_sum + p3_carry;

    always @(posedge clk) begin
        envelope <= s9_envelope;
        p1       <= s9_p1;
        p2       <= s9_p2;
        p3       <= p3_total[32:15];
    end

endmodule
