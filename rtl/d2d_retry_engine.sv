// ======================================================================
// d2d_retry_engine.sv
// Retry buffer, retirement, go-back-N rewind and replay reads
// ======================================================================

module d2d_retry_engine #(
    parameter  int DEPTH      = 16,
    localparam int ENTRY_BITS = (DEPTH > 16) ? 5 : (DEPTH > 8) ? 4 : 3
) (
    input  logic clk,
    input  logic rst_n,

    // registered link control
    input  logic        clear,
    input  logic        own_replay,
    input  logic        freeze,
    input  logic        active,
    input  logic        retire_valid,
    input  logic [15:0] timeout,
    input  logic        replay_read,

    // link control from the ports, a cycle ahead
    input  logic [7:0]  retire_seq_port,
    input  logic        retire_valid_port,
    input  logic [7:0]  replay_seq_port,

    // allocation and stage writer
    input  logic                  alloc,
    input  logic [7:0]            alloc_seq,
    output logic [ENTRY_BITS-1:0] alloc_entry,
    input  logic                  write_enable,
    input  logic [ENTRY_BITS-1:0] write_entry,
    input  logic [2:0]            write_row,
    input  logic [255:0]          write_data,

    // sender
    output logic                  send_pending,
    output logic [ENTRY_BITS-1:0] send_entry,
    output logic                  rewind_pending,
    input  logic                  entry_busy,
    input  logic                  send_done,
    input  logic                  read_enable,
    input  logic [ENTRY_BITS-1:0] read_entry,
    input  logic [2:0]            read_row,
    output logic [255:0]          read_data,
    output logic                  head_free,

    // macro parity taken by the replay reader
    output logic replay_busy,
    output logic replay_parity,

    // NAK received on this module
    input  logic       nak_valid,
    input  logic [7:0] nak_seq,

    // slice outputs
    output logic [255:0] replay_data,
    output logic         replay_valid,
    output logic         sts_replay_hit,
    output logic         sts_nak_valid,
    output logic [7:0]   sts_nak_seq,
    output logic         sts_nak_local,
    output logic         sts_timeout
);

    localparam int BANKS  = (DEPTH > 16) ? 2 : 1;
    localparam int MACROS = 2 * BANKS;

    // ------------------------------------------------------------------
    // Macro addressing
    // ------------------------------------------------------------------

    // Row r of entry e sits in macro (bank of e, r mod 2) at word 4 * (e mod 16) + r div 2
    function automatic logic [5:0] word_address(input logic [ENTRY_BITS-1:0] entry, input logic [2:0] row);
        logic [3:0] entry_in_bank;
        entry_in_bank = 4'(entry);
        return {entry_in_bank, row[2:1]};
    endfunction

    function automatic int macro_index(input logic [ENTRY_BITS-1:0] entry, input logic [2:0] row);
        int bank;
        bank = (BANKS > 1) ? int'(entry[ENTRY_BITS-1]) : 0;
        return 2 * bank + int'(row[0]);
    endfunction

    // ------------------------------------------------------------------
    // Entry status
    // ------------------------------------------------------------------

    logic [DEPTH-1:0] entry_valid;
    logic [DEPTH-1:0] entry_local;
    logic [DEPTH-1:0] entry_sent;
    logic [7:0]       entry_seq [DEPTH];

    logic [ENTRY_BITS:0] head;
    logic [ENTRY_BITS:0] send_pointer;

    logic [ENTRY_BITS:0] oldest_local;

    // Entries retire in order, so the entry at head is free unless the buffer is full
    assign head_free   = ~entry_valid[head[ENTRY_BITS-1:0]];
    assign alloc_entry = head[ENTRY_BITS-1:0];

    // Retirement is compared on the port value a cycle early, leaving out an entry allocated in that cycle
    logic [DEPTH-1:0] retire_hit;
    logic [DEPTH-1:0] retire_match;
    logic [7:0]       retire_distance [DEPTH];

    always_comb begin
        for (int e = 0; e < DEPTH; e++) begin
            retire_distance[e] = retire_seq_port - entry_seq[e];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            retire_match <= '0;
        end
        else begin
            for (int e = 0; e < DEPTH; e++) begin
                retire_match[e] <= retire_valid_port & ~retire_distance[e][7] & ~(alloc & (head[ENTRY_BITS-1:0] == ENTRY_BITS'(e)));
            end
        end
    end

    assign retire_hit = retire_match & entry_valid;

    // NAK lookup
    logic [DEPTH-1:0]      nak_seq_equal;
    logic [DEPTH-1:0]      nak_match;
    logic [ENTRY_BITS-1:0] nak_entry;

    always_comb begin
        nak_entry = '0;
        for (int e = 0; e < DEPTH; e++) begin
            nak_seq_equal[e] = entry_seq[e] == nak_seq;
            nak_match[e]     = entry_valid[e] & entry_local[e] & nak_seq_equal[e];
            if (nak_match[e]) begin
                nak_entry = ENTRY_BITS'(e);
            end
        end
    end

    // Lap of a valid entry, taken from head
    logic [DEPTH-1:0] entry_lap;
    logic             nak_lap;

    always_comb begin
        for (int e = 0; e < DEPTH; e++) begin
            entry_lap[e] = (ENTRY_BITS'(e) < head[ENTRY_BITS-1:0]) ? head[ENTRY_BITS] : ~head[ENTRY_BITS];
        end
    end

    assign nak_lap = |(nak_match & entry_lap);

    // ------------------------------------------------------------------
    // Retry timer
    // ------------------------------------------------------------------

    logic [15:0] timer_left;
    logic        timer_zero;
    logic        ack_advanced;
    logic        holds_sent;
    logic        timer_restart;
    logic        timer_step;
    logic        timer_expired;

    // Down counter and zero flag. The link raises retire_valid only in a cycle
    // in which the acknowledge advances, so it restarts the timer directly. A
    // copy of the last acknowledge would go stale across a clear.
    assign ack_advanced  = retire_valid;
    assign holds_sent    = |(entry_valid & entry_local & entry_sent);
    assign timer_expired = holds_sent & active & ~freeze & timer_zero;
    assign timer_restart = clear | ~holds_sent | ack_advanced | timer_expired;
    assign timer_step    = active & ~freeze & ~timer_zero;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            timer_left      <= 16'd512;
            timer_zero      <= 1'b0;
            sts_timeout     <= 1'b0;
        end
        else begin
            if (timer_restart) begin
                timer_left <= timeout;
                timer_zero <= timeout == 16'd0;
            end
            else if (timer_step) begin
                timer_left <= timer_left - 16'd1;
                timer_zero <= timer_left == 16'd1;
            end

            sts_timeout <= timer_expired & ~clear;
        end
    end

    // ------------------------------------------------------------------
    // Send pointer and rewind
    // ------------------------------------------------------------------

    logic                  rewind_armed;
    logic [ENTRY_BITS:0]   rewind_pointer;
    logic [ENTRY_BITS:0]   send_pointer_plus;
    logic [ENTRY_BITS-1:0] send_index;
    logic                  send_entry_ok;
    logic                  send_at_head;
    logic                  apply_rewind;
    logic                  rewind_now;
    logic                  clamp;

    assign send_index    = send_pointer[ENTRY_BITS-1:0];
    assign send_at_head  = send_pointer == head;
    assign send_entry_ok = ~send_at_head & entry_valid[send_index] & entry_local[send_index];
    assign send_entry    = send_index;
    assign apply_rewind  = rewind_armed & (send_done | ~entry_busy);
    assign rewind_now    = rewind_armed & ~entry_busy;
    assign clamp         = ~entry_busy & ~send_at_head & ~send_entry_ok;

    // Sent flags follow send_done a cycle later. No flag is set on an entry that is allocated again in
    // that cycle.
    logic                  sent_mark;
    logic                  sent_wipe;
    logic [ENTRY_BITS-1:0] sent_index;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sent_mark  <= 1'b0;
            sent_wipe  <= 1'b0;
            sent_index <= '0;
        end
        else begin
            sent_mark  <= send_done & ~rewind_armed & ~(alloc & (head[ENTRY_BITS-1:0] == send_index));
            sent_wipe  <= rewind_now | (send_done & rewind_armed);
            sent_index <= send_index;
        end
    end

    // An entry retired while the sender reads it stays valid until its last row is read or the send is cut,
    // because a free entry at head is allocated again and the stage writer would overwrite the rows.
    logic sender_holds;
    logic retire_deferred;
    logic retire_release;

    assign sender_holds   = entry_busy & ~send_done;
    assign retire_release = retire_deferred & ~sender_holds;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            retire_deferred <= 1'b0;
        end
        else begin
            retire_deferred <= sender_holds & ~clear & (retire_deferred | retire_hit[send_index]);
        end
    end

    // The held entry is already acknowledged, so neither a send choice nor a pointer may rest on it
    logic             held_at_rewind;
    logic             held_at_oldest;
    logic [DEPTH-1:0] entry_gone;
    logic [DEPTH-1:0] nak_open;
    logic             nak_rewind;

    assign held_at_rewind = retire_deferred & (rewind_pointer[ENTRY_BITS-1:0] == send_index);
    assign held_at_oldest = retire_deferred & (oldest_local[ENTRY_BITS-1:0] == send_index);

    // Entries free or retiring now
    assign entry_gone = ~entry_valid | retire_match;

    // A NAK of an entry that retires now names a delivered flit and is ignored. A NAK of the held entry
    // leaves a target that steps past it, and the send choice masks it.
    assign nak_open   = entry_valid & entry_local & ~retire_match;
    assign nak_rewind = nak_valid & ((nak_open & nak_seq_equal) != '0);

    // ------------------------------------------------------------------
    // Next entry state
    // ------------------------------------------------------------------

    logic [ENTRY_BITS:0]   head_next;
    logic [ENTRY_BITS:0]   send_pointer_next;
    logic [ENTRY_BITS:0]   send_pointer_plus_next;
    logic [ENTRY_BITS:0]   oldest_local_next;
    logic                  rewind_armed_next;
    logic [ENTRY_BITS:0]   rewind_pointer_next;
    logic                  rewind_step;
    logic [DEPTH-1:0]      valid_next;
    logic [DEPTH-1:0]      local_next;
    logic [DEPTH-1:0]      sent_next;
    logic                  send_pending_next;

    // Pointer candidates come from registers, so send_done only picks between two prepared values
    logic [ENTRY_BITS:0]   pointer_if_done;
    logic [ENTRY_BITS:0]   pointer_plus_if_done;
    logic [ENTRY_BITS:0]   pointer_if_not;
    logic [ENTRY_BITS:0]   pointer_plus_if_not;

    assign pointer_if_done      = rewind_armed ? rewind_pointer : send_pointer_plus;
    assign pointer_plus_if_done = (rewind_armed ? rewind_pointer : send_pointer_plus) + (ENTRY_BITS+1)'(1);

    always_comb begin
        if (rewind_now) begin
            pointer_if_not      = rewind_pointer;
            pointer_plus_if_not = rewind_pointer + (ENTRY_BITS+1)'(1);
        end
        else if (clamp) begin
            pointer_if_not      = oldest_local;
            pointer_plus_if_not = oldest_local + (ENTRY_BITS+1)'(1);
        end
        else begin
            pointer_if_not      = send_pointer;
            pointer_plus_if_not = send_pointer_plus;
        end
    end

    always_comb begin
        head_next              = head + (ENTRY_BITS+1)'(alloc);
        send_pointer_next      = send_done ? pointer_if_done : pointer_if_not;
        send_pointer_plus_next = send_done ? pointer_plus_if_done : pointer_plus_if_not;
        rewind_armed_next      = rewind_armed;
        rewind_pointer_next    = rewind_step ? rewind_pointer + (ENTRY_BITS+1)'(1) : rewind_pointer;

        if (timer_expired) begin
            rewind_armed_next   = 1'b1;
            rewind_pointer_next = oldest_local_next;
        end
        else if (nak_rewind) begin
            rewind_armed_next   = 1'b1;
            rewind_pointer_next = {nak_lap, nak_entry};
        end
        else if (apply_rewind) begin
            rewind_armed_next   = 1'b0;
        end

        for (int e = 0; e < DEPTH; e++) begin
            if (send_index == ENTRY_BITS'(e)) begin
                valid_next[e] = entry_valid[e] & ~(retire_hit[e] & ~sender_holds) & ~retire_release;
            end
            else begin
                valid_next[e] = entry_valid[e] & ~retire_hit[e];
            end
            local_next[e] = entry_local[e] & ~own_replay;

            if (sent_wipe) begin
                sent_next[e] = 1'b0;
            end
            else begin
                sent_next[e] = entry_sent[e] | (sent_mark & (sent_index == ENTRY_BITS'(e)));
            end

            if (alloc && head[ENTRY_BITS-1:0] == ENTRY_BITS'(e)) begin
                valid_next[e] = 1'b1;
                local_next[e] = 1'b1;
                sent_next[e]  = 1'b0;
            end
        end

        if (clear) begin
            head_next              = '0;
            send_pointer_next      = '0;
            send_pointer_plus_next = (ENTRY_BITS+1)'(1);
            rewind_armed_next      = 1'b0;
            rewind_pointer_next    = '0;
            valid_next             = '0;
            local_next             = '0;
            sent_next              = '0;
        end
    end

    // The oldest local entry and the rewind target step one entry a cycle past entries that are free,
    // retiring or held. A free entry at head can be allocated in the next cycle, and a pointer left on it
    // would name the new flit one lap ahead.
    logic oldest_step;

    assign oldest_step = (oldest_local != head) & (entry_gone[oldest_local[ENTRY_BITS-1:0]] | held_at_oldest);

    always_comb begin
        if (clear) begin
            oldest_local_next = '0;
        end
        else if (own_replay) begin
            oldest_local_next = head;
        end
        else if (oldest_step) begin
            oldest_local_next = oldest_local + (ENTRY_BITS+1)'(1);
        end
        else begin
            oldest_local_next = oldest_local;
        end
    end

    assign rewind_step = (rewind_pointer != head) & (entry_gone[rewind_pointer[ENTRY_BITS-1:0]] | held_at_rewind);

    // NOP hold
    // The framer starts no NOP while rewind_pending is high. The flag is also raised while the send pointer
    // stands on an acknowledged entry and the oldest local entry still steps towards an open one, because
    // send_pending stays low through that walk and a NOP chosen in it would go out ahead of the open entry.
    logic send_walk;

    assign send_walk      = ~send_at_head & entry_gone[send_index] & oldest_step & (nak_open != '0) & ~clear;
    assign rewind_pending = rewind_armed | send_walk;

    // Pending flag candidates
    logic [DEPTH-1:0] entry_ok_next;
    logic             pending_stay;
    logic             pending_advance;
    logic             pending_rewind;
    logic             pending_clamp;
    logic             pending_selected;

    assign entry_ok_next = entry_valid & ~retire_hit & entry_local & {DEPTH{~own_replay}};

    // The held entry is masked after each lookup, as a decoded mask ahead of it would lengthen the lookup
    assign pending_stay    = (send_pointer == head) ? alloc : entry_ok_next[send_index] & ~retire_deferred;
    assign pending_advance = (send_pointer_plus == head) ? alloc : entry_ok_next[send_pointer_plus[ENTRY_BITS-1:0]];
    assign pending_rewind  = (rewind_pointer == head) ? alloc : entry_ok_next[rewind_pointer[ENTRY_BITS-1:0]] & ~held_at_rewind;
    assign pending_clamp   = (oldest_local == head) ? alloc : entry_ok_next[oldest_local[ENTRY_BITS-1:0]] & ~held_at_oldest;

    always_comb begin
        if (send_done) begin
            pending_selected = rewind_armed ? pending_rewind : pending_advance;
        end
        else if (rewind_now) begin
            pending_selected = pending_rewind;
        end
        else if (clamp) begin
            pending_selected = pending_clamp;
        end
        else begin
            pending_selected = pending_stay;
        end
    end

    assign send_pending_next = pending_selected & ~rewind_armed_next & ~clear;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head              <= '0;
            send_pointer      <= '0;
            send_pointer_plus <= (ENTRY_BITS+1)'(1);
            rewind_armed      <= 1'b0;
            rewind_pointer    <= '0;
            entry_valid       <= '0;
            entry_local       <= '0;
            entry_sent        <= '0;
            send_pending      <= 1'b0;
            oldest_local      <= '0;
        end
        else begin
            head              <= head_next;
            send_pointer      <= send_pointer_next;
            send_pointer_plus <= send_pointer_plus_next;
            rewind_armed      <= rewind_armed_next;
            rewind_pointer    <= rewind_pointer_next;
            entry_valid       <= valid_next;
            entry_local       <= local_next;
            entry_sent        <= sent_next;
            send_pending      <= send_pending_next;
            oldest_local      <= oldest_local_next;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int e = 0; e < DEPTH; e++) begin
                entry_seq[e] <= '0;
            end
        end
        else if (alloc) begin
            entry_seq[head[ENTRY_BITS-1:0]] <= alloc_seq;
        end
    end

    // ------------------------------------------------------------------
    // Replay reader
    // ------------------------------------------------------------------

    logic [DEPTH-1:0]      replay_seq_match;
    logic [DEPTH-1:0]      replay_match;
    logic [ENTRY_BITS-1:0] replay_hit_entry;
    logic                  replay_hit;
    logic                  reading;
    logic [ENTRY_BITS-1:0] reader_entry;
    logic [2:0]            reader_row;
    logic                  replay_issue;
    logic [ENTRY_BITS-1:0] replay_issue_entry;
    logic [2:0]            replay_issue_row;

    // Lookup on the port value
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            replay_seq_match <= '0;
        end
        else begin
            for (int e = 0; e < DEPTH; e++) begin
                replay_seq_match[e] <= (entry_seq[e] == replay_seq_port) & ~(alloc & (head[ENTRY_BITS-1:0] == ENTRY_BITS'(e)));
            end
        end
    end

    assign replay_match = replay_seq_match & entry_valid;

    always_comb begin
        replay_hit_entry = '0;
        for (int e = 0; e < DEPTH; e++) begin
            if (replay_match[e]) begin
                replay_hit_entry = ENTRY_BITS'(e);
            end
        end
    end

    // A request takes parity 0 before its lookup is known, so the writer and sender never wait on the lookup
    assign replay_hit         = replay_read & (replay_match != '0) & ~clear;
    assign replay_busy        = replay_read | reading;
    assign replay_parity      = replay_read ? 1'b0 : reader_row[0];
    assign replay_issue       = replay_hit | (reading & ~clear);
    assign replay_issue_entry = replay_read ? replay_hit_entry : reader_entry;
    assign replay_issue_row   = replay_read ? 3'd0 : reader_row;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reading        <= 1'b0;
            reader_entry   <= '0;
            reader_row     <= '0;
            sts_replay_hit <= 1'b0;
        end
        else begin
            sts_replay_hit <= replay_hit;

            if (replay_hit) begin
                reading      <= 1'b1;
                reader_entry <= replay_hit_entry;
                reader_row   <= 3'd1;
            end
            else if (clear || (reading && reader_row == 3'd7)) begin
                reading <= 1'b0;
            end
            else if (reading) begin
                reader_row <= reader_row + 3'd1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------

    logic [MACROS-1:0] macro_ce;
    logic [MACROS-1:0] macro_we;
    logic [5:0]        macro_addr [MACROS];
    logic [3:0][255:0] macro_rdata;

    always_comb begin
        for (int m = 0; m < MACROS; m++) begin
            macro_ce[m]   = 1'b0;
            macro_we[m]   = 1'b0;
            macro_addr[m] = word_address(read_entry, read_row);

            if (read_enable && macro_index(read_entry, read_row) == m) begin
                macro_ce[m] = 1'b1;
            end

            if (write_enable && macro_index(write_entry, write_row) == m) begin
                macro_ce[m]   = 1'b1;
                macro_we[m]   = 1'b1;
                macro_addr[m] = word_address(write_entry, write_row);
            end

            if (replay_issue && macro_index(replay_issue_entry, replay_issue_row) == m) begin
                macro_ce[m]   = 1'b1;
                macro_we[m]   = 1'b0;
                macro_addr[m] = word_address(replay_issue_entry, replay_issue_row);
            end
        end
    end

    for (genvar m = 0; m < 4; m++) begin : g_macro
        if (m < MACROS) begin : g_present
            d2d_sram_64x256 u_sram (
                .clk   (clk),
                .ce    (macro_ce[m]),
                .we    (macro_we[m]),
                .addr  (macro_addr[m]),
                .wdata (write_data),
                .rdata (macro_rdata[m])
            );
        end
        else begin : g_absent
            assign macro_rdata[m] = '0;
        end
    end

    // Read data return
    logic [1:0] sender_macro;
    logic [1:0] reader_macro;
    logic       reader_data_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sender_macro      <= '0;
            reader_macro      <= '0;
            reader_data_valid <= 1'b0;
            replay_valid      <= 1'b0;
        end
        else begin
            sender_macro      <= 2'(macro_index(read_entry, read_row));
            reader_macro      <= 2'(macro_index(replay_issue_entry, replay_issue_row));
            reader_data_valid <= replay_issue;
            replay_valid      <= reader_data_valid;
        end
    end

    assign read_data = macro_rdata[sender_macro];

    // Replay rows are zero when idle, so the top can OR the four slices
    always_ff @(posedge clk) begin
        if (!rst_n || !reader_data_valid) begin
            replay_data <= '0;
        end
        else begin
            replay_data <= macro_rdata[reader_macro];
        end
    end

    // ------------------------------------------------------------------
    // NAK report
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sts_nak_valid <= 1'b0;
            sts_nak_seq   <= '0;
            sts_nak_local <= 1'b0;
        end
        else begin
            sts_nak_valid <= nak_valid;
            sts_nak_local <= nak_valid & (nak_match != '0);
            if (nak_valid) begin
                sts_nak_seq <= nak_seq;
            end
        end
    end

endmodule
