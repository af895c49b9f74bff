// ============================================================================
// cce_reset_sync.sv - synchronous active-high reset for one domain
// ============================================================================

module cce_reset_sync (
    input  logic clk,
    input  logic reset_n_in,
    input  logic test_mode,
    output logic reset
);

    logic stage1_n;
    logic stage2_n;

    // Assertion and release are both synchronized, so every register of the
    // domain enters and leaves reset on the same edge.
    always_ff @(posedge clk) begin
        stage1_n <= reset_n_in;
        stage2_n <= stage1_n;
    end

    // Test mode hands reset to the tester
    assign reset = test_mode ? !reset_n_in : !stage2_n;

endmodule
