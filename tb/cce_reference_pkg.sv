// ============================================================================
// cce_reference_pkg.sv : reference model of the pixel path
// ============================================================================

`timescale 1ns/1ps

package cce_reference_pkg;

  // ==========================================================================
  // Constants
  // ==========================================================================

  // Kept here and not taken from the design package, because the bench also
  // runs on netlists, which carry no package.
  localparam int LATTICE_FRAC_BITS = 10;

  localparam int NODE_ID           = 1;
  localparam int LATENCY           = 19;
  localparam int IDLE_SWITCH       = 1024;
  localparam int LINE_STORE_PIXELS = 2048;
  localparam int MIN_DIFFUSION     = 32;

  localparam int OP_REGISTER_WRITE = 0;
  localparam int OP_TABLE_WRITE    = 1;
  localparam int OP_READ_REQUEST   = 2;
  localparam int OP_READ_FETCH     = 3;

  localparam int REG_ID          = 8'h00;
  localparam int REG_CTRL        = 8'h01;
  localparam int REG_STATUS      = 8'h02;
  localparam int REG_MBIST_FAILS = 8'h03;

  localparam int STATUS_LOST = 3;

  localparam int TABLE_SHP_R = 0;
  localparam int TABLE_TRK_R = 3;
  localparam int TABLE_LAT_0 = 8;

  // ==========================================================================
  // Table shadow
  // ==========================================================================

  logic [47:0] table_value [16][256];
  bit          table_known [16][256];
  bit          missing_entry;

  function automatic bit table_mapped(int number);
    return number != 6 && number != 7;
  endfunction

  function automatic bit table_wide(int number);
    return number >= TABLE_LAT_0;
  endfunction

  function automatic string table_name(int number);
    case (number)
      0: return "SHP_R";
      1: return "SHP_G";
      2: return "SHP_B";
      3: return "TRK_R";
      4: return "TRK_G";
      5: return "TRK_B";
      6: return "table 6";
      7: return "table 7";
      default: return $sformatf("LAT_%0d", number - TABLE_LAT_0);
    endcase
  endfunction

  function automatic logic [47:0] table_entry(int number, int entry);
    if (!table_known[number][entry])
      missing_entry = 1;
    return table_value[number][entry];
  endfunction

  function automatic void clear_shadow();
    foreach (table_value[number, entry]) begin
      table_value[number][entry] = '0;
      table_known[number][entry] = 0;
    end
    missing_entry = 0;
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Own generator, so that runs repeat whatever the simulator seeds
  bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(int seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic bit [63:0] random_next(bit [63:0] value);
    /* verilator no_inline_task */
    bit [63:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 7);
    next = next ^ (next << 17);
    return next;
  endfunction

  function automatic bit [31:0] random_word();
    random_state = random_next(random_state);
    return random_state[47:16];
  endfunction

  function automatic bit random_bit();
    bit [31:0] word;
    word = random_word();
    return word[0];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic bit random_chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // ==========================================================================
  // Arithmetic helpers
  // ==========================================================================

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int entry_value(logic [31:0] entry);
    return int'(entry[31:16]);
  endfunction

  function automatic int entry_slope(logic [31:0] entry);
    return int'($signed(entry[15:0]));
  endfunction

  // ==========================================================================
  // Shaper
  // ==========================================================================

  function automatic int shaper(int number, int code);
    logic [31:0] entry;
    int          fraction;
    int          linear;
    entry    = 32'(table_entry(number, code >> 4));
    fraction = code & 15;
    linear   = entry_value(entry) + ((entry_slope(entry) * fraction + 8) >>> 4);
    return clamp(linear, 0, 65535);
  endfunction

  // ==========================================================================
  // Lattice
  // ==========================================================================

  function automatic logic [47:0] lattice_node(int red, int green, int blue);
    int bank;
    int address;
    bank    = 4 * (red % 2) + 2 * (green % 2) + (blue % 2);
    address = 25 * (red >> 1) + 5 * (green >> 1) + (blue >> 1);
    return table_entry(TABLE_LAT_0 + bank, address);
  endfunction

  function automatic int node_channel(logic [47:0] node, int channel);
    return int'(node[47 - 16 * channel -: 16]);
  endfunction

  function automatic void lattice(input int linear [3], output int corrected [3]);
    int          index [3];
    int          fraction [3];
    logic [47:0] c000, c111, v1, v2;
    int          f1, f2, f3;
    bit          ge_rg, ge_gb, ge_rb;
    int          sum;
    int          r, g, b;

    for (int channel = 0; channel < 3; channel++) begin
      index[channel]    = linear[channel] >> 13;
      fraction[channel] = (linear[channel] >> (13 - LATTICE_FRAC_BITS)) & ((1 << LATTICE_FRAC_BITS) - 1);
    end
    r = index[0];
    g = index[1];
    b = index[2];

    ge_rg = fraction[0] >= fraction[1];
    ge_gb = fraction[1] >= fraction[2];
    ge_rb = fraction[0] >= fraction[2];

    c000 = lattice_node(r, g, b);
    c111 = lattice_node(r + 1, g + 1, b + 1);

    // Tetrahedron select
    if (ge_rg && ge_gb) begin
      v1 = lattice_node(r + 1, g, b);
      v2 = lattice_node(r + 1, g + 1, b);
      f1 = fraction[0];
      f2 = fraction[1];
      f3 = fraction[2];
    end else if (ge_rg && ge_rb) begin
      v1 = lattice_node(r + 1, g, b);
      v2 = lattice_node(r + 1, g, b + 1);
      f1 = fraction[0];
      f2 = fraction[2];
      f3 = fraction[1];
    end else if (ge_rg) begin
      v1 = lattice_node(r, g, b + 1);
      v2 = lattice_node(r + 1, g, b + 1);
      f1 = fraction[2];
      f2 = fraction[0];
      f3 = fraction[1];
    end else if (ge_gb && ge_rb) begin
      v1 = lattice_node(r, g + 1, b);
      v2 = lattice_node(r + 1, g + 1, b);
      f1 = fraction[1];
      f2 = fraction[0];
      f3 = fraction[2];
    end else if (ge_gb) begin
      v1 = lattice_node(r, g + 1, b);
      v2 = lattice_node(r, g + 1, b + 1);
      f1 = fraction[1];
      f2 = fraction[2];
      f3 = fraction[0];
    end else begin
      v1 = lattice_node(r, g, b + 1);
      v2 = lattice_node(r, g + 1, b + 1);
      f1 = fraction[2];
      f2 = fraction[1];
      f3 = fraction[0];
    end

    // Interpolation per output channel
    for (int channel = 0; channel < 3; channel++) begin
      sum = f1 * (node_channel(v1, channel) - node_channel(c000, channel))
          + f2 * (node_channel(v2, channel) - node_channel(v1, channel))
          + f3 * (node_channel(c111, channel) - node_channel(v2, channel));
      corrected[channel] = clamp(node_channel(c000, channel)
                                 + ((sum + (1 << (LATTICE_FRAC_BITS - 1))) >>> LATTICE_FRAC_BITS),
                                 0, 65535);
    end
  endfunction

  // ==========================================================================
  // Grayscale tracking
  // ==========================================================================

  function automatic int tracking_index(int corrected);
    int position;
    if (corrected < 32)
      return corrected;
    position = 15;
    while (((corrected >> position) & 1) == 0)
      position--;
    return 32 + 16 * (position - 5) + ((corrected >> (position - 4)) & 15);
  endfunction

  function automatic int tracking_fraction(int corrected);
    int position;
    if (corrected < 32)
      return 0;
    position = 15;
    while (((corrected >> position) & 1) == 0)
      position--;
    return (corrected & ((1 << (position - 4)) - 1)) << (15 - position);
  endfunction

  function automatic int tracking(int number, int corrected);
    logic [31:0] entry;
    int          fraction;
    entry    = 32'(table_entry(number, tracking_index(corrected)));
    fraction = tracking_fraction(corrected);
    return clamp(entry_value(entry) + ((entry_slope(entry) * fraction + 1024) >>> 11), 0, 16383);
  endfunction

  // Lowest input code of a tracking entry, used to shape sensible tables
  function automatic int tracking_entry_start(int index);
    int octave;
    if (index < 32)
      return index;
    octave = (index - 32) / 16;
    return (16 + (index - 32) % 16) << (octave + 1);
  endfunction

  // ==========================================================================
  // Dither
  // ==========================================================================

  function automatic int dither_offset(int frame, int x, int y);
    return 4 * ((frame + x + 2 * y) & 3) - 6;
  endfunction

  // Returns the 10-bit output and the new error of one channel
  function automatic void dither(input int level, input int offset, input int above,
                                 input int left, output int quantized, output int error);
    int base;
    int value;
    base      = level + offset + (above >>> 4);
    value     = base + ((7 * left) >>> 4);
    quantized = clamp((value + 8) >>> 4, 0, 1023);
    error     = clamp(value - 16 * quantized, -16, 15);
  endfunction

  // ==========================================================================
  // Bypass
  // ==========================================================================

  function automatic logic [29:0] bypass_pixel(logic [35:0] data);
    return {data[35:26], data[23:14], data[11:2]};
  endfunction

endpackage
