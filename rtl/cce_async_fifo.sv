// ============================================================================
// cce_async_fifo.sv - clock-crossing FIFO with Gray-coded pointers
// ============================================================================

module cce_async_fifo #(
    parameter int WIDTH     = 17,
    parameter int ADDR_BITS = 3
) (
    input  logic             write_clk,
    input  logic             write_reset,
    input  logic             write_valid,
    input  logic [WIDTH-1:0] write_data,
    output logic             write_ready,

    input  logic             read_clk,
    input  logic             read_reset,
    output logic             read_valid,
    output logic [WIDTH-1:0] read_data,
    input  logic             read_ready
);

    localparam int DEPTH = 2 ** ADDR_BITS;

    logic [WIDTH-1:0]   memory [DEPTH];
    logic [ADDR_BITS:0] write_binary;
    logic [ADDR_BITS:0] write_binary_next;
    logic [ADDR_BITS:0] write_gray;
    logic [ADDR_BITS:0] write_gray_synced;
    logic [ADDR_BITS:0] read_binary;
    logic [ADDR_BITS:0] read_binary_next;
    logic [ADDR_BITS:0] read_gray;
    logic [ADDR_BITS:0] read_gray_synced;
    logic               read_reset_q;
    logic               read_reset_seen;
    logic               full;
    logic               push;
    logic               empty;
    logic               load;

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    assign full = write_gray == {~read_gray_synced[ADDR_BITS:ADDR_BITS-1],
                                 read_gray_synced[ADDR_BITS-2:0]};

    assign write_ready       = !write_reset && !full;
    assign push              = write_valid && write_ready;
    assign write_binary_next = write_binary + 1'b1;

    // The pointer returns to zero only once the read side is known to be in
    // reset, so the read side never acts on a pointer caught mid-jump.
    always_ff @(posedge write_clk) begin
        if (write_reset && read_reset_seen) begin
            write_binary <= '0;
            write_gray   <= '0;
        end else if (push) begin
            write_binary <= write_binary_next;
            write_gray   <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    always_ff @(posedge write_clk) begin
        if (push) begin
            memory[write_binary[ADDR_BITS-1:0]] <= write_data;
        end
    end

    cce_sync #(
        .WIDTH (ADDR_BITS + 1)
    ) u_read_pointer_sync (
        .clk (write_clk),
        .d   (read_gray),
        .q   (read_gray_synced)
    );

    cce_sync #(
        .WIDTH (1)
    ) u_read_reset_sync (
        .clk (write_clk),
        .d   (read_reset_q),
        .q   (read_reset_seen)
    );

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    assign empty            = read_gray == write_gray_synced;
    assign load             = !empty && (!read_valid || read_ready);
    assign read_binary_next = read_binary + 1'b1;

    // Registered so that the crossing starts at a flip-flop
    always_ff @(posedge read_clk) begin
        read_reset_q <= read_reset;
    end

    always_ff @(posedge read_clk) begin
        if (read_reset) begin
            read_binary <= '0;
            read_gray   <= '0;
            read_valid  <= 1'b0;
        end else if (load) begin
            read_binary <= read_binary_next;
            read_gray   <= read_binary_next ^ (read_binary_next >> 1);
            read_valid  <= 1'b1;
        end else if (read_ready) begin
            read_valid  <= 1'b0;
        end
    end

    // Output register
    always_ff @(posedge read_clk) begin
        if (load) begin
            read_data <= memory[read_binary[ADDR_BITS-1:0]];
        end
    end

    cce_sync #(
        .WIDTH (ADDR_BITS + 1)
    ) u_write_pointer_sync (
        .clk (read_clk),
        .d   (write_gray),
        .q   (write_gray_synced)
    );

endmodule
