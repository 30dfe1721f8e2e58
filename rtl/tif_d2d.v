// ============================================================================
// tif_d2d.v  Die-to-die message port
// ============================================================================

module tif_d2d (
    // Core domain clock and resets
    input  wire         clk_core,
    input  wire         reset,
    input  wire         link_reset_core,

    // Link domain clock and resets
    input  wire         clk_d2d,
    input  wire         core_reset_d2d,
    input  wire         link_reset_d2d,

    // Clock gate test enable
    input  wire         test_enable,

    input  wire         walk_done,

    // Die-to-die pins
    // Reserved fields and the destination mask are not read on receipt.
    input  wire         d2d_rx_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [127:0] d2d_rx_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  [1:0]   d2d_rx_credit,
    output reg          d2d_tx_valid,
    output wire [127:0] d2d_tx_data,
    input  wire [1:0]   d2d_tx_credit,

    // Received requests
    output wire         rx_req_valid,
    input  wire         rx_req_ready,
    output wire [2:0]   rx_req_type,
    output wire [1:0]   rx_req_src,
    output wire [7:0]   rx_req_tag,
    output wire [31:0]  rx_req_key,
    output wire [2:0]   rx_req_epoch,

    // Received responses
    output wire         rx_rsp_valid,
    output wire [2:0]   rx_rsp_type,
    output wire [1:0]   rx_rsp_src,
    output wire [7:0]   rx_rsp_tag,
    output wire         rx_rsp_clean,
    output wire         rx_rsp_status,

    output wire [3:0]   peer_up,
    output wire [11:0]  peer_epoch,

    // Requests to send
    input  wire         rinv_valid,
    output wire         rinv_ready,
    input  wire [3:0]   rinv_dest,
    input  wire [7:0]   rinv_tag,
    input  wire [31:0]  rinv_key,
    input  wire         ann_valid,
    output wire         ann_ready,
    input  wire [3:0]   ann_dest,
    input  wire [7:0]   ann_tag,
    input  wire [31:0]  ann_key,

    // Responses to send
    input  wire         rack_valid,
    output wire         rack_ready,
    input  wire [1:0]   rack_dest,
    input  wire [7:0]   rack_tag,
    input  wire         rack_clean,
    input  wire         rack_status,
    input  wire         aack_valid,
    output wire         aack_ready,
    input  wire [1:0]   aack_dest,
    input  wire [7:0]   aack_tag
);

    // ------------------------------------------------------------------------
    // Message types
    // ------------------------------------------------------------------------

    localparam [2:0] TYPE_RINV         = 3'd0;
    localparam [2:0] TYPE_ANNOUNCE     = 3'd1;
    localparam [2:0] TYPE_RACK         = 3'd2;
    localparam [2:0] TYPE_ANNOUNCE_ACK = 3'd3;
    localparam [2:0] TYPE_DOWN         = 3'd4;
    localparam [2:0] TYPE_UP           = 3'd5;

    localparam [3:0] CREDITS = 4'd8;

    // FIFO words
    // rx request   {type[2:0], source[1:0], tag[7:0], key[31:0]}
    // rx response  {type[2:0], source[1:0], tag[7:0], clean, status}
    // tx request   {announce, destination[3:0], tag[7:0], key[31:0]}
    // tx response  {announce_ack, destination[1:0], tag[7:0], clean, status}
    localparam RX_REQ_WIDTH = 45;
    localparam RX_RSP_WIDTH = 15;
    localparam TX_REQ_WIDTH = 45;
    localparam TX_RSP_WIDTH = 13;

    // ========================================================================
    // Link domain
    // ========================================================================

    // ------------------------------------------------------------------------
    // Own state
    // ------------------------------------------------------------------------

    wire walk_done_d2d;
    wire own_up;

    // Left without a reset, because the walk state belongs to the core
    // domain and a link reset does not change it.
    tif_sync u_walk_done_sync (
        .clock    (clk_d2d),
        .reset    (1'b0),
        .data_in  (walk_done),
        .data_out (walk_done_d2d)
    );

    assign own_up = walk_done_d2d & ~core_reset_d2d;

    // ------------------------------------------------------------------------
    // Receive pin registers
    // ------------------------------------------------------------------------

    reg        rx_pin_valid;
    reg        rx_pin_class;
    reg [2:0]  rx_pin_type;
    reg [1:0]  rx_pin_source;
    reg [7:0]  rx_pin_tag;
    reg        rx_pin_clean;
    reg        rx_pin_status;
    reg [31:0] rx_pin_key;

    always @(posedge clk_d2d) begin
        if (link_reset_d2d) begin
            rx_pin_valid <= 1'b0;
        end else begin
            rx_pin_valid <= d2d_rx_valid;
        end
    end

    // The header loads in every cycle, because it feeds the decode and the
    // FIFO push, which must not see x before the first message.
    always @(posedge clk_d2d) begin
        rx_pin_class  <= d2d_rx_data[127];
        rx_pin_type   <= d2d_rx_data[126:124];
        rx_pin_source <= d2d_rx_data[123:122];
    end

    // The payload is read only behind rx_pin_valid
    wire rx_pin_clock;

    tif_clock_gate u_rx_pin_gate (
        .clock       (clk_d2d),
        .enable      (d2d_rx_valid),
        .test_enable (test_enable),
        .gated_clock (rx_pin_clock)
    );

    always @(posedge rx_pin_clock) begin
        rx_pin_tag    <= d2d_rx_data[117:110];
        rx_pin_clean  <= d2d_rx_data[109];
        rx_pin_status <= d2d_rx_data[108];
        rx_pin_key    <= d2d_rx_data[31:0];
    end

    // ------------------------------------------------------------------------
    // Receive decode and peer record
    // ------------------------------------------------------------------------

    // The record is cleared only by the link reset. Notices are forwarded
    // even while the core domain is in reset or walking, so the core-side
    // view follows this record in the order of each class.
    reg  [3:0] link_up_req;
    reg  [3:0] link_up_rsp;

    wire       rx_notice;
    wire       rx_type_known;
    wire       rx_peer_up;
    wire       rx_forward;
    wire       rx_req_push;
    wire       rx_rsp_push;
    wire [3:0] rx_source_bit;

    assign rx_notice     = (rx_pin_type == TYPE_DOWN) | (rx_pin_type == TYPE_UP);
    assign rx_type_known = rx_notice |
                           (rx_pin_class ? ((rx_pin_type == TYPE_RACK) | (rx_pin_type == TYPE_ANNOUNCE_ACK))
                                         : ((rx_pin_type == TYPE_RINV) | (rx_pin_type == TYPE_ANNOUNCE)));
    assign rx_source_bit = 4'b0001 << rx_pin_source;
    assign rx_peer_up    = |(rx_source_bit & (rx_pin_class ? link_up_rsp : link_up_req));
    assign rx_forward    = rx_pin_valid & rx_type_known & (rx_notice | (own_up & rx_peer_up));
    assign rx_req_push   = rx_forward & ~rx_pin_class;
    assign rx_rsp_push   = rx_forward & rx_pin_class;

    always @(posedge clk_d2d) begin
        if (link_reset_d2d) begin
            link_up_req <= 4'd0;
            link_up_rsp <= 4'd0;
        end else if (rx_pin_valid & rx_notice) begin
            if (rx_pin_class) begin
                link_up_rsp <= (link_up_rsp & ~rx_source_bit) | (rx_pin_type[0] ? rx_source_bit : 4'd0);
            end else begin
                link_up_req <= (link_up_req & ~rx_source_bit) | (rx_pin_type[0] ? rx_source_bit : 4'd0);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Receive FIFOs
    // ------------------------------------------------------------------------

    // Unused FIFO outputs
    /* verilator lint_off UNUSEDSIGNAL */
    wire                    rx_req_fifo_full;
    wire                    rx_rsp_fifo_full;
    wire [3:0]              tx_req_fifo_count;
    wire [3:0]              tx_rsp_fifo_count;
    /* verilator lint_on UNUSEDSIGNAL */

    wire [3:0]              rx_req_fifo_count;
    wire                    rx_req_fifo_valid;
    wire [RX_REQ_WIDTH-1:0] rx_req_fifo_data;
    wire                    rx_req_fifo_pop;

    wire [3:0]              rx_rsp_fifo_count;
    wire                    rx_rsp_fifo_valid;
    wire [RX_RSP_WIDTH-1:0] rx_rsp_fifo_data;
    wire                    rx_rsp_fifo_pop;

    tif_async_fifo #(
        .WIDTH (RX_REQ_WIDTH)
    ) u_rx_req_fifo (
        .test_enable (test_enable),
        .write_clock (clk_d2d),
        .write_reset (link_reset_d2d),
        .write_push  (rx_req_push),
        .write_data  ({rx_pin_type, rx_pin_source, rx_pin_tag, rx_pin_key}),
        .write_full  (rx_req_fifo_full),
        .write_count (rx_req_fifo_count),
        .read_clock  (clk_core),
        .read_reset  (link_reset_core),
        .read_pop    (rx_req_fifo_pop),
        .read_valid  (rx_req_fifo_valid),
        .read_data   (rx_req_fifo_data)
    );

    tif_async_fifo #(
        .WIDTH (RX_RSP_WIDTH)
    ) u_rx_rsp_fifo (
        .test_enable (test_enable),
        .write_clock (clk_d2d),
        .write_reset (link_reset_d2d),
        .write_push  (rx_rsp_push),
        .write_data  ({rx_pin_type, rx_pin_source, rx_pin_tag, rx_pin_clean, rx_pin_status}),
        .write_full  (rx_rsp_fifo_full),
        .write_count (rx_rsp_fifo_count),
        .read_clock  (clk_core),
        .read_reset  (link_reset_core),
        .read_pop    (rx_rsp_fifo_pop),
        .read_valid  (rx_rsp_fifo_valid),
        .read_data   (rx_rsp_fifo_data)
    );

    // ------------------------------------------------------------------------
    // Receive credits
    // ------------------------------------------------------------------------

    // A credit is returned while the credits held by the peer and the words
    // seen in the FIFO stay below eight. The FIFO count lags the reader, so
    // the sum never undercounts. A dropped message lowers the peer's count
    // without a push, which returns its credit.
    reg  [3:0] rx_peer_credits_req;
    reg  [3:0] rx_peer_credits_rsp;
    wire [4:0] rx_held_req;
    wire [4:0] rx_held_rsp;
    wire       rx_credit_req;
    wire       rx_credit_rsp;
    wire       rx_arrive_req;
    wire       rx_arrive_rsp;

    assign rx_held_req   = {1'b0, rx_peer_credits_req} + {1'b0, rx_req_fifo_count};
    assign rx_held_rsp   = {1'b0, rx_peer_credits_rsp} + {1'b0, rx_rsp_fifo_count};
    assign rx_credit_req = (rx_held_req < {1'b0, CREDITS});
    assign rx_credit_rsp = (rx_held_rsp < {1'b0, CREDITS});
    assign rx_arrive_req = rx_pin_valid & ~rx_pin_class;
    assign rx_arrive_rsp = rx_pin_valid & rx_pin_class;

    always @(posedge clk_d2d) begin
        if (link_reset_d2d) begin
            rx_peer_credits_req <= 4'd0;
            rx_peer_credits_rsp <= 4'd0;
            d2d_rx_credit       <= 2'b00;
        end else begin
            rx_peer_credits_req <= rx_peer_credits_req + {3'd0, rx_credit_req} - {3'd0, rx_arrive_req};
            rx_peer_credits_rsp <= rx_peer_credits_rsp + {3'd0, rx_credit_rsp} - {3'd0, rx_arrive_rsp};
            d2d_rx_credit       <= {rx_credit_rsp, rx_credit_req};
        end
    end

    // ------------------------------------------------------------------------
    // Transmit FIFOs
    // ------------------------------------------------------------------------

    wire                    tx_req_fifo_push;
    wire [TX_REQ_WIDTH-1:0] tx_req_fifo_word;
    wire                    tx_req_fifo_full;
    wire                    tx_req_fifo_valid;
    wire [TX_REQ_WIDTH-1:0] tx_req_fifo_data;
    wire                    tx_req_fifo_pop;

    wire                    tx_rsp_fifo_push;
    wire [TX_RSP_WIDTH-1:0] tx_rsp_fifo_word;
    wire                    tx_rsp_fifo_full;
    wire                    tx_rsp_fifo_valid;
    wire [TX_RSP_WIDTH-1:0] tx_rsp_fifo_data;
    wire                    tx_rsp_fifo_pop;

    tif_async_fifo #(
        .WIDTH (TX_REQ_WIDTH)
    ) u_tx_req_fifo (
        .test_enable (test_enable),
        .write_clock (clk_core),
        .write_reset (link_reset_core),
        .write_push  (tx_req_fifo_push),
        .write_data  (tx_req_fifo_word),
        .write_full  (tx_req_fifo_full),
        .write_count (tx_req_fifo_count),
        .read_clock  (clk_d2d),
        .read_reset  (link_reset_d2d),
        .read_pop    (tx_req_fifo_pop),
        .read_valid  (tx_req_fifo_valid),
        .read_data   (tx_req_fifo_data)
    );

    tif_async_fifo #(
        .WIDTH (TX_RSP_WIDTH)
    ) u_tx_rsp_fifo (
        .test_enable (test_enable),
        .write_clock (clk_core),
        .write_reset (link_reset_core),
        .write_push  (tx_rsp_fifo_push),
        .write_data  (tx_rsp_fifo_word),
        .write_full  (tx_rsp_fifo_full),
        .write_count (tx_rsp_fifo_count),
        .read_clock  (clk_d2d),
        .read_reset  (link_reset_d2d),
        .read_pop    (tx_rsp_fifo_pop),
        .read_valid  (tx_rsp_fifo_valid),
        .read_data   (tx_rsp_fifo_data)
    );

    // ------------------------------------------------------------------------
    // Transmit credits
    // ------------------------------------------------------------------------

    reg  [1:0] tx_pin_credit;
    reg  [3:0] tx_credits_req;
    reg  [3:0] tx_credits_rsp;
    wire       tx_send_req;
    wire       tx_send_rsp;

    // A peer may return a credit in the first cycle after rst_d2d_n ends,
    // while the synchronized link reset still holds the counters. So the
    // credit pin register takes no reset, and a counter in reset still loads
    // the credit that arrives.
    always @(posedge clk_d2d) begin
        tx_pin_credit <= d2d_tx_credit;
    end

    always @(posedge clk_d2d) begin
        if (link_reset_d2d) begin
            tx_credits_req <= {3'd0, tx_pin_credit[0]};
            tx_credits_rsp <= {3'd0, tx_pin_credit[1]};
        end else begin
            tx_credits_req <= tx_credits_req + {3'd0, tx_pin_credit[0]} - {3'd0, tx_send_req};
            tx_credits_rsp <= tx_credits_rsp + {3'd0, tx_pin_credit[1]} - {3'd0, tx_send_rsp};
        end
    end

    // ------------------------------------------------------------------------
    // Own-state notices
    // ------------------------------------------------------------------------

    // Each class remembers the state it last announced. A class with no
    // notice since the link reset, or whose notice is out of date, sends
    // its notice before any other message. A DOWN that is owed stays owed
    // even if the walk ends before a credit arrives, so that the peers
    // always see the core reset. Further resets before the credit arrives
    // merge into that one DOWN.
    reg  [1:0] announced_valid;
    reg  [1:0] announced_up;
    reg  [1:0] down_owed;
    wire [1:0] notice_due;
    wire [1:0] notice_up;

    assign notice_due[0] = ~announced_valid[0] | down_owed[0] | (announced_up[0] ^ own_up);
    assign notice_due[1] = ~announced_valid[1] | down_owed[1] | (announced_up[1] ^ own_up);
    assign notice_up[0]  = own_up & ~down_owed[0];
    assign notice_up[1]  = own_up & ~down_owed[1];

    // Reset numbers
    // A request-class DOWN carries the count of request-class DOWNs sent
    // since the link reset. A response-class DOWN carries the number of the
    // request-class DOWN that stands for the same reset, which is the next
    // one while the request class still owes its DOWN. Receivers pair the
    // classes by these numbers however many resets merge on a class.
    reg  [7:0] down_count;
    reg        rsp_down_early;
    wire       req_down_due;
    wire [7:0] req_down_number;
    wire [7:0] rsp_down_number;

    assign req_down_due    = notice_due[0] & ~notice_up[0];
    assign req_down_number = down_count + 8'd1;
    assign rsp_down_number = down_count + {7'd0, req_down_due};

    // ------------------------------------------------------------------------
    // Transmit arbitration
    // ------------------------------------------------------------------------

    // Words queued before a core reset are discarded while it lasts.
    // Otherwise a word waits until its class has announced UP.
    reg        tx_last_rsp;
    wire       tx_data_req;
    wire       tx_data_rsp;
    wire       tx_want_req;
    wire       tx_want_rsp;
    wire       tx_pick_req;
    wire       tx_pick_rsp;

    assign tx_data_req = tx_req_fifo_valid & own_up & ~notice_due[0];
    assign tx_data_rsp = tx_rsp_fifo_valid & own_up & ~notice_due[1];
    assign tx_want_req = (notice_due[0] | tx_data_req) & (tx_credits_req != 4'd0);
    assign tx_want_rsp = (notice_due[1] | tx_data_rsp) & (tx_credits_rsp != 4'd0);
    assign tx_pick_req = tx_want_req & (~tx_want_rsp | tx_last_rsp);
    assign tx_pick_rsp = tx_want_rsp & ~tx_pick_req;
    assign tx_send_req = tx_pick_req;
    assign tx_send_rsp = tx_pick_rsp;

    assign tx_req_fifo_pop = tx_req_fifo_valid & (core_reset_d2d | (tx_pick_req & ~notice_due[0]));
    assign tx_rsp_fifo_pop = tx_rsp_fifo_valid & (core_reset_d2d | (tx_pick_rsp & ~notice_due[1]));

    always @(posedge clk_d2d) begin
        if (link_reset_d2d) begin
            tx_last_rsp     <= 1'b0;
            announced_valid <= 2'b00;
            announced_up    <= 2'b00;
            down_owed       <= 2'b00;
            down_count      <= 8'd0;
            rsp_down_early  <= 1'b0;
        end else begin
            if (tx_pick_req | tx_pick_rsp) begin
                tx_last_rsp <= tx_pick_rsp;
            end
            if (tx_pick_req & req_down_due) begin
                down_count <= req_down_number;
            end
            // A DOWN on one class binds the other class to a DOWN of the same
            // number, even when the walk ends first, as it can after a link
            // reset between the two classes' first notices.
            if (tx_pick_req & notice_due[0]) begin
                announced_valid[0] <= 1'b1;
                announced_up[0]    <= notice_up[0];
                down_owed[0]       <= 1'b0;
            end else if ((~own_up & announced_valid[0] & announced_up[0]) |
                         (tx_pick_rsp & notice_due[1] & ~notice_up[1] & req_down_due)) begin
                down_owed[0]       <= 1'b1;
            end
            if (tx_pick_rsp & notice_due[1]) begin
                announced_valid[1] <= 1'b1;
                announced_up[1]    <= notice_up[1];
                down_owed[1]       <= 1'b0;
            end else if ((~own_up & announced_valid[1] & announced_up[1]) |
                         (tx_pick_req & req_down_due & ~rsp_down_early)) begin
                down_owed[1]       <= 1'b1;
            end
            if (tx_pick_rsp & notice_due[1] & ~notice_up[1]) begin
                rsp_down_early <= req_down_due;
            end else if (tx_pick_req & req_down_due) begin
                rsp_down_early <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Transmit pin registers
    // ------------------------------------------------------------------------

    reg        tx_pin_class;
    reg [2:0]  tx_pin_type;
    reg [3:0]  tx_pin_destination;
    reg [7:0]  tx_pin_tag;
    reg        tx_pin_clean;
    reg        tx_pin_status;
    reg [31:0] tx_pin_key;

    always @(posedge clk_d2d) begin
        if (link_reset_d2d) begin
            d2d_tx_valid <= 1'b0;
        end else begin
            d2d_tx_valid <= tx_pick_req | tx_pick_rsp;
        end
    end

    wire tx_pin_clock;

    tif_clock_gate u_tx_pin_gate (
        .clock       (clk_d2d),
        .enable      (tx_pick_req | tx_pick_rsp),
        .test_enable (test_enable),
        .gated_clock (tx_pin_clock)
    );

    // Notices go to every die, and the adapter skips the sender
    always @(posedge tx_pin_clock) begin
        if (tx_pick_req) begin
            tx_pin_class <= 1'b0;
            if (notice_due[0]) begin
                tx_pin_type        <= notice_up[0] ? TYPE_UP : TYPE_DOWN;
                tx_pin_destination <= 4'b1111;
                tx_pin_tag         <= notice_up[0] ? 8'd0 : req_down_number;
                tx_pin_key         <= 32'd0;
            end else begin
                tx_pin_type        <= tx_req_fifo_data[44] ? TYPE_ANNOUNCE : TYPE_RINV;
                tx_pin_destination <= tx_req_fifo_data[43:40];
                tx_pin_tag         <= tx_req_fifo_data[39:32];
                tx_pin_key         <= tx_req_fifo_data[31:0];
            end
            tx_pin_clean  <= 1'b0;
            tx_pin_status <= 1'b0;
        end else begin
            tx_pin_class <= 1'b1;
            if (notice_due[1]) begin
                tx_pin_type        <= notice_up[1] ? TYPE_UP : TYPE_DOWN;
                tx_pin_destination <= 4'b1111;
                tx_pin_tag         <= notice_up[1] ? 8'd0 : rsp_down_number;
                tx_pin_clean       <= 1'b0;
                tx_pin_status      <= 1'b0;
            end else begin
                tx_pin_type        <= tx_rsp_fifo_data[12] ? TYPE_ANNOUNCE_ACK : TYPE_RACK;
                tx_pin_destination <= 4'b0001 << tx_rsp_fifo_data[11:10];
                tx_pin_tag         <= tx_rsp_fifo_data[9:2];
                tx_pin_clean       <= tx_rsp_fifo_data[1];
                tx_pin_status      <= tx_rsp_fifo_data[0];
            end
            tx_pin_key <= 32'd0;
        end
    end

    // The adapter writes the source field
    assign d2d_tx_data = {tx_pin_class, tx_pin_type, 2'b00, tx_pin_destination,
                          tx_pin_tag, tx_pin_clean, tx_pin_status, 76'd0, tx_pin_key};

    // ========================================================================
    // Core domain
    // ========================================================================

    // ------------------------------------------------------------------------
    // Transmit sources
    // ------------------------------------------------------------------------

    reg  tx_req_last_ann;
    reg  tx_rsp_last_aack;
    wire tx_req_open;
    wire tx_rsp_open;
    wire pick_rinv;
    wire pick_ann;
    wire pick_rack;
    wire pick_aack;

    assign tx_req_open = ~tx_req_fifo_full & ~link_reset_core;
    assign tx_rsp_open = ~tx_rsp_fifo_full & ~link_reset_core;

    assign pick_rinv = rinv_valid & (~ann_valid | tx_req_last_ann);
    assign pick_ann  = ann_valid & ~pick_rinv;
    assign pick_rack = rack_valid & (~aack_valid | tx_rsp_last_aack);
    assign pick_aack = aack_valid & ~pick_rack;

    assign rinv_ready = tx_req_open & pick_rinv;
    assign ann_ready  = tx_req_open & pick_ann;
    assign rack_ready = tx_rsp_open & pick_rack;
    assign aack_ready = tx_rsp_open & pick_aack;

    assign tx_req_fifo_push = rinv_ready | ann_ready;
    assign tx_rsp_fifo_push = rack_ready | aack_ready;
    assign tx_req_fifo_word = pick_rinv ? {1'b0, rinv_dest, rinv_tag, rinv_key}
                                        : {1'b1, ann_dest, ann_tag, ann_key};
    assign tx_rsp_fifo_word = pick_rack ? {1'b0, rack_dest, rack_tag, rack_clean, rack_status}
                                        : {1'b1, aack_dest, aack_tag, 2'b00};

    always @(posedge clk_core) begin
        if (reset) begin
            tx_req_last_ann  <= 1'b0;
            tx_rsp_last_aack <= 1'b0;
        end else begin
            if (tx_req_fifo_push) begin
                tx_req_last_ann <= pick_ann;
            end
            if (tx_rsp_fifo_push) begin
                tx_rsp_last_aack <= pick_aack;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Receive heads
    // ------------------------------------------------------------------------

    // Notices are taken at the head of their class, which keeps the view in
    // order with the messages around them. While the core domain is in reset
    // or walking, every other word is discarded at the head.
    wire discard;
    wire rx_req_notice;
    wire rx_rsp_notice;

    assign discard       = reset | ~walk_done;
    assign rx_req_notice = rx_req_fifo_data[44];
    assign rx_rsp_notice = rx_rsp_fifo_data[14];

    assign rx_req_valid    = rx_req_fifo_valid & ~rx_req_notice & ~discard;
    assign rx_req_fifo_pop = rx_req_fifo_valid & (rx_req_notice | discard | rx_req_ready);
    assign rx_req_type     = rx_req_fifo_data[44:42];
    assign rx_req_src      = rx_req_fifo_data[41:40];
    assign rx_req_tag      = rx_req_fifo_data[39:32];
    assign rx_req_key      = rx_req_fifo_data[31:0];

    assign rx_rsp_valid    = rx_rsp_fifo_valid & ~rx_rsp_notice & ~discard;
    assign rx_rsp_fifo_pop = rx_rsp_fifo_valid;
    assign rx_rsp_type     = rx_rsp_fifo_data[14:12];
    assign rx_rsp_src      = rx_rsp_fifo_data[11:10];
    assign rx_rsp_tag      = rx_rsp_fifo_data[9:2];
    assign rx_rsp_clean    = rx_rsp_fifo_data[1];
    assign rx_rsp_status   = rx_rsp_fifo_data[0];

    // ------------------------------------------------------------------------
    // Core-side peer view
    // ------------------------------------------------------------------------

    // Cleared only by the link reset, so a core reset keeps the view. Each
    // class keeps its latest notice and the reset number of its latest
    // DOWN. A die is up when both classes end in UP with equal numbers. Its
    // response class is ahead while its number leads the request class's,
    // and a request word taken meanwhile was sent before that reset.
    reg  [3:0] view_up_req;
    reg  [3:0] view_up_rsp;
    reg  [3:0] view_peer_up;
    reg  [3:0] view_ahead;
    reg  [7:0] view_number_req [0:3];
    reg  [7:0] view_number_rsp [0:3];
    reg  [2:0] epoch [0:3];
    wire [3:0] view_req_bit;
    wire [3:0] view_rsp_bit;
    wire       view_req_notice;
    wire       view_rsp_notice;
    wire       view_req_down;
    wire       view_rsp_down;
    wire [3:0] view_up_req_next;
    wire [3:0] view_up_rsp_next;

    assign view_req_bit    = 4'b0001 << rx_req_src;
    assign view_rsp_bit    = 4'b0001 << rx_rsp_src;
    assign view_req_notice = rx_req_fifo_valid & rx_req_notice;
    assign view_rsp_notice = rx_rsp_fifo_valid & rx_rsp_notice;
    assign view_req_down   = view_req_notice & ~rx_req_type[0];
    assign view_rsp_down   = view_rsp_notice & ~rx_rsp_type[0];

    assign view_up_req_next = ~view_req_notice ? view_up_req :
                              (view_up_req & ~view_req_bit) | (rx_req_type[0] ? view_req_bit : 4'd0);
    assign view_up_rsp_next = ~view_rsp_notice ? view_up_rsp :
                              (view_up_rsp & ~view_rsp_bit) | (rx_rsp_type[0] ? view_rsp_bit : 4'd0);

    always @(posedge clk_core) begin
        if (link_reset_core) begin
            view_up_req <= 4'd0;
            view_up_rsp <= 4'd0;
        end else begin
            view_up_req <= view_up_req_next;
            view_up_rsp <= view_up_rsp_next;
        end
    end

    // The reset numbers load only on a DOWN of their class
    wire view_req_clock;
    wire view_rsp_clock;

    tif_clock_gate u_view_req_gate (
        .clock       (clk_core),
        .enable      (view_req_down | link_reset_core),
        .test_enable (test_enable),
        .gated_clock (view_req_clock)
    );

    tif_clock_gate u_view_rsp_gate (
        .clock       (clk_core),
        .enable      (view_rsp_down | link_reset_core),
        .test_enable (test_enable),
        .gated_clock (view_rsp_clock)
    );

    // Epochs
    // Work taken from a die is dropped without an answer once its epoch
    // moves on. Every request-class DOWN moves it, and so does a
    // response-class DOWN that leaves the response class ahead. A
    // response-class DOWN that only catches up moves nothing, so requests
    // that follow a request-class UP are still answered when the late DOWN
    // arrives. A word is compared with its die's epoch for up to five
    // cycles before its entry keeps a sticky silent bit, and at most one
    // step comes a cycle, so three bits cannot wrap back to its value.
    // Entries and summary slots compare in every cycle and keep two bits.
    // peer_up is registered from the next view, so it costs no cycle and
    // leaves the lookup and the tracker a flop output.
    genvar die;
    generate
        for (die = 0; die < 4; die = die + 1) begin : g_die
            wire       req_down    = view_req_down & view_req_bit[die];
            wire       rsp_down    = view_rsp_down & view_rsp_bit[die];
            wire [7:0] req_number  = req_down ? rx_req_tag : view_number_req[die];
            wire [7:0] rsp_number  = rsp_down ? rx_rsp_tag : view_number_rsp[die];
            wire [7:0] lead        = rsp_number - req_number;
            wire       ahead       = (lead != 8'd0) & ~lead[7];
            wire       epoch_step  = req_down | (rsp_down & ahead);

            always @(posedge view_req_clock) begin
                view_number_req[die] <= link_reset_core ? 8'd0 : req_number;
            end

            always @(posedge view_rsp_clock) begin
                view_number_rsp[die] <= link_reset_core ? 8'd0 : rsp_number;
            end

            always @(posedge clk_core) begin
                if (link_reset_core) begin
                    view_ahead[die]      <= 1'b0;
                    view_peer_up[die]    <= 1'b0;
                    epoch[die]           <= 3'd0;
                end else begin
                    view_ahead[die]      <= ahead;
                    view_peer_up[die]    <= view_up_req_next[die] & view_up_rsp_next[die] &
                                            (req_number == rsp_number);
                    if (epoch_step) begin
                        epoch[die] <= epoch[die] + 3'd1;
                    end
                end
            end

            assign peer_epoch[3*die +: 3] = epoch[die];
        end
    endgenerate

    assign peer_up = view_peer_up;

    // A request word taken while its source's response class is ahead gets
    // the epoch before the last step, so it is silent from the start.
    assign rx_req_epoch = epoch[rx_req_src] - {2'b00, view_ahead[rx_req_src]};

endmodule
