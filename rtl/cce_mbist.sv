// ============================================================================
// cce_mbist.sv - March C- memory BIST controller for all macros
// ============================================================================

module cce_mbist (
    input  logic                clk,
    input  logic                reset,
    input  logic                mbist_en,
    output logic                mbist_done,
    output logic                mbist_fail,
    output logic [15:0]         mbist_fails,

    output logic                test_enabled,
    output logic                pixel_hold,

    output logic [15:0]         bist_en,
    output logic [15:0]         bist_men,
    output logic [15:0]         bist_wen,
    output logic [15:0]         bist_ren,
    output logic [15:0][7:0]    bist_addr,
    output logic [15:0][63:0]   bist_din,
    output logic [15:0]         bist_capture,

    input  logic [5:0][31:0]    table_rdata,
    input  logic [1:0][63:0]    dither_rdata,
    input  logic [7:0][47:0]    lattice_rdata
);

    // Pixels and table accesses still inside the engine finish within this
    // many cycles of pixel_hold rising, dither write-back included.
    localparam logic [5:0] DRAIN_CYCLES = 6'd32;

    localparam logic [2:0] LAST_ELEMENT = 3'd5;

    typedef enum logic [2:0] {
        IDLE,
        DRAIN,
        RUN,
        FINISH,
        DONE,
        LEAVE
    } state_t;

    state_t      state;
    logic        enable_q;
    logic        reset_q;
    logic [5:0]  count;
    logic        background;
    logic [2:0]  element;
    logic [7:0]  address;
    logic        phase;
    logic        launch_strobe;
    logic        capture_strobe;
    logic        compare_strobe;
    logic        fold_strobe;
    logic [1:0]  launch_pattern;
    logic [1:0]  capture_pattern;

    logic        single;
    logic        descending;
    logic        write_op;
    logic        value;
    logic [1:0]  op_pattern;
    logic        address_last;
    logic        element_last;
    logic [2:0]  element_next;
    logic        enable_run;
    logic        enable_bist;
    logic [15:0] mismatch;

    // ------------------------------------------------------------------------
    // March C- sequencer
    // ------------------------------------------------------------------------

    // Elements 0 to 5: w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0
    assign single       = element == 3'd0 || element == LAST_ELEMENT;
    assign descending   = element == 3'd3 || element == 3'd4;
    assign write_op     = element == 3'd0 || phase;
    assign value        = write_op ? element[0] : !element[0];
    assign address_last = address == (descending ? 8'd0 : 8'd255);
    assign element_last = address_last && (single || phase);
    assign element_next = element + 3'd1;

    // Checkerboard 0101... at even addresses for a 0, inverted for a 1
    assign op_pattern = background ? {value ^ address[0], !(value ^ address[0])}
                                   : {value, value};

    always_ff @(posedge clk) begin
        enable_q <= mbist_en;
        reset_q  <= reset;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            state       <= IDLE;
            count       <= 6'd0;
            background  <= 1'b0;
            element     <= 3'd0;
            address     <= 8'd0;
            phase       <= 1'b0;
            mbist_done  <= 1'b0;
            mbist_fail  <= 1'b0;
            mbist_fails <= 16'd0;
        end else if (!enable_q && state != IDLE) begin
            if (state == LEAVE) begin
                state <= IDLE;
            end else begin
                state <= LEAVE;
            end
            mbist_done <= 1'b0;
            mbist_fail <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (enable_q) begin
                        state       <= DRAIN;
                        count       <= 6'd0;
                        background  <= 1'b0;
                        element     <= 3'd0;
                        address     <= 8'd0;
                        phase       <= 1'b0;
                        mbist_fails <= 16'd0;
                    end
                end
                DRAIN: begin
                    count <= count + 6'd1;
                    if (count == DRAIN_CYCLES - 6'd1) begin
                        state <= RUN;
                    end
                end
                RUN: begin
                    if (!element_last) begin
                        phase   <= !phase && !single;
                        if (single || phase) begin
                            address <= descending ? address - 8'd1 : address + 8'd1;
                        end
                    end else if (element != LAST_ELEMENT) begin
                        phase   <= 1'b0;
                        element <= element_next;
                        address <= (element_next == 3'd3 || element_next == 3'd4) ? 8'd255 : 8'd0;
                    end else if (!background) begin
                        background <= 1'b1;
                        element    <= 3'd0;
                        address    <= 8'd0;
                    end else begin
                        state <= FINISH;
                        count <= 6'd0;
                    end
                end
                FINISH: begin
                    count <= count + 6'd1;
                    if (count == 6'd4) begin
                        state      <= DONE;
                        mbist_done <= 1'b1;
                        mbist_fail <= mbist_fails != 16'd0;
                    end
                end
                LEAVE: state <= IDLE;
                default: ;
            endcase
        end

        // The fold was qualified one edge earlier, so a test stopped at this
        // edge still keeps the result of its last compare
        if (!reset && fold_strobe) begin
            mbist_fails <= mbist_fails | mismatch;
        end
    end

    // ------------------------------------------------------------------------
    // Macro BIST ports
    // ------------------------------------------------------------------------

    assign enable_run  = state == RUN && enable_q;
    assign enable_bist = state == RUN || state == FINISH || state == DONE
                      || state == DRAIN && count == DRAIN_CYCLES - 6'd1 && enable_q;

    // Every macro has its own port and compare registers, placed at its pins,
    // so that no BIST register drives pins across the block. The copies have
    // equal inputs, and keep stops synthesis from merging them.
    //
    // A_BIST_EN rises one edge before the first access and falls one edge
    // after the last, and a reset clears it one edge after A_BIST_MEN, so
    // every macro sees an idle cycle on each side of the change.
    for (genvar m = 0; m < 16; m++) begin : g_macro
        logic       port_en;
        logic       port_men;
        logic       port_wen;
        logic       port_ren;
        logic [7:0] port_addr;
        logic [1:0] pattern;
        logic       capture_enable;
        logic [1:0] compare_pattern;
        logic       failed;

        (* keep *)
        always_ff @(posedge clk) begin
            if (reset) begin
                port_men       <= 1'b0;
                capture_enable <= 1'b0;
            end else begin
                port_men       <= enable_run;
                capture_enable <= port_men && port_ren;
            end
        end

        (* keep *)
        always_ff @(posedge clk) begin
            if (reset_q) begin
                port_en <= 1'b0;
            end else if (!reset) begin
                port_en <= enable_bist;
            end
        end

        (* keep *)
        always_ff @(posedge clk) begin
            port_wen        <= state == RUN && write_op;
            port_ren        <= state == RUN && !write_op;
            port_addr       <= address;
            pattern         <= op_pattern;
            compare_pattern <= capture_pattern;
        end

        assign bist_en[m]      = port_en;
        assign bist_men[m]     = port_men;
        assign bist_wen[m]     = port_wen;
        assign bist_ren[m]     = port_ren;
        assign bist_addr[m]    = port_addr;
        assign bist_din[m]     = {32{pattern}};
        assign bist_capture[m] = capture_enable;

        // Compare, one edge after the capture register is loaded
        if (m < 6) begin : g_table
            always_ff @(posedge clk) begin
                failed <= table_rdata[m] != {16{compare_pattern}};
            end
        end else if (m < 8) begin : g_dither
            always_ff @(posedge clk) begin
                failed <= dither_rdata[m - 6] != {32{compare_pattern}};
            end
        end else begin : g_lattice
            always_ff @(posedge clk) begin
                failed <= lattice_rdata[m - 8] != {24{compare_pattern}};
            end
        end

        assign mismatch[m] = failed;
    end

    // ------------------------------------------------------------------------
    // Read compare
    // ------------------------------------------------------------------------

    // Launch at edge k, macro at k + 1, capture register at k + 2, compare
    // at k + 3, fold into the fail bits at k + 4
    always_ff @(posedge clk) begin
        if (reset) begin
            launch_strobe  <= 1'b0;
            capture_strobe <= 1'b0;
            compare_strobe <= 1'b0;
            fold_strobe    <= 1'b0;
        end else begin
            launch_strobe  <= enable_run && !write_op;
            capture_strobe <= launch_strobe;
            compare_strobe <= capture_strobe;
            fold_strobe    <= compare_strobe && enable_q && (state == RUN || state == FINISH);
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        launch_pattern  <= op_pattern;
        capture_pattern <= launch_pattern;
    end

    // ------------------------------------------------------------------------
    // Engine hold
    // ------------------------------------------------------------------------

    assign test_enabled = enable_q;
    assign pixel_hold   = enable_q || state != IDLE;

endmodule
