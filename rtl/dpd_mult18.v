// ============================================================================
// dpd_mult18.v  Booth multiplier first stage, carry-save product
// ============================================================================

// sum + carry equals a * b + bias, or -a * b + bias with negate set, modulo
// 2^W. The caller adds the two rows in its next stage, so the second
// pipeline stage of the product is the caller's own. bias must stay below
// bit 16, where it fits into free bits of the constant row.

module dpd_mult18 #(
    parameter AW = 18,
    parameter W  = 38
) (
    input  wire          clk,
    input  wire [AW-1:0] a,
    input  wire [17:0]   b,
    input  wire          negate,
    input  wire [15:0]   bias,
    output reg  [W-1:0]  sum,
    output reg  [W-1:0]  carry
);

    // Each row carries its sign bit inverted, which adds 2^(AW+2k) per row.
    // Those weights are taken off once in the last row. The +1 of a negated
    // digit k goes into the free low bits of row k+1, and that of the last
    // digit into the last row, as a choice between two constants.
    localparam [W-1:0] WEIGHTS  = {{(W-18){1'b0}}, 18'h15555} << AW;
    localparam [W-1:0] CONSTANT = ~WEIGHTS + 1'b1;
    localparam [W-1:0] CONSTANT_NEG = CONSTANT + ({{(W-1){1'b0}}, 1'b1} << 16);

    function [2*W-1:0] compress;
        input [W-1:0] x;
        input [W-1:0] y;
        input [W-1:0] z;
        reg   [W-2:0] majority;
        begin
            majority = (x[W-2:0] & y[W-2:0]) | (x[W-2:0] & z[W-2:0]) | (y[W-2:0] & z[W-2:0]);
            compress = {majority, 1'b0, x ^ y ^ z};
        end
    endfunction

    wire [18:0]  b_ext;
    wire [8:0]   neg;
    wire [W-1:0] row [0:9];

    assign b_ext = {b, 1'b0};

    // ------------------------------------------------------------------------
    // Booth rows
    // ------------------------------------------------------------------------

    genvar k;
    generate
        for (k = 0; k < 9; k = k + 1) begin : digit
            wire [2:0]  code;
            wire        one;
            wire        two;
            wire [AW:0] multiple;
            wire [AW:0] signed_multiple;
            wire [W-1:0] shifted;

            assign code = b_ext[2*k+2:2*k];
            assign one = code[1] ^ code[0];
            assign two = (code == 3'b011) | (code == 3'b100);
            assign neg[k] = (code[2] & ~(code[1] & code[0])) ^ negate;

            assign multiple = ({(AW+1){one}} & {a[AW-1], a}) | ({(AW+1){two}} & {a, 1'b0});
            assign signed_multiple = multiple ^ {(AW+1){neg[k]}};
            assign shifted = {{(W-AW-1){1'b0}}, ~signed_multiple[AW], signed_multiple[AW-1:0]} << (2 * k);

            if (k == 0) begin : first
                assign row[k] = shifted;
            end else begin : later
                assign row[k] = shifted | ({{(W-1){1'b0}}, neg[k-1]} << (2 * k - 2));
            end
        end
    endgenerate

    assign row[9] = (neg[8] ? CONSTANT_NEG : CONSTANT) | {{(W-16){1'b0}}, bias};

    // ------------------------------------------------------------------------
    // Reduction to two rows
    // ------------------------------------------------------------------------

    wire [2*W-1:0] level_0a;
    wire [2*W-1:0] level_0b;
    wire [2*W-1:0] level_0c;
    wire [2*W-1:0] level_1a;
    wire [2*W-1:0] level_1b;
    wire [2*W-1:0] level_2;
    wire [2*W-1:0] level_3;
    wire [2*W-1:0] level_4;

    assign level_0a = compress(row[0], row[1], row[2]);
    assign level_0b = compress(row[3], row[4], row[5]);
    assign level_0c = compress(row[6], row[7], row[8]);
    assign level_1a = compress(level_0a[W-1:0], level_0a[2*W-1:W], level_0b[W-1:0]);
    assign level_1b = compress(level_0b[2*W-1:W], level_0c[W-1:0], level_0c[2*W-1:W]);
    assign level_2  = compress(level_1a[W-1:0], level_1a[2*W-1:W], level_1b[W-1:0]);
    assign level_3  = compress(level_2[W-1:0], level_2[2*W-1:W], level_1b[2*W-1:W]);
    assign level_4  = compress(level_3[W-1:0], level_3[2*W-1:W], row[9]);

    always @(posedge clk) begin
        sum   <= level_4[W-1:0];
        carry <= level_4[2*W-1:W];
    end

endmodule
