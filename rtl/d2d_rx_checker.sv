// ======================================================================
// d2d_rx_checker.sv
// RDI receive, checks, landing buffer and receive stage
// ======================================================================

module d2d_rx_checker #(
    parameter  int DEPTH      = 16,
    localparam int ENTRY_BITS = (DEPTH > 16) ? 5 : (DEPTH > 8) ? 4 : 3
) (
    input  logic clk,
    input  logic rst_n,

    // RDI receive
    input  logic [255:0] rdi_pl_data,
    input  logic         rdi_pl_valid,
    input  logic [3:0]   rdi_pl_state_sts,

    // registered link control
    input  logic [1:0] tx_epoch,
    input  logic [1:0] rx_epoch,
    input  logic       rx_live,
    input  logic [2:0] rx_stride,
    input  logic       rx_load,
    input  logic [7:0] rx_exp_seq,

    // merge grant and register
    input  logic          merge_grant,
    input  logic          merge_beat,
    input  logic          merge_shift,
    output logic [1023:0] merge_data,

    // to the framer and the retry engine
    output logic       nak_request,
    output logic [7:0] nak_request_seq,
    output logic       ack_request,
    output logic [7:0] ack_request_seq,
    output logic       nak_received,
    output logic [7:0] nak_received_seq,

    // status
    output logic       sts_rx_valid,
    output logic [7:0] sts_rx_seq,
    output logic [7:0] sts_ack_seq,
    output logic       sts_ack_valid,
    output logic       sts_crc_error,
    output logic       sts_seq_error
);

    localparam int BANKS = (DEPTH > 16) ? 2 : 1;

    function automatic logic [7:0] lowest_bit(input logic [7:0] rows);
        logic [7:0] lowest;
        logic       below;
        below = 1'b0;
        for (int r = 0; r < 8; r++) begin
            lowest[r] = rows[r] & ~below;
            below     = below | rows[r];
        end
        return lowest;
    endfunction

    function automatic logic [2:0] row_index(input logic [7:0] bit_row);
        return {|(bit_row & 8'hF0), |(bit_row & 8'hCC), |(bit_row & 8'hAA)};
    endfunction

    function automatic logic [7:0] parity_rows(input logic parity);
        return parity ? 8'hAA : 8'h55;
    endfunction

    function automatic logic [7:0] row_bit(input logic [2:0] row);
        return 8'd1 << row;
    endfunction

    function automatic logic [5:0] word_address(input logic [ENTRY_BITS-1:0] entry, input logic [2:0] row);
        logic [3:0] entry_in_bank;
        entry_in_bank = 4'(entry);
        return {entry_in_bank, row[2:1]};
    endfunction

    function automatic logic [1:0] macro_index(input logic [ENTRY_BITS-1:0] entry, input logic [2:0] row);
        logic bank;
        bank = (BANKS > 1) ? entry[ENTRY_BITS-1] : 1'b0;
        return {bank, row[0]};
    endfunction

    // ------------------------------------------------------------------
    // RDI receive register
    // ------------------------------------------------------------------

    logic         rdi_active;
    logic         active_held;
    logic         rx_valid;
    logic [255:0] rx_data;
    logic [2:0]   rx_row;
    logic [7:0]   rx_row_bit;
    logic         rx_first;
    logic [2:0]   row_counter;

    assign rdi_active = rdi_pl_state_sts == 4'b0001;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rx_valid    <= 1'b0;
            rx_row      <= '0;
            rx_row_bit  <= 8'h01;
            rx_first    <= 1'b1;
            row_counter <= '0;
            active_held <= 1'b0;
        end
        else begin
            active_held <= rdi_active;
            rx_valid    <= rdi_pl_valid & rdi_active;
            if (!rdi_active) begin
                row_counter <= '0;
            end
            else if (rdi_pl_valid) begin
                row_counter <= row_counter + 3'd1;
                rx_row      <= row_counter;
                rx_row_bit  <= row_bit(row_counter);
                rx_first    <= row_counter == 3'd0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rdi_pl_valid) begin
            rx_data <= rdi_pl_data;
        end
    end

    // ------------------------------------------------------------------
    // Row CRC
    // ------------------------------------------------------------------

    logic [31:0] crc_base;
    logic [31:0] crc_lower;
    logic [31:0] crc_upper_next;
    logic [31:0] crc_upper;
    logic [31:0] crc_field_next;
    logic [31:0] crc_check;
    logic [31:0] crc_row;
    logic [31:0] crc_difference;
    logic        crc_good;
    logic        verdict_pending;

    // The CRC is linear, so the upper 64 bits of a row are folded in on their way into the receive register
    d2d_crc32 #(.BITS(256)) u_crc_upper (
        .data    ({rdi_pl_data[255:192], 192'd0}),
        .crc_in  (32'd0),
        .crc_out (crc_upper_next)
    );

    // Running the CRC over the field itself gives a fixed function of the field, so row 7 needs no second 224-bit tree
    d2d_crc32 #(.BITS(32)) u_crc_field (
        .data    (rdi_pl_data[255:224]),
        .crc_in  (rdi_pl_data[255:224]),
        .crc_out (crc_field_next)
    );

    always_ff @(posedge clk) begin
        if (rdi_pl_valid) begin
            crc_upper <= crc_upper_next;
            crc_check <= crc_upper_next ^ crc_field_next;
        end
    end

    d2d_crc32 #(.BITS(256)) u_crc_lower (
        .data    ({64'd0, rx_data[191:0]}),
        .crc_in  (crc_base),
        .crc_out (crc_lower)
    );

    assign crc_row = crc_lower ^ crc_upper;

    // Running base and difference
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            crc_base        <= 32'hFFFF_FFFF;
            crc_difference  <= '0;
            verdict_pending <= 1'b0;
        end
        else begin
            if (!rdi_active || (rdi_pl_valid && row_counter == 3'd0)) begin
                crc_base <= 32'hFFFF_FFFF;
            end
            else if (rx_valid) begin
                crc_base <= crc_row;
            end

            verdict_pending <= rx_valid & (rx_row == 3'd7);
            crc_difference  <= crc_lower ^ crc_check;
        end
    end

    assign crc_good = crc_difference == 32'd0;

    // ------------------------------------------------------------------
    // Header capture
    // ------------------------------------------------------------------

    logic [1:0] header_type;
    logic [7:0] header_seq;
    logic       header_seq_equal;
    logic       header_seq_after;
    logic [1:0] header_epoch;
    logic [1:0] header_repoch;
    logic [7:0] header_ack;
    logic       header_nak;
    logic [7:0] header_nak_seq;
    logic       new_flit;

    assign new_flit = rx_valid & rx_first;

    logic [7:0] expected_next;
    logic [7:0] expected_stepped;
    logic       arrival_equal;
    logic       arrival_after;

    // ------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------

    logic [ENTRY_BITS-1:0] write_pointer;
    logic [ENTRY_BITS-1:0] write_pointer_plus;
    logic [ENTRY_BITS-1:0] read_pointer;
    logic [ENTRY_BITS-1:0] read_pointer_plus;
    logic [ENTRY_BITS:0]   count;
    logic [7:0]            expected;
    logic                  nak_armed;
    logic                  arrival_drop;
    logic                  arrival_before_load;
    logic                  flush;
    logic                  accept_ready;
    logic                  gap_ready;
    logic                  duplicate_ready;

    logic       usable;
    logic       accept;
    logic       gap;
    logic       crc_error;
    logic       duplicate;
    logic       nak_fire;

    assign flush            = rx_load;
    assign expected_stepped = expected + 8'(rx_stride);

    always_comb begin
        if (flush) begin
            expected_next = rx_exp_seq;
        end
        else if (accept) begin
            expected_next = expected_stepped;
        end
        else begin
            expected_next = expected;
        end
    end

    // Header checks are registered a cycle before the verdict. The receive map and epoch change only with
    // ctl_rx_load, which blocks an accept in its own cycle.
    logic data_usable;

    assign data_usable = (header_type == 2'd1) & rx_live & (header_epoch == rx_epoch) & ~arrival_drop & ~flush & rdi_active;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            accept_ready    <= 1'b0;
            gap_ready       <= 1'b0;
            duplicate_ready <= 1'b0;
        end
        else begin
            accept_ready    <= data_usable & header_seq_equal;
            gap_ready       <= data_usable & header_seq_after;
            duplicate_ready <= data_usable & ~header_seq_equal & ~header_seq_after;
        end
    end

    assign usable    = verdict_pending & crc_good & (header_repoch == tx_epoch) & ~arrival_before_load;
    assign accept    = verdict_pending & crc_good & accept_ready & ~flush;
    assign gap       = verdict_pending & crc_good & gap_ready;
    assign crc_error = verdict_pending & ~crc_good;
    assign duplicate = verdict_pending & crc_good & duplicate_ready;
    assign nak_fire  = (crc_error | gap) & nak_armed & rx_live & ~flush;

    // ------------------------------------------------------------------
    // Sequence check and header registers
    // ------------------------------------------------------------------

    // The sequence check is made against the expected number as it stands after this cycle, so the verdict needs no subtractor
    logic [7:0] distance_keep;
    logic [7:0] distance_step;
    logic [7:0] distance_load;

    assign distance_keep = expected - rx_data[9:2];
    assign distance_step = expected_stepped - rx_data[9:2];
    assign distance_load = rx_exp_seq - rx_data[9:2];

    always_comb begin
        if (flush) begin
            arrival_equal = rx_exp_seq == rx_data[9:2];
            arrival_after = distance_load[7];
        end
        else if (accept) begin
            arrival_equal = expected_stepped == rx_data[9:2];
            arrival_after = distance_step[7];
        end
        else begin
            arrival_equal = expected == rx_data[9:2];
            arrival_after = distance_keep[7];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            header_type      <= '0;
            header_seq       <= '0;
            header_seq_equal <= 1'b0;
            header_seq_after <= 1'b0;
            header_epoch     <= '0;
            header_repoch    <= '0;
            header_ack       <= '0;
            header_nak       <= 1'b0;
            header_nak_seq   <= '0;
        end
        else if (new_flit) begin
            header_type      <= rx_data[1:0];
            header_seq       <= rx_data[9:2];
            header_seq_equal <= arrival_equal;
            header_seq_after <= arrival_after;
            header_epoch     <= rx_data[11:10];
            header_repoch    <= rx_data[13:12];
            header_ack       <= rx_data[21:14];
            header_nak       <= rx_data[22];
            header_nak_seq   <= rx_data[30:23];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            expected         <= '0;
            nak_armed        <= 1'b1;
            nak_request      <= 1'b0;
            nak_request_seq  <= '0;
            ack_request      <= 1'b0;
            ack_request_seq  <= '0;
            nak_received     <= 1'b0;
            nak_received_seq <= '0;
            sts_ack_seq      <= 8'hFF;
            sts_ack_valid    <= 1'b0;
            sts_crc_error    <= 1'b0;
            sts_seq_error    <= 1'b0;
        end
        else begin
            expected <= expected_next;

            if (flush || accept) begin
                nak_armed <= 1'b1;
            end
            else if (nak_fire) begin
                nak_armed <= 1'b0;
            end

            nak_request <= nak_fire;
            if (nak_fire) begin
                nak_request_seq <= expected;
            end

            // A duplicate that the acknowledge already covers means the
            // sender missed it, so the framer may carry it again.
            ack_request <= duplicate;
            if (duplicate) begin
                ack_request_seq <= header_seq;
            end

            nak_received <= usable & header_nak;
            if (usable) begin
                nak_received_seq <= header_nak_seq;
                sts_ack_seq      <= header_ack;
            end
            sts_ack_valid <= usable;

            sts_crc_error <= crc_error;
            sts_seq_error <= gap;
        end
    end

    // ------------------------------------------------------------------
    // Landing pointers
    // ------------------------------------------------------------------

    logic                  deliver;
    logic [ENTRY_BITS-1:0] write_pointer_next;
    logic [ENTRY_BITS-1:0] target_next;
    logic [ENTRY_BITS:0]   count_next;
    logic [ENTRY_BITS-1:0] arrival_entry;
    logic [ENTRY_BITS-1:0] row_entry;
    logic                  overflow;
    logic                  count_empty;
    logic                  count_single;
    logic                  count_almost_full;
    logic                  count_full;
    logic                  row_drop;

    // Grant bookkeeping runs a cycle late, while the merge register shifts on the port in the same cycle
    logic ahead;
    logic presenting_beat1;
    logic flit_next;

    assign flit_next = count_next != '0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ahead            <= 1'b0;
            presenting_beat1 <= 1'b0;
            deliver          <= 1'b0;
        end
        else begin
            ahead            <= merge_grant & flit_next;
            presenting_beat1 <= merge_grant & ~merge_beat & flit_next;
            deliver          <= merge_grant & merge_beat & flit_next;
        end
    end

    // Pointers and successors
    assign write_pointer_next = accept ? write_pointer_plus : write_pointer;
    assign count_next         = flush ? '0 : (count + (ENTRY_BITS+1)'(accept) - (ENTRY_BITS+1)'(deliver));
    assign target_next        = flush ? write_pointer_next : (deliver ? read_pointer_plus : read_pointer);

    // A flit arriving while the buffer is full, or full but for a flit that its verdict will accept unless
    // its CRC fails, is not stored. A flit behind a duplicate or a gap still finds its entry.
    assign overflow  = count_full | (verdict_pending & accept_ready & count_almost_full);
    assign row_entry = new_flit ? write_pointer_next : arrival_entry;
    assign row_drop  = new_flit ? overflow : arrival_drop;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer      <= '0;
            write_pointer_plus <= ENTRY_BITS'(1);
            read_pointer       <= '0;
            read_pointer_plus  <= ENTRY_BITS'(1);
            count              <= '0;
            count_empty        <= 1'b1;
            count_single       <= 1'b0;
            count_almost_full  <= 1'b0;
            count_full         <= 1'b0;
            arrival_entry      <= '0;
            arrival_drop       <= 1'b1;
            arrival_before_load <= 1'b1;
        end
        else begin
            write_pointer      <= write_pointer_next;
            write_pointer_plus <= write_pointer_next + ENTRY_BITS'(1);
            read_pointer       <= target_next;
            read_pointer_plus  <= target_next + ENTRY_BITS'(1);
            count              <= count_next;
            count_empty        <= count_next == '0;
            count_single       <= count_next == (ENTRY_BITS+1)'(1);
            count_almost_full  <= count_next == (ENTRY_BITS+1)'(DEPTH - 1);
            count_full         <= count_next == (ENTRY_BITS+1)'(DEPTH);

            if (new_flit) begin
                arrival_entry <= write_pointer_next;
            end

            if (new_flit) begin
                arrival_drop <= overflow | flush;
            end
            else if (flush || !rdi_active) begin
                arrival_drop <= 1'b1;
            end

            // A flit begun before a receive load may carry the fields of an
            // ended session, so its ack and NAK are dropped with its data.
            if (new_flit) begin
                arrival_before_load <= flush;
            end
            else if (flush) begin
                arrival_before_load <= 1'b1;
            end
        end
    end

    logic [7:0] landing_seq [DEPTH];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int e = 0; e < DEPTH; e++) begin
                landing_seq[e] <= '0;
            end
        end
        else if (accept) begin
            landing_seq[write_pointer] <= header_seq;
        end
    end

    // ------------------------------------------------------------------
    // Landing writes and deferred row
    // ------------------------------------------------------------------

    logic                  row_write;
    logic                  fetch_issue;
    logic                  fetch_parity;
    logic [2:0]            fetch_row;
    logic [ENTRY_BITS-1:0] fetch_entry;
    logic                  row_deferred;
    logic                  row_direct;
    logic                  deferred_valid;
    logic [255:0]          deferred_data;
    logic [2:0]            deferred_row;
    logic [ENTRY_BITS-1:0] deferred_entry;
    logic [7:0]            landed;

    // A fetch keeps its macro, so a row arriving for the same macro waits one cycle in the deferred register
    assign row_write    = rx_valid & ~row_drop;
    assign row_deferred = row_write & fetch_issue & (fetch_parity == rx_row[0]);
    assign row_direct   = row_write & ~row_deferred;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            deferred_valid <= 1'b0;
            deferred_row   <= '0;
            deferred_entry <= '0;
            landed         <= '0;
        end
        else begin
            deferred_valid <= row_deferred;
            if (row_write) begin
                deferred_row   <= rx_row;
                deferred_entry <= row_entry;
            end

            if (new_flit) begin
                landed <= row_direct ? 8'h01 : 8'h00;
            end
            else if (verdict_pending || !rdi_active) begin
                landed <= 8'h00;
            end
            else begin
                landed <= landed | (row_direct ? rx_row_bit : 8'h00) | (deferred_valid ? row_bit(deferred_row) : 8'h00);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (row_write) begin
            deferred_data <= rx_data;
        end
    end

    // ------------------------------------------------------------------
    // Receive stage fetch
    // ------------------------------------------------------------------

    logic [7:0]            present;
    logic [ENTRY_BITS-1:0] fetch_target;
    logic                  fetch_target_accepted;
    logic [7:0]            available;
    logic [7:0]            have;
    logic                  held_at_read;
    logic                  held_at_next;
    logic [7:0]            in_flight;
    logic [7:0]            fetch_allowed;
    logic [7:0]            fetch_preferred;
    logic                  any_preferred;
    logic [7:0]            fetch_pick;
    logic                  last_fetch_parity;
    logic [7:0]            fetch_pick_held;
    logic [1:0]            fetch_macro_held;
    logic [1:0]            fetch_macro;

    // From the cycle after beat 0 the fetch works on the next flit, since both stage halves will be free when its rows land
    assign fetch_target          = ahead ? read_pointer_plus : read_pointer;
    assign fetch_target_accepted = ahead ? ~(count_empty | count_single) : ~count_empty;

    // An arrival accepted in this cycle is read back at once from its landed rows. Waiting for the count to
    // take it would lose the verdict cycle and leave a queued flit 10 cycles behind its predecessor.
    assign available = fetch_target_accepted ? 8'hFF : ((verdict_pending & ~accept) ? 8'h00 : landed);
    assign have      = ahead ? 8'h00 : present;
    assign in_flight = (ahead ? held_at_next : held_at_read) ? fetch_pick_held : 8'h00;

    assign fetch_allowed   = available & ~have & ~in_flight & ~(deferred_valid ? parity_rows(deferred_row[0]) : 8'h00);
    assign fetch_preferred = fetch_allowed & parity_rows(~last_fetch_parity);

    assign any_preferred = fetch_preferred != 8'h00;
    assign fetch_issue   = (fetch_allowed != 8'h00) & ~flush;
    assign fetch_pick    = any_preferred ? lowest_bit(fetch_preferred) : lowest_bit(fetch_allowed);
    assign fetch_row     = row_index(fetch_pick);

    // The parity follows from the preference alone, which keeps the deferred-row decision short
    assign fetch_parity = any_preferred ? ~last_fetch_parity : last_fetch_parity;
    assign fetch_entry  = fetch_target;
    assign fetch_macro  = {(BANKS > 1) ? fetch_target[ENTRY_BITS-1] : 1'b0, fetch_parity};

    // Fetch in flight
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            held_at_read <= 1'b0;
            held_at_next <= 1'b0;
        end
        else begin
            held_at_read <= fetch_issue & ~presenting_beat1;
            held_at_next <= fetch_issue & presenting_beat1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fetch_pick_held   <= '0;
            fetch_macro_held  <= '0;
            last_fetch_parity <= 1'b1;
        end
        else begin
            if (fetch_issue) begin
                fetch_pick_held   <= fetch_pick;
                fetch_macro_held  <= fetch_macro;
                last_fetch_parity <= fetch_parity;
            end
        end
    end

    // ------------------------------------------------------------------
    // Landing macros
    // ------------------------------------------------------------------

    localparam int MACROS = 2 * BANKS;

    logic [MACROS-1:0] macro_ce;
    logic [MACROS-1:0] macro_we;
    logic [5:0]        macro_addr [MACROS];
    logic [255:0]      macro_wdata [MACROS];
    logic [3:0][255:0] macro_rdata;

    always_comb begin
        for (int m = 0; m < MACROS; m++) begin
            macro_ce[m]    = 1'b0;
            macro_we[m]    = 1'b0;
            macro_addr[m]  = word_address(row_entry, rx_row);
            macro_wdata[m] = rx_data;

            if (row_direct && macro_index(row_entry, rx_row) == 2'(m)) begin
                macro_ce[m] = 1'b1;
                macro_we[m] = 1'b1;
            end

            if (deferred_valid && macro_index(deferred_entry, deferred_row) == 2'(m)) begin
                macro_ce[m]    = 1'b1;
                macro_we[m]    = 1'b1;
                macro_addr[m]  = word_address(deferred_entry, deferred_row);
                macro_wdata[m] = deferred_data;
            end

            if (fetch_issue && fetch_macro == 2'(m)) begin
                macro_ce[m]   = 1'b1;
                macro_we[m]   = 1'b0;
                macro_addr[m] = word_address(fetch_entry, fetch_row);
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
                .wdata (macro_wdata[m]),
                .rdata (macro_rdata[m])
            );
        end
        else begin : g_absent
            assign macro_rdata[m] = '0;
        end
    end

    // ------------------------------------------------------------------
    // Receive stage and merge register
    // ------------------------------------------------------------------

    logic [7:0][255:0] stage_row;
    logic [255:0]      fetch_data;
    logic              target_dropped;
    logic              fetch_lands;
    logic              target_is_arrival;
    logic              direct_to_stage;
    logic [7:0]        direct_bit;
    logic [7:0]        fetch_raw_bit;
    logic [7:0]        fetch_bit;
    logic [7:0]        present_next;
    logic              shift_now;

    assign fetch_data = macro_rdata[fetch_macro_held];

    // An arriving flit that fails its checks leaves nothing in the stage, including a row read ahead for it
    assign target_dropped = verdict_pending & ~accept & target_is_arrival;
    assign fetch_lands    = (deliver ? held_at_next : held_at_read) & ~flush & ~target_dropped;

    // With no accepted flit left after this cycle the arriving flit is the target, and a row 0 that meets a verdict is left to the fetch
    assign target_is_arrival = count_empty | (count_single & deliver);
    assign direct_to_stage   = row_write & target_is_arrival & ~(new_flit & verdict_pending) & ~flush;
    assign direct_bit        = direct_to_stage ? rx_row_bit : 8'h00;
    assign fetch_raw_bit     = ((deliver ? held_at_next : held_at_read) & ~flush) ? fetch_pick_held : 8'h00;
    assign fetch_bit         = fetch_lands ? fetch_pick_held : 8'h00;

    always_comb begin
        if (flush || deliver || target_dropped || (!active_held && count_empty)) begin
            present_next = direct_bit | fetch_bit;
        end
        else begin
            present_next = present | direct_bit | fetch_bit;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            present <= '0;
        end
        else begin
            present <= present_next;
        end
    end

    // Rows 0 to 3 are the merge register. A beat 0 grant moves rows 4 to 7 down at the same edge, together
    // with an upper row that lands then. Row data is written without the verdict, since only the present
    // bits say which rows belong to the target.
    assign shift_now = merge_shift;

    for (genvar r = 4; r < 8; r++) begin : g_stage_high
        always_ff @(posedge clk) begin
            if (direct_bit[r]) begin
                stage_row[r] <= rx_data;
            end
            else if (fetch_raw_bit[r]) begin
                stage_row[r] <= fetch_data;
            end
        end
    end

    for (genvar r = 0; r < 4; r++) begin : g_stage_low
        always_ff @(posedge clk) begin
            if (shift_now) begin
                if (fetch_raw_bit[r + 4]) begin
                    stage_row[r] <= fetch_data;
                end
                else begin
                    stage_row[r] <= stage_row[r + 4];
                end
            end
            else if (direct_bit[r]) begin
                stage_row[r] <= rx_data;
            end
            else if (fetch_raw_bit[r]) begin
                stage_row[r] <= fetch_data;
            end
        end
    end

    assign merge_data = stage_row[3:0];

    // ------------------------------------------------------------------
    // Report to the merge
    // ------------------------------------------------------------------

    logic       present_reset;
    logic       rows_ready;
    logic       target_next_valid;
    logic       beat1_now;
    logic       seq_from_arrival;

    // Beat 0 is granted two cycles after the report at the earliest, so two upper rows of a stored flit may
    // still be fetched, in this cycle and the next. Two rows of one macro need that macro free of deferred and
    // arriving rows.
    function automatic logic ready_rows(input logic [7:0] rows_held, input logic fetch_now, input logic deferred,
                                        input logic deferred_parity, input logic arriving, input logic arriving_parity);
        logic [1:0] missing_even;
        logic [1:0] missing_odd;
        logic       even_free;
        logic       odd_free;
        logic       upper_ok;

        missing_even = {~rows_held[6], ~rows_held[4]};
        missing_odd  = {~rows_held[7], ~rows_held[5]};
        even_free    = ~(deferred & ~deferred_parity) & ~(arriving & ~arriving_parity);
        odd_free     = ~(deferred & deferred_parity) & ~(arriving & arriving_parity);

        case ({missing_even, missing_odd})
            4'b0000, 4'b0001, 4'b0010, 4'b0100, 4'b1000: upper_ok = 1'b1;
            4'b0101, 4'b0110, 4'b1001, 4'b1010:          upper_ok = fetch_now;
            4'b1100:                                     upper_ok = fetch_now & even_free;
            4'b0011:                                     upper_ok = fetch_now & odd_free;
            default:                                     upper_ok = 1'b0;
        endcase

        return (rows_held[3:0] == 4'hF) & upper_ok;
    endfunction

    logic       target_stored;
    logic [7:0] held_keep;
    logic [7:0] held_reset;
    logic [7:0] held_dropped;
    logic       rows_ready_keep;
    logic       rows_ready_reset;
    logic       rows_ready_dropped;

    assign present_reset = flush | deliver | (~active_held & count_empty);
    assign target_stored = ~count_empty & ~(count_single & deliver);

    assign held_keep    = present | direct_bit | fetch_raw_bit;
    assign held_reset   = direct_bit | fetch_raw_bit;
    assign held_dropped = direct_bit;

    assign rows_ready_keep    = ready_rows(held_keep, target_stored, deferred_valid, deferred_row[0], row_write, rx_row[0]);
    assign rows_ready_reset   = ready_rows(held_reset, target_stored, deferred_valid, deferred_row[0], row_write, rx_row[0]);
    assign rows_ready_dropped = ready_rows(held_dropped, target_stored, deferred_valid, deferred_row[0], row_write, rx_row[0]);

    always_comb begin
        if (target_dropped) begin
            rows_ready = rows_ready_dropped;
        end
        else if (present_reset) begin
            rows_ready = rows_ready_reset;
        end
        else begin
            rows_ready = rows_ready_keep;
        end
    end

    // Flit held after this cycle
    assign target_next_valid = ~flush & (accept | target_stored);
    assign beat1_now         = merge_grant & merge_beat;

    // Stage sequence source
    assign seq_from_arrival = accept & (deliver ? (write_pointer == read_pointer_plus) : (write_pointer == read_pointer));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sts_rx_valid <= 1'b0;
            sts_rx_seq   <= '0;
        end
        else begin
            sts_rx_valid <= ~flush & ~beat1_now & (sts_rx_valid | (target_next_valid & rows_ready));
            if (seq_from_arrival) begin
                sts_rx_seq <= header_seq;
            end
            else begin
                sts_rx_seq <= landing_seq[target_next];
            end
        end
    end

endmodule
