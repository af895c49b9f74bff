// ============================================================================
// cce_input.sv - pixel input register and bypass state
// ============================================================================

module cce_input
    import cce_pkg::*;
(
    input  logic        clk,
    input  logic        reset,

    input  logic        pix_in_valid,
    input  logic        pix_in_sof,
    input  logic        pix_in_eol,
    input  logic [35:0] pix_in_data,

    input  logic        bypass_request,
    input  logic        pixel_hold,
    input  logic        engine_busy,

    output logic        pixel_valid,
    output logic        pixel_sof,
    output logic        pixel_eol,
    output logic        pixel_bypass,
    output logic        pixel_engine,
    output logic [35:0] pixel_data,

    output logic        bypassed,
    output logic        writable
);

    localparam int IDLE_BITS = $clog2(IDLE_SWITCH_CYCLES) + 1;

    logic                 in_valid;
    logic                 in_sof;
    logic                 in_eol;
    logic [35:0]          in_data;
    logic                 in_request;

    logic                 framed;
    logic                 bypass_state;
    logic [IDLE_BITS-1:0] idle_count;

    logic                 accept;
    logic                 idle;
    logic                 mode;

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------

    // The port registers are neither reset nor gated, so that every input
    // pin lands on a flip-flop with no logic in front of it.
    always_ff @(posedge clk) begin
        in_valid   <= pix_in_valid;
        in_sof     <= pix_in_sof;
        in_eol     <= pix_in_eol;
        in_data    <= pix_in_data;
        in_request <= bypass_request;
    end

    // ------------------------------------------------------------------------
    // Frame lock and bypass state
    // ------------------------------------------------------------------------

    assign accept = in_valid && !reset && !pixel_hold && (in_sof || framed);
    assign idle   = idle_count[IDLE_BITS-1];

    // A sof pixel sees CTRL.BYPASS from before its own edge
    assign mode = (accept && in_sof || idle) ? in_request : bypass_state;

    always_ff @(posedge clk) begin
        if (reset) begin
            framed       <= 1'b0;
            bypass_state <= 1'b1;
            idle_count   <= '0;
        end else begin
            if (pixel_hold) begin
                framed <= 1'b0;
            end else if (accept && in_sof) begin
                framed <= 1'b1;
            end

            bypass_state <= mode;

            if (in_valid) begin
                idle_count <= '0;
            end else if (!idle) begin
                idle_count <= idle_count + 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Pixel at edge 0
    // ------------------------------------------------------------------------

    assign pixel_valid  = accept;
    assign pixel_sof    = in_sof;
    assign pixel_eol    = in_eol;
    assign pixel_bypass = mode;
    assign pixel_engine = accept && !mode;
    assign pixel_data   = in_data;

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    assign bypassed = mode;
    assign writable = mode && !engine_busy;

endmodule
