// ============================================================================
// scan_shift_tb.sv  Shift test through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    // Chain count and lengths, written from the stitched chain order
    `include "scan_chains.svh"

    localparam int PATTERN_BITS = 128;
    localparam real HALF_PERIOD = 5.0;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    logic                 scan_clk = 1'b0;
    logic [CHAINS-1:0]    scan_in  = '0;
    wire  [CHAINS-1:0]    scan_out;

    wire                  mesh_req_credit;
    wire                  mesh_ack_credit;
    wire                  mesh_inv_valid;
    wire  [95:0]          mesh_inv_data;
    wire                  mesh_rsp_valid;
    wire  [95:0]          mesh_rsp_data;
    wire  [1:0]           d2d_rx_credit;
    wire                  d2d_tx_valid;
    wire  [127:0]         d2d_tx_data;

    // Both trees run on scan_clk and every scan flop takes its scan input.
    // The functional clocks stay low and the resets stay released.
    tif dut (
        .mesh_req_valid  (1'b0),
        .mesh_req_data   (96'b0),
        .mesh_req_credit (mesh_req_credit),
        .mesh_ack_valid  (1'b0),
        .mesh_ack_data   (96'b0),
        .mesh_ack_credit (mesh_ack_credit),
        .mesh_inv_valid  (mesh_inv_valid),
        .mesh_inv_data   (mesh_inv_data),
        .mesh_inv_credit (1'b0),
        .mesh_rsp_valid  (mesh_rsp_valid),
        .mesh_rsp_data   (mesh_rsp_data),
        .mesh_rsp_credit (1'b0),
        .d2d_rx_valid    (1'b0),
        .d2d_rx_data     (128'b0),
        .d2d_rx_credit   (d2d_rx_credit),
        .d2d_tx_valid    (d2d_tx_valid),
        .d2d_tx_data     (d2d_tx_data),
        .d2d_tx_credit   (2'b0),
        .clk_core        (1'b0),
        .rst_core_n      (1'b1),
        .clk_d2d         (1'b0),
        .rst_d2d_n       (1'b1),
        .scan_clk        (scan_clk),
        .scan_mode       (1'b1),
        .scan_en         (1'b1),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    always #(HALF_PERIOD) scan_clk = ~scan_clk;

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------

    // Every flop of a chain inverts, so a bit leaves a chain of odd length
    // inverted. The stream starts from an unknown state, and only the bits
    // that have passed the whole chain are compared.
    int longest;
    int errors [CHAINS];
    logic sent [CHAINS][];

    initial begin
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            longest = (LENGTH[chain] > longest) ? LENGTH[chain] : longest;
            errors[chain] = 0;
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            sent[chain] = new[longest + PATTERN_BITS];
            for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
                sent[chain][cycle] = $urandom_range(0, 1);
            end
        end

        for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
            @(negedge scan_clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= LENGTH[chain] && cycle < LENGTH[chain] + PATTERN_BITS) begin
                    if (scan_out[chain] !== (sent[chain][cycle - LENGTH[chain]] ^ LENGTH[chain][0])) begin
                        if (errors[chain] < 4) begin
                            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                                     scan_out[chain], sent[chain][cycle - LENGTH[chain]] ^ LENGTH[chain][0]);
                        end
                        errors[chain]++;
                    end
                end
                scan_in[chain] = sent[chain][cycle];
            end
        end

        // ------------------------------------------------------------------------
        // Result
        // ------------------------------------------------------------------------

        begin
            int failed;
            failed = 0;
            for (int chain = 0; chain < CHAINS; chain++) begin
                $display("chain %2d  length %4d  %s", chain, LENGTH[chain],
                         (errors[chain] == 0) ? "pass" : $sformatf("%0d of %0d bits wrong", errors[chain], PATTERN_BITS));
                if (errors[chain] != 0) begin
                    failed++;
                end
            end
            if (failed != 0) begin
                $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
            end else begin
                $display("SCAN SHIFT PASS: %0d chains", CHAINS);
            end
        end
        $finish;
    end

endmodule
