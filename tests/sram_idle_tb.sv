// ============================================================================
// sram_idle_tb.sv  Bench runs with unknown idle read data
// ============================================================================

`timescale 1ns/1ps

module sram_idle_tb;

    // Mode of every macro model, as its READ_UNKNOWN parameter
    parameter int READ_UNKNOWN = 1;

    // ------------------------------------------------------------------------
    // Bench and macros
    // ------------------------------------------------------------------------

    tif_tb bench ();

    defparam bench.dut.u_way0.u_tag_ram.u_macro.READ_UNKNOWN = READ_UNKNOWN;
    defparam bench.dut.u_way1.u_tag_ram.u_macro.READ_UNKNOWN = READ_UNKNOWN;
    defparam bench.dut.u_way2.u_tag_ram.u_macro.READ_UNKNOWN = READ_UNKNOWN;
    defparam bench.dut.u_way3.u_tag_ram.u_macro.READ_UNKNOWN = READ_UNKNOWN;
    defparam bench.dut.u_way0.u_vec_ram.u_macro.READ_UNKNOWN = READ_UNKNOWN;
    defparam bench.dut.u_way1.u_vec_ram.u_macro.READ_UNKNOWN = READ_UNKNOWN;
    defparam bench.dut.u_way2.u_vec_ram.u_macro.READ_UNKNOWN = READ_UNKNOWN;
    defparam bench.dut.u_way3.u_vec_ram.u_macro.READ_UNKNOWN = READ_UNKNOWN;
    defparam bench.dut.u_summary.u_ram.u_macro.READ_UNKNOWN = READ_UNKNOWN;

    // Register probes of the RTL, written from its register list
    `include "registers.svh"

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    // A register bit that was known and turns unknown inside the window took
    // its X from the design. Bits never known are listed apart, because a
    // register that no traffic has loaded starts as X in any mode.
    longint  register_took    [REGISTERS];
    realtime register_first   [REGISTERS];
    bit      register_unknown [REGISTERS];

    function automatic void note_register(input int index, input bit window, input bit unknown,
                                          input bit took);
        if (window && unknown) begin
            register_unknown[index] = 1'b1;
        end
        if (window && took) begin
            if (register_took[index] == 0) begin
                register_first[index] = $realtime;
            end
            register_took[index]++;
        end
    endfunction

    // The window opens when the core reset is released and the table walk
    // has ended, and closes again at the next core reset.
    wire register_window = !bench.dut.reset && bench.dut.walk_done;

    always @(negedge bench.clk_core) begin
        sample_registers(register_window);
    end

    always @(negedge bench.clk_d2d) begin
        sample_registers(register_window);
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    localparam int PORTS = 10;

    localparam string PORT_NAME [PORTS] = '{
        "mesh_req_credit", "mesh_ack_credit", "mesh_inv_valid", "mesh_inv_data",
        "mesh_rsp_valid",  "mesh_rsp_data",   "d2d_rx_credit",  "d2d_tx_valid",
        "d2d_tx_data",     "scan_out"
    };

    longint     port_valid_high [PORTS];
    longint     port_valid_low  [PORTS];
    longint     port_took       [PORTS];
    realtime    port_first      [PORTS];
    bit [127:0] port_seen       [PORTS];

    // A control output counts as its own valid
    function automatic void note_port(input int index, input bit window, input logic [127:0] value,
                                      input logic valid);
        bit [127:0] known = ~(value ^ value);
        if (window && known != '1) begin
            if (port_valid_high[index] + port_valid_low[index] == 0) begin
                port_first[index] = $realtime;
            end
            if (valid === 1'b0) begin
                port_valid_low[index]++;
            end else begin
                port_valid_high[index]++;
            end
            if ((~known & port_seen[index]) != 0) begin
                port_took[index]++;
            end
        end
        port_seen[index] |= known;
    endfunction

    // Each port is sampled between the edges of its own clock, and counted
    // while neither reset acts in that domain.
    wire core_window = !bench.dut.reset && !bench.dut.link_reset;
    wire link_window = !bench.dut.core_reset_d2d && !bench.dut.link_reset_d2d;

    always @(negedge bench.clk_core) begin
        note_port(0, core_window, bench.mesh_req_credit, 1'b1);
        note_port(1, core_window, bench.mesh_ack_credit, 1'b1);
        note_port(2, core_window, bench.mesh_inv_valid,  1'b1);
        note_port(3, core_window, bench.mesh_inv_data,   bench.mesh_inv_valid);
        note_port(4, core_window, bench.mesh_rsp_valid,  1'b1);
        note_port(5, core_window, bench.mesh_rsp_data,   bench.mesh_rsp_valid);
        note_port(9, core_window, bench.scan_out,        1'b1);
    end

    always @(negedge bench.clk_d2d) begin
        note_port(6, link_window, bench.d2d_rx_credit,   1'b1);
        note_port(7, link_window, bench.d2d_tx_valid,    1'b1);
        note_port(8, link_window, bench.d2d_tx_data,     bench.d2d_tx_valid);
    end

    // ------------------------------------------------------------------------
    // Qualified reads
    // ------------------------------------------------------------------------

    // These registers load every cycle, or from a stage that did not read
    // the macros, so they may hold X while idle. Each is masked with the
    // condition under which the design uses it, and must then be known.
    localparam int READS = 9;

    localparam string READ_NAME [READS] = '{
        "u_lookup.tgt_hit/entry_valid/locked/same_bucket/hit_vector while TGT holds no SYNC",
        "u_lookup.tgt_victim_vector on an eviction",
        "u_summary.lookup_mask while TGT holds a filtered TLBI",
        "u_tracker.stage_cores while the stage is valid",
        "u_tracker.stage_clean while the stage holds an RINV",
        "u_tracker.g_entry[*].clean of valid RINV entries",
        "u_tracker.cur_pending/cur_last while an entry issues",
        "u_tracker.u_issue_queue slots while occupied",
        "u_tracker.u_rinv_queue slots while occupied"
    };

    longint read_unknown [READS];

    function automatic void note_read(input int index, input bit unknown);
        if (unknown) begin
            if (read_unknown[index] < 4) begin
                $display("%0.3f ns: X read by the design: %s", $realtime, READ_NAME[index]);
            end
            read_unknown[index]++;
        end
    endfunction

    localparam int SLOT_BITS = 5;
    localparam int SLOTS     = 30;

    function automatic logic [SLOTS*SLOT_BITS-1:0] occupied_slots(input logic [SLOTS*SLOT_BITS-1:0] slot,
                                                                  input logic [SLOTS-1:0] occupied);
        for (int index = 0; index < SLOTS; index++) begin
            occupied_slots[index*SLOT_BITS +: SLOT_BITS] =
                slot[index*SLOT_BITS +: SLOT_BITS] & {SLOT_BITS{occupied[index]}};
        end
    endfunction

    always @(negedge bench.clk_core) begin
        if (register_window) begin
            note_read(0, $isunknown({bench.dut.u_lookup.tgt_hit, bench.dut.u_lookup.tgt_entry_valid,
                                     bench.dut.u_lookup.tgt_locked, bench.dut.u_lookup.tgt_same_bucket,
                                     bench.dut.u_lookup.tgt_hit_vector} &
                                    {80{bench.dut.u_lookup.tgt_valid && !bench.dut.u_lookup.op_sync}}));
            note_read(1, $isunknown(bench.dut.u_lookup.tgt_victim_vector &
                                    {64{bench.dut.u_lookup.fill_evict}}));
            note_read(2, $isunknown(bench.dut.u_summary.lookup_mask &
                                    {4{bench.dut.u_lookup.op_tlbi && bench.dut.u_lookup.tgt_filter}}));
            note_read(3, $isunknown(bench.dut.u_tracker.stage_cores & {64{bench.dut.u_tracker.stage_valid}}));
            note_read(4, $isunknown(bench.dut.u_tracker.stage_clean &
                                    (bench.dut.u_tracker.stage_valid & bench.dut.u_tracker.stage_rinv)));
            note_read(5, $isunknown(bench.dut.u_tracker.clean_vec & bench.dut.u_tracker.valid_vec &
                                    bench.dut.u_tracker.rinv_vec));
            note_read(6, $isunknown({bench.dut.u_tracker.cur_pending, bench.dut.u_tracker.cur_last} &
                                    {65{bench.dut.u_tracker.cur_valid}}));
            note_read(7, $isunknown(occupied_slots(bench.dut.u_tracker.u_issue_queue.slot,
                                                   bench.dut.u_tracker.u_issue_queue.occupied)));
            note_read(8, $isunknown(occupied_slots(bench.dut.u_tracker.u_rinv_queue.slot,
                                                   bench.dut.u_tracker.u_rinv_queue.occupied)));
        end
    end

    // ------------------------------------------------------------------------
    // Report
    // ------------------------------------------------------------------------

    // The bench ends the run with $finish, so the verdict is printed here.
    final begin
        int took;
        int unseen;
        int unknowns;
        int reads;

        took     = 0;
        unseen   = 0;
        unknowns = 0;
        reads    = 0;

        for (int p = 0; p < PORTS; p++) begin
            if (port_valid_high[p] + port_valid_low[p] != 0) begin
                $display("PORT UNKNOWN %s valid high %0d, valid low %0d samples, %0d after known, first at %0.3f ns",
                         PORT_NAME[p], port_valid_high[p], port_valid_low[p], port_took[p], port_first[p]);
                unknowns++;
            end
        end

        for (int r = 0; r < REGISTERS; r++) begin
            if (register_took[r] != 0) begin
                $display("REGISTER TOOK X %s %s %0d samples, first at %0.3f ns",
                         REGISTER_NAME[r], REGISTER_LINE[r], register_took[r], register_first[r]);
                took++;
            end else if (register_unknown[r]) begin
                $display("REGISTER X UNTIL LOADED %s %s", REGISTER_NAME[r], REGISTER_LINE[r]);
                unseen++;
            end
        end

        for (int q = 0; q < READS; q++) begin
            if (read_unknown[q] != 0) begin
                $display("READ UNKNOWN %s: %0d samples", READ_NAME[q], read_unknown[q]);
                reads++;
            end
        end

        $display("SRAM-IDLE READ_UNKNOWN=%0d: %0d of %0d ports unknown after reset, %0d of %0d registers took X, %0d unknown until loaded, %0d of %0d qualified reads unknown",
                 READ_UNKNOWN, unknowns, PORTS, took, REGISTERS, unseen, reads, READS);
        if (unknowns == 0 && took == 0 && reads == 0) begin
            $display("SRAM-IDLE PASS");
        end else begin
            $display("SRAM-IDLE FAIL");
        end
    end

endmodule
