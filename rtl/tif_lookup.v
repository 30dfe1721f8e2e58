// ============================================================================
// tif_lookup.v  Lookup pipeline of the sharer table
// ============================================================================

module tif_lookup (
    input  wire         clk,
    input  wire         reset,
    input  wire         test_enable,

    // Configuration and peer state
    input  wire         cfg_filter_enable,
    input  wire [3:0]   cfg_present,
    input  wire [3:0]   peer_up,

    // Mesh request head
    input  wire         req_valid,
    output wire         req_ready,
    input  wire [3:0]   req_opcode,
    input  wire [5:0]   req_core,
    input  wire [31:0]  req_key,

    // Die-to-die request head
    input  wire         rx_req_valid,
    output wire         rx_req_ready,
    input  wire [2:0]   rx_req_type,
    input  wire [1:0]   rx_req_src,
    input  wire [7:0]   rx_req_tag,
    input  wire [31:0]  rx_req_key,
    input  wire [2:0]   rx_req_epoch,

    // Tracker
    input  wire [6:0]   trk_avail_general,
    input  wire [3:0]   trk_avail_die,
    output wire         trk_alloc_valid,
    output wire [1:0]   trk_alloc_kind,
    output wire [5:0]   trk_alloc_core,
    output wire [31:0]  trk_alloc_key,
    output wire [10:0]  trk_alloc_bucket,
    output wire [7:0]   trk_alloc_set,
    output wire [63:0]  trk_alloc_cores,
    output wire [3:0]   trk_alloc_dies,
    output wire [3:0]   trk_alloc_down,
    output wire [1:0]   trk_alloc_origin,
    output wire [7:0]   trk_alloc_origin_tag,
    output wire [2:0]   trk_alloc_epoch,
    output wire         trk_alloc_clean,
    input  wire         evict_done_valid,
    input  wire [7:0]   evict_done_set,

    // In-flight table
    output wire [31:0]  cam_key,
    output wire [7:0]   cam_set,
    input  wire [9:0]   cam_match,
    input  wire [3:0]   cam_reserved,
    input  wire [3:0]   free_count,
    input  wire [3:0]   free_entry,
    output reg  [9:0]   rd_match,
    output reg  [9:0]   tgt_match,
    input  wire [63:0]  match_waiting,
    output wire         cmd_valid,
    output wire         cmd_new,
    output wire [3:0]   cmd_entry,
    output wire         cmd_join,
    output wire [1:0]   cmd_outcome,
    output wire         cmd_error,
    output wire         cmd_down_error,
    output wire         cmd_add_core,
    output wire [5:0]   cmd_core,
    output wire [31:0]  cmd_key,
    output wire [7:0]   cmd_set,
    output wire [1:0]   cmd_way,
    output wire [3:0]   cmd_dest,
    output wire         cmd_retrigger,
    output wire         tgt_event_valid,
    output wire [7:0]   tgt_event_set,
    input  wire         complete_valid,
    input  wire [7:0]   complete_set,
    input  wire         replay_valid,
    output wire         replay_ready,
    input  wire [3:0]   replay_entry,
    input  wire [31:0]  replay_key,
    input  wire         replay_clean,
    input  wire         replay_own,
    input  wire [1:0]   replay_own_way,

    // Sharer ways
    output wire         way_read_enable,
    output wire [7:0]   way_read_set,
    output wire [31:0]  way_key,
    output wire [10:0]  way_bucket,
    output wire [3:0]   way_victim,
    output wire [3:0]   way_forward_tag,
    output wire [3:0]   way_forward_vector,
    output wire [3:0]   way_write_tag_enable,
    output wire [3:0]   way_write_vector_enable,
    output wire [7:0]   way_write_set,
    output wire [33:0]  way_write_tag,
    output wire [63:0]  way_write_vector,
    input  wire [3:0]   way_hit,
    input  wire [3:0]   way_valid,
    input  wire [3:0]   way_locked,
    input  wire [3:0]   way_same_bucket,
    input  wire [255:0] way_hit_vector,
    input  wire [255:0] way_victim_vector,
    input  wire [127:0] way_victim_key,

    // Summary
    output wire         read_slot,
    output wire         summary_read,
    output wire [10:0]  summary_bucket,
    input  wire [3:0]   summary_mask,
    output reg          walk_write,
    output reg  [7:0]   walk_word,
    output reg          walk_done
);

    localparam [3:0] OPCODE_FILL = 4'd1;
    localparam [3:0] OPCODE_TLBI = 4'd2;
    localparam [2:0] TYPE_RINV   = 3'd0;

    localparam [2:0] OP_FILL   = 3'd0;
    localparam [2:0] OP_TLBI   = 3'd1;
    localparam [2:0] OP_SYNC   = 3'd2;
    localparam [2:0] OP_RINV   = 3'd3;
    localparam [2:0] OP_REPLAY = 3'd4;
    localparam [2:0] OP_CLEAN  = 3'd5;

    localparam [1:0] KIND_TLBI  = 2'd0;
    localparam [1:0] KIND_RINV  = 2'd1;
    localparam [1:0] KIND_SYNC  = 2'd2;
    localparam [1:0] KIND_EVICT = 2'd3;

    localparam [1:0] OUTCOME_WAIT       = 2'd0;
    localparam [1:0] OUTCOME_EVICTING   = 2'd1;
    localparam [1:0] OUTCOME_ANNOUNCING = 2'd2;
    localparam [1:0] OUTCOME_GRANT      = 2'd3;

    function [10:0] bucket_of;
        input [31:0] key;
        begin
            bucket_of = key[10:0] ^ key[21:11] ^ {1'b0, key[31:22]};
        end
    endfunction

    function [3:0] first_way;
        input [3:0] ways;
        begin
            first_way = ways & ~(ways - 4'd1);
        end
    endfunction

    function [1:0] way_number;
        input [3:0] onehot;
        begin
            case (onehot)
                4'b0010: way_number = 2'd1;
                4'b0100: way_number = 2'd2;
                4'b1000: way_number = 2'd3;
                default: way_number = 2'd0;
            endcase
        end
    endfunction

    // ------------------------------------------------------------------------
    // Slot phase and table walk
    // ------------------------------------------------------------------------

    reg        read_slot_q;
    reg  [8:0] walk_count;

    always @(posedge clk) begin
        if (reset) begin
            read_slot_q <= 1'b1;
        end else begin
            read_slot_q <= ~read_slot_q;
        end
    end

    assign read_slot = read_slot_q;

    wire walk_load = ~walk_done & ~walk_count[8] & read_slot_q;

    always @(posedge clk) begin
        if (reset) begin
            walk_count <= 9'd0;
            walk_done  <= 1'b0;
            walk_write <= 1'b0;
        end else begin
            walk_count <= walk_count + {8'd0, walk_load};
            walk_done  <= walk_done | (walk_count[8] & ~read_slot_q);
            walk_write <= walk_load;
        end
    end

    wire walk_clock;

    tif_clock_gate u_walk_gate (
        .clock       (clk),
        .enable      (walk_load),
        .test_enable (test_enable),
        .gated_clock (walk_clock)
    );

    always @(posedge walk_clock) begin
        walk_word <= walk_count[7:0];
    end

    // ------------------------------------------------------------------------
    // Pipeline registers
    // ------------------------------------------------------------------------

    reg         rd_valid;
    reg  [2:0]  rd_op;
    reg  [5:0]  rd_core;
    reg  [31:0] rd_key;
    reg  [10:0] rd_bucket;
    reg  [1:0]  rd_origin;
    reg  [7:0]  rd_origin_tag;
    reg  [2:0]  rd_epoch;
    reg  [3:0]  rd_entry;
    reg         rd_own;
    reg  [1:0]  rd_own_way;
    reg  [3:0]  rd_reserved;
    reg  [3:0]  rd_victim;
    reg         rd_retrigger;
    reg         rd_filter;
    reg  [3:0]  rd_present;

    reg         tgt_valid;
    reg  [2:0]  tgt_op;
    reg  [5:0]  tgt_core;
    reg  [31:0] tgt_key;
    reg  [10:0] tgt_bucket;
    reg  [1:0]  tgt_origin;
    reg  [7:0]  tgt_origin_tag;
    reg  [2:0]  tgt_epoch;
    reg  [3:0]  tgt_entry;
    reg         tgt_own;
    reg  [1:0]  tgt_own_way;
    reg  [3:0]  tgt_reserved;
    reg  [3:0]  tgt_victim;
    reg         tgt_retrigger;
    reg         tgt_filter;
    reg  [3:0]  tgt_present;
    reg  [3:0]  tgt_hit;
    reg  [3:0]  tgt_entry_valid;
    reg  [3:0]  tgt_locked;
    reg  [3:0]  tgt_same_bucket;
    reg  [63:0] tgt_hit_vector;
    reg  [63:0] tgt_victim_vector;
    reg  [31:0] tgt_victim_key;

    wire [7:0]  tgt_set = tgt_bucket[7:0];
    wire [7:0]  rd_set  = rd_bucket[7:0];

    // ------------------------------------------------------------------------
    // Set events
    // ------------------------------------------------------------------------

    // A fill that ends up waiting must see every event of its set that came
    // after its IN stage read the table, or its replay would be lost.
    wire [7:0] in_set;

    wire event_in  = (evict_done_valid & (evict_done_set == in_set)) |
                     (complete_valid   & (complete_set   == in_set)) |
                     (tgt_event_valid  & (tgt_event_set  == in_set));
    wire event_rd  = (evict_done_valid & (evict_done_set == rd_set)) |
                     (complete_valid   & (complete_set   == rd_set)) |
                     (tgt_event_valid  & (tgt_event_set  == rd_set));
    wire event_tgt = (evict_done_valid & (evict_done_set == tgt_set)) |
                     (complete_valid   & (complete_set   == tgt_set));

    // ------------------------------------------------------------------------
    // IN: entry availability
    // ------------------------------------------------------------------------

    wire tgt_fill_new      = tgt_valid & (tgt_op == OP_FILL) & (tgt_match == 10'd0);
    wire tgt_takes_tracker = tgt_valid & ~(tgt_op == OP_CLEAN) &
                             ~((tgt_op == OP_REPLAY) & tgt_own) &
                             ~((tgt_op == OP_FILL) & (tgt_match != 10'd0));

    wire general_one  = (trk_avail_general != 7'd0);
    wire general_two  = (trk_avail_general > 7'd1);
    wire general_ok   = tgt_takes_tracker ? general_two : general_one;
    wire entry_ok     = tgt_fill_new ? (free_count > 4'd1) : (free_count != 4'd0);

    wire mesh_fill    = (req_opcode == OPCODE_FILL);
    wire mesh_ok      = req_valid & general_ok & (~mesh_fill | entry_ok);
    wire rinv_ok      = rx_req_valid & (rx_req_type == TYPE_RINV) & trk_avail_die[rx_req_src] &
                        (~tgt_takes_tracker | general_two);
    wire replay_ok    = replay_valid & (replay_clean | replay_own | general_ok);

    // ------------------------------------------------------------------------
    // IN: slot arbitration
    // ------------------------------------------------------------------------

    reg  [1:0] rinv_lost;

    wire lookup_slot = read_slot_q & walk_done;
    wire rinv_urgent = rinv_ok & rinv_lost[1];
    wire pick_rinv   = lookup_slot & (rinv_urgent | (rinv_ok & ~replay_ok & ~mesh_ok));
    wire pick_replay = lookup_slot & ~rinv_urgent & replay_ok;
    wire pick_mesh   = lookup_slot & ~rinv_urgent & ~replay_ok & mesh_ok;
    wire in_fire     = pick_rinv | pick_replay | pick_mesh;

    assign req_ready    = pick_mesh;
    assign rx_req_ready = pick_rinv;
    assign replay_ready = pick_replay;

    always @(posedge clk) begin
        if (reset) begin
            rinv_lost <= 2'd0;
        end else if (pick_rinv) begin
            rinv_lost <= 2'd0;
        end else if (lookup_slot & rinv_ok & ~rinv_lost[1]) begin
            rinv_lost <= rinv_lost + 2'd1;
        end
    end

    // ------------------------------------------------------------------------
    // IN: key, hash and in-flight compare
    // ------------------------------------------------------------------------

    wire [10:0] mesh_bucket   = bucket_of(req_key);
    wire [10:0] rinv_bucket   = bucket_of(rx_req_key);
    wire [10:0] replay_bucket = bucket_of(replay_key);

    wire [31:0] in_key    = pick_mesh ? req_key     : pick_rinv ? rx_req_key  : replay_key;
    wire [10:0] in_bucket = pick_mesh ? mesh_bucket : pick_rinv ? rinv_bucket : replay_bucket;
    assign in_set = in_bucket[7:0];

    wire [2:0]  mesh_op = mesh_fill ? OP_FILL : (req_opcode == OPCODE_TLBI) ? OP_TLBI : OP_SYNC;
    wire [2:0]  in_op   = pick_mesh ? mesh_op : pick_rinv ? OP_RINV : replay_clean ? OP_CLEAN : OP_REPLAY;

    assign cam_key = in_key;
    assign cam_set = in_set;

    wire        tgt_new_visible;
    wire [3:0]  tgt_takes_way;
    wire [3:0]  write_tag_enable;
    wire [3:0]  write_vector_enable;

    // The lookup in TGT has not yet written its in-flight entry, so its key
    // is compared here as well.
    wire        bypass       = tgt_new_visible & (tgt_key == in_key);
    wire [9:0]  bypass_match = bypass ? (10'd1 << free_entry) : 10'd0;
    wire [9:0]  in_match     = pick_replay ? (10'd1 << replay_entry) :
                               (in_op == OP_SYNC) ? 10'd0 : (cam_match | bypass_match);

    wire        same_set_tgt = tgt_valid & (tgt_set == in_set);
    wire [3:0]  in_reserved  = cam_reserved | (same_set_tgt ? tgt_takes_way : 4'd0);

    // ------------------------------------------------------------------------
    // IN: victim choice
    // ------------------------------------------------------------------------

    reg  [1:0] victim_start;
    reg  [3:0] in_victim;
    integer    k;

    always @(*) begin
        in_victim = 4'd0;
        for (k = 3; k >= 0; k = k - 1) begin
            if (!in_reserved[victim_start + k[1:0]]) begin
                in_victim = 4'd1 << (victim_start + k[1:0]);
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            victim_start <= 2'd0;
        end else if (in_fire) begin
            victim_start <= victim_start + 2'd1;
        end
    end

    // ------------------------------------------------------------------------
    // IN: reads
    // ------------------------------------------------------------------------

    wire in_read = in_fire & (in_op != OP_SYNC);

    assign way_read_enable    = in_read;
    assign way_read_set       = in_set;
    assign way_key            = in_key;
    assign way_bucket         = in_bucket;
    assign way_victim         = in_victim;
    assign way_forward_tag    = (tgt_set == in_set) ? write_tag_enable    : 4'd0;
    assign way_forward_vector = (tgt_set == in_set) ? write_vector_enable : 4'd0;

    assign summary_read   = in_fire & (in_op == OP_TLBI);
    assign summary_bucket = in_bucket;

    // ------------------------------------------------------------------------
    // IN to RD
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            rd_valid <= 1'b0;
            rd_match <= 10'd0;
        end else begin
            rd_valid <= in_fire;
            rd_match <= in_fire ? in_match : 10'd0;
        end
    end

    // The RD registers load in every lookup slot with a request waiting,
    // because in_fire itself is too late for a clock gate. A load without
    // in_fire leaves rd_valid low, so nothing reads it.
    wire rd_clock;

    tif_clock_gate u_rd_gate (
        .clock       (clk),
        .enable      (lookup_slot & (req_valid | rx_req_valid | replay_valid)),
        .test_enable (test_enable),
        .gated_clock (rd_clock)
    );

    always @(posedge rd_clock) begin
        rd_op         <= in_op;
        rd_core       <= req_core;
        rd_key        <= in_key;
        rd_bucket     <= in_bucket;
        rd_origin     <= rx_req_src;
        rd_origin_tag <= rx_req_tag;
        rd_epoch      <= rx_req_epoch;
        rd_entry      <= replay_entry;
        rd_own        <= pick_replay & replay_own;
        rd_own_way    <= replay_own_way;
        rd_reserved   <= in_reserved;
        rd_victim     <= in_victim;
        rd_retrigger  <= event_in;
        rd_filter     <= cfg_filter_enable;
        rd_present    <= cfg_present;
    end

    // ------------------------------------------------------------------------
    // RD: merge point
    // ------------------------------------------------------------------------

    wire [63:0] merged_hit_vector    = way_hit_vector[63:0]    | way_hit_vector[127:64] |
                                       way_hit_vector[191:128] | way_hit_vector[255:192];
    wire [63:0] merged_victim_vector = way_victim_vector[63:0]    | way_victim_vector[127:64] |
                                       way_victim_vector[191:128] | way_victim_vector[255:192];
    wire [31:0] merged_victim_key    = way_victim_key[31:0]  | way_victim_key[63:32] |
                                       way_victim_key[95:64] | way_victim_key[127:96];

    always @(posedge clk) begin
        if (reset) begin
            tgt_valid <= 1'b0;
            tgt_match <= 10'd0;
        end else begin
            tgt_valid <= rd_valid;
            tgt_match <= rd_match;
        end
    end

    // TGT stage
    wire tgt_clock;

    tif_clock_gate u_tgt_gate (
        .clock       (clk),
        .enable      (rd_valid),
        .test_enable (test_enable),
        .gated_clock (tgt_clock)
    );

    always @(posedge tgt_clock) begin
        tgt_op            <= rd_op;
        tgt_core          <= rd_core;
        tgt_key           <= rd_key;
        tgt_bucket        <= rd_bucket;
        tgt_origin        <= rd_origin;
        tgt_origin_tag    <= rd_origin_tag;
        tgt_epoch         <= rd_epoch;
        tgt_entry         <= rd_entry;
        tgt_own           <= rd_own;
        tgt_own_way       <= rd_own_way;
        tgt_reserved      <= rd_reserved;
        tgt_victim        <= rd_victim;
        tgt_retrigger     <= rd_retrigger | event_rd;
        tgt_filter        <= rd_filter;
        tgt_present       <= rd_present;
    end

    // A SYNC reads no way, and the macros may return unknown data after an
    // idle cycle, so the way results load only after a read.
    wire result_clock;

    tif_clock_gate u_result_gate (
        .clock       (clk),
        .enable      (rd_valid & (rd_op != OP_SYNC)),
        .test_enable (test_enable),
        .gated_clock (result_clock)
    );

    always @(posedge result_clock) begin
        tgt_hit           <= way_hit;
        tgt_entry_valid   <= way_valid;
        tgt_locked        <= way_locked;
        tgt_same_bucket   <= way_same_bucket;
        tgt_hit_vector    <= merged_hit_vector;
        tgt_victim_vector <= merged_victim_vector;
        tgt_victim_key    <= merged_victim_key;
    end

    // ------------------------------------------------------------------------
    // TGT: decode
    // ------------------------------------------------------------------------

    wire op_fill   = tgt_valid & (tgt_op == OP_FILL);
    wire op_replay = tgt_valid & (tgt_op == OP_REPLAY);
    wire op_clean  = tgt_valid & (tgt_op == OP_CLEAN);
    wire op_tlbi   = tgt_valid & (tgt_op == OP_TLBI);
    wire op_rinv   = tgt_valid & (tgt_op == OP_RINV);
    wire op_sync   = tgt_valid & (tgt_op == OP_SYNC);

    wire fill_join = op_fill & (tgt_match != 10'd0);
    wire fill_new  = op_fill & ~fill_join;
    wire fill_any  = fill_new | op_replay;
    wire own       = op_replay & tgt_own;

    wire       hit_any    = (tgt_hit != 4'd0);
    wire       hit_locked = ((tgt_hit & tgt_locked) != 4'd0);
    wire       hit_open   = hit_any & ~hit_locked;
    wire [3:0] free_ways  = ~tgt_entry_valid & ~tgt_reserved;
    wire [3:0] own_way    = 4'd1 << tgt_own_way;
    wire [3:0] alloc_way  = own ? own_way : first_way(free_ways);
    wire       can_alloc  = (free_ways != 4'd0);
    wire       victim_ok  = (tgt_victim != 4'd0) & (&tgt_entry_valid) & ((tgt_victim & tgt_locked) == 4'd0);

    wire [3:0] up_dies    = tgt_present & peer_up;
    wire       down_any   = ((tgt_present & ~peer_up) != 4'd0);
    wire       no_dest    = (up_dies == 4'd0);

    // ------------------------------------------------------------------------
    // TGT: fill outcome
    // ------------------------------------------------------------------------

    wire fill_plain   = fill_any & ~own;
    wire fill_miss    = fill_plain & ~hit_any & ~down_any;
    wire own_release  = own & down_any;
    wire fill_hit     = fill_plain & hit_open;
    wire fill_locked  = fill_plain & hit_locked;
    wire fill_error   = fill_plain & ~hit_any & down_any;
    wire fill_alloc   = (own & ~down_any) | (fill_miss & can_alloc);
    wire fill_evict   = fill_miss & ~can_alloc & victim_ok;
    wire fill_wait    = fill_locked | (fill_miss & ~can_alloc & ~victim_ok);
    wire fill_granted = fill_alloc & no_dest;

    wire [63:0] core_bit  = 64'd1 << tgt_core;
    wire [63:0] cores_new = op_replay ? match_waiting : core_bit;

    // ------------------------------------------------------------------------
    // TGT: table write
    // ------------------------------------------------------------------------

    wire        invalidating = op_tlbi | op_rinv;
    wire [63:0] keep_vector  = tgt_hit_vector & match_waiting;
    wire        inv_drop     = invalidating & hit_open & (keep_vector == 64'd0);
    wire        inv_keep     = invalidating & hit_any & ~inv_drop;
    wire        clean_drop   = op_clean & hit_open;
    wire        vector_add   = (fill_join & hit_open) | fill_hit;

    assign write_tag_enable    = (fill_alloc  ? alloc_way  : 4'd0) |
                                 (own_release ? own_way    : 4'd0) |
                                 (fill_evict  ? tgt_victim : 4'd0) |
                                 ((inv_drop | clean_drop) ? tgt_hit : 4'd0);
    assign write_vector_enable = (fill_alloc  ? alloc_way  : 4'd0) |
                                 ((vector_add | inv_keep) ? tgt_hit : 4'd0);

    wire [33:0] write_tag    = {fill_evict, fill_alloc | fill_evict, fill_evict ? tgt_victim_key : tgt_key};
    wire [63:0] write_vector = fill_alloc ? cores_new :
                               inv_keep   ? keep_vector : (tgt_hit_vector | cores_new);

    assign way_write_tag_enable    = walk_load ? 4'b1111 : write_tag_enable;
    assign way_write_vector_enable = walk_load ? 4'b0000 : write_vector_enable;
    assign way_write_set           = walk_load ? walk_count[7:0] : tgt_set;
    assign way_write_tag           = walk_load ? 34'd0 : write_tag;
    assign way_write_vector        = write_vector;

    assign tgt_takes_way = (fill_alloc ? alloc_way : 4'd0) | (fill_evict ? tgt_victim : 4'd0);

    // ------------------------------------------------------------------------
    // TGT: in-flight command
    // ------------------------------------------------------------------------

    reg [3:0] match_index;
    integer   m;

    always @(*) begin
        match_index = 4'd0;
        for (m = 0; m < 10; m = m + 1) begin
            if (tgt_match[m]) begin
                match_index = match_index | m[3:0];
            end
        end
    end

    assign cmd_valid     = fill_any | fill_join | op_clean;
    assign cmd_new       = fill_new;
    assign cmd_entry     = (op_replay | op_clean) ? tgt_entry : match_index;
    assign cmd_join      = fill_join;
    assign cmd_outcome   = (fill_alloc & ~no_dest) ? OUTCOME_ANNOUNCING :
                           fill_evict ? OUTCOME_EVICTING :
                           fill_wait  ? OUTCOME_WAIT : OUTCOME_GRANT;
    assign cmd_error     = fill_error | own_release | op_clean;
    assign cmd_down_error = fill_error | own_release;
    assign cmd_add_core  = op_fill;
    assign cmd_core      = tgt_core;
    assign cmd_key       = tgt_key;
    assign cmd_set       = tgt_set;
    assign cmd_way       = way_number(fill_evict ? tgt_victim : alloc_way);
    assign cmd_dest      = up_dies;
    assign cmd_retrigger = tgt_retrigger | event_tgt;

    assign tgt_event_valid = op_clean | own_release | fill_granted;
    assign tgt_event_set   = tgt_set;

    assign tgt_new_visible = fill_new & (fill_wait | fill_evict | (fill_alloc & ~no_dest));

    // ------------------------------------------------------------------------
    // TGT: tracker allocation
    // ------------------------------------------------------------------------

    wire [3:0] selected_dies = tgt_filter ? summary_mask : 4'b1111;
    wire       bucket_left   = ((tgt_same_bucket & ~(inv_drop ? tgt_hit : 4'd0)) != 4'd0);

    assign trk_alloc_valid      = op_tlbi | op_rinv | op_sync | fill_evict;
    assign trk_alloc_kind       = fill_evict ? KIND_EVICT : op_tlbi ? KIND_TLBI : op_rinv ? KIND_RINV : KIND_SYNC;
    assign trk_alloc_core       = tgt_core;
    assign trk_alloc_key        = fill_evict ? tgt_victim_key : tgt_key;
    assign trk_alloc_bucket     = fill_evict ? bucket_of(tgt_victim_key) : tgt_bucket;
    assign trk_alloc_set        = tgt_set;
    assign trk_alloc_cores      = fill_evict ? tgt_victim_vector :
                                  op_sync ? 64'd0 :
                                  tgt_filter ? tgt_hit_vector : {64{1'b1}};
    assign trk_alloc_dies       = op_tlbi ? (selected_dies & up_dies) : 4'd0;
    assign trk_alloc_down       = op_tlbi ? (selected_dies & tgt_present & ~peer_up) : 4'd0;
    assign trk_alloc_origin     = fill_evict ? way_number(tgt_victim) : tgt_origin;
    assign trk_alloc_origin_tag = tgt_origin_tag;
    assign trk_alloc_epoch      = tgt_epoch;
    assign trk_alloc_clean      = tgt_filter & ~bucket_left;

endmodule
