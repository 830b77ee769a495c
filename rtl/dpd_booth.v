// ============================================================================
// dpd_booth.v  Radix-4 Booth partial product rows
// ============================================================================

// The rows sum, modulo 2^PW, to a * b, or to -a * b with NEGATE set. Both
// operands are signed and BW is even. The last row carries the negation
// bits and the sign extension constant together, which only works with
// AW >= BW, since the constant starts at bit AW.

module dpd_booth #(
    parameter AW     = 18,
    parameter BW     = 16,
    parameter PW     = 34,
    parameter NEGATE = 0
) (
    input  wire [AW-1:0]             a,
    input  wire [BW-1:0]             b,
    output wire [(BW/2+1)*PW-1:0]    rows
);

    localparam DIGITS = BW / 2;

    // Each row keeps its sign bit inverted, which adds 2^AW per digit, so
    // the sum of those weights is taken off once in the constant.
    localparam [PW-1:0] WEIGHTS  = {{(PW-BW){1'b0}}, {DIGITS{2'b01}}} << AW;
    localparam [PW-1:0] CONSTANT = ~WEIGHTS + 1'b1;

    wire [BW:0]     b_ext;
    wire [PW-1:0]   neg_row;

    assign b_ext = {b, 1'b0};

    // ------------------------------------------------------------------------
    // Digit rows
    // ------------------------------------------------------------------------

    genvar k;
    generate
        for (k = 0; k < DIGITS; k = k + 1) begin : digit
            wire          one;
            wire          two;
            wire          neg;
            wire [AW:0]   multiple;
            wire [AW:0]   signed_multiple;
            wire [PW-1:0] row;

            assign one = b_ext[2*k+1] ^ b_ext[2*k];
            assign two = (b_ext[2*k+2] & ~b_ext[2*k+1] & ~b_ext[2*k])
                       | (~b_ext[2*k+2] & b_ext[2*k+1] & b_ext[2*k]);
            assign neg = b_ext[2*k+2] ^ (NEGATE != 0);

            assign multiple = ({(AW+1){one}} & {a[AW-1], a})
                            | ({(AW+1){two}} & {a, 1'b0});
            assign signed_multiple = multiple ^ {(AW+1){neg}};

            assign row = {{(PW-AW-1){1'b0}}, ~signed_multiple[AW], signed_multiple[AW-1:0]} << (2 * k);

            assign rows[k*PW +: PW] = row;
            assign neg_row[2*k] = neg;
            assign neg_row[2*k+1] = 1'b0;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Negation bits and constant
    // ------------------------------------------------------------------------

    assign neg_row[PW-1:BW] = CONSTANT[PW-1:BW];
    assign rows[DIGITS*PW +: PW] = neg_row;

endmodule
