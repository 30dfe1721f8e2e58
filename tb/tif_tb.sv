// ============================================================================
// tif_tb.sv  Self-checking TIF testbench
// ============================================================================

`timescale 1ns/1ps

module tif_tb;
  import tif_ref_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  realtime core_period;
  realtime link_period;
  logic    clk_core;
  logic    clk_d2d;
  logic    scan_clk;
  logic    rst_core_n;
  logic    rst_d2d_n;

  initial begin
    core_period = 0.8889;
    link_period = 1.0;
    if ($value$plusargs("period_ns=%f", core_period)) ;
    if ($value$plusargs("link_period_ns=%f", link_period)) ;
    clk_core = 0;
    clk_d2d = 0;
    scan_clk = 0;
    #(link_period * 0.37);
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    forever begin
      #(link_period / 2.0);
      clk_d2d = ~clk_d2d;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         mesh_req_valid;
  logic [95:0]  mesh_req_data;
  wire          mesh_req_credit;
  logic         mesh_ack_valid;
  logic [95:0]  mesh_ack_data;
  wire          mesh_ack_credit;
  wire          mesh_inv_valid;
  wire  [95:0]  mesh_inv_data;
  logic         mesh_inv_credit;
  wire          mesh_rsp_valid;
  wire  [95:0]  mesh_rsp_data;
  logic         mesh_rsp_credit;
  logic         d2d_rx_valid;
  logic [127:0] d2d_rx_data;
  wire  [1:0]   d2d_rx_credit;
  wire          d2d_tx_valid;
  wire  [127:0] d2d_tx_data;
  logic [1:0]   d2d_tx_credit;
  logic         scan_mode;
  logic         scan_en;
  logic [23:0]  scan_in;
  wire  [23:0]  scan_out;

  tif dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_d2d         (clk_d2d),
    .rst_d2d_n       (rst_d2d_n),
    .mesh_req_valid  (mesh_req_valid),
    .mesh_req_data   (mesh_req_data),
    .mesh_req_credit (mesh_req_credit),
    .mesh_ack_valid  (mesh_ack_valid),
    .mesh_ack_data   (mesh_ack_data),
    .mesh_ack_credit (mesh_ack_credit),
    .mesh_inv_valid  (mesh_inv_valid),
    .mesh_inv_data   (mesh_inv_data),
    .mesh_inv_credit (mesh_inv_credit),
    .mesh_rsp_valid  (mesh_rsp_valid),
    .mesh_rsp_data   (mesh_rsp_data),
    .mesh_rsp_credit (mesh_rsp_credit),
    .d2d_rx_valid    (d2d_rx_valid),
    .d2d_rx_data     (d2d_rx_data),
    .d2d_rx_credit   (d2d_rx_credit),
    .d2d_tx_valid    (d2d_tx_valid),
    .d2d_tx_data     (d2d_tx_data),
    .d2d_tx_credit   (d2d_tx_credit),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  tif_ref   model;
  string    test_name;
  longint   seed;
  longint   core_cycle;
  longint   link_cycle;
  longint   max_cycles;
  bit       finished;
  bit       trace;

  // settings of the mesh stop and the cores
  int       inv_credit_count;
  int       rsp_credit_count;
  int       inv_credit_delay;
  int       rsp_credit_delay;
  int       ack_delay_min;
  int       ack_delay_max;
  bit       acks_paused;
  bit       requests_paused;

  // settings of the adapter
  int       tx_credit_count [2];
  int       link_delay_min;
  int       link_delay_max;
  bit       hold_class [2];
  int       dut_die;

  // mesh request sender
  mesh_msg_t request_queue [$];
  int       req_credits;
  int       ack_credits;
  bit       req_credit_seen;
  longint   core_reset_released;
  bit       core_in_reset;
  int       core_reset_cycles;
  longint   last_request_cycle;

  // mesh invalidate and response receivers
  int       inv_held;
  int       inv_initial;
  longint   inv_returns [$];
  int       rsp_held;
  int       rsp_initial;
  longint   rsp_returns [$];
  longint   last_inv_cycle;
  longint   last_ack_cycle;

  // INV_ACKs
  typedef struct {
    int       core;
    bit [7:0] tag;
    longint   due;
  } ack_t;
  ack_t      ack_pending [$];
  mesh_msg_t ack_queue [$];

  // die-to-die adapter
  typedef struct {
    link_msg_t msg;
    longint    due;
  } link_slot_t;
  link_slot_t to_dut [2][$];
  link_slot_t to_die [4][2][$];
  int       rx_credits [2];
  int       tx_held [2];
  int       tx_initial [2];
  longint   tx_returns [2][$];
  bit       link_in_reset;
  int       link_reset_cycles;
  longint   last_delivery_cycle;

  bit       core_reset_seen;
  bit       link_reset_seen;
  int       req_credit_in;
  int       ack_credit_in;
  int       rx_credit_in [2];
  bit       rsp_paused;
  bit       inv_paused;
  bit       tx_paused [2];
  int       credit_start;
  int       core_credit_wait;
  int       link_credit_wait;

  // random traffic
  bit       traffic_on;
  int       traffic_percent;
  int       traffic_depth;
  int       mix_fill;
  int       mix_tlbi;
  int       mix_sync;
  int       mix_cfg;
  bit [31:0] pool [$];

  // figures
  bit       measure_latency;
  longint   latency_start;
  bit [31:0] latency_key;
  bit       latency_open;
  int       latency_max;
  int       latency_count;

  // ==========================================================================
  // Core domain
  // ==========================================================================

  function automatic bit outputs_known_core();
    return !$isunknown({mesh_req_credit, mesh_ack_credit, mesh_inv_valid, mesh_rsp_valid});
  endfunction

  function automatic void core_reset_state();
    request_queue.delete();
    ack_pending.delete();
    ack_queue.delete();
    req_credits = 0;
    ack_credits = 0;
    req_credit_seen = 0;
    inv_held = 0;
    inv_initial = inv_credit_count;
    inv_returns.delete();
    rsp_held = 0;
    rsp_initial = rsp_credit_count;
    rsp_paused = 0;
    inv_paused = 0;
    core_credit_wait = credit_start;
    rsp_returns.delete();
    latency_open = 0;
  endfunction

  function automatic void receive_inv(mesh_msg_t m);
    ack_t ack;
    if (m.opcode != OP_INV) begin
      model.fail($sformatf("mesh_inv carries opcode %0d", m.opcode));
      return;
    end
    model.inv_received(m);
    last_inv_cycle = core_cycle;
    if (trace)
      $display("[%0d] INV core %0d key %h tag %0d", core_cycle, m.core, m.key, m.tag);
    ack.core = m.core;
    ack.tag = m.tag;
    ack.due = core_cycle + model.rng.range(ack_delay_min, ack_delay_max);
    ack_pending.push_back(ack);
    if (latency_open && m.key == latency_key) begin
      int latency;
      latency = int'(core_cycle - latency_start);
      latency_open = 0;
      latency_count++;
      if (latency > latency_max)
        latency_max = latency;
      if (latency < 5 || latency > 6)
        model.fail($sformatf("first INV of key %h %0d cycles after its TLBI, expected 5 or 6", m.key, latency));
    end
  endfunction

  function automatic void core_sample();
    mesh_msg_t m;
    if (!outputs_known_core())
      model.fail("unknown value on a mesh control output");

    // credits toward the bench
    if (mesh_req_credit) begin
      if (!req_credit_seen) begin
        req_credit_seen = 1;
        if (core_cycle - core_reset_released < WALK_CYCLES - 8)
          model.fail($sformatf("first request credit %0d cycles after reset, before the table walk can end",
                               core_cycle - core_reset_released));
      end
      req_credit_in = 1;
      if (req_credits + 1 > MESH_CREDITS)
        model.fail($sformatf("request credits exceed %0d", MESH_CREDITS));
    end
    if (mesh_ack_credit) begin
      ack_credit_in = 1;
      if (ack_credits + 1 > MESH_CREDITS)
        model.fail($sformatf("acknowledgment credits exceed %0d", MESH_CREDITS));
    end

    // invalidations
    if (mesh_inv_valid) begin
      if (inv_held == 0)
        model.fail("INV sent without a credit");
      else
        inv_held--;
      inv_returns.push_back(core_cycle + inv_credit_delay);
      receive_inv(mesh_unpack(mesh_inv_data));
    end

    // responses
    if (mesh_rsp_valid) begin
      if (rsp_held == 0)
        model.fail("response sent without a credit");
      else
        rsp_held--;
      rsp_returns.push_back(core_cycle + rsp_credit_delay);
      m = mesh_unpack(mesh_rsp_data);
      if (trace)
        $display("[%0d] response %0d core %0d key %h status %0d", core_cycle, m.opcode, m.core, m.key, m.status);
      model.response_received(m);
    end
  endfunction

  function automatic void core_drive();
    mesh_msg_t m;
    int count;

    // requests
    mesh_req_valid = 0;
    mesh_req_data = '0;
    if (req_credits > 0 && request_queue.size() > 0 && !requests_paused) begin
      m = request_queue.pop_front();
      mesh_req_valid = 1;
      mesh_req_data = mesh_pack(m);
      req_credits--;
      model.request_sent(m);
      last_request_cycle = core_cycle;
      if (trace)
        $display("[%0d] request %0d core %0d key %h", core_cycle, m.opcode, m.core, m.key);
      if (measure_latency && m.opcode == OP_TLBI && !latency_open) begin
        latency_open = 1;
        latency_start = core_cycle;
        latency_key = m.key;
      end
    end

    // acknowledgments
    count = ack_pending.size();
    for (int i = 0; i < count; i++) begin
      ack_t ack;
      ack = ack_pending.pop_front();
      if (ack.due <= core_cycle && !acks_paused) begin
        m = mesh_request(OP_INV_ACK, ack.core, 0, 0, 0);
        m.tag = ack.tag;
        ack_queue.push_back(m);
      end else
        ack_pending.push_back(ack);
    end
    mesh_ack_valid = 0;
    mesh_ack_data = '0;
    if (ack_credits > 0 && ack_queue.size() > 0) begin
      m = ack_queue.pop_front();
      mesh_ack_valid = 1;
      mesh_ack_data = mesh_pack(m);
      ack_credits--;
      model.ack_sent(m.core, m.tag);
      last_ack_cycle = core_cycle;
      if (trace)
        $display("[%0d] INV_ACK core %0d tag %0d", core_cycle, m.core, m.tag);
    end

    // credits toward the filter
    mesh_inv_credit = 0;
    mesh_rsp_credit = 0;
    if (core_credit_wait > 0) begin
      core_credit_wait--;
      return;
    end
    if (inv_initial > 0) begin
      inv_initial--;
      inv_held++;
      mesh_inv_credit = 1;
    end else if (inv_returns.size() > 0 && inv_returns[0] <= core_cycle && !inv_paused) begin
      void'(inv_returns.pop_front());
      inv_held++;
      mesh_inv_credit = 1;
    end
    if (rsp_initial > 0) begin
      rsp_initial--;
      rsp_held++;
      mesh_rsp_credit = 1;
    end else if (rsp_returns.size() > 0 && rsp_returns[0] <= core_cycle && !rsp_paused) begin
      void'(rsp_returns.pop_front());
      rsp_held++;
      mesh_rsp_credit = 1;
    end
  endfunction

  // Inputs change a little after each rising edge, so that they are stable
  // for the next edge whatever the order of events in a netlist. Outputs are
  // sampled later in the cycle, so that a design clocked on the wrong edge
  // shows up as a shorter latency.
  always @(posedge clk_core) begin
    #(core_period * 0.1);
    core_cycle++;
    model.cycle = core_cycle;
    if (!rst_core_n) begin
      core_reset_cycles++;
      if (!core_in_reset) begin
        core_in_reset = 1;
        model.core_reset();
      end
      core_reset_state();
      if (core_reset_cycles > 3 && outputs_judged())
        if (mesh_req_credit || mesh_ack_credit || mesh_inv_valid || mesh_rsp_valid)
          model.fail("mesh port active while rst_core_n is asserted");
      mesh_req_valid = 0;
      mesh_req_data = '0;
      mesh_ack_valid = 0;
      mesh_ack_data = '0;
      mesh_inv_credit = 0;
      mesh_rsp_credit = 0;
    end else begin
      if (core_in_reset) begin
        core_in_reset = 0;
        core_reset_released = core_cycle;
        core_reset_cycles = 0;
      end
      core_drive();
    end

    #(core_period * 0.5);
    if (rst_core_n && !core_in_reset) begin
      req_credit_in = 0;
      ack_credit_in = 0;
      if (outputs_judged())
        core_sample();
      if (traffic_on)
        traffic_step();

      // a credit seen in this cycle is spent from the next one
      req_credits += req_credit_in;
      ack_credits += ack_credit_in;
    end
    if (core_cycle % 512 == 0)
      check_timeouts();
    if (core_cycle > max_cycles && !finished) begin
      model.fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, max_cycles));
      dump_state();
      finish();
    end
  end

  // Outputs are judged only once both resets have acted
  function automatic bit outputs_judged();
    return core_reset_seen && link_reset_seen;
  endfunction

  // ==========================================================================
  // Die-to-die adapter and remote dies
  // ==========================================================================

  function automatic void link_reset_state();
    for (int c = 0; c < 2; c++) begin
      to_dut[c].delete();
      rx_credits[c] = 0;
      tx_held[c] = 0;
      tx_initial[c] = tx_credit_count[c];
      tx_paused[c] = 0;
      tx_returns[c].delete();
      for (int d = 0; d < 4; d++)
        to_die[d][c].delete();
    end
  endfunction

  function automatic void check_link_message(link_msg_t m);
    bit [3:0] own;
    bit [3:0] others;
    own = 4'b0001 << dut_die;
    others = ~own;
    if (m.kind > LINK_UP) begin
      model.fail($sformatf("die-to-die message of type %0d", m.kind));
      return;
    end
    if (m.reserved != 0)
      model.fail($sformatf("%s with reserved bits set", link_name(m.kind)));
    case (m.kind)
      LINK_RINV, LINK_ANNOUNCE: begin
        if (m.cls != CLASS_REQ)
          model.fail($sformatf("%s on the response class", link_name(m.kind)));
        if (m.clean || m.status)
          model.fail($sformatf("%s with bucket_clean or status set", link_name(m.kind)));
        if ((m.dest & own) != 0)
          model.fail($sformatf("%s addressed to the own die", link_name(m.kind)));
        if ((m.dest & ~model.addressable_mask()) != 0)
          model.fail($sformatf("%s of key %h addressed to %b, outside PRESENT %b",
                               link_name(m.kind), m.key, m.dest, model.cfg_present));
      end
      LINK_RACK, LINK_ANNOUNCE_ACK: begin
        if (m.cls != CLASS_RSP)
          model.fail($sformatf("%s on the request class", link_name(m.kind)));
        if (m.key != 0)
          model.fail($sformatf("%s with a key", link_name(m.kind)));
        if ($countones(m.dest) != 1 || (m.dest & own) != 0)
          model.fail($sformatf("%s addressed to %b", link_name(m.kind), m.dest));
        if (m.kind == LINK_ANNOUNCE_ACK && (m.clean || m.status))
          model.fail("ANNOUNCE_ACK with bucket_clean or status set");
      end
      default: begin
        if (m.key != 0 || m.tag != 0 || m.clean || m.status)
          model.fail($sformatf("%s with fields set", link_name(m.kind)));
        if ((m.dest & others) != others)
          model.fail($sformatf("%s addressed to %b, not to every other die", link_name(m.kind), m.dest));
      end
    endcase
  endfunction

  function automatic void link_sample();
    link_msg_t m;
    if ($isunknown({d2d_rx_credit, d2d_tx_valid}))
      model.fail("unknown value on a die-to-die control output");

    for (int c = 0; c < 2; c++)
      if (d2d_rx_credit[c]) begin
        rx_credit_in[c] = 1;
        if (rx_credits[c] + 1 > LINK_CREDITS)
          model.fail($sformatf("die-to-die class %0d credits exceed %0d", c, LINK_CREDITS));
      end

    if (d2d_tx_valid) begin
      m = link_unpack(d2d_tx_data);
      if (tx_held[m.cls] == 0)
        model.fail($sformatf("%s sent on class %0d without a credit", link_name(m.kind), m.cls));
      else
        tx_held[m.cls]--;
      tx_returns[m.cls].push_back(link_cycle + model.rng.range(1, 3));
      check_link_message(m);
      m.source = dut_die[1:0];
      if (trace)
        $display("[%0d] filter sends %s tag %0d key %h dest %b clean %0d", core_cycle, link_name(m.kind), m.tag, m.key, m.dest, m.clean);
      model.link_sent(m);
      for (int d = 0; d < 4; d++)
        if (m.dest[d] && d != dut_die) begin
          link_slot_t slot;
          slot.msg = m;
          slot.due = link_cycle + model.rng.range(link_delay_min, link_delay_max);
          if (to_die[d][m.cls].size() > 0 && to_die[d][m.cls][$].due > slot.due)
            slot.due = to_die[d][m.cls][$].due;
          to_die[d][m.cls].push_back(slot);
        end
    end
  endfunction

  function automatic void link_drive();
    int order [2];
    bit sent;

    // messages reach the remote dies
    for (int d = 0; d < 4; d++)
      for (int c = 0; c < 2; c++)
        while (to_die[d][c].size() > 0 && to_die[d][c][0].due <= link_cycle) begin
          link_slot_t slot;
          slot = to_die[d][c].pop_front();
          model.dies[d].receive(slot.msg, link_cycle);
        end

    // remote dies answer and make their own traffic
    for (int d = 0; d < 4; d++) begin
      model.dies[d].step(link_cycle);
      for (int c = 0; c < 2; c++)
        while (model.dies[d].outbox[c].size() > 0) begin
          link_slot_t slot;
          slot.msg = model.dies[d].outbox[c].pop_front();
          slot.due = link_cycle + model.rng.range(link_delay_min, link_delay_max);
          if (to_dut[c].size() > 0 && to_dut[c][$].due > slot.due)
            slot.due = to_dut[c][$].due;
          to_dut[c].push_back(slot);
        end
    end

    // one message a cycle toward the filter, the class chosen at random
    d2d_rx_valid = 0;
    d2d_rx_data = '0;
    order[0] = model.rng.below(2);
    order[1] = 1 - order[0];
    sent = 0;
    for (int i = 0; i < 2 && !sent; i++) begin
      int c;
      c = order[i];
      if (hold_class[c] || rx_credits[c] == 0 || to_dut[c].size() == 0 || to_dut[c][0].due > link_cycle)
        continue;
      begin
        link_slot_t slot;
        slot = to_dut[c].pop_front();
        d2d_rx_valid = 1;
        d2d_rx_data = link_pack(slot.msg);
        rx_credits[c]--;
        sent = 1;
        last_delivery_cycle = core_cycle;
        if (trace)
          $display("[%0d] die %0d sends %s tag %0d key %h clean %0d", core_cycle, slot.msg.source, link_name(slot.msg.kind),
                   slot.msg.tag, slot.msg.key, slot.msg.clean);
        model.dies[slot.msg.source].delivered(slot.msg);
      end
    end

    // credits toward the filter's transmitter
    d2d_tx_credit = 2'b00;
    if (link_credit_wait > 0)
      link_credit_wait--;
    else for (int c = 0; c < 2; c++) begin
      if (tx_initial[c] > 0) begin
        tx_initial[c]--;
        tx_held[c]++;
        d2d_tx_credit[c] = 1;
      end else if (tx_returns[c].size() > 0 && tx_returns[c][0] <= link_cycle && !tx_paused[c]) begin
        void'(tx_returns[c].pop_front());
        tx_held[c]++;
        d2d_tx_credit[c] = 1;
      end
    end
  endfunction

  always @(posedge clk_d2d) begin
    #(link_period * 0.1);
    link_cycle++;
    if (!rst_d2d_n) begin
      link_reset_cycles++;
      if (!link_in_reset) begin
        link_in_reset = 1;
        for (int d = 0; d < 4; d++)
          model.dies[d].link_reset();
        model.disturb("link reset");
      end
      link_reset_state();
      link_credit_wait = credit_start;
      if (link_reset_cycles > 3 && outputs_judged())
        if (d2d_rx_credit != 0 || d2d_tx_valid)
          model.fail("die-to-die port active while rst_d2d_n is asserted");
      d2d_rx_valid = 0;
      d2d_rx_data = '0;
      d2d_tx_credit = 2'b00;
    end else begin
      if (link_in_reset) begin
        link_in_reset = 0;
        link_reset_cycles = 0;
        for (int d = 0; d < 4; d++)
          model.dies[d].link_restart();
      end
      link_drive();
    end

    #(link_period * 0.5);
    if (rst_d2d_n && !link_in_reset) begin
      rx_credit_in[0] = 0;
      rx_credit_in[1] = 0;
      if (outputs_judged())
        link_sample();
      rx_credits[0] += rx_credit_in[0];
      rx_credits[1] += rx_credit_in[1];
    end
  end

  // ==========================================================================
  // Watchdog and end of run
  // ==========================================================================

  function automatic void check_timeouts();
    realtime limit;
    limit = $realtime - 9000.0;
    for (int c = 0; c < 64; c++) begin
      fill_t row [bit [31:0]];
      row = model.fills[c];
      foreach (row[key])
        if (row[key].on_pins && row[key].sent < limit)
          model.fail($sformatf("FILL of key %h by core %0d has no grant after 9 us", key, c));
      if (model.syncs[c].open && model.syncs[c].on_pins && model.syncs[c].sent < limit)
        model.fail($sformatf("SYNC of core %0d has no SYNC_DONE after 9 us", c));
    end
    for (int d = 0; d < 4; d++)
      foreach (model.dies[d].rinv_open[tag])
        if (model.dies[d].rinv_open[tag].sent < limit && model.dies[d].rinv_open[tag].delivered > 0)
          model.fail($sformatf("RINV %0d of die %0d has no RACK after 9 us", tag, d));
    if (model.errors > 0) begin
      dump_state();
      finish();
    end
  endfunction

  function automatic void dump_state();
    $display("state: requests %0d credits req %0d ack %0d inv %0d rsp %0d, acks pending %0d queued %0d",
             request_queue.size(), req_credits, ack_credits, inv_held, rsp_held, ack_pending.size(), ack_queue.size());
    $display("state: open fills %0d syncs %0d invs %0d cfgs %0d, link rx credits %0d %0d tx held %0d %0d",
             model.open_fills(), model.open_syncs(), model.open_invs(), model.open_cfgs(),
             rx_credits[0], rx_credits[1], tx_held[0], tx_held[1]);
    for (int d = 0; d < 4; d++)
      $display("state: die %0d exists %0d up %0d muted %0d sees filter %0d%0d, rinv %0d announcing %0d pending %0d held %0d, to filter %0d %0d",
               d, model.dies[d].exists, model.dies[d].core_up, model.dies[d].muted, model.dies[d].dut_up[0],
               model.dies[d].dut_up[1], model.dies[d].rinv_open.size(), model.dies[d].announcing.size(),
               model.dies[d].pending.size(), model.dies[d].held_answers.size(), to_dut[0].size(), to_dut[1].size());
  endfunction

  function automatic void finish();
    finished = 1;
    $display("RESULT test=%s errors=%0d checks=%0d invs=%0d grants=%0d/%0d syncs=%0d/%0d clean=%0d cycles=%0d",
             test_name, model.errors, model.checks, model.invs, model.fills_granted, model.fills_failed,
             model.syncs_done, model.syncs_failed, model.precision_checks, core_cycle);
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
    #(core_period * 0.2);
  endtask

  task automatic link_cycles(int count);
    repeat (count) @(posedge clk_d2d);
    #(link_period * 0.2);
  endtask

  function automatic bit fill_request(int core, bit [31:0] key);
    fill_t fill;
    if (model.fills[core].exists(key))
      return 0;
    fill.seq = 0;
    fill.sent = 0;
    fill.cancelled = 0;
    fill.on_pins = 0;
    model.fills[core][key] = fill;
    request_queue.push_back(mesh_request(OP_FILL, core, key, 0, 0));
    return 1;
  endfunction

  function automatic void tlbi_request(int core, bit [31:0] key);
    request_queue.push_back(mesh_request(OP_TLBI, core, key, 0, 0));
  endfunction

  function automatic bit sync_request(int core, int expected);
    if (model.syncs[core].open)
      return 0;
    model.syncs[core].open = 1;
    model.syncs[core].on_pins = 0;
    model.syncs[core].expected = expected;
    request_queue.push_back(mesh_request(OP_SYNC, core, 0, 0, 0));
    return 1;
  endfunction

  function automatic void cfg_request(int core, bit write, bit [7:0] address, bit [31:0] data);
    request_queue.push_back(mesh_request(write ? OP_CFG_WRITE : OP_CFG_READ, core, 0, address, data));
  endfunction

  task automatic wait_grant(int core, bit [31:0] key, int limit = 6000);
    int waited;
    waited = 0;
    while (model.fills[core].exists(key)) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        model.fail($sformatf("no FILL_GRANT of key %h to core %0d", key, core));
        finish();
      end
    end
  endtask

  task automatic wait_sync(int core, int limit = 6000);
    int waited;
    waited = 0;
    while (model.syncs[core].open) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        model.fail($sformatf("no SYNC_DONE to core %0d", core));
        finish();
      end
    end
  endtask

  task automatic fill_wait(int core, bit [31:0] key);
    void'(fill_request(core, key));
    wait_grant(core, key);
  endtask

  task automatic cfg_wait(int core, bit write, bit [7:0] address, bit [31:0] data);
    int waited;
    cfg_request(core, write, address, data);
    waited = 0;
    while (request_queue.size() > 0 || model.cfg_expect[core].size() > 0) begin
      cycles(1);
      waited++;
      if (waited > 6000) begin
        model.fail($sformatf("no CFG_RSP for address %h", address));
        finish();
      end
    end
  endtask

  function automatic bit link_idle();
    for (int c = 0; c < 2; c++) begin
      if (to_dut[c].size() > 0)
        return 0;
      for (int d = 0; d < 4; d++)
        if (to_die[d][c].size() > 0 || model.dies[d].outbox[c].size() > 0)
          return 0;
    end
    for (int d = 0; d < 4; d++)
      if (model.dies[d].active() && model.dies[d].open_legs() > 0)
        return 0;
    return 1;
  endfunction

  function automatic bit bench_quiet();
    return request_queue.size() == 0 && ack_pending.size() == 0 && ack_queue.size() == 0
           && model.open_fills() == 0 && model.open_syncs() == 0 && model.open_cfgs() == 0
           && model.open_invs() == 0 && link_idle() && core_cycle - last_inv_cycle > 8
           && core_cycle - last_ack_cycle > 16 && core_cycle - last_delivery_cycle > 24;
  endfunction

  task automatic wait_quiet(int limit = 20000);
    int waited;
    waited = 0;
    while (!bench_quiet()) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        model.fail($sformatf("bench not quiet after %0d cycles: requests %0d fills %0d syncs %0d invs %0d link %0d",
                             limit, request_queue.size(), model.open_fills(), model.open_syncs(),
                             model.open_invs(), link_idle()));
        finish();
      end
    end
  endtask

  // Both resets from the start, then the configuration
  task automatic reset_all(int length);
    rst_core_n = 0;
    rst_d2d_n = 0;
    cycles(length);
    link_cycles(length);
    core_reset_seen = 1;
    link_reset_seen = 1;
    rst_d2d_n = 1;
    rst_core_n = 1;
  endtask

  task automatic wait_walk();
    int waited;
    waited = 0;
    while (!req_credit_seen) begin
      cycles(1);
      waited++;
      if (waited > WALK_CYCLES + 300) begin
        model.fail("no request credit after the table walk");
        finish();
      end
    end
  endtask

  task automatic wait_dies_up(bit [3:0] dies);
    int waited;
    bit all_up;
    waited = 0;
    all_up = 0;
    while (!all_up) begin
      all_up = 1;
      for (int d = 0; d < 4; d++)
        if (dies[d] && model.dies[d].exists && model.dies[d].core_up && !model.dies[d].dut_is_up())
          all_up = 0;
      if (!all_up) begin
        cycles(1);
        waited++;
        if (waited > 3000) begin
          model.fail("remote dies never saw the filter come up");
          finish();
        end
      end
    end
    // the filter must also have taken every UP from the dies
    cycles(60);
  endtask

  task automatic configure(int die, bit [3:0] present, bit filter);
    cfg_wait(1, 1, REG_DIE_ID, die);
    cfg_wait(2, 1, REG_PRESENT, present);
    if (filter)
      enable_filter();
  endtask

  // Filtering is enabled only after every core's TLB has been invalidated
  task automatic enable_filter();
    wait_quiet();
    model.flush_cores();
    cfg_wait(3, 1, REG_CTRL, 1);
    model.precise = 1;
  endtask

  task automatic disable_filter();
    cfg_wait(3, 1, REG_CTRL, 0);
  endtask

  task automatic set_dies(int die, bit [3:0] exist);
    dut_die = die;
    for (int d = 0; d < 4; d++) begin
      model.dies[d].exists = exist[d] && d != die;
      model.dies[d].core_up = 1;
      model.dies[d].pool = pool;
    end
  endtask

  task automatic start(int die, bit [3:0] present, bit filter);
    set_dies(die, 4'b1111);
    reset_all(40);
    wait_walk();
    configure(die, present, filter);
    wait_dies_up(present);
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================

  function automatic void build_pool(int extra);
    bit [10:0] shared_bucket;
    bit [7:0]  crowded_set;
    pool.delete();
    shared_bucket = 11'h123;
    crowded_set = 8'h4c;
    for (int i = 0; i < 3; i++)
      pool.push_back(key_in_bucket(shared_bucket, 21'h1000 + i * 21'h0777));
    for (int i = 0; i < 3; i++)
      pool.push_back(key_in_bucket({i[2:0] + 3'd1, crowded_set}, 21'h0a5a5 + i * 21'h1313));
    for (int i = 0; i < extra; i++)
      pool.push_back(model.rng.next());
  endfunction

  function automatic void traffic_step();
    int core;
    int choice;
    bit [31:0] key;
    if (request_queue.size() >= traffic_depth || !model.rng.chance(traffic_percent))
      return;
    core = model.rng.below(64);
    key = pool[model.rng.below(pool.size())];
    choice = model.rng.below(mix_fill + mix_tlbi + mix_sync + mix_cfg);
    if (choice < mix_fill) begin
      if (!model.installed[core].exists(key))
        void'(fill_request(core, key));
    end else if (choice < mix_fill + mix_tlbi) begin
      tlbi_request(core, key);
    end else if (choice < mix_fill + mix_tlbi + mix_sync) begin
      void'(sync_request(core, -1));
    end else begin
      cfg_request(core, 0, model.rng.below(6), 0);
    end
  endfunction

  task automatic traffic(int length, int percent, int depth);
    traffic_percent = percent;
    traffic_depth = depth;
    traffic_on = 1;
    cycles(length);
    traffic_on = 0;
  endtask

  // Rates are per thousand link cycles and die
  task automatic remote_traffic(int announce_permille, int rinv_permille);
    for (int d = 0; d < 4; d++) begin
      model.dies[d].announce_permille = announce_permille;
      model.dies[d].rinv_permille = rinv_permille;
      model.dies[d].pool = pool;
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // ==========================================================================
  // Test helpers
  // ==========================================================================

  function automatic int count_invs(bit [31:0] key, int from);
    int count;
    count = 0;
    for (int i = from; i < model.inv_log.size(); i++)
      if (model.inv_log[i].key == key)
        count++;
    return count;
  endfunction

  function automatic int count_invs_to(int core, bit [31:0] key, int from);
    int count;
    count = 0;
    for (int i = from; i < model.inv_log.size(); i++)
      if (model.inv_log[i].key == key && model.inv_log[i].core == core)
        count++;
    return count;
  endfunction

  function automatic int count_links(bit [2:0] kind, bit [31:0] key, int from);
    int count;
    count = 0;
    for (int i = from; i < model.link_log.size(); i++)
      if (model.link_log[i].msg.kind == kind && (kind > LINK_ANNOUNCE || key == 0 || model.link_log[i].msg.key == key))
        count++;
    return count;
  endfunction

  // Destinations of the RINVs since an index, of one key or of any when zero
  function automatic bit [3:0] rinv_dest(bit [31:0] key, int from);
    bit [3:0] mask;
    mask = 0;
    for (int i = from; i < model.link_log.size(); i++)
      if (model.link_log[i].msg.kind == LINK_RINV && (key == 0 || model.link_log[i].msg.key == key))
        mask |= model.link_log[i].msg.dest;
    return mask;
  endfunction

  function automatic int last_status(bit [3:0] opcode, int core, bit [31:0] key);
    for (int i = model.rsp_log.size() - 1; i >= 0; i--)
      if (model.rsp_log[i].opcode == opcode && model.rsp_log[i].core == core
          && (opcode != OP_FILL_GRANT || model.rsp_log[i].key == key))
        return model.rsp_log[i].status;
    return -1;
  endfunction

  function automatic void phase(string text);
    $display("[%0d] %s: %s", core_cycle, test_name, text);
  endfunction

  function automatic void expect_equal(int actual, int expected, string what);
    model.checks++;
    if (actual != expected)
      model.fail($sformatf("%s: %0d, expected %0d", what, actual, expected));
  endfunction

  // Sent in the cycle after the previous request left the queue plus gap
  task automatic send_spaced(mesh_msg_t m, int gap);
    while (request_queue.size() > 0)
      cycles(1);
    if (gap > 1)
      cycles(gap - 1);
    request_queue.push_back(m);
  endtask

  task automatic fill_spaced(int core, bit [31:0] key, int gap);
    fill_t fill;
    fill.seq = 0;
    fill.sent = 0;
    fill.cancelled = 0;
    fill.on_pins = 0;
    model.fills[core][key] = fill;
    send_spaced(mesh_request(OP_FILL, core, key, 0, 0), gap);
  endtask

  task automatic wait_sent();
    while (request_queue.size() > 0)
      cycles(1);
  endtask

  // Hold the response port by keeping the filter's credits
  // Returns the number of responses that the filter sent from its credits
  task automatic pause_responses(output int sent);
    int previous;
    while (rsp_returns.size() > 0 || rsp_initial > 0)
      cycles(1);
    rsp_paused = 1;
    sent = 0;
    for (int i = 0; i < 20 && (rsp_held > 0 || rsp_initial > 0); i++) begin
      previous = model.rsp_log.size();
      cfg_request(60, 0, REG_CTRL, 0);
      wait_sent();
      cycles(30);
      if (model.rsp_log.size() == previous)
        break;
      sent++;
    end
  endtask

  task automatic resume_responses();
    rsp_paused = 0;
  endtask

  task automatic hold_answers(bit [3:0] dies);
    for (int d = 0; d < 4; d++)
      if (dies[d])
        model.dies[d].auto_answer = 0;
  endtask

  task automatic release_answers(bit [3:0] dies);
    for (int d = 0; d < 4; d++)
      if (dies[d]) begin
        model.dies[d].auto_answer = 1;
        model.dies[d].release_answers(link_cycle);
      end
  endtask

  function automatic int held_count(int die);
    return model.dies[die].held_answers.size();
  endfunction

  task automatic wait_held(int die, int count, int limit = 2000);
    int waited;
    waited = 0;
    while (held_count(die) < count) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        model.fail($sformatf("die %0d holds %0d answers, expected %0d", die, held_count(die), count));
        finish();
      end
    end
  endtask

  task automatic cfg_read_exact(int core, bit [7:0] address, bit [31:0] value);
    model.read_override[core].push_back({1'b1, value});
    cfg_wait(core, 0, address, 0);
  endtask

  task automatic core_reset_pulse(int length);
    rst_core_n = 0;
    cycles(length);
    link_cycles(length);
    rst_core_n = 1;
  endtask

  task automatic link_reset_pulse(int length);
    rst_d2d_n = 0;
    cycles(length);
    link_cycles(length);
    rst_d2d_n = 1;
  endtask

  task automatic both_reset_pulse(int length);
    rst_core_n = 0;
    rst_d2d_n = 0;
    cycles(length);
    link_cycles(length);
    rst_d2d_n = 1;
    rst_core_n = 1;
  endtask

  // After a core reset: walk, reset values, configuration, and the dies see UP
  task automatic recover_core(int die, bit [3:0] present, bit filter);
    wait_walk();
    check_reset_values();
    configure(die, present, filter);
    wait_dies_up(present);
  endtask

  // STATUS when nothing is in flight: walk done, the dies up, no entries
  task automatic check_idle_status();
    bit [3:0] up;
    wait_quiet();
    cycles(30);
    up = 0;
    for (int d = 0; d < 4; d++)
      if (model.dies[d].exists && model.dies[d].core_up)
        up[d] = 1;
    cfg_read_exact(0, REG_STATUS, 32'h0000_0001 | (32'(up) << 4));
  endtask

  // The remote dies in order, skipping the filter's own number
  function automatic int remote_die(int index);
    int count;
    count = 0;
    for (int d = 0; d < 4; d++)
      if (d != dut_die) begin
        if (count == index)
          return d;
        count++;
      end
    return -1;
  endfunction

  task automatic check_reset_values();
    cfg_read_exact(0, REG_CTRL, 0);
    cfg_read_exact(0, REG_DIE_ID, 0);
    cfg_read_exact(0, REG_PRESENT, 0);
    cfg_read_exact(0, REG_ERROR, 0);
  endtask

  task automatic sync_all(int expected = -1);
    for (int c = 0; c < 64; c++)
      void'(sync_request(c, expected));
    for (int c = 0; c < 64; c++)
      wait_sync(c);
  endtask

  function automatic bit [31:0] fresh_key(bit [10:0] bucket);
    return key_in_bucket(bucket, model.rng.next());
  endfunction

  // ==========================================================================
  // workload: sustained mix and figures
  // ==========================================================================

  task automatic test_workload();
    realtime first_sent;
    longint first_cycle;
    int first_left;
    longint last_cycle;
    int requests;
    int inv_from;
    longint inv_first;
    longint inv_last;
    bit [31:0] burst_key;
    bit [31:0] keys [$];
    bit [31:0] unshared [$];
    real lookup_interval;
    real invalidate_interval;

    max_cycles = 40000;
    start(0, 4'b1111, 0);

    // broadcast phase
    phase("broadcast traffic");
    remote_traffic(20, 1);
    traffic(1200, 3, 4);
    remote_traffic(0, 0);
    wait_quiet();

    // filtering phase
    phase("filtering traffic");
    enable_filter();
    remote_traffic(30, 10);
    traffic(5000, 60, 6);
    remote_traffic(0, 0);
    wait_quiet();
    sync_all();

    // lookup interval: fill hits, unshared TLBIs and SYNCs back to back
    phase("lookup interval");
    // The TLBI keys are of buckets that every die has reported clean, so
    // they hold a tracker entry only for their own lookup.
    for (int k = 0; k < 8; k++) begin
      keys.push_back(fresh_key(11'h200 + k * 11'h011));
      fill_wait(0, keys[k]);
    end
    for (int k = 0; k < 16; k++) begin
      unshared.push_back(fresh_key(11'h400 + k * 11'h013));
      tlbi_request(0, unshared[k]);
    end
    wait_quiet();
    sync_all(0);
    requests = 0;
    for (int i = 0; i < 240; i++) begin
      int core;
      core = 1 + (i % 63);
      case (i % 8)
        0, 2, 4, 6: void'(fill_request(core, keys[(i / 8) % 8]));
        1, 3, 7:    tlbi_request(core, unshared[i % 16]);
        default:    void'(sync_request(core, -1));
      endcase
    end
    requests = request_queue.size();
    // the window skips the requests that the first credits let through
    while (request_queue.size() > requests - 24)
      cycles(1);
    first_cycle = last_request_cycle;
    first_left = request_queue.size();
    while (request_queue.size() > 0)
      cycles(1);
    last_cycle = last_request_cycle;
    lookup_interval = real'(last_cycle - first_cycle) / real'(first_left);
    if (lookup_interval > 2.05)
      model.fail($sformatf("%0.3f cycles per lookup under a saturating mix", lookup_interval));
    wait_quiet();

    // invalidate interval: one key held by all 64 cores
    phase("invalidate interval");
    burst_key = fresh_key(11'h5a5);
    for (int c = 0; c < 64; c++)
      void'(fill_request(c, burst_key));
    for (int c = 0; c < 64; c++)
      wait_grant(c, burst_key);
    wait_quiet();
    ack_delay_min = 0;
    ack_delay_max = 2;
    inv_from = model.inv_log.size();
    tlbi_request(1, burst_key);
    void'(sync_request(1, 0));
    wait_sync(1);
    expect_equal(count_invs(burst_key, inv_from), 64, "INVs of a key held by 64 cores");
    inv_first = model.inv_log[inv_from].cycle;
    inv_last = model.inv_log[model.inv_log.size() - 1].cycle;
    invalidate_interval = real'(inv_last - inv_first) / 63.0;
    if (inv_last - inv_first != 63)
      model.fail($sformatf("64 INVs of one TLBI took %0d cycles with credits to spare", inv_last - inv_first + 1));
    ack_delay_min = 1;
    ack_delay_max = 12;
    wait_quiet();

    // request to first INV, with die-to-die traffic present
    phase("request to first INV");
    remote_traffic(60, 0);
    for (int i = 0; i < 16; i++) begin
      bit [31:0] key;
      int waited;
      key = fresh_key(11'h600 + i * 11'h009);
      void'(fill_request(2 + i, key));
      void'(fill_request(40 + i, key));
      wait_grant(2 + i, key);
      wait_grant(40 + i, key);
      waited = 0;
      while (model.open_invs() > 0 || core_cycle - last_inv_cycle < 10 || core_cycle - last_request_cycle < 10
             || request_queue.size() > 0 || req_credits < 2) begin
        cycles(1);
        waited++;
        if (waited > 4000) begin
          model.fail("latency phase never became idle");
          finish();
        end
      end
      measure_latency = 1;
      cycles(i % 2);
      tlbi_request(30, key);
      cycles(20);
      measure_latency = 0;
      if (latency_open)
        model.fail($sformatf("no INV for the TLBI of key %h", key));
      latency_open = 0;
      // die-to-die RINVs between measurements
      if (i % 4 == 3) begin
        void'(model.dies[(dut_die + 1) % 4].invalidate(key));
        cycles(60);
      end
    end
    remote_traffic(0, 0);
    wait_quiet();
    sync_all(0);
    check_idle_status();

    $display("FIGURE lookup_interval_cycles %0.3f", lookup_interval);
    $display("FIGURE invalidate_interval_cycles %0.3f", invalidate_interval);
    $display("FIGURE request_to_invalidate_cycles %0d", latency_max);
    if (latency_count < 16)
      model.fail($sformatf("only %0d latency samples", latency_count));
  endtask

  // ==========================================================================
  // collide: requests that meet on one key
  // ==========================================================================

  task automatic test_collide();
    bit [31:0] key;
    int sent;
    int link_from;
    int inv_from;
    bit [3:0] others;

    max_cycles = 40000;
    start(2, 4'b1111, 1);
    others = 4'b1011;

    // FILL then FILL, gaps of one to four cycles
    phase("FILL then FILL");
    for (int gap = 1; gap <= 4; gap++) begin
      key = fresh_key(11'h010 + gap);
      link_from = model.link_log.size();
      fill_spaced(5, key, 1);
      fill_spaced(9, key, gap);
      wait_grant(5, key);
      wait_grant(9, key);
      expect_equal(count_links(LINK_ANNOUNCE, key, link_from), 1, $sformatf("ANNOUNCEs for two fills %0d cycles apart", gap));
      expect_equal(last_status(OP_FILL_GRANT, 5, key), 0, "first fill status");
      expect_equal(last_status(OP_FILL_GRANT, 9, key), 0, "joining fill status");
      expect_equal(model.holders(key), 2, "holders after two fills");
    end
    wait_quiet();

    // FILL then TLBI, gaps of one to four cycles
    phase("FILL then TLBI");
    for (int gap = 1; gap <= 4; gap++) begin
      key = fresh_key(11'h020 + gap);
      inv_from = model.inv_log.size();
      fill_spaced(5, key, 1);
      send_spaced(mesh_request(OP_TLBI, 9, key, 0, 0), gap);
      void'(sync_request(9, 0));
      wait_sync(9);
      wait_grant(5, key);
      expect_equal(count_invs_to(5, key, inv_from), 1, $sformatf("INVs to a core filling %0d cycles before the TLBI", gap));
      wait_quiet();
      // the core filled again after its cancelled grant, and its bit was kept
      fill_wait(5, key);
      inv_from = model.inv_log.size();
      tlbi_request(9, key);
      void'(sync_request(9, 0));
      wait_sync(9);
      expect_equal(count_invs_to(5, key, inv_from), 1, "INVs after the refill");
      wait_quiet();
    end

    // last ANNOUNCE_ACK in each cycle around a joining FILL
    phase("last ANNOUNCE_ACK around a joining FILL");
    for (int pass = 0; pass < 3; pass++)
    for (int offset = -6; offset <= 12; offset++) begin
      int last_die;
      link_delay_min = 1 + pass;
      link_delay_max = 1 + pass;
      key = fresh_key(11'h030 + offset + 6 + pass * 20);
      link_from = model.link_log.size();
      hold_answers(others);
      void'(fill_request(5, key));
      for (int r = 0; r < 3; r++)
        wait_held(remote_die(r), 1);
      last_die = remote_die((offset + 6 + pass) % 3);
      release_answers(others & ~(4'b0001 << last_die));
      cycles(20);
      if (offset < 0) begin
        release_answers(4'b0001 << last_die);
        cycles(-offset);
        void'(fill_request(9, key));
      end else begin
        void'(fill_request(9, key));
        wait_sent();
        cycles(offset);
        release_answers(4'b0001 << last_die);
      end
      wait_grant(5, key);
      wait_grant(9, key);
      expect_equal(count_links(LINK_ANNOUNCE, key, link_from), 1, "ANNOUNCEs with a joining fill");
      expect_equal(last_status(OP_FILL_GRANT, 5, key), 0, "first fill status");
      expect_equal(last_status(OP_FILL_GRANT, 9, key), 0, $sformatf("joining fill status, offset %0d", offset));
      expect_equal(model.holders(key), 2, "holders after the joining fill");
    end
    link_delay_min = 1;
    link_delay_max = 6;
    wait_quiet();

    // a FILL joins a fill whose leg fails, and a TLBI follows two cycles behind
    phase("join to a failing fill");
    for (int offset = -12; offset <= 4; offset += 2) begin
      int down;
      down = remote_die((offset + 12) / 2 % 3);
      key = fresh_key(11'h060 + offset + 12);
      hold_answers(4'b0001 << down);
      void'(fill_request(5, key));
      wait_held(down, 1);
      if (offset < 0) begin
        model.dies[down].go_down();
        cycles(-offset);
        fill_spaced(9, key, 1);
      end else begin
        fill_spaced(9, key, 1);
        cycles(offset);
        model.dies[down].go_down();
      end
      send_spaced(mesh_request(OP_TLBI, 11, key, 0, 0), 2);
      release_answers(4'b0001 << down);
      cycles(100);
      model.dies[down].go_up();
      wait_dies_up(4'b0001 << down);
      wait_grant(5, key);
      wait_grant(9, key);
      void'(sync_request(11, -1));
      wait_sync(11);
      wait_quiet();

      // whatever the grants, the table must still cover every core that holds the key
      fill_wait(9, key);
      tlbi_request(11, key);
      void'(sync_request(11, -1));
      wait_sync(11);
      expect_equal(model.holders(key), 0, "holders after a TLBI behind a failing fill");
      wait_quiet();
    end
    sync_all();
    sync_all(0);

    // INV overtakes FILL_GRANT, and the core cancels its fill
    phase("INV overtakes FILL_GRANT");
    key = fresh_key(11'h044);
    pause_responses(sent);
    void'(fill_request(5, key));
    wait_sent();
    cycles(30);
    tlbi_request(9, key);
    wait_sent();
    cycles(30);
    expect_equal(model.fills[5].exists(key) && model.fills[5][key].cancelled, 1, "fill cancelled by an overtaking INV");
    resume_responses();
    wait_sent();
    cycles(100);
    wait_grant(5, key);
    expect_equal(model.installed[5].exists(key), 0, "key installed from a cancelled grant");
    void'(sync_request(9, 0));
    wait_sync(9);
    fill_wait(5, key);
    expect_equal(model.installed[5].exists(key), 1, "key installed after the new fill");

    // random collisions on a small pool
    phase("random collisions");
    build_pool(2);
    remote_traffic(30, 10);
    traffic(3000, 70, 8);
    remote_traffic(0, 0);
    wait_quiet();
    sync_all(0);
  endtask

  // ==========================================================================
  // set_conflict: five keys of one set, evictions
  // ==========================================================================

  task automatic test_set_conflict();
    bit [31:0] keys [5];
    bit holding [5];
    int inv_from;
    int evictions;
    bit [3:0] others;

    max_cycles = 40000;
    start(0, 4'b1111, 1);
    others = 4'b1110;

    // five keys of one set, four ways pinned by fills in flight
    phase("five keys of one set");
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < 5; k++)
        keys[k] = key_in_bucket({3'(k + round), 8'h77}, model.rng.next());
      inv_from = model.inv_log.size();
      hold_answers(others);
      for (int k = 0; k < 5; k++)
        void'(fill_request(10 + k, keys[k]));
      wait_sent();
      for (int d = 1; d < 4; d++)
        wait_held(d, 4);
      cycles(200);
      for (int k = 0; k < 5; k++)
        expect_equal(model.fills[10 + k].exists(keys[k]), 1, "fill waiting while the set is pinned");
      release_answers(others);
      for (int k = 0; k < 5; k++)
        wait_grant(10 + k, keys[k]);
      wait_quiet();
      for (int k = 0; k < 5; k++)
        expect_equal(last_status(OP_FILL_GRANT, 10 + k, keys[k]), 0, "status of a fill in a full set");
      evictions = model.inv_log.size() - inv_from;
      expect_equal(evictions, 1, "eviction INVs for the fifth key");

      // evicted keys get no INV, held keys exactly one
      for (int k = 0; k < 5; k++)
        holding[k] = model.installed[10 + k].exists(keys[k]);
      inv_from = model.inv_log.size();
      for (int k = 0; k < 5; k++)
        tlbi_request(20, keys[k]);
      void'(sync_request(20, 0));
      wait_sync(20);
      wait_quiet();
      for (int k = 0; k < 5; k++)
        expect_equal(count_invs(keys[k], inv_from), holding[k], "INVs after TLBI in a conflicting set");
      for (int k = 0; k < 5; k++)
        expect_equal(model.installed[10 + k].exists(keys[k]), 0, "key held after TLBI and SYNC");
    end

    // sequential evictions with several holders
    phase("sequential evictions");
    for (int k = 0; k < 12; k++) begin
      bit [31:0] key;
      key = key_in_bucket({3'(k % 8), 8'h3c}, model.rng.next());
      for (int c = 0; c < 3; c++)
        void'(fill_request(c * 20 + k, key));
      for (int c = 0; c < 3; c++)
        wait_grant(c * 20 + k, key);
    end
    wait_quiet();
    sync_all(0);

    // random traffic on crowded sets
    phase("random traffic on crowded sets");
    pool.delete();
    for (int k = 0; k < 12; k++)
      pool.push_back(key_in_bucket({3'(k % 8), 8'h3c}, 21'h1234 + k * 21'h0f0f));
    remote_traffic(30, 10);
    traffic(4000, 70, 8);
    remote_traffic(0, 0);
    wait_quiet();
    sync_all(0);
  endtask

  // ==========================================================================
  // remote: ANNOUNCE overtakes a clearing RACK, same-bucket order
  // ==========================================================================

  task automatic test_remote();
    bit [31:0] key;
    bit [31:0] other;
    int link_from;
    int tag;
    bit [3:0] others;

    max_cycles = 40000;
    start(0, 4'b1111, 1);
    others = 4'b1110;

    for (int round = 0; round < 4; round++) begin
      // the RINV finds the bucket of die 1 empty
      key = fresh_key(11'h140 + round);
      other = fresh_key(11'h140 + round);
      hold_answers(4'b0010);
      tlbi_request(3, key);
      wait_held(1, 1);
      expect_equal(model.dies[1].held_answers[0].msg.clean, 1, "die 1 reports its bucket clean");

      // die 1 fills a key of the bucket, and its ANNOUNCE overtakes the RACK
      hold_class[1] = 1;
      release_answers(4'b0010);
      void'(model.dies[1].announce(other));
      link_cycles(5);
      // response class stays held, so the ANNOUNCE_ACK must come first
      begin
        int waited;
        waited = 0;
        while (!model.dies[1].held.exists(other)) begin
          cycles(1);
          waited++;
          if (waited > 3000) begin
            model.fail("no ANNOUNCE_ACK while the response class is held");
            finish();
          end
        end
      end
      link_cycles(round);
      hold_class[1] = 0;
      void'(sync_request(3, 0));
      wait_sync(3);

      // a TLBI of the new key must still reach die 1
      link_from = model.link_log.size();
      tlbi_request(4, other);
      void'(sync_request(4, 0));
      wait_sync(4);
      expect_equal(model.dies[1].held.exists(other), 0, "die 1 holds its key after TLBI and SYNC");
      if (count_links(LINK_RINV, other, link_from) != 1)
        model.fail("no RINV to a die whose ANNOUNCE overtook its clearing RACK");
      wait_quiet();
    end

    // each die announces into one summary word, and a TLBI follows its ack at once
    phase("announce then TLBI");
    for (int round = 0; round < 4; round++) begin
      bit [31:0] keys [4];
      bit [10:0] buckets [4];
      int from;
      for (int d = 1; d < 4; d++) begin
        buckets[d] = {8'(8'h30 + round), 3'(d + round)};
        tlbi_request(1, fresh_key(buckets[d]));
      end
      void'(sync_request(1, 0));
      wait_sync(1);
      wait_quiet();
      cycles(40);
      from = model.link_log.size();
      for (int d = 1; d < 4; d++) begin
        keys[d] = fresh_key(buckets[d]);
        void'(model.dies[d].announce(keys[d]));
      end
      for (int d = 1; d < 4; d++) begin
        int waited;
        waited = 0;
        while (!model.dies[d].held.exists(keys[d])) begin
          cycles(1);
          waited++;
          if (waited > 2000) begin
            model.fail("no ANNOUNCE_ACK in one summary word");
            finish();
          end
        end
        tlbi_request(2 + d, keys[d]);
      end
      for (int d = 1; d < 4; d++)
        void'(sync_request(2 + d, 0));
      for (int d = 1; d < 4; d++)
        wait_sync(2 + d);
      for (int d = 1; d < 4; d++)
        expect_equal(rinv_dest(keys[d], from), 4'b0001 << d, "RINV destinations right after ANNOUNCE_ACKs");
      wait_quiet();
    end

    // a RINV meets a fill in flight of its key: the entry stays, so the bucket is not clean
    phase("RINV during a fill");
    for (int round = 0; round < 2; round++) begin
      int from;
      key = fresh_key(11'h170 + round);
      if (round == 1) begin
        fill_wait(5, key);
        wait_quiet();
      end
      hold_answers(others);
      if (round == 1) begin
        tlbi_request(9, key);
        wait_sent();
        cycles(1);
      end
      void'(fill_request(12, key));
      for (int d = 1; d < 4; d++)
        wait_held(d, round == 1 ? 2 : 1);
      from = model.link_log.size();
      tag = model.dies[1].invalidate(key);
      begin
        int waited;
        waited = 0;
        while (model.dies[1].rinv_open.exists(tag)) begin
          cycles(1);
          waited++;
          if (waited > 3000) begin
            model.fail("no RACK for a RINV during a fill");
            finish();
          end
        end
      end
      for (int i = from; i < model.link_log.size(); i++)
        if (model.link_log[i].msg.kind == LINK_RACK && model.link_log[i].msg.tag == tag)
          expect_equal(model.link_log[i].msg.clean, 0, "bucket_clean of a RACK while a fill of the key is in flight");
      release_answers(others);
      wait_grant(12, key);
      fill_wait(12, key);
      wait_quiet();
      tlbi_request(9, key);
      void'(sync_request(9, 0));
      wait_sync(9);
      wait_quiet();
    end

    // RINV after a local TLBI removed the sharers: the RACK waits for core 5
    phase("RINV after a local TLBI");
    key = fresh_key(11'h160);
    fill_wait(5, key);
    wait_quiet();
    acks_paused = 1;
    tlbi_request(9, key);
    wait_sent();
    cycles(20);
    tag = model.dies[1].invalidate(key);
    cycles(300);
    expect_equal(model.dies[1].rinv_open.exists(tag), 1, "RINV still open while core 5 has not acknowledged");
    acks_paused = 0;
    cycles(200);
    expect_equal(model.dies[1].rinv_open.exists(tag), 0, "RINV closed after core 5 acknowledged");
    wait_quiet();

    // the reverse: RINV first, then the local TLBI and its SYNC wait for core 5
    phase("local TLBI after a RINV");
    key = fresh_key(11'h161);
    fill_wait(5, key);
    wait_quiet();
    acks_paused = 1;
    tag = model.dies[2].invalidate(key);
    begin
      int waited;
      waited = 0;
      while (model.inv_log.size() == 0 || model.inv_log[$].key != key) begin
        cycles(1);
        waited++;
        if (waited > 2000) begin
          model.fail("no INV for the remote invalidation");
          finish();
        end
      end
    end
    tlbi_request(9, key);
    void'(sync_request(9, 0));
    cycles(300);
    expect_equal(model.syncs[9].open, 1, "SYNC still open while core 5 has not acknowledged");
    expect_equal(model.dies[2].rinv_open.exists(tag), 1, "RINV still open while core 5 has not acknowledged");
    acks_paused = 0;
    wait_sync(9);
    wait_quiet();

    // same-bucket keys across both directions, random
    phase("random same-bucket traffic");
    pool.delete();
    for (int k = 0; k < 6; k++)
      pool.push_back(key_in_bucket(11'h2c1, 21'h5000 + k * 21'h0321));
    for (int k = 0; k < 4; k++)
      pool.push_back(model.rng.next());
    remote_traffic(40, 20);
    traffic(4000, 50, 6);
    remote_traffic(0, 0);
    wait_quiet();
    sync_all(0);
  endtask

  // ==========================================================================
  // saturate: TLBIs beyond the tracker with remote RINVs, slot priority
  // ==========================================================================

  task automatic test_saturate();
    bit [31:0] key;
    bit [31:0] hits [8];
    int worst;

    max_cycles = 60000;
    start(1, 4'b1111, 0);
    for (int d = 0; d < 4; d++)
      model.dies[d].filtering = 0;

    // broadcast TLBI bursts from every die
    phase("broadcast bursts");
    ack_delay_min = 2;
    ack_delay_max = 30;
    remote_traffic(0, 0);
    for (int r = 0; r < 3; r++) begin
      int d;
      d = remote_die(r);
      foreach (pool[i])
        void'(model.dies[d].announce(pool[i]));
      model.dies[d].answer_delay_min = 4 * (r + 1);
      model.dies[d].answer_delay_max = 12 * (r + 1);
    end
    wait_quiet();
    for (int r = 0; r < 3; r++)
      model.dies[remote_die(r)].racks_wait = 1;
    for (int i = 0; i < 48; i++)
      tlbi_request(i, pool[i % pool.size()]);
    for (int r = 0; r < 3; r++)
      for (int i = 0; i < 8; i++)
        void'(model.dies[remote_die(r)].invalidate(pool[(i + r) % pool.size()]));
    for (int i = 48; i < 64; i++)
      void'(sync_request(i, 0));
    wait_quiet(40000);
    for (int r = 0; r < 3; r++) begin
      int d;
      d = remote_die(r);
      model.dies[d].racks_wait = 0;
      expect_equal(model.dies[d].held.num(), 0, $sformatf("keys die %0d holds after the bursts", d));
      model.dies[d].answer_delay_min = 2;
      model.dies[d].answer_delay_max = 20;
    end
    remote_traffic(20, 2);
    traffic(3000, 4, 8);
    remote_traffic(0, 0);
    wait_quiet(40000);
    sync_all(0);
    ack_delay_min = 1;
    ack_delay_max = 12;

    // a RINV that lost two slots takes the next, under a saturating stream
    phase("RINV slot bound");
    enable_filter();
    for (int k = 0; k < 8; k++) begin
      hits[k] = fresh_key(11'h300 + k);
      fill_wait(0, hits[k]);
    end
    worst = 0;
    for (int round = 0; round < 10; round++) begin
      int waited;
      int inv_from;
      int die;
      int tag;
      key = fresh_key(11'h320 + round);
      fill_wait(5, key);
      wait_quiet();
      for (int i = 0; i < 200; i++)
        void'(fill_request(1 + (i % 60), hits[(i / 60 + round) % 8]));
      cycles(40);
      inv_from = model.inv_log.size();
      die = remote_die(round % 3);
      tag = model.dies[die].invalidate(key);
      while (model.dies[die].rinv_open.exists(tag) && model.dies[die].rinv_open[tag].delivered == 0)
        cycles(1);
      waited = 0;
      while (count_invs(key, inv_from) == 0) begin
        cycles(1);
        waited++;
        if (waited > 400)
          break;
      end
      if (waited > worst)
        worst = waited;
      if (request_queue.size() == 0)
        model.fail("mesh stream ran dry before the RINV was looked up");
      if (waited > 30)
        model.fail($sformatf("RINV waited %0d cycles for its INV under a saturating mesh stream", waited));
      wait_quiet();
    end
    $display("[%0d] worst RINV delivery to INV under saturation: %0d cycles", core_cycle, worst);
    sync_all(0);
  endtask

  // ==========================================================================
  // presence: three dies present, presence change in mid-traffic
  // ==========================================================================

  task automatic test_presence();
    bit [31:0] key;
    int tag;

    max_cycles = 50000;
    set_dies(2, 4'b1111);
    model.dies[3].mute();
    model.quiet_dies = 4'b1000;
    reset_all(40);
    wait_walk();
    configure(2, 4'b0111, 0);
    wait_dies_up(4'b0011);
    remote_traffic(20, 1);
    model.dies[3].announce_permille = 0;
    model.dies[3].rinv_permille = 0;
    traffic(1000, 3, 4);
    remote_traffic(0, 0);
    wait_quiet();
    enable_filter();
    remote_traffic(30, 10);
    model.dies[3].announce_permille = 0;
    model.dies[3].rinv_permille = 0;
    traffic(3000, 50, 6);
    remote_traffic(0, 0);
    wait_quiet();
    sync_all(0);

    // die 1 leaves while a fill and a TLBI wait for it
    phase("die 1 leaves");
    key = fresh_key(11'h0f3);
    hold_answers(4'b0010);
    void'(fill_request(6, key));
    wait_held(1, 1);
    tlbi_request(7, fresh_key(11'h0f4));
    wait_held(1, 2);
    cycles(50);
    cfg_wait(2, 1, REG_PRESENT, 4'b0101);
    model.dies[1].mute();
    release_answers(4'b0010);
    wait_grant(6, key);
    expect_equal(last_status(OP_FILL_GRANT, 6, key), 1, "fill waiting for a removed die");
    cycles(100);
    model.quiet_dies[1] = 1;
    cfg_read_exact(4, REG_ERROR, 1);
    cfg_read_exact(4, REG_ERROR, 0);

    // every core's next SYNC carries the error of the removed leg
    sync_all(1);
    sync_all(0);

    // traffic without die 1, then die 1 is present again
    phase("die 1 returns");
    remote_traffic(30, 10);
    model.dies[1].announce_permille = 0;
    model.dies[1].rinv_permille = 0;
    model.dies[3].announce_permille = 0;
    model.dies[3].rinv_permille = 0;
    traffic(2000, 50, 6);
    remote_traffic(0, 0);
    wait_quiet();
    sync_all();
    model.quiet_dies[1] = 0;
    model.dies[1].unmute();
    cfg_wait(2, 1, REG_PRESENT, 4'b0111);
    remote_traffic(30, 10);
    model.dies[3].announce_permille = 0;
    model.dies[3].rinv_permille = 0;
    traffic(2000, 50, 6);
    remote_traffic(0, 0);
    wait_quiet();
    sync_all();
    sync_all(0);
  endtask

  // ==========================================================================
  // broadcast: every core and die, and bucket_clean
  // ==========================================================================

  task automatic test_broadcast();
    bit [31:0] key;
    int inv_from;
    int link_from;
    int tag;
    bit [7:0] first_tag;
    bit [63:0] cores;

    max_cycles = 40000;
    start(0, 4'b1111, 0);

    // TLBI reaches all 64 cores and every present die
    phase("broadcast TLBI");
    for (int round = 0; round < 3; round++) begin
      key = fresh_key(11'h0a0 + round);
      inv_from = model.inv_log.size();
      link_from = model.link_log.size();
      tlbi_request(round, key);
      void'(sync_request(round, 0));
      wait_sync(round);
      expect_equal(count_invs(key, inv_from), 64, "INVs of a TLBI in broadcast mode");
      cores = 0;
      first_tag = model.inv_log[inv_from].tag;
      for (int i = inv_from; i < model.inv_log.size(); i++) begin
        cores[model.inv_log[i].core] = 1;
        if (model.inv_log[i].tag != first_tag)
          model.fail("INVs of one TLBI with different tags");
      end
      expect_equal(cores == '1, 1, "every core got an INV");
      expect_equal(count_links(LINK_RINV, key, link_from), 1, "RINV messages of a broadcast TLBI");
      for (int i = link_from; i < model.link_log.size(); i++)
        if (model.link_log[i].msg.kind == LINK_RINV)
          expect_equal(model.link_log[i].msg.dest, 4'b1110, "RINV destinations in broadcast mode");
      wait_quiet();
    end

    // INVs go out oldest entry first
    phase("INV order");
    begin
      bit [31:0] order_keys [3];
      int block;
      inv_from = model.inv_log.size();
      for (int k = 0; k < 3; k++) begin
        order_keys[k] = fresh_key(11'h0a8 + k);
        tlbi_request(4 + k, order_keys[k]);
      end
      void'(sync_request(4, 0));
      wait_sync(4);
      expect_equal(model.inv_log.size() - inv_from, 192, "INVs of three broadcast TLBIs");
      for (int i = inv_from; i < model.inv_log.size(); i++) begin
        block = (i - inv_from) / 64;
        if (block < 3 && model.inv_log[i].key != order_keys[block]) begin
          model.fail($sformatf("INV %0d of three TLBIs carries key %h, expected %h", i - inv_from,
                               model.inv_log[i].key, order_keys[block]));
          break;
        end
      end
      wait_quiet();
    end

    // a remote RINV of an empty bucket reaches every core, and is never clean
    phase("broadcast RINV");
    for (int round = 0; round < 3; round++) begin
      key = fresh_key(11'h0b0 + round);
      inv_from = model.inv_log.size();
      link_from = model.link_log.size();
      tag = model.dies[1 + round].invalidate(key);
      wait_quiet();
      expect_equal(count_invs(key, inv_from), 64, "INVs of a RINV in broadcast mode");
      for (int i = link_from; i < model.link_log.size(); i++)
        if (model.link_log[i].msg.kind == LINK_RACK)
          expect_equal(model.link_log[i].msg.clean, 0, "bucket_clean of a RACK in broadcast mode");
      expect_equal(count_links(LINK_RACK, 0, link_from), 1, "RACKs for one RINV");
    end

    // with filtering, the same RINV is clean and reaches nobody
    phase("filtering RINV");
    enable_filter();
    for (int round = 0; round < 3; round++) begin
      key = fresh_key(11'h0c0 + round);
      inv_from = model.inv_log.size();
      link_from = model.link_log.size();
      tag = model.dies[1 + round].invalidate(key);
      wait_quiet();
      expect_equal(count_invs(key, inv_from), 0, "INVs of a RINV of an empty bucket");
      for (int i = link_from; i < model.link_log.size(); i++)
        if (model.link_log[i].msg.kind == LINK_RACK)
          expect_equal(model.link_log[i].msg.clean, 1, "bucket_clean of a RACK for an empty bucket");
    end

    // a held key keeps its bucket dirty and is invalidated exactly
    phase("held key");
    key = fresh_key(11'h0d0);
    fill_wait(12, key);
    fill_wait(13, key);
    wait_quiet();
    inv_from = model.inv_log.size();
    link_from = model.link_log.size();
    tag = model.dies[2].invalidate(fresh_key(11'h0d0));
    wait_quiet();
    expect_equal(count_invs(key, inv_from), 0, "INVs for another key of a held bucket");
    for (int i = link_from; i < model.link_log.size(); i++)
      if (model.link_log[i].msg.kind == LINK_RACK)
        expect_equal(model.link_log[i].msg.clean, 0, "bucket_clean with a held key in the bucket");
    inv_from = model.inv_log.size();
    tag = model.dies[2].invalidate(key);
    wait_quiet();
    expect_equal(count_invs(key, inv_from), 2, "INVs of a RINV of a key held by two cores");
    expect_equal(count_invs_to(12, key, inv_from) + count_invs_to(13, key, inv_from), 2, "INVs to the holders");

    // a TLBI of an empty bucket clears every die's bit, and the next goes nowhere
    phase("summary clearing");
    for (int round = 0; round < 3; round++) begin
      key = fresh_key(11'h0f0 + round);
      link_from = model.link_log.size();
      if (round == 2)
        void'(model.dies[3].announce(fresh_key(11'h0f2)));
      wait_quiet();
      tlbi_request(1, key);
      void'(sync_request(1, 0));
      wait_sync(1);
      expect_equal(rinv_dest(key, link_from), 4'b1110, "RINV destinations with every summary bit set");

      // the clears of one bucket queue at the summary, after the RACKs that end the legs
      wait_quiet();
      cycles(40);
      link_from = model.link_log.size();
      tlbi_request(1, fresh_key(11'h0f0 + round));
      void'(sync_request(1, 0));
      wait_sync(1);
      expect_equal(rinv_dest(0, link_from), round == 2 ? 4'b1000 : 4'b0000, "RINV destinations after clean RACKs");
      wait_quiet();
    end

    // back to broadcast mode: RACKs are never clean again
    phase("back to broadcast");
    disable_filter();
    model.precise = 0;
    for (int round = 0; round < 3; round++) begin
      key = fresh_key(11'h0e0 + round);
      link_from = model.link_log.size();
      inv_from = model.inv_log.size();
      tag = model.dies[1 + round].invalidate(key);
      wait_quiet();
      expect_equal(count_invs(key, inv_from), 64, "INVs of a RINV after filtering is disabled");
      for (int i = link_from; i < model.link_log.size(); i++)
        if (model.link_log[i].msg.kind == LINK_RACK)
          expect_equal(model.link_log[i].msg.clean, 0, "bucket_clean after filtering is disabled");
    end

    // random broadcast traffic
    phase("random broadcast traffic");
    remote_traffic(20, 1);
    traffic(2000, 3, 4);
    remote_traffic(0, 0);
    wait_quiet();
    sync_all(0);
  endtask

  // ==========================================================================
  // config: registers, illegal accesses, discarded messages
  // ==========================================================================

  task automatic test_config();
    bit [31:0] key;
    int inv_from;
    bit [31:0] status;
    link_msg_t raw;

    max_cycles = 30000;
    set_dies(0, 4'b1111);
    reset_all(40);
    wait_walk();

    // reset values
    phase("reset values");
    cfg_read_exact(0, REG_CTRL, 0);
    cfg_read_exact(1, REG_DIE_ID, 0);
    cfg_read_exact(2, REG_PRESENT, 0);
    cfg_read_exact(3, REG_ERROR, 0);

    // every credit that the bench returned after reset can be spent
    phase("credit counts");
    begin
      int sent;
      int inv_from;
      pause_responses(sent);
      expect_equal(sent, rsp_credit_count, "responses sent from the credits returned after reset");
      resume_responses();
      wait_quiet();
      cfg_wait(2, 1, REG_DIE_ID, 0);
      cfg_wait(2, 1, REG_PRESENT, 0);
      inv_paused = 1;
      inv_from = model.inv_log.size();
      tlbi_request(2, fresh_key(11'h00f));
      wait_sent();
      cycles(200);
      expect_equal(model.inv_log.size() - inv_from, inv_credit_count, "INVs sent from the credits returned after reset");
      inv_paused = 0;
      wait_quiet();
      expect_equal(ack_credits, MESH_CREDITS, "acknowledgment credits when idle");
      expect_equal(req_credits, MESH_CREDITS, "request credits when idle");
    end

    // every register, written and read back
    cfg_wait(4, 1, REG_CTRL, 32'hffff_ffff);
    cfg_read_exact(4, REG_CTRL, 1);
    cfg_wait(4, 1, REG_CTRL, 32'h0000_0002);
    cfg_read_exact(4, REG_CTRL, 0);
    for (int v = 0; v < 4; v++) begin
      cfg_wait(5, 1, REG_DIE_ID, 32'hffff_fffc | v);
      cfg_read_exact(5, REG_DIE_ID, v);
    end
    for (int v = 0; v < 16; v++) begin
      cfg_wait(6, 1, REG_PRESENT, 32'hffff_fff0 | v);
      cfg_read_exact(6, REG_PRESENT, v);
    end
    cfg_wait(6, 1, REG_DIE_ID, 0);
    cfg_wait(6, 1, REG_PRESENT, 4'b1111);
    wait_dies_up(4'b1110);

    // STATUS when idle, and with entries in use
    phase("STATUS");
    status = 32'h0000_0001 | (32'(4'b1110) << 4);
    cfg_read_exact(7, REG_STATUS, status);
    acks_paused = 1;
    tlbi_request(8, fresh_key(11'h011));
    wait_sent();
    cycles(100);
    cfg_read_exact(7, REG_STATUS, status | 32'h0000_0100);
    hold_answers(4'b1110);
    void'(fill_request(9, fresh_key(11'h012)));
    wait_held(1, 1);
    cycles(20);
    cfg_read_exact(7, REG_STATUS, status | 32'h0001_0100);
    acks_paused = 0;
    release_answers(4'b1110);
    wait_quiet();
    cfg_read_exact(7, REG_STATUS, status);

    // illegal addresses and read-only registers
    phase("illegal accesses");
    for (int a = 5; a < 260; a += 37) begin
      cfg_wait(10, 1, a[7:0], 32'h1);
      cfg_wait(10, 0, a[7:0], 0);
    end
    cfg_wait(11, 1, REG_STATUS, 32'hffff_ffff);
    cfg_wait(11, 1, REG_ERROR, 32'hffff_ffff);
    cfg_read_exact(11, REG_STATUS, status);
    cfg_read_exact(11, REG_ERROR, 0);

    // a write takes effect for the request behind it
    phase("write order");
    key = fresh_key(11'h013);
    inv_from = model.inv_log.size();
    cfg_request(12, 1, REG_CTRL, 1);
    tlbi_request(12, key);
    void'(sync_request(12, 0));
    wait_sync(12);
    expect_equal(count_invs(key, inv_from), 0, "INVs of a TLBI right behind the filter enable");
    inv_from = model.inv_log.size();
    cfg_request(12, 1, REG_CTRL, 0);
    tlbi_request(12, key);
    void'(sync_request(12, 0));
    wait_sync(12);
    expect_equal(count_invs(key, inv_from), 64, "INVs of a TLBI right behind the filter disable");
    wait_quiet();

    // unknown opcodes are discarded and their credits returned
    phase("unknown opcodes");
    for (int op = 0; op < 16; op++)
      if (op == 0 || op == 6 || op == 7 || op > 9) begin
        request_queue.push_back(mesh_request(op[3:0], 13, fresh_key(11'h014), 8'h00, 32'h1));
      end
    request_queue.push_back(mesh_request(OP_INV_ACK, 13, 0, 0, 0));
    wait_sent();
    cycles(100);
    expect_equal(req_credits, MESH_CREDITS, "request credits after discarded requests");
    expect_equal(model.rsp_log.size() > 0 && model.rsp_log[$].cycle > core_cycle - 90, 0, "response to a discarded request");

    // die-to-die messages of an unlisted type or class are discarded
    phase("unknown link messages");
    raw = link_message(LINK_RINV, 1, 4'b0001, 8'h21, fresh_key(11'h015));
    raw.cls = CLASS_RSP;
    to_dut[1].push_back('{msg: raw, due: 0});
    raw = link_message(LINK_RACK, 2, 4'b0001, 8'h22, 0);
    raw.cls = CLASS_REQ;
    to_dut[0].push_back('{msg: raw, due: 0});
    raw = link_message(3'd6, 3, 4'b0001, 8'h23, 0);
    to_dut[0].push_back('{msg: raw, due: 0});
    raw = link_message(3'd7, 3, 4'b0001, 8'h24, 0);
    raw.cls = CLASS_RSP;
    to_dut[1].push_back('{msg: raw, due: 0});
    inv_from = model.inv_log.size();
    cycles(200);
    expect_equal(model.inv_log.size() - inv_from, 0, "INVs for discarded die-to-die messages");
    expect_equal(rx_credits[0], LINK_CREDITS, "request class credits after discarded messages");
    expect_equal(rx_credits[1], LINK_CREDITS, "response class credits after discarded messages");

    // every link credit that the bench returned after reset can be spent
    phase("link credit counts");
    begin
      int link_from;
      int acks;
      wait_quiet();
      link_cycles(10);
      tx_paused[CLASS_RSP] = 1;
      link_from = model.link_log.size();
      for (int k = 0; k < 12; k++)
        void'(model.dies[1 + k % 3].announce(fresh_key(11'h016 + k)));
      for (int k = 0; k < 24; k++)
        void'(model.dies[1 + k % 3].invalidate(fresh_key(11'h056 + k)));
      cycles(600);
      acks = count_links(LINK_ANNOUNCE_ACK, 0, link_from) + count_links(LINK_RACK, 0, link_from);
      expect_equal(acks, tx_credit_count[CLASS_RSP], "responses sent from the link credits returned after reset");
      tx_paused[CLASS_RSP] = 0;
      wait_quiet();
      expect_equal(count_links(LINK_ANNOUNCE_ACK, 0, link_from), 12, "ANNOUNCE_ACKs after a full transmit queue");
      expect_equal(count_links(LINK_RACK, 0, link_from), 24, "RACKs after a full transmit queue");
      link_cycles(10);
      tx_paused[CLASS_REQ] = 1;
      link_from = model.link_log.size();
      for (int k = 0; k < 8; k++)
        void'(fill_request(20 + k, fresh_key(11'h030 + k)));
      for (int k = 0; k < 20; k++)
        tlbi_request(30 + k, fresh_key(11'h070 + k));
      cycles(600);
      acks = 0;
      for (int i = link_from; i < model.link_log.size(); i++)
        if (model.link_log[i].msg.kind == LINK_ANNOUNCE || model.link_log[i].msg.kind == LINK_RINV)
          acks++;
      expect_equal(acks, tx_credit_count[CLASS_REQ], "requests sent from the link credits returned after reset");
      tx_paused[CLASS_REQ] = 0;
      for (int k = 0; k < 20; k++)
        void'(sync_request(30 + k, 0));
      wait_quiet();
      expect_equal(count_links(LINK_ANNOUNCE, 0, link_from), 8, "ANNOUNCEs after a full transmit queue");
      expect_equal(count_links(LINK_RINV, 0, link_from), 20, "RINVs after a full transmit queue");
      expect_equal(rx_credits[CLASS_REQ], LINK_CREDITS, "request class credits when idle");
      expect_equal(rx_credits[CLASS_RSP], LINK_CREDITS, "response class credits when idle");
    end

    // the filter still works
    phase("traffic after configuration");
    enable_filter();
    remote_traffic(30, 10);
    traffic(2000, 50, 6);
    remote_traffic(0, 0);
    wait_quiet();
    sync_all(0);
    cfg_read_exact(7, REG_STATUS, status);
  endtask

  // ==========================================================================
  // reset_core: core reset in mid-traffic with legs open both ways
  // ==========================================================================

  task automatic test_reset_core();
    bit [31:0] key;
    int link_from;
    int down_seen;
    int up_seen;
    longint reset_cycle;
    longint released;
    link_msg_t raw;

    max_cycles = 60000;
    start(0, 4'b1111, 1);

    for (int round = 0; round < 2; round++) begin
      // legs open in both directions
      phase($sformatf("core reset round %0d", round));
      remote_traffic(30, 15);
      traffic(1500, 60, 6);
      hold_answers(4'b1110);
      acks_paused = 1;
      for (int i = 0; i < 4; i++) begin
        void'(fill_request(20 + i, fresh_key(11'h700 + i)));
        tlbi_request(24 + i, fresh_key(11'h710 + i));
      end
      for (int d = 1; d < 4; d++)
        void'(model.dies[d].invalidate(pool[d]));
      cycles(300);
      traffic_on = 0;
      remote_traffic(0, 0);

      // reset alone, with messages arriving meanwhile
      link_from = model.link_log.size();
      rst_core_n = 0;
      reset_cycle = core_cycle;
      cycles(10);
      raw = link_message(LINK_ANNOUNCE, 1, 4'b0001, 8'h55, fresh_key(11'h720));
      to_dut[0].push_back('{msg: raw, due: 0});
      cycles(round == 0 ? 40 : 300);
      link_cycles(4);
      acks_paused = 0;
      release_answers(4'b1110);

      // a message in the first cycle after the reset ends
      @(posedge clk_d2d);
      rst_core_n = 1;
      raw = link_message(LINK_ANNOUNCE, 2, 4'b0001, 8'h56, fresh_key(11'h721));
      to_dut[0].push_front('{msg: raw, due: 0});
      released = core_cycle;
      wait_walk();
      expect_equal(core_cycle - released >= WALK_CYCLES - 8, 1, "request credit only after the walk");
      down_seen = count_links(LINK_DOWN, 0, link_from);
      expect_equal(down_seen, 2, "DOWN notices for one core reset");
      // a message already in the port's output stage may leave before the reset reaches it
      for (int i = link_from; i < model.link_log.size(); i++)
        if (model.link_log[i].msg.kind != LINK_DOWN && model.link_log[i].msg.kind != LINK_UP
            && model.link_log[i].cycle > reset_cycle + 6)
          model.fail($sformatf("%s sent during the core reset", link_name(model.link_log[i].msg.kind)));

      // a request in the first cycle that has credit
      check_reset_values();
      configure(0, 4'b1111, 0);
      key = fresh_key(11'h730);
      void'(fill_request(30, key));
      wait_dies_up(4'b1110);
      up_seen = count_links(LINK_UP, 0, link_from);
      expect_equal(up_seen, 2, "UP notices after the walk");
      wait_grant(30, key);
      expect_equal(rx_credits[0], LINK_CREDITS, "request class credits after dropped messages");

      // broadcast limit every core was invalidated, then filtering again
      remote_traffic(20, 1);
      traffic(800, 3, 4);
      remote_traffic(0, 0);
      wait_quiet();
      sync_all(0);
      enable_filter();
    end

    // a leg opened between DOWN and UP ends at once with error
    phase("leg to a down die");
    for (int down = 2; down < 4; down++) begin
      model.dies[down].go_down();
      cycles(100);
      model.quiet_dies[down] = 1;
      key = fresh_key(11'h740 + down);
      void'(fill_request(33, key));
      wait_grant(33, key);
      expect_equal(last_status(OP_FILL_GRANT, 33, key), 1, $sformatf("fill while die %0d is down", down));
      tlbi_request(34, fresh_key(11'h748 + down));
      wait_sent();
      cycles(100);
      cfg_read_exact(35, REG_ERROR, 1);
      cfg_read_exact(35, REG_STATUS, 32'h0000_0001 | (32'(4'b1110 & ~(4'b0001 << down)) << 4));
      model.quiet_dies[down] = 0;
      model.dies[down].go_up();
      wait_dies_up(4'b0001 << down);
      sync_all(1);
      sync_all(0);
    end
    remote_traffic(30, 10);
    traffic(1500, 50, 6);
    remote_traffic(0, 0);
    wait_quiet();
    sync_all(0);
  endtask

  // ==========================================================================
  // reset_link: link reset in mid-traffic, sticky errors
  // ==========================================================================

  task automatic test_reset_link();
    bit [31:0] key;
    int link_from;
    bit [31:0] held_key;
    int tag;

    max_cycles = 60000;
    start(0, 4'b1111, 1);

    // a posted TLBI fails, and finishes before any SYNC arrives
    phase("sticky error");
    key = fresh_key(11'h150);
    void'(model.dies[1].announce(key));
    cycles(200);
    hold_answers(4'b0010);
    tlbi_request(3, key);
    wait_held(1, 1);
    model.dies[1].go_down();
    cycles(200);
    model.dies[1].go_up();
    release_answers(4'b0010);
    wait_dies_up(4'b0010);
    void'(sync_request(3, 1));
    wait_sync(3);
    void'(sync_request(7, 1));
    wait_sync(7);
    void'(sync_request(3, 0));
    wait_sync(3);
    cfg_read_exact(8, REG_ERROR, 1);
    cfg_read_exact(8, REG_ERROR, 0);
    for (int c = 0; c < 64; c++)
      if (c != 3 && c != 7)
        void'(sync_request(c, 1));
    for (int c = 0; c < 64; c++)
      wait_sync(c);
    sync_all(0);

    for (int round = 0; round < 3; round++) begin
      // legs open in both directions, and cores holding the key of a later RINV
      phase($sformatf("link reset round %0d", round));
      held_key = fresh_key(11'h160 + round);
      fill_wait(40, held_key);
      fill_wait(41, held_key);
      remote_traffic(30, 15);
      traffic(1000, 60, 6);
      traffic_on = 0;
      remote_traffic(0, 0);
      hold_answers(4'b1110);
      acks_paused = 1;
      for (int i = 0; i < 4; i++)
        tlbi_request(24 + i, fresh_key(11'h170 + i));
      for (int d = 1; d < 4; d++) begin
        model.dies[d].next_tag = 0;
        void'(model.dies[d].invalidate(fresh_key(11'h180 + d)));
      end
      cycles(200);

      // the reset, and a mesh request and ack in its first cycle
      rst_d2d_n = 0;
      link_cycles(40);
      cycles(round * 7);
      release_answers(4'b1110);
      @(posedge clk_core);
      rst_d2d_n = 1;
      acks_paused = 0;
      tlbi_request(50, fresh_key(11'h190));
      link_from = model.link_log.size();
      wait_dies_up(4'b1110);
      expect_equal(count_links(LINK_UP, 0, link_from), 2, "UP notices after a link reset");
      expect_equal(count_links(LINK_DOWN, 0, link_from), 0, "DOWN notices after a link reset");

      // RINVs with fresh tags for the held key: a stale RACK would answer them
      for (int d = 1; d < 4; d++) begin
        model.dies[d].next_tag = 0;
        void'(model.dies[d].invalidate(held_key));
      end
      wait_quiet();
      cycles(50);
      expect_equal(model.holders(held_key), 0, "holders after RINVs that follow a link reset");

      // every later SYNC_DONE: one error for each core, then success
      sync_all(1);
      sync_all(0);
      cfg_read_exact(8, REG_ERROR, 1);
      cfg_read_exact(8, REG_ERROR, 0);
    end
    remote_traffic(30, 10);
    traffic(1500, 50, 6);
    remote_traffic(0, 0);
    wait_quiet();
    sync_all(0);
  endtask

  // ==========================================================================
  // reset_both: minimum length, random state, each cycle of a transfer
  // ==========================================================================

  task automatic test_reset_both();
    bit [31:0] key;
    int tag;
    int length;

    max_cycles = 80000;
    length = 32;
    start(0, 4'b1111, 1);

    // from a random state, each reset at its minimum length
    phase("minimum length resets");
    for (int kind = 0; kind < 3; kind++) begin
      remote_traffic(30, 15);
      traffic(600, 60, 8);
      traffic_on = 0;
      remote_traffic(0, 0);
      phase($sformatf("minimum length reset %0d", kind));
      case (kind)
        0: core_reset_pulse(length);
        1: link_reset_pulse(length);
        default: both_reset_pulse(length);
      endcase
      if (kind != 1)
        recover_core(0, 4'b1111, 0);
      else
        wait_dies_up(4'b1110);
      remote_traffic(20, 1);
      traffic(600, 3, 4);
      remote_traffic(0, 0);
      wait_quiet();
      sync_all();
      sync_all(0);
      if (kind != 1)
        enable_filter();
    end

    // link reset in each cycle of a RINV crossing into the core domain
    phase("link reset during a RINV crossing");
    for (int offset = 0; offset < 8; offset++) begin
      key = fresh_key(11'h210 + offset);
      fill_wait(7, key);
      wait_quiet();
      tag = model.dies[1].invalidate(key);
      while (model.dies[1].rinv_open.exists(tag) && model.dies[1].rinv_open[tag].delivered == 0)
        link_cycles(1);
      link_cycles(offset);
      link_reset_pulse(length);
      wait_dies_up(4'b1110);
      void'(model.dies[2].invalidate(key));
      wait_quiet();
      expect_equal(model.holders(key), 0, "holders after a RINV that follows a link reset");
      sync_all();
    end

    // core reset in each cycle of a RACK crossing into the link domain
    phase("core reset during a RACK crossing");
    ack_delay_min = 1;
    ack_delay_max = 1;
    for (int offset = 0; offset < 8; offset++) begin
      key = fresh_key(11'h220 + offset);
      fill_wait(8, key);
      wait_quiet();
      tag = model.dies[1].invalidate(key);
      while (count_invs(key, 0) == 0)
        cycles(1);
      cycles(offset + 2);
      core_reset_pulse(length);
      recover_core(0, 4'b1111, 1);
      sync_all();
    end

    // link reset in each cycle of a RACK crossing into the link domain
    phase("link reset during a RACK crossing");
    for (int offset = 0; offset < 8; offset++) begin
      key = fresh_key(11'h240 + offset);
      fill_wait(8, key);
      wait_quiet();
      tag = model.dies[1].invalidate(key);
      while (count_invs(key, 0) == 0)
        cycles(1);
      cycles(offset + 2);
      link_reset_pulse(length);
      wait_dies_up(4'b1110);
      wait_quiet();
      expect_equal(model.holders(key), 0, "holders after a link reset during the RACK");
      sync_all();
    end
    ack_delay_min = 1;
    ack_delay_max = 12;

    // core reset in each cycle of a RINV crossing into the core domain
    phase("core reset during a RINV crossing");
    for (int offset = 0; offset < 8; offset++) begin
      key = fresh_key(11'h250 + offset);
      fill_wait(9, key);
      wait_quiet();
      tag = model.dies[1].invalidate(key);
      while (model.dies[1].rinv_open.exists(tag) && model.dies[1].rinv_open[tag].delivered == 0)
        link_cycles(1);
      link_cycles(offset);
      core_reset_pulse(length);
      recover_core(0, 4'b1111, 0);
      void'(model.dies[2].invalidate(key));
      wait_quiet();
      expect_equal(model.holders(key), 0, "holders after a RINV that follows a core reset");
      sync_all();
      enable_filter();
    end

    // overlapping core resets of two dies
    phase("overlapping core resets");
    for (int order = 0; order < 3; order++) begin
      remote_traffic(20, 1);
      traffic(500, 3, 4);
      traffic_on = 0;
      remote_traffic(0, 0);
      if (order == 0) begin
        rst_core_n = 0;
        cycles(10);
        model.dies[1].go_down();
        cycles(40);
        rst_core_n = 1;
        cycles(100);
        model.dies[1].go_up();
      end else if (order == 1) begin
        model.dies[1].go_down();
        cycles(20);
        rst_core_n = 0;
        cycles(20);
        model.dies[1].go_up();
        cycles(40);
        rst_core_n = 1;
      end else begin
        model.dies[1].go_down();
        rst_core_n = 0;
        cycles(40);
        rst_core_n = 1;
        wait_walk();
        cycles(200);
        model.dies[1].go_up();
      end
      recover_core(0, 4'b1111, 0);
      wait_dies_up(4'b1110);
      key = fresh_key(11'h230 + order);
      fill_wait(9, key);
      expect_equal(last_status(OP_FILL_GRANT, 9, key), 0, "fill after overlapping core resets");
      expect_equal(model.dies[1].dut_is_up(), 1, "die 1 sees the filter up");
      remote_traffic(20, 1);
      traffic(600, 3, 4);
      remote_traffic(0, 0);
      wait_quiet();
      sync_all();
      sync_all(0);
    end
  endtask

  // ==========================================================================
  // random: long mixed traffic with few credits and remote events
  // ==========================================================================

  task automatic test_random();
    int die;
    bit [3:0] present;

    max_cycles = 60000;
    inv_credit_count = 3;
    rsp_credit_count = 2;
    inv_credit_delay = 3;
    rsp_credit_delay = 2;
    tx_credit_count[CLASS_REQ] = 2;
    tx_credit_count[CLASS_RSP] = 3;
    start(3, 4'b1111, 0);
    phase("broadcast traffic");
    remote_traffic(20, 1);
    traffic(800, 3, 4);
    remote_traffic(0, 0);
    wait_quiet();
    enable_filter();

    for (int round = 0; round < 6; round++) begin
      die = round % 3;
      phase($sformatf("round %0d", round));
      remote_traffic(30, 10);
      traffic_percent = 50;
      traffic_depth = 6;
      traffic_on = 1;
      cycles(500);
      case (round % 3)
        0: begin
          model.dies[die].go_down();
          cycles(300);
          model.dies[die].go_up();
        end
        1: begin
          // the die stays on the link and still answers while it is absent
          present = 4'b1111 & ~(4'b0001 << die);
          cfg_request(62, 1, REG_PRESENT, present);
          cycles(300);
          cfg_request(62, 1, REG_PRESENT, 4'b1111);
        end
        default: begin
          ack_delay_max = 80;
          for (int d = 0; d < 4; d++)
            model.dies[d].rack_error_percent = 5;
          cycles(300);
          for (int d = 0; d < 4; d++)
            model.dies[d].rack_error_percent = 0;
          ack_delay_max = 12;
        end
      endcase
      cycles(500);
      traffic_on = 0;
      remote_traffic(0, 0);
      wait_quiet();
      wait_dies_up(4'b0111);
      sync_all();
      check_idle_status();
    end
    sync_all(0);
  endtask

  // ==========================================================================
  // Test selection
  // ==========================================================================

  task automatic run_test(string name);
    case (name)
      "workload":     test_workload();
      "collide":      test_collide();
      "set_conflict": test_set_conflict();
      "remote":       test_remote();
      "saturate":     test_saturate();
      "presence":     test_presence();
      "broadcast":    test_broadcast();
      "config":       test_config();
      "reset_core":   test_reset_core();
      "reset_link":   test_reset_link();
      "reset_both":   test_reset_both();
      "random":       test_random();
      default:        model.fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    rst_core_n = 0;
    rst_d2d_n = 0;
    mesh_req_valid = 0;
    mesh_req_data = '0;
    mesh_ack_valid = 0;
    mesh_ack_data = '0;
    mesh_inv_credit = 0;
    mesh_rsp_credit = 0;
    d2d_rx_valid = 0;
    d2d_rx_data = '0;
    d2d_tx_credit = 2'b00;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    model = new(seed);
    trace = $test$plusargs("trace");
    core_cycle = 0;
    link_cycle = 0;
    max_cycles = 60000;
    credit_start = 0;
    if ($value$plusargs("credit_start=%d", credit_start)) ;
    core_credit_wait = credit_start;
    link_credit_wait = credit_start;
    finished = 0;
    inv_credit_count = 15;
    rsp_credit_count = 15;
    inv_credit_delay = 1;
    rsp_credit_delay = 1;
    if ($value$plusargs("inv_credits=%d", inv_credit_count)) ;
    if ($value$plusargs("rsp_credits=%d", rsp_credit_count)) ;
    ack_delay_min = 1;
    ack_delay_max = 12;
    acks_paused = 0;
    requests_paused = 0;
    tx_credit_count[0] = 8;
    tx_credit_count[1] = 8;
    link_delay_min = 1;
    link_delay_max = 6;
    hold_class[0] = 0;
    hold_class[1] = 0;
    dut_die = 0;
    core_in_reset = 0;
    core_reset_cycles = 0;
    core_reset_released = 0;
    link_in_reset = 0;
    link_reset_cycles = 0;
    last_request_cycle = 0;
    last_inv_cycle = 0;
    last_ack_cycle = 0;
    last_delivery_cycle = 0;
    core_reset_seen = 0;
    link_reset_seen = 0;
    req_credit_in = 0;
    ack_credit_in = 0;
    rx_credit_in[0] = 0;
    rx_credit_in[1] = 0;
    traffic_on = 0;
    traffic_percent = 0;
    traffic_depth = 4;
    mix_fill = 50;
    mix_tlbi = 30;
    mix_sync = 15;
    mix_cfg = 5;
    measure_latency = 0;
    latency_open = 0;
    latency_max = 0;
    latency_count = 0;
    core_reset_state();
    link_reset_state();
    build_pool(18);

    run_test(test_name);
    cycles(20);
    finish();
  end

endmodule
