// ============================================================================
// tif_reset_sync.v  Reset synchronizer, asynchronous assertion
// ============================================================================

module tif_reset_sync (
    input  wire clock,
    input  wire reset_n_in,
    input  wire scan_mode,
    output wire reset_out
);

    reg [1:0] stages;

    // These are the only flops of the block with an asynchronous reset.
    always @(posedge clock or negedge reset_n_in) begin
        if (!reset_n_in) begin
            stages <= 2'b11;
        end else begin
            stages <= {stages[0], 1'b0};
        end
    end

    // In scan mode the reset comes straight from the pin, because the
    // synchronizer flops have no scan equivalent and cannot be controlled.
    assign reset_out = scan_mode ? ~reset_n_in : stages[1];

endmodule
