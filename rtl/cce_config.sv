// ============================================================================
// cce_config.sv - register block and ring command execution
// ============================================================================

module cce_config (
    input  logic                clk,
    input  logic                reset,
    input  logic                ring_reset,

    input  logic                command_valid,
    input  logic [16:0]         command_data,
    output logic                command_ready,

    output logic                result_valid,
    output logic [16:0]         result_data,
    input  logic                result_ready,

    input  logic                lost_request,
    output logic                lost_ack,

    output logic                bypass_request,
    input  logic                bypassed,
    input  logic                writable,

    input  logic                test_enabled,
    input  logic                test_busy,
    input  logic                mbist_done,
    input  logic                mbist_fail,
    input  logic [15:0]         mbist_fails,

    output logic                cfg_valid,
    output logic                cfg_write,
    output logic [3:0]          cfg_table,
    output logic [7:0]          cfg_addr,
    output logic [47:0]         cfg_wdata,
    input  logic [5:0][31:0]    table_rdata,
    input  logic [7:0][47:0]    lattice_rdata
);

    localparam logic [15:0] ID_VALUE = 16'hCCE1;

    localparam logic [7:0] ADDR_ID          = 8'h00;
    localparam logic [7:0] ADDR_CTRL        = 8'h01;
    localparam logic [7:0] ADDR_STATUS      = 8'h02;
    localparam logic [7:0] ADDR_MBIST_FAILS = 8'h03;

    localparam logic [1:0] OP_REGISTER_WRITE = 2'd0;
    localparam logic [1:0] OP_TABLE_WRITE    = 2'd1;

    typedef enum logic [2:0] {
        SKIP,
        REGISTER_ADDRESS,
        REGISTER_DATA,
        TABLE_START,
        TABLE_ENTRY,
        READ_ADDRESS,
        READ_WAIT,
        RESULT_PUSH
    } state_t;

    state_t      state;
    logic [7:0]  register_address;
    logic [3:0]  table_number;
    logic [7:0]  entry_address;
    logic [1:0]  entry_words;
    logic [31:0] entry_data;
    logic [1:0]  issue_wait;
    logic [2:0]  read_wait;
    logic        read_dropped;
    logic [47:0] result;
    logic [1:0]  result_index;
    logic        dropped;
    logic        lost;
    logic        lost_request_synced;

    logic        first;
    logic [15:0] word;
    logic        payload;
    logic        take;
    logic        table_wide;
    logic        named_mapped;
    logic        entry_complete;
    logic        read_of_table;
    logic        access_blocked;
    logic        issue_ready;
    logic        issue_request;
    logic        issue;
    logic        write_drop;
    logic        read_drop;
    logic        late_drop;
    logic        register_write;
    logic        register_read;
    logic        status_write;
    logic        drop_set;
    logic        lost_set;
    logic [15:0] status_value;
    logic [15:0] register_value;
    logic [31:0] north_value;
    logic [31:0] south_value;
    logic [47:0] channel_a_value;
    logic [47:0] channel_b_value;
    logic [47:0] table_value;

    // ------------------------------------------------------------------------
    // Command word decode
    // ------------------------------------------------------------------------

    assign first   = command_data[16];
    assign word    = command_data[15:0];
    assign payload = command_valid && !first;

    assign table_wide   = table_number[3];
    assign named_mapped = word[11:9] != 3'b011;

    assign entry_complete = state == TABLE_ENTRY && entry_words == (table_wide ? 2'd2 : 2'd1);
    assign read_of_table  = state == READ_ADDRESS && word[15];

    assign access_blocked = !writable || test_enabled;

    // While a memory test winds down, mbist_en is already low and accesses
    // wait for their slot instead of being dropped.
    assign issue_ready = issue_wait == 2'd0 && !test_busy;

    assign issue_request = payload && !access_blocked
                        && (entry_complete || read_of_table && named_mapped);
    assign issue         = issue_request && issue_ready;

    assign write_drop = payload && entry_complete && access_blocked;
    assign read_drop  = payload && read_of_table && (access_blocked || !named_mapped);

    // One word per cycle, except while a read result is pending or a table
    // access waits for its slot
    assign command_ready = state != READ_WAIT && state != RESULT_PUSH
                        && !(issue_request && !issue_ready);
    assign take          = command_valid && command_ready;

    assign register_write = take && !first && state == REGISTER_DATA;
    assign register_read  = take && !first && state == READ_ADDRESS && !word[15];
    assign status_write   = register_write && register_address == ADDR_STATUS;

    // ------------------------------------------------------------------------
    // Command sequencing
    // ------------------------------------------------------------------------

    // A reset of either domain leaves the parser skipping words until the
    // next first word, so the tail of a burst cut by the reset is dropped.
    always_ff @(posedge clk) begin
        if (reset || ring_reset) begin
            state        <= SKIP;
            entry_words  <= 2'd0;
            read_wait    <= 3'd0;
            read_dropped <= 1'b0;
            result_index <= 2'd0;
        end else if (state == READ_WAIT) begin
            read_wait <= read_wait + 3'd1;
            if (late_drop) begin
                read_dropped <= 1'b1;
            end
            if (read_wait == 3'd4) begin
                state <= RESULT_PUSH;
            end
        end else if (state == RESULT_PUSH) begin
            if (result_ready) begin
                result_index <= (result_index == 2'd2) ? 2'd0 : result_index + 2'd1;
                if (result_index == 2'd2) begin
                    state <= SKIP;
                end
            end
        end else if (take && first) begin
            // Fetches are answered in the ring node and never reach the FIFO
            if (word[11:10] == OP_REGISTER_WRITE) begin
                state <= REGISTER_ADDRESS;
            end else if (word[11:10] == OP_TABLE_WRITE) begin
                state <= TABLE_START;
            end else begin
                state <= READ_ADDRESS;
            end
        end else if (take) begin
            case (state)
                REGISTER_ADDRESS: state <= REGISTER_DATA;
                TABLE_START: begin
                    entry_words <= 2'd0;
                    if (named_mapped) begin
                        state <= TABLE_ENTRY;
                    end else begin
                        state <= SKIP;
                    end
                end
                TABLE_ENTRY: entry_words <= entry_complete ? 2'd0 : entry_words + 2'd1;
                READ_ADDRESS: begin
                    read_wait    <= 3'd0;
                    read_dropped <= 1'b0;
                    if (issue) begin
                        state <= READ_WAIT;
                    end else begin
                        state <= RESULT_PUSH;
                    end
                end
                default: state <= SKIP;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (take && !first) begin
            case (state)
                REGISTER_ADDRESS: register_address <= word[7:0];
                TABLE_START: begin
                    table_number  <= word[11:8];
                    entry_address <= word[7:0];
                end
                TABLE_ENTRY: begin
                    entry_data <= {entry_data[15:0], word};
                    if (entry_complete) begin
                        entry_address <= entry_address + 8'd1;
                    end
                end
                default: ;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Table access
    // ------------------------------------------------------------------------

    // WRITABLE falling at the issuing edge makes the engine refuse the
    // access, so it is counted as dropped.
    assign late_drop = cfg_valid && !writable;

    always_ff @(posedge clk) begin
        if (reset) begin
            cfg_valid  <= 1'b0;
            issue_wait <= 2'd0;
        end else begin
            cfg_valid <= issue;
            if (issue) begin
                issue_wait <= 2'd2;
            end else if (issue_wait != 2'd0) begin
                issue_wait <= issue_wait - 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            cfg_write <= entry_complete;
            cfg_table <= entry_complete ? table_number : word[11:8];
            cfg_addr  <= entry_complete ? entry_address : word[7:0];
            cfg_wdata <= {entry_data, word};
        end
    end

    // ------------------------------------------------------------------------
    // Read results
    // ------------------------------------------------------------------------

    assign status_value = {10'd0, mbist_fail, mbist_done, lost, dropped, writable, bypassed};

    always_comb begin
        case (word[7:0])
            ADDR_ID:          register_value = ID_VALUE;
            ADDR_CTRL:        register_value = {15'd0, bypass_request};
            ADDR_STATUS:      register_value = status_value;
            ADDR_MBIST_FAILS: register_value = mbist_fails;
            default:          register_value = 16'd0;
        endcase
    end

    // Table data is selected in two steps, first for each macro area (north
    // row, south row, lattice channels A and B) and then here, so that no
    // path crosses the block through a wide multiplexer. The capture
    // registers hold the entry once read_wait has reached 3.
    always_ff @(posedge clk) begin
        if (state == READ_WAIT && read_wait == 3'd3) begin
            case (cfg_table[2:0])
                3'd0:    north_value <= table_rdata[0];
                3'd1:    north_value <= table_rdata[1];
                default: north_value <= table_rdata[3];
            endcase

            case (cfg_table[2:0])
                3'd2:    south_value <= table_rdata[2];
                3'd4:    south_value <= table_rdata[4];
                default: south_value <= table_rdata[5];
            endcase

            channel_a_value <= lattice_rdata[{1'b0, cfg_table[1:0]}];
            channel_b_value <= lattice_rdata[{1'b1, cfg_table[1:0]}];
        end
    end

    always_comb begin
        if (cfg_table[3]) begin
            table_value = cfg_table[2] ? channel_b_value : channel_a_value;
        end else if (cfg_table[2:0] == 3'd0 || cfg_table[2:0] == 3'd1 || cfg_table[2:0] == 3'd3) begin
            table_value = {16'd0, north_value};
        end else begin
            table_value = {16'd0, south_value};
        end
    end

    // An issue cannot happen during READ_WAIT, so late_drop is low at the
    // last edge and the flag alone decides.
    always_ff @(posedge clk) begin
        if (register_read) begin
            result <= {32'd0, register_value};
        end else if (take && read_drop) begin
            result <= 48'd0;
        end else if (state == READ_WAIT && read_wait == 3'd4) begin
            result <= read_dropped ? 48'd0 : table_value;
        end
    end

    assign result_valid = state == RESULT_PUSH;

    always_comb begin
        case (result_index)
            2'd0:    result_data = {1'b1, result[47:32]};
            2'd1:    result_data = {1'b0, result[31:16]};
            default: result_data = {1'b0, result[15:0]};
        endcase
    end

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    assign drop_set = take && (write_drop || read_drop)
                   || take && !first && state == TABLE_START && !named_mapped
                   || late_drop;

    // Every ring reset sets LOST, also through the request that the ring
    // node raises out of reset, in case the core was in reset meanwhile.
    assign lost_set = lost_request_synced && !lost_ack || ring_reset;

    always_ff @(posedge clk) begin
        if (reset) begin
            bypass_request <= 1'b1;
            dropped        <= 1'b0;
            lost           <= 1'b0;
            lost_ack       <= 1'b0;
        end else begin
            lost_ack <= lost_request_synced;

            if (register_write && register_address == ADDR_CTRL) begin
                bypass_request <= word[0];
            end

            // Setting wins over clearing on one edge
            if (drop_set) begin
                dropped <= 1'b1;
            end else if (status_write && word[2]) begin
                dropped <= 1'b0;
            end

            if (lost_set) begin
                lost <= 1'b1;
            end else if (status_write && word[3]) begin
                lost <= 1'b0;
            end
        end
    end

    cce_sync #(
        .WIDTH (1)
    ) u_lost_request_sync (
        .clk (clk),
        .d   (lost_request),
        .q   (lost_request_synced)
    );

endmodule
