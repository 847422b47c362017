// ======================================================================
// d2d_sideband.sv
// Sideband message port with credits and receive queue
// ======================================================================

module d2d_sideband (
    input  logic         clk,
    input  logic         rst_n,

    // sideband pins
    output logic [31:0]  sb_lp_cfg,
    output logic         sb_lp_cfg_vld,
    input  logic         sb_pl_cfg_crd,
    input  logic [31:0]  sb_pl_cfg,
    input  logic         sb_pl_cfg_vld,
    output logic         sb_lp_cfg_crd,

    // outgoing messages
    input  logic         propose_request,
    input  logic [31:0]  propose_message,
    input  logic         confirm_request,
    input  logic [31:0]  confirm_message,
    output logic         confirm_sent,

    // receive queue head
    output logic         head_valid,
    output logic [31:0]  head_message,
    input  logic         head_pop
);

    localparam logic [2:0] QUIET_CYCLES   = 3'd4;
    localparam logic [2:0] QUEUE_CREDITS  = 3'd4;
    localparam logic [5:0] SET_SPACING    = 6'd63;
    localparam logic [5:0] ANSWER_HOLDOFF = 6'd48;
    localparam logic [1:0] SET_REPEATS    = 2'd3;

    // ------------------------------------------------------------------
    // Quiet time after reset
    // ------------------------------------------------------------------

    logic [2:0] quiet;
    logic       awake;

    assign awake = (quiet == 3'd0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            quiet <= QUIET_CYCLES;
        end else if (!awake) begin
            quiet <= quiet - 3'd1;
        end
    end

    // ------------------------------------------------------------------
    // Transmit credits and message slots
    // ------------------------------------------------------------------

    logic [3:0]  send_credits;
    logic [3:0]  credits_granted;
    logic        excess_credit;
    logic        credits_full_seen;
    logic        propose_pending;
    logic [31:0] propose_held;
    logic        confirm_pending;
    logic [31:0] confirm_held;
    logic        send_confirm;
    logic        send_propose;

    assign send_confirm = awake & (send_credits != 4'd0) & confirm_pending;
    assign send_propose = awake & (send_credits != 4'd0) & propose_pending & ~confirm_pending;

    // A credit beyond four comes from a remote that was reset, or that
    // answers or repeats a set of credits. The count stays at four.
    assign credits_granted = send_credits + 4'(sb_pl_cfg_crd) - 4'(send_confirm | send_propose);
    assign excess_credit = awake & (credits_granted > 4'(QUEUE_CREDITS));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            send_credits <= 4'd0;
        end else if (excess_credit) begin
            send_credits <= 4'(QUEUE_CREDITS);
        end else if (awake) begin
            send_credits <= credits_granted;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credits_full_seen <= 1'b0;
        end else if (send_credits == 4'(QUEUE_CREDITS)) begin
            credits_full_seen <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            propose_pending <= 1'b0;
            propose_held <= 32'd0;
            confirm_pending <= 1'b0;
            confirm_held <= 32'd0;
        end else begin
            if (propose_request) begin
                propose_pending <= 1'b1;
                propose_held <= propose_message;
            end else if (send_propose) begin
                propose_pending <= 1'b0;
            end

            if (confirm_request) begin
                confirm_pending <= 1'b1;
                confirm_held <= confirm_message;
            end else if (send_confirm) begin
                confirm_pending <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sb_lp_cfg_vld <= 1'b0;
            sb_lp_cfg <= 32'd0;
            confirm_sent <= 1'b0;
        end else begin
            sb_lp_cfg_vld <= send_confirm | send_propose;
            if (send_confirm) begin
                sb_lp_cfg <= confirm_held;
            end else if (send_propose) begin
                sb_lp_cfg <= propose_held;
            end
            confirm_sent <= send_confirm & ~confirm_request;
        end
    end

    // ------------------------------------------------------------------
    // Receive queue
    // ------------------------------------------------------------------

    logic [3:0][31:0] queue;
    logic [1:0]       read_pointer;
    logic [1:0]       write_pointer;
    logic [2:0]       queue_count;
    logic             push;
    logic             pop;

    assign push = awake & sb_pl_cfg_vld & (queue_count != 3'd4);
    assign pop = head_pop & (queue_count != 3'd0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pointer <= 2'd0;
            write_pointer <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
            queue_count <= queue_count + 3'(push) - 3'(pop);
        end
    end

    always_ff @(posedge clk) begin
        if (push) begin
            queue[write_pointer] <= sb_pl_cfg;
        end
    end

    assign head_valid = (queue_count != 3'd0);
    assign head_message = queue[read_pointer];

    // ------------------------------------------------------------------
    // Receive credit return
    // ------------------------------------------------------------------

    logic [2:0] credits_owed;
    logic       credit_out;
    logic [2:0] queue_next;
    logic [2:0] set_credits;
    logic [5:0] since_set;
    logic [1:0] repeats_left;
    logic       set_repeat;
    logic       set_answer;
    logic       set_start;

    assign credit_out = awake & (credits_owed != 3'd0);
    assign queue_next = queue_count + 3'(push) - 3'(pop);

    // A set is four credits less the queued messages, whose credits follow
    // as they are served. The first set leaves at the end of the quiet time.
    // The queue is full with a credit still owed only after a set let the
    // remote overrun it, and the set is then empty instead of wrapping.
    assign set_credits = (queue_next + 3'(credit_out) >= QUEUE_CREDITS) ? 3'd0
                       : QUEUE_CREDITS - queue_next - 3'(credit_out);
    assign set_repeat = awake & ~credits_full_seen & (since_set == SET_SPACING) & (repeats_left != 2'd0);
    assign set_answer = excess_credit & (since_set >= ANSWER_HOLDOFF);
    assign set_start = set_repeat | set_answer;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credits_owed <= QUEUE_CREDITS;
            sb_lp_cfg_crd <= 1'b0;
        end else begin
            if (set_start) begin
                credits_owed <= set_credits;
            end else begin
                credits_owed <= credits_owed + 3'(pop) - 3'(credit_out);
            end
            sb_lp_cfg_crd <= credit_out;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            since_set <= 6'd0;
            repeats_left <= SET_REPEATS;
        end else begin
            if (set_start) begin
                since_set <= 6'd0;
            end else if (awake && since_set != SET_SPACING) begin
                since_set <= since_set + 6'd1;
            end
            if (set_repeat) begin
                repeats_left <= repeats_left - 2'd1;
            end
        end
    end

endmodule
