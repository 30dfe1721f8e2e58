// ============================================================================
// tif_ref.sv  TIF reference model and remote die models
// ============================================================================

package tif_ref_pkg;

  // ==========================================================================
  // Message codes
  // ==========================================================================

  localparam bit [3:0] OP_FILL       = 4'd1;
  localparam bit [3:0] OP_TLBI       = 4'd2;
  localparam bit [3:0] OP_SYNC       = 4'd3;
  localparam bit [3:0] OP_CFG_WRITE  = 4'd4;
  localparam bit [3:0] OP_CFG_READ   = 4'd5;
  localparam bit [3:0] OP_INV_ACK    = 4'd8;
  localparam bit [3:0] OP_INV        = 4'd9;
  localparam bit [3:0] OP_FILL_GRANT = 4'd12;
  localparam bit [3:0] OP_SYNC_DONE  = 4'd13;
  localparam bit [3:0] OP_CFG_RSP    = 4'd14;

  localparam bit [2:0] LINK_RINV         = 3'd0;
  localparam bit [2:0] LINK_ANNOUNCE     = 3'd1;
  localparam bit [2:0] LINK_RACK         = 3'd2;
  localparam bit [2:0] LINK_ANNOUNCE_ACK = 3'd3;
  localparam bit [2:0] LINK_DOWN         = 3'd4;
  localparam bit [2:0] LINK_UP           = 3'd5;

  localparam bit CLASS_REQ = 1'b0;
  localparam bit CLASS_RSP = 1'b1;

  localparam bit [7:0] REG_CTRL    = 8'h00;
  localparam bit [7:0] REG_DIE_ID  = 8'h01;
  localparam bit [7:0] REG_PRESENT = 8'h02;
  localparam bit [7:0] REG_STATUS  = 8'h03;
  localparam bit [7:0] REG_ERROR   = 8'h04;

  localparam int MESH_CREDITS = 8;
  localparam int LINK_CREDITS = 8;
  localparam int WALK_CYCLES  = 512;

  // ERROR bit 1, the discard status of release 1.3
`ifdef TIF_DISCARD_STATUS
  localparam bit DISCARD_STATUS = 1'b1;
`else
  localparam bit DISCARD_STATUS = 1'b0;
