// ============================================================================
// dpd_cov.v  Alignment, covariance build and matrix-vector product
// ============================================================================

module dpd_cov (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         align_start,
    output reg          align_done,
    output wire [2:0]   align_lag,
    input  wire         build_start,
    output reg          build_done,
    input  wire         branch,
    input  wire         wbuf,
    input  wire         cur_buf_a,
    input  wire         cur_buf_b,
    input  wire [15:0]  gain_re,
    input  wire [15:0]  gain_im,
    input  wire [31:0]  lambda,

    output reg          cap_rd_en,
    output reg  [6:0]   cap_rd_tx_addr,
    output reg  [6:0]   cap_rd_orx_addr,
    output wire         cap_rd_orx_branch,
    input  wire [63:0]  cap_rd_txa,
    input  wire [63:0]  cap_rd_txb,
    input  wire [63:0]  cap_rd_orx,

    output reg          regen_in_valid,
    output reg  [31:0]  regen_in_a,
    output reg  [31:0]  regen_in_b,
    input  wire         regen_valid,
    input  wire [31:0]  regen_a,
    input  wire [31:0]  regen_b,
    input  wire [15:0]  regen_a_e,
    input  wire [15:0]  regen_b_e,
    input  wire [17:0]  regen_a_p1,
    input  wire [17:0]  regen_a_p2,
    input  wire [17:0]  regen_a_p3,
    input  wire [17:0]  regen_b_p1,
    input  wire [17:0]  regen_b_p2,
    input  wire [17:0]  regen_b_p3,

    output reg  [3:0]   mem_ce,
    output reg  [3:0]   mem_we,
    output wire [31:0]  mem_addr,
    output wire [511:0] mem_wdata,
    input  wire [511:0] mem_rdata,

    input  wire         ps_we,
    input  wire [4:0]   ps_idx,
    input  wire [17:0]  ps_re,
    input  wire [17:0]  ps_im,
    input  wire         mv_start,
    input  wire [3:0]   mv_shift,
    output reg          q_valid,
    output reg  [4:0]   q_idx,
    output reg  [31:0]  q_re,
    output reg  [31:0]  q_im,
    output reg          mv_done,
    input  wire         ent_rd,
    input  wire [7:0]   ent_idx,
    output reg          ent_valid,
    output wire [31:0]  ent_re,
    output wire [31:0]  ent_im,

    input  wire         apb_rd_en,
    input  wire         apb_rd_branch,
    input  wire [7:0]   apb_rd_entry,
    output wire [127:0] apb_rd_data,
    output reg          apb_rd_valid
);

    localparam ALIGN_PASSES = 7'd3;
    localparam BUILD_PASSES = 7'd115;
    localparam LAST_ENTRY   = 8'd229;
    localparam B_ENTRY      = 8'd210;

    // A stream starts five samples before a pass, so that the ORx taps
    // hold yo(n - 2) to yo(n + 2) by the first summed sample n = 2.
    localparam [7:0] STREAM_START = 8'd251;
    localparam [7:0] ORX_LEAD     = 8'd5;

    localparam MODE_COV   = 2'd0;
    localparam MODE_ERROR = 2'd1;
    localparam MODE_ALIGN = 2'd2;

    // ------------------------------------------------------------------------
    // Operation state
    // ------------------------------------------------------------------------

    reg         stream_align;
    reg         stream_build;
    reg  [2:0]  lag_index;
    wire        stream_start;

    assign stream_start = align_start | build_start;
    assign align_lag = lag_index - 3'd2;
    assign cap_rd_orx_branch = branch;

    always @(posedge clk) begin
        if (!rst_n) begin
            stream_align <= 1'b0;
            stream_build <= 1'b0;
        end else begin
            if (align_start) begin
                stream_align <= 1'b1;
            end else if (align_done) begin
                stream_align <= 1'b0;
            end
            if (build_start) begin
                stream_build <= 1'b1;
            end else if (build_done) begin
                stream_build <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Capture read, TX side
    // ------------------------------------------------------------------------

    reg         tx_active;
    reg  [7:0]  tx_sample;
    reg         tx_preroll;
    reg  [6:0]  tx_pass;
    reg  [6:0]  tx_last_pass;
    reg         tx_req;
    reg         tx_req_1;
    reg         tx_req_2;
    reg         tx_half;
    reg         tx_half_1;
    reg         tx_half_2;

    always @(posedge clk) begin
        if (!rst_n) begin
            tx_active <= 1'b0;
            tx_req    <= 1'b0;
            tx_req_1  <= 1'b0;
            tx_req_2  <= 1'b0;
        end else begin
            tx_req   <= tx_active;
            tx_req_1 <= tx_req;
            tx_req_2 <= tx_req_1;
            if (stream_start) begin
                tx_active <= 1'b1;
            end else if (tx_active && tx_sample == 8'd255 && !tx_preroll && tx_pass == tx_last_pass) begin
                tx_active <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (stream_start) begin
            tx_sample    <= STREAM_START;
            tx_preroll   <= 1'b1;
            tx_pass      <= 7'd0;
            tx_last_pass <= align_start ? ALIGN_PASSES - 7'd1 : BUILD_PASSES - 7'd1;
        end else if (tx_active) begin
            tx_sample <= tx_sample + 8'd1;
            if (tx_sample == 8'd255) begin
                tx_preroll <= 1'b0;
                if (!tx_preroll) begin
                    tx_pass <= tx_pass + 7'd1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (tx_active) begin
            cap_rd_tx_addr <= tx_sample[7:1];
        end
        tx_half   <= tx_sample[0];
        tx_half_1 <= tx_half;
        tx_half_2 <= tx_half_1;
    end

    // Regeneration basis input
    always @(posedge clk) begin
        if (!rst_n) begin
            regen_in_valid <= 1'b0;
        end else begin
            regen_in_valid <= tx_req_2;
        end
    end

    always @(posedge clk) begin
        regen_in_a <= tx_half_2 ? cap_rd_txa[63:32] : cap_rd_txa[31:0];
        regen_in_b <= tx_half_2 ? cap_rd_txb[63:32] : cap_rd_txb[31:0];
    end

    // ------------------------------------------------------------------------
    // Basis output side and ORx read
    // ------------------------------------------------------------------------

    // Samples leave the basis in a gapless stream, so the ORx word read for
    // sample k + 5 at the basis output reaches the ORx taps three cycles
    // later, together with sample k + 3 at the sample taps.
    reg  [7:0]  out_sample;
    reg         out_preroll;
    reg         tap_valid;
    reg  [7:0]  tap_n;
    reg         tap_preroll;
    reg         orx_req;
    reg         orx_req_1;
    reg         orx_req_2;
    reg         orx_half;
    reg         orx_half_1;
    reg         orx_half_2;
    wire [7:0]  orx_sample;

    assign orx_sample = out_sample + ORX_LEAD;

    always @(posedge clk) begin
        if (!rst_n) begin
            tap_valid <= 1'b0;
            orx_req   <= 1'b0;
            orx_req_1 <= 1'b0;
            orx_req_2 <= 1'b0;
            cap_rd_en <= 1'b0;
        end else begin
            tap_valid <= regen_valid;
            orx_req   <= regen_valid;
            orx_req_1 <= orx_req;
            orx_req_2 <= orx_req_1;
            cap_rd_en <= tx_active | regen_valid;
        end
    end

    always @(posedge clk) begin
        if (stream_start) begin
            out_sample  <= STREAM_START;
            out_preroll <= 1'b1;
        end else if (regen_valid) begin
            out_sample <= out_sample + 8'd1;
            if (out_sample == 8'd255) begin
                out_preroll <= 1'b0;
            end
        end
        if (regen_valid) begin
            tap_n           <= out_sample;
            tap_preroll     <= out_preroll;
            cap_rd_orx_addr <= orx_sample[7:1];
        end
        orx_half   <= orx_sample[0];
        orx_half_1 <= orx_half;
        orx_half_2 <= orx_half_1;
    end

    // ------------------------------------------------------------------------
    // Pass schedule
    // ------------------------------------------------------------------------

    // Entries go to the lanes in order, lane 0 taking the even entry of a
    // pass: R row by row over j >= i, then b(0) to b(19).
    reg  [4:0]  entry_i;
    reg  [4:0]  entry_j;
    reg         entry_b;
    reg  [1:0]  align_pass;
    reg  [1:0]  plan_step;
    reg  [19:0] plan_terms;
    reg  [1:0]  plan_mode;
    reg  [5:0]  plan_lags;
    wire        sel_load;

    assign sel_load = tap_valid && tap_n == 8'd255 && (stream_align || stream_build);

    always @(posedge clk) begin
        if (!rst_n) begin
            plan_step <= 2'd0;
        end else if (stream_start || sel_load) begin
            plan_step <= 2'd1;
        end else if (plan_step != 2'd0) begin
            plan_step <= plan_step + 2'd1;
        end
    end

    always @(posedge clk) begin
        if (stream_start) begin
            entry_i    <= 5'd0;
            entry_j    <= 5'd0;
            entry_b    <= 1'b0;
            align_pass <= 2'd0;
        end else if (plan_step == 2'd1 || plan_step == 2'd2) begin
            if (stream_align) begin
                plan_terms <= 20'd0;
                plan_mode  <= MODE_ALIGN;
                case (align_pass)
                    2'd0:    plan_lags <= {3'd1, 3'd2};
                    2'd1:    plan_lags <= {3'd0, 3'd3};
                    default: plan_lags <= {3'd4, 3'd4};
                endcase
                if (plan_step == 2'd2) begin
                    align_pass <= align_pass + 2'd1;
                end
            end else begin
                if (plan_step == 2'd1) begin
                    plan_terms[4:0] <= entry_i;
                    plan_terms[9:5] <= entry_j;
                    plan_mode       <= entry_b ? MODE_ERROR : MODE_COV;
                end else begin
                    plan_terms[14:10] <= entry_i;
                    plan_terms[19:15] <= entry_j;
                end
                plan_lags <= {lag_index, lag_index};
                if (entry_b) begin
                    entry_i <= entry_i + 5'd1;
                end else if (entry_j == 5'd19) begin
                    if (entry_i == 5'd19) begin
                        entry_i <= 5'd0;
                        entry_b <= 1'b1;
                    end else begin
                        entry_i <= entry_i + 5'd1;
                        entry_j <= entry_i + 5'd1;
                    end
                end else begin
                    entry_j <= entry_j + 5'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Term former
    // ------------------------------------------------------------------------

    wire [31:0] own_x;
    wire [17:0] own_p1;
    wire [17:0] own_p2;
    wire [17:0] own_p3;
    wire [17:0] partner_p1;
    wire [17:0] partner_p2;
    wire [31:0] yo_sample;
    wire [17:0] term_0a_re;
    wire [17:0] term_0a_im;
    wire [17:0] term_0b_re;
    wire [17:0] term_0b_im;
    wire [17:0] term_1a_re;
    wire [17:0] term_1a_im;
    wire [17:0] term_1b_re;
    wire [17:0] term_1b_im;

    assign own_x      = branch ? regen_b : regen_a;
    assign own_p1     = branch ? regen_b_p1 : regen_a_p1;
    assign own_p2     = branch ? regen_b_p2 : regen_a_p2;
    assign own_p3     = branch ? regen_b_p3 : regen_a_p3;
    assign partner_p1 = branch ? regen_a_p1 : regen_b_p1;
    assign partner_p2 = branch ? regen_a_p2 : regen_b_p2;
    assign yo_sample  = orx_half_2 ? cap_rd_orx[63:32] : cap_rd_orx[31:0];

    dpd_term_former u_terms (
        .clk           (clk),
        .rst_n         (rst_n),
        .in_valid      (regen_valid),
        .in_x          (own_x),
        .in_p1         (own_p1),
        .in_p2         (own_p2),
        .in_p3         (own_p3),
        .in_partner_p1 (partner_p1),
        .in_partner_p2 (partner_p2),
        .yo_valid      (orx_req_2),
        .yo            (yo_sample),
        .gain_re       (gain_re),
        .gain_im       (gain_im),
        .sel_load      (sel_load),
        .sel_mode      (plan_mode),
        .sel_terms     (plan_terms),
        .sel_lags      (plan_lags),
        .lane0_a_re    (term_0a_re),
        .lane0_a_im    (term_0a_im),
        .lane0_b_re    (term_0b_re),
        .lane0_b_im    (term_0b_im),
        .lane1_a_re    (term_1a_re),
        .lane1_a_im    (term_1a_im),
        .lane1_b_re    (term_1b_re),
        .lane1_b_im    (term_1b_im)
    );

    // ------------------------------------------------------------------------
    // Sample flags
    // ------------------------------------------------------------------------

    // A pass sums samples 2 to 253. Flags follow the terms through the
    // term former (4 cycles) and the lane (4 cycles).
    reg  [3:0]  sum_valid;
    reg  [3:0]  sum_first;
    reg  [7:0]  sum_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            sum_valid <= 4'd0;
            sum_last  <= 8'd0;
        end else begin
            sum_valid <= {sum_valid[2:0], tap_valid && !tap_preroll && tap_n >= 8'd2 && tap_n <= 8'd253};
            sum_last  <= {sum_last[6:0], tap_valid && !tap_preroll && tap_n == 8'd253};
        end
    end

    always @(posedge clk) begin
        sum_first <= {sum_first[2:0], tap_n == 8'd2};
    end

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    reg         mode_mv;
    reg  [1:0]  lane_load;
    reg         load_first;
    reg         load_conj;
    reg  [31:0] matrix_re;
    reg  [31:0] matrix_im;
    reg  [17:0] ps_lane0_re;
    reg  [17:0] ps_lane0_im;
    reg  [17:0] ps_lane1_re;
    reg  [17:0] ps_lane1_im;
    wire [55:0] acc0_re;
    wire [55:0] acc0_im;
    wire [55:0] acc1_re;
    wire [55:0] acc1_im;

    dpd_cmac_lane u_lane0 (
        .clk        (clk),
        .rst_n      (rst_n),
        .mode_mv    (mode_mv),
        .term_a_re  (term_0a_re),
        .term_a_im  (term_0a_im),
        .term_b_re  (term_0b_re),
        .term_b_im  (term_0b_im),
        .term_valid (sum_valid[3]),
        .term_first (sum_first[3]),
        .mv_load    (lane_load[0]),
        .mv_first   (load_first),
        .mv_conj    (load_conj),
        .mv_a_re    (matrix_re),
        .mv_a_im    (matrix_im),
        .mv_ps_re   (ps_lane0_re),
        .mv_ps_im   (ps_lane0_im),
        .acc_re     (acc0_re),
        .acc_im     (acc0_im)
    );

    dpd_cmac_lane u_lane1 (
        .clk        (clk),
        .rst_n      (rst_n),
        .mode_mv    (mode_mv),
        .term_a_re  (term_1a_re),
        .term_a_im  (term_1a_im),
        .term_b_re  (term_1b_re),
        .term_b_im  (term_1b_im),
        .term_valid (sum_valid[3]),
        .term_first (sum_first[3]),
        .mv_load    (lane_load[1]),
        .mv_first   (load_first),
        .mv_conj    (load_conj),
        .mv_a_re    (matrix_re),
        .mv_a_im    (matrix_im),
        .mv_ps_re   (ps_lane1_re),
        .mv_ps_im   (ps_lane1_im),
        .acc_re     (acc1_re),
        .acc_im     (acc1_im)
    );

    // ------------------------------------------------------------------------
    // Pass results
    // ------------------------------------------------------------------------

    // Both lanes finish a pass together and hold their sums for five
    // cycles, so lane 0 is written or measured first and lane 1 next.
    reg         result_0;
    reg         result_1;
    reg  [7:0]  write_entry;
    reg         write_en;
    reg  [95:0] write_data;
    wire [47:0] result_re;
    wire [47:0] result_im;

    assign result_re = result_0 ? acc0_re[47:0] : acc1_re[47:0];
    assign result_im = result_0 ? acc0_im[47:0] : acc1_im[47:0];

    always @(posedge clk) begin
        if (!rst_n) begin
            result_0 <= 1'b0;
            result_1 <= 1'b0;
            write_en <= 1'b0;
        end else begin
            result_0 <= sum_last[7];
            result_1 <= result_0;
            write_en <= stream_build & (result_0 | result_1);
        end
    end

    always @(posedge clk) begin
        if (build_start) begin
            write_entry <= 8'd0;
        end else if (write_en) begin
            write_entry <= write_entry + 8'd1;
        end
        if (result_0 || result_1) begin
            write_data <= {result_im, result_re};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            build_done <= 1'b0;
        end else begin
            build_done <= write_en && write_entry == LAST_ENTRY;
        end
    end

    // ------------------------------------------------------------------------
    // Lag choice
    // ------------------------------------------------------------------------

    // M = |Re C| + |Im C|, with each magnitude as the ones' complement plus
    // the sign bit, both sign bits entering the same adder. A candidate
    // takes four steps: magnitudes, sum, compare and update. Lane 1 is
    // measured one cycle after its write slot, so that each compare sees the
    // update of the candidate before it.
    reg         result_2;
    reg  [1:0]  lag_pass;
    reg         magnitude_valid;
    reg         magnitude_first;
    reg  [2:0]  magnitude_lag;
    reg  [47:0] magnitude_re;
    reg  [47:0] magnitude_im;
    reg  [1:0]  magnitude_sign;
    reg         metric_valid;
    reg         metric_first;
    reg  [2:0]  metric_lag;
    reg  [48:0] metric;
    reg         metric_better;
    reg  [48:0] best_metric;
    reg  [2:0]  align_end;
    wire [47:0] measure_re;
    wire [47:0] measure_im;
    wire        candidate;

    assign measure_re = result_0 ? acc0_re[47:0] : acc1_re[47:0];
    assign measure_im = result_0 ? acc0_im[47:0] : acc1_im[47:0];
    assign candidate = stream_align && (result_0 || (result_2 && lag_pass != 2'd2));

    always @(posedge clk) begin
        if (!rst_n) begin
            result_2        <= 1'b0;
            magnitude_valid <= 1'b0;
            metric_valid    <= 1'b0;
            metric_better   <= 1'b0;
            align_end       <= 3'd0;
            align_done      <= 1'b0;
        end else begin
            result_2        <= result_1;
            magnitude_valid <= candidate;
            metric_valid    <= magnitude_valid;
            metric_better   <= metric_valid && (metric_first || metric > best_metric);
            align_end       <= {align_end[1:0], stream_align && result_2 && lag_pass == 2'd2};
            align_done      <= align_end[2];
        end
    end

    // Step 1: magnitudes
    always @(posedge clk) begin
        if (align_start) begin
            lag_pass <= 2'd0;
        end else if (stream_align && result_2) begin
            lag_pass <= lag_pass + 2'd1;
        end
        if (candidate) begin
            magnitude_re    <= measure_re ^ {48{measure_re[47]}};
            magnitude_im    <= measure_im ^ {48{measure_im[47]}};
            magnitude_sign  <= {measure_im[47], measure_re[47]};
            magnitude_first <= result_0 && lag_pass == 2'd0;
            case ({lag_pass, result_2})
                3'b000:  magnitude_lag <= 3'd2;
                3'b001:  magnitude_lag <= 3'd1;
                3'b010:  magnitude_lag <= 3'd3;
                3'b011:  magnitude_lag <= 3'd0;
                default: magnitude_lag <= 3'd4;
            endcase
        end
    end

    // Step 2: sum
    always @(posedge clk) begin
        if (magnitude_valid) begin
            metric       <= {1'b0, magnitude_re} + {1'b0, magnitude_im} + {48'd0, magnitude_sign[0]} + {48'd0, magnitude_sign[1]};
            metric_first <= magnitude_first;
            metric_lag   <= magnitude_lag;
        end
    end

    // Step 3 registers the compare in metric_better. Step 4 takes the
    // candidate, which metric still holds since candidates are two cycles
    // apart. Candidates arrive in the order 0, -1, +1, -2, +2, so a tie
    // keeps the earlier lag.
    always @(posedge clk) begin
        if (!rst_n) begin
            lag_index <= 3'd2;
        end else if (metric_better) begin
            lag_index <= metric_lag;
        end
    end

    always @(posedge clk) begin
        if (metric_better) begin
            best_metric <= metric;
        end
    end

    // ------------------------------------------------------------------------
    // Matrix-vector product, read sequence
    // ------------------------------------------------------------------------

    // Lane 0 takes rows 0, 2, .., 18 and lane 1 rows 1, 3, .., 19. Each lane
    // reads A(i, j) every other cycle. Below the diagonal the word of (j, i)
    // is read and conjugated. Within a row the word address steps by 19 - j
    // while j < i and by one from the diagonal on.
    reg         mv_active;
    reg         mv_lane;
    reg  [4:0]  mv_j;
    reg  [3:0]  mv_pair;
    reg  [7:0]  row_addr [0:1];
    reg  [3:0]  shift;
    wire [4:0]  mv_row;
    wire [7:0]  mv_addr;
    wire        mv_below;
    wire        mv_diag;

    assign mv_row   = {mv_pair, mv_lane};
    assign mv_addr  = row_addr[mv_lane];
    assign mv_below = mv_j < mv_row;
    assign mv_diag  = mv_j == mv_row;

    always @(posedge clk) begin
        if (!rst_n) begin
            mv_active <= 1'b0;
            mode_mv   <= 1'b0;
        end else begin
            if (mv_start) begin
                mv_active <= 1'b1;
            end else if (mv_active && mv_lane && mv_j == 5'd19 && mv_pair == 4'd9) begin
                mv_active <= 1'b0;
            end
            if (mv_start) begin
                mode_mv <= 1'b1;
            end else if (mv_done) begin
                mode_mv <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (mv_start) begin
            shift       <= mv_shift;
            mv_lane     <= 1'b0;
            mv_j        <= 5'd0;
            mv_pair     <= 4'd0;
            row_addr[0] <= 8'd0;
            row_addr[1] <= 8'd1;
        end else if (mv_active) begin
            mv_lane <= ~mv_lane;
            if (mv_below) begin
                row_addr[mv_lane] <= mv_addr + 8'd19 - {3'd0, mv_j};
            end else begin
                row_addr[mv_lane] <= mv_addr + 8'd1;
            end
            if (mv_lane) begin
                if (mv_j == 5'd19) begin
                    mv_j        <= 5'd0;
                    mv_pair     <= mv_pair + 4'd1;
                    row_addr[0] <= {3'd0, mv_pair, 1'b0} + 8'd2;
                    row_addr[1] <= {3'd0, mv_pair, 1'b1} + 8'd2;
                end else begin
                    mv_j <= mv_j + 5'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Covariance memory ports
    // ------------------------------------------------------------------------

    reg  [7:0]  addr_q [0:3];
    reg  [95:0] wdata_q;
    wire [1:0]  cur_macro;
    wire [1:0]  write_macro;
    wire [1:0]  apb_macro;
    wire        dp_read;
    wire [7:0]  dp_read_addr;

    assign cur_macro   = {branch, branch ? cur_buf_b : cur_buf_a};
    assign write_macro = {branch, wbuf};
    assign apb_macro   = {apb_rd_branch, apb_rd_branch ? cur_buf_b : cur_buf_a};
    assign dp_read      = mv_active | ent_rd;
    assign dp_read_addr = mv_active ? mv_addr : ent_idx;

    genvar m;
    generate
        for (m = 0; m < 4; m = m + 1) begin : port
            wire dp_write_here;
            wire dp_read_here;
            wire apb_here;

            assign dp_write_here = write_en && write_macro == m;
            assign dp_read_here  = dp_read && cur_macro == m;
            assign apb_here      = apb_rd_en && apb_macro == m;

            always @(posedge clk) begin
                if (!rst_n) begin
                    mem_ce[m] <= 1'b0;
                    mem_we[m] <= 1'b0;
                end else begin
                    mem_ce[m] <= dp_write_here | dp_read_here | apb_here;
                    mem_we[m] <= dp_write_here;
                end
            end

            always @(posedge clk) begin
                if (dp_write_here) begin
                    addr_q[m] <= write_entry;
                end else if (dp_read_here) begin
                    addr_q[m] <= dp_read_addr;
                end else if (apb_here) begin
                    addr_q[m] <= apb_rd_entry;
                end
            end

            assign mem_addr[8*m +: 8]       = addr_q[m];
            assign mem_wdata[128*m +: 128]  = {32'd0, wdata_q};
        end
    endgenerate

    always @(posedge clk) begin
        if (write_en) begin
            wdata_q <= write_data;
        end
    end

    // ------------------------------------------------------------------------
    // Read pipeline and matrix word conversion
    // ------------------------------------------------------------------------

    // Stage 0 presents the address, stage 1 is the macro access, stage 2
    // registers the word and stage 3 converts it, so no arithmetic follows
    // the access in its own cycle.
    reg  [3:0]  rd_valid;
    reg  [3:0]  rd_ent;
    reg  [2:0]  rd_energy;
    reg  [3:0]  rd_lane;
    reg  [2:0]  rd_first;
    reg  [3:0]  rd_last;
    reg  [2:0]  rd_below;
    reg  [2:0]  rd_diag;
    reg  [4:0]  rd_row [0:3];
    reg  [4:0]  rd_j [0:3];
    reg  [41:0] rd_word_re;
    reg  [41:0] rd_word_im;
    reg  [1:0]  apb_pipe;
    reg  [1:0]  apb_macro_1;
    reg  [1:0]  apb_macro_2;
    reg  [95:0] apb_word;
    integer     s;

    reg  [83:0] dp_word;
    reg  [95:0] apb_word_in;

    always @(*) begin
        case (cur_macro)
            2'd0:    dp_word = {mem_rdata[95:54], mem_rdata[47:6]};
            2'd1:    dp_word = {mem_rdata[223:182], mem_rdata[175:134]};
            2'd2:    dp_word = {mem_rdata[351:310], mem_rdata[303:262]};
            default: dp_word = {mem_rdata[479:438], mem_rdata[431:390]};
        endcase
        case (apb_macro_2)
            2'd0:    apb_word_in = mem_rdata[95:0];
            2'd1:    apb_word_in = mem_rdata[223:128];
            2'd2:    apb_word_in = mem_rdata[351:256];
            default: apb_word_in = mem_rdata[479:384];
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            rd_valid  <= 4'd0;
            rd_ent    <= 4'd0;
            rd_energy <= 3'd0;
            apb_pipe  <= 2'd0;
        end else begin
            rd_valid  <= {rd_valid[2:0], dp_read};
            rd_ent    <= {rd_ent[2:0], ent_rd & ~mv_active};
            rd_energy <= {rd_energy[1:0], ent_rd & ~mv_active & (ent_idx < B_ENTRY)};
            apb_pipe  <= {apb_pipe[0], apb_rd_en};
        end
    end

    always @(posedge clk) begin
        rd_lane  <= {rd_lane[2:0], mv_lane};
        rd_first <= {rd_first[1:0], mv_j == 5'd0};
        rd_last  <= {rd_last[2:0], mv_j == 5'd19};
        rd_below <= {rd_below[1:0], mv_active & mv_below};
        rd_diag  <= {rd_diag[1:0], mv_active & mv_diag};
        rd_row[0] <= mv_row;
        rd_j[0]   <= mv_j;
        for (s = 1; s < 4; s = s + 1) begin
            rd_row[s] <= rd_row[s-1];
            rd_j[s]   <= rd_j[s-1];
        end
        if (rd_valid[1]) begin
            rd_word_re <= dp_word[41:0];
            rd_word_im <= dp_word[83:42];
        end
        apb_macro_1 <= apb_macro;
        apb_macro_2 <= apb_macro_1;
        if (apb_pipe[1]) begin
            apb_word <= apb_word_in;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            apb_rd_valid <= 1'b0;
        end else begin
            apb_rd_valid <= apb_pipe[1];
        end
    end

    assign apb_rd_data = {32'd0, apb_word};

    // Matrix words are R >>> 6 saturated, with LAMBDA added on the
    // diagonal. Below the diagonal the imaginary part is clamped at
    // -(2^31 - 1), so that the lane's negated product equals
    // sat32(-Im A) of the word above. An entry read gives b >>> 6 for bv and
    // Re R >>> 14 for the energy weight D.
    function [31:0] saturate32;
        input [42:0] value;
        input        symmetric;
        begin
            if (value[42:31] != 12'd0 && value[42:31] != 12'hfff) begin
                saturate32 = value[42] ? {1'b1, 30'd0, symmetric} : 32'h7fff_ffff;
            end else if (symmetric && value[31:0] == 32'h8000_0000) begin
                saturate32 = 32'h8000_0001;
            end else begin
                saturate32 = value[31:0];
            end
        end
    endfunction

    wire [42:0] word_re;
    wire [42:0] word_im;
    wire [42:0] diag_re;
    wire [42:0] energy_re;

    assign word_re   = {rd_word_re[41], rd_word_re};
    assign word_im   = {rd_word_im[41], rd_word_im};
    assign diag_re   = word_re + {11'd0, lambda};
    assign energy_re = {{9{rd_word_re[41]}}, rd_word_re[41:8]};

    always @(posedge clk) begin
        if (rd_valid[2]) begin
            if (rd_diag[2]) begin
                matrix_re <= saturate32(diag_re, 1'b0);
                matrix_im <= 32'd0;
            end else begin
                matrix_re <= saturate32(rd_energy[2] ? energy_re : word_re, 1'b0);
                matrix_im <= saturate32(word_im, rd_below[2]);
            end
        end
    end

    assign ent_re = matrix_re;
    assign ent_im = matrix_im;

    always @(posedge clk) begin
        if (!rst_n) begin
            ent_valid <= 1'b0;
            lane_load <= 2'd0;
        end else begin
            ent_valid <= rd_ent[2];
            lane_load <= {rd_valid[2] & ~rd_ent[2] & rd_lane[2], rd_valid[2] & ~rd_ent[2] & ~rd_lane[2]};
        end
    end

    always @(posedge clk) begin
        load_first <= rd_first[2];
        load_conj  <= rd_below[2];
    end

    // ------------------------------------------------------------------------
    // Scaled direction vector
    // ------------------------------------------------------------------------

    // Lane 0 holds the element for its two cycles and hands it on to lane
    // 1, which reads the same column one cycle later. Element j is read
    // 2j + 5 cycles after mv_start, so the solver may still be writing the
    // later elements when it starts the product.
    reg  [35:0] ps_file [0:19];

    always @(posedge clk) begin
        if (ps_we) begin
            ps_file[ps_idx] <= {ps_im, ps_re};
        end
    end

    always @(posedge clk) begin
        if (lane_load[0]) begin
            ps_lane0_re <= ps_file[rd_j[3]][17:0];
            ps_lane0_im <= ps_file[rd_j[3]][35:18];
        end
        if (lane_load[1]) begin
            ps_lane1_re <= ps_lane0_re;
            ps_lane1_im <= ps_lane0_im;
        end
    end

    // ------------------------------------------------------------------------
    // Row results
    // ------------------------------------------------------------------------

    // A lane's row sum is final six cycles after its last load, for one
    // cycle, before the next row's first product replaces it.
    reg  [5:0]  row_end;
    reg  [5:0]  row_end_lane;
    reg  [4:0]  row_end_row [0:5];
    reg  [45:0] shifted_re;
    reg  [45:0] shifted_im;
    reg         shifted_valid;
    reg  [4:0]  shifted_row;
    wire [55:0] row_re;
    wire [55:0] row_im;
    wire [4:0]  right_shift;
    wire [45:0] row_re_shifted;
    wire [45:0] row_im_shifted;
    wire [9:0]  row_re_top_unused;
    wire [9:0]  row_im_top_unused;

    always @(posedge clk) begin
        if (!rst_n) begin
            row_end <= 6'd0;
        end else begin
            row_end <= {row_end[4:0], rd_valid[3] & ~rd_ent[3] & rd_last[3]};
        end
    end

    always @(posedge clk) begin
        row_end_lane   <= {row_end_lane[4:0], rd_lane[3]};
        row_end_row[0] <= rd_row[3];
        for (s = 1; s < 6; s = s + 1) begin
            row_end_row[s] <= row_end_row[s-1];
        end
    end

    assign row_re = row_end_lane[5] ? acc1_re : acc0_re;
    assign row_im = row_end_lane[5] ? acc1_im : acc0_im;
    assign right_shift = 5'd24 - {1'b0, shift};
    assign {row_re_top_unused, row_re_shifted} = $signed(row_re) >>> right_shift;
    assign {row_im_top_unused, row_im_shifted} = $signed(row_im) >>> right_shift;

    always @(posedge clk) begin
        if (!rst_n) begin
            shifted_valid <= 1'b0;
            q_valid       <= 1'b0;
            mv_done       <= 1'b0;
        end else begin
            shifted_valid <= row_end[5];
            q_valid       <= shifted_valid;
            mv_done       <= q_valid && q_idx == 5'd19;
        end
    end

    always @(posedge clk) begin
        if (row_end[5]) begin
            shifted_re  <= row_re_shifted;
            shifted_im  <= row_im_shifted;
            shifted_row <= row_end_row[5];
        end
        if (shifted_valid) begin
            q_re  <= saturate_q(shifted_re);
            q_im  <= saturate_q(shifted_im);
            q_idx <= shifted_row;
        end
    end

    function [31:0] saturate_q;
        input [45:0] value;
        begin
            if (value[45:31] == 15'd0 || value[45:31] == 15'h7fff) begin
                saturate_q = value[31:0];
            end else if (value[45]) begin
                saturate_q = 32'h8000_0000;
            end else begin
                saturate_q = 32'h7fff_ffff;
            end
        end
    endfunction

endmodule
