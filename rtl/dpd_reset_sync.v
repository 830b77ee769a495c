// ============================================================================
// dpd_reset_sync.v  Reset synchronizer, asynchronous assert
// ============================================================================

module dpd_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire scan_mode,
    output wire rst_out_n
);

    reg meta_q;
    reg sync_q;

    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            meta_q <= 1'b0;
            sync_q <= 1'b0;
        end else begin
            meta_q <= 1'b1;
            sync_q <= meta_q;
        end
    end

    // Scan shift drives the resets straight from the pins
    assign rst_out_n = scan_mode ? rst_in_n : sync_q;

endmodule