`endif

  // ==========================================================================
  // Message layouts
  // ==========================================================================

  typedef struct {
    bit [3:0]  opcode;
    bit [5:0]  core;
    bit [1:0]  status;
    bit [3:0]  reserved;
    bit [7:0]  tag;
    bit [7:0]  address;
    bit [31:0] key;
    bit [31:0] data;
  } mesh_msg_t;

  typedef struct {
    bit        cls;
    bit [2:0]  kind;
    bit [1:0]  source;
    bit [3:0]  dest;
    bit [7:0]  tag;
    bit        clean;
    bit        status;
    bit [75:0] reserved;
    bit [31:0] key;
  } link_msg_t;

  function automatic bit [95:0] mesh_pack(mesh_msg_t m);
    return {m.opcode, m.core, m.status, m.reserved, m.tag, m.address, m.key, m.data};
  endfunction

  function automatic mesh_msg_t mesh_unpack(bit [95:0] d);
    mesh_msg_t m;
    m.opcode   = d[95:92];
    m.core     = d[91:86];
    m.status   = d[85:84];
    m.reserved = d[83:80];
    m.tag      = d[79:72];
    m.address  = d[71:64];
    m.key      = d[63:32];
    m.data     = d[31:0];
    return m;
  endfunction

  function automatic mesh_msg_t mesh_request(bit [3:0] opcode, int core, bit [31:0] key,
                                             bit [7:0] address, bit [31:0] data);
    mesh_msg_t m;
    m = '{default: 0};
    m.opcode  = opcode;
    m.core    = core[5:0];
    m.key     = key;
    m.address = address;
    m.data    = data;
    return m;
  endfunction

  function automatic bit [127:0] link_pack(link_msg_t m);
    return {m.cls, m.kind, m.source, m.dest, m.tag, m.clean, m.status, m.reserved, m.key};
  endfunction

  function automatic link_msg_t link_unpack(bit [127:0] d);
    link_msg_t m;
    m.cls      = d[127];
    m.kind     = d[126:124];
    m.source   = d[123:122];
    m.dest     = d[121:118];
    m.tag      = d[117:110];
    m.clean    = d[109];
    m.status   = d[108];
    m.reserved = d[107:32];
    m.key      = d[31:0];
    return m;
  endfunction

  function automatic link_msg_t link_message(bit [2:0] kind, int source, bit [3:0] dest,
                                             bit [7:0] tag, bit [31:0] key);
    link_msg_t m;
    m = '{default: 0};
    m.kind   = kind;
    m.cls    = (kind == LINK_RACK || kind == LINK_ANNOUNCE_ACK) ? CLASS_RSP : CLASS_REQ;
    m.source = source[1:0];
    m.dest   = dest;
    m.tag    = tag;
    m.key    = key;
    return m;
  endfunction

  function automatic string link_name(bit [2:0] kind);
    case (kind)
      LINK_RINV:         return "RINV";
      LINK_ANNOUNCE:     return "ANNOUNCE";
      LINK_RACK:         return "RACK";
      LINK_ANNOUNCE_ACK: return "ANNOUNCE_ACK";
      LINK_DOWN:         return "DOWN";
      LINK_UP:           return "UP";
      default:           return "?";
    endcase
  endfunction

  // ==========================================================================
  // Hash
  // ==========================================================================

  function automatic bit [10:0] bucket_of(bit [31:0] key);
    return key[10:0] ^ key[21:11] ^ {1'b0, key[31:22]};
  endfunction

  // Key with a chosen bucket, the upper fields taken from salt
  function automatic bit [31:0] key_in_bucket(bit [10:0] bucket, bit [20:0] salt);
    bit [9:0]  high;
    bit [10:0] middle;
    bit [10:0] low;
    high   = salt[20:11];
    middle = salt[10:0];
    low    = bucket ^ middle ^ {1'b0, high};
    return {high, middle, low};
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Own generator, so that a run repeats from its seed whatever the simulator
  // does with $urandom.
  class tif_random;
    bit [63:0] state;

    function new(longint seed);
      state = 64'h9e37_79b9_7f4a_7c15 ^ seed;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[47:16];
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit chance_permille(int permille);
      return below(1000) < permille;
    endfunction
  endclass

  typedef class tif_ref;

  // ==========================================================================
  // Remote die
  // ==========================================================================

  typedef struct {
    bit [31:0] key;
    realtime   sent;
    realtime   delivered;
    bit        overtaken;
  } remote_rinv_t;

  typedef struct {
    link_msg_t msg;
    longint    due;
    bit [10:0] bucket;
  } remote_pending_t;

  class tif_remote_die;
    int            id;
    tif_ref        model;
    tif_random     rng;

    // link and core state
    bit            exists;
    bit            core_up;
    bit            muted;
    bit            dut_up [2];
    bit            filtering;

    // reset numbers: request-class DOWNs sent since the link reset, and the
    // latest DOWN number of each class from the filter
    int            req_downs;
    bit            req_down_unsent;
    bit [7:0]      dut_number [2];

    // the filter's view of this die, from the notices on its pins
    bit            seen_up [2];
    bit [7:0]      seen_number [2];

    // words not yet on the filter's pins are dropped by the bench at a reset
    bit            purge [2];

    // tags of work sent before the latest reset, with the time at which the
    // response-class DOWN of that reset reached the filter's pins
    realtime       stale [int];

    // keys held by this die's cores
    realtime       held [bit [31:0]];
    bit [31:0]     announcing [int];
    int            next_tag;

    // own RINVs waiting for the filter's RACK
    remote_rinv_t  rinv_open [int];

    // summary bit of the filter's die, as this die holds it
    bit            summary [2048];

    // the filter's summary bit of this die: when a clean RACK reached the
    // filter, and when this die last announced or was sent a RINV, per bucket
    realtime       reported_clean [2048];
    realtime       announced [2048];
    realtime       invalidated [2048];
    bit [10:0]     rack_bucket [int];
    bit [10:0]     ack_bucket [int];
    bit [31:0]     ack_key [int];

    // answers to the filter, and messages toward it
    remote_pending_t pending [$];
    link_msg_t     outbox [2][$];
    bit            auto_answer;
    bit            racks_wait;
    remote_pending_t held_answers [$];

    // traffic settings
    int            announce_permille;
    int            rinv_permille;
    int            answer_delay_min;
    int            answer_delay_max;
    int            rack_error_percent;
    bit [31:0]     pool [$];


    function new(int id, tif_ref model, longint seed);
      this.id = id;
      this.model = model;
      rng = new(seed * 7 + id);
      exists = 1;
      core_up = 1;
      muted = 0;
      dut_up[0] = 0;
      dut_up[1] = 0;
      filtering = 1;
      clear_numbers();
      next_tag = 0;
      auto_answer = 1;
      racks_wait = 0;
      announce_permille = 0;
      rinv_permille = 0;
      answer_delay_min = 2;
      answer_delay_max = 20;
      rack_error_percent = 0;
      foreach (summary[i])
        summary[i] = 1;
      foreach (announced[i])
        announced[i] = 0;
      foreach (invalidated[i])
        invalidated[i] = 0;
      forget_clean();
    endfunction

    function void forget_clean();
      foreach (reported_clean[i])
        reported_clean[i] = 0;
    endfunction

    function void clear_numbers();
      req_downs = 0;
      req_down_unsent = 0;
      for (int c = 0; c < 2; c++) begin
        dut_number[c] = 0;
        seen_up[c] = 0;
        seen_number[c] = 0;
        purge[c] = 0;
      end
      stale.delete();
    endfunction

    function bit dut_is_up();
      return dut_up[0] && dut_up[1] && dut_number[0] == dut_number[1];
    endfunction

    // The filter's response class is ahead of its request class
    function bit dut_response_ahead();
      bit [7:0] lead;
      lead = dut_number[CLASS_RSP] - dut_number[CLASS_REQ];
      return lead >= 1 && lead <= 127;
    endfunction

    function bit seen_as_up();
      return seen_up[0] && seen_up[1] && seen_number[0] == seen_number[1];
    endfunction

    // An answer of the filter to work sent before this die's latest reset.
    // The margin covers answers already queued when the DOWN arrived.
    function bit answer_is_stale(bit [7:0] tag);
      if (!stale.exists(tag) || stale[tag] == 0)
        return 0;
      return $realtime > stale[tag] + 500.0;
    endfunction

    function bit active();
      return exists && core_up && !muted;
    endfunction

    function int new_tag();
      int tag;
      for (int i = 0; i < 256; i++) begin
        tag = (next_tag + i) % 256;
        if (!announcing.exists(tag) && !rinv_open.exists(tag) && !stale.exists(tag)) begin
          next_tag = (tag + 1) % 256;
          return tag;
        end
      end
      for (int i = 0; i < 256; i++) begin
        tag = (next_tag + i) % 256;
        if (!announcing.exists(tag) && !rinv_open.exists(tag)) begin
          next_tag = (tag + 1) % 256;
          stale.delete(tag);
          return tag;
        end
      end
      return -1;
    endfunction

    function void send(link_msg_t msg);
      msg.source = id[1:0];
      outbox[msg.cls].push_back(msg);
    endfunction

    // DOWN carries its reset number on both classes, UP carries zero
    function void send_notice(bit [2:0] kind, bit [7:0] number);
      link_msg_t msg;
      msg = link_message(kind, id, 4'b1111, kind == LINK_DOWN ? number : 8'd0, 0);
      msg.cls = CLASS_REQ;
      send(msg);
      msg.cls = CLASS_RSP;
      send(msg);
    endfunction

    // Spontaneous announce of a key
    function bit announce(bit [31:0] key);
      int tag;
      link_msg_t msg;
      if (!active() || !dut_is_up() || held.exists(key))
        return 0;
      foreach (announcing[t])
        if (announcing[t] == key)
          return 0;
      tag = new_tag();
      if (tag < 0)
        return 0;
      announcing[tag] = key;
      msg = link_message(LINK_ANNOUNCE, id, 4'b1111, tag[7:0], key);
      send(msg);
      announced[bucket_of(key)] = $realtime;
      reported_clean[bucket_of(key)] = 0;
      return 1;
    endfunction

    // Spontaneous remote invalidation toward the filter
    function int invalidate(bit [31:0] key);
      int tag;
      link_msg_t msg;
      remote_rinv_t leg;
      if (!active() || !dut_is_up())
        return -1;
      tag = new_tag();
      if (tag < 0)
        return -1;
      leg.key = key;
      leg.sent = $realtime;
      leg.delivered = 0;
      leg.overtaken = 0;
      rinv_open[tag] = leg;
      msg = link_message(LINK_RINV, id, 4'b1111, tag[7:0], key);
      send(msg);
      return tag;
    endfunction

    function bit holds_in_bucket(bit [10:0] bucket);
      foreach (held[key])
        if (bucket_of(key) == bucket)
          return 1;
      foreach (announcing[tag])
        if (bucket_of(announcing[tag]) == bucket)
          return 1;
      return 0;
    endfunction

    function void schedule(link_msg_t msg, longint now, bit [10:0] bucket);
      remote_pending_t entry;
      entry.msg = msg;
      entry.due = now + rng.range(answer_delay_min, answer_delay_max);
      entry.bucket = bucket;
      if (auto_answer)
        pending.push_back(entry);
      else
        held_answers.push_back(entry);
    endfunction

    function void release_answers(longint now);
      foreach (held_answers[i]) begin
        held_answers[i].due = now;
        pending.push_back(held_answers[i]);
      end
      held_answers.delete();
    endfunction

    // Drop every leg and all work for the filter
    function void forget_filter();
      rack_bucket.delete();
      ack_key.delete();
      model.forget_announces(id);
      rinv_open.delete();
      announcing.delete();
      pending.delete();
      held_answers.delete();
      ack_bucket.delete();
    endfunction

    // Own core reset: keys are lost and the summary walks to all ones.
    // Words not yet on the filter's pins are discarded, and a request-class
    // DOWN among them then stands for this reset too.
    function void go_down();
      if (!exists)
        return;
      foreach (rinv_open[tag])
        stale[tag] = 0;
      foreach (announcing[tag]) begin
        stale[tag] = 0;
        // the filter sets the bit even for a silenced ANNOUNCE, at a time
        // that is not known here, so the bucket is never judged clean again
        announced[bucket_of(announcing[tag])] = $realtime + 1.0e7;
      end
      outbox[0].delete();
      outbox[1].delete();
      purge[0] = 1;
      purge[1] = 1;
      if (!req_down_unsent) begin
        req_downs = (req_downs + 1) % 256;
        req_down_unsent = 1;
      end
      send_notice(LINK_DOWN, req_downs[7:0]);
      core_up = 0;
      held.delete();
      forget_filter();
      foreach (summary[i])
        summary[i] = 1;
      model.disturb($sformatf("die %0d down", id));
    endfunction

    function void go_up();
      if (!exists)
        return;
      core_up = 1;
      send_notice(LINK_UP, 0);
      model.disturb($sformatf("die %0d up", id));
    endfunction

    function void mute();
      muted = 1;
      model.forget_announces(id);
      held.delete();
      forget_filter();
      foreach (summary[i])
        summary[i] = 1;
    endfunction

    function void unmute();
      muted = 0;
    endfunction

    function void link_reset();
      forget_clean();
      outbox[0].delete();
      outbox[1].delete();
      forget_filter();
      dut_up[0] = 0;
      dut_up[1] = 0;
      clear_numbers();
    endfunction

    // The first notices after the link reset: a die in reset sends DOWN
    // with number 1 on both classes
    function void link_restart();
      if (!exists)
        return;
      if (core_up)
        send_notice(LINK_UP, 0);
      else begin
        req_downs = 1;
        req_down_unsent = 1;
        send_notice(LINK_DOWN, 1);
      end
    endfunction

    // Message from the filter
    function void receive(link_msg_t msg, longint now);
      link_msg_t answer;
      bit [10:0] bucket;
      bucket = bucket_of(msg.key);

      // link notices
      if (msg.kind == LINK_DOWN || msg.kind == LINK_UP) begin
        if (!exists)
          return;
        if (msg.kind == LINK_DOWN) begin
          if (dut_up[msg.cls] || dut_up[!msg.cls])
            forget_filter();
          forget_clean();
          dut_up[msg.cls] = 0;
          dut_number[msg.cls] = msg.tag;
        end else begin
          dut_up[msg.cls] = 1;
        end
        return;
      end

      // the filter must not address a die that it counts as absent or down
      if (msg.kind == LINK_RINV || msg.kind == LINK_ANNOUNCE)
        model.check_request_to_die(id, msg);
      if (!active())
        return;
      if (!dut_up[msg.cls])
        return;

      // A request-class word of the filter taken while its response class
      // is ahead was sent before that reset: it is done, but not answered
      if (msg.cls == CLASS_REQ && dut_response_ahead()) begin
        if (msg.kind == LINK_RINV) begin
          invalidated[bucket] = $realtime;
          if (held.exists(msg.key))
            held.delete(msg.key);
        end
        if (msg.kind == LINK_ANNOUNCE) begin
          foreach (rinv_open[tag])
            if (bucket_of(rinv_open[tag].key) == bucket)
              rinv_open[tag].overtaken = 1;
          summary[bucket] = 1;
        end
        return;
      end

      case (msg.kind)
        LINK_RINV: begin
          model.check_rinv_precision(id, msg.key, reported_clean[bucket]);
          invalidated[bucket] = $realtime;
          if (held.exists(msg.key))
            held.delete(msg.key);
          answer = link_message(LINK_RACK, id, 4'b0001 << model.cfg_die, msg.tag, 0);
          answer.clean = filtering && !holds_in_bucket(bucket);
          if (rng.chance(rack_error_percent)) begin
            answer.status = 1;
            answer.clean = 0;
          end
          schedule(answer, now, bucket);
        end
        LINK_ANNOUNCE: begin
          foreach (rinv_open[tag])
            if (bucket_of(rinv_open[tag].key) == bucket)
              rinv_open[tag].overtaken = 1;
          answer = link_message(LINK_ANNOUNCE_ACK, id, 4'b0001 << model.cfg_die, msg.tag, 0);
          ack_key[msg.tag] = msg.key;
          schedule(answer, now, bucket);
        end
        LINK_RACK: begin
          if (!rinv_open.exists(msg.tag)) begin
            if (!dut_up[CLASS_REQ])
              return;
            model.fail($sformatf("die %0d: RACK with tag %0d that no open RINV has", id, msg.tag));
            return;
          end
          model.check_rack(id, rinv_open[msg.tag].key, rinv_open[msg.tag].delivered, msg);
          if (msg.clean && !msg.status && !rinv_open[msg.tag].overtaken)
            summary[bucket_of(rinv_open[msg.tag].key)] = 0;
          rinv_open.delete(msg.tag);
        end
        LINK_ANNOUNCE_ACK: begin
          if (!announcing.exists(msg.tag)) begin
            if (!dut_up[CLASS_REQ])
              return;
            model.fail($sformatf("die %0d: ANNOUNCE_ACK with tag %0d that no open ANNOUNCE has", id, msg.tag));
            return;
          end
          held[announcing[msg.tag]] = $realtime;
          announcing.delete(msg.tag);
        end
        default: ;
      endcase
    endfunction

    // Answers that fall due, and spontaneous traffic. A die whose own
    // tracker is full answers a RINV only after its own RINVs are answered,
    // which racks_wait stands for.
    function void step(longint now);
      int count;
      count = pending.size();
      for (int i = 0; i < count; i++) begin
        remote_pending_t entry;
        entry = pending.pop_front();
        if (entry.due > now || (racks_wait && entry.msg.kind == LINK_RACK && rinv_open.size() > 0)) begin
          pending.push_back(entry);
          continue;
        end
        if (entry.msg.kind == LINK_ANNOUNCE_ACK)
          ack_bucket[entry.msg.tag] = entry.bucket;
        if (entry.msg.kind == LINK_RACK)
          rack_bucket[entry.msg.tag] = entry.bucket;
        send(entry.msg);
      end
      if (!active() || pool.size() == 0)
        return;
      if (rng.chance_permille(announce_permille))
        void'(announce(pool[rng.below(pool.size())]));
      if (rng.chance_permille(rinv_permille))
        void'(invalidate(pool[rng.below(pool.size())]));
    endfunction

    // The adapter has put a message of this die on the filter's pins
    function void delivered(link_msg_t msg);
      if (msg.kind == LINK_DOWN || msg.kind == LINK_UP) begin
        seen_up[msg.cls] = msg.kind == LINK_UP;
        if (msg.kind == LINK_DOWN)
          seen_number[msg.cls] = msg.tag;
        if (msg.kind == LINK_DOWN && msg.cls == CLASS_REQ)
          req_down_unsent = 0;
        if (msg.kind == LINK_DOWN && msg.cls == CLASS_RSP)
          foreach (stale[tag])
            if (stale[tag] == 0)
              stale[tag] = $realtime;
        model.disturb($sformatf("die %0d notice", id));
      end
      if (msg.kind == LINK_RINV && rinv_open.exists(msg.tag))
        rinv_open[msg.tag].delivered = $realtime;
      if (msg.kind == LINK_ANNOUNCE_ACK && ack_bucket.exists(msg.tag)) begin
        summary[ack_bucket[msg.tag]] = 1;
        ack_bucket.delete(msg.tag);
        if (ack_key.exists(msg.tag)) begin
          model.announce_acked(id, ack_key[msg.tag], msg.tag);
          ack_key.delete(msg.tag);
        end
      end
      if (msg.kind == LINK_RACK && msg.status)
        model.disturb($sformatf("die %0d RACK with error", id));

      // An ANNOUNCE of the bucket near the leg may have kept the bit set
      if (msg.kind == LINK_RACK && rack_bucket.exists(msg.tag)) begin
        bit [10:0] bucket;
        bucket = rack_bucket[msg.tag];
        rack_bucket.delete(msg.tag);
        if (msg.clean && !msg.status && announced[bucket] < invalidated[bucket] - 2000.0)
          reported_clean[bucket] = $realtime;
      end
    endfunction

    function int open_legs();
      return rinv_open.size() + announcing.size() + pending.size() + held_answers.size();
    endfunction
  endclass

  // ==========================================================================
  // Reference model
  // ==========================================================================

  typedef struct {
    longint  seq;
    realtime sent;
    bit      cancelled;
    bit      on_pins;
  } fill_t;

  typedef struct {
    bit      open;
    bit      on_pins;
    longint  seq;
    realtime sent;
    int      expected;
  } sync_t;

  typedef struct {
    longint  seq;
    realtime sent;
  } tlbi_t;

  typedef struct {
    bit        write;
    bit [7:0]  address;
    bit [31:0] data;
    bit [1:0]  status;
    bit [7:0]  register;
    realtime   since;
    int        error_read;
    bit        fill_error;
    bit [1:0]  die;
  } cfg_expect_t;

  typedef struct {
    int        core;
    bit [31:0] key;
    bit [7:0]  tag;
    longint    cycle;
  } inv_record_t;

  typedef struct {
    link_msg_t msg;
    longint    cycle;
  } link_record_t;

  typedef struct {
    int        core;
    bit [31:0] key;
    bit [1:0]  status;
    bit [3:0]  opcode;
    longint    cycle;
    bit [31:0] data;
  } rsp_record_t;

  typedef struct {
    longint    sent;
    longint    answered;
    bit        value;
    bit        done;
  } error_read_t;

  class tif_ref;
    int            errors;
    int            checks;
    longint        cycle;
    tif_random     rng;

    // configuration, applied in request order
    bit            cfg_filter;
    bit [1:0]      cfg_die;
    bit [3:0]      cfg_present;
    realtime       filter_changed;
    realtime       last_error_read;
    realtime       present_changed;
    realtime       present_removed [4];
    bit            precise;

    // cores of this die
    realtime       installed [64][bit [31:0]];
    fill_t         fills [64][bit [31:0]];
    bit            ever_filled [64][bit [31:0]];
    sync_t         syncs [64];
    realtime       last_sync_sent [64];
    longint        error_sync_seq [64];
    bit [31:0]     inv_open [64][int];
    cfg_expect_t   cfg_expect [64][$];
    tlbi_t         tlbis [bit [31:0]][$];
    longint        request_seq;

    // remote dies
    tif_remote_die dies [4];

    // error windows
    realtime       disturbed_until;
    realtime       disturb_slack;

    // exact values for the next CFG_READ of a core
    bit [32:0]     read_override [64][$];

    // ERROR bit 0 that the next read must return. A fill granted with error
    // owes it when no read of ERROR was under way since the first FILL of
    // its key, because the leg failed after that FILL.
    bit            fill_error_owed;
    realtime       fill_started [bit [31:0]];
    realtime       last_error_answer;

    // dies that must receive no RINV or ANNOUNCE
    bit [3:0]      quiet_dies;

    // when the filter last announced each key, and the dies yet to answer
    realtime       dut_announced [bit [31:0]];
    bit [3:0]      announce_wait [bit [31:0]];
    bit [7:0]      announce_tag [bit [31:0]];

    // logs for directed checks
    inv_record_t   inv_log [$];
    link_record_t  link_log [$];
    rsp_record_t   rsp_log [$];

    // counters
    int            fills_granted;
    int            fills_failed;
    int            syncs_done;
    int            syncs_failed;
    int            invs;
    int            precision_checks;
    int            discards;
    int            discard_checks;

    // discard status: count cycles of the discards, the reads of ERROR in
    // request order, and the first count cycle that the next read returns
    longint        discard_counted [$];
    error_read_t   error_reads [$];
    int            error_reads_judged;
    longint        error_read_from;

    function new(longint seed);
      rng = new(seed);
      errors = 0;
      checks = 0;
      cycle = 0;
      request_seq = 0;
      disturb_slack = 4000.0;
      fills_granted = 0;
      fills_failed = 0;
      syncs_done = 0;
      syncs_failed = 0;
      invs = 0;
      precision_checks = 0;
      discards = 0;
      discard_checks = 0;
      error_reads_judged = 0;
      quiet_dies = 0;
      disturbed_until = 0;
      core_reset();
      for (int d = 0; d < 4; d++)
        dies[d] = new(d, this, seed);
      dies[0].exists = 0;
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= 30)
        $display("ERROR %0t cycle %0d: %s", $realtime, cycle, text);
    endfunction

    function void disturb(string why);
      realtime limit;
      if (why == "link reset" || why == "presence change")
        forget_announces(-1);
      limit = $realtime + disturb_slack;
      if (limit > disturbed_until)
        disturbed_until = limit;
    endfunction

    // An error status is excused when a disturbance overlaps the interval
    function bit error_excused(realtime since);
      bit [3:0] present;
      present = remote_mask();
      for (int d = 0; d < 4; d++)
        if (dies[d] != null && dies[d].exists && (!dies[d].core_up || dies[d].muted))
          return 1;

      // A present die counts as down until the latest notice of each class
      // on the filter's pins is UP with equal numbers, and its request class
      // can lag its reset by far
      for (int d = 0; d < 4; d++)
        if (dies[d] != null && dies[d].exists && present[d] && !dies[d].seen_as_up())
          return 1;
      return disturbed_until >= since;
    endfunction

    // ------------------------------------------------------------------------
    // Core reset of the filter and its mesh stop
    // ------------------------------------------------------------------------

    // Requests in the mesh stop are lost, so their TLBIs cover nothing
    function void core_reset();
      tlbis.delete();
      announce_wait.delete();
      cfg_filter = 0;
      cfg_die = 0;
      cfg_present = 0;
      precise = 0;
      last_error_read = $realtime;
      filter_changed = $realtime;
      present_changed = $realtime;
      for (int d = 0; d < 4; d++)
        present_removed[d] = 0;
      for (int c = 0; c < 64; c++) begin
        fills[c].delete();
        ever_filled[c].delete();
        inv_open[c].delete();
        cfg_expect[c].delete();
        syncs[c].open = 0;
        syncs[c].on_pins = 0;
        syncs[c].expected = -1;
        last_sync_sent[c] = $realtime;
        error_sync_seq[c] = 0;
      end
      discard_counted.delete();
      fill_error_owed = 0;
      fill_started.delete();
      error_reads_judged += error_reads.size();
      error_reads.delete();
      error_read_from = cycle;
      disturb("core reset");
    endfunction

    function void flush_cores();
      for (int c = 0; c < 64; c++)
        installed[c].delete();
    endfunction

    function bit [3:0] remote_mask();
      return cfg_present & ~(4'b0001 << cfg_die);
    endfunction

    // Dies that may still be addressed shortly after leaving PRESENT
    function bit [3:0] addressable_mask();
      bit [3:0] mask;
      mask = remote_mask();
      for (int d = 0; d < 4; d++)
        if (present_removed[d] > $realtime - 3000.0 && present_removed[d] > 0)
          mask[d] = 1;
      return mask;
    endfunction

    // ------------------------------------------------------------------------
    // Requests on the mesh request pins
    // ------------------------------------------------------------------------

    function void request_sent(mesh_msg_t m);
      request_seq++;
      if (!(m.opcode inside {OP_FILL, OP_TLBI, OP_SYNC, OP_CFG_WRITE, OP_CFG_READ}))
        discard_sent(cycle);
      case (m.opcode)
        OP_FILL: begin
          if (!fill_on_pins(m.key))
            fill_started[m.key] = $realtime;
          if (fills[m.core].exists(m.key)) begin
            fills[m.core][m.key].seq = request_seq;
            fills[m.core][m.key].sent = $realtime;
            fills[m.core][m.key].on_pins = 1;
          end
          ever_filled[m.core][m.key] = 1;
        end
        OP_TLBI: begin
          tlbi_t entry;
          entry.seq = request_seq;
          entry.sent = $realtime;
          tlbis[m.key].push_back(entry);
        end
        OP_SYNC: begin
          syncs[m.core].seq = request_seq;
          syncs[m.core].sent = $realtime;
          syncs[m.core].on_pins = 1;
        end
        OP_CFG_WRITE, OP_CFG_READ:
          cfg_request(m);
        default: ;
      endcase
    endfunction

    function void cfg_request(mesh_msg_t m);
      cfg_expect_t e;
      e.write = (m.opcode == OP_CFG_WRITE);
      e.address = m.address;
      e.data = 0;
      e.status = 0;
      e.register = m.address;
      e.since = last_error_read;
      e.error_read = -1;
      e.fill_error = 0;
      e.die = cfg_die;
      if (m.address == REG_ERROR && m.opcode == OP_CFG_READ) begin
        error_read_t read;
        e.fill_error = fill_error_owed;
        fill_error_owed = 0;
        read = '{sent: cycle, answered: 0, value: 0, done: 0};
        e.error_read = error_reads_judged + error_reads.size();
        error_reads.push_back(read);
      end
      if (m.address == REG_ERROR && m.opcode == OP_CFG_READ)
        last_error_read = $realtime;
      case (m.address)
        REG_CTRL: begin
          if (e.write) begin
            if (cfg_filter != m.data[0])
              filter_changed = $realtime;
            cfg_filter = m.data[0];
            if (!cfg_filter)
              precise = 0;
          end else
            e.data = {31'b0, cfg_filter};
        end
        REG_DIE_ID: begin
          if (e.write)
            cfg_die = m.data[1:0];
          else
            e.data = {30'b0, cfg_die};
        end
        REG_PRESENT: begin
          if (e.write) begin
            if (cfg_present != m.data[3:0]) begin
              present_changed = $realtime;
              for (int d = 0; d < 4; d++)
                if (cfg_present[d] && !m.data[d])
                  present_removed[d] = $realtime;
              disturb("presence change");
            end
            cfg_present = m.data[3:0];
          end else
            e.data = {28'b0, cfg_present};
        end
        REG_STATUS, REG_ERROR: begin
          if (e.write)
            e.status = 1;
        end
        default:
          e.status = 1;
      endcase
      if (e.write)
        e.data = 0;
      if (!e.write && read_override[m.core].size() > 0) begin
        bit [32:0] value;
        value = read_override[m.core].pop_front();
        e.data = value[31:0];
        e.register = 8'hff;
      end
      cfg_expect[m.core].push_back(e);
    endfunction

    // ------------------------------------------------------------------------
    // Invalidations on the mesh invalidate pins
    // ------------------------------------------------------------------------

    function void inv_received(mesh_msg_t m);
      inv_record_t record;
      invs++;
      checks++;
      if (m.status != 0 || m.reserved != 0 || m.address != 0 || m.data != 0)
        fail($sformatf("INV with unused fields set: %h", mesh_pack(m)));
      if (inv_open[m.core].exists(m.tag))
        fail($sformatf("second INV to core %0d with tag %0d before its INV_ACK", m.core, m.tag));
      inv_open[m.core][m.tag] = m.key;
      if (precise && !ever_filled[m.core].exists(m.key))
        fail($sformatf("INV of key %h to core %0d, which never filled it while filtering", m.key, m.core));
      record.core = m.core;
      record.key = m.key;
      record.tag = m.tag;
      record.cycle = cycle;
      inv_log.push_back(record);

      // the core drops the key, and an outstanding fill is cancelled
      if (installed[m.core].exists(m.key))
        installed[m.core].delete(m.key);
      if (fills[m.core].exists(m.key))
        fills[m.core][m.key].cancelled = 1;
    endfunction

    function void ack_sent(int core, bit [7:0] tag);
      if (inv_open[core].exists(tag))
        inv_open[core].delete(tag);
    endfunction

    // ------------------------------------------------------------------------
    // Responses on the mesh response pins
    // ------------------------------------------------------------------------

    function void response_received(mesh_msg_t m);
      rsp_record_t record;
      checks++;
      record.core = m.core;
      record.key = m.key;
      record.status = m.status;
      record.opcode = m.opcode;
      record.cycle = cycle;
      record.data = m.data;
      rsp_log.push_back(record);
      if (m.reserved != 0)
        fail($sformatf("response with reserved bits set: %h", mesh_pack(m)));
      if (m.status > 1)
        fail($sformatf("response with status %0d", m.status));
      case (m.opcode)
        OP_FILL_GRANT: grant_received(m);
        OP_SYNC_DONE:  sync_done_received(m);
        OP_CFG_RSP:    cfg_response_received(m);
        default:       fail($sformatf("response with opcode %0d", m.opcode));
      endcase
    endfunction

    function void grant_received(mesh_msg_t m);
      fill_t fill;
      if (m.tag != 0 || m.address != 0 || m.data != 0)
        fail($sformatf("FILL_GRANT with unused fields set: %h", mesh_pack(m)));
      if (!fills[m.core].exists(m.key) || !fills[m.core][m.key].on_pins) begin
        fail($sformatf("FILL_GRANT of key %h to core %0d, which has no FILL of it", m.key, m.core));
        return;
      end
      fill = fills[m.core][m.key];
      fills[m.core].delete(m.key);
      if (announce_wait.exists(m.key))
        announce_wait.delete(m.key);
      if (m.status != 0) begin
        fills_failed++;
        if (!error_read_open() && fill_started.exists(m.key) && last_error_answer < fill_started[m.key])
          fill_error_owed = 1;
        if (!error_excused(fill.sent))
          fail($sformatf("FILL_GRANT with error to core %0d for key %h without a failed leg", m.core, m.key));
        return;
      end
      fills_granted++;
      check_remote_registration(m.key, fill.sent);
      if (fill.cancelled)
        return;
      installed[m.core][m.key] = $realtime;
    endfunction

    function bit fill_on_pins(bit [31:0] key);
      for (int c = 0; c < 64; c++)
        if (fills[c].exists(key) && fills[c][key].on_pins)
          return 1;
      return 0;
    endfunction

    function bit error_read_open();
      for (int c = 0; c < 64; c++)
        foreach (cfg_expect[c][i])
          if (cfg_expect[c][i].address == REG_ERROR && !cfg_expect[c][i].write)
            return 1;
      return 0;
    endfunction

    // Every remote die that may later invalidate the key must have the bit
    function void check_remote_registration(bit [31:0] key, realtime since);
      bit [3:0] remote;
      remote = remote_mask();
      if (present_changed >= since || error_excused(since))
        return;
      for (int d = 0; d < 4; d++) begin
        if (!remote[d] || !dies[d].active() || !dies[d].dut_is_up())
          continue;
        if (!dies[d].summary[bucket_of(key)])
          fail($sformatf("FILL_GRANT of key %h before die %0d has set its summary bit", key, d));
      end
    endfunction

    function void sync_done_received(mesh_msg_t m);
      sync_t sync;
      if (m.tag != 0 || m.address != 0 || m.data != 0 || m.key != 0)
        fail($sformatf("SYNC_DONE with unused fields set: %h", mesh_pack(m)));
      if (!syncs[m.core].open || !syncs[m.core].on_pins) begin
        fail($sformatf("SYNC_DONE to core %0d, which has no SYNC", m.core));
        return;
      end
      sync = syncs[m.core];
      syncs[m.core].open = 0;
      syncs[m.core].on_pins = 0;
      syncs[m.core].expected = -1;
      syncs_done++;
      if (m.status != 0)
        syncs_failed++;
      if (sync.expected >= 0 && m.status != sync.expected)
        fail($sformatf("SYNC_DONE to core %0d with status %0d, expected %0d", m.core, m.status, sync.expected));
      else if (sync.expected < 0 && m.status != 0 && !error_excused(last_sync_sent[m.core]))
        fail($sformatf("SYNC_DONE with error to core %0d without a failed leg", m.core));
      check_ownership(sync.seq, m.status == 0, m.core);
      last_sync_sent[m.core] = sync.sent;
      if (m.status != 0)
        error_sync_seq[m.core] = sync.seq;
    endfunction

    // Latest TLBI of a key sent before a request, or none
    function bit tlbi_before(bit [31:0] key, longint seq, output tlbi_t found);
      if (!tlbis.exists(key))
        return 0;
      for (int i = tlbis[key].size() - 1; i >= 0; i--)
        if (tlbis[key][i].seq < seq) begin
          found = tlbis[key][i];
          return 1;
        end
      return 0;
    endfunction

    // No core or die keeps a key installed before a TLBI that the SYNC covers.
    // A walk starts only after its grant, so a grant that reaches the core
    // after the TLBI was sent may be judged fresh. A failed remote leg is reported once to every core, so the dies are
    // judged only for TLBIs after the core's last SYNC_DONE with error.
    function void announce_acked(int die, bit [31:0] key, bit [7:0] tag);
      if (announce_wait.exists(key) && announce_tag[key] == tag)
        announce_wait[key][die] = 0;
    endfunction

    function void forget_announces(int die);
      foreach (announce_wait[key])
        if (die < 0)
          announce_wait[key] = 0;
        else
          announce_wait[key][die] = 0;
    endfunction

    function void check_ownership(longint sync_seq, bit remote_too, int sync_core);
      tlbi_t t;
      bit [3:0] remote;
      for (int c = 0; c < 64; c++) begin
        realtime row [bit [31:0]];
        row = installed[c];
        foreach (row[key])
          if (tlbi_before(key, sync_seq, t) && row[key] < t.sent)
            fail($sformatf("core %0d still holds key %h after SYNC_DONE of core %0d covering its TLBI",
                           c, key, sync_core));
      end
      if (!remote_too)
        return;
      remote = remote_mask();
      for (int d = 0; d < 4; d++) begin
        if (!remote[d] || !dies[d].active())
          continue;
        foreach (dies[d].held[key])
          if (tlbi_before(key, sync_seq, t) && dies[d].held[key] < t.sent && present_changed < t.sent
              && t.seq > error_sync_seq[sync_core])
            fail($sformatf("die %0d still holds key %h (since %0t) after SYNC_DONE of core %0d covering its TLBI at %0t",
                           d, key, dies[d].held[key], sync_core, t.sent));
      end
    endfunction

    function void cfg_response_received(mesh_msg_t m);
      cfg_expect_t e;
      bit [31:0] expect_data;
      if (m.tag != 0 || m.key != 0)
        fail($sformatf("CFG_RSP with unused fields set: %h", mesh_pack(m)));
      if (cfg_expect[m.core].size() == 0) begin
        fail($sformatf("CFG_RSP to core %0d, which has no CFG request", m.core));
        return;
      end
      e = cfg_expect[m.core].pop_front();
      if (e.address == REG_ERROR && !e.write)
        last_error_answer = $realtime;
      if (e.error_read >= error_reads_judged && e.error_read < error_reads_judged + error_reads.size()) begin
        error_reads[e.error_read - error_reads_judged].answered = cycle;
        error_reads[e.error_read - error_reads_judged].value = m.data[1];
        error_reads[e.error_read - error_reads_judged].done = 1;
        if (DISCARD_STATUS)
          while (error_reads.size() > 0 && error_reads[0].done) begin
            judge_error_read(error_reads.pop_front());
            error_reads_judged++;
          end
      end
      if (m.address != e.address)
        fail($sformatf("CFG_RSP address %h, expected %h", m.address, e.address));
      if (m.status != e.status)
        fail($sformatf("CFG_RSP for address %h with status %0d, expected %0d", e.address, m.status, e.status));
      if (e.fill_error) begin
        checks++;
        if (!m.data[0])
          fail("ERROR bit 0 reads 0 after a fill granted with error");
      end
      if (e.status != 0 || e.write) begin
        if (m.data != 0)
          fail($sformatf("CFG_RSP for address %h with data %h, expected 0", e.address, m.data));
        return;
      end
      expect_data = e.data;
      if (e.register == REG_STATUS)
        check_status(m.data, e.die);
      else if (e.register == REG_ERROR) begin
`ifdef TIF_DISCARD_STATUS
        if (m.data[31:2] != 0)
          fail($sformatf("ERROR register reads %h", m.data));
