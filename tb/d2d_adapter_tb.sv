// ======================================================================
// d2d_adapter_tb.sv
// Self-checking top-level testbench of the adapter
// ======================================================================

module d2d_adapter_tb;
  import d2d_ref_pkg::*;

  localparam int WINDOW    = 450;
  localparam int LONG_WAIT = 3000;
  localparam int RESEND_STALL = 96;
  localparam int BACKLOG_WAIT = 60;
  localparam int TX_LATENCY_LIMIT = 6;
  localparam int STEP_TIMEOUT = 200;
  localparam int NOP_STALLS [2] = '{400, 600};
  localparam int PHY_TRANSIT = 64;

  // ====================================================================
  // Clock, reset and ports
  // ====================================================================

  real   period_ns;
  logic  clk;
  logic  rst_n;
  string test;
  int    cycle;

  logic [1023:0]      fdi_a_lp_data;
  logic               fdi_a_lp_valid;
  logic               fdi_a_pl_trdy;
  logic [1023:0]      fdi_a_pl_data;
  logic               fdi_a_pl_valid;
  logic [3:0]         fdi_a_pl_state_sts;
  logic [1023:0]      fdi_b_lp_data;
  logic               fdi_b_lp_valid;
  logic               fdi_b_pl_trdy;
  logic [1023:0]      fdi_b_pl_data;
  logic               fdi_b_pl_valid;
  logic [3:0]         fdi_b_pl_state_sts;

  logic [3:0][255:0]  rdi_a_lp_data;
  logic [3:0]         rdi_a_lp_valid;
  logic [3:0]         rdi_a_pl_trdy;
  logic [3:0][255:0]  rdi_a_pl_data;
  logic [3:0]         rdi_a_pl_valid;
  logic [3:0][3:0]    rdi_a_pl_state_sts;
  logic [3:0][255:0]  rdi_b_lp_data;
  logic [3:0]         rdi_b_lp_valid;
  logic [3:0]         rdi_b_pl_trdy;
  logic [3:0][255:0]  rdi_b_pl_data;
  logic [3:0]         rdi_b_pl_valid;
  logic [3:0][3:0]    rdi_b_pl_state_sts;

  logic [31:0]        sb_a_lp_cfg;
  logic               sb_a_lp_cfg_vld;
  logic               sb_a_pl_cfg_crd;
  logic [31:0]        sb_a_pl_cfg;
  logic               sb_a_pl_cfg_vld;
  logic               sb_a_lp_cfg_crd;
  logic [31:0]        sb_b_lp_cfg;
  logic               sb_b_lp_cfg_vld;
  logic               sb_b_pl_cfg_crd;
  logic [31:0]        sb_b_pl_cfg;
  logic               sb_b_pl_cfg_vld;
  logic               sb_b_lp_cfg_crd;

  logic               scan_en;
  logic               scan_mode;
  logic [35:0]        scan_in;
  logic [35:0]        scan_out;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8888;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle++;
  end

  // ====================================================================
  // Design and environment
  // ====================================================================

  d2d_adapter dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .fdi_a_lp_data        (fdi_a_lp_data),
    .fdi_a_lp_valid       (fdi_a_lp_valid),
    .fdi_a_pl_trdy        (fdi_a_pl_trdy),
    .fdi_a_pl_data        (fdi_a_pl_data),
    .fdi_a_pl_valid       (fdi_a_pl_valid),
    .fdi_a_pl_state_sts   (fdi_a_pl_state_sts),
    .fdi_b_lp_data        (fdi_b_lp_data),
    .fdi_b_lp_valid       (fdi_b_lp_valid),
    .fdi_b_pl_trdy        (fdi_b_pl_trdy),
    .fdi_b_pl_data        (fdi_b_pl_data),
    .fdi_b_pl_valid       (fdi_b_pl_valid),
    .fdi_b_pl_state_sts   (fdi_b_pl_state_sts),
    .rdi_a0_lp_data       (rdi_a_lp_data[0]),
    .rdi_a0_lp_valid      (rdi_a_lp_valid[0]),
    .rdi_a0_pl_trdy       (rdi_a_pl_trdy[0]),
    .rdi_a0_pl_data       (rdi_a_pl_data[0]),
    .rdi_a0_pl_valid      (rdi_a_pl_valid[0]),
    .rdi_a0_pl_state_sts  (rdi_a_pl_state_sts[0]),
    .rdi_a1_lp_data       (rdi_a_lp_data[1]),
    .rdi_a1_lp_valid      (rdi_a_lp_valid[1]),
    .rdi_a1_pl_trdy       (rdi_a_pl_trdy[1]),
    .rdi_a1_pl_data       (rdi_a_pl_data[1]),
    .rdi_a1_pl_valid      (rdi_a_pl_valid[1]),
    .rdi_a1_pl_state_sts  (rdi_a_pl_state_sts[1]),
    .rdi_a2_lp_data       (rdi_a_lp_data[2]),
    .rdi_a2_lp_valid      (rdi_a_lp_valid[2]),
    .rdi_a2_pl_trdy       (rdi_a_pl_trdy[2]),
    .rdi_a2_pl_data       (rdi_a_pl_data[2]),
    .rdi_a2_pl_valid      (rdi_a_pl_valid[2]),
    .rdi_a2_pl_state_sts  (rdi_a_pl_state_sts[2]),
    .rdi_a3_lp_data       (rdi_a_lp_data[3]),
    .rdi_a3_lp_valid      (rdi_a_lp_valid[3]),
    .rdi_a3_pl_trdy       (rdi_a_pl_trdy[3]),
    .rdi_a3_pl_data       (rdi_a_pl_data[3]),
    .rdi_a3_pl_valid      (rdi_a_pl_valid[3]),
    .rdi_a3_pl_state_sts  (rdi_a_pl_state_sts[3]),
    .rdi_b0_lp_data       (rdi_b_lp_data[0]),
    .rdi_b0_lp_valid      (rdi_b_lp_valid[0]),
    .rdi_b0_pl_trdy       (rdi_b_pl_trdy[0]),
    .rdi_b0_pl_data       (rdi_b_pl_data[0]),
    .rdi_b0_pl_valid      (rdi_b_pl_valid[0]),
    .rdi_b0_pl_state_sts  (rdi_b_pl_state_sts[0]),
    .rdi_b1_lp_data       (rdi_b_lp_data[1]),
    .rdi_b1_lp_valid      (rdi_b_lp_valid[1]),
    .rdi_b1_pl_trdy       (rdi_b_pl_trdy[1]),
    .rdi_b1_pl_data       (rdi_b_pl_data[1]),
    .rdi_b1_pl_valid      (rdi_b_pl_valid[1]),
    .rdi_b1_pl_state_sts  (rdi_b_pl_state_sts[1]),
    .rdi_b2_lp_data       (rdi_b_lp_data[2]),
    .rdi_b2_lp_valid      (rdi_b_lp_valid[2]),
    .rdi_b2_pl_trdy       (rdi_b_pl_trdy[2]),
    .rdi_b2_pl_data       (rdi_b_pl_data[2]),
    .rdi_b2_pl_valid      (rdi_b_pl_valid[2]),
    .rdi_b2_pl_state_sts  (rdi_b_pl_state_sts[2]),
    .rdi_b3_lp_data       (rdi_b_lp_data[3]),
    .rdi_b3_lp_valid      (rdi_b_lp_valid[3]),
    .rdi_b3_pl_trdy       (rdi_b_pl_trdy[3]),
    .rdi_b3_pl_data       (rdi_b_pl_data[3]),
    .rdi_b3_pl_valid      (rdi_b_pl_valid[3]),
    .rdi_b3_pl_state_sts  (rdi_b_pl_state_sts[3]),
    .sb_a_lp_cfg          (sb_a_lp_cfg),
    .sb_a_lp_cfg_vld      (sb_a_lp_cfg_vld),
    .sb_a_pl_cfg_crd      (sb_a_pl_cfg_crd),
    .sb_a_pl_cfg          (sb_a_pl_cfg),
    .sb_a_pl_cfg_vld      (sb_a_pl_cfg_vld),
    .sb_a_lp_cfg_crd      (sb_a_lp_cfg_crd),
    .sb_b_lp_cfg          (sb_b_lp_cfg),
    .sb_b_lp_cfg_vld      (sb_b_lp_cfg_vld),
    .sb_b_pl_cfg_crd      (sb_b_pl_cfg_crd),
    .sb_b_pl_cfg          (sb_b_pl_cfg),
    .sb_b_pl_cfg_vld      (sb_b_pl_cfg_vld),
    .sb_b_lp_cfg_crd      (sb_b_lp_cfg_crd),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  d2d_link_env #(.LINK(0)) env_a (
    .clk                  (clk),
    .rst_n                (rst_n),
    .fdi_lp_data          (fdi_a_lp_data),
    .fdi_lp_valid         (fdi_a_lp_valid),
    .fdi_pl_trdy          (fdi_a_pl_trdy),
    .fdi_pl_data          (fdi_a_pl_data),
    .fdi_pl_valid         (fdi_a_pl_valid),
    .fdi_pl_state_sts     (fdi_a_pl_state_sts),
    .rdi_lp_data          (rdi_a_lp_data),
    .rdi_lp_valid         (rdi_a_lp_valid),
    .rdi_pl_trdy          (rdi_a_pl_trdy),
    .rdi_pl_data          (rdi_a_pl_data),
    .rdi_pl_valid         (rdi_a_pl_valid),
    .rdi_pl_state_sts     (rdi_a_pl_state_sts),
    .sb_lp_cfg            (sb_a_lp_cfg),
    .sb_lp_cfg_vld        (sb_a_lp_cfg_vld),
    .sb_pl_cfg_crd        (sb_a_pl_cfg_crd),
    .sb_pl_cfg            (sb_a_pl_cfg),
    .sb_pl_cfg_vld        (sb_a_pl_cfg_vld),
    .sb_lp_cfg_crd        (sb_a_lp_cfg_crd)
  );

  d2d_link_env #(.LINK(1)) env_b (
    .clk                  (clk),
    .rst_n                (rst_n),
    .fdi_lp_data          (fdi_b_lp_data),
    .fdi_lp_valid         (fdi_b_lp_valid),
    .fdi_pl_trdy          (fdi_b_pl_trdy),
    .fdi_pl_data          (fdi_b_pl_data),
    .fdi_pl_valid         (fdi_b_pl_valid),
    .fdi_pl_state_sts     (fdi_b_pl_state_sts),
    .rdi_lp_data          (rdi_b_lp_data),
    .rdi_lp_valid         (rdi_b_lp_valid),
    .rdi_pl_trdy          (rdi_b_pl_trdy),
    .rdi_pl_data          (rdi_b_pl_data),
    .rdi_pl_valid         (rdi_b_pl_valid),
    .rdi_pl_state_sts     (rdi_b_pl_state_sts),
    .sb_lp_cfg            (sb_b_lp_cfg),
    .sb_lp_cfg_vld        (sb_b_lp_cfg_vld),
    .sb_pl_cfg_crd        (sb_b_pl_cfg_crd),
    .sb_pl_cfg            (sb_b_pl_cfg),
    .sb_pl_cfg_vld        (sb_b_pl_cfg_vld),
    .sb_lp_cfg_crd        (sb_b_lp_cfg_crd)
  );

  // ====================================================================
  // Sequencer tasks
  // ====================================================================

  function automatic void fail(string text);
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    $finish;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit all_active();
    return env_a.both_active() && env_b.both_active();
  endfunction

  task automatic wait_active(int limit, string why);
    int waited;
    waited = 0;
    while (!all_active()) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("links not Active %0d cycles after %s (adapter A %b B %b, remote A %b B %b)",
                       limit, why, fdi_a_pl_state_sts, fdi_b_pl_state_sts,
                       env_a.remote.state_code(), env_b.remote.state_code()));
      end
    end
  endtask

  task automatic wait_restripe(string why);
    int waited;
    waited = 0;
    while (all_active() && waited < 40) begin
      @(negedge clk);
      waited++;
    end
    wait_active(LONG_WAIT, why);
  endtask

  task automatic traffic(bit on);
    env_a.dut_traffic = on;
    env_a.remote_traffic = on;
    env_b.dut_traffic = on;
    env_b.remote_traffic = on;
  endtask

  task automatic drain(string why);
    int waited;
    waited = 0;
    traffic(1'b0);
    while (!(env_a.drained() && env_b.drained())) begin
      @(negedge clk);
      waited++;
      if (waited > LONG_WAIT) begin
        fail($sformatf("%s: flits still undelivered after %0d cycles (A %0d and %0d, B %0d and %0d)",
                       why, LONG_WAIT, env_a.pending(env_a.to_remote_expected),
                       env_a.pending(env_a.to_dut_expected), env_b.pending(env_b.to_remote_expected),
                       env_b.pending(env_b.to_dut_expected)));
      end
    end
  endtask

  task automatic wait_remote_bound(string why, int limit);
    int waited;
    waited = 0;
    while (env_a.pending(env_a.to_remote_expected) > 0 || env_b.pending(env_b.to_remote_expected) > 0
           || env_a.driver_busy || env_b.driver_busy || env_a.dut_burst > 0 || env_b.dut_burst > 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: flits to the remote undelivered after %0d cycles", why, limit));
      end
    end
  endtask

  task automatic wait_adapter_bound(string why, int limit);
    int waited;
    waited = 0;
    while (env_a.pending(env_a.to_dut_expected) > 0 || env_b.pending(env_b.to_dut_expected) > 0
           || env_a.remote.source.size() > 0 || env_b.remote.source.size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: flits to the adapter undelivered after %0d cycles", why, limit));
      end
    end
  endtask

  task automatic mgmt_wait(string why);
    int waited;
    waited = 0;
    while (!(env_a.mgmt_idle() && env_b.mgmt_idle())) begin
      @(negedge clk);
      waited++;
      if (waited > LONG_WAIT) begin
        fail($sformatf("%s: management response missing", why));
      end
    end
  endtask

  task automatic measure(string what, int window, output real lowest);
    int  start [4];
    real rate  [4];
    int  nops;
    start[0] = env_a.fdi_tx_count;
    start[1] = env_a.fdi_rx_count;
    start[2] = env_b.fdi_tx_count;
    start[3] = env_b.fdi_rx_count;
    nops = env_a.nop_flits_to_remote + env_b.nop_flits_to_remote;
    wait_cycles(window);
    nops = env_a.nop_flits_to_remote + env_b.nop_flits_to_remote - nops;
    rate[0] = 9.0 * (env_a.fdi_tx_count - start[0]) / window;
    rate[1] = 9.0 * (env_a.fdi_rx_count - start[1]) / window;
    rate[2] = 9.0 * (env_b.fdi_tx_count - start[2]) / window;
    rate[3] = 9.0 * (env_b.fdi_rx_count - start[3]) / window;
    $display("%s: flits per 9 cycles over %0d cycles, A out %0.3f in %0.3f, B out %0.3f in %0.3f, %0d NOPs sent",
             what, window, rate[0], rate[1], rate[2], rate[3], nops);
    lowest = rate[0];
    foreach (rate[i]) begin
      if (rate[i] < lowest) begin
        lowest = rate[i];
      end
    end
  endtask

  task automatic expect_full_rate(string what);
    real lowest;
    measure(what, WINDOW, lowest);
    if (lowest < 4.0) begin
      fail($sformatf("%s: %0.3f flits per 9 cycles, full width gives 4", what, lowest));
    end
  endtask

  task automatic wait_data_start(int link, int module_index);
    int seen;
    int waited;
    seen = (link == 0) ? env_a.row0_cycle[module_index] : env_b.row0_cycle[module_index];
    waited = 0;
    while (((link == 0) ? env_a.row0_cycle[module_index] : env_b.row0_cycle[module_index]) == seen) begin
      @(negedge clk);
      waited++;
      if (waited > 200) begin
        fail($sformatf("no data flit on module %0d of link %0d", module_index, link));
      end
    end
  endtask

  // Whether the start-up exchange counts as a re-stripe is left open,
  // so the first read of RESTRIPES after start-up is not checked.
  task automatic read_counters(int check, logic [31:0] expected, bit after_startup);
    for (logic [7:0] address = REG_CRCERR; address <= REG_SBERR; address += 8'h4) begin
      if (after_startup && address == REG_RESTRIPES) begin
        env_a.mgmt_expect(address, CHECK_ANY, 32'h0);
        env_b.mgmt_expect(address, CHECK_ANY, 32'h0);
      end else begin
        env_a.mgmt_expect(address, check, expected);
        env_b.mgmt_expect(address, check, expected);
      end
    end
  endtask

  // ====================================================================
  // Stalled resend and frozen backlog
  // ====================================================================

  // The remote holds its deliveries until every slice times out and
  // resends, then delivers while the PHY stalls each module's first resend
  // after its row 0. The next flits for a slice take the freed entries, so
  // the resent entry must outlive its acknowledge until all its rows are
  // read.
  task automatic stall_resend_at_ack();
    int waited;
    env_a.mgmt_write(REG_TIMEOUT, 32'd240);
    env_b.mgmt_write(REG_TIMEOUT, 32'd240);
    mgmt_wait("timeout for a stalled resend");
    traffic(1'b1);
    wait_cycles(100);
    env_a.deliver_hold = 1'b1;
    env_b.deliver_hold = 1'b1;
    env_a.resend_stall = RESEND_STALL;
    env_b.resend_stall = RESEND_STALL;
    env_a.resend_armed = '{default: 1'b1};
    env_b.resend_armed = '{default: 1'b1};
    waited = 0;
    while (env_a.deliver_hold || env_b.deliver_hold) begin
      wait_cycles(1);
      waited++;
      if (env_a.resend_armed.or() == 1'b0) begin
        env_a.deliver_hold = 1'b0;
      end
      if (env_b.resend_armed.or() == 1'b0) begin
        env_b.deliver_hold = 1'b0;
      end
      if (waited > 1000) begin
        fail($sformatf("not every module resent a flit while the remote held its deliveries (A %p, B %p)",
                       env_a.resend_armed, env_b.resend_armed));
      end
    end
    wait_cycles(RESEND_STALL + 40);

    // the case only counts if each acknowledge came inside its stall
    for (int m = 0; m < 4; m++) begin
      if (!stall_acked(env_a.covered_at, env_a.resend_stalled_seq[m], env_a.resend_stall_cycle[m])
          || !stall_acked(env_b.covered_at, env_b.resend_stalled_seq[m], env_b.resend_stall_cycle[m])) begin
        fail($sformatf("on module %0d the acknowledge of resent flits %0d and %0d did not arrive in the stall", m,
                       env_a.resend_stalled_seq[m], env_b.resend_stalled_seq[m]));
      end
      if (env_a.sends(env_a.resend_stalled_seq[m]) != 2 || env_b.sends(env_b.resend_stalled_seq[m]) != 2) begin
        fail($sformatf("stalled resends of flits %0d and %0d sent %0d and %0d times", env_a.resend_stalled_seq[m],
                       env_b.resend_stalled_seq[m], env_a.sends(env_a.resend_stalled_seq[m]),
                       env_b.sends(env_b.resend_stalled_seq[m])));
      end
    end
    env_a.mgmt_write(REG_TIMEOUT, 32'd150);
    env_b.mgmt_write(REG_TIMEOUT, 32'd150);
    mgmt_wait("timeout setting");
  endtask

  // Each round fills every retry buffer to DEPTH - 1 flits while the remote
  // holds its deliveries, lets one module of each link time out, and
  // stalls that module's resend of its oldest flit after row 0 while the
  // deliveries resume. Two more flits per slice then reach the stalled
  // slice's oldest entry, so the resent entry must outlive its acknowledge
  // until all its rows are read. Only one slice per link is stalled, since
  // a held entry stops the stripe at that slice. Round r stalls entry r,
  // on module r mod 4 of link A and 3 - r mod 4 of link B.
  task automatic stall_resend_each_entry();
    int waited;
    int module_of [2];
    bit released [2];
    env_a.mgmt_write(REG_TIMEOUT, 32'd160);
    env_b.mgmt_write(REG_TIMEOUT, 32'd160);
    mgmt_wait("timeout for a stalled resend");
    env_a.dut_traffic = 1'b0;
    env_b.dut_traffic = 1'b0;
    env_a.remote_traffic = 1'b1;
    env_b.remote_traffic = 1'b1;
    wait_remote_bound("stalled resend set-up", LONG_WAIT);
    for (int r = 0; r < DEPTH; r++) begin
      module_of[0] = r % 4;
      module_of[1] = 3 - r % 4;

      // bring the head of the stalled slice to entry r
      env_a.dut_burst = 4 * ((r - head_entry(env_a.dut_next_seq, module_of[0]) + DEPTH) % DEPTH);
      env_b.dut_burst = 4 * ((r - head_entry(env_b.dut_next_seq, module_of[1]) + DEPTH) % DEPTH);
      wait_remote_bound($sformatf("flits before stall round %0d", r), LONG_WAIT);
      wait_cycles(40);

      env_a.deliver_hold = 1'b1;
      env_b.deliver_hold = 1'b1;
      env_a.resend_stall = RESEND_STALL;
      env_b.resend_stall = RESEND_STALL;
      env_a.resend_armed = '{default: 1'b0};
      env_b.resend_armed = '{default: 1'b0};
      env_a.resend_armed[module_of[0]] = 1'b1;
      env_b.resend_armed[module_of[1]] = 1'b1;
      env_a.dut_burst = 4 * (DEPTH - 1);
      env_b.dut_burst = 4 * (DEPTH - 1);
      released = '{default: 1'b0};
      waited = 0;
      while (!released[0] || !released[1]) begin
        wait_cycles(1);
        waited++;
        if (!released[0] && !env_a.resend_armed[module_of[0]]) begin
          env_a.deliver_hold = 1'b0;
          env_a.dut_burst += 8;
          released[0] = 1'b1;
        end
        if (!released[1] && !env_b.resend_armed[module_of[1]]) begin
          env_b.deliver_hold = 1'b0;
          env_b.dut_burst += 8;
          released[1] = 1'b1;
        end
        if (waited > 1000) begin
          fail($sformatf("round %0d: modules %0d and %0d resent no flit while the remote held its deliveries", r,
                         module_of[0], module_of[1]));
        end
      end
      wait_cycles(RESEND_STALL + 40);

      // the case only counts if the acknowledge came inside the stall
      if (!stall_acked(env_a.covered_at, env_a.resend_stalled_seq[module_of[0]],
                       env_a.resend_stall_cycle[module_of[0]])
          || !stall_acked(env_b.covered_at, env_b.resend_stalled_seq[module_of[1]],
                          env_b.resend_stall_cycle[module_of[1]])) begin
        fail($sformatf("round %0d: the acknowledge of resent flits %0d and %0d did not arrive in the stall", r,
                       env_a.resend_stalled_seq[module_of[0]], env_b.resend_stalled_seq[module_of[1]]));
      end
      if (env_a.sends(env_a.resend_stalled_seq[module_of[0]]) != 2
          || env_b.sends(env_b.resend_stalled_seq[module_of[1]]) != 2) begin
        fail($sformatf("round %0d: stalled resends of flits %0d and %0d sent %0d and %0d times", r,
                       env_a.resend_stalled_seq[module_of[0]], env_b.resend_stalled_seq[module_of[1]],
                       env_a.sends(env_a.resend_stalled_seq[module_of[0]]),
                       env_b.sends(env_b.resend_stalled_seq[module_of[1]])));
      end
      wait_remote_bound($sformatf("stall round %0d", r), LONG_WAIT);
    end
    env_a.mgmt_write(REG_TIMEOUT, 32'd150);
    env_b.mgmt_write(REG_TIMEOUT, 32'd150);
    mgmt_wait("timeout setting");
    traffic(1'b1);
  endtask

  // With the full map since the last clear, data flit n goes to module
  // n mod 4 and takes entry (n div 4) mod DEPTH there, so the slice's head
  // follows from the next sequence number.
  function automatic int head_entry(int next_seq, int module_index);
    return ((next_seq + 3 - module_index) / 4) % DEPTH;
  endfunction

  function automatic bit stall_acked(ref int covered_at [int], input seq_t s, input int from);
    return covered_at.exists(int'(s)) && covered_at[int'(s)] >= from && covered_at[int'(s)] < from + RESEND_STALL;
  endfunction

  // A stall on module 3 leaves a backlog of flits in its slice when
  // module 1 fails. The stall ends as the freeze begins, and the frozen
  // sender may only finish the flit it has begun.
  task automatic freeze_with_backlog();
    int waited;
    int started [2];
    bit released [2];
    int seen [2];
    int proposes [2];
    clear_restripes(proposes, "RESTRIPES before a freeze with a backlog");
    traffic(1'b1);
    wait_cycles(100);
    env_a.hold_tx[3] = LONG_WAIT;
    env_b.hold_tx[3] = LONG_WAIT;
    wait_cycles(BACKLOG_WAIT);
    seen[0] = env_a.proposes_seen;
    seen[1] = env_b.proposes_seen;
    env_a.set_module(1, 1'b0);
    env_b.set_module(1, 1'b0);
    released[0] = 1'b0;
    released[1] = 1'b0;
    waited = 0;
    while (!released[0] || !released[1]) begin
      wait_cycles(1);
      waited++;
      if (!released[0] && fdi_a_pl_state_sts == STATE_RETRAIN) begin
        env_a.hold_tx[3] = 0;
        released[0] = 1'b1;
        started[0] = env_a.data_flits_to_remote[3];
      end
      if (!released[1] && fdi_b_pl_state_sts == STATE_RETRAIN) begin
        env_b.hold_tx[3] = 0;
        released[1] = 1'b1;
        started[1] = env_b.data_flits_to_remote[3];
      end
      if (waited > 100) begin
        fail("no freeze after a failure with a backlog on module 3");
      end
    end

    waited = 0;
    while (env_a.proposes_seen == seen[0] || env_b.proposes_seen == seen[1]) begin
      wait_cycles(1);
      waited++;
      if (waited > 300) begin
        fail("no PROPOSE after a freeze with a backlog on module 3");
      end
    end
    if (env_a.data_flits_to_remote[3] - started[0] > 1 || env_b.data_flits_to_remote[3] - started[1] > 1) begin
      fail($sformatf("module 3 started %0d and %0d data flits in a freeze, where at most the begun one may go",
                     env_a.data_flits_to_remote[3] - started[0], env_b.data_flits_to_remote[3] - started[1]));
    end
    wait_active(LONG_WAIT, "freeze with a backlog");
    expect_restripes(proposes, "RESTRIPES after a freeze with a backlog");
    env_a.set_module(1, 1'b1);
    env_b.set_module(1, 1'b1);
    wait_restripe("return after a freeze with a backlog");
    wait_cycles(60);
    expect_restripes(proposes, "RESTRIPES after the return of module 1");
  endtask

  // RESTRIPES is compared exactly with the re-stripes begun since the read
  // that cleared it, one PROPOSE each.
  task automatic clear_restripes(output int proposes [2], input string why);
    env_a.mgmt_expect(REG_RESTRIPES, CHECK_ANY, 32'h0);
    env_b.mgmt_expect(REG_RESTRIPES, CHECK_ANY, 32'h0);
    mgmt_wait(why);
    proposes[0] = env_a.dut_restripe_proposes;
    proposes[1] = env_b.dut_restripe_proposes;
  endtask

  task automatic expect_restripes(inout int proposes [2], input string why);
    env_a.mgmt_expect(REG_RESTRIPES, CHECK_EXACT, 32'(env_a.dut_restripe_proposes - proposes[0]));
    env_b.mgmt_expect(REG_RESTRIPES, CHECK_EXACT, 32'(env_b.dut_restripe_proposes - proposes[1]));
    mgmt_wait(why);
    proposes[0] = env_a.dut_restripe_proposes;
    proposes[1] = env_b.dut_restripe_proposes;
  endtask

  // A PROPOSE served twice in one epoch. The adapter's CONFIRM is held in
  // the sideband past the remote's TIMEOUT, so the remote sends its PROPOSE
  // again, and the copy goes out with row 0 of the remote's first flit of
  // the new epoch. Its second load cuts the flits then arriving, which must
  // be dropped and sent again, never delivered with rows missing.
  task automatic propose_served_twice();
    int waited;
    int confirms [2];
    env_a.mgmt_write(REG_TIMEOUT, 32'd1000);
    env_b.mgmt_write(REG_TIMEOUT, 32'd1000);
    env_a.mgmt_expect(REG_SEQERR, CHECK_ANY, 32'h0);
    env_b.mgmt_expect(REG_SEQERR, CHECK_ANY, 32'h0);
    mgmt_wait("settings before a PROPOSE served twice");
    traffic(1'b1);
    wait_cycles(150);
    confirms[0] = env_a.dut_confirms;
    confirms[1] = env_b.dut_confirms;
    env_a.hold_up_confirm = 1'b1;
    env_b.hold_up_confirm = 1'b1;
    env_a.set_module(2, 1'b0);
    env_b.set_module(1, 1'b0);
    waited = 0;
    while (!env_a.up_holding || !env_b.up_holding) begin
      wait_cycles(1);
      waited++;
      if (waited > 300) begin
        fail("the adapter answered no PROPOSE after a failure");
      end
    end

    // the remote's TIMEOUT runs out while the CONFIRM is held
    wait_cycles(env_a.remote.timeout);
    env_a.cut_armed = 1'b1;
    env_b.cut_armed = 1'b1;
    env_a.release_up = 1'b1;
    env_b.release_up = 1'b1;
    waited = 0;
    while (env_a.cut_armed || env_b.cut_armed) begin
      wait_cycles(1);
      waited++;
      if (waited > 300) begin
        fail("the remote sent no flit of its new epoch after the held CONFIRM");
      end
    end
    wait_active(LONG_WAIT, "a PROPOSE served twice");
    wait_cycles(100);
    if (env_a.dut_confirms - confirms[0] != 2 || env_b.dut_confirms - confirms[1] != 2) begin
      fail($sformatf("a PROPOSE sent twice was answered %0d and %0d times", env_a.dut_confirms - confirms[0],
                     env_b.dut_confirms - confirms[1]));
    end

    // the case only counts if the second load cut a flit
    env_a.mgmt_expect(REG_SEQERR, CHECK_AT_LEAST, 32'd1);
    env_b.mgmt_expect(REG_SEQERR, CHECK_AT_LEAST, 32'd1);
    env_a.mgmt_write(REG_TIMEOUT, 32'd200);
    env_b.mgmt_write(REG_TIMEOUT, 32'd200);
    mgmt_wait("SEQERR after a PROPOSE served twice");
    env_a.set_module(2, 1'b1);
    env_b.set_module(1, 1'b1);
    wait_restripe("return after a PROPOSE served twice");
    wait_cycles(60);
  endtask

  // Maps with a dead module after a live odd one make the replay turn
  // skip dead modules from an odd index: modules 1 and 3 live, then
  // modules 0 and 1. A map of one module then takes a whole replay and
  // the new flits after it on a single slice.
  task automatic replay_over_gaps();
    int proposes [2];
    clear_restripes(proposes, "RESTRIPES before maps with gaps");
    traffic(1'b1);
    wait_cycles(100);
    env_a.set_module(0, 1'b0);
    env_a.set_module(2, 1'b0);
    env_b.set_module(0, 1'b0);
    env_b.set_module(2, 1'b0);
    wait_restripe("failure of modules 0 and 2");
    wait_cycles(60);
    env_a.set_module(0, 1'b1);
    env_a.set_module(3, 1'b0);
    env_b.set_module(0, 1'b1);
    env_b.set_module(3, 1'b0);
    wait_restripe("return of module 0 with module 3 down");
    wait_cycles(60);

    // one module left, 3 on link A and 0 on link B
    env_a.set_module(3, 1'b1);
    env_b.set_module(3, 1'b1);
    wait_restripe("return of module 3");
    wait_cycles(60);
    env_a.set_module(0, 1'b0);
    env_a.set_module(1, 1'b0);
    env_b.set_module(1, 1'b0);
    env_b.set_module(3, 1'b0);
    wait_restripe("one module left");
    wait_cycles(150);

    env_a.all_modules(1'b1);
    env_b.all_modules(1'b1);
    wait_restripe("return of every module");
    wait_cycles(60);
    expect_restripes(proposes, "RESTRIPES after maps with gaps");
  endtask

  // ====================================================================
  // Runs
  // ====================================================================

  task automatic run_workload();
    real full;
    real degraded;
    traffic(1'b1);
    wait_cycles(297);
    measure("full width", 900, full);
    $display("FIGURE flits_per_9_cycles_full %0.3f", full);

    env_a.set_module(1, 1'b0);
    env_b.set_module(2, 1'b0);
    wait_restripe("module failure");
    wait_cycles(297);
    measure("one module out", 900, degraded);
    $display("FIGURE flits_per_9_cycles_degraded %0.3f", degraded);

    env_a.set_module(1, 1'b1);
    env_b.set_module(2, 1'b1);
    wait_restripe("module return");
    wait_cycles(180);
    drain("workload");
  endtask

  // Single flits in a PHY stall. Latency counts to the presentation of
  // row 0, which does not wait for trdy.
  task automatic latency_in_phy_stall();
    int samples_a;
    int samples_b;
    samples_a = env_a.fdi_to_rdi_samples;
    samples_b = env_b.fdi_to_rdi_samples;
    for (int i = 0; i < 8; i++) begin
      for (int m = 0; m < 4; m++) begin
        env_a.hold_tx[m] = 16;
        env_b.hold_tx[m] = 16;
      end
      env_a.dut_burst = 1;
      env_b.dut_burst = 1;
      wait_cycles(30);
    end
    drain("latency in a PHY stall");

    if (env_a.fdi_to_rdi_samples - samples_a < 8 || env_b.fdi_to_rdi_samples - samples_b < 8) begin
      fail("latency in a PHY stall measured on too few flits");
    end
    if (env_a.fdi_to_rdi_worst > TX_LATENCY_LIMIT || env_b.fdi_to_rdi_worst > TX_LATENCY_LIMIT) begin
      fail($sformatf("FDI to RDI latency %0d and %0d cycles in a PHY stall, over the limit of %0d",
                     env_a.fdi_to_rdi_worst, env_b.fdi_to_rdi_worst, TX_LATENCY_LIMIT));
    end
  endtask

  // Single flits after a clear of the transmit direction
  task automatic latency_after_clear();
    int samples_a;
    int samples_b;
    env_a.measure_latency = 1'b0;
    env_b.measure_latency = 1'b0;
    env_a.dut_burst = 112;
    env_b.dut_burst = 112;
    drain("latency before the remote reset");

    // Over a hundred flits go first, which leaves each retry buffer well
    // into its second lap when the clear empties it.
    env_a.reset_remote(12);
    env_b.reset_remote(12);
    wait_cycles(30);
    wait_active(LONG_WAIT, "reset of the remote");
    samples_a = env_a.fdi_to_rdi_samples;
    samples_b = env_b.fdi_to_rdi_samples;
    env_a.measure_latency = 1'b1;
    env_b.measure_latency = 1'b1;
    for (int i = 0; i < 8; i++) begin
      env_a.dut_burst = 1;
      env_b.dut_burst = 1;
      wait_cycles(24);
    end
    drain("latency after the remote reset");

    if (env_a.fdi_to_rdi_samples - samples_a < 8 || env_b.fdi_to_rdi_samples - samples_b < 8) begin
      fail("latency after a clear measured on too few flits");
    end
    if (env_a.fdi_to_rdi_worst > TX_LATENCY_LIMIT || env_b.fdi_to_rdi_worst > TX_LATENCY_LIMIT) begin
      fail($sformatf("FDI to RDI latency %0d and %0d cycles after a clear, over the limit of %0d",
                     env_a.fdi_to_rdi_worst, env_b.fdi_to_rdi_worst, TX_LATENCY_LIMIT));
    end
  endtask

  // Single flits after a replay whose flits are still unacknowledged
  task automatic latency_after_replay();
    int samples;
    int waited;
    env_a.measure_latency = 1'b0;
    env_b.measure_latency = 1'b0;
    env_a.deliver_hold = 1'b1;
    env_a.hold_tx[0] = LONG_WAIT;
    env_a.dut_burst = 12;
    wait_cycles(BACKLOG_WAIT);

    // Module 0 enters the freeze with unsent flits, which the re-stripe
    // hands to the replay. The remote holds its deliveries, so they stay
    // in the retry buffer of slice 0 while new flits are sent there.
    env_a.set_module(1, 1'b0);
    waited = 0;
    while (fdi_a_pl_state_sts != STATE_RETRAIN) begin
      wait_cycles(1);
      waited++;
      if (waited > 100) begin
        fail("no freeze after a failure with a backlog on module 0");
      end
    end
    env_a.hold_tx[0] = 0;
    wait_active(LONG_WAIT, "freeze with a backlog on module 0");
    wait_cycles(40);

    samples = env_a.fdi_to_rdi_samples;
    env_a.fdi_to_rdi_worst = 0;
    env_a.measure_latency = 1'b1;
    for (int i = 0; i < 6; i++) begin
      env_a.dut_burst = 1;
      wait_cycles(24);
    end
    if (env_a.fdi_to_rdi_samples - samples < 6) begin
      fail($sformatf("%0d of 6 flits reached RDI while the replayed flits were unacknowledged",
                     env_a.fdi_to_rdi_samples - samples));
    end
    if (env_a.fdi_to_rdi_worst > TX_LATENCY_LIMIT) begin
      fail($sformatf("FDI to RDI latency %0d cycles after a replay, over the limit of %0d",
                     env_a.fdi_to_rdi_worst, TX_LATENCY_LIMIT));
    end

    env_a.deliver_hold = 1'b0;
    env_a.set_module(1, 1'b1);
    wait_restripe("return after a replay with a backlog");
    drain("latency after a replay");
  endtask

  task automatic run_latency();
    int worst_fdi_to_rdi;
    int worst_rdi_to_fdi;
    env_a.measure_latency = 1'b1;
    env_b.measure_latency = 1'b1;
    wait_cycles(60);
    for (int i = 0; i < 12; i++) begin
      env_a.dut_burst = 1;
      env_b.dut_burst = 1;
      wait_cycles(45 + i % 9);
      env_a.remote_burst = 1;
      env_b.remote_burst = 1;
      wait_cycles(45 + (4 * i) % 9);
    end
    drain("latency");
    worst_fdi_to_rdi = (env_a.fdi_to_rdi_worst > env_b.fdi_to_rdi_worst) ? env_a.fdi_to_rdi_worst
                                                                         : env_b.fdi_to_rdi_worst;
    latency_in_phy_stall();
    latency_after_clear();
    latency_after_replay();
    if (worst_fdi_to_rdi > env_a.fdi_to_rdi_worst) begin
      env_a.fdi_to_rdi_worst = worst_fdi_to_rdi;
    end

    if (env_a.fdi_to_rdi_samples < 12 || env_b.fdi_to_rdi_samples < 12
        || env_a.rdi_to_fdi_samples < 12 || env_b.rdi_to_fdi_samples < 12) begin
      fail($sformatf("latency measured on too few flits (%0d %0d %0d %0d)", env_a.fdi_to_rdi_samples,
                     env_b.fdi_to_rdi_samples, env_a.rdi_to_fdi_samples, env_b.rdi_to_fdi_samples));
    end
    worst_fdi_to_rdi = (env_a.fdi_to_rdi_worst > env_b.fdi_to_rdi_worst) ? env_a.fdi_to_rdi_worst
                                                                         : env_b.fdi_to_rdi_worst;
    worst_rdi_to_fdi = (env_a.rdi_to_fdi_worst > env_b.rdi_to_fdi_worst) ? env_a.rdi_to_fdi_worst
                                                                         : env_b.rdi_to_fdi_worst;
    $display("FIGURE fdi_to_rdi_cycles %0d", worst_fdi_to_rdi);
    $display("FIGURE rdi_to_fdi_cycles %0d", worst_rdi_to_fdi);
  endtask

  // Under full load one flit of every module is lost to its CRC, and the
  // NAK returns while the module sends later flits. The sender completes
  // the flit it began after the NAK arrived and resends in the next cycle
  // in which the PHY takes a row (datasheet, section 6.2). Traffic starts
  // again at each of the nine phases of the PHY's pause, so that the pause
  // falls inside that flit on some modules.
  task automatic resend_after_flit();
    int checked [2];
    int exposed [2];
    checked[0] = env_a.resends_checked;
    checked[1] = env_b.resends_checked;
    exposed[0] = env_a.resends_exposed;
    exposed[1] = env_b.resends_exposed;
    env_a.resend_watch = 1'b1;
    env_b.resend_watch = 1'b1;
    for (int phase = 0; phase < 9; phase++) begin
      env_a.dut_traffic = 1'b0;
      env_b.dut_traffic = 1'b0;
      wait_remote_bound($sformatf("resend at phase %0d set-up", phase), LONG_WAIT);
      while (cycle % 9 != phase) begin
        wait_cycles(1);
      end
      env_a.dut_traffic = 1'b1;
      env_b.dut_traffic = 1'b1;
      wait_cycles(60);
      for (int m = 0; m < 4; m++) begin
        env_a.corrupt_to_remote[m] = 1;
        env_b.corrupt_to_remote[m] = 1;
      end
      wait_cycles(120);
    end
    env_a.resend_watch = 1'b0;
    env_b.resend_watch = 1'b0;
    $display("resends after the flit in progress: A %0d (%0d right after it), B %0d (%0d right after it)",
             env_a.resends_checked - checked[0], env_a.resends_exposed - exposed[0],
             env_b.resends_checked - checked[1], env_b.resends_exposed - exposed[1]);

    // the case only counts if some resend could start right after its flit
    if (env_a.resends_exposed == exposed[0] || env_b.resends_exposed == exposed[1]) begin
      fail("no resend followed its flit in the next cycle, so a late resend would pass");
    end
  endtask

  task automatic run_crc_nak();
    int   remote_timeouts [2];
    int   waited;
    seq_t first_a;
    seq_t first_b;
    env_a.mgmt_write(REG_TIMEOUT, 32'd1200);
    env_b.mgmt_write(REG_TIMEOUT, 32'd1200);
    read_counters(CHECK_ANY, 32'h0, 1'b1);
    mgmt_wait("timeout setting");

    // errors under full load
    traffic(1'b1);
    wait_cycles(200);
    env_a.crcerr_total = 0;
    env_b.crcerr_total = 0;
    env_a.injected_to_dut = 0;
    env_b.injected_to_dut = 0;
    remote_timeouts[0] = env_a.remote.timeouts;
    remote_timeouts[1] = env_b.remote.timeouts;
    env_a.corrupt_to_remote[0] = 1;
    env_a.corrupt_to_dut[2] = 1;
    env_b.corrupt_to_remote[3] = 1;
    env_b.corrupt_to_dut[1] = 1;
    wait_cycles(150);
    env_a.drop_to_dut[1] = 1;
    env_b.drop_to_remote[2] = 1;
    wait_cycles(150);

    // gaps and NAKs on every module at shifting phases
    for (int m = 0; m < 4; m++) begin
      env_a.drop_to_dut[m] = 1;
      env_b.drop_to_dut[3 - m] = 1;
      env_a.corrupt_to_remote[(m + 1) % 4] = 1;
      env_b.corrupt_to_remote[(m + 2) % 4] = 1;
      wait_cycles(70 + 5 * m);
    end
    wait_cycles(100);

    // A management response on the merge shifts the moment a queued flit
    // is read back, so each gap gets one at a different delay.
    for (int k = 0; k < 9; k++) begin
      env_a.drop_to_dut[k % 4] = 1;
      env_b.drop_to_dut[(k + 1) % 4] = 1;
      wait_cycles(20 + k);
      env_a.mgmt_read(REG_ID);
      env_b.mgmt_read(REG_ID);
      wait_cycles(40);
    end
    mgmt_wait("reads during gaps");
    wait_cycles(100);
    env_a.corrupt_to_remote[2] = 1;
    env_b.corrupt_to_dut[0] = 1;
    wait_cycles(300);
    expect_full_rate("after NAK under full load");

    // Under full load every gap is followed by an arrival that reveals it,
    // so the remote never needs its timer.
    if (env_a.remote.timeouts != remote_timeouts[0] || env_b.remote.timeouts != remote_timeouts[1]) begin
      fail($sformatf("remote timers expired %0d and %0d times under full load, where NAKs should recover",
                     env_a.remote.timeouts - remote_timeouts[0], env_b.remote.timeouts - remote_timeouts[1]));
    end

    // counter reads racing their increments
    for (int i = 0; i < 8; i++) begin
      env_a.corrupt_to_dut[i % 4] = 1;
      env_b.corrupt_to_dut[(i + 2) % 4] = 1;
      env_a.mgmt_expect(REG_CRCERR, CHECK_ANY, 32'h0);
      env_b.mgmt_expect(REG_CRCERR, CHECK_ANY, 32'h0);
      wait_cycles(3 + 5 * i);
    end
    mgmt_wait("counter reads");
    wait_cycles(200);

    // beat 1 held back by the protocol layer
    env_a.beat1_gap = 6;
    env_b.beat1_gap = 6;
    wait_cycles(300);
    env_a.beat1_gap = 0;
    env_b.beat1_gap = 0;
    wait_cycles(50);

    // NAK after the ack wraps
    env_a.dut_traffic = 1'b0;
    env_b.dut_traffic = 1'b0;
    wait_remote_bound("late NAK set-up", LONG_WAIT);
    env_a.seq_fault_kind = FAULT_DROP;
    env_a.seq_fault_value = seq_t'(env_a.dut_next_seq);
    env_b.seq_fault_kind = FAULT_DROP;
    env_b.seq_fault_value = seq_t'(env_b.dut_next_seq);
    env_a.dut_burst = 1;
    env_b.dut_burst = 1;
    wait_cycles(420);
    env_a.dut_burst = 4;
    env_b.dut_burst = 4;
    wait_remote_bound("late NAK", 600);

    // A NOP lost to its CRC draws a NAK for the next number of its module,
    // which is not assigned yet and must be ignored.
    for (int m = 0; m < 4; m++) begin
      env_a.corrupt_nop_to_remote[m] = 1;
      env_b.corrupt_nop_to_remote[m] = 1;
    end
    waited = 0;
    while (env_a.corrupt_nop_to_remote.sum() + env_b.corrupt_nop_to_remote.sum() > 0) begin
      wait_cycles(1);
      waited++;
      if (waited > 400) begin
        fail("the adapter sent no NOP on some module");
      end
    end
    wait_cycles(60);
    first_a = seq_t'(env_a.dut_next_seq);
    first_b = seq_t'(env_b.dut_next_seq);
    env_a.dut_burst = 8;
    env_b.dut_burst = 8;
    wait_remote_bound("NAK of a number not yet assigned", 600);
    for (int i = 0; i < 8; i++) begin
      if (env_a.sends(seq_t'(first_a + i)) != 1 || env_b.sends(seq_t'(first_b + i)) != 1) begin
        fail($sformatf("flit %0d sent %0d and %0d times after a NAK of a number not yet assigned", i,
                       env_a.sends(seq_t'(first_a + i)), env_b.sends(seq_t'(first_b + i))));
      end
    end
    resend_after_flit();

    env_a.mgmt_expect(REG_CRCERR, CHECK_ANY, 32'h0);
    env_b.mgmt_expect(REG_CRCERR, CHECK_ANY, 32'h0);
    env_a.mgmt_expect(REG_SEQERR, CHECK_AT_LEAST, 32'd1);
    env_b.mgmt_expect(REG_SEQERR, CHECK_AT_LEAST, 32'd1);
    env_a.mgmt_expect(REG_CRCERR, CHECK_EXACT, 32'd0);
    env_b.mgmt_expect(REG_CRCERR, CHECK_EXACT, 32'd0);
    mgmt_wait("error counters");
    if (env_a.crcerr_total != env_a.injected_to_dut || env_b.crcerr_total != env_b.injected_to_dut) begin
      fail($sformatf("CRCERR reads add up to %0d and %0d, but %0d and %0d flits were corrupted",
                     env_a.crcerr_total, env_b.crcerr_total, env_a.injected_to_dut, env_b.injected_to_dut));
    end
    drain("crc_nak");
  endtask

  task automatic run_timeout();
    int target;
    env_a.mgmt_write(REG_TIMEOUT, 32'd150);
    env_b.mgmt_write(REG_TIMEOUT, 32'd150);
    env_a.mgmt_expect(REG_TIMEOUTS, CHECK_EXACT, 32'd0);
    env_b.mgmt_expect(REG_TIMEOUTS, CHECK_EXACT, 32'd0);
    mgmt_wait("timeout setting");
    traffic(1'b1);
    wait_cycles(200);

    // lost flit to the remote
    env_a.dut_traffic = 1'b0;
    env_b.dut_traffic = 1'b0;
    wait_remote_bound("timeout set-up", LONG_WAIT);
    env_a.seq_fault_kind = FAULT_DROP;
    env_a.seq_fault_value = seq_t'(env_a.dut_next_seq);
    env_b.seq_fault_kind = FAULT_DROP;
    env_b.seq_fault_value = seq_t'(env_b.dut_next_seq);
    env_a.dut_burst = 1;
    env_b.dut_burst = 1;
    wait_remote_bound("lost flit", 800);

    // One lost flit per module in each round, alone in its slice, walks
    // every retry entry of every slice through a slice timeout.
    env_a.mgmt_write(REG_TIMEOUT, 32'd64);
    env_b.mgmt_write(REG_TIMEOUT, 32'd64);
    mgmt_wait("short timeout");
    for (int round = 0; round < DEPTH; round++) begin
      for (int m = 0; m < 4; m++) begin
        env_a.drop_to_remote[m] = 1;
        env_b.drop_to_remote[m] = 1;
      end
      env_a.dut_burst = 4;
      env_b.dut_burst = 4;
      wait_remote_bound($sformatf("lost flit on every module, round %0d", round), 400);
    end
    env_a.mgmt_write(REG_TIMEOUT, 32'd150);
    env_b.mgmt_write(REG_TIMEOUT, 32'd150);
    mgmt_wait("timeout setting");

    // corrupted flit, NAK lost
    env_a.seq_fault_kind = FAULT_CORRUPT;
    env_a.seq_fault_value = seq_t'(env_a.dut_next_seq);
    env_b.seq_fault_kind = FAULT_CORRUPT;
    env_b.seq_fault_value = seq_t'(env_b.dut_next_seq);
    for (int m = 0; m < 4; m++) begin
      env_a.drop_nak_to_dut[m] = 1;
      env_b.drop_nak_to_dut[m] = 1;
    end
    env_a.dut_burst = 1;
    env_b.dut_burst = 1;
    wait_remote_bound("lost NAK", 800);
    for (int m = 0; m < 4; m++) begin
      env_a.drop_nak_to_dut[m] = 0;
      env_b.drop_nak_to_dut[m] = 0;
    end

    // lost flit to the adapter
    env_a.remote_traffic = 1'b0;
    env_b.remote_traffic = 1'b0;
    wait_adapter_bound("timeout set-up", LONG_WAIT);
    target = map_module(env_a.remote.tx_map, env_a.remote.tx_turn);
    env_a.drop_to_dut[target] = 1;
    target = map_module(env_b.remote.tx_map, env_b.remote.tx_turn);
    env_b.drop_to_dut[target] = 1;
    env_a.remote_burst = 1;
    env_b.remote_burst = 1;
    wait_cycles(20);
    wait_adapter_bound("lost flit to the adapter", 800);

    // With one delivery every 90 cycles and a timeout a little shorter,
    // every slice resends its oldest flit just as its acknowledge arrives,
    // and the next flit of that slice takes the freed entry.
    env_a.sent_while_acked = '{default: 0};
    env_b.sent_while_acked = '{default: 0};
    env_a.deliver_period = 90;
    env_b.deliver_period = 90;
    traffic(1'b1);
    wait_cycles(300);
    for (int k = 0; k < 12; k++) begin
      env_a.mgmt_write(REG_TIMEOUT, 32'd64 + 32'(2 * k));
      env_b.mgmt_write(REG_TIMEOUT, 32'd64 + 32'(2 * k));
      mgmt_wait("timeout just under the delivery period");
      wait_cycles(180);
    end
    $display("acknowledges during a resend of their flit, per module: A %p, B %p", env_a.sent_while_acked,
             env_b.sent_while_acked);
    for (int m = 0; m < 4; m++) begin
      if (env_a.sent_while_acked[m] == 0 || env_b.sent_while_acked[m] == 0) begin
        fail($sformatf("no acknowledge arrived on module %0d while its flit was resent", m));
      end
    end
    env_a.deliver_period = 2;
    env_b.deliver_period = 2;
    env_a.mgmt_write(REG_TIMEOUT, 32'd150);
    env_b.mgmt_write(REG_TIMEOUT, 32'd150);
    mgmt_wait("timeout setting");

    stall_resend_at_ack();
    stall_resend_each_entry();
    env_a.mgmt_expect(REG_TIMEOUTS, CHECK_AT_LEAST, 32'd2 + 32'(4 * DEPTH));
    env_b.mgmt_expect(REG_TIMEOUTS, CHECK_AT_LEAST, 32'd2 + 32'(4 * DEPTH));
    mgmt_wait("timeout counters");
    drain("timeout");
  endtask

  task automatic run_restripe();
    int proposes_a;
    int proposes_b;
    env_a.mgmt_expect(REG_RESTRIPES, CHECK_ANY, 32'h0);
    env_b.mgmt_expect(REG_RESTRIPES, CHECK_ANY, 32'h0);
    mgmt_wait("RESTRIPES after start-up");
    proposes_a = env_a.dut_restripe_proposes;
    proposes_b = env_b.dut_restripe_proposes;
    traffic(1'b1);
    wait_cycles(150);

    // every module of both links
    for (int m = 0; m < 4; m++) begin
      env_a.set_module(m, 1'b0);
      env_b.set_module(3 - m, 1'b0);
      wait_restripe($sformatf("failure of module %0d", m));
      env_a.mgmt_expect(REG_STATUS, CHECK_STATUS, 32'h0);
      env_b.mgmt_expect(REG_STATUS, CHECK_STATUS, 32'h0);
      mgmt_wait($sformatf("STATUS after failure of module %0d", m));
      wait_cycles(40);
      env_a.set_module(m, 1'b1);
      env_b.set_module(3 - m, 1'b1);
      wait_restripe($sformatf("return of module %0d", m));
      env_a.mgmt_expect(REG_STATUS, CHECK_STATUS, 32'h0);
      env_b.mgmt_expect(REG_STATUS, CHECK_STATUS, 32'h0);
      mgmt_wait($sformatf("STATUS after return of module %0d", m));
      wait_cycles(40);
    end

    // two neighbours fail together, so the replay turn wraps over two dead modules
    env_a.set_module(2, 1'b0);
    env_a.set_module(3, 1'b0);
    env_b.set_module(0, 1'b0);
    env_b.set_module(1, 1'b0);
    wait_restripe("failure of two neighbouring modules");
    env_a.mgmt_expect(REG_STATUS, CHECK_STATUS, 32'h0);
    env_b.mgmt_expect(REG_STATUS, CHECK_STATUS, 32'h0);
    mgmt_wait("STATUS after failure of two neighbouring modules");
    wait_cycles(60);
    env_a.set_module(2, 1'b1);
    env_a.set_module(3, 1'b1);
    env_b.set_module(0, 1'b1);
    env_b.set_module(1, 1'b1);
    wait_restripe("return of two neighbouring modules");
    wait_cycles(40);

    // every phase of a flit
    for (int phase = 0; phase < 9; phase++) begin
      wait_data_start(0, 1);
      wait_cycles(phase);
      env_a.set_module(1, 1'b0);
      env_b.set_module(2, 1'b0);
      wait_restripe($sformatf("failure at phase %0d", phase));
      wait_cycles(30);
      env_a.set_module(1, 1'b1);
      env_b.set_module(2, 1'b1);
      wait_restripe($sformatf("return after phase %0d", phase));
      wait_cycles(30);
    end
    expect_full_rate("after re-stripes");

    // every re-stripe here ends in one PROPOSE
    if (env_a.dut_restripe_proposes - proposes_a < 28 || env_b.dut_restripe_proposes - proposes_b < 28) begin
      fail($sformatf("%0d and %0d PROPOSE messages for 28 re-stripes", env_a.dut_restripe_proposes - proposes_a,
                     env_b.dut_restripe_proposes - proposes_b));
    end
    env_a.mgmt_expect(REG_RESTRIPES, CHECK_EXACT, 32'(env_a.dut_restripe_proposes - proposes_a));
    env_b.mgmt_expect(REG_RESTRIPES, CHECK_EXACT, 32'(env_b.dut_restripe_proposes - proposes_b));
    mgmt_wait("RESTRIPES");
    drain("restripe");
  endtask

  task automatic run_replay_faults();
    int   seen;
    int   waited;
    seq_t first_a;
    seq_t first_b;
    int   resent_a;
    int   resent_b;
    env_a.mgmt_write(REG_TIMEOUT, 32'd200);
    env_b.mgmt_write(REG_TIMEOUT, 32'd200);
    mgmt_wait("timeout setting");
    traffic(1'b1);
    wait_cycles(150);

    // crossing PROPOSE messages
    env_a.set_module(0, 1'b0);
    env_b.set_module(0, 1'b0);
    wait_restripe("crossing PROPOSE");
    env_a.set_module(0, 1'b1);
    env_b.set_module(0, 1'b1);
    wait_restripe("return after crossing PROPOSE");
    wait_cycles(60);

    // second failure during a replay
    seen = env_a.confirms_sent;
    env_a.set_module(1, 1'b0);
    env_b.set_module(1, 1'b0);
    waited = 0;
    while (env_a.confirms_sent == seen) begin
      wait_cycles(1);
      waited++;
      if (waited > 300) begin
        fail("no CONFIRM after a failure");
      end
    end
    wait_cycles(8);
    env_a.set_module(2, 1'b0);
    env_b.set_module(2, 1'b0);
    wait_restripe("second failure during a replay");
    wait_cycles(60);
    env_a.set_module(1, 1'b1);
    env_b.set_module(1, 1'b1);
    env_a.set_module(2, 1'b1);
    env_b.set_module(2, 1'b1);
    wait_restripe("return after double failure");
    wait_cycles(60);

    // return during a replay
    seen = env_a.confirms_sent;
    env_a.set_module(0, 1'b0);
    env_b.set_module(3, 1'b0);
    waited = 0;
    while (env_a.confirms_sent == seen) begin
      wait_cycles(1);
      waited++;
      if (waited > 300) begin
        fail("no CONFIRM after a failure");
      end
    end
    wait_cycles(5);
    env_a.set_module(0, 1'b1);
    env_b.set_module(3, 1'b1);
    wait_restripe("return during a replay");
    wait_cycles(60);

    // NAK naming a replayed flit
    seen = env_a.proposes_seen;
    env_a.set_module(3, 1'b0);
    env_b.set_module(3, 1'b0);
    waited = 0;
    while (env_a.proposes_seen == seen || env_b.proposes_seen == seen) begin
      wait_cycles(1);
      waited++;
      if (waited > 300) begin
        fail("no PROPOSE after a failure");
      end
    end
    env_a.seq_fault_kind = FAULT_CORRUPT;
    env_a.seq_fault_value = env_a.remote.expected_link + 8'd1;
    env_b.seq_fault_kind = FAULT_CORRUPT;
    env_b.seq_fault_value = env_b.remote.expected_link + 8'd1;
    wait_restripe("NAK of a replayed flit");
    wait_cycles(100);
    env_a.set_module(3, 1'b1);
    env_b.set_module(3, 1'b1);
    wait_restripe("return after NAK of a replayed flit");
    wait_cycles(60);

    // replayed flit lost, then idle
    traffic(1'b0);
    wait_remote_bound("idle set-up", LONG_WAIT);
    env_a.deliver_hold = 1'b1;
    env_b.deliver_hold = 1'b1;
    env_a.dut_burst = 12;
    env_b.dut_burst = 12;
    wait_cycles(80);
    env_a.seq_fault_kind = FAULT_DROP;
    env_a.seq_fault_value = seq_t'(env_a.dut_next_seq - 1);
    env_b.seq_fault_kind = FAULT_DROP;
    env_b.seq_fault_value = seq_t'(env_b.dut_next_seq - 1);
    seen = env_a.proposes_seen;
    env_a.set_module(2, 1'b0);
    env_b.set_module(2, 1'b0);
    waited = 0;
    while (env_a.proposes_seen == seen || env_b.proposes_seen == seen) begin
      wait_cycles(1);
      waited++;
      if (waited > 300) begin
        fail("no PROPOSE after a failure in idle");
      end
    end
    env_a.deliver_hold = 1'b0;
    env_b.deliver_hold = 1'b0;
    wait_remote_bound("replayed flit lost in idle", 1500);
    env_a.mgmt_expect(REG_TIMEOUTS, CHECK_AT_LEAST, 32'd1);
    env_b.mgmt_expect(REG_TIMEOUTS, CHECK_AT_LEAST, 32'd1);
    mgmt_wait("timeout counters");
    env_a.set_module(2, 1'b1);
    env_b.set_module(2, 1'b1);
    wait_restripe("return after idle replay");

    // The remote holds the replayed flits until the link timer restarts
    // the replay, then delivers them all, so the acknowledge passes the
    // restarted replay and no replay-owned entry is left.
    traffic(1'b0);
    wait_remote_bound("restart set-up", LONG_WAIT);
    first_a = seq_t'(env_a.dut_next_seq);
    first_b = seq_t'(env_b.dut_next_seq);
    env_a.deliver_hold = 1'b1;
    env_b.deliver_hold = 1'b1;
    env_a.dut_burst = 12;
    env_b.dut_burst = 12;
    wait_cycles(80);
    env_a.set_module(1, 1'b0);
    env_b.set_module(1, 1'b0);
    waited = 0;
    while (env_a.deliver_hold || env_b.deliver_hold) begin
      wait_cycles(1);
      waited++;
      if (env_a.sends(first_a) >= 3) begin
        env_a.deliver_hold = 1'b0;
      end
      if (env_b.sends(first_b) >= 3) begin
        env_b.deliver_hold = 1'b0;
      end
      if (waited > 1500) begin
        fail($sformatf("the link timer did not restart the replay (flit sent %0d and %0d times)",
                       env_a.sends(first_a), env_b.sends(first_b)));
      end
    end
    wait_active(200, "a restarted replay whose flits were all acknowledged");
    resent_a = 0;
    resent_b = 0;
    for (int i = 0; i < 12; i++) begin
      resent_a += int'(env_a.sends(seq_t'(first_a + i)) >= 3);
      resent_b += int'(env_b.sends(seq_t'(first_b + i)) >= 3);
    end
    $display("restarted replay: %0d and %0d of 12 flits sent a third time", resent_a, resent_b);
    if (resent_a == 12 || resent_b == 12) begin
      fail("the acknowledge did not pass the restarted replay");
    end
    env_a.set_module(1, 1'b1);
    env_b.set_module(1, 1'b1);
    wait_restripe("return after a restarted replay");

    // The last replayed flit is lost, so its NAK restarts the replay
    // after FDI has opened again and new flits are still in the stages.
    traffic(1'b1);
    wait_cycles(150);
    seen = env_a.proposes_seen;
    env_a.set_module(3, 1'b0);
    env_b.set_module(3, 1'b0);
    waited = 0;
    while (env_a.proposes_seen == seen || env_b.proposes_seen == seen) begin
      wait_cycles(1);
      waited++;
      if (waited > 300) begin
        fail("no PROPOSE after a failure");
      end
    end
    env_a.seq_fault_kind = FAULT_CORRUPT;
    env_a.seq_fault_value = seq_t'(env_a.dut_next_seq - 1);
    env_b.seq_fault_kind = FAULT_CORRUPT;
    env_b.seq_fault_value = seq_t'(env_b.dut_next_seq - 1);
    wait_restripe("NAK of the last replayed flit");
    wait_cycles(150);
    wait_active(LONG_WAIT, "NAK of the last replayed flit");
    if (env_a.seq_fault_kind != FAULT_NONE || env_b.seq_fault_kind != FAULT_NONE) begin
      fail("the last replayed flit was not sent");
    end
    env_a.set_module(3, 1'b1);
    env_b.set_module(3, 1'b1);
    wait_restripe("return after NAK of the last replayed flit");
    wait_cycles(60);

    // a module fails while FDI closes for a restarted replay
    traffic(1'b0);
    wait_remote_bound("failure in a replay close set-up", LONG_WAIT);
    env_a.deliver_hold = 1'b1;
    env_b.deliver_hold = 1'b1;
    env_a.dut_burst = 12;
    env_b.dut_burst = 12;
    wait_cycles(80);
    env_a.set_module(1, 1'b0);
    env_b.set_module(1, 1'b0);
    wait_restripe("failure before a replay close");
    waited = 0;
    while (env_a.module_up[2] || env_b.module_up[2]) begin
      wait_cycles(1);
      waited++;
      if (fdi_a_pl_state_sts == STATE_RETRAIN) begin
        env_a.set_module(2, 1'b0);
      end
      if (fdi_b_pl_state_sts == STATE_RETRAIN) begin
        env_b.set_module(2, 1'b0);
      end
      if (waited > 1500) begin
        fail("the link timer did not close FDI for a restarted replay");
      end
    end
    wait_cycles(40);
    env_a.deliver_hold = 1'b0;
    env_b.deliver_hold = 1'b0;
    wait_active(LONG_WAIT, "failure in a replay close");
    env_a.mgmt_expect(REG_STATUS, CHECK_STATUS, 32'h0);
    env_b.mgmt_expect(REG_STATUS, CHECK_STATUS, 32'h0);
    mgmt_wait("status after a failure in a replay close");
    env_a.set_module(1, 1'b1);
    env_b.set_module(1, 1'b1);
    env_a.set_module(2, 1'b1);
    env_b.set_module(2, 1'b1);
    wait_restripe("return after a failure in a replay close");
    propose_served_twice();
    replay_over_gaps();
    drain("replay_faults");
  endtask

  // With TIMEOUT at its minimum, under the acknowledge round trip, the
  // link timer expires during nearly every replay, and each restart walks
  // from the CONFIRM's number over the flits acknowledged since. The
  // replay must still finish after every outage. Outages start at 26
  // cycles, so that both ends propose the same map after each one.
  task automatic run_replay_short_timeout();
    env_a.mgmt_write(REG_TIMEOUT, 32'd16);
    env_b.mgmt_write(REG_TIMEOUT, 32'd16);
    mgmt_wait("minimum timeout");
    traffic(1'b1);
    wait_cycles(200);

    for (int outage = 0; outage < 8; outage++) begin
      env_a.set_module(3, 1'b0);
      wait_cycles(26 + 2 * outage);
      env_a.set_module(3, 1'b1);
      wait_restripe($sformatf("outage %0d of module 3, %0d cycles, TIMEOUT 16", outage, 26 + 2 * outage));
      wait_cycles(60);
    end
    env_a.mgmt_expect(REG_TIMEOUTS, CHECK_AT_LEAST, 32'd8);
    mgmt_wait("timeout counters");

    env_a.mgmt_write(REG_TIMEOUT, 32'd200);
    env_b.mgmt_write(REG_TIMEOUT, 32'd200);
    mgmt_wait("timeout setting");
    drain("replay_short_timeout");
  endtask

  task automatic run_mgmt();
    int          seen;
    int          waited;
    int          baseline;
    logic [31:0] enables [4];
    enables = '{32'h7, 32'h3, 32'h1, 32'h0};

    // register accesses among full-rate traffic
    traffic(1'b1);
    wait_cycles(100);
    for (int round = 0; round < 2; round++) begin
      env_a.mgmt_read(REG_ID);
      env_b.mgmt_read(REG_ID);
      env_a.mgmt_expect(REG_STATUS, CHECK_STATUS, 32'h0);
      env_b.mgmt_expect(REG_STATUS, CHECK_STATUS, 32'h0);
      env_a.mgmt_write(REG_TIMEOUT, 32'd700 + 32'(round));
      env_b.mgmt_write(REG_TIMEOUT, 32'd900 + 32'(round));
      env_a.mgmt_read(REG_TIMEOUT);
      env_b.mgmt_read(REG_TIMEOUT);
      env_a.mgmt_read(REG_MODULE_ENABLE);
      env_b.mgmt_read(REG_MODULE_ENABLE);
      read_counters(CHECK_EXACT, 32'h0, round == 0);
      env_a.mgmt(1'b0, 8'h40, 32'h0, CHECK_UNKNOWN, 32'h0);
      env_b.mgmt(1'b0, 8'h2C, 32'h0, CHECK_UNKNOWN, 32'h0);
      env_a.mgmt(1'b1, REG_ID, 32'h1234_5678, CHECK_EXACT, ID_VALUE);
      env_b.mgmt(1'b1, REG_STATUS, 32'hFFFF_FFFF, CHECK_STATUS, 32'h0);
      mgmt_wait("register accesses");
    end
    expect_full_rate("with register accesses");

    // stray sideband messages
    env_a.inject_sideband(message(OPCODE_CONFIRM, 1'b0, 2'd3, 4'h0, 8'd5));
    env_b.inject_sideband(32'h7000_0000);
    wait_cycles(40);
    env_a.mgmt_expect(REG_SBERR, CHECK_EXACT, 32'd1);
    env_b.mgmt_expect(REG_SBERR, CHECK_EXACT, 32'd1);
    env_a.mgmt_expect(REG_SBERR, CHECK_EXACT, 32'd0);
    env_b.mgmt_expect(REG_SBERR, CHECK_EXACT, 32'd0);
    mgmt_wait("SBERR");

    // disable and enable a module
    env_a.mgmt_write(REG_MODULE_ENABLE, 32'hB);
    env_b.mgmt_write(REG_MODULE_ENABLE, 32'hE);
    mgmt_wait("module disable");
    wait_restripe("module disable");
    wait_cycles(100);
    baseline = env_a.data_flits_to_remote[2];
    wait_cycles(200);
    if (env_a.data_flits_to_remote[2] != baseline) begin
      fail("adapter sent data on a disabled module");
    end
    env_a.mgmt_expect(REG_STATUS, CHECK_STATUS, 32'h0);
    env_b.mgmt_expect(REG_STATUS, CHECK_STATUS, 32'h0);
    env_a.mgmt_write(REG_MODULE_ENABLE, 32'hF);
    env_b.mgmt_write(REG_MODULE_ENABLE, 32'hF);
    mgmt_wait("module enable");
    wait_restripe("module enable");
    wait_cycles(100);
    env_a.mgmt_expect(REG_STATUS, CHECK_STATUS, 32'h0);
    env_b.mgmt_expect(REG_STATUS, CHECK_STATUS, 32'h0);
    mgmt_wait("status after enable");

    // MODULE_ENABLE write during a replay
    seen = env_a.proposes_seen;
    env_a.set_module(1, 1'b0);
    env_b.set_module(1, 1'b0);
    waited = 0;
    while (env_a.proposes_seen == seen || env_b.proposes_seen == seen) begin
      wait_cycles(1);
      waited++;
      if (waited > 300) begin
        fail("no PROPOSE after a failure");
      end
    end
    env_a.mgmt_write(REG_MODULE_ENABLE, 32'h7);
    env_b.mgmt_write(REG_MODULE_ENABLE, 32'hD);
    mgmt_wait("enable write during a replay");
    wait_active(LONG_WAIT, "enable write during a replay");
    wait_cycles(150);
    wait_active(LONG_WAIT, "enable write during a replay");
    env_a.mgmt_expect(REG_STATUS, CHECK_STATUS, 32'h0);
    env_b.mgmt_expect(REG_STATUS, CHECK_STATUS, 32'h0);
    mgmt_wait("status after enable write during a replay");
    env_a.set_module(1, 1'b1);
    env_b.set_module(1, 1'b1);
    wait_restripe("return of module 1");
    env_a.mgmt_write(REG_MODULE_ENABLE, 32'hF);
    env_b.mgmt_write(REG_MODULE_ENABLE, 32'hF);
    mgmt_wait("module enable");
    wait_restripe("module enable");
    wait_cycles(60);

    // empty map, then one module
    drain("before disabling every module");
    foreach (enables[i]) begin
      env_a.mgmt_write(REG_MODULE_ENABLE, enables[i]);
      env_b.mgmt_write(REG_MODULE_ENABLE, enables[i]);
      mgmt_wait("disabling modules");
      wait_cycles(150);
    end
    env_a.mgmt_expect(REG_STATUS, CHECK_STATE, {16'h0, STATE_DISABLED, 12'h000});
    env_b.mgmt_expect(REG_STATUS, CHECK_STATE, {16'h0, STATE_DISABLED, 12'h000});
    env_a.mgmt_expect(REG_DROPPED, CHECK_EXACT, 32'd0);
    env_b.mgmt_expect(REG_DROPPED, CHECK_EXACT, 32'd0);
    mgmt_wait("status while disabled");
    env_a.present_always = 1'b1;
    env_b.present_always = 1'b1;
    env_a.dut_burst = 3;
    env_b.dut_burst = 3;
    wait_cycles(40);
    env_a.present_always = 1'b0;
    env_b.present_always = 1'b0;
    env_a.mgmt_expect(REG_DROPPED, CHECK_EXACT, 32'(env_a.dropped_expected));
    env_b.mgmt_expect(REG_DROPPED, CHECK_EXACT, 32'(env_b.dropped_expected));
    mgmt_wait("DROPPED");
    if (env_a.dropped_expected != 3 || env_b.dropped_expected != 3) begin
      fail("data flits were not taken while Disabled");
    end
    env_a.mgmt_write(REG_MODULE_ENABLE, 32'h4);
    env_b.mgmt_write(REG_MODULE_ENABLE, 32'h1);
    mgmt_wait("enable from an empty map");
    wait_active(LONG_WAIT, "enable from an empty map");
    env_a.mgmt_expect(REG_STATUS, CHECK_STATUS, 32'h0);
    env_b.mgmt_expect(REG_STATUS, CHECK_STATUS, 32'h0);
    traffic(1'b1);
    wait_cycles(300);
    mgmt_wait("status after enable from an empty map");
    env_a.mgmt_write(REG_MODULE_ENABLE, 32'hF);
    env_b.mgmt_write(REG_MODULE_ENABLE, 32'hF);
    mgmt_wait("module enable");
    wait_restripe("module enable");
    wait_cycles(100);
    drain("mgmt");
  endtask

  task automatic run_reset_local();
    real lowest;
    env_a.mgmt_write(REG_TIMEOUT, 32'd300);
    env_b.mgmt_write(REG_TIMEOUT, 32'd300);
    env_a.mgmt_write(REG_MODULE_ENABLE, 32'h7);
    mgmt_wait("settings baseline reset");
    wait_restripe("module disable");
    traffic(1'b1);
    wait_cycles(300);

    env_a.present_always = 1'b1;
    env_b.present_always = 1'b1;
    rst_n = 1'b0;
    wait_cycles(8);
    rst_n = 1'b1;
    wait_cycles(1);
    if (!env_a.driver_busy || !env_b.driver_busy) begin
      fail("no FDI access was presented in the first cycle after reset");
    end
    wait_active(LONG_WAIT, "reset of the adapter");
    env_a.present_always = 1'b0;
    env_b.present_always = 1'b0;
    env_a.mgmt_read(REG_TIMEOUT);
    env_b.mgmt_read(REG_TIMEOUT);
    env_a.mgmt_read(REG_MODULE_ENABLE);
    env_b.mgmt_read(REG_MODULE_ENABLE);
    env_a.mgmt_expect(REG_STATUS, CHECK_STATUS, 32'h0);
    env_b.mgmt_expect(REG_STATUS, CHECK_STATUS, 32'h0);
    mgmt_wait("registers after reset");
    wait_cycles(200);
    expect_full_rate("after reset of the adapter");
    drain("reset_local");
  endtask

  task automatic run_reset_remote();
    traffic(1'b1);
    wait_cycles(300);
    env_a.reset_remote(12);
    wait_cycles(30);
    wait_active(LONG_WAIT, "reset of remote A");
    wait_cycles(150);
    env_b.reset_remote(12);
    wait_cycles(30);
    wait_active(LONG_WAIT, "reset of remote B");
    env_a.mgmt_expect(REG_STATUS, CHECK_STATUS, 32'h0);
    env_b.mgmt_expect(REG_STATUS, CHECK_STATUS, 32'h0);
    mgmt_wait("status after remote reset");
    wait_cycles(200);
    expect_full_rate("after reset of the remote");
    drain("reset_remote");
    ack_step_after_clear();
  endtask

  // The first acknowledge step after a clear must restart the slice
  // timers even when it lands on the value held before the clear. After
  // the first reset of the remote one flit leaves the acknowledge at 0.
  // After the second the remote holds its deliveries while the slices
  // fill, then delivers flit 0 alone and nothing more.
  task automatic ack_step_after_clear();
    int waited;
    env_a.mgmt_write(REG_TIMEOUT, 32'(STEP_TIMEOUT));
    env_b.mgmt_write(REG_TIMEOUT, 32'(STEP_TIMEOUT));
    mgmt_wait("timeout before the clears");

    // first clear, acknowledge 0
    env_a.reset_remote(12);
    env_b.reset_remote(12);
    wait_cycles(30);
    wait_active(LONG_WAIT, "first reset of both remotes");
    wait_cycles(60);
    env_a.dut_burst = 1;
    env_b.dut_burst = 1;
    wait_remote_bound("one flit after the first clear", LONG_WAIT);
    wait_cycles(60);
    if (env_a.ack_to_dut != 8'd0 || env_b.ack_to_dut != 8'd0) begin
      fail($sformatf("acknowledges %0d and %0d after one flit, 0 expected", env_a.ack_to_dut, env_b.ack_to_dut));
    end

    // second clear, deliveries held
    env_a.deliver_upto = 8'hFF;
    env_b.deliver_upto = 8'hFF;
    env_a.deliver_limited = 1'b1;
    env_b.deliver_limited = 1'b1;
    env_a.reset_remote(12);
    env_b.reset_remote(12);
    wait_cycles(30);
    wait_active(LONG_WAIT, "second reset of both remotes");
    env_a.timer_watch = 1'b1;
    env_b.timer_watch = 1'b1;
    env_a.dut_traffic = 1'b1;
    env_b.dut_traffic = 1'b1;
    wait_cycles(120);

    // flit 0 alone, then no acknowledge
    env_a.timer_resends = '{default: 0};
    env_b.timer_resends = '{default: 0};
    env_a.deliver_upto = 8'd0;
    env_b.deliver_upto = 8'd0;
    waited = 0;
    while (env_a.ack_to_dut != 8'd0 || env_b.ack_to_dut != 8'd0) begin
      wait_cycles(1);
      waited++;
      if (waited > 100) begin
        fail($sformatf("acknowledges %0d and %0d after flit 0 was delivered", env_a.ack_to_dut, env_b.ack_to_dut));
      end
    end
    wait_cycles(STEP_TIMEOUT + 100);
    $display("resends after the acknowledge stepped to 0 at cycles %0d and %0d: A %0d %0d %0d %0d, B %0d %0d %0d %0d",
             env_a.ack_step_cycle, env_b.ack_step_cycle, env_a.timer_resends[0], env_a.timer_resends[1],
             env_a.timer_resends[2], env_a.timer_resends[3], env_b.timer_resends[0], env_b.timer_resends[1],
             env_b.timer_resends[2], env_b.timer_resends[3]);
    for (int m = 0; m < 4; m++) begin
      if (env_a.timer_resends[m] == 0 || env_b.timer_resends[m] == 0) begin
        fail($sformatf("module %0d resent nothing while the acknowledge stood still", m));
      end
    end
    env_a.timer_watch = 1'b0;
    env_b.timer_watch = 1'b0;
    env_a.deliver_limited = 1'b0;
    env_b.deliver_limited = 1'b0;
    drain("timer restart after a clear");
  endtask

  // ====================================================================
  // Old acknowledges
  // ====================================================================

  task automatic wait_stall_taken(string why);
    int waited;
    waited = 0;
    while (env_a.stall_armed()) begin
      wait_cycles(1);
      waited++;
      if (waited > 200) begin
        fail($sformatf("no flit took the PHY stall %s", why));
      end
    end
  endtask

  task automatic expect_fdi_open(string why);
    int taken;
    taken = env_a.fdi_tx_count;
    wait_cycles(300);
    if (env_a.fdi_tx_count - taken < 60) begin
      fail($sformatf("link A took %0d flits in the 300 cycles after %s, state %b", env_a.fdi_tx_count - taken,
                     why, fdi_a_pl_state_sts));
    end
  endtask

  // A NOP whose row 0 has gone waits at RDI while the other modules carry
  // newer acknowledges. The adapter must ignore one of the remote's that
  // reads as ahead of every flit it has numbered, and must stop its own
  // acknowledge ACK_HOLD_STEPS past its own such NOP until the PHY takes
  // the NOP's row 7.
  task automatic run_ack_stale();
    int waited;
    int moved;
    int distance;
    env_a.dut_traffic = 1'b1;
    wait_cycles(100);

    // the remote's NOP on module 0
    for (int m = 1; m < 4; m++) begin
      env_a.corrupt_to_remote[m] = 2;
    end
    env_a.stall_nop_to_dut[0] = 2000;
    wait_stall_taken("of the remote's NOP");
    waited = 0;
    while (seq_distance(env_a.stalled_ack_to_dut[0], seq_t'(env_a.remote.expected_link - 8'd1)) < 160) begin
      wait_cycles(1);
      waited++;
      if (waited > 1500) begin
        fail("the remote's acknowledge did not move 160 past the stalled NOP");
      end
    end
    env_a.hold_rx[0] = 0;
    expect_fdi_open("the remote's NOP arrived 160 acknowledges late");

    // the adapter's NOP on module 0
    env_a.dut_traffic = 1'b0;
    wait_remote_bound("adapter's NOP stall set-up", LONG_WAIT);
    env_a.remote_traffic = 1'b1;
    wait_cycles(100);
    foreach (NOP_STALLS[k]) begin
      env_a.stall_nop_to_remote[0] = NOP_STALLS[k];
      wait_stall_taken("of the adapter's NOP");
      moved = 0;
      while (env_a.hold_tx[0] > 0) begin
        wait_cycles(1);
        distance = seq_distance(env_a.stalled_ack_to_remote[0], env_a.last_delivered_seq);
        if (distance < 128 && distance > moved) begin
          moved = distance;
        end
      end
      if (moved >= 64 || moved < ACK_HOLD_STEPS) begin
        fail($sformatf("the adapter's acknowledge moved %0d past its NOP held %0d cycles, %0d to 63 expected", moved,
                       NOP_STALLS[k], ACK_HOLD_STEPS));
      end
      wait_cycles(100);
    end
    drain("ack_stale");
  endtask

  // The adapter alone is reset while the remote sends. A data flit that the
  // remote begins after the reset window, before it learns of the reset,
  // waits at the remote's RDI until the adapter has sent a number of flits
  // in the new session, and then arrives with the old session's
  // acknowledge, 49. With 20 sent it names a flit not yet sent. With 60
  // sent and the remote's deliveries held it names flits not delivered.
  task automatic old_session_flit(int sent, bit held);
    int waited;
    pulse_reset(8);
    wait_active(LONG_WAIT, "reset before the old session");
    env_a.dut_burst = 50;
    wait_remote_bound("old session", LONG_WAIT);
    env_a.remote_traffic = 1'b1;
    wait_cycles(40);

    env_a.remote.idle_ignores_rdi = 1'b1;
    pulse_reset(8);
    while (env_a.in_reset_window()) begin
      wait_cycles(1);
    end
    env_a.stall_data_to_dut[0] = 2000;
    wait_stall_taken("of the remote's data flit");
    if (env_a.stalled_ack_to_dut[0] != 8'd49) begin
      fail($sformatf("the stalled flit carries acknowledge %0d, not the old session's 49",
                     env_a.stalled_ack_to_dut[0]));
    end
    env_a.deliver_hold = held;
    env_a.dut_traffic = 1'b1;
    waited = 0;
    while (env_a.dut_next_seq < sent) begin
      wait_cycles(1);
      waited++;
      if (waited > 1000) begin
        fail($sformatf("the adapter did not send %0d flits in the new session", sent));
      end
    end
    env_a.hold_rx[0] = 0;
    if (held) begin
      wait_cycles(200);
      env_a.deliver_hold = 1'b0;
    end
    expect_fdi_open($sformatf("the old session's acknowledge arrived with %0d flits sent", sent));
    env_a.remote.idle_ignores_rdi = 1'b0;
    wait_active(LONG_WAIT, "reset with an old flit held");
    drain("old session");
  endtask

  task automatic run_ack_old_session();
    old_session_flit(20, 1'b0);
    old_session_flit(60, 1'b1);
  endtask

  task automatic run_credits();
    real slow;
    int  before_a;
    int  before_b;
    traffic(1'b1);
    wait_cycles(150);

    // One flit per 90 cycles keeps the window closed through the whole
    // replay, so a replay that ignores the window overfills a module.
    env_a.deliver_period = 90;
    env_b.deliver_period = 90;
    wait_cycles(300);
    measure("remote delivering slowly", WINDOW, slow);
    if (env_a.landing_peak < DEPTH - 1 || env_b.landing_peak < DEPTH - 1) begin
      fail($sformatf("credits were not exhausted (landing peaks %0d and %0d)", env_a.landing_peak,
                     env_b.landing_peak));
    end

    env_a.set_module(1, 1'b0);
    env_b.set_module(2, 1'b0);
    wait_restripe("failure with credits exhausted");
    wait_cycles(400);
    env_a.deliver_period = 2;
    env_b.deliver_period = 2;
    wait_cycles(300);

    before_a = env_a.data_flits_to_remote[1];
    before_b = env_b.data_flits_to_remote[2];
    env_a.set_module(1, 1'b1);
    env_b.set_module(2, 1'b1);
    wait_restripe("return after credit exhaustion");
    wait_cycles(200);
    if (env_a.data_flits_to_remote[1] - before_a < 10 || env_b.data_flits_to_remote[2] - before_b < 10) begin
      fail("a rejoined module carries no traffic");
    end
    expect_full_rate("after rejoin");

    // PHY pauses of one to four cycles in both directions
    env_a.phy_jitter = 8;
    env_b.phy_jitter = 8;
    wait_cycles(600);
    env_a.phy_jitter = 0;
    env_b.phy_jitter = 0;
    drain("credits");
  endtask

  task automatic run_rejoin();
    int baseline;
    traffic(1'b1);
    wait_cycles(150);

    // one module fails and returns
    env_a.set_module(2, 1'b0);
    env_b.set_module(0, 1'b0);
    wait_restripe("failure");
    wait_cycles(100);
    baseline = env_a.data_flits_to_remote[2] + env_b.data_flits_to_remote[0];
    env_a.set_module(2, 1'b1);
    env_b.set_module(0, 1'b1);
    wait_restripe("return");
    wait_cycles(150);
    if (env_a.data_flits_to_remote[2] + env_b.data_flits_to_remote[0] - baseline < 20) begin
      fail("a returned module carries no traffic");
    end

    // all link A modules fail
    env_a.all_modules(1'b0);
    wait_cycles(150);
    if (fdi_a_pl_state_sts != STATE_DISABLED) begin
      fail($sformatf("link A state %b with every module down", fdi_a_pl_state_sts));
    end

    // reset with every link A module down
    rst_n = 1'b0;
    wait_cycles(8);
    rst_n = 1'b1;
    wait_cycles(200);
    if (fdi_a_pl_state_sts != STATE_DISABLED || !env_b.both_active()) begin
      fail($sformatf("after reset, link A state %b with every module down and link B state %b",
                     fdi_a_pl_state_sts, fdi_b_pl_state_sts));
    end
    env_a.mgmt_expect(REG_STATUS, CHECK_STATE, {16'h0, STATE_DISABLED, 12'h000});
    mgmt_wait("status while disabled after reset");
    env_a.all_modules(1'b1);
    wait_active(LONG_WAIT, "return of every module");
    wait_cycles(150);
    expect_full_rate("after every module returned");

    // one-sided rejoin on link B
    env_b.mgmt_write(REG_MODULE_ENABLE, 32'hD);
    mgmt_wait("module disable");
    wait_restripe("module disable");
    env_b.set_module(1, 1'b0);
    wait_cycles(60);
    baseline = env_b.data_flits_to_dut[1];
    env_b.set_module(1, 1'b1);
    wait_restripe("return of a disabled module");
    wait_cycles(150);
    if (env_b.data_flits_to_dut[1] - baseline < 10) begin
      fail("the remote did not rejoin the returned module");
    end
    env_b.mgmt_expect(REG_STATUS, CHECK_STATUS, 32'h0);
    mgmt_wait("status after one-sided rejoin");
    baseline = env_b.data_flits_to_remote[1];
    wait_cycles(100);
    if (env_b.data_flits_to_remote[1] != baseline) begin
      fail("the adapter sent data on a module it has disabled");
    end
    env_b.mgmt_write(REG_MODULE_ENABLE, 32'hF);
    mgmt_wait("module enable");
    wait_restripe("module enable");
    wait_cycles(150);
    if (env_b.data_flits_to_remote[1] - baseline < 10) begin
      fail("an enabled module carries no traffic");
    end
    env_b.mgmt_expect(REG_STATUS, CHECK_STATUS, 32'h0);
    mgmt_wait("status after enable");
    freeze_with_backlog();
    drain("rejoin");
  endtask

  task automatic pulse_reset(int cycles);
    rst_n = 1'b0;
    wait_cycles(cycles);
    rst_n = 1'b1;
  endtask

  task automatic wait_flagged_propose(int seen_a, int seen_b, string why);
    int waited;
    waited = 0;
    while (env_a.dut_flagged_proposes == seen_a || env_b.dut_flagged_proposes == seen_b) begin
      wait_cycles(1);
      waited++;
      if (waited > 400) begin
        fail($sformatf("no flagged PROPOSE %s", why));
      end
    end
  endtask

  task automatic run_startup();
    int rise;
    int waited;
    int confirm;
    int seen_a;
    int seen_b;
    int proposes_a;
    int proposes_b;
    env_a.mgmt_write(REG_TIMEOUT, 32'd200);
    env_b.mgmt_write(REG_TIMEOUT, 32'd200);
    mgmt_wait("timeout setting");

    // PROPOSE sent again while the remote is in reset, then a restart
    // while it waits for the CONFIRM
    env_a.mgmt_write(REG_TIMEOUT, 32'd24);
    env_b.mgmt_write(REG_TIMEOUT, 32'd24);
    mgmt_wait("short timeout");
    seen_a = env_a.dut_flagged_proposes;
    seen_b = env_b.dut_flagged_proposes;
    proposes_a = env_a.dut_proposes;
    proposes_b = env_b.dut_proposes;
    env_a.reset_remote(12);
    env_b.reset_remote(12);
    wait_cycles(2);
    env_a.set_module(1, 1'b0);
    env_b.set_module(1, 1'b0);
    wait_flagged_propose(seen_a, seen_b, "after reset of the remote during a re-stripe");
    if (env_a.dut_proposes - proposes_a < 3 || env_b.dut_proposes - proposes_b < 3) begin
      fail($sformatf("PROPOSE not sent again without a CONFIRM (%0d and %0d sent)", env_a.dut_proposes - proposes_a,
                     env_b.dut_proposes - proposes_b));
    end
    wait_active(LONG_WAIT, "reset of the remote during a re-stripe");
    env_a.mgmt_write(REG_TIMEOUT, 32'd200);
    env_b.mgmt_write(REG_TIMEOUT, 32'd200);
    mgmt_wait("timeout setting");
    env_a.set_module(1, 1'b1);
    env_b.set_module(1, 1'b1);
    wait_restripe("return after reset of the remote during a re-stripe");
    env_a.mgmt_expect(REG_STATUS, CHECK_STATUS, 32'h0);
    env_b.mgmt_expect(REG_STATUS, CHECK_STATUS, 32'h0);
    mgmt_wait("status after reset of the remote during a re-stripe");
    traffic(1'b1);
    wait_cycles(100);

    // old acknowledge and NAK inside the settle time
    seen_a = env_a.dut_flagged_proposes;
    seen_b = env_b.dut_flagged_proposes;
    env_a.reset_remote(12);
    env_b.reset_remote(12);
    wait_flagged_propose(seen_a, seen_b, "after reset of the remote");
    waited = 0;
    while (env_a.dut_flag_pending || env_b.dut_flag_pending) begin
      wait_cycles(1);
      waited++;
      if (waited > 100) begin
        fail("no CONFIRM of the flagged PROPOSE after reset of the remote");
      end
    end
    confirm = cycle;
    env_a.seq_fault_kind = FAULT_DROP;
    env_a.seq_fault_value = 8'd0;
    env_b.seq_fault_kind = FAULT_DROP;
    env_b.seq_fault_value = 8'd0;
    wait_cycles(5);
    env_a.stale_nop(2, 8'd1, 1'b1, 8'd2);
    env_b.stale_nop(2, 8'd1, 1'b1, 8'd2);
    wait_cycles(30);
    if (env_a.remote.stale_sent_cycle - confirm > 18 || env_b.remote.stale_sent_cycle - confirm > 18) begin
      fail("the old NOP was sent too late to land inside the settle time");
    end
    if (env_a.sends(8'd2) == 0 || env_b.sends(8'd2) == 0) begin
      fail("flit 2 was not sent inside the settle time");
    end
    wait_cycles(40);
    if (env_a.sends(8'd2) != 1) begin
      env_a.violation("settle time", $sformatf("flit 2 sent %0d times after a NAK inside the settle time",
                                               env_a.sends(8'd2)));
    end
    if (env_b.sends(8'd2) != 1) begin
      env_b.violation("settle time", $sformatf("flit 2 sent %0d times after a NAK inside the settle time",
                                               env_b.sends(8'd2)));
    end
    drain("old acknowledge and NAK");
    traffic(1'b1);
    wait_cycles(100);

    // CONFIRM from before a reset, held until the quiet time
    seen_a = env_a.dut_flagged_proposes;
    seen_b = env_b.dut_flagged_proposes;
    pulse_reset(8);
    env_a.hold_confirm = 1'b1;
    env_b.hold_confirm = 1'b1;
    wait_flagged_propose(seen_a, seen_b, "after reset");
    pulse_reset(8);
    rise = cycle;
    wait_cycles(14);
    waited = 0;
    while (!env_a.held_valid || !env_b.held_valid) begin
      wait_cycles(1);
      waited++;
      if (waited > 10) begin
        fail("the remote's answer to the PROPOSE sent before the reset was not seen");
      end
    end
    env_a.release_held = 1'b1;
    env_b.release_held = 1'b1;
    wait_cycles(2);
    if (env_a.held_valid || env_b.held_valid || cycle - rise > 30) begin
      fail("the held CONFIRM was not delivered inside the quiet time");
    end
    wait_active(LONG_WAIT, "reset with a CONFIRM in flight");
    env_a.mgmt_write(REG_TIMEOUT, 32'd200);
    env_b.mgmt_write(REG_TIMEOUT, 32'd200);
    env_a.mgmt_expect(REG_SBERR, CHECK_EXACT, 32'd1);
    env_b.mgmt_expect(REG_SBERR, CHECK_EXACT, 32'd1);
    mgmt_wait("SBERR after a CONFIRM from before the reset");
    wait_cycles(100);

    // every module of link A fails in start-up
    seen_a = env_a.dut_flagged_proposes;
    seen_b = env_b.dut_flagged_proposes;
    pulse_reset(8);
    wait_flagged_propose(seen_a, seen_b, "after reset");
    env_a.all_modules(1'b0);
    wait_cycles(150);
    if (fdi_a_pl_state_sts != STATE_DISABLED) begin
      fail($sformatf("link A state %b with every module down in start-up", fdi_a_pl_state_sts));
    end
    env_a.all_modules(1'b1);
    wait_active(LONG_WAIT, "return of every module in start-up");
    env_a.mgmt_write(REG_TIMEOUT, 32'd200);
    env_b.mgmt_write(REG_TIMEOUT, 32'd200);
    mgmt_wait("timeout setting");
    wait_cycles(100);

    // unflagged PROPOSE before the receive direction is set up
    pulse_reset(8);
    wait_cycles(14);
    env_a.remote.allowed[3] = 1'b0;
    env_b.remote.allowed[1] = 1'b0;
    wait_active(LONG_WAIT, "reset with a re-stripe of the remote");
    if (env_a.early_proposes == 0 || env_b.early_proposes == 0) begin
      fail("the remote's PROPOSE did not arrive before the receive direction was set up");
    end
    wait_cycles(100);
    wait_active(LONG_WAIT, "exclusion of a module by the remote");
    env_a.mgmt_expect(REG_STATUS, CHECK_STATUS, 32'h0);
    env_b.mgmt_expect(REG_STATUS, CHECK_STATUS, 32'h0);
    env_a.mgmt_write(REG_TIMEOUT, 32'd200);
    env_b.mgmt_write(REG_TIMEOUT, 32'd200);
    mgmt_wait("status with a module excluded by the remote");
    env_a.remote.allowed[3] = 1'b1;
    env_b.remote.allowed[1] = 1'b1;
    wait_restripe("module included again by the remote");
    wait_cycles(100);
    wait_active(LONG_WAIT, "module included again by the remote");
    env_a.mgmt_expect(REG_STATUS, CHECK_STATUS, 32'h0);
    env_b.mgmt_expect(REG_STATUS, CHECK_STATUS, 32'h0);
    mgmt_wait("status after the module returned");

    drain("startup");
  endtask

  // ====================================================================
  // Sideband credits after a reset of either side
  // ====================================================================

  // Once the link has started, each side holds four credits, and a quiet
  // sideband carries no credit.
  task automatic expect_credits_settled(string why);
    int from_a;
    int to_a;
    int from_b;
    int to_b;
    int messages;
    wait_cycles(100);
    from_a = env_a.sb_credits_from_dut;
    to_a = env_a.sb_credits_to_dut;
    from_b = env_b.sb_credits_from_dut;
    to_b = env_b.sb_credits_to_dut;
    messages = env_a.sb_messages_from_dut + env_a.sb_messages_to_dut + env_b.sb_messages_from_dut
               + env_b.sb_messages_to_dut;
    wait_cycles(300);
    if (env_a.sb_messages_from_dut + env_a.sb_messages_to_dut + env_b.sb_messages_from_dut
        + env_b.sb_messages_to_dut != messages) begin
      fail($sformatf("sideband messages in the quiet window after %s", why));
    end
    if (env_a.sb_credits_from_dut != from_a || env_a.sb_credits_to_dut != to_a
        || env_b.sb_credits_from_dut != from_b || env_b.sb_credits_to_dut != to_b) begin
      fail($sformatf("%s: sideband credits still exchanged with no message, 300 cycles %s (A %0d out %0d in, B %0d out %0d in)",
                     why, "with the link Active", env_a.sb_credits_from_dut - from_a, env_a.sb_credits_to_dut - to_a,
                     env_b.sb_credits_from_dut - from_b, env_b.sb_credits_to_dut - to_b));
    end
    if (env_a.remote.sb_credits != 4 || env_a.adapter_credits != 4 || env_b.remote.sb_credits != 4
        || env_b.adapter_credits != 4) begin
      fail($sformatf("%s: sideband credits held A adapter %0d remote %0d, B adapter %0d remote %0d, 4 each expected",
                     why, env_a.adapter_credits, env_a.remote.sb_credits, env_b.adapter_credits,
                     env_b.remote.sb_credits));
    end
  endtask

  // Some credit on each side 300 cycles after both have left reset
  task automatic expect_credits_restored(string why);
    while (rst_n !== 1'b1 || env_a.remote_reset_cycles > 0 || env_b.remote_reset_cycles > 0) begin
      wait_cycles(1);
    end
    wait_cycles(300);
    if (env_a.remote.sb_credits == 0 || env_a.adapter_credits == 0 || env_b.remote.sb_credits == 0
        || env_b.adapter_credits == 0) begin
      fail($sformatf("%s: sideband credits held A adapter %0d remote %0d, B adapter %0d remote %0d, %s",
                     why, env_a.adapter_credits, env_a.remote.sb_credits, env_b.adapter_credits,
                     env_b.remote.sb_credits, "300 cycles after both sides left reset"));
    end
  endtask

  // A remote held in reset past every repeat gets the adapter's first set
  // and three more, 64 cycles apart, and then no credit until its release.
  localparam int UNANSWERED_HOLD = 400;

  task automatic expect_unanswered_sets(string why);
    int         starts [2][$];
    int         credits [2];
    bit   [1:0] held;
    logic [1:0] credit;
    logic [1:0] credit_before;

    while (rst_n !== 1'b1) begin
      wait_cycles(1);
    end
    credits = '{0, 0};
    credit_before = 2'b00;
    do begin
      wait_cycles(1);
      held = {env_b.remote_reset_cycles > 0, env_a.remote_reset_cycles > 0};
      credit = {sb_b_lp_cfg_crd, sb_a_lp_cfg_crd};
      for (int link = 0; link < 2; link++) begin
        if (held[link] && credit[link] === 1'b1) begin
          credits[link]++;
          if (credit_before[link] !== 1'b1) begin
            starts[link].push_back(cycle);
          end
        end
      end
      credit_before = credit;
    end while (held != 2'b00);

    for (int link = 0; link < 2; link++) begin
      if (starts[link].size() != SB_SET_REPEATS + 1 || credits[link] != 4 * (SB_SET_REPEATS + 1)) begin
        fail($sformatf("%s: link %s returned %0d sets (%0d credits) to a remote in reset, %0d sets of 4 expected",
                       why, link ? "B" : "A", starts[link].size(), credits[link], SB_SET_REPEATS + 1));
      end
      for (int i = 1; i < starts[link].size(); i++) begin
        if (starts[link][i] - starts[link][i-1] != SB_SET_SPACING) begin
          fail($sformatf("%s: link %s started set %0d %0d cycles after the one before, %0d expected",
                         why, link ? "B" : "A", i + 1, starts[link][i] - starts[link][i-1], SB_SET_SPACING));
        end
      end
    end
  endtask

  // The remote is reset with the adapter and released later, so the
  // adapter's first credits reach it in reset. Then the reverse order, with
  // a remote that knows of the adapter's reset only through the credits.
  task automatic run_sb_credit_late_reset();
    int lag [4] = '{40, 3, 17, 90};
    string why;
    traffic(1'b1);
    wait_cycles(200);

    foreach (lag[i]) begin
      why = $sformatf("the remote's release %0d and %0d cycles after the adapter's reset window", lag[i],
                      lag[i] + 5);
      env_a.remote_release_after = lag[i];
      env_b.remote_release_after = lag[i] + 5;
      pulse_reset(8);
      expect_credits_restored(why);
      wait_active(LONG_WAIT, why);
      expect_credits_settled(why);
    end

    why = $sformatf("the remote's release %0d cycles after the adapter's reset window", UNANSWERED_HOLD);
    env_a.remote_release_after = UNANSWERED_HOLD;
    env_b.remote_release_after = UNANSWERED_HOLD + 5;
    pulse_reset(8);
    expect_unanswered_sets(why);
    expect_credits_restored(why);
    wait_active(LONG_WAIT, why);
    expect_credits_settled(why);
    env_a.remote_release_after = 0;
    env_b.remote_release_after = 0;

    // adapter released after the remote
    env_a.remote.sb_rule_only = 1'b1;
    env_b.remote.sb_rule_only = 1'b1;
    foreach (lag[i]) begin
      why = $sformatf("the adapter's release %0d cycles after the remote's", lag[i]);
      env_a.remote_reset_at = env_a.cycle + 2;
      env_b.remote_reset_at = env_b.cycle + 3;
      pulse_reset(14 + lag[i]);
      expect_credits_restored(why);
      wait_active(LONG_WAIT, why);
      expect_credits_settled(why);
    end
    drain("sb_credit_late_reset");
  endtask

  // A remote that knows of the adapter's reset only through the credits,
  // with the adapter and then the remote reset in mid-traffic
  task automatic run_sb_credit_reset_mid();
    int offset [3] = '{0, 7, 25};
    string why;
    env_a.remote.sb_rule_only = 1'b1;
    env_b.remote.sb_rule_only = 1'b1;
    traffic(1'b1);
    wait_cycles(300);

    why = "a reset of the adapter in mid-traffic";
    pulse_reset(8);
    wait_active(LONG_WAIT, why);
    expect_credits_settled(why);
    traffic(1'b1);
    wait_cycles(100);

    why = "a reset of the remote in mid-traffic";
    env_a.reset_remote(12);
    env_b.reset_remote(12);
    wait_cycles(30);
    wait_active(LONG_WAIT, why);
    expect_credits_settled(why);

    // both, the remote's reset starting inside the adapter's
    foreach (offset[i]) begin
      why = $sformatf("a reset of the remote %0d cycles into the adapter's", offset[i]);
      traffic(1'b1);
      wait_cycles(100);
      env_a.remote_reset_at = env_a.cycle + 1 + offset[i];
      env_b.remote_reset_at = env_b.cycle + 2 + offset[i];
      pulse_reset(8);
      wait_cycles(40);
      wait_active(LONG_WAIT, why);
      expect_credits_settled(why);
    end
    drain("sb_credit_reset_mid");
  endtask

  // ====================================================================
  // Full rate at the longest acknowledge loop
  // ====================================================================

  // The window is DEPTH x N flits beyond the acknowledge, so at full width
  // full rate holds up to a loop of DEPTH x 9 cycles. The loop runs from
  // FDI taking a flit to FDI taking the flit that its acknowledge lets in.
  // It is measured in two parts: from the take to the acknowledge's
  // arrival at RDI, the worst over the flits of the rate measurement, and
  // from that arrival to the next take while the window is closed.
  localparam int LOOP_DELAY    = 52;
  localparam int LOOP_SHORTEST = 140;
  localparam int LOOP_LONGEST  = 144;
  localparam int LOOP_FOLLOW   = 300;
  localparam int WINDOW_QUIET  = 300;

  int take_cycle [2][256];
  int take_last  [2];

  // cycle of each take, counted at beat 1 like the environment's numbering
  function automatic void note_take(int link, int next_seq, int now);
    if (next_seq != take_last[link]) begin
      take_cycle[link][(next_seq + 255) % 256] = now;
      take_last[link] = next_seq;
    end
  endfunction

  function automatic int ack_path(int link, ref int covered_at [int], input int first, input int count);
    int worst;
    int s;
    worst = 0;
    for (int i = 0; i < count; i++) begin
      s = (first + i) % 256;
      if (!covered_at.exists(s)) begin
        fail($sformatf("link %0d: flit %0d taken at cycle %0d was never acknowledged", link, s, take_cycle[link][s]));
      end
      if (covered_at[s] - take_cycle[link][s] > worst) begin
        worst = covered_at[s] - take_cycle[link][s];
      end
    end
    return worst;
  endfunction

  task automatic run_window_full_loop();
    int    first [2];
    int    count [2];
    int    start [4];
    real   rate [4];
    real   lowest;
    int    path [2];
    int    reopen [2];
    int    loop [2];
    int    beyond [2];
    int    acked [2];
    int    quiet;
    int    waited;
    string misses;

    env_a.phy_delay = LOOP_DELAY;
    env_b.phy_delay = LOOP_DELAY;
    wait_cycles(2 * LOOP_DELAY);
    traffic(1'b1);
    wait_cycles(400);

    // rate, and take to acknowledge over its first part
    take_last[0] = env_a.dut_next_seq;
    take_last[1] = env_b.dut_next_seq;
    first = take_last;
    start[0] = env_a.fdi_tx_count;
    start[1] = env_a.fdi_rx_count;
    start[2] = env_b.fdi_tx_count;
    start[3] = env_b.fdi_rx_count;
    for (int i = 0; i < WINDOW; i++) begin
      wait_cycles(1);
      note_take(0, env_a.dut_next_seq, env_a.cycle);
      note_take(1, env_b.dut_next_seq, env_b.cycle);
      if (i == LOOP_FOLLOW) begin
        count[0] = (take_last[0] - first[0] + 256) % 256;
        count[1] = (take_last[1] - first[1] + 256) % 256;
      end
    end
    rate[0] = 9.0 * (env_a.fdi_tx_count - start[0]) / WINDOW;
    rate[1] = 9.0 * (env_a.fdi_rx_count - start[1]) / WINDOW;
    rate[2] = 9.0 * (env_b.fdi_tx_count - start[2]) / WINDOW;
    rate[3] = 9.0 * (env_b.fdi_rx_count - start[3]) / WINDOW;
    lowest = rate[0];
    foreach (rate[k]) begin
      if (rate[k] < lowest) begin
        lowest = rate[k];
      end
    end
    path[0] = ack_path(0, env_a.covered_at, first[0], count[0]);
    path[1] = ack_path(1, env_b.covered_at, first[1], count[1]);

    // the remote's acknowledge held
    env_a.deliver_hold = 1'b1;
    env_b.deliver_hold = 1'b1;
    quiet = 0;
    waited = 0;
    while (quiet < WINDOW_QUIET) begin
      wait_cycles(1);
      waited++;
      quiet++;
      if (env_a.dut_next_seq != take_last[0] || env_b.dut_next_seq != take_last[1]) begin
        quiet = 0;
      end
      note_take(0, env_a.dut_next_seq, env_a.cycle);
      note_take(1, env_b.dut_next_seq, env_b.cycle);
      if (waited > LONG_WAIT) begin
        fail("FDI did not close with the remote's acknowledge held");
      end
    end
    acked[0] = env_a.ack_to_dut;
    acked[1] = env_b.ack_to_dut;
    beyond[0] = seq_distance(seq_t'(acked[0]), seq_t'(env_a.dut_next_seq - 1));
    beyond[1] = seq_distance(seq_t'(acked[1]), seq_t'(env_b.dut_next_seq - 1));

    // acknowledge to the take it lets in
    env_a.deliver_hold = 1'b0;
    env_b.deliver_hold = 1'b0;
    reopen = '{default: -1};
    waited = 0;
    while (reopen[0] < 0 || reopen[1] < 0) begin
      wait_cycles(1);
      waited++;
      if (reopen[0] < 0 && env_a.dut_next_seq != take_last[0]) begin
        reopen[0] = env_a.cycle - env_a.covered_at[(acked[0] + 1) % 256];
      end
      if (reopen[1] < 0 && env_b.dut_next_seq != take_last[1]) begin
        reopen[1] = env_b.cycle - env_b.covered_at[(acked[1] + 1) % 256];
      end
      if (waited > LONG_WAIT) begin
        fail("FDI did not open after the remote's acknowledge was released");
      end
    end
    loop[0] = path[0] + reopen[0];
    loop[1] = path[1] + reopen[1];

    $display("acknowledge loop A %0d (%0d + %0d) and B %0d (%0d + %0d) cycles, over %0d and %0d flits", loop[0],
             path[0], reopen[0], loop[1], path[1], reopen[1], count[0], count[1]);
    $display("at that loop: flits per 9 cycles over %0d cycles, A out %0.3f in %0.3f, B out %0.3f in %0.3f", WINDOW,
             rate[0], rate[1], rate[2], rate[3]);
    $display("flits taken beyond the last acknowledge: A %0d (ack %0d), B %0d (ack %0d)", beyond[0], acked[0],
             beyond[1], acked[1]);

    misses = "";
    if (beyond[0] != 4 * DEPTH || beyond[1] != 4 * DEPTH) begin
      misses = {misses, $sformatf("; %0d and %0d flits taken beyond the last acknowledge, where DEPTH x N is %0d",
                                  beyond[0], beyond[1], 4 * DEPTH)};
    end
    if (lowest < 4.0) begin
      misses = {misses, $sformatf("; %0.3f flits per 9 cycles at a loop of %0d and %0d cycles, full width gives 4",
                                  lowest, loop[0], loop[1])};
    end

    // a pass only counts inside the loop range
    if (loop[0] < LOOP_SHORTEST || loop[0] > LOOP_LONGEST || loop[1] < LOOP_SHORTEST || loop[1] > LOOP_LONGEST) begin
      misses = {misses, $sformatf("; acknowledge loops of %0d and %0d cycles, outside %0d to %0d", loop[0], loop[1],
                                  LOOP_SHORTEST, LOOP_LONGEST)};
    end
    if (misses != "") begin
      fail(misses.substr(2, misses.len() - 1));
    end
    drain("window_full_loop");
  endtask

  // ====================================================================
  // Retry engine at the shortest timeout
  // ====================================================================

  task automatic shortest_timeout();
    env_a.mgmt_write(REG_TIMEOUT, 32'd16);
    env_b.mgmt_write(REG_TIMEOUT, 32'd16);
    env_a.mgmt_expect(REG_TIMEOUT, CHECK_EXACT, 32'd16);
    env_b.mgmt_expect(REG_TIMEOUT, CHECK_EXACT, 32'd16);
    mgmt_wait("shortest timeout");
  endtask

  // A PHY that takes rows in 70% of cycles leaves each slice with flits it
  // has not sent yet, and a timer expiry often leaves a rewind to the oldest
  // entry waiting for the flit in progress while that entry retires and a
  // new flit takes it. The sender must still resend in entry order and never
  // pass an entry that it has not sent (datasheet, sections 4.1 and 6.2).
  task automatic run_retry_rewind_lap();
    shortest_timeout();
    env_a.order_watch = 1'b1;
    env_b.order_watch = 1'b1;
    env_a.phy_ready_percent = 70;
    env_b.phy_ready_percent = 70;
    env_a.corrupt_to_remote_rate = 10;
    env_b.corrupt_to_remote_rate = 10;
    env_a.corrupt_to_dut_rate = 10;
    env_b.corrupt_to_dut_rate = 10;
    traffic(1'b1);
    wait_cycles(4000);
    env_a.corrupt_to_remote_rate = 0;
    env_b.corrupt_to_remote_rate = 0;
    env_a.corrupt_to_dut_rate = 0;
    env_b.corrupt_to_dut_rate = 0;
    env_a.phy_ready_percent = 100;
    env_b.phy_ready_percent = 100;
    drain("retry_rewind_lap");
    $display("first sends checked for entry order: A %0d, B %0d", env_a.order_checked, env_b.order_checked);
    if (env_a.order_checked == 0 || env_b.order_checked == 0) begin
      fail("no first send was checked for entry order");
    end
  endtask

  // With CRC errors on 1% of the adapter's rows at full rate, acknowledges
  // often arrive while a slice resends the flit they cover, with a timer
  // rewind to that entry waiting. The entry retires when the send ends and
  // must not be started again, or the next flit's rows are written into it
  // while it is read (datasheet, section 15, M10).
  task automatic run_retry_acked_resend();
    shortest_timeout();
    env_a.order_watch = 1'b1;
    env_b.order_watch = 1'b1;
    env_a.sent_while_acked = '{default: 0};
    env_b.sent_while_acked = '{default: 0};
    env_a.corrupt_to_remote_rate = 10;
    env_b.corrupt_to_remote_rate = 10;
    traffic(1'b1);
    wait_cycles(4000);
    env_a.corrupt_to_remote_rate = 0;
    env_b.corrupt_to_remote_rate = 0;
    drain("retry_acked_resend");
    $display("acknowledges during a send of their flit, per module: A %p, B %p", env_a.sent_while_acked,
             env_b.sent_while_acked);
    for (int m = 0; m < 4; m++) begin
      if (env_a.sent_while_acked[m] == 0 || env_b.sent_while_acked[m] == 0) begin
        fail($sformatf("no acknowledge arrived on module %0d while its flit was sent", m));
      end
    end
  endtask

  // ====================================================================
  // A dropped flit beside the delivery of the held one
  // ====================================================================

  task automatic set_latencies(int latency_a [4], int latency_b [4]);
    int waited;
    waited = 0;
    while (!(env_a.phy_to_dut_empty(0) && env_a.phy_to_dut_empty(1) && env_a.phy_to_dut_empty(2)
             && env_a.phy_to_dut_empty(3) && env_b.phy_to_dut_empty(0) && env_b.phy_to_dut_empty(1)
             && env_b.phy_to_dut_empty(2) && env_b.phy_to_dut_empty(3))) begin
      wait_cycles(1);
      waited++;
      if (waited > 400) begin
        fail("the remote kept sending rows after its traffic stopped");
      end
    end
    for (int m = 0; m < 4; m++) begin
      env_a.set_latency_to_dut(m, latency_a[m]);
      env_b.set_latency_to_dut(m, latency_b[m]);
    end
  endtask

  // Right after reset, while no stage has read a row back, flit n + 1 waits
  // on module 1 for flit n on module 0, whose PHY latency is 5 cycles longer.
  // A NOP follows n + 1, its verdict falls in the cycle in which n + 1
  // leaves, and n + 5 follows the NOP. The row that a stage reads back first
  // is row 0, so the NOP's row 0 is the one read ahead. Then remote data at
  // 30% and 60% of full rate with NOPs between the data flits, PHY latencies
  // that differ per module and short PHY pauses.
  task automatic dropped_after_nop();
    int latency_a [2][4] = '{'{4, 8, 2, 10}, '{9, 2, 6, 3}};
    int latency_b [2][4] = '{'{3, 8, 2, 10}, '{1, 6, 10, 4}};
    int percent   [2]    = '{30, 60};
    set_latencies('{8, 3, 3, 3}, '{6, 1, 3, 3});
    while (cycle % 9 != 5) begin
      wait_cycles(1);
    end
    env_a.remote_burst = 4;
    env_b.remote_burst = 4;
    wait_cycles(4);
    env_a.remote.nop_fill = 1'b1;
    env_b.remote.nop_fill = 1'b1;
    wait_cycles(10);
    env_a.remote_burst = 4;
    env_b.remote_burst = 4;
    wait_cycles(100);
    env_a.remote.nop_fill = 1'b0;
    env_b.remote.nop_fill = 1'b0;
    drain("NOP after a held flit");

    for (int phase = 0; phase < 2; phase++) begin
      set_latencies(latency_a[phase], latency_b[phase]);
      env_a.remote.nop_fill = 1'b1;
      env_b.remote.nop_fill = 1'b1;
      env_a.phy_jitter = 5;
      env_b.phy_jitter = 5;
      env_a.dut_traffic = 1'b1;
      env_b.dut_traffic = 1'b1;
      repeat (700) begin
        if ($urandom_range(899, 0) < 4 * percent[phase]) begin
          env_a.remote_burst++;
        end
        if ($urandom_range(899, 0) < 4 * percent[1 - phase]) begin
          env_b.remote_burst++;
        end
        wait_cycles(1);
      end
      env_a.remote.nop_fill = 1'b0;
      env_b.remote.nop_fill = 1'b0;
      env_a.phy_jitter = 0;
      env_b.phy_jitter = 0;
      drain($sformatf("NOPs between data flits, phase %0d", phase));
    end
  endtask

  // Flit s is lost on one module and s + 9 on the next, which then holds
  // s + 1 and s + 5 and drops every later flit for the gap until the resend
  // of s + 9. The start phase and the latencies step through the cases in
  // which the verdict of the last dropped flit falls in the cycle in which
  // s + 5 leaves. Link A loses s on module 0 and link B on module 2.
  task automatic dropped_after_gap();
    int trials [8][3] = '{'{2, 1, 5}, '{3, 2, 6}, '{4, 3, 7}, '{5, 4, 8}, '{1, 2, 6}, '{6, 2, 6},
                          '{3, 2, 5}, '{4, 2, 7}};
    int latency [4];
    int ahead;
    for (int t = 0; t < 8; t++) begin
      latency = '{3, 3, 3, 3};
      latency[0] = trials[t][1];
      latency[1] = trials[t][2];
      set_latencies(latency, '{3, 3, latency[0], latency[1]});
      while (cycle % 9 != trials[t][0]) begin
        wait_cycles(1);
      end
      env_a.remote_traffic = 1'b1;
      env_b.remote_traffic = 1'b1;
      wait_cycles(60);

      ahead = 8;
      while ((env_a.remote.tx_turn + ahead) % 4 != 0) begin
        ahead++;
      end
      env_a.drop_seq_to_dut.push_back(seq_t'(env_a.remote.next_seq + ahead));
      env_a.drop_seq_to_dut.push_back(seq_t'(env_a.remote.next_seq + ahead + 9));
      ahead = 8;
      while ((env_b.remote.tx_turn + ahead) % 4 != 2) begin
        ahead++;
      end
      env_b.drop_seq_to_dut.push_back(seq_t'(env_b.remote.next_seq + ahead));
      env_b.drop_seq_to_dut.push_back(seq_t'(env_b.remote.next_seq + ahead + 9));
      wait_cycles(200);
      drain($sformatf("flits dropped for a gap, trial %0d", t));
    end
  endtask

  task automatic run_rx_dropped_row();
    string dropped;
    if (!$value$plusargs("dropped=%s", dropped)) begin
      dropped = "nop";
    end
    case (dropped)
      "nop":   dropped_after_nop();
      "gap":   dropped_after_gap();
      default: fail($sformatf("unknown dropped flit kind %s", dropped));
    endcase
  endtask

  // ====================================================================
  // Rows still queued at RDI
  // ====================================================================

  // Every data flit begun must leave the adapter before its PROPOSE, and a
  // flagged PROPOSE after a remote reset must also wait QUIET cycles after
  // that. The first part fails a module for 4 to 44 cycles while the PHY
  // takes rows irregularly and holds another module's flit after its row 0.
  // The second resets the remote and holds for 300 cycles a flit that the
  // adapter began after it learned of the reset.
  // The hold falls on the first module of each link that begins a data
  // flit, since a module may be out of the map.
  function automatic int armed_count(bit armed [4]);
    int count;
    count = 0;
    foreach (armed[m]) begin
      count += int'(armed[m]);
    end
    return count;
  endfunction

  task automatic hold_one_flit(int failing_a, int failing_b, string why);
    int waited;
    bit held_a;
    bit held_b;
    for (int m = 0; m < 4; m++) begin
      env_a.row_hold_armed[m] = m != failing_a;
      env_b.row_hold_armed[m] = m != failing_b;
    end
    held_a = 1'b0;
    held_b = 1'b0;
    waited = 0;
    while (!held_a || !held_b) begin
      @(negedge clk);
      if (!held_a && armed_count(env_a.row_hold_armed) < 3) begin
        env_a.row_hold_armed = '{default: 1'b0};
        held_a = 1'b1;
      end
      if (!held_b && armed_count(env_b.row_hold_armed) < 3) begin
        env_b.row_hold_armed = '{default: 1'b0};
        held_b = 1'b1;
      end
      waited++;
      if (waited > 200) begin
        fail($sformatf("%s: no data flit began on a held module", why));
      end
    end
  endtask

  task automatic run_freeze_queued_rows();
    int outage;
    env_a.flit_watch = 1'b1;
    env_b.flit_watch = 1'b1;
    env_a.phy_jitter = 20;
    env_b.phy_jitter = 20;
    env_a.row_hold = 40;
    env_b.row_hold = 40;
    traffic(1'b1);
    wait_cycles(150);

    // outages with a flit held on another module
    for (int k = 0; k < 8; k++) begin
      outage = $urandom_range(44, 4);
      hold_one_flit(k % 4, 3 - k % 4, $sformatf("outage %0d", k));
      env_a.set_module(k % 4, 1'b0);
      env_b.set_module(3 - k % 4, 1'b0);
      wait_cycles(outage);
      env_a.set_module(k % 4, 1'b1);
      env_b.set_module(3 - k % 4, 1'b1);
      wait_restripe($sformatf("outage of %0d cycles", outage));
      wait_cycles(80);
    end
    env_a.phy_jitter = 0;
    env_b.phy_jitter = 0;
    wait_cycles(100);

    // Remote reset with flits held after the learning. They carry an
    // acknowledge from before the reset, which a remote whose transmit epoch
    // was 0 would take as new after the hold, so the epoch is moved first.
    while (env_a.remote.tx_epoch == 0 || env_b.remote.tx_epoch == 0) begin
      env_a.set_module(0, env_a.remote.tx_epoch != 0);
      env_b.set_module(0, env_b.remote.tx_epoch != 0);
      wait_restripe("epoch step");
      env_a.set_module(0, 1'b1);
      env_b.set_module(0, 1'b1);
      wait_restripe("epoch step");
      wait_cycles(80);
    end
    env_a.learn_hold = 300;
    env_b.learn_hold = 300;
    env_a.reset_remote(12);
    env_b.reset_remote(12);
    wait_cycles(30);
    wait_active(LONG_WAIT, "reset of both remotes");
    env_a.learn_hold = 0;
    env_b.learn_hold = 0;
    if (env_a.learn_holds == 0 || env_b.learn_holds == 0) begin
      fail($sformatf("no data flit began within 15 cycles of learning of the reset (A %0d, B %0d)",
                     env_a.learn_holds, env_b.learn_holds));
    end
    wait_cycles(200);
    drain("freeze_queued_rows");
  endtask

  // A one-cycle excursion of the state at both ends, while row 7 of a data
  // flit waits for pl_trdy, must end the flit at both ends, so the next row
  // taken is row 0 of a new flit.
  task automatic run_state_blip();
    int waited;
    traffic(1'b1);
    wait_cycles(150);
    for (int k = 0; k < 8; k++) begin
      env_a.blip_armed[k % 4] = 1'b1;
      env_b.blip_armed[3 - k % 4] = 1'b1;
      waited = 0;
      while (env_a.blip_armed.or() || env_b.blip_armed.or()) begin
        wait_cycles(1);
        waited++;
        if (waited > 200) begin
          fail($sformatf("excursion %0d: no data flit reached row 7", k));
        end
      end
      wait_restripe($sformatf("excursion %0d", k));
      wait_cycles(100);
    end
    expect_full_rate("after excursions");
    drain("state_blip");
  endtask

  // ====================================================================
  // Start-up hold
  // ====================================================================

  // Both sides start together with the adapter's sideband slowed toward
  // the remote, so each goes Active on the CONFIRM of its flagged PROPOSE.
  // The adapter's flit on link A and the remote's on link B are
  // acknowledged inside the sender's hold. Both must retire and RDI fall
  // quiet.
  // fail from a sequence that would otherwise run on in the same step
  task automatic fail_now(string text);
    fail(text);
    wait_cycles(1);
  endtask

  // rows the remote sent or took in this cycle
  function automatic int rows_moving(d2d_ref_link remote);
    int count;
    count = 0;
    for (int m = 0; m < 4; m++) begin
      count += int'(remote.tx_valid[m]) + int'(remote.rx_valid[m]);
    end
    return count;
  endfunction

  task automatic run_startup_ack_hold();
    int start;
    int busy_a;
    int busy_b;
    int sent_a;
    int sent_b;
    rst_n = 1'b0;
    env_a.reset_remote(12);
    env_b.reset_remote(12);
    env_a.phy_latency = 1;
    env_b.phy_latency = 1;
    env_a.sb_up_delay = 20;
    env_b.sb_up_delay = 20;
    env_a.dut_burst = 1;
    env_b.dut_burst = 1;
    env_a.remote_burst = 0;
    env_b.remote_burst = 1;
    env_a.deliver_period = 1;
    env_b.deliver_period = 1;
    wait_cycles(8);
    rst_n = 1'b1;
    wait_active(LONG_WAIT, "start-up with the CONFIRM last");
    start = cycle;
    sent_a = env_a.data_flits_to_remote.sum();
    sent_b = env_b.data_flits_to_remote.sum();

    busy_a = 0;
    busy_b = 0;
    while (cycle - start < 1800) begin
      wait_cycles(1);
      if (cycle - start > 1200) begin
        busy_a += rows_moving(env_a.remote);
        busy_b += rows_moving(env_b.remote);
      end
    end
    sent_a = env_a.data_flits_to_remote.sum() - sent_a;
    sent_b = env_b.data_flits_to_remote.sum() - sent_b;
    if (env_a.remote.held[0] || env_b.remote.held[0]) begin
      fail_now($sformatf("the remote's flit 0 is not retired (remote timeouts A %0d B %0d)",
                         env_a.remote.timeouts, env_b.remote.timeouts));
    end
    if (sent_a > 2 || sent_b > 2) begin
      fail_now($sformatf("the adapter sent its one flit %0d and %0d times", sent_a, sent_b));
    end
    if (busy_a + busy_b > 0) begin
      fail_now($sformatf("RDI not quiet: %0d and %0d busy cycles in the last 600", busy_a, busy_b));
    end

    env_a.sb_up_delay = 0;
    env_b.sb_up_delay = 0;
    env_a.phy_latency = 3;
    env_b.phy_latency = 3;
    env_a.deliver_period = 2;
    env_b.deliver_period = 2;
    drain("startup_ack_hold");
  endtask

  // ====================================================================
  // Start-up PROPOSE sent again
  // ====================================================================

  // Count the remote's deliveries since its receive direction was last
  // set up, and fail if a flagged PROPOSE clears it after data of the
  // new session was delivered.
  task automatic watch_remote_clear(d2d_ref_link remote, string link, inout int delivered);
    if (remote.propose_seen && remote.rx_cleared && delivered > 0) begin
      fail_now($sformatf("remote %s served a flagged PROPOSE after delivering %0d flits of the new session",
                         link, delivered));
    end
    if (remote.rx_cleared) begin
      delivered = 0;
    end
    delivered += int'(remote.delivered);
  endtask

  task automatic run_startup_resend();
    int start;
    int delivered_a;
    int delivered_b;
    int copies_answered;

    // The remote is reset, and the adapter's flagged PROPOSE is sent again
    // before the CONFIRM of the first returns over a slow sideband.
    env_a.mgmt_write(REG_TIMEOUT, 32'd30);
    env_b.mgmt_write(REG_TIMEOUT, 32'd30);
    mgmt_wait("short timeout");
    env_a.sb_up_delay = 28;
    env_b.sb_up_delay = 28;
    traffic(1'b1);
    wait_cycles(100);
    env_a.reset_remote(12);
    env_b.reset_remote(12);
    delivered_a = 0;
    delivered_b = 0;
    start = cycle;
    while (cycle - start < 600) begin
      wait_cycles(1);
      watch_remote_clear(env_a.remote, "A", delivered_a);
      watch_remote_clear(env_b.remote, "B", delivered_b);
    end
    wait_active(LONG_WAIT, "reset of the remote with a slow sideband");
    env_a.sb_up_delay = 0;
    env_b.sb_up_delay = 0;
    drain("flagged PROPOSE sent again by the adapter");

    // The adapter is reset, and the remote sends its flagged PROPOSE again
    // before the CONFIRM of the first returns, 10 cycles each way. The
    // remote counts the CONFIRM of an earlier copy as a sideband error.
    env_a.sb_up_delay = 8;
    env_b.sb_up_delay = 8;
    env_a.sb_down_delay = 8;
    env_b.sb_down_delay = 8;
    env_a.remote.startup_resend = 16;
    env_b.remote.startup_resend = 20;
    traffic(1'b1);
    wait_cycles(100);
    copies_answered = env_a.remote.sb_errors + env_b.remote.sb_errors;
    pulse_reset(8);
    wait_active(LONG_WAIT, "reset of the adapter with the remote's PROPOSE sent again");
    wait_cycles(300);
    if (env_a.remote.sb_errors + env_b.remote.sb_errors == copies_answered) begin
      fail_now("the remote's CONFIRM of its first copy did not come back after a second copy");
    end
    env_a.remote.startup_resend = 0;
    env_b.remote.startup_resend = 0;
    env_a.sb_up_delay = 0;
    env_b.sb_up_delay = 0;
    env_a.sb_down_delay = 0;
    env_b.sb_down_delay = 0;
    drain("flagged PROPOSE sent again by the remote");
  endtask

  // ====================================================================
  // Crossing PROPOSE messages
  // ====================================================================

  // After each event both sides must settle on the full map within a few
  // re-stripes and then send no further PROPOSE.
  task automatic expect_settled(string why);
    int start;
    int proposes [4];
    start = cycle;
    while (!(all_active() && env_a.remote.tx_map == 4'hF && env_a.remote.rx_map == 4'hF
             && env_b.remote.tx_map == 4'hF && env_b.remote.rx_map == 4'hF)) begin
      wait_cycles(1);
      if (cycle - start > 1500) begin
        fail_now($sformatf("%s: no settled full map after 1500 cycles (adapter PROPOSE %0d and %0d, %s %0d and %0d)",
                           why, env_a.dut_proposes, env_b.dut_proposes, "remote re-stripes",
                           env_a.remote.restripes, env_b.remote.restripes));
      end
    end
    proposes[0] = env_a.dut_proposes;
    proposes[1] = env_b.dut_proposes;
    proposes[2] = env_a.remote.restripes;
    proposes[3] = env_b.remote.restripes;
    wait_cycles(300);
    if (env_a.dut_proposes != proposes[0] || env_b.dut_proposes != proposes[1]
        || env_a.remote.restripes != proposes[2] || env_b.remote.restripes != proposes[3]) begin
      fail_now($sformatf("%s: PROPOSE messages go on after the full map was reached", why));
    end
  endtask

  task automatic run_propose_cross();
    env_a.mgmt_write(REG_TIMEOUT, 32'd200);
    env_b.mgmt_write(REG_TIMEOUT, 32'd200);
    mgmt_wait("timeout setting");

    // two-cycle excursion of module 1 at both ends of an idle link
    wait_cycles(50);
    env_a.set_module(1, 1'b0);
    env_b.set_module(1, 1'b0);
    wait_cycles(2);
    env_a.set_module(1, 1'b1);
    env_b.set_module(1, 1'b1);
    expect_settled("two-cycle excursion of module 1");

    // outages of 4 to 12 cycles under traffic
    traffic(1'b1);
    for (int length = 4; length <= 12; length += 2) begin
      wait_cycles(100);
      env_a.set_module(2, 1'b0);
      env_b.set_module(0, 1'b0);
      wait_cycles(length);
      env_a.set_module(2, 1'b1);
      env_b.set_module(0, 1'b1);
      expect_settled($sformatf("outage of %0d cycles", length));
    end

    // a module taken out by MODULE_ENABLE and back before the answer
    env_a.mgmt_write(REG_MODULE_ENABLE, 32'hB);
    env_b.mgmt_write(REG_MODULE_ENABLE, 32'hE);
    env_a.mgmt_write(REG_MODULE_ENABLE, 32'hF);
    env_b.mgmt_write(REG_MODULE_ENABLE, 32'hF);
    mgmt_wait("MODULE_ENABLE out and back");
    expect_settled("MODULE_ENABLE out and back");

    // the same write meeting the return of another module
    env_a.set_module(3, 1'b0);
    env_b.set_module(2, 1'b0);
    wait_cycles(60);
    env_a.mgmt_write(REG_MODULE_ENABLE, 32'hD);
    env_b.mgmt_write(REG_MODULE_ENABLE, 32'h7);
    env_a.set_module(3, 1'b1);
    env_b.set_module(2, 1'b1);
    env_a.mgmt_write(REG_MODULE_ENABLE, 32'hF);
    env_b.mgmt_write(REG_MODULE_ENABLE, 32'hF);
    mgmt_wait("MODULE_ENABLE write meeting a return");
    expect_settled("MODULE_ENABLE write meeting a return");
    drain("propose_cross");
  endtask


  // ====================================================================
  // Resend timing with a PHY that never pauses
  // ====================================================================

  // With the PHY ready in every cycle no pause hides a lost cycle. A NAK
  // returns while the module sends a single flit that has just been
  // written, and the sender completes that flit and resends from the
  // retry buffer in the next cycle, with no idle cycle on RDI (datasheet,
  // sections 4.3 and 6.2). The second flit of each module starts at a
  // different delay, so that the NAK falls inside it on some rounds.
  task automatic run_resend_back_to_back();
    int checked [2];
    env_a.mgmt_write(REG_TIMEOUT, 32'd1200);
    env_b.mgmt_write(REG_TIMEOUT, 32'd1200);
    mgmt_wait("timeout setting");
    env_a.phy_always_ready = 1'b1;
    env_b.phy_always_ready = 1'b1;
    env_a.resend_watch = 1'b1;
    env_b.resend_watch = 1'b1;
    for (int delay = 12; delay <= 40; delay += 2) begin
      for (int m = 0; m < 4; m++) begin
        env_a.corrupt_to_remote[m] = 1;
        env_b.corrupt_to_remote[m] = 1;
      end
      env_a.dut_burst = 4;
      env_b.dut_burst = 4;
      wait_cycles(delay);
      env_a.dut_burst = 4;
      env_b.dut_burst = 4;
      wait_remote_bound($sformatf("resend with the second flit %0d cycles later", delay), LONG_WAIT);
      wait_cycles(20);
    end
    env_a.resend_watch = 1'b0;
    env_b.resend_watch = 1'b0;
    $display("resends after the flit in progress: A %0d (%0d right after it), B %0d (%0d right after it)",
             env_a.resends_checked, env_a.resends_exposed, env_b.resends_checked, env_b.resends_exposed);
    if (env_a.resends_exposed == 0 || env_b.resends_exposed == 0) begin
      fail("no resend followed its flit in the next cycle, so a late resend would pass");
    end
    env_a.phy_always_ready = 1'b0;
    env_b.phy_always_ready = 1'b0;
    drain("resend_back_to_back");
  endtask

  // ====================================================================
  // Resend past an entry acknowledged during the resend
  // ====================================================================

  // Flits begun on a module, in order, as the PHY takes their row 0
  int   begun_count [2];
  bit   begun_data  [2][64];
  seq_t begun_seq   [2][64];

  task automatic watch_starts(int link, int m, int cycles);
    int index_before;
    int index_now;
    index_before = (link == 0) ? env_a.to_remote_index[m] : env_b.to_remote_index[m];
    repeat (cycles) begin
      wait_cycles(1);
      index_now = (link == 0) ? env_a.to_remote_index[m] : env_b.to_remote_index[m];
      if (index_now == 1 && index_before != 1 && begun_count[link] < 64) begin
        begun_data[link][begun_count[link]] = (link == 0) ? env_a.wire_data[m] : env_b.wire_data[m];
        begun_seq[link][begun_count[link]] = (link == 0) ? env_a.wire_seq[m] : env_b.wire_seq[m];
        begun_count[link]++;
      end
      index_before = index_now;
    end
  endtask

  // Each round sends flits on every module while the remote holds its
  // deliveries, and the flit of one module per link that follows its
  // first by the given distance is lost. Every slice times out, and that
  // module's resend of its first flit is held by the PHY after row 0 for
  // the given number of cycles while the deliveries resume, which
  // acknowledges the flits before the lost one. The lost flit waits, so
  // the next flit that the module begins after the held resend is a data
  // flit, never a NOP (datasheet, sections 4.3 and 6.2), and after a hold
  // long enough for the acknowledge to settle it is the lost flit. Remote
  // traffic keeps the acknowledge to carry moving, so a NOP is always
  // wanted.
  task automatic run_resend_skips_acked(int hold, int distance, bit settled);
    int   module_of [2];
    seq_t first [2];
    seq_t lost [2];
    int   waited;
    env_a.mgmt_write(REG_TIMEOUT, 32'd150);
    env_b.mgmt_write(REG_TIMEOUT, 32'd150);
    mgmt_wait("timeout for a held resend");

    // the slices keep the reset TIMEOUT until the start-up hold of received acknowledges ends
    wait_cycles(60);
    env_a.remote_traffic = 1'b1;
    env_b.remote_traffic = 1'b1;
    env_a.resend_stall = hold;
    env_b.resend_stall = hold;
    for (int round = 0; round < 4; round++) begin
      module_of[0] = round;
      module_of[1] = 3 - round;
      first[0] = seq_t'(env_a.dut_next_seq + (module_of[0] - env_a.dut_next_seq % 4 + 4) % 4);
      first[1] = seq_t'(env_b.dut_next_seq + (module_of[1] - env_b.dut_next_seq % 4 + 4) % 4);
      lost[0] = seq_t'(first[0] + 8'(distance));
      lost[1] = seq_t'(first[1] + 8'(distance));
      env_a.seq_fault_kind = FAULT_DROP;
      env_a.seq_fault_value = lost[0];
      env_b.seq_fault_kind = FAULT_DROP;
      env_b.seq_fault_value = lost[1];
      env_a.deliver_hold = 1'b1;
      env_b.deliver_hold = 1'b1;
      env_a.resend_armed[module_of[0]] = 1'b1;
      env_b.resend_armed[module_of[1]] = 1'b1;
      env_a.dut_burst = distance + 4;
      env_b.dut_burst = distance + 4;
      begun_count = '{default: 0};
      fork
        watch_starts(0, module_of[0], 600);
        watch_starts(1, module_of[1], 600);
        begin
          waited = 0;
          while (env_a.deliver_hold || env_b.deliver_hold) begin
            wait_cycles(1);
            waited++;
            if (!env_a.resend_armed[module_of[0]]) begin
              env_a.deliver_hold = 1'b0;
            end
            if (!env_b.resend_armed[module_of[1]]) begin
              env_b.deliver_hold = 1'b0;
            end
            if (waited > 400) begin
              fail($sformatf("round %0d: modules %0d and %0d resent no flit while the remote held its deliveries",
                             round, module_of[0], module_of[1]));
            end
          end
        end
      join

      for (int link = 0; link < 2; link++) begin
        int resent;
        int sends;
        resent = -1;
        sends = 0;
        if ((link == 0 ? env_a.sent_module[int'(lost[0])] : env_b.sent_module[int'(lost[1])]) != module_of[link]) begin
          fail($sformatf("round %0d: flit %0d did not go to module %0d", round, lost[link], module_of[link]));
        end
        for (int i = 0; i < begun_count[link]; i++) begin
          if (begun_data[link][i] && begun_seq[link][i] == first[link]) begin
            sends++;
            if (sends == 2) begin
              resent = i;
            end
          end
        end
        if (resent < 0 || resent + 1 >= begun_count[link]) begin
          fail($sformatf("round %0d: module %0d of link %0d did not resend flit %0d and go on", round,
                         module_of[link], link, first[link]));
        end
        if (!begun_data[link][resent + 1] || (settled && begun_seq[link][resent + 1] != lost[link])) begin
          fail($sformatf("round %0d: module %0d of link %0d began a flit of type %0d (sequence %0d) after resending %0d, %s",
                         round, module_of[link], link, begun_data[link][resent + 1] ? TYPE_DATA : TYPE_NOP,
                         begun_seq[link][resent + 1], first[link], $sformatf("with flit %0d waiting", lost[link])));
        end
      end
      wait_remote_bound($sformatf("round %0d", round), LONG_WAIT);
    end
    env_a.resend_stall = 0;
    env_b.resend_stall = 0;
    drain("resend_skips_acked");
  endtask

  // ====================================================================
  // A flit held in the PHY across an epoch wrap
  // ====================================================================

  // The remote's first data flit on module 0 of link A stays in the PHY
  // while module outages on the other modules re-stripe the link. Once the
  // remote has re-striped at least four times, its epoch is back at the
  // held flit's and the flit's number next falls on module 0, the flit
  // is given back just ahead of the new flit with that number and epoch.
  // The adapter must not deliver the old flit in its place (datasheet,
  // section 6.5, and the message model's rule that a PROPOSE waits until
  // no data flit of its epoch is in flight). With +toward=remote the
  // adapter's flit is held, its own PROPOSE messages step the epoch, and
  // the remote must take nothing from the old flit. The outages are
  // spaced unevenly so that the stripe turn at each re-stripe varies.
  function automatic bit held_flit_due(bit to_remote);
    int count;
    int turn;
    if (to_remote) begin
      count = map_count(env_a.remote.rx_map);
      return fdi_a_pl_state_sts == STATE_ACTIVE && count == 4
             && env_a.dut_restripe_proposes - env_a.held_restripes_from >= env_a.held_restripes
             && env_a.remote.rx_epoch == env_a.held_header.epoch
             && seq_distance(env_a.remote.expected[env_a.held_module], env_a.held_header.seq) % count == 0;
    end
    if (env_a.remote.state_code() != STATE_ACTIVE
        || env_a.remote.restripes - env_a.held_restripes_from < env_a.held_restripes
        || env_a.remote.tx_epoch != env_a.held_header.epoch) begin
      return 1'b0;
    end
    count = map_count(env_a.remote.tx_map);
    turn = (env_a.remote.tx_turn + seq_distance(env_a.remote.next_seq, env_a.held_header.seq)) % count;
    return map_module(env_a.remote.tx_map, turn) == env_a.held_module;
  endfunction

  // Every row of link A stays in the PHY for the longest transit that the
  // interface specification allows, while its modules fail and return as
  // fast as the re-stripes follow each other. A flit that arrives in its
  // own epoch after four re-stripes must still be delivered once and in
  // order (datasheet, sections 6.4 and 6.5).
  localparam int FLAP_SPACING = 10;
  localparam int FLAP_COUNT   = 60;

  task automatic epoch_wrap_at_transit();
    int seen;
    int times [$];
    int shortest;
    env_a.clear_watch = 1'b1;
    env_a.phy_delay = PHY_TRANSIT - env_a.PHY_LATENCY;
    wait_cycles(2 * PHY_TRANSIT);
    traffic(1'b1);
    wait_cycles(300);
    seen = env_a.dut_restripe_proposes;
    for (int k = 0; k < FLAP_COUNT; k++) begin
      env_a.set_module(1 + k / 2 % 3, k % 2);
      for (int i = 0; i < FLAP_SPACING; i++) begin
        wait_cycles(1);
        if (env_a.dut_restripe_proposes != seen) begin
          times.push_back(env_a.cycle);
          seen = env_a.dut_restripe_proposes;
        end
      end
    end
    env_a.all_modules(1'b1);
    wait_active(LONG_WAIT, "module outages at the longest transit");
    wait_cycles(400);
    drain("epoch_wrap_held_flit at the longest transit");
    shortest = NEVER;
    for (int k = 0; k + 3 < times.size(); k++) begin
      if (times[k+3] - times[k] < shortest) begin
        shortest = times[k+3] - times[k];
      end
    end
    $display("%0d PROPOSE messages of the adapter, four within %0d cycles at the closest", times.size(), shortest);
    $display("data flits in their own epoch after four re-stripes: %0d toward the remote, %0d toward the adapter",
             env_a.epoch_returns_to_remote, env_a.epoch_returns_to_dut);
  endtask

  task automatic run_epoch_wrap_held_flit();
    string toward;
    string hold;
    bit    to_remote;
    int    outage;
    int    rounds;
    int    waited;
    if (!$value$plusargs("toward=%s", toward)) begin
      toward = "adapter";
    end
    if (toward != "adapter" && toward != "remote") begin
      fail($sformatf("unknown direction %s", toward));
    end
    to_remote = toward == "remote";
    if ($value$plusargs("hold=%s", hold) && hold == "transit") begin
      epoch_wrap_at_transit();
      return;
    end
    env_a.held_to_remote = to_remote;
    traffic(1'b1);
    wait_cycles(100);
    env_a.held_module = 0;
    env_a.held_armed = 1'b1;
    waited = 0;
    while (!env_a.holding) begin
      wait_cycles(1);
      waited++;
      if (waited > 200) begin
        fail($sformatf("no data flit toward the %s was held on module 0", toward));
      end
    end
    $display("held flit %0d of epoch %0d from cycle %0d", env_a.held_header.seq, env_a.held_header.epoch,
             env_a.held_cycle);

    outage = 1;
    rounds = 0;
    while (!env_a.held_released) begin
      if (held_flit_due(to_remote)) begin
        waited = 0;
        while (!env_a.held_released && waited < 800) begin
          wait_cycles(1);
          waited++;
        end
        if (env_a.held_released) begin
          break;
        end
      end
      env_a.set_module(outage, 1'b0);
      wait_cycles(20);
      env_a.set_module(outage, 1'b1);
      wait_restripe($sformatf("outage %0d of module %0d", rounds, outage));
      wait_cycles(60 + 3 * rounds);
      outage = outage % 3 + 1;
      rounds++;
      if (rounds > 40) begin
        fail($sformatf("the held flit found no new flit of its number and epoch on its module in %0d outages", rounds));
      end
    end
    wait_cycles(300);
    drain("epoch_wrap_held_flit");
    $display("the flit was held %0d cycles over %0d outages", env_a.held_release_cycle - env_a.held_cycle, rounds);
  endtask

  // ====================================================================
  // Landing buffers at a loop beyond DEPTH x 9 cycles
  // ====================================================================

  // Beyond an acknowledge loop of DEPTH x 9 cycles the window paces the
  // link, and with bit errors the landing buffers fill behind each gap.
  // Every flit is still delivered once and in order, and a data flit that
  // reaches the adapter whole, in its epoch and with the number that its
  // module expects is accepted (datasheet, sections 4.2, 5.1 and 14.2).
  // PHY delays of 64 and 96 cycles each way give loops of about 168 and
  // 232 cycles, and the second phase fills the remote's idle turns with
  // NOPs.
  localparam int LONG_LOOP_DELAYS [2] = '{64, 96};

  task automatic run_landing_long_loop();
    for (int phase = 0; phase < 2; phase++) begin
      env_a.phy_delay = LONG_LOOP_DELAYS[phase];
      env_b.phy_delay = LONG_LOOP_DELAYS[phase];
      wait_cycles(2 * LONG_LOOP_DELAYS[phase]);
      env_a.start_landing_watch();
      env_b.start_landing_watch();
      env_a.remote.nop_fill = phase == 1;
      env_b.remote.nop_fill = phase == 1;
      env_a.corrupt_to_dut_rate = 5;
      env_b.corrupt_to_dut_rate = 5;
      env_a.corrupt_to_remote_rate = 5;
      env_b.corrupt_to_remote_rate = 5;
      traffic(1'b1);
      wait_cycles(3000);
      env_a.corrupt_to_dut_rate = 0;
      env_b.corrupt_to_dut_rate = 0;
      env_a.corrupt_to_remote_rate = 0;
      env_b.corrupt_to_remote_rate = 0;
      env_a.remote.nop_fill = 1'b0;
      env_b.remote.nop_fill = 1'b0;
      drain($sformatf("loop of %0d cycles of PHY delay each way", LONG_LOOP_DELAYS[phase]));
      env_a.landing_watch = 1'b0;
      env_b.landing_watch = 1'b0;
      $display("PHY delay %0d: %0d and %0d flit errors toward the adapters so far, %0d and %0d refused", LONG_LOOP_DELAYS[phase],
               env_a.injected_to_dut, env_b.injected_to_dut, env_a.landing_refusals, env_b.landing_refusals);
    end
  endtask

  // ====================================================================
  // An old acknowledge kept at the remote's RDI
  // ====================================================================

  // The remote's NOP on module 0 of link A waits at its RDI, after row 0 or
  // with row 7 alone, while the adapter's flits are delivered and
  // acknowledged on the other modules. The remote stops delivering once
  // the NOP's acknowledge is ACK_HOLD_STEPS behind (datasheet, section
  // 6.1), so the adapter fills its window and FDI closes. The NOP then goes
  // on. FDI must open again, and the adapter must never take a flit more
  // than DEPTH x N numbers after the remote's last delivery, which would
  // show a flit retired before delivery.
  localparam int AGED_ROUNDS = 2;

  task automatic aged_ack(bit row7);
    int waited;
    int quiet;
    int taken;
    int age;
    env_a.remote_traffic = 1'b0;
    env_a.dut_traffic = 1'b1;
    wait_cycles(100);
    if (row7) begin
      env_a.stall_row7_nop_to_dut[0] = 3000;
    end else begin
      env_a.stall_nop_to_dut[0] = 3000;
    end
    waited = 0;
    while (env_a.stall_armed() || env_a.stall_row7_nop_to_dut[0] > 0 || env_a.row7_stall_due[0] > 0) begin
      wait_cycles(1);
      waited++;
      if (waited > 200) begin
        fail("no NOP of the remote took the PHY stall");
      end
    end
    waited = 0;
    while (seq_distance(env_a.stalled_ack_to_dut[0], seq_t'(env_a.remote.expected_link - 8'd1)) < ACK_HOLD_STEPS) begin
      wait_cycles(1);
      waited++;
      if (waited > 1500) begin
        fail($sformatf("the remote's acknowledge did not move %0d past the stalled NOP", ACK_HOLD_STEPS));
      end
    end

    // window filled against the remote's held deliveries
    taken = env_a.dut_next_seq;
    quiet = 0;
    waited = 0;
    while (quiet < 60) begin
      wait_cycles(1);
      quiet = (env_a.dut_next_seq == taken) ? quiet + 1 : 0;
      taken = env_a.dut_next_seq;
      waited++;
      if (waited > LONG_WAIT) begin
        fail("FDI did not close with the remote's deliveries held");
      end
    end
    age = seq_distance(env_a.stalled_ack_to_dut[0], seq_t'(env_a.remote.expected_link - 8'd1));
    $display("%s held: acknowledge %0d stamped, %0d delivered since, adapter window at %0d flits", row7 ? "row 7" : "row 0",
             env_a.stalled_ack_to_dut[0], age, env_a.window_peak);
    if (age != ACK_HOLD_STEPS) begin
      fail($sformatf("the remote delivered %0d flits past a NOP whose row waits, %0d expected", age, ACK_HOLD_STEPS));
    end
    env_a.hold_rx[0] = 0;
    wait_cycles(150);
    expect_fdi_open("a NOP held at the remote's RDI went on");
    drain("acknowledge of a held NOP");
  endtask

  task automatic run_ack_aged_row();
    string held;
    if (!$value$plusargs("held=%s", held)) begin
      held = "row0";
    end
    if (held != "row0" && held != "row7") begin
      fail($sformatf("unknown held row %s", held));
    end
    env_a.remote.hold_aged_ack = 1'b1;
    env_a.window_watch = 1'b1;
    env_a.ack_age_watch = 1'b1;
    repeat (AGED_ROUNDS) begin
      aged_ack(held == "row7");
    end
  endtask

  // ====================================================================
  // Acknowledge of a row 7 that waits at RDI
  // ====================================================================

  // Row 7 of a flit on link A waits at RDI for hundreds of cycles while the
  // other modules go on. With side=remote it is the remote's NOP on module
  // 0, while the adapter sends at full rate with about 3% of its flits
  // corrupted (4 rows in 1,000). With side=adapter it is the adapter's data
  // flit on module 0, then on module 2, while the remote sends at full
  // rate. No flit may reach the far end with an acknowledge 64 or more
  // behind its sender's, every flit is delivered and FDI opens again.
  // With side=adapter and during=fail or reset, the adapter's row 7 on
  // module 0 first waits 600 cycles, and once its acknowledge has stopped,
  // module 0 fails and returns, or the remote is reset, which re-stripes or
  // clears the adapter's receive direction while the merge is held.
  localparam int REMOTE_ROW7_HOLDS  [6] = '{420, 470, 520, 580, 630, 680};
  localparam int ADAPTER_ROW7_HOLDS [2] = '{320, 320};
  localparam int EVENT_ROW7_HOLD = 600;

  task automatic row7_wait_event(string what);
    int waited;
    int held_from;
    held_from = env_a.ack_hold_cycles;
    env_a.stall_row7_data_to_remote[0] = EVENT_ROW7_HOLD;
    waited = 0;
    while (env_a.ack_hold_cycles == held_from) begin
      wait_cycles(1);
      waited++;
      if (waited > 400) begin
        fail("the adapter's acknowledge did not stop for its row 7 held at RDI");
      end
    end
    wait_cycles(20);
    case (what)
      "fail": begin
        env_a.set_module(0, 1'b0);
        wait_restripe("failure of a module whose row 7 waits");
        wait_cycles(100);
        env_a.set_module(0, 1'b1);
        wait_restripe("return of the module");
      end
      "reset": begin
        env_a.reset_remote(12);
        wait_cycles(30);
        wait_active(LONG_WAIT, "reset of the remote while row 7 waits");
      end
      default: begin
        fail($sformatf("unknown event %s", what));
      end
    endcase
    wait_cycles(EVENT_ROW7_HOLD);
  endtask

  task automatic run_ack_row7_wait();
    string side;
    string during;
    int    waited;
    int    m;
    if (!$value$plusargs("side=%s", side)) begin
      side = "remote";
    end
    if (!$value$plusargs("during=%s", during)) begin
      during = "";
    end
    env_a.ack_age_watch = 1'b1;
    env_a.window_watch = 1'b1;
    env_a.remote.hold_aged_ack = 1'b1;

    if (side == "remote") begin
      env_a.corrupt_to_remote_rate = 4;
      env_a.dut_traffic = 1'b1;
      wait_cycles(100);
      foreach (REMOTE_ROW7_HOLDS[k]) begin
        env_a.stall_row7_nop_to_dut[0] = REMOTE_ROW7_HOLDS[k];
        waited = 0;
        while (env_a.stall_row7_nop_to_dut[0] > 0 || env_a.row7_stall_due[0] > 0) begin
          wait_cycles(1);
          waited++;
          if (waited > 600) begin
            fail("no NOP of the remote took the row 7 stall");
          end
        end
        wait_cycles(REMOTE_ROW7_HOLDS[k] + 200);
        $display("row 7 held %0d cycles with acknowledge %0d, the remote has delivered up to %0d",
                 REMOTE_ROW7_HOLDS[k], env_a.stalled_ack_to_dut[0], seq_t'(env_a.remote.expected_link - 8'd1));
      end
      // a flit lost while its NAK waited is resent at the adapter's timeout of 512 cycles
      env_a.corrupt_to_remote_rate = 0;
      wait_cycles(600);
    end else if (side == "adapter") begin
      env_a.dut_traffic = 1'b1;
      env_a.remote_traffic = 1'b1;
      wait_cycles(100);
      if (during != "") begin
        row7_wait_event(during);
      end
      foreach (ADAPTER_ROW7_HOLDS[k]) begin
        m = 2 * k;
        env_a.stall_row7_data_to_remote[m] = ADAPTER_ROW7_HOLDS[k];
        waited = 0;
        while (env_a.stall_row7_data_to_remote[m] > 0) begin
          wait_cycles(1);
          waited++;
          if (waited > 200) begin
            fail($sformatf("no data flit of the adapter on module %0d took the row 7 stall", m));
          end
        end
        wait_cycles(ADAPTER_ROW7_HOLDS[k] + 200);
      end
    end else begin
      fail($sformatf("unknown side %s", side));
    end

    expect_fdi_open($sformatf("row 7 waits on the %s side", side));
    drain($sformatf("ack_row7_wait on the %s side", side));
    $display("oldest acknowledge at row 7's arrival: %0d at the adapter, %0d at the remote",
             env_a.ack_age_to_dut, env_a.ack_age_to_remote);
  endtask

  // ====================================================================
  // Flits in the PHY across a reset
  // ====================================================================

  // Every row stays in the PHY for the longest transit that the interface
  // specification allows, each way. The adapter and then the remotes are
  // reset in mid-traffic, so data flits of the old session are in the PHY
  // when each side is reset. The side that learns of the reset has been
  // quiet long enough to have an open window, and a burst of its data
  // flits runs into the learning. None of these flits may reach a
  // receiver after that receiver's clear (datasheet, section 6.6), every
  // flit is delivered once and in order, and the links start again.
  localparam int LEARN_BURST = 32;
  localparam int BURST_LEAD  = 30;

  task automatic run_quiet_transit_flit();
    int waited;
    env_a.clear_watch = 1'b1;
    env_b.clear_watch = 1'b1;
    env_a.phy_delay = PHY_TRANSIT - env_a.PHY_LATENCY;
    env_b.phy_delay = PHY_TRANSIT - env_b.PHY_LATENCY;
    wait_cycles(2 * PHY_TRANSIT);
    traffic(1'b1);
    wait_cycles(400);

    // adapter reset, the remotes' burst up to their learning
    env_a.remote_traffic = 1'b0;
    env_b.remote_traffic = 1'b0;
    wait_cycles(300);
    pulse_reset(8);
    wait_cycles(BURST_LEAD);
    env_a.remote_burst = LEARN_BURST;
    env_b.remote_burst = LEARN_BURST;
    wait_active(LONG_WAIT, "reset of the adapter");
    traffic(1'b1);
    wait_cycles(400);

    // remote reset, the adapter's burst up to its learning
    env_a.dut_traffic = 1'b0;
    env_b.dut_traffic = 1'b0;
    wait_cycles(300);
    env_a.reset_remote(12);
    env_b.reset_remote(12);
    wait_cycles(20);
    waited = 0;
    while (env_a.remote.tx_phase != TX_WAIT || env_a.remote.startup_wait > BURST_LEAD) begin
      wait_cycles(1);
      waited++;
      if (waited > 200) begin
        fail("the remote did not count its quiet time after its reset");
      end
    end
    env_a.dut_burst = LEARN_BURST;
    env_b.dut_burst = LEARN_BURST;
    wait_cycles(30);
    wait_active(LONG_WAIT, "reset of both remotes");
    traffic(1'b1);
    wait_cycles(400);
    drain("quiet_transit_flit");
    $display("closest data row 0 before a clear: A %0d and %0d cycles, B %0d and %0d cycles (remote, adapter)",
             env_a.remote_clear_margin, env_a.dut_clear_margin, env_b.remote_clear_margin, env_b.dut_clear_margin);
  endtask

  // ====================================================================
  // Main sequence and watchdog
  // ====================================================================

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    rst_n = 1'b0;
    wait_cycles(12);
    rst_n = 1'b1;
    wait_active(1000, "start-up");

    case (test)
      "workload":      run_workload();
      "latency":       run_latency();
      "crc_nak":       run_crc_nak();
      "timeout":       run_timeout();
      "restripe":      run_restripe();
      "replay_faults": run_replay_faults();
      "mgmt":          run_mgmt();
      "reset_local":   run_reset_local();
      "reset_remote":  run_reset_remote();
      "credits":       run_credits();
      "rejoin":        run_rejoin();
      "startup":       run_startup();
      "sb_credit_late_reset": run_sb_credit_late_reset();
      "sb_credit_reset_mid":  run_sb_credit_reset_mid();
      "window_full_loop": run_window_full_loop();
      "replay_short_timeout": run_replay_short_timeout();
      "ack_stale":     run_ack_stale();
      "ack_old_session": run_ack_old_session();
      "retry_rewind_lap":   run_retry_rewind_lap();
      "retry_acked_resend": run_retry_acked_resend();
      "rx_dropped_row": run_rx_dropped_row();
      "freeze_queued_rows": run_freeze_queued_rows();
      "state_blip":    run_state_blip();
      "startup_ack_hold": run_startup_ack_hold();
      "startup_resend": run_startup_resend();
      "propose_cross": run_propose_cross();
      "epoch_wrap_held_flit": run_epoch_wrap_held_flit();
      "landing_long_loop": run_landing_long_loop();
      "ack_aged_row":  run_ack_aged_row();
      "resend_back_to_back": run_resend_back_to_back();
      "resend_skips_acked": run_resend_skips_acked(80, 8, 1'b1);
      "resend_skips_two_acked": begin
        int hold;
        int distance;
        if (!$value$plusargs("hold=%d", hold)) hold = 28;
        if (!$value$plusargs("distance=%d", distance)) distance = 16;
        run_resend_skips_acked(hold, distance, 1'b0);
      end
      "quiet_transit_flit": run_quiet_transit_flit();
      "ack_row7_wait": run_ack_row7_wait();
      default:         fail($sformatf("unknown test %s", test));
    endcase

    $display("%s: %0d cycles, link A %0d and %0d flits, link B %0d and %0d flits", test, cycle,
             env_a.fdi_tx_count, env_a.fdi_rx_count, env_b.fdi_tx_count, env_b.fdi_rx_count);
    $display("remote counts A and B: CRC %0d %0d, sequence %0d %0d, sideband %0d %0d, %s%0d %0d, re-stripes %0d %0d",
             env_a.remote.crc_errors, env_b.remote.crc_errors, env_a.remote.seq_errors, env_b.remote.seq_errors,
             env_a.remote.sb_errors, env_b.remote.sb_errors, "timeouts ", env_a.remote.timeouts, env_b.remote.timeouts,
             env_a.remote.restripes, env_b.remote.restripes);
    if (env_a.violations + env_b.violations > 0) begin
      fail($sformatf("%0d rule violations on link A and %0d on link B", env_a.violations, env_b.violations));
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    repeat (40000) @(posedge clk);
    fail("watchdog: the run did not finish in 40000 cycles");
  end

endmodule
