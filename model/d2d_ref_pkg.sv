// ======================================================================
// d2d_ref_pkg.sv
// Reference model of the adapter flit protocol
// ======================================================================

package d2d_ref_pkg;

  // ====================================================================
  // Sizes and codes
  // ====================================================================

  localparam int FLIT_BITS = 2048;
  localparam int ROW_BITS  = 256;
  localparam int BEAT_BITS = 1024;
  localparam int ROWS      = 8;
  localparam int MODULES   = 4;
  localparam int DEPTH     = 16;
  localparam int CRC_BYTES = 252;

  localparam logic [31:0] CRC_POLY = 32'h04C1_1DB7;

  localparam int QUIET      = 72;
  localparam int ACK_SETTLE = 32;
  localparam int NEVER      = 32'h7FFF_FFFF;

  localparam int ACK_HOLD_STEPS = 56;

  localparam int SB_SET_SPACING    = 64;
  localparam int SB_ANSWER_HOLDOFF = 48;
  localparam int SB_SET_REPEATS    = 3;

  typedef logic [FLIT_BITS-1:0] flit_t;
  typedef logic [ROW_BITS-1:0]  row_t;
  typedef logic [BEAT_BITS-1:0] beat_t;
  typedef logic [7:0]           seq_t;

  localparam logic [1:0] TYPE_NOP  = 2'd0;
  localparam logic [1:0] TYPE_DATA = 2'd1;
  localparam logic [1:0] TYPE_MGMT = 2'd2;

  localparam logic [3:0] STATE_RESET    = 4'b0000;
  localparam logic [3:0] STATE_ACTIVE   = 4'b0001;
  localparam logic [3:0] STATE_RETRAIN  = 4'b1011;
  localparam logic [3:0] STATE_DISABLED = 4'b1100;

  localparam logic [3:0] OPCODE_PROPOSE = 4'd1;
  localparam logic [3:0] OPCODE_CONFIRM = 4'd2;

  localparam logic [7:0] REG_ID            = 8'h00;
  localparam logic [7:0] REG_MODULE_ENABLE = 8'h04;
  localparam logic [7:0] REG_TIMEOUT       = 8'h08;
  localparam logic [7:0] REG_STATUS        = 8'h0C;
  localparam logic [7:0] REG_CRCERR        = 8'h10;
  localparam logic [7:0] REG_SEQERR        = 8'h14;
  localparam logic [7:0] REG_RESTRIPES     = 8'h18;
  localparam logic [7:0] REG_TIMEOUTS      = 8'h1C;
  localparam logic [7:0] REG_DROPPED       = 8'h20;
  localparam logic [7:0] REG_SBERR         = 8'h24;

  localparam logic [31:0] ID_VALUE = 32'h4A44_0001;

  // ====================================================================
  // Scoreboard codes
  // ====================================================================

  localparam int CHECK_EXACT    = 0;
  localparam int CHECK_AT_LEAST = 1;
  localparam int CHECK_ANY      = 2;
  localparam int CHECK_STATUS   = 3;
  localparam int CHECK_UNKNOWN  = 4;
  localparam int CHECK_REGISTER = 5;
  localparam int CHECK_STATE    = 6;

  localparam int FAULT_NONE    = 0;
  localparam int FAULT_DROP    = 1;
  localparam int FAULT_CORRUPT = 2;

  // ====================================================================
  // Flit header
  // ====================================================================

  typedef struct packed {
    logic [32:0] zero;
    logic [7:0]  nakseq;
    logic        nak;
    logic [7:0]  ack;
    logic [1:0]  repoch;
    logic [1:0]  epoch;
    logic [7:0]  seq;
    logic [1:0]  flit_type;
  } header_t;

  function automatic header_t header_of(flit_t flit);
    return header_t'(flit[63:0]);
  endfunction

  function automatic flit_t with_header(flit_t flit, header_t header);
    flit[63:0] = header;
    return flit;
  endfunction

  // ====================================================================
  // CRC-32
  // ====================================================================

  // Bits enter in ascending flit order, each at the most significant
  // end, so a table byte holds flit bit 8k in its own bit 7.
  logic [31:0] crc_table [256];
  bit          crc_table_ready = 1'b0;

  function automatic logic [7:0] reversed_byte(logic [7:0] value);
    logic [7:0] result;
    for (int i = 0; i < 8; i++) begin
      result[i] = value[7-i];
    end
    return result;
  endfunction

  function automatic void crc_table_build();
    logic [31:0] remainder;
    for (int value = 0; value < 256; value++) begin
      remainder = 32'(value) << 24;
      for (int b = 0; b < 8; b++) begin
        remainder = remainder[31] ? ((remainder << 1) ^ CRC_POLY) : (remainder << 1);
      end
      crc_table[value] = remainder;
    end
    crc_table_ready = 1'b1;
  endfunction

  function automatic logic [31:0] crc32_serial(flit_t flit);
    logic [31:0] crc;
    logic        feedback;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < CRC_BYTES * 8; i++) begin
      feedback = crc[31] ^ flit[i];
      crc = {crc[30:0], 1'b0};
      if (feedback) begin
        crc = crc ^ CRC_POLY;
      end
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc32_flit(flit_t flit);
    logic [31:0] crc;
    logic [7:0]  index;
    if (!crc_table_ready) begin
      crc_table_build();
    end
    crc = 32'hFFFF_FFFF;
    for (int k = 0; k < CRC_BYTES; k++) begin
      index = crc[31:24] ^ reversed_byte(flit[8*k +: 8]);
      crc = {crc[23:0], 8'h00} ^ crc_table[index];
    end
    return crc;
  endfunction

  function automatic flit_t sealed(flit_t flit);
    flit[2047:2016] = crc32_flit(flit);
    return flit;
  endfunction

  function automatic bit crc_good(flit_t flit);
    return flit[2047:2016] == crc32_flit(flit);
  endfunction

  // ====================================================================
  // Sequence arithmetic
  // ====================================================================

  function automatic int seq_distance(seq_t from, seq_t to);
    seq_t difference;
    difference = to - from;
    return int'(difference);
  endfunction

  function automatic bit seq_before(seq_t a, seq_t b);
    int distance;
    distance = seq_distance(a, b);
    return distance >= 1 && distance <= 127;
  endfunction

  function automatic int map_count(logic [3:0] map);
    return int'(map[0]) + int'(map[1]) + int'(map[2]) + int'(map[3]);
  endfunction

  function automatic int map_module(logic [3:0] map, int position);
    int found;
    found = 0;
    for (int m = 0; m < MODULES; m++) begin
      if (map[m]) begin
        if (found == position) begin
          return m;
        end
        found++;
      end
    end
    return -1;
  endfunction

  function automatic int map_position(logic [3:0] map, int module_index);
    int found;
    found = 0;
    for (int m = 0; m < module_index; m++) begin
      found += int'(map[m]);
    end
    return found;
  endfunction

  // ====================================================================
  // Sideband messages
  // ====================================================================

  typedef struct packed {
    logic [3:0] opcode;
    logic       clear;
    logic       request;
    logic [1:0] epoch;
    logic [3:0] spare;
    logic [3:0] map;
    logic [7:0] unused_8;
    logic [7:0] seq;
  } message_t;

  function automatic logic [31:0] message(logic [3:0] opcode, bit clear, logic [1:0] epoch,
                                          logic [3:0] map, seq_t seq, bit request = 1'b0);
    message_t result;
    result = '0;
    result.opcode = opcode;
    result.clear = clear;
    result.request = request;
    result.epoch = epoch;
    result.map = map;
    result.seq = seq;
    return result;
  endfunction

  // ====================================================================
  // Management flits
  // ====================================================================

  function automatic beat_t management_request(bit write, logic [7:0] address, logic [31:0] data);
    beat_t beat;
    beat = '0;
    beat[1:0] = TYPE_MGMT;
    beat[8] = write;
    beat[23:16] = address;
    beat[63:32] = data;
    return beat;
  endfunction

  function automatic beat_t management_response(logic [7:0] address, logic [31:0] data, bit unknown);
    beat_t beat;
    beat = '0;
    beat[1:0] = TYPE_MGMT;
    beat[9] = 1'b1;
    beat[10] = unknown;
    beat[23:16] = address;
    beat[63:32] = data;
    return beat;
  endfunction

  // ====================================================================
  // Remote adapter, one link, both directions
  // ====================================================================

  typedef enum int {
    TX_WAIT,
    TX_FREEZE,
    TX_PROPOSED,
    TX_REPLAY,
    TX_RUN,
    TX_EMPTY
  } tx_phase_e;

  class d2d_ref_link;

    string name;
    int    depth;
    int    timeout;
    bit    strict;
    int    startup_delay;
    bit    nop_fill;

    // A sender whose flit waits for the PHY counts as idle at a freeze, as
    // in a remote whose idle status leaves out rows held at RDI.
    bit    idle_ignores_rdi;
    int    startup_resend;

    // inputs of one cycle
    bit          active   [MODULES];
    bit          rx_valid [MODULES];
    row_t        rx_row   [MODULES];
    bit          tx_ready [MODULES];
    bit          sb_in_valid;
    logic [31:0] sb_in;
    bit          sb_credit_in;
    bit          sb_credit_hold;
    bit          deliver_allowed;

    // outputs of one cycle
    bit          tx_valid [MODULES];
    row_t        tx_row   [MODULES];
    bit          sb_out_valid;
    logic [31:0] sb_out;
    bit          sb_credit_out;

    // events of one cycle
    bit    accepted;
    flit_t accepted_flit;
    seq_t  accepted_seq;
    bit    delivered;
    flit_t delivered_flit;
    bit    ack_used;
    seq_t  ack_used_value;
    bit    tx_cleared;
    bit    rx_cleared;
    bit    propose_seen;
    string error;

    // traffic waiting for a sequence number
    flit_t source [$];

    // counts
    int crc_errors;
    int seq_errors;
    int sb_errors;
    int timeouts;
    int restripes;
    int stray_confirms;
    int cycle;
    int last_disturbance;

    // transmit direction
    tx_phase_e  tx_phase;
    bit         freeze_clear;
    bit         quiet_after_clear;
    bit         restripe_again;
    bit         tx_confirmed;
    logic [3:0] tx_map;
    logic [3:0] allowed;
    logic [3:0] remote_live;
    logic [3:0] reported;
    logic [1:0] tx_epoch;
    logic [1:0] proposed_epoch;
    bit         proposed_clear;
    int         resend_timer;
    bit         startup_answered;
    seq_t       next_seq;
    seq_t       ack_last;
    int         tx_turn;
    int         startup_wait;
    int         accept_gap;
    flit_t      store        [256];
    bit         held         [256];
    bit         replay_owned [256];
    int         home         [256];
    seq_t       local_entries [MODULES][$];
    int         send_index    [MODULES];
    seq_t       replay_queue  [MODULES][$];
    seq_t       replay_pending [$];
    int         module_timer  [MODULES];
    int         link_timer;

    // senders
    bit         sending        [MODULES];
    int         send_row       [MODULES];
    flit_t      send_flit      [MODULES];
    bit         carried_valid  [MODULES];
    seq_t       ack_carried    [MODULES];
    logic [1:0] repoch_carried [MODULES];

    // receive direction
    bit         rx_confirmed;
    logic [3:0] rx_map;
    logic [1:0] rx_epoch;
    seq_t       expected_link;
    seq_t       expected     [MODULES];
    int         rx_turn;
    flit_t      landing      [MODULES][$];
    bit         nak_armed    [MODULES];
    bit         nak_pending  [MODULES];
    seq_t       nak_seq      [MODULES];
    int         rx_row_index [MODULES];
    bit         rx_before_load [MODULES];
    flit_t      rx_assembly  [MODULES];
    int         deliver_gap;
    int         deliver_period;

    // start-up and sideband
    bit          started;
    logic [31:0] sb_rx_queue [$];
    logic [31:0] sb_tx_queue [$];
    int          sb_credits;
    int          sb_credit_owed;
    bit          sb_rule_only;
    bit          sb_full_seen;
    bit          sb_set_due;
    int          sb_since_set;
    int          sb_repeats_left;

    // delayed old NOPs, sent ahead of anything else on their module
    header_t     stale_nops [MODULES][$];
    int          stale_sent_cycle;
    int          acks_from;

    // Deliveries stop while a flit whose row 7 has not gone carries an
    // acknowledge that has since changed ACK_HOLD_STEPS times, so no
    // acknowledge 64 or more behind is carried.
    bit          hold_aged_ack;
    int          ack_changes;
    int          ack_changes_at_row0 [MODULES];

    function new(string label);
      name = label;
      depth = DEPTH;
      timeout = 256;
      strict = 1'b1;
      startup_delay = QUIET + 8;
      idle_ignores_rdi = 1'b0;
      nop_fill = 1'b0;
      startup_resend = 0;
      hold_aged_ack = 1'b0;
      ack_changes = 0;
      deliver_period = 2;
      cycle = 0;
      foreach (active[m]) begin
        active[m] = 1'b1;
      end
      crc_errors = 0;
      seq_errors = 0;
      sb_errors = 0;
      timeouts = 0;
      restripes = 0;
      stray_confirms = 0;
      sb_credits = 0;
      sb_credit_owed = 0;
      sb_rule_only = 1'b0;
      error = "";
      reset();
      sb_credit_owed = 4;
    endfunction

    // ==================================================================
    // Reset
    // ==================================================================

    function void reset();
      tx_phase = TX_WAIT;
      freeze_clear = 1'b0;
      quiet_after_clear = 1'b0;
      acks_from = NEVER;
      restripe_again = 1'b0;
      tx_confirmed = 1'b0;
      tx_map = '0;
      allowed = 4'b1111;
      remote_live = 4'b1111;
      reported = 4'b1111;
      tx_epoch = '0;
      proposed_epoch = '0;
      proposed_clear = 1'b0;
      resend_timer = 0;
      startup_answered = 1'b0;
      startup_wait = startup_delay;
      clear_transmit();
      foreach (sending[m]) begin
        sending[m] = 1'b0;
        send_row[m] = 0;
        carried_valid[m] = 1'b0;
        ack_carried[m] = '0;
        repoch_carried[m] = '0;
      end
      rx_confirmed = 1'b0;
      rx_map = '0;
      rx_epoch = '0;
      expected_link = '0;
      rx_turn = 0;
      foreach (expected[m]) begin
        expected[m] = seq_t'(m);
        landing[m].delete();
        nak_armed[m] = 1'b1;
        nak_pending[m] = 1'b0;
        nak_seq[m] = '0;
        rx_row_index[m] = 0;
        rx_before_load[m] = 1'b0;
        stale_nops[m].delete();
      end
      deliver_gap = 0;
      started = 1'b0;
      sb_credit_owed += sb_rx_queue.size();
      sb_rx_queue.delete();
      sb_tx_queue.delete();
      restart_credit_sets();
      last_disturbance = cycle;
      tx_cleared = 1'b1;
      rx_cleared = 1'b1;
    endfunction

    // The peer's sideband receive queue restarts empty with no credits
    // out, so every credit of the peer is withdrawn. A remote that follows
    // the sideband rule alone learns of it only through the credits.
    function void peer_reset();
      last_disturbance = cycle;
      if (sb_rule_only) begin
        return;
      end
      sb_tx_queue.delete();
      sb_credits = 0;
      sb_credit_owed = 4;
      sb_rx_queue.delete();
      restart_credit_sets();
    endfunction

    function void restart_credit_sets();
      sb_full_seen = 1'b0;
      sb_set_due = 1'b0;
      sb_since_set = 0;
      sb_repeats_left = SB_SET_REPEATS;
    endfunction

    function void clear_transmit();
      for (int s = 0; s < 256; s++) begin
        held[s] = 1'b0;
        replay_owned[s] = 1'b0;
        home[s] = 0;
      end
      foreach (send_index[m]) begin
        local_entries[m].delete();
        replay_queue[m].delete();
        send_index[m] = 0;
        module_timer[m] = 0;
      end
      replay_pending.delete();
      link_timer = 0;
      next_seq = '0;
      ack_last = 8'hFF;
      tx_turn = 0;
      accept_gap = 0;
    endfunction

    function void fail(string text);
      if (error == "") begin
        error = $sformatf("%s: %s", name, text);
      end
    endfunction

    // Flits and messages from before a reset or a clear exchange may still
    // arrive for a while, so checks that they could trip wait 150 cycles.
    function bit settled();
      return cycle - last_disturbance > 150;
    endfunction

    // ==================================================================
    // One cycle
    // ==================================================================

    function void step();
      cycle++;
      accepted = 1'b0;
      delivered = 1'b0;
      ack_used = 1'b0;
      tx_cleared = 1'b0;
      rx_cleared = 1'b0;
      propose_seen = 1'b0;
      sb_out_valid = 1'b0;
      sb_credit_out = 1'b0;
      foreach (tx_valid[m]) begin
        tx_valid[m] = 1'b0;
      end

      sideband_receive();
      receive_rows();
      serve_sideband();
      merge();
      watch_modules();
      transmit_control();
      accept_source();
      send_rows();
      sideband_send();
    endfunction

    // ==================================================================
    // Sideband
    // ==================================================================

    // A credit beyond four after a reset of either side is answered with
    // a set of credits. Once the link has settled there is none.
    function void sideband_receive();
      if (sb_credit_in) begin
        sb_credits++;
        if (sb_credits > 4 && settled()) begin
          fail("peer returned more than four sideband credits");
        end
        if (sb_credits > 4) begin
          sb_credits = 4;
          if (sb_since_set >= SB_ANSWER_HOLDOFF) begin
            sb_set_due = 1'b1;
          end
        end
      end
      if (sb_in_valid) begin
        if (sb_rx_queue.size() >= 4) begin
          fail($sformatf("sideband message %08h sent without a credit", sb_in));
        end else begin
          sb_rx_queue.push_back(sb_in);
        end
      end
    endfunction

    // A set is four credits less the queued messages, whose credits follow
    // as they are served. Until the count has reached four a set is
    // repeated SB_SET_SPACING cycles after the last.
    function void sideband_send();
      bit set_repeat;
      set_repeat = !sb_full_seen && sb_since_set >= SB_SET_SPACING - 1 && sb_repeats_left > 0;
      if (sb_credit_owed > 0 && (!sb_credit_hold || sb_rule_only)) begin
        sb_credit_out = 1'b1;
        sb_credit_owed--;
      end
      if (sb_set_due || set_repeat) begin
        sb_credit_owed = 4 - sb_rx_queue.size() - int'(sb_credit_out);
        if (sb_credit_owed < 0) begin
          sb_credit_owed = 0;
        end
        sb_repeats_left -= int'(set_repeat);
        sb_since_set = 0;
        sb_set_due = 1'b0;
      end else if (sb_since_set < SB_SET_SPACING - 1) begin
        sb_since_set++;
      end
      if (sb_credits == 4) begin
        sb_full_seen = 1'b1;
      end
      if (sb_tx_queue.size() > 0 && sb_credits > 0) begin
        sb_out_valid = 1'b1;
        sb_out = sb_tx_queue.pop_front();
        sb_credits--;
      end
    endfunction

    function void serve_sideband();
      message_t incoming;
      if (sb_rx_queue.size() == 0) begin
        return;
      end
      incoming = message_t'(sb_rx_queue.pop_front());
      sb_credit_owed++;
      case (incoming.opcode)
        OPCODE_PROPOSE: serve_propose(incoming);
        OPCODE_CONFIRM: take_confirm(incoming);
        default: begin
          sb_errors++;
          if (strict) begin
            fail($sformatf("sideband opcode %0d", incoming.opcode));
          end
        end
      endcase
    endfunction

    // ==================================================================
    // Receive direction re-stripe and start-up
    // ==================================================================

    function void serve_propose(message_t proposal);
      int position;
      propose_seen = 1'b1;

      // no receive direction yet, so only a flagged PROPOSE is served
      if (!proposal.clear && !rx_confirmed) begin
        return;
      end

      if (strict && proposal.clear && proposal.seq != 0) begin
        fail($sformatf("clear PROPOSE with sequence %0d", proposal.seq));
      end
      if (strict && !proposal.clear && settled() && proposal.epoch != rx_epoch + 2'd1) begin
        fail($sformatf("PROPOSE epoch %0d follows receive epoch %0d", proposal.epoch, rx_epoch));
      end
      if (strict && !proposal.clear && seq_distance(proposal.seq, expected_link) > 64) begin
        fail($sformatf("PROPOSE names %0d as first unacknowledged but %0d is the next to deliver",
                       proposal.seq, expected_link));
      end

      foreach (landing[m]) begin
        landing[m].delete();
        nak_armed[m] = 1'b1;
        nak_pending[m] = 1'b0;
        rx_before_load[m] = rx_row_index[m] != 0;
      end
      rx_map = proposal.map;
      rx_epoch = proposal.epoch;
      if (proposal.clear) begin
        expected_link = '0;
        ack_changes++;
        last_disturbance = cycle;
      end
      position = 0;
      for (int m = 0; m < MODULES; m++) begin
        if (rx_map[m]) begin
          expected[m] = expected_link + seq_t'(position);
          position++;
        end
      end
      rx_turn = 0;
      rx_cleared = proposal.clear;
      sb_tx_queue.push_back(message(OPCODE_CONFIRM, proposal.clear, proposal.epoch, 4'b0000, expected_link));

      remote_live = proposal.map | proposal.spare;

      if (proposal.clear) begin
        rx_confirmed = 1'b1;
        if (proposal.request) begin
          serve_request();
        end
      end
      check_started();
    endfunction

    // The proposer's receive direction needs a flagged PROPOSE from here.
    // One already outstanding is sent again, and a side in its quiet time
    // sends one when the quiet time ends.
    function void serve_request();
      if (tx_phase == TX_WAIT || (tx_phase == TX_FREEZE && freeze_clear)) begin
        return;
      end
      if (tx_phase == TX_PROPOSED && proposed_clear) begin
        resend_flagged();
        return;
      end
      begin_clear_exchange(1'b1);
    endfunction

    // Each copy of the flagged PROPOSE carries the next epoch, and only the
    // CONFIRM of the last copy sent completes the exchange.
    function void resend_flagged();
      tx_epoch++;
      proposed_epoch = tx_epoch;
      resend_timer = 0;
      propose(message(OPCODE_PROPOSE, 1'b1, tx_epoch, tx_map, 8'd0, !rx_confirmed));
    endfunction

    // Every PROPOSE reports this side's own live modules, those outside
    // the map in the spare field.
    function void propose(message_t proposal);
      reported = own_live();
      proposal.spare = reported & ~proposal.map;
      sb_tx_queue.push_back(proposal);
    endfunction

    function logic [3:0] own_live();
      return active_map();
    endfunction

    function void check_started();
      if (!started && tx_confirmed && rx_confirmed) begin
        started = 1'b1;
      end
    endfunction

    function void take_confirm(message_t confirmation);
      seq_t first;
      int   position;
      int   count;
      if (tx_phase != TX_PROPOSED || confirmation.epoch != proposed_epoch
          || confirmation.clear != proposed_clear) begin
        sb_errors++;
        if (tx_phase == TX_PROPOSED && proposed_clear && confirmation.clear) begin
          startup_answered = 1'b1;
        end

        // the answer to a copy of a PROPOSE that was already confirmed
        if (stray_confirms > 0 && !confirmation.clear) begin
          stray_confirms--;
          return;
        end
        if (strict && settled()) begin
          fail($sformatf("CONFIRM %08h with no matching PROPOSE", confirmation));
        end
        return;
      end

      if (proposed_clear) begin
        if (strict && confirmation.seq != 0) begin
          fail($sformatf("clear CONFIRM names %0d", confirmation.seq));
        end
        tx_confirmed = 1'b1;
        tx_phase = TX_RUN;
        acks_from = cycle + ACK_SETTLE;
      end else begin
        first = confirmation.seq;
        if (seq_before(first, seq_t'(ack_last + 8'd1))) begin
          fail($sformatf("CONFIRM names %0d, before the acknowledged %0d", first, ack_last));
          first = seq_t'(ack_last + 8'd1);
        end
        if (strict && seq_distance(seq_t'(ack_last + 8'd1), first)
                      > seq_distance(seq_t'(ack_last + 8'd1), next_seq)) begin
          fail($sformatf("CONFIRM names %0d beyond the last sent %0d", first, seq_t'(next_seq - 8'd1)));
        end
        retire_to(seq_t'(first - 8'd1));
        count = map_count(tx_map);
        position = 0;
        for (seq_t s = first; s != next_seq; s++) begin
          if (held[s]) begin
            home[s] = map_module(tx_map, position % count);
            replay_pending.push_back(s);
          end
          position++;
        end
        tx_turn = seq_distance(first, next_seq) % count;
        link_timer = 0;
        tx_phase = TX_REPLAY;
      end

      check_started();
      if (restripe_again) begin
        restripe_again = 1'b0;
        begin_freeze(1'b0);
      end
    endfunction

    // ==================================================================
    // Transmit direction re-stripe
    // ==================================================================

    function void begin_freeze(bit clear);
      freeze_clear = freeze_clear | clear;
      tx_phase = TX_FREEZE;
    endfunction

    function void begin_clear_exchange(bit quiet);
      started = 1'b0;
      tx_confirmed = 1'b0;
      quiet_after_clear = quiet;
      acks_from = NEVER;
      begin_freeze(1'b1);
    endfunction

    function void finish_freeze();
      logic [3:0] wanted;
      wanted = own_live() & allowed & remote_live;

      if (freeze_clear) begin
        freeze_clear = 1'b0;
        clear_transmit();
        tx_epoch = '0;
        tx_cleared = 1'b1;
        last_disturbance = cycle;
        tx_confirmed = 1'b0;
        tx_map = wanted;
        if (quiet_after_clear) begin
          quiet_after_clear = 1'b0;
          startup_wait = startup_delay;
          tx_phase = TX_WAIT;
          return;
        end
        if (wanted == 0) begin
          tx_phase = TX_EMPTY;
          return;
        end
        proposed_epoch = '0;
        proposed_clear = 1'b1;
        resend_timer = 0;
        startup_answered = 1'b0;
        propose(message(OPCODE_PROPOSE, 1'b1, 2'd0, tx_map, 8'd0, !rx_confirmed));
        tx_phase = TX_PROPOSED;
        return;
      end

      for (int s = 0; s < 256; s++) begin
        if (held[s]) begin
          replay_owned[s] = 1'b1;
        end
      end
      foreach (send_index[m]) begin
        local_entries[m].delete();
        replay_queue[m].delete();
        send_index[m] = 0;
        module_timer[m] = 0;
      end
      replay_pending.delete();

      tx_map = wanted;
      if (wanted == 0) begin
        tx_phase = TX_EMPTY;
        return;
      end
      tx_epoch++;
      restripes++;
      proposed_epoch = tx_epoch;
      proposed_clear = 1'b0;
      propose(message(OPCODE_PROPOSE, 1'b0, tx_epoch, tx_map, seq_t'(ack_last + 8'd1)));
      tx_phase = TX_PROPOSED;
    endfunction

    function logic [3:0] active_map();
      logic [3:0] map;
      for (int m = 0; m < MODULES; m++) begin
        map[m] = active[m];
      end
      return map;
    endfunction

    function void watch_modules();
      logic [3:0] wanted;
      bit         changed;
      wanted = own_live() & allowed & remote_live;
      changed = wanted != tx_map || own_live() != reported;

      case (tx_phase)
        TX_RUN, TX_REPLAY: begin
          if (changed) begin
            begin_freeze(1'b0);
          end
        end
        TX_PROPOSED: begin
          if (changed) begin
            restripe_again = 1'b1;
          end
        end
        TX_EMPTY: begin
          if (wanted != 0) begin
            rx_confirmed = 1'b0;
            begin_clear_exchange(1'b1);
          end
        end
        default: ;
      endcase
    endfunction

    function void restart_replay();
      replay_pending.delete();
      foreach (replay_queue[m]) begin
        replay_queue[m].delete();
        send_index[m] = 0;
      end
      for (seq_t s = seq_t'(ack_last + 8'd1); s != next_seq; s++) begin
        if (held[s] && replay_owned[s]) begin
          replay_pending.push_back(s);
        end
      end
      link_timer = 0;
    endfunction

    function bit window_open(seq_t s);
      return seq_distance(seq_t'(ack_last + 8'd1), s) < depth * map_count(tx_map);
    endfunction

    function void transmit_control();
      bit any_replay;
      bit all_idle;

      // retry timers
      any_replay = 1'b0;
      for (seq_t s = seq_t'(ack_last + 8'd1); s != next_seq; s++) begin
        any_replay = any_replay | (held[s] & replay_owned[s]);
      end
      if (any_replay && (tx_phase == TX_REPLAY || tx_phase == TX_RUN)) begin
        link_timer++;
        if (link_timer >= timeout) begin
          timeouts++;
          restart_replay();
        end
      end else begin
        link_timer = 0;
      end
      foreach (send_index[m]) begin
        if (send_index[m] > 0 && (tx_phase == TX_REPLAY || tx_phase == TX_RUN)) begin
          module_timer[m]++;
          if (module_timer[m] >= timeout) begin
            timeouts++;
            module_timer[m] = 0;
            send_index[m] = 0;
          end
        end else begin
          module_timer[m] = 0;
        end
      end

      // flagged PROPOSE sent again until a CONFIRM of one of its copies
      if (tx_phase == TX_PROPOSED && proposed_clear && startup_resend > 0 && !startup_answered) begin
        resend_timer++;
        if (resend_timer >= startup_resend) begin
          resend_flagged();
        end
      end else begin
        resend_timer = 0;
      end

      // phases
      case (tx_phase)
        TX_WAIT: begin
          if (startup_wait > 0) begin
            startup_wait--;
          end else if ((own_live() & allowed & remote_live) != 0) begin
            begin_clear_exchange(1'b0);
          end
        end
        TX_FREEZE: begin
          all_idle = 1'b1;
          foreach (sending[m]) begin
            all_idle = all_idle & (~sending[m] | (idle_ignores_rdi & ~tx_ready[m]));
          end
          if (all_idle) begin
            finish_freeze();
          end
        end
        TX_REPLAY: begin
          release_replay();
          if (replay_pending.size() == 0) begin
            tx_phase = TX_RUN;
          end
        end
        TX_RUN: release_replay();
        default: ;
      endcase
    endfunction

    // Replayed flits obey the window rule as well. The receiver has
    // discarded its landing buffers, and a smaller map puts more of the
    // window on each module.
    function void release_replay();
      seq_t s;
      while (replay_pending.size() > 0) begin
        s = replay_pending[0];
        if (!held[s]) begin
          void'(replay_pending.pop_front());
        end else if (window_open(s)) begin
          replay_queue[home[s]].push_back(s);
          void'(replay_pending.pop_front());
        end else begin
          break;
        end
      end
    endfunction

    // ==================================================================
    // New flits
    // ==================================================================

    function void accept_source();
      int    target;
      flit_t flit;
      if (accept_gap > 0) begin
        accept_gap--;
        return;
      end
      if (!started || tx_phase != TX_RUN || tx_map == 0 || source.size() == 0) begin
        return;
      end
      target = map_module(tx_map, tx_turn);
      if (!window_open(next_seq)) begin
        return;
      end
      if (local_entries[target].size() - send_index[target] >= 2 || replay_queue[target].size() > 0) begin
        return;
      end

      flit = source.pop_front();
      flit[1:0] = TYPE_DATA;
      store[next_seq] = flit;
      held[next_seq] = 1'b1;
      replay_owned[next_seq] = 1'b0;
      home[next_seq] = target;
      local_entries[target].push_back(next_seq);
      accepted = 1'b1;
      accepted_flit = flit;
      accepted_seq = next_seq;
      next_seq++;
      tx_turn = (tx_turn + 1) % map_count(tx_map);
      accept_gap = 1;
    endfunction

    // ==================================================================
    // Senders
    // ==================================================================

    function flit_t stamped(int module_index, flit_t flit, logic [1:0] flit_type, seq_t seq);
      header_t header;
      header = '0;
      header.flit_type = flit_type;
      header.seq = seq;
      header.epoch = tx_epoch;
      header.repoch = rx_epoch;
      header.ack = expected_link - 8'd1;
      header.nak = nak_pending[module_index];
      header.nakseq = nak_pending[module_index] ? nak_seq[module_index] : 8'd0;
      nak_pending[module_index] = 1'b0;
      carried_valid[module_index] = 1'b1;
      ack_carried[module_index] = header.ack;
      ack_changes_at_row0[module_index] = ack_changes;
      repoch_carried[module_index] = rx_epoch;
      return sealed(with_header(flit, header));
    endfunction

    function void pick(int m);
      seq_t s;
      bit   data_allowed;
      data_allowed = tx_map[m] && (tx_phase == TX_RUN || tx_phase == TX_REPLAY);

      if (stale_nops[m].size() > 0) begin
        send_flit[m] = sealed(with_header('0, stale_nops[m].pop_front()));
        sending[m] = 1'b1;
        ack_changes_at_row0[m] = ack_changes;
        stale_sent_cycle = cycle;
        return;
      end

      if (data_allowed) begin
        while (replay_queue[m].size() > 0 && !held[replay_queue[m][0]]) begin
          void'(replay_queue[m].pop_front());
        end
        if (replay_queue[m].size() > 0) begin
          s = replay_queue[m].pop_front();
          send_flit[m] = stamped(m, store[s], TYPE_DATA, s);
          sending[m] = 1'b1;
          return;
        end
        if (send_index[m] < local_entries[m].size()) begin
          s = local_entries[m][send_index[m]];
          send_index[m]++;
          send_flit[m] = stamped(m, store[s], TYPE_DATA, s);
          sending[m] = 1'b1;
          return;
        end
      end

      // no NOP before the receive direction is set up, nor in a quiet time
      if (rx_confirmed && tx_phase != TX_FREEZE && tx_phase != TX_WAIT
          && (nak_pending[m] || !carried_valid[m]
              || ack_carried[m] != seq_t'(expected_link - 8'd1) || repoch_carried[m] != rx_epoch)) begin
        send_flit[m] = stamped(m, '0, TYPE_NOP, 8'd0);
        sending[m] = 1'b1;
      end

      // idle turns filled with NOPs
      if (!sending[m] && nop_fill && rx_confirmed && tx_phase != TX_FREEZE && tx_phase != TX_WAIT) begin
        send_flit[m] = stamped(m, '0, TYPE_NOP, 8'd0);
        sending[m] = 1'b1;
      end
    endfunction

    function void send_rows();
      for (int m = 0; m < MODULES; m++) begin
        if (!active[m]) begin
          sending[m] = 1'b0;
          send_row[m] = 0;
          carried_valid[m] = 1'b0;
          continue;
        end
        if (!tx_ready[m]) begin
          continue;
        end
        if (!sending[m]) begin
          send_row[m] = 0;
          pick(m);
        end
        if (sending[m]) begin
          tx_valid[m] = 1'b1;
          tx_row[m] = send_flit[m][send_row[m]*ROW_BITS +: ROW_BITS];
          send_row[m]++;
          if (send_row[m] == ROWS) begin
            sending[m] = 1'b0;
          end
        end
      end
    endfunction

    // ==================================================================
    // Receivers
    // ==================================================================

    function void receive_rows();
      for (int m = 0; m < MODULES; m++) begin
        if (!active[m]) begin
          rx_row_index[m] = 0;
          continue;
        end
        if (!rx_valid[m]) begin
          continue;
        end
        if (rx_row_index[m] == 0) begin
          rx_before_load[m] = 1'b0;
        end
        rx_assembly[m][rx_row_index[m]*ROW_BITS +: ROW_BITS] = rx_row[m];
        if (rx_row_index[m] == ROWS - 1) begin
          rx_row_index[m] = 0;
          check_flit(m, rx_assembly[m]);
        end else begin
          rx_row_index[m]++;
        end
      end
    endfunction

    function void raise_nak(int m);
      if (rx_map[m] && nak_armed[m]) begin
        nak_pending[m] = 1'b1;
        nak_seq[m] = expected[m];
        nak_armed[m] = 1'b0;
      end
    endfunction

    function void check_flit(int m, flit_t flit);
      header_t header;

      if (!crc_good(flit)) begin
        crc_errors++;
        raise_nak(m);
        return;
      end

      // begun before a receive load, so its fields may be of an ended session
      if (rx_before_load[m]) begin
        return;
      end

      header = header_of(flit);
      if (strict && header.zero != 0) begin
        fail($sformatf("module %0d: header bits 63:31 are %09h", m, header.zero));
      end
      if (strict && header.flit_type > TYPE_DATA) begin
        fail($sformatf("module %0d: flit of type %0d on RDI", m, header.flit_type));
      end
      if (header.repoch == tx_epoch && cycle >= acks_from) begin
        use_ack(header.ack);
        if (header.nak) begin
          take_nak(m, header.nakseq);
        end
      end

      if (header.flit_type != TYPE_DATA || !rx_map[m] || header.epoch != rx_epoch) begin
        return;
      end

      // stripe order
      if (strict && stripe_offset(header.seq, expected[m]) % map_count(rx_map) != 0) begin
        fail($sformatf("module %0d: flit %0d is off the stripe order, which gives it %0d", m, header.seq,
                       expected[m]));
      end

      if (header.seq == expected[m]) begin
        if (landing[m].size() >= depth) begin
          fail($sformatf("landing buffer of module %0d overflows with flit %0d", m, header.seq));
        end
        landing[m].push_back(flit);
        expected[m] = expected[m] + seq_t'(map_count(rx_map));
        nak_armed[m] = 1'b1;
      end else if (!seq_before(header.seq, expected[m])) begin
        seq_errors++;
        raise_nak(m);
      end else if (!seq_before(seq_t'(expected_link - 8'd1), header.seq)) begin
        carried_valid[m] = 1'b0;
      end
    endfunction

    function int stripe_offset(seq_t a, seq_t b);
      return seq_before(a, b) ? seq_distance(a, b) : seq_distance(b, a);
    endfunction

    function void use_ack(seq_t value);
      int distance;
      int outstanding;
      distance = seq_distance(ack_last, value);
      if (distance == 0 || distance > 127) begin
        return;
      end
      outstanding = seq_distance(ack_last, seq_t'(next_seq - 8'd1));
      if (distance > outstanding) begin
        if (strict && settled()) begin
          fail($sformatf("ack %0d is beyond the last sent flit %0d", value, seq_t'(next_seq - 8'd1)));
        end
        return;
      end
      ack_used = 1'b1;
      ack_used_value = value;
      retire_to(value);
    endfunction

    function void retire_to(seq_t value);
      for (seq_t s = seq_t'(ack_last + 8'd1); s != seq_t'(value + 8'd1); s++) begin
        held[s] = 1'b0;
        replay_owned[s] = 1'b0;
      end
      ack_last = value;
      foreach (local_entries[m]) begin
        while (local_entries[m].size() > 0 && !held[local_entries[m][0]]) begin
          void'(local_entries[m].pop_front());
          if (send_index[m] > 0) begin
            send_index[m]--;
          end
        end
        module_timer[m] = 0;
      end
      link_timer = 0;
    endfunction

    function void take_nak(int m, seq_t s);
      if (!held[s]) begin
        return;
      end
      if (replay_owned[s]) begin
        restart_replay();
        return;
      end
      for (int i = 0; i < local_entries[m].size(); i++) begin
        if (local_entries[m][i] == s) begin
          send_index[m] = i;
          return;
        end
      end
    endfunction

    // ==================================================================
    // Merge
    // ==================================================================

    function bit ack_aged();
      if (!hold_aged_ack) begin
        return 1'b0;
      end
      for (int m = 0; m < MODULES; m++) begin
        if (active[m] && sending[m] && ack_changes - ack_changes_at_row0[m] >= ACK_HOLD_STEPS) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void merge();
      int    m;
      flit_t flit;
      if (deliver_gap > 0) begin
        deliver_gap--;
      end
      if (!deliver_allowed || deliver_gap > 0 || rx_map == 0 || ack_aged()) begin
        return;
      end
      m = map_module(rx_map, rx_turn);
      if (landing[m].size() == 0) begin
        return;
      end
      flit = landing[m][0];
      if (header_of(flit).seq != expected_link) begin
        fail($sformatf("merge found %0d on module %0d while expecting %0d", header_of(flit).seq, m, expected_link));
        return;
      end
      void'(landing[m].pop_front());
      delivered = 1'b1;
      delivered_flit = flit;
      expected_link++;
      ack_changes++;
      rx_turn = (rx_turn + 1) % map_count(rx_map);
      deliver_gap = deliver_period - 1;
    endfunction

    // ==================================================================
    // Observation
    // ==================================================================

    function logic [3:0] state_code();
      if (!started) begin
        return STATE_RESET;
      end
      if (tx_phase == TX_EMPTY) begin
        return STATE_DISABLED;
      end
      if (tx_phase == TX_RUN) begin
        return STATE_ACTIVE;
      end
      return STATE_RETRAIN;
    endfunction

  endclass

endpackage
