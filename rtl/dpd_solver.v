// ============================================================================
// dpd_solver.v  Conjugate-gradient solver, coefficient update and pruning
// ============================================================================

module dpd_solver #(
    parameter N_TERMS = 8
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        start,
    input  wire        branch,
    input  wire [31:0] thresh,
    input  wire [2:0]  mu,
    output reg         done,
    output reg  [2:0]  code,
    output reg  [4:0]  iter,
    output wire        updating,

    output reg         ps_we,
    output reg  [4:0]  ps_idx,
    output reg  [17:0] ps_re,
    output reg  [17:0] ps_im,
    output reg         mv_start,
    output reg  [3:0]  mv_shift,
    input  wire        q_valid,
    input  wire [4:0]  q_idx,
    input  wire [31:0] q_re,
    input  wire [31:0] q_im,
    input  wire        mv_done,
    output reg         ent_rd,
    output reg  [7:0]  ent_idx,
    input  wire        ent_valid,
    input  wire [31:0] ent_re,
    input  wire [31:0] ent_im,

    output reg  [3:0]  bank_rd_slot,
    input  wire [36:0] bank_a_rd_data,
    input  wire [36:0] bank_b_rd_data,
    output reg         bank_wr_en,
    output reg  [3:0]  bank_wr_slot,
    output reg  [36:0] bank_wr_data,

    output reg         vec0_wen,
    output reg  [5:0]  vec0_waddr,
    output reg  [63:0] vec0_wdata,
    output reg         vec0_ren,
    output reg  [5:0]  vec0_raddr,
    input  wire [63:0] vec0_rdata,
    output reg         vec1_wen,
    output reg  [5:0]  vec1_waddr,
    output reg  [63:0] vec1_wdata,
    output reg         vec1_ren,
    output reg  [5:0]  vec1_raddr,
    input  wire [63:0] vec1_rdata,

    input  wire        apb_rd_en,
    input  wire        apb_rd_mem,
    input  wire [5:0]  apb_rd_word,
    output wire [63:0] apb_rd_data,
    output reg         apb_rd_valid
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam [4:0] PH_IDLE   = 5'd0;
    localparam [4:0] PH_CLEAR  = 5'd1;
    localparam [4:0] PH_COPY   = 5'd2;
    localparam [4:0] PH_DIAG   = 5'd3;
    localparam [4:0] PH_BV     = 5'd4;
    localparam [4:0] PH_CHECK  = 5'd5;
    localparam [4:0] PH_PS     = 5'd6;
    localparam [4:0] PH_MV     = 5'd7;
    localparam [4:0] PH_ALPHA  = 5'd8;
    localparam [4:0] PH_RUPD   = 5'd9;
    localparam [4:0] PH_RHO    = 5'd10;
    localparam [4:0] PH_BETA   = 5'd11;
    localparam [4:0] PH_PUPD   = 5'd12;
    localparam [4:0] PH_SCAN   = 5'd13;
    localparam [4:0] PH_SELECT = 5'd14;
    localparam [4:0] PH_LOAD   = 5'd15;
    localparam [4:0] PH_FINISH = 5'd16;

    localparam [2:0] CODE_OK     = 3'd0;
    localparam [2:0] CODE_DENOM  = 3'd1;
    localparam [2:0] CODE_ALPHA  = 3'd2;
    localparam [2:0] CODE_BETA   = 3'd3;
    localparam [2:0] CODE_COEF   = 3'd4;

    // Multiplier result kinds
    localparam [2:0] K_DOT   = 3'd0;
    localparam [2:0] K_R     = 3'd1;
    localparam [2:0] K_DELTA = 3'd2;
    localparam [2:0] K_P     = 3'd3;
    localparam [2:0] K_SQ    = 3'd4;
    localparam [2:0] K_E     = 3'd5;

    // Read destinations
    localparam [1:0] D_NONE = 2'd0;
    localparam [1:0] D_R    = 2'd1;
    localparam [1:0] D_P    = 2'd2;
    localparam [1:0] D_D    = 2'd3;
    localparam [1:0] D_Q    = 2'd1;
    localparam [1:0] D_C    = 2'd2;

    localparam [5:0] R_BASE = 6'd20;
    localparam [5:0] P_BASE = 6'd40;
    localparam [7:0] B_BASE = 8'd210;

    localparam [4:0] TERMS     = 5'd20;
    localparam [4:0] SLOTS     = N_TERMS;
    localparam [4:0] MAX_ITER  = 5'd20;

    // ------------------------------------------------------------------------
    // Phase and event counter
    // ------------------------------------------------------------------------

    // Fixed-rate phases run from a cycle counter. An event at offset k of
    // element i fires at count = period * i + k.
    function [5:0] event_at;
        input [7:0] count;
        input [7:0] offset;
        input [1:0] period_log;
        input [4:0] elements;
        reg   [7:0] relative;
        reg   [7:0] index;
        reg   [7:0] phase_mask;
        begin
            relative   = count - offset;
            index      = relative >> period_log;
            phase_mask = (8'd1 << period_log) - 8'd1;
            event_at[4:0] = index[4:0];
            event_at[5]   = count >= offset && (relative & phase_mask) == 8'd0 && index < {3'd0, elements};
        end
    endfunction

    function event_hit;
        input [7:0] count;
        input [7:0] offset;
        input [1:0] period_log;
        input [4:0] elements;
        reg   [4:0] index_unused;
        begin
            {event_hit, index_unused} = event_at(count, offset, period_log, elements);
        end
    endfunction

    reg  [4:0]  phase;
    reg  [4:0]  next_phase;
    reg  [7:0]  count;
    wire        entering;
    reg  [4:0]  selected;
    reg  [19:0] kept;
    wire        mult_idle;
    wire        sigma_start;
    wire [4:0]  count_term;
    wire        div_done;
    wire        div_overflow;
    wire [31:0] div_quotient;
    reg         div_start;
    reg  [45:0] div_numerator;
    reg  [45:0] div_denominator;
    reg  [69:0] acc;
    reg  [45:0] rho;
    reg  [30:0] magnitudes;
    reg  [4:0]  diag_count;
    reg         any_signal;
    reg  [4:0]  bv_count;
    reg         bv_follow;
    reg         bv_follow_2;
    reg  [5:0]  bv_addr;
    reg  [4:0]  q_count;
    reg  [4:0]  sigma_next;
    reg  [4:0]  sigma_events;
    reg         mv_finished;

    wire [45:0] dot;
    wire        more_iterations;
    wire        sigma_positive;

    assign dot = acc[69:24];
    assign entering = next_phase != phase;
    assign more_iterations = iter < MAX_ITER && rho > {14'd0, thresh};
    assign sigma_positive = !dot[45] && dot != 46'd0;
    assign updating = phase == PH_SCAN || phase == PH_SELECT || phase == PH_LOAD;

    // ------------------------------------------------------------------------
    // Event decode
    // ------------------------------------------------------------------------

    wire [5:0] clear_write;
    wire       copy_slot;
    wire [3:0] copy_slot_index;
    wire       copy_slot_unused;
    wire       copy_data;
    wire       copy_read;
    wire       copy_write;
    wire [5:0] diag_read;
    wire [5:0] bv_read;
    wire [5:0] ps_read;
    wire [5:0] ps_write;
    wire [5:0] rupd_read_r;
    wire [5:0] rupd_read_p;
    wire [5:0] rupd_read_d;
    wire [5:0] rupd_q_re;
    wire [5:0] rupd_q_im;
    wire [5:0] rupd_p_re;
    wire [5:0] rupd_p_im;
    wire [5:0] rho_read;
    wire       rho_re;
    wire       rho_im;
    wire [5:0] pupd_read_p;
    wire [5:0] pupd_read_r;
    wire [5:0] pupd_re;
    wire [5:0] pupd_im;
    wire [5:0] scan_read;
    wire [5:0] scan_coef;
    wire       scan_sq_re;
    wire       scan_sq_im;
    wire       scan_e_lo;
    wire       scan_e_hi;
    wire [5:0] load_read;
    wire [5:0] load_write;

    assign clear_write = event_at(count, 8'd0,  2'd0, TERMS);
    assign {copy_slot, copy_slot_unused, copy_slot_index} = event_at(count, 8'd0, 2'd2, SLOTS);
    assign copy_data   = event_hit(count, 8'd2,  2'd2, SLOTS);
    assign copy_read   = event_hit(count, 8'd3,  2'd2, SLOTS);
    assign copy_write  = event_hit(count, 8'd6,  2'd2, SLOTS);
    assign diag_read   = event_at(count, 8'd0,  2'd0, TERMS);
    assign bv_read     = event_at(count, 8'd0,  2'd1, TERMS);
    assign ps_read     = event_at(count, 8'd0,  2'd0, TERMS);
    assign ps_write    = event_at(count, 8'd3,  2'd0, TERMS);
    assign rupd_read_r = event_at(count, 8'd0,  2'd2, TERMS);
    assign rupd_read_p = event_at(count, 8'd1,  2'd2, TERMS);
    assign rupd_read_d = event_at(count, 8'd2,  2'd2, TERMS);
    assign rupd_q_re   = event_at(count, 8'd3,  2'd2, TERMS);
    assign rupd_q_im   = event_at(count, 8'd4,  2'd2, TERMS);
    assign rupd_p_re   = event_at(count, 8'd5,  2'd2, TERMS);
    assign rupd_p_im   = event_at(count, 8'd6,  2'd2, TERMS);
    assign rho_read    = event_at(count, 8'd0,  2'd1, TERMS);
    assign rho_re      = event_hit(count, 8'd3,  2'd1, TERMS);
    assign rho_im      = event_hit(count, 8'd4,  2'd1, TERMS);
    assign pupd_read_p = event_at(count, 8'd0,  2'd1, TERMS);
    assign pupd_read_r = event_at(count, 8'd1,  2'd1, TERMS);
    assign pupd_re     = event_at(count, 8'd3,  2'd1, TERMS);
    assign pupd_im     = event_at(count, 8'd4,  2'd1, TERMS);
    assign scan_read   = event_at(count, 8'd0,  2'd2, TERMS);
    assign scan_coef   = event_at(count, 8'd3,  2'd2, TERMS);
    assign scan_sq_re  = event_hit(count, 8'd4,  2'd2, TERMS);
    assign scan_sq_im  = event_hit(count, 8'd5,  2'd2, TERMS);
    assign scan_e_lo   = event_hit(count, 8'd10, 2'd2, TERMS);
    assign scan_e_hi   = event_hit(count, 8'd11, 2'd2, TERMS);
    assign load_read   = event_at(count, 8'd0,  2'd0, TERMS);
    assign load_write  = event_at(count, 8'd3,  2'd0, TERMS);

    wire in_clear;
    wire in_copy;
    wire in_diag;
    wire in_bv;
    wire in_ps;
    wire in_mv;
    wire in_rupd;
    wire in_rho;
    wire in_pupd;
    wire in_scan;
    wire in_load;

    assign in_clear = phase == PH_CLEAR;
    assign in_copy  = phase == PH_COPY;
    assign in_diag  = phase == PH_DIAG;
    assign in_bv    = phase == PH_BV;
    assign in_ps    = phase == PH_PS;
    assign in_mv    = phase == PH_MV;
    assign in_rupd  = phase == PH_RUPD;
    assign in_rho   = phase == PH_RHO;
    assign in_pupd  = phase == PH_PUPD;
    assign in_scan  = phase == PH_SCAN;
    assign in_load  = phase == PH_LOAD;

    // ------------------------------------------------------------------------
    // Operand registers
    // ------------------------------------------------------------------------

    reg  [63:0] r_reg;
    reg  [63:0] p_reg;
    reg  [63:0] delta_reg;
    reg  [63:0] q_reg;
    reg  [63:0] c_reg;
    reg  [36:0] bank_reg;
    reg  [1:0]  rd0_dest_1;
    reg  [1:0]  rd0_dest_2;
    reg  [1:0]  rd1_dest_1;
    reg  [1:0]  rd1_dest_2;
    reg  [1:0]  apb_pipe;
    reg         apb_mem_1;
    reg         apb_mem_2;

    // Read issue
    reg         rd0_en;
    reg  [5:0]  rd0_addr;
    reg  [1:0]  rd0_dest;
    reg         rd1_en;
    reg  [5:0]  rd1_addr;
    reg  [1:0]  rd1_dest;
    wire [5:0]  c_base;
    wire [4:0]  copy_term;

    assign c_base = branch ? 6'd40 : 6'd20;
    assign copy_term = bank_reg[36:32];

    always @(*) begin
        rd0_en   = 1'b0;
        rd0_addr = 6'd0;
        rd0_dest = D_NONE;
        rd1_en   = 1'b0;
        rd1_addr = 6'd0;
        rd1_dest = D_NONE;
        if (in_copy && copy_read && copy_term < TERMS) begin
            rd1_en   = 1'b1;
            rd1_addr = c_base + {1'b0, copy_term};
            rd1_dest = D_C;
        end
        if (in_ps && ps_read[5]) begin
            rd0_en   = 1'b1;
            rd0_addr = P_BASE + {1'b0, ps_read[4:0]};
            rd0_dest = D_P;
        end
        if (in_mv && sigma_start) begin
            rd0_en   = 1'b1;
            rd0_addr = P_BASE + {1'b0, sigma_next};
            rd0_dest = D_P;
            rd1_en   = 1'b1;
            rd1_addr = {1'b0, sigma_next};
            rd1_dest = D_Q;
        end
        if (in_rupd && rupd_read_r[5]) begin
            rd0_en   = 1'b1;
            rd0_addr = R_BASE + {1'b0, rupd_read_r[4:0]};
            rd0_dest = D_R;
            rd1_en   = 1'b1;
            rd1_addr = {1'b0, rupd_read_r[4:0]};
            rd1_dest = D_Q;
        end
        if (in_rupd && rupd_read_p[5]) begin
            rd0_en   = 1'b1;
            rd0_addr = P_BASE + {1'b0, rupd_read_p[4:0]};
            rd0_dest = D_P;
        end
        if (in_rupd && rupd_read_d[5]) begin
            rd0_en   = 1'b1;
            rd0_addr = {1'b0, rupd_read_d[4:0]};
            rd0_dest = D_D;
        end
        if (in_rho && rho_read[5]) begin
            rd0_en   = 1'b1;
            rd0_addr = R_BASE + {1'b0, rho_read[4:0]};
            rd0_dest = D_R;
        end
        if (in_pupd && pupd_read_p[5]) begin
            rd0_en   = 1'b1;
            rd0_addr = P_BASE + {1'b0, pupd_read_p[4:0]};
            rd0_dest = D_P;
        end
        if (in_pupd && pupd_read_r[5]) begin
            rd0_en   = 1'b1;
            rd0_addr = R_BASE + {1'b0, pupd_read_r[4:0]};
            rd0_dest = D_R;
        end
        if ((in_scan && scan_read[5]) || (in_load && load_read[5])) begin
            rd0_en   = 1'b1;
            rd0_addr = {1'b0, count_term};
            rd0_dest = D_D;
            rd1_en   = 1'b1;
            rd1_addr = c_base + {1'b0, count_term};
            rd1_dest = D_C;
        end
        if (phase == PH_IDLE && apb_rd_en) begin
            rd0_en   = ~apb_rd_mem;
            rd0_addr = apb_rd_word;
            rd0_dest = D_P;
            rd1_en   = apb_rd_mem;
            rd1_addr = apb_rd_word;
            rd1_dest = D_Q;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            vec0_ren   <= 1'b0;
            vec1_ren   <= 1'b0;
            rd0_dest_1 <= D_NONE;
            rd0_dest_2 <= D_NONE;
            rd1_dest_1 <= D_NONE;
            rd1_dest_2 <= D_NONE;
            apb_pipe   <= 2'd0;
        end else begin
            vec0_ren   <= rd0_en;
            vec1_ren   <= rd1_en;
            rd0_dest_1 <= rd0_en ? rd0_dest : D_NONE;
            rd0_dest_2 <= rd0_dest_1;
            rd1_dest_1 <= rd1_en ? rd1_dest : D_NONE;
            rd1_dest_2 <= rd1_dest_1;
            apb_pipe   <= {apb_pipe[0], phase == PH_IDLE && apb_rd_en};
        end
    end

    always @(posedge clk) begin
        if (rd0_en) begin
            vec0_raddr <= rd0_addr;
        end
        if (rd1_en) begin
            vec1_raddr <= rd1_addr;
        end
        apb_mem_1 <= apb_rd_mem;
        apb_mem_2 <= apb_mem_1;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            apb_rd_valid <= 1'b0;
        end else begin
            apb_rd_valid <= apb_pipe[1];
        end
    end

    assign apb_rd_data = apb_mem_2 ? q_reg : p_reg;

    // Read data land two cycles after the issue
    always @(posedge clk) begin
        if (rd0_dest_2 == D_R) begin
            r_reg <= vec0_rdata;
        end
        if (rd0_dest_2 == D_P) begin
            p_reg <= vec0_rdata;
        end else if (in_bv && ent_valid) begin
            p_reg <= {ent_im, ent_re};
        end
        if (rd0_dest_2 == D_D) begin
            delta_reg <= vec0_rdata;
        end
        if (rd1_dest_2 == D_Q) begin
            q_reg <= vec1_rdata;
        end
        if (rd1_dest_2 == D_C) begin
            c_reg <= vec1_rdata;
        end
        if (in_copy && copy_data) begin
            bank_reg <= branch ? bank_b_rd_data : bank_a_rd_data;
        end
    end

    // ------------------------------------------------------------------------
    // Coefficient rounding
    // ------------------------------------------------------------------------

    // c16 = rnd(c - (delta >>> MU), 10) for each part, kept to 24 bits
    function [23:0] round_coef;
        input [31:0] c_part;
        input [31:0] delta_part;
        input [2:0]  shift;
        reg   [9:0]  low_unused;
        reg   [31:0] delta_shifted;
        begin
            delta_shifted = $signed(delta_part) >>> shift;
            {round_coef, low_unused} = {{2{c_part[31]}}, c_part} - {{2{delta_shifted[31]}}, delta_shifted} + 34'd512;
        end
    endfunction

    wire [23:0] coef_re;
    wire [23:0] coef_im;
    wire        coef_in_range;

    assign coef_re = round_coef(c_reg[31:0], delta_reg[31:0], mu);
    assign coef_im = round_coef(c_reg[63:32], delta_reg[63:32], mu);
    assign count_term = in_scan ? scan_read[4:0] : load_read[4:0];

    reg  [23:0] c16_re;
    reg  [23:0] c16_im;
    reg  [4:0]  c16_term;
    reg         c16_ok;

    // The range check takes the cycle after the rounding. c16_ok is first
    // read with the second square, two cycles after the rounding.
    assign coef_in_range = (c16_re[23:15] == 9'd0 || c16_re[23:15] == 9'h1ff)
                        && (c16_im[23:15] == 9'd0 || c16_im[23:15] == 9'h1ff);

    always @(posedge clk) begin
        if (in_scan && scan_coef[5]) begin
            c16_re   <= coef_re;
            c16_im   <= coef_im;
            c16_term <= scan_coef[4:0];
        end
        c16_ok <= coef_in_range;
    end

    // ------------------------------------------------------------------------
    // Multiplier issue
    // ------------------------------------------------------------------------

    reg         issue;
    reg  [31:0] mul_a;
    reg  [31:0] mul_b;
    reg  [2:0]  issue_kind;
    reg         issue_high;
    reg  [5:0]  issue_addr;
    reg  [5:0]  issue_tag;
    wire [31:0] scalar;
    reg  [45:0] square_sum;
    reg  [31:0] diag_value;
    reg  [5:0]  square_tag;

    assign scalar = div_quotient;
    assign sigma_start = in_mv && q_count > sigma_next && sigma_next < TERMS && !sigma_events[0];

    always @(*) begin
        issue      = 1'b0;
        mul_a      = p_reg[31:0];
        mul_b      = p_reg[31:0];
        issue_kind = K_DOT;
        issue_high = 1'b0;
        issue_addr = 6'd0;
        issue_tag  = 6'd0;
        if (in_bv && bv_follow) begin
            issue = 1'b1;
        end
        if (in_bv && bv_follow_2) begin
            issue      = 1'b1;
            mul_a      = p_reg[63:32];
            mul_b      = p_reg[63:32];
            issue_high = 1'b1;
        end
        if (in_mv && sigma_events[2]) begin
            issue = 1'b1;
            mul_b = q_reg[31:0];
        end
        if (in_mv && sigma_events[3]) begin
            issue      = 1'b1;
            mul_a      = p_reg[63:32];
            mul_b      = q_reg[63:32];
            issue_high = 1'b1;
        end
        if (in_rupd && rupd_q_re[5]) begin
            issue      = 1'b1;
            mul_a      = scalar;
            mul_b      = q_reg[31:0];
            issue_kind = K_R;
            issue_addr = R_BASE + {1'b0, rupd_q_re[4:0]};
        end
        if (in_rupd && rupd_q_im[5]) begin
            issue      = 1'b1;
            mul_a      = scalar;
            mul_b      = q_reg[63:32];
            issue_kind = K_R;
            issue_high = 1'b1;
            issue_addr = R_BASE + {1'b0, rupd_q_im[4:0]};
        end
        if (in_rupd && rupd_p_re[5]) begin
            issue      = 1'b1;
            mul_a      = scalar;
            mul_b      = p_reg[31:0];
            issue_kind = K_DELTA;
            issue_addr = {1'b0, rupd_p_re[4:0]};
        end
        if (in_rupd && rupd_p_im[5]) begin
            issue      = 1'b1;
            mul_a      = scalar;
            mul_b      = p_reg[63:32];
            issue_kind = K_DELTA;
            issue_high = 1'b1;
            issue_addr = {1'b0, rupd_p_im[4:0]};
        end
        if (in_rho && rho_re) begin
            issue = 1'b1;
            mul_a = r_reg[31:0];
            mul_b = r_reg[31:0];
        end
        if (in_rho && rho_im) begin
            issue      = 1'b1;
            mul_a      = r_reg[63:32];
            mul_b      = r_reg[63:32];
            issue_high = 1'b1;
        end
        if (in_pupd && pupd_re[5]) begin
            issue      = 1'b1;
            mul_a      = scalar;
            mul_b      = p_reg[31:0];
            issue_kind = K_P;
            issue_addr = P_BASE + {1'b0, pupd_re[4:0]};
        end
        if (in_pupd && pupd_im[5]) begin
            issue      = 1'b1;
            mul_a      = scalar;
            mul_b      = p_reg[63:32];
            issue_kind = K_P;
            issue_high = 1'b1;
            issue_addr = P_BASE + {1'b0, pupd_im[4:0]};
        end
        if (in_scan && scan_sq_re) begin
            issue      = 1'b1;
            mul_a      = {{8{c16_re[23]}}, c16_re};
            mul_b      = {{8{c16_re[23]}}, c16_re};
            issue_kind = K_SQ;
        end
        if (in_scan && scan_sq_im) begin
            issue      = 1'b1;
            mul_a      = {{8{c16_im[23]}}, c16_im};
            mul_b      = {{8{c16_im[23]}}, c16_im};
            issue_kind = K_SQ;
            issue_high = 1'b1;
            issue_tag  = {c16_ok, c16_term};
        end
        if (in_scan && scan_e_lo) begin
            issue      = 1'b1;
            mul_a      = {9'd0, square_sum[22:0]};
            mul_b      = diag_value;
            issue_kind = K_E;
        end
        if (in_scan && scan_e_hi) begin
            issue      = 1'b1;
            mul_a      = {9'd0, square_sum[45:23]};
            mul_b      = diag_value;
            issue_kind = K_E;
            issue_high = 1'b1;
            issue_tag  = square_tag;
        end
    end

    wire [63:0] product;

    dpd_mult32 u_mult (
        .clk     (clk),
        .a       (mul_a),
        .b       (mul_b),
        .product (product)
    );

    // ------------------------------------------------------------------------
    // Multiplier results
    // ------------------------------------------------------------------------

    reg         valid_0;
    reg         valid_1;
    reg         valid_2;
    reg  [2:0]  kind_0;
    reg  [2:0]  kind_1;
    reg  [2:0]  kind_2;
    reg         high_0;
    reg         high_1;
    reg         high_2;
    reg  [5:0]  addr_0;
    reg  [5:0]  addr_1;
    reg  [5:0]  addr_2;
    reg  [5:0]  tag_0;
    reg  [5:0]  tag_1;
    reg  [5:0]  tag_2;
    reg  [31:0] addend_1;
    reg  [31:0] addend;
    reg         update_subtract;
    reg  [40:0] update_sum;
    reg         update_negate;
    reg         update_valid;
    reg         update_high;
    reg         update_p;
    reg  [5:0]  update_addr;

    assign mult_idle = !issue && !valid_0 && !valid_1 && !valid_2 && !update_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_0 <= 1'b0;
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
        end else begin
            valid_0 <= issue;
            valid_1 <= valid_0;
            valid_2 <= valid_1;
        end
    end

    // The addend is taken a cycle after the issue, when the second of the
    // two operand reads of a pass has landed.
    always @(posedge clk) begin
        kind_0 <= issue_kind;
        high_0 <= issue_high;
        addr_0 <= issue_addr;
        tag_0  <= issue_tag;
        kind_1 <= kind_0;
        high_1 <= high_0;
        addr_1 <= addr_0;
        tag_1  <= tag_0;
        kind_2 <= kind_1;
        high_2 <= high_1;
        addr_2 <= addr_1;
        tag_2  <= tag_1;
        if (kind_0 == K_DELTA) begin
            addend_1 <= high_0 ? delta_reg[63:32] : delta_reg[31:0];
        end else begin
            addend_1 <= high_0 ? r_reg[63:32] : r_reg[31:0];
        end
        addend <= (kind_1 == K_R) ? ~addend_1 : addend_1;
    end

    // Vector update: sat32(addend +/- (product >>> 24)). r subtracts as
    // r - s = ~(~r + s), so the adder has no inversion in front of it; the
    // sum is registered and inverted and saturated after the register.
    wire [40:0] update_result;
    wire [31:0] update_value;

    always @(posedge clk) begin
        update_subtract <= kind_1 == K_R;
    end

    assign update_result = update_sum ^ {41{update_negate}};
    assign update_value = (update_result[40:31] == 10'd0 || update_result[40:31] == 10'h3ff) ? update_result[31:0]
                        : update_result[40] ? 32'h8000_0000 : 32'h7fff_ffff;

    wire        result_dot;
    wire        result_update;
    reg  [31:0] update_low;
    reg         acc_clear;

    assign result_dot    = valid_2 && kind_2 == K_DOT;
    assign result_update = valid_2 && (kind_2 == K_R || kind_2 == K_DELTA || kind_2 == K_P);

    always @(posedge clk) begin
        if (!rst_n) begin
            update_valid <= 1'b0;
        end else begin
            update_valid <= result_update;
        end
    end

    always @(posedge clk) begin
        if (result_update) begin
            update_sum    <= {{9{addend[31]}}, addend} + {product[63], product[63:24]};
            update_negate <= update_subtract;
            update_high   <= high_2;
            update_p      <= kind_2 == K_P;
            update_addr   <= addr_2;
        end
    end

    // No product lands in the first cycle of a phase, so the clear of the
    // dot product can wait for that cycle.
    always @(posedge clk) begin
        acc_clear <= entering && (next_phase == PH_BV || next_phase == PH_RHO || next_phase == PH_PS);
    end

    always @(posedge clk) begin
        if (acc_clear) begin
            acc <= 70'd0;
        end else if (result_dot) begin
            acc <= acc + {{6{product[63]}}, product};
        end
        if (update_valid && !update_high) begin
            update_low <= update_value;
        end
    end

    // Energy E = (c16r^2 + c16i^2) * D, with the sum of squares split at bit
    // 23 into two multiplies
    reg  [45:0] square_low;
    reg  [55:0] energy_low;
    reg  [78:0] energy;
    reg  [5:0]  energy_tag;
    reg         energy_valid;
    wire [55:0] energy_high;

    assign energy_high = product[55:0] + {{23{energy_low[55]}}, energy_low[55:23]};

    always @(posedge clk) begin
        if (valid_2 && kind_2 == K_SQ && !high_2) begin
            square_low <= product[45:0];
        end
        if (valid_2 && kind_2 == K_SQ && high_2) begin
            square_sum <= square_low + product[45:0];
            square_tag <= tag_2;
        end
        if (valid_2 && kind_2 == K_E && !high_2) begin
            energy_low <= product[55:0];
        end
        if (valid_2 && kind_2 == K_E && high_2) begin
            energy     <= {energy_high, energy_low[22:0]};
            energy_tag <= tag_2;
        end
        if (in_scan && ent_valid) begin
            diag_value <= ent_re;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            energy_valid <= 1'b0;
        end else begin
            energy_valid <= valid_2 && kind_2 == K_E && high_2;
        end
    end

    // ------------------------------------------------------------------------
    // Ranking
    // ------------------------------------------------------------------------

    // Each scan over the 20 terms keeps the two largest energies among the
    // terms not yet kept. Terms come in ascending order and only a strictly
    // larger energy displaces a kept one, so a tie goes to the lower index.
    reg  [78:0] best_energy;
    reg  [4:0]  best_term;
    reg         best_ok;
    reg         best_valid;
    reg  [78:0] second_energy;
    reg  [4:0]  second_term;
    reg         second_ok;
    reg         second_valid;
    wire        energy_open;
    wire        above_best;
    wire        above_second;

    assign energy_open  = energy_valid && !kept[energy_tag[4:0]];
    assign above_best   = !best_valid || $signed(energy) > $signed(best_energy);
    assign above_second = !second_valid || $signed(energy) > $signed(second_energy);

    always @(posedge clk) begin
        if (!rst_n) begin
            best_valid   <= 1'b0;
            second_valid <= 1'b0;
        end else if (entering && next_phase == PH_SCAN) begin
            best_valid   <= 1'b0;
            second_valid <= 1'b0;
        end else if (energy_open) begin
            if (above_best) begin
                best_valid   <= 1'b1;
                second_valid <= best_valid;
            end else if (above_second) begin
                second_valid <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (energy_open) begin
            if (above_best) begin
                best_energy   <= energy;
                best_term     <= energy_tag[4:0];
                best_ok       <= energy_tag[5];
                second_energy <= best_energy;
                second_term   <= best_term;
                second_ok     <= best_ok;
            end else if (above_second) begin
                second_energy <= energy;
                second_term   <= energy_tag[4:0];
                second_ok     <= energy_tag[5];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Step size
    // ------------------------------------------------------------------------

    // alpha = rho * 2^24 / sigma, beta = rho_new * 2^24 / rho
    always @(*) begin
        div_start       = 1'b0;
        div_numerator   = rho;
        div_denominator = dot;
        if (phase == PH_ALPHA) begin
            div_start = count == 8'd0 && sigma_positive;
        end
        if (phase == PH_BETA) begin
            div_start       = count == 8'd0;
            div_numerator   = dot;
            div_denominator = rho;
        end
    end

    dpd_divider u_div (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (div_start),
        .numerator   (div_numerator),
        .denominator (div_denominator),
        .done        (div_done),
        .quotient    (div_quotient),
        .overflow    (div_overflow)
    );

    // ------------------------------------------------------------------------
    // Scaling shift
    // ------------------------------------------------------------------------

    // s = max(0, msb(OR of magnitudes) - 16)
    reg  [3:0] scale;
    integer    b;

    always @(*) begin
        scale = 4'd0;
        for (b = 0; b < 14; b = b + 1) begin
            if (magnitudes[17 + b]) begin
                scale = b[3:0] + 4'd1;
            end
        end
    end

    wire [17:0] ps_shift_re;
    wire [17:0] ps_shift_im;
    wire [13:0] ps_re_top_unused;
    wire [13:0] ps_im_top_unused;

    assign {ps_re_top_unused, ps_shift_re} = $signed(p_reg[31:0]) >>> scale;
    assign {ps_im_top_unused, ps_shift_im} = $signed(p_reg[63:32]) >>> scale;

    function [30:0] magnitude;
        input [63:0] value;
        begin
            magnitude = (value[30:0] ^ {31{value[31]}}) | (value[62:32] ^ {31{value[63]}});
        end
    endfunction

    // ------------------------------------------------------------------------
    // Vector writes
    // ------------------------------------------------------------------------

    reg         wr0_en;
    reg  [5:0]  wr0_addr;
    reg  [63:0] wr0_data;
    reg         wr1_en;
    reg  [5:0]  wr1_addr;
    reg  [63:0] wr1_data;
    wire [31:0] copy_re;
    wire [31:0] copy_im;

    assign copy_re = c_reg[31:0] + {{6{bank_reg[15]}}, bank_reg[15:0], 10'd0};
    assign copy_im = c_reg[63:32] + {{6{bank_reg[31]}}, bank_reg[31:16], 10'd0};

    always @(*) begin
        wr0_en   = 1'b0;
        wr0_addr = 6'd0;
        wr0_data = 64'd0;
        wr1_en   = 1'b0;
        wr1_addr = 6'd0;
        wr1_data = 64'd0;
        if (in_clear && clear_write[5]) begin
            wr0_en   = 1'b1;
            wr0_addr = {1'b0, clear_write[4:0]};
            wr1_en   = 1'b1;
            wr1_addr = c_base + {1'b0, clear_write[4:0]};
        end
        if (in_copy && copy_write && copy_term < TERMS) begin
            wr1_en   = 1'b1;
            wr1_addr = c_base + {1'b0, copy_term};
            wr1_data = {copy_im, copy_re};
        end
        if (in_bv && ent_valid) begin
            wr0_en   = 1'b1;
            wr0_addr = R_BASE + {1'b0, bv_count};
            wr0_data = {ent_im, ent_re};
        end
        if (in_bv && bv_follow) begin
            wr0_en   = 1'b1;
            wr0_addr = bv_addr;
            wr0_data = p_reg;
        end
        if (update_valid && update_high) begin
            wr0_en   = 1'b1;
            wr0_addr = update_addr;
            wr0_data = {update_value, update_low};
        end
        if (in_mv && q_valid) begin
            wr1_en   = 1'b1;
            wr1_addr = {1'b0, q_idx};
            wr1_data = {q_im, q_re};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            vec0_wen <= 1'b0;
            vec1_wen <= 1'b0;
        end else begin
            vec0_wen <= wr0_en;
            vec1_wen <= wr1_en;
        end
    end

    always @(posedge clk) begin
        if (wr0_en) begin
            vec0_waddr <= wr0_addr;
            vec0_wdata <= wr0_data;
        end
        if (wr1_en) begin
            vec1_waddr <= wr1_addr;
            vec1_wdata <= wr1_data;
        end
    end

    // ------------------------------------------------------------------------
    // Phase sequence
    // ------------------------------------------------------------------------

    always @(*) begin
        next_phase = phase;
        case (phase)
            PH_IDLE: begin
                if (start) begin
                    next_phase = PH_CLEAR;
                end
            end
            PH_CLEAR: begin
                if (count == 8'd19) begin
                    next_phase = PH_COPY;
                end
            end
            PH_COPY: begin
                if (count == {SLOTS, 2'd0} + 8'd3) begin
                    next_phase = PH_DIAG;
                end
            end
            PH_DIAG: begin
                if (diag_count == TERMS) begin
                    next_phase = any_signal ? PH_BV : PH_FINISH;
                end
            end
            PH_BV: begin
                if (bv_count == TERMS && !bv_follow && !bv_follow_2 && mult_idle) begin
                    next_phase = PH_CHECK;
                end
            end
            PH_CHECK: begin
                next_phase = more_iterations ? PH_PS : PH_SCAN;
            end
            PH_PS: begin
                if (count == 8'd23) begin
                    next_phase = PH_MV;
                end
            end
            PH_MV: begin
                if (mv_finished && sigma_next == TERMS && sigma_events == 5'd0 && mult_idle) begin
                    next_phase = PH_ALPHA;
                end
            end
            PH_ALPHA: begin
                if (!sigma_positive || (div_done && div_overflow)) begin
                    next_phase = PH_FINISH;
                end else if (div_done) begin
                    next_phase = PH_RUPD;
                end
            end
            PH_RUPD: begin
                if (count > 8'd82 && mult_idle) begin
                    next_phase = PH_RHO;
                end
            end
            PH_RHO: begin
                if (count > 8'd42 && mult_idle) begin
                    next_phase = PH_BETA;
                end
            end
            PH_BETA: begin
                if (div_done && div_overflow) begin
                    next_phase = PH_FINISH;
                end else if (div_done) begin
                    next_phase = PH_PUPD;
                end
            end
            PH_PUPD: begin
                if (count > 8'd42 && mult_idle) begin
                    next_phase = PH_CHECK;
                end
            end
            PH_SCAN: begin
                if (count > 8'd87 && mult_idle && !energy_valid) begin
                    next_phase = PH_SELECT;
                end
            end
            PH_SELECT: begin
                if (!best_ok || (selected + 5'd1 < SLOTS && !second_ok)) begin
                    next_phase = PH_FINISH;
                end else if (selected + 5'd2 >= SLOTS) begin
                    next_phase = PH_LOAD;
                end else begin
                    next_phase = PH_SCAN;
                end
            end
            PH_LOAD: begin
                if (count == 8'd23) begin
                    next_phase = PH_FINISH;
                end
            end
            default: begin
                next_phase = PH_IDLE;
            end
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            phase <= PH_IDLE;
            count <= 8'd0;
        end else begin
            phase <= next_phase;
            if (entering) begin
                count <= 8'd0;
            end else begin
                count <= count + 8'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Loop state
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            done <= 1'b0;
            code <= CODE_OK;
            iter <= 5'd0;
        end else begin
            done <= phase == PH_FINISH;
            if (start && phase == PH_IDLE) begin
                code <= CODE_OK;
                iter <= 5'd0;
            end
            if (phase == PH_DIAG && next_phase == PH_FINISH) begin
                code <= CODE_DENOM;
            end
            if (phase == PH_ALPHA && !sigma_positive) begin
                code <= CODE_DENOM;
            end else if (phase == PH_ALPHA && div_done && div_overflow) begin
                code <= CODE_ALPHA;
            end
            if (phase == PH_BETA && div_done && div_overflow) begin
                code <= CODE_BETA;
            end
            if (phase == PH_SELECT && next_phase == PH_FINISH) begin
                code <= CODE_COEF;
            end
            if (phase == PH_PUPD && next_phase == PH_CHECK) begin
                iter <= iter + 5'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (phase == PH_BV && next_phase == PH_CHECK) begin
            rho <= dot;
        end
        if (phase == PH_BETA && div_done && !div_overflow) begin
            rho <= dot;
        end
    end

    // p magnitudes for the next scaling shift
    always @(posedge clk) begin
        if (entering && (next_phase == PH_BV || next_phase == PH_PUPD)) begin
            magnitudes <= 31'd0;
        end else if (in_bv && bv_follow) begin
            magnitudes <= magnitudes | magnitude(p_reg);
        end else if (update_valid && update_high && update_p) begin
            magnitudes <= magnitudes | magnitude({update_value, update_low});
        end
    end

    // A capture without signal of the target branch has every D(t) zero
    always @(posedge clk) begin
        if (entering && next_phase == PH_DIAG) begin
            diag_count <= 5'd0;
            any_signal <= 1'b0;
        end else if (in_diag && ent_valid) begin
            diag_count <= diag_count + 5'd1;
            if (ent_re != 32'd0) begin
                any_signal <= 1'b1;
            end
        end
    end

    // Right-hand side load: r and p from b, two cycles per element
    always @(posedge clk) begin
        if (!rst_n) begin
            bv_follow   <= 1'b0;
            bv_follow_2 <= 1'b0;
        end else begin
            bv_follow   <= in_bv && ent_valid;
            bv_follow_2 <= bv_follow;
        end
    end

    always @(posedge clk) begin
        if (entering && next_phase == PH_BV) begin
            bv_count <= 5'd0;
        end else if (in_bv && ent_valid) begin
            bv_count <= bv_count + 5'd1;
            bv_addr  <= P_BASE + {1'b0, bv_count};
        end
    end

    // Matrix-vector product: q words are stored as they come, and the sigma
    // sum reads p and q back behind them
    always @(posedge clk) begin
        if (!rst_n) begin
            sigma_events <= 5'd0;
        end else begin
            sigma_events <= {sigma_events[3:0], sigma_start};
        end
    end

    always @(posedge clk) begin
        if (entering && next_phase == PH_PS) begin
            q_count     <= 5'd0;
            sigma_next  <= 5'd0;
            mv_finished <= 1'b0;
        end else begin
            if (in_mv && q_valid) begin
                q_count <= q_count + 5'd1;
            end
            if (sigma_start) begin
                sigma_next <= sigma_next + 5'd1;
            end
            if (in_mv && mv_done) begin
                mv_finished <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Matrix unit requests
    // ------------------------------------------------------------------------

    // mv_start goes out with ps(0). The matrix unit takes ps(j) 2j + 5
    // cycles after the start at the earliest, and ps(j) is written j cycles
    // after it.

    always @(posedge clk) begin
        if (!rst_n) begin
            ps_we    <= 1'b0;
            mv_start <= 1'b0;
            ent_rd   <= 1'b0;
        end else begin
            ps_we    <= in_ps && ps_write[5];
            mv_start <= in_ps && count == 8'd3;
            ent_rd   <= (in_diag && diag_read[5]) || (in_bv && bv_read[5]) || (in_scan && scan_coef[5]);
        end
    end

    always @(posedge clk) begin
        if (in_ps && ps_write[5]) begin
            ps_idx <= ps_write[4:0];
            ps_re  <= ps_shift_re;
            ps_im  <= ps_shift_im;
        end
        if (in_ps && count == 8'd3) begin
            mv_shift <= scale;
        end
        if (in_diag && diag_read[5]) begin
            ent_idx <= diagonal_entry(diag_read[4:0]);
        end
        if (in_bv && bv_read[5]) begin
            ent_idx <= B_BASE + {3'd0, bv_read[4:0]};
        end
        if (in_scan && scan_coef[5]) begin
            ent_idx <= diagonal_entry(scan_coef[4:0]);
        end
    end

    // idx(t, t) = t * (41 - t) / 2
    function [7:0] diagonal_entry;
        input [4:0] term;
        reg   [1:0]  high_unused;
        reg          low_unused;
        begin
            {high_unused, diagonal_entry, low_unused} = {6'd0, term} * (11'd41 - {6'd0, term});
        end
    endfunction

    // ------------------------------------------------------------------------
    // Bank copy and load
    // ------------------------------------------------------------------------

    reg  [3:0]  load_slot;

    always @(posedge clk) begin
        if (in_copy && copy_slot) begin
            bank_rd_slot <= copy_slot_index;
        end
    end

    always @(posedge clk) begin
        if (entering && next_phase == PH_CLEAR) begin
            kept     <= 20'd0;
            selected <= 5'd0;
        end else if (phase == PH_SELECT) begin
            kept[best_term] <= 1'b1;
            if (selected + 5'd1 < SLOTS) begin
                kept[second_term] <= 1'b1;
                selected          <= selected + 5'd2;
            end else begin
                selected <= selected + 5'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            bank_wr_en <= 1'b0;
        end else begin
            bank_wr_en <= in_load && load_write[5] && kept[load_write[4:0]];
        end
    end

    always @(posedge clk) begin
        if (entering && next_phase == PH_LOAD) begin
            load_slot <= 4'd0;
        end else if (in_load && load_write[5] && kept[load_write[4:0]]) begin
            load_slot    <= load_slot + 4'd1;
            bank_wr_slot <= load_slot;
            bank_wr_data <= {load_write[4:0], coef_im[15:0], coef_re[15:0]};
        end
    end

endmodule
