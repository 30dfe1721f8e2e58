// ============================================================================
// tif.v  TLB-invalidation filter, top level
// ============================================================================

module tif #(
    parameter TRACKER_DEPTH = 30,
    parameter SCAN_CHAINS   = 32
) (
    input  wire                   clk_core,
    input  wire                   rst_core_n,
    input  wire                   clk_d2d,
    input  wire                   rst_d2d_n,

    // Mesh request and acknowledgment
    input  wire                   mesh_req_valid,
    input  wire [95:0]            mesh_req_data,
    output wire                   mesh_req_credit,
    input  wire                   mesh_ack_valid,
    input  wire [95:0]            mesh_ack_data,
    output wire                   mesh_ack_credit,

    // Mesh invalidate and response
    output wire                   mesh_inv_valid,
    output wire [95:0]            mesh_inv_data,
    input  wire                   mesh_inv_credit,
    output wire                   mesh_rsp_valid,
    output wire [95:0]            mesh_rsp_data,
    input  wire                   mesh_rsp_credit,

    // Die-to-die
    input  wire                   d2d_rx_valid,
    input  wire [127:0]           d2d_rx_data,
    output wire [1:0]             d2d_rx_credit,
    output wire                   d2d_tx_valid,
    output wire [127:0]           d2d_tx_data,
    input  wire [1:0]             d2d_tx_credit,

    // Scan
    input  wire                   scan_clk,
    input  wire                   scan_mode,
    input  wire                   scan_en,
    // The scan inputs are connected when the chains are inserted.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [SCAN_CHAINS-1:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [SCAN_CHAINS-1:0] scan_out
);

    assign scan_out = {SCAN_CHAINS{1'b0}};

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    wire core_clock;
    wire d2d_clock;
    wire reset;
    wire core_reset_d2d;
    wire link_reset;
    wire link_reset_d2d;

    tif_clock_mux u_clk_core_mux (
        .clock_0   (clk_core),
        .clock_1   (scan_clk),
        .select    (scan_mode),
        .clock_out (core_clock)
    );

    tif_clock_mux u_clk_d2d_mux (
        .clock_0   (clk_d2d),
        .clock_1   (scan_clk),
        .select    (scan_mode),
        .clock_out (d2d_clock)
    );

    tif_reset_sync u_rst_core_core (
        .clock      (core_clock),
        .reset_n_in (rst_core_n),
        .scan_mode  (scan_mode),
        .reset_out  (reset)
    );

    tif_reset_sync u_rst_core_d2d (
        .clock      (d2d_clock),
        .reset_n_in (rst_core_n),
        .scan_mode  (scan_mode),
        .reset_out  (core_reset_d2d)
    );

    tif_reset_sync u_rst_d2d_core (
        .clock      (core_clock),
        .reset_n_in (rst_d2d_n),
        .scan_mode  (scan_mode),
        .reset_out  (link_reset)
    );

    tif_reset_sync u_rst_d2d_d2d (
        .clock      (d2d_clock),
        .reset_n_in (rst_d2d_n),
        .scan_mode  (scan_mode),
        .reset_out  (link_reset_d2d)
    );

    // ------------------------------------------------------------------------
    // Nets
    // ------------------------------------------------------------------------

    // Configuration and status
    wire         cfg_filter_enable;
    // DIE_ID is kept for software, and no unit reads it.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [1:0]   cfg_die_id;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [3:0]   cfg_present;
    wire [3:0]   peer_up;
    wire [11:0]  peer_epoch;
    wire         walk_done;
    wire [7:0]   tracker_used;
    wire [4:0]   inflight_used;
    wire         error_event;
    wire         tracker_error_event;
    wire         inflight_error_event;

    // Mesh request head
    wire         req_valid;
    wire         req_ready;
    wire [3:0]   req_opcode;
    wire [5:0]   req_core;
    wire [31:0]  req_key;

    // Mesh acknowledgments
    wire         ack_valid;
    wire [5:0]   ack_core;
    wire [7:0]   ack_tag;

    // Configuration responses
    wire         cfg_rsp_valid;
    wire         cfg_rsp_ready;
    wire [5:0]   cfg_rsp_core;
    wire         cfg_rsp_status;
    wire [7:0]   cfg_rsp_address;
    wire [31:0]  cfg_rsp_data;

    // Invalidations, grants and sync completions
    wire         inv_valid;
    wire         inv_ready;
    wire [5:0]   inv_core;
    wire [7:0]   inv_tag;
    wire [31:0]  inv_key;
    wire         grant_valid;
    wire         grant_ready;
    wire [5:0]   grant_core;
    wire [31:0]  grant_key;
    wire         grant_status;
    wire         sdone_valid;
    wire         sdone_ready;
    wire [5:0]   sdone_core;
    wire         sdone_status;

    // Die-to-die receive
    wire         rx_req_valid;
    wire         rx_req_ready;
    wire         rx_req_ready_rinv;
    wire         rx_req_ready_announce;
    wire [2:0]   rx_req_type;
    wire [1:0]   rx_req_src;
    wire [7:0]   rx_req_tag;
    wire [31:0]  rx_req_key;
    wire [2:0]   rx_req_epoch;
    wire         rx_rsp_valid;
    wire [2:0]   rx_rsp_type;
    wire [1:0]   rx_rsp_src;
    wire [7:0]   rx_rsp_tag;
    wire         rx_rsp_clean;
    wire         rx_rsp_status;

    // Die-to-die send
    wire         rinv_valid;
    wire         rinv_ready;
    wire [3:0]   rinv_dest;
    wire [7:0]   rinv_tag;
    wire [31:0]  rinv_key;
    wire         ann_valid;
    wire         ann_ready;
    wire [3:0]   ann_dest;
    wire [7:0]   ann_tag;
    wire [31:0]  ann_key;
    wire         rack_valid;
    wire         rack_ready;
    wire [1:0]   rack_dest;
    wire [7:0]   rack_tag;
    wire         rack_clean;
    wire         rack_status;
    wire         aack_valid;
    wire         aack_ready;
    wire [1:0]   aack_dest;
    wire [7:0]   aack_tag;

    // Tracker allocation and summary traffic
    wire [6:0]   trk_avail_general;
    wire [3:0]   trk_avail_die;
    wire         trk_alloc_valid;
    wire [1:0]   trk_alloc_kind;
    wire [5:0]   trk_alloc_core;
    wire [31:0]  trk_alloc_key;
    wire [10:0]  trk_alloc_bucket;
    wire [7:0]   trk_alloc_set;
    wire [63:0]  trk_alloc_cores;
    wire [3:0]   trk_alloc_dies;
    wire [3:0]   trk_alloc_down;
    wire [1:0]   trk_alloc_origin;
    wire [7:0]   trk_alloc_origin_tag;
    wire [2:0]   trk_alloc_epoch;
    wire         trk_alloc_clean;
    wire         evict_done_valid;
    wire [7:0]   evict_done_set;
    wire [1:0]   evict_done_way;
    wire         clr_valid;
    wire         clr_ready;
    wire [3:0]   clr_dies;
    wire [10:0]  clr_bucket;
    wire         seen_valid;
    wire [1:0]   seen_die;
    wire [10:0]  seen_bucket;

    // Lookup to in-flight table
    wire [31:0]  cam_key;
    wire [7:0]   cam_set;
    wire [9:0]   cam_match;
    wire [3:0]   cam_reserved;
    wire [3:0]   free_count;
    wire [3:0]   free_entry;
    wire [9:0]   rd_match;
    wire [9:0]   tgt_match;
    wire [63:0]  match_waiting;
    wire         cmd_valid;
    wire         cmd_new;
    wire [3:0]   cmd_entry;
    wire         cmd_join;
    wire [1:0]   cmd_outcome;
    wire         cmd_error;
    wire         cmd_down_error;
    wire         cmd_add_core;
    wire [5:0]   cmd_core;
    wire [31:0]  cmd_key;
    wire [7:0]   cmd_set;
    wire [1:0]   cmd_way;
    wire [3:0]   cmd_dest;
    wire         cmd_retrigger;
    wire         tgt_event_valid;
    wire [7:0]   tgt_event_set;
    wire         complete_valid;
    wire [7:0]   complete_set;
    wire         replay_valid;
    wire         replay_ready;
    wire [3:0]   replay_entry;
    wire [31:0]  replay_key;
    wire         replay_clean;
    wire         replay_own;
    wire [1:0]   replay_own_way;
    wire [2:0]   remote_used;

    // Lookup to ways and summary
    wire         way_read_enable;
    wire [7:0]   way_read_set;
    wire [31:0]  way_key;
    wire [10:0]  way_bucket;
    wire [3:0]   way_victim;
    wire [3:0]   way_forward_tag;
    wire [3:0]   way_forward_vector;
    wire [3:0]   way_write_tag_enable;
    wire [3:0]   way_write_vector_enable;
    wire [7:0]   way_write_set;
    wire [33:0]  way_write_tag;
    wire [63:0]  way_write_vector;
    wire [3:0]   way_hit;
    wire [3:0]   way_valid;
    wire [3:0]   way_locked;
    wire [3:0]   way_same_bucket;
    wire [255:0] way_hit_vector;
    wire [255:0] way_victim_vector;
    wire [127:0] way_victim_key;
    wire         read_slot;
    wire         summary_read;
    wire [10:0]  summary_bucket;
    wire [3:0]   summary_mask;
    wire         walk_write;
    wire [7:0]   walk_word;

    assign rx_req_ready = rx_req_ready_rinv | rx_req_ready_announce;

    // ------------------------------------------------------------------------
    // Mesh ingress
    // ------------------------------------------------------------------------

    tif_mesh_ingress u_ingress (
        .clk               (core_clock),
        .reset             (reset),
        .test_enable       (scan_en),
        .mesh_req_valid    (mesh_req_valid),
        .mesh_req_data     (mesh_req_data),
        .mesh_req_credit   (mesh_req_credit),
        .mesh_ack_valid    (mesh_ack_valid),
        .mesh_ack_data     (mesh_ack_data),
        .mesh_ack_credit   (mesh_ack_credit),
        .req_valid         (req_valid),
        .req_ready         (req_ready),
        .req_opcode        (req_opcode),
        .req_core          (req_core),
        .req_key           (req_key),
        .cfg_rsp_valid     (cfg_rsp_valid),
        .cfg_rsp_ready     (cfg_rsp_ready),
        .cfg_rsp_core      (cfg_rsp_core),
        .cfg_rsp_status    (cfg_rsp_status),
        .cfg_rsp_address   (cfg_rsp_address),
        .cfg_rsp_data      (cfg_rsp_data),
        .ack_valid         (ack_valid),
        .ack_core          (ack_core),
        .ack_tag           (ack_tag),
        .walk_done         (walk_done),
        .peer_up           (peer_up),
        .tracker_used      (tracker_used),
        .inflight_used     (inflight_used),
        .error_event       (error_event),
        .cfg_filter_enable (cfg_filter_enable),
        .cfg_die_id        (cfg_die_id),
        .cfg_present       (cfg_present)
    );

    // ------------------------------------------------------------------------
    // Lookup pipeline
    // ------------------------------------------------------------------------

    tif_lookup u_lookup (
        .clk                     (core_clock),
        .reset                   (reset),
        .test_enable             (scan_en),
        .cfg_filter_enable       (cfg_filter_enable),
        .cfg_present             (cfg_present),
        .peer_up                 (peer_up),
        .req_valid               (req_valid),
        .req_ready               (req_ready),
        .req_opcode              (req_opcode),
        .req_core                (req_core),
        .req_key                 (req_key),
        .rx_req_valid            (rx_req_valid),
        .rx_req_ready            (rx_req_ready_rinv),
        .rx_req_type             (rx_req_type),
        .rx_req_src              (rx_req_src),
        .rx_req_tag              (rx_req_tag),
        .rx_req_key              (rx_req_key),
        .rx_req_epoch            (rx_req_epoch),
        .trk_avail_general       (trk_avail_general),
        .trk_avail_die           (trk_avail_die),
        .trk_alloc_valid         (trk_alloc_valid),
        .trk_alloc_kind          (trk_alloc_kind),
        .trk_alloc_core          (trk_alloc_core),
        .trk_alloc_key           (trk_alloc_key),
        .trk_alloc_bucket        (trk_alloc_bucket),
        .trk_alloc_set           (trk_alloc_set),
        .trk_alloc_cores         (trk_alloc_cores),
        .trk_alloc_dies          (trk_alloc_dies),
        .trk_alloc_down          (trk_alloc_down),
        .trk_alloc_origin        (trk_alloc_origin),
        .trk_alloc_origin_tag    (trk_alloc_origin_tag),
        .trk_alloc_epoch         (trk_alloc_epoch),
        .trk_alloc_clean         (trk_alloc_clean),
        .evict_done_valid        (evict_done_valid),
        .evict_done_set          (evict_done_set),
        .cam_key                 (cam_key),
        .cam_set                 (cam_set),
        .cam_match               (cam_match),
        .cam_reserved            (cam_reserved),
        .free_count              (free_count),
        .free_entry              (free_entry),
        .rd_match                (rd_match),
        .tgt_match               (tgt_match),
        .match_waiting           (match_waiting),
        .cmd_valid               (cmd_valid),
        .cmd_new                 (cmd_new),
        .cmd_entry               (cmd_entry),
        .cmd_join                (cmd_join),
        .cmd_outcome             (cmd_outcome),
        .cmd_error               (cmd_error),
        .cmd_down_error          (cmd_down_error),
        .cmd_add_core            (cmd_add_core),
        .cmd_core                (cmd_core),
        .cmd_key                 (cmd_key),
        .cmd_set                 (cmd_set),
        .cmd_way                 (cmd_way),
        .cmd_dest                (cmd_dest),
        .cmd_retrigger           (cmd_retrigger),
        .tgt_event_valid         (tgt_event_valid),
        .tgt_event_set           (tgt_event_set),
        .complete_valid          (complete_valid),
        .complete_set            (complete_set),
        .replay_valid            (replay_valid),
        .replay_ready            (replay_ready),
        .replay_entry            (replay_entry),
        .replay_key              (replay_key),
        .replay_clean            (replay_clean),
        .replay_own              (replay_own),
        .replay_own_way          (replay_own_way),
        .way_read_enable         (way_read_enable),
        .way_read_set            (way_read_set),
        .way_key                 (way_key),
        .way_bucket              (way_bucket),
        .way_victim              (way_victim),
        .way_forward_tag         (way_forward_tag),
        .way_forward_vector      (way_forward_vector),
        .way_write_tag_enable    (way_write_tag_enable),
        .way_write_vector_enable (way_write_vector_enable),
        .way_write_set           (way_write_set),
        .way_write_tag           (way_write_tag),
        .way_write_vector        (way_write_vector),
        .way_hit                 (way_hit),
        .way_valid               (way_valid),
        .way_locked              (way_locked),
        .way_same_bucket         (way_same_bucket),
        .way_hit_vector          (way_hit_vector),
        .way_victim_vector       (way_victim_vector),
        .way_victim_key          (way_victim_key),
        .read_slot               (read_slot),
        .summary_read            (summary_read),
        .summary_bucket          (summary_bucket),
        .summary_mask            (summary_mask),
        .walk_write              (walk_write),
        .walk_word               (walk_word),
        .walk_done               (walk_done)
    );

    // ------------------------------------------------------------------------
    // Sharer ways
    // ------------------------------------------------------------------------

    tif_sharer_way u_way0 (
        .clk                 (core_clock),
        .reset               (reset),
        .test_enable         (scan_en),
        .read_enable         (way_read_enable),
        .read_set            (way_read_set),
        .lookup_key          (way_key),
        .lookup_bucket       (way_bucket),
        .lookup_victim       (way_victim[0]),
        .forward_tag         (way_forward_tag[0]),
        .forward_vector      (way_forward_vector[0]),
        .write_tag_enable    (way_write_tag_enable[0]),
        .write_vector_enable (way_write_vector_enable[0]),
        .write_set           (way_write_set),
        .write_tag           (way_write_tag),
        .write_vector        (way_write_vector),
        .hit                 (way_hit[0]),
        .entry_valid         (way_valid[0]),
        .entry_locked        (way_locked[0]),
        .same_bucket         (way_same_bucket[0]),
        .hit_vector          (way_hit_vector[63:0]),
        .victim_vector       (way_victim_vector[63:0]),
        .victim_key          (way_victim_key[31:0])
    );

    tif_sharer_way u_way1 (
        .clk                 (core_clock),
        .reset               (reset),
        .test_enable         (scan_en),
        .read_enable         (way_read_enable),
        .read_set            (way_read_set),
        .lookup_key          (way_key),
        .lookup_bucket       (way_bucket),
        .lookup_victim       (way_victim[1]),
        .forward_tag         (way_forward_tag[1]),
        .forward_vector      (way_forward_vector[1]),
        .write_tag_enable    (way_write_tag_enable[1]),
        .write_vector_enable (way_write_vector_enable[1]),
        .write_set           (way_write_set),
        .write_tag           (way_write_tag),
        .write_vector        (way_write_vector),
        .hit                 (way_hit[1]),
        .entry_valid         (way_valid[1]),
        .entry_locked        (way_locked[1]),
        .same_bucket         (way_same_bucket[1]),
        .hit_vector          (way_hit_vector[127:64]),
        .victim_vector       (way_victim_vector[127:64]),
        .victim_key          (way_victim_key[63:32])
    );

    tif_sharer_way u_way2 (
        .clk                 (core_clock),
        .reset               (reset),
        .test_enable         (scan_en),
        .read_enable         (way_read_enable),
        .read_set            (way_read_set),
        .lookup_key          (way_key),
        .lookup_bucket       (way_bucket),
        .lookup_victim       (way_victim[2]),
        .forward_tag         (way_forward_tag[2]),
        .forward_vector      (way_forward_vector[2]),
        .write_tag_enable    (way_write_tag_enable[2]),
        .write_vector_enable (way_write_vector_enable[2]),
        .write_set           (way_write_set),
        .write_tag           (way_write_tag),
        .write_vector        (way_write_vector),
        .hit                 (way_hit[2]),
        .entry_valid         (way_valid[2]),
        .entry_locked        (way_locked[2]),
        .same_bucket         (way_same_bucket[2]),
        .hit_vector          (way_hit_vector[191:128]),
        .victim_vector       (way_victim_vector[191:128]),
        .victim_key          (way_victim_key[95:64])
    );

    tif_sharer_way u_way3 (
        .clk                 (core_clock),
        .reset               (reset),
        .test_enable         (scan_en),
        .read_enable         (way_read_enable),
        .read_set            (way_read_set),
        .lookup_key          (way_key),
        .lookup_bucket       (way_bucket),
        .lookup_victim       (way_victim[3]),
        .forward_tag         (way_forward_tag[3]),
        .forward_vector      (way_forward_vector[3]),
        .write_tag_enable    (way_write_tag_enable[3]),
        .write_vector_enable (way_write_vector_enable[3]),
        .write_set           (way_write_set),
        .write_tag           (way_write_tag),
        .write_vector        (way_write_vector),
        .hit                 (way_hit[3]),
        .entry_valid         (way_valid[3]),
        .entry_locked        (way_locked[3]),
        .same_bucket         (way_same_bucket[3]),
        .hit_vector          (way_hit_vector[255:192]),
        .victim_vector       (way_victim_vector[255:192]),
        .victim_key          (way_victim_key[127:96])
    );

    // ------------------------------------------------------------------------
    // Summary
    // ------------------------------------------------------------------------

    tif_summary u_summary (
        .clk           (core_clock),
        .reset         (reset),
        .test_enable   (scan_en),
        .read_slot     (read_slot),
        .walk_write    (walk_write),
        .walk_word     (walk_word),
        .walk_done     (walk_done),
        .lookup_read   (summary_read),
        .lookup_bucket (summary_bucket),
        .lookup_mask   (summary_mask),
        .rx_req_valid  (rx_req_valid),
        .rx_req_type   (rx_req_type),
        .rx_req_src    (rx_req_src),
        .rx_req_tag    (rx_req_tag),
        .rx_req_key    (rx_req_key),
        .rx_req_epoch  (rx_req_epoch),
        .rx_req_ready  (rx_req_ready_announce),
        .clr_valid     (clr_valid),
        .clr_ready     (clr_ready),
        .clr_dies      (clr_dies),
        .clr_bucket    (clr_bucket),
        .seen_valid    (seen_valid),
        .seen_die      (seen_die),
        .seen_bucket   (seen_bucket),
        .aack_valid    (aack_valid),
        .aack_ready    (aack_ready),
        .aack_dest     (aack_dest),
        .aack_tag      (aack_tag),
        .peer_epoch    (peer_epoch),
        .link_reset    (link_reset),
        .remote_used   (remote_used)
    );

    // ------------------------------------------------------------------------
    // In-flight table
    // ------------------------------------------------------------------------

    tif_inflight u_inflight (
        .clk              (core_clock),
        .reset            (reset),
        .test_enable      (scan_en),
        .cfg_present      (cfg_present),
        .peer_up          (peer_up),
        .link_reset       (link_reset),
        .cam_key          (cam_key),
        .cam_set          (cam_set),
        .cam_match        (cam_match),
        .cam_reserved     (cam_reserved),
        .free_count       (free_count),
        .free_entry       (free_entry),
        .rd_match         (rd_match),
        .tgt_match        (tgt_match),
        .match_waiting    (match_waiting),
        .cmd_valid        (cmd_valid),
        .cmd_new          (cmd_new),
        .cmd_entry        (cmd_entry),
        .cmd_join         (cmd_join),
        .cmd_outcome      (cmd_outcome),
        .cmd_error        (cmd_error),
        .cmd_down_error   (cmd_down_error),
        .cmd_add_core     (cmd_add_core),
        .cmd_core         (cmd_core),
        .cmd_key          (cmd_key),
        .cmd_set          (cmd_set),
        .cmd_way          (cmd_way),
        .cmd_dest         (cmd_dest),
        .cmd_retrigger    (cmd_retrigger),
        .tgt_event_valid  (tgt_event_valid),
        .tgt_event_set    (tgt_event_set),
        .evict_done_valid (evict_done_valid),
        .evict_done_set   (evict_done_set),
        .evict_done_way   (evict_done_way),
        .complete_valid   (complete_valid),
        .complete_set     (complete_set),
        .replay_valid     (replay_valid),
        .replay_ready     (replay_ready),
        .replay_entry     (replay_entry),
        .replay_key       (replay_key),
        .replay_clean     (replay_clean),
        .replay_own       (replay_own),
        .replay_own_way   (replay_own_way),
        .ann_valid        (ann_valid),
        .ann_ready        (ann_ready),
        .ann_dest         (ann_dest),
        .ann_tag          (ann_tag),
        .ann_key          (ann_key),
        .rx_rsp_valid     (rx_rsp_valid),
        .rx_rsp_type      (rx_rsp_type),
        .rx_rsp_src       (rx_rsp_src),
        .rx_rsp_tag       (rx_rsp_tag),
        .grant_valid      (grant_valid),
        .grant_ready      (grant_ready),
        .grant_core       (grant_core),
        .grant_key        (grant_key),
        .grant_status     (grant_status),
        .remote_used      (remote_used),
        .inflight_used    (inflight_used),
        .error_event      (inflight_error_event)
    );

    // ------------------------------------------------------------------------
    // Acknowledgment tracker
    // ------------------------------------------------------------------------

    tif_tracker #(
        .TRACKER_DEPTH (TRACKER_DEPTH)
    ) u_tracker (
        .clk                  (core_clock),
        .reset                (reset),
        .test_enable          (scan_en),
        .trk_avail_general    (trk_avail_general),
        .trk_avail_die        (trk_avail_die),
        .trk_alloc_valid      (trk_alloc_valid),
        .trk_alloc_kind       (trk_alloc_kind),
        .trk_alloc_core       (trk_alloc_core),
        .trk_alloc_key        (trk_alloc_key),
        .trk_alloc_bucket     (trk_alloc_bucket),
        .trk_alloc_set        (trk_alloc_set),
        .trk_alloc_cores      (trk_alloc_cores),
        .trk_alloc_dies       (trk_alloc_dies),
        .trk_alloc_down       (trk_alloc_down),
        .trk_alloc_origin     (trk_alloc_origin),
        .trk_alloc_origin_tag (trk_alloc_origin_tag),
        .trk_alloc_epoch      (trk_alloc_epoch),
        .trk_alloc_clean      (trk_alloc_clean),
        .inv_valid            (inv_valid),
        .inv_ready            (inv_ready),
        .inv_core             (inv_core),
        .inv_tag              (inv_tag),
        .inv_key              (inv_key),
        .ack_valid            (ack_valid),
        .ack_core             (ack_core),
        .ack_tag              (ack_tag),
        .rinv_valid           (rinv_valid),
        .rinv_ready           (rinv_ready),
        .rinv_dest            (rinv_dest),
        .rinv_tag             (rinv_tag),
        .rinv_key             (rinv_key),
        .rack_valid           (rack_valid),
        .rack_ready           (rack_ready),
        .rack_dest            (rack_dest),
        .rack_tag             (rack_tag),
        .rack_clean           (rack_clean),
        .rack_status          (rack_status),
        .rx_rsp_valid         (rx_rsp_valid),
        .rx_rsp_type          (rx_rsp_type),
        .rx_rsp_src           (rx_rsp_src),
        .rx_rsp_tag           (rx_rsp_tag),
        .rx_rsp_clean         (rx_rsp_clean),
        .rx_rsp_status        (rx_rsp_status),
        .clr_valid            (clr_valid),
        .clr_ready            (clr_ready),
        .clr_dies             (clr_dies),
        .clr_bucket           (clr_bucket),
        .seen_valid           (seen_valid),
        .seen_die             (seen_die),
        .seen_bucket          (seen_bucket),
        .sdone_valid          (sdone_valid),
        .sdone_ready          (sdone_ready),
        .sdone_core           (sdone_core),
        .sdone_status         (sdone_status),
        .evict_done_valid     (evict_done_valid),
        .evict_done_set       (evict_done_set),
        .evict_done_way       (evict_done_way),
        .cfg_present          (cfg_present),
        .peer_up              (peer_up),
        .peer_epoch           (peer_epoch),
        .link_reset           (link_reset),
        .tracker_used         (tracker_used),
        .error_event          (tracker_error_event)
    );

    assign error_event = tracker_error_event | inflight_error_event;

    // ------------------------------------------------------------------------
    // Mesh egress
    // ------------------------------------------------------------------------

    tif_mesh_egress u_egress (
        .clk             (core_clock),
        .reset           (reset),
        .test_enable     (scan_en),
        .mesh_inv_valid  (mesh_inv_valid),
        .mesh_inv_data   (mesh_inv_data),
        .mesh_inv_credit (mesh_inv_credit),
        .mesh_rsp_valid  (mesh_rsp_valid),
        .mesh_rsp_data   (mesh_rsp_data),
        .mesh_rsp_credit (mesh_rsp_credit),
        .inv_valid       (inv_valid),
        .inv_ready       (inv_ready),
        .inv_core        (inv_core),
        .inv_tag         (inv_tag),
        .inv_key         (inv_key),
        .grant_valid     (grant_valid),
        .grant_ready     (grant_ready),
        .grant_core      (grant_core),
        .grant_key       (grant_key),
        .grant_status    (grant_status),
        .sdone_valid     (sdone_valid),
        .sdone_ready     (sdone_ready),
        .sdone_core      (sdone_core),
        .sdone_status    (sdone_status),
        .cfg_rsp_valid   (cfg_rsp_valid),
        .cfg_rsp_ready   (cfg_rsp_ready),
        .cfg_rsp_core    (cfg_rsp_core),
        .cfg_rsp_status  (cfg_rsp_status),
        .cfg_rsp_address (cfg_rsp_address),
        .cfg_rsp_data    (cfg_rsp_data)
    );

    // ------------------------------------------------------------------------
    // Die-to-die port
    // ------------------------------------------------------------------------

    tif_d2d u_d2d (
        .clk_core        (core_clock),
        .reset           (reset),
        .link_reset_core (link_reset),
        .clk_d2d         (d2d_clock),
        .core_reset_d2d  (core_reset_d2d),
        .link_reset_d2d  (link_reset_d2d),
        .test_enable     (scan_en),
        .walk_done       (walk_done),
        .d2d_rx_valid    (d2d_rx_valid),
        .d2d_rx_data     (d2d_rx_data),
        .d2d_rx_credit   (d2d_rx_credit),
        .d2d_tx_valid    (d2d_tx_valid),
        .d2d_tx_data     (d2d_tx_data),
        .d2d_tx_credit   (d2d_tx_credit),
        .rx_req_valid    (rx_req_valid),
        .rx_req_ready    (rx_req_ready),
        .rx_req_type     (rx_req_type),
        .rx_req_src      (rx_req_src),
        .rx_req_tag      (rx_req_tag),
        .rx_req_key      (rx_req_key),
        .rx_req_epoch    (rx_req_epoch),
        .rx_rsp_valid    (rx_rsp_valid),
        .rx_rsp_type     (rx_rsp_type),
        .rx_rsp_src      (rx_rsp_src),
        .rx_rsp_tag      (rx_rsp_tag),
        .rx_rsp_clean    (rx_rsp_clean),
        .rx_rsp_status   (rx_rsp_status),
        .peer_up         (peer_up),
        .peer_epoch      (peer_epoch),
        .rinv_valid      (rinv_valid),
        .rinv_ready      (rinv_ready),
        .rinv_dest       (rinv_dest),
        .rinv_tag        (rinv_tag),
        .rinv_key        (rinv_key),
        .ann_valid       (ann_valid),
        .ann_ready       (ann_ready),
        .ann_dest        (ann_dest),
        .ann_tag         (ann_tag),
        .ann_key         (ann_key),
        .rack_valid      (rack_valid),
        .rack_ready      (rack_ready),
        .rack_dest       (rack_dest),
        .rack_tag        (rack_tag),
        .rack_clean      (rack_clean),
        .rack_status     (rack_status),
        .aack_valid      (aack_valid),
        .aack_ready      (aack_ready),
        .aack_dest       (aack_dest),
        .aack_tag        (aack_tag)
    );

endmodule
