// ============================================================================
// fakeram_256x64.v  Simulation model of the fakeram_256x64 macro
// ============================================================================

module fakeram_256x64 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    parameter BITS       = 64;
    parameter WORD_DEPTH = 256;
    parameter ADDR_WIDTH = 8;

    // 0 holds rd_out while ce_in is low. 1 drives it unknown after an idle
    // cycle or a write, as a production macro may, and 2 also after a read.
    parameter READ_UNKNOWN = 0;

    output reg  [BITS-1:0]       rd_out;
    input  wire [ADDR_WIDTH-1:0] addr_in;
    input  wire                  we_in;
    input  wire [BITS-1:0]       wd_in;
    input  wire                  clk;
    input  wire                  ce_in;

    reg [BITS-1:0] mem [0:WORD_DEPTH-1];

    // A write replaces the word and returns the old contents, as a read
    // would. Read data holds while ce_in is low.
    always @(posedge clk) begin
        if (ce_in) begin
            if (READ_UNKNOWN == 2 || (READ_UNKNOWN == 1 && we_in)) begin
                rd_out <= {BITS{1'bx}};
            end else begin
                rd_out <= mem[addr_in];
            end
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
        end else if (READ_UNKNOWN != 0) begin
            rd_out <= {BITS{1'bx}};
        end
    end

endmodule
