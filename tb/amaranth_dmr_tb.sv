// amaranth-dmr top-level testbench

module amaranth_dmr_tb;

  import dmr_pkg::*;

  typedef dmr_model::config_t config_t;

  localparam int PLANES = GRAY_PLANES;

  // register map
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_COMMIT = 8'h02;
  localparam logic [7:0] ADDRESS_STATUS = 8'h03;
  localparam logic [7:0] ADDRESS_NODE = 8'h08;
  localparam logic [7:0] ADDRESS_RECIP = 8'h10;
  localparam logic [7:0] ADDRESS_MB_CMD = 8'h20;
  localparam logic [7:0] ADDRESS_MB_WDATA = 8'h21;
  localparam logic [7:0] ADDRESS_MB_RDATA = 8'h22;
  localparam logic [31:0] CONTROL_MASK = 32'h0000_0FF3;

  // mailbox operations
  localparam int OP_SURFACE_WRITE = 0;
  localparam int OP_SURFACE_READ = 1;
  localparam int OP_LUT_READ = 2;
  localparam int OP_STATUS_READ = 3;

  // expected refusal of a register write
  localparam int REFUSE_NO = 0;
  localparam int REFUSE_YES = 1;
  localparam int REFUSE_ANY = 2;

  // grid feed modes
  localparam int GRID_OFF = 0;
  localparam int GRID_AHEAD = 1;
  localparam int GRID_PACED = 2;
  localparam int GRID_ALWAYS = 3;

  // pixel data patterns
  localparam int PATTERN_RANDOM = 0;
  localparam int PATTERN_RAMP = 1;
  localparam int PATTERN_HIGH = 2;
  localparam int PATTERN_LOW = 3;
  localparam int PATTERN_MIXED = 4;

  // surface contents
  localparam int SURFACE_WIDE = 0;
  localparam int SURFACE_NARROW = 1;
  localparam int SURFACE_SLOW = 2;

  // ports
  logic clk_pix;
  logic rst_pix_n;
  logic px_in_valid;
  logic [59:0] px_in_data;
  logic px_in_ready;
  logic ft_vsync;
  logic [3:0] ft_rate;
  logic grid_valid;
  logic [31:0] grid_data;
  logic grid_ready;
  logic px_out_valid;
  logic [71:0] px_out_data;
  logic clk_ring;
  logic rst_ring_n;
  logic [3:0] ring_in;
  logic [3:0] ring_out;
  logic scan_en;
  logic test_mode;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  amaranth_dmr dut (
    .clk_pix(clk_pix),
    .rst_pix_n(rst_pix_n),
    .px_in_valid(px_in_valid),
    .px_in_data(px_in_data),
    .px_in_ready(px_in_ready),
    .ft_vsync(ft_vsync),
    .ft_rate(ft_rate),
    .grid_valid(grid_valid),
    .grid_data(grid_data),
    .grid_ready(grid_ready),
    .px_out_valid(px_out_valid),
    .px_out_data(px_out_data),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  real pix_period;
  real ring_period;
  int unsigned seed;
  longint watchdog_edges;
  int error_count;
  bit keep_going;
  string case_label;

  event pixel_tick;
  event ring_tick;

  // ---------------------------------------------------------------------------
  // Reporting and random data
  // ---------------------------------------------------------------------------

  longint pix_edge;
  longint ring_edge;

  function automatic void fail(string message);
    if (case_label != "")
      message = {message, " in ", case_label};
    $display("BENCH FAIL %s (pixel edge %0d, ring edge %0d, %0.1f ns)", message, pix_edge, ring_edge, $realtime);
    error_count++;
    if (!keep_going || error_count >= 20)
      $finish;
  endfunction

  function automatic void note(string message);
    $display("[%0d ns] %s", longint'($realtime), message);
  endfunction

  logic [31:0] random_state;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic logic [31:0] mix(logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h85EB_CA6B;
    value = value ^ (value >> 13);
    value = value * 32'hC2B2_AE35;
    value = value ^ (value >> 16);
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Pixel-side agent state
  // ---------------------------------------------------------------------------

  bit pix_in_reset;
  longint pix_served_edge;
  real pixel_pin_time;

  // strobe schedule
  longint schedule_edge [$];
  int schedule_rate [$];
  int schedule_lines [$];
  int schedule_delay [$];
  int schedule_pattern [$];
  longint next_strobe;

  // strobes seen
  longint strobe_seen_edge;
  longint drain_start;
  int strobes_taken;
  int strobes_ignored;
  int frame_number;

  // pixel source
  bit source_active;
  int source_lines;
  int source_delay;
  int source_pattern;
  longint source_start;
  int source_line;
  int source_beat;
  int source_stall;
  longint source_idle_until;
  bit source_eager;
  bit source_overrun;
  logic [31:0] data_seed;

  // grid feed
  int grid_mode;
  int grid_gap;
  int grid_row;
  int grid_point;
  int grid_plane;
  int rows_complete;
  int grid_frame;
  int grid_lead [GRID_ROWS];
  int grid_lead_fixed;
  int grid_style;
  logic [31:0] grid_seed;

  // expected output beats
  longint expect_edge [$];
  logic [71:0] expect_data [$];
  logic [59:0] expect_input [$];
  int expect_line [$];
  int expect_beat [$];
  logic [71:0] last_output;
  int latency_max;
  longint beats_in;
  longint beats_out;
  longint ready_drops;
  bit ready_was_low;

  // throughput over active lines
  bit measure_rate;
  longint active_valid_cycles;
  longint active_accepts;
  longint active_stalls;

  // output signature, for comparing netlists run by run. Words are folded in
  // through mix(), which is one to one, so one changed word always shows.
  logic [31:0] pixel_signature;
  logic [31:0] ring_signature;
  longint signature_beats;
  longint signature_nibbles;

  // ---------------------------------------------------------------------------
  // Ring-side state and register model
  // ---------------------------------------------------------------------------

  bit ring_in_reset;
  longint ring_served_edge;
  real ring_pin_time;
  bit ring_quiet;
  logic [3:0] ring_sent;
  logic [3:0] tx_queue [$];
  longint tx_start_edge;
  int packets_sent;
  int packets_returned;

  // monitor framing
  int frame_index;
  logic [3:0] frame_command;
  bit frame_served;
  logic [31:0] capture_data;
  logic [3:0] capture_status;
  int effect_count;
  real effect_time;

  // registers as the ring host expects them
  config_t ring_config;
  logic [13:0] mb_command;
  logic [31:0] mb_wdata;
  logic [31:0] mb_rdata;
  logic [31:0] mb_rdata_mask;
  bit config_refused;
  bit mailbox_refused;
  bit config_lost;
  int commit_count;

  // commit in flight
  bit commit_outstanding;
  config_t commit_snapshot;
  bit commit_crossed_reset;
  bit config_lost_unknown;
  bit staging_unknown;
  bit staging_ambiguous;

  // mailbox command in flight
  bit mailbox_outstanding;
  logic [13:0] mailbox_command;
  logic [31:0] mailbox_data;
  longint mailbox_issue_edge;
  int mailbox_issue_strobes;

  // surface write cut by a ring reset
  bit surface_candidate;
  int candidate_address;
  logic [31:0] candidate_old;
  logic [31:0] candidate_new;

  // ---------------------------------------------------------------------------
  // Test data
  // ---------------------------------------------------------------------------

  function automatic int beat_gray(int pattern, int frame, int line, int beat, int lane);
    logic [31:0] hash;
    int x;
    int choice;
    hash = mix(data_seed ^ (32'(frame) * 32'h9E37_79B9) ^ (32'(line) * 32'h7FEB_352D) ^ (32'(beat) << 4) ^ 32'(lane));
    x = 2 * beat + lane / 3;
    choice = pattern;
    if (pattern == PATTERN_MIXED) begin
      case (line % 4)
        0: choice = PATTERN_RAMP;
        1: choice = PATTERN_RANDOM;
        2: choice = hash[20] ? PATTERN_HIGH : PATTERN_LOW;
        default: choice = PATTERN_RANDOM;
      endcase
    end
    case (choice)
      PATTERN_RAMP: return (line * 540 + x + 341 * (lane % 3) + frame * 97) % 1024;
      PATTERN_HIGH: return 1012 + int'(hash % 12);
      PATTERN_LOW: return int'(hash % 12);
      default: return int'(hash & 1023);
    endcase
  endfunction

  function automatic logic [59:0] beat_data(int pattern, int frame, int line, int beat);
    logic [59:0] data;
    for (int lane = 0; lane < 6; lane++)
      data[10*lane +: 10] = 10'(beat_gray(pattern, frame, line, beat, lane));
    return data;
  endfunction

  // one grid word: R, G and B offsets and an ignored top byte
  function automatic logic [31:0] grid_word(int frame, int row, int point, int plane);
    logic [31:0] hash;
    logic [31:0] word;
    hash = mix(grid_seed ^ (32'(frame) * 32'h2545_F491) ^ (32'(row) << 12) ^ (32'(point) << 4) ^ 32'(plane));
    word = mix(hash);
    if (grid_style == 1) begin
      for (int c = 0; c < 3; c++)
        word[8*c +: 8] = 8'(int'(hash[8*c +: 5]) - 16);
    end else if (grid_style == 2) begin
      for (int c = 0; c < 3; c++)
        word[8*c +: 8] = hash[c] ? 8'h7F : 8'h80;
    end
    return word;
  endfunction

  function automatic logic [31:0] surface_word(int style, int k, int m);
    logic [31:0] hash;
    logic [31:0] word;
    int code;
    int base;
    hash = mix(data_seed ^ 32'h5EED_0000 ^ (32'(k) << 8) ^ 32'(m));
    word = '0;
    for (int c = 0; c < 3; c++) begin
      case (style)
        SURFACE_NARROW: code = 256 + 6 * k - 24 + int'(hash[8*c +: 4]);
        SURFACE_SLOW: begin
          base = 256 + int'(mix(data_seed ^ 32'(m) ^ (32'(c) << 20)) % 64) - 32;
          code = (k == 0) ? base : base + int'(mix(hash ^ 32'(c)) % 5) - 2 + 3 * (k - 1);
        end
        default: code = hash[c] ? int'(mix(hash + 32'(c)) & 511) : 256 + int'(hash[8*c +: 6]) - 32;
      endcase
      word[9*c +: 9] = 9'(code);
    end
    if (style == SURFACE_SLOW && k == 1 && (m % 8) != 7)
      word[31:27] = 5'd31;
    else
      word[31:27] = hash[31:27];
    return word;
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  function automatic real pixel_edge_time(longint edge_number);
    return (real'(edge_number) - 0.5) * pix_period;
  endfunction

  task automatic pixel_clock();
    forever begin
      #(pix_period / 2.0);
      clk_pix = ~clk_pix;
    end
  endtask

  task automatic ring_clock();
    #(ring_period * 0.37);
    forever begin
      #(ring_period / 2.0);
      clk_ring = ~clk_ring;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Pixel agent: acts at every falling edge of clk_pix
  // ---------------------------------------------------------------------------

  task automatic pixel_agent();
    forever begin
      @(negedge clk_pix);
      pixel_step();
      -> pixel_tick;
    end
  endtask

  function automatic void pixel_step();
    pix_edge++;
    if (pix_edge >= watchdog_edges)
      fail($sformatf("watchdog: test %s did not finish within %0d pixel cycles", test_name, watchdog_edges));

    // track the reset pin
    if (!rst_pix_n) begin
      if (!pix_in_reset)
        enter_pixel_reset();
      pix_in_reset = 1;
    end else if (pix_in_reset) begin
      pix_in_reset = 0;
      pix_served_edge = pix_edge + 3;
    end

    check_pixel_outputs();
    drive_pixel_inputs();
  endfunction

  function automatic void enter_pixel_reset();
    // a build cut by the reset leaves the tables partly written
    if (dmr_model::shadow.droop && dmr_model::frame_started && pix_edge - dmr_model::last_strobe_edge < 600) begin
      for (int c = 0; c < 3; c++)
        for (int n = 0; n < 256; n++)
          dmr_model::lut_known[c][n] = 0;
    end
    dmr_model::reset_pixel_domain();
    expect_edge.delete();
    expect_data.delete();
    expect_input.delete();
    expect_line.delete();
    expect_beat.delete();
    last_output = '0;
    source_active = 0;
    source_line = 0;
    source_beat = 0;
    grid_row = 0;
    grid_point = 0;
    grid_plane = 0;
    rows_complete = 0;
    drain_start = -100;
    pix_served_edge = 64'h7FFF_FFFF_FFFF_FFFF;
    pixel_pin_time = $realtime;

    // ring side: configuration lost, a commit in flight is served after the reset
    config_lost = 1;
    if (commit_outstanding)
      commit_crossed_reset = 1;
  endfunction

  function automatic void check_pixel_outputs();
    int latency;

    if (pix_in_reset) begin
      if (px_in_ready !== 1'b0 || grid_ready !== 1'b0)
        fail("px_in_ready or grid_ready high during the pixel reset");
      if (px_out_valid !== 1'b0 || px_out_data !== '0)
        fail("px_out_valid or px_out_data not cleared by the pixel reset");
      return;
    end

    // both ready outputs go into the signature at every edge out of reset
    pixel_signature = mix(pixel_signature ^ {30'd0, grid_ready, px_in_ready});

    // output beats, in order and at the fixed latency
    if (px_out_valid === 1'b1) begin
      pixel_signature = mix(pixel_signature ^ px_out_data[31:0]);
      pixel_signature = mix(pixel_signature ^ px_out_data[63:32]);
      pixel_signature = mix(pixel_signature ^ {px_out_data[71:64], 24'(pix_edge)});
      signature_beats++;
      if (expect_edge.size() == 0) begin
        fail("px_out_valid high with no beat in flight");
      end else begin
        latency = int'(pix_edge - expect_edge[0]);
        if (latency != LATENCY)
          fail($sformatf("beat accepted at edge %0d left after %0d cycles, expected %0d", expect_edge[0], latency, LATENCY));
        else if (px_out_data !== expect_data[0])
          report_mismatch(expect_data[0], px_out_data, expect_input[0], expect_line[0], expect_beat[0]);
        if (latency > latency_max)
          latency_max = latency;
        expect_edge.pop_front();
        expect_data.pop_front();
        expect_input.pop_front();
        expect_line.pop_front();
        expect_beat.pop_front();
        beats_out++;
      end
      last_output = px_out_data;
    end else begin
      if (px_out_valid !== 1'b0)
        fail("px_out_valid unknown");
      if (expect_edge.size() > 0 && expect_edge[0] + LATENCY <= pix_edge)
        fail($sformatf("beat accepted at edge %0d (line %0d beat %0d) never left", expect_edge[0], expect_line[0], expect_beat[0]));
      if (px_out_data !== last_output)
        fail("px_out_data changed while px_out_valid was low");
    end

    // ready rules that the interface fixes
    if (!dmr_model::frame_started && (px_in_ready !== 1'b0 || grid_ready !== 1'b0))
      fail("px_in_ready or grid_ready high before the first strobe after reset");
    if (strobe_seen_edge == pix_edge && (px_in_ready !== 1'b0 || grid_ready !== 1'b0))
      fail("px_in_ready or grid_ready high in the cycle after a strobe");
    if (pix_edge >= drain_start && pix_edge <= drain_start + DRAIN_CYCLES - 1 && (px_in_ready !== 1'b0 || grid_ready !== 1'b0))
      fail($sformatf("px_in_ready or grid_ready high %0d cycles after the strobe, inside the drain", pix_edge - drain_start));
    if (rows_complete >= GRID_ROWS && grid_ready !== 1'b0)
      fail("grid_ready high after row 150 was stored");
    if (source_active && source_line >= FRAME_LINES && px_in_ready !== 1'b0)
      fail("px_in_ready high after the frame's 2,400th line");
  endfunction

  function automatic void report_mismatch(logic [71:0] expected, logic [71:0] seen, logic [59:0] data, int line, int beat);
    int gray;
    for (int lane = 0; lane < 6; lane++) begin
      gray = int'(data[10*lane +: 10]);
      if (expected[12*lane +: 12] != seen[12*lane +: 12])
        $display("  lane %0d x %0d y %0d gray %0d: expected %0d, seen %0d", lane, 2 * beat + lane / 3, line, gray,
                 expected[12*lane +: 12], seen[12*lane +: 12]);
    end
    $display("  shadow demura %0d droop %0d lut_valid %0d, last build k %0d f %0d direct %0d, frame %0d",
             dmr_model::shadow.demura, dmr_model::shadow.droop, dmr_model::lut_valid,
             dmr_model::build_k, dmr_model::build_f, dmr_model::build_direct, frame_number);
    fail($sformatf("output mismatch at line %0d beat %0d", line, beat));
  endfunction

  function automatic bit source_offers(longint edge_number);
    if (!source_active)
      return source_eager;
    if (edge_number < source_start)
      return 0;
    if (source_line >= source_lines)
      return source_overrun;
    if (edge_number < source_idle_until)
      return 0;
    if (source_stall > 0) begin
      if (random_below(1000) < 4) begin
        source_idle_until = edge_number + 8 + random_below(60);
        return 0;
      end
      if (random_below(100) < source_stall)
        return 0;
    end
    return 1;
  endfunction

  function automatic bit grid_offers();
    if (grid_mode == GRID_OFF)
      return 0;
    if (grid_mode == GRID_ALWAYS)
      return 1;
    if (grid_row >= GRID_ROWS)
      return 0;
    if (grid_gap > 0 && random_below(100) < grid_gap)
      return 0;
    if (grid_mode == GRID_PACED && grid_row > 1 && source_line + grid_lead[grid_row] < 16 * (grid_row - 1))
      return 0;
    return 1;
  endfunction

  function automatic void drive_pixel_inputs();
    longint next_edge;
    bit strobe;
    int rate;
    int lines;
    int delay;
    int pattern;
    bit offer;
    bit word_offer;
    bit accept;
    bit word_accept;
    logic [59:0] data;
    logic [31:0] word;

    next_edge = pix_edge + 1;

    // strobe from the schedule
    strobe = 0;
    rate = 0;
    lines = 0;
    delay = 0;
    pattern = 0;
    if (schedule_edge.size() > 0 && schedule_edge[0] <= next_edge) begin
      if (schedule_edge[0] < next_edge)
        fail($sformatf("bench: strobe for edge %0d scheduled too late", schedule_edge[0]));
      strobe = 1;
      rate = schedule_rate[0];
      lines = schedule_lines[0];
      delay = schedule_delay[0];
      pattern = schedule_pattern[0];
      schedule_edge.pop_front();
      schedule_rate.pop_front();
      schedule_lines.pop_front();
      schedule_delay.pop_front();
      schedule_pattern.pop_front();
    end
    ft_vsync = strobe;
    ft_rate = strobe ? 4'(rate) : 4'(random_word());

    // pixel source
    offer = source_offers(next_edge);
    if (offer)
      data = beat_data(source_pattern, frame_number, source_line, source_beat);
    else
      data = {random_word(), random_word()};
    px_in_valid = offer;
    px_in_data = data;
    accept = offer && (px_in_ready === 1'b1);
    if (offer && source_active && source_line < source_lines && next_edge >= source_start) begin
      if (!accept && !ready_was_low)
        ready_drops++;
      ready_was_low = !accept;
    end

    // grid feed
    word_offer = grid_offers();
    if (word_offer) begin
      if (grid_row < GRID_ROWS)
        word = grid_word(grid_frame, grid_row, grid_point, grid_plane);
      else
        word = grid_word(grid_frame + 1, grid_row - GRID_ROWS, grid_point, grid_plane);
    end else begin
      word = random_word();
    end
    grid_valid = word_offer;
    grid_data = word;
    word_accept = word_offer && (grid_ready === 1'b1);

    // throughput over active lines
    if (measure_rate && offer && source_active && source_line < source_lines) begin
      active_valid_cycles++;
      if (accept)
        active_accepts++;
      else begin
        if (active_stalls == 0)
          note($sformatf("first stall in an active line: line %0d beat %0d", source_line, source_beat));
        active_stalls++;
      end
    end

    // transfers at the next edge: beat, then grid word, then strobe
    if (accept)
      accept_beat(next_edge, data);
    if (word_accept)
      accept_grid_word(word);
    if (strobe)
      sample_strobe(next_edge, rate, lines, delay, pattern);
  endfunction

  function automatic void accept_beat(longint edge_number, logic [59:0] data);
    int row;
    logic [71:0] expected;

    if (!dmr_model::frame_started || !source_active) begin
      fail("beat accepted before the first strobe after reset");
      return;
    end
    if (source_line >= source_lines) begin
      fail($sformatf("beat accepted past the frame's last line (line %0d)", source_line));
      return;
    end
    row = source_line >> 4;
    if (rows_complete < row + 2)
      fail($sformatf("beat of line %0d accepted before grid row %0d was fed (%0d rows complete)", source_line, row + 1, rows_complete));

    expected = dmr_model::beat_out(data, source_line, source_beat);
    if (dmr_model::unknown_reads > 0)
      fail("bench: the model read a LUT word that no build wrote");
    if (!dmr_model::shadow.demura && !dmr_model::shadow.droop)
      for (int lane = 0; lane < 6; lane++)
        if (int'(expected[12*lane +: 12]) != 4 * int'(data[10*lane +: 10]))
          fail("model: output is not 4 x gray with both corrections off");

    expect_edge.push_back(edge_number);
    expect_data.push_back(expected);
    expect_input.push_back(data);
    expect_line.push_back(source_line);
    expect_beat.push_back(source_beat);
    beats_in++;

    source_beat++;
    if (source_beat == LINE_BEATS) begin
      source_beat = 0;
      source_line++;
    end
  endfunction

  function automatic void accept_grid_word(logic [31:0] word);
    if (!dmr_model::frame_started) begin
      fail("grid word accepted before the first strobe after reset");
      return;
    end
    if (grid_row >= GRID_ROWS) begin
      fail("grid word accepted after row 150 was stored");
      return;
    end
    dmr_model::store_grid_word(grid_row, grid_point, grid_plane, word);
    grid_plane++;
    if (grid_plane == PLANES) begin
      grid_plane = 0;
      grid_point++;
      if (grid_point == GRID_COLUMNS) begin
        grid_point = 0;
        grid_row++;
        rows_complete = grid_row;
      end
    end
  endfunction

  function automatic void sample_strobe(longint edge_number, int rate, int lines, int delay, int pattern);
    int hold_before;
    string build;
    strobe_seen_edge = edge_number;

    // A strobe with no lines is sampled before the reset has ended, so the block must not see it.
    if (lines < 0) begin
      if (!pix_in_reset && edge_number < pix_served_edge)
        note($sformatf("strobe sampled %0d cycles before the first served edge is not served", pix_served_edge - edge_number));
      else
        fail("bench: strobe meant for the reset release planned at a served edge");
      return;
    end
    if (pix_in_reset || edge_number < pix_served_edge) begin
      fail("bench: strobe driven while the pixel domain is in reset");
      return;
    end
    if (!dmr_model::strobe_taken(edge_number)) begin
      dmr_model::strobe_ignored = 1;
      strobes_ignored++;
      note($sformatf("strobe at edge %0d ignored, %0d cycles after the last taken one", edge_number,
                     edge_number - dmr_model::last_strobe_edge));
      return;
    end

    // The model must know the staged configuration and the surfaces. A commit
    // that met a pixel reset is seen again at the first served edge at the
    // earliest, and no copy is made during the frame-start sequence, so a
    // strobe taken at that edge starts a frame on reset values.
    if ((commit_outstanding && !(commit_crossed_reset && edge_number == pix_served_edge)) || staging_unknown ||
        staging_ambiguous)
      fail("bench: strobe taken while the staged configuration is unresolved");

    hold_before = dmr_model::build_count;
    dmr_model::take_strobe(edge_number, rate);
    if (dmr_model::unknown_reads > 0)
      fail("bench: the builder reached a surface word that was never loaded");

    // A surface write still outstanding may land before or after the build, so the build must not read its word.
    if (dmr_model::build_count != hold_before && mailbox_outstanding && mailbox_command[13:12] == 2'(OP_SURFACE_WRITE)) begin
      if (dmr_model::surface_read[mailbox_command[8:0]])
        fail("bench: the build reads a surface word whose write is still outstanding");
      else
        note($sformatf("surface write to word %0d outstanding across the strobe, outside the build", mailbox_command[8:0]));
    end
    drain_start = edge_number;
    strobes_taken++;
    frame_number++;
    build = "";
    if (dmr_model::build_count != hold_before)
      build = $sformatf(", build k %0d f %0d", dmr_model::build_k, dmr_model::build_f);
    if (dmr_model::build_count != hold_before && dmr_model::build_direct)
      build = {build, " direct"};
    note($sformatf("frame %0d: strobe at edge %0d, rate %0d, hold %0d (valid %0d, octave %0d), demura %0d droop %0d%s",
                   frame_number, edge_number, rate, dmr_model::hold, dmr_model::hold_valid, dmr_model::hold_octave,
                   dmr_model::shadow.demura, dmr_model::shadow.droop, build));

    // both sources restart
    source_active = 1;
    source_lines = lines;
    source_delay = delay;
    source_pattern = pattern;
    source_start = edge_number + delay;
    source_line = 0;
    source_beat = 0;
    source_idle_until = 0;
    ready_was_low = 0;
    grid_row = 0;
    grid_point = 0;
    grid_plane = 0;
    rows_complete = 0;
    grid_frame++;
    for (int r = 0; r < GRID_ROWS; r++)
      grid_lead[r] = (grid_lead_fixed >= 0) ? grid_lead_fixed : random_below(4);
  endfunction

  // ---------------------------------------------------------------------------
  // Ring agent: acts at every falling edge of clk_ring
  // ---------------------------------------------------------------------------

  task automatic ring_agent();
    forever begin
      @(negedge clk_ring);
      ring_step();
      -> ring_tick;
    end
  endtask

  function automatic void ring_step();
    logic [3:0] nibble;
    ring_edge++;

    // track the reset pin
    if (!rst_ring_n) begin
      if (!ring_in_reset)
        enter_ring_reset();
      ring_in_reset = 1;
    end else if (ring_in_reset) begin
      ring_in_reset = 0;
      ring_served_edge = ring_edge + 3;
    end

    monitor_ring();

    // next nibble
    if (!ring_in_reset && tx_queue.size() > 0 && ring_edge + 1 >= tx_start_edge)
      nibble = tx_queue.pop_front();
    else if (ring_quiet || ring_in_reset)
      nibble = 4'h0;
    else
      nibble = {1'b0, 3'(random_word())};
    ring_in = nibble;
    ring_sent = nibble;
  endfunction

  // checks what the slice forwards, and captures the host's own packet
  function automatic void monitor_ring();
    logic [3:0] nibble;
    logic [3:0] expected;
    bit check;

    if (ring_in_reset || ring_edge < ring_served_edge) begin
      if (ring_out !== 4'h0)
        fail($sformatf("ring_out 0x%h not idle while the ring domain is in reset", ring_out));
      frame_index = -1;
      return;
    end
    ring_signature = mix(ring_signature ^ 32'(ring_out));
    signature_nibbles++;

    nibble = ring_sent;
    expected = nibble;
    check = 1;
    if (frame_index < 0) begin
      if (nibble[3]) begin
        frame_index = 0;
        frame_command = nibble;
        frame_served = 0;
      end
    end else begin
      frame_index++;
      if (frame_index == 1) begin
        expected = (nibble == 4'hF) ? 4'hF : nibble - 4'h1;
        frame_served = (nibble == 4'h0) && (frame_command == 4'h8 || frame_command == 4'h9);
      end else if (frame_index >= 4 && frame_index <= 11) begin
        if (frame_served && frame_command == 4'h9)
          check = 0;
        capture_data = {capture_data[27:0], ring_out};
        if (frame_index == 11) begin
          effect_count++;
          effect_time = $realtime;
        end
      end else if (frame_index == 12) begin
        if (frame_served) begin
          check = 0;
          if (ring_out[3:2] !== nibble[3:2])
            fail("served packet's status nibble changed in bits 3:2");
        end
        capture_status = ring_out;
        frame_index = -1;
        packets_returned++;
      end
    end
    if (check && ring_out !== expected)
      fail($sformatf("ring_out 0x%h, expected 0x%h (packet nibble %0d, sent 0x%h)", ring_out, expected, frame_index, nibble));
  endfunction

  function automatic void enter_ring_reset();
    tx_queue.delete();
    packets_returned = packets_sent;
    frame_index = -1;
    ring_pin_time = $realtime;

    // ring registers return to their reset values
    ring_config = dmr_model::reset_config();
    mb_command = '0;
    mb_wdata = '0;
    mb_rdata = '0;
    mb_rdata_mask = '1;
    config_refused = 0;
    mailbox_refused = 0;
    config_lost = 1;

    // the pixel side may or may not have taken a commit in flight
    if (commit_outstanding)
      staging_ambiguous = 1;
    commit_outstanding = 0;

    // a surface write in flight may still land
    if (mailbox_outstanding && mailbox_command[13:12] == 2'(OP_SURFACE_WRITE)) begin
      surface_candidate = 1;
      candidate_address = int'(mailbox_command[8:0]);
      candidate_old = dmr_model::surface[candidate_address];
      candidate_new = mailbox_data;
      dmr_model::surface_known[candidate_address] = 0;
    end
    mailbox_outstanding = 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Ring host
  // ---------------------------------------------------------------------------

  task automatic ring_send(logic [3:0] command, logic [3:0] hop, logic [7:0] address, logic [31:0] data,
                           logic [3:0] status = 4'h0);
    while (tx_queue.size() != 0)
      @(ring_tick);
    tx_queue.push_back(command);
    tx_queue.push_back(hop);
    tx_queue.push_back(address[7:4]);
    tx_queue.push_back(address[3:0]);
    for (int i = 7; i >= 0; i--)
      tx_queue.push_back(data[4*i +: 4]);
    tx_queue.push_back(status);
    packets_sent++;
  endtask

  task automatic ring_receive(output logic [31:0] data, output logic [3:0] status);
    int waited;
    waited = 0;
    while (packets_returned < packets_sent) begin
      @(ring_tick);
      waited++;
      if (waited > 200) begin
        fail("ring packet did not come back on ring_out");
        break;
      end
    end
    data = capture_data;
    status = capture_status;
  endtask

  task automatic ring_packet(logic [3:0] command, logic [3:0] hop, logic [7:0] address, logic [31:0] data,
                             output logic [31:0] returned, output logic [3:0] status);
    ring_send(command, hop, address, data);
    ring_receive(returned, status);
  endtask

  function automatic bit is_config_address(logic [7:0] address);
    if (address == ADDRESS_CONTROL || address == ADDRESS_COMMIT)
      return 1;
    if (address >= ADDRESS_NODE && address < ADDRESS_NODE + 8'(PLANES))
      return 1;
    if (address >= ADDRESS_RECIP && address < ADDRESS_RECIP + 8'(PLANES - 1))
      return 1;
    return 0;
  endfunction

  function automatic string register_name(logic [7:0] address);
    case (address)
      ADDRESS_ID: return "ID";
      ADDRESS_CONTROL: return "CONTROL";
      ADDRESS_COMMIT: return "COMMIT";
      ADDRESS_STATUS: return "STATUS";
      ADDRESS_MB_CMD: return "MB_CMD";
      ADDRESS_MB_WDATA: return "MB_WDATA";
      ADDRESS_MB_RDATA: return "MB_RDATA";
      default: begin
        if (address >= ADDRESS_NODE && address < ADDRESS_NODE + 8'(PLANES))
          return $sformatf("PLANE_NODE[%0d]", address - ADDRESS_NODE);
        if (address >= ADDRESS_RECIP && address < ADDRESS_RECIP + 8'(PLANES - 1))
          return $sformatf("PLANE_RECIP[%0d]", address - ADDRESS_RECIP);
        return $sformatf("register 0x%h", address);
      end
    endcase
  endfunction

  function automatic void status_expectation(real since, output logic [31:0] value, output logic [31:0] mask);
    value = '0;
    value[0] = commit_outstanding;
    value[1] = mailbox_outstanding;
    value[2] = config_refused;
    value[3] = mailbox_refused;
    value[4] = config_lost;
    value[5] = !rst_pix_n;
    mask = '1;
    if (commit_outstanding) begin
      mask[0] = 0;
      mask[4] = 0;
    end
    if (mailbox_outstanding)
      mask[1] = 0;
    if (config_lost_unknown)
      mask[4] = 0;

    // the ring side sees the pixel reset pin through a synchronizer
    if (pixel_pin_time > since - 6.0 * ring_period) begin
      mask[4] = 0;
      mask[5] = 0;
    end
  endfunction

  function automatic void register_expectation(logic [7:0] address, real since, output logic [31:0] value,
                                               output logic [31:0] mask);
    value = '0;
    mask = '1;
    case (address)
      ADDRESS_ID: value = ID_VALUE;
      ADDRESS_CONTROL: value = dmr_model::control_word(ring_config);
      ADDRESS_STATUS: status_expectation(since, value, mask);
      ADDRESS_MB_CMD: value = 32'(mb_command);
      ADDRESS_MB_WDATA: value = mb_wdata;
      ADDRESS_MB_RDATA: begin
        value = mb_rdata;
        mask = mb_rdata_mask;
      end
      default: begin
        if (address >= ADDRESS_NODE && address < ADDRESS_NODE + 8'(PLANES))
          value = 32'(ring_config.node[address - ADDRESS_NODE]);
        else if (address >= ADDRESS_RECIP && address < ADDRESS_RECIP + 8'(PLANES - 1))
          value = 32'(ring_config.recip[address - ADDRESS_RECIP]);
      end
    endcase
  endfunction

  task automatic reg_write(logic [7:0] address, logic [31:0] data, int refusal = REFUSE_NO);
    logic [31:0] returned;
    logic [3:0] status;
    ring_packet(4'h8, 4'h0, address, data, returned, status);
    if (status[0] !== 1'b1) begin
      fail($sformatf("write of %s not served (status 0x%h)", register_name(address), status));
      return;
    end
    if (refusal != REFUSE_ANY && status[1] !== (refusal == REFUSE_YES))
      fail($sformatf("write of %s %s (status 0x%h)", register_name(address),
                     status[1] ? "refused" : "not refused", status));
    apply_write(address, data, status[1]);
  endtask

  // the write has taken effect in the slice: follow it in the model
  function automatic void apply_write(logic [7:0] address, logic [31:0] data, bit refused);
    if (is_config_address(address)) begin
      if (refused) begin
        config_refused = 1;
        return;
      end
      if (address == ADDRESS_CONTROL) begin
        ring_config.demura = data[0];
        ring_config.droop = data[1];
        ring_config.b = data[7:4];
        ring_config.u = data[11:8];
      end else if (address == ADDRESS_COMMIT) begin
        if (data[0]) begin
          commit_outstanding = 1;
          commit_snapshot = ring_config;
          commit_crossed_reset = pix_in_reset || (pixel_pin_time >= effect_time - 2.0 * ring_period);
          commit_count++;
        end
      end else if (address < ADDRESS_RECIP) begin
        ring_config.node[address - ADDRESS_NODE] = data[9:0];
      end else begin
        ring_config.recip[address - ADDRESS_RECIP] = data[15:0];
      end
    end else if (address == ADDRESS_MB_CMD || address == ADDRESS_MB_WDATA) begin
      if (refused) begin
        mailbox_refused = 1;
        return;
      end
      if (address == ADDRESS_MB_WDATA) begin
        mb_wdata = data;
      end else begin
        mb_command = data[13:0];
        mailbox_outstanding = 1;
        mailbox_command = data[13:0];
        mailbox_data = mb_wdata;
        mailbox_issue_edge = pix_edge;
        mailbox_issue_strobes = strobes_taken;
      end
    end else if (address == ADDRESS_STATUS) begin
      if (data[2])
        config_refused = 0;
      if (data[3])
        mailbox_refused = 0;
    end
  endfunction

  task automatic reg_read(logic [7:0] address, output logic [31:0] value);
    logic [31:0] expected;
    logic [31:0] mask;
    logic [3:0] status;
    real since;
    since = $realtime;
    ring_packet(4'h9, 4'h0, address, random_word(), value, status);
    if (status[1:0] !== 2'b01) begin
      fail($sformatf("read of %s returned status 0x%h", register_name(address), status));
      return;
    end
    register_expectation(address, since, expected, mask);
    if (((value ^ expected) & mask) != 0)
      fail($sformatf("%s read 0x%h, expected 0x%h (bits 0x%h checked)", register_name(address), value, expected, mask));
    if (address == ADDRESS_STATUS)
      resolve_status(value, since);
  endtask

  task automatic reg_check(logic [7:0] address);
    logic [31:0] value;
    reg_read(address, value);
  endtask

  // STATUS tells when a commit or mailbox command was acknowledged
  function automatic void resolve_status(logic [31:0] value, real since);
    bit lost_settled;
    lost_settled = pixel_pin_time <= since - 6.0 * ring_period;
    if (commit_outstanding && !value[0]) begin
      commit_outstanding = 0;
      if (commit_crossed_reset) begin
        config_lost_unknown = 1;
        staging_unknown = 1;
      end else begin
        dmr_model::staging = commit_snapshot;
        config_lost = 0;
      end
    end else if (config_lost_unknown && lost_settled) begin
      // a pixel reset met the commit: config_lost tells whether the copy survived
      config_lost_unknown = 0;
      config_lost = value[4];
      if (staging_unknown) begin
        staging_unknown = 0;
        dmr_model::staging = value[4] ? dmr_model::reset_config() : commit_snapshot;
        if (value[4])
          note("commit met a pixel reset: lost, staging at reset values");
        else
          note("commit met a pixel reset: applied after the reset");
      end
    end
    if (mailbox_outstanding && !value[1]) begin
      mailbox_outstanding = 0;
      mailbox_complete();
    end
  endfunction

  function automatic void mailbox_complete();
    int operation;
    int lane;
    int address;
    operation = int'(mailbox_command[13:12]);
    lane = int'(mailbox_command[11:9]);
    address = int'(mailbox_command[8:0]);
    mb_rdata_mask = '1;
    case (operation)
      OP_SURFACE_WRITE: dmr_model::write_surface(address, mailbox_data);
      OP_SURFACE_READ: begin
        mb_rdata = dmr_model::surface[address];
        if (!dmr_model::surface_known[address])
          mb_rdata_mask = '0;
      end
      OP_LUT_READ: begin
        mb_rdata = dmr_model::lut_word(lane, address);
        if (!dmr_model::lut_word_known(lane, address))
          mb_rdata_mask = '0;
      end
      default: begin
        mb_rdata = dmr_model::pixel_status();
        mb_rdata_mask = 32'h03FF_FFFF;
        if (!dmr_model::hold_valid)
          mb_rdata_mask[20:0] = '0;
        if (pix_edge - dmr_model::last_strobe_edge < 600)
          mb_rdata_mask[22] = 0;
        if (strobes_taken != mailbox_issue_strobes)
          fail("bench: a status read spanned a strobe");
        dmr_model::rate_mismatch = 0;
        dmr_model::strobe_ignored = 0;
      end
    endcase
  endfunction

  function automatic logic [31:0] command_word(int operation, int lane, int address);
    return {18'd0, 2'(operation), 3'(lane), 9'(address)};
  endfunction

  task automatic mailbox_start(int operation, int lane, int address, logic [31:0] data = '0);
    if (operation == OP_SURFACE_WRITE)
      reg_write(ADDRESS_MB_WDATA, data);
    reg_write(ADDRESS_MB_CMD, command_word(operation, lane, address));
  endtask

  task automatic mailbox_wait(longint limit = 200000);
    logic [31:0] value;
    longint start;
    start = pix_edge;
    while (mailbox_outstanding) begin
      reg_read(ADDRESS_STATUS, value);
      if (pix_edge - start > limit) begin
        fail("mailbox command never acknowledged");
        break;
      end
    end
  endtask

  task automatic mailbox_read(int operation, int lane, int address, output logic [31:0] value);
    mailbox_start(operation, lane, address);
    mailbox_wait();
    reg_read(ADDRESS_MB_RDATA, value);
  endtask

  task automatic status_read(output logic [31:0] value);
    mailbox_read(OP_STATUS_READ, 0, 0, value);
  endtask

  task automatic surface_write(int address, logic [31:0] data);
    mailbox_start(OP_SURFACE_WRITE, 0, address, data);
    mailbox_wait();
  endtask

  task automatic load_surfaces(int first, int last, int style);
    note($sformatf("loading surfaces %0d to %0d", first, last));
    for (int k = first; k <= last; k++)
      for (int m = 0; m < 64; m++)
        surface_write(64 * k + m, surface_word(style, k, m));
  endtask

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  function automatic config_t make_config(bit demura, bit droop, int b, int u);
    config_t value;
    value = dmr_model::reset_config();
    value.demura = demura;
    value.droop = droop;
    value.b = 4'(b);
    value.u = 4'(u);
    return value;
  endfunction

  // plane nodes spread from first to last, with exact reciprocals
  function automatic config_t spread_nodes(config_t value, int first, int last);
    for (int p = 0; p < PLANES; p++)
      value.node[p] = 10'(first + ((last - first) * p) / (PLANES - 1));
    for (int p = 0; p < PLANES - 1; p++)
      value.recip[p] = 16'(65536 / (int'(value.node[p + 1]) - int'(value.node[p])));
    return value;
  endfunction

  task automatic write_config(config_t value);
    if (dmr_model::control_word(value) != dmr_model::control_word(ring_config))
      reg_write(ADDRESS_CONTROL, dmr_model::control_word(value));
    for (int p = 0; p < PLANES; p++)
      if (value.node[p] != ring_config.node[p])
        reg_write(ADDRESS_NODE + 8'(p), 32'(value.node[p]));
    for (int p = 0; p < PLANES - 1; p++)
      if (value.recip[p] != ring_config.recip[p])
        reg_write(ADDRESS_RECIP + 8'(p), 32'(value.recip[p]));
  endtask

  task automatic commit_wait();
    logic [31:0] value;
    longint start;
    reg_write(ADDRESS_COMMIT, 32'h1);
    start = pix_edge;
    while (commit_outstanding || config_lost_unknown) begin
      reg_read(ADDRESS_STATUS, value);
      if (pix_edge - start > 50000) begin
        fail("commit never acknowledged");
        break;
      end
    end
  endtask

  task automatic configure(config_t value);
    write_config(value);
    commit_wait();
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  task automatic pixel_reset_assert();
    @(posedge clk_pix);
    #(pix_period / 4.0);
    rst_pix_n = 0;
    @(pixel_tick);
  endtask

  task automatic pixel_reset_release();
    @(posedge clk_pix);
    #(pix_period / 4.0);
    rst_pix_n = 1;
    pixel_pin_time = $realtime;
    @(pixel_tick);
  endtask

  // moment moved at least 0.25 ns away from every edge of either clock
  function automatic real clear_of_clock_edges(real moment);
    real half;
    real ring_phase;
    real pixel_phase;
    half = pix_period / 2.0;
    for (int i = 0; i < 8; i++) begin
      pixel_phase = moment - $floor(moment / half) * half;
      ring_phase = moment - 0.37 * ring_period;
      ring_phase = ring_phase - $floor(ring_phase / (ring_period / 2.0)) * (ring_period / 2.0);
      if (pixel_phase >= 0.25 && pixel_phase <= half - 0.25 && ring_phase >= 0.25 && ring_phase <= ring_period / 2.0 - 0.25)
        break;
      moment += 0.5;
    end
    return moment;
  endfunction

  // rst_pix_n low from fall to rise, both clear of clock edges and possibly
  // inside one pixel cycle
  task automatic pixel_reset_pulse(real fall, real rise);
    fall = clear_of_clock_edges(fall);
    rise = clear_of_clock_edges(rise);
    if (fall < $realtime || rise <= fall)
      fail($sformatf("bench: pixel reset pulse from %0.3f to %0.3f ns planned after its time", fall, rise));
    #(fall - $realtime);
    rst_pix_n = 0;
    pix_in_reset = 1;
    enter_pixel_reset();
    #(rise - $realtime);
    rst_pix_n = 1;
    pix_in_reset = 0;
    pixel_pin_time = $realtime;

    // The pin may rise on either side of a falling edge, so count the served edge from the pin.
    pix_served_edge = pixel_edge_after(rise) + 2;
  endtask

  task automatic ring_reset_assert();
    ring_quiet = 1;
    @(posedge clk_ring);
    #(ring_period / 4.0);
    rst_ring_n = 0;
    @(ring_tick);
  endtask

  task automatic ring_reset_release();
    @(posedge clk_ring);
    #(ring_period / 4.0);
    rst_ring_n = 1;
    @(ring_tick);
    tx_start_edge = ring_served_edge;
  endtask

  // release both domains and read STATUS in the ring's first served cycle
  task automatic bring_up();
    pixel_cycles(12);
    ring_reset_release();
    ring_check_first(ADDRESS_STATUS);
    ring_quiet = 0;
    pixel_reset_release();
    ring_cycles(8);
    reg_check(ADDRESS_STATUS);
  endtask

  // a read whose first nibble is sampled at the first served edge
  task automatic ring_check_first(logic [7:0] address);
    logic [31:0] value;
    tx_start_edge = ring_served_edge;
    reg_read(address, value);
    if (packets_returned == packets_sent && ring_edge > ring_served_edge + 14)
      fail("bench: first packet after the ring reset started late");
  endtask

  // ---------------------------------------------------------------------------
  // Frames
  // ---------------------------------------------------------------------------

  task automatic pixel_cycles(int count);
    repeat (count) @(pixel_tick);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(ring_tick);
  endtask

  task automatic wait_pixel_edge(longint edge_number);
    while (pix_edge < edge_number)
      @(pixel_tick);
  endtask

  function automatic void schedule_strobe(longint edge_number, int rate, int lines, int delay, int pattern);
    int position;
    if (edge_number < pix_edge + 2)
      fail($sformatf("bench: strobe for edge %0d planned after its time", edge_number));
    position = schedule_edge.size();
    for (int i = 0; i < schedule_edge.size(); i++)
      if (schedule_edge[i] > edge_number && position == schedule_edge.size())
        position = i;
    schedule_edge.insert(position, edge_number);
    schedule_rate.insert(position, rate);
    schedule_lines.insert(position, lines);
    schedule_delay.insert(position, delay);
    schedule_pattern.insert(position, pattern);
  endfunction

  // octave that the frame timer will measure for a strobe spacing
  function automatic int planned_rate(longint spacing);
    return dmr_model::octave(dmr_model::measure_hold(spacing, int'(dmr_model::staging.u)), int'(dmr_model::staging.b));
  endfunction

  // plan a frame at next_strobe and the strobe after it at spacing
  task automatic plan_frame(longint spacing, int lines, int pattern, int delay = 540, int rate = -1);
    schedule_strobe(next_strobe, (rate >= 0) ? rate : planned_rate(spacing), lines, delay, pattern);
    next_strobe += spacing;
  endtask

  task automatic frame(longint spacing, int lines, int pattern, int delay = 540, int rate = -1);
    longint edge_number;
    edge_number = next_strobe;
    plan_frame(spacing, lines, pattern, delay, rate);
    wait_pixel_edge(edge_number);
  endtask

  task automatic wait_frame_done(longint limit = 2000000);
    longint start;
    start = pix_edge;
    while (!(source_active && source_line >= source_lines && expect_edge.size() == 0)) begin
      @(pixel_tick);
      if (pix_edge - start > limit) begin
        fail($sformatf("frame stalled at line %0d beat %0d", source_line, source_beat));
        break;
      end
    end
  endtask

  // time a ring packet so that its nibble 11 is sampled near a pixel edge
  task automatic wait_ring_slot(longint edge_number);
    while ($realtime < pixel_edge_time(edge_number) - 12.0 * ring_period)
      @(ring_tick);
  endtask

  task automatic check_status(string where);
    logic [31:0] value;
    status_read(value);
    note($sformatf("%s: pixel status 0x%h", where, value));
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  // sustained traffic over frames of different lengths and rates
  task automatic test_workload();
    config_t setting;
    setting = make_config(1, 1, 10, 0);
    configure(setting);
    load_surfaces(3, 6, SURFACE_WIDE);
    grid_mode = GRID_AHEAD;
    measure_rate = 1;
    next_strobe = pix_edge + 200;
    frame(9000, 24, PATTERN_MIXED, 540, 3);
    frame(12000, 32, PATTERN_MIXED);
    frame(17000, 48, PATTERN_RANDOM);
    frame(14000, 40, PATTERN_MIXED);
    frame(33000, 48, PATTERN_MIXED);
    frame(10000, 32, PATTERN_RANDOM);
    frame(10000, 24, PATTERN_MIXED);
    wait_frame_done();
    measure_rate = 0;
    check_status("after the workload");
    if (dmr_model::rate_mismatch)
      fail("bench: rate mismatch in the workload");
    if (active_stalls > 0)
      fail($sformatf("px_in_ready dropped in %0d cycles of active lines", active_stalls));
    note($sformatf("R10: %0d gray planes, %0d beats in active lines with no stall", PLANES, active_accepts));
    $display("FIGURE pixels_per_cycle %0.4f", (active_valid_cycles > 0) ? 2.0 * real'(active_accepts) / real'(active_valid_cycles) : 0.0);
  endtask

  // random gaps on px_in_valid and a grid feed that arrives just in time or late
  task automatic test_stalls();
    config_t setting;
    setting = spread_nodes(make_config(1, 1, 10, 0), 24, 1000);
    configure(setting);
    load_surfaces(4, 6, SURFACE_WIDE);
    grid_mode = GRID_PACED;
    grid_gap = 20;
    source_stall = 30;
    next_strobe = pix_edge + 200;
    frame(33000, 48, PATTERN_RANDOM, 540, 5);
    frame(40000, 64, PATTERN_MIXED);
    frame(24000, 32, PATTERN_RAMP);
    grid_gap = 50;
    source_stall = 10;
    frame(24000, 40, PATTERN_MIXED);
    wait_frame_done();
    note($sformatf("px_in_ready dropped %0d times while a beat waited", ready_drops));
    if (ready_drops == 0)
      fail("bench: the late grid feed never held px_in_ready low");
    check_status("after the stalls");
  endtask

  // demura and droop on and off, staged writes, top gray codes
  task automatic test_modes();
    config_t setting;
    config_t later;
    logic [31:0] value;
    load_surfaces(0, 4, SURFACE_NARROW);
    grid_mode = GRID_AHEAD;
    grid_style = 0;
    next_strobe = pix_edge + 200;

    note("both corrections off");
    frame(10000, 24, PATTERN_MIXED, 540, 3);
    setting = spread_nodes(make_config(1, 0, 10, 0), 48, 1010);
    configure(setting);

    note("demura alone, plane 0 above black");
    frame(10000, 24, PATTERN_RAMP);
    pixel_cycles(700);
    check_status("hold measured with the U of the ended frame");
    configure(make_config(0, 1, 10, 0));

    note("droop alone, first build after enable");
    frame(10000, 24, PATTERN_MIXED);
    setting = make_config(1, 1, 10, 0);
    setting = spread_nodes(setting, 0, 900);
    for (int p = 0; p < PLANES - 1; p++)
      setting.recip[p] = 16'(3 * int'(setting.recip[p]));
    configure(setting);

    note("both on, plane fraction saturated");
    frame(10000, 24, PATTERN_RANDOM);

    note("writes between commit and strobe are staged for later");
    setting = spread_nodes(make_config(1, 1, 10, 0), 100, 700);
    configure(setting);
    later = spread_nodes(make_config(0, 0, 11, 2), 64, 960);
    write_config(later);
    reg_check(ADDRESS_CONTROL);
    frame(10000, 24, PATTERN_MIXED);
    commit_wait();

    note("both off again after staged writes");
    frame(10000, 24, PATTERN_RAMP);
    check_status("hold measured with the committed U, not the later writes");
    configure(make_config(1, 1, 10, 0));

    note("top and bottom gray codes on every lane");
    frame(10000, 24, PATTERN_HIGH);
    grid_style = 2;
    frame(10000, 24, PATTERN_LOW);
    frame(10000, 24, PATTERN_HIGH);
    grid_style = 0;

    note("two commits before a strobe, the later wins; U above 10 counts as 10");
    configure(spread_nodes(make_config(1, 0, 10, 0), 10, 600));
    setting = make_config(1, 1, 10, 12);
    configure(setting);
    frame(20000, 24, PATTERN_MIXED, 540, dmr_model::octave(dmr_model::measure_hold(20000, 12), 10));
    frame(10000, 24, PATTERN_MIXED, 540, 0);
    wait_frame_done();
    check_status("after the mode changes");
    if (dmr_model::hold != 20000 >> 10)
      fail("bench: hold time with U above 10 not exercised");
  endtask

  // early, mid-line, ignored, short-blanking and late strobes; LUT reads timed against the first beat
  task automatic test_strobes();
    logic [31:0] value;
    int offsets [10];
    longint current;
    configure(make_config(1, 1, 10, 0));
    load_surfaces(0, 4, SURFACE_WIDE);
    grid_mode = GRID_AHEAD;
    next_strobe = pix_edge + 200;

    note("frame cut short by an early strobe in mid-line");
    frame(5000, 32, PATTERN_RANDOM, 540, 2);
    frame(1500, 32, PATTERN_MIXED);

    note("strobe during line 3, then two strobes too close to be taken");
    frame(1024, 32, PATTERN_RAMP);
    schedule_strobe(next_strobe - 1024 + 600, 7, 0, 0, 0);
    schedule_strobe(next_strobe - 1, 7, 0, 0, 0);

    note("strobe exactly 1,024 cycles later is taken; a blanking of one cycle, shorter than the build, holds the beats");
    frame(6000, 8, PATTERN_MIXED, 1);
    wait_frame_done();
    check_status("after the ignored strobes");
    check_status("after the status read cleared the sticky bits");

    note("R6: LUT reads timed against the first beat");
    offsets = '{100, 450, 500, 520, 530, 534, 536, 538, 540, 560};
    current = next_strobe;
    plan_frame(2500, 4, PATTERN_RAMP);
    for (int i = 0; i < 10; i++) begin
      plan_frame(2500, 4, PATTERN_RAMP);
      wait_pixel_edge(current);
      wait_ring_slot(current + offsets[i]);
      mailbox_read(OP_LUT_READ, random_below(6), random_below(256), value);
      note($sformatf("LUT read landing %0d cycles after the strobe returned 0x%h", offsets[i], value));

      // a read that waited for the next window has used up that frame
      current += 2500;
      while (pix_edge + 700 > current) begin
        plan_frame(2500, 4, PATTERN_RAMP);
        current += 2500;
      end
    end
    wait_pixel_edge(current);

    note("late strobe after a short frame");
    frame(12000, 4, PATTERN_MIXED);
    frame(3000, 8, PATTERN_MIXED, 540, 0);
    wait_frame_done();
  endtask

  task automatic test_full_frame();
    int reported;
    configure(make_config(1, 1, 10, 0));
    load_surfaces(5, 7, SURFACE_WIDE);
    grid_mode = GRID_ALWAYS;
    next_strobe = pix_edge + 200;
    source_overrun = 1;
    note("full-height frame, grid feed always valid, input held after line 2,399");
    frame(540 + 2400 * LINE_BEATS + 3000, FRAME_LINES, PATTERN_MIXED, 540, 5);
    note("T0 raised to 4,096 units for the frame after the saturated hold");
    configure(make_config(1, 1, 12, 0));
    reported = 0;
    while (source_line < FRAME_LINES && pix_edge + 2 < next_strobe) begin
      @(pixel_tick);
      if (source_line >= reported + 400) begin
        reported = source_line;
        note($sformatf("line %0d", source_line));
      end
    end
    if (source_line < FRAME_LINES)
      fail($sformatf("full-height frame reached only line %0d by the late strobe", source_line));
    note($sformatf("line 2,400 done, input held %0d cycles until the late strobe", next_strobe - pix_edge));
    source_overrun = 0;
    note("R7: grid_ready stayed low from the storing of row 150 to the strobe");
    note("late strobe, next frame starts at grid row 0");
    frame(10000, 40, PATTERN_MIXED, 540, 1);
    if (dmr_model::hold != 262143 || dmr_model::build_k != 5 || dmr_model::build_f != 255)
      fail("bench: the hold after the full-height frame did not saturate into surface 5, fraction 255");
    note("saturated hold of 262,143 units at B = 12 builds from surface 5, fraction 255");
    wait_frame_done();
    check_status("after the full frame");
  endtask


  // surface word left open by a ring reset: it holds the old or the new value
  task automatic settle_surface_candidate();
    logic [31:0] value;
    if (!surface_candidate)
      return;
    mailbox_read(OP_SURFACE_READ, 0, candidate_address, value);
    if (value !== candidate_old && value !== candidate_new)
      fail($sformatf("surface word %0d reads 0x%h, neither its old 0x%h nor the cut write 0x%h", candidate_address,
                     value, candidate_old, candidate_new));
    if (value === candidate_new)
      note("surface write cut by the ring reset landed");
    else
      note("surface write cut by the ring reset was dropped");
    dmr_model::write_surface(candidate_address, value);
    surface_candidate = 0;
  endtask

  // STATUS bits that the test knows for certain, beyond the register model
  task automatic expect_status_bits(logic [31:0] mask, logic [31:0] value, string where);
    logic [31:0] seen;
    reg_read(ADDRESS_STATUS, seen);
    if (((seen ^ value) & mask) != 0)
      fail($sformatf("%s: STATUS 0x%h, expected 0x%h in bits 0x%h", where, seen, value, mask));
  endtask

  task automatic wait_commit_resolved();
    logic [31:0] value;
    longint start;
    start = pix_edge;
    while (commit_outstanding || config_lost_unknown) begin
      reg_read(ADDRESS_STATUS, value);
      if (pix_edge - start > 50000) begin
        fail("commit never acknowledged after the pixel reset");
        break;
      end
    end
  endtask

  // a strobe in the first served cycle after a pixel reset
  task automatic strobe_after_reset(int rate, int lines, int pattern, longint spacing);
    schedule_strobe(pix_served_edge, rate, lines, 540, pattern);
    next_strobe = pix_served_edge + spacing;
    wait_pixel_edge(pix_served_edge);
  endtask

  task automatic wait_source_position(int line, int beat);
    longint start;
    start = pix_edge;
    while (!(source_active && source_line == line && source_beat >= beat)) begin
      @(pixel_tick);
      if (pix_edge - start > 40000) begin
        fail($sformatf("bench: frame never reached line %0d beat %0d", line, beat));
        break;
      end
    end
  endtask

  // a strobe at the second edge after the pin rises, which the block ignores, and a taken one two edges later
  task automatic strobe_late_after_reset(int rate, int lines, int pattern, longint spacing);
    schedule_strobe(pix_served_edge - 1, 0, -1, 0, 0);
    schedule_strobe(pix_served_edge + 1, rate, lines, 540, pattern);
    next_strobe = pix_served_edge + 1 + spacing;
    wait_pixel_edge(pix_served_edge + 1);
  endtask

  task automatic test_pixel_reset();
    config_t setting;
    config_t trial;
    logic [31:0] value;
    logic [31:0] returned;
    logic [3:0] status;
    longint stamp;
    int start;
    int delays [12];
    setting = make_config(1, 1, 10, 0);
    configure(setting);
    load_surfaces(0, 2, SURFACE_WIDE);
    grid_mode = GRID_PACED;
    grid_lead_fixed = 1;
    next_strobe = pix_edge + 200;

    note("C2: pixel reset in mid-line while grid row 2 is being fed");
    frame(3000, 32, PATTERN_RANDOM, 540, 1);
    wait_source_position(15, 70);
    if (grid_row != 2 || (grid_point == 0 && grid_plane == 0))
      fail($sformatf("bench: grid feed not in mid-row at the reset (row %0d point %0d)", grid_row, grid_point));
    pixel_reset_assert();
    pixel_cycles(120);
    expect_status_bits(32'h30, 32'h30, "during the pixel reset");
    grid_lead_fixed = -1;
    pixel_reset_release();

    note("C3: strobe in the first served cycle, beats and grid words offered from the same cycle");
    note("C3: the frame runs on reset defaults and config_lost stays set until the next commit");
    strobe_after_reset(planned_rate(3000), 8, PATTERN_RAMP, 3000);
    if (dmr_model::shadow.demura || dmr_model::shadow.droop)
      fail("bench: frame after the pixel reset not on reset defaults");
    expect_status_bits(32'h10, 32'h10, "after the pixel reset");
    reg_check(ADDRESS_CONTROL);
    configure(setting);
    expect_status_bits(32'h10, 32'h00, "config_lost after the commit");
    note("C2: corrected again from grid row 0 after the restart");
    frame(3000, 8, PATTERN_RAMP);
    frame(3000, 8, PATTERN_MIXED);
    pixel_cycles(700);
    check_status("after the restart");

    note("pixel reset late in a long frame, then two frames");
    frame(3000, 8, PATTERN_RANDOM);
    pixel_cycles(60000);
    pixel_reset_assert();
    pixel_cycles(40);
    pixel_reset_release();
    configure(setting);
    next_strobe = pix_edge + 100;
    frame(3000, 8, PATTERN_RAMP, 540, 1);
    frame(3000, 8, PATTERN_RAMP);
    pixel_cycles(700);
    check_status("second frame after the reset");
    frame(3000, 8, PATTERN_MIXED);
    wait_frame_done();

    note("C2: pixel reset in mid-line and mid-row, then a commit before the first strobe");
    grid_lead_fixed = 1;
    frame(12000, 40, PATTERN_RANDOM);
    wait_source_position(31, 40);
    if (grid_row != 3 || (grid_point == 0 && grid_plane == 0))
      fail($sformatf("bench: grid feed not in mid-row at the reset (row %0d point %0d)", grid_row, grid_point));
    pixel_reset_assert();
    pixel_cycles(30);
    grid_lead_fixed = -1;
    pixel_reset_release();
    configure(setting);
    next_strobe = pix_edge + 100;
    frame(3000, 40, PATTERN_MIXED, 540, 1);
    if (!dmr_model::shadow.demura || !dmr_model::shadow.droop)
      fail("bench: first frame after the reset not corrected");
    wait_frame_done();
    note("C2: first frame after the reset corrected from grid row 0 and line 0");

    note("pixel reset around the commit copy");
    grid_mode = GRID_AHEAD;
    delays = '{-1, 0, 1, 2, 3, 4, 5, 6, 8, 10, 14, 24};
    for (int i = 0; i < 12; i++) begin
      trial = spread_nodes(make_config(1, 0, 10, 0), 8 * i, 1000 - 16 * i);
      write_config(trial);
      if (delays[i] < 0) begin
        pixel_reset_assert();
        pixel_cycles(20);
      end
      start = effect_count;
      ring_send(4'h8, 4'h0, ADDRESS_COMMIT, 32'h1);
      while (effect_count == start)
        @(pixel_tick);
      if (delays[i] >= 0) begin
        pixel_cycles(delays[i]);
        pixel_reset_assert();
      end
      ring_receive(returned, status);
      if (status !== 4'h1)
        fail($sformatf("commit write returned status 0x%h", status));
      apply_write(ADDRESS_COMMIT, 32'h1, status[1]);
      pixel_cycles(60);
      pixel_reset_release();
      wait_commit_resolved();
      reg_write(ADDRESS_CONTROL, dmr_model::control_word(trial));
      if (delays[i] < 0)
        note("C1: commit written in a pixel reset, configuration writes accepted again");
      else
        note($sformatf("C1: pixel reset %0d cycles after the commit write took effect, configuration writes accepted again",
                       delays[i]));
      next_strobe = pix_edge + 50;
      frame(3000, 2, PATTERN_RAMP, 540, 0);
      wait_frame_done();
    end

    note("R1: pixel reset with a surface write waiting for the builder, after an odd number of commits");
    configure(setting);
    if (commit_count % 2 == 0)
      configure(setting);
    next_strobe = pix_edge + 100;
    frame(3000, 8, PATTERN_RAMP);
    stamp = next_strobe;
    frame(3000, 8, PATTERN_RAMP);
    wait_pixel_edge(stamp + 40);
    mailbox_start(OP_SURFACE_WRITE, 0, 64 + 9, 32'h5A5A_1234);
    pixel_reset_assert();
    pixel_cycles(40);
    pixel_reset_release();
    strobe_after_reset(planned_rate(3000), 8, PATTERN_MIXED, 3000);
    mailbox_wait();
    mailbox_read(OP_SURFACE_READ, 0, 64 + 9, value);
    surface_write(64 + 9, surface_word(SURFACE_WIDE, 1, 9));
    mailbox_read(OP_SURFACE_READ, 0, 64 + 9, value);
    expect_status_bits(32'h13, 32'h10, "no commit after the pixel reset");

    note("pixel reset with a LUT read waiting for its window");
    configure(setting);
    frame(3000, 8, PATTERN_RAMP);
    stamp = next_strobe;
    frame(3000, 8, PATTERN_RAMP);
    wait_pixel_edge(stamp + 1500);
    mailbox_start(OP_LUT_READ, 4, 200);
    pixel_reset_assert();
    pixel_cycles(40);
    pixel_reset_release();
    strobe_late_after_reset(planned_rate(3000), 8, PATTERN_MIXED, 3000);
    mailbox_wait();
    reg_check(ADDRESS_MB_RDATA);
    configure(setting);
    frame(3000, 8, PATTERN_MIXED);
    frame(3000, 8, PATTERN_MIXED);
    wait_frame_done();
  endtask

  task automatic test_ring_reset();
    config_t setting;
    logic [31:0] value;
    longint stamp;
    longint beats;
    setting = make_config(1, 1, 10, 0);
    configure(spread_nodes(make_config(1, 0, 10, 0), 0, 800));
    configure(make_config(0, 1, 10, 0));
    configure(setting);
    load_surfaces(0, 2, SURFACE_WIDE);
    grid_mode = GRID_AHEAD;
    next_strobe = pix_edge + 200;
    frame(3000, 8, PATTERN_RAMP, 540, 1);
    frame(3000, 8, PATTERN_MIXED);

    note("R1: ring reset in mid-packet after three commits");
    ring_send(4'h8, 4'h0, ADDRESS_CONTROL, 32'h0000_0A53);
    ring_cycles(6);
    ring_reset_assert();
    ring_cycles(10);
    ring_reset_release();
    ring_check_first(ADDRESS_STATUS);
    ring_quiet = 0;
    reg_check(ADDRESS_CONTROL);
    reg_check(ADDRESS_NODE);
    note("the pixel domain keeps its configuration");
    frame(3000, 8, PATTERN_MIXED);

    note("ring reset while beats flow, with a read in flight; a packet in the first served cycle");
    frame(3000, 8, PATTERN_RAMP);
    wait_source_position(2, 0);
    beats = beats_out;
    ring_send(4'h9, 4'h0, ADDRESS_STATUS, 32'h0);
    ring_cycles(4);
    ring_reset_assert();
    ring_cycles(5);
    ring_reset_release();
    ring_check_first(ADDRESS_CONTROL);
    ring_quiet = 0;
    if (beats_out == beats || source_line > 6)
      fail("bench: no beats left the block across the ring reset");
    note($sformatf("%0d beats checked across the ring reset", beats_out - beats));
    wait_frame_done();

    note("ring reset while a surface write waits for the builder");
    stamp = next_strobe;
    frame(3000, 8, PATTERN_RAMP);
    wait_pixel_edge(stamp + 40);
    mailbox_start(OP_SURFACE_WRITE, 0, 64 + 5, 32'hC0DE_0101);
    ring_reset_assert();
    ring_cycles(8);
    ring_reset_release();
    ring_check_first(ADDRESS_MB_CMD);
    ring_quiet = 0;
    settle_surface_candidate();
    mailbox_read(OP_SURFACE_READ, 0, 0, value);
    surface_write(64 + 5, surface_word(SURFACE_WIDE, 1, 5) ^ 32'h0000_0041);
    mailbox_read(OP_SURFACE_READ, 0, 64 + 5, value);
    frame(3000, 8, PATTERN_MIXED);
    frame(3000, 8, PATTERN_RAMP);

    note("ring reset while a LUT read waits for its window");
    plan_frame(3000, 8, PATTERN_RAMP);
    stamp = next_strobe;
    plan_frame(3000, 8, PATTERN_MIXED);
    wait_pixel_edge(stamp - 3000 + 1200);
    mailbox_start(OP_LUT_READ, 1, 33);
    ring_reset_assert();
    ring_cycles(8);
    ring_reset_release();
    ring_check_first(ADDRESS_STATUS);
    ring_quiet = 0;
    mailbox_read(OP_SURFACE_READ, 0, 64 + 9, value);
    mailbox_read(OP_STATUS_READ, 0, 0, value);
    wait_pixel_edge(stamp);

    note("commit after the ring reset");
    configure(spread_nodes(setting, 30, 990));
    frame(3000, 8, PATTERN_MIXED);
    frame(3000, 8, PATTERN_RAMP);
    wait_frame_done();
  endtask

  task automatic test_ring();
    logic [31:0] value;
    logic [31:0] returned;
    logic [3:0] status;
    longint stamp;
    logic [7:0] addresses [$];

    note("reset value of every address in the map");
    for (int a = 0; a < 8'h24; a++)
      addresses.push_back(8'(a));
    addresses.push_back(8'h3F);
    addresses.push_back(8'h80);
    addresses.push_back(8'hFF);
    foreach (addresses[i])
      reg_check(addresses[i]);

    note("R5: hop counts 1 and 15 pass unserved, commands 10 to 15 are never served");
    ring_packet(4'h8, 4'h1, ADDRESS_CONTROL, 32'h0000_0F13, returned, status);
    if (status !== 4'h0)
      fail("write with hop count 1 was served");
    ring_packet(4'h8, 4'hF, ADDRESS_CONTROL, 32'h0000_0F13, returned, status);
    if (status !== 4'h0)
      fail("write with hop count 15 was served");
    ring_packet(4'h9, 4'h1, ADDRESS_ID, 32'h1357_9BDF, returned, status);
    if (status !== 4'h0 || returned !== 32'h1357_9BDF)
      fail("read with hop count 1 was served");
    ring_packet(4'h9, 4'hF, ADDRESS_ID, 32'h2468_ACE0, returned, status);
    if (status !== 4'h0 || returned !== 32'h2468_ACE0)
      fail("read with hop count 15 was served");
    for (int command = 10; command < 16; command++) begin
      ring_packet(4'(command), 4'(command % 3), ADDRESS_CONTROL, 32'h0000_0F13, returned, status);
      if (status !== 4'h0)
        fail($sformatf("command %0d was served", command));
    end
    reg_check(ADDRESS_CONTROL);

    note("writes and reads of every register");
    for (int i = 0; i < 4; i++) begin
      reg_write(ADDRESS_CONTROL, random_word());
      reg_check(ADDRESS_CONTROL);
    end
    for (int p = 0; p < PLANES; p++) begin
      reg_write(ADDRESS_NODE + 8'(p), random_word());
      reg_check(ADDRESS_NODE + 8'(p));
    end
    for (int p = 0; p < PLANES - 1; p++) begin
      reg_write(ADDRESS_RECIP + 8'(p), random_word());
      reg_check(ADDRESS_RECIP + 8'(p));
    end
    reg_write(ADDRESS_MB_WDATA, random_word());
    reg_check(ADDRESS_MB_WDATA);
    reg_write(ADDRESS_ID, random_word());
    reg_write(ADDRESS_MB_RDATA, random_word());
    reg_write(8'h05, random_word());
    reg_write(8'hFE, random_word());
    reg_write(ADDRESS_STATUS, 32'hFFFF_FFF3);
    foreach (addresses[i])
      reg_check(addresses[i]);
    mailbox_start(OP_STATUS_READ, 5, 300);
    reg_check(ADDRESS_MB_CMD);
    mailbox_wait();
    reg_check(ADDRESS_MB_RDATA);

    note("R2: configuration writes refused while a commit is pending");
    note("C1: commit issued while rst_pix_n is low");
    pixel_reset_assert();
    ring_cycles(6);
    reg_write(ADDRESS_COMMIT, 32'h1);
    expect_status_bits(32'h3D, 32'h31, "commit pending in the pixel reset");
    reg_write(ADDRESS_CONTROL, 32'h0000_0003, REFUSE_YES);
    reg_write(ADDRESS_NODE, 32'h0000_0001, REFUSE_YES);
    reg_write(ADDRESS_RECIP, 32'h0000_0001, REFUSE_YES);
    reg_write(ADDRESS_COMMIT, 32'h1, REFUSE_YES);
    reg_write(ADDRESS_NODE + 8'(PLANES - 1), 32'h0000_0001, REFUSE_YES);
    reg_write(ADDRESS_RECIP + 8'(PLANES - 2), 32'h0000_0001, REFUSE_YES);
    reg_write(ADDRESS_MB_WDATA, 32'h0BAD_F00D);
    for (int a = PLANES; a < 8; a++)
      reg_write(ADDRESS_NODE + 8'(a), random_word());
    for (int a = PLANES - 1; a < 8; a++)
      reg_write(ADDRESS_RECIP + 8'(a), random_word());
    note("R2: unused node and reciprocal addresses are served, not refused, while a commit is pending");
    reg_check(ADDRESS_CONTROL);
    expect_status_bits(32'h3D, 32'h35, "refused writes");
    reg_write(ADDRESS_STATUS, 32'h4);
    expect_status_bits(32'h3D, 32'h31, "config_refused cleared");
    reg_write(ADDRESS_CONTROL, 32'h0000_0001, REFUSE_YES);
    pixel_cycles(50);
    pixel_reset_release();
    wait_commit_resolved();
    reg_write(ADDRESS_STATUS, 32'h4);

    note("C1: mailbox request issued while rst_pix_n is low");
    note("C4: a second mailbox command is refused and the first lands after the reset");
    pixel_reset_assert();
    ring_cycles(6);
    mailbox_start(OP_SURFACE_WRITE, 0, 200, 32'h2B5E_7A01);
    reg_write(ADDRESS_MB_WDATA, 32'h0BAD_0001, REFUSE_YES);
    reg_write(ADDRESS_MB_CMD, command_word(OP_SURFACE_WRITE, 0, 201), REFUSE_YES);
    expect_status_bits(32'h0A, 32'h0A, "second mailbox command in the pixel reset");
    reg_check(ADDRESS_MB_CMD);
    reg_check(ADDRESS_MB_WDATA);
    reg_write(ADDRESS_CONTROL, dmr_model::control_word(ring_config));
    reg_write(8'h05, random_word());
    reg_write(ADDRESS_STATUS, 32'h4);
    note("C4: other writes are served, not refused, while the mailbox is busy");
    pixel_cycles(50);
    pixel_reset_release();
    mailbox_wait();
    mailbox_read(OP_SURFACE_READ, 0, 200, value);
    if (value !== 32'h2B5E_7A01)
      fail($sformatf("surface word 200 reads 0x%h after the refused second command", value));
    expect_status_bits(32'h0A, 32'h08, "mailbox_refused stays set");
    reg_write(ADDRESS_STATUS, 32'h8);

    note("surface writes and reads");
    configure(make_config(1, 1, 10, 0));
    load_surfaces(2, 3, SURFACE_WIDE);
    for (int i = 0; i < 6; i++)
      mailbox_read(OP_SURFACE_READ, 0, 128 + random_below(128), value);

    note("R6: LUT read during the build is served once the build ends");
    next_strobe = pix_edge + 200;
    frame(6000, 8, PATTERN_RAMP, 540, 2);
    plan_frame(6000, 8, PATTERN_MIXED);
    mailbox_read(OP_LUT_READ, 0, 10, value);

    note("LUT read issued after the window closes waits for the next strobe");
    stamp = dmr_model::last_strobe_edge;
    wait_pixel_edge(stamp + LUT_WINDOW_END + 40);
    mailbox_read(OP_LUT_READ, 3, 255, value);
    if (dmr_model::last_strobe_edge == stamp)
      fail("LUT read served after its window closed");
    if (value[31:16] !== 16'd0)
      fail($sformatf("LUT node 255 holds slope 0x%h", value[31:16]));
    note("R4: LUT node 255 reads back with slope 0");

    note("C4: LUT read outside its window waits; a second command is refused and the first stays intact");
    stamp = dmr_model::last_strobe_edge;
    plan_frame(6000, 8, PATTERN_RAMP);
    wait_pixel_edge(stamp + 1500);
    mailbox_start(OP_LUT_READ, 7, 254);
    reg_write(ADDRESS_MB_WDATA, 32'h1234_5678, REFUSE_YES);
    reg_write(ADDRESS_MB_CMD, command_word(OP_SURFACE_READ, 0, 130), REFUSE_YES);
    expect_status_bits(32'h0A, 32'h0A, "second mailbox command");
    reg_check(ADDRESS_MB_CMD);
    reg_check(ADDRESS_MB_WDATA);
    mailbox_wait();
    reg_check(ADDRESS_MB_RDATA);
    reg_write(ADDRESS_STATUS, 32'h8);
    expect_status_bits(32'h0F, 32'h00, "mailbox_refused cleared");
    check_status("status read");

    note("LUT reads of every lane in the frame-start window with droop off");
    configure(make_config(1, 0, 10, 0));
    frame(6000, 8, PATTERN_MIXED);
    mailbox_read(OP_LUT_READ, 2, 128, value);
    for (int lane = 0; lane < 7; lane++) begin
      frame(1200, 1, PATTERN_RANDOM);
      mailbox_read(OP_LUT_READ, lane, 37 * lane + 11, value);
    end
    frame(6000, 8, PATTERN_RAMP);
    wait_frame_done();
  endtask

  // hold times below T0, at every surface node and beyond the top
  task automatic test_hold();
    longint spacings [10];
    int rates [10];
    logic [31:0] value;
    configure(make_config(1, 1, 10, 0));
    load_surfaces(0, 7, SURFACE_WIDE);
    grid_mode = GRID_AHEAD;
    spacings = '{1024, 2048, 4096, 8192, 16384, 32768, 65536, 131071, 131072, 2048};
    rates = '{0, 1, 2, 3, 4, 5, 6, 6, 7, 0};
    next_strobe = pix_edge + 200;
    frame(spacings[0], 1, PATTERN_RAMP, 540, 0);
    for (int i = 1; i < 10; i++) begin
      frame(spacings[i], 2, PATTERN_RAMP, 540, rates[i]);
      pixel_cycles(600);
      status_read(value);
      note($sformatf("hold %0d: pixel status 0x%h", dmr_model::hold, value));

      // holds on both sides of surface 7, each announced with its own octave
      if (dmr_model::hold == 131071 || dmr_model::hold == 131072) begin
        if (value[23])
          fail($sformatf("rate_mismatch set by a hold of %0d units announced as octave %0d", dmr_model::hold, rates[i - 1]));
        if (dmr_model::hold == 131072 && (dmr_model::build_k != 7 || dmr_model::build_f != 0))
          fail("bench: a hold of 131,072 units did not build from surface 7 alone");
        note($sformatf("C5: hold %0d units: octave %0d, build k %0d f %0d, no rate mismatch", dmr_model::hold,
                       int'(value[20:18]), dmr_model::build_k, dmr_model::build_f));
      end
    end
    if (dmr_model::hold != 131072)
      fail("bench: hold sweep out of step");

    note("T0 raised to 4,096 units: holds below T0");
    configure(make_config(1, 1, 12, 0));
    frame(1500, 2, PATTERN_RAMP, 540, 0);
    pixel_cycles(600);
    check_status("hold 2048 at B = 12");
    frame(2048, 2, PATTERN_RAMP, 540, 3);
    if (dmr_model::build_k != 0 || dmr_model::build_f != 0)
      fail("bench: a hold below T0 did not build from surface 0 alone");
    note("R3: a hold below T0 builds from surface 0 alone");
    pixel_cycles(600);
    check_status("hold 1500 at B = 12");
    frame(2048, 2, PATTERN_RAMP, 540, 0);
    pixel_cycles(600);
    check_status("announced octave 3, measured 0");
    check_status("mismatch cleared by the status read");

    note("pixel reset, then T0 of one unit: rate code 12 counts as octave 7");
    wait_frame_done();
    pixel_reset_assert();
    pixel_cycles(20);
    pixel_reset_release();
    configure(make_config(1, 1, 0, 0));
    next_strobe = pix_edge + 100;
    frame(1500, 2, PATTERN_RAMP, 540, 12);
    if (dmr_model::build_k != 7 || dmr_model::build_f != 0 || !dmr_model::build_direct)
      fail("bench: first build after the pixel reset did not come from surface 7 alone");
    note("R8: the first strobe after the pixel reset builds from the ft_rate octave with fraction 0");
    frame(1500, 2, PATTERN_RAMP, 540, 12);
    pixel_cycles(600);
    status_read(value);
    if (value[23] || value[20:18] != 3'd7)
      fail($sformatf("hold of 1,500 units at B = 0 gave pixel status 0x%h, expected octave 7 and no mismatch", value));
    note($sformatf("hold 1500 at B = 0: pixel status 0x%h", value));
    if (dmr_model::build_count < 12)
      fail("bench: hold sweep ran too few builds");
  endtask

  // a long time constant still reaches its target
  task automatic test_settle();
    logic [31:0] value;
    int open_nodes;
    configure(make_config(1, 1, 10, 0));
    load_surfaces(0, 2, SURFACE_SLOW);
    grid_mode = GRID_AHEAD;
    next_strobe = pix_edge + 200;
    frame(2048, 2, PATTERN_RAMP, 540, 0);
    for (int i = 0; i < 36; i++)
      frame(2048, 2, PATTERN_RAMP);
    wait_frame_done();

    // every node with code 31 must sit on its target by now
    open_nodes = 0;
    for (int c = 0; c < 3; c++)
      for (int n = 0; n < 256; n++)
        if (dmr_model::surface[64 + (n >> 2)][31:27] == 5'd31 &&
            int'(dmr_model::lut[c][n][15:0]) != dmr_model::target_gain(1, 0, n, c))
          open_nodes++;
    if (open_nodes > 0)
      fail($sformatf("bench: %0d nodes with time constant 31 still off their target", open_nodes));
    note("R9: every node with time constant 31 sits on its target");

    for (int i = 0; i < 4; i++) begin
      plan_frame(2048, 2, PATTERN_RAMP);
      mailbox_read(OP_LUT_READ, random_below(6), 4 * random_below(63), value);
      wait_pixel_edge(next_strobe - 2048);
    end
    note("rate change after settling");
    frame(3000, 2, PATTERN_RAMP);
    frame(3000, 2, PATTERN_RAMP);
    wait_frame_done();
  endtask

  // first rising edge of clk_pix after a time
  function automatic longint pixel_edge_after(real moment);
    return longint'($floor(moment / pix_period + 0.5)) + 1;
  endfunction

  // MB_CMD write, then a pixel reset of two cycles a quarter cycle after the pixel edge delay cycles past nibble 11
  task automatic mailbox_command_reset(logic [31:0] command, int delay);
    logic [31:0] returned;
    logic [3:0] status;
    int start;
    longint sample_edge;
    start = effect_count;
    ring_send(4'h8, 4'h0, ADDRESS_MB_CMD, command);
    while (effect_count == start)
      @(pixel_tick);
    sample_edge = pixel_edge_after(effect_time - 0.5 * ring_period);
    wait_pixel_edge(sample_edge + delay - 1);
    pixel_reset_assert();
    pixel_cycles(1);
    pixel_reset_release();
    ring_receive(returned, status);
    if (status !== 4'h1)
      fail($sformatf("MB_CMD write returned status 0x%h", status));
    apply_write(ADDRESS_MB_CMD, command, status[1]);
  endtask

  task automatic test_mailbox_pixel_reset();
    localparam int READ_ADDRESS = 22;
    localparam int WRITE_ADDRESS = 84;
    logic [31:0] value;

    // A write whose address pins clear one by one can land on any word whose set bits are a subset of the address.
    note("loading the surface words under test");
    surface_write(READ_ADDRESS, random_word());
    for (int address = 0; address < 512; address++)
      if ((address & ~WRITE_ADDRESS) == 0)
        surface_write(address, random_word());

    // Status reads are left out, since the pixel status after a pixel reset
    // may legally read 0 and a lost result would not show.
    note("pixel reset while a surface read is answered");
    for (int delay = 10; delay <= 36; delay++) begin
      note($sformatf("surface read of word %0d, pixel reset %0d cycles after nibble 11 of the MB_CMD write", READ_ADDRESS,
                     delay));
      mailbox_command_reset(command_word(OP_SURFACE_READ, 0, READ_ADDRESS), delay);
      mailbox_wait();
      reg_check(ADDRESS_MB_RDATA);
    end

    note("pixel reset while a surface write reaches the macro");
    for (int delay = 4; delay <= 24; delay++) begin
      note($sformatf("surface write of word %0d, pixel reset %0d cycles after nibble 11 of the MB_CMD write", WRITE_ADDRESS,
                     delay));
      reg_write(ADDRESS_MB_WDATA, random_word());
      mailbox_command_reset(command_word(OP_SURFACE_WRITE, 0, WRITE_ADDRESS), delay);
      mailbox_wait();
      mailbox_read(OP_SURFACE_READ, 0, WRITE_ADDRESS, value);
    end
    note("words that a partly cleared write address can reach");
    for (int address = 0; address < 512; address++)
      if ((address & ~WRITE_ADDRESS) == 0)
        mailbox_read(OP_SURFACE_READ, 0, address, value);
    mailbox_read(OP_SURFACE_READ, 0, READ_ADDRESS, value);

    note("frame after the resets");
    next_strobe = pix_edge + 100;
    frame(3000, 8, PATTERN_RAMP, 540, 0);
  endtask

  // A status read whose capture edge the bench knows. The event is a strobe
  // placed offset cycles from the edge at which it sets its sticky bit. The
  // racing read and the next one must return the bit between them once.
  task automatic status_capture_race(bit rate_event, int offset);
    logic [31:0] command;
    logic [31:0] returned;
    logic [31:0] racing;
    logic [31:0] next;
    logic [31:0] unsure;
    logic [3:0] status;
    real sample_time;
    longint capture_edge;
    int flag;
    string name;

    // nibble 11 of a packet queued now is sampled at the rising ring edge 12.5 cycles later
    @(ring_tick);
    sample_time = $realtime + 12.5 * ring_period;
    capture_edge = pixel_edge_after(sample_time + ring_period) + 5;
    if (rate_event) begin
      schedule_strobe(capture_edge - 18 + offset, 7, 0, 0, PATTERN_RAMP);
      flag = 23;
      name = "rate_mismatch";
      unsure = 32'h009C_0000;
    end else begin
      schedule_strobe(capture_edge - 1 + offset, 0, 0, 0, PATTERN_RAMP);
      flag = 24;
      name = "strobe_ignored";
      unsure = 32'h0100_0000;
    end
    command = command_word(OP_STATUS_READ, 0, 0);
    ring_send(4'h8, 4'h0, ADDRESS_MB_CMD, command);
    ring_receive(returned, status);
    if (status !== 4'h1)
      fail($sformatf("MB_CMD write returned status 0x%h", status));
    if (effect_time - 0.5 * ring_period != sample_time)
      fail("bench: MB_CMD write not sampled at the planned ring edge");
    apply_write(ADDRESS_MB_CMD, command, status[1]);

    // the racing read may return the bit or leave it to the next one
    mailbox_wait();
    mb_rdata_mask = mb_rdata_mask & ~unsure;
    reg_read(ADDRESS_MB_RDATA, racing);
    mailbox_start(OP_STATUS_READ, 0, 0);
    mailbox_wait();
    mb_rdata_mask = mb_rdata_mask & ~32'(1 << flag);
    reg_read(ADDRESS_MB_RDATA, next);
    note($sformatf("%s set %0d cycles from the status capture: racing read 0x%h, next read 0x%h", name, offset, racing, next));
    if (!racing[flag] && !next[flag])
      fail($sformatf("%s set %0d cycles from the status capture returned by neither read", name, offset));
    if (racing[flag] && next[flag])
      fail($sformatf("%s set %0d cycles from the status capture returned by both reads", name, offset));
  endtask

  task automatic test_status_race();
    longint taken;

    // One unit is one cycle and T0 is 256 units, so strobes 1,024 to 2,047 cycles apart measure octave 2.
    configure(make_config(0, 0, 8, 0));
    taken = pix_edge + 100;
    schedule_strobe(taken, 2, 0, 0, PATTERN_RAMP);
    wait_pixel_edge(taken + 20);

    note("ignored strobe moved one cycle at a time across the status capture");
    for (int offset = -8; offset <= 6; offset++) begin
      taken = (pix_edge + 20 > taken + 1100) ? pix_edge + 20 : taken + 1100;
      schedule_strobe(taken, 2, 0, 0, PATTERN_RAMP);
      wait_pixel_edge(taken + 100);
      status_capture_race(0, offset);
    end

    note("strobes 1,500 cycles apart announced as octave 7 set rate_mismatch");
    taken = (pix_edge + 20 > taken + 1100) ? pix_edge + 20 : taken + 1100;
    schedule_strobe(taken, 7, 0, 0, PATTERN_RAMP);
    wait_pixel_edge(taken + 20);
    check_status("before the rate checks");
    for (int offset = -5; offset <= 5; offset++) begin
      if (dmr_model::last_strobe_edge + 1450 < pix_edge)
        fail("bench: rate check sweep fell behind its strobes");
      wait_pixel_edge(dmr_model::last_strobe_edge + 1450);
      status_capture_race(1, offset);
    end

    note("frame after the races");
    next_strobe = pix_edge + 100;
    if (next_strobe < dmr_model::last_strobe_edge + 1100)
      next_strobe = dmr_model::last_strobe_edge + 1100;
    frame(3000, 8, PATTERN_RAMP, 540, 0);
  endtask

  // One commit with a pixel reset pulse of width ns, starting offset ns after
  // the ring edge that samples nibble 11 of the COMMIT write. Reading STATUS
  // until the commit settles tells the bench whether the copy survived, and
  // the frame after it is checked against that answer.
  task automatic commit_reset_case(int number, config_t setting, real offset, real width, bit strobe,
                                   output bit lost);
    logic [31:0] returned;
    logic [31:0] value;
    logic [3:0] status;
    real sample_time;
    real fall;
    real rise;
    longint start;
    string strobe_text;

    strobe_text = "no strobe";
    if (strobe)
      strobe_text = "strobe at the first served edge";
    write_config(setting);

    // nibble 11 of a packet queued now is sampled at the rising ring edge 12.5 cycles later
    @(ring_tick);
    sample_time = $realtime + 12.5 * ring_period;
    fall = clear_of_clock_edges(sample_time + offset);
    rise = clear_of_clock_edges(fall + width);
    case_label = $sformatf("case %0d: pulse %0.1f ns, pin low %0.1f ns after the COMMIT sample edge, %s", number,
                           rise - fall, fall - sample_time, strobe_text);
    note(case_label);
    ring_send(4'h8, 4'h0, ADDRESS_COMMIT, 32'h1);
    pixel_reset_pulse(fall, rise);
    if (strobe)
      schedule_strobe(pix_served_edge, 0, 0, 0, PATTERN_RAMP);
    ring_receive(returned, status);
    if (status !== 4'h1)
      fail($sformatf("COMMIT write returned status 0x%h", status));
    if (effect_time - 0.5 * ring_period != sample_time)
      fail("bench: COMMIT write not sampled at the planned ring edge");
    apply_write(ADDRESS_COMMIT, 32'h1, status[1]);
    if (!commit_crossed_reset)
      fail("bench: commit not marked as crossing the pixel reset");

    // poll STATUS as a host would
    start = pix_edge;
    do begin
      reg_read(ADDRESS_STATUS, value);
      if (pix_edge - start > 20000) begin
        fail("commit never settled after the pixel reset pulse");
        break;
      end
    end while (commit_outstanding || config_lost_unknown);
    lost = value[4];
    case_label = $sformatf("%s, STATUS 0x%h", case_label, value);

    // frame on whatever STATUS promised
    next_strobe = pix_edge + 20;
    if (strobe && next_strobe < dmr_model::last_strobe_edge + 1100)
      next_strobe = dmr_model::last_strobe_edge + 1100;
    frame(3000, 1, PATTERN_RANDOM, 40, 0);
    if (dmr_model::shadow.demura == lost)
      fail("bench: frame not on the configuration that STATUS reported");
    wait_frame_done();
    case_label = "";

    // back to reset values
    configure(dmr_model::reset_config());
  endtask

  // Pixel reset pulses from well under a cycle to two cycles, swept across
  // the commit acknowledge and its sampling by the ring side, with and
  // without a strobe at the first served edge.
  task automatic test_commit_pixel_reset();
    config_t setting;
    real widths [4];
    int number;
    int lost_count;
    bit lost;

    // demura on, droop off: CONTROL 0x00000AA1
    setting = make_config(1, 0, 10, 10);
    widths = '{5.0, pix_period, 1.5 * pix_period, 2.0 * pix_period};
    grid_mode = GRID_AHEAD;
    number = 0;
    lost_count = 0;

    note("commit with a pixel reset pulse around its acknowledge");
    for (int offset = 50; offset <= 176; offset += 6)
      for (int w = 0; w < 4; w++)
        for (int strobe = 0; strobe < 2; strobe++) begin
          commit_reset_case(number, setting, real'(offset), widths[w], strobe[0], lost);
          number++;
          if (lost)
            lost_count++;
        end
    note($sformatf("%0d commits met a pixel reset: %0d applied after it, %0d reported lost in config_lost", number,
                   number - lost_count, lost_count));

    note("frame after the sweep");
    configure(setting);
    next_strobe = pix_edge + 100;
    if (next_strobe < dmr_model::last_strobe_edge + 1100)
      next_strobe = dmr_model::last_strobe_edge + 1100;
    frame(3000, 8, PATTERN_MIXED, 540, 0);
  endtask

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------

  task automatic run_test();
    case (test_name)
      "workload": begin
        watchdog_edges = 400000;
        bring_up();
        test_workload();
      end
      "stalls": begin
        watchdog_edges = 400000;
        bring_up();
        test_stalls();
      end
      "modes": begin
        watchdog_edges = 400000;
        bring_up();
        test_modes();
      end
      "strobes": begin
        watchdog_edges = 400000;
        bring_up();
        test_strobes();
      end
      "pixel_reset": begin
        watchdog_edges = 800000;
        bring_up();
        test_pixel_reset();
        test_commit_pixel_reset();
      end
      "ring_reset": begin
        watchdog_edges = 400000;
        bring_up();
        test_ring_reset();
      end
      "ring": begin
        watchdog_edges = 600000;
        bring_up();
        test_ring();
      end
      "hold": begin
        watchdog_edges = 1200000;
        bring_up();
        test_hold();
      end
      "settle": begin
        watchdog_edges = 400000;
        bring_up();
        test_settle();
      end
      "full_frame": begin
        watchdog_edges = 1200000;
        bring_up();
        test_full_frame();
      end
      "mailbox_pixel_reset": begin
        watchdog_edges = 200000;
        bring_up();
        test_mailbox_pixel_reset();
      end
      "status_race": begin
        watchdog_edges = 200000;
        bring_up();
        test_status_race();
      end
      "commit_pixel_reset": begin
        watchdog_edges = 600000;
        bring_up();
        test_commit_pixel_reset();
      end
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
  endtask

  task automatic finish_run();
    wait_frame_done();
    pixel_cycles(40);
    if (mailbox_outstanding || commit_outstanding)
      fail("a mailbox command or commit still outstanding at the end");
    if (beats_out == 0)
      fail("bench: the run carried no pixel traffic");
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("SIGNATURE %s %h %0d %h %0d", test_name, pixel_signature, signature_beats, ring_signature, signature_nibbles);
    note($sformatf("%0d beats checked, %0d strobes taken, %0d ignored, %0d pixel cycles", beats_out, strobes_taken,
                   strobes_ignored, pix_edge));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", pix_period))
      pix_period = 8.51;
    if (!$value$plusargs("ring_ns=%f", ring_period))
      ring_period = 40.0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    keep_going = $test$plusargs("keep_going");
    random_state = 32'h1234_5678 ^ (32'(seed) * 32'h9E37_79B9);
    data_seed = mix(32'(seed) ^ 32'hDA7A_5EED);
    grid_seed = mix(32'(seed) ^ 32'h06D1_5EED);
    $display("test %s, seed %0d, clk_pix %0.3f ns, clk_ring %0.3f ns, %0d gray planes", test_name, seed, pix_period,
             ring_period, PLANES);

    // inputs and both resets from time zero
    clk_pix = 0;
    clk_ring = 0;
    rst_pix_n = 0;
    rst_ring_n = 0;
    px_in_valid = 0;
    px_in_data = '0;
    ft_vsync = 0;
    ft_rate = '0;
    grid_valid = 0;
    grid_data = '0;
    ring_in = '0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;

    // agent state
    pix_edge = 0;
    ring_edge = 0;
    error_count = 0;
    case_label = "";
    watchdog_edges = 400000;
    pix_in_reset = 0;
    pix_served_edge = 64'h7FFF_FFFF_FFFF_FFFF;
    pixel_pin_time = -1.0e9;
    strobe_seen_edge = -100;
    drain_start = -100;
    strobes_taken = 0;
    strobes_ignored = 0;
    frame_number = 0;
    next_strobe = 0;
    source_active = 0;
    source_lines = 0;
    source_delay = 540;
    source_pattern = PATTERN_RANDOM;
    source_start = 0;
    source_line = 0;
    source_beat = 0;
    source_stall = 0;
    source_idle_until = 0;
    source_eager = 1;
    source_overrun = 0;
    grid_mode = GRID_AHEAD;
    grid_gap = 0;
    grid_row = 0;
    grid_point = 0;
    grid_plane = 0;
    rows_complete = 0;
    grid_frame = 0;
    grid_lead_fixed = -1;
    grid_style = 0;
    for (int r = 0; r < GRID_ROWS; r++)
      grid_lead[r] = 0;
    last_output = '0;
    latency_max = 0;
    beats_in = 0;
    beats_out = 0;
    ready_drops = 0;
    ready_was_low = 0;
    measure_rate = 0;
    active_valid_cycles = 0;
    active_accepts = 0;
    active_stalls = 0;
    pixel_signature = '1;
    ring_signature = '1;
    signature_beats = 0;
    signature_nibbles = 0;
    ring_in_reset = 0;
    ring_served_edge = 64'h7FFF_FFFF_FFFF_FFFF;
    ring_pin_time = -1.0e9;
    ring_quiet = 1;
    ring_sent = '0;
    tx_start_edge = 0;
    packets_sent = 0;
    packets_returned = 0;
    frame_index = -1;
    frame_command = '0;
    frame_served = 0;
    capture_data = '0;
    capture_status = '0;
    effect_count = 0;
    effect_time = -1.0e9;
    commit_count = 0;
    commit_outstanding = 0;
    commit_snapshot = dmr_model::reset_config();
    commit_crossed_reset = 0;
    config_lost_unknown = 0;
    staging_unknown = 0;
    staging_ambiguous = 0;
    mailbox_outstanding = 0;
    mailbox_command = '0;
    mailbox_data = '0;
    mailbox_issue_edge = 0;
    mailbox_issue_strobes = 0;
    surface_candidate = 0;
    candidate_address = 0;
    candidate_old = '0;
    candidate_new = '0;
    dmr_model::power_up();
    enter_ring_reset();

    fork
      pixel_clock();
      ring_clock();
      pixel_agent();
      ring_agent();
    join_none

    run_test();
    finish_run();
  end

endmodule
