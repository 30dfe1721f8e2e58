// ============================================================================
// tif_clock_gate.v  Latch-based clock gate
// ============================================================================

module tif_clock_gate (
    input  wire clock_in,
    input  wire enable,
    input  wire test_enable,
    output wire clock_out
);

    reg enable_latched;

    // Described as a low-transparent latch and an AND rather than the kit's
    // gate cell, so that the simulator needs no cell model. The latch holds
    // the enable through the high phase, so the output cannot glitch.
    /* verilator lint_off LATCH */
    always @* begin
        if (!clock_in) begin
            enable_latched = enable | test_enable;
        end
    end
    /* verilator lint_on LATCH */

    assign clock_out = clock_in & enable_latched;

endmodule
