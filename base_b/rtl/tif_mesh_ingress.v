// ============================================================================
// tif_mesh_ingress.v  Mesh request and acknowledgment ports
// ============================================================================

module tif_mesh_ingress (
    input  wire        clk,
    input  wire        reset,
    input  wire        test_enable,

    // Mesh ports
    // Fields that a message does not use are ignored on receipt.
    input  wire        mesh_req_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [95:0] mesh_req_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         mesh_req_credit,
    input  wire        mesh_ack_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [95:0] mesh_ack_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         mesh_ack_credit,

    // Request head to the lookup
    output wire        req_valid,
    input  wire        req_ready,
    output wire [3:0]  req_opcode,
    output wire [5:0]  req_core,
    output wire [31:0] req_key,

    // Configuration responses to the egress
    output reg         cfg_rsp_valid,
    input  wire        cfg_rsp_ready,
    output reg  [5:0]  cfg_rsp_core,
    output reg         cfg_rsp_status,
    output reg  [7:0]  cfg_rsp_address,
    output wire [31:0] cfg_rsp_data,

    // Acknowledgments to the tracker
    output wire        ack_valid,
    output wire [5:0]  ack_core,
    output wire [7:0]  ack_tag,

    // Status inputs
    input  wire        walk_done,
    input  wire [3:0]  peer_up,
    input  wire [7:0]  tracker_used,
    input  wire [4:0]  inflight_used,
    input  wire        error_event,

    // Configuration
    output wire        cfg_filter_enable,
    output wire [1:0]  cfg_die_id,
    output wire [3:0]  cfg_present
);

    // ------------------------------------------------------------------------
    // Message codes and register addresses
    // ------------------------------------------------------------------------

    localparam [3:0] OP_FILL      = 4'd1;
    localparam [3:0] OP_TLBI      = 4'd2;
    localparam [3:0] OP_SYNC      = 4'd3;
    localparam [3:0] OP_CFG_WRITE = 4'd4;
    localparam [3:0] OP_CFG_READ  = 4'd5;
    localparam [3:0] OP_INV_ACK   = 4'd8;

    localparam [7:0] ADDR_CTRL    = 8'h00;
    localparam [7:0] ADDR_DIE_ID  = 8'h01;
    localparam [7:0] ADDR_PRESENT = 8'h02;
    localparam [7:0] ADDR_STATUS  = 8'h03;
    localparam [7:0] ADDR_ERROR   = 8'h04;

    localparam BODY_DEPTH = 7;

    // ------------------------------------------------------------------------
    // Pin registers
    // ------------------------------------------------------------------------

    reg        pin_req_valid;
    reg [3:0]  pin_req_opcode;
    reg [5:0]  pin_req_core;
    reg [7:0]  pin_req_address;
    reg [31:0] pin_req_key;
    reg [31:0] pin_req_data;

    reg        pin_ack_valid;
    reg [3:0]  pin_ack_opcode;
    reg [5:0]  pin_ack_core;
    reg [7:0]  pin_ack_tag;

    always @(posedge clk) begin
        if (reset) begin
            pin_req_valid <= 1'b0;
            pin_ack_valid <= 1'b0;
        end else begin
            pin_req_valid <= mesh_req_valid;
            pin_ack_valid <= mesh_ack_valid;
        end
    end

    // Pin data loads only with its valid. While no request is held, req_core
    // shows the last request's core, and only the lookups that ignore it
    // (RINV, replay, clean) take it.
    wire pin_req_clock;
    wire pin_ack_clock;

    tif_clock_gate u_pin_req_gate (
        .clock       (clk),
        .enable      (mesh_req_valid),
        .test_enable (test_enable),
        .gated_clock (pin_req_clock)
    );

    tif_clock_gate u_pin_ack_gate (
        .clock       (clk),
        .enable      (mesh_ack_valid),
        .test_enable (test_enable),
        .gated_clock (pin_ack_clock)
    );

    always @(posedge pin_req_clock) begin
        pin_req_opcode  <= mesh_req_data[95:92];
        pin_req_core    <= mesh_req_data[91:86];
        pin_req_address <= mesh_req_data[71:64];
        pin_req_key     <= mesh_req_data[63:32];
        pin_req_data    <= mesh_req_data[31:0];
    end

    always @(posedge pin_ack_clock) begin
        pin_ack_opcode  <= mesh_ack_data[95:92];
        pin_ack_core    <= mesh_ack_data[91:86];
        pin_ack_tag     <= mesh_ack_data[79:72];
    end

    // ------------------------------------------------------------------------
    // Request queue
    // ------------------------------------------------------------------------

    // The queue is a head register with a seven-entry body behind it. While
    // the head register is empty the pin register stands in as the head, so
    // a request reaches the lookup in the cycle after it is captured. Key and
    // write data share one payload field once a request leaves the pins.

    reg        head_valid;
    reg [3:0]  head_opcode;
    reg [5:0]  head_core;
    reg [7:0]  head_address;
    reg [31:0] head_payload;

    // Each entry has its own gated clock
    /* verilator lint_off MULTIDRIVEN */
    reg [3:0]  body_opcode  [0:BODY_DEPTH-1];
    reg [5:0]  body_core    [0:BODY_DEPTH-1];
    reg [7:0]  body_address [0:BODY_DEPTH-1];
    reg [31:0] body_payload [0:BODY_DEPTH-1];
    /* verilator lint_on MULTIDRIVEN */
    reg [2:0]  body_read;
    reg [2:0]  body_write;
    reg [2:0]  body_count;

    wire        pin_is_cfg;
    wire [31:0] pin_payload;
    wire        out_valid;
    wire [3:0]  out_opcode;
    wire [5:0]  out_core;
    wire [7:0]  out_address;
    wire [3:0]  write_value;
    wire        out_lookup;
    wire        out_cfg;
    wire        cfg_free;
    wire        pop;
    wire        body_empty;
    wire        body_pop;
    wire        body_push;
    wire        head_load;

    assign pin_is_cfg  = (pin_req_opcode == OP_CFG_WRITE) | (pin_req_opcode == OP_CFG_READ);
    assign pin_payload = pin_is_cfg ? pin_req_data : pin_req_key;

    // Head selection
    assign out_valid   = head_valid | pin_req_valid;
    assign out_opcode  = head_valid ? head_opcode  : pin_req_opcode;
    assign out_core    = head_valid ? head_core    : pin_req_core;
    assign out_address = head_valid ? head_address : pin_req_address;
    assign write_value = head_valid ? head_payload[3:0] : pin_req_data[3:0];

    assign req_opcode  = out_opcode;
    assign req_core    = out_core;
    assign req_key     = head_valid ? head_payload : pin_req_key;

    assign out_lookup  = (out_opcode == OP_FILL) | (out_opcode == OP_TLBI) | (out_opcode == OP_SYNC);
    assign out_cfg     = (out_opcode == OP_CFG_WRITE) | (out_opcode == OP_CFG_READ);
    assign req_valid   = out_valid & out_lookup;

    // A configuration access waits for an empty response register rather
    // than for the egress's ready, which keeps the arbiter out of this path.
    // Unknown opcodes leave the head at once.
    assign cfg_free    = ~cfg_rsp_valid;
    assign pop         = out_valid & (out_lookup ? req_ready : (~out_cfg | cfg_free));

    // Queue movement
    assign body_empty  = (body_count == 3'd0);
    assign body_pop    = head_valid & pop & ~body_empty;
    assign body_push   = pin_req_valid & head_valid & ~(pop & body_empty);
    assign head_load   = head_valid ? pop : (pin_req_valid & ~pop);

    always @(posedge clk) begin
        if (reset) begin
            head_valid <= 1'b0;
        end else if (head_load) begin
            head_valid <= head_valid ? (~body_empty | pin_req_valid) : 1'b1;
        end
    end

    always @(posedge clk) begin
        if (head_load) begin
            if (head_valid & ~body_empty) begin
                head_opcode  <= body_opcode[body_read];
                head_core    <= body_core[body_read];
                head_address <= body_address[body_read];
                head_payload <= body_payload[body_read];
            end else begin
                head_opcode  <= pin_req_opcode;
                head_core    <= pin_req_core;
                head_address <= pin_req_address;
                head_payload <= pin_payload;
            end
        end
    end

    // Body entries
    // An entry also loads when the pin request passes straight to the head.
    // The body is empty then, so the entry is free and nothing reads it.
    genvar entry;
    generate
        for (entry = 0; entry < BODY_DEPTH; entry = entry + 1) begin : g_body
            wire entry_clock;

            tif_clock_gate u_gate (
                .clock       (clk),
                .enable      (pin_req_valid & head_valid & (body_write == entry)),
                .test_enable (test_enable),
                .gated_clock (entry_clock)
            );

            always @(posedge entry_clock) begin
                body_opcode[entry]  <= pin_req_opcode;
                body_core[entry]    <= pin_req_core;
                body_address[entry] <= pin_req_address;
                body_payload[entry] <= pin_payload;
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            body_read  <= 3'd0;
            body_write <= 3'd0;
            body_count <= 3'd0;
        end else begin
            if (body_pop) begin
                body_read <= (body_read == BODY_DEPTH - 1) ? 3'd0 : body_read + 3'd1;
            end
            if (body_push) begin
                body_write <= (body_write == BODY_DEPTH - 1) ? 3'd0 : body_write + 3'd1;
            end
            if (body_push & ~body_pop) begin
                body_count <= body_count + 3'd1;
            end else if (body_pop & ~body_push) begin
                body_count <= body_count - 3'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Request credits
    // ------------------------------------------------------------------------

    // The count starts at the full eight, which are released only once the
    // table walk has ended.
    reg  [3:0] req_credit_owed;
    wire       req_credit_send;

    assign req_credit_send = walk_done & (req_credit_owed != 4'd0);

    always @(posedge clk) begin
        if (reset) begin
            req_credit_owed <= 4'd8;
            mesh_req_credit <= 1'b0;
        end else begin
            req_credit_owed <= req_credit_owed + {3'd0, pop} - {3'd0, req_credit_send};
            mesh_req_credit <= req_credit_send;
        end
    end

    // ------------------------------------------------------------------------
    // Acknowledgments
    // ------------------------------------------------------------------------

    // Acknowledgments leave at the rate they arrive and are always accepted,
    // so they go to the tracker straight from the pin register.
    assign ack_valid = pin_ack_valid & (pin_ack_opcode == OP_INV_ACK);
    assign ack_core  = pin_ack_core;
    assign ack_tag   = pin_ack_tag;

    reg  [3:0] ack_credit_owed;
    wire       ack_credit_send;

    assign ack_credit_send = (ack_credit_owed != 4'd0);

    always @(posedge clk) begin
        if (reset) begin
            ack_credit_owed <= 4'd8;
            mesh_ack_credit <= 1'b0;
        end else begin
            ack_credit_owed <= ack_credit_owed + {3'd0, pin_ack_valid} - {3'd0, ack_credit_send};
            mesh_ack_credit <= ack_credit_send;
        end
    end

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------

    reg        filter_enable;
    reg [1:0]  die_id;
    reg [3:0]  present;
    reg        error_flag;

    wire        cfg_execute;
    wire        cfg_write;
    wire        address_known;
    wire        address_writable;
    wire        cfg_error;
    reg  [20:0] read_value;
    reg  [20:0] cfg_rsp_value;

    assign cfg_execute      = out_valid & out_cfg & cfg_free;
    assign cfg_write        = (out_opcode == OP_CFG_WRITE);
    assign address_writable = (out_address == ADDR_CTRL) | (out_address == ADDR_DIE_ID) |
                              (out_address == ADDR_PRESENT);
    assign address_known    = address_writable | (out_address == ADDR_STATUS) |
                              (out_address == ADDR_ERROR);
    assign cfg_error        = cfg_write ? ~address_writable : ~address_known;

    always @* begin
        case (out_address)
            ADDR_CTRL:    read_value = {20'd0, filter_enable};
            ADDR_DIE_ID:  read_value = {19'd0, die_id};
            ADDR_PRESENT: read_value = {17'd0, present};
            ADDR_STATUS:  read_value = {inflight_used, tracker_used, peer_up, 3'd0, walk_done};
            ADDR_ERROR:   read_value = {20'd0, error_flag};
            default:      read_value = 21'd0;
        endcase
    end

    // Register writes
    always @(posedge clk) begin
        if (reset) begin
            filter_enable <= 1'b0;
            die_id        <= 2'd0;
            present       <= 4'd0;
        end else if (cfg_execute & cfg_write) begin
            if (out_address == ADDR_CTRL) begin
                filter_enable <= write_value[0];
            end
            if (out_address == ADDR_DIE_ID) begin
                die_id <= write_value[1:0];
            end
            if (out_address == ADDR_PRESENT) begin
                present <= write_value;
            end
        end
    end

    // An error that arrives with the read is kept for the next one
    always @(posedge clk) begin
        if (reset) begin
            error_flag <= 1'b0;
        end else begin
            error_flag <= error_event | (error_flag &
                          ~(cfg_execute & ~cfg_write & (out_address == ADDR_ERROR)));
        end
    end

    // Response register
    always @(posedge clk) begin
        if (reset) begin
            cfg_rsp_valid <= 1'b0;
        end else if (cfg_execute) begin
            cfg_rsp_valid <= 1'b1;
        end else if (cfg_rsp_ready) begin
            cfg_rsp_valid <= 1'b0;
        end
    end

    wire cfg_rsp_clock;

    tif_clock_gate u_cfg_rsp_gate (
        .clock       (clk),
        .enable      (cfg_execute),
        .test_enable (test_enable),
        .gated_clock (cfg_rsp_clock)
    );

    always @(posedge cfg_rsp_clock) begin
        cfg_rsp_core    <= out_core;
        cfg_rsp_status  <= cfg_error;
        cfg_rsp_address <= out_address;
        cfg_rsp_value   <= (cfg_write | cfg_error) ? 21'd0 : read_value;
    end

    // Register bits above 20 always read as zero
    assign cfg_rsp_data      = {11'd0, cfg_rsp_value};

    assign cfg_filter_enable = filter_enable;
    assign cfg_die_id        = die_id;
    assign cfg_present       = present & ~(4'b0001 << die_id);

endmodule
