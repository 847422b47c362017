// ======================================================================
// d2d_tx_framer.sv
// Transmit stage, header stamping, CRC and RDI transmit
// ======================================================================

module d2d_tx_framer #(
    parameter  int DEPTH      = 16,
    localparam int ENTRY_BITS = (DEPTH > 16) ? 5 : (DEPTH > 8) ? 4 : 3
) (
    input  logic clk,
    input  logic rst_n,

    // slot bus
    input  logic          slot_select,
    input  logic          slot_beat,
    input  logic          slot_replay,
    input  logic [2:0]    slot_row,
    input  logic [7:0]    slot_seq,
    input  logic [1023:0] slot_data,

    // registered link control
    input  logic [7:0] ack_seq,
    input  logic [1:0] tx_epoch,
    input  logic [1:0] rx_epoch,
    input  logic       tx_live,
    input  logic       freeze,
    input  logic       clear,
    input  logic       active,
    input  logic       rdi_active,
    input  logic       nop_allowed,

    // NAK and acknowledge to carry
    input  logic       nak_request,
    input  logic [7:0] nak_request_seq,
    input  logic       ack_request,
    input  logic [7:0] ack_request_seq,

    // retry engine
    output logic                  alloc,
    output logic [7:0]            alloc_seq,
    input  logic [ENTRY_BITS-1:0] alloc_entry,
    output logic                  write_enable,
    output logic [ENTRY_BITS-1:0] write_entry,
    output logic [2:0]            write_row,
    output logic [255:0]          write_data,
    input  logic                  send_pending,
    input  logic [ENTRY_BITS-1:0] send_entry,
    input  logic                  rewind_pending,
    output logic                  entry_busy,
    output logic                  send_done,
    output logic                  read_enable,
    output logic [ENTRY_BITS-1:0] read_entry,
    output logic [2:0]            read_row,
    input  logic [255:0]          read_data,
    input  logic                  head_free,
    input  logic                  replay_busy,
    input  logic                  replay_parity,

    // RDI transmit and status
    output logic [255:0] rdi_lp_data,
    output logic         rdi_lp_valid,
    input  logic         rdi_pl_trdy,
    output logic         sts_tx_ready,
    output logic         sts_tx_idle,
    output logic         sts_ack_hold
);

    typedef enum logic [1:0] {
        STAGE_EMPTY  = 2'd0,
        STAGE_DATA   = 2'd1,
        STAGE_REPLAY = 2'd2
    } stage_mode_t;

    typedef enum logic [1:0] {
        SOURCE_ENTRY = 2'd0,
        SOURCE_STAGE = 2'd1,
        SOURCE_NOP   = 2'd2
    } source_t;

    function automatic logic [7:0] parity_rows(input logic parity);
        return parity ? 8'hAA : 8'h55;
    endfunction

    function automatic logic [7:0] row_bit(input logic [2:0] row);
        return 8'd1 << row;
    endfunction

    // ------------------------------------------------------------------
    // Transmit stage
    // ------------------------------------------------------------------

    logic [7:0][255:0]     stage_row;
    stage_mode_t           stage_mode;
    logic [7:0]            stage_arrived;
    logic [7:0]            stage_written;
    logic [ENTRY_BITS-1:0] stage_entry;

    logic beat0_ok;
    logic beat1_ok;
    logic replay_first_ok;
    logic replay_more_ok;
    logic take_beat0;
    logic take_beat1;
    logic take_replay;

    // Stage capture enables
    assign beat0_ok        = (stage_mode != STAGE_REPLAY) & ~clear;
    assign beat1_ok        = (stage_mode == STAGE_DATA) & ~clear;
    assign replay_first_ok = (stage_mode != STAGE_DATA) & ~clear;
    assign replay_more_ok  = (stage_mode == STAGE_REPLAY) & ~clear;

    assign take_beat0  = slot_select & ~slot_replay & ~slot_beat & beat0_ok;
    assign take_beat1  = slot_select & ~slot_replay & slot_beat & beat1_ok;
    assign take_replay = slot_select & slot_replay & ((slot_row == 3'd0) ? replay_first_ok : replay_more_ok);

    assign alloc     = take_beat0;
    assign alloc_seq = slot_seq;

    // A replay row comes on every quarter of the slot bus, so rows 1 to 7 take their quarter from either
    // source and only the header row depends on slot_replay. Header bits 63:10 of a beat are stored as
    // zero, so the stamped fields can be added to the CRC on their own. They are masked by slot_replay
    // rather than selected against a constant, so that synthesis keeps them as enabled registers behind
    // the row's clock gate.
    logic [255:0] header_row;

    assign header_row = {slot_data[255:64], slot_data[63:10] & {54{slot_replay}},
                         slot_replay ? slot_data[9:0] : {slot_seq, 2'b01}};

    for (genvar r = 0; r < 8; r++) begin : g_stage_row
        logic         beat_write;
        logic         replay_write;
        logic [255:0] row_data;

        assign beat_write   = (r < 4) ? take_beat0 : take_beat1;
        assign replay_write = slot_select & slot_replay & (slot_row == 3'(r)) & ((r == 0) ? replay_first_ok : replay_more_ok);

        if (r == 0) begin : g_header
            assign row_data = header_row;
        end
        else begin : g_body
            assign row_data = slot_data[256 * (r % 4) +: 256];
        end

        always_ff @(posedge clk) begin
            if (beat_write | replay_write) begin
                stage_row[r] <= row_data;
            end
        end
    end

    // ------------------------------------------------------------------
    // Stage writer
    // ------------------------------------------------------------------

    logic [7:0]   write_pick;
    logic         write_pick_valid;
    logic         write_parity;
    logic [2:0]   write_pick_row;
    logic [7:0]   write_bit;
    logic [7:0]   rows_left;
    logic         prefer_parity;
    logic [7:0]   preferred;
    logic [7:0]   choice;
    logic [7:0]   lowest;
    logic [7:0]   pick_next;
    logic [3:0]   rows_written;

    // Row picked a cycle ahead
    assign write_enable = write_pick_valid & ~(replay_busy & (replay_parity == write_parity));
    assign write_bit    = write_enable ? write_pick : 8'h00;
    assign write_row    = write_pick_row;
    assign write_entry  = stage_entry;

    always_comb begin
        write_data = '0;
        for (int r = 0; r < 8; r++) begin
            if (write_pick[r]) begin
                write_data = write_data | stage_row[r];
            end
        end
    end

    // A pick that a replay read holds back is kept for the next cycle. Picks alternate the macros, as the
    // replay reader does.
    assign rows_left     = (stage_mode == STAGE_DATA) ? (stage_arrived & ~stage_written & ~write_pick) : 8'h00;
    assign prefer_parity = replay_busy ? replay_parity : ~write_parity;
    assign preferred     = rows_left & parity_rows(prefer_parity);
    assign choice        = (preferred != 8'h00) ? preferred : rows_left;
    assign lowest        = choice & (~choice + 8'd1);

    always_comb begin
        if (clear) begin
            pick_next = 8'h00;
        end
        else if (take_beat0) begin
            pick_next = 8'h01;
        end
        else if (write_pick_valid && !write_enable) begin
            pick_next = write_pick;
        end
        else if (choice != 8'h00) begin
            pick_next = lowest;
        end
        else if (take_beat1) begin
            pick_next = 8'h10;
        end
        else begin
            pick_next = 8'h00;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pick       <= '0;
            write_pick_valid <= 1'b0;
            write_parity     <= 1'b0;
            write_pick_row   <= '0;
            rows_written     <= '0;
        end
        else begin
            write_pick       <= pick_next;
            write_pick_valid <= pick_next != 8'h00;
            write_parity     <= |(pick_next & 8'hAA);
            write_pick_row   <= {|(pick_next & 8'hF0), |(pick_next & 8'hCC), |(pick_next & 8'hAA)};

            if (take_beat0 || clear) begin
                rows_written <= '0;
            end
            else if (write_enable) begin
                rows_written <= rows_written + 4'd1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Sender flit choice
    // ------------------------------------------------------------------

    logic                  send_busy;
    source_t               send_source;
    logic [2:0]            send_row;
    logic [7:0]            send_row_bit;
    logic [ENTRY_BITS-1:0] send_entry_held;
    logic                  send_poison;
    logic                  send_last;
    logic                  held_is_stage;

    logic                  nop_needed;
    logic                  stage_flit_ready;
    logic                  sender_free;
    logic                  start_stage;
    logic                  start_entry;
    logic                  start_nop;
    source_t               current_source;
    logic [2:0]            current_row;
    logic [ENTRY_BITS-1:0] current_entry;

    // A NOP issues its row 0 a cycle after it is chosen, so a flit that lands in the stage meanwhile takes
    // the sender first. No NOP starts in a freeze, so that the rows after the macro drain and idle rises.
    assign stage_flit_ready = (stage_mode == STAGE_REPLAY) & stage_arrived[0];
    assign sender_free      = ~send_busy | ((send_source == SOURCE_NOP) & (send_row == 3'd0) & ~send_poison);
    assign start_stage      = sender_free & active & ~clear & stage_flit_ready;
    assign start_entry      = sender_free & active & ~clear & ~stage_flit_ready & send_pending & ~freeze;
    assign start_nop        = ~send_busy & active & nop_allowed & ~start_stage & ~start_entry & nop_needed & ~rewind_pending
                            & ~freeze;

    always_comb begin
        if (start_stage) begin
            current_source = SOURCE_STAGE;
        end
        else if (start_entry) begin
            current_source = SOURCE_ENTRY;
        end
        else if (send_busy) begin
            current_source = send_source;
        end
        else begin
            current_source = SOURCE_NOP;
        end
    end

    assign current_row   = (start_stage | start_entry | ~send_busy) ? 3'd0 : send_row;
    assign current_entry = start_entry ? send_entry : send_entry_held;

    // ------------------------------------------------------------------
    // Sender row issue
    // ------------------------------------------------------------------

    logic       return_valid;
    source_t    return_source;
    logic       return_first;
    logic       return_last;
    logic       return_poison;
    logic [2:0] queue_count;
    logic [2:0] rows_held;
    logic       room;
    logic       stage_open;
    logic       readable_start;
    logic       readable_held;
    logic       free_start;
    logic       free_held;
    logic       continue_ok;
    logic       start_ok;
    logic       starting;
    logic       issue;

    // Five rows after the macro keep every issued read safe from PHY stalls
    assign rows_held = 3'(return_valid) + queue_count + 3'(rdi_lp_valid);
    assign room      = rows_held <= 3'd4;

    // Row stored and macro free
    assign stage_open     = stage_mode == STAGE_DATA;
    assign readable_start = ~(stage_open & (send_entry == stage_entry) & ~stage_written[0]);
    assign readable_held  = ~(stage_open & held_is_stage & ((stage_written & send_row_bit) == 8'h00));
    assign free_start     = ~(replay_busy & ~replay_parity) & ~(write_pick_valid & ~write_parity);
    assign free_held      = ~(replay_busy & (replay_parity == send_row[0]))
                          & ~(write_pick_valid & (write_parity == send_row[0]));

    always_comb begin
        case (send_source)
            SOURCE_ENTRY: continue_ok = readable_held & free_held & ~clear;
            SOURCE_STAGE: continue_ok = stage_arrived[send_row] & ~clear;
            default:      continue_ok = 1'b1;
        endcase
    end

    assign starting = start_stage | start_entry;
    assign start_ok = start_entry ? (readable_start & free_start) : stage_arrived[0];
    assign issue    = active & room & (starting ? start_ok : (send_busy & continue_ok));

    assign read_enable = issue & (current_source == SOURCE_ENTRY);
    assign read_entry  = current_entry;
    assign read_row    = current_row;
    assign entry_busy  = (send_busy & (send_source == SOURCE_ENTRY)) | start_entry;

    // The last row's issue is decided from registers alone, so send_done settles early
    assign send_done = send_last & active & room & ~clear & ~(stage_open & held_is_stage & ~stage_written[7])
                     & ~(replay_busy & replay_parity) & ~(write_pick_valid & write_parity);

    always_ff @(posedge clk) begin
        if (!rst_n || !active) begin
            send_busy       <= 1'b0;
            send_source     <= SOURCE_NOP;
            send_row        <= '0;
            send_row_bit    <= 8'h01;
            send_last       <= 1'b0;
            send_entry_held <= '0;
            send_poison     <= 1'b0;
        end
        else if (clear && send_busy && send_source != SOURCE_NOP) begin
            send_source <= SOURCE_NOP;
            send_last   <= 1'b0;
            send_poison <= 1'b1;
        end
        else if (issue) begin
            send_busy       <= starting | (send_row != 3'd7);
            send_row        <= starting ? 3'd1 : send_row + 3'd1;
            send_row_bit    <= starting ? 8'h02 : {send_row_bit[6:0], send_row_bit[7]};
            send_last       <= ~starting & (current_source == SOURCE_ENTRY) & (send_row == 3'd6);
            send_source     <= current_source;
            send_entry_held <= current_entry;
            send_poison     <= ~starting & send_poison & (send_row != 3'd7);
        end
        else if (starting || start_nop) begin
            send_busy       <= 1'b1;
            send_row        <= 3'd0;
            send_row_bit    <= 8'h01;
            send_last       <= 1'b0;
            send_source     <= current_source;
            send_entry_held <= current_entry;
            send_poison     <= 1'b0;
        end
    end

    // A new stage flit always takes a free entry, so it never matches the entry being sent
    logic held_next_is_stage;

    assign held_next_is_stage = ~take_beat0 & (start_entry ? (send_entry == stage_entry) : (send_entry_held == stage_entry));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            held_is_stage <= 1'b0;
        end
        else begin
            held_is_stage <= held_next_is_stage;
        end
    end

    // ------------------------------------------------------------------
    // Stage state
    // ------------------------------------------------------------------

    stage_mode_t mode_next;
    logic [7:0]  arrived_next;
    logic [7:0]  written_next;

    always_comb begin
        mode_next    = stage_mode;
        arrived_next = stage_arrived;
        written_next = stage_written | write_bit;

        if (stage_mode == STAGE_DATA && written_next == 8'hFF) begin
            mode_next = STAGE_EMPTY;
        end

        if (stage_mode == STAGE_REPLAY && (!active || (issue && !starting && send_source == SOURCE_STAGE && send_row == 3'd7))) begin
            mode_next = STAGE_EMPTY;
        end

        if (take_beat0) begin
            mode_next    = STAGE_DATA;
            arrived_next = 8'h0F;
            written_next = 8'h00;
        end

        if (take_beat1) begin
            arrived_next = stage_arrived | 8'hF0;
        end

        if (take_replay) begin
            mode_next    = STAGE_REPLAY;
            arrived_next = ((stage_mode == STAGE_EMPTY) ? 8'h00 : stage_arrived) | row_bit(slot_row);
        end

        if (clear) begin
            mode_next    = STAGE_EMPTY;
            arrived_next = 8'h00;
            written_next = 8'h00;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_mode    <= STAGE_EMPTY;
            stage_arrived <= '0;
            stage_written <= '0;
            stage_entry   <= '0;
        end
        else begin
            stage_mode    <= mode_next;
            stage_arrived <= arrived_next;
            stage_written <= written_next;
            if (take_beat0) begin
                stage_entry <= alloc_entry;
            end
        end
    end

    // ------------------------------------------------------------------
    // Read return and output queue
    // ------------------------------------------------------------------

    logic [255:0]      return_data;
    logic              return_from_entry;
    logic [7:0]        return_stage_rows;
    logic [3:0][255:0] queue_data;
    logic [3:0]        queue_first;
    logic [3:0]        queue_last;
    logic [3:0]        queue_nop;
    logic [3:0]        queue_poison;
    logic              load_rdi;

    // Read return
    always_comb begin
        return_data = return_from_entry ? read_data : '0;
        for (int r = 0; r < 8; r++) begin
            if (return_stage_rows[r]) begin
                return_data = return_data | stage_row[r];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || !active) begin
            return_valid      <= 1'b0;
            return_source     <= SOURCE_NOP;
            return_first      <= 1'b0;
            return_last       <= 1'b0;
            return_poison     <= 1'b0;
            return_from_entry <= 1'b0;
            return_stage_rows <= '0;
            queue_count       <= '0;
        end
        else begin
            return_valid      <= issue;
            return_source     <= current_source;
            return_first      <= current_row == 3'd0;
            return_last       <= current_row == 3'd7;
            return_poison     <= send_busy & send_poison;
            return_from_entry <= issue & (current_source == SOURCE_ENTRY);
            return_stage_rows <= (issue && current_source == SOURCE_STAGE) ? row_bit(current_row) : 8'h00;
            queue_count       <= queue_count - 3'(load_rdi) + 3'(return_valid);
        end
    end

    // Queue shift on PHY ready
    assign load_rdi = (queue_count != 3'd0) & (~rdi_lp_valid | rdi_pl_trdy);

    for (genvar i = 0; i < 4; i++) begin : g_queue
        logic         fill_here;
        logic         fill_after_pop;
        logic [255:0] next_in_line;
        logic         first_in_line;
        logic         last_in_line;
        logic         nop_in_line;
        logic         poison_in_line;

        assign fill_here      = return_valid & (queue_count == 3'(i));
        assign fill_after_pop = return_valid & (queue_count == 3'(i + 1));
        assign next_in_line   = (i < 3) ? queue_data[(i + 1) % 4] : queue_data[i];
        assign first_in_line  = (i < 3) ? queue_first[(i + 1) % 4] : queue_first[i];
        assign last_in_line   = (i < 3) ? queue_last[(i + 1) % 4] : queue_last[i];
        assign nop_in_line    = (i < 3) ? queue_nop[(i + 1) % 4] : queue_nop[i];
        assign poison_in_line = (i < 3) ? queue_poison[(i + 1) % 4] : queue_poison[i];

        always_ff @(posedge clk) begin
            if (load_rdi) begin
                queue_data[i] <= fill_after_pop ? return_data : next_in_line;
            end
            else if (fill_here) begin
                queue_data[i] <= return_data;
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                queue_first[i]  <= 1'b0;
                queue_last[i]   <= 1'b0;
                queue_nop[i]    <= 1'b0;
                queue_poison[i] <= 1'b0;
            end
            else if (load_rdi) begin
                queue_first[i]  <= fill_after_pop ? return_first : first_in_line;
                queue_last[i]   <= fill_after_pop ? return_last : last_in_line;
                queue_nop[i]    <= fill_after_pop ? (return_source == SOURCE_NOP) : nop_in_line;
                queue_poison[i] <= fill_after_pop ? return_poison : poison_in_line;
            end
            else if (fill_here) begin
                queue_first[i]  <= return_first;
                queue_last[i]   <= return_last;
                queue_nop[i]    <= return_source == SOURCE_NOP;
                queue_poison[i] <= return_poison;
            end
        end
    end

    // ------------------------------------------------------------------
    // Header stamping and CRC
    // ------------------------------------------------------------------

    logic [7:0]   nak_seq_held;
    logic         nak_pending;
    logic [7:0]   ack_carried;
    logic [1:0]   repoch_carried;
    logic         carried_valid;
    logic [7:0]   ack_before;
    logic [5:0]   ack_steps;
    logic [255:0] stamped_row;
    logic [31:0]  crc_running;
    logic [31:0]  crc_row;
    logic [31:0]  crc_last;
    logic [255:0] rdi_next;
    logic         rdi_nop;
    logic         rdi_last;
    logic [53:0]  header_fields;
    logic [31:0]  crc_header;
    logic [31:0]  crc_payload;

    // Stamped header fields
    assign header_fields = {33'd0, nak_seq_held, nak_pending, ack_seq, rx_epoch, queue_nop[0] ? 2'b00 : tx_epoch};

    always_comb begin
        stamped_row = queue_data[0];
        if (queue_first[0]) begin
            stamped_row[63:10] = header_fields;
        end
    end

    // The stamped fields' CRC term is added after the trees, and the running value is reloaded after row 7,
    // so no mux sits in front of the trees
    d2d_crc32 #(.BITS(256)) u_crc_row (
        .data    (queue_data[0]),
        .crc_in  (crc_running),
        .crc_out (crc_payload)
    );

    d2d_crc32 #(.BITS(256)) u_crc_header (
        .data    ({192'd0, header_fields, 10'd0}),
        .crc_in  (32'd0),
        .crc_out (crc_header)
    );

    assign crc_row = crc_payload ^ (queue_first[0] ? crc_header : 32'd0);

    d2d_crc32 #(.BITS(224)) u_crc_last (
        .data    (queue_data[0][223:0]),
        .crc_in  (crc_running),
        .crc_out (crc_last)
    );

    // A flit cut by ctl_clear ends with an inverted CRC, so the receiver drops it
    assign rdi_next = queue_last[0] ? {crc_last ^ {32{queue_poison[0]}}, queue_data[0][223:0]} : stamped_row;

    // The row presented is withdrawn on the first edge at which the state is not Active, taken from the
    // port because active follows a cycle later and the PHY may take the row again once the state returns
    logic valid_next;

    assign valid_next = load_rdi | (rdi_lp_valid & ~rdi_pl_trdy);

    always_ff @(posedge clk) begin
        if (!rst_n || !active) begin
            rdi_lp_valid <= 1'b0;
            crc_running  <= 32'hFFFF_FFFF;
        end
        else begin
            rdi_lp_valid <= valid_next & rdi_active;

            if (load_rdi) begin
                crc_running <= queue_last[0] ? 32'hFFFF_FFFF : crc_row;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (load_rdi) begin
            rdi_lp_data <= rdi_next;
            rdi_nop     <= queue_nop[0];
            rdi_last    <= queue_last[0];
        end
    end

    // ------------------------------------------------------------------
    // Acknowledge and NAK carriage
    // ------------------------------------------------------------------

    logic header_loaded;
    logic row7_taken;
    logic header_in_flight;
    logic [7:0] ack_request_distance;
    logic ack_request_after;

    // a duplicate beyond the acknowledge waits for its delivery instead
    assign ack_request_distance = ack_seq - ack_request_seq;
    assign ack_request_after    = ack_request_distance[7];

    assign header_loaded = load_rdi & queue_first[0];
    assign row7_taken    = rdi_lp_valid & rdi_pl_trdy & rdi_last;

    always_comb begin
        header_in_flight = return_valid & return_first;
        for (int i = 0; i < 4; i++) begin
            if (queue_count > 3'(i) && queue_first[i]) begin
                header_in_flight = 1'b1;
            end
        end
    end

    assign nop_needed = ~header_in_flight & (~carried_valid | (ack_carried != ack_seq) | (repoch_carried != rx_epoch) | nak_pending);

    // Acknowledge hold
    // The acknowledge carried must stay less than 64 behind the link's until the PHY takes row 7, however long
    // that takes. At ACK_HOLD_STEPS changes since row 0 was loaded the slice stops the merge, and the registers
    // on the way let one more delivery and one clear through. Changes are counted rather than the distance
    // taken, because a clear of the receive direction makes the acknowledge jump.
    localparam logic [5:0] ACK_HOLD_STEPS = 6'd56;

    logic ack_open;
    logic ack_step;
    logic ack_hold_next;

    assign ack_step      = ack_open & (ack_seq != ack_before) & (ack_steps != ACK_HOLD_STEPS);
    assign ack_hold_next = active & ack_open & ~header_loaded & ~row7_taken
                         & ((ack_steps == ACK_HOLD_STEPS) | (ack_step & (ack_steps == ACK_HOLD_STEPS - 6'd1)));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ack_before   <= 8'hFF;
            ack_steps    <= '0;
            ack_open     <= 1'b0;
            sts_ack_hold <= 1'b0;
        end
        else begin
            ack_before   <= ack_seq;
            sts_ack_hold <= ack_hold_next;

            if (!active || header_loaded) begin
                ack_steps <= '0;
            end
            else if (ack_step) begin
                ack_steps <= ack_steps + 6'd1;
            end

            if (!active) begin
                ack_open <= 1'b0;
            end
            else if (header_loaded) begin
                ack_open <= 1'b1;
            end
            else if (row7_taken) begin
                ack_open <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            nak_pending    <= 1'b0;
            nak_seq_held   <= '0;
            ack_carried    <= 8'hFF;
            repoch_carried <= 2'd0;
            carried_valid  <= 1'b1;
        end
        else begin
            if (nak_request) begin
                nak_pending  <= 1'b1;
                nak_seq_held <= nak_request_seq;
            end
            else if (header_loaded) begin
                nak_pending <= 1'b0;
            end

            if (!active) begin
                carried_valid <= 1'b0;
            end
            else if (header_loaded) begin
                ack_carried    <= ack_seq;
                repoch_carried <= rx_epoch;
                carried_valid  <= 1'b1;
            end
            else if (ack_request && !ack_request_after) begin
                carried_valid <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------

    logic stage_ok;
    logic ready_next;
    logic data_next;
    logic data_rows;
    logic nop_next;

    // The next beat 0 can overwrite the stage four cycles after this decision, so three rows left and no
    // replay read leave one spare cycle
    assign stage_ok   = ((stage_mode == STAGE_EMPTY) & ~take_replay & ~take_beat0)
                      | (stage_open & (stage_arrived == 8'hFF) & (rows_written >= 4'd5) & ~replay_busy);
    assign ready_next = active & tx_live & ~freeze & ~clear & head_free & stage_ok;

    // Idle rises a cycle after the last row of a data flit has left for the PHY. A replay waits for idle,
    // and NOPs can follow each other for as long as acknowledges move, so NOP rows count only in a freeze,
    // which starts no NOP.
    always_comb begin
        data_rows = (return_valid & (return_source != SOURCE_NOP)) | (rdi_lp_valid & ~rdi_nop);
        for (int i = 0; i < 4; i++) begin
            if (queue_count > 3'(i) && !queue_nop[i]) begin
                data_rows = 1'b1;
            end
        end
    end

    assign data_next = (send_busy & (send_source != SOURCE_NOP)) | start_stage | start_entry | data_rows;
    assign nop_next  = send_busy | return_valid | (queue_count != 3'd0) | rdi_lp_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sts_tx_ready <= 1'b0;
            sts_tx_idle  <= 1'b1;
        end
        else begin
            sts_tx_ready <= ready_next;
            sts_tx_idle  <= (mode_next == STAGE_EMPTY) & ~data_next & ~(freeze & nop_next);
        end
    end

endmodule