`else
        if (m.data[31:1] != 0)
          fail($sformatf("ERROR register reads %h", m.data));
`endif
        if (m.data[0] && !error_excused(e.since))
          fail("ERROR register set without a failed leg");
      end else if (m.data != expect_data)
        fail($sformatf("CFG_READ of address %h returned %h, expected %h", e.address, m.data, expect_data));
    endfunction

    // ------------------------------------------------------------------------
    // Discard status
    // ------------------------------------------------------------------------

    // A message with an opcode that its port does not list, at the pins in
    // this cycle. It is counted in the next one, in the input register.
    function void discard_sent(longint pin_cycle);
      discards++;
      discard_counted.push_back(pin_cycle + 1);
    endfunction

    function bit discard_between(longint first, longint last);
      foreach (discard_counted[i])
        if (discard_counted[i] >= first && discard_counted[i] < last)
          return 1;
      return 0;
    endfunction

    // The CFG_RSP of a read is handed to the response port in the cycle
    // before it is valid on mesh_rsp. The read returns the discards counted
    // from the previous read's hand-over up to the cycle before its own, and
    // a discard counted in the hand-over cycle is left for the next read.
    function void judge_error_read(error_read_t read);
      longint handed;
      bit     expected;
      handed = read.answered - 1;
      expected = discard_between(error_read_from, handed);
      discard_checks++;
      checks++;
      if (read.value != expected)
        fail($sformatf("ERROR bit 1 reads %0d for the read sent in cycle %0d and answered in cycle %0d, expected %0d",
                       read.value, read.sent, read.answered, expected));
      error_read_from = handed;
      while (discard_counted.size() > 0 && discard_counted[0] < handed)
        void'(discard_counted.pop_front());
    endfunction

    // Dynamic fields are judged exactly by the bench where they are fixed
    function void check_status(bit [31:0] value, bit [1:0] die);
      if (value[0] != 1)
        fail($sformatf("STATUS %h: table walk not done", value));
      if (value[4 + die])
        fail($sformatf("STATUS %h: the own die %0d reads as up", value, die));
      if (value[3:1] != 0 || value[31:21] != 0)
        fail($sformatf("STATUS %h: unused bits set", value));
    endfunction

    // ------------------------------------------------------------------------
    // Die-to-die checks
    // ------------------------------------------------------------------------

    // A RINV or ANNOUNCE must go only to present dies
    function void check_request_to_die(int die, link_msg_t msg);
      if (quiet_dies[die])
        fail($sformatf("%s of key %h sent to die %0d, which is absent or down", link_name(msg.kind), msg.key, die));
    endfunction

    // Once a clean RACK has cleared a die's bit, only its next ANNOUNCE of the
    // bucket sets it again. The margin covers RINVs of lookups made before.
    function void check_rinv_precision(int die, bit [31:0] key, realtime clean);
      if (clean != 0)
        precision_checks++;
      if (clean == 0 || !cfg_filter || filter_changed > clean - 2000.0)
        return;
      if ($realtime - clean < 1500.0)
        return;
      fail($sformatf("RINV of key %h to die %0d, whose bucket it reported clean at %0t", key, die, clean));
    endfunction

    // The filter's RACK to a remote die's RINV
    function void check_rack(int die, bit [31:0] key, realtime delivered, link_msg_t msg);
      bit [10:0] bucket;
      checks++;
      bucket = bucket_of(key);
      if (msg.status != 0)
        fail($sformatf("RACK to die %0d with error status", die));
      if (delivered == 0) begin
        fail($sformatf("RACK to die %0d for a RINV that was never delivered", die));
        return;
      end
      for (int c = 0; c < 64; c++)
        if (installed[c].exists(key) && installed[c][key] < delivered)
          fail($sformatf("RACK to die %0d while core %0d still holds key %h", die, c, key));
      if (msg.clean) begin
        if (!cfg_filter && filter_changed < delivered)
          fail($sformatf("RACK to die %0d with bucket_clean in broadcast mode", die));
        for (int c = 0; c < 64; c++) begin
          realtime row [bit [31:0]];
          row = installed[c];
          foreach (row[other])
            if (bucket_of(other) == bucket && row[other] < delivered)
              fail($sformatf("RACK to die %0d with bucket_clean while core %0d holds key %h of the bucket",
                             die, c, other));
        end

        // a fill whose ANNOUNCE_ACKs are still missing was in flight at the lookup
        foreach (announce_wait[other])
          if (bucket_of(other) == bucket && announce_wait[other] != 0 && dut_announced[other] < delivered
              && !error_excused(dut_announced[other]))
            fail($sformatf("RACK to die %0d with bucket_clean while the fill of key %h of the bucket waits for ANNOUNCE_ACKs",
                           die, other));
      end
    endfunction

    // Ownership of keys by the remote dies is judged at SYNC_DONE
    function void link_sent(link_msg_t msg);
      link_record_t record;
      if (msg.kind == LINK_RACK || msg.kind == LINK_ANNOUNCE_ACK)
        for (int d = 0; d < 4; d++)
          if (msg.dest[d] && dies[d].answer_is_stale(msg.tag))
            fail($sformatf("%s with tag %0d to die %0d, for work sent before its reset", link_name(msg.kind), msg.tag, d));
      if (msg.kind == LINK_ANNOUNCE) begin
        bit [3:0] waiting;
        dut_announced[msg.key] = $realtime;
        waiting = 0;
        for (int d = 0; d < 4; d++)
          if (msg.dest[d] && dies[d].active())
            waiting[d] = 1;
        announce_wait[msg.key] = waiting;
        announce_tag[msg.key] = msg.tag;
      end
      record.msg = msg;
      record.cycle = cycle;
      link_log.push_back(record);
    endfunction

    // ------------------------------------------------------------------------
    // Queries for the bench
    // ------------------------------------------------------------------------

    function int open_invs();
      int count;
      count = 0;
      for (int c = 0; c < 64; c++)
        count += inv_open[c].size();
      return count;
    endfunction

    function int open_fills();
      int count;
      count = 0;
      for (int c = 0; c < 64; c++)
        count += fills[c].num();
      return count;
    endfunction

    function int open_syncs();
      int count;
      count = 0;
      for (int c = 0; c < 64; c++)
        if (syncs[c].open)
          count++;
      return count;
    endfunction

    function int open_cfgs();
      int count;
      count = 0;
      for (int c = 0; c < 64; c++)
        count += cfg_expect[c].size();
      return count;
    endfunction

    function int holders(bit [31:0] key);
      int count;
      count = 0;
      for (int c = 0; c < 64; c++)
        if (installed[c].exists(key))
          count++;
      return count;
    endfunction
  endclass

endpackage
