// ============================================================================
// cce_lattice.sv - 9x9x9 correction lattice, tetrahedral interpolation
// ============================================================================

module cce_lattice
    import cce_pkg::*;
(
    input  logic                clk,
    input  logic                reset,
    input  logic                scan_en,

    input  logic [9:4]          engine_valid,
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

    localparam int F       = LATTICE_FRAC_BITS;
    localparam int PRODUCT = 17 + F;
    localparam int TOTAL   = 20 + F;

    // Channel 2 is red, 1 green, 0 blue, as in the pixel word

    logic                             address_clk;
    logic                             stage6_clk;
    logic                             stage7_clk;
    logic                             stage8_clk;
    logic                             stage9_clk;
    logic                             stage10_clk;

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

    logic [2:0][2:0]                  select5;
    logic [2:0][2:0]                  select6;
    logic [2:0][2:0]                  select7;
    logic [2:0][F-1:0]                fraction5;
    logic [2:0][F-1:0]                fraction6;
    logic [2:0][F-1:0]                fraction7;
    logic [2:0][F-1:0]                fraction8;

    logic [47:0]                      corner000;
    logic [47:0]                      corner111;
    logic [47:0]                      vertex1;
    logic [47:0]                      vertex2;

    logic [2:0][2:0][16:0]            difference;
    logic [2:0][15:0]                 origin8;
    logic [2:0][2:0][PRODUCT-1:0]     product;
    logic [2:0][15:0]                 origin9;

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
        select5     <= {parity ^ offset2, parity ^ offset1, parity};
        fraction5   <= sorted;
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

    cce_clock_gate u_stage7_gate (
        .clk         (clk),
        .enable      (engine_valid[6]),
        .test_enable (scan_en),
        .gated_clk   (stage7_clk)
    );

    always_ff @(posedge stage7_clk) begin
        select7   <= select6;
        fraction7 <= fraction6;
    end

    // ------------------------------------------------------------------------
    // Edge 8: vertices and differences
    // ------------------------------------------------------------------------

    assign corner000 = capture[select7[0]];
    assign corner111 = capture[~select7[0]];
    assign vertex1   = capture[select7[1]];
    assign vertex2   = capture[select7[2]];

    cce_clock_gate u_stage8_gate (
        .clk         (clk),
        .enable      (engine_valid[7]),
        .test_enable (scan_en),
        .gated_clk   (stage8_clk)
    );

    always_ff @(posedge stage8_clk) begin
        for (int channel = 0; channel < 3; channel++) begin
            difference[channel][2] <= {1'b0, vertex1[16*channel +: 16]}   - {1'b0, corner000[16*channel +: 16]};
            difference[channel][1] <= {1'b0, vertex2[16*channel +: 16]}   - {1'b0, vertex1[16*channel +: 16]};
            difference[channel][0] <= {1'b0, corner111[16*channel +: 16]} - {1'b0, vertex2[16*channel +: 16]};
            origin8[channel]       <= corner000[16*channel +: 16];
        end
        fraction8 <= fraction7;
    end

    // ------------------------------------------------------------------------
    // Edge 9: products
    // ------------------------------------------------------------------------

    cce_clock_gate u_stage9_gate (
        .clk         (clk),
        .enable      (engine_valid[8]),
        .test_enable (scan_en),
        .gated_clk   (stage9_clk)
    );

    always_ff @(posedge stage9_clk) begin
        for (int channel = 0; channel < 3; channel++) begin
            for (int term = 0; term < 3; term++) begin
                product[channel][term] <= PRODUCT'($signed(difference[channel][term])
                                                   * $signed({1'b0, fraction8[term]}));
            end
        end
        origin9 <= origin8;
    end

    // ------------------------------------------------------------------------
    // Edge 10: sum and round
    // ------------------------------------------------------------------------

    cce_clock_gate u_stage10_gate (
        .clk         (clk),
        .enable      (engine_valid[9]),
        .test_enable (scan_en),
        .gated_clk   (stage10_clk)
    );

    // The clamp to 0 .. 65535 is applied by the tracking unit
    for (genvar channel = 0; channel < 3; channel++) begin : g_sum
        logic signed [TOTAL-1:0] total;

        // The origin joins at weight 2^F, which gives the same floor as
        // adding it after the shift
        assign total = TOTAL'($signed(product[channel][2]))
                     + TOTAL'($signed(product[channel][1]))
                     + TOTAL'($signed(product[channel][0]))
                     + $signed({4'b0000, origin9[channel], F'(0)})
                     + $signed(TOTAL'(1) <<< (F - 1));

        always_ff @(posedge stage10_clk) begin
            interpolated[channel] <= 19'(total >>> F);
        end
    end

endmodule
