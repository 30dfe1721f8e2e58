// ============================================================================
// clock_gate_cell.v  Formal model of the kit clock gate cell
// ============================================================================

// The latch is transparent while CLK is low, so at a rising edge it holds
// ENA | SE as settled in the cycle that ends there. formalff -declockgate
// turns every flop behind GCLK into a flop on CLK enabled by that value. This
// is exact for a gate whose enable comes from the CLK domain and meets its
// clock gating setup, which holds for every gate of the design.
module ICGx2_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latch;

    always @(*) begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
