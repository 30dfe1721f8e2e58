// ============================================================================
// tif_tracker_queue.v  Entry index queue with registered head
// ============================================================================

module tif_tracker_queue #(
    parameter DEPTH = 32,
    parameter WIDTH = 5
) (
    input  wire             clk,
    input  wire             reset,

    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,

    output wire             head_valid,
    output wire [WIDTH-1:0] head_data
);

    // Slot 0 is the head. Occupancy is a thermometer code from slot 0 up, and
    // a pop shifts every slot down by one.
    reg  [DEPTH-1:0]       occupied;
    wire [DEPTH*WIDTH-1:0] slot;

    // The first free slot is written whether or not push is set, so that
    // a late push reaches only the occupancy bits.
    wire [DEPTH-1:0] occupied_shifted = pop ? {1'b0, occupied[DEPTH-1:1]} : occupied;
    wire [DEPTH-1:0] write_select     = occupied_shifted ^ {occupied_shifted[DEPTH-2:0], 1'b1};

    always @(posedge clk) begin
        if (reset) begin
            occupied <= {DEPTH{1'b0}};
        end else begin
            occupied <= occupied_shifted | (push ? write_select : {DEPTH{1'b0}});
        end
    end

    genvar position;
    generate
        for (position = 0; position < DEPTH; position = position + 1) begin : g_slot
            reg  [WIDTH-1:0] data;
            wire [WIDTH-1:0] above;

            if (position == DEPTH - 1) begin : g_top
                assign above = data;
            end else begin : g_inner
                assign above = slot[(position+1)*WIDTH +: WIDTH];
            end

            always @(posedge clk) begin
                if (write_select[position]) begin
                    data <= push_data;
                end else if (pop) begin
                    data <= above;
                end
            end

            assign slot[position*WIDTH +: WIDTH] = data;
        end
    endgenerate

    assign head_valid = occupied[0];
    assign head_data  = slot[WIDTH-1:0];

endmodule
