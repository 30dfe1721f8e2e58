// ============================================================================
// tif_mesh_egress.v  Mesh invalidate and response ports
// ============================================================================

module tif_mesh_egress (
    input  wire        clk,
    input  wire        reset,
    input  wire        test_enable,

    // Mesh ports
    output reg         mesh_inv_valid,
    output wire [95:0] mesh_inv_data,
    input  wire        mesh_inv_credit,
    output reg         mesh_rsp_valid,
    output wire [95:0] mesh_rsp_data,
    input  wire        mesh_rsp_credit,

    // Invalidations from the tracker
    input  wire        inv_valid,
    output wire        inv_ready,
    input  wire [5:0]  inv_core,
    input  wire [7:0]  inv_tag,
    input  wire [31:0] inv_key,

    // Fill grants
    input  wire        grant_valid,
    output wire        grant_ready,
    input  wire [5:0]  grant_core,
    input  wire [31:0] grant_key,
    input  wire        grant_status,

    // Sync completions
    input  wire        sdone_valid,
    output wire        sdone_ready,
    input  wire [5:0]  sdone_core,
    input  wire        sdone_status,

    // Configuration responses
    input  wire        cfg_rsp_valid,
    output wire        cfg_rsp_ready,
    input  wire [5:0]  cfg_rsp_core,
    input  wire        cfg_rsp_status,
    input  wire [7:0]  cfg_rsp_address,
    input  wire [31:0] cfg_rsp_data
);

    // ------------------------------------------------------------------------
    // Credit counters
    // ------------------------------------------------------------------------

    reg        pin_inv_credit;
    reg        pin_rsp_credit;
    reg  [3:0] inv_credits;
    reg  [3:0] rsp_credits;
    wire       inv_send;
    wire       rsp_send;

    // The mesh stop may return a credit in the first cycle after rst_core_n
    // ends, while the synchronized reset still holds the counters. So the
    // credit pin registers take no reset, and a counter in reset still loads
    // the credit that arrives.
    always @(posedge clk) begin
        pin_inv_credit <= mesh_inv_credit;
        pin_rsp_credit <= mesh_rsp_credit;
    end

    always @(posedge clk) begin
        if (reset) begin
            inv_credits <= {3'd0, pin_inv_credit};
            rsp_credits <= {3'd0, pin_rsp_credit};
        end else begin
            inv_credits <= inv_credits + {3'd0, pin_inv_credit} - {3'd0, inv_send};
            rsp_credits <= rsp_credits + {3'd0, pin_rsp_credit} - {3'd0, rsp_send};
        end
    end

    // ------------------------------------------------------------------------
    // Invalidate port
    // ------------------------------------------------------------------------

    reg [5:0]  inv_core_q;
    reg [7:0]  inv_tag_q;
    reg [31:0] inv_key_q;

    // Ready comes from the credit count alone, because the tracker's valid
    // arrives late in the cycle.
    assign inv_ready = (inv_credits != 4'd0);
    assign inv_send  = inv_valid & inv_ready;

    always @(posedge clk) begin
        if (reset) begin
            mesh_inv_valid <= 1'b0;
        end else begin
            mesh_inv_valid <= inv_send;
        end
    end

    wire inv_clock;

    tif_clock_gate u_inv_gate (
        .clock       (clk),
        .enable      (inv_send),
        .test_enable (test_enable),
        .gated_clock (inv_clock)
    );

    always @(posedge inv_clock) begin
        inv_core_q <= inv_core;
        inv_tag_q  <= inv_tag;
        inv_key_q  <= inv_key;
    end

    // Opcode 9 (INV) while valid
    assign mesh_inv_data = {mesh_inv_valid, 2'b00, mesh_inv_valid, inv_core_q,
                            6'd0, inv_tag_q, 8'd0, inv_key_q, 32'd0};

    // ------------------------------------------------------------------------
    // Response arbitration
    // ------------------------------------------------------------------------

    // Round robin over grant (0), sync done (1) and configuration (2)
    reg  [1:0] rsp_last;
    wire       rsp_credit_held;
    wire       pick_grant;
    wire       pick_sdone;
    wire       pick_cfg;

    assign rsp_credit_held = (rsp_credits != 4'd0);

    assign pick_grant = grant_valid &
                        ((rsp_last == 2'd2) |
                         ((rsp_last == 2'd0) & ~sdone_valid & ~cfg_rsp_valid) |
                         ((rsp_last == 2'd1) & ~cfg_rsp_valid));
    assign pick_sdone = sdone_valid &
                        ((rsp_last == 2'd0) |
                         ((rsp_last == 2'd1) & ~cfg_rsp_valid & ~grant_valid) |
                         ((rsp_last == 2'd2) & ~grant_valid));
    assign pick_cfg   = cfg_rsp_valid & ~pick_grant & ~pick_sdone;

    assign grant_ready   = rsp_credit_held & pick_grant;
    assign sdone_ready   = rsp_credit_held & pick_sdone;
    assign cfg_rsp_ready = rsp_credit_held & pick_cfg;
    assign rsp_send      = rsp_credit_held & (grant_valid | sdone_valid | cfg_rsp_valid);

    always @(posedge clk) begin
        if (reset) begin
            rsp_last <= 2'd2;
        end else if (rsp_send) begin
            rsp_last <= pick_grant ? 2'd0 : (pick_sdone ? 2'd1 : 2'd2);
        end
    end

    // ------------------------------------------------------------------------
    // Response port
    // ------------------------------------------------------------------------

    reg [1:0]  rsp_opcode_low;
    reg [5:0]  rsp_core_q;
    reg        rsp_status_q;
    reg [7:0]  rsp_address_q;
    reg [31:0] rsp_key_q;
    reg [31:0] rsp_data_q;

    // The opcode is reset so that it never reads as unknown
    always @(posedge clk) begin
        if (reset) begin
            mesh_rsp_valid <= 1'b0;
            rsp_opcode_low <= 2'b00;
        end else begin
            mesh_rsp_valid <= rsp_send;
            if (rsp_send) begin
                rsp_opcode_low <= {pick_cfg, pick_sdone};
            end
        end
    end

    wire rsp_clock;

    tif_clock_gate u_rsp_gate (
        .clock       (clk),
        .enable      (rsp_send),
        .test_enable (test_enable),
        .gated_clock (rsp_clock)
    );

    // Unused fields go out as zero
    always @(posedge rsp_clock) begin
        rsp_core_q     <= pick_grant ? grant_core : (pick_sdone ? sdone_core : cfg_rsp_core);
        rsp_status_q   <= pick_grant ? grant_status : (pick_sdone ? sdone_status : cfg_rsp_status);
        rsp_address_q  <= pick_cfg ? cfg_rsp_address : 8'd0;
        rsp_key_q      <= pick_grant ? grant_key : 32'd0;
        rsp_data_q     <= pick_cfg ? cfg_rsp_data : 32'd0;
    end

    // Opcodes 12 (FILL_GRANT), 13 (SYNC_DONE) and 14 (CFG_RSP) while valid
    assign mesh_rsp_data = {mesh_rsp_valid, mesh_rsp_valid, rsp_opcode_low, rsp_core_q,
                            1'b0, rsp_status_q, 4'd0, 8'd0, rsp_address_q,
                            rsp_key_q, rsp_data_q};

endmodule
