// ============================================================================
// tif_sync.v  Two-stage synchronizer
// ============================================================================

module tif_sync #(
    parameter             WIDTH       = 1,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire             clock,
    input  wire             reset,
    input  wire [WIDTH-1:0] data_in,
    output reg  [WIDTH-1:0] data_out
);

    reg [WIDTH-1:0] first_stage;

    always @(posedge clock) begin
        if (reset) begin
            first_stage <= RESET_VALUE;
            data_out    <= RESET_VALUE;
        end else begin
            first_stage <= data_in;
            data_out    <= first_stage;
        end
    end

endmodule
