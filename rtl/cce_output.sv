// ============================================================================
// cce_output.sv - pixel sideband, bypass select and output register
// ============================================================================

module cce_output
    import cce_pkg::*;
(
    input  logic                 clk,
    input  logic                 reset,
    input  logic                 scan_en,

    input  logic                 pixel_valid,
    input  logic                 pixel_sof,
    input  logic                 pixel_eol,
    input  logic                 pixel_bypass,
    input  logic [29:0]          pixel_data,

    input  logic [29:0]          dithered,

    output logic [LATENCY-1:1]   stage_valid,
    output logic [LATENCY-1:1]   stage_sof,
    output logic [LATENCY-1:1]   stage_eol,
    output logic [LATENCY-1:1]   stage_bypass,

    output logic                 pix_out_valid,
    output logic                 pix_out_sof,
    output logic                 pix_out_eol,
    output logic [29:0]          pix_out_data
);

    localparam int LAST = LATENCY - 1;

    logic [LAST:0]        valid;
    logic [LAST:0]        sof;
    logic [LAST:0]        eol;
    logic [LAST:0]        bypass;
    logic [LAST:0][29:0]  data;

    logic [LAST:1]        valid_q;
    logic [LAST:1]        sof_q;
    logic [LAST:1]        eol_q;
    logic [LAST:1]        bypass_q;

    logic                 output_clk;

    // ------------------------------------------------------------------------
    // Sideband, edges 1 to LATENCY - 1
    // ------------------------------------------------------------------------

    assign valid  = {valid_q, pixel_valid};
    assign sof    = {sof_q, pixel_sof};
    assign eol    = {eol_q, pixel_eol};
    assign bypass = {bypass_q, pixel_bypass};

    always_ff @(posedge clk) begin
        if (reset) begin
            valid_q <= '0;
        end else begin
            valid_q <= valid[LAST-1:0];
        end
    end

    // The markers shift on every edge and are qualified by valid wherever
    // they are used, so they need neither a gate nor a reset.
    always_ff @(posedge clk) begin
        sof_q    <= sof[LAST-1:0];
        eol_q    <= eol[LAST-1:0];
        bypass_q <= bypass[LAST-1:0];
    end

    assign data[0] = pixel_data;

    for (genvar stage = 1; stage <= LAST; stage++) begin : g_stage
        logic        data_clk;
        logic [29:0] data_q;

        cce_clock_gate u_data_gate (
            .clk         (clk),
            .enable      (valid[stage-1] && bypass[stage-1]),
            .test_enable (scan_en),
            .gated_clk   (data_clk)
        );

        always_ff @(posedge data_clk) begin
            data_q <= data[stage-1];
        end

        assign data[stage] = data_q;
    end

    assign stage_valid  = valid_q;
    assign stage_sof    = sof_q;
    assign stage_eol    = eol_q;
    assign stage_bypass = bypass_q;

    // ------------------------------------------------------------------------
    // Output register, edge LATENCY
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            pix_out_valid <= 1'b0;
            pix_out_sof   <= 1'b0;
            pix_out_eol   <= 1'b0;
        end else begin
            pix_out_valid <= valid[LAST];
            pix_out_sof   <= valid[LAST] && sof[LAST];
            pix_out_eol   <= valid[LAST] && eol[LAST];
        end
    end

    cce_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (valid[LAST]),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
        pix_out_data <= bypass[LAST] ? data[LAST] : dithered;
    end

endmodule
