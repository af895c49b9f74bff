// ============================================================================
// cce_engine.sv - pixel path from input register to output register
// ============================================================================

module cce_engine
    import cce_pkg::*;
(
    input  logic                clk,
    input  logic                reset,
    input  logic                scan_en,

    input  logic                pix_in_valid,
    input  logic                pix_in_sof,
    input  logic                pix_in_eol,
    input  logic [35:0]         pix_in_data,
    output logic                pix_out_valid,
    output logic                pix_out_sof,
    output logic                pix_out_eol,
    output logic [29:0]         pix_out_data,

    input  logic                bypass_request,
    input  logic                pixel_hold,
    output logic                bypassed,
    output logic                writable,

    input  logic                cfg_valid,
    input  logic                cfg_write,
    input  logic [3:0]          cfg_table,
    input  logic [7:0]          cfg_addr,
    input  logic [47:0]         cfg_wdata,
    output logic [5:0][31:0]    table_rdata,
    output logic [1:0][63:0]    dither_rdata,
    output logic [7:0][47:0]    lattice_rdata,
    input  logic [15:0]         bist_capture,

    output logic [5:0]          table_men,
    output logic [5:0]          table_wen,
    output logic [5:0]          table_ren,
    output logic [5:0][7:0]     table_addr,
    output logic [5:0][31:0]    table_din,
    input  logic [5:0][31:0]    table_dout,
    output logic [7:0]          lattice_men,
    output logic [7:0]          lattice_wen,
    output logic [7:0]          lattice_ren,
    output logic [7:0][7:0]     lattice_addr,
    output logic [7:0][47:0]    lattice_din,
    input  logic [7:0][47:0]    lattice_dout,
    output logic [1:0]          dither_men,
    output logic [1:0]          dither_wen,
    output logic [1:0]          dither_ren,
    output logic [1:0][7:0]     dither_addr,
    output logic [1:0][63:0]    dither_din,
    input  logic [1:0][63:0]    dither_dout
);

    // Channel 2 is red, 1 green, 0 blue, as in the pixel word. Macro index
    // and table number count from red.

    logic                       pixel_valid;
    logic                       pixel_sof;
    logic                       pixel_eol;
    logic                       pixel_bypass;
    logic                       pixel_engine;
    logic [35:0]                pixel_data;
    logic [29:0]                bypass_data;

    logic [LATENCY-1:1]         stage_valid;
    // Only the dither taps of the markers are used outside the sideband
    /* verilator lint_off UNUSEDSIGNAL */
    logic [LATENCY-1:1]         stage_sof;
    logic [LATENCY-1:1]         stage_eol;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [LATENCY-1:1]         stage_bypass;
    logic [LATENCY-1:0]         engine_valid;
    logic                       engine_busy;

    logic                       cfg_accept;

    logic [2:0][17:0]           shaped;
    logic [2:0][18:0]           interpolated;
    logic [2:0][13:0]           tracked;
    logic [29:0]                dithered;

    // ------------------------------------------------------------------------
    // Input and sideband
    // ------------------------------------------------------------------------

    cce_input u_input (
        .clk            (clk),
        .reset          (reset),
        .pix_in_valid   (pix_in_valid),
        .pix_in_sof     (pix_in_sof),
        .pix_in_eol     (pix_in_eol),
        .pix_in_data    (pix_in_data),
        .bypass_request (bypass_request),
        .pixel_hold     (pixel_hold),
        .engine_busy    (engine_busy),
        .pixel_valid    (pixel_valid),
        .pixel_sof      (pixel_sof),
        .pixel_eol      (pixel_eol),
        .pixel_bypass   (pixel_bypass),
        .pixel_engine   (pixel_engine),
        .pixel_data     (pixel_data),
        .bypassed       (bypassed),
        .writable       (writable)
    );

    assign bypass_data = {pixel_data[35:26], pixel_data[23:14], pixel_data[11:2]};

    cce_output u_output (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .pixel_valid   (pixel_valid),
        .pixel_sof     (pixel_sof),
        .pixel_eol     (pixel_eol),
        .pixel_bypass  (pixel_bypass),
        .pixel_data    (bypass_data),
        .dithered      (dithered),
        .stage_valid   (stage_valid),
        .stage_sof     (stage_sof),
        .stage_eol     (stage_eol),
        .stage_bypass  (stage_bypass),
        .pix_out_valid (pix_out_valid),
        .pix_out_sof   (pix_out_sof),
        .pix_out_eol   (pix_out_eol),
        .pix_out_data  (pix_out_data)
    );

    assign engine_valid = {stage_valid & ~stage_bypass, pixel_engine};

    // Table accesses wait until the last engine pixel has passed the
    // tracking table read. The flag is registered from the stage bits one
    // edge earlier, which gives exactly |engine_valid[13:1] without a wide
    // OR in front of WRITABLE, whose users sit across the block.
    always_ff @(posedge clk) begin
        if (reset) begin
            engine_busy <= 1'b0;
        end else begin
            engine_busy <= |engine_valid[12:0];
        end
    end

    // ------------------------------------------------------------------------
    // Table access
    // ------------------------------------------------------------------------

    // WRITABLE falls right after the edge that samples an engine sof, so an
    // access issued at the next edge is refused here and never meets a pixel.
    assign cfg_accept = cfg_valid && writable;

    assign table_din   = {6{cfg_wdata[31:0]}};
    assign lattice_din = {8{cfg_wdata}};

    // ------------------------------------------------------------------------
    // Shaper
    // ------------------------------------------------------------------------

    for (genvar channel = 0; channel < 3; channel++) begin : g_shaper
        localparam int MACRO = MACRO_SHP_R + 2 - channel;

        cce_shaper u_shaper (
            .clk          (clk),
            .reset        (reset),
            .scan_en      (scan_en),
            .engine_valid (engine_valid[3:0]),
            .code         (pixel_data[12*channel +: 12]),
            .cfg_select   (cfg_accept && cfg_table == TABLE_SHP_R + 4'(2 - channel)),
            .cfg_write    (cfg_write),
            .cfg_addr     (cfg_addr),
            .bist_capture (bist_capture[MACRO]),
            .macro_men    (table_men[MACRO]),
            .macro_wen    (table_wen[MACRO]),
            .macro_ren    (table_ren[MACRO]),
            .macro_addr   (table_addr[MACRO]),
            .macro_dout   (table_dout[MACRO]),
            .capture      (table_rdata[MACRO]),
            .shaped       (shaped[channel])
        );
    end

    // ------------------------------------------------------------------------
    // Correction lattice
    // ------------------------------------------------------------------------

    cce_lattice u_lattice (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .engine_valid (engine_valid[10:4]),
        .shaped       (shaped),
        .cfg_select   (cfg_accept && cfg_table[3]),
        .cfg_write    (cfg_write),
        .cfg_bank     (cfg_table[2:0]),
        .cfg_addr     (cfg_addr),
        .bist_capture (bist_capture[MACRO_LAT_0 +: 8]),
        .macro_men    (lattice_men),
        .macro_wen    (lattice_wen),
        .macro_ren    (lattice_ren),
        .macro_addr   (lattice_addr),
        .macro_dout   (lattice_dout),
        .capture      (lattice_rdata),
        .interpolated (interpolated)
    );

    // ------------------------------------------------------------------------
    // Grayscale tracking
    // ------------------------------------------------------------------------

    for (genvar channel = 0; channel < 3; channel++) begin : g_tracking
        localparam int MACRO = MACRO_TRK_R + 2 - channel;

        cce_tracking u_tracking (
            .clk           (clk),
            .reset         (reset),
            .scan_en       (scan_en),
            .lattice_valid (engine_valid[10]),
            .interpolated  (interpolated[channel]),
            .engine_valid  (engine_valid[15:12]),
            .cfg_select    (cfg_accept && cfg_table == TABLE_TRK_R + 4'(2 - channel)),
            .cfg_write     (cfg_write),
            .cfg_addr      (cfg_addr),
            .bist_capture  (bist_capture[MACRO]),
            .macro_men     (table_men[MACRO]),
            .macro_wen     (table_wen[MACRO]),
            .macro_ren     (table_ren[MACRO]),
            .macro_addr    (table_addr[MACRO]),
            .macro_dout    (table_dout[MACRO]),
            .capture       (table_rdata[MACRO]),
            .tracked       (tracked[channel])
        );
    end

    // ------------------------------------------------------------------------
    // Dither
    // ------------------------------------------------------------------------

    cce_dither u_dither (
        .clk                 (clk),
        .reset               (reset),
        .scan_en             (scan_en),
        .read_marker_valid   (stage_valid[9]),
        .read_marker_sof     (stage_sof[9]),
        .read_marker_eol     (stage_eol[9]),
        .read_marker_bypass  (stage_bypass[9]),
        .read_engine_valid   (engine_valid[10]),
        .merge_marker_valid  (stage_valid[15]),
        .merge_marker_sof    (stage_sof[15]),
        .merge_marker_eol    (stage_eol[15]),
        .merge_marker_bypass (stage_bypass[15]),
        .engine_valid        (engine_valid[18:15]),
        .write_eol           (stage_eol[18]),
        .tracked             (tracked),
        .bist_capture        (bist_capture[MACRO_DTH_0 +: 2]),
        .macro_men           (dither_men),
        .macro_wen           (dither_wen),
        .macro_ren           (dither_ren),
        .macro_addr          (dither_addr),
        .macro_din           (dither_din),
        .macro_dout          (dither_dout),
        .capture             (dither_rdata),
        .dithered            (dithered)
    );

endmodule
