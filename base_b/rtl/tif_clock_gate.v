// ============================================================================
// tif_clock_gate.v  Integrated clock gate
// ============================================================================

module tif_clock_gate (
    input  wire clock,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clock
);

    // The kit's latch-based gate. The test enable opens it in scan shift, so
    // that every flop behind it shifts.
    ICGx2_ASAP7_75t_R u_cell (
        .CLK  (clock),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gated_clock)
    );

endmodule
