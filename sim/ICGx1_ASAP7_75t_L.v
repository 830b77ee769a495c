// ============================================================================
// ICGx1_ASAP7_75t_L.v  Behavioural clock gate for RTL simulation
// ============================================================================

// The kit ships a Verilog view of the R flavour only. This model follows the
// Liberty function of the L cell (latch open while CLK is low).
module ICGx1_ASAP7_75t_L (
    output wire GCLK,
    input  wire CLK,
    input  wire ENA,
    input  wire SE
);

    reg enable_latched;

    always @(CLK or ENA or SE) begin
        if (!CLK)
            enable_latched = ENA | SE;
    end

    assign GCLK = CLK & enable_latched;

endmodule
