// ============================================================================
// cce_tracking.sv - per-channel grayscale tracking table
// ============================================================================

module cce_tracking (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    input  logic [14:10] engine_valid,
    input  logic [18:0]  interpolated,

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

    logic        address_clk;
    logic        stage12_clk;
    logic        stage13_clk;
    logic        capture_clk;
    logic        stage14_clk;
    logic        stage15_clk;

    logic [15:0] level;
    logic [3:0]  leading;
    logic [14:0] normalized;
    logic [7:0]  entry;
    logic [10:0] fraction;

    logic        read_sampled;
    logic [10:0] fraction11;
    logic [10:0] fraction12;
    logic [10:0] fraction13;

    logic signed [15:0] slope;
    logic signed [26:0] product;
    logic signed [26:0] product14;
    logic [15:0]        value14;
    logic signed [28:0] total;
    logic signed [17:0] sum;

    // ------------------------------------------------------------------------
    // Edge 11: octave index and fraction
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

    cce_clock_gate u_address_gate (
        .clk         (clk),
        .enable      (engine_valid[10] || cfg_select),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    // A pixel wins over a table access on the same edge
    always_ff @(posedge address_clk) begin
        macro_addr <= engine_valid[10] ? entry : cfg_addr;
        macro_wen  <= !engine_valid[10] && cfg_write;
        macro_ren  <= engine_valid[10] || !cfg_write;
        fraction11 <= fraction;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            macro_men <= 1'b0;
        end else begin
            macro_men <= engine_valid[10] || cfg_select;
        end
    end

    // ------------------------------------------------------------------------
    // Edges 12 and 13: read and capture
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        read_sampled <= macro_men && macro_ren;
    end

    cce_clock_gate u_stage12_gate (
        .clk         (clk),
        .enable      (engine_valid[11]),
        .test_enable (scan_en),
        .gated_clk   (stage12_clk)
    );

    always_ff @(posedge stage12_clk) begin
        fraction12 <= fraction11;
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
    // Edge 14: slope times fraction
    // ------------------------------------------------------------------------

    assign slope   = capture[15:0];
    assign product = slope * $signed({1'b0, fraction13});

    cce_clock_gate u_stage14_gate (
        .clk         (clk),
        .enable      (engine_valid[13]),
        .test_enable (scan_en),
        .gated_clk   (stage14_clk)
    );

    always_ff @(posedge stage14_clk) begin
        product14 <= product;
        value14   <= capture[31:16];
    end

    // ------------------------------------------------------------------------
    // Edge 15: sum and clamp
    // ------------------------------------------------------------------------

    // The value joins at weight 2^11, which gives the same floor as adding
    // it after the shift
    assign total = $signed({2'b00, value14, 11'd0}) + 29'(product14) + 29'sd1024;
    assign sum   = 18'(total >>> 11);

    cce_clock_gate u_stage15_gate (
        .clk         (clk),
        .enable      (engine_valid[14]),
        .test_enable (scan_en),
        .gated_clk   (stage15_clk)
    );

    always_ff @(posedge stage15_clk) begin
        if (sum < 0) begin
            tracked <= 14'd0;
        end else if (sum > 18'sd16383) begin
            tracked <= 14'h3FFF;
        end else begin
            tracked <= sum[13:0];
        end
    end

endmodule
