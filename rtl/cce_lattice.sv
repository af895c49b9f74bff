// ============================================================================
// cce_lattice.sv - 9x9x9 correction lattice, tetrahedral interpolation
// ============================================================================

module cce_lattice
    import cce_pkg::*;
(
    input  logic                clk,
    input  logic                reset,
    input  logic                scan_en,

    input  logic [10:4]         engine_valid,
    input  logic [2:0][17:0]    shaped,

    input  logic                cfg_select,
    input  logic                cfg_write,
    input  logic [2:0]          cfg_bank,
    input  logic [7:0]          cfg_addr,
    input  logic [7:0]          bist_capture,

    output logic [7:0]          macro_men,
    output logic [7:0]          macro_wen,
    output logic [7:0]          macro_ren,
    output logic [7:0][7:0]     macro_addr,
    input  logic [7:0][47:0]    macro_dout,
    output logic [7:0][47:0]    capture,

    output logic [2:0][18:0]    interpolated
);

    localparam int F = LATTICE_FRAC_BITS;

    // The result keeps bits F + 18 down to F of the sum, so the sum is
    // formed modulo 2^(F + 19)
    localparam int TOTAL  = F + 19;
    localparam int DIGITS = F / 2 + 1;
    localparam int ROWS   = 3 * DIGITS + 2;

    // Each radix-4 partial-product row is stored with its sign bit
    // inverted, which adds 2^17 at its weight. The constant row takes those
    // offsets back out and adds the rounding term.
    localparam logic [TOTAL-1:0] OFFSETS  = (TOTAL'(1) << 17) * ((TOTAL'(1) << (2 * DIGITS)) - TOTAL'(1));
    localparam logic [TOTAL-1:0] CONSTANT = (TOTAL'(1) << (F - 1)) - OFFSETS;

    // Channel 2 is red, 1 green, 0 blue, as in the pixel word

    logic                             address_clk;

    logic [2:0][15:0]                 linear;
    logic [2:0][2:0]                  index;
    logic [2:0][F-1:0]                fraction;
    logic [2:0]                       parity;
    logic [7:0][6:0]                  bank_addr;
    logic                             ge_rg;
    logic                             ge_gb;
    logic                             ge_rb;
    logic [2:0]                       offset1;
    logic [2:0]                       offset2;
    logic [2:0][F-1:0]                sorted;

    logic                             macro_write;
    logic                             macro_read;
    logic [7:0]                       read_sampled;

    // ------------------------------------------------------------------------
    // Edge 5: bank addresses and tetrahedron select
    // ------------------------------------------------------------------------

    for (genvar channel = 0; channel < 3; channel++) begin : g_split
        always_comb begin
            if (shaped[channel][17]) begin
                linear[channel] = 16'h0000;
            end else if (shaped[channel][16]) begin
                linear[channel] = 16'hFFFF;
            end else begin
                linear[channel] = shaped[channel][15:0];
            end
        end

        assign index[channel]    = linear[channel][15:13];
        assign fraction[channel] = linear[channel][12 -: F];
        assign parity[channel]   = linear[channel][13];
    end

    // Bank {pr, pg, pb} holds the corner whose index parities match, so an
    // odd lower corner takes the next node up in the banks of even parity.
    for (genvar bank = 0; bank < 8; bank++) begin : g_bank_addr
        localparam logic [2:0] BANK = 3'(bank);

        logic [2:0] node_r;
        logic [2:0] node_g;
        logic [2:0] node_b;

        assign node_r = {1'b0, index[2][2:1]} + {2'b00, index[2][0] && !BANK[2]};
        assign node_g = {1'b0, index[1][2:1]} + {2'b00, index[1][0] && !BANK[1]};
        assign node_b = {1'b0, index[0][2:1]} + {2'b00, index[0][0] && !BANK[0]};

        assign bank_addr[bank] = 7'(node_r * 5'd25) + 7'(node_g * 3'd5) + 7'(node_b);
    end

    assign ge_rg = fraction[2] >= fraction[1];
    assign ge_gb = fraction[1] >= fraction[0];
    assign ge_rb = fraction[2] >= fraction[0];

    // Offsets are {dr, dg, db}, and sorted holds f1, f2 and f3 in entries
    // 2, 1 and 0
    always_comb begin
        if (ge_rg && ge_gb) begin
            offset1 = 3'b100;
            offset2 = 3'b110;
            sorted  = {fraction[2], fraction[1], fraction[0]};
        end else if (ge_rg && ge_rb) begin
            offset1 = 3'b100;
            offset2 = 3'b101;
            sorted  = {fraction[2], fraction[0], fraction[1]};
        end else if (ge_rg) begin
            offset1 = 3'b001;
            offset2 = 3'b101;
            sorted  = {fraction[0], fraction[2], fraction[1]};
        end else if (ge_gb && ge_rb) begin
            offset1 = 3'b010;
            offset2 = 3'b110;
            sorted  = {fraction[1], fraction[2], fraction[0]};
        end else if (ge_gb) begin
            offset1 = 3'b010;
            offset2 = 3'b011;
            sorted  = {fraction[1], fraction[0], fraction[2]};
        end else begin
            offset1 = 3'b001;
            offset2 = 3'b011;
            sorted  = {fraction[0], fraction[1], fraction[2]};
        end
    end

    cce_clock_gate u_address_gate (
        .clk         (clk),
        .enable      (engine_valid[4] || cfg_select),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    // A pixel wins over a table access on the same edge. All banks share
    // the write and read strobes, since only the selected bank is enabled.
    always_ff @(posedge address_clk) begin
        for (int bank = 0; bank < 8; bank++) begin
            macro_addr[bank] <= engine_valid[4] ? {1'b0, bank_addr[bank]} : cfg_addr;
        end
        macro_write <= !engine_valid[4] && cfg_write;
        macro_read  <= engine_valid[4] || !cfg_write;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            macro_men <= '0;
        end else begin
            for (int bank = 0; bank < 8; bank++) begin
                macro_men[bank] <= engine_valid[4] || cfg_select && cfg_bank == 3'(bank);
            end
        end
    end

    assign macro_wen = {8{macro_write}};
    assign macro_ren = {8{macro_read}};

    // ------------------------------------------------------------------------
    // Edges 6 and 7: read and capture
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        read_sampled <= macro_men & {8{macro_read}};
    end

    for (genvar bank = 0; bank < 8; bank++) begin : g_capture
        logic        capture_clk;
        logic [47:0] data;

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
    end

    // ------------------------------------------------------------------------
    // Output channels, edges 5 to 11
    // ------------------------------------------------------------------------

    // Each output channel carries its own copy of the tetrahedron select and
    // of the sorted fractions from edge 5 on, behind its own clock gates,
    // so that no register drives the multipliers of two channels. The
    // separate gates also keep synthesis from merging the copies.
    for (genvar channel = 0; channel < 3; channel++) begin : g_channel
        logic                        stage5_clk;
        logic                        stage6_clk;
        logic                        stage7_clk;
        logic                        stage8_clk;
        logic                        stage9_clk;
        logic                        stage10_clk;
        logic                        stage11_clk;

        logic [2:0][2:0]             select5;
        logic [2:0][2:0]             select6;
        logic [2:0]                  select7_half;
        logic [2:0][1:0]             select7_a;
        logic [2:0][1:0]             select7_b;
        logic [2:0][F-1:0]           fraction5;
        logic [2:0][F-1:0]           fraction6;
        logic [2:0][F-1:0]           fraction7;
        logic [2:0][F-1:0]           fraction8;

        logic [3:0][15:0]            from_a;
        logic [3:0][15:0]            from_b;
        logic [15:0]                 corner000;
        logic [15:0]                 vertex1;
        logic [15:0]                 vertex2;
        logic [15:0]                 corner111;

        logic [2:0][DIGITS-1:0]      negative;
        logic [2:0][DIGITS-1:0]      one;
        logic [2:0][DIGITS-1:0]      two;
        logic [2:0][DIGITS-1:0]      negative9;
        logic [2:0][DIGITS-1:0]      one9;
        logic [2:0][DIGITS-1:0]      two9;
        logic [2:0][16:0]            difference;
        logic [15:0]                 origin9;

        logic [ROWS-1:0][TOTAL-1:0]  rows;
        logic [3:0][TOTAL-1:0]       vectors;
        logic [3:0][TOTAL-1:0]       vectors10;
        logic [1:0][TOTAL-1:0]       final_vectors;
        logic [18:0]                 result;

        // Select and fractions, edges 5 and 6
        cce_clock_gate u_stage5_gate (
            .clk         (clk),
            .enable      (engine_valid[4]),
            .test_enable (scan_en),
            .gated_clk   (stage5_clk)
        );

        always_ff @(posedge stage5_clk) begin
            select5   <= {parity ^ offset2, parity ^ offset1, parity};
            fraction5 <= sorted;
        end

        cce_clock_gate u_stage6_gate (
            .clk         (clk),
            .enable      (engine_valid[5]),
            .test_enable (scan_en),
            .gated_clk   (stage6_clk)
        );

        always_ff @(posedge stage6_clk) begin
            select6   <= select5;
            fraction6 <= fraction5;
        end

        // Edge 7: the bank select splits into the cluster half (bank bit 2)
        // and the bank inside each half, with one copy for channel A and one
        // for channel B. Keep holds the two equal copies apart.
        cce_clock_gate u_stage7_gate (
            .clk         (clk),
            .enable      (engine_valid[6]),
            .test_enable (scan_en),
            .gated_clk   (stage7_clk)
        );

        always_ff @(posedge stage7_clk) begin
            select7_half <= {select6[2][2], select6[1][2], select6[0][2]};
            fraction7    <= fraction6;
        end

        (* keep *)
        always_ff @(posedge stage7_clk) begin
            select7_a <= {select6[2][1:0], select6[1][1:0], select6[0][1:0]};
            select7_b <= {select6[2][1:0], select6[1][1:0], select6[0][1:0]};
        end

        // Edge 8: vertices, first inside each half, then between the halves
        assign from_a[0] = capture[{1'b0, select7_a[0]}][16*channel +: 16];
        assign from_a[1] = capture[{1'b0, select7_a[1]}][16*channel +: 16];
        assign from_a[2] = capture[{1'b0, select7_a[2]}][16*channel +: 16];
        assign from_a[3] = capture[{1'b0, ~select7_a[0]}][16*channel +: 16];

        assign from_b[0] = capture[{1'b1, select7_b[0]}][16*channel +: 16];
        assign from_b[1] = capture[{1'b1, select7_b[1]}][16*channel +: 16];
        assign from_b[2] = capture[{1'b1, select7_b[2]}][16*channel +: 16];
        assign from_b[3] = capture[{1'b1, ~select7_b[0]}][16*channel +: 16];

        cce_clock_gate u_stage8_gate (
            .clk         (clk),
            .enable      (engine_valid[7]),
            .test_enable (scan_en),
            .gated_clk   (stage8_clk)
        );

        // Corner c111 lies in the other half from c000
        always_ff @(posedge stage8_clk) begin
            corner000 <= select7_half[0] ? from_b[0] : from_a[0];
            vertex1   <= select7_half[1] ? from_b[1] : from_a[1];
            vertex2   <= select7_half[2] ? from_b[2] : from_a[2];
            corner111 <= select7_half[0] ? from_a[3] : from_b[3];
            fraction8 <= fraction7;
        end

        // Edge 9: differences and radix-4 digits of the fractions. Digit k
        // is -2 b(2k+1) + b(2k) + b(2k-1), and the top digit is never
        // negative because the fraction is unsigned.
        for (genvar term = 0; term < 3; term++) begin : g_digits
            logic [2*DIGITS:0] padded;

            assign padded = (2 * DIGITS + 1)'({fraction8[term], 1'b0});

            for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
                logic [2:0] bits;

                assign bits = padded[2*digit +: 3];

                assign negative[term][digit] = bits[2] && !(bits[1] && bits[0]);
                assign one[term][digit]      = bits[1] ^ bits[0];
                assign two[term][digit]      = bits[2] ? !bits[1] && !bits[0] : bits[1] && bits[0];
            end
        end

        cce_clock_gate u_stage9_gate (
            .clk         (clk),
            .enable      (engine_valid[8]),
            .test_enable (scan_en),
            .gated_clk   (stage9_clk)
        );

        always_ff @(posedge stage9_clk) begin
            difference[2] <= {1'b0, vertex1}   - {1'b0, corner000};
            difference[1] <= {1'b0, vertex2}   - {1'b0, vertex1};
            difference[0] <= {1'b0, corner111} - {1'b0, vertex2};
            origin9       <= corner000;
            negative9     <= negative;
            one9          <= one;
            two9          <= two;
        end

        // Edge 10: products, origin and rounding in carry-save form. A
        // negative digit is the inverted multiple plus one, and that one
        // goes into the free low bits of the next row of its term. The tree
        // stops at four vectors and its last two levels run at edge 11,
        // because the placed tree spans the way to the tracking tables.
        for (genvar term = 0; term < 3; term++) begin : g_term
            logic [17:0] single;
            logic [17:0] double;

            assign single = {difference[term][16], difference[term]};
            assign double = {difference[term], 1'b0};

            for (genvar digit = 0; digit < DIGITS; digit++) begin : g_row
                logic [17:0] multiple;
                logic [17:0] signed_multiple;
                logic [17:0] partial;

                assign multiple        = (single & {18{one9[term][digit]}}) | (double & {18{two9[term][digit]}});
                assign signed_multiple = multiple ^ {18{negative9[term][digit]}};
                assign partial         = {!signed_multiple[17], signed_multiple[16:0]};

                if (digit == 0) begin : g_first
                    assign rows[DIGITS*term] = TOTAL'(partial);
                end else begin : g_next
                    assign rows[DIGITS*term + digit] = (TOTAL'(partial) << (2 * digit))
                                                     | (TOTAL'(negative9[term][digit-1]) << (2 * digit - 2));
                end
            end
        end

        assign rows[3*DIGITS]     = TOTAL'({origin9, F'(0)});
        assign rows[3*DIGITS + 1] = CONSTANT;

        cce_carry_save #(
            .ROWS    (ROWS),
            .WIDTH   (TOTAL),
            .VECTORS (4)
        ) u_tree (
            .rows    (rows),
            .vectors (vectors)
        );

        cce_clock_gate u_stage10_gate (
            .clk         (clk),
            .enable      (engine_valid[9]),
            .test_enable (scan_en),
            .gated_clk   (stage10_clk)
        );

        always_ff @(posedge stage10_clk) begin
            vectors10 <= vectors;
        end

        // Edge 11: last compression, carry-propagate add and shift. The
        // clamp to 0 .. 65535 is applied by the tracking unit.
        cce_carry_save #(
            .ROWS    (4),
            .WIDTH   (TOTAL),
            .VECTORS (2)
        ) u_final (
            .rows    (vectors10),
            .vectors (final_vectors)
        );

        cce_clock_gate u_stage11_gate (
            .clk         (clk),
            .enable      (engine_valid[10]),
            .test_enable (scan_en),
            .gated_clk   (stage11_clk)
        );

        always_ff @(posedge stage11_clk) begin
            result <= 19'((final_vectors[0] + final_vectors[1]) >> F);
        end

        assign interpolated[channel] = result;
    end

endmodule
