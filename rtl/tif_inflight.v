// ============================================================================
// tif_inflight.v  In-flight table of local fills
// ============================================================================

module tif_inflight (
    input  wire         clk,
    input  wire         reset,
    input  wire         test_enable,

    // Configuration and peer state
    input  wire [3:0]   cfg_present,
    input  wire [3:0]   peer_up,
    input  wire         link_reset,

    // Key CAM, IN stage
    input  wire [31:0]  cam_key,
    input  wire [7:0]   cam_set,
    output wire [9:0]   cam_match,
    output wire [3:0]   cam_reserved,
    output wire [3:0]   free_count,
    output wire [3:0]   free_entry,

    // Matches of the lookups in RD and TGT
    input  wire [9:0]   rd_match,
    input  wire [9:0]   tgt_match,
    output wire [63:0]  match_waiting,

    // Command from TGT
    input  wire         cmd_valid,
    input  wire         cmd_new,
    input  wire [3:0]   cmd_entry,
    input  wire         cmd_join,
    input  wire [1:0]   cmd_outcome,
    input  wire         cmd_error,
    input  wire         cmd_down_error,
    input  wire         cmd_add_core,
    input  wire [5:0]   cmd_core,
    input  wire [31:0]  cmd_key,
    input  wire [7:0]   cmd_set,
    input  wire [1:0]   cmd_way,
    input  wire [3:0]   cmd_dest,
    input  wire         cmd_retrigger,

    // Set events
    input  wire         tgt_event_valid,
    input  wire [7:0]   tgt_event_set,
    input  wire         evict_done_valid,
    input  wire [7:0]   evict_done_set,
    input  wire [1:0]   evict_done_way,
    output reg          complete_valid,
    output reg  [7:0]   complete_set,

    // Replay to the lookup
    output reg          replay_valid,
    input  wire         replay_ready,
    output reg  [3:0]   replay_entry,
    output reg  [31:0]  replay_key,
    output reg          replay_clean,
    output reg          replay_own,
    output reg  [1:0]   replay_own_way,

    // ANNOUNCE to the die-to-die port
    output wire         ann_valid,
    input  wire         ann_ready,
    output wire [3:0]   ann_dest,
    output wire [7:0]   ann_tag,
    output wire [31:0]  ann_key,

    // ANNOUNCE_ACK from the die-to-die port
    input  wire         rx_rsp_valid,
    input  wire [2:0]   rx_rsp_type,
    input  wire [1:0]   rx_rsp_src,
    input  wire [7:0]   rx_rsp_tag,

    // FILL_GRANT to the mesh egress
    output reg          grant_valid,
    input  wire         grant_ready,
    output reg  [5:0]   grant_core,
    output reg  [31:0]  grant_key,
    output reg          grant_status,

    // Occupancy
    input  wire [2:0]   remote_used,
    output wire [4:0]   inflight_used,
    output reg          error_event
);

    localparam integer ENTRIES = 10;

    localparam [3:0] STATE_FREE       = 4'd0;
    localparam [3:0] STATE_WAIT       = 4'd1;
    localparam [3:0] STATE_EVICTING   = 4'd2;
    localparam [3:0] STATE_REPLAY_REQ = 4'd3;
    localparam [3:0] STATE_REPLAY     = 4'd4;
    localparam [3:0] STATE_ANNOUNCING = 4'd5;
    localparam [3:0] STATE_CLEAN_REQ  = 4'd6;
    localparam [3:0] STATE_CLEANING   = 4'd7;
    localparam [3:0] STATE_GRANT      = 4'd8;

    localparam [1:0] OUTCOME_WAIT       = 2'd0;
    localparam [1:0] OUTCOME_EVICTING   = 2'd1;
    localparam [1:0] OUTCOME_ANNOUNCING = 2'd2;
    localparam [1:0] OUTCOME_GRANT      = 2'd3;

    localparam [2:0] TYPE_ANNOUNCE_ACK = 3'd3;

    // ------------------------------------------------------------------------
    // Shared decode
    // ------------------------------------------------------------------------

    wire        ack_valid  = rx_rsp_valid & (rx_rsp_type == TYPE_ANNOUNCE_ACK) & (rx_rsp_tag[7:4] == 4'd0);
    wire [3:0]  ack_die    = 4'b0001 << rx_rsp_src;
    wire [63:0] core_bit   = 64'd1 << cmd_core;
    wire [3:0]  leg_open   = cfg_present & peer_up & {4{~link_reset}};

    wire        replay_load;
    wire [3:0]  replay_pick;
    wire        announce_load;
    wire [3:0]  announce_pick;
    wire        grant_load;
    reg         grant_busy;
    reg  [ENTRIES-1:0] grant_select;
    wire [63:0] grant_bit;

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    wire [ENTRIES-1:0]    is_free;
    wire [ENTRIES-1:0]    is_announcing;
    wire [ENTRIES-1:0]    wants_replay;
    wire [ENTRIES-1:0]    wants_clean;
    wire [ENTRIES-1:0]    wants_announce;
    wire [ENTRIES-1:0]    wants_grant;
    wire [ENTRIES-1:0]    success;
    wire [ENTRIES-1:0]    entry_error;
    wire [ENTRIES-1:0]    entry_leg_fail;
    wire [ENTRIES*32-1:0] entry_key;
    wire [ENTRIES*8-1:0]  entry_set;
    wire [ENTRIES*2-1:0]  entry_way;
    wire [ENTRIES-1:0]    entry_own;
    wire [ENTRIES*4-1:0]  entry_pending;
    wire [ENTRIES*64-1:0] entry_waiting;
    wire [ENTRIES*4-1:0]  reserved_way;

    genvar e;
    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : gen_entry
            reg  [3:0]  state_q;
            reg  [31:0] key_q;
            reg  [7:0]  set_q;
            reg  [1:0]  way_q;
            reg         own_q;
            reg  [3:0]  pending_q;
            reg         announce_q;
            reg         error_q;
            reg  [63:0] waiting_q;

            wire [3:0]  index   = e;
            wire        command = cmd_valid & (cmd_new ? (free_entry == index) : (cmd_entry == index));
            wire        update  = command & ~cmd_join;

            // Events
            wire set_event = (evict_done_valid & (evict_done_set == set_q)) |
                             (complete_valid   & (complete_set   == set_q)) |
                             (tgt_event_valid  & (tgt_event_set  == set_q));
            wire own_event = evict_done_valid & (evict_done_set == set_q) & (evict_done_way == way_q);

            // ANNOUNCE legs
            wire [3:0] leg_ack      = (ack_valid & (rx_rsp_tag[3:0] == index)) ? ack_die : 4'd0;
            wire [3:0] leg_fail     = pending_q & ~leg_open;
            wire [3:0] pending_next = pending_q & ~leg_ack & ~leg_fail;
            wire       error_next   = error_q | (|leg_fail);
            wire       announcing   = (state_q == STATE_ANNOUNCING);
            wire       legs_done    = announcing & (pending_next == 4'd0);

            // Waiting cores
            wire [63:0] waiting_clear = (grant_load & grant_select[e]) ? grant_bit : 64'd0;
            wire [63:0] waiting_add   = (command & cmd_add_core) ? core_bit : 64'd0;
            wire        held          = rd_match[e] | tgt_match[e];

            always @(posedge clk) begin
                if (reset) begin
                    state_q <= STATE_FREE;
                end else if (update) begin
                    case (cmd_outcome)
                        OUTCOME_WAIT:       state_q <= cmd_retrigger ? STATE_REPLAY_REQ : STATE_WAIT;
                        OUTCOME_EVICTING:   state_q <= STATE_EVICTING;
                        OUTCOME_ANNOUNCING: state_q <= STATE_ANNOUNCING;
                        OUTCOME_GRANT:      state_q <= STATE_GRANT;
                        default:            state_q <= STATE_GRANT;
                    endcase
                end else begin
                    case (state_q)
                        STATE_WAIT: begin
                            if (set_event) begin
                                state_q <= STATE_REPLAY_REQ;
                            end
                        end
                        STATE_EVICTING: begin
                            if (own_event) begin
                                state_q <= STATE_REPLAY_REQ;
                            end
                        end
                        STATE_REPLAY_REQ: begin
                            if (replay_load && replay_pick == index) begin
                                state_q <= STATE_REPLAY;
                            end
                        end
                        STATE_CLEAN_REQ: begin
                            if (replay_load && replay_pick == index) begin
                                state_q <= STATE_CLEANING;
                            end
                        end
                        STATE_ANNOUNCING: begin
                            if (legs_done) begin
                                state_q <= error_next ? STATE_CLEAN_REQ : STATE_GRANT;
                            end
                        end
                        STATE_GRANT: begin
                            if (waiting_q == 64'd0 && !held && !command) begin
                                state_q <= STATE_FREE;
                            end
                        end
                        default: begin
                            state_q <= state_q;
                        end
                    endcase
                end
            end

            // Key and set
            wire key_clock;

            tif_clock_gate u_key_gate (
                .clock       (clk),
                .enable      (update & cmd_new),
                .test_enable (test_enable),
                .gated_clock (key_clock)
            );

            always @(posedge key_clock) begin
                key_q <= cmd_key;
                set_q <= cmd_set;
            end

            always @(posedge clk) begin
                if (update) begin
                    way_q      <= cmd_way;
                    own_q      <= (cmd_outcome == OUTCOME_EVICTING);
                    pending_q  <= (cmd_outcome == OUTCOME_ANNOUNCING) ? cmd_dest : 4'd0;
                    announce_q <= (cmd_outcome == OUTCOME_ANNOUNCING);
                    error_q    <= cmd_error;
                end else begin
                    pending_q  <= pending_next;
                    announce_q <= announce_q & ~(announce_load & (announce_pick == index)) & (pending_next != 4'd0);
                    error_q    <= error_next;
                end
            end

            // The vector is clocked on every command to the entry and while
            // the grant selects it, which covers each change and keeps the
            // grant search off the enable.
            wire waiting_clock;

            tif_clock_gate u_waiting_gate (
                .clock       (clk),
                .enable      (command | (grant_busy & grant_select[e])),
                .test_enable (test_enable),
                .gated_clock (waiting_clock)
            );

            always @(posedge waiting_clock) begin
                if (update && cmd_new) begin
                    waiting_q <= waiting_add;
                end else begin
                    waiting_q <= (waiting_q & ~waiting_clear) | waiting_add;
                end
            end

            wire pinned = (state_q == STATE_ANNOUNCING) | (state_q == STATE_CLEAN_REQ) |
                          (state_q == STATE_CLEANING)   | (state_q == STATE_EVICTING)  |
                          (((state_q == STATE_REPLAY_REQ) | (state_q == STATE_REPLAY)) & own_q);
            wire visible = (state_q != STATE_FREE) & (state_q != STATE_GRANT);

            assign is_free[e]        = (state_q == STATE_FREE);
            assign is_announcing[e]  = announcing;
            assign wants_replay[e]   = (state_q == STATE_REPLAY_REQ);
            assign wants_clean[e]    = (state_q == STATE_CLEAN_REQ);
            assign wants_announce[e] = announcing & announce_q & (pending_q != 4'd0);
            assign wants_grant[e]    = (state_q == STATE_GRANT) & (waiting_q != 64'd0);
            assign success[e]        = legs_done & ~error_next;
            assign entry_error[e]    = error_q;
            assign entry_leg_fail[e] = announcing & (leg_fail != 4'd0);
            assign entry_own[e]      = own_q;
            assign cam_match[e]      = visible & (key_q == cam_key);

            assign entry_key[e*32 +: 32]     = key_q;
            assign entry_set[e*8 +: 8]       = set_q;
            assign entry_way[e*2 +: 2]       = way_q;
            assign entry_pending[e*4 +: 4]   = pending_q;
            assign entry_waiting[e*64 +: 64] = waiting_q;
            assign reserved_way[e*4 +: 4]    = (pinned & (set_q == cam_set)) ? (4'b0001 << way_q) : 4'd0;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Selection
    // ------------------------------------------------------------------------

    reg  [3:0]  free_first;
    reg  [3:0]  free_total;
    reg  [3:0]  replay_first;
    reg         replay_found;
    reg  [3:0]  announce_first;
    reg         announce_found;
    reg  [3:0]  grant_first;
    reg         grant_found;
    reg  [7:0]  success_set;
    reg  [3:0]  reserved_any;
    reg  [63:0] waiting_any;
    integer     i;

    always @(*) begin
        free_first     = 4'd0;
        free_total     = 4'd0;
        replay_first   = 4'd0;
        replay_found   = 1'b0;
        announce_first = 4'd0;
        announce_found = 1'b0;
        grant_first    = 4'd0;
        grant_found    = 1'b0;
        success_set    = 8'd0;
        reserved_any   = 4'd0;
        waiting_any    = 64'd0;
        for (i = ENTRIES - 1; i >= 0; i = i - 1) begin
            free_total = free_total + {3'd0, is_free[i]};
            if (is_free[i]) begin
                free_first = i[3:0];
            end
            if (wants_replay[i] || wants_clean[i]) begin
                replay_first = i[3:0];
                replay_found = 1'b1;
            end
            if (wants_announce[i]) begin
                announce_first = i[3:0];
                announce_found = 1'b1;
            end
            if (wants_grant[i]) begin
                grant_first = i[3:0];
                grant_found = 1'b1;
            end
            if (success[i]) begin
                success_set = success_set | entry_set[i*8 +: 8];
            end
            if (tgt_match[i]) begin
                waiting_any = waiting_any | entry_waiting[i*64 +: 64];
            end
            reserved_any = reserved_any | reserved_way[i*4 +: 4];
        end
    end

    // Fields of the picked entries
    reg  [3:0]  announce_entry;
    reg  [31:0] replay_pick_key;
    reg  [1:0]  replay_pick_way;
    reg  [3:0]  announce_pick_pending;
    reg  [31:0] announce_pick_key;
    reg  [3:0]  announce_live_pending;
    reg  [63:0] grant_waiting;
    reg  [31:0] grant_pick_key;

    always @(*) begin
        replay_pick_key       = 32'd0;
        replay_pick_way       = 2'd0;
        announce_pick_pending = 4'd0;
        announce_pick_key     = 32'd0;
        announce_live_pending = 4'd0;
        grant_waiting         = 64'd0;
        grant_pick_key        = 32'd0;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            if (replay_first == i[3:0]) begin
                replay_pick_key = entry_key[i*32 +: 32];
                replay_pick_way = entry_way[i*2 +: 2];
            end
            if (announce_first == i[3:0]) begin
                announce_pick_pending = entry_pending[i*4 +: 4];
                announce_pick_key     = entry_key[i*32 +: 32];
            end
            if (announce_entry == i[3:0]) begin
                announce_live_pending = entry_pending[i*4 +: 4];
            end
            if (grant_select[i]) begin
                grant_waiting  = grant_waiting | entry_waiting[i*64 +: 64];
                grant_pick_key = grant_pick_key | entry_key[i*32 +: 32];
            end
        end
    end

    assign free_count     = free_total;
    assign free_entry     = free_first;
    assign cam_reserved   = reserved_any;
    assign match_waiting  = waiting_any;
    assign inflight_used  = {1'b0, 4'd10 - free_total} + {2'b00, remote_used};

    // Leg errors for ERROR bit 0
    // A miss granted at once because a present die is down counts as a
    // leg that ended with error as it opened.
    always @(posedge clk) begin
        if (reset) begin
            error_event <= 1'b0;
        end else begin
            error_event <= (cmd_valid & cmd_down_error) | (entry_leg_fail != {ENTRIES{1'b0}});
        end
    end

    // A completion is announced one cycle late to keep the event compare off
    // the leg merge. Every lookup that saw the entry pinned is still in RD or
    // later then, so the late event reaches it.
    always @(posedge clk) begin
        if (reset) begin
            complete_valid <= 1'b0;
        end else begin
            complete_valid <= |success;
        end
    end

    // The set is read only behind complete_valid, so it is clocked while
    // any entry is announcing. That covers every success and keeps the leg
    // merge off the enable.
    wire complete_clock;

    tif_clock_gate u_complete_gate (
        .clock       (clk),
        .enable      (|is_announcing),
        .test_enable (test_enable),
        .gated_clock (complete_clock)
    );

    always @(posedge complete_clock) begin
        complete_set <= success_set;
    end

    // ------------------------------------------------------------------------
    // Replay head
    // ------------------------------------------------------------------------

    assign replay_load = replay_found & (~replay_valid | replay_ready);
    assign replay_pick = replay_first;

    always @(posedge clk) begin
        if (reset) begin
            replay_valid <= 1'b0;
        end else if (replay_load) begin
            replay_valid <= 1'b1;
        end else if (replay_ready) begin
            replay_valid <= 1'b0;
        end
    end

    wire replay_clock;

    tif_clock_gate u_replay_gate (
        .clock       (clk),
        .enable      (replay_load),
        .test_enable (test_enable),
        .gated_clock (replay_clock)
    );

    always @(posedge replay_clock) begin
        replay_entry   <= replay_first;
        replay_key     <= replay_pick_key;
        replay_clean   <= wants_clean[replay_first];
        replay_own     <= entry_own[replay_first] & wants_replay[replay_first];
        replay_own_way <= replay_pick_way;
    end

    // ------------------------------------------------------------------------
    // ANNOUNCE
    // ------------------------------------------------------------------------

    reg         announce_busy;
    reg  [3:0]  announce_dest;
    reg  [31:0] announce_key;

    // A leg that fails while its message waits here is taken off the message,
    // so no ANNOUNCE reaches a die whose leg has already ended.
    wire [3:0] announce_live = announce_dest & announce_live_pending & leg_open;

    assign ann_valid = announce_busy & (announce_live != 4'd0);
    assign ann_dest  = announce_live;
    assign ann_tag   = {4'd0, announce_entry};
    assign ann_key   = announce_key;

    assign announce_load = announce_found & (~announce_busy | ~ann_valid | ann_ready);
    assign announce_pick = announce_first;

    always @(posedge clk) begin
        if (reset) begin
            announce_busy <= 1'b0;
        end else if (announce_load) begin
            announce_busy <= 1'b1;
        end else if (~ann_valid | ann_ready) begin
            announce_busy <= 1'b0;
        end
    end

    wire announce_clock;

    tif_clock_gate u_announce_gate (
        .clock       (clk),
        .enable      (announce_load),
        .test_enable (test_enable),
        .gated_clock (announce_clock)
    );

    always @(posedge announce_clock) begin
        announce_entry <= announce_first;
        announce_dest  <= announce_pick_pending;
        announce_key   <= announce_pick_key;
    end

    // ------------------------------------------------------------------------
    // FILL_GRANT
    // ------------------------------------------------------------------------

    // The entry being granted is held in a one-hot register, so that the core
    // search starts from a registered select rather than from the entry
    // search or an index decode.
    reg  [5:0]  grant_index;
    reg  [63:0] grant_below;
    integer     c;
    integer     step;

    wire        grant_current = grant_busy & ((wants_grant & grant_select) != {ENTRIES{1'b0}});

    // Lowest waiting core, from a prefix OR of log depth
    always @(*) begin
        grant_below = {grant_waiting[62:0], 1'b0};
        for (step = 1; step < 64; step = step * 2) begin
            for (c = 63; c >= step; c = c - 1) begin
                grant_below[c] = grant_below[c] | grant_below[c-step];
            end
        end
    end

    assign grant_bit  = grant_waiting & ~grant_below;
    assign grant_load = grant_current & (~grant_valid | grant_ready);

    always @(*) begin
        grant_index = 6'd0;
        for (c = 0; c < 64; c = c + 1) begin
            if (grant_bit[c]) begin
                grant_index = grant_index | c[5:0];
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            grant_busy <= 1'b0;
        end else if (!grant_current) begin
            grant_busy <= grant_found;
        end
    end

    always @(posedge clk) begin
        if (!grant_current) begin
            grant_select <= {{(ENTRIES-1){1'b0}}, 1'b1} << grant_first;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            grant_valid <= 1'b0;
        end else if (grant_load) begin
            grant_valid <= 1'b1;
        end else if (grant_ready) begin
            grant_valid <= 1'b0;
        end
    end

    wire grant_clock;

    tif_clock_gate u_grant_gate (
        .clock       (clk),
        .enable      (grant_load),
        .test_enable (test_enable),
        .gated_clock (grant_clock)
    );

    always @(posedge grant_clock) begin
        grant_core   <= grant_index;
        grant_key    <= grant_pick_key;
        grant_status <= ((entry_error & grant_select) != {ENTRIES{1'b0}});
    end

endmodule
