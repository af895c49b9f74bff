// ============================================================================
// cce_tracking.sv - per-channel grayscale tracking table
// ============================================================================

module cce_tracking (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    input  logic         lattice_valid,
    input  logic [18:0]  interpolated,
    input  logic [15:12] engine_valid,

    input  logic         cfg_select,
    input  logic         cfg_write,
    input  logic [7:0]   cfg_addr,
    input  logic         bist_capture,

    output logic         macro_men,
    output logic         macro_wen,
    output logic         macro_ren,
    output logic [7:0]   macro_addr,
    input  logic [31:0]  macro_dout,
    output logic [31:0]  capture,

    output logic [13:0]  tracked
);

    // Every row of the product keeps its sign bit inverted, which adds 2^15
    // to it. The constant row takes those offsets back out and adds the
    // rounding term.
    localparam logic [28:0] OFFSETS  = (29'd1 << 26) - (29'd1 << 15);
    localparam logic [28:0] CONSTANT = 29'd1024 - OFFSETS;

    logic        address_clk;
    logic        stage13_clk;
    logic        stage14_clk;
    logic        capture_clk;
    logic        stage15_clk;
    logic        stage16_clk;

    logic [15:0] level;
    logic [3:0]  leading;
    logic [14:0] normalized;
    logic [7:0]  entry;
    logic [10:0] fraction;

    logic        address_valid;
    logic        read_sampled;
    logic [10:0] fraction12;
    logic [10:0] fraction13;
    logic [10:0] fraction14;

    logic [12:0][28:0] rows;
    logic [1:0][28:0]  vectors;
    logic [28:0]       sum15;
    logic [28:0]       carry15;
    logic [28:0]       total;
    logic signed [17:0] sum;

    // ------------------------------------------------------------------------
    // Edge 12: octave index and fraction
    // ------------------------------------------------------------------------

    // Lattice result clamped to 0 .. 65535
    always_comb begin
        if (interpolated[18]) begin
            level = 16'h0000;
        end else if (interpolated[17:16] != 2'b00) begin
            level = 16'hFFFF;
        end else begin
            level = interpolated[15:0];
        end
    end

    // Position of the leading one, 5 to 15, for levels of 32 and above
    always_comb begin
        leading = 4'd5;
        for (int position = 6; position < 16; position++) begin
            if (level[position]) begin
                leading = 4'(position);
            end
        end
    end

    // With the leading one shifted to bit 15, the next four bits pick the
    // entry inside the octave and the rest are the fraction
    assign normalized = 15'(level << (4'd15 - leading));

    always_comb begin
        if (level[15:5] == '0) begin
            entry    = {3'b000, level[4:0]};
            fraction = '0;
        end else begin
            entry    = {leading - 4'd3, normalized[14:11]};
            fraction = normalized[10:0];
        end
    end

    // Each table registers its own copy of the stage valid bit from the
    // lattice output, because the sideband register reaches all three tables
    // and the dither. The copy equals engine_valid[11] on every edge, and
    // keep stops synthesis from merging the three copies.
    (* keep *)
    always_ff @(posedge clk) begin
        if (reset) begin
            address_valid <= 1'b0;
        end else begin
            address_valid <= lattice_valid;
        end
    end

    cce_clock_gate u_address_gate (
        .clk         (clk),
        .enable      (address_valid || cfg_select),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    // A pixel wins over a table access on the same edge
    always_ff @(posedge address_clk) begin
        macro_addr <= address_valid ? entry : cfg_addr;
        macro_wen  <= !address_valid && cfg_write;
        macro_ren  <= address_valid || !cfg_write;
        fraction12 <= fraction;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            macro_men <= 1'b0;
        end else begin
            macro_men <= address_valid || cfg_select;
        end
    end

    // ------------------------------------------------------------------------
    // Edges 13 and 14: read and capture
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        read_sampled <= macro_men && macro_ren;
    end

    cce_clock_gate u_stage13_gate (
        .clk         (clk),
        .enable      (engine_valid[12]),
        .test_enable (scan_en),
        .gated_clk   (stage13_clk)
    );

    always_ff @(posedge stage13_clk) begin
        fraction13 <= fraction12;
    end

    cce_clock_gate u_stage14_gate (
        .clk         (clk),
        .enable      (engine_valid[13]),
        .test_enable (scan_en),
        .gated_clk   (stage14_clk)
    );

    always_ff @(posedge stage14_clk) begin
        fraction14 <= fraction13;
    end

    cce_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_sampled || bist_capture),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        capture <= macro_dout;
    end

    // ------------------------------------------------------------------------
    // Edge 15: product, value and rounding in carry-save form
    // ------------------------------------------------------------------------

    // The value joins at weight 2^11, which gives the same floor as adding
    // it after the shift
    for (genvar position = 0; position < 11; position++) begin : g_row
        logic        weight;
        logic [15:0] partial;

        assign weight  = fraction14[position];
        assign partial = {!(weight && capture[15]), capture[14:0] & {15{weight}}};

        assign rows[position] = 29'(partial) << position;
    end

    assign rows[11] = {2'b00, capture[31:16], 11'd0};
    assign rows[12] = CONSTANT;

    cce_carry_save #(
        .ROWS    (13),
        .WIDTH   (29),
        .VECTORS (2)
    ) u_tree (
        .rows    (rows),
        .vectors (vectors)
    );

    cce_clock_gate u_stage15_gate (
        .clk         (clk),
        .enable      (engine_valid[14]),
        .test_enable (scan_en),
        .gated_clk   (stage15_clk)
    );

    always_ff @(posedge stage15_clk) begin
        sum15   <= vectors[0];
        carry15 <= vectors[1];
    end

    // ------------------------------------------------------------------------
    // Edge 16: sum and clamp
    // ------------------------------------------------------------------------

    assign total = sum15 + carry15;
    assign sum   = 18'(total >> 11);

    cce_clock_gate u_stage16_gate (
        .clk         (clk),
        .enable      (engine_valid[15]),
        .test_enable (scan_en),
        .gated_clk   (stage16_clk)
    );

    always_ff @(posedge stage16_clk) begin
        if (sum < 0) begin
            tracked <= 14'd0;
        end else if (sum > 18'sd16383) begin
            tracked <= 14'h3FFF;
        end else begin
            tracked <= sum[13:0];
        end
    end

endmodule
