// ============================================================================
// dpd_basis.v  Envelopes and polynomials of both pair members
// ============================================================================

module dpd_basis (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        in_valid,
    input  wire        in_mark,
    input  wire        in_a_valid,
    input  wire        in_b_valid,
    input  wire [31:0] in_a,
    input  wire [31:0] in_b,

    output wire        out_valid,
    output wire        out_mark,
    output wire        out_a_valid,
    output wire        out_b_valid,
    output wire [31:0] out_a,
    output wire [31:0] out_b,
    output wire [15:0] out_a_e,
    output wire [15:0] out_b_e,
    output wire [17:0] out_a_p1,
    output wire [17:0] out_a_p2,
    output wire [17:0] out_a_p3,
    output wire [17:0] out_b_p1,
    output wire [17:0] out_b_p2,
    output wire [17:0] out_b_p3
);

    // A pair presented with in_valid in cycle t leaves with out_valid in
    // cycle t + 10. The live path counts on this figure.
    localparam LATENCY = 10;

    // ------------------------------------------------------------------------
    // Polynomials
    // ------------------------------------------------------------------------

    dpd_polynomial u_poly_a (
        .clk      (clk),
        .sample   (in_a),
        .envelope (out_a_e),
        .p1       (out_a_p1),
        .p2       (out_a_p2),
        .p3       (out_a_p3)
    );

    dpd_polynomial u_poly_b (
        .clk      (clk),
        .sample   (in_b),
        .envelope (out_b_e),
        .p1       (out_b_p1),
        .p2       (out_b_p2),
        .p3       (out_b_p3)
    );

    // ------------------------------------------------------------------------
    // Flags and samples alongside
    // ------------------------------------------------------------------------

    reg [LATENCY-1:0] valid_line;
    reg [LATENCY-1:0] mark_line;
    reg [LATENCY-1:0] a_valid_line;
    reg [LATENCY-1:0] b_valid_line;
    reg [31:0]        a_line [0:LATENCY-1];
    reg [31:0]        b_line [0:LATENCY-1];

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_line   <= {LATENCY{1'b0}};
            mark_line    <= {LATENCY{1'b0}};
            a_valid_line <= {LATENCY{1'b0}};
            b_valid_line <= {LATENCY{1'b0}};
        end else begin
            valid_line   <= {valid_line[LATENCY-2:0], in_valid};
            mark_line    <= {mark_line[LATENCY-2:0], in_valid & in_mark};
            a_valid_line <= {a_valid_line[LATENCY-2:0], in_valid & in_a_valid};
            b_valid_line <= {b_valid_line[LATENCY-2:0], in_valid & in_b_valid};
        end
    end

    // Every stage stores the complement of the one before. The scan flops
    // have a QN output only, so the chain then needs no inverters, and the
    // even stage count gives the true words at the end.
    integer k;

    always @(posedge clk) begin
        a_line[0] <= ~in_a;
        b_line[0] <= ~in_b;
        for (k = 1; k < LATENCY; k = k + 1) begin
            a_line[k] <= ~a_line[k-1];
            b_line[k] <= ~b_line[k-1];
        end
    end

    assign out_valid   = valid_line[LATENCY-1];
    assign out_mark    = mark_line[LATENCY-1];
    assign out_a_valid = a_valid_line[LATENCY-1];
    assign out_b_valid = b_valid_line[LATENCY-1];
    assign out_a       = a_line[LATENCY-1];
    assign out_b       = b_line[LATENCY-1];

endmodule
