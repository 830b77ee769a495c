// ============================================================================
// dpd_sqrt_step.v  One radix-4 step of the integer square root
// ============================================================================

// Step J (1 to 7) takes the root r of the top 4J radicand bits, its
// remainder R <= 2r and triple = 3r + 1, and brings in four more bits. The
// three trial subtractions T - b(8r + b) run side by side, with 24r + 9
// formed as 8 * triple + 1 so that none of them needs a third operand.

module dpd_sqrt_step #(
    parameter J = 1
) (
    input  wire [3:0]     radicand,
    input  wire [2*J-1:0] root,
    input  wire [2*J:0]   remainder,
    input  wire [2*J+1:0] triple,
    output wire [2*J+1:0] root_next,
    output wire [2*J+2:0] remainder_next,
    output wire [2*J+3:0] triple_next
);

    localparam TW = 2 * J + 5;

    localparam [TW-2:0] THREE = 3;
    localparam [TW-2:0] SIX   = 6;

    wire [TW-1:0] partial;
    wire [TW:0]   diff1;
    wire [TW:0]   diff2;
    wire [TW:0]   diff3;
    wire          ge1;
    wire          ge2;
    wire          ge3;
    wire [TW-2:0] triple_shifted;

    // ------------------------------------------------------------------------
    // Trial subtractions
    // ------------------------------------------------------------------------

    assign partial = {remainder, radicand};

    assign diff1 = {1'b0, partial} - {3'b000, root, 3'b001};
    assign diff2 = {1'b0, partial} - {2'b00, root, 4'b0100};
    assign diff3 = {1'b0, partial} - {1'b0, triple, 3'b001};

    assign ge1 = ~diff1[TW];
    assign ge2 = ~diff2[TW];
    assign ge3 = ~diff3[TW];

    // ------------------------------------------------------------------------
    // Digit select
    // ------------------------------------------------------------------------

    assign root_next = {root, ge2, ge3 | (ge1 & ~ge2)};

    assign remainder_next = ge3 ? diff3[TW-3:0]
                          : (ge2 ? diff2[TW-3:0]
                          : (ge1 ? diff1[TW-3:0]
                          : partial[TW-3:0]));

    // ------------------------------------------------------------------------
    // 3r + 1 for the next step
    // ------------------------------------------------------------------------

    // 3(4r + b) + 1 = 4 * triple + 3b - 3, so only a small constant is added
    assign triple_shifted = {triple, 2'b00};

    assign triple_next = ge3 ? triple_shifted + SIX
                       : (ge2 ? triple_shifted + THREE
                       : (ge1 ? triple_shifted
                       : triple_shifted - THREE));

endmodule
