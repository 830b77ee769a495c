// ============================================================================
// dpd_divider.v  Serial divider for the solver step sizes
// ============================================================================

// quotient = floor(numerator * 2^24 / denominator) for numerator >= 0 and
// denominator > 0. overflow marks a true quotient of 2^31 or more.

module dpd_divider (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [45:0] numerator,
    input  wire [45:0] denominator,
    output reg         done,
    output reg  [31:0] quotient,
    output reg         overflow
);

    reg        busy;
    reg [4:0]  step;
    reg [45:0] divisor;
    reg [45:0] remainder;
    reg [31:0] low_bits;
    wire [46:0] shifted;
    wire [46:0] difference;

    // The dividend is numerator * 2^24. Its bits above 31 seed the
    // remainder, and a seed that is not below the denominator already means
    // a quotient of 2^32 or more.
    assign shifted    = {remainder, low_bits[31]};
    assign difference = shifted - {1'b0, divisor};

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= busy && step == 5'd31;
            if (start) begin
                busy <= 1'b1;
            end else if (step == 5'd31) begin
                busy <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (start) begin
            step      <= 5'd0;
            divisor   <= denominator;
            remainder <= {8'd0, numerator[45:8]};
            low_bits  <= {numerator[7:0], 24'd0};
            overflow  <= {8'd0, numerator[45:8]} >= denominator;
        end else if (busy) begin
            step     <= step + 5'd1;
            low_bits <= {low_bits[30:0], 1'b0};
            if (!difference[46]) begin
                remainder <= difference[45:0];
                quotient  <= {quotient[30:0], 1'b1};
            end else begin
                remainder <= shifted[45:0];
                quotient  <= {quotient[30:0], 1'b0};
            end
            if (step == 5'd0 && !difference[46]) begin
                overflow <= 1'b1;
            end
        end
    end

endmodule
