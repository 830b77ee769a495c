// ============================================================================
// dpd.v  Dual-branch predistortion engine, top level
// ============================================================================

module dpd (
    input  wire        clk_core,
    input  wire        rst_core_n,

    input  wire [31:0] tx_in_a_data,
    input  wire        tx_in_a_valid,
    input  wire [31:0] tx_in_b_data,
    input  wire        tx_in_b_valid,
    output wire [31:0] tx_out_a_data,
    output wire        tx_out_a_valid,
    output wire [31:0] tx_out_b_data,
    output wire        tx_out_b_valid,

    input  wire        clk_orx,
    input  wire        rst_orx_n,
    input  wire [31:0] orx_data,
    input  wire        orx_valid,
    input  wire        orx_branch,

    input  wire        pclk,
    input  wire        presetn,
    input  wire [11:0] apb_paddr,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [31:0] apb_pwdata,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,
    output wire        irq,

    input  wire        frame_trig,

    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire [9:0]  scan_in,
    output wire [9:0]  scan_out
);

    localparam N_TERMS = 8;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    wire core_rst_n;
    wire orx_rst_n;
    wire apb_rst_n;
    wire core_rst_orx_n;
    wire core_rst_apb_n;
    wire orx_rst_core_n;
    wire apb_rst_core_n;

    dpd_reset_sync u_rst_core (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .scan_mode (scan_mode),
        .rst_out_n (core_rst_n)
    );

    dpd_reset_sync u_rst_orx (
        .clk       (clk_orx),
        .rst_in_n  (rst_orx_n),
        .scan_mode (scan_mode),
        .rst_out_n (orx_rst_n)
    );

    dpd_reset_sync u_rst_apb (
        .clk       (pclk),
        .rst_in_n  (presetn),
        .scan_mode (scan_mode),
        .rst_out_n (apb_rst_n)
    );

    dpd_reset_sync u_rst_core_orx (
        .clk       (clk_orx),
        .rst_in_n  (rst_core_n),
        .scan_mode (scan_mode),
        .rst_out_n (core_rst_orx_n)
    );

    dpd_reset_sync u_rst_core_apb (
        .clk       (pclk),
        .rst_in_n  (rst_core_n),
        .scan_mode (scan_mode),
        .rst_out_n (core_rst_apb_n)
    );

    dpd_reset_sync u_rst_orx_core (
        .clk       (clk_core),
        .rst_in_n  (rst_orx_n),
        .scan_mode (scan_mode),
        .rst_out_n (orx_rst_core_n)
    );

    dpd_reset_sync u_rst_apb_core (
        .clk       (clk_core),
        .rst_in_n  (presetn),
        .scan_mode (scan_mode),
        .rst_out_n (apb_rst_core_n)
    );

    // ------------------------------------------------------------------------
    // Regional clock gates
    // ------------------------------------------------------------------------

    wire gate_act_a;
    wire gate_act_b;
    wire gate_cov;
    wire gate_solve;
    wire gate_cap;
    wire clk_act_a;
    wire clk_act_b;
    wire clk_cov;
    wire clk_solve;
    wire clk_cap;

    dpd_clock_gate u_cg_act_a (
        .clk     (clk_core),
        .enable  (gate_act_a),
        .scan_en (scan_en),
        .gclk    (clk_act_a)
    );

    dpd_clock_gate u_cg_act_b (
        .clk     (clk_core),
        .enable  (gate_act_b),
        .scan_en (scan_en),
        .gclk    (clk_act_b)
    );

    dpd_clock_gate u_cg_cov (
        .clk     (clk_core),
        .enable  (gate_cov),
        .scan_en (scan_en),
        .gclk    (clk_cov)
    );

    dpd_clock_gate u_cg_solve (
        .clk     (clk_core),
        .enable  (gate_solve),
        .scan_en (scan_en),
        .gclk    (clk_solve)
    );

    dpd_clock_gate u_cg_cap (
        .clk     (clk_core),
        .enable  (gate_cap),
        .scan_en (scan_en),
        .gclk    (clk_cap)
    );

    // ------------------------------------------------------------------------
    // Input pairing
    // ------------------------------------------------------------------------

    wire        en_a;
    wire        en_b;
    wire        accept_a;
    wire        accept_b;
    wire        mark_req;
    wire        pair_valid;
    wire        pair_mark;
    wire        pair_a_valid;
    wire        pair_b_valid;
    wire [31:0] pair_a_data;
    wire [31:0] pair_b_data;

    dpd_pair u_pair (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .en_a         (en_a),
        .en_b         (en_b),
        .in_a_data    (tx_in_a_data),
        .in_a_valid   (tx_in_a_valid),
        .in_b_data    (tx_in_b_data),
        .in_b_valid   (tx_in_b_valid),
        .accept_a     (accept_a),
        .accept_b     (accept_b),
        .mark_req     (mark_req),
        .pair_valid   (pair_valid),
        .pair_mark    (pair_mark),
        .pair_a_valid (pair_a_valid),
        .pair_b_valid (pair_b_valid),
        .pair_a_data  (pair_a_data),
        .pair_b_data  (pair_b_data)
    );

    // ------------------------------------------------------------------------
    // Live basis
    // ------------------------------------------------------------------------

    wire        live_valid;
    wire        live_mark;
    wire        live_a_valid;
    wire        live_b_valid;
    wire [31:0] live_a;
    wire [31:0] live_b;
    wire [15:0] live_a_e;
    wire [15:0] live_b_e;
    wire [17:0] live_a_p1;
    wire [17:0] live_a_p2;
    wire [17:0] live_a_p3;
    wire [17:0] live_b_p1;
    wire [17:0] live_b_p2;
    wire [17:0] live_b_p3;

    dpd_basis u_basis_live (
        .clk          (clk_cov),
        .rst_n        (core_rst_n),
        .in_valid     (pair_valid),
        .in_mark      (pair_mark),
        .in_a_valid   (pair_a_valid),
        .in_b_valid   (pair_b_valid),
        .in_a         (pair_a_data),
        .in_b         (pair_b_data),
        .out_valid    (live_valid),
        .out_mark     (live_mark),
        .out_a_valid  (live_a_valid),
        .out_b_valid  (live_b_valid),
        .out_a        (live_a),
        .out_b        (live_b),
        .out_a_e      (live_a_e),
        .out_b_e      (live_b_e),
        .out_a_p1     (live_a_p1),
        .out_a_p2     (live_a_p2),
        .out_a_p3     (live_a_p3),
        .out_b_p1     (live_b_p1),
        .out_b_p2     (live_b_p2),
        .out_b_p3     (live_b_p3)
    );

    // ------------------------------------------------------------------------
    // Actuators and coefficient banks
    // ------------------------------------------------------------------------

    wire        swap_req_a;
    wire        swap_req_b;
    wire        swap_done_a;
    wire        swap_done_b;
    wire [3:0]  solver_bank_slot;
    wire [36:0] solver_bank_a_data;
    wire [36:0] solver_bank_b_data;
    wire [3:0]  apb_bank_slot;
    wire        apb_bank_shadow;
    wire [36:0] apb_bank_a_data;
    wire [36:0] apb_bank_b_data;
    wire        bank_wr_en_a;
    wire        bank_wr_en_b;
    wire [3:0]  bank_wr_slot;
    wire [36:0] bank_wr_data;

    dpd_actuator #(
        .N_TERMS (N_TERMS)
    ) u_act_a (
        .clk              (clk_act_a),
        .rst_n            (core_rst_n),
        .enable           (en_a),
        .in_valid         (live_valid),
        .in_mark          (live_mark),
        .in_own_valid     (live_a_valid),
        .in_x             (live_a),
        .in_p1            (live_a_p1),
        .in_p2            (live_a_p2),
        .in_p3            (live_a_p3),
        .in_partner_p1    (live_b_p1),
        .in_partner_p2    (live_b_p2),
        .in_partner_p3    (live_b_p3),
        .swap_req         (swap_req_a),
        .swap_done        (swap_done_a),
        .solver_rd_slot   (solver_bank_slot),
        .solver_rd_data   (solver_bank_a_data),
        .apb_rd_slot      (apb_bank_slot),
        .apb_rd_shadow    (apb_bank_shadow),
        .apb_rd_data      (apb_bank_a_data),
        .wr_en            (bank_wr_en_a),
        .wr_slot          (bank_wr_slot),
        .wr_data          (bank_wr_data),
        .out_data         (tx_out_a_data),
        .out_valid        (tx_out_a_valid)
    );

    dpd_actuator #(
        .N_TERMS (N_TERMS)
    ) u_act_b (
        .clk              (clk_act_b),
        .rst_n            (core_rst_n),
        .enable           (en_b),
        .in_valid         (live_valid),
        .in_mark          (live_mark),
        .in_own_valid     (live_b_valid),
        .in_x             (live_b),
        .in_p1            (live_b_p1),
        .in_p2            (live_b_p2),
        .in_p3            (live_b_p3),
        .in_partner_p1    (live_a_p1),
        .in_partner_p2    (live_a_p2),
        .in_partner_p3    (live_a_p3),
        .swap_req         (swap_req_b),
        .swap_done        (swap_done_b),
        .solver_rd_slot   (solver_bank_slot),
        .solver_rd_data   (solver_bank_b_data),
        .apb_rd_slot      (apb_bank_slot),
        .apb_rd_shadow    (apb_bank_shadow),
        .apb_rd_data      (apb_bank_b_data),
        .wr_en            (bank_wr_en_b),
        .wr_slot          (bank_wr_slot),
        .wr_data          (bank_wr_data),
        .out_data         (tx_out_b_data),
        .out_valid        (tx_out_b_valid)
    );

    // ------------------------------------------------------------------------
    // Capture memories
    // ------------------------------------------------------------------------

    wire        txref_a_ce;
    wire        txref_a_we;
    wire [6:0]  txref_a_addr;
    wire [63:0] txref_a_wdata;
    wire [63:0] txref_a_rdata;
    wire        txref_b_ce;
    wire        txref_b_we;
    wire [6:0]  txref_b_addr;
    wire [63:0] txref_b_wdata;
    wire [63:0] txref_b_rdata;

    dpd_sram_sp_128x64 u_txref_a (
        .clk   (clk_cap),
        .ce    (txref_a_ce),
        .we    (txref_a_we),
        .addr  (txref_a_addr),
        .wdata (txref_a_wdata),
        .rdata (txref_a_rdata)
    );

    dpd_sram_sp_128x64 u_txref_b (
        .clk   (clk_cap),
        .ce    (txref_b_ce),
        .we    (txref_b_we),
        .addr  (txref_b_addr),
        .wdata (txref_b_wdata),
        .rdata (txref_b_rdata)
    );

    wire        orx_a_wen;
    wire        orx_b_wen;
    wire [6:0]  orx_waddr;
    wire [63:0] orx_wdata;
    wire        orx_a_ren;
    wire        orx_b_ren;
    wire [6:0]  orx_raddr;
    wire [63:0] orx_a_rdata;
    wire [63:0] orx_b_rdata;

    dpd_sram_tc_128x64 u_orx_a (
        .wclk  (clk_orx),
        .wen   (orx_a_wen),
        .waddr (orx_waddr),
        .wdata (orx_wdata),
        .rclk  (clk_cap),
        .ren   (orx_a_ren),
        .raddr (orx_raddr),
        .rdata (orx_a_rdata)
    );

    dpd_sram_tc_128x64 u_orx_b (
        .wclk  (clk_orx),
        .wen   (orx_b_wen),
        .waddr (orx_waddr),
        .wdata (orx_wdata),
        .rclk  (clk_cap),
        .ren   (orx_b_ren),
        .raddr (orx_raddr),
        .rdata (orx_b_rdata)
    );

    // ------------------------------------------------------------------------
    // Capture, core side
    // ------------------------------------------------------------------------

    wire        cap_start;
    wire        cap_done;
    wire        build_rd_en;
    wire [6:0]  build_rd_tx_addr;
    wire [6:0]  build_rd_orx_addr;
    wire        build_rd_orx_branch;
    wire [63:0] build_rd_txa;
    wire [63:0] build_rd_txb;
    wire [63:0] build_rd_orx;
    wire        cap_apb_rd_en;
    wire [1:0]  cap_apb_mem;
    wire [6:0]  cap_apb_word;
    wire [63:0] cap_apb_data;
    wire        cap_apb_valid;

    dpd_capture u_capture (
        .clk              (clk_cap),
        .rst_n            (core_rst_n),
        .pair_valid       (pair_valid),
        .pair_mark        (pair_mark),
        .pair_a_data      (pair_a_data),
        .pair_b_data      (pair_b_data),
        .cap_start        (cap_start),
        .cap_done         (cap_done),
        .rd_en            (build_rd_en),
        .rd_tx_addr       (build_rd_tx_addr),
        .rd_orx_addr      (build_rd_orx_addr),
        .rd_orx_branch    (build_rd_orx_branch),
        .rd_txa           (build_rd_txa),
        .rd_txb           (build_rd_txb),
        .rd_orx           (build_rd_orx),
        .apb_rd_en        (cap_apb_rd_en),
        .apb_rd_mem       (cap_apb_mem),
        .apb_rd_word      (cap_apb_word),
        .apb_rd_data      (cap_apb_data),
        .apb_rd_valid     (cap_apb_valid),
        .txref_a_ce       (txref_a_ce),
        .txref_a_we       (txref_a_we),
        .txref_a_addr     (txref_a_addr),
        .txref_a_wdata    (txref_a_wdata),
        .txref_a_rdata    (txref_a_rdata),
        .txref_b_ce       (txref_b_ce),
        .txref_b_we       (txref_b_we),
        .txref_b_addr     (txref_b_addr),
        .txref_b_wdata    (txref_b_wdata),
        .txref_b_rdata    (txref_b_rdata),
        .orx_a_ren        (orx_a_ren),
        .orx_b_ren        (orx_b_ren),
        .orx_raddr        (orx_raddr),
        .orx_a_rdata      (orx_a_rdata),
        .orx_b_rdata      (orx_b_rdata)
    );

    // ------------------------------------------------------------------------
    // Capture, ORx side
    // ------------------------------------------------------------------------

    wire        orx_arm_toggle;
    wire        orx_stop_toggle;
    wire [8:0]  orx_delay_a;
    wire [8:0]  orx_delay_b;
    wire        orx_done_toggle;
    wire        orx_done_tag;
    wire        orx_done_tag_error;

    dpd_orx_capture u_orx_capture (
        .clk            (clk_orx),
        .rst_n          (orx_rst_n),
        .core_rst_n     (core_rst_orx_n),
        .orx_data       (orx_data),
        .orx_valid      (orx_valid),
        .orx_branch     (orx_branch),
        .arm_toggle     (orx_arm_toggle),
        .stop_toggle    (orx_stop_toggle),
        .delay_a        (orx_delay_a),
        .delay_b        (orx_delay_b),
        .done_toggle    (orx_done_toggle),
        .done_tag       (orx_done_tag),
        .done_tag_error (orx_done_tag_error),
        .wen_a          (orx_a_wen),
        .wen_b          (orx_b_wen),
        .waddr          (orx_waddr),
        .wdata          (orx_wdata)
    );

    // ------------------------------------------------------------------------
    // Covariance memories
    // ------------------------------------------------------------------------

    wire [3:0]   cov_ce;
    wire [3:0]   cov_we;
    wire [31:0]  cov_addr;
    wire [511:0] cov_wdata;
    wire [511:0] cov_rdata;

    dpd_sram_sp_256x128 u_cov_a0 (
        .clk   (clk_cov),
        .ce    (cov_ce[0]),
        .we    (cov_we[0]),
        .addr  (cov_addr[7:0]),
        .wdata (cov_wdata[127:0]),
        .rdata (cov_rdata[127:0])
    );

    dpd_sram_sp_256x128 u_cov_a1 (
        .clk   (clk_cov),
        .ce    (cov_ce[1]),
        .we    (cov_we[1]),
        .addr  (cov_addr[15:8]),
        .wdata (cov_wdata[255:128]),
        .rdata (cov_rdata[255:128])
    );

    dpd_sram_sp_256x128 u_cov_b0 (
        .clk   (clk_cov),
        .ce    (cov_ce[2]),
        .we    (cov_we[2]),
        .addr  (cov_addr[23:16]),
        .wdata (cov_wdata[383:256]),
        .rdata (cov_rdata[383:256])
    );

    dpd_sram_sp_256x128 u_cov_b1 (
        .clk   (clk_cov),
        .ce    (cov_ce[3]),
        .we    (cov_we[3]),
        .addr  (cov_addr[31:24]),
        .wdata (cov_wdata[511:384]),
        .rdata (cov_rdata[511:384])
    );

    // ------------------------------------------------------------------------
    // Regeneration basis
    // ------------------------------------------------------------------------

    wire        regen_in_valid;
    wire [31:0] regen_in_a;
    wire [31:0] regen_in_b;
    wire        regen_valid;
    wire [31:0] regen_a;
    wire [31:0] regen_b;
    wire [15:0] regen_a_e;
    wire [15:0] regen_b_e;
    wire [17:0] regen_a_p1;
    wire [17:0] regen_a_p2;
    wire [17:0] regen_a_p3;
    wire [17:0] regen_b_p1;
    wire [17:0] regen_b_p2;
    wire [17:0] regen_b_p3;

    dpd_basis u_basis_regen (
        .clk          (clk_cov),
        .rst_n        (core_rst_n),
        .in_valid     (regen_in_valid),
        .in_mark      (1'b0),
        .in_a_valid   (regen_in_valid),
        .in_b_valid   (regen_in_valid),
        .in_a         (regen_in_a),
        .in_b         (regen_in_b),
        .out_valid    (regen_valid),
        .out_mark     (),
        .out_a_valid  (),
        .out_b_valid  (),
        .out_a        (regen_a),
        .out_b        (regen_b),
        .out_a_e      (regen_a_e),
        .out_b_e      (regen_b_e),
        .out_a_p1     (regen_a_p1),
        .out_a_p2     (regen_a_p2),
        .out_a_p3     (regen_a_p3),
        .out_b_p1     (regen_b_p1),
        .out_b_p2     (regen_b_p2),
        .out_b_p3     (regen_b_p3)
    );

    // ------------------------------------------------------------------------
    // Covariance lanes
    // ------------------------------------------------------------------------

    wire        align_start;
    wire        align_done;
    wire [2:0]  align_lag;
    wire        build_start;
    wire        build_done;
    wire        cov_branch;
    wire        cov_wbuf;
    wire        cur_buf_a;
    wire        cur_buf_b;
    wire [15:0] gain_re;
    wire [15:0] gain_im;
    wire [31:0] lambda;
    wire        cov_apb_rd_en;
    wire        cov_apb_branch;
    wire [7:0]  cov_apb_entry;
    wire [127:0] cov_apb_data;
    wire        cov_apb_valid;
    wire        ps_we;
    wire [4:0]  ps_idx;
    wire [17:0] ps_re;
    wire [17:0] ps_im;
    wire        mv_start;
    wire [3:0]  mv_shift;
    wire        q_valid;
    wire [4:0]  q_idx;
    wire [31:0] q_re;
    wire [31:0] q_im;
    wire        mv_done;
    wire        ent_rd;
    wire [7:0]  ent_idx;
    wire        ent_valid;
    wire [31:0] ent_re;
    wire [31:0] ent_im;

    dpd_cov u_cov (
        .clk             (clk_cov),
        .rst_n           (core_rst_n),
        .align_start     (align_start),
        .align_done      (align_done),
        .align_lag       (align_lag),
        .build_start     (build_start),
        .build_done      (build_done),
        .branch          (cov_branch),
        .wbuf            (cov_wbuf),
        .cur_buf_a       (cur_buf_a),
        .cur_buf_b       (cur_buf_b),
        .gain_re         (gain_re),
        .gain_im         (gain_im),
        .lambda          (lambda),
        .cap_rd_en       (build_rd_en),
        .cap_rd_tx_addr  (build_rd_tx_addr),
        .cap_rd_orx_addr (build_rd_orx_addr),
        .cap_rd_orx_branch (build_rd_orx_branch),
        .cap_rd_txa      (build_rd_txa),
        .cap_rd_txb      (build_rd_txb),
        .cap_rd_orx      (build_rd_orx),
        .regen_in_valid  (regen_in_valid),
        .regen_in_a      (regen_in_a),
        .regen_in_b      (regen_in_b),
        .regen_valid     (regen_valid),
        .regen_a         (regen_a),
        .regen_b         (regen_b),
        .regen_a_e       (regen_a_e),
        .regen_b_e       (regen_b_e),
        .regen_a_p1      (regen_a_p1),
        .regen_a_p2      (regen_a_p2),
        .regen_a_p3      (regen_a_p3),
        .regen_b_p1      (regen_b_p1),
        .regen_b_p2      (regen_b_p2),
        .regen_b_p3      (regen_b_p3),
        .mem_ce          (cov_ce),
        .mem_we          (cov_we),
        .mem_addr        (cov_addr),
        .mem_wdata       (cov_wdata),
        .mem_rdata       (cov_rdata),
        .ps_we           (ps_we),
        .ps_idx          (ps_idx),
        .ps_re           (ps_re),
        .ps_im           (ps_im),
        .mv_start        (mv_start),
        .mv_shift        (mv_shift),
        .q_valid         (q_valid),
        .q_idx           (q_idx),
        .q_re            (q_re),
        .q_im            (q_im),
        .mv_done         (mv_done),
        .ent_rd          (ent_rd),
        .ent_idx         (ent_idx),
        .ent_valid       (ent_valid),
        .ent_re          (ent_re),
        .ent_im          (ent_im),
        .apb_rd_en       (cov_apb_rd_en),
        .apb_rd_branch   (cov_apb_branch),
        .apb_rd_entry    (cov_apb_entry),
        .apb_rd_data     (cov_apb_data),
        .apb_rd_valid    (cov_apb_valid)
    );

    // ------------------------------------------------------------------------
    // Vector memories
    // ------------------------------------------------------------------------

    wire        vec0_wen;
    wire [5:0]  vec0_waddr;
    wire [63:0] vec0_wdata;
    wire        vec0_ren;
    wire [5:0]  vec0_raddr;
    wire [63:0] vec0_rdata;
    wire        vec1_wen;
    wire [5:0]  vec1_waddr;
    wire [63:0] vec1_wdata;
    wire        vec1_ren;
    wire [5:0]  vec1_raddr;
    wire [63:0] vec1_rdata;

    dpd_sram_tc_64x64 u_vec_0 (
        .wclk  (clk_solve),
        .wen   (vec0_wen),
        .waddr (vec0_waddr),
        .wdata (vec0_wdata),
        .rclk  (clk_solve),
        .ren   (vec0_ren),
        .raddr (vec0_raddr),
        .rdata (vec0_rdata)
    );

    dpd_sram_tc_64x64 u_vec_1 (
        .wclk  (clk_solve),
        .wen   (vec1_wen),
        .waddr (vec1_waddr),
        .wdata (vec1_wdata),
        .rclk  (clk_solve),
        .ren   (vec1_ren),
        .raddr (vec1_raddr),
        .rdata (vec1_rdata)
    );

    // ------------------------------------------------------------------------
    // Solver and pruning
    // ------------------------------------------------------------------------

    wire        solve_start;
    wire        solve_branch;
    wire [31:0] thresh;
    wire [2:0]  mu;
    wire        solve_done;
    wire [2:0]  solve_code;
    wire [4:0]  solve_iter;
    wire        solve_updating;
    wire        solver_wr_en;
    wire [3:0]  solver_wr_slot;
    wire [36:0] solver_wr_data;
    wire        vec_apb_rd_en;
    wire        vec_apb_mem;
    wire [5:0]  vec_apb_word;
    wire [63:0] vec_apb_data;
    wire        vec_apb_valid;

    dpd_solver #(
        .N_TERMS (N_TERMS)
    ) u_solver (
        .clk            (clk_solve),
        .rst_n          (core_rst_n),
        .start          (solve_start),
        .branch         (solve_branch),
        .thresh         (thresh),
        .mu             (mu),
        .done           (solve_done),
        .code           (solve_code),
        .iter           (solve_iter),
        .updating       (solve_updating),
        .ps_we          (ps_we),
        .ps_idx         (ps_idx),
        .ps_re          (ps_re),
        .ps_im          (ps_im),
        .mv_start       (mv_start),
        .mv_shift       (mv_shift),
        .q_valid        (q_valid),
        .q_idx          (q_idx),
        .q_re           (q_re),
        .q_im           (q_im),
        .mv_done        (mv_done),
        .ent_rd         (ent_rd),
        .ent_idx        (ent_idx),
        .ent_valid      (ent_valid),
        .ent_re         (ent_re),
        .ent_im         (ent_im),
        .bank_rd_slot   (solver_bank_slot),
        .bank_a_rd_data (solver_bank_a_data),
        .bank_b_rd_data (solver_bank_b_data),
        .bank_wr_en     (solver_wr_en),
        .bank_wr_slot   (solver_wr_slot),
        .bank_wr_data   (solver_wr_data),
        .vec0_wen       (vec0_wen),
        .vec0_waddr     (vec0_waddr),
        .vec0_wdata     (vec0_wdata),
        .vec0_ren       (vec0_ren),
        .vec0_raddr     (vec0_raddr),
        .vec0_rdata     (vec0_rdata),
        .vec1_wen       (vec1_wen),
        .vec1_waddr     (vec1_waddr),
        .vec1_wdata     (vec1_wdata),
        .vec1_ren       (vec1_ren),
        .vec1_raddr     (vec1_raddr),
        .vec1_rdata     (vec1_rdata),
        .apb_rd_en      (vec_apb_rd_en),
        .apb_rd_mem     (vec_apb_mem),
        .apb_rd_word    (vec_apb_word),
        .apb_rd_data    (vec_apb_data),
        .apb_rd_valid   (vec_apb_valid)
    );

    // ------------------------------------------------------------------------
    // APB slave
    // ------------------------------------------------------------------------

    wire        apb_req_toggle;
    wire [9:0]  apb_req_addr;
    wire [31:0] apb_req_wdata;
    wire        apb_req_write;
    wire        apb_ack_toggle;
    wire [31:0] apb_ack_rdata;
    wire        apb_ack_error;
    wire        irq_core;

    dpd_apb u_apb (
        .clk          (pclk),
        .rst_n        (apb_rst_n),
        .core_rst_n   (core_rst_apb_n),
        .paddr        (apb_paddr),
        .psel         (apb_psel),
        .penable      (apb_penable),
        .pwrite       (apb_pwrite),
        .pwdata       (apb_pwdata),
        .prdata       (apb_prdata),
        .pready       (apb_pready),
        .pslverr      (apb_pslverr),
        .irq_core     (irq_core),
        .irq          (irq),
        .req_toggle   (apb_req_toggle),
        .req_addr     (apb_req_addr),
        .req_wdata    (apb_req_wdata),
        .req_write    (apb_req_write),
        .ack_toggle   (apb_ack_toggle),
        .ack_rdata    (apb_ack_rdata),
        .ack_error    (apb_ack_error)
    );

    // ------------------------------------------------------------------------
    // Control, registers and sequencer
    // ------------------------------------------------------------------------

    dpd_ctrl #(
        .N_TERMS (N_TERMS)
    ) u_ctrl (
        .clk                (clk_core),
        .rst_n              (core_rst_n),
        .orx_rst_n          (orx_rst_core_n),
        .apb_rst_n          (apb_rst_core_n),
        .frame_trig         (frame_trig),
        .apb_req_toggle     (apb_req_toggle),
        .apb_req_addr       (apb_req_addr),
        .apb_req_wdata      (apb_req_wdata),
        .apb_req_write      (apb_req_write),
        .apb_ack_toggle     (apb_ack_toggle),
        .apb_ack_rdata      (apb_ack_rdata),
        .apb_ack_error      (apb_ack_error),
        .irq_core           (irq_core),
        .gate_act_a         (gate_act_a),
        .gate_act_b         (gate_act_b),
        .gate_cov           (gate_cov),
        .gate_solve         (gate_solve),
        .gate_cap           (gate_cap),
        .en_a               (en_a),
        .en_b               (en_b),
        .accept_a           (accept_a),
        .accept_b           (accept_b),
        .mark_req           (mark_req),
        .swap_req_a         (swap_req_a),
        .swap_req_b         (swap_req_b),
        .swap_done_a        (swap_done_a),
        .swap_done_b        (swap_done_b),
        .apb_bank_slot      (apb_bank_slot),
        .apb_bank_shadow    (apb_bank_shadow),
        .apb_bank_a_data    (apb_bank_a_data),
        .apb_bank_b_data    (apb_bank_b_data),
        .solver_wr_en       (solver_wr_en),
        .solver_wr_slot     (solver_wr_slot),
        .solver_wr_data     (solver_wr_data),
        .bank_wr_en_a       (bank_wr_en_a),
        .bank_wr_en_b       (bank_wr_en_b),
        .bank_wr_slot       (bank_wr_slot),
        .bank_wr_data       (bank_wr_data),
        .cap_start          (cap_start),
        .cap_done           (cap_done),
        .cap_apb_rd_en      (cap_apb_rd_en),
        .cap_apb_mem        (cap_apb_mem),
        .cap_apb_word       (cap_apb_word),
        .cap_apb_data       (cap_apb_data),
        .cap_apb_valid      (cap_apb_valid),
        .orx_arm_toggle     (orx_arm_toggle),
        .orx_stop_toggle    (orx_stop_toggle),
        .orx_delay_a        (orx_delay_a),
        .orx_delay_b        (orx_delay_b),
        .orx_done_toggle    (orx_done_toggle),
        .orx_done_tag       (orx_done_tag),
        .orx_done_tag_error (orx_done_tag_error),
        .align_start        (align_start),
        .align_done         (align_done),
        .align_lag          (align_lag),
        .build_start        (build_start),
        .build_done         (build_done),
        .cov_branch         (cov_branch),
        .cov_wbuf           (cov_wbuf),
        .cur_buf_a          (cur_buf_a),
        .cur_buf_b          (cur_buf_b),
        .gain_re            (gain_re),
        .gain_im            (gain_im),
        .lambda             (lambda),
        .cov_apb_rd_en      (cov_apb_rd_en),
        .cov_apb_branch     (cov_apb_branch),
        .cov_apb_entry      (cov_apb_entry),
        .cov_apb_data       (cov_apb_data),
        .cov_apb_valid      (cov_apb_valid),
        .solve_start        (solve_start),
        .solve_branch       (solve_branch),
        .thresh             (thresh),
        .mu                 (mu),
        .solve_done         (solve_done),
        .solve_code         (solve_code),
        .solve_iter         (solve_iter),
        .solve_updating     (solve_updating),
        .vec_apb_rd_en      (vec_apb_rd_en),
        .vec_apb_mem        (vec_apb_mem),
        .vec_apb_word       (vec_apb_word),
        .vec_apb_data       (vec_apb_data),
        .vec_apb_valid      (vec_apb_valid)
    );

    // Scan chains are stitched in the layout, so the outputs are tied here
    assign scan_out = 10'b0;

endmodule
