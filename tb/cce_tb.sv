// ============================================================================
// cce_tb.sv : self-checking top-level testbench of cce
// ============================================================================

`timescale 1ns/1ps

module cce_tb;

  import cce_reference_pkg::*;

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
  // Run settings and verdict
  // ==========================================================================

  localparam longint NEVER          = 64'sh3FFF_FFFF_FFFF_FFFF;
  localparam int     FIRST_SAMPLE   = 2;
  localparam int     MAX_FAILURES   = 12;
  localparam real    WATCHDOG_NS    = 6.0e6;

  string test_name = "workload";
  int    seed      = 1;
  int    error_count;

  function automatic void finish_run();
    if (error_count == 0) begin
      $display("run %s passed", test_name);
      $display("BENCH PASS");
    end else begin
      $display("%0d failures in %s", error_count, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (error_count >= MAX_FAILURES)
      finish_run();
  endfunction

  // A stimulus that breaks the bench's own timing rules is a bench fault
  function automatic void stimulus_error(string message);
    fail({"stimulus outside the bench's timing rules: ", message});
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  localparam real RING_PERIOD_NS = 20.0;
  localparam real RING_PHASE_NS  = 3.1416;

  real     clk_period_ns  = 7.27;
  real     reset_hold_ns  = 175.0;
  bit      clk_running    = 1;
  longint  clk_edges      = 0;
  longint  ring_edges     = 0;
  realtime clk_last_rise  = 0;
  realtime ring_last_rise = 0;

  initial begin
    string period_text;
    clk = 0;
    if ($value$plusargs("period_ns=%s", period_text))
      clk_period_ns = period_text.atoreal();
    reset_hold_ns = 24.0 * clk_period_ns;
    if (reset_hold_ns < 8.0 * RING_PERIOD_NS)
      reset_hold_ns = 8.0 * RING_PERIOD_NS;
    reset_hold_ns += 0.05;
    forever begin
      #(clk_period_ns / 2.0);
      if (clk)
        clk = 0;
      else if (clk_running)
        clk = 1;
    end
  end

  // Exactly 20 ns, with a phase that never lines up with clk
  initial begin
    ring_clk = 0;
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = !ring_clk;
  end

  always @(posedge clk) begin
    clk_edges++;
    clk_last_rise = $realtime;
  end

  always @(posedge ring_clk) begin
    ring_edges++;
    ring_last_rise = $realtime;
  end

  task automatic clk_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // Moves an asynchronous event off every rising edge
  task automatic avoid_edges();
    realtime now;
    realtime next_clk;
    realtime next_ring;
    forever begin
      now       = $realtime;
      next_clk  = (clk_edges == 0) ? clk_period_ns / 2.0 : clk_last_rise + clk_period_ns;
      next_ring = (ring_edges == 0) ? RING_PHASE_NS + RING_PERIOD_NS / 2.0 : ring_last_rise + RING_PERIOD_NS;
      if ((clk_running && (now - clk_last_rise < 0.1 || next_clk - now < 0.1))
          || now - ring_last_rise < 0.1 || next_ring - now < 0.1)
        #0.25;
      else
        break;
    end
  endtask

  // ==========================================================================
  // Reset events
  // ==========================================================================

  typedef struct {
    longint assert_edge;
    longint release_edge;
  } reset_event_t;

  reset_event_t core_resets [$];
  reset_event_t ring_resets [$];
  int           core_reset_applied;
  int           ring_reset_applied;

  // ==========================================================================
  // Pixel domain state
  // ==========================================================================

  typedef struct {
    bit          valid;
    bit          sof;
    bit          eol;
    logic [35:0] data;
  } pixel_t;

  typedef struct {
    bit           valid;
    bit           sof;
    bit           eol;
    logic [35:0]  data;
    bit           request;
    bit           mbist;
    logic [143:0] bus;
  } sample_t;

  typedef struct {
    int        frame;
    int        x;
    int        y;
    int        line_length;
    int        previous_length;
    bit        started;
    bit        after_eol;
    bit        bypassed;
    int        idle;
    bit        switched;
    bit [14:0] left_error;
    int        line_store;
    bit        line_bypass;
    bit        previous_bypass;
  } pixel_state_t;

  pixel_t       pixel_queue [$];
  sample_t      pixel_history [64];
  longint       pixel_popped;
  realtime      sof_sample_time;
  int           drive_idle;
  pixel_state_t state;
  byte          error_line [2][LINE_STORE_PIXELS][3];

  // CTRL.BYPASS as known at each edge, and the window in which a write lands
  bit ctrl_bypass = 1;
  bit ctrl_pending = 1;
  bit ctrl_window;

  // Throughput and golden comparison
  bit          workload_armed;
  longint      workload_first_edge;
  longint      workload_last_edge;
  realtime     workload_first_time;
  realtime     workload_last_time;
  longint      workload_pixels;
  bit          golden_active;
  int          golden_index;
  int          golden_count;
  logic [32:0] golden_expected [131072];
  int          tracking_hits [256];
  longint      engine_pixels;
  longint      bypass_pixels;

  // Memory BIST
  localparam longint MBIST_DONE_EDGE = 5158;

  bit     mbist_request;
  bit     mbist_driven;
  longint mbist_origin = NEVER;
  longint mbist_ready_edge = 0;
  longint mbist_rise_edge = NEVER;
  longint mbist_clear_edge = 4;
  bit     mbist_done_seen;
  longint mbist_done_edge;

  // ==========================================================================
  // Pixel reference model
  // ==========================================================================

  localparam int KIND_NORMAL    = 0;
  localparam int KIND_MAYBE_IN  = 1;
  localparam int KIND_MAYBE_OUT = 2;
  localparam int KIND_DROP      = 3;

  function automatic void reset_pixel_model();
    state.frame           = 0;
    state.x               = 0;
    state.y               = 0;
    state.line_length     = 0;
    state.previous_length = 0;
    state.started         = 0;
    state.after_eol       = 0;
    state.bypassed        = 1;
    state.idle            = 0;
    state.switched        = 0;
    state.left_error      = '0;
    state.line_store      = 0;
    state.line_bypass     = 0;
    state.previous_bypass = 0;
  endfunction

  function automatic int pixel_kind(longint sample);
    int     kind;
    longint assert_edge;
    longint release_edge;
    kind = KIND_NORMAL;
    for (int i = core_resets.size() - 1; i >= 0 && i >= core_resets.size() - 4; i--) begin
      assert_edge  = core_resets[i].assert_edge;
      release_edge = core_resets[i].release_edge;
      if (sample < assert_edge && assert_edge <= sample + LATENCY) begin
        if (assert_edge + 2 <= sample + LATENCY)
          kind = KIND_DROP;
        else if (kind < KIND_MAYBE_OUT)
          kind = KIND_MAYBE_OUT;
      end else if (assert_edge <= sample && sample < release_edge) begin
        kind = KIND_DROP;
      end else if (release_edge <= sample && sample <= release_edge + 2) begin
        if (kind < KIND_MAYBE_IN)
          kind = KIND_MAYBE_IN;
      end
    end
    return kind;
  endfunction

  function automatic void engine_pixel(input logic [35:0] data, output logic [29:0] result);
    int code [3];
    int linear [3];
    int corrected [3];
    int level [3];
    int quantized [3];
    int error;
    int offset;
    int above;
    int left;
    int weight;
    int neighbour;

    for (int channel = 0; channel < 3; channel++) begin
      code[channel]   = int'(data[35 - 12 * channel -: 12]);
      linear[channel] = shaper(TABLE_SHP_R + channel, code[channel]);
    end
    lattice(linear, corrected);
    for (int channel = 0; channel < 3; channel++) begin
      level[channel] = tracking(TABLE_TRK_R + channel, corrected[channel]);
      tracking_hits[tracking_index(corrected[channel])]++;
    end

    // Dither
    offset = dither_offset(state.frame, state.x, state.y);
    for (int channel = 0; channel < 3; channel++) begin
      above = 0;
      if (state.y > 0 && state.previous_length >= MIN_DIFFUSION && !state.previous_bypass) begin
        for (int step = -1; step <= 1; step++) begin
          neighbour = state.x + step;
          weight    = (step == 1) ? 3 : (step == 0) ? 5 : 1;
          if (neighbour >= 0 && neighbour < state.previous_length && neighbour < LINE_STORE_PIXELS)
            above += weight * int'(error_line[1 - state.line_store][neighbour][channel]);
        end
      end
      left = (state.x == 0 || state.line_bypass) ? 0 : int'($signed(state.left_error[5 * channel +: 5]));
      dither(level[channel], offset, above, left, quantized[channel], error);
      state.left_error[5 * channel +: 5] = 5'(error);
      if (state.x < LINE_STORE_PIXELS)
        error_line[state.line_store][state.x][channel] = 8'(error);
    end
    result = {10'(quantized[0]), 10'(quantized[1]), 10'(quantized[2])};

    if (missing_entry) begin
      stimulus_error("an engine pixel used a table entry that was never loaded");
      missing_entry = 0;
    end
  endfunction

  // One sampled edge through the model; gives the expected output
  function automatic void pixel_step(input sample_t sample, output bit valid, output bit sof,
                                     output bit eol, output logic [29:0] data);
    valid = 0;
    sof   = 0;
    eol   = 0;
    data  = '0;

    // Idle edges and the stopped-video switch
    if (!sample.valid) begin
      if (state.idle < 1_000_000)
        state.idle++;
      if (state.idle >= IDLE_SWITCH && state.bypassed != sample.request) begin
        state.bypassed = sample.request;
        state.switched = 1;
      end
      return;
    end
    if (state.idle >= IDLE_SWITCH - 24 && state.idle < IDLE_SWITCH && state.bypassed != sample.request)
      stimulus_error("a pixel arrives just before the stopped-video switch");
    if (state.switched && state.idle < IDLE_SWITCH + 30)
      stimulus_error("a pixel arrives just after the stopped-video switch");
    state.idle     = 0;
    state.switched = 0;

    // Position counters
    if (sample.sof) begin
      state.bypassed        = sample.request;
      state.frame           = (state.frame + 1) & 3;
      state.started         = 1;
      state.x               = 0;
      state.y               = 0;
      state.line_length     = 0;
      state.previous_length = 0;
      state.line_bypass     = 0;
    end else if (state.after_eol) begin
      state.x               = 0;
      state.y               = (state.y < 4095) ? state.y + 1 : 4095;
      state.previous_length = state.line_length;
      state.previous_bypass = state.line_bypass;
      state.line_length     = 0;
      state.line_store      = 1 - state.line_store;
      state.line_bypass     = 0;
    end else begin
      state.x = (state.x < 4095) ? state.x + 1 : 4095;
    end
    state.line_length++;
    state.after_eol = sample.eol;

    if (!state.started)
      return;
    valid = 1;
    sof   = sample.sof;
    eol   = sample.eol;

    // A bypass pixel has no error, and an engine pixel after one in its line
    // or below a line that held one takes that term as zero
    if (state.bypassed) begin
      data              = bypass_pixel(sample.data);
      state.line_bypass = 1;
      bypass_pixels++;
      return;
    end
    engine_pixel(sample.data, data);
    engine_pixels++;
  endfunction

  // ==========================================================================
  // Pixel domain checks
  // ==========================================================================

  function automatic void compare_pixel(bit valid, bit sof, bit eol, logic [29:0] data, longint sample);
    if (pix_out_valid !== valid || pix_out_sof !== sof || pix_out_eol !== eol
        || (valid && pix_out_data !== data))
      fail($sformatf("pixel sampled at edge %0d: expected valid %0d sof %0d eol %0d data %08h, seen %0d %0d %0d %08h",
                     sample, valid, sof, eol, data, pix_out_valid, pix_out_sof, pix_out_eol, pix_out_data));
  endfunction

  function automatic void expect_no_pixel(longint sample);
    if (pix_out_valid !== 1'b0 || pix_out_sof !== 1'b0 || pix_out_eol !== 1'b0)
      fail($sformatf("pixel sampled at edge %0d must not be delivered, seen valid %0d sof %0d eol %0d",
                     sample, pix_out_valid, pix_out_sof, pix_out_eol));
  endfunction

  function automatic void record_output();
    logic [32:0] expected;
    if (!pix_out_valid)
      return;
    if (workload_armed) begin
      if (workload_pixels == 0) begin
        workload_first_edge = clk_edges;
        workload_first_time = $realtime;
      end
      workload_last_edge = clk_edges;
      workload_last_time = $realtime;
      workload_pixels++;
    end
    if (golden_active) begin
      if (golden_index >= golden_count) begin
        fail($sformatf("golden: output pixel %0d is beyond the %0d expected", golden_index, golden_count));
      end else begin
        expected = golden_expected[golden_index];
        if ({1'b0, pix_out_sof, pix_out_eol, pix_out_data} !== expected)
          fail($sformatf("golden: output pixel %0d expected %08h, seen %08h", golden_index,
                         expected[31:0], {pix_out_sof, pix_out_eol, pix_out_data}));
      end
      golden_index++;
    end
  endfunction

  function automatic void observe_pixel();
    longint       observed;
    longint       sample;
    sample_t      record;
    int           kind;
    bit           valid;
    bit           sof;
    bit           eol;
    logic [29:0]  data;
    pixel_state_t saved;

    observed = clk_edges;
    sample   = observed - LATENCY;
    if (observed < 3)
      return;
    if (sample < FIRST_SAMPLE) begin
      expect_no_pixel(sample);
      return;
    end
    record = pixel_history[sample % 64];

    while (core_reset_applied < core_resets.size()
           && core_resets[core_reset_applied].assert_edge <= sample) begin
      reset_pixel_model();
      core_reset_applied++;
    end
    kind = pixel_kind(sample);
    if (record.mbist) begin
      state.started = 0;
      kind          = KIND_DROP;
      if (record.valid) begin
        state.idle     = 0;
        state.switched = 0;
      end else if (state.idle < 1_000_000) begin
        state.idle++;
      end
      if (state.idle >= IDLE_SWITCH && state.bypassed != record.request) begin
        state.bypassed = record.request;
        state.switched = 1;
      end
    end

    if (kind == KIND_DROP) begin
      if (core_resets[core_resets.size() - 1].assert_edge <= sample
          && sample < core_resets[core_resets.size() - 1].release_edge) begin
        state.idle     = 0;
        state.switched = 0;
      end
      expect_no_pixel(sample);
      record_output();
      return;
    end

    saved = state;
    pixel_step(record, valid, sof, eol, data);

    // Pixels inside when mbist_en rises leave with unspecified data
    if (sample < mbist_rise_edge && mbist_rise_edge <= sample + LATENCY)
      data = pix_out_data;
    if (kind == KIND_MAYBE_OUT) begin
      if (pix_out_valid || pix_out_sof || pix_out_eol)
        compare_pixel(valid, sof, eol, data, sample);
    end else if (kind == KIND_MAYBE_IN && valid && !pix_out_valid) begin
      // Dropped in the release window
      state = saved;
      expect_no_pixel(sample);
    end else begin
      compare_pixel(valid, sof, eol, data, sample);
    end
    record_output();
  endfunction

  // Two register stages, with no reset and no gate
  function automatic void observe_bus();
    longint  sample;
    sample_t record;
    sample = clk_edges - 1;
    if (sample < FIRST_SAMPLE)
      return;
    record = pixel_history[sample % 64];
    if ({fb_out_tag, fb_out_data} !== record.bus)
      fail($sformatf("fb_out at edge %0d differs from fb_in of edge %0d: expected tag %04h data %032h, seen %04h %032h",
                     clk_edges, sample, record.bus[143:128], record.bus[127:0], fb_out_tag, fb_out_data));
  endfunction

  function automatic void observe_mbist();
    longint observed;
    longint assert_edge;
    longint release_edge;
    bit     in_reset;
    observed = clk_edges;
    if (observed < 4)
      return;
    in_reset = 0;
    for (int i = core_resets.size() - 1; i >= 0 && i >= core_resets.size() - 3; i--) begin
      assert_edge  = core_resets[i].assert_edge;
      release_edge = core_resets[i].release_edge;
      if (observed >= assert_edge && observed <= assert_edge + 1)
        return;
      if (observed >= assert_edge + 2 && observed < release_edge + 3)
        in_reset = 1;
    end

    if (mbist_origin == NEVER && !pixel_history[observed % 64].mbist) begin
      if (observed >= mbist_clear_edge && (mbist_done !== 1'b0 || mbist_fail !== 1'b0))
        fail($sformatf("mbist_done %0d and mbist_fail %0d must be low while mbist_en is low",
                       mbist_done, mbist_fail));
      return;
    end
    if (in_reset || mbist_origin == NEVER) begin
      if (mbist_done !== 1'b0)
        fail("mbist_done must be low while the core is in reset");
      return;
    end

    // Test length
    if (observed < mbist_origin + MBIST_DONE_EDGE) begin
      if (mbist_done !== 1'b0)
        fail($sformatf("mbist_done %0b after edge %0d of the test, must stay low until edge %0d",
                       mbist_done, observed - mbist_origin, MBIST_DONE_EDGE));
      return;
    end
    if (mbist_done !== 1'b1) begin
      fail($sformatf("mbist_done %0b after edge %0d of the test, must be high from edge %0d",
                     mbist_done, observed - mbist_origin, MBIST_DONE_EDGE));
      return;
    end
    if (!mbist_done_seen)
      mbist_done_edge = observed;
    mbist_done_seen = 1;
    if (mbist_fail !== 1'b0)
      fail("mbist_fail is high on fault-free macros");
  endfunction

  // ==========================================================================
  // Pixel domain driver
  // ==========================================================================

  function automatic void drive_pixel();
    longint       sample;
    pixel_t       next;
    sample_t      record;
    logic [143:0] bus;

    sample = clk_edges + 1;
    if (pixel_queue.size() > 0) begin
      next = pixel_queue.pop_front();
      pixel_popped++;
    end else begin
      next.valid = 0;
      next.sof   = random_bit();
      next.eol   = random_bit();
      next.data  = {random_word(), random_word()};
    end

    if (next.valid && ctrl_window && ctrl_pending != ctrl_bypass && (next.sof || drive_idle >= IDLE_SWITCH - 40))
      stimulus_error("a pixel can meet a CTRL write in flight");
    drive_idle = next.valid ? 0 : drive_idle + 1;

    // mbist_en changes only here, so that its edge is known
    if (mbist_request != mbist_driven) begin
      if (mbist_request) begin
        mbist_origin    = (sample > mbist_ready_edge) ? sample : mbist_ready_edge;
        mbist_rise_edge = sample;
        mbist_done_seen = 0;
      end else begin
        mbist_origin     = NEVER;
        mbist_done_seen  = 0;
        mbist_clear_edge = sample + 2;
        mbist_ready_edge = sample + 2;
      end
      mbist_driven = mbist_request;
    end

    bus = {random_word(), random_word(), random_word(), random_word(), random_word()};
    pix_in_valid = next.valid;
    pix_in_sof   = next.sof;
    pix_in_eol   = next.eol;
    pix_in_data  = next.data;
    fb_in_data   = bus[127:0];
    fb_in_tag    = bus[143:128];
    mbist_en     = mbist_driven;

    record.valid   = next.valid;
    record.sof     = next.sof;
    record.eol     = next.eol;
    record.data    = next.data;
    record.request = ctrl_bypass;
    record.mbist   = mbist_driven;
    record.bus     = bus;
    pixel_history[sample % 64] = record;
  endfunction

  always @(negedge clk) begin
    observe_bus();
    observe_pixel();
    observe_mbist();
    drive_pixel();
  end

  // Ring traffic is timed against the latest sof
  always @(posedge clk)
    if (pix_in_valid === 1'b1 && pix_in_sof === 1'b1)
      sof_sample_time = $realtime;

  // ==========================================================================
  // Ring domain state
  // ==========================================================================

  typedef struct {
    bit          valid;
    logic [15:0] data;
  } ring_word_t;

  typedef struct {
    bit          ready;
    logic [47:0] data;
    int          words;
    bit          intact;
  } fetch_result_t;

  localparam int NODE_WAIT_LOW = 0;
  localparam int NODE_IDLE     = 1;
  localparam int NODE_PAYLOAD  = 2;

  ring_word_t    ring_queue [$];
  ring_word_t    ring_history [64];
  int            node_state;
  int            packet_node;
  int            packet_op;
  int            packet_length;
  int            packet_count;
  bit            packet_own_fetch;
  bit            packet_consumed;
  bit            fetch_ready;
  logic [47:0]   fetch_data;
  bit            fetch_intact;
  fetch_result_t fetch_results [$];
  int            fetch_total;
  longint        forwarded_words;

  function automatic void finish_fetch();
    fetch_result_t result;
    result.ready  = fetch_ready;
    result.data   = fetch_data;
    result.words  = packet_count;
    result.intact = fetch_intact;
    fetch_results.push_back(result);
    fetch_total++;
  endfunction

  // ==========================================================================
  // Ring node model and checks
  // ==========================================================================

  function automatic void observe_ring();
    longint      observed;
    longint      sample;
    ring_word_t  word;
    bit          maybe;
    bit          quiet;
    bit          in_reset;
    bit          expect_valid;
    bit          check_data;
    logic [15:0] expect_data;
    longint      assert_edge;
    longint      release_edge;

    // Sampled at edge n, on ring_out after edge n + 2
    observed = ring_edges;
    sample   = observed - 2;
    if (observed < 3)
      return;
    word = ring_history[sample % 64];

    while (ring_reset_applied < ring_resets.size()
           && ring_resets[ring_reset_applied].assert_edge <= sample) begin
      node_state = NODE_WAIT_LOW;
      ring_reset_applied++;
    end

    maybe    = 0;
    quiet    = 0;
    in_reset = 0;
    for (int i = ring_resets.size() - 1; i >= 0 && i >= ring_resets.size() - 3; i--) begin
      assert_edge  = ring_resets[i].assert_edge;
      release_edge = ring_resets[i].release_edge;
      if (observed == assert_edge || observed == assert_edge + 1)
        maybe = 1;
      if (observed >= assert_edge + 2 && observed < release_edge + 2)
        quiet = 1;
      if (sample >= assert_edge && sample <= release_edge + 3) begin
        in_reset = 1;
        if (sample >= release_edge && word.valid != ring_history[release_edge % 64].valid)
          stimulus_error("ring_in_valid changes in the cycles after ring_rst_n rises");
        node_state = (sample == release_edge + 3 && !word.valid) ? NODE_IDLE : NODE_WAIT_LOW;
      end
    end

    expect_valid = 0;
    check_data   = 1;
    expect_data  = word.data;
    if (!in_reset) begin
      case (node_state)
        NODE_WAIT_LOW: begin
          if (!word.valid)
            node_state = NODE_IDLE;
        end

        NODE_IDLE: begin
          if (word.valid) begin
            packet_node      = int'(word.data[15:12]);
            packet_op        = int'(word.data[11:10]);
            packet_length    = int'(word.data[9:0]);
            packet_count     = 0;
            packet_own_fetch = packet_node == NODE_ID && packet_op == OP_READ_FETCH;
            packet_consumed  = packet_node == NODE_ID && packet_op != OP_READ_FETCH;
            expect_valid     = !packet_consumed;
            if (packet_own_fetch) begin
              fetch_ready  = 0;
              fetch_data   = '0;
              fetch_intact = !maybe && !quiet;
            end
            if (packet_length > 0)
              node_state = NODE_PAYLOAD;
            else if (packet_own_fetch)
              finish_fetch();
          end
        end

        default: begin
          if (!word.valid) begin
            if (packet_own_fetch)
              finish_fetch();
            node_state = NODE_IDLE;
          end else begin
            packet_count++;
            expect_valid = !packet_consumed;
            if (packet_own_fetch) begin
              if (maybe || quiet)
                fetch_intact = 0;
              if (packet_count == 1) begin
                check_data = 0;
                if (!maybe && !quiet) begin
                  if (ring_out_data[14:0] !== 15'h0)
                    fail($sformatf("fetch word 1 must hold READY alone, seen %04h", ring_out_data));
                  fetch_ready = ring_out_data[15];
                end
              end else if (packet_count <= 4 && fetch_ready) begin
                check_data = 0;
                fetch_data[47 - 16 * (packet_count - 2) -: 16] = ring_out_data;
              end else begin
                expect_data = 16'h0000;
              end
            end
            if (packet_count == packet_length) begin
              if (packet_own_fetch)
                finish_fetch();
              node_state = NODE_IDLE;
            end
          end
        end
      endcase
    end

    if (maybe) begin
      if (ring_out_valid && !(expect_valid && (!check_data || ring_out_data === expect_data)))
        fail($sformatf("ring word sampled at edge %0d: seen %04h while ring_rst_n falls", sample, ring_out_data));
    end else if (quiet || !expect_valid) begin
      if (ring_out_valid !== 1'b0)
        fail($sformatf("ring word sampled at edge %0d must not leave, seen valid with %04h (input valid %0d data %04h)",
                       sample, ring_out_data, word.valid, word.data));
    end else begin
      if (ring_out_valid !== 1'b1 || (check_data && ring_out_data !== expect_data))
        fail($sformatf("ring word sampled at edge %0d: expected %04h, seen valid %0d data %04h",
                       sample, expect_data, ring_out_valid, ring_out_data));
      else
        forwarded_words++;
    end
  endfunction

  function automatic void drive_ring();
    longint     sample;
    ring_word_t word;
    sample = ring_edges + 1;
    if (ring_queue.size() > 0) begin
      word = ring_queue.pop_front();
    end else begin
      word.valid = 0;
      word.data  = 16'(random_word());
    end
    ring_in_valid = word.valid;
    ring_in_data  = word.data;
    ring_history[sample % 64] = word;
  endfunction

  always @(negedge ring_clk) begin
    observe_ring();
    drive_ring();
  end

  // ==========================================================================
  // Reset control
  // ==========================================================================

  localparam int RESET_CORE = 1;
  localparam int RESET_RING = 2;
  localparam int RESET_BOTH = 3;

  task automatic assert_reset(int which);
    avoid_edges();
    if (which[0]) begin
      rst_n = 0;
      core_resets.push_back('{assert_edge: clk_edges + 1, release_edge: NEVER});
      ctrl_bypass  = 1;
      ctrl_pending = 1;
      if (mbist_driven) begin
        mbist_origin    = NEVER;
        mbist_done_seen = 0;
      end
    end
    if (which[1]) begin
      ring_rst_n = 0;
      ring_resets.push_back('{assert_edge: ring_edges + 1, release_edge: NEVER});
    end
  endtask

  task automatic release_reset(int which);
    avoid_edges();
    if (which[0]) begin
      rst_n = 1;
      core_resets[core_resets.size() - 1].release_edge = clk_edges + 1;

      // The core leaves reset on the second edge that samples rst_n high
      if (mbist_ready_edge < clk_edges + 2)
        mbist_ready_edge = clk_edges + 2;
      if (mbist_driven)
        mbist_origin = mbist_ready_edge;
    end
    if (which[1]) begin
      ring_rst_n = 1;
      ring_resets[ring_resets.size() - 1].release_edge = ring_edges + 1;
    end
  endtask

  // ==========================================================================
  // Ring words
  // ==========================================================================

  typedef logic [15:0] word_list_t [$];
  typedef logic [47:0] entry_list_t [$];

  word_list_t no_words;

  task automatic ring_gap(int cycles);
    ring_word_t word;
    repeat (cycles) begin
      word.valid = 0;
      word.data  = 16'(random_word());
      ring_queue.push_back(word);
    end
  endtask

  task automatic ring_put(logic [15:0] data);
    ring_word_t word;
    word.valid = 1;
    word.data  = data;
    ring_queue.push_back(word);
  endtask

  function automatic logic [15:0] header(int node, int op, int length);
    return {4'(node), 2'(op), 10'(length)};
  endfunction

  task automatic send_packet(int node, int op, word_list_t payload);
    ring_put(header(node, op, payload.size()));
    foreach (payload[i])
      ring_put(payload[i]);
  endtask

  // Returns once the last queued word has been sampled
  task automatic ring_drain();
    while (ring_queue.size() > 0)
      @(negedge ring_clk);
    @(posedge ring_clk);
    #1;
  endtask

  function automatic word_list_t entry_words(int number, int first, entry_list_t entries, int extra_words);
    word_list_t words;
    words.push_back({4'h0, 4'(number), 8'(first)});
    foreach (entries[i]) begin
      if (table_wide(number))
        words.push_back(entries[i][47:32]);
      words.push_back(entries[i][31:16]);
      words.push_back(entries[i][15:0]);
    end
    repeat (extra_words)
      words.push_back(16'(random_word()));
    return words;
  endfunction

  function automatic void shadow_write(int number, int first, entry_list_t entries);
    int entry;
    foreach (entries[i]) begin
      entry = (first + i) % 256;
      table_value[number][entry] = table_wide(number) ? entries[i] : {16'h0, entries[i][31:0]};
      table_known[number][entry] = 1;
    end
  endfunction

  // A new entry that differs from the old one in every word
  function automatic logic [47:0] changed_entry(int number, logic [47:0] old);
    logic [47:0] mask;
    mask = {16'(random_range(1, 65535)), 16'(random_range(1, 65535)), 16'(random_range(1, 65535))};
    if (!table_wide(number))
      mask[47:32] = 16'h0;
    return old ^ mask;
  endfunction

  // ==========================================================================
  // Table contents
  // ==========================================================================

  localparam int STYLE_NORMAL = 0;
  localparam int STYLE_DARK   = 1;
  localparam int STYLE_BLACK  = 2;

  real lattice_mix [3][3];

  function automatic logic [47:0] pack_entry(int value, int slope);
    return {16'h0, 16'(clamp(value, 0, 65535)), 16'(clamp(slope, -32768, 32767))};
  endfunction

  function automatic entry_list_t make_shaper();
    entry_list_t entries;
    real         gamma;
    int          curve [257];
    int          value;
    int          slope;
    gamma = 0.45 + 2.0 * real'(random_range(0, 1000)) / 1000.0;
    for (int i = 0; i <= 256; i++)
      curve[i] = int'(65535.0 * ((real'(i) / 256.0) ** gamma));
    for (int i = 0; i < 256; i++) begin
      value = curve[i] + random_range(-300, 300);
      slope = curve[i + 1] - curve[i] + random_range(-80, 80);
      if (random_chance(6)) begin
        value = random_range(0, 65535);
        slope = random_range(-32768, 32767);
      end
      entries.push_back(pack_entry(value, slope));
    end
    return entries;
  endfunction

  function automatic entry_list_t make_tracking(int style);
    entry_list_t entries;
    real         gamma;
    int          value;
    int          slope;
    int          start;
    int          stop;
    int          low;
    int          high;
    gamma = 1.6 + real'(random_range(0, 1000)) / 1000.0;
    for (int i = 0; i < 256; i++) begin
      if (i < 208) begin
        start = tracking_entry_start(i);
        stop  = (i == 207) ? 65536 : tracking_entry_start(i + 1);
        low   = int'(16383.0 * ((real'(start) / 65536.0) ** (1.0 / gamma)));
        high  = int'(16383.0 * ((real'(stop) / 65536.0) ** (1.0 / gamma)));
        value = low + random_range(-40, 40);
        slope = high - low + random_range(-40, 40);
        if (style == STYLE_DARK) begin
          value = random_range(0, 4000);
          slope = random_range(-3000, 3000);
        end
        if (style == STYLE_BLACK && i < 64) begin
          value = 0;
          slope = -random_range(0, 500);
        end else if (random_chance(5)) begin
          value = random_range(0, 65535);
          slope = random_range(-32768, 32767);
        end
      end else begin
        value = random_range(0, 65535);
        slope = random_range(-32768, 32767);
      end
      entries.push_back(pack_entry(value, slope));
    end
    return entries;
  endfunction

  function automatic void choose_lattice_mix();
    for (int row = 0; row < 3; row++)
      for (int column = 0; column < 3; column++)
        lattice_mix[row][column] = ((row == column) ? 0.9 : 0.0) + real'(random_range(-120, 120)) / 1000.0;
  endfunction

  function automatic entry_list_t make_lattice_bank(int bank, int style, int count);
    entry_list_t entries;
    int          index [3];
    int          value [3];
    real         sum;
    for (int address = 0; address < count; address++) begin
      index[0] = 2 * (address / 25) + ((bank >> 2) & 1);
      index[1] = 2 * ((address / 5) % 5) + ((bank >> 1) & 1);
      index[2] = 2 * (address % 5) + (bank & 1);
      for (int channel = 0; channel < 3; channel++) begin
        if (style == STYLE_DARK) begin
          if (index[0] + index[1] + index[2] == 0)
            value[channel] = 0;
          else if (index[channel] <= 1)
            value[channel] = random_chance(30) ? 0 : random_range(0, 30);
          else if (index[channel] <= 2)
            value[channel] = random_range(0, 70);
          else if (index[channel] <= 5)
            value[channel] = random_range(20, 900);
          else
            value[channel] = random_range(200, 5000);
        end else begin
          sum = 0.0;
          for (int column = 0; column < 3; column++)
            sum += lattice_mix[channel][column] * 8192.0 * real'(index[column]);
          value[channel] = clamp(int'(sum) + random_range(-700, 700), 0, 65535);
          if (random_chance(4))
            value[channel] = random_range(0, 65535);
        end
        if (address >= 125 || index[0] > 8 || index[1] > 8 || index[2] > 8)
          value[channel] = random_range(0, 65535);
      end
      entries.push_back({16'(value[0]), 16'(value[1]), 16'(value[2])});
    end
    return entries;
  endfunction

  function automatic entry_list_t make_table(int number, int style, int count);
    if (number < TABLE_TRK_R)
      return make_shaper();
    if (number < TABLE_LAT_0)
      return make_tracking(style);
    return make_lattice_bank(number - TABLE_LAT_0, style, count);
  endfunction

  // ==========================================================================
  // Video
  // ==========================================================================

  function automatic logic [35:0] random_color();
    int          choice;
    logic [11:0] level;
    choice = random_range(0, 99);
    if (choice < 70)
      return {12'(random_word()), 12'(random_word()), 12'(random_word())};
    if (choice < 85) begin
      level = 12'(random_word());
      return {level, level, level};
    end
    if (choice < 95) begin
      return {random_chance(50) ? 12'hFFF : 12'h000, random_chance(50) ? 12'hFFF : 12'(random_word()),
              random_chance(50) ? 12'h000 : 12'(random_word())};
    end
    return {4'h0, 8'(random_word()), 4'h0, 8'(random_word()), 4'h0, 8'(random_word())};
  endfunction

  function automatic void push_pixel(bit sof, bit eol, logic [35:0] data);
    pixel_t pixel;
    pixel.valid = 1;
    pixel.sof   = sof;
    pixel.eol   = eol;
    pixel.data  = data;
    pixel_queue.push_back(pixel);
  endfunction

  function automatic void push_idle(int cycles);
    pixel_t pixel;
    repeat (cycles) begin
      pixel.valid = 0;
      pixel.sof   = random_bit();
      pixel.eol   = random_bit();
      pixel.data  = {random_word(), random_word()};
      pixel_queue.push_back(pixel);
    end
  endfunction

  // ==========================================================================
  // Operation executor
  // ==========================================================================

  // Helpers run in this one process, so that the simulator expands their code
  // once and not at every call in the runs.

  localparam int DO_FETCH          = 1;
  localparam int DO_READ           = 2;
  localparam int DO_CHECK_REGISTER = 3;
  localparam int DO_CHECK_ENTRY    = 4;
  localparam int DO_CUT_BURST      = 5;
  localparam int DO_WRITE_CTRL     = 6;
  localparam int DO_WRITE_REGISTER = 7;
  localparam int DO_READ_REQUEST   = 8;
  localparam int DO_RING_GAP       = 9;
  localparam int DO_RING_DRAIN     = 10;
  localparam int DO_RING_CYCLES    = 11;
  localparam int DO_CLK_CYCLES     = 12;
  localparam int DO_LANDED         = 13;
  localparam int DO_CLEAR_FLAGS    = 14;
  localparam int DO_WRITE_ENTRIES  = 15;
  localparam int DO_LOAD_TABLE     = 16;
  localparam int DO_SPOT_CHECK     = 17;
  localparam int DO_FRAME          = 18;
  localparam int DO_LINE           = 19;
  localparam int DO_SINGLES        = 21;
  localparam int DO_HOLES          = 22;
  localparam int DO_VIDEO_DONE     = 23;
  localparam int DO_WAIT_POPPED    = 24;
  localparam int DO_ASSERT         = 25;
  localparam int DO_RELEASE        = 26;
  localparam int DO_HOLD           = 27;

  int            op_kind;
  int            op_argument [6];
  string         op_text;
  int            ops_issued = 0;
  int            ops_done = 0;
  logic [47:0]   op_data;
  fetch_result_t op_fetch;
  int            op_start;
  int            op_prefix;
  entry_list_t   cut_old;
  entry_list_t   cut_new;

  task automatic perform_fetch(int length, output fetch_result_t result);
    word_list_t payload;
    int         previous_total;
    int         guard;
    previous_total = fetch_total;
    repeat (length)
      payload.push_back(16'(random_word()));
    send_packet(NODE_ID, OP_READ_FETCH, payload);
    guard = 0;
    while (fetch_total == previous_total) begin
      @(negedge ring_clk);
      guard++;
      if (guard > 10000) begin
        fail("a fetch never came back on ring_out");
        finish_run();
      end
    end
    result = fetch_results[fetch_results.size() - 1];
    fetch_results.delete();
    if (!result.intact)
      fail("a fetch passed while ring_rst_n was low");
  endtask

  // Fetch header sampled exactly 24 cycles after the request's last word
  task automatic perform_read(bit table_space, int number, int address, string what, output logic [47:0] data);
    fetch_result_t result;
    word_list_t    payload;
    payload.push_back({table_space, 3'b000, 4'(number), 8'(address)});
    send_packet(NODE_ID, OP_READ_REQUEST, payload);
    ring_gap(23);
    perform_fetch(4, result);
    if (!result.ready)
      fail($sformatf("%s: READY is 0 24 ring_clk cycles after the read request", what));
    if (result.words != 4)
      fail($sformatf("%s: fetch returned %0d words", what, result.words));
    if (!table_space && result.data[47:16] !== 32'h0)
      fail($sformatf("%s: register read returns upper data bits %08h", what, result.data[47:16]));
    data = result.data;
  endtask

  task automatic perform(int kind, int argument [6], string text);
    fetch_result_t result;
    logic [47:0]   data;
    logic [15:0]   value;
    word_list_t    payload;
    entry_list_t   entries;
    int            prefix;
    bit            in_prefix;
    logic [47:0]   leading;
    logic [47:0]   trailing;
    int            entry;
    int            count;
    int            number;

    case (kind)
      DO_FETCH: begin
        perform_fetch(argument[0], result);
        op_fetch = result;
      end

      // Reads, single or in a run over a cut burst or a spot check
      DO_READ, DO_CHECK_REGISTER, DO_CHECK_ENTRY, DO_CUT_BURST, DO_SPOT_CHECK: begin
        in_prefix = 1;
        prefix    = 0;
        number    = 0;
        count     = (kind == DO_CUT_BURST) ? argument[2] : (kind == DO_SPOT_CHECK) ? 14 * (argument[0] + 1) : 1;
        for (int i = 0; i < count; i++) begin
          if (kind == DO_CUT_BURST) begin
            number = argument[0];
            entry  = (argument[1] + i) % 256;
          end else if (kind == DO_SPOT_CHECK) begin
            number = i / (argument[0] + 1);
            number = (number < 6) ? number : number + 2;
            entry  = (i % (argument[0] + 1) == 0) ? 0 : table_wide(number) ? random_range(1, 124) : random_range(1, 255);
          end else begin
            number = argument[1];
            entry  = argument[2];
          end
          if (kind == DO_READ || kind == DO_CHECK_REGISTER)
            perform_read(argument[0][0], number, entry, text, data);
          else
            perform_read(1, number, entry, $sformatf("%s %s entry %0d", text, table_name(number), entry), data);
          op_data = data;
          value   = data[15:0];

          if (kind == DO_CHECK_REGISTER && (value & 16'(argument[4])) !== (16'(argument[3]) & 16'(argument[4])))
            fail($sformatf("%s: register %02h reads %04h, expected %04h (mask %04h)", text, entry, value,
                           16'(argument[3]), 16'(argument[4])));
          if (kind == DO_CHECK_ENTRY || kind == DO_SPOT_CHECK) begin
            if (!table_known[number][entry])
              stimulus_error($sformatf("%s entry %0d is checked before it was loaded", table_name(number), entry));
            else if (data !== table_value[number][entry])
              fail($sformatf("%s: %s entry %0d reads %012h, expected %012h", text, table_name(number), entry, data,
                             table_value[number][entry]));
          end

          // Cut burst: whole new entries first, then whole old ones, or the
          // other way round for a burst that meets WRITABLE rising
          if (kind == DO_CUT_BURST) begin
            leading  = argument[5] ? cut_old[i] : cut_new[i];
            trailing = argument[5] ? cut_new[i] : cut_old[i];
            if (data !== leading && data !== trailing)
              fail($sformatf("%s: %s entry %0d reads %012h, neither old %012h nor new %012h", text,
                             table_name(number), entry, data, cut_old[i], cut_new[i]));
            else if (data === leading && !in_prefix)
              fail($sformatf("%s: %s entry %0d reads the %s value %012h after an entry that did not", text,
                             table_name(number), entry, argument[5] ? "old" : "new", data));
            if (data === leading && in_prefix)
              prefix++;
            else
              in_prefix = 0;
            table_value[number][entry] = data;
            table_known[number][entry] = 1;
          end
        end
        if (kind == DO_CUT_BURST && (prefix < argument[3] || prefix > argument[4]))
          fail($sformatf("%s: %0d entries %s, expected %0d to %0d", text, prefix,
                         argument[5] ? "dropped" : "written", argument[3], argument[4]));
        if (kind == DO_CUT_BURST)
          op_prefix = prefix;
      end

      // CTRL changes are timed so that no sof and no stopped-video switch meets them
      DO_WRITE_CTRL: begin
        ctrl_pending = argument[0][0];
        ctrl_window  = 1;
        payload.push_back(16'(REG_CTRL));
        payload.push_back(16'(argument[0]));
        send_packet(NODE_ID, OP_REGISTER_WRITE, payload);
        ring_drain();
        ring_cycles(25);
        ctrl_bypass = argument[0][0];
        ctrl_window = 0;
      end

      DO_WRITE_REGISTER, DO_CLEAR_FLAGS: begin
        payload.push_back(16'((kind == DO_CLEAR_FLAGS) ? REG_STATUS : argument[0]));
        payload.push_back(16'((kind == DO_CLEAR_FLAGS) ? 16'h000C : argument[1]));
        send_packet(NODE_ID, OP_REGISTER_WRITE, payload);
        if (kind == DO_CLEAR_FLAGS) begin
          ring_drain();
          ring_cycles(25);
        end
      end

      DO_READ_REQUEST: begin
        payload.push_back({argument[0][0], 3'b000, 4'(argument[1]), 8'(argument[2])});
        send_packet(NODE_ID, OP_READ_REQUEST, payload);
      end

      DO_RING_GAP:    ring_gap(argument[0]);
      DO_RING_DRAIN:  ring_drain();
      DO_RING_CYCLES: ring_cycles(argument[0]);
      DO_CLK_CYCLES:  clk_cycles(argument[0]);

      DO_LANDED: begin
        ring_drain();
        ring_cycles(25);
      end

      // Changed entries: number, first, count, extra words, accepted
      DO_WRITE_ENTRIES: begin
        number = argument[0];
        for (int i = 0; i < argument[2]; i++)
          entries.push_back(changed_entry(number, table_value[number][(argument[1] + i) % 256]));
        send_packet(NODE_ID, OP_TABLE_WRITE, entry_words(number, argument[1], entries, argument[3]));
        if (argument[4] != 0 && table_mapped(number))
          shadow_write(number, argument[1], entries);
      end

      // Whole table: number, style, count
      DO_LOAD_TABLE: begin
        if (argument[0] == TABLE_LAT_0)
          choose_lattice_mix();
        entries = make_table(argument[0], argument[1], argument[2]);
        send_packet(NODE_ID, OP_TABLE_WRITE, entry_words(argument[0], 0, entries, 0));
        shadow_write(argument[0], 0, entries);
      end

      // Frame: lines, width, line gap, frame gap
      DO_FRAME, DO_LINE: begin
        op_start = int'(pixel_popped) + pixel_queue.size();
        count    = (kind == DO_FRAME) ? argument[0] : 1;
        for (int line = 0; line < count; line++) begin
          for (int x = 0; x < argument[1]; x++) begin
            if (kind == DO_FRAME)
              push_pixel(line == 0 && x == 0, x == argument[1] - 1, random_color());
            else
              push_pixel(argument[2] != 0 && x == 0, argument[3] != 0 && x == argument[1] - 1, random_color());
          end
          if (kind == DO_FRAME)
            push_idle((line == count - 1) ? argument[3] : argument[2]);
          else
            push_idle(argument[4]);
        end
      end

      DO_SINGLES: begin
        repeat (argument[0])
          push_pixel(1, 1, random_color());
      end

      // Lines with holes in valid
      DO_HOLES: begin
        for (int line = 0; line < argument[0]; line++) begin
          for (int x = 0; x < argument[1]; x++) begin
            push_pixel(line == 0 && x == 0, x == argument[1] - 1, random_color());
            if (random_chance(20))
              push_idle(random_range(1, 3));
          end
        end
      end

      DO_VIDEO_DONE: begin
        while (pixel_queue.size() > 0)
          @(negedge clk);
        clk_cycles(LATENCY + 4);
      end

      DO_WAIT_POPPED: begin
        while (pixel_popped < longint'(argument[0]))
          @(negedge clk);
      end

      DO_ASSERT:  assert_reset(argument[0]);
      DO_RELEASE: release_reset(argument[0]);

      // Minimum reset length: 24 clk and 8 ring_clk cycles
      DO_HOLD: #(reset_hold_ns);

      default: fail($sformatf("unknown operation %0d", kind));
    endcase
  endtask

  initial begin
    forever begin
      while (ops_done == ops_issued)
        @(ops_issued);
      perform(op_kind, op_argument, op_text);
      ops_done++;
    end
  end

  task automatic run(int kind, int a = 0, int b = 0, int c = 0, int d = 0, int e = 0, int f = 0, string text = "");
    int ticket;
    op_kind     = kind;
    op_argument = '{a, b, c, d, e, f};
    op_text     = text;
    ops_issued++;
    ticket = ops_issued;
    while (ops_done != ticket)
      @(ops_done);

    // One picosecond per operation keeps each time step's handshakes few
    #0.001;
  endtask

  // ==========================================================================
  // Operations for the runs
  // ==========================================================================

  task automatic check_register(int address, int expected, int care, string what);
    run(DO_CHECK_REGISTER, 0, 0, address, expected, care, 0, what);
  endtask

  // Each argument is 0, 1, or -1 for a bit that is not checked
  task automatic check_status(int bypassed, int writable, int dropped, int lost, int done, int failed, string what);
    int expected;
    int care;
    int bits [6];
    bits     = '{bypassed, writable, dropped, lost, done, failed};
    expected = 0;
    care     = 16'hFFC0;
    for (int i = 0; i < 6; i++) begin
      if (bits[i] >= 0) begin
        care     |= 1 << i;
        expected |= (bits[i] & 1) << i;
      end
    end
    run(DO_CHECK_REGISTER, 0, 0, REG_STATUS, expected, care, 0, what);
  endtask

  task automatic check_cut_burst(int number, int first, int count, int at_least, int at_most, string what);
    run(DO_CUT_BURST, number, first, count, at_least, at_most, 0, what);
  endtask

  // Power-up: both resets from time zero, ring released first
  task automatic start_run();
    #(reset_hold_ns + real'(random_range(0, 40)));
    run(DO_RELEASE, RESET_RING);
    #(real'(random_range(40, 90)));
    run(DO_RELEASE, RESET_CORE);
    run(DO_RING_CYCLES, 6);
    run(DO_CLK_CYCLES, 8);
  endtask

  task automatic load_tables(int style, bit full_size);
    for (int number = 0; number < 16; number++)
      if (table_mapped(number))
        run(DO_LOAD_TABLE, number, style, full_size ? 256 : 125);
    run(DO_LANDED);
  endtask

  task automatic engine_frames(int frames, int lines, int width);
    for (int i = 0; i < frames; i++)
      run(DO_FRAME, lines, width, random_range(0, 3), random_range(0, 2));
    run(DO_VIDEO_DONE);
  endtask

  task automatic reset_pulse(int which);
    run(DO_ASSERT, which);
    run(DO_HOLD);
    run(DO_RELEASE, which);
  endtask

  // Reset sweep over one ring word's crossing into the core
  task automatic sweep_crossing(int which, int steps, string what);
    int          bank;
    int          entry;
    real         offset;
    logic [47:0] value;

    for (int step = 0; step < steps; step++) begin
      bank   = TABLE_LAT_0 + random_range(0, 7);
      entry  = random_range(1, 121);
      offset = -30.0 + real'(step) * clk_period_ns / 2.0 + real'(random_range(0, 99)) / 100.0;
      cut_old = {};
      cut_new = {};
      for (int i = 0; i < 2; i++) begin
        value = table_value[bank][entry + i];
        cut_old.push_back(value);
        cut_new.push_back(changed_entry(bank, value));
      end
      run(DO_FRAME, 3, 40, 1, 2);

      // Last of the 8 words is sampled 160 ns after this edge
      @(posedge ring_clk);
      send_packet(NODE_ID, OP_TABLE_WRITE, entry_words(bank, entry, cut_new, 0));
      #(160.0 + offset);
      reset_pulse(which);
      run(DO_RING_DRAIN);
      run(DO_RING_CYCLES, 12);

      check_cut_burst(bank, entry, 2, 0, 2, $sformatf("%s step %0d (%0.2f ns)", what, step, offset));
      run(DO_CHECK_ENTRY, 1, bank, entry - 1, 0, 0, 0, what);
      run(DO_CHECK_ENTRY, 1, bank, entry + 2, 0, 0, 0, what);
      if (which == RESET_RING)
        check_status(1, 1, 0, 1, 0, 0, $sformatf("%s step %0d", what, step));
      run(DO_CLEAR_FLAGS);
      run(DO_VIDEO_DONE);
    end
  endtask

  // A long burst into one lattice bank, cut by a reset after some words.
  // Entries whose words all came 24 cycles before the reset are written,
  // entries that start after it are not.
  task automatic reset_mid_burst(int which, int words_before, string what);
    int          bank;
    int          at_least;
    int          at_most;
    int          entry;
    logic [47:0] value;

    bank = TABLE_LAT_0 + random_range(0, 7);
    cut_old = {};
    cut_new = {};
    for (int i = 0; i < 125; i++) begin
      cut_old.push_back(table_value[bank][i]);
      cut_new.push_back(changed_entry(bank, table_value[bank][i]));
    end
    run(DO_FRAME, 6, 120, 2, 2);

    @(posedge ring_clk);
    send_packet(NODE_ID, OP_TABLE_WRITE, entry_words(bank, 0, cut_new, 0));
    #(10.0 + 20.0 * real'(words_before) + real'(random_range(1, 1800)) / 100.0);
    reset_pulse(which);
    run(DO_RING_DRAIN);
    run(DO_RING_CYCLES, 12);

    at_least = (words_before - 2 - 24) / 3;
    if (at_least < 0)
      at_least = 0;
    at_most = (words_before + 3) / 3 + 1;
    check_cut_burst(bank, 0, at_most + 4, at_least, at_most, what);
    for (int i = 0; i < 5; i++) begin
      entry = random_range(at_most + 4, 124);
      run(DO_READ, 1, bank, entry);
      if (op_data !== cut_old[entry])
        fail($sformatf("%s: %s entry %0d after the cut reads %012h, expected the old %012h", what,
                       table_name(bank), entry, op_data, cut_old[entry]));
    end
    run(DO_VIDEO_DONE);
  endtask

  task automatic line(int width, int sof, int eol, int gap);
    run(DO_LINE, 1, width, sof, eol, gap);
  endtask

  task automatic to_bypass();
    run(DO_WRITE_CTRL, 1);
    run(DO_VIDEO_DONE);
    run(DO_CLK_CYCLES, 1100);
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic test_workload();
    longint cycles;
    start_run();
    load_tables(STYLE_NORMAL, 0);
    run(DO_WRITE_CTRL, 0);
    run(DO_CLK_CYCLES, 100);

    workload_armed = 1;
    run(DO_FRAME, 20, 1600, 0, 0);
    run(DO_VIDEO_DONE);
    workload_armed = 0;

    cycles = workload_last_edge - workload_first_edge + 1;
    if (workload_pixels != 32000)
      fail($sformatf("workload delivered %0d pixels, expected 32000", workload_pixels));
    $display("FIGURE pixels_per_cycle %0.4f", real'(workload_pixels) / real'(cycles));
    $display("FIGURE workload_start_ns %0.3f", workload_first_time);
    $display("FIGURE workload_end_ns %0.3f", workload_last_time);
    $display("FIGURE cycles %0d", cycles);
    check_status(0, 0, 0, -1, 0, 0, "after the workload");
  endtask

  // ==========================================================================
  // Run: tables
  // ==========================================================================

  task automatic test_tables();
    int number;
    int entry;
    int start;

    start_run();
    load_tables(STYLE_NORMAL, 1);

    // Read-back of every table
    for (number = 0; number < 16; number++) begin
      if (!table_mapped(number))
        continue;
      run(DO_CHECK_ENTRY, 1, number, 0);
      run(DO_CHECK_ENTRY, 1, number, 255);
      for (int i = 0; i < 8; i++)
        run(DO_CHECK_ENTRY, 1, number, random_range(1, 254));
    end

    // Entry number wraps from 255 to 0
    run(DO_WRITE_ENTRIES, 1, 250, 10, 0, 1);
    run(DO_LANDED);
    for (int i = -1; i < 11; i++)
      run(DO_CHECK_ENTRY, 1, 1, (250 + i) % 256);

    // An incomplete last entry is dropped
    run(DO_WRITE_ENTRIES, 5, 40, 3, 1, 1);
    run(DO_WRITE_ENTRIES, TABLE_LAT_0 + 3, 40, 3, 2, 1);
    run(DO_LANDED);
    for (int i = 39; i < 45; i++) begin
      run(DO_CHECK_ENTRY, 1, 5, i);
      run(DO_CHECK_ENTRY, 1, TABLE_LAT_0 + 3, i);
    end

    // Packets too short to carry an entry
    send_packet(NODE_ID, OP_TABLE_WRITE, no_words);
    send_packet(NODE_ID, OP_TABLE_WRITE, '{{4'h0, 4'(2), 8'd7}});
    send_packet(NODE_ID, OP_TABLE_WRITE, '{{4'h0, 4'(2), 8'd8}, 16'hDEAD});
    run(DO_LANDED);
    run(DO_CHECK_ENTRY, 1, 2, 7);
    run(DO_CHECK_ENTRY, 1, 2, 8);
    check_status(1, 1, 0, -1, 0, 0, "after short table packets");

    // Unmapped table numbers
    for (number = 6; number <= 7; number++) begin
      run(DO_WRITE_ENTRIES, number, 3, 1, 0, 0);
      run(DO_LANDED);
      check_status(1, 1, 1, -1, 0, 0, $sformatf("after a write to table %0d", number));
      run(DO_CLEAR_FLAGS);
      check_status(1, 1, 0, -1, 0, 0, "after clearing DROPPED");
      run(DO_READ, 1, number, 3);
      if (op_data !== 48'h0)
        fail($sformatf("read of table %0d returns %012h", number, op_data));
      check_status(1, 1, 1, -1, 0, 0, $sformatf("after a read of table %0d", number));
      run(DO_CLEAR_FLAGS);
    end

    // Two requests before one fetch
    run(DO_READ_REQUEST, 1, 0, 17);
    run(DO_READ_REQUEST, 1, TABLE_LAT_0 + 6, 99);
    run(DO_RING_GAP, 23);
    run(DO_FETCH, 4);
    if (!op_fetch.ready || op_fetch.data !== table_value[TABLE_LAT_0 + 6][99])
      fail($sformatf("the second request must replace the first: READY %0d data %012h", op_fetch.ready,
                     op_fetch.data));
    run(DO_FETCH, 4);
    if (op_fetch.ready || op_fetch.data !== 48'h0)
      fail("a second fetch of one result must find READY 0 and zero data");

    // A table read followed at once by other commands
    for (int i = 0; i < 6; i++) begin
      number = (i < 4) ? TABLE_LAT_0 + random_range(0, 7) : random_range(0, 3);
      entry  = random_range(0, 124);
      run(DO_READ_REQUEST, 1, number, entry);
      if (i < 4) begin
        run(DO_WRITE_REGISTER, 8'h20 + i, 16'h5A5A);
      end else begin
        run(DO_WRITE_ENTRIES, 6, i, 1, 0, 0);
        run(DO_WRITE_REGISTER, REG_STATUS, 16'h0004);
      end
      run(DO_RING_GAP, 16);
      run(DO_FETCH, 4);
      if (!op_fetch.ready || op_fetch.data !== table_value[number][entry])
        fail($sformatf("%s entry %0d read before other commands: READY %0d data %012h, expected %012h",
                       table_name(number), entry, op_fetch.ready, op_fetch.data, table_value[number][entry]));
    end
    run(DO_LANDED);
    run(DO_CLEAR_FLAGS);

    // Fetch before the result has arrived
    run(DO_READ_REQUEST, 1, 4, 200);
    run(DO_FETCH, 4);
    if (op_fetch.ready || op_fetch.data !== 48'h0)
      fail("a fetch right after its request must find READY 0");
    run(DO_RING_GAP, 24);
    run(DO_FETCH, 4);
    if (!op_fetch.ready || op_fetch.data !== table_value[4][200])
      fail($sformatf("the pending result must stay: READY %0d data %012h", op_fetch.ready, op_fetch.data));

    // Tables in use by the engine
    run(DO_WRITE_CTRL, 0);
    engine_frames(4, 8, 64);
    check_status(0, 0, 0, -1, 0, 0, "engine running");

    // Table accesses while the engine is active
    run(DO_FRAME, 8, 100, 1, 0);
    start = op_start;
    run(DO_WAIT_POPPED, start + 40);
    run(DO_WRITE_ENTRIES, 0, 30, 1, 0, 0);
    run(DO_READ_REQUEST, 1, 3, 5);
    run(DO_RING_GAP, 23);
    run(DO_FETCH, 4);
    if (!op_fetch.ready || op_fetch.data !== 48'h0)
      fail($sformatf("a table read while the engine is active returns READY %0d data %012h", op_fetch.ready,
                     op_fetch.data));
    run(DO_VIDEO_DONE);
    check_status(0, 0, 1, -1, 0, 0, "after table accesses while the engine is active");
    run(DO_CLEAR_FLAGS);
    to_bypass();
    check_status(1, 1, 0, -1, 0, 0, "bypass after stopped video");
    run(DO_CHECK_ENTRY, 1, 0, 30);
    run(DO_CHECK_ENTRY, 1, 3, 5);
    run(DO_WRITE_CTRL, 0);
    engine_frames(2, 6, 48);
  endtask

  // ==========================================================================
  // Run: ring
  // ==========================================================================

  task automatic test_ring();
    word_list_t payload;
    int         node;
    int         length;
    int         unmapped [8];

    start_run();

    // Register map after reset
    check_register(REG_ID, 16'hCCE1, 16'hFFFF, "ID");
    check_register(REG_CTRL, 16'h0001, 16'hFFFF, "CTRL after reset");
    check_status(1, 1, 0, -1, 0, 0, "STATUS after reset");
    check_register(REG_MBIST_FAILS, 16'h0000, 16'hFFFF, "MBIST_FAILS after reset");
    unmapped = '{8'h04, 8'h05, 8'h0F, 8'h10, 8'h3C, 8'h80, 8'hFE, 8'hFF};
    foreach (unmapped[i])
      check_register(unmapped[i], 16'h0000, 16'hFFFF, "unmapped register");

    // Writes that change nothing
    run(DO_WRITE_REGISTER, REG_ID, 16'h1234);
    run(DO_WRITE_REGISTER, REG_MBIST_FAILS, 16'hFFFF);
    run(DO_WRITE_REGISTER, 8'h04, 16'hFFFF);
    run(DO_WRITE_REGISTER, 8'hFF, 16'hFFFF);
    run(DO_WRITE_REGISTER, REG_STATUS, 16'hFFF3);
    run(DO_LANDED);
    check_register(REG_ID, 16'hCCE1, 16'hFFFF, "ID after a write");
    check_register(REG_MBIST_FAILS, 16'h0000, 16'hFFFF, "MBIST_FAILS after a write");
    check_register(8'h04, 16'h0000, 16'hFFFF, "unmapped register after a write");
    check_register(8'hFF, 16'h0000, 16'hFFFF, "unmapped register after a write");
    check_status(1, 1, 0, -1, 0, 0, "STATUS after writing read-only bits");

    // CTRL reserved bits
    run(DO_WRITE_CTRL, 16'hFFFE);
    check_register(REG_CTRL, 16'h0000, 16'hFFFF, "CTRL written with FFFE");
    run(DO_WRITE_CTRL, 16'hFFFF);
    check_register(REG_CTRL, 16'h0001, 16'hFFFF, "CTRL written with FFFF");

    // Fewer than two words write nothing, even when a packet follows at once
    send_packet(NODE_ID, OP_REGISTER_WRITE, '{16'(REG_CTRL)});
    send_packet(2, OP_TABLE_WRITE, '{16'h0000, 16'h0000});
    send_packet(NODE_ID, OP_REGISTER_WRITE, no_words);
    ring_put(header(NODE_ID, OP_REGISTER_WRITE, 2));
    ring_put(16'(REG_CTRL));
    ring_gap(1);
    ring_put(header(3, OP_REGISTER_WRITE, 1));
    ring_put(16'h0000);
    run(DO_LANDED);
    check_register(REG_CTRL, 16'h0001, 16'hFFFF, "CTRL after short register writes");

    // Words after the second are ignored
    ctrl_pending = 0;
    ctrl_window  = 1;
    send_packet(NODE_ID, OP_REGISTER_WRITE, '{16'(REG_CTRL), 16'h0000, 16'h0001, 16'h0001});
    run(DO_LANDED);
    ctrl_bypass = 0;
    ctrl_window = 0;
    check_register(REG_CTRL, 16'h0000, 16'hFFFF, "CTRL after a long register write");
    run(DO_WRITE_CTRL, 1);

    // Traffic for other nodes, with own packets in between
    run(DO_WRITE_ENTRIES, 0, 0, 2, 0, 1);
    run(DO_LANDED);
    for (int i = 0; i < 80; i++) begin
      node    = random_range(0, 15);
      length  = random_range(0, 24);
      payload = {};
      for (int j = 0; j < length; j++) begin
        case (random_range(0, 4))
          0: payload.push_back(header(NODE_ID, OP_REGISTER_WRITE, 2));
          1: payload.push_back(16'(REG_CTRL));
          2: payload.push_back(header(NODE_ID, OP_TABLE_WRITE, 3));
          default: payload.push_back(16'(random_word()));
        endcase
      end
      if (node == NODE_ID) begin
        run(DO_READ_REQUEST, 0, 0, REG_ID);
        run(DO_RING_GAP, random_range(23, 30));
        run(DO_FETCH, random_range(1, 7));
        if (op_fetch.ready !== 1'b1 || op_fetch.data[47:16] !== 32'h0
            || (op_fetch.words >= 4 && op_fetch.data[15:0] !== 16'hCCE1))
          fail($sformatf("fetch of ID in mixed traffic: READY %0d data %012h words %0d", op_fetch.ready,
                         op_fetch.data, op_fetch.words));
      end else if (random_chance(15) && length > 2) begin
        // Cut by a gap: the next valid word is a header
        ring_put(header(node, random_range(0, 3), length + 5));
        for (int j = 0; j < length; j++)
          ring_put(payload[j]);
        ring_gap(1);
      end else begin
        send_packet(node, random_range(0, 3), payload);
      end
      ring_gap(random_chance(50) ? 0 : random_range(1, 3));
    end
    run(DO_LANDED);
    check_register(REG_CTRL, 16'h0001, 16'hFFFF, "CTRL after traffic for other nodes");
    check_status(1, 1, 0, -1, 0, 0, "STATUS after traffic for other nodes");
    run(DO_CHECK_ENTRY, 1, 0, 0);
    run(DO_CHECK_ENTRY, 1, 0, 1);
    if (forwarded_words < 400)
      stimulus_error($sformatf("only %0d words were forwarded", forwarded_words));

    // Fetch lengths
    for (length = 1; length <= 6; length++) begin
      run(DO_READ_REQUEST, 0, 0, REG_ID);
      run(DO_RING_GAP, 23);
      run(DO_FETCH, length);
      if (!op_fetch.ready)
        fail($sformatf("a fetch of length %0d finds READY 0", length));
      else if (length >= 4 && op_fetch.data !== 48'h0000_0000_CCE1)
        fail($sformatf("a fetch of length %0d returns %012h", length, op_fetch.data));
      else if (length < 4 && op_fetch.data !== 48'h0)
        fail($sformatf("a fetch of length %0d returns %012h", length, op_fetch.data));
      run(DO_FETCH, 4);
      if (op_fetch.ready)
        fail($sformatf("READY stays 1 after a fetch of length %0d", length));
    end
    send_packet(5, OP_READ_FETCH, '{16'h1111, 16'h2222, 16'h3333, 16'h4444});
    run(DO_RING_DRAIN);

    // W1C bits
    run(DO_WRITE_ENTRIES, 6, 0, 1, 0, 0);
    run(DO_LANDED);
    run(DO_WRITE_REGISTER, REG_STATUS, 16'h0000);
    run(DO_LANDED);
    check_status(1, 1, 1, -1, 0, 0, "DROPPED after writing 0");
    run(DO_WRITE_REGISTER, REG_STATUS, 16'h0008);
    run(DO_LANDED);
    check_status(1, 1, 1, 0, 0, 0, "DROPPED after clearing LOST");
    run(DO_WRITE_REGISTER, REG_STATUS, 16'h0004);
    run(DO_LANDED);
    check_status(1, 1, 0, 0, 0, 0, "DROPPED after writing 1");

    // Command FIFO overflow while clk stands
    run(DO_WRITE_ENTRIES, 1, 96, 24, 0, 1);
    run(DO_LANDED);
    cut_old = {};
    cut_new = {};
    for (int i = 0; i < 24; i++) begin
      cut_old.push_back(table_value[1][96 + i]);
      cut_new.push_back(changed_entry(1, table_value[1][96 + i]));
    end
    @(negedge clk);
    clk_running = 0;
    #(clk_period_ns);
    send_packet(NODE_ID, OP_TABLE_WRITE, entry_words(1, 96, cut_new, 0));
    run(DO_WRITE_REGISTER, 8'h30, 16'h0001);
    run(DO_RING_DRAIN);
    run(DO_RING_CYCLES, 4);
    clk_running = 1;
    run(DO_RING_CYCLES, 30);
    check_cut_burst(1, 96, 24, 0, 8, "command FIFO overflow");
    check_status(1, 1, 0, 1, 0, 0, "LOST after a FIFO overflow");
    run(DO_CLEAR_FLAGS);
    check_status(1, 1, 0, 0, 0, 0, "LOST cleared");

    // LOST from a ring reset, reset values after a core reset alone
    reset_pulse(RESET_RING);
    run(DO_RING_CYCLES, 30);
    check_status(1, 1, 0, 1, 0, 0, "LOST after a ring reset");
    run(DO_WRITE_CTRL, 0);
    reset_pulse(RESET_CORE);
    run(DO_RING_CYCLES, 30);
    check_register(REG_STATUS, 16'h0003, 16'hFFFF, "STATUS after a core reset");
    check_register(REG_CTRL, 16'h0001, 16'hFFFF, "CTRL after a core reset");
    run(DO_CHECK_ENTRY, 1, 1, 119);
  endtask

  // ==========================================================================
  // Run: ring_read
  // ==========================================================================

  localparam int LOSS_NONE     = 0;
  localparam int LOSS_POSSIBLE = 1;
  localparam int LOSS_CERTAIN  = 2;
  localparam int READ_BANK     = TABLE_LAT_0 + 5;
  localparam int READ_TARGETS  = 11;

  typedef struct {
    bit          fetch;
    longint      position;
    logic [47:0] result;
    string       source;
    int          loss;
  } read_item_t;

  read_item_t read_items [$];
  longint     read_position;
  int         read_errors;
  string      read_message;
  bit         read_loss_seen;
  int         read_fetches;
  int         read_ready;
  int         read_earliest = 1000;
  int         read_drops;
  int         sweep_failures;
  string      sweep_values;
  string      sweep_first;

  // Positions count words from the start of a sequence, so they are sampling
  // edges as long as the whole sequence is queued at once.
  task automatic begin_sequence();
    run(DO_RING_DRAIN);
    run(DO_RING_CYCLES, 4);
    fetch_results.delete();
    read_items.delete();
    read_position = 0;
  endtask

  task automatic queue_gap(int cycles);
    ring_gap(cycles);
    read_position += cycles;
  endtask

  task automatic queue_request(bit table_space, int number, int address, int loss = LOSS_NONE);
    read_item_t item;
    send_packet(NODE_ID, OP_READ_REQUEST, '{{table_space, 3'b000, 4'(number), 8'(address)}});
    item.fetch    = 0;
    item.position = read_position + 1;
    item.loss     = loss;
    if (table_space) begin
      item.result = table_value[number][address];
      item.source = $sformatf("%s entry %0d", table_name(number), address);
      if (!table_known[number][address])
        stimulus_error($sformatf("%s is read before it was loaded", item.source));
    end else begin
      item.result = 48'h0000_0000_CCE1;
      item.source = "ID";
      if (address != REG_ID)
        stimulus_error("a read sequence reads a register other than ID");
    end
    read_items.push_back(item);
    read_position += 2;
  endtask

  // Targets whose results differ in every word they use
  task automatic queue_target(int target);
    if (target == 0)
      queue_request(0, 0, REG_ID);
    else if (target <= 2)
      queue_request(1, TABLE_SHP_R, target);
    else
      queue_request(1, READ_BANK, target - 3);
  endtask

  task automatic queue_fetch();
    read_item_t item;
    word_list_t payload;
    repeat (4)
      payload.push_back(16'(random_word()));
    send_packet(NODE_ID, OP_READ_FETCH, payload);
    item.fetch    = 1;
    item.position = read_position;
    read_items.push_back(item);
    read_position += 5;
  endtask

  task automatic queue_foreign();
    word_list_t payload;
    int         node;
    node = (NODE_ID + random_range(1, 15)) % 16;
    repeat (random_range(0, 6))
      payload.push_back(16'(random_word()));
    send_packet(node, random_range(0, 3), payload);
    read_position += 1 + payload.size();
  endtask

  function automatic void read_error(string message);
    read_errors++;
    if (read_errors == 1)
      read_message = message;
  endfunction

  // A fetch with READY 1 must carry the latest request's result, and one
  // whose header comes 24 or more cycles after that request must find it.
  function automatic void judge_sequence();
    fetch_result_t result;
    bit            requested;
    bit            pending;
    logic [47:0]   latest;
    string         source;
    longint        last_word;
    int            loss;
    int            index;
    longint        delay;
    string         where;
    string         message;

    requested    = 0;
    pending      = 0;
    latest       = '0;
    source       = "";
    last_word    = 0;
    loss         = LOSS_NONE;
    index        = 0;
    read_errors  = 0;
    read_message = "";

    foreach (read_items[i]) begin
      if (!read_items[i].fetch) begin
        requested = 1;
        latest    = read_items[i].result;
        source    = read_items[i].source;
        last_word = read_items[i].position;
        loss      = read_items[i].loss;
        pending   = loss != LOSS_CERTAIN;
      end else if (index >= fetch_results.size()) begin
        read_error($sformatf("%0d fetches were sent and %0d came back", index + 1, fetch_results.size()));
        break;
      end else begin
        result = fetch_results[index];
        index++;
        delay = read_items[i].position - last_word;
        where = requested ? $sformatf("header %0d cycles after the read request of %s", delay, source)
                          : "before any read request of the sequence";
        message = "";
        if (result.words != 4)
          message = $sformatf("%0d words came back", result.words);
        else if (result.ready && !pending)
          message = $sformatf("READY 1 with %012h while no result is due", result.data);
        else if (result.ready && result.data !== latest)
          message = $sformatf("READY 1 with %012h, expected %012h", result.data, latest);
        else if (!result.ready && pending && delay >= 24 && loss == LOSS_NONE)
          message = "READY 0";
        if (message != "")
          read_error($sformatf("fetch %0d (%s): %s", index, where, message));

        read_fetches++;
        if (result.ready) begin
          read_ready++;
          if (requested && delay < read_earliest)
            read_earliest = int'(delay);
          pending = 0;
        end else if (pending && delay >= 24 && loss == LOSS_POSSIBLE) begin
          pending        = 0;
          read_loss_seen = 1;
          read_drops++;
        end
      end
    end
    if (index < fetch_results.size())
      read_error($sformatf("%0d fetches were sent and %0d came back", index, fetch_results.size()));
  endfunction

  task automatic settle_sequence();
    run(DO_RING_DRAIN);
    run(DO_RING_CYCLES, 4);
    judge_sequence();
  endtask

  task automatic check_sequence(string what);
    settle_sequence();
    if (read_errors > 1)
      fail($sformatf("%s: %s, and %0d more errors", what, read_message, read_errors - 1));
    else if (read_errors == 1)
      fail($sformatf("%s: %s", what, read_message));
  endtask

  // Sweeps report once, with the steps that failed
  function automatic void sweep_note(int step);
    if (read_errors == 0)
      return;
    if (sweep_failures == 0)
      sweep_first = $sformatf("at %0d: %s", step, read_message);
    sweep_failures++;
    sweep_values = {sweep_values, $sformatf(" %0d", step)};
  endfunction

  function automatic void sweep_report(string what, int steps);
    if (sweep_failures > 0)
      fail($sformatf("%s: %0d of %0d steps fail (%s ), first %s", what, sweep_failures, steps, sweep_values,
                     sweep_first));
    sweep_failures = 0;
    sweep_values   = "";
    sweep_first    = "";
  endfunction

  // A drop that explains READY 0 must have set LOST
  task automatic check_losses(string what);
    if (read_loss_seen) begin
      run(DO_READ, 0, 0, REG_STATUS);
      if (!op_data[STATUS_LOST])
        fail($sformatf("%s: READY 0 24 or more cycles after the last read request, and STATUS.LOST is 0", what));
    end
    run(DO_CLEAR_FLAGS);
    read_loss_seen = 0;
  endtask

  // Two requests, then fetches 1 to 32 cycles after the second. Requests
  // less than four cycles apart may fill the command FIFO.
  task automatic sweep_second_request(int spacing);
    read_loss_seen = 0;
    for (int delay = 1; delay <= 32; delay++) begin
      begin_sequence();
      queue_request(1, TABLE_SHP_R, 1);
      queue_gap(spacing);
      queue_request(1, TABLE_SHP_R, 2, (spacing < 2) ? LOSS_POSSIBLE : LOSS_NONE);
      queue_gap(delay - 1);
      queue_fetch();
      queue_gap((delay < 25) ? 25 - delay : 0);
      queue_fetch();
      queue_gap(30);
      queue_fetch();
      settle_sequence();
      sweep_note(delay);
    end
    sweep_report($sformatf("fetch 1 to 32 cycles after the second of two read requests %0d cycles apart", spacing), 32);
    if (spacing < 2)
      check_losses("second read request right behind the first");
  endtask

  // Read request, then fetches with a fixed gap for 200 cycles
  task automatic fetch_train(int target, int gap, string what);
    begin_sequence();
    queue_target(target);
    queue_gap(gap);
    while (read_position < 200) begin
      queue_fetch();
      queue_gap(gap);
    end
    queue_gap(30);
    queue_fetch();
    check_sequence(what);
  endtask

  task automatic test_ring_read();
    entry_list_t shaper_entries;
    entry_list_t bank_entries;
    int          bursts [2];
    int          target;
    longint      next_request;

    start_run();

    // Entries with a different value in every word
    shaper_entries = '{48'h0000_1111_2222, 48'h0000_3333_4444};
    send_packet(NODE_ID, OP_TABLE_WRITE, entry_words(TABLE_SHP_R, 1, shaper_entries, 0));
    shadow_write(TABLE_SHP_R, 1, shaper_entries);
    for (int i = 0; i < 16; i++)
      bank_entries.push_back({16'(random_word()), 16'(random_word()), 16'(random_word())});
    send_packet(NODE_ID, OP_TABLE_WRITE, entry_words(READ_BANK, 0, bank_entries, 0));
    shadow_write(READ_BANK, 0, bank_entries);
    run(DO_LANDED);

    // Second request after the first has been answered
    sweep_second_request(30);

    // Fetches back to back and one cycle apart
    fetch_train(0, 0, "fetches back to back after a read of ID");
    fetch_train(0, 1, "fetches one cycle apart after a read of ID");
    fetch_train(4, 0, "fetches back to back after a lattice read");

    // Read requests back to back may fill the command FIFO
    bursts = '{8, 12};
    foreach (bursts[b]) begin
      read_loss_seen = 0;
      begin_sequence();
      for (int i = 0; i < bursts[b]; i++)
        queue_request(1, READ_BANK, i, LOSS_POSSIBLE);
      queue_gap(29);
      queue_fetch();
      queue_gap(30);
      queue_fetch();
      check_sequence($sformatf("%0d read requests back to back", bursts[b]));
      check_losses($sformatf("%0d read requests back to back", bursts[b]));
      run(DO_CHECK_ENTRY, 1, TABLE_SHP_R, 2, 0, 0, 0, "read after read requests back to back");
    end

    // The last of twelve requests is dropped while clk stands, so none of
    // the results that come back once it runs again may be fetched.
    @(negedge clk);
    clk_running = 0;
    #(clk_period_ns);
    begin_sequence();
    for (int i = 0; i < 12; i++)
      queue_request(1, READ_BANK, i, (i == 11) ? LOSS_CERTAIN : LOSS_POSSIBLE);
    queue_gap(30);
    queue_fetch();
    check_sequence("twelve read requests while clk stands");
    clk_running = 1;
    run(DO_RING_CYCLES, 40);
    begin_sequence();
    queue_fetch();
    queue_request(1, TABLE_SHP_R, 1);
    queue_gap(23);
    queue_fetch();
    queue_fetch();
    check_sequence("read request after one that was dropped");
    check_status(1, 1, 0, 1, 0, 0, "LOST after read requests while clk stands");
    run(DO_CLEAR_FLAGS);

    // Second request right behind the first, or with its result in flight
    sweep_second_request(0);
    sweep_second_request(12);

    // Result that lands inside a fetch train, at each word position
    for (int phase = 0; phase < 10; phase++) begin
      begin_sequence();
      queue_request(1, READ_BANK, 2);
      queue_gap(23);
      queue_fetch();
      queue_request(1, READ_BANK, 3);
      queue_gap(phase % 5);
      repeat (9) begin
        queue_fetch();
        queue_gap(phase / 5);
      end
      queue_gap(30);
      queue_fetch();
      settle_sequence();
      sweep_note(phase);
    end
    sweep_report("result landing inside a fetch train, phases 0 to 9", 10);

    // Fetch trains with requests and other nodes' packets in between
    for (int train = 0; train < 4; train++) begin
      begin_sequence();
      target       = 0;
      next_request = 0;
      while (read_position < 1200) begin
        if (read_position >= next_request) begin
          target       = (target + random_range(1, READ_TARGETS - 1)) % READ_TARGETS;
          next_request = read_position + random_range(4, 60);
          queue_target(target);
        end
        if (random_chance(10))
          queue_foreign();
        queue_fetch();
        queue_gap(random_chance(70) ? 0 : random_range(1, 2));
      end
      queue_gap(30);
      queue_fetch();
      check_sequence($sformatf("fetch train %0d with read requests in between", train));
    end

    check_status(1, 1, 0, 0, 0, 0, "STATUS after the read sequences");
    $display("%0d fetches judged, %0d with READY 1, the earliest %0d cycles after its request, %0d after a dropped request",
             read_fetches, read_ready, read_earliest, read_drops);
  endtask

  // ==========================================================================
  // Run: core_reset
  // ==========================================================================

  task automatic test_core_reset();
    int          start;
    logic [15:0] ctrl;
    logic [15:0] status;

    start_run();
    load_tables(STYLE_NORMAL, 0);
    run(DO_WRITE_CTRL, 0);

    // Mid-frame, with a burst in flight that the engine drops
    run(DO_FRAME, 8, 90, random_range(0, 3), 0);
    start = op_start;
    run(DO_FRAME, 8, 90, random_range(0, 3), 0);
    run(DO_FRAME, 8, 90, random_range(0, 3), 0);
    run(DO_WAIT_POPPED, start + random_range(10, 600));
    run(DO_WRITE_ENTRIES, 4, 20, 3, 0, 0);
    run(DO_RING_CYCLES, 3);
    reset_pulse(RESET_CORE);
    run(DO_FRAME, 4, 60, 1, 0);
    run(DO_FRAME, 4, 60, 1, 0);
    run(DO_VIDEO_DONE);
    run(DO_RING_CYCLES, 30);
    check_status(1, 1, -1, -1, 0, 0, "after a core reset mid-frame");
    check_register(REG_CTRL, 16'h0001, 16'hFFFF, "CTRL after a core reset");
    for (int i = 20; i < 23; i++)
      run(DO_CHECK_ENTRY, 1, 4, i);
    run(DO_CLEAR_FLAGS);
    run(DO_WRITE_CTRL, 0);
    engine_frames(2, 6, 64);

    // Mid-burst and mid-frame in bypass
    to_bypass();
    reset_mid_burst(RESET_CORE, random_range(36, 48), "core reset mid-burst");
    check_status(1, 1, 0, 1, 0, 0, "LOST after a core reset cut a burst");
    run(DO_CLEAR_FLAGS);

    // Command sent while the core is in reset
    run(DO_ASSERT, RESET_CORE);
    run(DO_RING_CYCLES, 3);
    run(DO_WRITE_REGISTER, REG_CTRL, 0);
    run(DO_RING_DRAIN);
    run(DO_HOLD);
    run(DO_RELEASE, RESET_CORE);
    run(DO_RING_CYCLES, 30);
    check_register(REG_CTRL, 16'h0001, 16'hFFFF, "CTRL written while the core was in reset");
    check_status(1, 1, 0, 1, 0, 0, "LOST after a command during core reset");
    run(DO_CLEAR_FLAGS);

    // Read result lost by a core reset
    run(DO_READ_REQUEST, 0, 0, REG_ID);
    run(DO_RING_GAP, 24);
    run(DO_RING_DRAIN);
    reset_pulse(RESET_CORE);
    run(DO_RING_CYCLES, 10);
    run(DO_FETCH, 4);
    if (op_fetch.ready)
      fail("a read result survives a core reset");

    // Pixels in the first cycles after release, each a frame of its own
    run(DO_SINGLES, 160);
    run(DO_FRAME, 3, 50, 0, 0);
    run(DO_CLK_CYCLES, 40);
    run(DO_ASSERT, RESET_CORE);
    run(DO_HOLD);
    @(posedge clk);
    #(0.75 * clk_period_ns);
    run(DO_RELEASE, RESET_CORE);
    run(DO_VIDEO_DONE);

    // Frame counter after those frames
    run(DO_WRITE_CTRL, 0);
    engine_frames(1, 3, 40);
    to_bypass();

    // Ring command in the first ring cycle after release
    run(DO_ASSERT, RESET_CORE);
    run(DO_HOLD);
    @(posedge ring_clk);
    run(DO_WRITE_REGISTER, REG_CTRL, 0);
    #(10.0 + real'(random_range(100, 800)) / 100.0);
    run(DO_RELEASE, RESET_CORE);
    run(DO_RING_DRAIN);
    run(DO_RING_CYCLES, 30);
    run(DO_READ, 0, 0, REG_CTRL);
    ctrl = op_data[15:0];
    run(DO_READ, 0, 0, REG_STATUS);
    status = op_data[15:0];
    if (!((ctrl == 16'h0000 && status[STATUS_LOST] == 0) || (ctrl == 16'h0001 && status[STATUS_LOST] == 1)))
      fail($sformatf("command at release: CTRL %04h with LOST %0d, expected written or lost", ctrl,
                     status[STATUS_LOST]));
    ctrl_bypass  = ctrl[0];
    ctrl_pending = ctrl[0];
    to_bypass();
    run(DO_CLEAR_FLAGS);

    // Sweep over one word's crossing
    sweep_crossing(RESET_CORE, 30, "core reset sweep");

    // Tables kept through every reset
    check_status(1, 1, 0, 0, 0, 0, "after the sweep");
    run(DO_SPOT_CHECK, 1);
    run(DO_WRITE_CTRL, 0);
    engine_frames(3, 8, 80);
  endtask

  // ==========================================================================
  // Run: ring_reset
  // ==========================================================================

  task automatic test_ring_reset();
    int         start;
    word_list_t payload;

    start_run();
    load_tables(STYLE_NORMAL, 0);
    run(DO_WRITE_CTRL, 0);

    // Ring reset during engine video leaves the pixel path alone
    run(DO_FRAME, 8, 90, random_range(0, 3), 0);
    start = op_start;
    run(DO_FRAME, 8, 90, random_range(0, 3), 0);
    run(DO_FRAME, 8, 90, random_range(0, 3), 0);
    run(DO_WAIT_POPPED, start + random_range(10, 500));
    reset_pulse(RESET_RING);
    run(DO_VIDEO_DONE);
    run(DO_RING_CYCLES, 10);
    check_status(0, 0, 0, 1, 0, 0, "LOST after a ring reset during video");
    check_register(REG_CTRL, 16'h0000, 16'hFFFF, "CTRL after a ring reset");
    run(DO_CLEAR_FLAGS);
    to_bypass();

    // Mid-burst
    reset_mid_burst(RESET_RING, random_range(36, 48), "ring reset mid-burst");
    check_status(1, 1, 0, 1, 0, 0, "LOST after a ring reset mid-burst");
    run(DO_CLEAR_FLAGS);

    // Tail of a packet for another node, ring_in_valid high at release
    for (int i = 0; i < 300; i++) begin
      case (i % 6)
        0: payload.push_back(header(NODE_ID, OP_REGISTER_WRITE, 2));
        1: payload.push_back(16'(REG_CTRL));
        2: payload.push_back(16'h0000);
        3: payload.push_back(header(NODE_ID, OP_TABLE_WRITE, 3));
        4: payload.push_back({4'h0, 4'h6, 8'h00});
        default: payload.push_back(header(4, OP_READ_FETCH, 0));
      endcase
    end
    @(posedge ring_clk);
    send_packet(6, OP_TABLE_WRITE, payload);
    #(10.0 + 20.0 * 90.0 + real'(random_range(100, 1800)) / 100.0);
    reset_pulse(RESET_RING);
    run(DO_RING_DRAIN);
    run(DO_RING_CYCLES, 30);
    check_register(REG_CTRL, 16'h0001, 16'hFFFF, "CTRL after a cut packet's tail");
    check_status(1, 1, 0, 1, 0, 0, "after a cut packet's tail");
    run(DO_CLEAR_FLAGS);

    // Tail of a table burst for this node
    cut_old = {};
    cut_new = {};
    for (int i = 0; i < 60; i++) begin
      cut_old.push_back(table_value[4][100 + i]);
      cut_new.push_back(changed_entry(4, table_value[4][100 + i]));
    end
    @(posedge ring_clk);
    send_packet(NODE_ID, OP_TABLE_WRITE, entry_words(4, 100, cut_new, 0));
    #(10.0 + 20.0 * 30.0 + real'(random_range(100, 1800)) / 100.0);
    reset_pulse(RESET_RING);
    run(DO_RING_DRAIN);
    run(DO_RING_CYCLES, 30);
    check_cut_burst(4, 100, 20, 2, 15, "ring reset in an own burst");
    for (int i = 20; i < 60; i += 7)
      run(DO_CHECK_ENTRY, 1, 4, 100 + i);
    run(DO_CLEAR_FLAGS);

    // Words in the first ring cycle after release are never taken as a header
    run(DO_ASSERT, RESET_RING);
    run(DO_HOLD);
    @(posedge ring_clk);
    send_packet(9, OP_REGISTER_WRITE, '{16'h1111, 16'h2222, 16'h3333, 16'h4444, 16'h5555});
    #(10.0 + real'(random_range(100, 800)) / 100.0);
    run(DO_RELEASE, RESET_RING);
    run(DO_RING_DRAIN);
    run(DO_RING_CYCLES, 3);
    run(DO_ASSERT, RESET_RING);
    run(DO_HOLD);
    @(posedge ring_clk);
    send_packet(NODE_ID, OP_REGISTER_WRITE, '{16'(REG_CTRL), 16'h0000, 16'h0000, 16'h0000});
    #(10.0 + real'(random_range(100, 800)) / 100.0);
    run(DO_RELEASE, RESET_RING);
    run(DO_RING_DRAIN);
    run(DO_RING_CYCLES, 4);
    check_register(REG_CTRL, 16'h0001, 16'hFFFF, "CTRL after a write at ring reset release");
    run(DO_CLEAR_FLAGS);

    // Read result lost by a ring reset
    run(DO_READ_REQUEST, 0, 0, REG_ID);
    run(DO_RING_GAP, 24);
    run(DO_RING_DRAIN);
    reset_pulse(RESET_RING);
    run(DO_RING_CYCLES, 10);
    run(DO_FETCH, 4);
    if (op_fetch.ready)
      fail("a read result survives a ring reset");
    run(DO_CLEAR_FLAGS);

    // Sweep over one word's crossing
    sweep_crossing(RESET_RING, 30, "ring reset sweep");

    run(DO_SPOT_CHECK, 1);
    run(DO_WRITE_CTRL, 0);
    engine_frames(3, 8, 80);
  endtask

  // ==========================================================================
  // Run: both_resets
  // ==========================================================================

  task automatic test_both_resets();
    int start;

    start_run();
    load_tables(STYLE_NORMAL, 0);
    run(DO_WRITE_CTRL, 0);

    // Together, mid-frame
    run(DO_FRAME, 8, 90, random_range(0, 3), 0);
    start = op_start;
    run(DO_FRAME, 8, 90, random_range(0, 3), 0);
    run(DO_WAIT_POPPED, start + random_range(10, 600));
    reset_pulse(RESET_BOTH);
    run(DO_FRAME, 4, 60, 1, 0);
    run(DO_VIDEO_DONE);
    run(DO_RING_CYCLES, 10);
    check_register(REG_CTRL, 16'h0001, 16'hFFFF, "CTRL after both resets");
    check_status(1, 1, 0, -1, 0, 0, "after both resets");
    run(DO_CLEAR_FLAGS);

    // Overlapping in either order
    for (int order = 0; order < 4; order++) begin
      run(DO_FRAME, 6, 80, 1, 0);
      run(DO_WAIT_POPPED, op_start + random_range(10, 300));
      run(DO_ASSERT, order[0] ? RESET_CORE : RESET_RING);
      #(real'(random_range(1, 200)));
      run(DO_ASSERT, order[0] ? RESET_RING : RESET_CORE);
      run(DO_HOLD);
      run(DO_RELEASE, order[1] ? RESET_CORE : RESET_RING);
      #(real'(random_range(1, 200)));
      run(DO_RELEASE, order[1] ? RESET_RING : RESET_CORE);
      run(DO_FRAME, 3, 40, 0, 0);
      run(DO_VIDEO_DONE);
      run(DO_RING_CYCLES, 20);
      check_register(REG_CTRL, 16'h0001, 16'hFFFF, "CTRL after overlapping resets");
      run(DO_CLEAR_FLAGS);
    end

    // Mid-burst
    reset_mid_burst(RESET_BOTH, random_range(36, 48), "both resets mid-burst");
    run(DO_CLEAR_FLAGS);

    // First cycle after release, pixels and ring words
    run(DO_SINGLES, 160);
    run(DO_CLK_CYCLES, 30);
    run(DO_ASSERT, RESET_BOTH);
    run(DO_HOLD);
    @(posedge ring_clk);
    send_packet(NODE_ID, OP_REGISTER_WRITE, '{16'(REG_CTRL), 16'h0000, 16'h0000});
    #(10.0 + real'(random_range(100, 800)) / 100.0);
    run(DO_RELEASE, RESET_BOTH);
    run(DO_VIDEO_DONE);
    run(DO_RING_DRAIN);
    run(DO_RING_CYCLES, 30);
    check_register(REG_CTRL, 16'h0001, 16'hFFFF, "CTRL after a write at release of both resets");
    run(DO_CLEAR_FLAGS);

    // Sweep over one word's crossing
    sweep_crossing(RESET_BOTH, 30, "reset sweep with both resets");

    check_status(1, 1, 0, 0, 0, 0, "after the sweep");
    run(DO_SPOT_CHECK, 1);
    run(DO_WRITE_CTRL, 0);
    engine_frames(3, 8, 80);
  endtask

  // ==========================================================================
  // Run: bypass
  // ==========================================================================

  // A sof that starts the bypass right after back-to-back engine frames. The
  // last engine pixels are still inside, so WRITABLE must stay 0 until the
  // last one has passed the tracking read 13 edges after it was sampled. A
  // STATUS read request and a tracking burst follow each other at once, with
  // the read's address word sampled from 130 ns before to 50 ns after the sof.
  // The entries that meet the window are dropped and set DROPPED; the rest
  // are written.
  localparam int SWEEP_STEPS   = 19;
  localparam int SWEEP_ENTRIES = 4;

  task automatic sweep_bypass_entry();
    real         offset;
    realtime     sof_time;
    realtime     read_time;
    realtime     target;
    realtime     edge_time;
    realtime     error;
    realtime     best_error;
    realtime     window_end;
    realtime     entry_time;
    longint      ring_edge;
    longint      read_edge;
    int          gap;
    int          pending;
    int          number;
    int          first;
    int          engine_start;
    int          dropped;
    int          closed_reads;
    int          window_drops;
    logic [15:0] address_word;
    logic [15:0] status;
    string       what;

    closed_reads = 0;
    window_drops = 0;
    run(DO_CLK_CYCLES, 1100);
    run(DO_CLEAR_FLAGS);

    for (int step = 0; step < SWEEP_STEPS; step++) begin
      offset = -130.0 + 10.0 * real'(step);
      what   = $sformatf("bypass entry sweep, STATUS read at %0.0f ns from the sof", offset);
      number = TABLE_TRK_R + step % 3;
      first  = random_range(0, 200);
      cut_old = {};
      cut_new = {};
      for (int i = 0; i < SWEEP_ENTRIES; i++) begin
        cut_old.push_back(table_value[number][first + i]);
        cut_new.push_back(changed_entry(number, table_value[number][first + i]));
      end
      run(DO_WRITE_CTRL, 0);

      // Idle cycles ahead of the engine frames set the sof against the ring edges
      @(negedge clk);
      #0.001;
      pending    = pixel_queue.size() + 2 * 96 + 3 * 96;
      best_error = 1.0e9;
      gap        = 0;
      read_edge  = 0;
      sof_time   = 0;
      for (int idle = 0; idle <= 10; idle++) begin
        target    = clk_last_rise + real'(pending + idle + 2) * clk_period_ns + offset;
        ring_edge = ring_edges + longint'((target - ring_last_rise) / RING_PERIOD_NS);
        edge_time = ring_last_rise + real'(ring_edge - ring_edges) * RING_PERIOD_NS;
        error     = (edge_time > target) ? edge_time - target : target - edge_time;
        if (error < best_error) begin
          best_error = error;
          gap        = idle;
          read_edge  = ring_edge;
          sof_time   = target - offset;
        end
      end
      push_idle(gap);
      run(DO_FRAME, 2, 96, 0, 0);
      run(DO_FRAME, 3, 96, 0, 0);
      engine_start = op_start;
      run(DO_FRAME, 4, 100, random_range(0, 2), 2);
      read_time  = ring_last_rise + real'(read_edge - ring_edges) * RING_PERIOD_NS;
      window_end = sof_time + 14.0 * clk_period_ns;

      // Bypass requested in the last engine frame
      run(DO_WAIT_POPPED, engine_start + 5);
      run(DO_WRITE_CTRL, 1);

      // Header of the read request two ring edges ahead of its address word
      if (read_time - 38.0 <= $realtime || ring_queue.size() != 0)
        stimulus_error($sformatf("%s: the ring is not free in time", what));
      else
        #(read_time - 38.0 - $realtime);
      address_word = {1'b0, 3'b000, 4'h0, 8'(REG_STATUS)};
      send_packet(NODE_ID, OP_READ_REQUEST, '{address_word});
      send_packet(NODE_ID, OP_TABLE_WRITE, entry_words(number, first, cut_new, 0));
      run(DO_RING_DRAIN);
      if (!ring_history[read_edge % 64].valid || ring_history[read_edge % 64].data !== address_word)
        stimulus_error($sformatf("%s: the address word missed ring edge %0d", what, read_edge));
      if (sof_sample_time < sof_time - 0.01 || sof_sample_time > sof_time + 0.01)
        stimulus_error($sformatf("%s: sof sampled at %0.3f ns, planned for %0.3f ns", what, sof_sample_time,
                                 sof_time));

      // STATUS as the read found it
      run(DO_RING_GAP, 23);
      run(DO_FETCH, 4);
      status = op_fetch.data[15:0];
      if (!op_fetch.ready || op_fetch.words != 4 || op_fetch.data[47:16] !== 32'h0)
        fail($sformatf("%s: fetch returns READY %0d, %0d words, data %012h", what, op_fetch.ready, op_fetch.words,
                       op_fetch.data));
      else if ((status & 16'hFFFC) !== 16'h0)
        fail($sformatf("%s: STATUS reads %04h before any table access", what, status));
      else if (status[1] && !status[0])
        fail($sformatf("%s: STATUS reads %04h, WRITABLE without the bypass in force", what, status));
      else if (read_time > sof_time && !status[0])
        fail($sformatf("%s: STATUS reads %04h, BYPASSED 0 after the sof", what, status));
      else if (read_time > window_end && !status[1])
        fail($sformatf("%s: STATUS reads %04h, WRITABLE 0 after the last engine pixel passed the tracking read",
                       what, status));
      if (status[0] && !status[1])
        closed_reads++;

      // Dropped entries lead, written ones follow, and DROPPED is set if any was dropped
      run(DO_CUT_BURST, number, first, SWEEP_ENTRIES, 0, SWEEP_ENTRIES, 1, what);
      dropped = op_prefix;
      check_status(1, 1, dropped > 0, 0, 0, 0, $sformatf("%s, %0d entries dropped", what, dropped));
      for (int i = 0; i < dropped; i++) begin
        entry_time = read_time + RING_PERIOD_NS * real'(4 + 2 * i);
        if (entry_time > window_end)
          fail($sformatf("%s: %s entry %0d dropped, although its last word came %0.1f ns after the sof", what,
                         table_name(number), first + i, entry_time - sof_time));
        else if (i == dropped - 1 && entry_time > sof_time)
          window_drops++;
      end
      $display("%s: STATUS %04h, %0d of %0d entries dropped, first entry complete at %0.1f ns", what, status,
               dropped, SWEEP_ENTRIES, read_time + 4.0 * RING_PERIOD_NS - sof_time);

      run(DO_CLEAR_FLAGS);
      run(DO_VIDEO_DONE);
      run(DO_CLK_CYCLES, 1100);
    end

    if (closed_reads == 0)
      fail("no STATUS read of the bypass entry sweep found BYPASSED 1 with WRITABLE 0");
    if (window_drops == 0)
      fail("no entry of the bypass entry sweep that came after the sof was dropped");
  endtask

  task automatic test_bypass();
    int start;
    int next_start;
    int first;
    bit plan [10];

    start_run();
    load_tables(STYLE_NORMAL, 0);

    // Stopped video: the request is taken at once after the idle time
    run(DO_WRITE_CTRL, 0);
    run(DO_CLK_CYCLES, 20);
    check_status(0, 0, 0, -1, 0, 0, "engine taken with stopped video");

    // Back-to-back frames switching both ways
    plan = '{0, 1, 0, 0, 1, 1, 0, 1, 0, 0};
    run(DO_FRAME, 5, 40, random_range(0, 2), 0);
    start = op_start;
    for (int frame = 1; frame < 10; frame++) begin
      run(DO_WAIT_POPPED, start + 3);
      if (plan[frame] != ctrl_bypass)
        run(DO_WRITE_CTRL, plan[frame]);
      run(DO_FRAME, 5, 40, random_range(0, 2), 0);
      start = op_start;
    end
    run(DO_VIDEO_DONE);

    // Table write while the engine is active
    run(DO_FRAME, 6, 60, 0, 0);
    run(DO_WAIT_POPPED, op_start + 20);
    run(DO_WRITE_ENTRIES, 2, 77, 1, 0, 0);
    run(DO_VIDEO_DONE);
    check_status(0, 0, 1, -1, 0, 0, "table write while the engine is active");
    run(DO_CLEAR_FLAGS);

    // Bypass requested during video, then new tables
    run(DO_FRAME, 6, 60, 0, 0);
    run(DO_WAIT_POPPED, op_start + 10);
    run(DO_WRITE_CTRL, 1);
    run(DO_FRAME, 12, 60, 0, 0);
    run(DO_WAIT_POPPED, op_start + 30);
    check_status(1, 1, 0, -1, 0, 0, "bypass taken at sof");
    for (int channel = 0; channel < 3; channel++)
      run(DO_LOAD_TABLE, TABLE_TRK_R + channel, STYLE_NORMAL, 256);
    run(DO_LANDED);
    run(DO_VIDEO_DONE);
    run(DO_WRITE_CTRL, 0);
    run(DO_FRAME, 6, 60, 0, 0);
    run(DO_VIDEO_DONE);

    // Video stops, bypass requested, tables loaded, engine back, video resumes mid-frame
    line(64, 1, 1, 0);
    line(64, 0, 1, 0);
    line(64, 0, 1, 0);
    run(DO_VIDEO_DONE);
    run(DO_CLK_CYCLES, 60);
    run(DO_WRITE_CTRL, 1);
    check_status(0, 0, 0, -1, 0, 0, "bypass pending while video has stopped briefly");
    run(DO_CLK_CYCLES, 1100);
    check_status(1, 1, 0, -1, 0, 0, "bypass after 1,024 idle cycles");
    for (int channel = 0; channel < 3; channel++)
      run(DO_LOAD_TABLE, TABLE_SHP_R + channel, STYLE_NORMAL, 256);
    run(DO_LANDED);
    run(DO_WRITE_CTRL, 0);
    run(DO_CLK_CYCLES, 1100);
    check_status(0, 0, 0, -1, 0, 0, "engine after 1,024 idle cycles");
    line(64, 0, 1, 0);
    line(64, 0, 1, 0);
    run(DO_VIDEO_DONE);

    // Pending request not yet taken when video resumes
    line(64, 1, 1, 0);
    line(64, 0, 1, 0);
    run(DO_VIDEO_DONE);
    run(DO_CLK_CYCLES, 200);
    run(DO_WRITE_CTRL, 1);
    run(DO_CLK_CYCLES, 200);
    line(64, 0, 1, 0);
    line(64, 0, 1, 0);
    run(DO_FRAME, 3, 64, 0, 0);
    run(DO_VIDEO_DONE);
    check_status(1, 1, 0, -1, 0, 0, "bypass after the next sof");

    // Engine to bypass with stopped video, resumed without sof
    run(DO_WRITE_CTRL, 0);
    run(DO_FRAME, 3, 64, 0, 0);
    line(64, 0, 1, 0);
    run(DO_VIDEO_DONE);
    run(DO_WRITE_CTRL, 1);
    run(DO_CLK_CYCLES, 1100);
    line(64, 0, 1, 0);
    line(64, 0, 1, 0);
    run(DO_VIDEO_DONE);

    // Bypass to engine with stopped video, resumed in mid-line without sof
    line(64, 1, 1, 0);
    line(30, 0, 0, 0);
    run(DO_VIDEO_DONE);
    run(DO_WRITE_CTRL, 0);
    run(DO_CLK_CYCLES, 1100);
    line(34, 0, 1, 0);
    line(64, 0, 1, 0);
    line(64, 0, 1, 0);
    run(DO_VIDEO_DONE);
    to_bypass();

    // A sof that ends the bypass in the middle of a burst, at three phases
    for (int attempt = 0; attempt < 3; attempt++) begin
      first   = 208 + 24 * (attempt % 2);
      cut_old = {};
      cut_new = {};
      for (int i = 0; i < 24; i++) begin
        cut_old.push_back(table_value[TABLE_TRK_R][first + i]);
        cut_new.push_back(changed_entry(TABLE_TRK_R, table_value[TABLE_TRK_R][first + i]));
      end
      run(DO_FRAME, 8, 80, 0, 0);
      run(DO_WAIT_POPPED, op_start + 5);
      run(DO_WRITE_CTRL, 0);
      run(DO_FRAME, 8, 80, 0, 0);
      next_start = op_start;
      run(DO_WAIT_POPPED, next_start - 100 - random_range(0, 6));
      send_packet(NODE_ID, OP_TABLE_WRITE, entry_words(TABLE_TRK_R, first, cut_new, 0));
      run(DO_WAIT_POPPED, next_start + 5);
      run(DO_WRITE_CTRL, 1);
      run(DO_FRAME, 8, 80, 0, 0);
      run(DO_WAIT_POPPED, op_start + 30);
      run(DO_RING_DRAIN);
      check_cut_burst(TABLE_TRK_R, first, 24, 3, 20, $sformatf("burst cut by a sof, attempt %0d", attempt));
      check_status(1, 1, 1, -1, 0, 0, "DROPPED after a burst cut by a sof");
      run(DO_CLEAR_FLAGS);
      run(DO_VIDEO_DONE);
    end

    // Bypass taken at a sof with engine pixels still inside
    sweep_bypass_entry();

    // Table load after stopped video, then engine from sof
    run(DO_WRITE_CTRL, 0);
    run(DO_CLK_CYCLES, 1100);
    run(DO_WRITE_CTRL, 1);
    run(DO_CLK_CYCLES, 1100);
    run(DO_LOAD_TABLE, TABLE_TRK_R + 1, STYLE_NORMAL, 256);
    run(DO_LANDED);
    run(DO_WRITE_CTRL, 0);
    engine_frames(2, 6, 50);
  endtask

  // ==========================================================================
  // Run: lines
  // ==========================================================================

  task automatic test_lines();
    int widths [10];

    start_run();
    load_tables(STYLE_NORMAL, 0);
    run(DO_WRITE_CTRL, 0);

    // One, four and eight pixels a line, no blanking
    for (int size = 1; size <= 8; size *= 2) begin
      if (size == 2)
        continue;
      for (int count = 0; count < 24; count++)
        line(size, count == 0, 1, 0);
    end

    // Around the minimum length for full diffusion
    widths = '{31, 32, 33, 31, 64, 16, 40, 32, 1, 35};
    line(40, 1, 1, 0);
    foreach (widths[i])
      line(widths[i], 0, 1, 0);
    run(DO_VIDEO_DONE);

    // Full line store and beyond
    line(2048, 1, 1, 0);
    line(2048, 0, 1, 0);
    line(2049, 0, 1, 0);
    line(1600, 0, 1, 0);
    line(2047, 0, 1, 0);
    run(DO_VIDEO_DONE);

    // Missing eol, and x stopping at 4,095
    line(1600, 1, 1, 0);
    line(1600, 0, 0, 0);
    line(1000, 0, 1, 0);
    line(1600, 0, 1, 0);
    line(4200, 0, 1, 0);
    line(300, 0, 1, 0);
    run(DO_VIDEO_DONE);

    // Missing sof, and a line ended by sof
    run(DO_FRAME, 4, 40, 0, 0);
    for (int count = 0; count < 4; count++)
      line(40, 0, 1, 0);
    line(50, 0, 0, 0);
    run(DO_FRAME, 3, 45, 0, 3);

    // Valid with holes inside lines
    run(DO_HOLES, 12, 70);
    run(DO_VIDEO_DONE);

    // y stopping at 4,095
    for (int count = 0; count < 4100; count++)
      line(1, count == 0, 1, 0);
    line(40, 0, 1, 0);
    line(40, 0, 1, 0);
    run(DO_VIDEO_DONE);
    check_status(0, 0, 0, -1, 0, 0, "after the line tests");
  endtask

  // ==========================================================================
  // Run: dark (octave-spaced tracking near black)
  // ==========================================================================

  task automatic test_dark();
    int missing;
    start_run();
    load_tables(STYLE_DARK, 0);
    run(DO_WRITE_CTRL, 0);
    foreach (tracking_hits[i])
      tracking_hits[i] = 0;
    engine_frames(2, 30, 64);

    // Gray ramp through the dark end
    line(64, 1, 1, 0);
    for (int y = 0; y < 8; y++)
      for (int x = 0; x < 64; x++)
        push_pixel(0, x == 63, {3{12'(y * 64 + x)}});
    run(DO_VIDEO_DONE);

    missing = 0;
    for (int index = 0; index < 64; index++)
      if (tracking_hits[index] == 0)
        missing++;
    for (int index = 0; index < 64; index++)
      if (tracking_hits[index] == 0)
        stimulus_error($sformatf("tracking entry %0d was never used", index));

    // Black frame, where the dither errors run down to their lower clamp
    to_bypass();
    for (int channel = 0; channel < 3; channel++)
      run(DO_LOAD_TABLE, TABLE_TRK_R + channel, STYLE_BLACK, 256);
    run(DO_LANDED);
    run(DO_WRITE_CTRL, 0);
    for (int y = 0; y < 16; y++)
      for (int x = 0; x < 64; x++)
        push_pixel(x == 0 && y == 0, x == 63, {3{12'(random_range(0, 3))}});
    run(DO_VIDEO_DONE);
  endtask

  // ==========================================================================
  // Run: mbist
  // ==========================================================================

  task automatic forget_tables();
    for (int number = 0; number < 16; number++)
      for (int entry = 0; entry < 256; entry++)
        table_known[number][entry] = 0;
  endtask

  task automatic mbist_to_end(string what);
    mbist_request = 1;
    run(DO_CLK_CYCLES, 200);
    check_status(-1, -1, -1, -1, 0, -1, {what, ": STATUS while the test runs"});
    run(DO_WRITE_ENTRIES, 0, 5, 1, 0, 0);
    run(DO_LANDED);
    check_status(-1, -1, 1, -1, 0, -1, {what, ": DROPPED after a table write during the test"});
    while (!mbist_done_seen)
      @(negedge clk);
    $display("%s: mbist_done from edge %0d", what, mbist_done_edge - mbist_origin);
    check_status(-1, -1, -1, -1, 1, 0, {what, ": STATUS at the end of the test"});
    check_register(REG_MBIST_FAILS, 16'h0000, 16'hFFFF, {what, ": MBIST_FAILS"});
    mbist_request = 0;
    run(DO_CLK_CYCLES, 5);
    check_status(1, 1, -1, -1, 0, 0, {what, ": STATUS after mbist_en fell"});
    run(DO_CLEAR_FLAGS);
    forget_tables();
  endtask

  task automatic test_mbist();
    start_run();
    load_tables(STYLE_NORMAL, 0);
    run(DO_WRITE_CTRL, 0);
    engine_frames(1, 4, 40);
    to_bypass();

    // Whole test with the pixel input idle
    mbist_to_end("first test");
    line(40, 0, 1, 0);
    line(40, 0, 1, 0);
    load_tables(STYLE_NORMAL, 0);
    run(DO_SPOT_CHECK, 2);
    run(DO_WRITE_CTRL, 0);
    engine_frames(2, 5, 50);
    to_bypass();

    // mbist_en raised in mid-frame and lowered mid-test, then raised again
    line(40, 0, 1, 0);
    run(DO_FRAME, 8, 90, 1, 0);
    run(DO_FRAME, 8, 90, 1, 0);
    run(DO_WAIT_POPPED, op_start + random_range(10, 600));
    mbist_request = 1;
    run(DO_CLK_CYCLES, random_range(1000, 4000));
    mbist_request = 0;
    run(DO_CLK_CYCLES, 10);
    mbist_to_end("restarted test");

    // mbist_en low for a single cycle restarts the test
    mbist_request = 1;
    run(DO_CLK_CYCLES, random_range(100, 4000));
    @(posedge clk);
    mbist_request = 0;
    @(posedge clk);
    mbist_request = 1;
    while (!mbist_done_seen)
      @(negedge clk);
    $display("test after a one-cycle pause: mbist_done from edge %0d", mbist_done_edge - mbist_origin);

    // Core reset after the end, mbist_en kept high
    run(DO_CLK_CYCLES, random_range(1, 20));
    reset_pulse(RESET_CORE);
    while (!mbist_done_seen)
      @(negedge clk);
    $display("test after a reset at the end: mbist_done from edge %0d", mbist_done_edge - mbist_origin);
    check_register(REG_MBIST_FAILS, 16'h0000, 16'hFFFF, "MBIST_FAILS after a reset at the end of the test");

    // Core reset after the end, mbist_en lowered in reset
    run(DO_CLK_CYCLES, random_range(1, 20));

    // Assert the reset just after a falling clk edge. In the high phase the
    // checker would already expect mbist_done low at the next falling edge,
    // one edge before the reset is sampled.
    run(DO_ASSERT, RESET_CORE);

    // Lower mbist_en only once the reset has reached the controller, so that
    // nothing but the reset can clear mbist_done.
    run(DO_CLK_CYCLES, random_range(3, 10));
    mbist_request = 0;
    run(DO_HOLD);
    run(DO_RELEASE, RESET_CORE);
    run(DO_CLK_CYCLES, 60);
    check_status(1, 1, 0, 0, 0, 0, "STATUS after a reset that stopped the test");

    // Core reset during the test
    mbist_request = 1;
    run(DO_CLK_CYCLES, random_range(500, 4500));
    reset_pulse(RESET_CORE);
    while (!mbist_done_seen)
      @(negedge clk);
    $display("test after a core reset: mbist_done from edge %0d", mbist_done_edge - mbist_origin);
    check_register(REG_MBIST_FAILS, 16'h0000, 16'hFFFF, "MBIST_FAILS after a reset during the test");
    mbist_request = 0;
    run(DO_CLK_CYCLES, 5);
    forget_tables();
    run(DO_CLEAR_FLAGS);

    load_tables(STYLE_NORMAL, 0);
    run(DO_SPOT_CHECK, 2);
    run(DO_WRITE_CTRL, 0);
    engine_frames(2, 5, 50);
  endtask

  // ==========================================================================
  // Run: golden
  // ==========================================================================

  localparam string GOLDEN_DIRECTORY = "tests/cases/golden";

  logic [31:0] golden_shaper [768];
  logic [31:0] golden_tracking [768];
  logic [47:0] golden_lattice [2048];
  logic [39:0] golden_stimulus [131072];
  logic [31:0] golden_lines [1];
  entry_list_t golden_entries;

  task automatic test_golden();
    int      lines;
    int      handle;
    pixel_t  pixel;
    string   names [6];

    names = '{"shaper.hex", "tracking.hex", "lattice.hex", "stimulus.hex", "expected.hex", "count.hex"};
    foreach (names[i]) begin
      handle = $fopen({GOLDEN_DIRECTORY, "/", names[i]}, "r");
      if (handle == 0) begin
        fail($sformatf("golden file %s/%s is missing", GOLDEN_DIRECTORY, names[i]));
        finish_run();
      end
      $fclose(handle);
    end

    for (int i = 0; i < 131072; i++)
      golden_expected[i] = 33'h1_0000_0000;
    $readmemh({GOLDEN_DIRECTORY, "/shaper.hex"}, golden_shaper);
    $readmemh({GOLDEN_DIRECTORY, "/tracking.hex"}, golden_tracking);
    $readmemh({GOLDEN_DIRECTORY, "/lattice.hex"}, golden_lattice);
    $readmemh({GOLDEN_DIRECTORY, "/count.hex"}, golden_lines);
    lines = int'(golden_lines[0]);
    if (lines <= 0 || lines > 131072) begin
      fail($sformatf("golden stimulus has %0d lines", lines));
      finish_run();
    end
    $readmemh({GOLDEN_DIRECTORY, "/stimulus.hex"}, golden_stimulus, 0, lines - 1);
    $readmemh({GOLDEN_DIRECTORY, "/expected.hex"}, golden_expected);
    golden_count = 0;
    while (golden_count < 131072 && !golden_expected[golden_count][32])
      golden_count++;

    start_run();
    for (int number = 0; number < 16; number++) begin
      if (!table_mapped(number))
        continue;
      golden_entries = {};
      for (int entry = 0; entry < 256; entry++) begin
        if (number < 3)
          golden_entries.push_back({16'h0, golden_shaper[256 * number + entry]});
        else if (number < 6)
          golden_entries.push_back({16'h0, golden_tracking[256 * (number - 3) + entry]});
        else
          golden_entries.push_back(golden_lattice[256 * (number - TABLE_LAT_0) + entry]);
      end
      send_packet(NODE_ID, OP_TABLE_WRITE, entry_words(number, 0, golden_entries, 0));
      shadow_write(number, 0, golden_entries);
    end
    run(DO_LANDED);
    run(DO_WRITE_CTRL, 0);
    run(DO_CLK_CYCLES, 100);

    golden_active = 1;
    for (int i = 0; i < lines; i++) begin
      pixel.valid = golden_stimulus[i][39];
      pixel.sof   = golden_stimulus[i][38];
      pixel.eol   = golden_stimulus[i][37];
      pixel.data  = golden_stimulus[i][35:0];
      pixel_queue.push_back(pixel);
    end
    run(DO_VIDEO_DONE);
    golden_active = 0;
    if (golden_index != golden_count)
      fail($sformatf("golden: %0d output pixels, expected %0d", golden_index, golden_count));
    $display("golden: %0d stimulus lines, %0d output pixels compared", lines, golden_index);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    rst_n         = 0;
    ring_rst_n    = 0;
    pix_in_valid  = 0;
    pix_in_sof    = 0;
    pix_in_eol    = 0;
    pix_in_data   = '0;
    fb_in_data    = '0;
    fb_in_tag     = '0;
    ring_in_valid = 0;
    ring_in_data  = '0;
    test_mode     = 0;
    scan_en       = 0;
    scan_in       = '0;
    mbist_en      = 0;

    error_count        = 0;
    core_reset_applied = 0;
    ring_reset_applied = 0;
    pixel_popped       = 0;
    drive_idle         = 0;
    node_state         = NODE_WAIT_LOW;
    fetch_total        = 0;
    forwarded_words    = 0;
    workload_armed     = 0;
    workload_pixels    = 0;
    golden_active      = 0;
    golden_index       = 0;
    golden_count       = 0;
    engine_pixels      = 0;
    bypass_pixels      = 0;
    mbist_request      = 0;
    mbist_driven       = 0;
    mbist_done_seen    = 0;
    missing_entry      = 0;
    ctrl_window        = 0;
    reset_pixel_model();
    clear_shadow();
    foreach (tracking_hits[i])
      tracking_hits[i] = 0;
    for (int i = 0; i < 64; i++) begin
      pixel_history[i] = '{valid: 0, sof: 0, eol: 0, data: '0, request: 1, mbist: 0, bus: '0};
      ring_history[i]  = '{valid: 0, data: '0};
    end
    core_resets.push_back('{assert_edge: 1, release_edge: NEVER});
    ring_resets.push_back('{assert_edge: 1, release_edge: NEVER});

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_seed(seed);
    #0;
    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period_ns);

    case (test_name)
      "workload":    test_workload();
      "tables":      test_tables();
      "ring":        test_ring();
      "ring_read":   test_ring_read();
      "core_reset":  test_core_reset();
      "ring_reset":  test_ring_reset();
      "both_resets": test_both_resets();
      "bypass":      test_bypass();
      "lines":       test_lines();
      "dark":        test_dark();
      "mbist":       test_mbist();
      "golden":      test_golden();
      default:       fail($sformatf("unknown run %s", test_name));
    endcase

    run(DO_RING_CYCLES, 4);
    $display("%0d engine pixels, %0d bypass pixels, %0d ring words forwarded, %0d clk cycles",
             engine_pixels, bypass_pixels, forwarded_words, clk_edges);
    finish_run();
  end

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not end");
    finish_run();
  end

endmodule
