// ======================================================================
// d2d_adapter.sv
// Two-link eight-module die-to-die adapter top
// ======================================================================

module d2d_adapter (
    input  logic           clk,
    input  logic           rst_n,

    // FDI, link A
    input  logic [1023:0]  fdi_a_lp_data,
    input  logic           fdi_a_lp_valid,
    output logic           fdi_a_pl_trdy,
    output logic [1023:0]  fdi_a_pl_data,
    output logic           fdi_a_pl_valid,
    output logic [3:0]     fdi_a_pl_state_sts,

    // FDI, link B
    input  logic [1023:0]  fdi_b_lp_data,
    input  logic           fdi_b_lp_valid,
    output logic           fdi_b_pl_trdy,
    output logic [1023:0]  fdi_b_pl_data,
    output logic           fdi_b_pl_valid,
    output logic [3:0]     fdi_b_pl_state_sts,

    // RDI, module A0
    output logic [255:0]   rdi_a0_lp_data,
    output logic           rdi_a0_lp_valid,
    input  logic           rdi_a0_pl_trdy,
    input  logic [255:0]   rdi_a0_pl_data,
    input  logic           rdi_a0_pl_valid,
    input  logic [3:0]     rdi_a0_pl_state_sts,

    // RDI, module A1
    output logic [255:0]   rdi_a1_lp_data,
    output logic           rdi_a1_lp_valid,
    input  logic           rdi_a1_pl_trdy,
    input  logic [255:0]   rdi_a1_pl_data,
    input  logic           rdi_a1_pl_valid,
    input  logic [3:0]     rdi_a1_pl_state_sts,

    // RDI, module A2
    output logic [255:0]   rdi_a2_lp_data,
    output logic           rdi_a2_lp_valid,
    input  logic           rdi_a2_pl_trdy,
    input  logic [255:0]   rdi_a2_pl_data,
    input  logic           rdi_a2_pl_valid,
    input  logic [3:0]     rdi_a2_pl_state_sts,

    // RDI, module A3
    output logic [255:0]   rdi_a3_lp_data,
    output logic           rdi_a3_lp_valid,
    input  logic           rdi_a3_pl_trdy,
    input  logic [255:0]   rdi_a3_pl_data,
    input  logic           rdi_a3_pl_valid,
    input  logic [3:0]     rdi_a3_pl_state_sts,

    // RDI, module B0
    output logic [255:0]   rdi_b0_lp_data,
    output logic           rdi_b0_lp_valid,
    input  logic           rdi_b0_pl_trdy,
    input  logic [255:0]   rdi_b0_pl_data,
    input  logic           rdi_b0_pl_valid,
    input  logic [3:0]     rdi_b0_pl_state_sts,

    // RDI, module B1
    output logic [255:0]   rdi_b1_lp_data,
    output logic           rdi_b1_lp_valid,
    input  logic           rdi_b1_pl_trdy,
    input  logic [255:0]   rdi_b1_pl_data,
    input  logic           rdi_b1_pl_valid,
    input  logic [3:0]     rdi_b1_pl_state_sts,

    // RDI, module B2
    output logic [255:0]   rdi_b2_lp_data,
    output logic           rdi_b2_lp_valid,
    input  logic           rdi_b2_pl_trdy,
    input  logic [255:0]   rdi_b2_pl_data,
    input  logic           rdi_b2_pl_valid,
    input  logic [3:0]     rdi_b2_pl_state_sts,

    // RDI, module B3
    output logic [255:0]   rdi_b3_lp_data,
    output logic           rdi_b3_lp_valid,
    input  logic           rdi_b3_pl_trdy,
    input  logic [255:0]   rdi_b3_pl_data,
    input  logic           rdi_b3_pl_valid,
    input  logic [3:0]     rdi_b3_pl_state_sts,

    // sideband, link A
    output logic [31:0]    sb_a_lp_cfg,
    output logic           sb_a_lp_cfg_vld,
    input  logic           sb_a_pl_cfg_crd,
    input  logic [31:0]    sb_a_pl_cfg,
    input  logic           sb_a_pl_cfg_vld,
    output logic           sb_a_lp_cfg_crd,

    // sideband, link B
    output logic [31:0]    sb_b_lp_cfg,
    output logic           sb_b_lp_cfg_vld,
    input  logic           sb_b_pl_cfg_crd,
    input  logic [31:0]    sb_b_pl_cfg,
    input  logic           sb_b_pl_cfg_vld,
    output logic           sb_b_lp_cfg_crd,

    // scan
    input  logic           scan_en,
    input  logic           scan_mode,
    input  logic [35:0]    scan_in,
    output logic [35:0]    scan_out
);

    localparam int DEPTH = 16;

    // ------------------------------------------------------------------
    // Scan chain ends
    // ------------------------------------------------------------------

    logic [35:0] scan_in_test;
    logic [35:0] scan_out_slice;

    // ------------------------------------------------------------------
    // Reset synchronizer and distribution
    // ------------------------------------------------------------------

    logic       reset_sync_n;
    logic [7:0] reset_slice_stage;
    logic [7:0] reset_slice_n;
    logic [1:0] reset_link_stage;
    logic [1:0] reset_link_n;

    d2d_sync u_reset_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (reset_sync_n)
    );

    // Two stages to each partition, so the release reaches every slice
    // and both links on the same edge.
    always_ff @(posedge clk) begin
        if (!reset_sync_n) begin
            reset_slice_stage <= 8'd0;
            reset_slice_n <= 8'd0;
            reset_link_stage <= 2'd0;
            reset_link_n <= 2'd0;
        end else begin
            reset_slice_stage <= 8'hFF;
            reset_slice_n <= reset_slice_stage;
            reset_link_stage <= 2'b11;
            reset_link_n <= reset_link_stage;
        end
    end

    // ------------------------------------------------------------------
    // Slot bus and control, per link
    // ------------------------------------------------------------------

    logic [1:0][3:0]     slot_select;
    logic [1:0]          slot_beat;
    logic [1:0]          slot_replay;
    logic [1:0][2:0]     slot_row;
    logic [1:0][7:0]     slot_seq;
    logic [1:0][1023:0]  slot_data;

    logic [1:0][3:0]     ctl_merge_grant;
    logic [1:0]          ctl_merge_beat;
    logic [1:0][3:0]     ctl_merge_shift;
    logic [1:0][7:0]     ctl_ack_seq;
    logic [1:0][1:0]     ctl_tx_epoch;
    logic [1:0][1:0]     ctl_rx_epoch;
    logic [1:0][3:0]     ctl_tx_live;
    logic [1:0][3:0]     ctl_rx_live;
    logic [1:0][2:0]     ctl_rx_stride;
    logic [1:0]          ctl_rx_load;
    logic [1:0][3:0][7:0] ctl_rx_exp_seq;
    logic [1:0][7:0]     ctl_retire_seq;
    logic [1:0]          ctl_retire_valid;
    logic [1:0]          ctl_freeze;
    logic [1:0]          ctl_own_replay;
    logic [1:0]          ctl_clear;
    logic [1:0][7:0]     ctl_replay_seq;
    logic [1:0]          ctl_replay_read;
    logic [1:0][15:0]    ctl_timeout;

    // ------------------------------------------------------------------
    // Slice status, per slice
    // ------------------------------------------------------------------

    logic [7:0][1023:0]  merge_data;
    logic [7:0][255:0]   replay_data;
    logic [7:0]          replay_valid;
    logic [7:0]          sts_rx_valid;
    logic [7:0][7:0]     sts_rx_seq;
    logic [7:0]          sts_tx_ready;
    logic [7:0]          sts_tx_idle;
    logic [7:0][7:0]     sts_ack_seq;
    logic [7:0]          sts_ack_valid;
    logic [7:0]          sts_nak_valid;
    logic [7:0][7:0]     sts_nak_seq;
    logic [7:0]          sts_nak_local;
    logic [7:0]          sts_replay_hit;
    logic [7:0]          sts_fail;
    logic [7:0]          sts_crc_error;
    logic [7:0]          sts_seq_error;
    logic [7:0]          sts_timeout;
    logic [7:0]          sts_ack_hold;

    // ------------------------------------------------------------------
    // Links
    // ------------------------------------------------------------------

    d2d_link #(
        .DEPTH (DEPTH)
    ) u_link_a (
        .clk              (clk),
        .rst_n            (reset_link_n[0]),
        .fdi_lp_data      (fdi_a_lp_data),
        .fdi_lp_valid     (fdi_a_lp_valid),
        .fdi_pl_trdy      (fdi_a_pl_trdy),
        .fdi_pl_data      (fdi_a_pl_data),
        .fdi_pl_valid     (fdi_a_pl_valid),
        .fdi_pl_state_sts (fdi_a_pl_state_sts),
        .sb_lp_cfg        (sb_a_lp_cfg),
        .sb_lp_cfg_vld    (sb_a_lp_cfg_vld),
        .sb_pl_cfg_crd    (sb_a_pl_cfg_crd),
        .sb_pl_cfg        (sb_a_pl_cfg),
        .sb_pl_cfg_vld    (sb_a_pl_cfg_vld),
        .sb_lp_cfg_crd    (sb_a_lp_cfg_crd),
        .slot_select      (slot_select[0]),
        .slot_beat        (slot_beat[0]),
        .slot_replay      (slot_replay[0]),
        .slot_row         (slot_row[0]),
        .slot_seq         (slot_seq[0]),
        .slot_data        (slot_data[0]),
        .ctl_merge_grant  (ctl_merge_grant[0]),
        .ctl_merge_beat   (ctl_merge_beat[0]),
        .ctl_merge_shift  (ctl_merge_shift[0]),
        .ctl_ack_seq      (ctl_ack_seq[0]),
        .ctl_tx_epoch     (ctl_tx_epoch[0]),
        .ctl_rx_epoch     (ctl_rx_epoch[0]),
        .ctl_tx_live      (ctl_tx_live[0]),
        .ctl_rx_live      (ctl_rx_live[0]),
        .ctl_rx_stride    (ctl_rx_stride[0]),
        .ctl_rx_load      (ctl_rx_load[0]),
        .ctl_rx_exp_seq   (ctl_rx_exp_seq[0]),
        .ctl_retire_seq   (ctl_retire_seq[0]),
        .ctl_retire_valid (ctl_retire_valid[0]),
        .ctl_freeze       (ctl_freeze[0]),
        .ctl_own_replay   (ctl_own_replay[0]),
        .ctl_clear        (ctl_clear[0]),
        .ctl_replay_seq   (ctl_replay_seq[0]),
        .ctl_replay_read  (ctl_replay_read[0]),
        .ctl_timeout      (ctl_timeout[0]),
        .merge_data       (merge_data[3:0]),
        .replay_data      (replay_data[3:0]),
        .replay_valid     (replay_valid[3:0]),
        .sts_rx_valid     (sts_rx_valid[3:0]),
        .sts_rx_seq       (sts_rx_seq[3:0]),
        .sts_tx_ready     (sts_tx_ready[3:0]),
        .sts_tx_idle      (sts_tx_idle[3:0]),
        .sts_ack_seq      (sts_ack_seq[3:0]),
        .sts_ack_valid    (sts_ack_valid[3:0]),
        .sts_nak_valid    (sts_nak_valid[3:0]),
        .sts_nak_seq      (sts_nak_seq[3:0]),
        .sts_nak_local    (sts_nak_local[3:0]),
        .sts_replay_hit   (sts_replay_hit[3:0]),
        .sts_fail         (sts_fail[3:0]),
        .sts_crc_error    (sts_crc_error[3:0]),
        .sts_seq_error    (sts_seq_error[3:0]),
        .sts_timeout      (sts_timeout[3:0]),
        .sts_ack_hold     (sts_ack_hold[3:0])
    );

    d2d_link #(
        .DEPTH (DEPTH)
    ) u_link_b (
        .clk              (clk),
        .rst_n            (reset_link_n[1]),
        .fdi_lp_data      (fdi_b_lp_data),
        .fdi_lp_valid     (fdi_b_lp_valid),
        .fdi_pl_trdy      (fdi_b_pl_trdy),
        .fdi_pl_data      (fdi_b_pl_data),
        .fdi_pl_valid     (fdi_b_pl_valid),
        .fdi_pl_state_sts (fdi_b_pl_state_sts),
        .sb_lp_cfg        (sb_b_lp_cfg),
        .sb_lp_cfg_vld    (sb_b_lp_cfg_vld),
        .sb_pl_cfg_crd    (sb_b_pl_cfg_crd),
        .sb_pl_cfg        (sb_b_pl_cfg),
        .sb_pl_cfg_vld    (sb_b_pl_cfg_vld),
        .sb_lp_cfg_crd    (sb_b_lp_cfg_crd),
        .slot_select      (slot_select[1]),
        .slot_beat        (slot_beat[1]),
        .slot_replay      (slot_replay[1]),
        .slot_row         (slot_row[1]),
        .slot_seq         (slot_seq[1]),
        .slot_data        (slot_data[1]),
        .ctl_merge_grant  (ctl_merge_grant[1]),
        .ctl_merge_beat   (ctl_merge_beat[1]),
        .ctl_merge_shift  (ctl_merge_shift[1]),
        .ctl_ack_seq      (ctl_ack_seq[1]),
        .ctl_tx_epoch     (ctl_tx_epoch[1]),
        .ctl_rx_epoch     (ctl_rx_epoch[1]),
        .ctl_tx_live      (ctl_tx_live[1]),
        .ctl_rx_live      (ctl_rx_live[1]),
        .ctl_rx_stride    (ctl_rx_stride[1]),
        .ctl_rx_load      (ctl_rx_load[1]),
        .ctl_rx_exp_seq   (ctl_rx_exp_seq[1]),
        .ctl_retire_seq   (ctl_retire_seq[1]),
        .ctl_retire_valid (ctl_retire_valid[1]),
        .ctl_freeze       (ctl_freeze[1]),
        .ctl_own_replay   (ctl_own_replay[1]),
        .ctl_clear        (ctl_clear[1]),
        .ctl_replay_seq   (ctl_replay_seq[1]),
        .ctl_replay_read  (ctl_replay_read[1]),
        .ctl_timeout      (ctl_timeout[1]),
        .merge_data       (merge_data[7:4]),
        .replay_data      (replay_data[7:4]),
        .replay_valid     (replay_valid[7:4]),
        .sts_rx_valid     (sts_rx_valid[7:4]),
        .sts_rx_seq       (sts_rx_seq[7:4]),
        .sts_tx_ready     (sts_tx_ready[7:4]),
        .sts_tx_idle      (sts_tx_idle[7:4]),
        .sts_ack_seq      (sts_ack_seq[7:4]),
        .sts_ack_valid    (sts_ack_valid[7:4]),
        .sts_nak_valid    (sts_nak_valid[7:4]),
        .sts_nak_seq      (sts_nak_seq[7:4]),
        .sts_nak_local    (sts_nak_local[7:4]),
        .sts_replay_hit   (sts_replay_hit[7:4]),
        .sts_fail         (sts_fail[7:4]),
        .sts_crc_error    (sts_crc_error[7:4]),
        .sts_seq_error    (sts_seq_error[7:4]),
        .sts_timeout      (sts_timeout[7:4]),
        .sts_ack_hold     (sts_ack_hold[7:4])
    );

    // ------------------------------------------------------------------
    // Slices
    // ------------------------------------------------------------------

    d2d_slice u_slice_0 (
        .clk              (clk),
        .rst_n            (reset_slice_n[0]),
        .slot_select      (slot_select[0][0]),
        .slot_beat        (slot_beat[0]),
        .slot_replay      (slot_replay[0]),
        .slot_row         (slot_row[0]),
        .slot_seq         (slot_seq[0]),
        .slot_data        (slot_data[0]),
        .ctl_merge_grant  (ctl_merge_grant[0][0]),
        .ctl_merge_beat   (ctl_merge_beat[0]),
        .ctl_merge_shift  (ctl_merge_shift[0][0]),
        .ctl_ack_seq      (ctl_ack_seq[0]),
        .ctl_tx_epoch     (ctl_tx_epoch[0]),
        .ctl_rx_epoch     (ctl_rx_epoch[0]),
        .ctl_tx_live      (ctl_tx_live[0][0]),
        .ctl_rx_live      (ctl_rx_live[0][0]),
        .ctl_rx_stride    (ctl_rx_stride[0]),
        .ctl_rx_load      (ctl_rx_load[0]),
        .ctl_rx_exp_seq   (ctl_rx_exp_seq[0][0]),
        .ctl_retire_seq   (ctl_retire_seq[0]),
        .ctl_retire_valid (ctl_retire_valid[0]),
        .ctl_freeze       (ctl_freeze[0]),
        .ctl_own_replay   (ctl_own_replay[0]),
        .ctl_clear        (ctl_clear[0]),
        .ctl_replay_seq   (ctl_replay_seq[0]),
        .ctl_replay_read  (ctl_replay_read[0]),
        .ctl_timeout      (ctl_timeout[0]),
        .merge_data       (merge_data[0]),
        .replay_data      (replay_data[0]),
        .replay_valid     (replay_valid[0]),
        .sts_rx_valid     (sts_rx_valid[0]),
        .sts_rx_seq       (sts_rx_seq[0]),
        .sts_tx_ready     (sts_tx_ready[0]),
        .sts_tx_idle      (sts_tx_idle[0]),
        .sts_ack_seq      (sts_ack_seq[0]),
        .sts_ack_valid    (sts_ack_valid[0]),
        .sts_nak_valid    (sts_nak_valid[0]),
        .sts_nak_seq      (sts_nak_seq[0]),
        .sts_nak_local    (sts_nak_local[0]),
        .sts_replay_hit   (sts_replay_hit[0]),
        .sts_fail         (sts_fail[0]),
        .sts_crc_error    (sts_crc_error[0]),
        .sts_seq_error    (sts_seq_error[0]),
        .sts_timeout      (sts_timeout[0]),
        .sts_ack_hold     (sts_ack_hold[0]),
        .rdi_lp_data      (rdi_a0_lp_data),
        .rdi_lp_valid     (rdi_a0_lp_valid),
        .rdi_pl_trdy      (rdi_a0_pl_trdy),
        .rdi_pl_data      (rdi_a0_pl_data),
        .rdi_pl_valid     (rdi_a0_pl_valid),
        .rdi_pl_state_sts (rdi_a0_pl_state_sts),
        .scan_en          (scan_en),
        .scan_mode        (scan_mode),
        .scan_in          (scan_in_test[3:0]),
        .scan_out         (scan_out_slice[3:0])
    );

    d2d_slice u_slice_1 (
        .clk              (clk),
        .rst_n            (reset_slice_n[1]),
        .slot_select      (slot_select[0][1]),
        .slot_beat        (slot_beat[0]),
        .slot_replay      (slot_replay[0]),
        .slot_row         (slot_row[0]),
        .slot_seq         (slot_seq[0]),
        .slot_data        (slot_data[0]),
        .ctl_merge_grant  (ctl_merge_grant[0][1]),
        .ctl_merge_beat   (ctl_merge_beat[0]),
        .ctl_merge_shift  (ctl_merge_shift[0][1]),
        .ctl_ack_seq      (ctl_ack_seq[0]),
        .ctl_tx_epoch     (ctl_tx_epoch[0]),
        .ctl_rx_epoch     (ctl_rx_epoch[0]),
        .ctl_tx_live      (ctl_tx_live[0][1]),
        .ctl_rx_live      (ctl_rx_live[0][1]),
        .ctl_rx_stride    (ctl_rx_stride[0]),
        .ctl_rx_load      (ctl_rx_load[0]),
        .ctl_rx_exp_seq   (ctl_rx_exp_seq[0][1]),
        .ctl_retire_seq   (ctl_retire_seq[0]),
        .ctl_retire_valid (ctl_retire_valid[0]),
        .ctl_freeze       (ctl_freeze[0]),
        .ctl_own_replay   (ctl_own_replay[0]),
        .ctl_clear        (ctl_clear[0]),
        .ctl_replay_seq   (ctl_replay_seq[0]),
        .ctl_replay_read  (ctl_replay_read[0]),
        .ctl_timeout      (ctl_timeout[0]),
        .merge_data       (merge_data[1]),
        .replay_data      (replay_data[1]),
        .replay_valid     (replay_valid[1]),
        .sts_rx_valid     (sts_rx_valid[1]),
        .sts_rx_seq       (sts_rx_seq[1]),
        .sts_tx_ready     (sts_tx_ready[1]),
        .sts_tx_idle      (sts_tx_idle[1]),
        .sts_ack_seq      (sts_ack_seq[1]),
        .sts_ack_valid    (sts_ack_valid[1]),
        .sts_nak_valid    (sts_nak_valid[1]),
        .sts_nak_seq      (sts_nak_seq[1]),
        .sts_nak_local    (sts_nak_local[1]),
        .sts_replay_hit   (sts_replay_hit[1]),
        .sts_fail         (sts_fail[1]),
        .sts_crc_error    (sts_crc_error[1]),
        .sts_seq_error    (sts_seq_error[1]),
        .sts_timeout      (sts_timeout[1]),
        .sts_ack_hold     (sts_ack_hold[1]),
        .rdi_lp_data      (rdi_a1_lp_data),
        .rdi_lp_valid     (rdi_a1_lp_valid),
        .rdi_pl_trdy      (rdi_a1_pl_trdy),
        .rdi_pl_data      (rdi_a1_pl_data),
        .rdi_pl_valid     (rdi_a1_pl_valid),
        .rdi_pl_state_sts (rdi_a1_pl_state_sts),
        .scan_en          (scan_en),
        .scan_mode        (scan_mode),
        .scan_in          (scan_in_test[7:4]),
        .scan_out         (scan_out_slice[7:4])
    );

    d2d_slice u_slice_2 (
        .clk              (clk),
        .rst_n            (reset_slice_n[2]),
        .slot_select      (slot_select[0][2]),
        .slot_beat        (slot_beat[0]),
        .slot_replay      (slot_replay[0]),
        .slot_row         (slot_row[0]),
        .slot_seq         (slot_seq[0]),
        .slot_data        (slot_data[0]),
        .ctl_merge_grant  (ctl_merge_grant[0][2]),
        .ctl_merge_beat   (ctl_merge_beat[0]),
        .ctl_merge_shift  (ctl_merge_shift[0][2]),
        .ctl_ack_seq      (ctl_ack_seq[0]),
        .ctl_tx_epoch     (ctl_tx_epoch[0]),
        .ctl_rx_epoch     (ctl_rx_epoch[0]),
        .ctl_tx_live      (ctl_tx_live[0][2]),
        .ctl_rx_live      (ctl_rx_live[0][2]),
        .ctl_rx_stride    (ctl_rx_stride[0]),
        .ctl_rx_load      (ctl_rx_load[0]),
        .ctl_rx_exp_seq   (ctl_rx_exp_seq[0][2]),
        .ctl_retire_seq   (ctl_retire_seq[0]),
        .ctl_retire_valid (ctl_retire_valid[0]),
        .ctl_freeze       (ctl_freeze[0]),
        .ctl_own_replay   (ctl_own_replay[0]),
        .ctl_clear        (ctl_clear[0]),
        .ctl_replay_seq   (ctl_replay_seq[0]),
        .ctl_replay_read  (ctl_replay_read[0]),
        .ctl_timeout      (ctl_timeout[0]),
        .merge_data       (merge_data[2]),
        .replay_data      (replay_data[2]),
        .replay_valid     (replay_valid[2]),
        .sts_rx_valid     (sts_rx_valid[2]),
        .sts_rx_seq       (sts_rx_seq[2]),
        .sts_tx_ready     (sts_tx_ready[2]),
        .sts_tx_idle      (sts_tx_idle[2]),
        .sts_ack_seq      (sts_ack_seq[2]),
        .sts_ack_valid    (sts_ack_valid[2]),
        .sts_nak_valid    (sts_nak_valid[2]),
        .sts_nak_seq      (sts_nak_seq[2]),
        .sts_nak_local    (sts_nak_local[2]),
        .sts_replay_hit   (sts_replay_hit[2]),
        .sts_fail         (sts_fail[2]),
        .sts_crc_error    (sts_crc_error[2]),
        .sts_seq_error    (sts_seq_error[2]),
        .sts_timeout      (sts_timeout[2]),
        .sts_ack_hold     (sts_ack_hold[2]),
        .rdi_lp_data      (rdi_a2_lp_data),
        .rdi_lp_valid     (rdi_a2_lp_valid),
        .rdi_pl_trdy      (rdi_a2_pl_trdy),
        .rdi_pl_data      (rdi_a2_pl_data),
        .rdi_pl_valid     (rdi_a2_pl_valid),
        .rdi_pl_state_sts (rdi_a2_pl_state_sts),
        .scan_en          (scan_en),
        .scan_mode        (scan_mode),
        .scan_in          (scan_in_test[11:8]),
        .scan_out         (scan_out_slice[11:8])
    );

    d2d_slice u_slice_3 (
        .clk              (clk),
        .rst_n            (reset_slice_n[3]),
        .slot_select      (slot_select[0][3]),
        .slot_beat        (slot_beat[0]),
        .slot_replay      (slot_replay[0]),
        .slot_row         (slot_row[0]),
        .slot_seq         (slot_seq[0]),
        .slot_data        (slot_data[0]),
        .ctl_merge_grant  (ctl_merge_grant[0][3]),
        .ctl_merge_beat   (ctl_merge_beat[0]),
        .ctl_merge_shift  (ctl_merge_shift[0][3]),
        .ctl_ack_seq      (ctl_ack_seq[0]),
        .ctl_tx_epoch     (ctl_tx_epoch[0]),
        .ctl_rx_epoch     (ctl_rx_epoch[0]),
        .ctl_tx_live      (ctl_tx_live[0][3]),
        .ctl_rx_live      (ctl_rx_live[0][3]),
        .ctl_rx_stride    (ctl_rx_stride[0]),
        .ctl_rx_load      (ctl_rx_load[0]),
        .ctl_rx_exp_seq   (ctl_rx_exp_seq[0][3]),
        .ctl_retire_seq   (ctl_retire_seq[0]),
        .ctl_retire_valid (ctl_retire_valid[0]),
        .ctl_freeze       (ctl_freeze[0]),
        .ctl_own_replay   (ctl_own_replay[0]),
        .ctl_clear        (ctl_clear[0]),
        .ctl_replay_seq   (ctl_replay_seq[0]),
        .ctl_replay_read  (ctl_replay_read[0]),
        .ctl_timeout      (ctl_timeout[0]),
        .merge_data       (merge_data[3]),
        .replay_data      (replay_data[3]),
        .replay_valid     (replay_valid[3]),
        .sts_rx_valid     (sts_rx_valid[3]),
        .sts_rx_seq       (sts_rx_seq[3]),
        .sts_tx_ready     (sts_tx_ready[3]),
        .sts_tx_idle      (sts_tx_idle[3]),
        .sts_ack_seq      (sts_ack_seq[3]),
        .sts_ack_valid    (sts_ack_valid[3]),
        .sts_nak_valid    (sts_nak_valid[3]),
        .sts_nak_seq      (sts_nak_seq[3]),
        .sts_nak_local    (sts_nak_local[3]),
        .sts_replay_hit   (sts_replay_hit[3]),
        .sts_fail         (sts_fail[3]),
        .sts_crc_error    (sts_crc_error[3]),
        .sts_seq_error    (sts_seq_error[3]),
        .sts_timeout      (sts_timeout[3]),
        .sts_ack_hold     (sts_ack_hold[3]),
        .rdi_lp_data      (rdi_a3_lp_data),
        .rdi_lp_valid     (rdi_a3_lp_valid),
        .rdi_pl_trdy      (rdi_a3_pl_trdy),
        .rdi_pl_data      (rdi_a3_pl_data),
        .rdi_pl_valid     (rdi_a3_pl_valid),
        .rdi_pl_state_sts (rdi_a3_pl_state_sts),
        .scan_en          (scan_en),
        .scan_mode        (scan_mode),
        .scan_in          (scan_in_test[15:12]),
        .scan_out         (scan_out_slice[15:12])
    );

    d2d_slice u_slice_4 (
        .clk              (clk),
        .rst_n            (reset_slice_n[4]),
        .slot_select      (slot_select[1][0]),
        .slot_beat        (slot_beat[1]),
        .slot_replay      (slot_replay[1]),
        .slot_row         (slot_row[1]),
        .slot_seq         (slot_seq[1]),
        .slot_data        (slot_data[1]),
        .ctl_merge_grant  (ctl_merge_grant[1][0]),
        .ctl_merge_beat   (ctl_merge_beat[1]),
        .ctl_merge_shift  (ctl_merge_shift[1][0]),
        .ctl_ack_seq      (ctl_ack_seq[1]),
        .ctl_tx_epoch     (ctl_tx_epoch[1]),
        .ctl_rx_epoch     (ctl_rx_epoch[1]),
        .ctl_tx_live      (ctl_tx_live[1][0]),
        .ctl_rx_live      (ctl_rx_live[1][0]),
        .ctl_rx_stride    (ctl_rx_stride[1]),
        .ctl_rx_load      (ctl_rx_load[1]),
        .ctl_rx_exp_seq   (ctl_rx_exp_seq[1][0]),
        .ctl_retire_seq   (ctl_retire_seq[1]),
        .ctl_retire_valid (ctl_retire_valid[1]),
        .ctl_freeze       (ctl_freeze[1]),
        .ctl_own_replay   (ctl_own_replay[1]),
        .ctl_clear        (ctl_clear[1]),
        .ctl_replay_seq   (ctl_replay_seq[1]),
        .ctl_replay_read  (ctl_replay_read[1]),
        .ctl_timeout      (ctl_timeout[1]),
        .merge_data       (merge_data[4]),
        .replay_data      (replay_data[4]),
        .replay_valid     (replay_valid[4]),
        .sts_rx_valid     (sts_rx_valid[4]),
        .sts_rx_seq       (sts_rx_seq[4]),
        .sts_tx_ready     (sts_tx_ready[4]),
        .sts_tx_idle      (sts_tx_idle[4]),
        .sts_ack_seq      (sts_ack_seq[4]),
        .sts_ack_valid    (sts_ack_valid[4]),
        .sts_nak_valid    (sts_nak_valid[4]),
        .sts_nak_seq      (sts_nak_seq[4]),
        .sts_nak_local    (sts_nak_local[4]),
        .sts_replay_hit   (sts_replay_hit[4]),
        .sts_fail         (sts_fail[4]),
        .sts_crc_error    (sts_crc_error[4]),
        .sts_seq_error    (sts_seq_error[4]),
        .sts_timeout      (sts_timeout[4]),
        .sts_ack_hold     (sts_ack_hold[4]),
        .rdi_lp_data      (rdi_b0_lp_data),
        .rdi_lp_valid     (rdi_b0_lp_valid),
        .rdi_pl_trdy      (rdi_b0_pl_trdy),
        .rdi_pl_data      (rdi_b0_pl_data),
        .rdi_pl_valid     (rdi_b0_pl_valid),
        .rdi_pl_state_sts (rdi_b0_pl_state_sts),
        .scan_en          (scan_en),
        .scan_mode        (scan_mode),
        .scan_in          (scan_in_test[19:16]),
        .scan_out         (scan_out_slice[19:16])
    );

    d2d_slice u_slice_5 (
        .clk              (clk),
        .rst_n            (reset_slice_n[5]),
        .slot_select      (slot_select[1][1]),
        .slot_beat        (slot_beat[1]),
        .slot_replay      (slot_replay[1]),
        .slot_row         (slot_row[1]),
        .slot_seq         (slot_seq[1]),
        .slot_data        (slot_data[1]),
        .ctl_merge_grant  (ctl_merge_grant[1][1]),
        .ctl_merge_beat   (ctl_merge_beat[1]),
        .ctl_merge_shift  (ctl_merge_shift[1][1]),
        .ctl_ack_seq      (ctl_ack_seq[1]),
        .ctl_tx_epoch     (ctl_tx_epoch[1]),
        .ctl_rx_epoch     (ctl_rx_epoch[1]),
        .ctl_tx_live      (ctl_tx_live[1][1]),
        .ctl_rx_live      (ctl_rx_live[1][1]),
        .ctl_rx_stride    (ctl_rx_stride[1]),
        .ctl_rx_load      (ctl_rx_load[1]),
        .ctl_rx_exp_seq   (ctl_rx_exp_seq[1][1]),
        .ctl_retire_seq   (ctl_retire_seq[1]),
        .ctl_retire_valid (ctl_retire_valid[1]),
        .ctl_freeze       (ctl_freeze[1]),
        .ctl_own_replay   (ctl_own_replay[1]),
        .ctl_clear        (ctl_clear[1]),
        .ctl_replay_seq   (ctl_replay_seq[1]),
        .ctl_replay_read  (ctl_replay_read[1]),
        .ctl_timeout      (ctl_timeout[1]),
        .merge_data       (merge_data[5]),
        .replay_data      (replay_data[5]),
        .replay_valid     (replay_valid[5]),
        .sts_rx_valid     (sts_rx_valid[5]),
        .sts_rx_seq       (sts_rx_seq[5]),
        .sts_tx_ready     (sts_tx_ready[5]),
        .sts_tx_idle      (sts_tx_idle[5]),
        .sts_ack_seq      (sts_ack_seq[5]),
        .sts_ack_valid    (sts_ack_valid[5]),
        .sts_nak_valid    (sts_nak_valid[5]),
        .sts_nak_seq      (sts_nak_seq[5]),
        .sts_nak_local    (sts_nak_local[5]),
        .sts_replay_hit   (sts_replay_hit[5]),
        .sts_fail         (sts_fail[5]),
        .sts_crc_error    (sts_crc_error[5]),
        .sts_seq_error    (sts_seq_error[5]),
        .sts_timeout      (sts_timeout[5]),
        .sts_ack_hold     (sts_ack_hold[5]),
        .rdi_lp_data      (rdi_b1_lp_data),
        .rdi_lp_valid     (rdi_b1_lp_valid),
        .rdi_pl_trdy      (rdi_b1_pl_trdy),
        .rdi_pl_data      (rdi_b1_pl_data),
        .rdi_pl_valid     (rdi_b1_pl_valid),
        .rdi_pl_state_sts (rdi_b1_pl_state_sts),
        .scan_en          (scan_en),
        .scan_mode        (scan_mode),
        .scan_in          (scan_in_test[23:20]),
        .scan_out         (scan_out_slice[23:20])
    );

    d2d_slice u_slice_6 (
        .clk              (clk),
        .rst_n            (reset_slice_n[6]),
        .slot_select      (slot_select[1][2]),
        .slot_beat        (slot_beat[1]),
        .slot_replay      (slot_replay[1]),
        .slot_row         (slot_row[1]),
        .slot_seq         (slot_seq[1]),
        .slot_data        (slot_data[1]),
        .ctl_merge_grant  (ctl_merge_grant[1][2]),
        .ctl_merge_beat   (ctl_merge_beat[1]),
        .ctl_merge_shift  (ctl_merge_shift[1][2]),
        .ctl_ack_seq      (ctl_ack_seq[1]),
        .ctl_tx_epoch     (ctl_tx_epoch[1]),
        .ctl_rx_epoch     (ctl_rx_epoch[1]),
        .ctl_tx_live      (ctl_tx_live[1][2]),
        .ctl_rx_live      (ctl_rx_live[1][2]),
        .ctl_rx_stride    (ctl_rx_stride[1]),
        .ctl_rx_load      (ctl_rx_load[1]),
        .ctl_rx_exp_seq   (ctl_rx_exp_seq[1][2]),
        .ctl_retire_seq   (ctl_retire_seq[1]),
        .ctl_retire_valid (ctl_retire_valid[1]),
        .ctl_freeze       (ctl_freeze[1]),
        .ctl_own_replay   (ctl_own_replay[1]),
        .ctl_clear        (ctl_clear[1]),
        .ctl_replay_seq   (ctl_replay_seq[1]),
        .ctl_replay_read  (ctl_replay_read[1]),
        .ctl_timeout      (ctl_timeout[1]),
        .merge_data       (merge_data[6]),
        .replay_data      (replay_data[6]),
        .replay_valid     (replay_valid[6]),
        .sts_rx_valid     (sts_rx_valid[6]),
        .sts_rx_seq       (sts_rx_seq[6]),
        .sts_tx_ready     (sts_tx_ready[6]),
        .sts_tx_idle      (sts_tx_idle[6]),
        .sts_ack_seq      (sts_ack_seq[6]),
        .sts_ack_valid    (sts_ack_valid[6]),
        .sts_nak_valid    (sts_nak_valid[6]),
        .sts_nak_seq      (sts_nak_seq[6]),
        .sts_nak_local    (sts_nak_local[6]),
        .sts_replay_hit   (sts_replay_hit[6]),
        .sts_fail         (sts_fail[6]),
        .sts_crc_error    (sts_crc_error[6]),
        .sts_seq_error    (sts_seq_error[6]),
        .sts_timeout      (sts_timeout[6]),
        .sts_ack_hold     (sts_ack_hold[6]),
        .rdi_lp_data      (rdi_b2_lp_data),
        .rdi_lp_valid     (rdi_b2_lp_valid),
        .rdi_pl_trdy      (rdi_b2_pl_trdy),
        .rdi_pl_data      (rdi_b2_pl_data),
        .rdi_pl_valid     (rdi_b2_pl_valid),
        .rdi_pl_state_sts (rdi_b2_pl_state_sts),
        .scan_en          (scan_en),
        .scan_mode        (scan_mode),
        .scan_in          (scan_in_test[27:24]),
        .scan_out         (scan_out_slice[27:24])
    );

    d2d_slice u_slice_7 (
        .clk              (clk),
        .rst_n            (reset_slice_n[7]),
        .slot_select      (slot_select[1][3]),
        .slot_beat        (slot_beat[1]),
        .slot_replay      (slot_replay[1]),
        .slot_row         (slot_row[1]),
        .slot_seq         (slot_seq[1]),
        .slot_data        (slot_data[1]),
        .ctl_merge_grant  (ctl_merge_grant[1][3]),
        .ctl_merge_beat   (ctl_merge_beat[1]),
        .ctl_merge_shift  (ctl_merge_shift[1][3]),
        .ctl_ack_seq      (ctl_ack_seq[1]),
        .ctl_tx_epoch     (ctl_tx_epoch[1]),
        .ctl_rx_epoch     (ctl_rx_epoch[1]),
        .ctl_tx_live      (ctl_tx_live[1][3]),
        .ctl_rx_live      (ctl_rx_live[1][3]),
        .ctl_rx_stride    (ctl_rx_stride[1]),
        .ctl_rx_load      (ctl_rx_load[1]),
        .ctl_rx_exp_seq   (ctl_rx_exp_seq[1][3]),
        .ctl_retire_seq   (ctl_retire_seq[1]),
        .ctl_retire_valid (ctl_retire_valid[1]),
        .ctl_freeze       (ctl_freeze[1]),
        .ctl_own_replay   (ctl_own_replay[1]),
        .ctl_clear        (ctl_clear[1]),
        .ctl_replay_seq   (ctl_replay_seq[1]),
        .ctl_replay_read  (ctl_replay_read[1]),
        .ctl_timeout      (ctl_timeout[1]),
        .merge_data       (merge_data[7]),
        .replay_data      (replay_data[7]),
        .replay_valid     (replay_valid[7]),
        .sts_rx_valid     (sts_rx_valid[7]),
        .sts_rx_seq       (sts_rx_seq[7]),
        .sts_tx_ready     (sts_tx_ready[7]),
        .sts_tx_idle      (sts_tx_idle[7]),
        .sts_ack_seq      (sts_ack_seq[7]),
        .sts_ack_valid    (sts_ack_valid[7]),
        .sts_nak_valid    (sts_nak_valid[7]),
        .sts_nak_seq      (sts_nak_seq[7]),
        .sts_nak_local    (sts_nak_local[7]),
        .sts_replay_hit   (sts_replay_hit[7]),
        .sts_fail         (sts_fail[7]),
        .sts_crc_error    (sts_crc_error[7]),
        .sts_seq_error    (sts_seq_error[7]),
        .sts_timeout      (sts_timeout[7]),
        .sts_ack_hold     (sts_ack_hold[7]),
        .rdi_lp_data      (rdi_b3_lp_data),
        .rdi_lp_valid     (rdi_b3_lp_valid),
        .rdi_pl_trdy      (rdi_b3_pl_trdy),
        .rdi_pl_data      (rdi_b3_pl_data),
        .rdi_pl_valid     (rdi_b3_pl_valid),
        .rdi_pl_state_sts (rdi_b3_pl_state_sts),
        .scan_en          (scan_en),
        .scan_mode        (scan_mode),
        .scan_in          (scan_in_test[31:28]),
        .scan_out         (scan_out_slice[31:28])
    );

    // ------------------------------------------------------------------
    // Top scan chains
    // ------------------------------------------------------------------

    // Chains 32 to 35 are stitched in the top after synthesis.
    assign scan_out_slice[35:32] = 4'd0;

    // The slices' chains run up to 1.3 mm to the west edge. They are gated by
    // scan_mode at both ends, so they are constant in the functional mode and
    // carry no path at its clock.
    assign scan_in_test = scan_in & {36{scan_mode}};
    assign scan_out = scan_out_slice & {36{scan_mode}};

endmodule
