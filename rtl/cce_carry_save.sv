// ============================================================================
// cce_carry_save.sv - 3:2 compressor tree
// ============================================================================

module cce_carry_save #(
    parameter int ROWS    = 3,
    parameter int WIDTH   = 16,
    parameter int VECTORS = 2
) (
    input  logic [ROWS-1:0][WIDTH-1:0]    rows,
    output logic [VECTORS-1:0][WIDTH-1:0] vectors
);

    // ------------------------------------------------------------------------
    // Tree shape
    // ------------------------------------------------------------------------

    // Every level turns each group of three rows into two and passes the
    // rest on. All levels are kept in one array, level after level.
    function automatic int rows_at(int level);
        int count;
        count = ROWS;
        for (int step = 0; step < level; step++) begin
            count = count - count / 3;
        end
        return count;
    endfunction

    function automatic int level_count();
        int level;
        level = 0;
        while (rows_at(level) > VECTORS) begin
            level++;
        end
        return level;
    endfunction

    function automatic int offset_of(int level);
        int offset;
        offset = 0;
        for (int step = 0; step < level; step++) begin
            offset += rows_at(step);
        end
        return offset;
    endfunction

    localparam int LEVELS = level_count();
    localparam int STORED = offset_of(LEVELS + 1);
    localparam int LAST   = offset_of(LEVELS);

    logic [STORED-1:0][WIDTH-1:0] tree;

    // ------------------------------------------------------------------------
    // Levels
    // ------------------------------------------------------------------------

    assign tree[ROWS-1:0] = rows;

    for (genvar level = 1; level <= LEVELS; level++) begin : g_level
        localparam int COUNT  = rows_at(level - 1);
        localparam int SOURCE = offset_of(level - 1);
        localparam int TARGET = offset_of(level);
        localparam int GROUPS = COUNT / 3;

        for (genvar group = 0; group < GROUPS; group++) begin : g_adder
            logic [WIDTH-1:0] a;
            logic [WIDTH-1:0] b;
            logic [WIDTH-1:0] c;
            logic [WIDTH-1:0] majority;

            assign a        = tree[SOURCE + 3 * group];
            assign b        = tree[SOURCE + 3 * group + 1];
            assign c        = tree[SOURCE + 3 * group + 2];
            assign majority = (a & b) | (a & c) | (b & c);

            assign tree[TARGET + 2 * group]     = a ^ b ^ c;
            assign tree[TARGET + 2 * group + 1] = majority << 1;
        end

        for (genvar rest = 0; rest < COUNT - 3 * GROUPS; rest++) begin : g_pass
            assign tree[TARGET + 2 * GROUPS + rest] = tree[SOURCE + 3 * GROUPS + rest];
        end
    end

    // A level can step over the requested count, which only happens for
    // five vectors or more
    if (rows_at(LEVELS) != VECTORS) begin : g_check
        $error("cce_carry_save: %0d rows cannot end in %0d vectors", ROWS, VECTORS);
    end

    // The sum of the vectors equals the sum of the rows modulo 2^WIDTH
    assign vectors = tree[LAST +: VECTORS];

endmodule
