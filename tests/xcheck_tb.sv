// ============================================================================
// xcheck_tb.sv  Control outputs known after reset
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

    localparam real CORE_HALF   = 0.44445;
    localparam real D2D_HALF    = 0.5;
    localparam int  RESET_D2D   = 40;
    localparam int  IDLE_CORE   = 800;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    logic clk_core   = 1'b0;
    logic clk_d2d    = 1'b0;
    logic rst_core_n = 1'b0;
    logic rst_d2d_n  = 1'b0;

    wire          mesh_req_credit;
    wire          mesh_ack_credit;
    wire          mesh_inv_valid;
    wire  [95:0]  mesh_inv_data;
    wire          mesh_rsp_valid;
    wire  [95:0]  mesh_rsp_data;
    wire  [1:0]   d2d_rx_credit;
    wire          d2d_tx_valid;
    wire  [127:0] d2d_tx_data;

    // Every input is idle: no message arrives and no credit is returned.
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
        .clk_core        (clk_core),
        .rst_core_n      (rst_core_n),
        .clk_d2d         (clk_d2d),
        .rst_d2d_n       (rst_d2d_n),
        .scan_clk        (1'b0),
        .scan_mode       (1'b0),
        .scan_en         (1'b0),
        .scan_in         ('0),
        .scan_out        ()
    );

    always #(CORE_HALF) clk_core = ~clk_core;
    always #(D2D_HALF)  clk_d2d  = ~clk_d2d;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // Each output is sampled between the edges of its own clock, from the
    // release of both resets to the end of the run.
    logic checking = 1'b0;
    int   unknowns = 0;

    task automatic report(input string name, input string value);
        if (unknowns < 8) begin
            $display("%0.3f ns: %s is %s", $realtime, name, value);
        end
        unknowns++;
    endtask

    always @(negedge clk_core) begin
        if (checking) begin
            if ($isunknown(mesh_req_credit)) report("mesh_req_credit", $sformatf("%b", mesh_req_credit));
            if ($isunknown(mesh_ack_credit)) report("mesh_ack_credit", $sformatf("%b", mesh_ack_credit));
            if ($isunknown(mesh_inv_valid))  report("mesh_inv_valid",  $sformatf("%b", mesh_inv_valid));
            if ($isunknown(mesh_rsp_valid))  report("mesh_rsp_valid",  $sformatf("%b", mesh_rsp_valid));
        end
    end

    always @(negedge clk_d2d) begin
        if (checking) begin
            if ($isunknown(d2d_rx_credit))   report("d2d_rx_credit",   $sformatf("%b", d2d_rx_credit));
            if ($isunknown(d2d_tx_valid))    report("d2d_tx_valid",    $sformatf("%b", d2d_tx_valid));
        end
    end

    // Every clock gate's output, from a list built from the netlist
    `include "xcheck_gates.svh"

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    // Both resets are held for longer than the 32 cycles of each clock that
    // either of them needs, and released together.
    initial begin
        repeat (RESET_D2D) @(posedge clk_d2d);
        @(negedge clk_d2d);
        rst_core_n = 1'b1;
        rst_d2d_n  = 1'b1;
        checking   = 1'b1;
        repeat (IDLE_CORE) @(posedge clk_core);
        @(negedge clk_core);

        if (unknowns != 0) begin
            $error("XCHECK FAIL: %0d unknown control outputs or gated clocks after reset", unknowns);
        end else begin
            $display("XCHECK PASS: control outputs and %0d gated clocks known for %0d cycles after reset",
                     GATES, IDLE_CORE);
        end
        $finish;
    end

endmodule
