// ======================================================================
// d2d_link.sv
// One link's stripe logic, controller and ports
// ======================================================================

module d2d_link #(
    parameter int DEPTH = 16
) (
    input  logic               clk,
    input  logic               rst_n,

    // FDI
    input  logic [1023:0]      fdi_lp_data,
    input  logic               fdi_lp_valid,
    output logic               fdi_pl_trdy,
    output logic [1023:0]      fdi_pl_data,
    output logic               fdi_pl_valid,
    output logic [3:0]         fdi_pl_state_sts,

    // sideband
    output logic [31:0]        sb_lp_cfg,
    output logic               sb_lp_cfg_vld,
    input  logic               sb_pl_cfg_crd,
    input  logic [31:0]        sb_pl_cfg,
    input  logic               sb_pl_cfg_vld,
    output logic               sb_lp_cfg_crd,

    // slot bus
    output logic [3:0]         slot_select,
    output logic               slot_beat,
    output logic               slot_replay,
    output logic [2:0]         slot_row,
    output logic [7:0]         slot_seq,
    output logic [1023:0]      slot_data,

    // slice control
    output logic [3:0]         ctl_merge_grant,
    output logic               ctl_merge_beat,
    output logic [3:0]         ctl_merge_shift,
    output logic [7:0]         ctl_ack_seq,
    output logic [1:0]         ctl_tx_epoch,
    output logic [1:0]         ctl_rx_epoch,
    output logic [3:0]         ctl_tx_live,
    output logic [3:0]         ctl_rx_live,
    output logic [2:0]         ctl_rx_stride,
    output logic               ctl_rx_load,
    output logic [3:0][7:0]    ctl_rx_exp_seq,
    output logic [7:0]         ctl_retire_seq,
    output logic               ctl_retire_valid,
    output logic               ctl_freeze,
    output logic               ctl_own_replay,
    output logic               ctl_clear,
    output logic [7:0]         ctl_replay_seq,
    output logic               ctl_replay_read,
    output logic [15:0]        ctl_timeout,

    // slice status
    input  logic [3:0][1023:0] merge_data,
    input  logic [3:0][255:0]  replay_data,
    input  logic [3:0]         replay_valid,
    input  logic [3:0]         sts_rx_valid,
    input  logic [3:0][7:0]    sts_rx_seq,
    input  logic [3:0]         sts_tx_ready,
    input  logic [3:0]         sts_tx_idle,
    input  logic [3:0][7:0]    sts_ack_seq,
    input  logic [3:0]         sts_ack_valid,
    input  logic [3:0]         sts_nak_valid,
    input  logic [3:0][7:0]    sts_nak_seq,
    input  logic [3:0]         sts_nak_local,
    input  logic [3:0]         sts_replay_hit,
    input  logic [3:0]         sts_fail,
    input  logic [3:0]         sts_crc_error,
    input  logic [3:0]         sts_seq_error,
    input  logic [3:0]         sts_timeout,
    input  logic [3:0]         sts_ack_hold
);

    // ------------------------------------------------------------------
    // Internal nets
    // ------------------------------------------------------------------

    // transmit stripe
    logic         open_data;
    logic         open_mgmt;
    logic         turn_load;
    logic [1:0]   turn_load_index;
    logic         sequence_clear;
    logic [7:0]   next_seq;
    logic         flit_open;
    logic         flit_open_next;
    logic         slot_busy;
    logic         dropped;

    // replay
    logic         replay_arm;
    logic         replay_cancel;
    logic [3:0]   replay_dest;
    logic [7:0]   replay_seq;
    logic         rows_done;
    logic         rows_lost;
    logic         row_valid;
    logic [255:0] row_data;
    logic [2:0]   row_index;

    // merge
    logic         merge_between;
    logic [7:0]   merge_expected;
    logic         merge_hold;
    logic         merge_load;
    logic [7:0]   merge_load_seq;
    logic [1:0]   merge_load_turn_index;

    // management
    logic         mgmt_request;
    logic         mgmt_write;
    logic [7:0]   mgmt_addr;
    logic [31:0]  mgmt_wdata;
    logic         response_valid;
    logic [63:0]  response_word;
    logic         response_done;
    logic [3:0]   module_enable;
    logic [15:0]  timeout;

    // sideband
    logic         head_valid;
    logic [31:0]  head_message;
    logic         head_pop;
    logic         propose_request;
    logic [31:0]  propose_message;
    logic         confirm_request;
    logic [31:0]  confirm_message;
    logic         confirm_sent;

    // status and events
    logic [3:0]   link_state;
    logic         restripe_event;
    logic         timeout_event;
    logic         sideband_error;

    assign fdi_pl_state_sts = link_state;

    // ------------------------------------------------------------------
    // Depth bound
    // ------------------------------------------------------------------

    // A duplicate is compared with its module's expected number across up
    // to DEPTH x 4 numbers, which must stay inside half the sequence space.
    if (DEPTH * 4 >= 128) begin : g_depth_bound
        $fatal(1, "d2d_link: DEPTH x 4 must stay under 128");
    end

    // ------------------------------------------------------------------
    // Units
    // ------------------------------------------------------------------

    d2d_stripe_tx #(
        .DEPTH (DEPTH)
    ) u_stripe_tx (
        .clk              (clk),
        .rst_n            (rst_n),
        .fdi_lp_data      (fdi_lp_data),
        .fdi_lp_valid     (fdi_lp_valid),
        .fdi_pl_trdy      (fdi_pl_trdy),
        .open_data        (open_data),
        .open_mgmt        (open_mgmt),
        .tx_map           (ctl_tx_live),
        .turn_load        (turn_load),
        .turn_load_index  (turn_load_index),
        .sequence_clear   (sequence_clear),
        .ack_seq          (ctl_retire_seq),
        .tx_ready         (sts_tx_ready),
        .replay_row_valid (row_valid),
        .replay_row_data  (row_data),
        .replay_row_index (row_index),
        .replay_dest      (replay_dest),
        .replay_seq       (replay_seq),
        .mgmt_done        (response_done),
        .mgmt_request     (mgmt_request),
        .mgmt_write       (mgmt_write),
        .mgmt_addr        (mgmt_addr),
        .mgmt_wdata       (mgmt_wdata),
        .next_seq         (next_seq),
        .flit_open        (flit_open),
        .flit_open_next   (flit_open_next),
        .slot_busy        (slot_busy),
        .dropped          (dropped),
        .slot_select      (slot_select),
        .slot_beat        (slot_beat),
        .slot_replay      (slot_replay),
        .slot_row         (slot_row),
        .slot_seq         (slot_seq),
        .slot_data        (slot_data)
    );

    d2d_merge_rx u_merge_rx (
        .clk             (clk),
        .rst_n           (rst_n),
        .merge_data      (merge_data),
        .rx_valid        (sts_rx_valid),
        .rx_seq          (sts_rx_seq),
        .merge_grant     (ctl_merge_grant),
        .merge_beat      (ctl_merge_beat),
        .merge_shift     (ctl_merge_shift),
        .rx_map          (ctl_rx_live),
        .hold            (merge_hold),
        .ack_hold        (sts_ack_hold),
        .load            (merge_load),
        .load_seq        (merge_load_seq),
        .load_turn_index (merge_load_turn_index),
        .between         (merge_between),
        .expected_seq    (merge_expected),
        .ack_seq         (ctl_ack_seq),
        .response_valid  (response_valid),
        .response_word   (response_word),
        .response_done   (response_done),
        .fdi_pl_data     (fdi_pl_data),
        .fdi_pl_valid    (fdi_pl_valid)
    );

    d2d_replay u_replay (
        .clk          (clk),
        .rst_n        (rst_n),
        .replay_data  (replay_data),
        .replay_valid (replay_valid),
        .arm          (replay_arm),
        .cancel       (replay_cancel),
        .rows_done    (rows_done),
        .rows_lost    (rows_lost),
        .row_valid    (row_valid),
        .row_data     (row_data),
        .row_index    (row_index)
    );

    d2d_restripe_ctrl #(
        .DEPTH (DEPTH)
    ) u_restripe_ctrl (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .sts_tx_idle           (sts_tx_idle),
        .sts_ack_valid         (sts_ack_valid),
        .sts_ack_seq           (sts_ack_seq),
        .sts_nak_valid         (sts_nak_valid),
        .sts_nak_seq           (sts_nak_seq),
        .sts_nak_local         (sts_nak_local),
        .sts_replay_hit        (sts_replay_hit),
        .sts_fail              (sts_fail),
        .module_enable         (module_enable),
        .timeout               (timeout),
        .next_seq              (next_seq),
        .flit_open             (flit_open),
        .flit_open_next        (flit_open_next),
        .slot_busy             (slot_busy),
        .open_data             (open_data),
        .open_mgmt             (open_mgmt),
        .turn_load             (turn_load),
        .turn_load_index       (turn_load_index),
        .sequence_clear        (sequence_clear),
        .replay_arm            (replay_arm),
        .replay_cancel         (replay_cancel),
        .replay_dest           (replay_dest),
        .replay_seq            (replay_seq),
        .rows_done             (rows_done),
        .rows_lost             (rows_lost),
        .merge_between         (merge_between),
        .merge_expected        (merge_expected),
        .merge_hold            (merge_hold),
        .merge_load            (merge_load),
        .merge_load_seq        (merge_load_seq),
        .merge_load_turn_index (merge_load_turn_index),
        .head_valid            (head_valid),
        .head_message          (head_message),
        .head_pop              (head_pop),
        .propose_request       (propose_request),
        .propose_message       (propose_message),
        .confirm_request       (confirm_request),
        .confirm_message       (confirm_message),
        .confirm_sent          (confirm_sent),
        .ctl_tx_epoch          (ctl_tx_epoch),
        .ctl_rx_epoch          (ctl_rx_epoch),
        .ctl_tx_live           (ctl_tx_live),
        .ctl_rx_live           (ctl_rx_live),
        .ctl_rx_stride         (ctl_rx_stride),
        .ctl_rx_load           (ctl_rx_load),
        .ctl_rx_exp_seq        (ctl_rx_exp_seq),
        .ctl_retire_seq        (ctl_retire_seq),
        .ctl_retire_valid      (ctl_retire_valid),
        .ctl_freeze            (ctl_freeze),
        .ctl_own_replay        (ctl_own_replay),
        .ctl_clear             (ctl_clear),
        .ctl_replay_seq        (ctl_replay_seq),
        .ctl_replay_read       (ctl_replay_read),
        .ctl_timeout           (ctl_timeout),
        .link_state            (link_state),
        .restripe_event        (restripe_event),
        .timeout_event         (timeout_event),
        .sideband_error        (sideband_error)
    );

    d2d_mgmt u_mgmt (
        .clk            (clk),
        .rst_n          (rst_n),
        .request        (mgmt_request),
        .request_write  (mgmt_write),
        .request_addr   (mgmt_addr),
        .request_wdata  (mgmt_wdata),
        .response_valid (response_valid),
        .response_word  (response_word),
        .response_done  (response_done),
        .tx_map         (ctl_tx_live),
        .rx_map         (ctl_rx_live),
        .tx_epoch       (ctl_tx_epoch),
        .rx_epoch       (ctl_rx_epoch),
        .link_state     (link_state),
        .next_seq       (next_seq),
        .crc_error      (sts_crc_error),
        .seq_error      (sts_seq_error),
        .slice_timeout  (sts_timeout),
        .link_timeout   (timeout_event),
        .restripe       (restripe_event),
        .dropped        (dropped),
        .sideband_error (sideband_error),
        .module_enable  (module_enable),
        .timeout        (timeout)
    );

    d2d_sideband u_sideband (
        .clk             (clk),
        .rst_n           (rst_n),
        .sb_lp_cfg       (sb_lp_cfg),
        .sb_lp_cfg_vld   (sb_lp_cfg_vld),
        .sb_pl_cfg_crd   (sb_pl_cfg_crd),
        .sb_pl_cfg       (sb_pl_cfg),
        .sb_pl_cfg_vld   (sb_pl_cfg_vld),
        .sb_lp_cfg_crd   (sb_lp_cfg_crd),
        .propose_request (propose_request),
        .propose_message (propose_message),
        .confirm_request (confirm_request),
        .confirm_message (confirm_message),
        .confirm_sent    (confirm_sent),
        .head_valid      (head_valid),
        .head_message    (head_message),
        .head_pop        (head_pop)
    );

endmodule
