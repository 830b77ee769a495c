// ============================================================================
// dpd_capture.v  TX capture and capture memory read ports
// ============================================================================

module dpd_capture (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        pair_valid,
    input  wire        pair_mark,
    input  wire [31:0] pair_a_data,
    input  wire [31:0] pair_b_data,
    input  wire        cap_start,
    output wire        cap_done,

    input  wire        rd_en,
    input  wire [6:0]  rd_tx_addr,
    input  wire [6:0]  rd_orx_addr,
    input  wire        rd_orx_branch,
    output wire [63:0] rd_txa,
    output wire [63:0] rd_txb,
    output wire [63:0] rd_orx,

    input  wire        apb_rd_en,
    input  wire [1:0]  apb_rd_mem,
    input  wire [6:0]  apb_rd_word,
    output wire [63:0] apb_rd_data,
    output wire        apb_rd_valid,

    output wire        txref_a_ce,
    output wire        txref_a_we,
    output wire [6:0]  txref_a_addr,
    output wire [63:0] txref_a_wdata,
    input  wire [63:0] txref_a_rdata,
    output wire        txref_b_ce,
    output wire        txref_b_we,
    output wire [6:0]  txref_b_addr,
    output wire [63:0] txref_b_wdata,
    input  wire [63:0] txref_b_rdata,

    output wire        orx_a_ren,
    output wire        orx_b_ren,
    output wire [6:0]  orx_raddr,
    input  wire [63:0] orx_a_rdata,
    input  wire [63:0] orx_b_rdata
);

    // ------------------------------------------------------------------------
    // TX capture
    // ------------------------------------------------------------------------

    reg        armed_q;
    reg        storing_q;
    reg [7:0]  index_q;
    reg        last_q;
    reg        done_q;
    reg        wr_q;
    reg [6:0]  wr_addr_q;
    reg [63:0] wr_a_q;
    reg [63:0] wr_b_q;

    // Pairs come at least four cycles apart, so a word write never meets
    // the next sample
    wire take = pair_valid && (storing_q || (armed_q && pair_mark));

    always @(posedge clk) begin
        if (!rst_n) begin
            armed_q   <= 1'b0;
            storing_q <= 1'b0;
            index_q   <= 8'd0;
            last_q    <= 1'b0;
            done_q    <= 1'b0;
            wr_q      <= 1'b0;
        end else if (cap_start) begin
            armed_q   <= 1'b1;
            storing_q <= 1'b0;
            index_q   <= 8'd0;
            last_q    <= 1'b0;
            done_q    <= 1'b0;
            wr_q      <= 1'b0;
        end else begin
            done_q <= wr_q && last_q;
            wr_q   <= take && index_q[0];
            if (take) begin
                armed_q   <= 1'b0;
                storing_q <= (index_q != 8'd255);
                index_q   <= index_q + 8'd1;
                last_q    <= (index_q == 8'd255);
            end
        end
    end

    always @(posedge clk) begin
        if (take && !index_q[0]) begin
            wr_a_q[31:0] <= pair_a_data;
            wr_b_q[31:0] <= pair_b_data;
        end
        if (take && index_q[0]) begin
            wr_a_q[63:32] <= pair_a_data;
            wr_b_q[63:32] <= pair_b_data;
            wr_addr_q     <= index_q[7:1];
        end
    end

    // ------------------------------------------------------------------------
    // Memory ports
    // ------------------------------------------------------------------------

    // The sequencer keeps the three users apart in time, so the order here
    // only fixes the mux.
    wire       apb_txa  = apb_rd_en && (apb_rd_mem == 2'd0);
    wire       apb_txb  = apb_rd_en && (apb_rd_mem == 2'd1);
    wire       apb_orxa = apb_rd_en && (apb_rd_mem == 2'd2);
    wire       apb_orxb = apb_rd_en && (apb_rd_mem == 2'd3);
    wire [6:0] tx_addr  = wr_q ? wr_addr_q : (rd_en ? rd_tx_addr : apb_rd_word);

    assign txref_a_ce    = wr_q || rd_en || apb_txa;
    assign txref_a_we    = wr_q;
    assign txref_a_addr  = tx_addr;
    assign txref_a_wdata = wr_a_q;
    assign txref_b_ce    = wr_q || rd_en || apb_txb;
    assign txref_b_we    = wr_q;
    assign txref_b_addr  = tx_addr;
    assign txref_b_wdata = wr_b_q;

    assign orx_a_ren = (rd_en && !rd_orx_branch) || apb_orxa;
    assign orx_b_ren = (rd_en && rd_orx_branch) || apb_orxb;
    assign orx_raddr = rd_en ? rd_orx_addr : apb_rd_word;

    // ------------------------------------------------------------------------
    // Read data registers
    // ------------------------------------------------------------------------

    reg        rd_q;
    reg        rd_branch_q;
    reg [63:0] rd_txa_q;
    reg [63:0] rd_txb_q;
    reg [63:0] rd_orx_q;
    reg        apb_q;
    reg [1:0]  apb_mem_q;
    reg        apb_valid_q;
    reg [63:0] apb_data_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            rd_q        <= 1'b0;
            apb_q       <= 1'b0;
            apb_valid_q <= 1'b0;
        end else begin
            rd_q        <= rd_en;
            apb_q       <= apb_rd_en;
            apb_valid_q <= apb_q;
        end
    end

    always @(posedge clk) begin
        rd_branch_q <= rd_orx_branch;
        apb_mem_q   <= apb_rd_mem;
    end

    always @(posedge clk) begin
        if (rd_q) begin
            rd_txa_q <= txref_a_rdata;
            rd_txb_q <= txref_b_rdata;
            rd_orx_q <= rd_branch_q ? orx_b_rdata : orx_a_rdata;
        end
    end

    always @(posedge clk) begin
        if (apb_q) begin
            case (apb_mem_q)
                2'd0:    apb_data_q <= txref_a_rdata;
                2'd1:    apb_data_q <= txref_b_rdata;
                2'd2:    apb_data_q <= orx_a_rdata;
                default: apb_data_q <= orx_b_rdata;
            endcase
        end
    end

    assign cap_done     = done_q;
    assign rd_txa       = rd_txa_q;
    assign rd_txb       = rd_txb_q;
    assign rd_orx       = rd_orx_q;
    assign apb_rd_data  = apb_data_q;
    assign apb_rd_valid = apb_valid_q;

endmodule
