// ============================================================================
// dpd_orx_capture.v  ORx port registers and 256-sample capture
// ============================================================================

module dpd_orx_capture (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        core_rst_n,

    input  wire [31:0] orx_data,
    input  wire        orx_valid,
    input  wire        orx_branch,

    input  wire        arm_toggle,
    input  wire        stop_toggle,
    input  wire [8:0]  delay_a,
    input  wire [8:0]  delay_b,
    output wire        done_toggle,
    output wire        done_tag,
    output wire        done_tag_error,

    output wire        wen_a,
    output wire        wen_b,
    output wire [6:0]  waddr,
    output wire [63:0] wdata
);

    localparam [1:0] ST_IDLE   = 2'd0;
    localparam [1:0] ST_FIRST  = 2'd1;
    localparam [1:0] ST_SKIP   = 2'd2;
    localparam [1:0] ST_STORE  = 2'd3;

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------

    reg [31:0] in_data_q;
    reg        in_valid_q;
    reg        in_branch_q;

    always @(posedge clk) begin
        if (!rst_n)
            in_valid_q <= 1'b0;
        else
            in_valid_q <= orx_valid;
    end

    always @(posedge clk) begin
        in_data_q   <= orx_data;
        in_branch_q <= orx_branch;
    end

    // ------------------------------------------------------------------------
    // Arm and stop handshake
    // ------------------------------------------------------------------------

    // The core moves the arm and stop toggles in turn, so the pair steps
    // through a two-bit Gray sequence and each sample of the two
    // synchronizers is a pair that the core has held. A capture is wanted
    // while the toggles differ: a change to a differing pair is an arm, and
    // a change to an equal pair a stop. A stop and the next arm that both
    // fall between two samples are seen as the arm alone.

    // Either reset clears this half of the handshake
    wire cap_rst_n = rst_n && core_rst_n;

    wire arm_sync;
    wire stop_sync;
    reg  arm_seen_q;
    reg  stop_seen_q;
    reg  stopped_q;

    dpd_sync u_sync_arm (
        .clk (clk),
        .d   (arm_toggle),
        .q   (arm_sync)
    );

    dpd_sync u_sync_stop (
        .clk (clk),
        .d   (stop_toggle),
        .q   (stop_sync)
    );

    wire pair_event = (arm_sync ^ arm_seen_q) || (stop_sync ^ stop_seen_q);
    wire arm_event  = pair_event && (arm_sync != stop_sync);
    wire stop_event = pair_event && (arm_sync == stop_sync);

    always @(posedge clk) begin
        if (!cap_rst_n) begin
            arm_seen_q  <= 1'b0;
            stop_seen_q <= 1'b0;
            stopped_q   <= 1'b0;
        end else begin
            arm_seen_q  <= arm_sync;
            stop_seen_q <= stop_sync;
            stopped_q   <= stop_event;
        end
    end

    // ------------------------------------------------------------------------
    // Capture state
    // ------------------------------------------------------------------------

    reg [1:0]  state_q;
    reg [8:0]  delay_a_q;
    reg [8:0]  delay_b_q;
    reg        tag_q;
    reg [8:0]  skip_q;
    reg [7:0]  index_q;
    reg        last_q;
    reg        wen_a_q;
    reg        wen_b_q;
    reg [6:0]  waddr_q;
    reg [63:0] wdata_q;
    reg        done_toggle_q;
    reg        done_tag_q;
    reg        done_error_q;

    wire [8:0] first_delay = in_branch_q ? delay_b_q : delay_a_q;
    wire       sample      = in_valid_q && (state_q != ST_IDLE);
    wire       tag_bad     = sample && (state_q != ST_FIRST) && (in_branch_q != tag_q);
    wire       store       = sample && (state_q == ST_STORE) && !tag_bad && !stop_event;

    // Delays of this arm
    always @(posedge clk) begin
        if (arm_event) begin
            delay_a_q <= delay_a;
            delay_b_q <= delay_b;
        end
    end

    always @(posedge clk) begin
        if (!cap_rst_n) begin
            state_q <= ST_IDLE;
            tag_q   <= 1'b0;
            skip_q  <= 9'd0;
            index_q <= 8'd0;
            last_q  <= 1'b0;
        end else if (arm_event) begin
            state_q <= ST_FIRST;
            index_q <= 8'd0;
            last_q  <= 1'b0;
        end else if (stop_event || tag_bad) begin
            state_q <= ST_IDLE;
        end else if (sample) begin
            case (state_q)
                ST_FIRST: begin
                    tag_q  <= in_branch_q;
                    skip_q <= first_delay;
                    if (first_delay == 9'd0)
                        state_q <= ST_STORE;
                    else
                        state_q <= ST_SKIP;
                end
                ST_SKIP: begin
                    skip_q <= skip_q - 9'd1;
                    if (skip_q == 9'd1)
                        state_q <= ST_STORE;
                end
                default: begin
                    index_q <= index_q + 8'd1;
                    if (index_q == 8'd255) begin
                        state_q <= ST_IDLE;
                        last_q  <= 1'b1;
                    end
                end
            endcase
        end else begin
            last_q <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Memory write, two samples a word
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!cap_rst_n) begin
            wen_a_q <= 1'b0;
            wen_b_q <= 1'b0;
        end else begin
            wen_a_q <= store && index_q[0] && !tag_q;
            wen_b_q <= store && index_q[0] && tag_q;
        end
    end

    always @(posedge clk) begin
        if (store && !index_q[0])
            wdata_q[31:0] <= in_data_q;
        if (store && index_q[0])
            wdata_q[63:32] <= in_data_q;
        if (store && index_q[0])
            waddr_q <= index_q[7:1];
    end

    // ------------------------------------------------------------------------
    // Done handshake
    // ------------------------------------------------------------------------

    // On a new arm the done toggle first moves to the opposite of the arm
    // value, so a done left over from an abandoned capture can never match.
    // It takes the arm value once the last word is in the memory, or one
    // cycle after a stop, when no write is left.
    always @(posedge clk) begin
        if (!cap_rst_n) begin
            done_toggle_q <= 1'b0;
            done_tag_q    <= 1'b0;
            done_error_q  <= 1'b0;
        end else if (arm_event) begin
            done_toggle_q <= !arm_sync;
        end else if (tag_bad) begin
            done_toggle_q <= arm_seen_q;
            done_tag_q    <= tag_q;
            done_error_q  <= 1'b1;
        end else if (last_q) begin
            done_toggle_q <= arm_seen_q;
            done_tag_q    <= tag_q;
            done_error_q  <= 1'b0;
        end else if (stopped_q) begin
            done_toggle_q <= arm_seen_q;
        end
    end

    assign done_toggle    = done_toggle_q;
    assign done_tag       = done_tag_q;
    assign done_tag_error = done_error_q;
    assign wen_a          = wen_a_q;
    assign wen_b          = wen_b_q;
    assign waddr          = waddr_q;
    assign wdata          = wdata_q;

endmodule
