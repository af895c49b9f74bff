// ============================================================================
// cce_xcheck_tb.sv : four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module cce_xcheck_tb;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic          clk;
  logic          rst_n;
  logic          pix_in_valid;
  logic          pix_in_sof;
  logic          pix_in_eol;
  logic [35:0]   pix_in_data;
  wire           pix_out_valid;
  wire           pix_out_sof;
  wire           pix_out_eol;
  wire  [29:0]   pix_out_data;
  logic [127:0]  fb_in_data;
  logic [15:0]   fb_in_tag;
  wire  [127:0]  fb_out_data;
  wire  [15:0]   fb_out_tag;
  logic          ring_clk;
  logic          ring_rst_n;
  logic          ring_in_valid;
  logic [15:0]   ring_in_data;
  wire           ring_out_valid;
  wire  [15:0]   ring_out_data;
  logic          test_mode;
  logic          scan_en;
  logic [7:0]    scan_in;
  wire  [7:0]    scan_out;
  logic          mbist_en;
  wire           mbist_done;
  wire           mbist_fail;

  cce dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pix_in_valid   (pix_in_valid),
    .pix_in_sof     (pix_in_sof),
    .pix_in_eol     (pix_in_eol),
    .pix_in_data    (pix_in_data),
    .pix_out_valid  (pix_out_valid),
    .pix_out_sof    (pix_out_sof),
    .pix_out_eol    (pix_out_eol),
    .pix_out_data   (pix_out_data),
    .fb_in_data     (fb_in_data),
    .fb_in_tag      (fb_in_tag),
    .fb_out_data    (fb_out_data),
    .fb_out_tag     (fb_out_tag),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .mbist_en       (mbist_en),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CLK_PERIOD_NS  = 7.27;
  localparam real RING_PERIOD_NS = 20.0;
  localparam real RING_PHASE_NS  = 3.1416;
  localparam int  LINE_PIXELS    = 48;
  localparam int  MAX_FAILURES   = 12;

  // Shortest legal reset, 24 clk cycles or 8 ring_clk cycles, whichever is longer
  localparam real RESET_NS = (24.0 * CLK_PERIOD_NS > 8.0 * RING_PERIOD_NS)
                             ? 24.0 * CLK_PERIOD_NS : 8.0 * RING_PERIOD_NS;

  int cycles           = 400;
  int seed             = 1;
  int inject_at        = -1;
  int checked          = 0;
  int error_count      = 0;
  int pixels_out       = 0;
  int words_out        = 0;
  int unknown_in_reset = 0;
  bit released         = 0;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk = 0;
    forever #(CLK_PERIOD_NS / 2.0) clk = !clk;
  end

  initial begin
    ring_clk = 0;
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = !ring_clk;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Every register and every traffic input starts unknown. Only the mode pins
  // are driven, since they are strapped on the chip.
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("inject_x=%d", inject_at));
    void'($urandom(seed));

    test_mode     = 1'b0;
    scan_en       = 1'b0;
    mbist_en      = 1'b0;
    scan_in       = 'x;
    pix_in_valid  = 1'bx;
    pix_in_sof    = 1'bx;
    pix_in_eol    = 1'bx;
    pix_in_data   = 'x;
    fb_in_data    = 'x;
    fb_in_tag     = 'x;
    ring_in_valid = 1'bx;
    ring_in_data  = 'x;
    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;

    // The last edge of the shortest reset falls just inside the window
    #(RESET_NS + 0.05);
    rst_n         = 1'b1;
    ring_rst_n    = 1'b1;
    pix_in_valid  = 1'b0;
    pix_in_sof    = 1'b0;
    pix_in_eol    = 1'b0;
    ring_in_valid = 1'b0;
    released      = 1'b1;
    $display("resets released at %0.3f ns after %0.3f ns low", $realtime, RESET_NS + 0.05);
  end

  // Pixels from the first edge after release, in lines with gaps
  int pixel_x       = 0;
  bit frame_started = 0;
  bit pixel_valid;

  always @(posedge clk) begin
    if (released) begin
      pixel_valid = ($urandom % 4) != 0;
      pix_in_valid <= #0.5 pixel_valid;
      pix_in_sof   <= #0.5 pixel_valid && !frame_started;
      pix_in_eol   <= #0.5 pixel_valid && pixel_x == LINE_PIXELS - 1;
      pix_in_data  <= #0.5 {$urandom, $urandom};
      fb_in_data   <= #0.5 {$urandom, $urandom, $urandom, $urandom};
      fb_in_tag    <= #0.5 $urandom;
      if (pixel_valid) begin
        frame_started = 1;
        pixel_x       = (pixel_x + 1) % LINE_PIXELS;
      end
    end
  end

  // Ring words from the first ring cycle after release
  always @(posedge ring_clk) begin
    if (released) begin
      ring_in_valid <= #0.5 ($urandom % 3) == 0;
      ring_in_data  <= #0.5 $urandom;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Icarus 13 gives $isunknown of a concatenation as 1 whatever its bits, so
  // every test here reduces with XOR, which is X for any X or Z bit. A one-bit
  // output is passed zero-extended.
  function automatic void check(string name, logic [7:0] value);
    if ((^value) === 1'bx) begin
      error_count++;
      $display("XCHECK FAIL at %0.3f ns, cycle %0d after release: %s = %b",
               $realtime, checked, name, value);
    end
  endfunction

  // Optional X on pix_out_valid, to show that the check fails
  always @(posedge clk) begin
    if (released && inject_at >= 0 && checked == inject_at)
      force pix_out_valid = 1'bx;
    else if (released && inject_at >= 0 && checked == inject_at + 1)
      release pix_out_valid;
  end

  // Unknown outputs early in reset show that the run starts from X
  always @(negedge clk) begin
    if (!released
        && (^{pix_out_valid, pix_out_sof, pix_out_eol, ring_out_valid, mbist_done, mbist_fail}) === 1'bx)
      unknown_in_reset++;
  end

  always @(negedge clk) begin
    if (released) begin
      check("pix_out_valid", pix_out_valid);
      check("pix_out_sof", pix_out_sof);
      check("pix_out_eol", pix_out_eol);
      check("ring_out_valid", ring_out_valid);
      check("mbist_done", mbist_done);
      check("mbist_fail", mbist_fail);
      check("scan_out", scan_out);
      pixels_out += pix_out_valid === 1'b1;
      words_out  += ring_out_valid === 1'b1;
      checked++;

      if (error_count >= MAX_FAILURES || checked == cycles) begin
        $display("%0d clk cycles in reset with an unknown output", unknown_in_reset);
        $display("%0d clk cycles checked, %0d with a pixel out, %0d with a ring word out",
                 checked, pixels_out, words_out);
        $display("%0d unknown values", error_count);
        if (unknown_in_reset == 0)
          $display("XCHECK FAIL: no output was unknown in reset, so the run did not start from X");
        else if (error_count == 0)
          $display("XCHECK PASS");
        else
          $display("XCHECK FAIL");
        $finish;
      end
    end
  end

endmodule
