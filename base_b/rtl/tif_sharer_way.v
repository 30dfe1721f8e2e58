// ============================================================================
// tif_sharer_way.v  One way of the sharer table
// ============================================================================

module tif_sharer_way (
    input  wire        clk,
    input  wire        reset,
    input  wire        test_enable,

    // Lookup read, IN stage
    input  wire        read_enable,
    input  wire [7:0]  read_set,
    input  wire [31:0] lookup_key,
    input  wire [10:0] lookup_bucket,
    input  wire        lookup_victim,
    input  wire        forward_tag,
    input  wire        forward_vector,

    // Table write, loaded at the end of TGT
    input  wire        write_tag_enable,
    input  wire        write_vector_enable,
    input  wire [7:0]  write_set,
    input  wire [33:0] write_tag,
    input  wire [63:0] write_vector,

    // Read result, RD stage
    output wire        hit,
    output wire        entry_valid,
    output wire        entry_locked,
    output wire        same_bucket,
    output wire [63:0] hit_vector,
    output wire [63:0] victim_vector,
    output wire [31:0] victim_key
);

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    reg  [31:0] key_q;
    reg  [10:0] bucket_q;
    reg         victim_q;
    reg         forward_tag_q;
    reg         forward_vector_q;

    reg         write_tag_q;
    reg         write_vector_q;
    reg  [7:0]  write_set_q;
    reg  [33:0] write_tag_data_q;
    reg  [63:0] write_vector_data_q;

    // The key and bucket load in every cycle without a gate, because only the
    // cycle after a read compares them. The read enable ends the block's
    // latest path and is too late for a clock gate.
    always @(posedge clk) begin
        key_q    <= lookup_key;
        bucket_q <= lookup_bucket;
    end

    always @(posedge clk) begin
        if (reset) begin
            victim_q         <= 1'b0;
            forward_tag_q    <= 1'b0;
            forward_vector_q <= 1'b0;
            write_tag_q      <= 1'b0;
            write_vector_q   <= 1'b0;
        end else begin
            victim_q         <= read_enable & lookup_victim;
            forward_tag_q    <= read_enable & forward_tag;
            forward_vector_q <= read_enable & forward_vector;
            write_tag_q      <= write_tag_enable;
            write_vector_q   <= write_vector_enable;
        end
    end

    // The write registers load in every cycle as well. The macro and the
    // forward read them only in the cycle after their enable, and the write
    // enables come too late in TGT for a clock gate.
    always @(posedge clk) begin
        write_set_q         <= write_set;
        write_tag_data_q    <= write_tag;
        write_vector_data_q <= write_vector;
    end

    // ------------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------------

    wire [33:0] tag_read;
    wire [63:0] vector_read;

    // Reads and writes never share a cycle, so the registered write enable
    // alone steers the address.
    tif_sram_256x34 u_tag_ram (
        .clk        (clk),
        .enable     (read_enable | write_tag_q),
        .write      (write_tag_q),
        .address    (write_tag_q ? write_set_q : read_set),
        .write_data (write_tag_data_q),
        .read_data  (tag_read)
    );

    tif_sram_256x64 u_vec_ram (
        .clk        (clk),
        .enable     (read_enable | write_vector_q),
        .write      (write_vector_q),
        .address    (write_vector_q ? write_set_q : read_set),
        .write_data (write_vector_data_q),
        .read_data  (vector_read)
    );

    // ------------------------------------------------------------------------
    // Pending write forward
    // ------------------------------------------------------------------------

    // The write in this cycle belongs to the lookup one slot ahead, which
    // read the set before it was modified.
    wire [33:0] tag_word    = forward_tag_q    ? write_tag_data_q    : tag_read;
    wire [63:0] vector_word = forward_vector_q ? write_vector_data_q : vector_read;

    // ------------------------------------------------------------------------
    // Compare and gating
    // ------------------------------------------------------------------------

    wire [31:0] stored_key = tag_word[31:0];
    wire [10:0] stored_bucket = stored_key[10:0] ^ stored_key[21:11] ^ {1'b0, stored_key[31:22]};

    assign entry_valid   = tag_word[32];
    assign entry_locked  = tag_word[33];
    assign hit           = entry_valid & (stored_key == key_q);
    assign same_bucket   = entry_valid & (stored_bucket == bucket_q);
    assign hit_vector    = vector_word & {64{hit}};
    assign victim_vector = vector_word & {64{victim_q}};
    assign victim_key    = stored_key & {32{victim_q}};

endmodule
