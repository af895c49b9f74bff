// ============================================================================
// cce_shaper.sv - per-channel shaper table and interpolation
// ============================================================================

module cce_shaper (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,

    input  logic [3:0]  engine_valid,
    input  logic [11:0] code,

    input  logic        cfg_select,
    input  logic        cfg_write,
    input  logic [7:0]  cfg_addr,
    input  logic        bist_capture,

    output logic        macro_men,
    output logic        macro_wen,
    output logic        macro_ren,
    output logic [7:0]  macro_addr,
    input  logic [31:0] macro_dout,
    output logic [31:0] capture,

    output logic [17:0] shaped
);

    logic        address_clk;
    logic        fraction2_clk;
    logic        fraction3_clk;
    logic        capture_clk;
    logic        shaped_clk;

    logic        read_sampled;
    logic [3:0]  fraction1;
    logic [3:0]  fraction2;
    logic [3:0]  fraction3;

    logic [15:0]        value;
    logic signed [15:0] slope;
    logic signed [21:0] total;
    logic signed [17:0] sum;

    // ------------------------------------------------------------------------
    // Edge 1: macro pins
    // ------------------------------------------------------------------------

    cce_clock_gate u_address_gate (
        .clk         (clk),
        .enable      (engine_valid[0] || cfg_select),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    // A pixel wins over a table access on the same edge
    always_ff @(posedge address_clk) begin
        macro_addr <= engine_valid[0] ? code[11:4] : cfg_addr;
        macro_wen  <= !engine_valid[0] && cfg_write;
        macro_ren  <= engine_valid[0] || !cfg_write;
        fraction1  <= code[3:0];
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            macro_men <= 1'b0;
        end else begin
            macro_men <= engine_valid[0] || cfg_select;
        end
    end

    // ------------------------------------------------------------------------
    // Edges 2 and 3: read and capture
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        read_sampled <= macro_men && macro_ren;
    end

    cce_clock_gate u_fraction2_gate (
        .clk         (clk),
        .enable      (engine_valid[1]),
        .test_enable (scan_en),
        .gated_clk   (fraction2_clk)
    );

    always_ff @(posedge fraction2_clk) begin
        fraction2 <= fraction1;
    end

    cce_clock_gate u_fraction3_gate (
        .clk         (clk),
        .enable      (engine_valid[2]),
        .test_enable (scan_en),
        .gated_clk   (fraction3_clk)
    );

    always_ff @(posedge fraction3_clk) begin
        fraction3 <= fraction2;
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
    // Edge 4: interpolation
    // ------------------------------------------------------------------------

    // The value joins at weight 2^4, which gives the same floor as adding
    // it after the shift, and keeps the stage to one multiply-add
    assign value = capture[31:16];
    assign slope = capture[15:0];
    assign total = $signed({2'b00, value, 4'd0}) + slope * $signed({1'b0, fraction3}) + 22'sd8;
    assign sum   = 18'(total >>> 4);

    cce_clock_gate u_shaped_gate (
        .clk         (clk),
        .enable      (engine_valid[3]),
        .test_enable (scan_en),
        .gated_clk   (shaped_clk)
    );

    // The clamp to 0 .. 65535 is applied by the lattice, from the two top bits
    always_ff @(posedge shaped_clk) begin
        shaped <= sum;
    end

endmodule
