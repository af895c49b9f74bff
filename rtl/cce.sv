// ============================================================================
// cce.sv - Inchworm-CCE color calibration engine top level
// ============================================================================

module cce #(
    parameter logic [3:0] NODE_ID = 4'd1
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         pix_in_valid,
    input  logic         pix_in_sof,
    input  logic         pix_in_eol,
    input  logic [35:0]  pix_in_data,
    output logic         pix_out_valid,
    output logic         pix_out_sof,
    output logic         pix_out_eol,
    output logic [29:0]  pix_out_data,
    input  logic [127:0] fb_in_data,
    input  logic [15:0]  fb_in_tag,
    output logic [127:0] fb_out_data,
    output logic [15:0]  fb_out_tag,
    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic         ring_in_valid,
    input  logic [15:0]  ring_in_data,
    output logic         ring_out_valid,
    output logic [15:0]  ring_out_data,
    input  logic         test_mode,
    input  logic         scan_en,
    // Scan inputs are connected when the chains are stitched
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]   scan_out,
    input  logic         mbist_en,
    output logic         mbist_done,
    output logic         mbist_fail
);

    logic               core_reset;
    logic               ring_reset;
    logic               core_reset_in_ring;
    logic               ring_reset_in_core;
    logic               core_side_reset;
    logic               ring_side_reset;

    logic               command_push_valid;
    logic [16:0]        command_push_data;
    logic               command_push_ready;
    logic               command_valid;
    logic [16:0]        command_data;
    logic               command_ready;
    logic               result_push_valid;
    logic [16:0]        result_push_data;
    logic               result_push_ready;
    logic               result_valid;
    logic [16:0]        result_data;
    logic               result_ready;
    logic               lost_request;
    logic               lost_ack;

    logic               bypass_request;
    logic               bypassed;
    logic               writable;
    logic               pixel_hold;
    logic               test_enabled;
    logic [15:0]        mbist_fails;

    logic               cfg_valid;
    logic               cfg_write;
    logic [3:0]         cfg_table;
    logic [7:0]         cfg_addr;
    logic [47:0]        cfg_wdata;
    logic [5:0][31:0]   table_rdata;
    logic [1:0][63:0]   dither_rdata;
    logic [7:0][47:0]   lattice_rdata;

    logic [15:0]        bist_en;
    logic [15:0]        bist_men;
    logic [15:0]        bist_wen;
    logic [15:0]        bist_ren;
    logic [15:0][7:0]   bist_addr;
    logic [15:0][63:0]  bist_din;
    logic [15:0]        bist_capture;

    logic [5:0]         table_men;
    logic [5:0]         table_wen;
    logic [5:0]         table_ren;
    logic [5:0][7:0]    table_addr;
    logic [5:0][31:0]   table_din;
    logic [5:0][31:0]   table_dout;
    logic [7:0]         lattice_men;
    logic [7:0]         lattice_wen;
    logic [7:0]         lattice_ren;
    logic [7:0][7:0]    lattice_addr;
    logic [7:0][47:0]   lattice_din;
    logic [7:0][47:0]   lattice_dout;
    logic [1:0]         dither_men;
    logic [1:0]         dither_wen;
    logic [1:0]         dither_ren;
    logic [1:0][7:0]    dither_addr;
    logic [1:0][63:0]   dither_din;
    logic [1:0][63:0]   dither_dout;

    logic [143:0]       bus_middle;

    assign scan_out = 8'd0;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    cce_reset_sync u_core_reset_sync (
        .clk        (clk),
        .reset_n_in (rst_n),
        .test_mode  (test_mode),
        .reset      (core_reset)
    );

    cce_reset_sync u_ring_reset_sync (
        .clk        (ring_clk),
        .reset_n_in (ring_rst_n),
        .test_mode  (test_mode),
        .reset      (ring_reset)
    );

    cce_sync #(
        .WIDTH (1)
    ) u_core_reset_to_ring (
        .clk (ring_clk),
        .d   (core_reset),
        .q   (core_reset_in_ring)
    );

    cce_sync #(
        .WIDTH (1)
    ) u_ring_reset_to_core (
        .clk (clk),
        .d   (ring_reset),
        .q   (ring_reset_in_core)
    );

    // Either reset empties both sides of both FIFOs
    assign core_side_reset = core_reset || ring_reset_in_core;
    assign ring_side_reset = ring_reset || core_reset_in_ring;

    // ------------------------------------------------------------------------
    // Frame-buffer bus
    // ------------------------------------------------------------------------

    cce_bus_stage #(
        .WIDTH (144)
    ) u_bus_stage1 (
        .clk      (clk),
        .data_in  ({fb_in_tag, fb_in_data}),
        .data_out (bus_middle)
    );

    cce_bus_stage #(
        .WIDTH (144)
    ) u_bus_stage2 (
        .clk      (clk),
        .data_in  (bus_middle),
        .data_out ({fb_out_tag, fb_out_data})
    );

    // ------------------------------------------------------------------------
    // Configuration ring
    // ------------------------------------------------------------------------

    cce_ring_node #(
        .NODE_ID (NODE_ID)
    ) u_ring_node (
        .clk            (ring_clk),
        .reset          (ring_reset),
        .side_reset     (ring_side_reset),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .command_valid  (command_push_valid),
        .command_data   (command_push_data),
        .command_ready  (command_push_ready),
        .result_valid   (result_valid),
        .result_data    (result_data),
        .result_ready   (result_ready),
        .lost_request   (lost_request),
        .lost_ack       (lost_ack)
    );

    cce_async_fifo #(
        .WIDTH     (17),
        .ADDR_BITS (3)
    ) u_command_fifo (
        .write_clk   (ring_clk),
        .write_reset (ring_side_reset),
        .write_valid (command_push_valid),
        .write_data  (command_push_data),
        .write_ready (command_push_ready),
        .read_clk    (clk),
        .read_reset  (core_side_reset),
        .read_valid  (command_valid),
        .read_data   (command_data),
        .read_ready  (command_ready)
    );

    cce_async_fifo #(
        .WIDTH     (17),
        .ADDR_BITS (2)
    ) u_read_fifo (
        .write_clk   (clk),
        .write_reset (core_side_reset),
        .write_valid (result_push_valid),
        .write_data  (result_push_data),
        .write_ready (result_push_ready),
        .read_clk    (ring_clk),
        .read_reset  (ring_side_reset),
        .read_valid  (result_valid),
        .read_data   (result_data),
        .read_ready  (result_ready)
    );

    cce_config u_config (
        .clk            (clk),
        .reset          (core_reset),
        .ring_reset     (ring_reset_in_core),
        .command_valid  (command_valid),
        .command_data   (command_data),
        .command_ready  (command_ready),
        .result_valid   (result_push_valid),
        .result_data    (result_push_data),
        .result_ready   (result_push_ready),
        .lost_request   (lost_request),
        .lost_ack       (lost_ack),
        .bypass_request (bypass_request),
        .bypassed       (bypassed),
        .writable       (writable),
        .test_enabled   (test_enabled),
        .test_busy      (pixel_hold),
        .mbist_done     (mbist_done),
        .mbist_fail     (mbist_fail),
        .mbist_fails    (mbist_fails),
        .cfg_valid      (cfg_valid),
        .cfg_write      (cfg_write),
        .cfg_table      (cfg_table),
        .cfg_addr       (cfg_addr),
        .cfg_wdata      (cfg_wdata),
        .table_rdata    (table_rdata),
        .lattice_rdata  (lattice_rdata)
    );

    // ------------------------------------------------------------------------
    // Memory BIST
    // ------------------------------------------------------------------------

    cce_mbist u_mbist (
        .clk           (clk),
        .reset         (core_reset),
        .mbist_en      (mbist_en),
        .mbist_done    (mbist_done),
        .mbist_fail    (mbist_fail),
        .mbist_fails   (mbist_fails),
        .test_enabled  (test_enabled),
        .pixel_hold    (pixel_hold),
        .bist_en       (bist_en),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_din      (bist_din),
        .bist_capture  (bist_capture),
        .table_rdata   (table_rdata),
        .dither_rdata  (dither_rdata),
        .lattice_rdata (lattice_rdata)
    );

    // ------------------------------------------------------------------------
    // Pixel engine
    // ------------------------------------------------------------------------

    cce_engine u_engine (
        .clk            (clk),
        .reset          (core_reset),
        .scan_en        (scan_en),
        .pix_in_valid   (pix_in_valid),
        .pix_in_sof     (pix_in_sof),
        .pix_in_eol     (pix_in_eol),
        .pix_in_data    (pix_in_data),
        .pix_out_valid  (pix_out_valid),
        .pix_out_sof    (pix_out_sof),
        .pix_out_eol    (pix_out_eol),
        .pix_out_data   (pix_out_data),
        .bypass_request (bypass_request),
        .pixel_hold     (pixel_hold),
        .bypassed       (bypassed),
        .writable       (writable),
        .cfg_valid      (cfg_valid),
        .cfg_write      (cfg_write),
        .cfg_table      (cfg_table),
        .cfg_addr       (cfg_addr),
        .cfg_wdata      (cfg_wdata),
        .table_rdata    (table_rdata),
        .dither_rdata   (dither_rdata),
        .lattice_rdata  (lattice_rdata),
        .bist_capture   (bist_capture),
        .table_men      (table_men),
        .table_wen      (table_wen),
        .table_ren      (table_ren),
        .table_addr     (table_addr),
        .table_din      (table_din),
        .table_dout     (table_dout),
        .lattice_men    (lattice_men),
        .lattice_wen    (lattice_wen),
        .lattice_ren    (lattice_ren),
        .lattice_addr   (lattice_addr),
        .lattice_din    (lattice_din),
        .lattice_dout   (lattice_dout),
        .dither_men     (dither_men),
        .dither_wen     (dither_wen),
        .dither_ren     (dither_ren),
        .dither_addr    (dither_addr),
        .dither_din     (dither_din),
        .dither_dout    (dither_dout)
    );

    // ------------------------------------------------------------------------
    // SRAM macros
    // ------------------------------------------------------------------------

    // Shaper tables
    cce_sram_256x32 SHP_R (
        .clk       (clk),
        .men       (table_men[0]),
        .wen       (table_wen[0]),
        .ren       (table_ren[0]),
        .addr      (table_addr[0]),
        .din       (table_din[0]),
        .dout      (table_dout[0]),
        .bist_en   (bist_en[0]),
        .bist_men  (bist_men[0]),
        .bist_wen  (bist_wen[0]),
        .bist_ren  (bist_ren[0]),
        .bist_addr (bist_addr[0]),
        .bist_din  (bist_din[0][31:0])
    );

    cce_sram_256x32 SHP_G (
        .clk       (clk),
        .men       (table_men[1]),
        .wen       (table_wen[1]),
        .ren       (table_ren[1]),
        .addr      (table_addr[1]),
        .din       (table_din[1]),
        .dout      (table_dout[1]),
        .bist_en   (bist_en[1]),
        .bist_men  (bist_men[1]),
        .bist_wen  (bist_wen[1]),
        .bist_ren  (bist_ren[1]),
        .bist_addr (bist_addr[1]),
        .bist_din  (bist_din[1][31:0])
    );

    cce_sram_256x32 SHP_B (
        .clk       (clk),
        .men       (table_men[2]),
        .wen       (table_wen[2]),
        .ren       (table_ren[2]),
        .addr      (table_addr[2]),
        .din       (table_din[2]),
        .dout      (table_dout[2]),
        .bist_en   (bist_en[2]),
        .bist_men  (bist_men[2]),
        .bist_wen  (bist_wen[2]),
        .bist_ren  (bist_ren[2]),
        .bist_addr (bist_addr[2]),
        .bist_din  (bist_din[2][31:0])
    );

    // Lattice banks
    cce_sram_256x48 LAT_0 (
        .clk       (clk),
        .men       (lattice_men[0]),
        .wen       (lattice_wen[0]),
        .ren       (lattice_ren[0]),
        .addr      (lattice_addr[0]),
        .din       (lattice_din[0]),
        .dout      (lattice_dout[0]),
        .bist_en   (bist_en[8]),
        .bist_men  (bist_men[8]),
        .bist_wen  (bist_wen[8]),
        .bist_ren  (bist_ren[8]),
        .bist_addr (bist_addr[8]),
        .bist_din  (bist_din[8][47:0])
    );

    cce_sram_256x48 LAT_1 (
        .clk       (clk),
        .men       (lattice_men[1]),
        .wen       (lattice_wen[1]),
        .ren       (lattice_ren[1]),
        .addr      (lattice_addr[1]),
        .din       (lattice_din[1]),
        .dout      (lattice_dout[1]),
        .bist_en   (bist_en[9]),
        .bist_men  (bist_men[9]),
        .bist_wen  (bist_wen[9]),
        .bist_ren  (bist_ren[9]),
        .bist_addr (bist_addr[9]),
        .bist_din  (bist_din[9][47:0])
    );

    cce_sram_256x48 LAT_2 (
        .clk       (clk),
        .men       (lattice_men[2]),
        .wen       (lattice_wen[2]),
        .ren       (lattice_ren[2]),
        .addr      (lattice_addr[2]),
        .din       (lattice_din[2]),
        .dout      (lattice_dout[2]),
        .bist_en   (bist_en[10]),
        .bist_men  (bist_men[10]),
        .bist_wen  (bist_wen[10]),
        .bist_ren  (bist_ren[10]),
        .bist_addr (bist_addr[10]),
        .bist_din  (bist_din[10][47:0])
    );

    cce_sram_256x48 LAT_3 (
        .clk       (clk),
        .men       (lattice_men[3]),
        .wen       (lattice_wen[3]),
        .ren       (lattice_ren[3]),
        .addr      (lattice_addr[3]),
        .din       (lattice_din[3]),
        .dout      (lattice_dout[3]),
        .bist_en   (bist_en[11]),
        .bist_men  (bist_men[11]),
        .bist_wen  (bist_wen[11]),
        .bist_ren  (bist_ren[11]),
        .bist_addr (bist_addr[11]),
        .bist_din  (bist_din[11][47:0])
    );

    cce_sram_256x48 LAT_4 (
        .clk       (clk),
        .men       (lattice_men[4]),
        .wen       (lattice_wen[4]),
        .ren       (lattice_ren[4]),
        .addr      (lattice_addr[4]),
        .din       (lattice_din[4]),
        .dout      (lattice_dout[4]),
        .bist_en   (bist_en[12]),
        .bist_men  (bist_men[12]),
        .bist_wen  (bist_wen[12]),
        .bist_ren  (bist_ren[12]),
        .bist_addr (bist_addr[12]),
        .bist_din  (bist_din[12][47:0])
    );

    cce_sram_256x48 LAT_5 (
        .clk       (clk),
        .men       (lattice_men[5]),
        .wen       (lattice_wen[5]),
        .ren       (lattice_ren[5]),
        .addr      (lattice_addr[5]),
        .din       (lattice_din[5]),
        .dout      (lattice_dout[5]),
        .bist_en   (bist_en[13]),
        .bist_men  (bist_men[13]),
        .bist_wen  (bist_wen[13]),
        .bist_ren  (bist_ren[13]),
        .bist_addr (bist_addr[13]),
        .bist_din  (bist_din[13][47:0])
    );

    cce_sram_256x48 LAT_6 (
        .clk       (clk),
        .men       (lattice_men[6]),
        .wen       (lattice_wen[6]),
        .ren       (lattice_ren[6]),
        .addr      (lattice_addr[6]),
        .din       (lattice_din[6]),
        .dout      (lattice_dout[6]),
        .bist_en   (bist_en[14]),
        .bist_men  (bist_men[14]),
        .bist_wen  (bist_wen[14]),
        .bist_ren  (bist_ren[14]),
        .bist_addr (bist_addr[14]),
        .bist_din  (bist_din[14][47:0])
    );

    cce_sram_256x48 LAT_7 (
        .clk       (clk),
        .men       (lattice_men[7]),
        .wen       (lattice_wen[7]),
        .ren       (lattice_ren[7]),
        .addr      (lattice_addr[7]),
        .din       (lattice_din[7]),
        .dout      (lattice_dout[7]),
        .bist_en   (bist_en[15]),
        .bist_men  (bist_men[15]),
        .bist_wen  (bist_wen[15]),
        .bist_ren  (bist_ren[15]),
        .bist_addr (bist_addr[15]),
        .bist_din  (bist_din[15][47:0])
    );

    // Tracking tables
    cce_sram_256x32 TRK_R (
        .clk       (clk),
        .men       (table_men[3]),
        .wen       (table_wen[3]),
        .ren       (table_ren[3]),
        .addr      (table_addr[3]),
        .din       (table_din[3]),
        .dout      (table_dout[3]),
        .bist_en   (bist_en[3]),
        .bist_men  (bist_men[3]),
        .bist_wen  (bist_wen[3]),
        .bist_ren  (bist_ren[3]),
        .bist_addr (bist_addr[3]),
        .bist_din  (bist_din[3][31:0])
    );

    cce_sram_256x32 TRK_G (
        .clk       (clk),
        .men       (table_men[4]),
        .wen       (table_wen[4]),
        .ren       (table_ren[4]),
        .addr      (table_addr[4]),
        .din       (table_din[4]),
        .dout      (table_dout[4]),
        .bist_en   (bist_en[4]),
        .bist_men  (bist_men[4]),
        .bist_wen  (bist_wen[4]),
        .bist_ren  (bist_ren[4]),
        .bist_addr (bist_addr[4]),
        .bist_din  (bist_din[4][31:0])
    );

    cce_sram_256x32 TRK_B (
        .clk       (clk),
        .men       (table_men[5]),
        .wen       (table_wen[5]),
        .ren       (table_ren[5]),
        .addr      (table_addr[5]),
        .din       (table_din[5]),
        .dout      (table_dout[5]),
        .bist_en   (bist_en[5]),
        .bist_men  (bist_men[5]),
        .bist_wen  (bist_wen[5]),
        .bist_ren  (bist_ren[5]),
        .bist_addr (bist_addr[5]),
        .bist_din  (bist_din[5][31:0])
    );

    // Line store
    cce_sram_256x64 DTH_0 (
        .clk       (clk),
        .men       (dither_men[0]),
        .wen       (dither_wen[0]),
        .ren       (dither_ren[0]),
        .addr      (dither_addr[0]),
        .din       (dither_din[0]),
        .dout      (dither_dout[0]),
        .bist_en   (bist_en[6]),
        .bist_men  (bist_men[6]),
        .bist_wen  (bist_wen[6]),
        .bist_ren  (bist_ren[6]),
        .bist_addr (bist_addr[6]),
        .bist_din  (bist_din[6][63:0])
    );

    cce_sram_256x64 DTH_1 (
        .clk       (clk),
        .men       (dither_men[1]),
        .wen       (dither_wen[1]),
        .ren       (dither_ren[1]),
        .addr      (dither_addr[1]),
        .din       (dither_din[1]),
        .dout      (dither_dout[1]),
        .bist_en   (bist_en[7]),
        .bist_men  (bist_men[7]),
        .bist_wen  (bist_wen[7]),
        .bist_ren  (bist_ren[7]),
        .bist_addr (bist_addr[7]),
        .bist_din  (bist_din[7][63:0])
    );

endmodule
