// ============================================================================
// cce_scan_tb.sv : scan shift flush through every chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module cce_scan_tb;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  localparam int CHAINS = 8;

  logic                shift_clk;
  logic [7:0]          scan_in;
  wire  [7:0]          scan_out;
  wire                 pix_out_valid;
  wire                 pix_out_sof;
  wire                 pix_out_eol;
  wire  [29:0]         pix_out_data;
  wire  [127:0]        fb_out_data;
  wire  [15:0]         fb_out_tag;
  wire                 ring_out_valid;
  wire  [15:0]         ring_out_data;
  wire                 mbist_done;
  wire                 mbist_fail;

  // Shift mode: both clocks on one 40 ns waveform, resets inactive
  cce dut (
    .clk            (shift_clk),
    .rst_n          (1'b1),
    .pix_in_valid   (1'b0),
    .pix_in_sof     (1'b0),
    .pix_in_eol     (1'b0),
    .pix_in_data    (36'd0),
    .pix_out_valid  (pix_out_valid),
    .pix_out_sof    (pix_out_sof),
    .pix_out_eol    (pix_out_eol),
    .pix_out_data   (pix_out_data),
    .fb_in_data     (128'd0),
    .fb_in_tag      (16'd0),
    .fb_out_data    (fb_out_data),
    .fb_out_tag     (fb_out_tag),
    .ring_clk       (shift_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .mbist_en       (1'b0),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real PERIOD_NS    = 40.0;
  localparam int  MAX_FAILURES = 8;

  int length [CHAINS];
  bit invert [CHAINS];
  int compared_bits = 256;
  int seed          = 1;
  int length_error  = -1;
  int longest       = 0;

  initial begin
    int value;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("SCAN FAIL: no +length%0d", chain);
        $finish;
      end
      length[chain] = value;
      value = 0;
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), value));
      invert[chain] = value[0];
    end
    void'($value$plusargs("bits=%d", compared_bits));
    void'($value$plusargs("seed=%d", seed));

    // A wrong expected length on one chain, to show that the check fails
    if ($value$plusargs("length_error=%d", length_error)) begin
      length[length_error]++;
      $display("expected length of chain %0d raised by one", length_error);
    end

    for (int chain = 0; chain < CHAINS; chain++)
      if (length[chain] > longest)
        longest = length[chain];
    void'($urandom(seed));
  end

  // ==========================================================================
  // Shift clock
  // ==========================================================================

  initial begin
    shift_clk = 0;
    forever #(PERIOD_NS / 2.0) shift_clk = !shift_clk;
  end

  // ==========================================================================
  // Pattern and comparison
  // ==========================================================================

  // Bit j enters each chain at rising edge j + 1. After edge c the output of
  // a chain of L flip-flops holds bit c - L, and is unknown while c < L,
  // since every flip-flop starts unknown.
  logic [CHAINS-1:0] pattern [$];
  int               edges = 0;
  int               errors [CHAINS];
  int               checked [CHAINS];
  int               error_count = 0;

  // The delay lets the settings block seed $urandom first
  initial begin
    #0;
    forever begin
      scan_in = $urandom;
      pattern.push_back(scan_in);
      @(negedge shift_clk);
    end
  end

  always @(posedge shift_clk)
    edges++;

  always @(negedge shift_clk) begin
    if (edges > 0) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic [CHAINS-1:0] word;
        logic              expected;
        logic              actual;
        actual = scan_out[chain];
        if (edges < length[chain]) begin
          expected = 1'bx;
        end else begin
          word     = pattern[edges - length[chain]];
          expected = word[chain] ^ invert[chain];
          checked[chain]++;
        end
        if (actual !== expected) begin
          errors[chain]++;
          error_count++;
          if (error_count <= MAX_FAILURES)
            $display("SCAN FAIL at edge %0d: scan_out[%0d] = %b, expected %b",
                     edges, chain, actual, expected);
        end
      end

      if (edges == longest + compared_bits) begin
        for (int chain = 0; chain < CHAINS; chain++)
          $display("chain %0d: %0d flip-flops, %0d bits compared, %0d errors",
                   chain, length[chain], checked[chain], errors[chain]);
        $display("%0d shift cycles, %0d errors", edges, error_count);
        if (error_count == 0)
          $display("SCAN PASS");
        else
          $display("SCAN FAIL");
        $finish;
      end
    end
  end

endmodule

// ============================================================================
// Clock gate model
// ============================================================================

// read_liberty writes no model of an integrated clock gate, so this one
// follows the cell's Liberty description: a latch open while CLK is low
// holds GATE or SCE, and GCLK is CLK and the latched enable.
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  reg enable;

  always @*
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
