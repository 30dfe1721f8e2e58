// ============================================================================
// tif_tracker.v  Acknowledgment tracker
// ============================================================================

module tif_tracker #(
    parameter TRACKER_DEPTH = 32
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         test_enable,

    // Allocation from the lookup
    input  wire         trk_alloc_valid,
    input  wire [1:0]   trk_alloc_kind,
    input  wire [5:0]   trk_alloc_core,
    input  wire [31:0]  trk_alloc_key,
    input  wire [10:0]  trk_alloc_bucket,
    input  wire [7:0]   trk_alloc_set,
    input  wire [63:0]  trk_alloc_cores,
    input  wire [3:0]   trk_alloc_dies,
    input  wire [3:0]   trk_alloc_down,
    input  wire [1:0]   trk_alloc_origin,
    input  wire [7:0]   trk_alloc_origin_tag,
    input  wire [2:0]   trk_alloc_epoch,
    input  wire         trk_alloc_clean,
    output reg  [6:0]   trk_avail_general,
    output reg  [3:0]   trk_avail_die,

    // Invalidations to the egress
    output wire         inv_valid,
    input  wire         inv_ready,
    output wire [5:0]   inv_core,
    output wire [7:0]   inv_tag,
    output wire [31:0]  inv_key,

    // Acknowledgments from the ingress
    input  wire         ack_valid,
    input  wire [5:0]   ack_core,
    input  wire [7:0]   ack_tag,

    // Remote invalidations out
    output wire         rinv_valid,
    input  wire         rinv_ready,
    output wire [3:0]   rinv_dest,
    output wire [7:0]   rinv_tag,
    output wire [31:0]  rinv_key,

    // Remote acknowledgments out
    output wire         rack_valid,
    input  wire         rack_ready,
    output wire [1:0]   rack_dest,
    output wire [7:0]   rack_tag,
    output wire         rack_clean,
    output wire         rack_status,

    // Responses from remote dies
    input  wire         rx_rsp_valid,
    input  wire [2:0]   rx_rsp_type,
    input  wire [1:0]   rx_rsp_src,
    input  wire [7:0]   rx_rsp_tag,
    input  wire         rx_rsp_clean,
    input  wire         rx_rsp_status,

    // Summary
    output wire         clr_valid,
    input  wire         clr_ready,
    output wire [3:0]   clr_dies,
    output wire [10:0]  clr_bucket,
    input  wire         seen_valid,
    input  wire [1:0]   seen_die,
    input  wire [10:0]  seen_bucket,

    // Sync completions
    output wire         sdone_valid,
    input  wire         sdone_ready,
    output wire [5:0]   sdone_core,
    output wire         sdone_status,

    // Evictions
    output reg          evict_done_valid,
    output reg  [7:0]   evict_done_set,
    output reg  [1:0]   evict_done_way,

    // Die state and status
    input  wire [3:0]   cfg_present,
    input  wire [3:0]   peer_up,
    input  wire [11:0]  peer_epoch,
    input  wire         link_reset,
    output reg  [7:0]   tracker_used,
    output reg          error_event
);

    // ------------------------------------------------------------------------
    // Constants and functions
    // ------------------------------------------------------------------------

    localparam N   = TRACKER_DEPTH;
    localparam IW  = (TRACKER_DEPTH > 32) ? 6 : 5;
    localparam PAD = 64 - TRACKER_DEPTH;

    localparam [6:0] DEPTH_COUNT = TRACKER_DEPTH[6:0];

    localparam [1:0] KIND_TLBI  = 2'd0;
    localparam [1:0] KIND_RINV  = 2'd1;
    localparam [1:0] KIND_SYNC  = 2'd2;
    localparam [1:0] KIND_EVICT = 2'd3;

    localparam [2:0] TYPE_RACK  = 3'd2;

    // Index of the lowest set bit, as a tree of six mux levels
    function [5:0] first_index;
        input [63:0] bits;
        reg   [63:0]  found;
        reg   [383:0] index;
        integer level;
        integer node;
        begin
            found = bits;
            index = 384'd0;
            for (level = 0; level < 6; level = level + 1) begin
                for (node = 0; node < (32 >> level); node = node + 1) begin
                    if (found[2*node]) begin
                        index[6*node +: 6] = index[12*node +: 6];
                    end else begin
                        index[6*node +: 6] = index[12*node+6 +: 6] | (6'd1 << level);
                    end
                    found[node] = found[2*node] | found[2*node+1];
                end
            end
            first_index = index[5:0];
        end
    endfunction

    // Bit k is set when any bit below k is set
    function [63:0] below_any;
        input [62:0] bits;
        reg   [63:0] prefix;
        integer step;
        integer k;
        begin
            prefix = {bits, 1'b0};
            for (step = 1; step < 64; step = step * 2) begin
                for (k = 63; k >= step; k = k - 1) begin
                    prefix[k] = prefix[k] | prefix[k-step];
                end
            end
            below_any = prefix;
        end
    endfunction

    // Number of set bits, as an adder tree
    function [6:0] population;
        input [63:0] bits;
        reg   [447:0] sum;
        integer level;
        integer node;
        begin
            sum = 448'd0;
            for (node = 0; node < 64; node = node + 1) begin
                sum[7*node] = bits[node];
            end
            for (level = 0; level < 6; level = level + 1) begin
                for (node = 0; node < (32 >> level); node = node + 1) begin
                    sum[7*node +: 7] = sum[14*node +: 7] + sum[14*node+7 +: 7];
                end
            end
            population = sum[6:0];
        end
    endfunction

    // {two or more set, any set}
    function [1:0] any_many;
        input [63:0] bits;
        reg   [63:0] any;
        reg   [63:0] many;
        integer level;
        integer node;
        begin
            any  = bits;
            many = 64'd0;
            for (level = 0; level < 6; level = level + 1) begin
                for (node = 0; node < (32 >> level); node = node + 1) begin
                    many[node] = many[2*node] | many[2*node+1] | (any[2*node] & any[2*node+1]);
                    any[node]  = any[2*node] | any[2*node+1];
                end
            end
            any_many = {many[0], any[0]};
        end
    endfunction

    // Set when at most one bit is set
    function at_most_one;
        input [63:0] bits;
        reg   [63:0] any;
        reg   [63:0] many;
        integer level;
        integer node;
        begin
            any  = bits;
            many = 64'd0;
            for (level = 0; level < 6; level = level + 1) begin
                for (node = 0; node < (32 >> level); node = node + 1) begin
                    many[node] = many[2*node] | many[2*node+1] | (any[2*node] & any[2*node+1]);
                    any[node]  = any[2*node] | any[2*node+1];
                end
            end
            at_most_one = ~many[0];
        end
    endfunction

    // {general[6:0], die[3:0]}: two entries of every present die are kept
    // for its RINVs until that die holds two RINV entries.
    function [10:0] availability;
        input [6:0] free;
        input [3:0] rinv_any;
        input [3:0] rinv_many;
        input [3:0] present;
        reg   [6:0] reserve;
        reg   [6:0] general;
        reg   [3:0] die;
        integer d;
        begin
            reserve = 7'd0;
            for (d = 0; d < 4; d = d + 1) begin
                if (present[d] & ~rinv_many[d]) begin
                    reserve = reserve + (rinv_any[d] ? 7'd1 : 7'd2);
                end
            end
            general = (free > reserve) ? (free - reserve) : 7'd0;
            for (d = 0; d < 4; d = d + 1) begin
                die[d] = (general != 7'd0) | (present[d] & ~rinv_many[d] & (free != 7'd0));
            end
            availability = {general, die};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------

    reg        ack_q_valid;
    reg  [5:0] ack_q_core;
    reg  [7:0] ack_q_tag;
    reg        rack_q_valid;
    reg  [1:0] rack_q_src;
    reg  [7:0] rack_q_tag;
    reg        rack_q_clean;
    reg        rack_q_status;
    reg  [3:0] up_q;
    reg  [7:0] epoch_q;
    reg  [3:0] present_q;
    reg        link_reset_q;

    always @(posedge clk) begin
        if (reset) begin
            ack_q_valid  <= 1'b0;
            rack_q_valid <= 1'b0;
            up_q         <= 4'd0;
            epoch_q      <= 8'd0;
            present_q    <= 4'd0;
            link_reset_q <= 1'b0;
        end else begin
            ack_q_valid  <= ack_valid;
            rack_q_valid <= rx_rsp_valid & (rx_rsp_type == TYPE_RACK);
            up_q         <= peer_up;
            epoch_q      <= {peer_epoch[10:9], peer_epoch[7:6], peer_epoch[4:3], peer_epoch[1:0]};
            present_q    <= cfg_present;
            link_reset_q <= link_reset;
        end
    end

    // Acknowledgment fields
    wire ack_clock;

    tif_clock_gate u_ack_gate (
        .clock       (clk),
        .enable      (ack_valid),
        .test_enable (test_enable),
        .gated_clock (ack_clock)
    );

    always @(posedge ack_clock) begin
        ack_q_core <= ack_core;
        ack_q_tag  <= ack_tag;
    end

    // Remote response fields
    wire rack_clock;

    tif_clock_gate u_rack_gate (
        .clock       (clk),
        .enable      (rx_rsp_valid),
        .test_enable (test_enable),
        .gated_clock (rack_clock)
    );

    always @(posedge rack_clock) begin
        rack_q_src    <= rx_rsp_src;
        rack_q_tag    <= rx_rsp_tag;
        rack_q_clean  <= rx_rsp_clean;
        rack_q_status <= rx_rsp_status;
    end

    // Open legs are held against the registered die state, so that a RACK
    // delivered just ahead of a DOWN is counted before the DOWN.
    wire [3:0] die_ok  = up_q & present_q & ~{4{link_reset_q}};
    wire [3:0] live_ok = peer_up & cfg_present & ~{4{link_reset}};

    // ------------------------------------------------------------------------
    // Decoders
    // ------------------------------------------------------------------------

    wire [63:0]  ack_core_select;
    wire [N-1:0] ack_entry;
    wire [N-1:0] rack_entry;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin : g_core_decode
            assign ack_core_select[bit_index] = (ack_q_core == bit_index);
        end
        for (bit_index = 0; bit_index < N; bit_index = bit_index + 1) begin : g_tag_decode
            assign ack_entry[bit_index]  = ack_q_valid & (ack_q_tag == bit_index);
            assign rack_entry[bit_index] = rack_q_valid & (rack_q_tag == bit_index);
        end
    endgenerate

    wire [3:0] rack_src_select = 4'd1 << rack_q_src;
    wire [3:0] seen_die_select = 4'd1 << seen_die;

    // ------------------------------------------------------------------------
    // Allocation
    // ------------------------------------------------------------------------

    // A request is registered here and written into its entry one cycle
    // later, so that the lookup's late allocation signals reach few loads.
    // Only the INV issue takes the request in the cycle it arrives.
    wire [N-1:0]    valid_vec;
    wire [N-1:0]    stage_vec;
    wire [N-1:0]    taken_vec   = valid_vec | stage_vec;
    // The top bit of the index is unused at depths up to 32
    /* verilator lint_off UNUSEDSIGNAL */
    wire [5:0]      free_index  = first_index({{PAD{1'b0}}, ~taken_vec});
    /* verilator lint_on UNUSEDSIGNAL */
    wire            alloc_found = ~&taken_vec;
    wire            alloc_fire  = trk_alloc_valid & alloc_found;
    wire [IW-1:0]   alloc_index = free_index[IW-1:0];
    wire            alloc_rinv  = (trk_alloc_kind == KIND_RINV);
    wire            alloc_sync  = (trk_alloc_kind == KIND_SYNC);

    wire alloc_has_cores = alloc_fire & ~alloc_sync & (trk_alloc_cores != 64'd0);

    reg           stage_valid;
    reg  [IW-1:0] stage_index;
    reg  [1:0]    stage_kind;
    reg  [5:0]    stage_core;
    reg  [31:0]   stage_key;
    reg  [10:0]   stage_bucket;
    reg  [7:0]    stage_set;
    reg  [63:0]   stage_cores;
    reg  [3:0]    stage_dies;
    reg  [3:0]    stage_down;
    reg  [1:0]    stage_origin;
    reg  [7:0]    stage_origin_tag;
    reg  [2:0]    stage_epoch;
    reg           stage_clean;

    // The staged entry is also kept one-hot, so that its write enables and
    // the free search start from flops rather than from an index decode
    // that drives every field of the entry.
    reg  [N-1:0] stage_onehot;
    // Only the bits of real entries are used
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0]  free_below  = below_any({{(PAD-1){1'b0}}, ~taken_vec});
    /* verilator lint_on UNUSEDSIGNAL */
    wire [N-1:0] free_lowest = ~taken_vec & ~free_below[N-1:0];

    always @(posedge clk) begin
        if (reset) begin
            stage_valid  <= 1'b0;
            stage_onehot <= {N{1'b0}};
        end else begin
            stage_valid  <= alloc_fire;
            stage_onehot <= alloc_fire ? free_lowest : {N{1'b0}};
        end
    end

    // Staged request fields
    // They are read only while stage_valid is set, so they load with every
    // allocation request, taken or not.
    wire stage_clock;

    tif_clock_gate u_stage_gate (
        .clock       (clk),
        .enable      (trk_alloc_valid),
        .test_enable (test_enable),
        .gated_clock (stage_clock)
    );

    always @(posedge stage_clock) begin
        stage_index      <= alloc_index;
        stage_kind       <= trk_alloc_kind;
        stage_core       <= trk_alloc_core;
        stage_key        <= trk_alloc_key;
        stage_bucket     <= trk_alloc_bucket;
        stage_set        <= trk_alloc_set;
        stage_cores      <= trk_alloc_cores;
        stage_dies       <= trk_alloc_dies;
        stage_down       <= trk_alloc_down;
        stage_origin     <= trk_alloc_origin;
        stage_origin_tag <= trk_alloc_origin_tag;
        stage_epoch      <= trk_alloc_epoch;
        stage_clean      <= trk_alloc_clean;
    end

    assign stage_vec = stage_onehot;

    wire stage_tlbi  = (stage_kind == KIND_TLBI);
    wire stage_rinv  = (stage_kind == KIND_RINV);
    wire stage_sync  = (stage_kind == KIND_SYNC);
    wire stage_evict = (stage_kind == KIND_EVICT);

    // A leg whose die is down or absent when the entry is written ends at
    // once with error
    wire [3:0] stage_legs      = stage_tlbi ? (stage_dies & live_ok) : 4'd0;
    wire       stage_leg_error = stage_tlbi & (((stage_dies & ~live_ok) | stage_down) != 4'd0);
    wire       stage_silent    = (stage_epoch != peer_epoch[3*stage_origin +: 3]) | link_reset;

    reg  [9:0] stage_info;
    always @(*) begin
        if (stage_rinv) begin
            stage_info = {stage_origin, stage_origin_tag};
        end else if (stage_evict) begin
            stage_info = {stage_origin, stage_set};
        end else begin
            stage_info = {4'd0, stage_core};
        end
    end

    // Sticky error of the requesting core, taken by a SYNC
    reg  [63:0] sticky;
    wire        sticky_set;
    wire        sticky_take  = sticky[stage_core] | sticky_set;
    wire        stage_error  = stage_sync ? sticky_take : stage_leg_error;

    wire rinv_push = stage_valid & (stage_legs != 4'd0);

    wire stage_single = at_most_one(stage_cores);

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    wire [N-1:0]    done_vec;
    wire [N-1:0]    tlbi_vec;
    wire [N-1:0]    rinv_vec;
    wire [N-1:0]    sync_vec;
    wire [N-1:0]    evict_vec;
    wire [N-1:0]    error_vec;
    wire [N-1:0]    clean_vec;
    wire [N-1:0]    silent_vec;
    wire [N-1:0]    single_vec;
    wire [N-1:0]    complete_vec;
    wire [N-1:0]    leg_error_vec;
    wire [N-1:0]    inval_busy;
    wire [N-1:0]    clear_any_vec;
    wire [N-1:0]    bucket_match;
    wire [4*N-1:0]  origin_any;
    wire [10*N-1:0] info_flat;
    wire [2*N-1:0]  epoch_flat;
    wire [32*N-1:0] key_flat;
    wire [11*N-1:0] bucket_flat;
    wire [64*N-1:0] awaited_flat;
    wire [4*N-1:0]  legs_flat;
    wire [4*N-1:0]  clear_flat;
    wire [4*N-1:0]  seen_flat;
    wire [N*N-1:0]  older_flat;
    wire [N*N-1:0]  same_flat;

    wire [N-1:0]    tlbi_busy  = valid_vec & tlbi_vec & ~done_vec;
    wire [N-1:0]    tlbi_error = valid_vec & tlbi_vec & error_vec;

    wire [N-1:0]    rack_take;
    wire [N-1:0]    sdone_take;
    wire [N-1:0]    evict_take;
    wire [N-1:0]    clear_take;
    wire [3:0]      clear_pick_dies;

    wire            issue_pop;
    wire [IW-1:0]   issue_head;
    wire            rinv_pop;
    wire [IW-1:0]   rinv_head;

    genvar entry;
    generate
        for (entry = 0; entry < N; entry = entry + 1) begin : g_entry
            reg         valid;
            reg         done;
            reg  [1:0]  kind;
            reg  [9:0]  info;
            reg  [31:0] key;
            reg  [10:0] bucket;
            reg  [63:0] awaited;
            reg  [3:0]  legs;
            reg  [3:0]  overtaken;
            reg  [3:0]  clear_pending;
            reg         error;
            reg         silent;
            reg         clean;
            reg         rinv_queued;
            reg         single;
            reg  [1:0]  epoch;

            wire allocate = stage_vec[entry];
            wire is_tlbi  = (kind == KIND_TLBI);
            wire is_rinv  = (kind == KIND_RINV);
            wire is_sync  = (kind == KIND_SYNC);
            wire is_evict = (kind == KIND_EVICT);

            // Local acknowledgments
            wire [63:0] ack_clear = ack_entry[entry] ? ack_core_select : 64'd0;
            wire        acks_done = (awaited == 64'd0);

            // Remote legs
            wire [3:0] seen_mask   = (seen_valid & (bucket == seen_bucket)) ? seen_die_select : 4'd0;
            wire [3:0] rack_mask   = rack_entry[entry] ? (rack_src_select & legs) : 4'd0;
            wire [3:0] legs_left   = legs & ~rack_mask;
            wire [3:0] legs_killed = legs_left & ~die_ok;
            wire       rack_error  = (rack_mask != 4'd0) & rack_q_status;
            wire       leg_error   = valid & ((legs_killed != 4'd0) | rack_error);
            wire [3:0] clear_new   = rack_mask & ~overtaken & ~seen_mask & {4{rack_q_clean & ~rack_q_status}};
            wire [3:0] clear_taken = clear_take[entry] ? clear_pick_dies : 4'd0;
            wire       silent_now  = silent | (epoch != epoch_q[2*info[9:8] +: 2]) | link_reset_q;

            // Completion order
            wire [N-1:0] older      = older_flat[entry*N +: N];
            wire [N-1:0] same       = same_flat[entry*N +: N];
            wire         blocked    = ((older & same & inval_busy) != {N{1'b0}});
            wire         tlbi_wait  = ((older & tlbi_busy) != {N{1'b0}});
            wire         sync_error = ((older & tlbi_error) != {N{1'b0}});
            wire         legs_done  = (legs == 4'd0) & ~rinv_queued;
            wire         complete   = valid & ~done & (is_sync ? ~tlbi_wait : (acks_done & ~blocked & (~is_tlbi | legs_done)));

            reg retire;
            always @(*) begin
                case (kind)
                    KIND_TLBI: retire = done & (clear_pending == 4'd0);
                    KIND_RINV: retire = done & (silent_now | rack_take[entry]);
                    KIND_SYNC: retire = sdone_take[entry];
                    default:   retire = evict_take[entry];
                endcase
            end

            always @(posedge clk) begin
                if (reset) begin
                    valid <= 1'b0;
                end else if (allocate) begin
                    valid <= 1'b1;
                end else if (retire) begin
                    valid <= 1'b0;
                end
            end

            // Fields written only at allocation
            wire fields_clock;

            tif_clock_gate u_fields_gate (
                .clock       (clk),
                .enable      (allocate),
                .test_enable (test_enable),
                .gated_clock (fields_clock)
            );

            always @(posedge fields_clock) begin
                kind   <= stage_kind;
                info   <= stage_info;
                key    <= stage_key;
                bucket <= stage_bucket;
                clean  <= stage_clean;
                single <= stage_single;
                epoch  <= stage_epoch[1:0];
            end

            // Cores still to acknowledge
            wire awaited_clock;

            tif_clock_gate u_awaited_gate (
                .clock       (clk),
                .enable      (allocate | ack_entry[entry]),
                .test_enable (test_enable),
                .gated_clock (awaited_clock)
            );

            always @(posedge awaited_clock) begin
                if (allocate) begin
                    awaited <= stage_cores;
                end else begin
                    awaited <= awaited & ~ack_clear;
                end
            end

            // Entry state
            always @(posedge clk) begin
                if (allocate) begin
                    done          <= 1'b0;
                    legs          <= stage_legs;
                    overtaken     <= 4'd0;
                    clear_pending <= 4'd0;
                    error         <= stage_error;
                    silent        <= stage_silent;
                    rinv_queued   <= rinv_push;
                end else begin
                    done          <= done | complete;
                    legs          <= legs_left & die_ok;
                    overtaken     <= overtaken | seen_mask;
                    clear_pending <= (clear_pending | clear_new) & ~seen_mask & ~clear_taken;
                    error         <= error | leg_error | (is_sync & sync_error);
                    silent        <= silent_now;
                    rinv_queued   <= rinv_queued & ~(rinv_pop & (rinv_head == entry));
                end
            end

            assign valid_vec[entry]     = valid;
            assign done_vec[entry]      = done;
            assign tlbi_vec[entry]      = is_tlbi;
            assign rinv_vec[entry]      = is_rinv;
            assign sync_vec[entry]      = is_sync;
            assign evict_vec[entry]     = is_evict;
            assign error_vec[entry]     = error;
            assign clean_vec[entry]     = clean;
            assign silent_vec[entry]    = silent;
            assign single_vec[entry]    = single;
            assign complete_vec[entry]  = complete;
            assign leg_error_vec[entry] = leg_error;
            assign inval_busy[entry]    = valid & ~is_sync & ~acks_done;
            assign clear_any_vec[entry] = valid & (clear_pending != 4'd0) & (legs == 4'd0);
            assign bucket_match[entry]  = valid & ~is_sync & ~stage_sync & (bucket == stage_bucket);

            assign origin_any[4*entry +: 4]     = (valid & is_rinv) ? (4'd1 << info[9:8]) : 4'd0;
            assign info_flat[10*entry +: 10]    = info;
            assign epoch_flat[2*entry +: 2]     = epoch;
            assign key_flat[32*entry +: 32]     = key;
            assign bucket_flat[11*entry +: 11]  = bucket;
            assign awaited_flat[64*entry +: 64] = awaited;
            assign legs_flat[4*entry +: 4]      = legs;
            assign clear_flat[4*entry +: 4]     = clear_pending;
            assign seen_flat[4*entry +: 4]      = seen_mask;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Age and bucket pairs
    // ------------------------------------------------------------------------

    // older_flat[i*N + j] is set when entry j was allocated before entry i
    genvar row;
    genvar column;
    generate
        for (row = 0; row < N; row = row + 1) begin : g_pair_row
            assign older_flat[row*N + row] = 1'b0;
            assign same_flat[row*N + row]  = 1'b0;

            for (column = row + 1; column < N; column = column + 1) begin : g_pair
                reg row_first;
                reg same_bucket;

                always @(posedge clk) begin
                    if (stage_vec[row]) begin
                        row_first   <= 1'b0;
                        same_bucket <= bucket_match[column];
                    end else if (stage_vec[column]) begin
                        row_first   <= 1'b1;
                        same_bucket <= bucket_match[row];
                    end
                end

                assign older_flat[row*N + column] = ~row_first;
                assign older_flat[column*N + row] = row_first;
                assign same_flat[row*N + column]  = same_bucket;
                assign same_flat[column*N + row]  = same_bucket;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // INV issue
    // ------------------------------------------------------------------------

    // The entry being issued has its own copy of the cores still to send.
    // Entries with INVs are issued whole, in allocation order, from a queue.
    reg           cur_valid;
    reg  [IW-1:0] cur_index;
    reg  [31:0]   cur_key;
    reg  [63:0]   cur_pending;
    reg           cur_last;

    // cur_last is kept one send ahead, so that the queue pop does not wait
    // for a search of the vector.
    wire [63:0]   cur_rest    = cur_pending & below_any(cur_pending[62:0]);
    wire          inv_fire    = cur_valid & inv_ready;
    wire          cur_advance = ~cur_valid | (inv_fire & cur_last);
    wire          issue_head_valid;

    assign issue_pop = cur_advance & issue_head_valid;

    wire issue_push = alloc_has_cores & ~(cur_advance & ~issue_head_valid);

    // The head can be the entry still being written from the stage
    wire issue_head_staged = issue_head_valid & stage_valid & (issue_head == stage_index);

    tif_tracker_queue #(
        .DEPTH     (N),
        .WIDTH     (IW)
    ) u_issue_queue (
        .clk       (clk),
        .reset     (reset),
        .push      (issue_push),
        .push_data (alloc_index),
        .pop       (issue_pop),
        .head_valid(issue_head_valid),
        .head_data (issue_head)
    );

    always @(posedge clk) begin
        if (reset) begin
            cur_valid <= 1'b0;
        end else if (cur_advance) begin
            cur_valid <= issue_head_valid | alloc_has_cores;
        end
    end

    // The issue registers are read only while cur_valid is set, so they
    // load at an advance only when a head or an allocation request is there.
    wire cur_load = cur_advance & (issue_head_valid | trk_alloc_valid);

    // Entry being issued
    wire cur_entry_clock;

    tif_clock_gate u_cur_entry_gate (
        .clock       (clk),
        .enable      (cur_load),
        .test_enable (test_enable),
        .gated_clock (cur_entry_clock)
    );

    always @(posedge cur_entry_clock) begin
        if (issue_head_staged) begin
            cur_index <= issue_head;
            cur_key   <= stage_key;
        end else if (issue_head_valid) begin
            cur_index <= issue_head;
            cur_key   <= key_flat[issue_head*32 +: 32];
        end else begin
            cur_index <= alloc_index;
            cur_key   <= trk_alloc_key;
        end
    end

    // Cores still to send
    wire cur_pending_clock;

    tif_clock_gate u_cur_pending_gate (
        .clock       (clk),
        .enable      (cur_load | inv_fire),
        .test_enable (test_enable),
        .gated_clock (cur_pending_clock)
    );

    always @(posedge cur_pending_clock) begin
        if (!cur_advance) begin
            cur_pending <= cur_rest;
            cur_last    <= at_most_one(cur_rest);
        end else if (issue_head_staged) begin
            cur_pending <= stage_cores;
            cur_last    <= stage_single;
        end else if (issue_head_valid) begin
            cur_pending <= awaited_flat[issue_head*64 +: 64];
            cur_last    <= single_vec[issue_head];
        end else begin
            cur_pending <= trk_alloc_cores;
            cur_last    <= at_most_one(trk_alloc_cores);
        end
    end

    assign inv_valid = cur_valid;
    assign inv_core  = first_index(cur_pending);
    assign inv_tag   = {{(8-IW){1'b0}}, cur_index};
    assign inv_key   = cur_key;

    // ------------------------------------------------------------------------
    // RINV send
    // ------------------------------------------------------------------------

    wire       rinv_head_valid;
    wire [3:0] rinv_head_legs = legs_flat[rinv_head*4 +: 4] & live_ok;

    tif_tracker_queue #(
        .DEPTH     (N),
        .WIDTH     (IW)
    ) u_rinv_queue (
        .clk       (clk),
        .reset     (reset),
        .push      (rinv_push),
        .push_data (stage_index),
        .pop       (rinv_pop),
        .head_valid(rinv_head_valid),
        .head_data (rinv_head)
    );

    // A head whose legs have all ended is dropped without a message
    assign rinv_pop   = rinv_head_valid & ((rinv_head_legs == 4'd0) | rinv_ready);
    assign rinv_valid = rinv_head_valid & (rinv_head_legs != 4'd0);
    assign rinv_dest  = rinv_head_legs;
    assign rinv_tag   = {{(8-IW){1'b0}}, rinv_head};
    assign rinv_key   = key_flat[rinv_head*32 +: 32];

    // ------------------------------------------------------------------------
    // RACK send
    // ------------------------------------------------------------------------

    reg        rack_out_valid;
    reg  [1:0] rack_out_dest;
    reg  [1:0] rack_out_epoch;
    reg  [7:0] rack_out_tag;
    reg        rack_out_clean;

    // The registered silent bit keeps the die state off the pick. A RACK
    // picked as its origin's epoch moves on is dropped at the output instead.
    wire [N-1:0] rack_candidate = valid_vec & done_vec & rinv_vec & ~silent_vec;
    wire [5:0]   rack_pick      = first_index({{PAD{1'b0}}, rack_candidate});
    wire         rack_keep      = (rack_out_epoch == epoch_q[2*rack_out_dest +: 2]) & ~link_reset_q;
    wire         rack_load      = (~rack_valid | rack_ready) & (rack_candidate != {N{1'b0}});

    assign rack_valid  = rack_out_valid & rack_keep;
    assign rack_dest   = rack_out_dest;
    assign rack_tag    = rack_out_tag;
    assign rack_clean  = rack_out_clean;
    assign rack_status = 1'b0;

    always @(posedge clk) begin
        if (reset) begin
            rack_out_valid <= 1'b0;
        end else begin
            rack_out_valid <= rack_load | (rack_valid & ~rack_ready);
        end
    end

    wire rack_out_clock;

    tif_clock_gate u_rack_out_gate (
        .clock       (clk),
        .enable      (rack_load),
        .test_enable (test_enable),
        .gated_clock (rack_out_clock)
    );

    always @(posedge rack_out_clock) begin
        {rack_out_dest, rack_out_tag} <= info_flat[rack_pick*10 +: 10];
        rack_out_clean                <= clean_vec[rack_pick[IW-1:0]];
        rack_out_epoch                <= epoch_flat[rack_pick*2 +: 2];
    end

    // ------------------------------------------------------------------------
    // SYNC_DONE send
    // ------------------------------------------------------------------------

    reg        sdone_out_valid;
    reg  [5:0] sdone_out_core;
    reg        sdone_out_status;

    wire [N-1:0] sdone_candidate = valid_vec & done_vec & sync_vec;
    wire [5:0]   sdone_pick      = first_index({{PAD{1'b0}}, sdone_candidate});
    wire         sdone_load      = (~sdone_out_valid | sdone_ready) & (sdone_candidate != {N{1'b0}});
    wire [5:0]   sdone_info      = info_flat[sdone_pick*10 +: 6];

    assign sdone_valid  = sdone_out_valid;
    assign sdone_core   = sdone_out_core;
    assign sdone_status = sdone_out_status;

    always @(posedge clk) begin
        if (reset) begin
            sdone_out_valid <= 1'b0;
        end else begin
            sdone_out_valid <= sdone_load | (sdone_out_valid & ~sdone_ready);
        end
    end

    always @(posedge clk) begin
        if (sdone_load) begin
            sdone_out_core   <= sdone_info;
            sdone_out_status <= error_vec[sdone_pick[IW-1:0]];
        end
    end

    // ------------------------------------------------------------------------
    // Eviction done
    // ------------------------------------------------------------------------

    wire [N-1:0] evict_candidate = valid_vec & done_vec & evict_vec;
    wire [5:0]   evict_pick      = first_index({{PAD{1'b0}}, evict_candidate});
    wire         evict_load      = (evict_candidate != {N{1'b0}});

    always @(posedge clk) begin
        if (reset) begin
            evict_done_valid <= 1'b0;
        end else begin
            evict_done_valid <= evict_load;
        end
    end

    wire evict_clock;

    tif_clock_gate u_evict_gate (
        .clock       (clk),
        .enable      (evict_load),
        .test_enable (test_enable),
        .gated_clock (evict_clock)
    );

    always @(posedge evict_clock) begin
        {evict_done_way, evict_done_set} <= info_flat[evict_pick*10 +: 10];
    end

    // ------------------------------------------------------------------------
    // Summary clear
    // ------------------------------------------------------------------------

    reg         clear_out_valid;
    reg  [3:0]  clear_out_dies;
    reg  [10:0] clear_out_bucket;

    // A clear is offered once every leg of its entry has ended, so that one
    // read-modify-write of the summary takes the clears of all dies at once.
    // Offered one die at a time, the clears of a steady TLBI stream outrun
    // the summary engine and hold their entries until the tracker fills.
    wire [5:0]  clear_pick        = first_index({{PAD{1'b0}}, clear_any_vec});
    wire [3:0]  clear_pick_cancel = seen_flat[clear_pick*4 +: 4];

    // An ANNOUNCE seen in the same cycle withdraws the clear of its die and
    // bucket, so the summary never takes a clear behind a newer set.
    wire        clear_out_seen = seen_valid & (seen_bucket == clear_out_bucket);
    wire [3:0]  clear_out_live = clear_out_dies & ~(clear_out_seen ? seen_die_select : 4'd0);
    wire        clear_load     = (~clr_valid | clr_ready) & (clear_any_vec != {N{1'b0}});

    assign clear_pick_dies = clear_flat[clear_pick*4 +: 4];
    assign clr_valid  = clear_out_valid & (clear_out_live != 4'd0);
    assign clr_dies   = clear_out_live;
    assign clr_bucket = clear_out_bucket;

    always @(posedge clk) begin
        if (reset) begin
            clear_out_valid <= 1'b0;
        end else if (clear_load) begin
            clear_out_valid <= ((clear_pick_dies & ~clear_pick_cancel) != 4'd0);
        end else begin
            clear_out_valid <= clr_valid & ~clr_ready;
        end
    end

    always @(posedge clk) begin
        if (clear_load) begin
            clear_out_dies <= clear_pick_dies & ~clear_pick_cancel;
        end else begin
            clear_out_dies <= clear_out_live;
        end
    end

    wire clear_bucket_clock;

    tif_clock_gate u_clear_bucket_gate (
        .clock       (clk),
        .enable      (clear_load),
        .test_enable (test_enable),
        .gated_clock (clear_bucket_clock)
    );

    always @(posedge clear_bucket_clock) begin
        clear_out_bucket <= bucket_flat[clear_pick*11 +: 11];
    end

    // ------------------------------------------------------------------------
    // Output selects
    // ------------------------------------------------------------------------

    generate
        for (bit_index = 0; bit_index < N; bit_index = bit_index + 1) begin : g_take
            assign rack_take[bit_index]  = rack_load & (rack_pick == bit_index);
            assign sdone_take[bit_index] = sdone_load & (sdone_pick == bit_index);
            assign evict_take[bit_index] = evict_load & (evict_pick == bit_index);
            assign clear_take[bit_index] = clear_load & (clear_pick == bit_index);
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Sticky errors
    // ------------------------------------------------------------------------

    assign sticky_set = ((complete_vec & tlbi_vec & error_vec) != {N{1'b0}});

    wire [63:0] sync_core_select = 64'd1 << stage_core;
    wire [63:0] sticky_clear     = (stage_valid & stage_sync) ? sync_core_select : 64'd0;

    // The sticky bits change only with a SYNC staged or a TLBI entry in
    // error, which is a register-only superset of sticky_set.
    wire sticky_clock;
    wire sticky_enable = reset | (stage_valid & stage_sync) | ((valid_vec & tlbi_vec & error_vec) != {N{1'b0}});

    tif_clock_gate u_sticky_gate (
        .clock       (clk),
        .enable      (sticky_enable),
        .test_enable (test_enable),
        .gated_clock (sticky_clock)
    );

    always @(posedge sticky_clock) begin
        if (reset) begin
            sticky <= 64'd0;
        end else begin
            sticky <= (sticky | {64{sticky_set}}) & ~sticky_clear;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            error_event <= 1'b0;
        end else begin
            error_event <= (leg_error_vec != {N{1'b0}}) | (stage_valid & stage_leg_error);
        end
    end

    // ------------------------------------------------------------------------
    // Availability
    // ------------------------------------------------------------------------

    // The outputs count this cycle's allocation but not this cycle's
    // retirements, so the lookup never sees an entry that is already taken.
    // The valid count is taken from the previous cycle, with the entry
    // staged then and the one staged now added, so the adder tree has a
    // cycle of its own. An entry retired in the last cycle then still counts
    // as used, which only delays a lookup.
    reg  [6:0] valid_count_q;
    reg        stage_valid_q;
    wire [6:0] valid_count = population({{PAD{1'b0}}, valid_vec});
    wire [6:0] used_count  = valid_count_q + {6'd0, stage_valid_q} + {6'd0, stage_valid};
    wire [3:0] rinv_any;
    wire [3:0] rinv_many;

    genvar die_index;
    generate
        for (die_index = 0; die_index < 4; die_index = die_index + 1) begin : g_die_use
            wire [N-1:0] holds;
            for (bit_index = 0; bit_index < N; bit_index = bit_index + 1) begin : g_holds
                assign holds[bit_index] = origin_any[4*bit_index + die_index];
            end
            wire   staged = stage_valid & stage_rinv & (stage_origin == die_index);
            wire   held_any;
            wire   held_many;
            assign {held_many, held_any} = any_many({{PAD{1'b0}}, holds});
            assign rinv_any[die_index]  = held_any | staged;
            assign rinv_many[die_index] = held_many | (held_any & staged);
        end
    endgenerate

    wire [6:0]  free_count     = DEPTH_COUNT - used_count;
    wire [10:0] avail_idle     = availability(free_count, rinv_any, rinv_many, cfg_present);
    wire [10:0] avail_other    = availability(free_count - 7'd1, rinv_any, rinv_many, cfg_present);
    wire [43:0] avail_rinv;

    // One result for each origin of a RINV, so that the late kind and
    // origin only select
    generate
        for (die_index = 0; die_index < 4; die_index = die_index + 1) begin : g_avail_rinv
            wire [3:0] origin = 4'd1 << die_index;
            assign avail_rinv[11*die_index +: 11] = availability(free_count - 7'd1, rinv_any | origin,
                                                                  rinv_many | (rinv_any & origin), cfg_present);
        end
    endgenerate

    wire [10:0] avail_alloc = alloc_rinv ? avail_rinv[11*trk_alloc_origin +: 11] : avail_other;

    always @(posedge clk) begin
        if (reset) begin
            trk_avail_general <= 7'd0;
            trk_avail_die     <= 4'd0;
            tracker_used      <= 8'd0;
            valid_count_q     <= 7'd0;
            stage_valid_q     <= 1'b0;
        end else begin
            {trk_avail_general, trk_avail_die} <= alloc_fire ? avail_alloc : avail_idle;
            tracker_used                       <= {1'b0, valid_count} + {7'd0, stage_valid} + {7'd0, alloc_fire};
            valid_count_q                      <= valid_count;
            stage_valid_q                      <= stage_valid;
        end
    end

endmodule
