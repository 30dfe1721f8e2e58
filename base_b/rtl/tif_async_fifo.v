// ============================================================================
// tif_async_fifo.v  Gray-pointer asynchronous FIFO
// ============================================================================

module tif_async_fifo #(
    parameter WIDTH      = 8,
    parameter ADDR_WIDTH = 3
) (
    input  wire                  test_enable,

    input  wire                  write_clock,
    input  wire                  write_reset,
    input  wire                  write_push,
    input  wire [WIDTH-1:0]      write_data,
    output reg                   write_full,
    output wire [ADDR_WIDTH:0]   write_count,

    input  wire                  read_clock,
    input  wire                  read_reset,
    input  wire                  read_pop,
    output reg                   read_valid,
    output reg  [WIDTH-1:0]      read_data
);

    localparam DEPTH = 1 << ADDR_WIDTH;

    // Each word is written from its own gated block
    /* verilator lint_off MULTIDRIVEN */
    reg  [WIDTH-1:0]    memory [0:DEPTH-1];
    /* verilator lint_on MULTIDRIVEN */

    reg  [ADDR_WIDTH:0] write_binary;
    reg  [ADDR_WIDTH:0] write_gray;
    wire [ADDR_WIDTH:0] write_binary_next;
    wire [ADDR_WIDTH:0] read_gray_synced;
    reg  [ADDR_WIDTH:0] read_binary_synced;
    wire                write_accept;
    wire                full_after_push;
    wire                full_after_hold;

    reg  [ADDR_WIDTH:0] read_binary;
    reg  [ADDR_WIDTH:0] read_gray;
    wire [ADDR_WIDTH:0] read_binary_next;
    wire [ADDR_WIDTH:0] write_gray_synced;
    wire                read_load;
    integer             i;

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    assign write_binary_next = write_binary + 1'b1;
    assign write_accept      = write_push & ~write_full;

    // One gate per word
    genvar word;
    generate
        for (word = 0; word < DEPTH; word = word + 1) begin : gen_word
            wire [ADDR_WIDTH-1:0] index      = word;
            wire                  word_push  = write_accept & (write_binary[ADDR_WIDTH-1:0] == index);
            wire                  word_clock;

            tif_clock_gate u_word_gate (
                .clock       (write_clock),
                .enable      (word_push),
                .test_enable (test_enable),
                .gated_clock (word_clock)
            );

            always @(posedge word_clock) begin
                memory[word] <= write_data;
            end
        end
    endgenerate

    always @(posedge write_clock) begin
        if (write_reset) begin
            write_binary <= {(ADDR_WIDTH+1){1'b0}};
            write_gray   <= {(ADDR_WIDTH+1){1'b0}};
        end else if (write_accept) begin
            write_binary <= write_binary_next;
            write_gray   <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    // The pointer synchronizers take no reset, so that their first stages
    // see nothing but the other domain's pointer. Both pointers are held at
    // zero for the whole link reset, which flushes the stages.
    tif_sync #(
        .WIDTH (ADDR_WIDTH+1)
    ) u_read_pointer_sync (
        .clock    (write_clock),
        .reset    (1'b0),
        .data_in  (read_gray),
        .data_out (read_gray_synced)
    );

    // Gray to binary
    always @* begin
        read_binary_synced[ADDR_WIDTH] = read_gray_synced[ADDR_WIDTH];
        for (i = ADDR_WIDTH - 1; i >= 0; i = i - 1) begin
            read_binary_synced[i] = read_binary_synced[i+1] ^ read_gray_synced[i];
        end
    end

    assign write_count     = write_binary - read_binary_synced;
    assign full_after_push = (write_binary_next - read_binary_synced) == {1'b1, {ADDR_WIDTH{1'b0}}};
    assign full_after_hold = (write_binary - read_binary_synced) == {1'b1, {ADDR_WIDTH{1'b0}}};

    // Full is registered for the writer's timing. It is taken against the
    // read pointer of this cycle, which can only lag, so it may stay high
    // one cycle too long but never drops early. Both outcomes are compared
    // ahead of the late push, which only selects.
    always @(posedge write_clock) begin
        if (write_reset) begin
            write_full <= 1'b0;
        end else begin
            write_full <= write_accept ? full_after_push : full_after_hold;
        end
    end

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    assign read_binary_next = read_binary + 1'b1;

    tif_sync #(
        .WIDTH (ADDR_WIDTH+1)
    ) u_write_pointer_sync (
        .clock    (read_clock),
        .reset    (1'b0),
        .data_in  (write_gray),
        .data_out (write_gray_synced)
    );

    // The output register is refilled in the cycle it is popped, so one
    // word can leave every cycle.
    assign read_load = (read_gray != write_gray_synced) & (~read_valid | read_pop);

    always @(posedge read_clock) begin
        if (read_reset) begin
            read_binary <= {(ADDR_WIDTH+1){1'b0}};
            read_gray   <= {(ADDR_WIDTH+1){1'b0}};
        end else if (read_load) begin
            read_binary <= read_binary_next;
            read_gray   <= read_binary_next ^ (read_binary_next >> 1);
        end
    end

    always @(posedge read_clock) begin
        if (read_reset) begin
            read_valid <= 1'b0;
        end else if (read_load) begin
            read_valid <= 1'b1;
        end else if (read_pop) begin
            read_valid <= 1'b0;
        end
    end

    wire read_data_clock;

    tif_clock_gate u_read_data_gate (
        .clock       (read_clock),
        .enable      (read_load),
        .test_enable (test_enable),
        .gated_clock (read_data_clock)
    );

    always @(posedge read_data_clock) begin
        read_data <= memory[read_binary[ADDR_WIDTH-1:0]];
    end

endmodule
