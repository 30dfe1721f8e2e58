// ============================================================================
// tif_clock_mux.v  Clock tree root multiplexer
// ============================================================================

module tif_clock_mux (
    input  wire clock_0,
    input  wire clock_1,
    input  wire select,
    output wire clock_out
);

    // Written as a plain multiplexer, which synthesis maps to one cell, so
    // that the simulator needs no cell model. The select is static in every
    // mode, so the mux needs no glitch-free switching.
    assign clock_out = select ? clock_1 : clock_0;

endmodule
