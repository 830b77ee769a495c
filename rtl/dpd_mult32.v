// ============================================================================
// dpd_mult32.v  Pipelined signed 32x32 Booth multiplier
// ============================================================================

// The product of the operands presented in one cycle is in product three
// cycles later, since the operands are registered first.

module dpd_mult32 (
    input  wire        clk,
    input  wire [31:0] a,
    input  wire [31:0] b,
    output reg  [63:0] product
);

    reg [31:0] a_q;
    reg [31:0] b_q;

    always @(posedge clk) begin
        a_q <= a;
        b_q <= b;
    end

    // Each row carries its sign bit inverted, which adds 2^(32+2k) per row.
    // Those weights are taken off once in the last row.
    localparam [63:0] WEIGHTS  = {32'h5555_5555, 32'd0};
    localparam [63:0] CONSTANT = ~WEIGHTS + 64'd1;

    function [127:0] compress;
        input [63:0] x;
        input [63:0] y;
        input [63:0] z;
        reg   [62:0] majority;
        begin
            majority = (x[62:0] & y[62:0]) | (x[62:0] & z[62:0]) | (y[62:0] & z[62:0]);
            compress = {majority, 1'b0, x ^ y ^ z};
        end
    endfunction

    wire [32:0] b_ext;
    wire [63:0] row [0:16];
    wire [63:0] neg_row;

    assign b_ext = {b_q, 1'b0};

    // ------------------------------------------------------------------------
    // Booth rows
    // ------------------------------------------------------------------------

    genvar k;
    generate
        for (k = 0; k < 16; k = k + 1) begin : digit
            wire [2:0]  code;
            wire        one;
            wire        two;
            wire        neg;
            wire [32:0] multiple;
            wire [32:0] signed_multiple;

            assign code = b_ext[2*k+2:2*k];
            assign one = code[1] ^ code[0];
            assign two = (code == 3'b011) | (code == 3'b100);
            assign neg = code[2] & ~(code[1] & code[0]);

            assign multiple = ({33{one}} & {a_q[31], a_q}) | ({33{two}} & {a_q, 1'b0});
            assign signed_multiple = multiple ^ {33{neg}};

            assign row[k] = {31'd0, ~signed_multiple[32], signed_multiple[31:0]} << (2 * k);
            assign neg_row[2*k] = neg;
            assign neg_row[2*k+1] = 1'b0;
        end
    endgenerate

    assign neg_row[63:32] = CONSTANT[63:32];
    assign row[16] = neg_row;

    // ------------------------------------------------------------------------
    // Reduction to two rows
    // ------------------------------------------------------------------------

    wire [127:0] level_0 [0:4];
    wire [127:0] level_1 [0:3];
    wire [127:0] level_2 [0:1];
    wire [127:0] level_3 [0:1];
    wire [127:0] level_4;
    wire [127:0] level_5;

    generate
        for (k = 0; k < 5; k = k + 1) begin : first_level
            assign level_0[k] = compress(row[3*k], row[3*k+1], row[3*k+2]);
        end
    endgenerate

    assign level_1[0] = compress(level_0[0][63:0], level_0[0][127:64], level_0[1][63:0]);
    assign level_1[1] = compress(level_0[1][127:64], level_0[2][63:0], level_0[2][127:64]);
    assign level_1[2] = compress(level_0[3][63:0], level_0[3][127:64], level_0[4][63:0]);
    assign level_1[3] = compress(level_0[4][127:64], row[15], row[16]);
    assign level_2[0] = compress(level_1[0][63:0], level_1[0][127:64], level_1[1][63:0]);
    assign level_2[1] = compress(level_1[1][127:64], level_1[2][63:0], level_1[2][127:64]);
    assign level_3[0] = compress(level_2[0][63:0], level_2[0][127:64], level_2[1][63:0]);
    assign level_3[1] = compress(level_2[1][127:64], level_1[3][63:0], level_1[3][127:64]);
    assign level_4    = compress(level_3[0][63:0], level_3[0][127:64], level_3[1][63:0]);
    assign level_5    = compress(level_4[63:0], level_4[127:64], level_3[1][127:64]);

    // ------------------------------------------------------------------------
    // Stages
    // ------------------------------------------------------------------------

    reg [63:0] sum;
    reg [63:0] carry;

    always @(posedge clk) begin
        sum     <= level_5[63:0];
        carry   <= level_5[127:64];
        product <= sum + carry;
    end

endmodule
