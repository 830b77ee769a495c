// ============================================================================
// dpd_ctrl.v  Registers, update sequencer and regional clock enables
// ============================================================================

module dpd_ctrl #(
    parameter N_TERMS = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         orx_rst_n,
    input  wire         apb_rst_n,
    input  wire         frame_trig,

    input  wire         apb_req_toggle,
    input  wire [9:0]   apb_req_addr,
    input  wire [31:0]  apb_req_wdata,
    input  wire         apb_req_write,
    output wire         apb_ack_toggle,
    output wire [31:0]  apb_ack_rdata,
    output wire         apb_ack_error,
    output wire         irq_core,

    output wire         gate_act_a,
    output wire         gate_act_b,
    output wire         gate_cov,
    output wire         gate_solve,
    output wire         gate_cap,

    output wire         en_a,
    output wire         en_b,
    input  wire         accept_a,
    input  wire         accept_b,
    output wire         mark_req,

    output wire         swap_req_a,
    output wire         swap_req_b,
    input  wire         swap_done_a,
    input  wire         swap_done_b,
    output wire [3:0]   apb_bank_slot,
    output wire         apb_bank_shadow,
    input  wire [36:0]  apb_bank_a_data,
    input  wire [36:0]  apb_bank_b_data,
    input  wire         solver_wr_en,
    input  wire [3:0]   solver_wr_slot,
    input  wire [36:0]  solver_wr_data,
    output wire         bank_wr_en_a,
    output wire         bank_wr_en_b,
    output wire [3:0]   bank_wr_slot,
    output wire [36:0]  bank_wr_data,

    output wire         cap_start,
    input  wire         cap_done,
    output wire         cap_apb_rd_en,
    output wire [1:0]   cap_apb_mem,
    output wire [6:0]   cap_apb_word,
    input  wire [63:0]  cap_apb_data,
    input  wire         cap_apb_valid,

    output wire         orx_arm_toggle,
    output wire         orx_stop_toggle,
    output wire [8:0]   orx_delay_a,
    output wire [8:0]   orx_delay_b,
    input  wire         orx_done_toggle,
    input  wire         orx_done_tag,
    input  wire         orx_done_tag_error,

    output wire         align_start,
    input  wire         align_done,
    input  wire [2:0]   align_lag,
    output wire         build_start,
    input  wire         build_done,
    output wire         cov_branch,
    output wire         cov_wbuf,
    output wire         cur_buf_a,
    output wire         cur_buf_b,
    output wire [15:0]  gain_re,
    output wire [15:0]  gain_im,
    output wire [31:0]  lambda,
    output wire         cov_apb_rd_en,
    output wire         cov_apb_branch,
    output wire [7:0]   cov_apb_entry,
    input  wire [127:0] cov_apb_data,
    input  wire         cov_apb_valid,

    output wire         solve_start,
    output wire         solve_branch,
    output wire [31:0]  thresh,
    output wire [2:0]   mu,
    input  wire         solve_done,
    input  wire [2:0]   solve_code,
    input  wire [4:0]   solve_iter,
    input  wire         solve_updating,
    output wire         vec_apb_rd_en,
    output wire         vec_apb_mem,
    output wire [5:0]   vec_apb_word,
    input  wire [63:0]  vec_apb_data,
    input  wire         vec_apb_valid
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam [7:0] TERMS = N_TERMS;
    localparam [4:0] SLOTS = N_TERMS;

    localparam [9:0] A_ID         = 10'd0;
    localparam [9:0] A_CTRL       = 10'd1;
    localparam [9:0] A_STATUS     = 10'd2;
    localparam [9:0] A_IRQ        = 10'd3;
    localparam [9:0] A_GAIN_A     = 10'd4;
    localparam [9:0] A_GAIN_B     = 10'd5;
    localparam [9:0] A_DELAY      = 10'd6;
    localparam [9:0] A_LAMBDA     = 10'd7;
    localparam [9:0] A_THRESH     = 10'd8;
    localparam [9:0] A_MU         = 10'd9;
    localparam [9:0] A_UPD_CYCLES = 10'd10;
    localparam [9:0] A_COUNT      = 10'd11;
    localparam [9:0] A_COMMAND    = 10'd12;
    localparam [9:0] A_COV_SEL    = 10'd16;
    localparam [9:0] A_COV_DATA0  = 10'd17;
    localparam [9:0] A_COV_DATA1  = 10'd18;
    localparam [9:0] A_COV_DATA2  = 10'd19;
    localparam [9:0] A_CAP_SEL    = 10'd20;
    localparam [9:0] A_CAP_DATA0  = 10'd21;
    localparam [9:0] A_CAP_DATA1  = 10'd22;
    localparam [9:0] A_VEC_SEL    = 10'd24;
    localparam [9:0] A_VEC_DATA0  = 10'd25;
    localparam [9:0] A_VEC_DATA1  = 10'd26;

    localparam [2:0] K_BAD  = 3'd0;
    localparam [2:0] K_REG  = 3'd1;
    localparam [2:0] K_BANK = 3'd2;
    localparam [2:0] K_COV  = 3'd3;
    localparam [2:0] K_CAP  = 3'd4;
    localparam [2:0] K_VEC  = 3'd5;

    localparam [2:0] ACCESS_IDLE  = 3'd0;
    localparam [2:0] ACCESS_EXEC  = 3'd1;
    localparam [2:0] ACCESS_OPEN  = 3'd2;
    localparam [2:0] ACCESS_WAIT  = 3'd3;
    localparam [2:0] ACCESS_WRITE = 3'd4;

    localparam [2:0] SEQ_IDLE       = 3'd0;
    localparam [2:0] SEQ_CAP_OPEN   = 3'd1;
    localparam [2:0] SEQ_CAP        = 3'd2;
    localparam [2:0] SEQ_ALIGN      = 3'd3;
    localparam [2:0] SEQ_BUILD      = 3'd4;
    localparam [2:0] SEQ_SOLVE_OPEN = 3'd5;
    localparam [2:0] SEQ_SOLVE      = 3'd6;

    localparam [2:0] CODE_RESET   = 3'd5;
    localparam [2:0] CODE_TAG     = 3'd6;
    localparam [2:0] CODE_CAP_LATE = 3'd7;

    // ------------------------------------------------------------------------
    // Declarations
    // ------------------------------------------------------------------------

    // registers
    reg         en_a_q;
    reg         en_b_q;
    reg         adapt_q;
    reg         force_act_a_q;
    reg         force_act_b_q;
    reg         force_cov_q;
    reg         force_solve_q;
    reg         force_cap_q;
    reg         irq_done_q;
    reg         irq_abort_q;
    reg         irq_done_en_q;
    reg         irq_abort_en_q;
    reg         irq_core_q;
    reg  [31:0] gain_a_q;
    reg  [31:0] gain_b_q;
    reg  [8:0]  delay_a_q;
    reg  [8:0]  delay_b_q;
    reg  [31:0] lambda_q;
    reg  [31:0] thresh_q;
    reg  [2:0]  mu_q;
    reg  [31:0] update_cycles_q;
    reg  [15:0] loaded_q;
    reg  [15:0] aborted_q;
    reg  [8:0]  cov_sel_q;
    reg  [6:0]  cap_word_q;
    reg  [1:0]  cap_mem_q;
    reg  [5:0]  vec_word_q;
    reg         vec_mem_q;
    reg  [2:0]  last_code_q;
    reg         last_branch_q;
    reg  [4:0]  last_iter_q;
    reg  [2:0]  last_lag_q;

    // register access
    reg  [2:0]  access_state_q;
    reg  [1:0]  access_wait_q;
    reg  [9:0]  access_addr_q;
    reg  [31:0] access_wdata_q;
    reg         access_write_q;
    reg         use_act_a_q;
    reg         use_act_b_q;
    reg         use_cov_q;
    reg         use_cap_q;
    reg         use_vec_q;
    reg         cov_rd_q;
    reg         cap_rd_q;
    reg         vec_rd_q;
    reg         ack_toggle_q;
    reg  [31:0] ack_rdata_q;
    reg         ack_error_q;

    // banks and swaps
    reg         bank_wr_en_a_q;
    reg         bank_wr_en_b_q;
    reg  [3:0]  bank_wr_slot_q;
    reg  [36:0] bank_wr_data_q;
    reg         pend_a_q;
    reg         pend_b_q;
    reg         swap_sent_a_q;
    reg         swap_sent_b_q;
    reg         swap_req_a_q;
    reg         swap_req_b_q;

    // sequencer
    reg         trig_prev_q;
    reg         trig_pulse_q;
    reg  [2:0]  seq_state_q;
    reg  [1:0]  seq_wait_q;
    reg         cap_start_q;
    reg         align_start_q;
    reg         build_start_q;
    reg         solve_start_q;
    reg         tx_busy_q;
    reg         tx_got_q;
    reg         orx_got_q;
    reg         orx_clear_q;
    reg  [12:0] orx_count_q;
    reg         arm_q;
    reg         stop_q;
    reg         orx_busy_q;
    reg         solve_shown_q;
    reg         update_branch_q;
    reg  [2:0]  update_lag_q;
    reg  [31:0] update_count_q;
    reg         wbuf_q;
    reg         cur_buf_a_q;
    reg         cur_buf_b_q;

    // parameters held for the running update
    reg  [31:0] gain_a_s;
    reg  [31:0] gain_b_s;
    reg  [8:0]  delay_a_s;
    reg  [8:0]  delay_b_s;
    reg  [31:0] lambda_s;
    reg  [31:0] thresh_s;
    reg  [2:0]  mu_s;
    reg  [31:0] gain_q;

    // clock enables
    reg  [4:0]  busy_a_q;
    reg  [4:0]  busy_b_q;
    reg         gate_act_a_q;
    reg         gate_act_b_q;
    reg         gate_cov_q;
    reg         gate_solve_q;
    reg         gate_cap_q;
    reg  [1:0]  hold_act_a_q;
    reg  [1:0]  hold_act_b_q;
    reg  [1:0]  hold_cov_q;
    reg  [1:0]  hold_solve_q;
    reg  [1:0]  hold_cap_q;
    reg         gate_act_a_prev_q;
    reg         gate_act_b_prev_q;

    wire        trig_sync;
    wire        req_sync;
    wire        done_sync;

    // ------------------------------------------------------------------------
    // Synchronizers
    // ------------------------------------------------------------------------

    dpd_sync u_sync_trig (
        .clk (clk),
        .d   (frame_trig),
        .q   (trig_sync)
    );

    dpd_sync u_sync_req (
        .clk (clk),
        .d   (apb_req_toggle),
        .q   (req_sync)
    );

    dpd_sync u_sync_done (
        .clk (clk),
        .d   (orx_done_toggle),
        .q   (done_sync)
    );

    // ------------------------------------------------------------------------
    // Frame trigger
    // ------------------------------------------------------------------------

    // trig_edge is high in the cycle before edge E+2, and the sequencer acts
    // at E+2, the edge that raises the trigger pulse.
    wire trig_edge = trig_sync && !trig_prev_q;

    // A trigger held high through reset is not an edge
    always @(posedge clk) begin
        if (!rst_n) begin
            trig_prev_q  <= 1'b1;
            trig_pulse_q <= 1'b0;
        end else begin
            trig_prev_q  <= trig_sync;
            trig_pulse_q <= trig_edge;
        end
    end

    // ------------------------------------------------------------------------
    // Sequencer conditions
    // ------------------------------------------------------------------------

    wire running      = (seq_state_q != SEQ_IDLE);
    wire cap_phase    = (seq_state_q == SEQ_CAP_OPEN) || (seq_state_q == SEQ_CAP);
    wire cap_run      = cap_phase || (seq_state_q == SEQ_ALIGN) || (seq_state_q == SEQ_BUILD);
    wire solve_phase  = (seq_state_q == SEQ_SOLVE_OPEN) || (seq_state_q == SEQ_SOLVE);
    wire update_start = trig_edge && adapt_q && !running;

    wire orx_wait = (seq_state_q == SEQ_CAP) && !orx_got_q;
    wire orx_hit  = orx_wait && orx_clear_q && (done_sync == arm_q);
    wire cap_late = (seq_state_q == SEQ_CAP) && !(tx_got_q && orx_got_q) && (orx_count_q == 13'h1fff);
    wire tx_hit   = cap_done && tx_busy_q && !cap_start_q;

    wire abort_reset = cap_phase && !orx_got_q && !orx_rst_n;
    wire abort_tag   = !abort_reset && orx_hit && orx_done_tag_error;
    wire abort_late  = !abort_reset && !orx_hit && !tx_hit && cap_late;
    wire cap_abort   = abort_reset || abort_tag || abort_late;
    wire solve_hit   = (seq_state_q == SEQ_SOLVE) && solve_done;
    wire update_end  = cap_abort || solve_hit;
    wire arm_now     = (seq_state_q == SEQ_CAP_OPEN) && (seq_wait_q == 2'd1) && !cap_abort;
    wire end_ok      = solve_hit && (solve_code == 3'd0);

    reg [2:0] end_code;

    always @(*) begin
        if (solve_hit)
            end_code = solve_code;
        else if (abort_reset)
            end_code = CODE_RESET;
        else if (abort_tag)
            end_code = CODE_TAG;
        else
            end_code = CODE_CAP_LATE;
    end

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            seq_state_q     <= SEQ_IDLE;
            seq_wait_q      <= 2'd0;
            cap_start_q     <= 1'b0;
            align_start_q   <= 1'b0;
            build_start_q   <= 1'b0;
            solve_start_q   <= 1'b0;
            tx_got_q        <= 1'b0;
            orx_got_q       <= 1'b0;
            orx_count_q     <= 13'd0;
            update_branch_q <= 1'b0;
            update_lag_q    <= 3'd0;
            wbuf_q          <= 1'b0;
            cur_buf_a_q     <= 1'b0;
            cur_buf_b_q     <= 1'b0;
        end else begin
            cap_start_q   <= 1'b0;
            align_start_q <= 1'b0;
            build_start_q <= 1'b0;
            solve_start_q <= 1'b0;
            case (seq_state_q)
                SEQ_IDLE: begin
                    if (update_start) begin
                        seq_state_q     <= SEQ_CAP_OPEN;
                        seq_wait_q      <= 2'd0;
                        tx_got_q        <= 1'b0;
                        orx_got_q       <= 1'b0;
                        update_branch_q <= 1'b0;
                        update_lag_q    <= 3'd0;
                    end
                end
                SEQ_CAP_OPEN: begin
                    if (cap_abort) begin
                        seq_state_q <= SEQ_IDLE;
                    end else if (arm_now) begin
                        seq_state_q <= SEQ_CAP;
                        cap_start_q <= 1'b1;
                        orx_count_q <= 13'd0;
                    end else begin
                        seq_wait_q <= seq_wait_q + 2'd1;
                    end
                end
                SEQ_CAP: begin
                    orx_count_q <= orx_count_q + 13'd1;
                    if (tx_hit)
                        tx_got_q <= 1'b1;
                    if (orx_hit)
                        orx_got_q <= 1'b1;
                    if (orx_hit)
                        update_branch_q <= orx_done_tag;
                    if (cap_abort) begin
                        seq_state_q <= SEQ_IDLE;
                    end else if (tx_got_q && orx_got_q) begin
                        seq_state_q   <= SEQ_ALIGN;
                        align_start_q <= 1'b1;
                    end
                end
                SEQ_ALIGN: begin
                    if (align_done) begin
                        seq_state_q   <= SEQ_BUILD;
                        build_start_q <= 1'b1;
                        update_lag_q  <= align_lag;
                        wbuf_q        <= update_branch_q ? !cur_buf_b_q : !cur_buf_a_q;
                    end
                end
                SEQ_BUILD: begin
                    if (build_done) begin
                        seq_state_q <= SEQ_SOLVE_OPEN;
                        seq_wait_q  <= 2'd0;
                        if (update_branch_q)
                            cur_buf_b_q <= wbuf_q;
                        else
                            cur_buf_a_q <= wbuf_q;
                    end
                end
                SEQ_SOLVE_OPEN: begin
                    if (seq_wait_q == 2'd2) begin
                        seq_state_q   <= SEQ_SOLVE;
                        solve_start_q <= 1'b1;
                    end else begin
                        seq_wait_q <= seq_wait_q + 2'd1;
                    end
                end
                SEQ_SOLVE: begin
                    if (solve_done)
                        seq_state_q <= SEQ_IDLE;
                end
                default: begin
                    seq_state_q <= SEQ_IDLE;
                end
            endcase
        end
    end

    // TX capture outstanding. A capture left running by an ORx abort keeps
    // the CAP clock until it ends, or until the next cap_start restarts it.
    always @(posedge clk) begin
        if (!rst_n)
            tx_busy_q <= 1'b0;
        else if (cap_start_q)
            tx_busy_q <= 1'b1;
        else if (cap_done)
            tx_busy_q <= 1'b0;
    end

    // ------------------------------------------------------------------------
    // ORx arm and done handshake, core half
    // ------------------------------------------------------------------------

    // The arm toggle starts a capture on clk_orx and the stop toggle ends it.
    // They move in turn, so the pair steps through a two-bit Gray sequence and
    // the clk_orx half reads a capture as wanted while they differ. The stop
    // is sent when the core stops waiting for the capture: on the done
    // (orx_hit) and on any abort while armed, so no end of an update leaves
    // the clk_orx half storing. A stop follows its arm by the 8,191-cycle
    // capture time unless rst_orx_n ends the capture, and the next arm comes
    // at least three cycles after a stop.
    wire armed    = arm_q != stop_q;
    wire stop_now = armed && (orx_hit || cap_abort);

    // The done toggle first shows the opposite of the new arm value and then
    // the arm value itself, so orx_clear_q gates out a stale done. The clk_orx
    // half gives the arm value also when it has taken a stop, so orx_busy_q
    // holds from the arm until the clk_orx half has stored its last word.
    always @(posedge clk) begin
        if (!rst_n || !orx_rst_n) begin
            orx_clear_q <= 1'b0;
            orx_busy_q  <= 1'b0;
        end else if (arm_now) begin
            orx_clear_q <= 1'b0;
            orx_busy_q  <= 1'b1;
        end else if (orx_busy_q && (done_sync != arm_q)) begin
            orx_clear_q <= 1'b1;
        end else if (orx_clear_q && (done_sync == arm_q)) begin
            orx_busy_q  <= 1'b0;
        end
    end

    // The toggles keep their values through rst_orx_n, so the pair never
    // jumps by two steps; the clk_orx half takes an even pair after its own
    // reset as a stop.
    always @(posedge clk) begin
        if (!rst_n) begin
            arm_q  <= 1'b0;
            stop_q <= 1'b0;
        end else if (arm_now) begin
            arm_q  <= !arm_q;
        end else if (stop_now) begin
            stop_q <= !stop_q;
        end
    end

    // ------------------------------------------------------------------------
    // Update parameters
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (update_start) begin
            gain_a_s  <= gain_a_q;
            gain_b_s  <= gain_b_q;
            delay_a_s <= delay_a_q;
            delay_b_s <= delay_b_q;
            lambda_s  <= lambda_q;
            thresh_s  <= thresh_q;
            mu_s      <= mu_q;
        end
        if (orx_hit)
            gain_q <= orx_done_tag ? gain_b_s : gain_a_s;
    end

    // ------------------------------------------------------------------------
    // Status, counters and interrupt
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            last_code_q     <= 3'd0;
            last_branch_q   <= 1'b0;
            last_iter_q     <= 5'd0;
            last_lag_q      <= 3'd0;
            update_cycles_q <= 32'd0;
            update_count_q  <= 32'd0;
            loaded_q        <= 16'd0;
            aborted_q       <= 16'd0;
        end else begin
            if (update_start)
                update_count_q <= 32'd0;
            else if (running)
                update_count_q <= update_count_q + 32'd1;
            if (solve_hit)
                update_cycles_q <= update_count_q + 32'd1;
            if (update_end) begin
                last_code_q   <= end_code;
                last_branch_q <= abort_tag ? orx_done_tag : update_branch_q;
                last_iter_q   <= solve_hit ? solve_iter : 5'd0;
                last_lag_q    <= solve_hit ? update_lag_q + 3'd2 : 3'd2;
            end
            if (end_ok)
                loaded_q <= loaded_q + 16'd1;
            if (update_end && !end_ok)
                aborted_q <= aborted_q + 16'd1;
        end
    end

    // The solver's updating flag falls in its finish step, two cycles before
    // the done ends SEQ_SOLVE, so the coefficient update phase is held from
    // its first cycle to the end of the update and PHASE never goes back.
    always @(posedge clk) begin
        if (!rst_n || seq_state_q != SEQ_SOLVE)
            solve_shown_q <= 1'b0;
        else if (solve_updating)
            solve_shown_q <= 1'b1;
    end

    reg [2:0] phase;

    always @(*) begin
        case (seq_state_q)
            SEQ_CAP_OPEN: phase = 3'd1;
            SEQ_CAP:      phase = 3'd1;
            SEQ_ALIGN:    phase = 3'd2;
            SEQ_BUILD:    phase = 3'd3;
            SEQ_SOLVE_OPEN: phase = 3'd4;
            SEQ_SOLVE:    phase = (solve_updating || solve_shown_q) ? 3'd5 : 3'd4;
            default:      phase = 3'd0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Register access decode
    // ------------------------------------------------------------------------

    wire       bank_hit    = (access_addr_q[9:8] == 2'b00) && (access_addr_q[7] != access_addr_q[6]);
    wire       bank_b      = access_addr_q[7];
    wire       bank_shadow = access_addr_q[5];
    wire [3:0] bank_slot   = access_addr_q[4:1];
    wire       bank_high   = access_addr_q[0];
    wire       slot_used   = ({1'b0, bank_slot} < SLOTS);

    reg [2:0] kind;

    always @(*) begin
        kind = K_BAD;
        case (access_addr_q)
            A_ID, A_STATUS, A_UPD_CYCLES, A_COUNT: begin
                if (!access_write_q)
                    kind = K_REG;
            end
            A_CTRL, A_IRQ, A_GAIN_A, A_GAIN_B, A_DELAY, A_LAMBDA, A_THRESH, A_MU,
            A_COV_SEL, A_CAP_SEL, A_VEC_SEL: begin
                kind = K_REG;
            end
            A_COMMAND: begin
                if (access_write_q)
                    kind = K_REG;
            end
            A_COV_DATA0, A_COV_DATA1, A_COV_DATA2: begin
                if (!access_write_q && (cov_sel_q[7:0] <= 8'd229))
                    kind = K_COV;
            end
            A_CAP_DATA0, A_CAP_DATA1: begin
                if (!access_write_q)
                    kind = K_CAP;
            end
            A_VEC_DATA0, A_VEC_DATA1: begin
                if (!access_write_q && (vec_word_q <= 6'd59))
                    kind = K_VEC;
            end
            default: begin
                if (bank_hit && (!access_write_q || (bank_shadow && slot_used)))
                    kind = K_BANK;
            end
        endcase
    end

    // Refusals that depend on the update
    wire command_block = running || (access_wdata_q[0] && pend_a_q) || (access_wdata_q[1] && pend_b_q);
    wire reg_block     = access_write_q && (access_addr_q == A_COMMAND) && command_block;
    wire shadow_block  = running || (bank_b ? pend_b_q : pend_a_q);
    wire bank_block    = access_write_q && shadow_block;
    wire cov_block     = solve_phase && (update_branch_q == cov_sel_q[8]);
    wire cap_block     = cap_run || tx_busy_q || orx_busy_q;
    wire vec_block     = solve_phase;

    // ------------------------------------------------------------------------
    // Register read data
    // ------------------------------------------------------------------------

    reg [31:0] reg_rdata;

    always @(*) begin
        reg_rdata = 32'd0;
        case (access_addr_q)
            A_ID:         reg_rdata = {16'h4450, 8'h01, TERMS};
            A_CTRL:       reg_rdata = {19'd0, force_cap_q, force_solve_q, force_cov_q, force_act_b_q,
                                       force_act_a_q, 5'd0, adapt_q, en_b_q, en_a_q};
            A_STATUS:     reg_rdata = {12'd0, last_lag_q, last_iter_q, last_branch_q, last_code_q,
                                       3'd0, pend_b_q, pend_a_q, phase};
            A_IRQ:        reg_rdata = {22'd0, irq_abort_en_q, irq_done_en_q, 6'd0, irq_abort_q, irq_done_q};
            A_GAIN_A:     reg_rdata = gain_a_q;
            A_GAIN_B:     reg_rdata = gain_b_q;
            A_DELAY:      reg_rdata = {7'd0, delay_b_q, 7'd0, delay_a_q};
            A_LAMBDA:     reg_rdata = lambda_q;
            A_THRESH:     reg_rdata = thresh_q;
            A_MU:         reg_rdata = {29'd0, mu_q};
            A_UPD_CYCLES: reg_rdata = update_cycles_q;
            A_COUNT:      reg_rdata = {aborted_q, loaded_q};
            A_COV_SEL:    reg_rdata = {23'd0, cov_sel_q};
            A_CAP_SEL:    reg_rdata = {22'd0, cap_mem_q, 1'b0, cap_word_q};
            A_VEC_SEL:    reg_rdata = {25'd0, vec_mem_q, vec_word_q};
            default:      reg_rdata = 32'd0;
        endcase
    end

    wire [36:0] bank_data  = bank_b ? apb_bank_b_data : apb_bank_a_data;
    wire [31:0] bank_word  = bank_high ? {27'd0, bank_data[36:32]} : bank_data[31:0];
    wire [36:0] bank_merge = bank_high ? {access_wdata_q[4:0], bank_data[31:0]} : {bank_data[36:32], access_wdata_q};

    reg [31:0] cov_word;

    always @(*) begin
        case (access_addr_q)
            A_COV_DATA0: cov_word = cov_apb_data[31:0];
            A_COV_DATA1: cov_word = cov_apb_data[63:32];
            default:     cov_word = cov_apb_data[95:64];
        endcase
    end

    wire [31:0] cap_word = (access_addr_q == A_CAP_DATA0) ? cap_apb_data[31:0] : cap_apb_data[63:32];
    wire [31:0] vec_word = (access_addr_q == A_VEC_DATA0) ? vec_apb_data[31:0] : vec_apb_data[63:32];

    // ------------------------------------------------------------------------
    // Access completion
    // ------------------------------------------------------------------------

    wire opened = (access_state_q == ACCESS_OPEN) && (access_wait_q == 2'd2);

    reg        access_done;
    reg        done_error;
    reg [31:0] done_data;

    always @(*) begin
        access_done = 1'b0;
        done_error  = 1'b0;
        done_data   = 32'd0;
        case (access_state_q)
            ACCESS_EXEC: begin
                if (kind == K_BAD) begin
                    access_done = 1'b1;
                    done_error  = 1'b1;
                end else if (kind == K_REG) begin
                    access_done = 1'b1;
                    done_error  = reg_block;
                    done_data   = access_write_q ? 32'd0 : reg_rdata;
                end else if ((kind == K_BANK) && bank_block) begin
                    access_done = 1'b1;
                    done_error  = 1'b1;
                end
            end
            ACCESS_OPEN: begin
                if (opened && (kind == K_BANK) && !access_write_q) begin
                    access_done = 1'b1;
                    done_data   = bank_word;
                end else if (opened && (kind == K_COV) && cov_block) begin
                    access_done = 1'b1;
                    done_error  = 1'b1;
                end else if (opened && (kind == K_CAP) && cap_block) begin
                    access_done = 1'b1;
                    done_error  = 1'b1;
                end else if (opened && (kind == K_VEC) && vec_block) begin
                    access_done = 1'b1;
                    done_error  = 1'b1;
                end
            end
            ACCESS_WAIT: begin
                if ((kind == K_COV) && cov_apb_valid) begin
                    access_done = 1'b1;
                    done_data   = cov_word;
                end else if ((kind == K_CAP) && cap_apb_valid) begin
                    access_done = 1'b1;
                    done_data   = cap_word;
                end else if ((kind == K_VEC) && vec_apb_valid) begin
                    access_done = 1'b1;
                    done_data   = vec_word;
                end
            end
            ACCESS_WRITE: begin
                access_done = 1'b1;
                done_error  = shadow_block;
            end
            default: begin
                access_done = 1'b0;
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Register access, core half of the handshake
    // ------------------------------------------------------------------------

    wire req_new = (req_sync != ack_toggle_q) && apb_rst_n && (access_state_q == ACCESS_IDLE);
    wire unit    = (kind == K_BANK) || (kind == K_COV) || (kind == K_CAP) || (kind == K_VEC);

    always @(posedge clk) begin
        if (req_new) begin
            access_addr_q  <= apb_req_addr;
            access_wdata_q <= apb_req_wdata;
            access_write_q <= apb_req_write;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            access_state_q <= ACCESS_IDLE;
            access_wait_q  <= 2'd0;
            use_act_a_q    <= 1'b0;
            use_act_b_q    <= 1'b0;
            use_cov_q      <= 1'b0;
            use_cap_q      <= 1'b0;
            use_vec_q      <= 1'b0;
            cov_rd_q       <= 1'b0;
            cap_rd_q       <= 1'b0;
            vec_rd_q       <= 1'b0;
        end else begin
            cov_rd_q <= 1'b0;
            cap_rd_q <= 1'b0;
            vec_rd_q <= 1'b0;
            if (access_done) begin
                access_state_q <= ACCESS_IDLE;
                use_act_a_q    <= 1'b0;
                use_act_b_q    <= 1'b0;
                use_cov_q      <= 1'b0;
                use_cap_q      <= 1'b0;
                use_vec_q      <= 1'b0;
            end else begin
                case (access_state_q)
                    ACCESS_IDLE: begin
                        if (req_new)
                            access_state_q <= ACCESS_EXEC;
                    end
                    ACCESS_EXEC: begin
                        if (unit) begin
                            access_state_q <= ACCESS_OPEN;
                            access_wait_q  <= 2'd0;
                            use_act_a_q    <= (kind == K_BANK) && !bank_b;
                            use_act_b_q    <= (kind == K_BANK) && bank_b;
                            use_cov_q      <= (kind == K_COV);
                            use_cap_q      <= (kind == K_CAP);
                            use_vec_q      <= (kind == K_VEC);
                        end
                    end
                    ACCESS_OPEN: begin
                        if (!opened) begin
                            access_wait_q <= access_wait_q + 2'd1;
                        end else if (kind == K_BANK) begin
                            access_state_q <= ACCESS_WRITE;
                        end else begin
                            access_state_q <= ACCESS_WAIT;
                            cov_rd_q       <= (kind == K_COV);
                            cap_rd_q       <= (kind == K_CAP);
                            vec_rd_q       <= (kind == K_VEC);
                        end
                    end
                    default: begin
                        access_state_q <= access_state_q;
                    end
                endcase
            end
        end
    end

    // A presetn alone clears this half, and an access still running then
    // finishes without an answer.
    always @(posedge clk) begin
        if (!rst_n || !apb_rst_n) begin
            ack_toggle_q <= 1'b0;
            ack_rdata_q  <= 32'd0;
            ack_error_q  <= 1'b0;
        end else if (access_done) begin
            ack_toggle_q <= req_sync;
            ack_rdata_q  <= done_data;
            ack_error_q  <= done_error;
        end
    end

    // ------------------------------------------------------------------------
    // Register writes
    // ------------------------------------------------------------------------

    wire csr_we     = access_done && (access_state_q == ACCESS_EXEC) && (kind == K_REG) && access_write_q && !reg_block;
    wire ctrl_we    = csr_we && (access_addr_q == A_CTRL);
    wire irq_we     = csr_we && (access_addr_q == A_IRQ);
    wire command_we = csr_we && (access_addr_q == A_COMMAND);

    always @(posedge clk) begin
        if (!rst_n) begin
            en_a_q        <= 1'b0;
            en_b_q        <= 1'b0;
            adapt_q       <= 1'b0;
            force_act_a_q <= 1'b0;
            force_act_b_q <= 1'b0;
            force_cov_q   <= 1'b0;
            force_solve_q <= 1'b0;
            force_cap_q   <= 1'b0;
        end else if (ctrl_we) begin
            en_a_q        <= access_wdata_q[0];
            en_b_q        <= access_wdata_q[1];
            adapt_q       <= access_wdata_q[2];
            force_act_a_q <= access_wdata_q[8];
            force_act_b_q <= access_wdata_q[9];
            force_cov_q   <= access_wdata_q[10];
            force_solve_q <= access_wdata_q[11];
            force_cap_q   <= access_wdata_q[12];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            gain_a_q   <= 32'h0000_4000;
            gain_b_q   <= 32'h0000_4000;
            delay_a_q  <= 9'd0;
            delay_b_q  <= 9'd0;
            lambda_q   <= 32'h0004_0000;
            thresh_q   <= 32'd16;
            mu_q       <= 3'd1;
            cov_sel_q  <= 9'd0;
            cap_word_q <= 7'd0;
            cap_mem_q  <= 2'd0;
            vec_word_q <= 6'd0;
            vec_mem_q  <= 1'b0;
        end else begin
            if (csr_we && (access_addr_q == A_GAIN_A))
                gain_a_q <= access_wdata_q;
            if (csr_we && (access_addr_q == A_GAIN_B))
                gain_b_q <= access_wdata_q;
            if (csr_we && (access_addr_q == A_DELAY))
                delay_a_q <= access_wdata_q[8:0];
            if (csr_we && (access_addr_q == A_DELAY))
                delay_b_q <= access_wdata_q[24:16];
            if (csr_we && (access_addr_q == A_LAMBDA))
                lambda_q <= access_wdata_q;
            if (csr_we && (access_addr_q == A_THRESH))
                thresh_q <= access_wdata_q;
            if (csr_we && (access_addr_q == A_MU))
                mu_q <= access_wdata_q[2:0];
            if (csr_we && (access_addr_q == A_COV_SEL))
                cov_sel_q <= access_wdata_q[8:0];
            if (csr_we && (access_addr_q == A_CAP_SEL))
                cap_word_q <= access_wdata_q[6:0];
            if (csr_we && (access_addr_q == A_CAP_SEL))
                cap_mem_q <= access_wdata_q[9:8];
            if (csr_we && (access_addr_q == A_VEC_SEL))
                vec_word_q <= access_wdata_q[5:0];
            if (csr_we && (access_addr_q == A_VEC_SEL))
                vec_mem_q <= access_wdata_q[6];
        end
    end

    // An update event wins over a clear written in the same cycle
    always @(posedge clk) begin
        if (!rst_n) begin
            irq_done_q     <= 1'b0;
            irq_abort_q    <= 1'b0;
            irq_done_en_q  <= 1'b0;
            irq_abort_en_q <= 1'b0;
            irq_core_q     <= 1'b0;
        end else begin
            if (end_ok)
                irq_done_q <= 1'b1;
            else if (irq_we && access_wdata_q[0])
                irq_done_q <= 1'b0;
            if (update_end && !end_ok)
                irq_abort_q <= 1'b1;
            else if (irq_we && access_wdata_q[1])
                irq_abort_q <= 1'b0;
            if (irq_we)
                irq_done_en_q <= access_wdata_q[8];
            if (irq_we)
                irq_abort_en_q <= access_wdata_q[9];
            irq_core_q <= (irq_done_q && irq_done_en_q) || (irq_abort_q && irq_abort_en_q);
        end
    end

    // ------------------------------------------------------------------------
    // Swaps
    // ------------------------------------------------------------------------

    // A swap is sent only once its gate has been open for two cycles, so a
    // COMMAND that lands just before a trigger waits for the next one.
    wire swap_ready_a = pend_a_q && !swap_sent_a_q && gate_act_a_q && gate_act_a_prev_q;
    wire swap_ready_b = pend_b_q && !swap_sent_b_q && gate_act_b_q && gate_act_b_prev_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            pend_a_q      <= 1'b0;
            pend_b_q      <= 1'b0;
            swap_sent_a_q <= 1'b0;
            swap_sent_b_q <= 1'b0;
            swap_req_a_q  <= 1'b0;
            swap_req_b_q  <= 1'b0;
        end else begin
            swap_req_a_q <= trig_edge && swap_ready_a;
            swap_req_b_q <= trig_edge && swap_ready_b;

            if ((end_ok && !update_branch_q) || (command_we && access_wdata_q[0]))
                pend_a_q <= 1'b1;
            else if (swap_done_a)
                pend_a_q <= 1'b0;
            if ((end_ok && update_branch_q) || (command_we && access_wdata_q[1]))
                pend_b_q <= 1'b1;
            else if (swap_done_b)
                pend_b_q <= 1'b0;

            if (swap_done_a)
                swap_sent_a_q <= 1'b0;
            else if (trig_edge && swap_ready_a)
                swap_sent_a_q <= 1'b1;
            if (swap_done_b)
                swap_sent_b_q <= 1'b0;
            else if (trig_edge && swap_ready_b)
                swap_sent_b_q <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Bank writes
    // ------------------------------------------------------------------------

    wire solver_write = solver_wr_en && (seq_state_q == SEQ_SOLVE);
    wire apb_wr_load  = opened && (kind == K_BANK) && access_write_q;
    wire apb_wr_go    = (access_state_q == ACCESS_WRITE) && !shadow_block;

    always @(posedge clk) begin
        if (!rst_n) begin
            bank_wr_en_a_q <= 1'b0;
            bank_wr_en_b_q <= 1'b0;
        end else begin
            bank_wr_en_a_q <= (solver_write && !update_branch_q) || (apb_wr_go && !bank_b);
            bank_wr_en_b_q <= (solver_write && update_branch_q) || (apb_wr_go && bank_b);
        end
    end

    // Solver slot or merged APB slot
    always @(posedge clk) begin
        if (solver_write) begin
            bank_wr_slot_q <= solver_wr_slot;
            bank_wr_data_q <= solver_wr_data;
        end else if (apb_wr_load) begin
            bank_wr_slot_q <= bank_slot;
            bank_wr_data_q <= bank_merge;
        end
    end

    // ------------------------------------------------------------------------
    // Pipeline busy
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            busy_a_q <= 5'd0;
            busy_b_q <= 5'd0;
        end else begin
            if (accept_a)
                busy_a_q <= 5'd31;
            else if (busy_a_q != 5'd0)
                busy_a_q <= busy_a_q - 5'd1;
            if (accept_b)
                busy_b_q <= 5'd31;
            else if (busy_b_q != 5'd0)
                busy_b_q <= busy_b_q - 5'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Clock enables
    // ------------------------------------------------------------------------

    wire busy_a    = (busy_a_q != 5'd0);
    wire busy_b    = (busy_b_q != 5'd0);
    wire req_act_a = en_a_q || busy_a || (solve_phase && !update_branch_q) || pend_a_q || use_act_a_q || force_act_a_q;
    wire req_act_b = en_b_q || busy_b || (solve_phase && update_branch_q) || pend_b_q || use_act_b_q || force_act_b_q;
    wire req_cov   = en_a_q || en_b_q || busy_a || busy_b || running || use_cov_q || force_cov_q;
    wire req_solve = solve_phase || use_vec_q || force_solve_q;
    wire req_cap   = update_start || cap_run || tx_busy_q || use_cap_q || force_cap_q;

    // Every enable stays high for two cycles after its request drops, which
    // covers the two edges a unit gets after its done pulse. All reset to 1
    // so the synchronous resets reach every region.
    always @(posedge clk) begin
        if (!rst_n) begin
            hold_act_a_q      <= 2'b11;
            hold_act_b_q      <= 2'b11;
            hold_cov_q        <= 2'b11;
            hold_solve_q      <= 2'b11;
            hold_cap_q        <= 2'b11;
            gate_act_a_q      <= 1'b1;
            gate_act_b_q      <= 1'b1;
            gate_cov_q        <= 1'b1;
            gate_solve_q      <= 1'b1;
            gate_cap_q        <= 1'b1;
            gate_act_a_prev_q <= 1'b1;
            gate_act_b_prev_q <= 1'b1;
        end else begin
            hold_act_a_q      <= {hold_act_a_q[0], req_act_a};
            hold_act_b_q      <= {hold_act_b_q[0], req_act_b};
            hold_cov_q        <= {hold_cov_q[0], req_cov};
            hold_solve_q      <= {hold_solve_q[0], req_solve};
            hold_cap_q        <= {hold_cap_q[0], req_cap};
            gate_act_a_q      <= req_act_a || (hold_act_a_q != 2'b00);
            gate_act_b_q      <= req_act_b || (hold_act_b_q != 2'b00);
            gate_cov_q        <= req_cov || (hold_cov_q != 2'b00);
            gate_solve_q      <= req_solve || (hold_solve_q != 2'b00);
            gate_cap_q        <= req_cap || (hold_cap_q != 2'b00);
            gate_act_a_prev_q <= gate_act_a_q;
            gate_act_b_prev_q <= gate_act_b_q;
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    assign apb_ack_toggle = ack_toggle_q;
    assign apb_ack_rdata  = ack_rdata_q;
    assign apb_ack_error  = ack_error_q;
    assign irq_core       = irq_core_q;

    assign gate_act_a = gate_act_a_q;
    assign gate_act_b = gate_act_b_q;
    assign gate_cov   = gate_cov_q;
    assign gate_solve = gate_solve_q;
    assign gate_cap   = gate_cap_q;

    assign en_a       = en_a_q;
    assign en_b       = en_b_q;
    assign mark_req   = trig_pulse_q;
    assign swap_req_a = swap_req_a_q;
    assign swap_req_b = swap_req_b_q;

    assign apb_bank_slot   = bank_slot;
    assign apb_bank_shadow = bank_shadow;
    assign bank_wr_en_a    = bank_wr_en_a_q;
    assign bank_wr_en_b    = bank_wr_en_b_q;
    assign bank_wr_slot    = bank_wr_slot_q;
    assign bank_wr_data    = bank_wr_data_q;

    assign cap_start     = cap_start_q;
    assign cap_apb_rd_en = cap_rd_q;
    assign cap_apb_mem   = cap_mem_q;
    assign cap_apb_word  = cap_word_q;

    assign orx_arm_toggle  = arm_q;
    assign orx_stop_toggle = stop_q;
    assign orx_delay_a    = delay_a_s;
    assign orx_delay_b    = delay_b_s;

    assign align_start    = align_start_q;
    assign build_start    = build_start_q;
    assign cov_branch     = update_branch_q;
    assign cov_wbuf       = wbuf_q;
    assign cur_buf_a      = cur_buf_a_q;
    assign cur_buf_b      = cur_buf_b_q;
    assign gain_re        = gain_q[15:0];
    assign gain_im        = gain_q[31:16];
    assign lambda         = lambda_s;
    assign cov_apb_rd_en  = cov_rd_q;
    assign cov_apb_branch = cov_sel_q[8];
    assign cov_apb_entry  = cov_sel_q[7:0];

    assign solve_start   = solve_start_q;
    assign solve_branch  = update_branch_q;
    assign thresh        = thresh_s;
    assign mu            = mu_s;
    assign vec_apb_rd_en = vec_rd_q;
    assign vec_apb_mem   = vec_mem_q;
    assign vec_apb_word  = vec_word_q;

endmodule
