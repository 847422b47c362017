// ======================================================================
// d2d_slice.sv
// One module slice: framer, retry engine, receive checker
// ======================================================================

module d2d_slice #(
    parameter  int DEPTH      = 16,
    localparam int ENTRY_BITS = (DEPTH > 16) ? 5 : (DEPTH > 8) ? 4 : 3
) (
    input  logic clk,
    input  logic rst_n,

    // transmit slot bus
    input  logic          slot_select,
    input  logic          slot_beat,
    input  logic          slot_replay,
    input  logic [2:0]    slot_row,
    input  logic [7:0]    slot_seq,
    input  logic [1023:0] slot_data,

    // link control
    input  logic        ctl_merge_grant,
    input  logic        ctl_merge_beat,
    input  logic        ctl_merge_shift,
    input  logic [7:0]  ctl_ack_seq,
    input  logic [1:0]  ctl_tx_epoch,
    input  logic [1:0]  ctl_rx_epoch,
    input  logic        ctl_tx_live,
    input  logic        ctl_rx_live,
    input  logic [2:0]  ctl_rx_stride,
    input  logic        ctl_rx_load,
    input  logic [7:0]  ctl_rx_exp_seq,
    input  logic [7:0]  ctl_retire_seq,
    input  logic        ctl_retire_valid,
    input  logic        ctl_freeze,
    input  logic        ctl_own_replay,
    input  logic        ctl_clear,
    input  logic [7:0]  ctl_replay_seq,
    input  logic        ctl_replay_read,
    input  logic [15:0] ctl_timeout,

    // merge and replay
    output logic [1023:0] merge_data,
    output logic [255:0]  replay_data,
    output logic          replay_valid,

    // status
    output logic       sts_rx_valid,
    output logic [7:0] sts_rx_seq,
    output logic       sts_tx_ready,
    output logic       sts_tx_idle,
    output logic [7:0] sts_ack_seq,
    output logic       sts_ack_valid,
    output logic       sts_nak_valid,
    output logic [7:0] sts_nak_seq,
    output logic       sts_nak_local,
    output logic       sts_replay_hit,
    output logic       sts_fail,
    output logic       sts_crc_error,
    output logic       sts_seq_error,
    output logic       sts_timeout,
    output logic       sts_ack_hold,

    // RDI
    output logic [255:0] rdi_lp_data,
    output logic         rdi_lp_valid,
    input  logic         rdi_pl_trdy,
    input  logic [255:0] rdi_pl_data,
    input  logic         rdi_pl_valid,
    input  logic [3:0]   rdi_pl_state_sts,

    // scan
    input  logic       scan_en,
    input  logic       scan_mode,
    input  logic [3:0] scan_in,
    output logic [3:0] scan_out
);

    // ------------------------------------------------------------------
    // Control input registers
    // ------------------------------------------------------------------

    logic [7:0]  ack_seq;
    logic [1:0]  tx_epoch;
    logic [1:0]  rx_epoch;
    logic        tx_live;
    logic        rx_live;
    logic [2:0]  rx_stride;
    logic        rx_load;
    logic [7:0]  rx_exp_seq;
    logic        retire_valid;
    logic        freeze;
    logic        own_replay;
    logic        clear;
    logic        replay_read;
    logic [15:0] timeout;
    logic        nak_hold;
    logic        nop_allowed;
    logic        active;
    logic        rdi_active;

    // A stride of 0 means that the receive direction is not set up, and no NOP
    // may be sent. A timeout of 0 marks the top's ack and NAK hold, in which
    // received NAKs are dropped and the timer keeps the last timeout.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ack_seq      <= 8'hFF;
            tx_epoch     <= '0;
            rx_epoch     <= '0;
            tx_live      <= 1'b0;
            rx_live      <= 1'b0;
            rx_stride    <= 3'd0;
            rx_load      <= 1'b0;
            rx_exp_seq   <= '0;
            retire_valid <= 1'b0;
            freeze       <= 1'b0;
            own_replay   <= 1'b0;
            clear        <= 1'b0;
            replay_read  <= 1'b0;
            nak_hold     <= 1'b1;
            nop_allowed  <= 1'b0;
            active       <= 1'b0;
            sts_fail     <= 1'b1;
        end
        else begin
            ack_seq      <= ctl_ack_seq;
            tx_epoch     <= ctl_tx_epoch;
            rx_epoch     <= ctl_rx_epoch;
            tx_live      <= ctl_tx_live;
            rx_live      <= ctl_rx_live;
            rx_stride    <= ctl_rx_stride;
            rx_load      <= ctl_rx_load;
            rx_exp_seq   <= ctl_rx_exp_seq;
            retire_valid <= ctl_retire_valid;
            freeze       <= ctl_freeze;
            own_replay   <= ctl_own_replay;
            clear        <= ctl_clear;
            replay_read  <= ctl_replay_read;
            nak_hold     <= ctl_timeout == 16'd0;
            nop_allowed  <= ctl_rx_stride != 3'd0;
            active       <= rdi_pl_state_sts == 4'b0001;
            sts_fail     <= rdi_pl_state_sts != 4'b0001;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            timeout <= 16'd512;
        end
        else if (ctl_timeout != 16'd0) begin
            timeout <= ctl_timeout;
        end
    end

    assign rdi_active = rdi_pl_state_sts == 4'b0001;

    assign scan_out = 4'b0000;

    // ------------------------------------------------------------------
    // Units
    // ------------------------------------------------------------------

    logic                  alloc;
    logic [7:0]            alloc_seq;
    logic [ENTRY_BITS-1:0] alloc_entry;
    logic                  write_enable;
    logic [ENTRY_BITS-1:0] write_entry;
    logic [2:0]            write_row;
    logic [255:0]          write_data;
    logic                  send_pending;
    logic [ENTRY_BITS-1:0] send_entry;
    logic                  rewind_pending;
    logic                  entry_busy;
    logic                  send_done;
    logic                  read_enable;
    logic [ENTRY_BITS-1:0] read_entry;
    logic [2:0]            read_row;
    logic [255:0]          read_data;
    logic                  head_free;
    logic                  replay_busy;
    logic                  replay_parity;
    logic                  nak_request;
    logic [7:0]            nak_request_seq;
    logic                  ack_request;
    logic [7:0]            ack_request_seq;
    logic                  nak_received;
    logic [7:0]            nak_received_seq;
    logic                  nak_usable;

    assign nak_usable = nak_received & ~nak_hold;

    d2d_tx_framer #(.DEPTH(DEPTH)) u_tx_framer (
        .clk             (clk),
        .rst_n           (rst_n),
        .slot_select     (slot_select),
        .slot_beat       (slot_beat),
        .slot_replay     (slot_replay),
        .slot_row        (slot_row),
        .slot_seq        (slot_seq),
        .slot_data       (slot_data),
        .ack_seq         (ack_seq),
        .tx_epoch        (tx_epoch),
        .rx_epoch        (rx_epoch),
        .tx_live         (tx_live),
        .freeze          (freeze),
        .clear           (clear),
        .active          (active),
        .rdi_active      (rdi_active),
        .nop_allowed     (nop_allowed),
        .nak_request     (nak_request),
        .nak_request_seq (nak_request_seq),
        .ack_request     (ack_request),
        .ack_request_seq (ack_request_seq),
        .alloc           (alloc),
        .alloc_seq       (alloc_seq),
        .alloc_entry     (alloc_entry),
        .write_enable    (write_enable),
        .write_entry     (write_entry),
        .write_row       (write_row),
        .write_data      (write_data),
        .send_pending    (send_pending),
        .send_entry      (send_entry),
        .rewind_pending  (rewind_pending),
        .entry_busy      (entry_busy),
        .send_done       (send_done),
        .read_enable     (read_enable),
        .read_entry      (read_entry),
        .read_row        (read_row),
        .read_data       (read_data),
        .head_free       (head_free),
        .replay_busy     (replay_busy),
        .replay_parity   (replay_parity),
        .rdi_lp_data     (rdi_lp_data),
        .rdi_lp_valid    (rdi_lp_valid),
        .rdi_pl_trdy     (rdi_pl_trdy),
        .sts_tx_ready    (sts_tx_ready),
        .sts_tx_idle     (sts_tx_idle),
        .sts_ack_hold    (sts_ack_hold)
    );

    d2d_retry_engine #(.DEPTH(DEPTH)) u_retry_engine (
        .clk               (clk),
        .rst_n             (rst_n),
        .clear             (clear),
        .own_replay        (own_replay),
        .freeze            (freeze),
        .active            (active),
        .retire_valid      (retire_valid),
        .retire_seq_port   (ctl_retire_seq),
        .retire_valid_port (ctl_retire_valid),
        .timeout           (timeout),
        .replay_read       (replay_read),
        .replay_seq_port   (ctl_replay_seq),
        .alloc             (alloc),
        .alloc_seq         (alloc_seq),
        .alloc_entry       (alloc_entry),
        .write_enable      (write_enable),
        .write_entry       (write_entry),
        .write_row         (write_row),
        .write_data        (write_data),
        .send_pending      (send_pending),
        .send_entry        (send_entry),
        .rewind_pending    (rewind_pending),
        .entry_busy        (entry_busy),
        .send_done         (send_done),
        .read_enable       (read_enable),
        .read_entry        (read_entry),
        .read_row          (read_row),
        .read_data         (read_data),
        .head_free         (head_free),
        .replay_busy       (replay_busy),
        .replay_parity     (replay_parity),
        .nak_valid         (nak_usable),
        .nak_seq           (nak_received_seq),
        .replay_data       (replay_data),
        .replay_valid      (replay_valid),
        .sts_replay_hit    (sts_replay_hit),
        .sts_nak_valid     (sts_nak_valid),
        .sts_nak_seq       (sts_nak_seq),
        .sts_nak_local     (sts_nak_local),
        .sts_timeout       (sts_timeout)
    );

    d2d_rx_checker #(.DEPTH(DEPTH)) u_rx_checker (
        .clk              (clk),
        .rst_n            (rst_n),
        .rdi_pl_data      (rdi_pl_data),
        .rdi_pl_valid     (rdi_pl_valid),
        .rdi_pl_state_sts (rdi_pl_state_sts),
        .tx_epoch         (tx_epoch),
        .rx_epoch         (rx_epoch),
        .rx_live          (rx_live),
        .rx_stride        (rx_stride),
        .rx_load          (rx_load),
        .rx_exp_seq       (rx_exp_seq),
        .merge_grant      (ctl_merge_grant),
        .merge_beat       (ctl_merge_beat),
        .merge_shift      (ctl_merge_shift),
        .merge_data       (merge_data),
        .nak_request      (nak_request),
        .nak_request_seq  (nak_request_seq),
        .ack_request      (ack_request),
        .ack_request_seq  (ack_request_seq),
        .nak_received     (nak_received),
        .nak_received_seq (nak_received_seq),
        .sts_rx_valid     (sts_rx_valid),
        .sts_rx_seq       (sts_rx_seq),
        .sts_ack_seq      (sts_ack_seq),
        .sts_ack_valid    (sts_ack_valid),
        .sts_crc_error    (sts_crc_error),
        .sts_seq_error    (sts_seq_error)
    );

endmodule
