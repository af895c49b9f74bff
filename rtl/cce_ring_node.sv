// ============================================================================
// cce_ring_node.sv - configuration ring node on the ring clock
// ============================================================================

module cce_ring_node #(
    parameter logic [3:0] NODE_ID = 4'd1
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        side_reset,

    input  logic        ring_in_valid,
    input  logic [15:0] ring_in_data,
    output logic        ring_out_valid,
    output logic [15:0] ring_out_data,

    output logic        command_valid,
    output logic [16:0] command_data,
    input  logic        command_ready,

    input  logic        result_valid,
    input  logic [16:0] result_data,
    output logic        result_ready,

    output logic        lost_request,
    input  logic        lost_ack
);

    localparam logic [1:0] OP_READ  = 2'd2;
    localparam logic [1:0] OP_FETCH = 2'd3;

    localparam logic [2:0] SLOT_NONE  = 3'd0;
    localparam logic [2:0] SLOT_READY = 3'd1;
    localparam logic [2:0] SLOT_HIGH  = 3'd2;
    localparam logic [2:0] SLOT_MID   = 3'd3;
    localparam logic [2:0] SLOT_LOW   = 3'd4;

    logic        in_valid;
    logic [15:0] in_data;

    logic        listening;
    logic [9:0]  remaining;
    logic        packet_local;
    logic [1:0]  packet_op;
    logic [2:0]  payload_count;
    logic        dropping;

    logic        word_valid;
    logic        header;
    logic        header_local;
    logic [1:0]  header_op;
    logic        word_local;
    logic [1:0]  word_op;
    logic        fetch;
    logic        consume;
    logic        push_attempt;
    logic        refused;
    logic [2:0]  slot;

    logic        stage_valid;
    logic [2:0]  stage_slot;
    logic [15:0] stage_data;
    logic [15:0] fetch_word;

    logic        read_decoded;
    logic        read_accepted;
    logic        result_done;
    logic [2:0]  results_pending;
    logic [2:0]  results_stale;
    logic        buffer_ready;
    logic [1:0]  buffer_count;
    logic [47:0] buffer_data;
    logic        fetch_ready_slot;
    logic [47:0] fetch_data;
    logic        pop;

    logic        lost_ack_synced;
    logic        lost_pending;
    logic        lost_raise;

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        in_valid <= ring_in_valid;
        in_data  <= ring_in_data;
    end

    // ------------------------------------------------------------------------
    // Packet decode
    // ------------------------------------------------------------------------

    assign word_valid   = in_valid && listening;
    assign header       = word_valid && remaining == 10'd0;
    assign header_local = in_data[15:12] == NODE_ID;
    assign header_op    = in_data[11:10];
    assign word_local   = header ? header_local : packet_local;
    assign word_op      = header ? header_op : packet_op;

    assign fetch        = word_valid && word_local && word_op == OP_FETCH;
    assign consume      = word_valid && word_local && word_op != OP_FETCH;
    assign push_attempt = consume && (header || !dropping);
    assign refused      = push_attempt && !command_ready;

    assign command_valid = push_attempt;
    assign command_data  = {header, in_data};

    // Fetch payload words 1 to 4 are replaced, later ones leave as zero
    assign slot = (fetch && !header) ? payload_count + 3'd1 : SLOT_NONE;

    // After reset the node waits for a gap, so the tail of a cut packet is
    // never taken for a header here or at the next node.
    always_ff @(posedge clk) begin
        if (reset) begin
            listening     <= 1'b0;
            remaining     <= 10'd0;
            packet_local  <= 1'b0;
            packet_op     <= 2'd0;
            payload_count <= 3'd0;
            dropping      <= 1'b0;
        end else begin
            if (!in_valid) begin
                listening <= 1'b1;
            end

            if (!word_valid) begin
                remaining <= 10'd0;
            end else if (header) begin
                remaining <= in_data[9:0];
            end else begin
                remaining <= remaining - 10'd1;
            end

            if (header) begin
                packet_local  <= header_local;
                packet_op     <= header_op;
                payload_count <= 3'd0;
                dropping      <= refused;
            end else if (word_valid) begin
                if (payload_count != 3'd4) begin
                    payload_count <= payload_count + 3'd1;
                end
                dropping <= dropping || refused;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Forwarding stage and output register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= word_valid && !consume;
        end
    end

    always_ff @(posedge clk) begin
        stage_slot <= slot;
        stage_data <= in_data;
    end

    always_comb begin
        case (stage_slot)
            SLOT_READY: fetch_word = {buffer_ready, 15'd0};
            SLOT_HIGH:  fetch_word = fetch_data[47:32];
            SLOT_MID:   fetch_word = fetch_data[31:16];
            SLOT_LOW:   fetch_word = fetch_data[15:0];
            default:    fetch_word = 16'd0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            ring_out_valid <= 1'b0;
        end else begin
            ring_out_valid <= stage_valid;
        end
    end

    always_ff @(posedge clk) begin
        ring_out_data <= (stage_slot == SLOT_NONE) ? stage_data : fetch_word;
    end

    // ------------------------------------------------------------------------
    // Read buffer
    // ------------------------------------------------------------------------

    // A read request of this node replaces the earlier result as soon as its
    // header is decoded, also when the command FIFO refuses it. Results of
    // earlier requests still on their way are counted and discarded. A request
    // yields a result once its header and first payload word are in the FIFO.
    // At most four requests wait in the command FIFO, one is in the core and
    // two are results in the read FIFO, so three bits hold the count.
    assign read_decoded  = header && header_local && header_op == OP_READ;
    assign read_accepted = push_attempt && command_ready && !header
                        && packet_op == OP_READ && payload_count == 3'd0;

    assign result_ready = 1'b1;
    assign pop          = result_valid;
    assign result_done  = pop && !result_data[16] && buffer_count == 2'd2;

    assign fetch_ready_slot = stage_valid && stage_slot == SLOT_READY;

    always_ff @(posedge clk) begin
        if (side_reset) begin
            results_pending <= 3'd0;
            results_stale   <= 3'd0;
            buffer_ready    <= 1'b0;
            buffer_count    <= 2'd0;
        end else begin
            results_pending <= results_pending + 3'(read_accepted) - 3'(result_done);

            if (read_decoded) begin
                results_stale <= results_pending - 3'(result_done);
            end else if (result_done && results_stale != 3'd0) begin
                results_stale <= results_stale - 3'd1;
            end

            if (read_decoded) begin
                buffer_ready <= 1'b0;
            end else if (result_done) begin
                buffer_ready <= results_stale == 3'd0;
            end else if (fetch_ready_slot) begin
                buffer_ready <= 1'b0;
            end

            if (pop) begin
                if (result_data[16]) begin
                    buffer_count <= 2'd1;
                end else if (buffer_count == 2'd1) begin
                    buffer_count <= 2'd2;
                end else if (buffer_count == 2'd2) begin
                    buffer_count <= 2'd0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (pop) begin
            if (result_data[16]) begin
                buffer_data[47:32] <= result_data[15:0];
            end else if (buffer_count == 2'd1) begin
                buffer_data[31:16] <= result_data[15:0];
            end else if (buffer_count == 2'd2) begin
                buffer_data[15:0] <= result_data[15:0];
            end
        end
    end

    // The data words of a fetch come from this copy, taken with its READY
    // word, so results keep arriving while the fetch passes and a core reset
    // meanwhile does not cut it.
    always_ff @(posedge clk) begin
        if (fetch_ready_slot) begin
            fetch_data <= buffer_ready ? buffer_data : 48'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Lost command handshake
    // ------------------------------------------------------------------------

    // A four-phase request to the core domain. The request comes out of reset
    // high, because every ring reset must set STATUS.LOST, and drops seen
    // while a request is in flight are kept pending and sent afterwards.
    assign lost_raise = !lost_request && !lost_ack_synced && (lost_pending || refused);

    always_ff @(posedge clk) begin
        if (reset) begin
            lost_request <= 1'b1;
            lost_pending <= 1'b0;
        end else begin
            if (lost_raise) begin
                lost_request <= 1'b1;
            end else if (lost_ack_synced) begin
                lost_request <= 1'b0;
            end

            if (lost_raise) begin
                lost_pending <= 1'b0;
            end else if (refused) begin
                lost_pending <= 1'b1;
            end
        end
    end

    cce_sync #(
        .WIDTH (1)
    ) u_lost_ack_sync (
        .clk (clk),
        .d   (lost_ack),
        .q   (lost_ack_synced)
    );

endmodule
