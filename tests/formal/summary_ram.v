// ============================================================================
// summary_ram.v  Summary macro with free read data
// ============================================================================

// The slot proofs never depend on the words, so every read returns any value.
module fakeram7_256x32 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [7:0]  addr_in,
    input  wire [31:0] wd_in,
    output wire [31:0] rd_out
);

    (* anyseq *) reg [31:0] read_any;

    assign rd_out = read_any;

endmodule
