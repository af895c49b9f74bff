// ============================================================================
// cce_bus_stage.sv - frame-buffer read-return bus register stage
// ============================================================================

module cce_bus_stage #(
    parameter int WIDTH = 144
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] data_in,
    output logic [WIDTH-1:0] data_out
);

    logic [WIDTH-1:0] data_q;

    // No reset and no clock gate, so the bus passes during every reset
    always_ff @(posedge clk) begin
        data_q <= data_in;
    end

    assign data_out = data_q;

endmodule
