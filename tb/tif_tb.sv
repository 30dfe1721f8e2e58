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
  bit [63:0] acks_held;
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

  // messages of other opcodes on the acknowledgment port
  typedef struct {
    mesh_msg_t msg;
    longint    due;
  } stray_t;
  stray_t   stray_acks [$];
  longint   stray_log [$];
  bit       stray_in_reset;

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

  // the filter's request-class DOWNs since the link reset, and their count
  // when its latest core reset began
  int       own_downs;
  int       own_downs_at_reset;
  bit [7:0] own_latest [2];

  // addresses allowed as the core reset's pin fell, and the link edges since
  bit [3:0] mask_at_reset;
  bit [3:0] present_at_reset;
  int       link_edges_in_reset;

  bit       core_reset_seen;
  bit       link_reset_seen;
  int       req_credit_in;
  int       ack_credit_in;
  int       rx_credit_in [2];
  bit       rsp_paused;
  int       rsp_single;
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
  int       bucket_cursor;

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
    rsp_single = 0;
    inv_paused = 0;
    core_credit_wait = credit_start;
    rsp_returns.delete();
    latency_open = 0;
    stray_acks.delete();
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
      if (ack.due <= core_cycle && !acks_paused && !acks_held[ack.core]) begin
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

    // a stray message takes a cycle that carries no INV_ACK
    if (!mesh_ack_valid && ack_credits > 0 && stray_acks.size() > 0 && stray_acks[0].due <= core_cycle) begin
      stray_t stray;
      stray = stray_acks.pop_front();
      m = stray.msg;
      mesh_ack_valid = 1;
      mesh_ack_data = mesh_pack(m);
      ack_credits--;
      model.discard_sent(core_cycle);
      stray_log.push_back(core_cycle);
      if (trace)
        $display("[%0d] acknowledgment port opcode %0d core %0d tag %0d", core_cycle, m.opcode, m.core, m.tag);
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
    end else if (rsp_returns.size() > 0 && rsp_returns[0] <= core_cycle && (!rsp_paused || rsp_single > 0)) begin
      void'(rsp_returns.pop_front());
      if (rsp_paused)
        rsp_single--;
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
        own_downs_at_reset = own_downs;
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

      // messages at the pins in mid-reset, which no port may take
      if (stray_in_reset && core_reset_cycles > 3 && core_reset_cycles < 12) begin
        mesh_req_valid = 1;
        mesh_req_data = mesh_pack(mesh_request(core_reset_cycles % 2 ? OP_CFG_READ : 4'd7, 15, 0, REG_CTRL, 0));
        mesh_ack_valid = 1;
        mesh_ack_data = mesh_pack(mesh_request(4'd2, 15, 0, 0, 0));
      end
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

  // The core reset reaches the port at the second link edge after the pin
  // falls. A message on the pins in the cycles that begin at the first two
  // edges was decided before, with the configuration of that time.
  always @(negedge rst_core_n)
    if (model != null) begin
      mask_at_reset = model.addressable_mask();
      present_at_reset = model.cfg_present;
      link_edges_in_reset = 0;
    end

  function automatic bit reset_window();
    return !rst_core_n && link_edges_in_reset <= 2;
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
        if (reset_window()) begin
          if ((m.dest & ~mask_at_reset) != 0)
            model.fail($sformatf("%s of key %h addressed to %b, outside PRESENT %b as the core reset began",
                                 link_name(m.kind), m.key, m.dest, present_at_reset));
        end else if ((m.dest & ~model.addressable_mask()) != 0)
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
        if (m.key != 0 || (m.kind == LINK_UP && m.tag != 0) || m.clean || m.status)
          model.fail($sformatf("%s with fields set", link_name(m.kind)));
        if ((m.dest & others) != others)
          model.fail($sformatf("%s addressed to %b, not to every other die", link_name(m.kind), m.dest));
        if (m.dest != 4'b1111)
          model.fail($sformatf("%s addressed to %b, not to 1111", link_name(m.kind), m.dest));
        if (m.kind == LINK_DOWN)
          check_down_number(m);
        else
          check_up_order(m);
      end
    endcase
  endfunction

  // A request-class DOWN counts the request-class DOWNs since the link
  // reset. A response-class DOWN repeats the number of the request-class
  // DOWN of its reset, sent already or still to come.
  function automatic void check_down_number(link_msg_t m);
    bit [7:0] expected;
    if (m.cls == CLASS_REQ) begin
      own_downs++;
      expected = own_downs[7:0];
    end else if (own_downs > own_downs_at_reset)
      expected = own_downs[7:0];
    else
      expected = 8'(own_downs + 1);
    model.checks++;
    if (m.tag != expected)
      model.fail($sformatf("DOWN on class %0d with reset number %0d, expected %0d", m.cls, m.tag, expected));
    own_latest[m.cls] = m.tag;
  endfunction

  // Once one class has sent a DOWN, the other sends a DOWN of that number
  // before its next UP
  function automatic void check_up_order(link_msg_t m);
    bit [7:0] lead;
    lead = own_latest[!m.cls] - own_latest[m.cls];
    model.checks++;
    if (lead >= 1 && lead <= 127)
      model.fail($sformatf("UP on class %0d after DOWN %0d, before the DOWN %0d of class %0d",
                           m.cls, own_latest[m.cls], own_latest[!m.cls], !m.cls));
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

    // a remote die in reset discards what it has not yet put on the pins
    for (int d = 0; d < 4; d++)
      for (int c = 0; c < 2; c++)
        if (model.dies[d].purge[c]) begin
          link_slot_t kept [$];
          foreach (to_dut[c][i])
            if (to_dut[c][i].msg.source != d)
              kept.push_back(to_dut[c][i]);
          to_dut[c] = kept;
          model.dies[d].purge[c] = 0;
        end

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
    if (!rst_core_n)
      link_edges_in_reset++;
    if (!rst_d2d_n) begin
      link_reset_cycles++;
      if (!link_in_reset) begin
        link_in_reset = 1;
        own_downs = 0;
        own_downs_at_reset = 0;
        own_latest[0] = 0;
        own_latest[1] = 0;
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
    $display("DISCARDS test=%s sent=%0d reads_judged=%0d", test_name, model.discards, model.discard_checks);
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

  // A key of a bucket that no remote die has been sent a RINV of, so its
  // summary bits are all still set from the table walk or an ANNOUNCE
  function automatic bit [31:0] dirty_key();
    for (int i = 0; i < 2048; i++) begin
      bit [10:0] bucket;
      bit dirty;
      bucket = 11'(bucket_cursor * 397 + 1029);
      bucket_cursor++;
      dirty = 1;
      for (int d = 0; d < 4; d++)
        if (model.dies[d].exists && d != dut_die && model.dies[d].invalidated[bucket] != 0)
          dirty = 0;
      if (dirty)
        return fresh_key(bucket);
    end
    model.fail("no bucket left with every summary bit set");
    return 0;
  endfunction

  task automatic wait_invs(int count, int from, int limit = 1000);
    int waited;
    waited = 0;
    while (model.inv_log.size() - from < count) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        model.fail($sformatf("%0d INVs after %0d cycles, expected %0d", model.inv_log.size() - from, limit, count));
        finish();
      end
    end
  endtask

  // Messages of one class that have passed the filter's transmit FIFO
  function automatic int fifo_words(int cls, int from);
    if (cls == CLASS_REQ)
      return count_links(LINK_RINV, 0, from) + count_links(LINK_ANNOUNCE, 0, from);
    return count_links(LINK_RACK, 0, from) + count_links(LINK_ANNOUNCE_ACK, 0, from);
  endfunction

  // Keep the filter's transmit credits of one class once all have come back
  task automatic pause_link(int cls);
    while (tx_returns[cls].size() > 0 || tx_initial[cls] > 0)
      cycles(1);
    tx_paused[cls] = 1;
  endtask

  // One message of a class: a TLBI of a dirty bucket, or a RINV from a die
  function automatic void link_word(int cls, int index);
    if (cls == CLASS_REQ)
      tlbi_request(index % 64, dirty_key());
    else
      void'(model.dies[remote_die(index % 3)].invalidate(model.rng.next()));
  endfunction

  // ==========================================================================
  // Discard status
  // ==========================================================================

  // ERROR when discards alone can have set it
  function automatic bit [31:0] discard_error();
    return DISCARD_STATUS ? 32'h0000_0002 : 32'h0000_0000;
  endfunction

  // At the acknowledgment pins in cycle due, or in the first free cycle after
  function automatic void stray_ack(bit [3:0] opcode, int core, bit [7:0] tag, longint due);
    stray_t stray;
    if (opcode == OP_INV_ACK)
      model.fail("stray acknowledgment with the INV_ACK opcode");
    stray.msg = mesh_request(opcode, core, 0, 0, 0);
    stray.msg.tag = tag;
    stray.due = due;
    stray_acks.push_back(stray);
  endfunction

  task automatic wait_strays();
    int waited;
    waited = 0;
    while (stray_acks.size() > 0) begin
      cycles(1);
      waited++;
      if (waited > 1000) begin
        model.fail("stray acknowledgments never sent");
        finish();
      end
    end
  endtask

  task automatic wait_cfg(int core);
    int waited;
    waited = 0;
    while (request_queue.size() > 0 || model.cfg_expect[core].size() > 0) begin
      cycles(1);
      waited++;
      if (waited > 2000) begin
        model.fail($sformatf("no CFG_RSP to core %0d", core));
        finish();
      end
    end
  endtask

  function automatic bit [31:0] last_read_data(int core);
    for (int i = model.rsp_log.size() - 1; i >= 0; i--)
      if (model.rsp_log[i].opcode == OP_CFG_RSP && model.rsp_log[i].core == core)
        return model.rsp_log[i].data;
    return 0;
  endfunction

  function automatic longint last_read_cycle(int core);
    for (int i = model.rsp_log.size() - 1; i >= 0; i--)
      if (model.rsp_log[i].opcode == OP_CFG_RSP && model.rsp_log[i].core == core)
        return model.rsp_log[i].cycle;
    return 0;
  endfunction

  // Every credit of both ports is back once the bench is idle
  task automatic expect_credits(string what);
    cycles(20);
    expect_equal(req_credits, MESH_CREDITS, $sformatf("request credits after %s", what));
    expect_equal(ack_credits, MESH_CREDITS, $sformatf("acknowledgment credits after %s", what));
  endtask

  // The read of ERROR behind its fills, a discarded request and a release
  // of response credits, each at its own pins cycle
  task automatic handover_read(longint read_pin, bit [31:0] key, int fills, longint request_pin, bit on_request,
                               longint release_pin, int release_count,
                               output longint read_sent, output longint request_sent);
    longint last;
    read_sent = 0;
    request_sent = 0;
    last = read_pin;
    if (on_request && request_pin > last)
      last = request_pin;
    if (release_count > 0 && release_pin > last)
      last = release_pin;
    while (core_cycle < last) begin
      longint pin;
      pin = core_cycle + 1;
      if (pin == read_pin - fills) begin
        for (int c = 50; c < 50 + fills; c++)
          void'(fill_request(c, key));
        cfg_request(14, 0, REG_ERROR, 0);
      end
      if (on_request && pin == request_pin)
        request_queue.push_back(mesh_request(4'd7, 13, 0, 0, 0));
      if (release_count > 0 && pin == release_pin)
        rsp_single = release_count;
      cycles(1);
      if (pin == read_pin)
        read_sent = last_request_cycle;
      if (on_request && pin == request_pin)
        request_sent = last_request_cycle;
    end
  endtask

  task automatic discard_cases();
    bit [31:0] key;
    int inv_from;
    int tag;
    longint base;

    // the discards of the unknown opcodes, then a read with none
    phase("discard status");
    cfg_read_exact(14, REG_ERROR, discard_error());
    cfg_read_exact(14, REG_ERROR, 0);

    // every opcode that a port does not list, one at a time
    for (int op = 0; op < 16; op++) begin
      if (op >= OP_FILL && op <= OP_CFG_READ)
        continue;
      request_queue.push_back(mesh_request(op[3:0], 13, fresh_key(11'h017), REG_ERROR, 32'h3));
      wait_sent();
      cfg_read_exact(14, REG_ERROR, discard_error());
      expect_credits($sformatf("a request with opcode %0d", op));
    end
    for (int op = 0; op < 16; op++) begin
      if (op == OP_INV_ACK)
        continue;
      stray_ack(op[3:0], 13, 8'h05, 0);
      wait_strays();
      cfg_read_exact(14, REG_ERROR, discard_error());
      expect_credits($sformatf("an acknowledgment with opcode %0d", op));
    end
    cfg_read_exact(14, REG_ERROR, 0);

    // two on each port, then one on each port in the same cycle
    phase("discards back to back");
    base = core_cycle + 1;
    request_queue.push_back(mesh_request(4'd6, 13, 0, 0, 0));
    request_queue.push_back(mesh_request(4'd15, 13, 0, 0, 0));
    wait_sent();
    expect_equal(last_request_cycle - base, 1, "cycles from the first to the second discarded request");
    cfg_read_exact(14, REG_ERROR, discard_error());
    cfg_read_exact(14, REG_ERROR, 0);
    expect_credits("two discarded requests");
    base = core_cycle + 1;
    stray_ack(4'd0, 13, 0, base);
    stray_ack(4'd9, 13, 0, base);
    wait_strays();
    expect_equal(stray_log[$] - stray_log[$ - 1], 1, "cycles from the first to the second discarded acknowledgment");
    cfg_read_exact(14, REG_ERROR, discard_error());
    cfg_read_exact(14, REG_ERROR, 0);
    expect_credits("two discarded acknowledgments");
    base = core_cycle + 1;
    stray_ack(4'd12, 13, 0, base);
    request_queue.push_back(mesh_request(4'd14, 13, 0, 0, 0));
    wait_sent();
    wait_strays();
    expect_equal(last_request_cycle, stray_log[$], "cycle of the discarded request against the acknowledgment");
    cfg_read_exact(14, REG_ERROR, discard_error());
    cfg_read_exact(14, REG_ERROR, 0);
    expect_credits("a discard on each port in one cycle");

    // a refused write to ERROR clears nothing
    phase("write to ERROR after a discard");
    stray_ack(4'd3, 13, 0, 0);
    wait_strays();
    cfg_wait(14, 1, REG_ERROR, 32'hffff_ffff);
    cfg_read_exact(14, REG_ERROR, discard_error());
    cfg_read_exact(14, REG_ERROR, 0);

    // A discarded message that carries an open INV's core and tag must not
    // complete the INV, so the SYNC behind its TLBI waits for the INV_ACK.
    phase("discarded acknowledgment with an INV's tag");
    key = fresh_key(11'h019);
    acks_held[13] = 1;
    inv_from = model.inv_log.size();
    tlbi_request(12, key);
    wait_invs(64, inv_from);
    tag = 0;
    for (int i = inv_from; i < model.inv_log.size(); i++)
      if (model.inv_log[i].core == 13)
        tag = model.inv_log[i].tag;
    stray_ack(OP_INV, 13, tag[7:0], 0);
    stray_ack(4'd0, 13, tag[7:0], 0);
    stray_ack(OP_CFG_WRITE, 13, tag[7:0], 0);
    wait_strays();
    void'(sync_request(12, 0));
    cycles(200);
    expect_equal(model.syncs[12].open, 1, "SYNC open while only discarded messages carry the INV's tag");
    acks_held[13] = 0;
    wait_sync(12);
    wait_quiet();
    cfg_read_exact(14, REG_ERROR, discard_error());
    expect_credits("discarded acknowledgments with an INV's tag");

    // Discards at the pins from R - 4, or from the read's own pins cycle if
    // that is earlier, up to R, where R is the cycle in which the CFG_RSP
    // of a read of ERROR is valid on mesh_rsp. Each is followed by a second
    // read. The first read returns a discard at R - 3 or earlier, the
    // second one at R - 2 or later. The read goes alone, held by the
    // response credits, behind a FILL_GRANT and a SYNC_DONE that wait for
    // the credits, and queued behind three fills. A first read without
    // discards fixes R for each, and the request port skips R - k when the
    // read or its fills stand at the pins then. The fills of the first read
    // after other traffic can be granted a cycle earlier than those of the
    // reads after it, so R is taken from the second of two such reads.
    phase("discards around the hand-over of a read");
    key = fresh_key(11'h01a);
    for (int c = 50; c < 53; c++)
      fill_wait(c, key);
    wait_quiet();
    for (int variant = 0; variant < 4; variant++) begin
      int fills;
      int latency;
      int trials;
      int held;
      string read_name;
      case (variant)
        0:       read_name = "alone";
        1:       read_name = "held by the response credits";
        2:       read_name = "behind a FILL_GRANT and a SYNC_DONE";
        default: read_name = "queued behind three fills";
      endcase
      fills = variant == 3 ? 3 : 0;
      phase($sformatf("discards around the hand-over of a read %s", read_name));
      latency = 0;
      trials = 0;

      // Every read starts with a CFG_RSP as the last response, because the
      // turn of the response arbiter moves R behind other responses.
      cfg_wait(14, 0, REG_ERROR, 0);
      if (variant == 1 || variant == 2)
        pause_responses(held);
      for (int trial = -2; trial < trials; trial++) begin
        bit on_ack;
        bit on_request;
        int ack_back;
        int request_back;
        longint read_pin;
        longint response;
        longint ack_pin;
        longint request_pin;
        longint release_pin;
        int release_count;
        longint read_sent;
        longint request_sent;
        longint answered;
        int rsp_from;
        bit first;
        bit second;
        bit first_expected;
        bit second_expected;
        string what;

        // one port, the other, both in one cycle, then R - 3 and R - 2
        on_ack = trial >= 0 && (trial == trials - 1 || trial % 3 != 1);
        on_request = trial >= 0 && (trial == trials - 1 || trial % 3 != 0);
        ack_back = trial == trials - 1 ? 3 : trial / 3;
        request_back = trial == trials - 1 ? 2 : trial / 3;
        if (on_request && request_back >= latency && request_back <= latency + fills)
          continue;
        if (on_ack && on_request && ack_back != request_back)
          what = $sformatf("acknowledgment at R - %0d and request at R - %0d", ack_back, request_back);
        else if (on_ack && on_request)
          what = $sformatf("acknowledgment and request at R - %0d", ack_back);
        else if (on_ack)
          what = $sformatf("acknowledgment at R - %0d", ack_back);
        else if (on_request)
          what = $sformatf("request at R - %0d", request_back);
        else
          what = "no discard";
        what = {what, ", read ", read_name};

        // the other responses wait for the credits
        if (variant == 2) begin
          rsp_from = model.rsp_log.size();
          void'(fill_request(50, key));
          void'(sync_request(51, 0));
          wait_sent();
          cycles(150);
          expect_equal(model.rsp_log.size() - rsp_from, 0, "responses while the credits are held");
        end

        cycles(10);
        read_pin = core_cycle + 6;
        response = read_pin + latency;
        ack_pin = response - ack_back;
        request_pin = response - request_back;
        case (variant)
          1:       release_count = 1;
          2:       release_count = 3;
          default: release_count = 0;
        endcase
        release_pin = read_pin + (variant == 1 ? 6 : 1);
        if (on_ack)
          stray_ack(4'd11, 13, 0, ack_pin);
        rsp_from = model.rsp_log.size();
        handover_read(read_pin, key, fills, request_pin, on_request, release_pin, release_count, read_sent, request_sent);
        wait_strays();
        wait_cfg(14);
        first = last_read_data(14)[1];
        answered = last_read_cycle(14);

        // R of the read without discards
        if (trial < 0) begin
          latency = int'(answered - read_pin);
          if (latency < 3 || latency > 30) begin
            model.fail($sformatf("CFG_RSP of a read %s %0d cycles after its request", read_name, latency));
            latency = 3;
          end
          if (variant > 0)
            expect_equal(latency > 3, 1, $sformatf("CFG_RSP of a read %s later than the earliest cycle", read_name));
          trials = 3 * ((latency > 4 ? latency : 4) + 1) + 1;
        end

        expect_equal(int'(read_sent - read_pin), 0, $sformatf("pins cycle of the read, %s", what));
        expect_equal(int'(answered - read_pin), latency, $sformatf("cycles from the read to its CFG_RSP, %s", what));
        if (on_ack)
          expect_equal(int'(stray_log[$] - response), -ack_back, $sformatf("pins cycle of the discarded acknowledgment, %s", what));
        if (on_request)
          expect_equal(int'(request_sent - response), -request_back, $sformatf("pins cycle of the discarded request, %s", what));
        if (variant == 2) begin
          expect_equal(model.rsp_log.size() - rsp_from, 3, "responses for three credits");
          if (model.rsp_log.size() - rsp_from == 3) begin
            expect_equal(model.rsp_log[rsp_from].opcode, OP_FILL_GRANT, "first response for three credits");
            expect_equal(model.rsp_log[rsp_from + 1].opcode, OP_SYNC_DONE, "second response for three credits");
            expect_equal(model.rsp_log[rsp_from + 2].opcode, OP_CFG_RSP, "third response for three credits");
          end
        end

        cycles(4);
        cfg_request(14, 0, REG_ERROR, 0);
        if (variant == 1 || variant == 2)
          rsp_single = 1;
        wait_cfg(14);
        second = last_read_data(14)[1];
        if (variant == 2) begin
          wait_grant(50, key);
          wait_sync(51);
        end
        for (int c = 50; c < 50 + fills; c++)
          wait_grant(c, key);

        // judged at the cycles seen, should R or a pins cycle have moved
        first_expected = DISCARD_STATUS && ((on_ack && stray_log[$] <= answered - 3)
                                            || (on_request && request_sent <= answered - 3));
        second_expected = DISCARD_STATUS && ((on_ack && stray_log[$] > answered - 3)
                                             || (on_request && request_sent > answered - 3));
        expect_equal(first, first_expected, $sformatf("ERROR bit 1 of the first read, %s", what));
        expect_equal(second, second_expected, $sformatf("ERROR bit 1 of the second read, %s", what));
      end
      if (variant == 1 || variant == 2)
        resume_responses();
      wait_quiet();
      expect_credits($sformatf("discards around a read %s", read_name));
    end

    // Two reads of ERROR on consecutive pins cycles, so that the second
    // executes in the cycle after the first is handed over, once with a
    // discard at the pins with the second read
    phase("reads of ERROR back to back");
    for (int late = 0; late < 2; late++) begin
      longint read_pin;
      stray_ack(4'd2, 13, 0, 0);
      wait_strays();
      cycles(10);
      read_pin = core_cycle + 1;
      if (late)
        stray_ack(4'd2, 13, 0, read_pin + 1);
      cfg_request(14, 0, REG_ERROR, 0);
      cfg_request(15, 0, REG_ERROR, 0);
      wait_strays();
      wait_cfg(14);
      wait_cfg(15);
      expect_equal(int'(last_request_cycle - read_pin), 1, "pins cycle of the second read of ERROR");
      if (late)
        expect_equal(int'(stray_log[$] - read_pin), 1, "pins cycle of the discard with the second read");
      expect_equal(last_read_data(14), discard_error(), "ERROR of the first of two reads back to back");
      expect_equal(last_read_data(15), late ? discard_error() : 0, "ERROR of the second of two reads back to back");
    end
    cfg_read_exact(14, REG_ERROR, 0);
  endtask

  // Discards just before a reset and messages in mid-reset: the reset clears
  // bit 1, and the messages are neither taken nor counted
  task automatic discard_reset(bit both);
    phase("discard status across a reset");
    wait_quiet();
    request_queue.push_back(mesh_request(4'd6, 13, 0, 0, 0));
    stray_ack(4'd1, 13, 0, 0);
    wait_sent();
    wait_strays();
    cycles(20);
    stray_in_reset = 1;
    if (both)
      both_reset_pulse(40);
    else
      core_reset_pulse(40);
    stray_in_reset = 0;
    recover_core(0, 4'b1111, 1);
    expect_credits("messages in mid-reset");
    request_queue.push_back(mesh_request(4'd13, 13, 0, 0, 0));
    wait_sent();
    cfg_read_exact(14, REG_ERROR, discard_error());
    cfg_read_exact(14, REG_ERROR, 0);
  endtask

  // ==========================================================================
  // Eviction before a reset
  // ==========================================================================

  // The walk must leave every set invalid. A RINV of the keys' upper hash
  // bits in every set, and of every bucket of their own set, must find
  // nothing. The five keys then fill as in an empty set.
  task automatic check_walk(bit [31:0] keys [5]);
    bit [10:0] bucket;
    bit [31:0] fresh [4];
    bit holding [5];
    int link_from;
    int inv_from;
    int racks;
    int clean;

    bucket = bucket_of(keys[0]);
    link_from = model.link_log.size();
    inv_from = model.inv_log.size();
    for (int s = 0; s < 256; s++)
      void'(model.dies[remote_die(s % 3)].invalidate(key_in_bucket({bucket[10:8], 8'(s)}, model.rng.next())));
    for (int b = 0; b < 8; b++)
      if (b != bucket[10:8])
        void'(model.dies[remote_die(b % 3)].invalidate(key_in_bucket({3'(b), bucket[7:0]}, model.rng.next())));
    wait_quiet();
    racks = 0;
    clean = 0;
    for (int i = link_from; i < model.link_log.size(); i++)
      if (model.link_log[i].msg.kind == LINK_RACK) begin
        racks++;
        clean += model.link_log[i].msg.clean;
      end
    expect_equal(racks, 263, "RACKs for RINVs after the walk");
    expect_equal(clean, 263, "clean RACKs for RINVs after the walk");
    expect_equal(model.inv_log.size() - inv_from, 0, "INVs for RINVs after the walk");

    // four allocate, the fifth evicts one
    link_from = model.link_log.size();
    inv_from = model.inv_log.size();
    for (int k = 0; k < 5; k++)
      void'(fill_request(20 + k, keys[k]));
    for (int k = 0; k < 5; k++)
      wait_grant(20 + k, keys[k]);
    wait_quiet();
    for (int k = 0; k < 5; k++) begin
      expect_equal(last_status(OP_FILL_GRANT, 20 + k, keys[k]), 0, "status of a fill after the walk");
      expect_equal(count_links(LINK_ANNOUNCE, keys[k], link_from), 1, "ANNOUNCEs of a fill after the walk");
    end
    expect_equal(model.inv_log.size() - inv_from, 1, "eviction INVs of five fills in one set after the walk");

    // TLBIs reach the holders alone
    for (int k = 0; k < 5; k++)
      holding[k] = model.installed[20 + k].exists(keys[k]);
    inv_from = model.inv_log.size();
    for (int k = 0; k < 5; k++)
      tlbi_request(30, keys[k]);
    void'(sync_request(30, 0));
    wait_sync(30);
    wait_quiet();
    for (int k = 0; k < 5; k++) begin
      expect_equal(count_invs(keys[k], inv_from), holding[k], "INVs of a TLBI after the walk");
      expect_equal(model.installed[20 + k].exists(keys[k]), 0, "key held after TLBI and SYNC");
    end

    // another set takes four keys without an eviction
    inv_from = model.inv_log.size();
    for (int k = 0; k < 4; k++) begin
      fresh[k] = fresh_key({3'(k), bucket[7:0] ^ 8'h81});
      void'(fill_request(40 + k, fresh[k]));
    end
    for (int k = 0; k < 4; k++)
      wait_grant(40 + k, fresh[k]);
    wait_quiet();
    expect_equal(model.inv_log.size() - inv_from, 0, "eviction INVs of four fills in one set after the walk");
  endtask

  // The fifth key of a full set evicts, and its victim stays locked while
  // its INV_ACK and the ANNOUNCE_ACKs are held. Nothing else is looked up,
  // so from the lookup on the eviction is the last one through TGT.
  task automatic eviction_reset(bit both);
    int offsets [11];
    offsets = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 40};
    for (int i = 0; i < 11; i++) begin
      bit [10:0] bucket;
      bit [31:0] keys [5];
      int inv_from;
      string resets;
      resets = both ? "core and link" : "core";
      phase($sformatf("eviction %0d cycles before a %s reset", offsets[i], resets));
      bucket = 11'(11'h2a7 + i * 11'h0d3);
      for (int k = 0; k < 5; k++)
        keys[k] = fresh_key(bucket);
      for (int k = 0; k < 4; k++)
        void'(fill_request(10 + k, keys[k]));
      for (int k = 0; k < 4; k++)
        wait_grant(10 + k, keys[k]);
      wait_quiet();
      hold_answers(4'b1110);
      acks_paused = 1;
      inv_from = model.inv_log.size();
      void'(fill_request(14, keys[4]));
      wait_sent();
      cycles(offsets[i]);
      if (offsets[i] >= 40)
        expect_equal(model.inv_log.size() - inv_from, 1, "eviction INVs before the reset");
      if (both)
        both_reset_pulse(32);
      else
        core_reset_pulse(32);
      acks_paused = 0;
      release_answers(4'b1110);
      recover_core(0, 4'b1111, 1);
      check_walk(keys);
    end
  endtask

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
    test_stale_requests();
    test_notices_behind();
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

    // Local TLBIs fill every general entry and wait for all three dies. A
    // die that answers only after its own RINVs are answered must still get
    // its reserved entries, or neither side moves.
    phase("reserved entries");
    for (int r = 0; r < 3; r++) begin
      int die;
      int tags [2];
      die = remote_die(r);
      hold_answers(4'b1111);
      for (int i = 0; i < 30; i++)
        tlbi_request(i, dirty_key());
      cycles(300);
      for (int i = 0; i < 2; i++)
        tags[i] = model.dies[die].invalidate(model.rng.next());
      model.dies[die].racks_wait = 1;
      release_answers(4'b0001 << die);
      cycles(400);
      for (int i = 0; i < 2; i++)
        expect_equal(model.dies[die].rinv_open.exists(tags[i]), 0, $sformatf("RINV of die %0d open while local TLBIs fill the tracker", die));
      model.dies[die].racks_wait = 0;
      release_answers(4'b1111);
      void'(sync_request(40, 0));
      wait_sync(40);
      wait_quiet();
    end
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

    // die 3 takes part in the tests that follow
    model.quiet_dies = 0;
    model.dies[3].unmute();
    test_reset_alias();
    test_alias_in_entry();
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

    max_cycles = 120000;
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
      cycles(20);
      wait_quiet();
      expect_equal(ack_credits, MESH_CREDITS, "acknowledgment credits when idle");
      expect_equal(req_credits, MESH_CREDITS, "request credits when idle");
    end

    // With no remote die present, TLBIs can take every tracker entry. The
    // entries below one TLBI are freed and taken by SYNCs, which must then
    // wait for that older TLBI in a higher entry.
    phase("tracker order");
    enable_filter();
    begin
      bit [31:0] keys [30];
      int tags [30];
      for (int k = 0; k < 30; k++)
        keys[k] = fresh_key(11'h480 + 11'(k));
      for (int last = 1; last < 30; last++) begin
        int inv_from;
        for (int k = 0; k < 30; k++)
          void'(fill_request(k, keys[k]));
        for (int k = 0; k < 30; k++)
          wait_grant(k, keys[k]);
        wait_quiet();
        acks_held = 64'h0000_0000_3fff_ffff;
        inv_from = model.inv_log.size();
        for (int k = 0; k < 30; k++)
          tlbi_request(30, keys[k]);
        wait_invs(30, inv_from);
        for (int i = inv_from; i < inv_from + 30; i++)
          tags[model.inv_log[i].core] = model.inv_log[i].tag;
        for (int k = 0; k < 30; k++)
          if (tags[k] < last)
            acks_held[k] = 0;
        cycles(60);
        for (int c = 0; c < last; c++)
          void'(sync_request(32 + c, 0));
        wait_sent();
        cycles(60);
        for (int k = 0; k < 30; k++)
          if (tags[k] > last)
            acks_held[k] = 0;
        cycles(100);
        for (int c = 0; c < last; c++)
          expect_equal(model.syncs[32 + c].open, 1, $sformatf("SYNC open while the TLBI in entry %0d awaits its INV_ACK", last));
        acks_held = 0;
        for (int c = 0; c < last; c++)
          wait_sync(32 + c);
      end
    end

    // TLBIs of keys held by two neighboring cores, queued behind a long one
    phase("two-core vectors");
    begin
      bit [31:0] wide;
      bit [31:0] pairs [63];
      for (int c = 0; c < 63; c++)
        pairs[c] = fresh_key(11'h4a0 + 11'(c));
      for (int batch = 0; batch < 3; batch++) begin
        int inv_from;
        wide = fresh_key(11'h4f0 + 11'(batch));
        for (int c = 0; c < 20; c++)
          void'(fill_request(c, wide));
        for (int c = 21 * batch; c < 21 * batch + 21; c++) begin
          void'(fill_request(c, pairs[c]));
          void'(fill_request(c + 1, pairs[c]));
        end
        wait_quiet();
        while (inv_returns.size() > 0 || inv_initial > 0)
          cycles(1);
        inv_paused = 1;
        inv_from = model.inv_log.size();
        tlbi_request(63, wide);
        for (int c = 21 * batch; c < 21 * batch + 21; c++)
          tlbi_request(63, pairs[c]);
        wait_sent();
        cycles(80);
        inv_paused = 0;
        void'(sync_request(63, 0));
        wait_sync(63);
        expect_equal(count_invs(wide, inv_from), 20, "INVs of the long TLBI");
        for (int c = 21 * batch; c < 21 * batch + 21; c++)
          expect_equal(count_invs(pairs[c], inv_from), 2, $sformatf("INVs of the key held by cores %0d and %0d", c, c + 1));
        wait_quiet();
      end
    end
    disable_filter();
    model.precise = 0;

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

    // A die that went down is up again only after UP on both classes, even
    // when other dies' notices arrive in between
    phase("peer view");
    for (int round = 0; round < 6; round++) begin
      int down;
      int other;
      link_msg_t notice;
      down = 1 + round % 3;
      other = 1 + (round + 1) % 3;
      model.dies[down].go_down();
      cycles(100);
      model.dies[other].go_down();
      cycles(100);
      model.dies[other].go_up();
      wait_dies_up(4'b0001 << other);
      notice = link_message(LINK_UP, down, 4'b1111, 0, 0);
      notice.cls = (round < 3) ? CLASS_RSP : CLASS_REQ;
      to_dut[notice.cls].push_back('{msg: notice, due: 0});
      cycles(100);
      cfg_read_exact(7, REG_STATUS, status & ~(32'h0000_0010 << down));
      model.dies[down].go_up();
      wait_dies_up(4'b0001 << down);
      cfg_read_exact(7, REG_STATUS, status);
    end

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

    // Waiting grants, SYNC_DONEs and CFG_RSPs go out in turn, each kind
    // after the one sent last. Three rounds: all kinds, no grants, no SYNCs.
    phase("response order");
    begin
      int sent;
      int from;
      int core;
      int counts [3][3];
      string turns [3];
      pause_responses(sent);
      counts = '{'{3, 3, 2}, '{0, 3, 2}, '{3, 0, 2}};
      turns[0] = "GSCGSCGS";
      turns[1] = "CSCSS";
      turns[2] = "CGCGG";
      core = 20;
      for (int round = 0; round < 3; round++) begin
        for (int i = 0; i < counts[round][0]; i++)
          void'(fill_request(core++, fresh_key(11'h018 + 11'(i + 3 * round))));
        for (int i = 0; i < counts[round][1]; i++)
          void'(sync_request(core++, 0));
        for (int i = 0; i < counts[round][2]; i++)
          cfg_request(core++, 0, REG_CTRL, 0);
        cycles(400);
        from = model.rsp_log.size();
        for (int i = 0; i < turns[round].len(); i++) begin
          rsp_single = 1;
          cycles(25);
        end
        expect_equal(model.rsp_log.size() - from, turns[round].len(), "responses for one credit each");
        for (int i = 0; i < turns[round].len() && from + i < model.rsp_log.size(); i++) begin
          bit [3:0] opcode;
          case (turns[round][i])
            "G":     opcode = OP_FILL_GRANT;
            "S":     opcode = OP_SYNC_DONE;
            default: opcode = OP_CFG_RSP;
          endcase
          expect_equal(model.rsp_log[from + i].opcode, opcode, $sformatf("opcode of response %0d of turn round %0d", i, round));
        end
      end
      resume_responses();
      wait_quiet();
    end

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

    discard_cases();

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
    cfg_read_exact(14, REG_ERROR, 0);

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

    // Each transmit FIFO is stalled full at every value of its pointers,
    // and every word must still leave once credits return. The response
    // class fills in a burst: its RINVs share a bucket with one whose
    // INV_ACK is held, so all their RACKs become due in the same cycle.
    phase("transmit FIFO pointers");
    enable_filter();
    for (int cls = 0; cls < 2; cls++)
      for (int pointer = 0; pointer < 16; pointer++) begin
        int link_from;
        int filler;
        bit [31:0] held;
        if (cls == CLASS_RSP) begin
          held = fresh_key(11'h5c0 + 11'(pointer));
          fill_wait(0, held);
        end
        void'(sync_request(0, -1));
        wait_quiet();
        filler = (pointer - fifo_words(cls, 0) - tx_credit_count[cls] - 1) % 16;
        if (filler < 0)
          filler += 16;
        for (int i = 0; i < filler; i++)
          link_word(cls, i);
        void'(sync_request(0, -1));
        wait_quiet();
        link_cycles(10);
        pause_link(cls);
        link_from = model.link_log.size();
        if (cls == CLASS_RSP) begin
          acks_held[0] = 1;
          void'(model.dies[1].invalidate(held));
          while (count_invs(held, 0) == 0)
            cycles(1);
          for (int i = 1; i < 20; i++)
            void'(model.dies[remote_die(i % 3)].invalidate(key_in_bucket(bucket_of(held), model.rng.next())));
          cycles(250);
          acks_held[0] = 0;
        end else begin
          for (int i = 0; i < 20; i++)
            link_word(cls, i);
        end
        cycles(250);
        expect_equal(fifo_words(cls, link_from), tx_credit_count[cls], $sformatf("class %0d words sent from the credits held", cls));
        tx_paused[cls] = 0;
        void'(sync_request(0, -1));
        wait_quiet();
        expect_equal(fifo_words(cls, link_from), 20, $sformatf("class %0d words after a full FIFO at pointer %0d", cls, pointer));
      end

    // every remote in-flight entry held while the response FIFO is full
    phase("remote in-flight entries");
    begin
      int link_from;
      pause_link(CLASS_RSP);
      link_from = model.link_log.size();
      for (int i = 0; i < 20; i++)
        link_word(CLASS_RSP, i);
      cycles(200);
      for (int i = 0; i < 9; i++) begin
        void'(model.dies[1 + i % 3].announce(model.rng.next()));
        link_cycles(3);
      end
      cycles(300);
      tx_paused[CLASS_RSP] = 0;
      wait_quiet();
      expect_equal(count_links(LINK_ANNOUNCE_ACK, 0, link_from), 9, "ANNOUNCE_ACKs after every remote entry was held");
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
    test_fill_error();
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

    discard_reset(0);
    eviction_reset(0);
    test_down_numbers();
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
    test_first_notices();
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

    discard_reset(1);
    eviction_reset(1);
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
  // Remote die resets with its request class held
  // ==========================================================================

  // 30 tracker entries less two for each of three present remote dies
  localparam int GENERAL_ENTRIES = 24;

  // a remote die's minimum core reset and its table walk, with a margin
  localparam int REMOTE_RESET_CYCLES = 600;

  bit [31:0] local_keys [8];
  bit [31:0] blocking_keys [4];
  int        blocking_tags [4];

  task automatic read_status(output bit [31:0] value);
    cfg_wait(63, 0, REG_STATUS, 0);
    value = last_read_data(63);
  endtask

  task automatic expect_up(int die, bit up, string what);
    bit [31:0] value;
    read_status(value);
    expect_equal(value[4 + die], up, $sformatf("STATUS bit of die %0d %s", die, what));
  endtask

  task automatic hold_acks(int first, int last, bit held);
    for (int c = first; c <= last; c++)
      acks_held[c] = held;
  endtask

  // Words of a die that the adapter has not yet put on the filter's pins
  function automatic int queued_words(int die, int cls);
    int count;
    count = model.dies[die].outbox[cls].size();
    foreach (to_dut[cls][i])
      if (to_dut[cls][i].msg.source == die)
        count++;
    return count;
  endfunction

  task automatic wait_delivered(int die, int cls, int limit = 3000);
    int waited;
    waited = 0;
    while (queued_words(die, cls) > 0) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        model.fail($sformatf("words of die %0d on class %0d not delivered after %0d cycles", die, cls, limit));
        finish();
      end
    end
  endtask

  // Answers of one kind to a die since a log index, of one tag or of any
  function automatic int answers_to(int die, bit [2:0] kind, int tag, int from);
    int count;
    count = 0;
    for (int i = from; i < model.link_log.size(); i++)
      if (model.link_log[i].msg.kind == kind && model.link_log[i].msg.dest[die]
          && (tag < 0 || model.link_log[i].msg.tag == tag))
        count++;
    return count;
  endfunction

  // The filter's notices of one class since a log index, as text
  function automatic string notices(int cls, int from);
    string text;
    text = "";
    for (int i = from; i < model.link_log.size(); i++) begin
      link_msg_t m;
      m = model.link_log[i].msg;
      if (m.cls != cls || (m.kind != LINK_DOWN && m.kind != LINK_UP))
        continue;
      if (text != "")
        text = {text, ", "};
      if (m.kind == LINK_DOWN)
        text = {text, $sformatf("DOWN %0d", m.tag)};
      else
        text = {text, "UP"};
    end
    return text;
  endfunction

  function automatic void expect_text(string actual, string expected, string what);
    model.checks++;
    if (actual != expected)
      model.fail($sformatf("%s: \"%s\", expected \"%s\"", what, actual, expected));
  endfunction

  // Cores 0 to 31 hold eight keys, four cores each, and cores 48 to 55 four
  // others, two cores each
  task automatic fill_holders();
    for (int k = 0; k < 8; k++) begin
      local_keys[k] = fresh_key(11'h300 + 11'(k * 37));
      for (int c = 4 * k; c < 4 * k + 4; c++)
        void'(fill_request(c, local_keys[k]));
    end
    for (int k = 0; k < 4; k++) begin
      blocking_keys[k] = fresh_key(11'h340 + 11'(k * 41));
      for (int c = 48 + 2 * k; c < 50 + 2 * k; c++)
        void'(fill_request(c, blocking_keys[k]));
    end
    wait_quiet();
  endtask

  // The blocking die sends RINVs of the keys of cores 48 to 55. The first
  // two take its reserved entries, so that the general entries are still
  // 24, and local TLBIs waiting for the INV_ACKs of cores 0 to 31 then take
  // them all. The third RINV waits at the head of the request class.
  task automatic block_request_class(int blocker);
    bit [31:0] value;
    hold_acks(0, 31, 1);
    hold_acks(48, 55, 1);
    for (int k = 0; k < 2; k++)
      blocking_tags[k] = model.dies[blocker].invalidate(blocking_keys[k]);
    cycles(300);
    for (int i = 0; i < GENERAL_ENTRIES; i++)
      tlbi_request(56 + i % 4, local_keys[i % 8]);
    wait_sent();
    cycles(300);
    read_status(value);
    expect_equal(value[15:8], GENERAL_ENTRIES + 2, "tracker entries in use by the local TLBIs and the reserved RINVs");

    for (int k = 2; k < 4; k++)
      blocking_tags[k] = model.dies[blocker].invalidate(blocking_keys[k]);
    cycles(300);
    for (int k = 0; k < 4; k++)
      expect_equal(count_invs(blocking_keys[k], 0), k < 2 ? 2 : 0,
                   $sformatf("INVs of RINV %0d of die %0d with the general entries in use", k, blocker));
    read_status(value);
    expect_equal(value[15:8], GENERAL_ENTRIES + 2, "tracker entries in use with the reserved entries taken");
  endtask

  // Die 3 sends RINVs of keys that no core holds until the request class
  // has no credit left, so that later words wait in the adapter
  task automatic fill_request_class();
    for (int i = 0; i < 12 && !(rx_credits[CLASS_REQ] == 0 && queued_words(3, CLASS_REQ) > 0); i++) begin
      void'(model.dies[3].invalidate(fresh_key(11'h3c0 + 11'(i))));
      link_cycles(12);
    end
    expect_equal(rx_credits[CLASS_REQ] == 0 && queued_words(3, CLASS_REQ) > 0, 1,
                 "request class without credit, words of die 3 waiting in the adapter");
  endtask

  // Legs to a die and its work for the filter complete normally
  task automatic serve_die(int die);
    bit [31:0] held_key;
    bit [31:0] announced_key;
    bit [31:0] key;
    bit [3:0] dest;
    int link_from;
    int tag;
    held_key = fresh_key(11'h3e0 + 11'(die));
    fill_wait(44, held_key);
    wait_quiet();
    link_from = model.link_log.size();
    key = dirty_key();
    tlbi_request(45, key);
    void'(sync_request(45, 0));
    wait_sync(45);
    dest = rinv_dest(key, link_from);
    expect_equal(dest[die], 1, $sformatf("RINV of a dirty bucket to die %0d", die));
    tag = model.dies[die].invalidate(held_key);
    announced_key = fresh_key(11'h3e8 + 11'(die));
    void'(model.dies[die].announce(announced_key));
    wait_quiet();
    expect_equal(model.dies[die].rinv_open.exists(tag), 0, $sformatf("RINV of die %0d open after the bench is quiet", die));
    expect_equal(answers_to(die, LINK_RACK, tag, link_from), 1, $sformatf("RACKs to the RINV of die %0d", die));
    expect_equal(model.holders(held_key), 0, $sformatf("holders of the key of a RINV of die %0d", die));
    expect_equal(model.dies[die].held.exists(announced_key), 1, $sformatf("key of an ANNOUNCE of die %0d acknowledged", die));
  endtask

  // ==========================================================================
  // stale_requests: work sent before a remote die's reset, taken after its DOWN
  // ==========================================================================

  task automatic test_stale_requests();
    int a;
    int b;
    bit [31:0] k1;
    bit [31:0] k2;
    bit [31:0] x;
    int k1_tag;
    int k2_tag;
    int x_tags [3];
    int link_from;
    int inv_from;

    max_cycles = core_cycle + 40000;
    start(0, 4'b1111, 1);
    a = 3;
    b = 2;

    phase("holders");
    fill_holders();
    x = fresh_key(11'h360);
    for (int c = 32; c < 40; c++)
      void'(fill_request(c, x));
    k1 = fresh_key(11'h361);
    void'(fill_request(40, k1));
    void'(fill_request(41, k1));
    wait_quiet();

    // Every die reports the bucket of K2 clean, so that only the ANNOUNCE
    // of die A can set its bit again
    k2 = fresh_key(11'h362);
    link_from = model.link_log.size();
    tlbi_request(62, fresh_key(bucket_of(k2)));
    void'(sync_request(62, 0));
    wait_sync(62);
    wait_quiet();
    expect_equal(rinv_dest(0, link_from), 4'b1110, "RINV destinations of a bucket after the walk");

    phase("request class held by die B");
    hold_acks(32, 39, 1);
    block_request_class(b);

    phase("die A's words behind die B's");
    link_from = model.link_log.size();
    inv_from = model.inv_log.size();
    k1_tag = model.dies[a].invalidate(k1);
    void'(model.dies[a].announce(k2));
    k2_tag = -1;
    foreach (model.dies[a].announcing[tag])
      if (model.dies[a].announcing[tag] == k2)
        k2_tag = tag;
    for (int i = 0; i < 3; i++)
      x_tags[i] = model.dies[a].invalidate(x);
    wait_delivered(a, CLASS_REQ);
    cycles(50);
    expect_equal(count_invs(k1, inv_from) + count_invs(x, inv_from), 0, "INVs of die A's RINVs behind die B's");

    phase("die A resets");
    model.dies[a].go_down();
    wait_delivered(a, CLASS_RSP);
    cycles(100);
    expect_up(a, 0, "after its response-class DOWN");
    cycles(REMOTE_RESET_CYCLES);
    model.dies[a].go_up();
    wait_delivered(a, CLASS_RSP);
    cycles(100);
    expect_up(a, 0, "after its response-class UP, with its request-class DOWN queued");

    phase("die B's entries complete and die A's words are taken");
    hold_acks(48, 55, 0);
    cycles(400);
    for (int k = 2; k < 4; k++)
      expect_equal(count_invs(blocking_keys[k], 0), 2, $sformatf("INVs of RINV %0d of die B once its entries are free", k));
    expect_equal(count_invs_to(40, k1, inv_from) + count_invs_to(41, k1, inv_from), 2, "INVs of die A's RINV(K1) to cores 40 and 41");
    expect_equal(count_invs(x, inv_from), 8, "INVs of die A's RINVs of X");
    for (int c = 32; c < 40; c++)
      expect_equal(count_invs_to(c, x, inv_from), 1, $sformatf("INVs of X to core %0d", c));
    expect_equal(answers_to(a, LINK_RACK, -1, link_from), 0, "RACKs to die A for RINVs sent before its reset");
    expect_equal(answers_to(a, LINK_ANNOUNCE_ACK, -1, link_from), 0, "ANNOUNCE_ACKs to die A for an ANNOUNCE sent before its reset");
    expect_up(a, 0, "while its request-class DOWN waits behind its RINVs");

    phase("cores 32 to 39 acknowledge");
    hold_acks(32, 39, 0);
    wait_delivered(a, CLASS_REQ);
    cycles(400);
    expect_up(a, 1, "after its request-class DOWN and UP");
    hold_acks(0, 31, 0);
    wait_quiet();
    expect_equal(answers_to(a, LINK_RACK, k1_tag, link_from), 0, "RACKs to die A's RINV(K1)");
    expect_equal(answers_to(a, LINK_ANNOUNCE_ACK, k2_tag, link_from), 0, "ANNOUNCE_ACKs to die A's ANNOUNCE(K2)");
    for (int i = 0; i < 3; i++)
      expect_equal(answers_to(a, LINK_RACK, x_tags[i], link_from), 0, $sformatf("RACKs to die A's RINV %0d of X", i));
    expect_equal(answers_to(a, LINK_RACK, -1, link_from), 0, "RACKs to die A for RINVs sent before its reset");
    expect_equal(answers_to(a, LINK_ANNOUNCE_ACK, -1, link_from), 0, "ANNOUNCE_ACKs to die A for an ANNOUNCE sent before its reset");
    for (int k = 0; k < 4; k++)
      expect_equal(answers_to(b, LINK_RACK, blocking_tags[k], 0), 1, $sformatf("RACKs to RINV %0d of die B", k));
    expect_equal(count_invs(x, inv_from), 8, "INVs of die A's RINVs of X");

    // the silenced ANNOUNCE has set die A's bit of the bucket of K2
    phase("die A served again");
    link_from = model.link_log.size();
    tlbi_request(62, k2);
    void'(sync_request(62, 0));
    wait_sync(62);
    expect_equal(rinv_dest(k2, link_from), 4'b0001 << a, "RINV destinations of K2 after the silenced ANNOUNCE");
    wait_quiet();
    sync_all();
    sync_all(0);
    serve_die(a);
    check_idle_status();
  endtask

  // ==========================================================================
  // reset_alias: two resets of a die while its request class is held
  // ==========================================================================

  // Die A resets twice, at minimum length and with a full walk, while its
  // request class has no credit. Its response class carries DOWN, UP, DOWN,
  // UP, and the request class later one DOWN for both resets and UP.
  task automatic test_reset_alias();
    int a;
    int b;

    max_cycles = core_cycle + 40000;
    start(0, 4'b1111, 1);
    a = 1;
    b = 3;

    phase("request class held by die B");
    fill_holders();
    block_request_class(b);
    fill_request_class();

    phase("die A resets twice");
    model.quiet_dies[a] = 1;
    for (int round = 0; round < 2; round++) begin
      model.dies[a].go_down();
      wait_delivered(a, CLASS_RSP);
      cycles(100);
      expect_up(a, 0, $sformatf("after the response-class DOWN of reset %0d", round));
      cycles(REMOTE_RESET_CYCLES);
      model.dies[a].go_up();
      wait_delivered(a, CLASS_RSP);
      cycles(100);
      expect_up(a, 0, $sformatf("after the response-class UP of reset %0d", round));
    end
    expect_equal(queued_words(a, CLASS_REQ), 2, "request-class words of die A in the adapter, DOWN and UP");
    cycles(400);
    expect_up(a, 0, "with its request-class DOWN still in the adapter");

    phase("the request class moves");
    hold_acks(48, 55, 0);
    wait_delivered(a, CLASS_REQ);
    cycles(300);
    expect_up(a, 1, "after its request class carried DOWN and UP");
    model.quiet_dies[a] = 0;
    hold_acks(0, 31, 0);
    wait_quiet();
    sync_all();
    sync_all(0);
    serve_die(a);
    check_idle_status();
  endtask

  // ==========================================================================
  // alias_in_entry: a silenced RINV waits in its entry across the next reset
  // ==========================================================================

  task automatic test_alias_in_entry();
    int a;
    int b;
    bit [31:0] y;
    bit [31:0] z;
    bit [31:0] w;
    bit [31:0] v;
    int y_tag;
    int z_tag;
    int w_tag;
    int v_tag;
    int link_from;
    int inv_from;

    max_cycles = core_cycle + 40000;
    start(0, 4'b1111, 1);
    a = 2;
    b = 1;

    phase("holders");
    fill_holders();
    y = fresh_key(11'h370);
    z = fresh_key(11'h371);
    w = fresh_key(11'h372);
    v = fresh_key(11'h373);
    fill_wait(60, y);
    fill_wait(61, z);
    fill_wait(62, w);
    fill_wait(43, v);
    wait_quiet();

    phase("request class held by die B, die A's RINVs behind");
    hold_acks(60, 62, 1);
    hold_acks(43, 43, 1);
    block_request_class(b);
    link_from = model.link_log.size();
    inv_from = model.inv_log.size();
    y_tag = model.dies[a].invalidate(y);
    z_tag = model.dies[a].invalidate(z);
    w_tag = model.dies[a].invalidate(w);
    v_tag = model.dies[a].invalidate(v);
    wait_delivered(a, CLASS_REQ);
    fill_request_class();
    model.quiet_dies[a] = 1;

    // RINV(Y) and RINV(Z) take die A's reserved entries after its first
    // response-class DOWN, and RINV(W) waits at the head. When core 60
    // acknowledges, RINV(W) takes the entry of RINV(Y) and RINV(V) waits.
    phase("first reset of die A");
    model.dies[a].go_down();
    wait_delivered(a, CLASS_RSP);
    cycles(100);
    expect_up(a, 0, "after the response-class DOWN of its first reset");
    hold_acks(48, 55, 0);
    cycles(300);
    expect_equal(count_invs_to(60, y, inv_from), 1, "INVs of die A's RINV(Y) to core 60");
    expect_equal(count_invs_to(61, z, inv_from), 1, "INVs of die A's RINV(Z) to core 61");
    expect_equal(count_invs(w, inv_from), 0, "INVs of die A's RINV(W) while its reserved entries are taken");
    cycles(REMOTE_RESET_CYCLES - 400);
    model.dies[a].go_up();
    wait_delivered(a, CLASS_RSP);
    cycles(100);
    expect_up(a, 0, "after the response-class UP of its first reset");

    phase("second reset of die A, core 60 acknowledges");
    model.dies[a].go_down();
    wait_delivered(a, CLASS_RSP);
    cycles(100);
    hold_acks(60, 60, 0);
    cycles(300);
    expect_equal(answers_to(a, LINK_RACK, y_tag, link_from), 0, "RACKs to die A's RINV(Y) after core 60 acknowledged");
    expect_equal(count_invs_to(62, w, inv_from), 1, "INVs of die A's RINV(W) to core 62 once core 60 acknowledged");
    expect_equal(count_invs(v, inv_from), 0, "INVs of die A's RINV(V) while its reserved entries are taken");
    cycles(REMOTE_RESET_CYCLES - 400);
    model.dies[a].go_up();
    wait_delivered(a, CLASS_RSP);
    cycles(100);
    expect_up(a, 0, "after DOWN, UP, DOWN, UP on its response class alone");

    phase("the request class moves");
    hold_acks(61, 62, 0);
    hold_acks(43, 43, 0);
    wait_delivered(a, CLASS_REQ);
    cycles(300);
    expect_up(a, 1, "after its request class carried its DOWNs and UP");
    model.quiet_dies[a] = 0;
    hold_acks(0, 31, 0);
    wait_quiet();
    expect_equal(answers_to(a, LINK_RACK, y_tag, link_from), 0, "RACKs to die A's RINV(Y)");
    expect_equal(answers_to(a, LINK_RACK, z_tag, link_from), 0, "RACKs to die A's RINV(Z)");
    expect_equal(answers_to(a, LINK_RACK, w_tag, link_from), 0, "RACKs to die A's RINV(W)");
    expect_equal(answers_to(a, LINK_RACK, v_tag, link_from), 0, "RACKs to die A's RINV(V)");
    expect_equal(count_invs_to(62, w, inv_from), 1, "INVs of die A's RINV(W) to core 62");
    expect_equal(count_invs_to(43, v, inv_from), 1, "INVs of die A's RINV(V) to core 43");
    sync_all();
    sync_all(0);
    serve_die(a);
    check_idle_status();
  endtask

  // ==========================================================================
  // down_numbers: two core resets of this die without a request-class credit
  // ==========================================================================

  task automatic test_down_numbers();
    int link_from;
    int waited;
    string number;

    max_cycles = core_cycle + 30000;
    start(0, 4'b1111, 1);
    number = $sformatf("%0d", own_downs + 1);

    phase("every request-class credit spent");
    pause_link(CLASS_REQ);
    for (int i = 0; i < 12; i++)
      tlbi_request(i, dirty_key());
    waited = 0;
    while (tx_held[CLASS_REQ] > 0 && waited < 2000) begin
      cycles(1);
      waited++;
    end
    expect_equal(tx_held[CLASS_REQ], 0, "request-class credits held by the filter");
    cycles(50);

    phase("two core resets at minimum length, each with its walk");
    link_from = model.link_log.size();
    core_reset_pulse(32);
    wait_walk();
    cycles(100);
    core_reset_pulse(32);
    wait_walk();
    cycles(100);
    expect_text(notices(CLASS_REQ, link_from), "", "request-class notices without a credit");
    expect_text(notices(CLASS_RSP, link_from), {"DOWN ", number, ", UP, DOWN ", number, ", UP"}, "response-class notices");
    for (int r = 0; r < 3; r++)
      expect_equal(model.dies[remote_die(r)].dut_is_up(), 0,
                   $sformatf("die %0d counts the filter up before its request-class DOWN", remote_die(r)));

    phase("the adapter returns the credits");
    tx_paused[CLASS_REQ] = 0;
    recover_core(0, 4'b1111, 1);
    expect_text(notices(CLASS_REQ, link_from), {"DOWN ", number, ", UP"}, "request-class notices once credits return");
    expect_text(notices(CLASS_RSP, link_from), {"DOWN ", number, ", UP, DOWN ", number, ", UP"}, "response-class notices");
    for (int r = 0; r < 3; r++)
      expect_equal(model.dies[remote_die(r)].dut_is_up(), 1, $sformatf("die %0d counts the filter up", remote_die(r)));

    phase("legs of the remote dies");
    for (int r = 0; r < 3; r++)
      serve_die(remote_die(r));
    sync_all(0);
    check_idle_status();
  endtask

  // ==========================================================================
  // fill_error: ERROR bit 0 from fills
  // ==========================================================================

  task automatic test_fill_error();
    bit [31:0] key;
    int link_from;

    max_cycles = core_cycle + 30000;

    // Boot as software must: both resets, the walk, then DIE_ID and PRESENT,
    // each waited for
    start(0, 4'b1111, 0);
    cfg_read_exact(1, REG_ERROR, 0);

    // die 2 holds its ANNOUNCE_ACK and resets
    phase("ANNOUNCE leg ends with error");
    key = fresh_key(11'h3a0);
    hold_answers(4'b0100);
    void'(fill_request(5, key));
    wait_held(2, 1);
    model.dies[2].go_down();
    wait_grant(5, key);
    expect_equal(last_status(OP_FILL_GRANT, 5, key), 1, "status of a fill whose ANNOUNCE leg ended with error");
    cycles(50);
    cfg_read_exact(1, REG_ERROR, 1);
    cfg_read_exact(1, REG_ERROR, 0);
    release_answers(4'b0100);
    cycles(REMOTE_RESET_CYCLES);
    model.dies[2].go_up();
    wait_dies_up(4'b0100);
    fill_wait(5, key);
    expect_equal(last_status(OP_FILL_GRANT, 5, key), 0, "status of the fill once die 2 is up");
    cfg_read_exact(1, REG_ERROR, 0);

    // a miss while die 3 is down is granted at once, with error
    phase("miss while a present die is down");
    model.dies[3].go_down();
    cycles(100);
    expect_up(3, 0, "after its DOWN");
    cfg_read_exact(1, REG_ERROR, 0);
    key = fresh_key(11'h3a1);
    link_from = model.link_log.size();
    void'(fill_request(6, key));
    wait_grant(6, key);
    expect_equal(last_status(OP_FILL_GRANT, 6, key), 1, "status of a miss while die 3 is down");
    expect_equal(count_links(LINK_ANNOUNCE, key, link_from), 0, "ANNOUNCEs of a miss while die 3 is down");
    cycles(50);
    cfg_read_exact(1, REG_ERROR, 1);
    cfg_read_exact(1, REG_ERROR, 0);
    cycles(REMOTE_RESET_CYCLES);
    model.dies[3].go_up();
    wait_dies_up(4'b1000);
    fill_wait(6, key);
    expect_equal(last_status(OP_FILL_GRANT, 6, key), 0, "status of the fill once die 3 is up");
    cfg_read_exact(1, REG_ERROR, 0);
    wait_quiet();
    sync_all(0);
    check_idle_status();
  endtask

  // ==========================================================================
  // notices_behind: a stale RINV, then three notices of its die within cycles
  // ==========================================================================

  // Die B's RINVs at the head hold the request class while RINVs of die C, a
  // RINV of die A and A's request-class DOWN use up its credits. A's UP then
  // waits, so A's second reset puts a second DOWN right behind the first.
  // The RINV of A is taken while A's response class is ahead and must not
  // be answered, wherever the response-class DOWN of the second reset falls
  // in the next cycles. The adapter holds that DOWN for less than 200 ns.
  // Round 0 finds the cycle in which the RINV reaches its core, and the
  // later rounds release the DOWN a cycle apart around the take.
  task automatic test_notices_behind();
    int a;
    int b;
    int c;
    int offset;
    int latency;
    int link_from;
    int inv_from;
    int tag;
    int core;
    longint released;
    realtime held_since;
    bit [31:0] b_keys [18];
    bit [31:0] w_keys [8];

    max_cycles = core_cycle + 40000;
    start(0, 4'b1111, 1);
    a = 1;
    b = 2;
    c = 3;

    phase("holders");
    for (int k = 0; k < 8; k++) begin
      local_keys[k] = fresh_key(11'h300 + 11'(k * 37));
      for (int i = 4 * k; i < 4 * k + 4; i++)
        void'(fill_request(i, local_keys[k]));
    end
    for (int k = 0; k < 18; k++) begin
      b_keys[k] = fresh_key(11'h440 + 11'(k * 29));
      void'(fill_request(32 + k, b_keys[k]));
    end
    for (int k = 0; k < 8; k++) begin
      w_keys[k] = fresh_key(11'h4c0 + 11'(k * 31));
      void'(fill_request(k < 4 ? 52 + k : 56 + k, w_keys[k]));
    end
    wait_quiet();

    phase("die B's entries and the general entries in use");
    hold_acks(0, 49, 1);
    void'(model.dies[b].invalidate(b_keys[0]));
    void'(model.dies[b].invalidate(b_keys[1]));
    cycles(300);
    for (int i = 0; i < GENERAL_ENTRIES; i++)
      tlbi_request(56 + i % 4, local_keys[i % 8]);
    wait_sent();
    cycles(300);

    for (int round = 0; round < 8; round++) begin
      phase($sformatf("round %0d", round));
      core = round < 4 ? 52 + round : 56 + round;
      link_from = model.link_log.size();
      inv_from = model.inv_log.size();
      void'(model.dies[b].invalidate(b_keys[2 * round + 2]));
      void'(model.dies[b].invalidate(b_keys[2 * round + 3]));
      wait_delivered(b, CLASS_REQ);
      cycles(100);
      for (int k = 0; k < 12 && rx_credits[CLASS_REQ] > 2; k++) begin
        void'(model.dies[c].invalidate(fresh_key(11'h500 + 11'(round * 16 + k))));
        wait_delivered(c, CLASS_REQ);
        cycles(30);
      end
      tag = model.dies[a].invalidate(w_keys[round]);
      wait_delivered(a, CLASS_REQ);
      model.dies[a].go_down();
      wait_delivered(a, CLASS_RSP);
      wait_delivered(a, CLASS_REQ);
      cycles(50);
      expect_equal(rx_credits[CLASS_REQ], 0, "request-class credits with the receive FIFO full");

      // A's UP waits for a credit, and its second reset replaces it
      cycles(REMOTE_RESET_CYCLES);
      model.dies[a].go_up();
      wait_delivered(a, CLASS_RSP);
      cycles(20);
      hold_class[CLASS_RSP] = 1;
      held_since = $realtime;
      model.dies[a].go_down();
      cycles(10);
      expect_equal(queued_words(a, CLASS_REQ), 1, "request-class words of die A in the adapter after its second DOWN");

      // die B's first RINV at the head takes an entry, and the second DOWN
      // follows the first into the FIFO
      hold_acks(32 + 2 * round, 32 + 2 * round, 0);
      wait_delivered(a, CLASS_REQ);
      cycles(20);

      if (round == 0)
        offset = 120;
      else
        offset = latency - 13 + round;

      // The lookup takes a word every second cycle, so every round releases
      // the RINV on the same cycle parity
      if ((core_cycle - core_reset_released) % 2 != 0)
        cycles(1);
      released = core_cycle;
      hold_acks(33 + 2 * round, 33 + 2 * round, 0);
      cycles(offset);
      hold_class[CLASS_RSP] = 0;
      expect_equal($realtime - held_since < 200.0, 1, "response class held in the adapter for less than 200 ns");
      while (count_invs_to(core, w_keys[round], inv_from) == 0 && core_cycle - released < 1000)
        cycles(1);
      if (round == 0)
        foreach (model.inv_log[i])
          if (i >= inv_from && model.inv_log[i].key == w_keys[0])
            latency = int'(model.inv_log[i].cycle - released);

      cycles(REMOTE_RESET_CYCLES);
      model.dies[a].go_up();
      wait_delivered(a, CLASS_RSP);
      wait_delivered(a, CLASS_REQ);
      cycles(100);
      expect_equal(count_invs_to(core, w_keys[round], inv_from), 1, $sformatf("INVs of the RINV of die A in round %0d", round));
      expect_equal(answers_to(a, LINK_RACK, tag, link_from), 0, $sformatf("RACKs to the RINV of die A in round %0d", round));
    end

    hold_acks(0, 49, 0);
    wait_quiet();
    sync_all();
    sync_all(0);
    serve_die(a);
    check_idle_status();
  endtask

  // ==========================================================================
  // first_notices: a link reset in the walk, one class's credits late
  // ==========================================================================

  // The filter is still walking when the link reset ends, so each class
  // opens with DOWN 1. The adapter returns one class's credits only after
  // the walk, and that class must still send DOWN 1 before its UP.
  task automatic test_first_notices();
    int link_from;
    bit late;

    max_cycles = core_cycle + 20000;
    start(0, 4'b1111, 1);
    for (int round = 0; round < 2; round++) begin
      late = round == 0 ? CLASS_REQ : CLASS_RSP;
      phase($sformatf("link reset in the walk, class %0d credits after it", late));
      core_reset_pulse(32);
      cycles(100);
      link_from = model.link_log.size();
      tx_credit_count[late] = 0;
      link_reset_pulse(32);
      tx_credit_count[late] = LINK_CREDITS;
      wait_walk();
      cycles(100);
      expect_text(notices(!late, link_from), "DOWN 1, UP", $sformatf("notices of class %0d", !late));
      expect_text(notices(late, link_from), "", $sformatf("notices of class %0d without a credit", late));

      tx_initial[late] = LINK_CREDITS;
      recover_core(0, 4'b1111, 1);
      expect_text(notices(late, link_from), "DOWN 1, UP", $sformatf("notices of class %0d once its credits return", late));
      expect_text(notices(!late, link_from), "DOWN 1, UP", $sformatf("notices of class %0d", !late));
      for (int r = 0; r < 3; r++)
        expect_equal(model.dies[remote_die(r)].dut_is_up(), 1, $sformatf("die %0d counts the filter up", remote_die(r)));
      for (int r = 0; r < 3; r++)
        serve_die(remote_die(r));
      sync_all(0);
    end
    check_idle_status();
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
      "stale_requests": test_stale_requests();
      "reset_alias":    test_reset_alias();
      "alias_in_entry": test_alias_in_entry();
      "down_numbers":   test_down_numbers();
      "fill_error":     test_fill_error();
      "first_notices":  test_first_notices();
      "notices_behind": test_notices_behind();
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
    acks_held = 0;
    requests_paused = 0;
    stray_in_reset = 0;
    bucket_cursor = 0;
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
    own_downs = 0;
    own_downs_at_reset = 0;
    own_latest[0] = 0;
    own_latest[1] = 0;
    mask_at_reset = 0;
    present_at_reset = 0;
    link_edges_in_reset = 0;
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
