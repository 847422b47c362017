// ======================================================================
// d2d_link_env.sv
// Remote adapter, PHY models and checkers of one link
// ======================================================================

module d2d_link_env
  import d2d_ref_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,

  output logic [1023:0]        fdi_lp_data,
  output logic                 fdi_lp_valid,
  input  logic                 fdi_pl_trdy,
  input  logic [1023:0]        fdi_pl_data,
  input  logic                 fdi_pl_valid,
  input  logic [3:0]           fdi_pl_state_sts,

  input  logic [3:0][255:0]    rdi_lp_data,
  input  logic [3:0]           rdi_lp_valid,
  output logic [3:0]           rdi_pl_trdy,
  output logic [3:0][255:0]    rdi_pl_data,
  output logic [3:0]           rdi_pl_valid,
  output logic [3:0][3:0]      rdi_pl_state_sts,

  input  logic [31:0]          sb_lp_cfg,
  input  logic                 sb_lp_cfg_vld,
  output logic                 sb_pl_cfg_crd,
  output logic [31:0]          sb_pl_cfg,
  output logic                 sb_pl_cfg_vld,
  input  logic                 sb_lp_cfg_crd
);

  localparam int PHY_LATENCY      = 3;
  localparam int PHY_LATENCY_MAX  = 10;
  localparam int SB_LATENCY       = 2;
  localparam int RESET_QUIET      = 6;
  localparam int RESET_ACTS       = 4;
  localparam int RESET_SETTLE     = 10;
  localparam int DOWN_GRACE       = 3;
  localparam int STALL_LIMIT      = 5000;
  localparam int MGMT_GRACE       = 6;
  localparam int DISABLE_GRACE    = 120;
  localparam int FREEZE_GRACE     = 8;
  localparam int FAILURE_SEEN     = 16;
  localparam int RX_LATENCY_LIMIT = 8;
  localparam int SLICE_SPACING    = 9;
  localparam int SERVE_LIMIT      = 12;
  localparam int ACK_GRACE        = 30;
  localparam int STALE_ACK        = 64;
  localparam int NAK_GRACE        = 20;
  localparam logic [3:0] PHY_DOWN = 4'b1011;

  typedef struct {
    flit_t flit;
    seq_t  seq;
    bit    optional;
  } expectation_t;

  typedef struct {
    bit   valid;
    row_t row;
    int   index;
  } phy_slot_t;

  typedef struct {
    bit          write;
    logic [7:0]  address;
    logic [31:0] data;
    int          check;
    logic [31:0] expected;
  } request_t;

  // ====================================================================
  // State
  // ====================================================================

  d2d_ref_link remote;
  string       link_name;
  int          cycle;
  bit          failed;

  // control, written by the sequencer on the falling edge
  bit          module_up [4];
  bit          dut_traffic;
  int          dut_burst;
  bit          present_always;
  bit          remote_traffic;
  int          remote_burst;
  int          deliver_period;
  bit          deliver_hold;
  bit          deliver_limited;
  seq_t        deliver_upto;
  int          remote_reset_cycles;
  bit          measure_latency;
  int          corrupt_to_remote [4];
  int          drop_to_remote    [4];
  int          corrupt_to_dut    [4];
  int          drop_to_dut       [4];
  int          drop_nak_to_dut   [4];
  int          corrupt_nop_to_remote [4];
  int          beat1_gap;
  int          phy_jitter;
  int          phy_delay;
  int          hold_tx   [4];
  int          hold_rx   [4];
  int          latency_to_dut [4];
  seq_t        drop_seq_to_dut [$];
  int          seq_fault_kind;
  int          phy_latency;
  int          sb_up_delay;
  int          sb_down_delay;
  seq_t        seq_fault_value;

  // reset tracking
  bit          reset_low;
  int          reset_fall_cycle;
  int          reset_rise_cycle;
  bit          seen_reset;
  int          down_cycle [4];
  int          empty_map_cycles;

  // transmit re-stripe tracking
  logic [3:0]  last_state;
  int          phy_change_cycle;
  bit          freezing;
  int          retrain_start;
  bit          proposed;
  logic [1:0]  proposed_epoch;
  bit          remote_was_reset;

  // PHY, adapter to remote
  row_t        to_remote_row    [4][PHY_LATENCY];
  bit          to_remote_valid  [4][PHY_LATENCY];
  int          to_remote_index  [4];
  int          to_remote_fault  [4];
  bit          to_remote_aligned[4];
  bit          presenting       [4];

  // PHY, remote to adapter
  row_t        to_dut_row       [4][PHY_LATENCY_MAX];
  bit          to_dut_valid     [4][PHY_LATENCY_MAX];
  int          to_dut_row_index [4][PHY_LATENCY_MAX];
  int          to_dut_index     [4];
  int          to_dut_fault     [4];
  bit          to_dut_aligned   [4];
  int          to_dut_serial    [4];

  // further PHY latency, the same both ways
  phy_slot_t   delay_to_remote  [4][$];
  phy_slot_t   delay_to_dut     [4][$];

  // sideband channel
  logic [31:0] sb_up_message [SB_LATENCY];
  bit          sb_up_valid   [SB_LATENCY];
  bit          sb_up_credit  [SB_LATENCY];
  logic [31:0] sb_down_message [SB_LATENCY];
  bit          sb_down_valid   [SB_LATENCY];
  bit          sb_down_credit  [SB_LATENCY];
  bit          sb_down_held    [SB_LATENCY];

  // extra sideband path delay, ahead of the channel
  typedef struct {
    bit          valid;
    logic [31:0] message;
    bit          credit;
    bit          held;
  } sideband_slot_t;
  sideband_slot_t sb_up_line   [$];
  sideband_slot_t sb_down_line [$];

  // FDI driver
  bit          driver_busy;
  bit          driver_beat;
  bit          driver_is_data;
  int          driver_gap;
  flit_t       driver_flit;
  logic [3:0]  driver_beat0_state;
  int          serial_next;
  int          dut_next_seq;

  // FDI monitor
  bit          monitor_beat;
  beat_t       monitor_beat0;
  int          monitor_beat0_cycle;

  // scoreboards
  expectation_t to_remote_expected [$];
  expectation_t to_dut_expected    [$];
  bit          purge_pending;
  bit          dut_left_active;
  bit          remote_left_active;
  seq_t        last_delivered_seq;
  int          last_progress_cycle;

  // management
  request_t    mgmt_queue [$];
  request_t    mgmt_current;
  bit          mgmt_outstanding;
  int          mgmt_sent_cycle;
  int          crcerr_total;
  logic [3:0]  enable_model;
  logic [15:0] timeout_model;

  // counts
  int          fdi_tx_count;
  int          fdi_rx_count;
  int          dropped_expected;
  int          injected_to_remote;
  int          injected_to_dut;
  int          data_flits_to_remote [4];
  int          data_flits_to_dut    [4];
  int          nop_flits_to_remote;
  int          row0_cycle           [4];
  int          fdi_to_rdi_worst;
  int          rdi_to_fdi_worst;
  int          fdi_to_rdi_samples;
  int          rdi_to_fdi_samples;
  int          landing_peak;
  int          beat0_take   [int];
  int          row7_take    [int];
  int          arrival_row7   [int];
  int          arrival_module [int];
  int          slice_last_beat0 [4];
  int          last_beat0;
  int          queue_check_from;
  int          confirms_sent;
  int          proposes_seen;

  // start-up rules
  bit          dut_rx_ready;
  int          dut_rx_ready_cycle;
  int          answerable;
  bit          dut_flag_pending;
  logic [1:0]  dut_flag_epoch;
  bit          dut_map_emptied;
  int          disabled_exit_cycle;
  int          flag_delivery_cycle;
  bit          map_restart;
  bit          dut_quiet_check;
  int          dut_quiet_from;
  logic [3:0]  dut_state_last;
  int          dut_flagged_proposes;
  int          dut_proposes;
  int          dut_restripe_proposes;
  int          early_proposes;
  int          adapter_credits;
  int          serve_wait [$];
  bit          hold_confirm;
  bit          held_valid;
  bit          release_held;
  logic [31:0] held_message;

  // the adapter's CONFIRM held in the sideband, and the remote's PROPOSE
  // sent again, whose copy arrives once the replay has begun
  bit          hold_up_confirm;
  bit          up_holding;
  bit          release_up;
  logic [31:0] up_held [$];
  message_t    remote_propose;
  bit          cut_armed;
  int          dut_confirms;

  // The remote is reset with the adapter and released this many cycles
  // after the adapter's reset window when the count is above 0.
  int          remote_release_after = 0;
  int          remote_reset_at      = NEVER;
  int          remote_reset_length  = 12;

  // sideband exchange at the adapter's pins
  int          sb_credits_from_dut  = 0;
  int          sb_credits_to_dut    = 0;
  int          sb_messages_from_dut = 0;
  int          sb_messages_to_dut   = 0;

  // The resend after a NAK follows the flit that the module began after
  // the NAK arrived. Phases: 0 idle, 1 NAK taken, 2 in that flit, 3 after
  // its row 7.
  bit          resend_watch;
  int          resend_phase [4];
  seq_t        resend_seq   [4];
  int          resend_flit_end [4];
  int          resends_checked;
  int          resends_exposed;
  int          sent_module [int];

  // the adapter's transmit numbering as seen on the wire
  logic [1951:0] numbered [int];
  bit          numbering_uncertain;
  int          covered_at   [int];
  int          sends_of_seq [int];
  seq_t        ack_to_dut;
  int          ack_record_from;
  flit_t       wire_flit    [4];
  bit          wire_busy    [4];
  int          wire_clears  [4];
  int          wire_deliveries [4];
  int          receive_clears = 0;
  bit          wire_data    [4];
  seq_t        wire_seq     [4];
  flit_t       arrive_flit  [4];
  int          sent_while_acked [4];

  // timer restart after each acknowledge step
  bit          timer_watch;
  int          ack_step_cycle;
  int          timer_resends [4];

  // PHY stall taken by the next resend on each armed module once its
  // row 0 is taken
  int          resend_stall = 0;
  bit          resend_armed [4] = '{default: 1'b0};
  seq_t        resend_stalled_seq [4];
  int          resend_stall_cycle [4];
  int          violations;
  int          rules_broken [string];

  // PHY stalls taken by the next flit of a type on a module once its row 0
  // has gone, with the acknowledge that the stalled flit carries
  int          stall_nop_to_dut    [4] = '{default: 0};
  int          stall_data_to_dut   [4] = '{default: 0};
  int          stall_nop_to_remote [4] = '{default: 0};
  seq_t        stalled_ack_to_dut    [4];
  seq_t        stalled_ack_to_remote [4];
  // random faults and PHY pauses, off unless a test sets them
  int          corrupt_to_remote_rate = 0;   // per thousand rows
  int          corrupt_to_dut_rate    = 0;   // per thousand rows
  int          phy_ready_percent      = 100;
  bit          phy_always_ready       = 1'b0;
  bit          order_watch            = 1'b0;
  int          order_checked          = 0;

  // Flits begun before a PROPOSE. A PHY hold of row_hold cycles follows
  // row 2 of the next data flit on each armed module, and one of
  // learn_hold cycles follows row 2 of the first data flit on each module
  // whose row 0 is taken 1 to 15 cycles after the adapter learns of a
  // remote reset. The adapter keeps the five rows after row 2 without
  // stalling its sender.
  bit          flit_watch = 1'b0;
  int          row_hold = 0;
  bit          row_hold_armed [4] = '{default: 1'b0};
  bit          hold_due [4] = '{default: 1'b0};
  int          hold_length [4];
  int          learn_hold = 0;
  int          learn_cycle = NEVER;
  int          learn_holds = 0;
  bit          learn_held [4] = '{default: 1'b0};
  int          last_data_row = 0;

  // A one-cycle state excursion at both ends while row 7 of the next data
  // flit waits for pl_trdy on each armed module
  bit          blip_armed [4] = '{default: 1'b0};
  int          blip_at    [4] = '{default: -1};
  bit          blip_watch [4] = '{default: 1'b0};

  // cycles with a row presented and not taken, per module
  int          stall_count [4] = '{default: 0};
  int          stall_mark  [4] = '{default: 0};

  // The adapter's receive rules followed flit by flit from the rows that
  // reach it, with no re-stripe: the number each module expects next and
  // the cycle at which each flit arrived whole and in order
  bit          landing_watch = 1'b0;
  seq_t        landing_expected [4];
  logic [1:0]  landing_epoch;
  int          landing_taken [4][256];
  int          landing_refusals = 0;

  // One data flit of the remote held in the PHY toward the adapter while
  // the lane goes on without it. It is given back on its own module just
  // ahead of the remote's next flit with the same number and epoch, once
  // the remote has re-striped at least held_restripes times.
  bit          held_armed = 1'b0;
  int          held_module = 0;
  int          held_restripes = 4;
  bit          held_taking = 1'b0;
  bit          holding = 1'b0;
  bit          held_released = 1'b0;
  header_t     held_header;
  int          held_cycle;
  int          held_release_cycle;
  int          held_restripes_from;
  phy_slot_t   held_rows [$];
  phy_slot_t   lane_queue [4][$];

  // The same hold toward the remote, where the adapter's own PROPOSE
  // messages step the epoch
  bit          held_to_remote = 1'b0;

  // remote deliveries against every flit taken at FDI
  bit          window_watch = 1'b0;
  int          window_peak = 0;

  // A PHY stall of the remote's next NOP on a module with row 7 alone
  // waiting
  int          stall_row7_nop_to_dut [4] = '{default: 0};
  int          row7_stall_due [4] = '{default: 0};

  // Age of the acknowledge that each flit carries when its row 7 reaches
  // the far end, against the sender's own acknowledge at that cycle, and a
  // PHY stall of row 7 of the adapter's next data flit on a module
  bit          ack_age_watch = 1'b0;
  int          ack_age_to_dut = 0;
  int          ack_age_to_remote = 0;
  flit_t       remote_arrive_flit [4];
  int          stall_row7_data_to_remote [4] = '{default: 0};

  // The adapter's flits from row 0 presented to row 7 taken, with the FDI
  // deliveries at row 0. Once the acknowledge may have stopped for one of
  // them, deliveries wait and the receive spacing is not checked.
  bit          ack_open      [4] = '{default: 1'b0};
  int          ack_open_from [4];
  int          ack_hold_cycles = 0;

  // Data flits of a session that has ended must reach each receiver
  // before its clear: the cycle at which the PHY took each row 0, the
  // receivers' last clears and the closest row 0 before each
  bit          clear_watch = 1'b0;
  int          row0_to_remote [int];
  int          row0_to_dut    [int];
  int          remote_clear_cycle = NEVER;
  int          dut_clear_cycle = NEVER;
  int          last_row0_at_remote = 0;
  int          last_row0_at_dut = 0;
  int          remote_clear_margin = NEVER;
  int          dut_clear_margin = NEVER;

  // Data flits that reach a receiver in their own epoch after four or more
  // re-stripes of their direction since the PHY took their row 0
  int          round_to_remote [int];
  int          round_to_dut    [int];
  int          epoch_returns_to_remote = 0;
  int          epoch_returns_to_dut = 0;
  logic [1:0]  dut_rx_epoch = '0;

  // ====================================================================
  // Utilities
  // ====================================================================

  function automatic void fail(string text);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL link %s cycle %0d: %s", link_name, cycle, text);
      $finish;
    end
  endfunction

  // A broken rule that leaves the scoreboards sound is reported at once
  // and the run goes on, so that one open rule does not hide the others.
  // The run still ends in BENCH FAIL.
  function automatic void violation(string rule, string text);
    violations++;
    if (!rules_broken.exists(rule)) begin
      rules_broken[rule] = 1;
      $display("BENCH FAIL link %s cycle %0d: %s (%s)", link_name, cycle, text, rule);
    end
  endfunction

  function automatic flit_t new_payload(bit toward_dut);
    flit_t flit;
    for (int i = 0; i < FLIT_BITS / 32; i++) begin
      flit[32*i +: 32] = $urandom;
    end
    flit[63:0] = '0;
    flit[1:0] = TYPE_DATA;
    flit[95:64] = 32'(serial_next);
    flit[99:96] = 4'(LINK);
    flit[100] = toward_dut;
    flit[2047:2016] = '0;
    serial_next++;
    return flit;
  endfunction

  function automatic logic [1951:0] payload(flit_t flit);
    return flit[2015:64];
  endfunction

  function automatic int serial_of(flit_t flit);
    return int'(flit[95:64]);
  endfunction

  function automatic bit in_reset_window();
    return reset_low || (cycle - reset_rise_cycle <= RESET_SETTLE);
  endfunction

  function automatic bit quiet_required();
    return (reset_low && cycle - reset_fall_cycle >= RESET_QUIET)
           || (!reset_low && seen_reset && cycle - reset_rise_cycle <= RESET_QUIET);
  endfunction

  function automatic int pending(ref expectation_t queue [$]);
    int count;
    count = 0;
    foreach (queue[i]) begin
      if (!queue[i].optional) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void make_optional();
    foreach (to_remote_expected[i]) begin
      to_remote_expected[i].optional = 1'b1;
    end
    foreach (to_dut_expected[i]) begin
      to_dut_expected[i].optional = 1'b1;
    end
    start_purge();
  endfunction

  function automatic void start_purge();
    purge_pending = 1'b1;
    dut_left_active = 1'b0;
    remote_left_active = 1'b0;
  endfunction

  function automatic void purge_optional();
    expectation_t kept [$];
    kept = {};
    foreach (to_remote_expected[i]) begin
      if (!to_remote_expected[i].optional) begin
        kept.push_back(to_remote_expected[i]);
      end
    end
    to_remote_expected = kept;
    kept = {};
    foreach (to_dut_expected[i]) begin
      if (!to_dut_expected[i].optional) begin
        kept.push_back(to_dut_expected[i]);
      end
    end
    to_dut_expected = kept;
  endfunction

  function automatic expectation_t take_expected(ref expectation_t queue [$], input flit_t flit,
                                                 input string where);
    expectation_t entry;
    while (queue.size() > 0 && queue[0].optional && payload(queue[0].flit) != payload(flit)) begin
      void'(queue.pop_front());
    end
    if (queue.size() == 0) begin
      fail($sformatf("%s delivered serial %0d, which was never sent or was already delivered",
                     where, serial_of(flit)));
      return entry;
    end
    if (payload(queue[0].flit) != payload(flit) && serial_of(queue[0].flit) == serial_of(flit)) begin
      fail($sformatf("%s delivered serial %0d (sequence %0d) with rows that differ from those sent",
                     where, serial_of(flit), queue[0].seq));
      return entry;
    end
    if (payload(queue[0].flit) != payload(flit)) begin
      fail($sformatf("%s delivered serial %0d where serial %0d (sequence %0d) was due",
                     where, serial_of(flit), serial_of(queue[0].flit), queue[0].seq));
      return entry;
    end
    entry = queue.pop_front();
    last_progress_cycle = cycle;
    return entry;
  endfunction

  // ====================================================================
  // Sequencer interface
  // ====================================================================

  function automatic void set_module(int m, bit up);
    module_up[m] = up;
  endfunction

  function automatic void all_modules(bit up);
    foreach (module_up[m]) begin
      module_up[m] = up;
    end
  endfunction

  function automatic void mgmt(bit write, logic [7:0] address, logic [31:0] data, int check,
                               logic [31:0] expected);
    request_t request;
    request.write = write;
    request.address = address;
    request.data = data;
    request.check = check;
    request.expected = expected;
    mgmt_queue.push_back(request);
  endfunction

  function automatic void mgmt_read(logic [7:0] address);
    mgmt(1'b0, address, 32'h0, CHECK_REGISTER, 32'h0);
  endfunction

  function automatic void mgmt_write(logic [7:0] address, logic [31:0] data);
    mgmt(1'b1, address, data, CHECK_REGISTER, 32'h0);
  endfunction

  function automatic void mgmt_expect(logic [7:0] address, int check, logic [31:0] expected);
    mgmt(1'b0, address, 32'h0, check, expected);
  endfunction

  function automatic bit mgmt_idle();
    return mgmt_queue.size() == 0 && !mgmt_outstanding && !(driver_busy && !driver_is_data);
  endfunction

  function automatic bit both_active();
    return fdi_pl_state_sts == STATE_ACTIVE && remote.state_code() == STATE_ACTIVE;
  endfunction

  function automatic bit drained();
    return pending(to_remote_expected) == 0 && pending(to_dut_expected) == 0 && mgmt_idle()
           && !driver_busy;
  endfunction

  function automatic void reset_remote(int cycles);
    remote_reset_cycles = cycles;
  endfunction

  // an old NOP that the PHY delivers late
  function automatic void stale_nop(int m, seq_t ack, bit nak, seq_t nakseq);
    header_t header;
    header = '0;
    header.flit_type = TYPE_NOP;
    header.epoch = remote.tx_epoch;
    header.ack = ack;
    header.nak = nak;
    header.nakseq = nakseq;
    remote.stale_nops[m].push_back(header);
  endfunction

  function automatic bit stall_armed();
    for (int m = 0; m < 4; m++) begin
      if (stall_nop_to_dut[m] > 0 || stall_data_to_dut[m] > 0 || stall_nop_to_remote[m] > 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The latency of both directions, when a test sets it, overrides the
  // latency of each module toward the adapter.
  function automatic int dut_latency(int m);
    return (phy_latency != PHY_LATENCY) ? phy_latency : latency_to_dut[m];
  endfunction

  function automatic bit phy_to_dut_empty(int m);
    for (int k = 0; k < PHY_LATENCY_MAX; k++) begin
      if (to_dut_valid[m][k]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // A row still in the PHY would be repeated or lost, so the latency
  // changes only while no row is on its way.
  function automatic void set_latency_to_dut(int m, int cycles);
    if (!phy_to_dut_empty(m)) begin
      fail($sformatf("PHY latency of module %0d changed with a row on its way", m));
    end
    if (cycles < 1 || cycles > PHY_LATENCY_MAX) begin
      fail($sformatf("PHY latency of %0d cycles is outside 1 to %0d", cycles, PHY_LATENCY_MAX));
    end
    latency_to_dut[m] = cycles;
  endfunction

  // the first send of each listed sequence number is lost
  function automatic bit take_drop_seq(seq_t s);
    foreach (drop_seq_to_dut[i]) begin
      if (drop_seq_to_dut[i] == s) begin
        drop_seq_to_dut.delete(i);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int sends(seq_t s);
    if (!sends_of_seq.exists(int'(s))) begin
      return 0;
    end
    return sends_of_seq[int'(s)];
  endfunction

  // ====================================================================
  // Start
  // ====================================================================

  initial begin
    link_name = (LINK == 0) ? "A" : "B";
    remote = new($sformatf("remote %s", link_name));
    cycle = 0;
    failed = 1'b0;
    foreach (module_up[m]) begin
      module_up[m] = 1'b1;
      corrupt_to_remote[m] = 0;
      drop_to_remote[m] = 0;
      corrupt_to_dut[m] = 0;
      drop_to_dut[m] = 0;
      drop_nak_to_dut[m] = 0;
      corrupt_nop_to_remote[m] = 0;
      hold_tx[m] = 0;
      hold_rx[m] = 0;
      latency_to_dut[m] = PHY_LATENCY;
      down_cycle[m] = 0;
      to_remote_index[m] = 0;
      to_remote_fault[m] = FAULT_NONE;
      to_remote_aligned[m] = 1'b1;
      presenting[m] = 1'b0;
      to_dut_index[m] = 0;
      to_dut_fault[m] = FAULT_NONE;
      to_dut_aligned[m] = 1'b0;
      to_dut_serial[m] = 0;
      data_flits_to_remote[m] = 0;
      data_flits_to_dut[m] = 0;
      row0_cycle[m] = 0;
      for (int k = 0; k < PHY_LATENCY; k++) begin
        to_remote_valid[m][k] = 1'b0;
        to_remote_row[m][k] = '0;
        to_dut_valid[m][k] = 1'b0;
        to_dut_row[m][k] = '0;
        to_dut_row_index[m][k] = 0;
      end
    end
    for (int k = 0; k < SB_LATENCY; k++) begin
      sb_up_valid[k] = 1'b0;
      sb_up_credit[k] = 1'b0;
      sb_up_message[k] = '0;
      sb_down_valid[k] = 1'b0;
      sb_down_credit[k] = 1'b0;
      sb_down_held[k] = 1'b0;
      sb_down_message[k] = '0;
    end
    dut_traffic = 1'b0;
    dut_burst = 0;
    present_always = 1'b0;
    remote_traffic = 1'b0;
    remote_burst = 0;
    deliver_period = 2;
    deliver_hold = 1'b0;
    deliver_limited = 1'b0;
    deliver_upto = '0;
    remote_reset_cycles = 0;
    measure_latency = 1'b0;
    seq_fault_kind = FAULT_NONE;
    seq_fault_value = '0;
    phy_latency = PHY_LATENCY;
    sb_up_delay = 0;
    sb_down_delay = 0;
    reset_low = 1'b1;
    reset_fall_cycle = 0;
    reset_rise_cycle = 0;
    seen_reset = 1'b1;
    remote_was_reset = 1'b0;
    empty_map_cycles = 0;
    slice_last_beat0 = '{default: 0};
    last_beat0 = 0;
    queue_check_from = 0;
    last_state = STATE_RESET;
    phy_change_cycle = -1000;
    freezing = 1'b0;
    retrain_start = 0;
    proposed = 1'b0;
    proposed_epoch = '0;
    driver_busy = 1'b0;
    driver_beat = 1'b0;
    driver_is_data = 1'b0;
    driver_gap = 0;
    beat1_gap = 0;
    phy_jitter = 0;
    phy_delay = 0;
    driver_flit = '0;
    driver_beat0_state = '0;
    serial_next = LINK * 1000000;
    dut_next_seq = 0;
    monitor_beat = 1'b0;
    monitor_beat0 = '0;
    monitor_beat0_cycle = 0;
    purge_pending = 1'b0;
    dut_left_active = 1'b0;
    remote_left_active = 1'b0;
    last_delivered_seq = 8'hFF;
    last_progress_cycle = 0;
    mgmt_outstanding = 1'b0;
    mgmt_sent_cycle = 0;
    crcerr_total = 0;
    enable_model = 4'hF;
    timeout_model = 16'd512;
    fdi_tx_count = 0;
    fdi_rx_count = 0;
    dropped_expected = 0;
    injected_to_remote = 0;
    nop_flits_to_remote = 0;
    injected_to_dut = 0;
    fdi_to_rdi_worst = 0;
    rdi_to_fdi_worst = 0;
    fdi_to_rdi_samples = 0;
    rdi_to_fdi_samples = 0;
    landing_peak = 0;
    confirms_sent = 0;
    proposes_seen = 0;
    dut_rx_ready = 1'b0;
    dut_rx_ready_cycle = 0;
    answerable = 0;
    dut_flag_pending = 1'b1;
    dut_flag_epoch = '0;
    dut_map_emptied = 1'b0;
    disabled_exit_cycle = NEVER;
    flag_delivery_cycle = NEVER;
    dut_quiet_check = 1'b0;
    dut_quiet_from = 0;
    dut_state_last = STATE_RESET;
    dut_flagged_proposes = 0;
    dut_proposes = 0;
    dut_restripe_proposes = 0;
    early_proposes = 0;
    adapter_credits = 0;
    hold_confirm = 1'b0;
    held_valid = 1'b0;
    release_held = 1'b0;
    held_message = '0;
    hold_up_confirm = 1'b0;
    up_holding = 1'b0;
    release_up = 1'b0;
    remote_propose = '0;
    cut_armed = 1'b0;
    dut_confirms = 0;
    resend_watch = 1'b0;
    resend_phase = '{default: 0};
    resend_flit_end = '{default: 0};
    resends_checked = 0;
    resends_exposed = 0;
    numbering_uncertain = 1'b0;
    ack_to_dut = 8'hFF;
    ack_record_from = NEVER;
    sent_while_acked = '{default: 0};
    timer_watch = 1'b0;
    ack_step_cycle = 0;
    timer_resends = '{default: 0};
    violations = 0;
    foreach (wire_busy[m]) begin
      wire_busy[m] = 1'b0;
      wire_data[m] = 1'b0;
      wire_seq[m] = '0;
    end

    fdi_lp_data = '0;
    fdi_lp_valid = 1'b0;
    rdi_pl_trdy = '0;
    rdi_pl_data = '0;
    rdi_pl_valid = '0;
    for (int m = 0; m < 4; m++) begin
      rdi_pl_state_sts[m] = STATE_ACTIVE;
    end
    sb_pl_cfg_crd = 1'b0;
    sb_pl_cfg = '0;
    sb_pl_cfg_vld = 1'b0;
  end

  // ====================================================================
  // Every cycle
  // ====================================================================

  always @(posedge clk) begin
    cycle++;
    if (!failed) begin
      track_reset();
      check_outputs();
      watch_ack_hold();
      phy_to_remote();
      watch_clears();
      watch_ack_age_to_remote();
      run_remote();
      phy_to_dut();
      sideband();
      fdi_monitor();
      fdi_driver();
      housekeeping();
      drive_phy_state();
    end
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      sb_credits_from_dut += int'(sb_lp_cfg_crd === 1'b1);
      sb_messages_from_dut += int'(sb_lp_cfg_vld === 1'b1);
      sb_credits_to_dut += int'(sb_pl_cfg_crd);
      sb_messages_to_dut += int'(sb_pl_cfg_vld);
    end
  end

  // ====================================================================
  // Reset of either side
  // ====================================================================

  task automatic track_reset();
    if (cycle == remote_reset_at) begin
      reset_remote(remote_reset_length);
    end
    if (!rst_n && !reset_low) begin
      reset_low = 1'b1;
      reset_fall_cycle = cycle;
      seen_reset = 1'b1;
      remote.peer_reset();

      // Messages still on the wire are served after the reset and return
      // their own credits, so the four credits given back leave them out.
      foreach (sb_up_valid[k]) begin
        if (sb_up_valid[k] && !remote.sb_rule_only) begin
          remote.sb_credit_owed--;
        end
      end
      foreach (sb_up_line[k]) begin
        if (sb_up_line[k].valid) begin
          remote.sb_credit_owed--;
        end
      end
      make_optional();
      proposed = 1'b0;
      if (driver_beat || !driver_is_data) begin
        driver_busy = 1'b0;
        driver_beat = 1'b0;
      end
      monitor_beat = 1'b0;
      mgmt_outstanding = 1'b0;
      enable_model = 4'hF;
      timeout_model = 16'd512;
      dut_next_seq = 0;
      last_delivered_seq = 8'hFF;
      receive_clears++;
      foreach (to_dut_aligned[m]) begin
        to_dut_aligned[m] = 1'b0;
        wire_busy[m] = 1'b0;
        wire_data[m] = 1'b0;
      end
      dut_rx_ready = 1'b0;
      answerable = 0;
      dut_flag_pending = 1'b1;
      dut_map_emptied = 1'b0;
      dut_quiet_check = 1'b0;
      adapter_credits = 0;
      serve_wait.delete();
      ack_record_from = NEVER;
      up_held.delete();
      up_holding = 1'b0;
      release_up = 1'b0;
      hold_up_confirm = 1'b0;
      cut_armed = 1'b0;
      resend_phase = '{default: 0};
      clear_numbering();
      if (remote_release_after > 0) begin
        remote_reset_cycles = NEVER;
      end
    end
    if (rst_n && reset_low) begin
      reset_low = 1'b0;
      reset_rise_cycle = cycle;
      if (remote_release_after > 0) begin
        remote_reset_cycles = RESET_SETTLE + remote_release_after;
      end
      dut_quiet_from = cycle + QUIET;
      dut_quiet_check = 1'b1;
    end
  endtask

  function automatic void clear_numbering();
    numbered.delete();
    covered_at.delete();
    sends_of_seq.delete();
    sent_module.delete();
    numbering_uncertain = 1'b0;
    ack_to_dut = 8'hFF;
    ack_step_cycle = cycle;
  endfunction

  // ====================================================================
  // Port checks
  // ====================================================================

  task automatic check_outputs();
    // Active needs the answer to the flagged PROPOSE sent since the last
    // reset, so a CONFIRM from before the reset must not stand in for it.
    if (!reset_low && fdi_pl_state_sts == STATE_ACTIVE && dut_state_last != STATE_ACTIVE
        && dut_flag_pending) begin
      violation("Active after the answer",
                "the adapter went Active before the remote answered its flagged PROPOSE");
    end
    if (!reset_low && dut_state_last == STATE_DISABLED && fdi_pl_state_sts != STATE_DISABLED) begin
      disabled_exit_cycle = cycle;
    end
    dut_state_last = reset_low ? STATE_RESET : fdi_pl_state_sts;
    if (!reset_low && fdi_pl_state_sts == STATE_DISABLED) begin
      dut_map_emptied = 1'b1;
    end

    if (quiet_required()) begin
      if (fdi_pl_trdy !== 1'b0 || fdi_pl_valid !== 1'b0 || fdi_pl_state_sts !== STATE_RESET) begin
        fail($sformatf("FDI not quiet in reset (trdy %b valid %b state %b)",
                       fdi_pl_trdy, fdi_pl_valid, fdi_pl_state_sts));
      end
      if (rdi_lp_valid !== 4'b0000) begin
        fail($sformatf("RDI valid %b in reset", rdi_lp_valid));
      end
      if (sb_lp_cfg_vld !== 1'b0 || sb_lp_cfg_crd !== 1'b0) begin
        fail("sideband not quiet in reset");
      end
      return;
    end
    if (reset_low) begin
      return;
    end

    if (!(fdi_pl_state_sts inside {STATE_RESET, STATE_ACTIVE, STATE_RETRAIN, STATE_DISABLED})) begin
      fail($sformatf("FDI state %b is no defined code", fdi_pl_state_sts));
    end
    if (fdi_pl_trdy && !(fdi_pl_state_sts inside {STATE_ACTIVE, STATE_DISABLED})) begin
      fail($sformatf("FDI ready in state %b", fdi_pl_state_sts));
    end
    if (fdi_pl_trdy && mgmt_outstanding && cycle - mgmt_sent_cycle > MGMT_GRACE) begin
      fail("FDI ready while a management response waits");
    end

    // A replay restart also leaves Active without a PROPOSE, so only a
    // Retrain that follows a module failure or return is taken as a freeze.
    if (fdi_pl_state_sts == STATE_RETRAIN && last_state == STATE_ACTIVE) begin
      retrain_start = cycle;
      stall_mark = stall_count;
      freezing = cycle - phy_change_cycle <= FAILURE_SEEN;
    end
    if (fdi_pl_state_sts != STATE_RETRAIN) begin
      freezing = 1'b0;
    end
    last_state = fdi_pl_state_sts;

    // empty map gives Disabled
    if (empty_map_cycles > DISABLE_GRACE && fdi_pl_state_sts !== STATE_DISABLED) begin
      fail($sformatf("FDI state %b after %0d cycles with no live module, Disabled expected",
                     fdi_pl_state_sts, empty_map_cycles));
    end
    for (int m = 0; m < 4; m++) begin
      if (rdi_pl_state_sts[m] != STATE_ACTIVE && cycle - down_cycle[m] > DOWN_GRACE && rdi_lp_valid[m]) begin
        fail($sformatf("RDI valid on module %0d %0d cycles after it left Active", m, cycle - down_cycle[m]));
      end
    end
  endtask

  // ====================================================================
  // PHY, adapter to remote
  // ====================================================================

  task automatic phy_to_remote();
    row_t    row;
    bit      taken;
    header_t header;
    int      serial;

    for (int m = 0; m < 4; m++) begin
      remote.rx_valid[m] = to_remote_valid[m][phy_latency-1];
      remote.rx_row[m] = to_remote_row[m][phy_latency-1];
      if (phy_delay > 0) begin
        delay_to_remote[m].push_back('{valid: remote.rx_valid[m], row: remote.rx_row[m], index: 0});
        remote.rx_valid[m] = 1'b0;
        if (delay_to_remote[m].size() > phy_delay) begin
          remote.rx_valid[m] = delay_to_remote[m][0].valid;
          remote.rx_row[m] = delay_to_remote[m][0].row;
          void'(delay_to_remote[m].pop_front());
        end
      end
      for (int k = PHY_LATENCY - 1; k > 0; k--) begin
        to_remote_valid[m][k] = to_remote_valid[m][k-1];
        to_remote_row[m][k] = to_remote_row[m][k-1];
      end
      to_remote_valid[m][0] = 1'b0;

      if (rdi_pl_state_sts[m] != STATE_ACTIVE) begin
        delay_to_remote[m].delete();
        to_remote_index[m] = 0;
        presenting[m] = 1'b0;
        wire_busy[m] = 1'b0;
        resend_phase[m] = 0;
        for (int k = 0; k < PHY_LATENCY; k++) begin
          to_remote_valid[m][k] = 1'b0;
        end
        continue;
      end

      // A reset of the adapter can cut a flit short on a live module.
      // The PHY pads it to eight rows so the remote stays aligned, and
      // the remote then sees one CRC error.
      if (in_reset_window() && cycle - reset_fall_cycle >= RESET_QUIET && !rdi_lp_valid[m]
          && to_remote_index[m] != 0) begin
        to_remote_valid[m][0] = to_remote_aligned[m] && remote_reset_cycles == 0;
        to_remote_row[m][0] = '0;
        wire_busy[m] = 1'b0;
        to_remote_index[m] = (to_remote_index[m] + 1) % ROWS;
        if (to_remote_index[m] == 0 && to_remote_aligned[m]) begin
          injected_to_remote++;
        end
        continue;
      end

      row = rdi_lp_data[m];
      if (rdi_lp_valid[m] && !presenting[m] && to_remote_index[m] == 0 && measure_latency) begin
        header = header_of(flit_t'(row));
        serial = int'(row[95:64]);
        if (header.flit_type == TYPE_DATA && beat0_take.exists(serial)) begin
          fdi_to_rdi_samples++;
          if (cycle - 1 - beat0_take[serial] > fdi_to_rdi_worst) begin
            fdi_to_rdi_worst = cycle - 1 - beat0_take[serial];
          end
          beat0_take.delete(serial);
        end
      end
      taken = rdi_lp_valid[m] && rdi_pl_trdy[m];
      stall_count[m] += int'(rdi_lp_valid[m] && !taken);
      presenting[m] = rdi_lp_valid[m] && !taken;
      if (resend_phase[m] == 3 && rdi_pl_trdy[m] && !rdi_lp_valid[m]) begin
        violation("resend after the flit in progress",
                  $sformatf("module %0d left the PHY idle at cycle %0d between the flit begun after the NAK of %0d %s",
                            m, cycle, resend_seq[m], "and the resend"));
        resend_phase[m] = 0;
      end
      if (!taken) begin
        continue;
      end
      if (blip_watch[m]) begin
        blip_watch[m] = 1'b0;
        header = header_of(flit_t'(row));
        if (header.zero != 0 || header.flit_type > TYPE_DATA) begin
          fail($sformatf("module %0d: the first row taken after a one-cycle excursion is no row 0 %s", m,
                         "(the flit in progress was not ended)"));
        end
      end
      watch_wire(m, row, to_remote_index[m]);
      hold_after_row(m);

      if (to_remote_index[m] == 0) begin
        header = header_of(flit_t'(row));
        to_remote_fault[m] = FAULT_NONE;
        check_refusal(m, header);
        if (clear_watch && header.flit_type == TYPE_DATA) begin
          row0_to_remote[int'(row[95:64])] = cycle;
          round_to_remote[int'(row[95:64])] = dut_restripe_proposes;
        end
        if (remote_reset_cycles == 0) begin
          to_remote_aligned[m] = 1'b1;
        end
        if (header.flit_type == TYPE_NOP) begin
          nop_flits_to_remote++;
          if (stall_nop_to_remote[m] > 0) begin
            hold_tx[m] = stall_nop_to_remote[m];
            stall_nop_to_remote[m] = 0;
            stalled_ack_to_remote[m] = header.ack;
          end
          if (corrupt_nop_to_remote[m] > 0) begin
            to_remote_fault[m] = FAULT_CORRUPT;
            corrupt_nop_to_remote[m]--;
            injected_to_remote++;
          end
        end
        if (header.flit_type == TYPE_DATA) begin
          data_flits_to_remote[m]++;
          row0_cycle[m] = cycle;

          // A frozen sender starts no data flit, and after a PROPOSE every
          // data flit carries the proposed epoch.
          // Each cycle in which the PHY held a row back since the freeze
          // began may have delayed this row 0 by a cycle.
          if (freezing && cycle - retrain_start - (stall_count[m] - stall_mark[m]) > FREEZE_GRACE) begin
            fail($sformatf("module %0d started flit %0d %0d cycles into a freeze", m, header.seq,
                           cycle - retrain_start));
          end
          if (proposed && header.epoch != proposed_epoch) begin
            fail($sformatf("module %0d sent flit %0d in epoch %0d after PROPOSE of epoch %0d", m, header.seq,
                           header.epoch, proposed_epoch));
          end
          if (seq_fault_kind != FAULT_NONE && header.seq == seq_fault_value) begin
            to_remote_fault[m] = seq_fault_kind;
            seq_fault_kind = FAULT_NONE;
          end else if (drop_to_remote[m] > 0) begin
            to_remote_fault[m] = FAULT_DROP;
            drop_to_remote[m]--;
          end else if (corrupt_to_remote[m] > 0) begin
            to_remote_fault[m] = FAULT_CORRUPT;
            corrupt_to_remote[m]--;
          end
          if (to_remote_fault[m] == FAULT_CORRUPT) begin
            injected_to_remote++;
          end
        end
      end
      if (to_remote_fault[m] == FAULT_CORRUPT && to_remote_index[m] == 5) begin
        row[77] = ~row[77];
      end
      if (corrupt_to_remote_rate > 0 && to_remote_fault[m] == FAULT_NONE
          && $urandom_range(999, 0) < corrupt_to_remote_rate) begin
        to_remote_fault[m] = FAULT_CORRUPT;
        injected_to_remote++;
        row[77] = ~row[77];
      end
      to_remote_valid[m][0] = to_remote_fault[m] != FAULT_DROP && to_remote_aligned[m]
                              && remote_reset_cycles == 0;
      to_remote_row[m][0] = row;
      to_remote_index[m] = (to_remote_index[m] + 1) % ROWS;
    end
    hold_toward_remote();
  endtask

  task automatic hold_toward_remote();
    header_t   header;
    phy_slot_t entering;
    if (!held_to_remote) begin
      return;
    end
    for (int m = 0; m < 4; m++) begin
      if (rdi_pl_state_sts[m] != STATE_ACTIVE) begin
        lane_queue[m].delete();
        if ((holding || held_taking) && m == held_module) begin
          $display("link %s cycle %0d: the held flit %0d was dropped with its module", link_name, cycle,
                   held_header.seq);
          holding = 1'b0;
          held_taking = 1'b0;
        end
        continue;
      end
      entering = '{valid: to_remote_valid[m][0], row: to_remote_row[m][0], index: (to_remote_index[m] + ROWS - 1) % ROWS};
      header = header_of(flit_t'(entering.row));

      // hold
      if (held_armed && m == held_module && entering.valid && entering.index == 0
          && header.flit_type == TYPE_DATA) begin
        held_armed = 1'b0;
        held_taking = 1'b1;
        held_header = header;
        held_cycle = cycle;
        held_restripes_from = dut_restripe_proposes;
        held_rows.delete();
      end
      if (held_taking && m == held_module && entering.valid) begin
        held_rows.push_back(entering);
        to_remote_valid[m][0] = 1'b0;
        if (entering.index == ROWS - 1) begin
          held_taking = 1'b0;
          holding = 1'b1;
        end
        continue;
      end

      // release
      if (holding && m == held_module && entering.valid && entering.index == 0 && header.flit_type == TYPE_DATA
          && header.seq == held_header.seq && header.epoch == held_header.epoch
          && dut_restripe_proposes - held_restripes_from >= held_restripes) begin
        holding = 1'b0;
        held_released = 1'b1;
        held_release_cycle = cycle;
        lane_queue[m] = held_rows;
        $display("link %s cycle %0d: flit %0d of epoch %0d released after %0d cycles and %0d re-stripes of the adapter",
                 link_name, cycle, header.seq, header.epoch, cycle - held_cycle,
                 dut_restripe_proposes - held_restripes_from);
      end
      if (lane_queue[m].size() > 0) begin
        if (entering.valid) begin
          lane_queue[m].push_back(entering);
        end
        entering = lane_queue[m].pop_front();
        to_remote_valid[m][0] = 1'b1;
        to_remote_row[m][0] = entering.row;
      end
    end
  endtask

  // ====================================================================
  // Adapter transmit rules on the wire
  // ====================================================================

  task automatic watch_wire(int m, row_t row, int index);
    header_t header;
    seq_t    s;
    wire_flit[m][index*ROW_BITS +: ROW_BITS] = row;
    if (index == 0) begin
      header = header_of(flit_t'(row));
      s = header.seq;
      // A reset acts at the fourth edge after rst_n falls, so a flit may still
      // start in the cycles before.
      if (!dut_rx_ready && !(seen_reset && cycle - reset_fall_cycle <= RESET_ACTS)) begin
        violation("no flit before the receive direction",
                  $sformatf("module %0d: the adapter sent a flit of type %0d %s", m, header.flit_type,
                            "before a flagged PROPOSE set up its receive direction"));
      end
      wire_busy[m] = 1'b1;
      wire_clears[m] = receive_clears;
      wire_deliveries[m] = fdi_rx_count;
      wire_data[m] = header.flit_type == TYPE_DATA;
      wire_seq[m] = s;
      if (wire_data[m]) begin
        sent_module[int'(s)] = m;
      end
      if (resend_phase[m] == 1) begin
        resend_phase[m] = (wire_data[m] && s == resend_seq[m]) ? 0 : 2;
      end else if (resend_phase[m] == 3) begin
        if (wire_data[m] && s == resend_seq[m]) begin
          resends_checked++;
          resends_exposed += int'(cycle == resend_flit_end[m] + 1);
        end else begin
          violation("resend after the flit in progress",
                    $sformatf("module %0d began flit %0d of type %0d where the resend of %0d was due", m, s,
                              header.flit_type, resend_seq[m]));
        end
        resend_phase[m] = 0;
      end
      if (wire_data[m]) begin
        if (sends_of_seq.exists(int'(s))) begin
          sends_of_seq[int'(s)]++;
        end else begin
          sends_of_seq[int'(s)] = 1;
        end
        if (order_watch && sends_of_seq[int'(s)] == 1) begin
          check_entry_order(m, s);
        end
        if (resend_armed[m] && sends_of_seq[int'(s)] >= 2) begin
          hold_tx[m] = resend_stall;
          resend_armed[m] = 1'b0;
          resend_stalled_seq[m] = s;
          resend_stall_cycle[m] = cycle;
        end
        // With no NAK and no re-stripe a resend is a slice timeout, which
        // needs TIMEOUT cycles from the clear or the last acknowledge step,
        // whatever value the acknowledge had before the clear.
        if (timer_watch && sends_of_seq[int'(s)] >= 2) begin
          timer_resends[m]++;
          if (cycle - ack_step_cycle < int'(timeout_model)) begin
            violation("timer restarts on every acknowledge step",
                      $sformatf("module %0d resent flit %0d %0d cycles after the acknowledge stepped to %0d, TIMEOUT %0d",
                                m, s, cycle - ack_step_cycle, ack_to_dut, timeout_model));
          end
        end
        if (covered_at.exists(int'(s))) begin
          if (cycle - covered_at[int'(s)] > ACK_GRACE) begin
            fail($sformatf("module %0d started flit %0d %0d cycles after its acknowledge reached the adapter",
                           m, s, cycle - covered_at[int'(s)]));
          end
        end
      end
    end
    if (index == ROWS - 1) begin
      check_carried_ack(m);
      wire_busy[m] = 1'b0;
      s = wire_seq[m];
      if (resend_phase[m] == 2) begin
        resend_phase[m] = 3;
        resend_flit_end[m] = cycle;
      end
      if (wire_data[m] && !numbering_uncertain && numbered.exists(int'(s))) begin
        if (payload(wire_flit[m]) != numbered[int'(s)]) begin
          fail($sformatf("module %0d sent flit %0d with the payload of serial %0d in place of serial %0d", m, s,
                         serial_of(wire_flit[m]), int'(numbered[int'(s)][31:0])));
        end
      end
    end
  endtask

  // The acknowledge that a flit carries has stepped fewer than 64 times
  // when the PHY takes its row 7. It steps with each FDI delivery and once
  // at a clear of the receive direction.
  function automatic void check_carried_ack(int m);
    header_t header;
    int      steps;
    if (!remote.settled()) begin
      return;
    end
    header = header_of(wire_flit[m]);
    steps = fdi_rx_count - wire_deliveries[m] + receive_clears - wire_clears[m];
    if (crc_good(wire_flit[m]) && steps >= STALE_ACK) begin
      violation("no acknowledge 64 behind", $sformatf("module %0d sent acknowledge %0d after %0d steps, the delivered %0d",
                                                      m, header.ack, steps, last_delivered_seq));
    end
  endfunction

  // A slice sends its retry entries in entry order. With a steady map the
  // flit N numbers back went to the same slice, so on the first send of s
  // that flit must have been sent or acknowledged already.
  function automatic void check_entry_order(int m, seq_t s);
    seq_t earlier;
    earlier = seq_t'(s - 8'(map_count(remote.rx_map)));
    if (numbering_uncertain || !numbered.exists(int'(earlier))) begin
      return;
    end
    order_checked++;
    if (sends(earlier) == 0 && !covered_at.exists(int'(earlier))) begin
      violation("entry order", $sformatf("module %0d sent flit %0d before flit %0d, which it never sent %s", m, s,
                                         earlier, "and which was not acknowledged"));
    end
  endfunction

  // PHY holds and excursions armed by the sequencer
  task automatic hold_after_row(int m);
    if (!wire_data[m]) begin
      return;
    end
    last_data_row = cycle;
    if (to_remote_index[m] == 0 && row_hold_armed[m]) begin
      row_hold_armed[m] = 1'b0;
      hold_due[m] = 1'b1;
      hold_length[m] = row_hold;
    end
    if (to_remote_index[m] == 0 && learn_hold > 0 && !learn_held[m] && cycle - learn_cycle >= 1
        && cycle - learn_cycle <= 15) begin
      hold_due[m] = 1'b1;
      hold_length[m] = learn_hold;
      learn_held[m] = 1'b1;
      learn_holds++;
    end
    if (to_remote_index[m] == 2 && hold_due[m]) begin
      hold_due[m] = 1'b0;
      hold_tx[m] = hold_length[m];
    end
    if (to_remote_index[m] == ROWS - 2 && stall_row7_data_to_remote[m] > 0) begin
      hold_tx[m] = stall_row7_data_to_remote[m];
      stall_row7_data_to_remote[m] = 0;
      stalled_ack_to_remote[m] = header_of(wire_flit[m]).ack;
    end
    if (to_remote_index[m] == ROWS - 2 && blip_armed[m]) begin
      blip_armed[m] = 1'b0;
      hold_tx[m] = 3;
      blip_at[m] = cycle + 1;
    end
  endtask

  // Every data flit begun has left the adapter when a PROPOSE leaves, and
  // a flagged one that follows a remote reset leaves QUIET cycles after
  // the last row of such a flit.
  task automatic check_flits_ended(message_t outgoing);
    header_t header;
    for (int m = 0; m < 4; m++) begin
      if (rdi_pl_state_sts[m] != STATE_ACTIVE) begin
        continue;
      end
      header = header_of(flit_t'(rdi_lp_data[m]));
      if ((wire_busy[m] && wire_data[m])
          || (rdi_lp_valid[m] && to_remote_index[m] == 0 && header.flit_type == TYPE_DATA)) begin
        violation("flits end before the PROPOSE",
                  $sformatf("PROPOSE %08h left while module %0d still holds rows of data flit %0d at RDI",
                            outgoing, m, wire_busy[m] ? wire_seq[m] : header.seq));
      end
    end
    if (outgoing.clear && learn_cycle != NEVER && cycle - last_data_row < QUIET) begin
      violation("quiet time from the last row",
                $sformatf("flagged PROPOSE %0d cycles after the last row of a data flit left, %0d required",
                          cycle - last_data_row, QUIET));
    end
  endtask

  // The acknowledge that the adapter may use, from every good flit with
  // the adapter's transmit epoch that reaches it outside the settle time.
  task automatic watch_arrival(int m, row_t row, int index);
    header_t    header;
    logic [1:0] epoch;
    seq_t       previous;
    arrive_flit[m][index*ROW_BITS +: ROW_BITS] = row;
    if (index != ROWS - 1 || !crc_good(arrive_flit[m])) begin
      return;
    end
    header = header_of(arrive_flit[m]);
    epoch = proposed ? proposed_epoch : 2'd0;
    if (cycle < ack_record_from || header.repoch != epoch || header.flit_type > TYPE_DATA) begin
      return;
    end
    if (resend_watch && header.nak && resend_phase[m] == 0 && sent_module.exists(int'(header.nakseq))
        && sent_module[int'(header.nakseq)] == m && !covered_at.exists(int'(header.nakseq))) begin
      resend_phase[m] = 1;
      resend_seq[m] = header.nakseq;
    end
    previous = ack_to_dut;
    if (numbering_uncertain || !seq_before(previous, header.ack)
        || seq_distance(previous, header.ack) > seq_distance(previous, seq_t'(dut_next_seq - 1))) begin
      return;
    end
    ack_to_dut = header.ack;
    ack_step_cycle = cycle;
    for (seq_t s = seq_t'(previous + 8'd1); s != seq_t'(header.ack + 8'd1); s++) begin
      covered_at[int'(s)] = cycle;
    end
    for (int k = 0; k < 4; k++) begin
      if (wire_busy[k] && wire_data[k] && to_remote_index[k] >= 1 && to_remote_index[k] <= 3
          && seq_distance(previous, wire_seq[k]) >= 1
          && seq_distance(previous, wire_seq[k]) <= seq_distance(previous, header.ack)) begin
        sent_while_acked[k]++;
      end
    end
  endtask

  // A data flit with a good CRC, the receive epoch and the number that its
  // module expects is accepted (datasheet, sections 4.2 and 5.1).
  task automatic watch_landing(int m, int index);
    header_t header;
    if (!landing_watch || index != ROWS - 1 || !crc_good(arrive_flit[m])) begin
      return;
    end
    header = header_of(arrive_flit[m]);
    if (header.flit_type != TYPE_DATA || header.epoch != landing_epoch || header.seq != landing_expected[m]) begin
      return;
    end
    landing_taken[m][header.seq] = cycle;
    landing_taken[m][seq_t'(header.seq + 8'd128)] = NEVER;
    landing_expected[m] = landing_expected[m] + seq_t'(map_count(remote.tx_map));
  endtask

  // A NAK names the number that the module expects, so one that names a
  // flit which arrived whole and in order shows that the flit was refused.
  // A NAK raised just before such an arrival may still go out in the next
  // flit, hence the grace.
  function automatic void check_refusal(int m, header_t header);
    int arrival;
    if (!landing_watch || !header.nak || header.flit_type > TYPE_DATA) begin
      return;
    end
    arrival = landing_taken[m][header.nakseq];
    if (arrival != NEVER && cycle - arrival > NAK_GRACE) begin
      landing_refusals++;
      violation("landing buffer takes every flit in order",
                $sformatf("module %0d: the adapter NAKed flit %0d, which reached it whole and in order %0d cycles before",
                          m, header.nakseq, cycle - arrival));
    end
  endfunction

  // Called once nothing is in flight toward the adapter. Each module
  // expects the next number that the remote's stripe turn gives it.
  function automatic void start_landing_watch();
    int count;
    count = map_count(remote.tx_map);
    foreach (landing_taken[m, s]) begin
      landing_taken[m][s] = NEVER;
    end
    for (int i = 0; i < count; i++) begin
      landing_expected[map_module(remote.tx_map, (remote.tx_turn + i) % count)] = seq_t'(int'(remote.next_seq) + i);
    end
    landing_epoch = remote.tx_epoch;
    landing_watch = 1'b1;
  endfunction

  // The adapter's window counts from its acknowledge, which never passes
  // the remote's last delivery, so no flit is taken more than DEPTH x N
  // numbers after that delivery unless one was retired undelivered.
  function automatic void check_window();
    int beyond;
    if (!window_watch) begin
      return;
    end
    beyond = seq_distance(seq_t'(remote.expected_link - 8'd1), seq_t'(dut_next_seq));
    if (beyond > window_peak) begin
      window_peak = beyond;
    end
    if (beyond > DEPTH * map_count(remote.rx_map)) begin
      violation("no flit retired before delivery",
                $sformatf("the adapter took flit %0d, %0d numbers after the remote's last delivery %0d, where the window is %0d",
                          dut_next_seq, beyond, seq_t'(remote.expected_link - 8'd1),
                          DEPTH * map_count(remote.rx_map)));
    end
  endfunction

  // ====================================================================
  // Remote adapter
  // ====================================================================

  task automatic run_remote();
    for (int m = 0; m < 4; m++) begin
      remote.active[m] = rdi_pl_state_sts[m] == STATE_ACTIVE;
      // A PHY may also pause for a few cycles in either direction.
      if (hold_rx[m] > 0) begin
        hold_rx[m]--;
      end else if (phy_jitter > 0 && $urandom_range(99, 0) < phy_jitter) begin
        hold_rx[m] = $urandom_range(4, 1);
      end
      remote.tx_ready[m] = (cycle % 9) != (2 * m + 1) && hold_rx[m] == 0;
    end
    remote.sb_in_valid = sb_up_valid[SB_LATENCY-1];
    remote.sb_in = sb_up_message[SB_LATENCY-1];
    remote.sb_credit_in = sb_up_credit[SB_LATENCY-1];
    remote.sb_credit_hold = in_reset_window();
    remote.deliver_period = deliver_period;
    remote.deliver_allowed = !deliver_hold
                             && !(deliver_limited && remote.expected_link == seq_t'(deliver_upto + 8'd1));

    if (remote_reset_cycles > 0) begin
      remote_reset_cycles--;
      if (!remote_was_reset) begin
        make_optional();
        remote_was_reset = 1'b1;
        foreach (to_remote_aligned[m]) begin
          to_remote_aligned[m] = 1'b0;
          for (int k = 0; k < PHY_LATENCY; k++) begin
            to_remote_valid[m][k] = 1'b0;
          end
          // The PHY drops the rows it still holds for a reset remote, whose
          // framing then starts at the next row 0 sent.
          delay_to_remote[m].delete();
        end
      end
      // A reset remote has lost the credits it held, and returns its four
      // initial ones when the reset ends.
      remote.cycle++;
      remote.reset();
      remote.sb_credits = 0;
      remote.sb_credit_owed = 4;
      foreach (remote.tx_valid[m]) begin
        remote.tx_valid[m] = 1'b0;
      end
      remote.sb_out_valid = 1'b0;
      remote.sb_credit_out = 1'b0;
      remote.accepted = 1'b0;
      remote.delivered = 1'b0;
      remote.ack_used = 1'b0;
      return;
    end
    remote_was_reset = 1'b0;

    while (remote.source.size() < 4 && (remote_traffic || remote_burst > 0)) begin
      remote.source.push_back(new_payload(1'b1));
      if (!remote_traffic) begin
        remote_burst--;
      end
    end

    remote.error = "";
    remote.step();
    if (remote.error != "") begin
      fail(remote.error);
      return;
    end
    if (remote.crc_errors > injected_to_remote) begin
      fail("the adapter sent a flit whose CRC is wrong");
      remote.crc_errors = injected_to_remote;
    end

    if (remote.accepted) begin
      to_dut_expected.push_back('{flit: remote.accepted_flit, seq: remote.accepted_seq,
                                  optional: 1'b0});
    end
    if (remote.delivered) begin
      void'(take_expected(to_remote_expected, remote.delivered_flit, "remote FDI"));
    end
    if (remote.ack_used && remote.settled() && seq_before(last_delivered_seq, remote.ack_used_value)) begin
      fail($sformatf("the adapter acknowledged %0d but has delivered only up to %0d",
                     remote.ack_used_value, last_delivered_seq));
    end
    if (remote.tx_cleared) begin
      last_delivered_seq = 8'hFF;
      receive_clears++;
      foreach (to_dut_expected[i]) begin
        to_dut_expected[i].optional = 1'b1;
      end
      start_purge();
    end
    if (remote.propose_seen) begin
      proposes_seen++;
      if (remote.rx_cleared && clear_watch) begin
        remote_clear_cycle = cycle;
        remote_clear_margin = min_of(remote_clear_margin, cycle - last_row0_at_remote);
      end
      if (remote.rx_cleared) begin
        dut_next_seq = 0;
        clear_numbering();
        foreach (to_remote_expected[i]) begin
          to_remote_expected[i].optional = 1'b1;
        end
        start_purge();
      end
    end
    foreach (remote.landing[m]) begin
      assert (remote.landing[m].size() <= DEPTH)
        else fail($sformatf("landing buffer of module %0d holds %0d flits", m, remote.landing[m].size()));
      if (remote.landing[m].size() > landing_peak) begin
        landing_peak = remote.landing[m].size();
      end
    end
  endtask

  // ====================================================================
  // Acknowledge age at row 7's arrival
  // ====================================================================

  // The sender's acknowledge is taken at FDI for the adapter, a cycle or
  // two after the stamping stage sees it, so a carried value up to
  // ACK_LEAD ahead of it counts as current.
  localparam int ACK_LEAD = 4;

  function automatic void check_ack_age(bit to_dut, int m, flit_t flit, seq_t current, ref int worst);
    header_t header;
    int      age;
    string   receiver;
    string   sender;
    receiver = to_dut ? "adapter" : "remote";
    sender = to_dut ? "remote" : "adapter";
    if (!crc_good(flit)) begin
      return;
    end
    header = header_of(flit);
    age = seq_distance(header.ack, current);
    if (age > 255 - ACK_LEAD) begin
      age = 0;
    end
    if (age > worst) begin
      worst = age;
    end
    if (age >= STALE_ACK) begin
      violation("no acknowledge 64 behind at row 7's arrival",
                $sformatf("module %0d: a flit of type %0d reached the %s with acknowledge %0d, %0d behind the %s's %0d",
                          m, header.flit_type, receiver, header.ack, age, sender, current));
    end
  endfunction

  task automatic watch_ack_hold();
    bit held;
    held = 1'b0;
    for (int m = 0; m < 4; m++) begin
      if (rdi_pl_state_sts[m] != STATE_ACTIVE) begin
        ack_open[m] = 1'b0;
        continue;
      end
      if (ack_open[m] && rdi_lp_valid[m] && rdi_pl_trdy[m] && to_remote_index[m] == ROWS - 1) begin
        ack_open[m] = 1'b0;
      end else if (!ack_open[m] && rdi_lp_valid[m] && to_remote_index[m] == 0) begin
        ack_open[m] = 1'b1;
        ack_open_from[m] = fdi_rx_count;
      end
      if (ack_open[m] && fdi_rx_count - ack_open_from[m] >= ACK_HOLD_STEPS - ACK_LEAD) begin
        held = 1'b1;
      end
    end
    if (held) begin
      queue_check_from = cycle;
      ack_hold_cycles++;
    end
  endtask

  task automatic watch_ack_age_to_remote();
    int index;
    if (!ack_age_watch || remote_reset_cycles > 0) begin
      return;
    end
    for (int m = 0; m < 4; m++) begin
      if (!remote.rx_valid[m] || rdi_pl_state_sts[m] != STATE_ACTIVE) begin
        continue;
      end
      index = remote.rx_row_index[m];
      remote_arrive_flit[m][index*ROW_BITS +: ROW_BITS] = remote.rx_row[m];
      if (index == ROWS - 1) begin
        check_ack_age(1'b0, m, remote_arrive_flit[m], last_delivered_seq, ack_age_to_remote);
      end
    end
  endtask

  // ====================================================================
  // Old flits against each receiver's clear
  // ====================================================================

  function automatic int min_of(int a, int b);
    return (a < b) ? a : b;
  endfunction

  // A row 0 reaches the remote in the step that follows, and the adapter
  // takes one on the edge after it is presented. The adapter's flagged
  // CONFIRM stands for its clear, which comes before it.
  function automatic void check_old_row0(bit to_dut, int m, header_t header, int serial);
    int    arrival;
    int    clear_at;
    int    taken;
    string sender;
    string receiver;
    sender = to_dut ? "remote" : "adapter";
    receiver = to_dut ? "adapter" : "remote";
    arrival = to_dut ? cycle + 1 : cycle;
    clear_at = to_dut ? dut_clear_cycle : remote_clear_cycle;
    if (to_dut) begin
      last_row0_at_dut = arrival;
      taken = row0_to_dut.exists(serial) ? row0_to_dut[serial] : NEVER;
    end else begin
      last_row0_at_remote = arrival;
      taken = row0_to_remote.exists(serial) ? row0_to_remote[serial] : NEVER;
    end
    if (to_dut && round_to_dut.exists(serial) && dut_confirms - round_to_dut[serial] >= 4
        && header.epoch == dut_rx_epoch) begin
      epoch_returns_to_dut++;
    end
    if (!to_dut && round_to_remote.exists(serial) && dut_restripe_proposes - round_to_remote[serial] >= 4
        && header.epoch == remote.rx_epoch) begin
      epoch_returns_to_remote++;
    end
    if (clear_at != NEVER && taken <= clear_at && arrival > clear_at) begin
      fail($sformatf("data flit %0d (serial %0d) of the %s, taken by the PHY on module %0d at cycle %0d, reached the %s %0d cycles after its clear at cycle %0d",
                     header.seq, serial, sender, m, taken, receiver, arrival - clear_at, clear_at));
    end
  endfunction

  task automatic watch_clears();
    message_t outgoing;
    header_t  header;
    if (!clear_watch) begin
      return;
    end
    outgoing = message_t'(sb_lp_cfg);
    if (!reset_low && sb_lp_cfg_vld && outgoing.opcode == OPCODE_CONFIRM) begin
      dut_rx_epoch = outgoing.epoch;
    end
    if (!reset_low && sb_lp_cfg_vld && outgoing.opcode == OPCODE_CONFIRM && outgoing.clear) begin
      dut_clear_cycle = cycle;
      dut_clear_margin = min_of(dut_clear_margin, cycle - last_row0_at_dut);
    end
    if (remote_reset_cycles > 0) begin
      return;
    end
    for (int m = 0; m < 4; m++) begin
      if (!remote.rx_valid[m] || remote.rx_row_index[m] != 0 || rdi_pl_state_sts[m] != STATE_ACTIVE) begin
        continue;
      end
      header = header_of(flit_t'(remote.rx_row[m]));
      if (header.flit_type == TYPE_DATA) begin
        check_old_row0(1'b0, m, header, int'(remote.rx_row[m][95:64]));
      end
    end
  endtask

  // ====================================================================
  // PHY, remote to adapter
  // ====================================================================

  task automatic phy_to_dut();
    row_t    row;
    header_t header;
    bit      valid;
    int      index;

    for (int m = 0; m < 4; m++) begin
      valid = to_dut_valid[m][dut_latency(m)-1];
      row = to_dut_row[m][dut_latency(m)-1];
      index = to_dut_row_index[m][dut_latency(m)-1];
      if (phy_delay > 0) begin
        delay_to_dut[m].push_back('{valid: valid, row: row, index: index});
        valid = 1'b0;
        if (delay_to_dut[m].size() > phy_delay) begin
          valid = delay_to_dut[m][0].valid;
          row = delay_to_dut[m][0].row;
          index = delay_to_dut[m][0].index;
          void'(delay_to_dut[m].pop_front());
        end
      end
      for (int k = PHY_LATENCY_MAX - 1; k > 0; k--) begin
        to_dut_valid[m][k] = to_dut_valid[m][k-1];
        to_dut_row[m][k] = to_dut_row[m][k-1];
        to_dut_row_index[m][k] = to_dut_row_index[m][k-1];
      end
      to_dut_valid[m][0] = 1'b0;

      if (rdi_pl_state_sts[m] != STATE_ACTIVE) begin
        delay_to_dut[m].delete();
        to_dut_index[m] = 0;
        for (int k = 0; k < PHY_LATENCY_MAX; k++) begin
          to_dut_valid[m][k] = 1'b0;
        end
        valid = 1'b0;
      end

      // The adapter has no flit boundary on RDI, so after its reset the
      // PHY withholds rows until the next row 0.
      if (valid && in_reset_window()) begin
        to_dut_aligned[m] = 1'b0;
        valid = 1'b0;
      end
      if (valid && !to_dut_aligned[m]) begin
        if (index == 0) begin
          to_dut_aligned[m] = 1'b1;
        end else begin
          valid = 1'b0;
        end
      end

      if (valid) begin
        watch_arrival(m, row, index);
        watch_landing(m, index);
        if (ack_age_watch && index == ROWS - 1) begin
          check_ack_age(1'b1, m, arrive_flit[m], seq_t'(remote.expected_link - 8'd1), ack_age_to_dut);
        end
        if (index == 0) begin
          header = header_of(flit_t'(row));
          to_dut_serial[m] = (header.flit_type == TYPE_DATA) ? int'(row[95:64]) : -1;
          if (clear_watch && header.flit_type == TYPE_DATA) begin
            check_old_row0(1'b1, m, header, int'(row[95:64]));
          end
        end
        if (index == ROWS - 1 && to_dut_serial[m] >= 0) begin
          arrival_row7[to_dut_serial[m]] = cycle + 1;
          arrival_module[to_dut_serial[m]] = m;
          if (measure_latency) begin
            row7_take[to_dut_serial[m]] = cycle + 1;
          end
        end
      end
      rdi_pl_valid[m] <= valid;
      rdi_pl_data[m] <= valid ? row : '0;

      // A reset of the remote cuts its flits short in the same way.
      if (remote_reset_cycles > 0 && to_dut_index[m] != 0 && rdi_pl_state_sts[m] == STATE_ACTIVE) begin
        to_dut_valid[m][0] = 1'b1;
        to_dut_row[m][0] = '0;
        to_dut_row_index[m][0] = to_dut_index[m];
        to_dut_index[m] = (to_dut_index[m] + 1) % ROWS;
        if (to_dut_index[m] == 0) begin
          injected_to_dut++;
        end
        continue;
      end
      if (!remote.tx_valid[m]) begin
        continue;
      end
      row = remote.tx_row[m];
      if (to_dut_index[m] == 0) begin
        header = header_of(flit_t'(row));
        to_dut_fault[m] = FAULT_NONE;
        if (clear_watch && header.flit_type == TYPE_DATA) begin
          row0_to_dut[int'(row[95:64])] = cycle;
          round_to_dut[int'(row[95:64])] = dut_confirms;
        end
        if (cut_armed && header.flit_type == TYPE_DATA && header.epoch == remote_propose.epoch) begin
          cut_armed = 1'b0;
          remote.stray_confirms++;
          remote.sb_tx_queue.push_back(remote_propose);
        end
        if (header.flit_type == TYPE_DATA) begin
          data_flits_to_dut[m]++;
        end
        if (header.flit_type == TYPE_NOP && stall_nop_to_dut[m] > 0) begin
          hold_rx[m] = stall_nop_to_dut[m];
          stall_nop_to_dut[m] = 0;
          stalled_ack_to_dut[m] = header.ack;
        end
        if (header.flit_type == TYPE_DATA && stall_data_to_dut[m] > 0) begin
          hold_rx[m] = stall_data_to_dut[m];
          stall_data_to_dut[m] = 0;
          stalled_ack_to_dut[m] = header.ack;
        end
        if (header.flit_type == TYPE_NOP && stall_row7_nop_to_dut[m] > 0) begin
          row7_stall_due[m] = stall_row7_nop_to_dut[m];
          stall_row7_nop_to_dut[m] = 0;
          stalled_ack_to_dut[m] = header.ack;
        end
        if (drop_nak_to_dut[m] > 0 && header.nak) begin
          to_dut_fault[m] = FAULT_DROP;
          drop_nak_to_dut[m]--;
        end else if (header.flit_type == TYPE_DATA && take_drop_seq(header.seq)) begin
          to_dut_fault[m] = FAULT_DROP;
        end else if (header.flit_type == TYPE_DATA && drop_to_dut[m] > 0) begin
          to_dut_fault[m] = FAULT_DROP;
          drop_to_dut[m]--;
        end else if (header.flit_type == TYPE_DATA && corrupt_to_dut[m] > 0) begin
          to_dut_fault[m] = FAULT_CORRUPT;
          corrupt_to_dut[m]--;
          injected_to_dut++;
        end
      end
      if (to_dut_index[m] == ROWS - 2 && row7_stall_due[m] > 0) begin
        hold_rx[m] = row7_stall_due[m];
        row7_stall_due[m] = 0;
      end
      if (to_dut_fault[m] == FAULT_CORRUPT && to_dut_index[m] == 3) begin
        row[141] = ~row[141];
      end
      if (corrupt_to_dut_rate > 0 && to_dut_fault[m] == FAULT_NONE && $urandom_range(999, 0) < corrupt_to_dut_rate) begin
        to_dut_fault[m] = FAULT_CORRUPT;
        injected_to_dut++;
        row[141] = ~row[141];
      end
      to_dut_valid[m][0] = to_dut_fault[m] != FAULT_DROP;
      to_dut_row[m][0] = row;
      to_dut_row_index[m][0] = to_dut_index[m];
      to_dut_index[m] = (to_dut_index[m] + 1) % ROWS;
    end
    hold_for_epoch();
  endtask

  // The held flit's rows leave the lane as the PHY takes them, and on
  // release the lane passes through a queue behind them, which drains in
  // the cycles in which the remote sends nothing.
  task automatic hold_for_epoch();
    header_t   header;
    phy_slot_t entering;
    if (held_to_remote) begin
      return;
    end
    for (int m = 0; m < 4; m++) begin
      if (rdi_pl_state_sts[m] != STATE_ACTIVE) begin
        lane_queue[m].delete();
        if ((holding || held_taking) && m == held_module) begin
          $display("link %s cycle %0d: the held flit %0d was dropped with its module", link_name, cycle,
                   held_header.seq);
          holding = 1'b0;
          held_taking = 1'b0;
        end
        continue;
      end
      entering = '{valid: to_dut_valid[m][0], row: to_dut_row[m][0], index: to_dut_row_index[m][0]};
      header = header_of(flit_t'(entering.row));

      // hold
      if (held_armed && m == held_module && entering.valid && entering.index == 0
          && header.flit_type == TYPE_DATA) begin
        held_armed = 1'b0;
        held_taking = 1'b1;
        held_header = header;
        held_cycle = cycle;
        held_restripes_from = remote.restripes;
        held_rows.delete();
      end
      if (held_taking && m == held_module && entering.valid) begin
        held_rows.push_back(entering);
        to_dut_valid[m][0] = 1'b0;
        if (entering.index == ROWS - 1) begin
          held_taking = 1'b0;
          holding = 1'b1;
        end
        continue;
      end

      // release
      if (holding && m == held_module && entering.valid && entering.index == 0 && header.flit_type == TYPE_DATA
          && header.seq == held_header.seq && header.epoch == held_header.epoch
          && remote.restripes - held_restripes_from >= held_restripes) begin
        holding = 1'b0;
        held_released = 1'b1;
        held_release_cycle = cycle;
        lane_queue[m] = held_rows;
        $display("link %s cycle %0d: flit %0d of epoch %0d released after %0d cycles and %0d re-stripes of the remote",
                 link_name, cycle, header.seq, header.epoch, cycle - held_cycle, remote.restripes - held_restripes_from);
      end
      if (lane_queue[m].size() > 0) begin
        if (entering.valid) begin
          lane_queue[m].push_back(entering);
        end
        entering = lane_queue[m].pop_front();
        to_dut_valid[m][0] = 1'b1;
        to_dut_row[m][0] = entering.row;
        to_dut_row_index[m][0] = entering.index;
      end
    end
  endtask

  // ====================================================================
  // Sideband channel
  // ====================================================================

  task automatic sideband();
    bit       blocked;
    message_t outgoing;
    message_t incoming;
    blocked = in_reset_window();

    for (int k = SB_LATENCY - 1; k > 0; k--) begin
      sb_up_valid[k] = sb_up_valid[k-1];
      sb_up_message[k] = sb_up_message[k-1];
      sb_up_credit[k] = sb_up_credit[k-1];
      sb_down_valid[k] = sb_down_valid[k-1];
      sb_down_message[k] = sb_down_message[k-1];
      sb_down_credit[k] = sb_down_credit[k-1];
      sb_down_held[k] = sb_down_held[k-1];
    end
    sb_up_valid[0] = !reset_low && sb_lp_cfg_vld;
    sb_up_message[0] = sb_lp_cfg;
    sb_up_credit[0] = !reset_low && sb_lp_cfg_crd;
    sb_down_valid[0] = remote.sb_out_valid;
    sb_down_message[0] = remote.sb_out;
    sb_down_credit[0] = remote.sb_credit_out;
    sb_down_held[0] = 1'b0;

    outgoing = message_t'(remote.sb_out);
    incoming = message_t'(sb_lp_cfg);

    // A held CONFIRM keeps its place in the channel, so every later
    // message of the adapter waits behind it and they leave in order.
    if (sb_up_valid[0]
        && (up_holding || (hold_up_confirm && incoming.opcode == OPCODE_CONFIRM && !incoming.clear))) begin
      hold_up_confirm = 1'b0;
      up_holding = 1'b1;
      up_held.push_back(sb_lp_cfg);
      sb_up_valid[0] = 1'b0;
    end else if (release_up && up_held.size() > 0) begin
      sb_up_valid[0] = 1'b1;
      sb_up_message[0] = up_held.pop_front();
    end
    if (release_up && up_held.size() == 0) begin
      release_up = 1'b0;
      up_holding = 1'b0;
    end

    if (remote.sb_out_valid && outgoing.opcode == OPCODE_CONFIRM) begin
      confirms_sent++;
    end
    if (remote.sb_out_valid && outgoing.opcode == OPCODE_PROPOSE && !outgoing.clear) begin
      remote_propose = outgoing;
    end

    // A held CONFIRM stands for an answer that a reset overtook. It goes
    // out later in a cycle of its own and never counts as an answer.
    if (hold_confirm && remote.sb_out_valid && outgoing.opcode == OPCODE_CONFIRM && outgoing.clear) begin
      hold_confirm = 1'b0;
      held_valid = 1'b1;
      held_message = remote.sb_out;
      sb_down_valid[0] = 1'b0;
    end else if (release_held && held_valid && !remote.sb_out_valid) begin
      release_held = 1'b0;
      held_valid = 1'b0;
      sb_down_valid[0] = 1'b1;
      sb_down_held[0] = 1'b1;
      sb_down_message[0] = held_message;
    end
    check_adapter_message(incoming);
    if (sb_lp_cfg_vld && !reset_low && !(incoming.opcode inside {OPCODE_PROPOSE, OPCODE_CONFIRM})) begin
      fail($sformatf("sideband message %08h has no defined opcode", sb_lp_cfg));
    end

    if (sb_lp_cfg_vld && !reset_low && incoming.opcode == OPCODE_PROPOSE && flit_watch) begin
      check_flits_ended(incoming);
    end
    if (sb_lp_cfg_vld && !reset_low && incoming.opcode == OPCODE_PROPOSE) begin
      proposed = 1'b1;
      freezing = 1'b0;
      proposed_epoch = incoming.epoch;
    end

    // A PROPOSE goes out only from start-up or a re-stripe.
    if (sb_lp_cfg_vld && !reset_low && incoming.opcode == OPCODE_PROPOSE
        && fdi_pl_state_sts !== (incoming.clear ? STATE_RESET : STATE_RETRAIN)) begin
      fail($sformatf("PROPOSE %08h sent in FDI state %b", sb_lp_cfg, fdi_pl_state_sts));
    end

    // A shorter delay takes effect as empty slots leave the line.
    if (sb_up_delay > 0 || sb_up_line.size() > 0) begin
      sb_up_line.push_back('{valid: sb_up_valid[0], message: sb_up_message[0], credit: sb_up_credit[0],
                             held: 1'b0});
      sb_up_valid[0] = 1'b0;
      sb_up_credit[0] = 1'b0;
      while (sb_up_line.size() > sb_up_delay + 1 && !sb_up_line[0].valid && !sb_up_line[0].credit) begin
        void'(sb_up_line.pop_front());
      end
      if (sb_up_line.size() > sb_up_delay) begin
        sb_up_valid[0] = sb_up_line[0].valid;
        sb_up_message[0] = sb_up_line[0].message;
        sb_up_credit[0] = sb_up_line[0].credit;
        void'(sb_up_line.pop_front());
      end
    end
    if (sb_down_delay > 0 || sb_down_line.size() > 0) begin
      sb_down_line.push_back('{valid: sb_down_valid[0], message: sb_down_message[0], credit: sb_down_credit[0],
                               held: sb_down_held[0]});
      sb_down_valid[0] = 1'b0;
      sb_down_credit[0] = 1'b0;
      sb_down_held[0] = 1'b0;
      while (sb_down_line.size() > sb_down_delay + 1 && !sb_down_line[0].valid && !sb_down_line[0].credit) begin
        void'(sb_down_line.pop_front());
      end
      if (sb_down_line.size() > sb_down_delay) begin
        sb_down_valid[0] = sb_down_line[0].valid;
        sb_down_message[0] = sb_down_line[0].message;
        sb_down_credit[0] = sb_down_line[0].credit;
        sb_down_held[0] = sb_down_line[0].held;
        void'(sb_down_line.pop_front());
      end
    end

    if (blocked) begin
      for (int k = 0; k < SB_LATENCY; k++) begin
        sb_down_valid[k] = 1'b0;
        sb_down_credit[k] = 1'b0;
      end
      foreach (sb_down_line[k]) begin
        sb_down_line[k].valid = 1'b0;
        sb_down_line[k].credit = 1'b0;
      end
    end
    if (!reset_low) begin
      watch_delivery(sb_down_valid[SB_LATENCY-1], sb_down_message[SB_LATENCY-1], sb_down_credit[SB_LATENCY-1],
                     sb_down_held[SB_LATENCY-1]);
    end
    sb_pl_cfg_vld <= sb_down_valid[SB_LATENCY-1];
    sb_pl_cfg <= sb_down_valid[SB_LATENCY-1] ? sb_down_message[SB_LATENCY-1] : 32'h0;
    sb_pl_cfg_crd <= sb_down_credit[SB_LATENCY-1];
  endtask

  // messages from the adapter
  task automatic check_adapter_message(message_t incoming);
    if (!sb_lp_cfg_vld || reset_low) begin
      return;
    end
    if (adapter_credits == 0) begin
      fail($sformatf("sideband message %08h sent without a credit", sb_lp_cfg));
    end
    adapter_credits--;
    // PROPOSE messages are served in order, so an unflagged one that
    // arrived before the first flagged one has no answer.
    if (incoming.opcode == OPCODE_CONFIRM) begin
      dut_confirms += int'(!incoming.clear);
      if (!incoming.clear && answerable == 0) begin
        violation("unflagged PROPOSE dropped",
                  $sformatf("CONFIRM %08h answers an unflagged PROPOSE %s", sb_lp_cfg,
                            "that arrived before a flagged one set up the receive direction"));
      end
      if (!incoming.clear && answerable > 0) begin
        answerable--;
      end
      if (serve_wait.size() > 0) begin
        void'(serve_wait.pop_front());
      end
    end
    if (incoming.opcode == OPCODE_PROPOSE) begin
      dut_proposes++;
      dut_restripe_proposes += int'(!incoming.clear);
    end

    // Leaving an empty map restarts both directions, as a reset does. A
    // flagged PROPOSE that reaches the adapter from 2 cycles before the link
    // leaves Disabled on is served after it and sets the receive direction up
    // again, so no request follows.
    if (incoming.opcode == OPCODE_PROPOSE && incoming.clear) begin
      map_restart = dut_map_emptied
                    && !(disabled_exit_cycle != NEVER && flag_delivery_cycle != NEVER
                         && flag_delivery_cycle + 2 >= disabled_exit_cycle);
      if (incoming.request != (!dut_rx_ready || map_restart)
          && !(dut_rx_ready && cycle - dut_rx_ready_cycle <= SERVE_LIMIT)) begin
        violation("request bit", $sformatf("flagged PROPOSE %08h has request bit %b with the receive direction %s",
                                           sb_lp_cfg, incoming.request,
                                           (!dut_rx_ready || map_restart) ? "not set up" : "set up"));
      end
      if (dut_quiet_check && cycle < dut_quiet_from) begin
        violation("quiet time", $sformatf("flagged PROPOSE %0d cycles before the end of the %0d-cycle quiet time",
                                          dut_quiet_from - cycle, QUIET));
      end
      dut_quiet_check = 1'b0;
      dut_flag_pending = 1'b1;
      dut_flag_epoch = incoming.epoch;
      dut_map_emptied = 1'b0;
      ack_record_from = NEVER;
      dut_flagged_proposes++;
    end
  endtask

  // messages and credits to the adapter
  task automatic watch_delivery(bit valid, message_t delivered, bit credit, bit held);
    if (credit) begin
      adapter_credits = (adapter_credits < 4) ? adapter_credits + 1 : 4;
    end
    if (valid && delivered.opcode == OPCODE_PROPOSE) begin
      if (delivered.clear && !dut_rx_ready) begin
        dut_rx_ready = 1'b1;
        dut_rx_ready_cycle = cycle;
      end
      if (delivered.clear) begin
        flag_delivery_cycle = cycle;
      end
      if (!delivered.clear && dut_rx_ready) begin
        answerable++;
      end
      if (delivered.clear || dut_rx_ready) begin
        serve_wait.push_back(0);
      end else begin
        early_proposes++;
      end
      if (delivered.clear && delivered.request && dut_state_last != STATE_RESET) begin
        dut_quiet_from = cycle + QUIET;
        dut_quiet_check = 1'b1;
        learn_cycle = cycle;
      end
    end
    if (valid && delivered.opcode == OPCODE_CONFIRM && delivered.clear && !held && dut_flag_pending
        && delivered.epoch == dut_flag_epoch) begin
      dut_flag_pending = 1'b0;
      ack_record_from = cycle + ACK_SETTLE + 8;
    end
    if (serve_wait.size() > 0 && adapter_credits > 0) begin
      serve_wait[0]++;
      if (serve_wait[0] > SERVE_LIMIT) begin
        violation("serve time", $sformatf("a PROPOSE waited %0d cycles with a credit for its CONFIRM",
                                          serve_wait[0]));
        void'(serve_wait.pop_front());
      end
    end
  endtask

  // stray sideband messages
  function automatic void inject_sideband(logic [31:0] value);
    remote.sb_tx_queue.push_back(value);
  endfunction

  // ====================================================================
  // FDI receive
  // ====================================================================

  task automatic fdi_monitor();
    flit_t        flit;
    expectation_t entry;
    int           serial;

    if (reset_low) begin
      monitor_beat = 1'b0;
      return;
    end
    if (!fdi_pl_valid) begin
      if (monitor_beat) begin
        fail("FDI receive beat 1 did not follow beat 0");
      end
      return;
    end
    if (!monitor_beat) begin
      monitor_beat0 = fdi_pl_data;
      monitor_beat0_cycle = cycle;
      monitor_beat = 1'b1;
      return;
    end
    monitor_beat = 1'b0;
    flit = {fdi_pl_data, monitor_beat0};
    if (flit[1:0] == TYPE_DATA) begin
      check_spacing(serial_of(flit));
    end
    last_beat0 = monitor_beat0_cycle;

    case (flit[1:0])
      TYPE_DATA: begin
        entry = take_expected(to_dut_expected, flit, "adapter FDI");
        last_delivered_seq = entry.seq;
        fdi_rx_count++;
        serial = serial_of(flit);
        if (measure_latency && row7_take.exists(serial)) begin
          rdi_to_fdi_samples++;
          if (monitor_beat0_cycle - 1 - row7_take[serial] > rdi_to_fdi_worst) begin
            rdi_to_fdi_worst = monitor_beat0_cycle - 1 - row7_take[serial];
          end
          row7_take.delete(serial);
        end
      end
      TYPE_MGMT: check_response(flit);
      default: fail($sformatf("FDI receive flit of type %0d", flit[1:0]));
    endcase
  endtask

  // A landed flit leaves by the latest of three bounds: two cycles after
  // the flit before it, SLICE_SPACING after the last flit of its slice, or
  // the latency limit after its row 7.
  task automatic check_spacing(int serial);
    int m;
    int bound;
    if (!arrival_row7.exists(serial)) begin
      return;
    end
    m = arrival_module[serial];
    bound = arrival_row7[serial] + RX_LATENCY_LIMIT;
    if (last_beat0 + 2 > bound) begin
      bound = last_beat0 + 2;
    end
    if (slice_last_beat0[m] + SLICE_SPACING > bound) begin
      bound = slice_last_beat0[m] + SLICE_SPACING;
    end
    if (arrival_row7[serial] > queue_check_from && monitor_beat0_cycle > bound) begin
      violation("receive spacing", $sformatf("flit serial %0d from module %0d left at cycle %0d, %0d cycles %s",
                                             serial, m, monitor_beat0_cycle, monitor_beat0_cycle - bound,
                                             "after it could"));
    end
    slice_last_beat0[m] = monitor_beat0_cycle;
    arrival_row7.delete(serial);
    arrival_module.delete(serial);
  endtask

  // ====================================================================
  // Management responses
  // ====================================================================

  function automatic logic [31:0] status_value();
    logic [31:0] value;
    value = '0;
    value[3:0] = remote.rx_map;
    value[7:4] = remote.tx_map;
    value[9:8] = remote.rx_epoch;
    value[11:10] = remote.tx_epoch;
    value[15:12] = fdi_pl_state_sts;
    value[23:16] = 8'(dut_next_seq);
    return value;
  endfunction

  function automatic logic [31:0] register_value(logic [7:0] address);
    case (address)
      REG_ID:            return ID_VALUE;
      REG_MODULE_ENABLE: return {28'h0, enable_model};
      REG_TIMEOUT:       return {16'h0, timeout_model};
      default:           return 32'h0;
    endcase
  endfunction

  task automatic check_response(flit_t flit);
    beat_t       beat0;
    beat_t       beat1;
    logic [31:0] value;
    logic [31:0] wanted;
    bit          unknown;
    string       what;

    beat0 = flit[1023:0];
    beat1 = flit[2047:1024];
    if (!mgmt_outstanding) begin
      fail("management response with no request outstanding");
      return;
    end
    mgmt_outstanding = 1'b0;
    value = beat0[63:32];
    if (mgmt_current.address == REG_CRCERR && !mgmt_current.write) begin
      crcerr_total += int'(value);
    end
    unknown = mgmt_current.check == CHECK_UNKNOWN;
    what = $sformatf("%s of 0x%02h", mgmt_current.write ? "write" : "read", mgmt_current.address);

    if (beat1 != '0 || beat0[1023:64] != '0 || beat0[31:24] != '0 || beat0[15:11] != '0
        || beat0[8] != 1'b0 || beat0[9] != 1'b1) begin
      fail($sformatf("%s: response format %h", what, beat0[63:0]));
    end
    if (beat0[23:16] != mgmt_current.address) begin
      fail($sformatf("%s: response names address 0x%02h", what, beat0[23:16]));
    end
    if (beat0[10] != unknown) begin
      fail($sformatf("%s: unknown-address bit is %b", what, beat0[10]));
    end

    case (mgmt_current.check)
      CHECK_EXACT: wanted = mgmt_current.expected;
      CHECK_REGISTER: wanted = register_value(mgmt_current.address);
      CHECK_STATUS: wanted = status_value();
      default: wanted = value;
    endcase
    if (mgmt_current.check == CHECK_AT_LEAST && value < mgmt_current.expected) begin
      fail($sformatf("%s: value %0d, at least %0d expected", what, value, mgmt_current.expected));
    end
    // Data beats taken after the STATUS snapshot may already be counted,
    // so the sequence field may trail the model by up to two.
    if (mgmt_current.check == CHECK_STATE) begin
      if (value[15:12] != mgmt_current.expected[15:12] || value[3:0] != mgmt_current.expected[3:0]) begin
        fail($sformatf("%s: STATUS %08h, expected state %b and map %b", what, value,
                       mgmt_current.expected[15:12], mgmt_current.expected[3:0]));
      end
    end else if (mgmt_current.check == CHECK_STATUS) begin
      if (value[15:0] != wanted[15:0] || value[31:24] != 8'h0
          || seq_distance(seq_t'(value[23:16]), seq_t'(wanted[23:16])) > 2) begin
        fail($sformatf("%s: STATUS %08h, expected %08h", what, value, wanted));
      end
    end else if (value != wanted) begin
      fail($sformatf("%s: value %08h, expected %08h", what, value, wanted));
    end
  endtask

  // ====================================================================
  // FDI transmit
  // ====================================================================

  task automatic fdi_driver();
    bit    taken;
    flit_t flit;

    if (!reset_low) begin
      if (driver_beat && !fdi_pl_trdy) begin
        violation("beat 1 taken", "FDI closed between beat 0 and beat 1 of a flit");
      end
      taken = fdi_lp_valid && fdi_pl_trdy;
      if (taken && !driver_beat) begin
        driver_beat0_state = fdi_pl_state_sts;
        driver_beat = 1'b1;
        driver_gap = (beat1_gap > 0) ? $urandom_range(beat1_gap, 0) : 0;

        // Rows 0 to 3 may leave before beat 1 is taken, so the number that
        // this flit takes is forgotten from its last lap now.
        if (driver_is_data) begin
          covered_at.delete(dut_next_seq);
          sends_of_seq.delete(dut_next_seq);
          sent_module.delete(dut_next_seq);
        end
        if (driver_is_data && measure_latency) begin
          beat0_take[serial_of(driver_flit)] = cycle;
        end
      end else if (taken) begin
        driver_beat = 1'b0;
        driver_busy = 1'b0;
        finish_flit();
      end
    end

    if (!driver_busy && (!reset_low || present_always)) begin
      if (mgmt_queue.size() > 0 && !mgmt_outstanding && !reset_low) begin
        mgmt_current = mgmt_queue.pop_front();
        flit = '0;
        flit[1023:0] = management_request(mgmt_current.write, mgmt_current.address, mgmt_current.data);
        driver_flit = flit;
        driver_is_data = 1'b0;
        driver_busy = 1'b1;
      end else if ((dut_traffic || dut_burst > 0)
                   && (fdi_pl_state_sts == STATE_ACTIVE || present_always)) begin
        driver_flit = new_payload(1'b0);
        driver_is_data = 1'b1;
        driver_busy = 1'b1;
        if (!dut_traffic) begin
          dut_burst--;
        end
      end
    end

    // the protocol layer may hold beat 1 back for a few cycles
    if (driver_beat && driver_gap > 0) begin
      driver_gap--;
      fdi_lp_valid <= 1'b0;
      fdi_lp_data <= '0;
    end else begin
      fdi_lp_valid <= driver_busy;
      fdi_lp_data <= !driver_busy ? '0 : (driver_beat ? driver_flit[2047:1024] : driver_flit[1023:0]);
    end
  endtask

  task automatic finish_flit();
    bit active_both;
    bit disabled_both;
    if (!driver_is_data) begin
      mgmt_outstanding = 1'b1;
      mgmt_sent_cycle = cycle;
      if (mgmt_current.write) begin
        case (mgmt_current.address)
          REG_MODULE_ENABLE: enable_model = mgmt_current.data[3:0];
          REG_TIMEOUT: timeout_model = mgmt_current.data[15:0];
          default: ;
        endcase
      end
      return;
    end
    active_both = driver_beat0_state == STATE_ACTIVE && fdi_pl_state_sts == STATE_ACTIVE;
    disabled_both = driver_beat0_state == STATE_DISABLED && fdi_pl_state_sts == STATE_DISABLED;
    if (active_both) begin
      check_window();
      numbered[dut_next_seq] = payload(driver_flit);
      to_remote_expected.push_back('{flit: driver_flit, seq: seq_t'(dut_next_seq), optional: 1'b0});
      dut_next_seq = (dut_next_seq + 1) % 256;
      fdi_tx_count++;
    end else if (disabled_both) begin
      dropped_expected++;
    end else begin
      // Beats on both sides of a state change make the flit's fate
      // unspecified, so it may be delivered or lost but never reordered.
      numbering_uncertain = 1'b1;
      to_remote_expected.push_back('{flit: driver_flit, seq: seq_t'(dut_next_seq), optional: 1'b1});
    end
  endtask

  // ====================================================================
  // Scoreboard upkeep and PHY state
  // ====================================================================

  task automatic housekeeping();
    if (reset_low || remote_reset_cycles > 0 || !both_active()) begin
      queue_check_from = cycle;
    end
    if (fdi_pl_state_sts != STATE_ACTIVE || reset_low) begin
      dut_left_active = 1'b1;
    end
    if (remote.state_code() != STATE_ACTIVE || remote_reset_cycles > 0) begin
      remote_left_active = 1'b1;
    end
    if (purge_pending && dut_left_active && remote_left_active && !reset_low
        && remote_reset_cycles == 0 && both_active()) begin
      purge_optional();
      purge_pending = 1'b0;
      dut_left_active = 1'b0;
      remote_left_active = 1'b0;
    end
    if ((pending(to_remote_expected) > 0 || pending(to_dut_expected) > 0)
        && cycle - last_progress_cycle > STALL_LIMIT) begin
      fail($sformatf("no delivery for %0d cycles (%0d to the remote, %0d to the adapter waiting)",
                     STALL_LIMIT, pending(to_remote_expected), pending(to_dut_expected)));
    end
    if (pending(to_remote_expected) == 0 && pending(to_dut_expected) == 0) begin
      last_progress_cycle = cycle;
    end
  endtask

  task automatic drive_phy_state();
    logic [3:0] live;
    for (int m = 0; m < 4; m++) begin
      live[m] = rdi_pl_state_sts[m] == STATE_ACTIVE;
    end
    if (reset_low || (live & enable_model) != 4'b0000) begin
      empty_map_cycles = 0;
    end else begin
      empty_map_cycles++;
    end

    for (int m = 0; m < 4; m++) begin
      if (module_up[m] != (rdi_pl_state_sts[m] == STATE_ACTIVE)) begin
        phy_change_cycle = cycle + 1;
      end
      if (!module_up[m] && rdi_pl_state_sts[m] == STATE_ACTIVE) begin
        down_cycle[m] = cycle + 1;
      end
      rdi_pl_state_sts[m] <= module_up[m] ? STATE_ACTIVE : PHY_DOWN;
      if (hold_tx[m] > 0) begin
        hold_tx[m]--;
      end else if (phy_jitter > 0 && $urandom_range(99, 0) < phy_jitter) begin
        hold_tx[m] = $urandom_range(4, 1);
      end
      rdi_pl_trdy[m] <= module_up[m] && ((cycle + 1) % 9 != 2 * m) && hold_tx[m] == 0;
      if (phy_ready_percent < 100) begin
        rdi_pl_trdy[m] <= module_up[m] && hold_tx[m] == 0 && $urandom_range(99, 0) < phy_ready_percent;
      end
      if (phy_always_ready) begin
        rdi_pl_trdy[m] <= module_up[m] && hold_tx[m] == 0;
      end
      if (blip_at[m] == cycle && module_up[m]) begin
        down_cycle[m] = cycle + 1;
        phy_change_cycle = cycle + 1;
        rdi_pl_state_sts[m] <= PHY_DOWN;
        rdi_pl_trdy[m] <= 1'b0;
        blip_watch[m] = 1'b1;
      end
    end
  endtask

endmodule
