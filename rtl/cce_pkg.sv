// ============================================================================
// cce_pkg.sv - common constants of the pixel path
// ============================================================================

package cce_pkg;

    // ------------------------------------------------------------------------
    // Pixel path
    // ------------------------------------------------------------------------

    // Lattice interpolation fraction width, 7 to 11
    localparam int LATTICE_FRAC_BITS = 10;

    // Edges from the input register to the output register
    localparam int LATENCY = 19;

    // Cycles without a valid pixel before a bypass request is taken
    localparam int IDLE_SWITCH_CYCLES = 1024;

    // ------------------------------------------------------------------------
    // Macro index m and table number, counted from red
    // ------------------------------------------------------------------------

    localparam int MACRO_SHP_R = 0;
    localparam int MACRO_TRK_R = 3;
    localparam int MACRO_DTH_0 = 6;
    localparam int MACRO_LAT_0 = 8;

    localparam logic [3:0] TABLE_SHP_R = 4'd0;
    localparam logic [3:0] TABLE_TRK_R = 4'd3;

endpackage
