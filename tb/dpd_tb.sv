// ============================================================================
// dpd_tb.sv  Self-checking top-level testbench of dpd
// ============================================================================

module dpd_tb;

    // ------------------------------------------------------------------------
    // Registers and case file layout
    // ------------------------------------------------------------------------

    localparam logic [11:0] R_ID         = 12'h000;
    localparam logic [11:0] R_CTRL       = 12'h004;
    localparam logic [11:0] R_STATUS     = 12'h008;
    localparam logic [11:0] R_IRQ        = 12'h00C;
    localparam logic [11:0] R_GAIN_A     = 12'h010;
    localparam logic [11:0] R_GAIN_B     = 12'h014;
    localparam logic [11:0] R_DELAY      = 12'h018;
    localparam logic [11:0] R_LAMBDA     = 12'h01C;
    localparam logic [11:0] R_THRESH     = 12'h020;
    localparam logic [11:0] R_MU         = 12'h024;
    localparam logic [11:0] R_UPD_CYCLES = 12'h028;
    localparam logic [11:0] R_COUNT      = 12'h02C;
    localparam logic [11:0] R_COMMAND    = 12'h030;
    localparam logic [11:0] R_COV_SEL    = 12'h040;
    localparam logic [11:0] R_COV_DATA0  = 12'h044;
    localparam logic [11:0] R_COV_DATA1  = 12'h048;
    localparam logic [11:0] R_COV_DATA2  = 12'h04C;
    localparam logic [11:0] R_CAP_SEL    = 12'h050;
    localparam logic [11:0] R_CAP_DATA0  = 12'h054;
    localparam logic [11:0] R_CAP_DATA1  = 12'h058;
    localparam logic [11:0] R_VEC_SEL    = 12'h060;
    localparam logic [11:0] R_VEC_DATA0  = 12'h064;
    localparam logic [11:0] R_VEC_DATA1  = 12'h068;
    localparam logic [11:0] R_BANK_A     = 12'h100;
    localparam logic [11:0] R_SHADOW_A   = 12'h180;
    localparam logic [11:0] R_BANK_B     = 12'h200;
    localparam logic [11:0] R_SHADOW_B   = 12'h280;

    localparam logic [31:0] ID_VALUE     = 32'h4450_0108;

    localparam logic [31:0] EN_A         = 32'h0000_0001;
    localparam logic [31:0] EN_B         = 32'h0000_0002;
    localparam logic [31:0] ADAPT        = 32'h0000_0004;
    localparam logic [31:0] FORCE_ACT_A  = 32'h0000_0100;
    localparam logic [31:0] FORCE_ALL    = 32'h0000_1F00;
    localparam logic [31:0] DONE_EN      = 32'h0000_0100;
    localparam logic [31:0] ABORT_EN     = 32'h0000_0200;

    localparam int CODE_OK          = 0;
    localparam int CODE_COEF_RANGE  = 4;
    localparam int CODE_ORX_RESET   = 5;
    localparam int CODE_TAG_CHANGE  = 6;
    localparam int CODE_CAP_TIMEOUT = 7;

    localparam int N_TERMS       = 8;
    localparam int LATENCY_LIMIT = 24;
    localparam int MATCH_WINDOW  = 64;
    localparam int UPDATE_LIMIT  = 55000;

    localparam int MEM_PARAM   = 'h00000;
    localparam int MEM_UPDATE  = 'h00100;
    localparam int UPDATE_SIZE = 'h00400;
    localparam int MEM_BANK    = 'h02100;
    localparam int MEM_SCHED   = 'h02200;
    localparam int MEM_TX_A    = 'h04000;
    localparam int MEM_TX_B    = 'h08000;
    localparam int MEM_EXP_A   = 'h0C000;
    localparam int MEM_EXP_B   = 'h1C000;
    localparam int MEM_ORX     = 'h2C000;
    localparam int MEM_ORX_CTL = 'h30000;
    localparam int MEM_PAIR_A  = 'h34000;
    localparam int MEM_PAIR_B  = 'h38000;
    localparam int MEM_SIZE    = 'h3C000;
    localparam int MAX_COLUMNS = 4;

    localparam int P_MAGIC     = 0;
    localparam int P_SAMPLES_A = 1;
    localparam int P_SAMPLES_B = 2;
    localparam int P_WRAP_END  = 5;
    localparam int P_WRAP_LEN  = 6;
    localparam int P_ORX_LEN   = 7;
    localparam int P_EVENTS    = 8;
    localparam int P_GAIN_A    = 16;
    localparam int P_GAIN_B    = 17;
    localparam int P_DELAY     = 18;
    localparam int P_LAMBDA    = 19;
    localparam int P_THRESH    = 20;
    localparam int P_MU        = 21;
    localparam int P_RUN       = 32;

    localparam int U_MAGIC  = 0;
    localparam int U_CODE   = 1;
    localparam int U_ITER   = 2;
    localparam int U_BRANCH = 3;
    localparam int U_LAG    = 4;
    localparam int U_J_NOM  = 5;
    localparam int U_K_MARK = 6;
    localparam int U_TX     = 8;
    localparam int U_SHADOW = 16;
    localparam int U_COV    = 32;
    localparam int U_VEC0   = 722;
    localparam int U_VEC1   = 842;
    localparam int U_FLAGS  = 882;
    localparam int U_TAG    = 888;
    localparam int U_C      = 900;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    logic        clk_core      = 1'b0;
    logic        clk_orx       = 1'b0;
    logic        pclk          = 1'b0;
    logic        rst_core_n    = 1'b0;
    logic        rst_orx_n     = 1'b0;
    logic        presetn       = 1'b0;
    logic [31:0] tx_in_a_data  = 32'h0;
    logic        tx_in_a_valid = 1'b0;
    logic [31:0] tx_in_b_data  = 32'h0;
    logic        tx_in_b_valid = 1'b0;
    logic [31:0] orx_data      = 32'h0;
    logic        orx_valid     = 1'b0;
    logic        orx_branch    = 1'b0;
    logic [11:0] apb_paddr     = 12'h0;
    logic        apb_psel      = 1'b0;
    logic        apb_penable   = 1'b0;
    logic        apb_pwrite    = 1'b0;
    logic [31:0] apb_pwdata    = 32'h0;
    logic        frame_trig    = 1'b0;
    logic        scan_en       = 1'b0;
    logic        scan_mode     = 1'b0;
    logic [9:0]  scan_in       = 10'h0;

    wire  [31:0] tx_out_a_data;
    wire         tx_out_a_valid;
    wire  [31:0] tx_out_b_data;
    wire         tx_out_b_valid;
    wire  [31:0] apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire         irq;
    wire  [9:0]  scan_out;

    dpd dut (
        .clk_core       (clk_core),
        .rst_core_n     (rst_core_n),
        .tx_in_a_data   (tx_in_a_data),
        .tx_in_a_valid  (tx_in_a_valid),
        .tx_in_b_data   (tx_in_b_data),
        .tx_in_b_valid  (tx_in_b_valid),
        .tx_out_a_data  (tx_out_a_data),
        .tx_out_a_valid (tx_out_a_valid),
        .tx_out_b_data  (tx_out_b_data),
        .tx_out_b_valid (tx_out_b_valid),
        .clk_orx        (clk_orx),
        .rst_orx_n      (rst_orx_n),
        .orx_data       (orx_data),
        .orx_valid      (orx_valid),
        .orx_branch     (orx_branch),
        .pclk           (pclk),
        .presetn        (presetn),
        .apb_paddr      (apb_paddr),
        .apb_psel       (apb_psel),
        .apb_penable    (apb_penable),
        .apb_pwrite     (apb_pwrite),
        .apb_pwdata     (apb_pwdata),
        .apb_prdata     (apb_prdata),
        .apb_pready     (apb_pready),
        .apb_pslverr    (apb_pslverr),
        .irq            (irq),
        .frame_trig     (frame_trig),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ------------------------------------------------------------------------
    // Case data
    // ------------------------------------------------------------------------

    logic [31:0] mem [0:MEM_SIZE-1];
    string       test_name = "";

    function automatic int param(input int index);
        return int'(mem[MEM_PARAM + index]);
    endfunction

    function automatic int upd_word(input int number, input int offset);
        return int'(mem[MEM_UPDATE + number * UPDATE_SIZE + offset]);
    endfunction

    // Past the stored end a stream repeats its last wrap_len samples
    function automatic int stream_index(input longint k);
        longint wrap_end;
        longint wrap_len;
        wrap_end = longint'(param(P_WRAP_END));
        wrap_len = longint'(param(P_WRAP_LEN));
        if (wrap_len > 0 && k >= wrap_end)
            return int'(wrap_end - wrap_len + (k - wrap_end) % wrap_len);
        return int'(k);
    endfunction

    function automatic logic [31:0] tx_word(input int branch, input longint k);
        return mem[(branch == 0 ? MEM_TX_A : MEM_TX_B) + stream_index(k)];
    endfunction

    function automatic logic [31:0] exp_word(input int branch, input longint k, input int column);
        return mem[(branch == 0 ? MEM_EXP_A : MEM_EXP_B) + MAX_COLUMNS * stream_index(k) + column];
    endfunction

    // -1 for no partner, -2 where the case leaves it open
    function automatic int plan_partner(input int branch, input longint k);
        logic [31:0] word;
        word = mem[(branch == 0 ? MEM_PAIR_A : MEM_PAIR_B) + stream_index(k)];
        if (word == 32'hFFFF_FFFF)
            return -2;
        return int'(word) - 1;
    endfunction

    function automatic int orx_index(input longint j);
        if (param(P_WRAP_LEN) > 0)
            return stream_index(j);
        return int'(j % longint'(param(P_ORX_LEN)));
    endfunction

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------

    int     errors      = 0;
    int     error_limit = 12;
    longint cyc         = 0;
    longint pcyc        = 0;
    longint orx_ticks   = 0;

    function automatic void fail(input string text);
        errors++;
        $display("ERROR  %0.3f ns  cycle %0d  %s", $realtime / 1ns, cyc, text);
        if (errors >= error_limit) begin
            $display("BENCH FAIL  %0d errors, stopped", errors);
            $finish;
        end
    endfunction

    function automatic void note(input string text);
        $display("NOTE   %0.3f ns  cycle %0d  %s", $realtime / 1ns, cyc, text);
    endfunction

    function automatic void expect_equal(input logic [31:0] seen, input logic [31:0] want, input string what);
        if (seen !== want)
            fail($sformatf("%s: seen %08h, expected %08h", what, seen, want));
    endfunction

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // Every clock has an even period in ps, and clk_orx and pclk rise on odd
    // ps, so no two domains ever share an edge.
    int core_ps   = 888;
    int orx_ps    = 4070;
    int pclk_ps   = 10000;
    int orx_shift = 0;
    bit clocks_on = 1'b0;

    initial begin
        wait (clocks_on);
        forever begin
            #(core_ps / 2 * 1ps) clk_core = 1'b1;
            #(core_ps / 2 * 1ps) clk_core = 1'b0;
        end
    end

    initial begin
        wait (clocks_on);
        #(1001ps);
        forever begin
            clk_orx = 1'b1;
            #(orx_ps / 2 * 1ps) clk_orx = 1'b0;
            #((orx_ps / 2 + orx_shift) * 1ps);
            orx_shift = 0;
        end
    end

    initial begin
        wait (clocks_on);
        #(3333ps);
        forever begin
            pclk = 1'b1;
            #(pclk_ps / 2 * 1ps) pclk = 1'b0;
            #(pclk_ps / 2 * 1ps);
        end
    end

    function automatic int even_ps(input real ns);
        return 2 * int'(ns * 500.0);
    endfunction

    event core_edge;
    event orx_edge;
    event pclk_edge;

    task automatic core_cycles(input int count);
        repeat (count) @(core_edge);
    endtask

    task automatic pclk_cycles(input int count);
        repeat (count) @(pclk_edge);
    endtask

    task automatic orx_cycles(input int count);
        repeat (count) @(orx_edge);
    endtask

    // ------------------------------------------------------------------------
    // Bench view of the block state
    // ------------------------------------------------------------------------

    bit     en_state    [2] = '{1'b0, 1'b0};
    bit     en_unsure   [2] = '{1'b0, 1'b0};
    bit     en_rising   [2] = '{1'b0, 1'b0};
    bit     adapt_state     = 1'b0;
    logic [31:0] ctrl_value = 32'h0;
    bit     swap_pend   [2] = '{1'b0, 1'b0};
    int     swap_column [2] = '{0, 0};
    bit     upd_running     = 1'b0;
    longint upd_edge        = 0;
    int     loaded_count    = 0;
    int     aborted_count   = 0;
    bit     in_core_reset   = 1'b0;

    // ------------------------------------------------------------------------
    // Scoreboard
    // ------------------------------------------------------------------------

    typedef struct {
        longint k;
        longint s;
        int     pair;
        bit     optional;
        bit     reset_drop;
    } expect_t;

    expect_t sb_queue [2][$];
    bit      sb_on          = 1'b0;
    bit      sb_self    [2] = '{1'b0, 1'b0};
    longint  sb_checked [2] = '{0, 0};
    int      lat_max        = 0;
    bit      lat_reported   = 1'b0;
    longint  reset_deadline = -1;

    // Outputs that a run checks itself
    typedef struct {
        logic [31:0] data;
        longint      edge_seen;
    } seen_t;
    seen_t seen_queue [2][$];

    // Throughput window
    bit     tp_on          = 1'b0;
    longint tp_count [2]   = '{0, 0};
    longint tp_first [2]   = '{0, 0};
    longint tp_last  [2]   = '{0, 0};

    // Pairs as the bench forms them at the input
    int     pair_total = 0;
    int     pair_id    = -1;
    longint pair_open  = -1000;
    longint pair_issue [int];
    longint pair_a     [int];
    longint pair_b     [int];
    bit     pair_any_optional [int];

    // Frame triggers and the bank switches that they apply
    int     trig_total = 0;
    longint trig_edge_e [int];
    int     trig_mark   [int];
    longint trig_before [int];
    longint trig_orx    [int];
    int     trig_old_max [int];
    int     trig_new_min [int];
    int     base_column [2] = '{0, 0};
    int     switch_count [2] = '{0, 0};
    int     switch_trig [2][16];
    int     switch_col  [2][16];

    function automatic void sb_reset_pairs();
        pair_id   = -1;
        pair_open = -1000;
    endfunction

    function automatic void sb_arrive(input int b, input longint k, input longint s);
        expect_t entry;
        if (!sb_on || sb_self[b] || in_core_reset)
            return;
        if (en_unsure[b] && en_rising[b])
            fail($sformatf("bench plan: branch %0d sample %0d driven while it is being enabled", b, k));
        if (!en_state[b] && !en_unsure[b])
            return;

        if (pair_id < 0 || s > pair_open + 3) begin
            pair_id = pair_total;
            pair_total++;
            pair_open = s;
            pair_issue[pair_id] = s + 4;
            pair_a[pair_id] = -1;
            pair_b[pair_id] = -1;
            pair_any_optional[pair_id] = 1'b0;
            for (int t = 0; t < trig_total; t++) begin
                if (trig_mark[t] < 0) begin
                    if (s + 4 >= trig_edge_e[t] + 5)
                        trig_mark[t] = pair_id;
                    else
                        trig_before[t] = s + 4;
                end
            end
        end
        if (b == 0) begin
            if (pair_a[pair_id] >= 0)
                fail($sformatf("bench plan: two A samples in pair %0d", pair_id));
            pair_a[pair_id] = k;
        end else begin
            if (pair_b[pair_id] >= 0)
                fail($sformatf("bench plan: two B samples in pair %0d", pair_id));
            pair_b[pair_id] = k;
        end
        if (en_unsure[b])
            pair_any_optional[pair_id] = 1'b1;

        entry.k          = k;
        entry.s          = s;
        entry.pair       = pair_id;
        entry.optional   = en_unsure[b];
        entry.reset_drop = 1'b0;
        sb_queue[b].push_back(entry);
    endfunction

    function automatic void sb_trigger(input longint e);
        int t;
        t = trig_total;
        trig_total++;
        trig_edge_e[t]  = e;
        trig_orx[t]     = orx_ticks;
        trig_mark[t]    = -1;
        trig_before[t]  = -1;
        trig_old_max[t] = -1;
        trig_new_min[t] = 1 << 30;
        for (int b = 0; b < 2; b++) begin
            if (swap_pend[b]) begin
                switch_trig[b][switch_count[b]] = t;
                switch_col[b][switch_count[b]]  = swap_column[b];
                switch_count[b]++;
                swap_pend[b] = 1'b0;
            end
        end
        if (adapt_state && !upd_running) begin
            upd_running = 1'b1;
            upd_edge    = e;
        end
    endfunction

    // Column of the bank that applies to a pair, or -1 with the two
    // candidates when the pair is issued within a cycle of the boundary
    function automatic int column_of(input int b, input int p, output int old_col,
                                     output int new_col, output int trig);
        int     col;
        longint issue;
        longint bound;
        col   = base_column[b];
        issue = pair_issue[p];
        for (int i = 0; i < switch_count[b]; i++) begin
            bound = trig_edge_e[switch_trig[b][i]] + 5;
            if (issue >= bound + 2) begin
                col = switch_col[b][i];
            end else if (issue > bound - 2) begin
                old_col = col;
                new_col = switch_col[b][i];
                trig    = switch_trig[b][i];
                return -1;
            end else begin
                break;
            end
        end
        return col;
    endfunction

    function automatic void sb_output(input int b, input logic [31:0] data);
        expect_t     entry;
        int          col;
        int          old_col;
        int          new_col;
        int          t;
        int          latency;
        int          partner;
        longint      member;
        logic [31:0] want;
        logic [31:0] want_old;
        logic [31:0] want_new;

        if (sb_queue[b].size() == 0) begin
            fail($sformatf("tx_out_%s_valid high with no sample in flight (data %08h)",
                           b == 0 ? "a" : "b", data));
            return;
        end
        entry = sb_queue[b].pop_front();
        latency = int'(cyc - entry.s);
        if (latency > lat_max)
            lat_max = latency;
        if (latency > LATENCY_LIMIT && !lat_reported) begin
            lat_reported = 1'b1;
            fail($sformatf("branch %s sample %0d latency %0d cycles, limit %0d",
                           b == 0 ? "A" : "B", entry.k, latency, LATENCY_LIMIT));
        end
        if (tp_on) begin
            if (tp_count[b] == 0)
                tp_first[b] = cyc;
            tp_last[b] = cyc;
            tp_count[b]++;
        end
        sb_checked[b]++;

        // Pairing against the plan
        partner = plan_partner(b, entry.k);
        if (!pair_any_optional[entry.pair] && partner != -2) begin
            member = b == 0 ? pair_b[entry.pair] : pair_a[entry.pair];
            if ((member < 0 ? -1 : stream_index(member)) != partner)
                fail($sformatf("bench plan: branch %s sample %0d paired with %0d, case has %0d",
                               b == 0 ? "A" : "B", entry.k, member, partner));
        end

        col = column_of(b, entry.pair, old_col, new_col, t);
        if (col >= 0) begin
            want = exp_word(b, entry.k, col);
            if (data !== want)
                fail($sformatf("tx_out_%s sample %0d (pair %0d, bank %0d): seen %08h, expected %08h%s",
                               b == 0 ? "a" : "b", entry.k, entry.pair, col, data, want,
                               other_bank_note(b, entry.k, col, data)));
        end else begin
            want_old = exp_word(b, entry.k, old_col);
            want_new = exp_word(b, entry.k, new_col);
            if (data === want_new && data !== want_old) begin
                if (entry.pair < trig_new_min[t])
                    trig_new_min[t] = entry.pair;
            end else if (data === want_old && data !== want_new) begin
                if (entry.pair > trig_old_max[t])
                    trig_old_max[t] = entry.pair;
            end else if (data !== want_old) begin
                fail($sformatf("tx_out_%s sample %0d at a swap: seen %08h, old bank %08h, new bank %08h",
                               b == 0 ? "a" : "b", entry.k, data, want_old, want_new));
            end
            if (trig_old_max[t] >= trig_new_min[t])
                fail($sformatf("swap of trigger %0d not applied at one pair (old bank up to pair %0d, new from %0d)",
                               t, trig_old_max[t], trig_new_min[t]));
        end
    endfunction

    function automatic string other_bank_note(input int b, input longint k, input int col,
                                              input logic [31:0] data);
        for (int c = 0; c < MAX_COLUMNS; c++)
            if (c != col && exp_word(b, k, c) === data)
                return $sformatf(", matches bank %0d", c);
        return "";
    endfunction

    function automatic void sb_timeouts(input int b);
        bit dropping;
        dropping = 1'b0;
        while (sb_queue[b].size() > 0) begin
            if (sb_queue[b][0].reset_drop && cyc > reset_deadline) begin
                void'(sb_queue[b].pop_front());
            end else if (dropping && sb_queue[b][0].optional) begin
                void'(sb_queue[b].pop_front());
            end else if (cyc - sb_queue[b][0].s > MATCH_WINDOW) begin
                if (!sb_queue[b][0].optional)
                    fail($sformatf("branch %s sample %0d never came out", b == 0 ? "A" : "B",
                                   sb_queue[b][0].k));
                void'(sb_queue[b].pop_front());
                dropping = 1'b1;
            end else begin
                break;
            end
        end
    endfunction

    always @(negedge clk_core) begin
        seen_t seen;
        if (sb_on) begin
            if (in_core_reset && cyc > reset_deadline && (tx_out_a_valid === 1'b1 || tx_out_b_valid === 1'b1))
                fail("tx_out valid high during rst_core_n");
            for (int b = 0; b < 2; b++) begin
                logic        valid;
                logic [31:0] data;
                valid = b == 0 ? tx_out_a_valid : tx_out_b_valid;
                data  = b == 0 ? tx_out_a_data : tx_out_b_data;
                if (valid !== 1'b0 && valid !== 1'b1)
                    fail($sformatf("tx_out_%s_valid unknown", b == 0 ? "a" : "b"));
                if (valid === 1'b1) begin
                    if (sb_self[b]) begin
                        seen.data      = data;
                        seen.edge_seen = cyc;
                        seen_queue[b].push_back(seen);
                    end else begin
                        sb_output(b, data);
                    end
                end
                sb_timeouts(b);
            end
        end
    end

    function automatic bit sb_idle();
        return sb_queue[0].size() == 0 && sb_queue[1].size() == 0;
    endfunction

    task automatic sb_drain();
        int guard;
        guard = 0;
        while (!sb_idle() && guard < 2 * MATCH_WINDOW) begin
            core_cycles(1);
            guard++;
        end
    endtask

    // ------------------------------------------------------------------------
    // TX and frame trigger drivers
    // ------------------------------------------------------------------------

    localparam int TX_IDLE   = 0;
    localparam int TX_LOCKED = 1;
    localparam int TX_SCHED  = 2;

    int     tx_mode         = TX_IDLE;
    bit     tx_start_req    = 1'b0;
    int     tx_start_mode   = TX_IDLE;
    longint lock_next       = 0;
    longint lock_end        = 0;
    bit     lock_use    [2] = '{1'b0, 1'b0};
    bit     lock_pending    = 1'b0;
    longint lock_trig_k     = -1;
    bit     sched_go        = 1'b0;
    int     sched_event     = 0;
    int     sched_end       = 0;
    longint sched_next      = 0;
    longint sched_k     [2] = '{0, 0};
    longint last_edge   [2] = '{-100, -100};
    longint last_k      [2] = '{-1, -1};
    int     sched_extra     = 0;
    bit     single_req      = 1'b0;
    bit     single_valid [2] = '{1'b0, 1'b0};
    longint single_k     [2] = '{0, 0};
    longint trig_raise_at   = -1;
    int     trig_count      = 0;
    int     trig_high       = 6;
    bit     trig_busy       = 1'b0;
    longint trig_raised_edge = 0;
    int     tx_pace         = 0;
    longint pace_due        = 0;

    task automatic tx_edge();
        bit          valid [2];
        longint      k     [2];
        logic [31:0] word;
        bit          raise;
        valid = '{1'b0, 1'b0};
        k     = '{0, 0};
        raise = 1'b0;

        // Locked stream paced by clk_core
        if (tx_mode == TX_LOCKED && tx_pace > 0 && cyc >= pace_due) begin
            lock_pending = 1'b1;
            pace_due     = cyc + tx_pace;
        end

        if (single_req) begin
            single_req = 1'b0;
            valid      = single_valid;
            k          = single_k;
        end else if (tx_mode == TX_LOCKED && lock_pending) begin
            lock_pending = 1'b0;
            word = mem[MEM_ORX_CTL + stream_index(lock_next)];
            for (int b = 0; b < 2; b++) begin
                valid[b] = lock_use[b] && !word[2 + b];
                k[b]     = lock_next;
            end
            if (lock_next == lock_trig_k)
                raise = 1'b1;
            lock_next++;
            if (lock_end >= 0 && lock_next >= lock_end)
                tx_mode = TX_IDLE;
        end else if (tx_mode == TX_SCHED && sched_go) begin
            sched_go   = 1'b0;
            sched_next = cyc + sched_extra + longint'(mem[MEM_SCHED + sched_event][15:0]);
        end
        if (tx_mode == TX_SCHED && !sched_go && cyc == sched_next) begin
            word = mem[MEM_SCHED + sched_event];
            for (int b = 0; b < 2; b++) begin
                if (word[16 + b]) begin
                    valid[b] = 1'b1;
                    k[b]     = sched_k[b];
                    sched_k[b]++;
                end
            end
            raise = word[18];
            sched_event++;
            if (sched_event >= sched_end)
                tx_mode = TX_IDLE;
            else
                sched_next = cyc + longint'(mem[MEM_SCHED + sched_event][15:0]);
        end

        for (int b = 0; b < 2; b++) begin
            if (valid[b]) begin
                if (cyc - last_edge[b] < 4)
                    fail($sformatf("bench plan: branch %0d samples %0d cycles apart", b, cyc - last_edge[b]));
                last_edge[b] = cyc;
                last_k[b]    = k[b];
                sb_arrive(b, k[b], cyc + 1);
            end
        end
        tx_in_a_valid <= valid[0];
        tx_in_a_data  <= valid[0] ? tx_word(0, k[0]) : $urandom;
        tx_in_b_valid <= valid[1];
        tx_in_b_data  <= valid[1] ? tx_word(1, k[1]) : $urandom;
        if (raise)
            trig_raise_at = cyc + 1;
    endtask

    task automatic trig_edge_step();
        if (trig_raise_at == cyc) begin
            trig_raise_at = -1;
            if (trig_busy)
                fail($sformatf("bench plan: frame_trig raised again within %0d cycles", 2 * trig_high));
            frame_trig       <= 1'b1;
            trig_busy        = 1'b1;
            trig_count       = 0;
            trig_raised_edge = cyc;
            sb_trigger(cyc + 1);
        end else if (trig_busy) begin
            trig_count++;
            if (trig_count == trig_high)
                frame_trig <= 1'b0;
            if (trig_count == 2 * trig_high - 1)
                trig_busy = 1'b0;
        end
    endtask

    always @(posedge clk_core) begin
        cyc = cyc + 1;
        tx_edge();
        trig_edge_step();
        -> core_edge;
    end

    // Raise frame_trig on the next edge and wait until it may rise again
    task automatic trigger();
        trig_raise_at = cyc + 1;
        core_cycles(14);
    endtask

    function automatic int last_trigger();
        return trig_total - 1;
    endfunction

    // ------------------------------------------------------------------------
    // ORx driver
    // ------------------------------------------------------------------------

    bit     orx_on        = 1'b0;
    longint orx_next      = 0;
    longint orx_end       = 0;
    bit     orx_start_req = 1'b0;
    longint orx_start_at  = 0;
    longint orx_start_end = 0;

    always @(posedge clk_orx) begin
        logic [31:0] control;
        int          j;
        orx_ticks = orx_ticks + 1;
        if (orx_start_req) begin
            orx_start_req = 1'b0;
            orx_on        = orx_start_end != orx_start_at;
            orx_next      = orx_start_at;
            orx_end       = orx_start_end;
        end
        if (tx_start_req) begin
            tx_start_req = 1'b0;
            tx_mode      = tx_start_mode;
            if (tx_mode == TX_SCHED)
                sched_go = 1'b1;
        end
        if (tx_mode == TX_LOCKED && tx_pace == 0)
            lock_pending = 1'b1;

        // A TX stream paced by clk_core outruns clk_orx, so the ORx index
        // follows the TX index up to the trigger sample and then counts on.
        // The capture then sees the same ORx block as in a locked stream.
        if (orx_on && tx_mode == TX_LOCKED && tx_pace > 0 && lock_next <= lock_trig_k + 1)
            orx_next = lock_next;

        if (orx_on) begin
            j       = orx_index(orx_next);
            control = mem[MEM_ORX_CTL + j];
            orx_valid  <= control[0];
            orx_branch <= control[1];
            orx_data   <= mem[MEM_ORX + j];
            orx_next++;
            if (orx_end >= 0 && orx_next >= orx_end)
                orx_on = 1'b0;
        end else begin
            orx_valid  <= 1'b0;
            orx_branch <= 1'($urandom);
            orx_data   <= $urandom;
        end
        -> orx_edge;
    end

    // Number of the first trigger that the last started stream raises
    int stream_trigger = 0;

    // Start a stream on the next clk_orx edge. TX sample k goes out on the
    // first clk_core edge after the edge that sends ORx sample k, or every
    // tx_pace clk_core cycles when that is set.
    task automatic stream_locked(input longint first, input longint tx_count, input bit use_a,
                                 input bit use_b, input longint orx_first, input longint orx_stop,
                                 input longint trig_k);
        stream_trigger = trig_total;
        lock_next     = first;
        lock_end      = tx_count < 0 ? -1 : first + tx_count;
        lock_use      = '{use_a, use_b};
        lock_trig_k   = trig_k;
        lock_pending  = 1'b0;
        tx_start_mode = tx_count == 0 ? TX_IDLE : TX_LOCKED;
        tx_start_req  = 1'b1;
        orx_start_at  = orx_first;
        orx_start_end = orx_stop;
        orx_start_req = 1'b1;
        @(orx_edge);
    endtask

    task automatic stream_sched(input int first_event, input int count, input longint first_a,
                                input longint first_b, input longint orx_first, input longint orx_stop);
        stream_trigger = trig_total;
        sched_event   = first_event;
        sched_end     = first_event + count;
        sched_k       = '{first_a, first_b};
        tx_start_mode = TX_SCHED;
        tx_start_req  = 1'b1;
        orx_start_at  = orx_first;
        orx_start_end = orx_stop;
        orx_start_req = 1'b1;
        @(orx_edge);
    endtask

    task automatic orx_only(input longint orx_first, input longint orx_stop);
        orx_start_at  = orx_first;
        orx_start_end = orx_stop;
        orx_start_req = 1'b1;
        @(orx_edge);
    endtask

    task automatic stream_stop();
        tx_mode = TX_IDLE;
        orx_start_at  = 0;
        orx_start_end = 0;
        orx_start_req = 1'b1;
        @(orx_edge);
    endtask

    function automatic void tx_halt();
        tx_mode      = TX_IDLE;
        tx_start_req = 1'b0;
    endfunction

    // One drive on the next clk_core edge
    task automatic tx_single(input bit use_a, input longint k_a, input bit use_b, input longint k_b);
        single_valid = '{use_a, use_b};
        single_k     = '{k_a, k_b};
        single_req   = 1'b1;
        @(core_edge);
    endtask

    task automatic wait_tx_done();
        while (tx_mode != TX_IDLE || tx_start_req)
            core_cycles(1);
    endtask

    task automatic wait_tx_index(input int b, input longint k);
        while (last_k[b] < k)
            core_cycles(1);
    endtask

    // ------------------------------------------------------------------------
    // APB master
    // ------------------------------------------------------------------------

    bit     apb_busy      = 1'b0;
    longint apb_count     = 0;
    bit     apb_was_reset = 1'b0;
    int     apb_timeout   = 400;

    always @(posedge pclk) begin
        pcyc = pcyc + 1;
        -> pclk_edge;
    end

    // One process makes every transfer and checks its outcome, so the access
    // code is built once rather than at each of the many call sites
    localparam int EXPECT_ANY     = 0;
    localparam int EXPECT_DONE    = 1;
    localparam int EXPECT_REFUSAL = 2;

    bit          apb_req         = 1'b0;
    bit          apb_req_write   = 1'b0;
    logic [11:0] apb_req_addr    = 12'h0;
    logic [31:0] apb_req_wdata   = 32'h0;
    int          apb_req_expect  = EXPECT_ANY;
    bit          apb_req_compare = 1'b0;
    logic [31:0] apb_req_want    = 32'h0;
    logic [31:0] apb_req_mask    = 32'h0;
    string       apb_req_what    = "";
    logic [31:0] apb_rsp_rdata   = 32'h0;
    bit          apb_rsp_err     = 1'b0;
    bit          apb_rsp_aborted = 1'b0;
    bit          burst_req       = 1'b0;

    initial begin
        int waited;
        forever begin
            wait (apb_req || burst_req);
            if (burst_req) begin
                burst_drive();
                burst_req = 1'b0;
                continue;
            end
            apb_rsp_rdata   = 32'h0;
            apb_rsp_err     = 1'b0;
            apb_rsp_aborted = 1'b0;
            @(posedge pclk);
            apb_psel    <= 1'b1;
            apb_penable <= 1'b0;
            apb_pwrite  <= apb_req_write;
            apb_paddr   <= apb_req_addr;
            apb_pwdata  <= apb_req_write ? apb_req_wdata : $urandom;
            @(posedge pclk);
            apb_penable <= 1'b1;
            waited = 0;
            forever begin
                @(negedge pclk);
                if (presetn !== 1'b1) begin
                    apb_rsp_aborted = 1'b1;
                    break;
                end
                if (apb_pready === 1'b1) begin
                    apb_rsp_rdata = apb_prdata;
                    apb_rsp_err   = apb_pslverr;
                    break;
                end
                waited++;
                if (waited > apb_timeout) begin
                    fail($sformatf("APB %s of %03h got no pready in %0d cycles",
                                   apb_req_write ? "write" : "read", apb_req_addr, apb_timeout));
                    apb_rsp_aborted = 1'b1;
                    break;
                end
            end
            @(posedge pclk);
            apb_psel    <= 1'b0;
            apb_penable <= 1'b0;
            apb_paddr   <= 12'($urandom);
            apb_pwdata  <= $urandom;
            apb_pwrite  <= 1'($urandom);
            if (!apb_rsp_aborted) begin
                apb_count++;
                apb_outcome();
            end
            apb_req = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // APB transfers in a row
    // ------------------------------------------------------------------------

    typedef struct {
        bit          write;
        logic [11:0] addr;
        logic [31:0] wdata;
        bit          idle_before;
        bit          want_err;
        logic [31:0] want;
        logic [31:0] mask;
        int          min_cycles;
        int          max_cycles;
    } burst_t;

    burst_t burst_list [$];
    string  burst_what = "";

    // Next setup phase on the completion edge with psel held high, or
    // after one idle cycle with psel low
    task automatic burst_drive();
        int          waited;
        int          cycles;
        logic [31:0] rdata;
        logic        err;
        burst_t      t;

        @(posedge pclk);
        for (int i = 0; i < burst_list.size(); i++) begin
            t = burst_list[i];
            if (i > 0 && t.idle_before) begin
                apb_psel    <= 1'b0;
                apb_penable <= 1'b0;
                apb_paddr   <= 12'($urandom);
                apb_pwdata  <= $urandom;
                apb_pwrite  <= 1'($urandom);
                @(posedge pclk);
            end

            apb_psel    <= 1'b1;
            apb_penable <= 1'b0;
            apb_pwrite  <= t.write;
            apb_paddr   <= t.addr;
            apb_pwdata  <= t.write ? t.wdata : $urandom;
            @(posedge pclk);
            apb_penable <= 1'b1;

            waited = 0;
            forever begin
                @(negedge pclk);
                if (apb_pready === 1'b1)
                    break;
                waited++;
                if (waited > apb_timeout)
                    break;
            end
            if (waited > apb_timeout) begin
                fail($sformatf("%s, transfer %0d (%s of %03h) got no pready in %0d cycles", burst_what, i,
                               t.write ? string'("write") : string'("read"), t.addr, apb_timeout));
                break;
            end
            rdata  = apb_prdata;
            err    = apb_pslverr;
            cycles = waited + 2;
            apb_count++;
            burst_outcome(i, t, rdata, err, cycles);
            @(posedge pclk);
        end
        apb_psel    <= 1'b0;
        apb_penable <= 1'b0;
        apb_paddr   <= 12'($urandom);
        apb_pwdata  <= $urandom;
        apb_pwrite  <= 1'($urandom);
    endtask

    function automatic void burst_outcome(input int i, input burst_t t, input logic [31:0] rdata,
                                          input logic err, input int cycles);
        string access;
        access = $sformatf("%s, transfer %0d, %s", burst_what, i,
                           t.write ? $sformatf("write of %08h to %03h", t.wdata, t.addr)
                                   : $sformatf("read of %03h", t.addr));
        if (err !== 1'b0 && err !== 1'b1)
            fail($sformatf("%s: apb_pslverr unknown", access));
        else if (err !== t.want_err)
            fail($sformatf("%s: pslverr %0d, expected %0d (read data %08h)", access, err, t.want_err, rdata));
        else if (err && !t.write && rdata !== 32'h0)
            fail($sformatf("%s: refused with read data %08h, not 0", access, rdata));
        else if (!err && !t.write && (rdata & t.mask) !== (t.want & t.mask))
            fail($sformatf("%s: read data %08h, expected %08h (mask %08h)", access, rdata, t.want, t.mask));
        if (cycles < t.min_cycles || cycles > t.max_cycles)
            fail($sformatf("%s: %0d pclk cycles, expected %0d to %0d", access, cycles, t.min_cycles,
                           t.max_cycles));
    endfunction

    function automatic void burst_add(input bit write, input logic [11:0] addr, input logic [31:0] data,
                                      input bit idle_before, input bit want_err, input logic [31:0] mask,
                                      input int min_cycles, input int max_cycles);
        burst_t t;
        t.write       = write;
        t.addr        = addr;
        t.wdata       = write ? data : 32'h0;
        t.idle_before = idle_before;
        t.want_err    = want_err;
        t.want        = write ? 32'h0 : data;
        t.mask        = mask;
        t.min_cycles  = min_cycles;
        t.max_cycles  = max_cycles;
        burst_list.push_back(t);
    endfunction

    task automatic burst_run(input string what);
        if (apb_busy)
            fail("bench plan: overlapping APB accesses");
        apb_busy   = 1'b1;
        burst_what = what;
        burst_req  = 1'b1;
        wait (!burst_req);
        burst_list.delete();
        apb_busy   = 1'b0;
    endtask

    function automatic void apb_outcome();
        string access;
        access = apb_req_write ? $sformatf("write of %08h to %03h", apb_req_wdata, apb_req_addr)
                               : $sformatf("read of %03h", apb_req_addr);
        if (apb_rsp_err !== 1'b0 && apb_rsp_err !== 1'b1)
            fail($sformatf("%s: apb_pslverr unknown", access));
        else if (apb_rsp_err && !apb_req_write && apb_rsp_rdata !== 32'h0)
            fail($sformatf("%s: refused with read data %08h, not 0", access, apb_rsp_rdata));
        else if (apb_req_expect == EXPECT_DONE && apb_rsp_err)
            fail($sformatf("%s%s refused", apb_req_what, access));
        else if (apb_req_expect == EXPECT_REFUSAL && !apb_rsp_err)
            fail($sformatf("%s%s performed (%08h), expected a refusal", apb_req_what, access, apb_rsp_rdata));
        else if (apb_req_compare && !apb_rsp_err && (apb_rsp_rdata & apb_req_mask) !== (apb_req_want & apb_req_mask))
            fail($sformatf("%s%s gives %08h, expected %08h (mask %08h)", apb_req_what, access,
                           apb_rsp_rdata, apb_req_want, apb_req_mask));
    endfunction

    // Every APB call below sets the request and waits, with no nested task
    `define APB_REQUEST(WRITE, ADDR, WDATA, EXPECT, COMPARE, WANT, MASK, WHAT) \
        if (apb_busy) fail("bench plan: overlapping APB accesses"); \
        apb_busy        = 1'b1; \
        apb_req_write   = WRITE; \
        apb_req_addr    = ADDR; \
        apb_req_wdata   = WDATA; \
        apb_req_expect  = EXPECT; \
        apb_req_compare = COMPARE; \
        apb_req_want    = WANT; \
        apb_req_mask    = MASK; \
        apb_req_what    = WHAT; \
        apb_req         = 1'b1; \
        wait (!apb_req); \
        apb_busy        = 1'b0;

    // One transfer. aborted is set when presetn cuts it short.
    task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit err, output bit aborted);
        `APB_REQUEST(write, addr, wdata, EXPECT_ANY, 1'b0, 32'h0, 32'h0, "")
        rdata   = apb_rsp_rdata;
        err     = apb_rsp_err;
        aborted = apb_rsp_aborted;
    endtask

    task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, output bit err);
        `APB_REQUEST(1'b0, addr, 32'h0, EXPECT_ANY, 1'b0, 32'h0, 32'h0, "")
        data = apb_rsp_rdata;
        err  = apb_rsp_err;
    endtask

    task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, output bit err);
        `APB_REQUEST(1'b1, addr, data, EXPECT_ANY, 1'b0, 32'h0, 32'h0, "")
        err = apb_rsp_err;
    endtask

    task automatic rd(input logic [11:0] addr, output logic [31:0] data);
        `APB_REQUEST(1'b0, addr, 32'h0, EXPECT_DONE, 1'b0, 32'h0, 32'h0, "")
        data = apb_rsp_rdata;
    endtask

    task automatic wr(input logic [11:0] addr, input logic [31:0] data);
        `APB_REQUEST(1'b1, addr, data, EXPECT_DONE, 1'b0, 32'h0, 32'h0, "")
    endtask

    task automatic rd_expect(input logic [11:0] addr, input logic [31:0] want, input logic [31:0] mask,
                             input string what);
        `APB_REQUEST(1'b0, addr, 32'h0, EXPECT_DONE, 1'b1, want, mask, {what, ": "})
    endtask

    task automatic rd_refused(input logic [11:0] addr, input string what);
        `APB_REQUEST(1'b0, addr, 32'h0, EXPECT_REFUSAL, 1'b0, 32'h0, 32'h0, {what, ": "})
    endtask

    task automatic wr_refused(input logic [11:0] addr, input logic [31:0] value, input string what);
        `APB_REQUEST(1'b1, addr, value, EXPECT_REFUSAL, 1'b0, 32'h0, 32'h0, {what, ": "})
    endtask

    // CTRL goes through here, so the bench knows which samples the block
    // takes. Samples of a branch whose EN bit changes during the access may
    // or may not be taken.
    task automatic ctrl_write(input logic [31:0] value);
        bit err;
        for (int b = 0; b < 2; b++) begin
            if (value[b] != en_state[b]) begin
                en_unsure[b] = 1'b1;
                en_rising[b] = value[b];
            end
        end
        apb_write(R_CTRL, value, err);
        core_cycles(4);
        if (err) begin
            fail($sformatf("CTRL write of %08h refused", value));
        end else begin
            ctrl_value = value;
            for (int b = 0; b < 2; b++)
                en_state[b] = value[b];
            adapt_state = value[2];
        end
        en_unsure = '{1'b0, 1'b0};
    endtask

    // ------------------------------------------------------------------------
    // Interrupt pin
    // ------------------------------------------------------------------------

    logic   irq_seen     = 1'b0;
    longint irq_rise_cyc = 0;
    bit     irq_check_on = 1'b0;
    bit     irq_must_low = 1'b0;
    event   irq_rose;

    always @(negedge pclk) begin
        if (irq_check_on) begin
            if (irq !== 1'b0 && irq !== 1'b1)
                fail("irq unknown");
            if (irq_must_low && irq === 1'b1)
                fail("irq high with its causes masked or cleared");
            if (irq === 1'b1 && irq_seen !== 1'b1) begin
                irq_rise_cyc = cyc;
                -> irq_rose;
            end
        end
        irq_seen = irq;
    end

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    task automatic sb_core_reset_start();
        for (int b = 0; b < 2; b++)
            for (int i = 0; i < sb_queue[b].size(); i++)
                sb_queue[b][i].reset_drop = 1'b1;
        reset_deadline = cyc + 3;
        in_core_reset  = 1'b1;
    endtask

    task automatic sb_core_reset_end();
        en_state      = '{1'b0, 1'b0};
        en_unsure     = '{1'b0, 1'b0};
        adapt_state   = 1'b0;
        ctrl_value    = 32'h0;
        swap_pend     = '{1'b0, 1'b0};
        upd_running   = 1'b0;
        base_column   = '{0, 0};
        switch_count  = '{0, 0};
        loaded_count  = 0;
        aborted_count = 0;
        sb_reset_pairs();
    endtask

    task automatic core_reset(input int length_ps);
        sb_core_reset_start();
        rst_core_n = 1'b0;
        #(length_ps * 1ps);
        rst_core_n = 1'b1;
        sb_core_reset_end();
        in_core_reset = 1'b0;
    endtask

    task automatic orx_reset(input int length_ps);
        rst_orx_n = 1'b0;
        #(length_ps * 1ps);
        rst_orx_n = 1'b1;
    endtask

    task automatic apb_reset(input int length_ps);
        presetn = 1'b0;
        #(length_ps * 1ps);
        presetn = 1'b1;
        apb_count = 0;
    endtask

    // All three resets from the start of a run. Checks begin once they are
    // released, as a gate-level start holds random state until then.
    task automatic reset_all(input int core_len, input int orx_len, input int apb_len);
        rst_core_n = 1'b0;
        rst_orx_n  = 1'b0;
        presetn    = 1'b0;
        fork
            begin
                #(core_len * 1ps);
                rst_core_n = 1'b1;
            end
            begin
                #(orx_len * 1ps);
                rst_orx_n = 1'b1;
            end
            begin
                #(apb_len * 1ps);
                presetn = 1'b1;
            end
        join
        sb_core_reset_end();
        apb_count = 0;
        core_cycles(4);
        pclk_cycles(4);
        sb_on        = 1'b1;
        irq_check_on = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // Shared sequences
    // ------------------------------------------------------------------------

    longint upd_cycles_max = -1;
    int     last_lag       = 99;
    int     irq_enables    = 0;

    // Starts a few pclk cycles late, as the APB side refuses every access
    // until it has seen a core reset released
    task automatic configure(input logic [31:0] ctrl, input logic [31:0] irq_en);
        pclk_cycles(4);
        wr(R_GAIN_A, param(P_GAIN_A));
        wr(R_GAIN_B, param(P_GAIN_B));
        wr(R_DELAY,  param(P_DELAY));
        wr(R_LAMBDA, param(P_LAMBDA));
        wr(R_THRESH, param(P_THRESH));
        wr(R_MU,     param(P_MU));
        wr(R_IRQ,    irq_en | 32'h3);
        irq_enables = irq_en;
        ctrl_write(ctrl);
    endtask

    task automatic write_bank(input int b, input int number);
        for (int w = 0; w < 2 * N_TERMS; w++)
            wr((b == 0 ? R_SHADOW_A : R_SHADOW_B) + 12'(4 * w), mem[MEM_BANK + 16 * number + w]);
    endtask

    // Compare a bank window with 16 words of the case file. Only [4:0] of the
    // term word is defined, and slots past N_TERMS read as zero.
    task automatic check_bank(input logic [11:0] base, input int source, input string what);
        for (int w = 0; w < 32; w++)
            rd_expect(base + 12'(4 * w), w < 2 * N_TERMS ? mem[source + w] : 32'h0,
                      w < 2 * N_TERMS && w % 2 == 1 ? 32'h1F : 32'hFFFF_FFFF,
                      $sformatf("%s slot %0d word %0d", what, w / 2, w % 2));
    endtask

    task automatic command_swap(input bit swap_a, input bit swap_b, input int col_a, input int col_b);
        wr(R_COMMAND, {30'h0, swap_b, swap_a});
        if (swap_a) begin
            swap_pend[0]   = 1'b1;
            swap_column[0] = col_a;
        end
        if (swap_b) begin
            swap_pend[1]   = 1'b1;
            swap_column[1] = col_b;
        end
    endtask

    // The marked pair of a capture trigger holds the planned sample, and no
    // pair is issued within a cycle of the boundary
    task automatic check_mark(input int b, input longint k);
        longint bound;
        int     p;
        int     t;
        t = stream_trigger;
        while (trig_total <= t || trig_mark[t] < 0)
            core_cycles(1);
        p     = trig_mark[t];
        bound = trig_edge_e[t] + 5;
        if ((b == 0 ? pair_a[p] : pair_b[p]) != k)
            fail($sformatf("bench plan: trigger %0d marks pair %0d with sample %0d, case expects %0d",
                           t, p, b == 0 ? pair_a[p] : pair_b[p], k));
        if (pair_issue[p] < bound + 2 || (trig_before[t] >= 0 && trig_before[t] > bound - 2))
            fail($sformatf("bench plan: trigger %0d has a pair issued within a cycle of edge %0d", t, bound));
    endtask

    // Wait for the interrupt of an update and return IRQ
    task automatic wait_update(input int limit, output logic [31:0] irq_reg);
        longint start;
        start = cyc;
        while (irq_seen !== 1'b1 && cyc - start < limit)
            core_cycles(16);
        if (irq_seen !== 1'b1) begin
            fail($sformatf("no interrupt within %0d cycles of the update start", limit));
            irq_reg = 32'h0;
            return;
        end
        rd(R_IRQ, irq_reg);
    endtask

    // Status, counters and interrupt after an update that ended with code
    task automatic finish_update(input int u, input logic [31:0] irq_reg, input int col,
                                 output int code, output int lag_field);
        logic [31:0] status;
        logic [31:0] value;
        longint      cycles;
        int          branch;
        int          want_code;
        want_code = upd_word(u, U_CODE);
        branch    = upd_word(u, U_BRANCH);
        cycles    = irq_rise_cyc - upd_edge;

        rd(R_STATUS, status);
        code      = int'(status[10:8]);
        lag_field = int'(status[19:17]);
        if (status[2:0] != 3'd0)
            fail($sformatf("STATUS.PHASE %0d after the update interrupt", status[2:0]));
        if (code != want_code)
            fail($sformatf("update %0d: LAST_CODE %0d, expected %0d", u, code, want_code));
        if (want_code == CODE_OK) begin
            expect_equal(irq_reg & 32'h3, 32'h1, $sformatf("update %0d IRQ", u));
            expect_equal(32'(status[11]), 32'(branch), $sformatf("update %0d LAST_BRANCH", u));
            expect_equal(32'(status[16:12]), 32'(upd_word(u, U_ITER)), $sformatf("update %0d LAST_ITER", u));
            expect_equal(32'(status[3 + branch]), 32'h1, $sformatf("update %0d SWAP_PEND", u));
            loaded_count++;
            swap_pend[branch]   = 1'b1;
            swap_column[branch] = col;
            if (cycles > upd_cycles_max)
                upd_cycles_max = cycles;
            note($sformatf("update %0d loaded after %0d cycles, %0d iterations", u, cycles, status[16:12]));
            rd(R_UPD_CYCLES, value);
            if (value == 0 || longint'(value) > cycles || longint'(value) < cycles - 64)
                fail($sformatf("UPD_CYCLES %0d against %0d cycles from frame_trig to the interrupt", value, cycles));
        end else begin
            expect_equal(irq_reg & 32'h3, 32'h2, $sformatf("update %0d IRQ", u));
            if (want_code >= 1 && want_code <= 4)
                expect_equal(32'(status[16:12]), 32'(upd_word(u, U_ITER)), $sformatf("update %0d LAST_ITER after an abort", u));
            aborted_count++;
            note($sformatf("update %0d aborted with code %0d", u, code));
        end
        rd_expect(R_COUNT, {16'(aborted_count), 16'(loaded_count)}, 32'hFFFF_FFFF, "COUNT");
        upd_running = 1'b0;

        wr(R_IRQ, irq_enables | 32'h3);
        pclk_cycles(8);
        rd_expect(R_IRQ, irq_enables, 32'h303, "IRQ after clear");
        if (irq_seen !== 1'b0)
            fail("irq still high after IRQ was cleared");
    endtask

    // Capture start from the ORx memory, giving the lag that the alignment
    // must choose, and the TX capture against the marked pair
    task automatic check_capture(input int u, input int lag_field);
        logic [31:0] y0;
        logic [31:0] y1;
        longint      j_nominal;
        longint      found;
        int          tag;
        int          lag;
        tag       = upd_word(u, U_TAG);
        j_nominal = longint'(upd_word(u, U_J_NOM));

        wr(R_CAP_SEL, (32'(2 + tag) << 8));
        rd(R_CAP_DATA0, y0);
        rd(R_CAP_DATA1, y1);
        found = -1;
        for (longint j = j_nominal - 6; j <= j_nominal + 6; j++)
            if (mem[MEM_ORX + orx_index(j)] == y0 && mem[MEM_ORX + orx_index(j + 1)] == y1)
                found = j;
        if (found < 0) begin
            fail($sformatf("update %0d: ORx capture starts with %08h %08h, not within 6 samples of ORx index %0d",
                           u, y0, y1, j_nominal));
        end else begin
            lag = upd_word(u, U_LAG) + int'(j_nominal - found);
            last_lag = lag;
            note($sformatf("update %0d: ORx block starts at index %0d, %0d from nominal, lag %0d",
                           u, found, found - j_nominal, lag));
            if (lag < -2 || lag > 2)
                fail($sformatf("update %0d: ORx block %0d samples off, outside the lag search", u, found - j_nominal));
            else if (lag_field != lag + 2)
                fail($sformatf("update %0d: LAST_LAG field %0d, expected %0d (lag %0d)", u, lag_field, lag + 2, lag));
        end

        for (int m = 0; m < 2; m++) begin
            wr(R_CAP_SEL, (32'(m) << 8));
            rd_expect(R_CAP_DATA0, upd_word(u, U_TX + 2 * m), 32'hFFFF_FFFF, $sformatf("update %0d txref %0d word 0 low", u, m));
            rd_expect(R_CAP_DATA1, upd_word(u, U_TX + 2 * m + 1), 32'hFFFF_FFFF, $sformatf("update %0d txref %0d word 0 high", u, m));
            wr(R_CAP_SEL, (32'(m) << 8) | 32'd127);
            rd_expect(R_CAP_DATA0, upd_word(u, U_TX + 4 + 2 * m), 32'hFFFF_FFFF, $sformatf("update %0d txref %0d word 127 low", u, m));
            rd_expect(R_CAP_DATA1, upd_word(u, U_TX + 5 + 2 * m), 32'hFFFF_FFFF, $sformatf("update %0d txref %0d word 127 high", u, m));
        end
    endtask

    task automatic check_cov_entry(input int u, input int entry);
        int base;
        base = MEM_UPDATE + u * UPDATE_SIZE + U_COV + 3 * entry;
        wr(R_COV_SEL, (32'(upd_word(u, U_BRANCH)) << 8) | 32'(entry));
        rd_expect(R_COV_DATA0, mem[base],     32'hFFFF_FFFF, $sformatf("update %0d entry %0d DATA0", u, entry));
        rd_expect(R_COV_DATA1, mem[base + 1], 32'hFFFF_FFFF, $sformatf("update %0d entry %0d DATA1", u, entry));
        rd_expect(R_COV_DATA2, mem[base + 2], 32'hFFFF_FFFF, $sformatf("update %0d entry %0d DATA2", u, entry));
    endtask

    task automatic check_cov(input int u, input int first, input int last);
        for (int entry = first; entry <= last; entry++)
            check_cov_entry(u, entry);
    endtask

    task automatic check_vectors(input int u);
        int flags;
        int base;
        int c_word;
        flags  = upd_word(u, U_FLAGS);
        base   = MEM_UPDATE + u * UPDATE_SIZE;
        c_word = upd_word(u, U_BRANCH) == 0 ? 20 : 40;
        for (int w = 0; w < 60; w++) begin
            if ((w < 20 && flags[1]) || (w >= 20 && w < 40 && flags[4]) || (w >= 40 && flags[5])) begin
                wr(R_VEC_SEL, 32'(w));
                rd_expect(R_VEC_DATA0, mem[base + U_VEC0 + 2 * w], 32'hFFFF_FFFF, $sformatf("update %0d u_vec_0 word %0d real", u, w));
                rd_expect(R_VEC_DATA1, mem[base + U_VEC0 + 2 * w + 1], 32'hFFFF_FFFF, $sformatf("update %0d u_vec_0 word %0d imaginary", u, w));
            end
            if (w < 20 && flags[2]) begin
                wr(R_VEC_SEL, 32'h40 | 32'(w));
                rd_expect(R_VEC_DATA0, mem[base + U_VEC1 + 2 * w], 32'hFFFF_FFFF, $sformatf("update %0d q word %0d real", u, w));
                rd_expect(R_VEC_DATA1, mem[base + U_VEC1 + 2 * w + 1], 32'hFFFF_FFFF, $sformatf("update %0d q word %0d imaginary", u, w));
            end
            if (w < 20 && flags[3]) begin
                wr(R_VEC_SEL, 32'h40 | 32'(c_word + w));
                rd_expect(R_VEC_DATA0, mem[base + U_C + 2 * w], 32'hFFFF_FFFF, $sformatf("update %0d c word %0d real", u, w));
                rd_expect(R_VEC_DATA1, mem[base + U_C + 2 * w + 1], 32'hFFFF_FFFF, $sformatf("update %0d c word %0d imaginary", u, w));
            end
        end
    endtask

    task automatic check_shadow(input int u);
        int branch;
        branch = upd_word(u, U_BRANCH);
        check_bank(branch == 0 ? R_SHADOW_A : R_SHADOW_B, MEM_UPDATE + u * UPDATE_SIZE + U_SHADOW,
                   $sformatf("update %0d shadow", u));
    endtask

    // One whole update, from its interrupt to the shadow bank
    task automatic update_result(input int u, input int col);
        logic [31:0] irq_reg;
        int          code;
        int          lag_field;
        wait_update(UPDATE_LIMIT + 8000, irq_reg);
        finish_update(u, irq_reg, col, code, lag_field);
        if (upd_word(u, U_CODE) == CODE_OK) begin
            check_shadow(u);
            check_capture(u, lag_field);
        end
    endtask

    // Abort of the running update with a given code
    task automatic expect_abort(input int want, input int limit);
        logic [31:0] irq_reg;
        logic [31:0] status;
        wait_update(limit, irq_reg);
        expect_equal(irq_reg & 32'h3, 32'h2, $sformatf("IRQ after an abort with code %0d", want));
        rd(R_STATUS, status);
        if (status[2:0] != 3'd0)
            fail($sformatf("STATUS.PHASE %0d after an abort", status[2:0]));
        if (int'(status[10:8]) != want)
            fail($sformatf("LAST_CODE %0d, expected %0d", status[10:8], want));
        else
            note($sformatf("update aborted with code %0d after %0d cycles", want, irq_rise_cyc - upd_edge));
        aborted_count++;
        rd_expect(R_COUNT, {16'(aborted_count), 16'(loaded_count)}, 32'hFFFF_FFFF, "COUNT after an abort");
        upd_running = 1'b0;
        wr(R_IRQ, irq_enables | 32'h3);
        pclk_cycles(8);
        if (irq_seen !== 1'b0)
            fail("irq still high after IRQ was cleared");
    endtask

    // ORx ticks from the last trigger until STATUS leaves the capture phase,
    // with the last tick at which it was still seen in capture
    task automatic capture_ticks(output longint ticks, output longint ticks_before);
        logic [31:0] status;
        longint      start;
        int          t;
        t            = last_trigger();
        start        = trig_orx[t];
        ticks        = -1;
        ticks_before = 0;
        while (orx_ticks - start < 4000) begin
            rd(R_STATUS, status);
            if (status[2:0] != 3'd1) begin
                ticks = orx_ticks - start;
                break;
            end
            ticks_before = orx_ticks - start;
        end
        if (ticks < 0)
            fail("capture still running 4000 ORx cycles after the trigger");
    endtask

    // A capture that can end no sooner than its samples allow
    task automatic capture_health(input int delay, input string what);
        longint ticks;
        longint ticks_early;
        capture_ticks(ticks, ticks_early);
        if (ticks >= 0) begin
            if (ticks < delay + 257)
                fail($sformatf("%s: capture ended %0d ORx cycles after the trigger, before %0d samples could arrive",
                               what, ticks, delay + 257));
            else if (ticks > delay + 257 + 100)
                fail($sformatf("%s: capture took %0d ORx cycles for %0d samples", what, ticks, delay + 257));
        end
    endtask

    function automatic int cov_entry(input int i, input int j);
        return 20 * i - i * (i - 1) / 2 + (j - i);
    endfunction

    task automatic check_reset_values(input string what);
        rd_expect(R_ID,         ID_VALUE,     32'hFFFF_FFFF, {what, " ID"});
        rd_expect(R_CTRL,       32'h0,        32'hFFFF_FFFF, {what, " CTRL"});
        rd_expect(R_STATUS,     32'h0,        32'hFFFF_FFFF, {what, " STATUS"});
        rd_expect(R_IRQ,        32'h0,        32'hFFFF_FFFF, {what, " IRQ"});
        rd_expect(R_GAIN_A,     32'h4000,     32'hFFFF_FFFF, {what, " GAIN_A"});
        rd_expect(R_GAIN_B,     32'h4000,     32'hFFFF_FFFF, {what, " GAIN_B"});
        rd_expect(R_DELAY,      32'h0,        32'hFFFF_FFFF, {what, " DELAY"});
        rd_expect(R_LAMBDA,     32'h4_0000,   32'hFFFF_FFFF, {what, " LAMBDA"});
        rd_expect(R_THRESH,     32'h10,       32'hFFFF_FFFF, {what, " THRESH"});
        rd_expect(R_MU,         32'h1,        32'hFFFF_FFFF, {what, " MU"});
        rd_expect(R_UPD_CYCLES, 32'h0,        32'hFFFF_FFFF, {what, " UPD_CYCLES"});
        rd_expect(R_COUNT,      32'h0,        32'hFFFF_FFFF, {what, " COUNT"});
        rd_expect(R_COV_SEL,    32'h0,        32'hFFFF_FFFF, {what, " COV_SEL"});
        rd_expect(R_CAP_SEL,    32'h0,        32'hFFFF_FFFF, {what, " CAP_SEL"});
        rd_expect(R_VEC_SEL,    32'h0,        32'hFFFF_FFFF, {what, " VEC_SEL"});
        check_bank(R_BANK_A,   MEM_BANK, {what, " BANK_A"});
        check_bank(R_SHADOW_A, MEM_BANK, {what, " SHADOW_A"});
        check_bank(R_BANK_B,   MEM_BANK, {what, " BANK_B"});
        check_bank(R_SHADOW_B, MEM_BANK, {what, " SHADOW_B"});
    endtask

    // Halt TX, set the block up again and restart the endless locked stream
    task automatic restart_stream(input logic [31:0] ctrl);
        longint first;
        tx_halt();
        sb_drain();
        first = last_k[0] + 8;
        configure(ctrl, irq_enables);
        stream_locked(first, -1, 1'b1, 1'b1, first, -1, -1);
    endtask

    // ------------------------------------------------------------------------
    // Run: workload
    // ------------------------------------------------------------------------

    bit figure_rate = 1'b0;

    // Refusals and served accesses while the update runs. Each access sits
    // between two STATUS reads and is judged only when both show one phase.
    int probe_judged [8] = '{default: 0};

    task automatic bracket(input int probe, input bit write, input logic [11:0] addr, input logic [31:0] value,
                           input int refuse_phases, input int serve_phases, input string what);
        logic [31:0] first;
        logic [31:0] last;
        logic [31:0] data;
        bit          err;
        bit          aborted;
        int          phase;
        rd(R_STATUS, first);
        apb_access(write, addr, value, data, err, aborted);
        rd(R_STATUS, last);
        phase = int'(first[2:0]);
        if (first[2:0] == last[2:0] && !aborted) begin
            probe_judged[probe] |= 1 << phase;
            if (refuse_phases[phase] && !err)
                fail($sformatf("%s performed in update phase %0d", what, phase));
            if (serve_phases[phase] && err)
                fail($sformatf("%s refused in update phase %0d", what, phase));
        end
    endtask

    task automatic probe_phase(input int phase, input int target);
        int other;
        other = 1 - target;
        if (phase <= 3) begin
            bracket(0, 1'b1, target == 0 ? R_SHADOW_A : R_SHADOW_B, 32'h1234_5678, 'h3E, 0, "shadow write of the target branch");
            bracket(1, 1'b1, other == 0 ? R_SHADOW_A : R_SHADOW_B, 32'h1234_5678, 'h3E, 0, "shadow write of the other branch");
            bracket(2, 1'b1, R_COMMAND, 32'h3, 'h3E, 0, "COMMAND");
        end
        bracket(3, 1'b0, target == 0 ? R_BANK_A : R_BANK_B, 32'h0, 0, 'h3F, "active bank read");
        wr(R_CAP_SEL, 32'h0);
        bracket(4, 1'b0, R_CAP_DATA0, 32'h0, 'h0E, 'h30, "capture read");
        wr(R_VEC_SEL, 32'h0);
        bracket(5, 1'b0, R_VEC_DATA0, 32'h0, 'h30, 'h0E, "vector read");
        wr(R_COV_SEL, 32'(other) << 8);
        bracket(6, 1'b0, R_COV_DATA0, 32'h0, 0, 'h3F, "covariance read of the other branch");
        wr(R_COV_SEL, 32'(target) << 8);
        bracket(7, 1'b0, R_COV_DATA0, 32'h0, 'h10, 'h0E, "covariance read of the target branch");
    endtask

    task automatic run_workload();
        logic [31:0] status;
        logic [31:0] irq_reg;
        int          code;
        int          lag_field;
        int          mark;
        int          phase;
        int          phases_seen;
        int          last_phase;
        int          probes_run [6];
        mark = param(P_RUN);

        reset_all(100000, 100000, 100000);
        rd_expect(R_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
        configure(EN_A | EN_B | ADAPT, DONE_EN | ABORT_EN);

        // TX at its full rate, which clk_orx at 4.069 ns cannot pace
        tx_pace = 4;
        stream_locked(0, -1, 1'b1, 1'b1, 0, -1, mark - 1);

        // Steady state from sample 200 until the update is loaded
        wait_tx_index(0, 200);
        tp_on = 1'b1;
        check_mark(1, mark);

        phases_seen = 0;
        last_phase  = 1;
        probes_run  = '{default: 0};
        while (irq_seen !== 1'b1 && cyc - upd_edge < UPDATE_LIMIT + 8000) begin
            rd(R_STATUS, status);
            phase = int'(status[2:0]);
            if (phase != 0 && (phase < last_phase || phase > 5))
                fail($sformatf("STATUS.PHASE went from %0d to %0d", last_phase, phase));
            if (phase != 0) begin
                last_phase = phase;
                phases_seen[phase] = 1'b1;
                probes_run[phase]++;
                if (phase >= 4 && probe_judged[5][4]) begin
                    wr(R_VEC_SEL, 32'h0);
                    bracket(5, 1'b0, R_VEC_DATA0, 32'h0, 'h30, 'h0E, "vector read");
                end else if (probes_run[phase] <= (phase == 1 ? 1 : 2)) begin
                    probe_phase(phase, 1);
                end
            end
            if (irq_seen !== 1'b1)
                core_cycles(40);
        end
        note($sformatf("phases seen during the update %b", phases_seen[5:1]));
        if (phases_seen[1] == 0 || phases_seen[3] == 0 || phases_seen[4] == 0 || phases_seen[5] == 0)
            fail($sformatf("STATUS.PHASE never showed capture, build, solve and coefficient update (seen %b)",
                           phases_seen[5:1]));
        for (int probe = 0; probe < 8; probe++)
            note($sformatf("probe %0d judged in phases %b", probe, probe_judged[probe][5:1]));
        if (!probe_judged[0][1] || !probe_judged[2][3] || !probe_judged[4][3] || !probe_judged[5][4]
            || !probe_judged[7][4])
            fail("the phase probes missed the capture, build or solve");

        wait_update(UPDATE_LIMIT + 8000, irq_reg);
        tp_on = 1'b0;
        figure_rate = 1'b1;
        stream_stop();
        sb_drain();
        finish_update(0, irq_reg, 1, code, lag_field);
        if (upd_word(0, U_CODE) == CODE_OK) begin
            check_shadow(0);
            check_capture(0, lag_field);
            check_bank(R_SHADOW_A, MEM_BANK + 0, "untouched shadow A");
        end
        rd_expect(R_STATUS, 32'h0000_0010, 32'h0000_0018, "swap pending on B only");
    endtask

    // ------------------------------------------------------------------------
    // Run: update
    // ------------------------------------------------------------------------

    task automatic run_update();
        int mark1;
        int end1;
        int orx_end1;
        int start2;
        int mark2;
        int end2;
        int orx_end2;
        int column;
        mark1    = param(P_RUN + 0);
        end1     = param(P_RUN + 1);
        orx_end1 = param(P_RUN + 2);
        start2   = param(P_RUN + 3);
        mark2    = param(P_RUN + 4);
        end2     = param(P_RUN + 5);
        orx_end2 = param(P_RUN + 6);
        column   = param(P_RUN + 7);

        reset_all(100000, 100000, 100000);
        configure(EN_A | EN_B | ADAPT, DONE_EN | ABORT_EN);

        // First adaptation from the identity bank
        stream_locked(0, end1, 1'b1, 1'b1, 0, orx_end1, mark1 - 1);
        check_mark(0, mark1);
        update_result(0, column);
        wait_tx_done();
        sb_drain();

        // Covariance, vectors and bank with both branches off and no update
        ctrl_write(32'h0);
        core_cycles(40);
        check_cov(0, 0, 229);
        check_vectors(0);
        check_bank(R_BANK_A, MEM_BANK + 0, "active bank A before the swap");

        // Swap at the next trigger, which also starts the second update
        ctrl_write(EN_A | EN_B | ADAPT);
        stream_locked(start2, end2 - start2, 1'b1, 1'b1, start2, orx_end2, mark2 - 1);
        check_mark(0, mark2);
        core_cycles(200);
        rd_expect(R_STATUS, 32'h0, 32'h0000_0018, "swap pending bits after the swap");
        check_bank(R_BANK_A, MEM_UPDATE + U_SHADOW, "active bank A after the swap");

        // The last build's covariance stays readable while the next is built
        begin
            logic [31:0] status;
            logic [31:0] last;
            logic [31:0] data;
            bit          err;
            int          judged;
            status = 32'h0;
            while (status[2:0] != 3'd3 && cyc - upd_edge < UPDATE_LIMIT)
                rd(R_STATUS, status);
            judged = 0;
            foreach (cov_list[i]) begin
                wr(R_COV_SEL, 32'(cov_list[i]));
                rd(R_STATUS, status);
                apb_read(R_COV_DATA0, data, err);
                rd(R_STATUS, last);
                if (status[2:0] == 3'd3 && last[2:0] == 3'd3) begin
                    judged++;
                    if (err)
                        fail($sformatf("covariance entry %0d of the last build refused during the next build", cov_list[i]));
                    else
                        expect_equal(data, mem[MEM_UPDATE + U_COV + 3 * cov_list[i]],
                                     $sformatf("covariance entry %0d of the last build read during the next build", cov_list[i]));
                end
            end
            if (judged == 0)
                fail("no covariance read fell inside the second build");
        end
        update_result(1, column);
        wait_tx_done();
        sb_drain();
    endtask

    // ------------------------------------------------------------------------
    // Run: pairing
    // ------------------------------------------------------------------------

    function automatic int seg_word(input int slot, input int offset);
        return param(P_RUN + 4 * slot + offset);
    endfunction

    task automatic play_segment(input int slot, input longint orx_first, input longint orx_stop);
        stream_sched(seg_word(slot, 0), seg_word(slot, 1), seg_word(slot, 2), seg_word(slot, 3),
                     orx_first, orx_stop);
    endtask

    task automatic run_pairing();
        int col;
        int t;
        int result_col;
        result_col = param(P_RUN + 35);

        reset_all(100000, 100000, 100000);
        configure(EN_A | EN_B, DONE_EN | ABORT_EN);

        // Banks with coupling terms on both branches
        write_bank(0, 1);
        write_bank(1, 2);
        command_swap(1'b1, 1'b1, 1, 1);
        trigger();
        play_segment(0, 0, 0);
        wait_tx_done();
        sb_drain();

        // One swap of both branches at each trigger phase
        for (int phase = 0; phase < 5; phase++) begin
            col = phase % 2 == 0 ? 2 : 1;
            write_bank(0, col == 2 ? 3 : 1);
            write_bank(1, col == 2 ? 4 : 2);
            command_swap(1'b1, 1'b1, col, col);
            play_segment(1 + phase, 0, 0);
            wait_tx_done();
            sb_drain();
            t = last_trigger();
            note($sformatf("trigger phase %0d: nominal marked pair %0d, old bank up to pair %0d, new bank from pair %0d",
                           phase, trig_mark[t], trig_old_max[t], trig_new_min[t] == (1 << 30) ? -1 : trig_new_min[t]));
            rd_expect(R_STATUS, 32'h0, 32'h0000_0018, "swap pending bits after the swap");
        end

        // Update of A with B late by one to three cycles
        ctrl_write(EN_A | EN_B | ADAPT);
        play_segment(6, param(P_RUN + 32), param(P_RUN + 33));
        check_mark(0, param(P_RUN + 34));
        update_result(0, result_col);
        wait_tx_done();
        sb_drain();
        for (int i = 16; i < 20; i++) begin
            check_cov_entry(0, cov_entry(0, i));
            check_cov_entry(0, cov_entry(i, i));
            check_cov_entry(0, cov_entry(i, 19));
            check_cov_entry(0, 210 + i);
        end

        // New bank swapped in with traffic
        ctrl_write(EN_A | EN_B);
        play_segment(7, 0, 0);
        wait_tx_done();
        sb_drain();
        check_bank(R_BANK_A, MEM_UPDATE + U_SHADOW, "active bank A after the swap");
    endtask

    // ------------------------------------------------------------------------
    // Run: branch_gating
    // ------------------------------------------------------------------------

    longint gate_ref = 0;

    // Start a CTRL write and, d clk_core cycles after the first edge that
    // follows its setup phase, drive one sample. pclk is a whole number of
    // clk_core periods in this run, so d places the sample at a fixed cycle
    // against the write's effect.
    task automatic gated_point(input logic [31:0] ctrl, input int d, input bit use_a, input longint k_a,
                               input bit use_b, input longint k_b);
        bit err;
        fork
            begin
                apb_write(R_CTRL, ctrl, err);
                if (err)
                    fail($sformatf("CTRL write of %08h refused", ctrl));
            end
            begin
                @(posedge apb_psel);
                @(core_edge);
                gate_ref = cyc;
                while (cyc < gate_ref + d - 1)
                    @(core_edge);
                tx_single(use_a, k_a, use_b, k_b);
            end
        join
        core_cycles(MATCH_WINDOW + 16);
    endtask

    task automatic raw_ctrl(input logic [31:0] ctrl);
        bit err;
        apb_write(R_CTRL, ctrl, err);
        if (err)
            fail($sformatf("CTRL write of %08h refused", ctrl));
        core_cycles(8);
    endtask

    // A output present, and B's coupling term telling whether A joined it
    task automatic probe_outputs(input longint k_a, input longint k_b, input int col_a, output bit a_out,
                                 output bit b_with);
        logic [31:0] want;
        a_out  = seen_queue[0].size() > 0;
        b_with = 1'b0;
        if (seen_queue[0].size() > 1)
            fail($sformatf("%0d A outputs for one probe sample", seen_queue[0].size()));
        if (a_out) begin
            want = exp_word(0, k_a, col_a);
            expect_equal(seen_queue[0][0].data, want, $sformatf("A sample %0d at an EN_A change", k_a));
        end
        if (k_b >= 0) begin
            if (seen_queue[1].size() != 1) begin
                fail($sformatf("%0d B outputs for one probe sample", seen_queue[1].size()));
            end else if (seen_queue[1][0].data === exp_word(1, k_b, 2)) begin
                b_with = 1'b1;
            end else if (seen_queue[1][0].data !== exp_word(1, k_b + 1, 2)) begin
                fail($sformatf("B probe sample %0d: %08h is neither %08h (with A) nor %08h (alone)",
                               k_b, seen_queue[1][0].data, exp_word(1, k_b, 2), exp_word(1, k_b + 1, 2)));
            end
        end
        seen_queue[0].delete();
        seen_queue[1].delete();
    endtask

    // Write COMMAND = SWAP_A and raise frame_trig d clk_core cycles after the
    // first edge that follows its setup phase. A swap that this pulse did not
    // take must still be pending, and the next trigger takes it.
    task automatic command_point(input int d, output bit applied);
        logic [31:0] status;
        fork
            wr(R_COMMAND, 32'h1);
            begin
                @(posedge apb_psel);
                @(core_edge);
                gate_ref = cyc;
                while (cyc < gate_ref + d - 1)
                    @(core_edge);
                trig_raise_at = cyc + 1;
            end
        join
        core_cycles(40);
        rd(R_STATUS, status);
        applied = !status[3];
        if (!applied) begin
            trigger();
            core_cycles(40);
            rd_expect(R_STATUS, 32'h0, 32'h8, $sformatf("swap A taken by the trigger after a COMMAND at offset %0d", d));
        end
    endtask

    // COMMAND = SWAP_A while the swap of an earlier COMMAND is pending, with
    // offsets counted as in command_point. A pulse at offset drop applies the
    // earlier swap, and a second pulse at offset d, unless d is negative,
    // meets the new COMMAND.
    task automatic command_after_swap(input int drop, input int d, output bit accepted, output bit applied);
        bit err;
        logic [31:0] status;
        wr(R_COMMAND, 32'h1);
        core_cycles(8);
        fork
            apb_write(R_COMMAND, 32'h1, err);
            begin
                @(posedge apb_psel);
                @(core_edge);
                gate_ref = cyc;
                while (cyc < gate_ref + drop - 1)
                    @(core_edge);
                trig_raise_at = cyc + 1;
                if (d >= 0) begin
                    @(core_edge);
                    while (cyc < gate_ref + d - 1)
                        @(core_edge);
                    trig_raise_at = cyc + 1;
                end
            end
        join
        core_cycles(40);
        accepted = !err;
        rd(R_STATUS, status);
        applied = !status[3];
        if (!applied) begin
            trigger();
            core_cycles(40);
            rd_expect(R_STATUS, 32'h0, 32'h8, $sformatf("swap A taken by the trigger after pulses at offsets %0d and %0d", drop, d));
        end
    endtask

    // First offset taking the swap
    task automatic command_first(input logic [31:0] ctrl, output int first);
        int low;
        int d;
        bit applied;
        raw_ctrl(ctrl);
        low   = 0;
        first = 128;
        while (first - low > 1) begin
            d = (low + first) / 2;
            command_point(d, applied);
            if (applied)
                first = d;
            else
                low = d;
        end
    endtask

    task automatic run_branch_gating();
        int  col;
        int  low;
        int  high;
        int  d;
        int  last_taken;
        bit  a_out;
        bit  b_with;
        longint probe_a;
        longint probe_b;
        longint single_a;
        int  run_first;
        int  stop_first;
        bit  accepted;
        bit  applied;
        col      = param(P_RUN + 35);
        probe_a  = param(P_RUN + 36);
        probe_b  = param(P_RUN + 37);
        single_a = param(P_RUN + 38);

        reset_all(100000, 100000, 100000);
        configure(EN_A | EN_B, DONE_EN | ABORT_EN);
        write_bank(0, 1);
        write_bank(1, 2);
        command_swap(1'b1, 1'b1, 1, 1);
        trigger();

        // A off in mid-traffic: what it took drains, then nothing
        play_segment(0, 0, 0);
        wait_tx_index(0, seg_word(0, 2) + 20);
        ctrl_write(EN_B);
        wait_tx_done();
        sb_drain();

        // A on again with cleared taps
        ctrl_write(EN_A | EN_B);
        play_segment(1, 0, 0);
        wait_tx_done();
        sb_drain();

        // A off during its own update: the load and the swap still happen
        ctrl_write(EN_A | EN_B | ADAPT);
        play_segment(2, param(P_RUN + 32), param(P_RUN + 33));
        check_mark(0, param(P_RUN + 34));
        wait_tx_done();
        begin
            logic [31:0] status;
            status = 0;
            while (status[2:0] < 3'd3 && cyc - upd_edge < UPDATE_LIMIT)
                rd(R_STATUS, status);
        end
        play_segment(3, 0, 0);
        wait_tx_index(0, seg_word(3, 2) + 10);
        ctrl_write(EN_B);
        wait_tx_done();
        sb_drain();
        update_result(0, col);
        trigger();
        core_cycles(20);
        rd_expect(R_STATUS, 32'h0, 32'h0000_0008, "A swap applied at once while A is off");
        check_bank(R_BANK_A, MEM_UPDATE + U_SHADOW, "active bank A swapped while off");
        ctrl_write(EN_A | EN_B);
        play_segment(4, 0, 0);
        wait_tx_done();
        sb_drain();

        // B probe bank, then the cycle at which an EN_A write takes effect
        write_bank(1, 3);
        command_swap(1'b0, 1'b1, 0, 2);
        trigger();
        sb_self = '{1'b1, 1'b1};
        low  = 0;
        high = 128;
        last_taken = -1;
        for (int n = 0; n < 7; n++) begin
            d = (low + high) / 2;
            gated_point(EN_B, d, 1'b1, probe_a + n, 1'b1, probe_b + 2 * n);
            probe_outputs(probe_a + n, probe_b + 2 * n, col, a_out, b_with);
            if (a_out != b_with)
                fail($sformatf("probe at cycle %0d: A output %0d but B saw A in its pair %0d", d, a_out, b_with));
            if (b_with) begin
                low = d;
                if (d > last_taken)
                    last_taken = d;
            end else begin
                high = d;
            end
            raw_ctrl(EN_A | EN_B);
        end
        note($sformatf("EN_A write takes effect after sample cycle %0d of the access", last_taken));
        if (last_taken < 4 || last_taken >= 120)
            fail($sformatf("EN_A write effect at cycle %0d, outside the probe window", last_taken));

        // Branch A alone, switched off one to four cycles after a sample
        raw_ctrl(EN_A);
        for (int n = 0; n < 5; n++) begin
            d = last_taken - 3 + n;
            gated_point(32'h0, d, 1'b1, single_a + n, 1'b0, 0);
            probe_outputs(single_a + n, -1, col, a_out, b_with);
            if (d <= last_taken && !a_out)
                fail($sformatf("A sample %0d cycles before EN_A went low never came out", last_taken + 1 - d));
            if (d > last_taken && a_out)
                fail($sformatf("A sample %0d cycles after EN_A went low came out", d - last_taken));
            raw_ctrl(EN_A);
        end
        raw_ctrl(32'h0);
        en_state = '{1'b0, 1'b0};
        ctrl_value = 32'h0;
        sb_self = '{1'b0, 1'b0};

        // COMMAND against a trigger. With the ACT_A clock running the COMMAND
        // counts as first when the pulse comes one edge after it, and with
        // the clock stopped only from three edges on.
        command_first(FORCE_ACT_A, run_first);
        command_first(32'h0, stop_first);
        note($sformatf("COMMAND counts as first from trigger offset %0d with ACT_A running, %0d with it stopped",
                       run_first, stop_first));
        if (stop_first != run_first + 2)
            fail($sformatf("COMMAND with ACT_A stopped counts as first from offset %0d, expected %0d",
                           stop_first, run_first + 2));

        // Swap pending as the only ACT_A term. Pulses are three cycles high
        // and low, the least that frame_trig allows, so that two of them fit
        // six edges apart.
        trig_high = 3;
        low  = 0;
        high = run_first;
        while (high - low > 1) begin
            d = (low + high) / 2;
            command_after_swap(d, -1, accepted, applied);
            if (accepted)
                low = d;
            else
                high = d;
        end
        note($sformatf("COMMAND taken with the earlier swap applied by a pulse at offset %0d, refused from %0d",
                       low, high));
        if (low < 2 || high >= run_first)
            fail($sformatf("COMMAND refusal from pulse offset %0d, outside the probe window", high));

        // A pulse at offset low applies the earlier swap so that the ACT_A
        // term falls one edge before the COMMAND. The enable holds for two
        // cycles, so a COMMAND one or two edges after the fall still meets
        // the pulse at run_first + 1, and one three edges after it needs the
        // pulse at stop_first.
        for (int gap = 1; gap <= 3; gap++) begin
            command_after_swap(low + 1 - gap, run_first + 1, accepted, applied);
            if (!accepted)
                fail($sformatf("COMMAND at edge %0d after the ACT_A term fell refused", gap));
            else if (!applied && gap <= 2)
                fail($sformatf("COMMAND at edge %0d after the ACT_A term fell missed the pulse at offset %0d, expected to meet it as with ACT_A running",
                               gap, run_first + 1));
            else if (applied && gap > 2)
                fail($sformatf("COMMAND at edge %0d after the ACT_A term fell met the pulse at offset %0d, expected to miss it as with ACT_A stopped",
                               gap, run_first + 1));
        end
        command_after_swap(low - 2, stop_first, accepted, applied);
        if (!accepted || !applied)
            fail($sformatf("COMMAND at edge 3 after the ACT_A term fell missed the pulse at offset %0d", stop_first));
        trig_high = 6;
    endtask

    // ------------------------------------------------------------------------
    // Run: resets_alone
    // ------------------------------------------------------------------------

    function automatic longint reset_seg(input int slot, input int offset);
        return longint'(param(P_RUN + 3 * slot + offset));
    endfunction

    task automatic locked_segment(input int slot, input longint orx_stop);
        longint first;
        longint trig_k;
        first  = reset_seg(slot, 0);
        trig_k = param(P_RUN + 3 * slot + 2) == -1 ? -1 : reset_seg(slot, 2);
        stream_locked(first, reset_seg(slot, 1), 1'b1, 1'b1, first, orx_stop, trig_k);
    endtask

    task automatic wait_trigger(input int count);
        while (trig_total < count)
            core_cycles(1);
    endtask

    task automatic run_resets_alone();
        logic [31:0] value;
        bit          err_gain;
        bit          err_first;
        bit          err_thresh;
        bit          aborted;
        int          triggers;
        logic [31:0] old_gain;

        reset_all(100000, 100000, 100000);
        configure(EN_A | EN_B, DONE_EN | ABORT_EN);
        write_bank(0, 1);
        command_swap(1'b1, 1'b0, 1, 0);
        trigger();
        ctrl_write(EN_A | EN_B | ADAPT);

        // rst_core_n alone with TX, an APB write and a capture in flight
        triggers = trig_total;
        locked_segment(0, -1);
        wait_trigger(triggers + 1);
        wait_tx_index(0, reset_seg(0, 2) + 60);
        rd_expect(R_STATUS, 32'h1, 32'h7, "capture phase before rst_core_n");
        fork
            apb_write(R_GAIN_B, 32'h1357_2468, err_gain);
        join_none
        pclk_cycles(2);
        fork
            core_reset(40000);
            begin
                #(34000ps);
                tx_halt();
            end
        join
        fork
            tx_single(1'b1, reset_seg(0, 0), 1'b1, reset_seg(0, 0));
            begin
                if (apb_busy) begin
                    note("write cut by rst_core_n still open at its release");
                    wait (!apb_busy);
                end
                apb_write(R_MU, 32'h6, err_first);
            end
        join
        note($sformatf("write in flight at rst_core_n answered with pslverr %0d, first write after it %0d",
                       err_gain, err_first));
        pclk_cycles(10);
        rd(R_MU, value);
        expect_equal(value, err_first ? 32'h1 : 32'h6, "MU written in the first cycle after rst_core_n");
        wr(R_MU, 32'h1);
        check_reset_values("after rst_core_n");

        // Next capture takes its full time
        configure(EN_A | EN_B | ADAPT, DONE_EN | ABORT_EN);
        locked_segment(1, -1);
        wait_trigger(triggers + 2);
        capture_health(20, "capture after rst_core_n");
        wait_tx_done();
        sb_drain();
        core_reset(40000);

        // rst_orx_n alone during a capture aborts it
        configure(EN_A | EN_B | ADAPT, DONE_EN | ABORT_EN);
        locked_segment(2, -1);
        wait_trigger(triggers + 3);
        orx_cycles(100);
        orx_reset(20000);
        expect_abort(CODE_ORX_RESET, 4000);
        wait_tx_done();
        sb_drain();

        // The next trigger arms again, and rst_orx_n outside a capture does nothing
        locked_segment(3, -1);
        wait_trigger(triggers + 4);
        capture_health(20, "capture after rst_orx_n");
        orx_reset(20000);
        core_cycles(400);
        rd(R_STATUS, value);
        if (value[2:0] < 3'd2 || value[10:8] != 3'(CODE_ORX_RESET))
            fail($sformatf("STATUS %08h after rst_orx_n outside a capture", value));
        if (irq_seen !== 1'b0)
            fail("irq after rst_orx_n outside a capture");
        wait_tx_done();
        sb_drain();
        core_reset(40000);

        // presetn alone after COMMAND, at both parities of the access count
        configure(EN_A | EN_B, DONE_EN | ABORT_EN);
        locked_segment(4, -1);
        for (int pass = 0; pass < 2; pass++) begin
            write_bank(0, 1);
            if (pass == 1)
                rd(R_ID, value);
            command_swap(1'b1, 1'b0, 1, 0);
            trigger();
            note($sformatf("presetn after %0d accesses since the last", apb_count));
            apb_reset(40000);
            pclk_cycles(10);
            rd_expect(R_STATUS, 32'h0, 32'h0000_0008, "no swap pending after presetn");
            check_bank(R_BANK_A, MEM_BANK + 16, "active bank A after presetn");
        end

        // presetn with a write in flight, and an access in its first cycle after
        rd(R_GAIN_A, old_gain);
        fork
            begin
                logic [31:0] unused;
                apb_access(1'b1, R_GAIN_A, 32'h1111_2222, unused, err_gain, aborted);
            end
            begin
                pclk_cycles(2);
                apb_reset(40000);
            end
        join
        apb_write(R_THRESH, 32'h55, err_thresh);
        pclk_cycles(10);
        rd(R_GAIN_A, value);
        if (value !== old_gain && value !== 32'h1111_2222)
            fail($sformatf("GAIN_A %08h after presetn cut its write", value));
        rd_expect(R_THRESH, err_thresh ? param(P_THRESH) : 32'h55, 32'hFFFF_FFFF, "THRESH written in the first cycle after presetn");
        rd_expect(R_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after presetn");
        wait_tx_done();
        sb_drain();

        // In scan_mode the reset synchronizers follow the pins, so the APB
        // side is out of reset at the release of presetn and serves an access
        // whose setup phase is at the second pclk edge after it
        scan_mode = 1'b1;
        pclk_cycles(2);
        #(1ns);
        apb_reset(40000);
        pclk_cycles(1);
        wr(R_THRESH, 32'h77);
        scan_mode = 1'b0;
        pclk_cycles(4);
        rd_expect(R_THRESH, 32'h77, 32'hFFFF_FFFF, "THRESH written just after presetn in scan_mode");
        rd_expect(R_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after scan_mode");
    endtask

    // ------------------------------------------------------------------------
    // Run: resets_together
    // ------------------------------------------------------------------------

    // Outcome of rst_orx_n o ORx cycles after a trigger: 1 when the update
    // went on past its capture
    task automatic orx_reset_point(input int o, output bit went_on);
        logic [31:0] status;
        int          t;
        t = last_trigger();
        while (orx_ticks < trig_orx[t] + o)
            @(orx_edge);
        orx_reset(20000);
        orx_cycles(40);
        core_cycles(40);
        rd(R_STATUS, status);
        went_on = status[2:0] >= 3'd2;
        if (went_on) begin
            if (irq_seen === 1'b1)
                fail($sformatf("rst_orx_n at %0d: update went on but raised an interrupt", o));
        end else begin
            if (status[2:0] != 3'd0 || irq_seen !== 1'b1)
                fail($sformatf("rst_orx_n at %0d: STATUS %08h, neither aborted nor past the capture", o, status));
            else
                expect_abort(CODE_ORX_RESET, 100);
        end
    endtask

    task automatic run_resets_together();
        logic [31:0] value;
        bit          err;
        bit          aborted;
        bit          went_on;
        longint      t_hi;
        longint      t_lo;
        longint      psel_time;

        // From a random start, every reset at its minimum length together
        reset_all(40000, 20000, 40000);
        check_reset_values("after all resets");
        configure(EN_A | EN_B, DONE_EN | ABORT_EN);
        stream_locked(0, -1, 1'b1, 1'b1, 0, -1, -1);
        core_cycles(600);
        tx_halt();
        sb_drain();

        // rst_core_n in each pclk cycle of a write
        for (int i = 0; i < 10; i++) begin
            fork
                apb_write(R_GAIN_B, 32'h0100_0000 | i, err);
                begin
                    @(posedge apb_psel);
                    pclk_cycles(i);
                    #(1ns);
                    core_reset(40000);
                end
            join
            pclk_cycles(6);
            rd_expect(R_GAIN_B, 32'h4000, 32'hFFFF_FFFF, $sformatf("GAIN_B after rst_core_n in cycle %0d of its write", i));
            rd_expect(R_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after rst_core_n");
            wr(R_GAIN_A, 32'h0000_5000 + i);
            rd_expect(R_GAIN_A, 32'h0000_5000 + i, 32'hFFFF_FFFF, "GAIN_A after rst_core_n");
        end
        configure(32'h0, DONE_EN | ABORT_EN);

        // presetn in each pclk cycle of a COMMAND, then presetn with none.
        // Both branches are off, so a swap applies at the trigger.
        for (int i = 0; i < 10; i++) begin
            fork
                apb_access(1'b1, R_COMMAND, 32'h1, value, err, aborted);
                begin
                    @(posedge apb_psel);
                    pclk_cycles(i);
                    #(1ns);
                    apb_reset(40000);
                end
            join
            pclk_cycles(4);
            rd(R_STATUS, value);
            if (!aborted && !err && !value[3])
                fail($sformatf("COMMAND answered in cycle %0d but no swap pending", i));
            swap_pend[0]   = value[3];
            swap_column[0] = 0;
            trigger();
            rd_expect(R_STATUS, 32'h0, 32'h8, "swap applied after presetn");
            for (int n = 0; n < i % 2; n++)
                rd(R_ID, value);
            command_swap(1'b1, 1'b0, 0, 0);
            trigger();
            value = 32'(apb_count);
            apb_reset(40000);
            pclk_cycles(6);
            rd_expect(R_STATUS, 32'h0, 32'h8, $sformatf("no COMMAND replayed by presetn after %0d accesses", value));
        end

        // rst_orx_n across the arm of a capture
        configure(EN_A | EN_B | ADAPT, DONE_EN | ABORT_EN);
        stream_locked(last_k[0] + 8, -1, 1'b1, 1'b1, last_k[0] + 8, -1, -1);
        for (int i = 0; i < 8; i++) begin
            trigger();
            orx_reset_point(i, went_on);
            if (went_on)
                fail($sformatf("rst_orx_n %0d ORx cycles after the trigger did not abort the capture", i));
        end

        // rst_orx_n from edge E+1 to E+4, while the capture is armed
        for (int i = 1; i <= 4; i++) begin
            longint first_edge;
            first_edge = cyc + 2;
            fork
                trigger();
                begin
                    while (cyc < first_edge + i)
                        @(core_edge);
                    #(100ps);
                    orx_reset(20000);
                end
            join
            orx_cycles(40);
            core_cycles(40);
            rd(R_STATUS, value);
            if (value[2:0] != 3'd0 || irq_seen !== 1'b1)
                fail($sformatf("rst_orx_n from edge E+%0d: STATUS %08h, the armed capture did not abort", i, value));
            else
                expect_abort(CODE_ORX_RESET, 100);
        end

        // Capture length, then rst_orx_n in each second ORx cycle around its end
        trigger();
        capture_ticks(t_hi, t_lo);
        note($sformatf("capture ends between %0d and %0d ORx cycles after the trigger", t_lo, t_hi));
        core_reset(40000);
        for (longint o = t_lo - 30; o <= t_hi + 4; o += 2) begin
            restart_stream(EN_A | EN_B | ADAPT);
            trigger();
            orx_reset_point(int'(o), went_on);
            if (went_on)
                core_reset(40000);
            if (o < t_lo - 24 && went_on)
                fail($sformatf("capture done %0d ORx cycles after the trigger", o));
        end

        // rst_core_n across the arm and the end of a capture, then a full capture
        for (int i = 0; i < 12; i++) begin
            restart_stream(EN_A | EN_B | ADAPT);
            trigger();
            if (i < 6)
                core_cycles(2 * i);
            else
                while (orx_ticks < trig_orx[last_trigger()] + t_lo - 8 + 4 * (i - 6))
                    @(orx_edge);
            core_reset(40000);
            restart_stream(EN_A | EN_B | ADAPT);
            trigger();
            capture_health(0, $sformatf("capture after rst_core_n point %0d", i));
            core_reset(40000);
        end
        tx_halt();
        sb_drain();
    endtask

    // ------------------------------------------------------------------------
    // Run: orx_cases
    // ------------------------------------------------------------------------

    task automatic run_orx_cases();
        logic [31:0] irq_reg;
        int          col;
        int          triggers;
        longint      cycles;
        col = param(P_RUN + 20);

        reset_all(100000, 100000, 100000);
        configure(EN_A | EN_B | ADAPT, DONE_EN | ABORT_EN);
        triggers = trig_total;

        // Tag A, turning to B in the middle of the capture
        locked_segment(0, reset_seg(0, 0) + reset_seg(0, 1));
        expect_abort(CODE_TAG_CHANGE, 8000);
        wait_tx_done();
        sb_drain();

        // Tag B, cut by rst_orx_n
        locked_segment(1, reset_seg(1, 0) + reset_seg(1, 1));
        wait_trigger(triggers + 2);
        orx_cycles(120);
        orx_reset(20000);
        expect_abort(CODE_ORX_RESET, 4000);
        wait_tx_done();
        sb_drain();

        // ORx silent: the capture times out
        trigger();
        expect_abort(CODE_CAP_TIMEOUT, 12000);
        cycles = irq_rise_cyc - upd_edge;
        if (cycles < 8196 || cycles > 8196 + 400)
            fail($sformatf("CAP_TIMEOUT %0d cycles after edge E, expected 8,192 after edge E+4", cycles));

        // Branch B update with its own gain and delay, an idle ORx cycle of
        // the other tag among the skipped samples
        locked_segment(3, param(P_RUN + 21));
        check_mark(1, reset_seg(3, 2) + 1);
        update_result(0, col);
        wait_tx_done();
        sb_drain();
        foreach (cov_list[i])
            check_cov_entry(0, cov_list[i]);

        // Swap of the new B bank with traffic
        ctrl_write(EN_A | EN_B);
        locked_segment(4, 0);
        wait_tx_done();
        sb_drain();
        check_bank(R_BANK_B, MEM_UPDATE + U_SHADOW, "active bank B after the swap");

        // Second B update, built in B's other buffer, with A on a ring that
        // zeroes B's term 19 and a live bank whose two term 19 slots sum past
        // the 16-bit range. The pruned term aborts nothing.
        write_bank(1, param(P_RUN + 23));
        command_swap(1'b0, 1'b1, 0, param(P_RUN + 24));
        wr(R_THRESH, param(P_RUN + 25));
        ctrl_write(EN_A | EN_B | ADAPT);
        locked_segment(5, param(P_RUN + 22));
        check_mark(1, reset_seg(5, 2) + 1);
        core_cycles(200);
        check_bank(R_BANK_B, MEM_BANK + 16 * param(P_RUN + 23), "active bank B with the pruned term");

        // B's first covariance stays readable while the other buffer is built
        begin
            logic [31:0] status;
            logic [31:0] last;
            logic [31:0] data;
            bit          err;
            int          judged;
            status = 32'h0;
            while (status[2:0] != 3'd3 && cyc - upd_edge < UPDATE_LIMIT)
                rd(R_STATUS, status);
            judged = 0;
            foreach (cov_list[i]) begin
                wr(R_COV_SEL, 32'h100 | 32'(cov_list[i]));
                rd(R_STATUS, status);
                apb_read(R_COV_DATA0, data, err);
                rd(R_STATUS, last);
                if (status[2:0] == 3'd3 && last[2:0] == 3'd3) begin
                    judged++;
                    if (err)
                        fail($sformatf("B covariance entry %0d refused during the next B build", cov_list[i]));
                    else
                        expect_equal(data, mem[MEM_UPDATE + U_COV + 3 * cov_list[i]],
                                     $sformatf("B covariance entry %0d read during the next B build", cov_list[i]));
                end
            end
            if (judged == 0)
                fail("no B covariance read fell inside the second B build");
        end
        update_result(1, 0);
        wait_tx_done();
        sb_drain();
        foreach (cov_list[i])
            check_cov_entry(1, cov_list[i]);
        check_vectors(1);
        rd_expect(R_STATUS, 32'h0000_0010, 32'h0000_0018, "swap pending on B after the second update");
    endtask

    int cov_list [8] = '{0, 1, 19, 20, 209, 210, 211, 229};

    // ------------------------------------------------------------------------
    // Run: apb_rules
    // ------------------------------------------------------------------------

    task automatic rw_check(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask,
                            input logic [31:0] restore);
        wr(addr, value);
        rd_expect(addr, value, mask, $sformatf("read back of %03h", addr));
        wr(addr, restore);
    endtask

    task automatic ro_check(input logic [11:0] addr);
        logic [31:0] old_value;
        rd(addr, old_value);
        wr_refused(addr, ~old_value, "write of a read-only register");
        rd_expect(addr, old_value, 32'hFFFF_FFFF, "read-only register after a refused write");
    endtask

    logic [11:0] unmapped [12] = '{12'h034, 12'h038, 12'h03C, 12'h05C, 12'h06C, 12'h070,
                                   12'h0FC, 12'h300, 12'h4A0, 12'h7FC, 12'h800, 12'hFFC};

    task automatic run_apb_rules();
        logic [31:0] value;
        logic [31:0] status;
        int          guard;

        reset_all(100000, 100000, 100000);
        check_reset_values("after reset");

        // paddr[1:0] is ignored
        rd_expect(12'h001, ID_VALUE, 32'hFFFF_FFFF, "ID at offset 1");
        rd_expect(12'h003, ID_VALUE, 32'hFFFF_FFFF, "ID at offset 3");
        wr(R_GAIN_A | 12'h3, 32'h0123_4567);
        rd_expect(R_GAIN_A | 12'h2, 32'h0123_4567, 32'hFFFF_FFFF, "GAIN_A written at offset 3");
        wr(R_GAIN_A, 32'h4000);

        // Read and write registers
        rw_check(R_GAIN_A, 32'hA5A5_5A5A, 32'hFFFF_FFFF, 32'h4000);
        rw_check(R_GAIN_B, 32'h5A5A_A5A5, 32'hFFFF_FFFF, 32'h4000);
        rw_check(R_DELAY,  32'hFFFF_FFFF, 32'h01FF_01FF, 32'h0);
        rw_check(R_DELAY,  32'h0155_00AA, 32'h01FF_01FF, 32'h0);
        rw_check(R_LAMBDA, 32'hDEAD_BEEF, 32'hFFFF_FFFF, 32'h4_0000);
        rw_check(R_THRESH, 32'h8765_4321, 32'hFFFF_FFFF, 32'h10);
        rw_check(R_MU,     32'h0000_0006, 32'h0000_0007, 32'h1);
        rw_check(R_COV_SEL, 32'h0000_01E5, 32'h0000_01FF, 32'h0);
        rw_check(R_CAP_SEL, 32'h0000_037F, 32'h0000_037F, 32'h0);
        rw_check(R_VEC_SEL, 32'h0000_007B, 32'h0000_007F, 32'h0);
        ctrl_write(32'h0000_1F07);
        rd_expect(R_CTRL, 32'h0000_1F07, 32'h0000_1F07, "CTRL read back");
        ctrl_write(32'h0);
        wr(R_IRQ, 32'h0000_0303);
        rd_expect(R_IRQ, 32'h0000_0300, 32'h0000_0303, "IRQ enables with nothing pending");
        pclk_cycles(8);
        if (irq_seen !== 1'b0)
            fail("irq high with nothing pending");
        wr(R_IRQ, 32'h0);

        // Read-only, write-only and unmapped
        foreach (ro_list[i])
            ro_check(ro_list[i]);
        rd_refused(R_COMMAND, "read of COMMAND");
        foreach (unmapped[i]) begin
            rd_refused(unmapped[i], "read of an unmapped address");
            wr_refused(unmapped[i], 32'hFFFF_FFFF, "write of an unmapped address");
        end
        wr_refused(R_SHADOW_A + 12'h40, 32'h4000, "write of shadow A slot 8");
        wr_refused(R_SHADOW_B + 12'h7C, 32'h1, "write of shadow B slot 15");
        check_reset_values("after refused accesses");

        // Shadow banks and COMMAND while idle and while a swap is pending
        write_bank(0, 1);
        check_bank(R_SHADOW_A, MEM_BANK + 16, "shadow A");
        write_bank(1, 2);
        check_bank(R_SHADOW_B, MEM_BANK + 32, "shadow B");
        check_bank(R_BANK_A, MEM_BANK, "active bank A before a swap");
        command_swap(1'b1, 1'b0, 1, 0);
        rd_expect(R_STATUS, 32'h8, 32'hFFFF_FFFF, "STATUS with swap A pending");
        wr_refused(R_COMMAND, 32'h1, "COMMAND naming A with swap A pending");
        wr_refused(R_COMMAND, 32'h3, "COMMAND naming A and B with swap A pending");
        wr_refused(R_SHADOW_A, 32'h0, "shadow A write with swap A pending");
        wr(R_SHADOW_B, mem[MEM_BANK + 32]);
        command_swap(1'b0, 1'b1, 0, 1);
        rd_expect(R_STATUS, 32'h18, 32'hFFFF_FFFF, "STATUS with both swaps pending");
        wr_refused(R_SHADOW_B + 12'h8, 32'h0, "shadow B write with swap B pending");
        trigger();
        core_cycles(40);
        rd_expect(R_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after the swaps of two drained branches");
        check_bank(R_BANK_A, MEM_BANK + 16, "active bank A after the swap");
        check_bank(R_BANK_B, MEM_BANK + 32, "active bank B after the swap");
        check_bank(R_SHADOW_A, MEM_BANK + 16, "shadow A kept after the swap");

        // Covariance entries past 229 and vector words past 59
        wr(R_COV_SEL, 32'd229);
        rd(R_COV_DATA0, value);
        wr(R_COV_SEL, 32'd230);
        rd_refused(R_COV_DATA0, "covariance entry 230");
        wr(R_COV_SEL, 32'h1FF);
        rd_refused(R_COV_DATA2, "covariance entry 255 of B");
        wr(R_VEC_SEL, 32'd59);
        rd(R_VEC_DATA1, value);
        wr(R_VEC_SEL, 32'd60);
        rd_refused(R_VEC_DATA0, "vector word 60");
        wr(R_VEC_SEL, 32'h7F);
        rd_refused(R_VEC_DATA1, "vector word 63 of u_vec_1");

        ctrl_write(EN_A | EN_B);
        locked_segment(0, 0);
        wait_tx_done();
        sb_drain();

        // Interrupt masked, then enabled, then cleared
        irq_enables  = 0;
        irq_must_low = 1'b1;
        ctrl_write(32'h0);
        ctrl_write(EN_A | EN_B | ADAPT);
        guard = trig_total;
        locked_segment(1, reset_seg(1, 0) + reset_seg(1, 1));
        wait_trigger(guard + 1);
        guard = 0;
        status = 32'h1;
        while (status[2:0] != 3'd0 && guard < 400) begin
            rd(R_STATUS, status);
            guard++;
        end
        expect_equal(32'(status[10:8]), 32'(CODE_TAG_CHANGE), "LAST_CODE after a tag change");
        rd_expect(R_IRQ, 32'h2, 32'hFFFF_FFFF, "IRQ with ABORT pending and masked");
        irq_must_low = 1'b0;
        aborted_count++;
        upd_running = 1'b0;
        wr(R_IRQ, ABORT_EN);
        pclk_cycles(8);
        if (irq_seen !== 1'b1)
            fail("irq low with ABORT pending and enabled");
        wr(R_IRQ, ABORT_EN | 32'h1);
        pclk_cycles(8);
        rd_expect(R_IRQ, ABORT_EN | 32'h2, 32'hFFFF_FFFF, "IRQ after clearing DONE only");
        if (irq_seen !== 1'b1)
            fail("irq fell when DONE was cleared");
        wr(R_IRQ, ABORT_EN | 32'h2);
        pclk_cycles(8);
        rd_expect(R_IRQ, ABORT_EN, 32'hFFFF_FFFF, "IRQ after clearing ABORT");
        if (irq_seen !== 1'b0)
            fail("irq high after ABORT was cleared");
        rd_expect(R_COUNT, 32'h0001_0000, 32'hFFFF_FFFF, "COUNT after one abort");
        wait_tx_done();
        sb_drain();

        // Refusals while a capture waits for a silent ORx
        irq_enables = DONE_EN | ABORT_EN;
        wr(R_IRQ, irq_enables);
        trigger();
        rd_expect(R_STATUS, 32'h1, 32'h7, "capture phase");
        wr(R_CAP_SEL, 32'h200);
        rd_refused(R_CAP_DATA0, "capture read during the capture");
        rd_refused(R_CAP_DATA1, "capture read during the capture");
        wr_refused(R_SHADOW_A, 32'h0, "shadow A write during an update");
        wr_refused(R_SHADOW_B + 12'h4, 32'h3, "shadow B write during an update");
        wr_refused(R_COMMAND, 32'h2, "COMMAND during an update");
        wr(R_VEC_SEL, 32'h45);
        rd(R_VEC_DATA0, value);
        wr(R_COV_SEL, 32'h100);
        rd(R_COV_DATA2, value);
        wr(R_GAIN_B, 32'h2000);
        rd_expect(R_GAIN_B, 32'h2000, 32'hFFFF_FFFF, "GAIN_B written during an update");
        check_bank(R_SHADOW_A, MEM_BANK + 16, "shadow A after refused writes");
        expect_abort(CODE_CAP_TIMEOUT, 12000);

        // Force bits change nothing seen at the ports, and the covariance reads
        ctrl_write(32'h0);
        ctrl_write(EN_A | EN_B | FORCE_ALL);
        locked_segment(2, 0);
        wait_tx_done();
        sb_drain();
        check_bank(R_BANK_B, MEM_BANK + 32, "active bank B after the swap");
        wr(R_COV_SEL, 32'h0);
        rd(R_COV_DATA0, value);
        ctrl_write(FORCE_ALL);
        rd_expect(R_CTRL, FORCE_ALL, 32'hFFFF_FFFF, "CTRL with force bits only");
        ctrl_write(32'h0);

        apb_in_a_row();
    endtask

    // Transfers in a row, first with psel held high from one transfer into
    // the next, then with one idle cycle between them
    task automatic apb_in_a_row();
        logic [31:0] base;
        logic [31:0] shadow_word;
        logic [11:0] shadow_slot;

        shadow_slot = R_SHADOW_B + 12'h8;
        shadow_word = mem[MEM_BANK + 32 + 2];
        for (int idle = 0; idle < 2; idle++) begin
            base = idle ? 32'h0F0F_0000 : 32'hC3C3_0000;
            burst_add(1'b1, R_GAIN_A,    base | 32'h1111,    idle, 1'b0, 32'h0,         5, 7);
            burst_add(1'b0, R_GAIN_A,    base | 32'h1111,    idle, 1'b0, 32'hFFFF_FFFF, 5, 7);
            burst_add(1'b1, R_GAIN_B,    base | 32'h2222,    idle, 1'b0, 32'h0,         5, 7);
            burst_add(1'b1, R_LAMBDA,    base | 32'h3333,    idle, 1'b0, 32'h0,         5, 7);
            burst_add(1'b0, R_GAIN_B,    base | 32'h2222,    idle, 1'b0, 32'hFFFF_FFFF, 5, 7);
            burst_add(1'b0, R_LAMBDA,    base | 32'h3333,    idle, 1'b0, 32'hFFFF_FFFF, 5, 7);
            burst_add(1'b0, R_ID,        ID_VALUE,           idle, 1'b0, 32'hFFFF_FFFF, 5, 7);
            burst_add(1'b0, 12'h034,     32'h0,              idle, 1'b1, 32'h0,         5, 7);
            burst_add(1'b1, R_ID,        32'hFFFF_FFFF,      idle, 1'b1, 32'h0,         5, 7);
            burst_add(1'b0, R_GAIN_A,    base | 32'h1111,    idle, 1'b0, 32'hFFFF_FFFF, 5, 7);
            burst_add(1'b1, shadow_slot, base | 32'h4444,    idle, 1'b0, 32'h0,         5, 7);
            burst_add(1'b0, shadow_slot, base | 32'h4444,    idle, 1'b0, 32'hFFFF_FFFF, 5, 7);
            burst_add(1'b0, R_BANK_A,    mem[MEM_BANK + 16], idle, 1'b0, 32'hFFFF_FFFF, 5, 7);
            burst_add(1'b1, shadow_slot, shadow_word,        idle, 1'b0, 32'h0,         5, 7);
            burst_add(1'b0, shadow_slot, shadow_word,        idle, 1'b0, 32'hFFFF_FFFF, 5, 7);
            burst_run(idle ? "idle cycle between transfers" : "psel held high");
        end
        check_bank(R_SHADOW_B, MEM_BANK + 32, "shadow B after transfers in a row");

        // The APB side refuses every access by itself while the core is in
        // reset, with no wait state
        sb_core_reset_start();
        rst_core_n  = 1'b0;
        irq_enables = 0;
        pclk_cycles(4);
        for (int idle = 0; idle < 2; idle++) begin
            burst_add(1'b0, R_ID,     32'h0,         idle, 1'b1, 32'h0, 2, 2);
            burst_add(1'b1, R_GAIN_A, 32'h1234_5678, idle, 1'b1, 32'h0, 2, 2);
            burst_add(1'b0, R_GAIN_A, 32'h0,         idle, 1'b1, 32'h0, 2, 2);
            burst_add(1'b1, 12'h034,  32'h1,         idle, 1'b1, 32'h0, 2, 2);
            burst_run(idle ? "core in reset, idle cycle between transfers" : "core in reset, psel held high");
        end
        rst_core_n = 1'b1;
        sb_core_reset_end();
        in_core_reset = 1'b0;
        pclk_cycles(6);
        burst_add(1'b0, R_ID,        ID_VALUE,          1'b0, 1'b0, 32'hFFFF_FFFF, 5, 7);
        burst_add(1'b0, R_GAIN_A,    32'h4000,          1'b0, 1'b0, 32'hFFFF_FFFF, 5, 7);
        burst_add(1'b0, shadow_slot, mem[MEM_BANK + 2], 1'b0, 1'b0, 32'hFFFF_FFFF, 5, 7);
        burst_run("after the core reset, psel held high");
    endtask

    logic [11:0] ro_list [14] = '{R_ID, R_STATUS, R_UPD_CYCLES, R_COUNT, R_COV_DATA0, R_COV_DATA1,
                                  R_COV_DATA2, R_CAP_DATA0, R_CAP_DATA1, R_VEC_DATA0, R_VEC_DATA1,
                                  R_BANK_A, R_BANK_B + 12'h1C, R_BANK_A + 12'h3C};

    // ------------------------------------------------------------------------
    // Run: first_update_random
    // ------------------------------------------------------------------------

    task automatic run_first_update_random();
        reset_all(100000, 100000, 100000);
        configure(EN_A | EN_B, DONE_EN | ABORT_EN);
        write_bank(0, 1);
        command_swap(1'b1, 1'b0, 1, 0);
        trigger();

        // First update after power-up, with bank X live
        ctrl_write(EN_A | EN_B | ADAPT);
        stream_locked(0, param(P_RUN + 1), 1'b1, 1'b1, 0, param(P_RUN + 2), param(P_RUN + 0) - 1);
        check_mark(0, param(P_RUN + 0));
        update_result(0, 0);
        wait_tx_done();
        sb_drain();

        // rst_core_n in service, then an update from the identity bank
        ctrl_write(32'h0);
        ctrl_write(EN_A | EN_B);
        stream_locked(param(P_RUN + 3), 290, 1'b1, 1'b1, 0, 0, -1);
        wait_tx_index(0, param(P_RUN + 3) + 150);
        core_reset(40000);
        wait_tx_done();
        sb_drain();
        check_bank(R_BANK_A, MEM_BANK, "active bank A after rst_core_n");
        configure(EN_A | EN_B | ADAPT, DONE_EN | ABORT_EN);
        stream_locked(param(P_RUN + 4), param(P_RUN + 6) - param(P_RUN + 4), 1'b1, 1'b1,
                      param(P_RUN + 4), param(P_RUN + 7), param(P_RUN + 5) - 1);
        check_mark(0, param(P_RUN + 5));
        update_result(1, 0);
        wait_tx_done();
        sb_drain();
    endtask

    // ------------------------------------------------------------------------
    // Run: blank_capture
    // ------------------------------------------------------------------------

    // The lag is not defined by a mostly blank block, so the case holds the
    // model result for each ORx start from two early to two late
    task automatic run_blank_capture();
        logic [31:0] irq_reg;
        int          first;
        int          u;
        int          code;
        int          lag_field;

        reset_all(100000, 100000, 100000);
        configure(EN_A | EN_B | ADAPT, DONE_EN | ABORT_EN);
        stream_locked(0, param(P_RUN + 1), 1'b1, 1'b1, 0, param(P_RUN + 2), param(P_RUN + 0) - 1);
        check_mark(0, param(P_RUN + 0));
        wait_update(UPDATE_LIMIT + 8000, irq_reg);
        wait_tx_done();
        sb_drain();

        slip_block(0, u);
        if (u < 0)
            return;
        first = u;
        finish_update(u, irq_reg, 1, code, lag_field);
        if (upd_word(u, U_CODE) == CODE_OK) begin
            check_shadow(u);
            check_capture(u, lag_field);
        end else begin
            check_bank(R_SHADOW_A, MEM_BANK, "shadow A after an aborted update");
            rd_expect(R_STATUS, 32'h0, 32'h18, "no swap pending after an aborted update");
        end
        foreach (cov_list[i])
            check_cov_entry(u, cov_list[i]);

        // An empty capture aborts with DENOM before the first iteration and
        // leaves the shadow bank as it was
        u = param(P_RUN + 7);
        stream_locked(param(P_RUN + 3), param(P_RUN + 5) - param(P_RUN + 3), 1'b1, 1'b1,
                      param(P_RUN + 3), param(P_RUN + 6), param(P_RUN + 4) - 1);
        check_mark(1, param(P_RUN + 4));
        wait_update(UPDATE_LIMIT + 8000, irq_reg);
        wait_tx_done();
        sb_drain();
        finish_update(u, irq_reg, 0, code, lag_field);
        if (upd_word(first, U_CODE) == CODE_OK)
            check_shadow(first);
        else
            check_bank(R_SHADOW_A, MEM_BANK, "shadow A after two aborted updates");
        check_vectors(u);
    endtask

    // Block of a per-start result, picked by the first two ORx samples of
    // branch A's capture
    task automatic slip_block(input int first_block, output int u);
        logic [31:0] y0;
        logic [31:0] y1;
        longint      j_nominal;
        u = -1;
        wr(R_CAP_SEL, 32'h200);
        rd(R_CAP_DATA0, y0);
        rd(R_CAP_DATA1, y1);
        for (int slip = -2; slip <= 2; slip++) begin
            j_nominal = longint'(upd_word(first_block + slip + 2, U_J_NOM));
            if (mem[MEM_ORX + orx_index(j_nominal)] == y0 && mem[MEM_ORX + orx_index(j_nominal + 1)] == y1)
                u = first_block + slip + 2;
        end
        if (u < 0)
            fail($sformatf("ORx capture starts with %08h %08h, more than two samples from nominal", y0, y1));
        else
            note($sformatf("ORx block %0d samples from nominal", u - first_block - 2));
    endtask

    // ------------------------------------------------------------------------
    // Run: solver_codes
    // ------------------------------------------------------------------------

    task automatic run_solver_codes();
        logic [31:0] irq_reg;
        int          u;
        int          code;
        int          lag_field;

        reset_all(100000, 100000, 100000);
        configure(EN_A | EN_B | ADAPT, DONE_EN | ABORT_EN);
        for (int slot = 0; slot < 4; slot++) begin
            wr(R_GAIN_A, param(P_RUN + 16 + 4 * slot));
            wr(R_LAMBDA, param(P_RUN + 17 + 4 * slot));
            wr(R_THRESH, param(P_RUN + 18 + 4 * slot));
            wr(R_MU,     param(P_RUN + 19 + 4 * slot));
            locked_segment(slot, param(P_RUN + 40 + slot));
            check_mark(0, reset_seg(slot, 2) + 1);
            wait_update(UPDATE_LIMIT + 8000, irq_reg);
            wait_tx_done();
            sb_drain();
            u = param(P_RUN + 32 + slot);
            if (param(P_RUN + 36 + slot) != 0)
                slip_block(u, u);
            if (u >= 0) begin
                finish_update(u, irq_reg, 0, code, lag_field);
                check_bank(R_SHADOW_A, MEM_BANK, "shadow A after a solver abort");
                rd_expect(R_STATUS, 32'h0, 32'h18, "no swap pending after a solver abort");
                foreach (cov_list[i])
                    check_cov_entry(u, cov_list[i]);
                check_vectors(u);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Run: phase_sweep
    // ------------------------------------------------------------------------

    // TX moves two clk_core cycles later against clk_orx at each point, and
    // clk_orx shifts by a quarter cycle, so four points cover more than one
    // ORx sample period and the ORx block must slip at least once
    task automatic run_phase_sweep();
        int lags [4];
        for (int point = 0; point < 4; point++) begin
            if (point == 0) begin
                reset_all(100000, 100000, 100000);
            end else begin
                orx_shift = 222;
                core_reset(40000);
            end
            configure(EN_A | EN_B | ADAPT, DONE_EN | ABORT_EN);
            sched_extra = 2 * point;
            play_segment(0, 0, param(P_RUN + 32));
            check_mark(0, param(P_RUN + 33));
            update_result(0, 0);
            lags[point] = last_lag;
            wait_tx_done();
            sb_drain();
            check_cov_entry(0, 0);
            check_cov_entry(0, 1);
            check_cov_entry(0, 20);
            for (int entry = 210; entry < 230; entry++)
                check_cov_entry(0, entry);
        end
        note($sformatf("lags chosen %0d %0d %0d %0d", lags[0], lags[1], lags[2], lags[3]));
        if (lags[0] == lags[1] && lags[1] == lags[2] && lags[2] == lags[3])
            fail("the ORx block never slipped against TX over the sweep");
    endtask

    // ------------------------------------------------------------------------
    // Run: phase_end
    // ------------------------------------------------------------------------

    localparam int END_DENSE   = 2;
    localparam int END_UPDATES = 12;

    // Core edge count at the pclk edge that ends the setup phase of the
    // last access, where the slave samples apb_psel
    longint access_taken = -1;
    bit     psel_seen    = 1'b0;
    bit     psel_rose    = 1'b0;

    always @(posedge pclk) begin
        if (psel_rose)
            access_taken = cyc;
        psel_rose = 1'b0;
    end

    always @(negedge pclk) begin
        psel_rose = apb_psel === 1'b1 && !psel_seen;
        psel_seen = apb_psel === 1'b1;
    end

    function automatic longint now_ps();
        return longint'($realtime / 1ps);
    endfunction

    // Sweep state, reads keyed by their sampling edge from E
    int     end_phase [longint];
    longint end_cycles = -1;
    longint end_quiet  = 0;
    int     end_count  = 0;
    string  end_what   = "";

    // One update. With target >= 0, the slave takes one STATUS read exactly
    // target clk_core cycles after edge E: the bench computes that pclk edge
    // from the clock periods and places E before it. The setup edge, 11 or
    // 12 clk_core cycles earlier by the phase of the two clocks, is no exact
    // measure. Without a target STATUS is read back to back from the trigger
    // to the end, else only from end_quiet on.
    task automatic end_repeat(input int want, input longint target);
        logic [31:0] status;
        longint      t_pclk;
        longint      t_core;
        longint      c_core;
        longint      p_base;
        longint      n;
        longint      placed;
        longint      e;
        longint      offset;
        int          phase;
        int          highest;
        int          reads;
        bit          swept;

        // Swept pclk edge first, then E before it
        @(pclk_edge);
        t_pclk = now_ps();
        p_base = pcyc;
        @(core_edge);
        t_core = now_ps();
        c_core = cyc;
        n      = target < 0 ? 0 : target * core_ps / pclk_ps;
        placed = c_core + 40;
        if (target >= 0) begin
            do begin
                n++;
                placed = c_core + (t_pclk + n * pclk_ps - t_core) / core_ps;
            end while (placed - target < c_core + 40);
        end
        e = target < 0 ? placed : placed - target;

        // TX moves to three cycles either side of E, which keeps the marked
        // pair clear of the swap boundary
        pace_due = e - 3;
        while (cyc < e - 2)
            @(core_edge);
        trig_raise_at = e - 1;
        end_count++;

        while (cyc < e + 8)
            @(core_edge);
        highest = 0;
        phase   = -1;
        reads   = 0;
        swept   = target < 0;
        while (phase != 0 && reads < 1000) begin
            if (target >= 0 && reads > 0 && cyc < e + end_quiet)
                core_cycles(int'(e + end_quiet - cyc));
            if (!swept && pcyc + 12 > p_base + n) begin
                while (pcyc < p_base + n - 2)
                    @(pclk_edge);
                #(1ns);
                swept = 1'b1;
                rd(R_STATUS, status);
                if (access_taken != placed)
                    fail($sformatf("bench plan: swept read taken at cycle %0d, planned for %0d", access_taken, placed));
            end else begin
                rd(R_STATUS, status);
            end
            reads++;
            offset = access_taken - e;
            phase  = int'(status[2:0]);
            if (end_phase.exists(offset) && end_phase[offset] != phase)
                fail($sformatf("%s %0d: PHASE %0d %0d cycles after edge E, %0d there in an earlier update",
                               end_what, end_count, phase, offset, end_phase[offset]));
            end_phase[offset] = phase;
            if (phase != 0 && phase < highest)
                fail($sformatf("%s %0d: STATUS.PHASE went from %0d to %0d, read %0d cycles after edge E",
                               end_what, end_count, highest, phase, offset));
            if (phase > highest)
                highest = phase;
        end
        if (phase != 0)
            fail($sformatf("%s %0d still running after %0d STATUS reads", end_what, end_count, reads));
        end_result(want);
    endtask

    // Status, counters and interrupt of one update of a sweep
    task automatic end_result(input int want);
        logic [31:0] irq_reg;
        logic [31:0] status;
        logic [31:0] value;
        wait_update(400, irq_reg);
        rd(R_STATUS, status);
        if (int'(status[10:8]) != want)
            fail($sformatf("%s %0d: LAST_CODE %0d, expected %0d", end_what, end_count, status[10:8], want));
        expect_equal(32'(status[16:12]), 32'h0, $sformatf("%s %0d LAST_ITER", end_what, end_count));
        if (want == CODE_OK) begin
            expect_equal(irq_reg & 32'h3, 32'h1, $sformatf("%s %0d IRQ", end_what, end_count));
            expect_equal(32'(status[3]), 32'h1, $sformatf("%s %0d SWAP_PEND_A", end_what, end_count));
            loaded_count++;
            swap_pend[0]   = 1'b1;
            swap_column[0] = param(P_RUN + 0);
        end else begin
            expect_equal(irq_reg & 32'h3, 32'h2, $sformatf("%s %0d IRQ", end_what, end_count));
            aborted_count++;
        end
        rd_expect(R_COUNT, {16'(aborted_count), 16'(loaded_count)}, 32'hFFFF_FFFF, "COUNT");

        // The sweep places its reads by E alone, so the end must not move
        rd(R_UPD_CYCLES, value);
        if (end_cycles >= 0 && longint'(value) != end_cycles)
            fail($sformatf("%s %0d: UPD_CYCLES %0d, the sweep assumes %0d", end_what, end_count, value, end_cycles));
        end_cycles = longint'(value);

        upd_running = 1'b0;
        wr(R_IRQ, irq_enables | 32'h3);
        pclk_cycles(8);
        if (irq_seen !== 1'b0)
            fail("irq still high after IRQ was cleared");
    endtask

    // Follow one update, then halve the gap between the last read before the
    // end and the first after it, and read in each of the last cycles before
    // it. The updates are alike, so their reads together give one PHASE
    // sequence, which must not step back either. Where UPD_CYCLES also
    // counts an abort, the end of another sweep moved by the difference in
    // UPD_CYCLES gives a first read within a cycle or two of the end.
    task automatic end_sweep(input int want, input string what, input longint other_ended,
                             input longint other_cycles, output longint ended, output longint cycles);
        longint running;
        longint hint;
        longint target;
        longint highest_at;
        int     highest;
        int     updates;
        int     back;

        end_phase.delete();
        end_cycles = -1;
        end_quiet  = 0;
        end_count  = 0;
        end_what   = what;
        end_repeat(want, -1);
        foreach (end_phase[offset])
            if (end_phase[offset] == 4 && end_quiet == 0)
                end_quiet = offset - 200;
        hint = other_ended < 0 ? -1 : other_ended + end_cycles - other_cycles;

        for (updates = 1; updates <= END_UPDATES; updates++) begin
            running = -1;
            ended   = -1;
            foreach (end_phase[offset]) begin
                if (end_phase[offset] != 0)
                    running = offset;
                else if (ended < 0)
                    ended = offset;
            end
            if (running < 0 || ended < 0 || running > ended) begin
                fail($sformatf("%s: a read %0d cycles after edge E shows the end, one %0d cycles after it a running update",
                               what, ended, running));
                return;
            end
            target = -1;
            if (hint > running && hint < ended)
                target = hint;
            else if (hint >= 0 && running >= hint && running < hint + 2 && ended - running > 1)
                target = running + 1;
            else if (hint >= 0 && ended <= hint && ended > hint - 2 && ended - running > 1)
                target = ended - 1;
            else if (ended - running > 1)
                target = (running + ended) / 2;
            else
                for (int d = END_DENSE; d >= 1; d--)
                    if (!end_phase.exists(ended - d))
                        target = ended - d;
            if (target < 0)
                break;
            if (updates == END_UPDATES) begin
                fail($sformatf("%s: the sweep did not close in %0d updates", what, END_UPDATES));
                return;
            end
            end_repeat(want, target);
        end
        cycles = end_cycles;
        note($sformatf("%s: PHASE 0 from the read %0d cycles after edge E, read in each of the %0d cycles before, %0d updates, UPD_CYCLES %0d",
                       what, ended, END_DENSE, updates, cycles));

        highest    = 0;
        highest_at = 0;
        back       = 0;
        foreach (end_phase[offset]) begin
            if (end_phase[offset] != 0 && end_phase[offset] < highest) begin
                back++;
                if (back == 1)
                    fail($sformatf("%s: PHASE %0d %0d cycles after edge E, %0d at %0d cycles", what,
                                   end_phase[offset], offset, highest, highest_at));
            end else if (end_phase[offset] > highest) begin
                highest    = end_phase[offset];
                highest_at = offset;
            end
        end
        if (back > 1)
            fail($sformatf("%s: %0d reads show PHASE lower than an earlier one", what, back));
    endtask

    task automatic run_phase_end();
        longint ended;
        longint cycles;

        reset_all(100000, 100000, 100000);
        configure(EN_A | EN_B | ADAPT, DONE_EN | ABORT_EN);

        // TX every six cycles, so the TX capture ends after the ORx capture
        // and each update lasts the same number of clk_core cycles
        tx_pace = 6;
        stream_locked(0, -1, 1'b1, 1'b1, 0, -1, -1);
        core_cycles(40);

        // Loads from the identity bank
        end_sweep(CODE_OK, "load", -1, 0, ended, cycles);

        // Term 0 named twice: every update aborts with COEF_RANGE
        ctrl_write(EN_A | EN_B);
        trigger();
        core_cycles(40);
        write_bank(0, param(P_RUN + 1));
        command_swap(1'b1, 1'b0, param(P_RUN + 2), 0);
        ctrl_write(EN_A | EN_B | ADAPT);
        end_sweep(CODE_COEF_RANGE, "COEF_RANGE abort", ended, cycles, ended, cycles);

        tx_halt();
        stream_stop();
        tx_pace = 0;
        sb_drain();
        check_bank(R_BANK_A, MEM_BANK + 16 * param(P_RUN + 1), "active bank A after the aborts");
        check_bank(R_SHADOW_A, MEM_BANK + 16 * param(P_RUN + 1), "shadow A after the aborts");
    endtask

    // ------------------------------------------------------------------------
    // Run: orx_stop
    // ------------------------------------------------------------------------

    localparam int STOP_CAPTURES = 2;
    localparam int STOP_RESUME   = 650;

    logic [63:0] stop_words [2][128];

    // u_orx_b through CAP_DATA0 and CAP_DATA1. A read refused just after
    // the abort is tried again.
    task automatic read_orx_b(input int pass);
        logic [31:0] data;
        bit          err;
        int          tries;
        int          refused;
        refused = 0;
        for (int w = 0; w < 128; w++) begin
            wr(R_CAP_SEL, 32'h300 | 32'(w));
            for (int part = 0; part < 2; part++) begin
                tries = 0;
                do begin
                    apb_read(part == 0 ? R_CAP_DATA0 : R_CAP_DATA1, data, err);
                    if (err) begin
                        refused++;
                        tries++;
                        pclk_cycles(4);
                    end
                end while (err && tries < 50);
                if (err)
                    fail($sformatf("u_orx_b word %0d refused %0d times", w, tries));
                stop_words[pass][w][32 * part +: 32] = data;
            end
        end
        if (refused > 0)
            note($sformatf("%0d capture reads refused and tried again", refused));
    endtask

    task automatic run_orx_stop();
        int tag_at;
        int count;
        int resume;
        int changed;

        reset_all(100000, 100000, 100000);
        configure(EN_A | EN_B | ADAPT, DONE_EN | ABORT_EN);
        tx_pace = 4;
        stream_locked(0, -1, 1'b1, 1'b1, 0, 0, -1);

        for (int slot = 0; slot < STOP_CAPTURES; slot++) begin
            tag_at = param(P_RUN + 3 * slot);
            count  = param(P_RUN + 3 * slot + 1);
            resume = param(P_RUN + 3 * slot + 2);

            // Tag B after the arm, then count samples, then silence
            trigger();
            orx_cycles(16);
            orx_only(tag_at, tag_at + 1 + count);
            expect_abort(CODE_CAP_TIMEOUT, 12000);

            read_orx_b(0);
            for (int w = 0; w < count / 2; w++)
                expect_equal(stop_words[0][w], {mem[MEM_ORX + tag_at + 2 + 2 * w], mem[MEM_ORX + tag_at + 1 + 2 * w]},
                             $sformatf("u_orx_b word %0d after %0d samples", w, count));

            // The same tag again after the abort
            orx_only(resume, resume + STOP_RESUME);
            orx_cycles(STOP_RESUME + 8);
            rd_expect(R_STATUS, 32'h0000_0700, 32'h0000_0707, "STATUS after ORx samples outside a capture");
            if (irq_seen !== 1'b0)
                fail("irq after ORx samples outside a capture");

            read_orx_b(1);
            changed = 0;
            for (int w = 0; w < 128; w++) begin
                if (stop_words[1][w] !== stop_words[0][w]) begin
                    changed++;
                    if (changed <= 3)
                        fail($sformatf("u_orx_b word %0d changed from %016h to %016h after the abort (stream stopped after %0d samples)",
                                       w, stop_words[0][w], stop_words[1][w], count));
                end
            end
            if (changed > 3)
                fail($sformatf("%0d words of u_orx_b changed after the abort (stream stopped after %0d samples)", changed, count));
        end

        tx_halt();
        tx_pace = 0;
        sb_drain();
    endtask

    // Each run is a process of its own, which keeps the generated code of
    // every process small enough to compile quickly
    bit    run_start  = 1'b0;
    bit    run_done   = 1'b0;
    bit    then_start = 1'b0;
    string then_name  = "";

    initial begin
        wait (run_start);
        if (test_name == "workload") begin
            run_workload();
            run_done = 1'b1;
        end
    end

    initial begin
        wait (run_start);
        if (test_name == "update") begin
            run_update();
            run_done = 1'b1;
        end
    end

    initial begin
        wait (run_start);
        if (test_name == "resets_alone") begin
            run_resets_alone();
            run_done = 1'b1;
        end
    end

    initial begin
        wait (run_start);
        if (test_name == "resets_together") begin
            run_resets_together();
            run_done = 1'b1;
        end
    end

    initial begin
        wait (run_start);
        if (test_name == "branch_gating") begin
            run_branch_gating();
            run_done = 1'b1;
        end
    end

    initial begin
        wait (run_start);
        if (test_name == "pairing") begin
            run_pairing();
            run_done = 1'b1;
        end
    end

    initial begin
        wait (run_start);
        if (test_name == "orx_cases") begin
            run_orx_cases();
            run_done = 1'b1;
        end
    end

    initial begin
        wait (run_start);
        if (test_name == "apb_rules") begin
            run_apb_rules();
            run_done = 1'b1;
        end
    end

    initial begin
        wait (run_start);
        if (test_name == "first_update_random") begin
            run_first_update_random();
            run_done = 1'b1;
        end
    end

    initial begin
        wait (run_start);
        if (test_name == "blank_capture") begin
            run_blank_capture();
            run_done = 1'b1;
        end
    end

    initial begin
        wait (run_start);
        if (test_name == "solver_codes") begin
            run_solver_codes();
            run_done = 1'b1;
        end
    end

    initial begin
        wait (run_start);
        if (test_name == "phase_sweep") begin
            run_phase_sweep();
            run_done = 1'b1;
        end
    end

    // Second test of a run, from +then
    initial begin
        wait (run_start);
        if (test_name != "phase_end")
            wait (then_start);
        if (test_name == "phase_end") begin
            run_phase_end();
            run_done = 1'b1;
        end
    end

    initial begin
        wait (run_start);
        if (test_name != "orx_stop")
            wait (then_start);
        if (test_name == "orx_stop") begin
            run_orx_stop();
            run_done = 1'b1;
        end
    end

    function automatic bit known_test(input string name);
        return name inside {"workload", "update", "resets_alone", "resets_together", "branch_gating", "pairing",
                            "orx_cases", "apb_rules", "first_update_random", "blank_capture", "phase_sweep",
                            "solver_codes", "phase_end", "orx_stop"};
    endfunction

    initial begin
        wait (run_start);
        #(1ps);
        if (!known_test(test_name) || (then_name != "" && !known_test(then_name))) begin
            fail($sformatf("unknown test %s", known_test(test_name) ? then_name : test_name));
            then_name = "";
            run_done  = 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------------

    real    period_ns;
    longint watchdog_ns = 2000000;

    initial begin
        int value;

        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("then=%s", then_name))
            then_name = "";
        if ($value$plusargs("period_ns=%f", period_ns))
            core_ps = even_ps(period_ns);
        if ($value$plusargs("orx_ps=%d", value))
            orx_ps = value + value % 2;
        if ($value$plusargs("pclk_ps=%d", value))
            pclk_ps = value + value % 2;
        if ($value$plusargs("watchdog_ns=%d", value))
            watchdog_ns = value;
        case (test_name)
            "pairing":       orx_ps = 5 * core_ps;
            "branch_gating": begin
                orx_ps  = 5 * core_ps;
                pclk_ps = 12 * core_ps;
            end
            default:         ;
        endcase

        load_case();
        clocks_on = 1'b1;

        run_start = 1'b1;
        wait (run_done);

        // Second test on the same clocks
        if (then_name != "") begin
            test_name = then_name;
            run_done  = 1'b0;
            foreach (mem[i])
                mem[i] = 32'h0;
            load_case();
            then_start = 1'b1;
            wait (run_done);
        end
        finish_run();
    end

    task automatic load_case();
        string path;
        path = {"tests/cases/", test_name, ".mem"};
        $readmemh(path, mem);
        if (mem[MEM_PARAM + P_MAGIC] !== 32'hD9D0_C0DE) begin
            $display("ERROR  case file %s missing or unreadable", path);
            $display("BENCH FAIL  no case file");
            $finish;
        end
        $display("NOTE   test %s  clk_core %0d ps  clk_orx %0d ps  pclk %0d ps", test_name, core_ps, orx_ps, pclk_ps);
    endtask

    initial begin
        #(1ns);
        wait (clocks_on);
        #(watchdog_ns * 1ns);
        fail($sformatf("watchdog after %0d ns", watchdog_ns));
        finish_run();
    end

    task automatic finish_run();
        real rate;
        real rate_b;
        core_cycles(4);
        if (sb_checked[0] + sb_checked[1] > 0)
            $display("FIGURE tx_latency_cycles %0d", lat_max);
        if (figure_rate) begin
            rate   = tp_count[0] > 1 ? real'(tp_last[0] - tp_first[0]) / real'(tp_count[0] - 1) : 1.0e9;
            rate_b = tp_count[1] > 1 ? real'(tp_last[1] - tp_first[1]) / real'(tp_count[1] - 1) : 1.0e9;
            if (rate_b > rate)
                rate = rate_b;
            $display("FIGURE tx_cycles_per_sample %0.3f", rate);
            if (rate > 4.0)
                fail($sformatf("throughput %0.3f cycles per sample, limit 4", rate));
        end
        if (upd_cycles_max >= 0) begin
            $display("FIGURE update_cycles %0d", upd_cycles_max);
            if (upd_cycles_max > UPDATE_LIMIT)
                fail($sformatf("update took %0d cycles, limit %0d", upd_cycles_max, UPDATE_LIMIT));
        end
        $display("NOTE   samples checked A %0d B %0d", sb_checked[0], sb_checked[1]);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL  %0d errors", errors);
        $finish;
    endtask

endmodule
