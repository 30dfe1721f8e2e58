// ============================================================================
// tif_reset_sync.v  Reset synchronizer
// ============================================================================

module tif_reset_sync (
    input  wire clock,
    input  wire reset_n_in,
    input  wire scan_mode,
    output wire reset_out
);

    reg [1:0] stages;

    // Both edges of the reset pass two flops of this clock, so the output
    // changes only at an edge of the clock of every register it reaches,
    // some of which hold state that only the other reset clears. Every
    // register resets synchronously, so the clocks run during a reset.
    always @(posedge clock) begin
        stages <= {stages[0], ~reset_n_in};
    end

    // In scan mode the reset comes straight from the pin, because the
    // synchronizer flops are not on a scan chain and cannot be controlled.
    assign reset_out = scan_mode ? ~reset_n_in : stages[1];

endmodule
