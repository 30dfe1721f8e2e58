// ============================================================================
// tif_summary.v  Die summary of the hashed buckets
// ============================================================================

module tif_summary (
    input  wire        clk,
    input  wire        reset,
    input  wire        test_enable,

    // Slot and table walk
    input  wire        read_slot,
    input  wire        walk_write,
    input  wire [7:0]  walk_word,
    input  wire        walk_done,

    // Lookup read
    input  wire        lookup_read,
    input  wire [10:0] lookup_bucket,
    output reg  [3:0]  lookup_mask,

    // ANNOUNCE at the head of the die-to-die request queue
    input  wire        rx_req_valid,
    input  wire [2:0]  rx_req_type,
    input  wire [1:0]  rx_req_src,
    input  wire [7:0]  rx_req_tag,
    input  wire [31:0] rx_req_key,
    input  wire [2:0]  rx_req_epoch,
    output wire        rx_req_ready,

    // Clear from the tracker
    input  wire        clr_valid,
    output wire        clr_ready,
    input  wire [3:0]  clr_dies,
    input  wire [10:0] clr_bucket,

    // ANNOUNCE seen, to the tracker
    output reg         seen_valid,
    output reg  [1:0]  seen_die,
    output reg  [10:0] seen_bucket,

    // ANNOUNCE_ACK to the die-to-die port
    output wire        aack_valid,
    input  wire        aack_ready,
    output wire [1:0]  aack_dest,
    output wire [7:0]  aack_tag,

    // Peer state
    input  wire [11:0] peer_epoch,
    input  wire        link_reset,

    output wire [2:0]  remote_used
);

    localparam [2:0] TYPE_ANNOUNCE = 3'd1;

    localparam [1:0] ENGINE_IDLE   = 2'd0;
    localparam [1:0] ENGINE_MODIFY = 2'd1;
    localparam [1:0] ENGINE_WRITE  = 2'd2;

    localparam integer SLOTS = 6;

    // ------------------------------------------------------------------------
    // Remote in-flight entries
    // ------------------------------------------------------------------------

    // Two entries for every remote die hold an ANNOUNCE from its acceptance
    // until its ANNOUNCE_ACK has been handed to the port.
    reg  [SLOTS-1:0] slot_valid;
    reg  [SLOTS-1:0] slot_written;
    // Each entry has its own gated clock
    /* verilator lint_off MULTIDRIVEN */
    reg  [1:0]       slot_die [0:SLOTS-1];
    reg  [7:0]       slot_tag [0:SLOTS-1];
    reg  [1:0]       slot_epoch [0:SLOTS-1];
    /* verilator lint_on MULTIDRIVEN */
    reg  [SLOTS-1:0] slot_stale;

    reg  [2:0]       free_slot;
    reg              free_slot_found;
    reg  [2:0]       ack_slot;
    reg              ack_slot_found;
    reg  [1:0]       die_count [0:3];
    reg  [2:0]       used_count;
    integer          s;
    integer          d;

    always @(*) begin
        free_slot       = 3'd0;
        free_slot_found = 1'b0;
        ack_slot        = 3'd0;
        ack_slot_found  = 1'b0;
        used_count      = 3'd0;
        for (s = SLOTS - 1; s >= 0; s = s - 1) begin
            if (!slot_valid[s]) begin
                free_slot       = s[2:0];
                free_slot_found = 1'b1;
            end
            slot_stale[s] = (slot_epoch[s] != peer_epoch[3*slot_die[s] +: 2]);
            if (slot_valid[s] && slot_written[s] && !slot_stale[s]) begin
                ack_slot       = s[2:0];
                ack_slot_found = 1'b1;
            end
            used_count = used_count + {2'b00, slot_valid[s]};
        end
        for (d = 0; d < 4; d = d + 1) begin
            die_count[d] = 2'd0;
            for (s = 0; s < SLOTS; s = s + 1) begin
                if (slot_valid[s] && slot_die[s] == d[1:0]) begin
                    die_count[d] = die_count[d] + 2'd1;
                end
            end
        end
    end

    assign remote_used = used_count;

    // ------------------------------------------------------------------------
    // Operation select
    // ------------------------------------------------------------------------

    reg  [1:0]  engine_state;
    reg         op_announce;
    reg  [3:0]  op_dies;
    reg  [10:0] op_bucket;
    reg  [2:0]  op_slot;
    reg  [31:0] new_word;

    wire [10:0] announce_bucket = rx_req_key[10:0] ^ rx_req_key[21:11] ^ {1'b0, rx_req_key[31:22]};
    wire        announce_head   = rx_req_valid & (rx_req_type == TYPE_ANNOUNCE);
    wire        engine_free     = walk_done & ~read_slot & (engine_state == ENGINE_IDLE);

    // A clear is taken ahead of an ANNOUNCE, so that a clear decided before
    // the ANNOUNCE was seen is applied before the bit is set.
    wire        take_clear      = engine_free & clr_valid;
    wire        take_announce   = engine_free & ~clr_valid & announce_head & ~link_reset &
                                  free_slot_found & (die_count[rx_req_src] != 2'd2);
    wire        take            = take_clear | take_announce;
    wire [10:0] take_bucket     = take_clear ? clr_bucket : announce_bucket;

    assign clr_ready    = take_clear;
    assign rx_req_ready = take_announce;

    always @(posedge clk) begin
        if (reset) begin
            engine_state <= ENGINE_IDLE;
        end else begin
            case (engine_state)
                ENGINE_IDLE:   engine_state <= take ? ENGINE_MODIFY : ENGINE_IDLE;
                ENGINE_MODIFY: engine_state <= ENGINE_WRITE;
                default:       engine_state <= ENGINE_IDLE;
            endcase
        end
    end

    // A clear's valid comes too late for a clock gate, so the operation loads
    // in every cycle that the engine is free. It is read only in the two
    // cycles after a take, and the engine is busy then.
    wire op_clock;

    tif_clock_gate u_op_gate (
        .clock       (clk),
        .enable      (engine_free),
        .test_enable (test_enable),
        .gated_clock (op_clock)
    );

    always @(posedge op_clock) begin
        op_announce <= take_announce;
        op_dies     <= take_clear ? clr_dies : (4'b0001 << rx_req_src);
        op_bucket   <= take_bucket;
        op_slot     <= free_slot;
    end

    always @(posedge clk) begin
        if (reset) begin
            seen_valid <= 1'b0;
        end else begin
            seen_valid <= take_announce;
        end
    end

    // Loads with any ANNOUNCE waiting for a free engine. The tracker reads
    // the fields only with seen_valid, which follows a take.
    wire seen_clock;

    tif_clock_gate u_seen_gate (
        .clock       (clk),
        .enable      (engine_free & announce_head),
        .test_enable (test_enable),
        .gated_clock (seen_clock)
    );

    always @(posedge seen_clock) begin
        seen_die    <= rx_req_src;
        seen_bucket <= announce_bucket;
    end

    // ------------------------------------------------------------------------
    // Read-modify-write
    // ------------------------------------------------------------------------

    wire [31:0] read_word;
    wire        engine_write = (engine_state == ENGINE_WRITE);
    wire [31:0] op_bits      = {28'd0, op_dies} << {op_bucket[2:0], 2'b00};

    wire modify_clock;

    tif_clock_gate u_modify_gate (
        .clock       (clk),
        .enable      (engine_state == ENGINE_MODIFY),
        .test_enable (test_enable),
        .gated_clock (modify_clock)
    );

    // A clear can take several dies of one bucket at once
    always @(posedge modify_clock) begin
        new_word <= op_announce ? (read_word | op_bits) : (read_word & ~op_bits);
    end

    // ------------------------------------------------------------------------
    // Macro
    // ------------------------------------------------------------------------

    reg         ram_enable;
    reg         ram_write;
    reg  [7:0]  ram_address;
    reg  [31:0] ram_write_data;

    always @(*) begin
        if (read_slot) begin
            ram_enable     = lookup_read;
            ram_write      = 1'b0;
            ram_address    = lookup_bucket[10:3];
            ram_write_data = new_word;
        end else if (walk_write) begin
            ram_enable     = 1'b1;
            ram_write      = 1'b1;
            ram_address    = walk_word;
            ram_write_data = 32'hffff_ffff;
        end else begin
            ram_enable     = take | engine_write;
            ram_write      = engine_write;
            ram_address    = engine_write ? op_bucket[10:3] : take_bucket[10:3];
            ram_write_data = new_word;
        end
    end

    tif_sram_256x32 u_ram (
        .clk        (clk),
        .enable     (ram_enable),
        .write      (ram_write),
        .address    (ram_address),
        .write_data (ram_write_data),
        .read_data  (read_word)
    );

    // ------------------------------------------------------------------------
    // Lookup mask
    // ------------------------------------------------------------------------

    reg        forward_q;
    reg  [2:0] select_q;

    // A word modified in the lookup's IN cycle is written during its RD
    // cycle, after the lookup has read the old value.
    always @(posedge clk) begin
        if (lookup_read) begin
            forward_q <= (engine_state == ENGINE_MODIFY) & (op_bucket[10:3] == lookup_bucket[10:3]);
            select_q  <= lookup_bucket[2:0];
        end
    end

    wire [31:0] lookup_word = forward_q ? new_word : read_word;

    // The macro may return unknown data after an idle cycle, so the mask
    // loads only in the cycle after a lookup's read.
    reg         read_q;

    always @(posedge clk) begin
        if (reset) begin
            read_q <= 1'b0;
        end else begin
            read_q <= lookup_read;
        end
    end

    always @(posedge clk) begin
        if (read_q) begin
            lookup_mask <= lookup_word[{select_q, 2'b00} +: 4];
        end
    end

    // ------------------------------------------------------------------------
    // Entry update
    // ------------------------------------------------------------------------

    wire ack_sent = aack_valid & aack_ready;

    always @(posedge clk) begin
        if (reset) begin
            slot_valid   <= {SLOTS{1'b0}};
            slot_written <= {SLOTS{1'b0}};
        end else begin
            for (s = 0; s < SLOTS; s = s + 1) begin
                if (take_announce && free_slot == s[2:0]) begin
                    slot_valid[s]   <= 1'b1;
                    slot_written[s] <= 1'b0;
                end else if (link_reset || (slot_valid[s] && slot_stale[s]) || (ack_sent && ack_slot == s[2:0])) begin
                    slot_valid[s]   <= 1'b0;
                    slot_written[s] <= 1'b0;
                end else if (engine_write && op_announce && op_slot == s[2:0]) begin
                    slot_written[s] <= slot_valid[s];
                end
            end
        end
    end

    // Entry fields
    // The first free entry loads with any ANNOUNCE waiting for a free engine,
    // taken or not. An entry that stays free is never read.
    genvar slot;
    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_slot
            wire slot_clock;

            tif_clock_gate u_gate (
                .clock       (clk),
                .enable      (engine_free & announce_head & ~slot_valid[slot] & (free_slot == slot)),
                .test_enable (test_enable),
                .gated_clock (slot_clock)
            );

            always @(posedge slot_clock) begin
                slot_die[slot]   <= rx_req_src;
                slot_tag[slot]   <= rx_req_tag;
                slot_epoch[slot] <= rx_req_epoch[1:0];
            end
        end
    endgenerate

    assign aack_valid = ack_slot_found & ~link_reset;
    assign aack_dest  = slot_die[ack_slot];
    assign aack_tag   = slot_tag[ack_slot];

endmodule
