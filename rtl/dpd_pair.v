// ============================================================================
// dpd_pair.v  TX input registers and A/B pairing
// ============================================================================

module dpd_pair (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        en_a,
    input  wire        en_b,
    input  wire [31:0] in_a_data,
    input  wire        in_a_valid,
    input  wire [31:0] in_b_data,
    input  wire        in_b_valid,
    output reg         accept_a,
    output reg         accept_b,

    input  wire        mark_req,

    output reg         pair_valid,
    output reg         pair_mark,
    output reg         pair_a_valid,
    output reg         pair_b_valid,
    output reg  [31:0] pair_a_data,
    output reg  [31:0] pair_b_data
);

    // ------------------------------------------------------------------------
    // Input port registers
    // ------------------------------------------------------------------------

    // accept_a and accept_b double as the valid bits of the port registers
    reg [31:0] a_data;
    reg [31:0] b_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            accept_a <= 1'b0;
            accept_b <= 1'b0;
        end else begin
            accept_a <= in_a_valid & en_a;
            accept_b <= in_b_valid & en_b;
        end
    end

    always @(posedge clk) begin
        a_data <= in_a_data;
        b_data <= in_b_data;
    end

    // ------------------------------------------------------------------------
    // Open pair
    // ------------------------------------------------------------------------

    // A pair opens in the cycle of its first sample (age 0, not yet held
    // here), collects for three more cycles and is issued at the edge that
    // ends its fourth cycle, so age counts 1 to 3 while it is open.
    reg        open;
    reg [1:0]  age;
    reg        held_a_valid;
    reg        held_b_valid;
    reg [31:0] held_a;
    reg [31:0] held_b;

    wire closing;
    wire opening;

    assign closing = open & (age == 2'd3);
    assign opening = ~open & (accept_a | accept_b);

    always @(posedge clk) begin
        if (!rst_n) begin
            open         <= 1'b0;
            age          <= 2'd0;
            held_a_valid <= 1'b0;
            held_b_valid <= 1'b0;
        end else if (opening) begin
            open         <= 1'b1;
            age          <= 2'd1;
            held_a_valid <= accept_a;
            held_b_valid <= accept_b;
        end else if (closing) begin
            open         <= 1'b0;
            age          <= 2'd0;
            held_a_valid <= 1'b0;
            held_b_valid <= 1'b0;
        end else if (open) begin
            age          <= age + 2'd1;
            held_a_valid <= held_a_valid | accept_a;
            held_b_valid <= held_b_valid | accept_b;
        end
    end

    // A member that has not arrived yet is held as zero
    always @(posedge clk) begin
        if (opening) begin
            held_a <= accept_a ? a_data : 32'd0;
            held_b <= accept_b ? b_data : 32'd0;
        end else if (open) begin
            if (accept_a) begin
                held_a <= a_data;
            end
            if (accept_b) begin
                held_b <= b_data;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Frame mark
    // ------------------------------------------------------------------------

    // mark_req is high in the cycle after edge E+2 and is seen here at E+3.
    // It becomes pending at E+4, so the first pair issued two or more edges
    // after the edge that samples mark_req, at E+5 or later, is marked.
    reg mark_seen;
    reg mark_pending;

    always @(posedge clk) begin
        if (!rst_n) begin
            mark_seen    <= 1'b0;
            mark_pending <= 1'b0;
        end else begin
            mark_seen    <= mark_req;
            mark_pending <= (mark_pending & ~closing) | mark_seen;
        end
    end

    // ------------------------------------------------------------------------
    // Issue
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            pair_valid   <= 1'b0;
            pair_mark    <= 1'b0;
            pair_a_valid <= 1'b0;
            pair_b_valid <= 1'b0;
        end else begin
            pair_valid   <= closing;
            pair_mark    <= closing & mark_pending;
            pair_a_valid <= closing & (held_a_valid | accept_a);
            pair_b_valid <= closing & (held_b_valid | accept_b);
        end
    end

    // The pair words hold until the next issue, so the basis input is quiet
    always @(posedge clk) begin
        if (!rst_n) begin
            pair_a_data <= 32'd0;
            pair_b_data <= 32'd0;
        end else if (closing) begin
            pair_a_data <= accept_a ? a_data : held_a;
            pair_b_data <= accept_b ? b_data : held_b;
        end
    end

endmodule
