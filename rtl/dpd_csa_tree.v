// ============================================================================
// dpd_csa_tree.v  Carry-save reduction of rows to two
// ============================================================================

// Wallace reduction with 3:2 compressors, modulo 2^W. Carries out of the
// top bit are dropped, so the two outputs sum to the rows modulo 2^W.

module dpd_csa_tree #(
    parameter N = 10,
    parameter W = 34
) (
    input  wire [N*W-1:0] rows,
    output wire [W-1:0]   sum,
    output wire [W-1:0]   carry
);

    // ------------------------------------------------------------------------
    // Tree shape
    // ------------------------------------------------------------------------

    function integer rows_at;
        input integer level;
        integer n;
        integer l;
        begin
            n = N;
            for (l = 0; l < level; l = l + 1) begin
                n = (n / 3) * 2 + (n % 3);
            end
            rows_at = n;
        end
    endfunction

    function integer depth_of;
        input integer count;
        integer n;
        begin
            n = count;
            depth_of = 0;
            while (n > 2) begin
                n = (n / 3) * 2 + (n % 3);
                depth_of = depth_of + 1;
            end
        end
    endfunction

    localparam DEPTH = depth_of(N);

    // ------------------------------------------------------------------------
    // Levels
    // ------------------------------------------------------------------------

    genvar level;
    genvar j;
    generate
        for (level = 0; level <= DEPTH; level = level + 1) begin : stage
            wire [rows_at(level)*W-1:0] flat;

            if (level == 0) begin : leaves
                assign flat = rows;
            end else begin : reduce
                for (j = 0; j < rows_at(level - 1) / 3; j = j + 1) begin : compress
                    wire [W-1:0] x;
                    wire [W-1:0] y;
                    wire [W-1:0] z;
                    wire [W-2:0] majority;

                    assign x = stage[level-1].flat[(3*j)*W +: W];
                    assign y = stage[level-1].flat[(3*j+1)*W +: W];
                    assign z = stage[level-1].flat[(3*j+2)*W +: W];
                    assign majority = (x[W-2:0] & y[W-2:0])
                                    | (x[W-2:0] & z[W-2:0])
                                    | (y[W-2:0] & z[W-2:0]);

                    assign flat[(2*j)*W +: W]   = x ^ y ^ z;
                    assign flat[(2*j+1)*W +: W] = {majority, 1'b0};
                end

                for (j = 0; j < rows_at(level - 1) % 3; j = j + 1) begin : pass
                    assign flat[(2*(rows_at(level-1)/3) + j)*W +: W] =
                        stage[level-1].flat[(3*(rows_at(level-1)/3) + j)*W +: W];
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------

    assign sum = stage[DEPTH].flat[W-1:0];

    generate
        if (rows_at(DEPTH) > 1) begin : two_rows
            assign carry = stage[DEPTH].flat[2*W-1:W];
        end else begin : one_row
            assign carry = {W{1'b0}};
        end
    endgenerate

endmodule
