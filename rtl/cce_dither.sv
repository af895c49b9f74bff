// ============================================================================
// cce_dither.sv - error-diffusion dither and line store
// ============================================================================

module cce_dither (
    input  logic                clk,
    input  logic                reset,
    input  logic                scan_en,

    input  logic                read_marker_valid,
    input  logic                read_marker_sof,
    input  logic                read_marker_eol,
    input  logic                read_marker_bypass,
    input  logic                read_engine_valid,

    input  logic                merge_marker_valid,
    input  logic                merge_marker_sof,
    input  logic                merge_marker_eol,
    input  logic                merge_marker_bypass,

    input  logic [18:15]        engine_valid,
    input  logic                write_eol,

    input  logic [2:0][13:0]    tracked,
    input  logic [1:0]          bist_capture,

    output logic [1:0]          macro_men,
    output logic [1:0]          macro_wen,
    output logic [1:0]          macro_ren,
    output logic [1:0][7:0]     macro_addr,
    output logic [1:0][63:0]    macro_din,
    input  logic [1:0][63:0]    macro_dout,
    output logic [1:0][63:0]    capture,

    output logic [29:0]         dithered
);

    // A slot holds one pixel's errors, red [14:10], green [9:5], blue [4:0]
    localparam int SLOT = 15;

    logic                       read_track_clk;
    logic                       merge_track_clk;
    logic                       window_clk;
    logic                       above_clk;
    logic                       stage17_clk;
    logic                       stage18_clk;

    logic [11:0]                read_x;
    logic                       read_last_eol;
    logic                       read_line_ok;
    logic                       read_clean;
    logic                       read_first;
    logic                       read_trigger;
    logic [8:0]                 read_word;
    logic [1:0]                 read_request;

    logic [11:0]                write_x17;
    logic [11:0]                write_x18;
    logic                       write_store;
    logic [1:0]                 write_request;

    logic [1:0]                 read_pending;
    logic [1:0]                 read_sampled;

    logic [11:0]                merge_x;
    logic [11:0]                merge_y;
    logic [1:0]                 frame;
    logic                       merge_last_eol;
    logic                       merge_line_ok;
    logic                       merge_clean;
    logic                       merge_first;
    logic [11:0]                merge_x_next;
    logic                       merge_line_ok_next;
    logic                       merge_clean_next;
    logic signed [11:0]         merge_room;
    logic signed [11:0]         merge_room_next;
    logic                       prior_usable;

    logic                       window_shift;
    logic [3:0][SLOT-1:0]       window_current;
    logic [3:0][SLOT-1:0]       window_next;
    logic [3:0][SLOT-1:0]       window_current_next;
    logic [1:0][3:0][SLOT-1:0]  capture_slots;

    logic [SLOT-1:0]            left_slot;
    logic [SLOT-1:0]            middle_slot;
    logic [SLOT-1:0]            right_slot;
    logic [SLOT-1:0]            above_left;
    logic [SLOT-1:0]            above_middle;
    logic [SLOT-1:0]            above_right;
    logic [1:0]                 offset_code;
    logic signed [4:0]          offset;

    logic [2:0][15:0]           base17;
    logic                       inline_zero17;
    logic [2:0][4:0]            error;
    logic [2:0][4:0]            error18;
    logic [1:0][SLOT-1:0]       stored;

    // ------------------------------------------------------------------------
    // Read position, edge 10
    // ------------------------------------------------------------------------

    // Both position trackers follow every pixel of the sideband and need no
    // reset, because the first pixel after a reset or a memory test is a sof.
    // A line counts as clean while it holds no bypass pixel. Previous-line
    // errors are used only in a clean line after a clean line of 32 pixels
    // or more.
    assign read_first = read_marker_sof || read_last_eol;

    cce_clock_gate u_read_track_gate (
        .clk         (clk),
        .enable      (read_marker_valid),
        .test_enable (scan_en),
        .gated_clk   (read_track_clk)
    );

    always_ff @(posedge read_track_clk) begin
        if (read_first) begin
            read_x <= 12'd0;
        end else if (read_x != 12'hFFF) begin
            read_x <= read_x + 12'd1;
        end

        if (read_marker_sof) begin
            read_line_ok <= 1'b0;
        end else if (read_last_eol) begin
            read_line_ok <= read_x >= 12'd31 && read_clean;
        end

        read_clean    <= (read_first || read_clean) && !read_marker_bypass;
        read_last_eol <= read_marker_eol;
    end

    // ------------------------------------------------------------------------
    // Previous-line reads, issued at edge 11
    // ------------------------------------------------------------------------

    // A pixel at x = 4w reads word w + 1, and the first pixel of a line reads
    // words 0 and 1. Word w lives in bank w[0] at address w >> 1.
    assign read_trigger = read_engine_valid && read_line_ok && read_clean && read_x[1:0] == 2'd0;
    assign read_word    = read_x[10:2] + 9'd1;

    assign read_request[0] = read_trigger && (!read_word[0] || read_x == 12'd0);
    assign read_request[1] = read_trigger && read_word[0];

    // ------------------------------------------------------------------------
    // Current-line writes, issued at edge 19
    // ------------------------------------------------------------------------

    assign write_store = engine_valid[18] && !write_x18[11];

    for (genvar bank = 0; bank < 2; bank++) begin : g_write
        localparam logic BANK = 1'(bank);

        assign write_request[bank] = write_store && write_x18[2] == BANK
                                  && (write_x18[1:0] == 2'd3 || write_eol);

        for (genvar slot = 0; slot < 4; slot++) begin : g_slot
            logic            slot_clk;
            logic [SLOT-1:0] errors;

            cce_clock_gate u_slot_gate (
                .clk         (clk),
                .enable      (write_store && write_x18[2:0] == {BANK, 2'(slot)}),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always_ff @(posedge slot_clk) begin
                errors <= stored[bank];
            end

            assign macro_din[bank][16*slot +: 16] = {1'b0, errors};
        end
    end

    // ------------------------------------------------------------------------
    // Bank pins and capture
    // ------------------------------------------------------------------------

    // A write wins its bank, and a read that meets it is held one cycle.
    // A newer read replaces a held one, which can only happen when the held
    // read belongs to a line that has already ended.
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        logic        pin_clk;
        logic        pending_clk;
        logic        capture_clk;
        logic        read_any;
        logic [7:0]  read_addr;
        logic [7:0]  held_addr;
        logic [7:0]  pin_addr;
        logic        pin_write;
        logic        pin_read;
        logic [63:0] data;

        assign read_any  = read_request[bank] || read_pending[bank];
        assign read_addr = read_request[bank] ? read_word[8:1] : held_addr;

        cce_clock_gate u_pin_gate (
            .clk         (clk),
            .enable      (write_request[bank] || read_any),
            .test_enable (scan_en),
            .gated_clk   (pin_clk)
        );

        always_ff @(posedge pin_clk) begin
            pin_addr  <= write_request[bank] ? write_x18[10:3] : read_addr;
            pin_write <= write_request[bank];
            pin_read  <= !write_request[bank];
        end

        assign macro_addr[bank] = pin_addr;
        assign macro_wen[bank]  = pin_write;
        assign macro_ren[bank]  = pin_read;

        always_ff @(posedge clk) begin
            if (reset) begin
                macro_men[bank]    <= 1'b0;
                read_pending[bank] <= 1'b0;
            end else begin
                macro_men[bank]    <= write_request[bank] || read_any;
                read_pending[bank] <= write_request[bank] && read_any;
            end
        end

        cce_clock_gate u_pending_gate (
            .clk         (clk),
            .enable      (write_request[bank]),
            .test_enable (scan_en),
            .gated_clk   (pending_clk)
        );

        always_ff @(posedge pending_clk) begin
            held_addr <= read_addr;
        end

        always_ff @(posedge clk) begin
            read_sampled[bank] <= macro_men[bank] && pin_read;
        end

        cce_clock_gate u_capture_gate (
            .clk         (clk),
            .enable      (read_sampled[bank] || bist_capture[bank]),
            .test_enable (scan_en),
            .gated_clk   (capture_clk)
        );

        always_ff @(posedge capture_clk) begin
            data <= macro_dout[bank];
        end

        assign capture[bank] = data;

        for (genvar slot = 0; slot < 4; slot++) begin : g_slot
            assign capture_slots[bank][slot] = capture[bank][16*slot +: SLOT];
        end
    end

    // ------------------------------------------------------------------------
    // Merge position and frame, edge 16
    // ------------------------------------------------------------------------

    assign merge_first  = merge_marker_sof || merge_last_eol;
    assign merge_x_next = merge_first ? 12'd0 : (merge_x == 12'hFFF) ? merge_x : merge_x + 12'd1;

    always_comb begin
        if (merge_marker_sof) begin
            merge_line_ok_next = 1'b0;
        end else if (merge_last_eol) begin
            merge_line_ok_next = merge_x >= 12'd31 && merge_clean;
        end else begin
            merge_line_ok_next = merge_line_ok;
        end
    end

    assign merge_clean_next = (merge_first || merge_clean) && !merge_marker_bypass;

    // Room is the last stored x of the previous line less this x. It stops
    // at -2, where every slot above the pixel lies beyond that line. After a
    // sof it is not used.
    always_comb begin
        if (merge_first && merge_x[11]) begin
            merge_room_next = 12'sd2047;
        end else if (merge_first) begin
            merge_room_next = $signed({1'b0, merge_x[10:0]});
        end else if (merge_room == -12'sd2) begin
            merge_room_next = merge_room;
        end else begin
            merge_room_next = merge_room - 12'sd1;
        end
    end

    assign prior_usable = merge_line_ok_next && merge_clean_next;

    cce_clock_gate u_merge_track_gate (
        .clk         (clk),
        .enable      (merge_marker_valid),
        .test_enable (scan_en),
        .gated_clk   (merge_track_clk)
    );

    always_ff @(posedge merge_track_clk) begin
        merge_x        <= merge_x_next;
        merge_line_ok  <= merge_line_ok_next;
        merge_clean    <= merge_clean_next;
        merge_last_eol <= merge_marker_eol;
        merge_room     <= merge_room_next;

        if (merge_marker_sof) begin
            merge_y <= 12'd0;
        end else if (merge_last_eol && merge_y != 12'hFFF) begin
            merge_y <= merge_y + 12'd1;
        end
    end

    // The first frame after reset has frame 1
    always_ff @(posedge clk) begin
        if (reset) begin
            frame <= 2'd0;
        end else if (merge_marker_valid && merge_marker_sof) begin
            frame <= frame + 2'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Previous-line window, edge 16
    // ------------------------------------------------------------------------

    // The window holds word w of the pixel at edge 16 and word w + 1. It
    // moves on at each x = 4w, taking the new word from the capture register
    // of its bank, where its read arrived between edges 13 and 15.
    assign window_shift        = engine_valid[15] && merge_x_next[1:0] == 2'd0 && prior_usable;
    assign window_current_next = merge_first ? capture_slots[0] : window_next;

    cce_clock_gate u_window_gate (
        .clk         (clk),
        .enable      (window_shift),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk) begin
        window_current <= window_current_next;
        window_next    <= capture_slots[!merge_x_next[2]];
    end

    // The three slots above the pixel are picked and masked a stage ahead
    // of the merge. Slots at or beyond the previous line's length read as
    // zero.
    always_comb begin
        case (merge_x_next[1:0])
            2'd0: begin
                left_slot   = window_current[3];
                middle_slot = window_current_next[0];
                right_slot  = window_current_next[1];
            end
            2'd1: begin
                left_slot   = window_current[0];
                middle_slot = window_current[1];
                right_slot  = window_current[2];
            end
            2'd2: begin
                left_slot   = window_current[1];
                middle_slot = window_current[2];
                right_slot  = window_current[3];
            end
            default: begin
                left_slot   = window_current[2];
                middle_slot = window_current[3];
                right_slot  = window_next[0];
            end
        endcase
    end

    cce_clock_gate u_above_gate (
        .clk         (clk),
        .enable      (engine_valid[15]),
        .test_enable (scan_en),
        .gated_clk   (above_clk)
    );

    always_ff @(posedge above_clk) begin
        above_left   <= (prior_usable && merge_room_next >= -12'sd1 && !merge_first) ? left_slot : '0;
        above_middle <= (prior_usable && merge_room_next >= 12'sd0) ? middle_slot : '0;
        above_right  <= (prior_usable && merge_room_next >= 12'sd1) ? right_slot : '0;
    end

    // ------------------------------------------------------------------------
    // Edge 17: input plus frame offset plus previous-line term
    // ------------------------------------------------------------------------

    assign offset_code = frame + merge_x[1:0] + {merge_y[0], 1'b0};
    assign offset      = $signed({1'b0, offset_code, 2'b00}) - 5'sd6;

    cce_clock_gate u_stage17_gate (
        .clk         (clk),
        .enable      (engine_valid[16]),
        .test_enable (scan_en),
        .gated_clk   (stage17_clk)
    );

    // The sum 16 (z + o) + p is formed in one carry-save tree and one
    // carry-propagate add, and its floor over 16 is the base.
    for (genvar channel = 0; channel < 3; channel++) begin : g_merge
        logic signed [4:0]  error_left;
        logic signed [4:0]  error_middle;
        logic signed [4:0]  error_right;
        logic [6:0][19:0]   rows;
        logic [1:0][19:0]   vectors;

        assign error_left   = above_left[5*channel +: 5];
        assign error_middle = above_middle[5*channel +: 5];
        assign error_right  = above_right[5*channel +: 5];

        assign rows[0] = {2'b00, tracked[channel], 4'd0};
        assign rows[1] = 20'(offset) << 4;
        assign rows[2] = 20'(error_right);
        assign rows[3] = 20'(error_right) << 1;
        assign rows[4] = 20'(error_middle);
        assign rows[5] = 20'(error_middle) << 2;
        assign rows[6] = 20'(error_left);

        cce_carry_save #(
            .ROWS    (7),
            .WIDTH   (20),
            .VECTORS (2)
        ) u_tree (
            .rows    (rows),
            .vectors (vectors)
        );

        always_ff @(posedge stage17_clk) begin
            base17[channel] <= 16'((vectors[0] + vectors[1]) >> 4);
        end
    end

    always_ff @(posedge stage17_clk) begin
        inline_zero17 <= merge_x == 12'd0 || !merge_clean;
        write_x17     <= merge_x;
    end

    // ------------------------------------------------------------------------
    // Edge 18: in-line recursion
    // ------------------------------------------------------------------------

    // The error of each pixel feeds the next pixel in the same cycle. The
    // in-line term only moves the base by 1 to 14 units, so the loop holds
    // a 4-bit add of the low base bits. Its carry picks the quotient and
    // the clamp flags, which are prepared for both upper values from the
    // registered base outside the loop.
    cce_clock_gate u_stage18_gate (
        .clk         (clk),
        .enable      (engine_valid[17]),
        .test_enable (scan_en),
        .gated_clk   (stage18_clk)
    );

    for (genvar channel = 0; channel < 3; channel++) begin : g_recursion
        logic [1:0][12:0]   upper;
        logic [1:0]         negative;
        logic [1:0]         minus_one;
        logic [1:0]         saturated;
        logic [1:0]         at_limit;
        logic signed [4:0]  error_prior;
        logic signed [3:0]  carry_in;
        logic [4:0]         step;
        logic               carry;
        logic [3:0]         residual;
        logic [9:0]         quantized;
        logic [4:0]         residual_error;

        // Quotient candidates
        assign upper[0] = 13'($signed(base17[channel][15:4]));
        assign upper[1] = upper[0] + 13'd1;

        for (genvar choice = 0; choice < 2; choice++) begin : g_choice
            assign negative[choice]  = upper[choice][12];
            assign minus_one[choice] = upper[choice] == '1;
            assign saturated[choice] = !upper[choice][12] && upper[choice][11:10] != 2'b00;
            assign at_limit[choice]  = upper[choice] == 13'd1024;
        end

        // Loop
        assign error_prior = inline_zero17 ? 5'sd0 : error18[channel];
        assign carry_in    = 4'((9'sd7 * 9'(error_prior)) >>> 4);
        assign step        = {1'b0, base17[channel][3:0]} + {1'b0, !carry_in[3], carry_in[2:0]};
        assign carry       = step[4];
        assign residual    = step[3:0];

        always_comb begin
            if (negative[carry]) begin
                quantized      = 10'd0;
                residual_error = (minus_one[carry] && residual[3]) ? {2'b10, residual[2:0]} : 5'b10000;
            end else if (saturated[carry]) begin
                quantized      = 10'd1023;
                residual_error = (at_limit[carry] && !residual[3]) ? {2'b01, residual[2:0]} : 5'b01111;
            end else begin
                quantized      = upper[carry][9:0];
                residual_error = {!residual[3], !residual[3], residual[2:0]};
            end
        end

        assign error[channel] = residual_error;

        always_ff @(posedge stage18_clk) begin
            dithered[10*channel +: 10] <= quantized;
            error18[channel]           <= error[channel];
        end
    end

    always_ff @(posedge stage18_clk) begin
        write_x18 <= write_x17;
    end

    // Each bank keeps its own copy of the new errors for the line store, so
    // that the loop register drives only the loop.
    for (genvar bank = 0; bank < 2; bank++) begin : g_store
        logic store_clk;

        cce_clock_gate u_store_gate (
            .clk         (clk),
            .enable      (engine_valid[17]),
            .test_enable (scan_en),
            .gated_clk   (store_clk)
        );

        always_ff @(posedge store_clk) begin
            stored[bank] <= error;
        end
    end

endmodule
