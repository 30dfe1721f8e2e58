// ============================================================================
// tif_reset_sync.v  Reset synchronizer with clocked output
// ============================================================================

module tif_reset_sync (
    input  wire clock,
    input  wire reset_n_in,
    input  wire scan_mode,
    output wire reset_out
);

    reg [1:0] stages;
    reg [1:0] clocked;

    // These are the only flops of the block with an asynchronous reset. They
    // hold an assertion that comes while the clock is stopped.
    always @(posedge clock or negedge reset_n_in) begin
        if (!reset_n_in) begin
            stages <= 2'b11;
        end else begin
            stages <= {stages[0], 1'b0};
        end
    end

    // Every register takes its reset as data, and some take another
    // domain's reset into state that their own reset keeps. The output
    // therefore changes only at an edge of this clock, two edges after the
    // asynchronous assertion, so that no register sees it a cycle apart
    // from another.
    always @(posedge clock) begin
        clocked <= {clocked[0], stages[1]};
    end

    // In scan mode the reset comes straight from the pin, because the
    // synchronizer flops have no scan equivalent and cannot be controlled.
    assign reset_out = scan_mode ? ~reset_n_in : clocked[1];

endmodule
