// =============================================================================
// bgs_tb_rate.sv : sustained cell rate against the required rate, and the
//                  same frame's schedule against the cycle model
// =============================================================================

module bgs_tb_rate;
  timeunit 1ns;
  timeprecision 1ps;

  import bgs_tb_pkg::*;

  // ===========================================================================
  // Design
  // ===========================================================================

  logic          clk;
  logic          rst_n;
  logic          offs_tvalid;
  logic          offs_tready;
  logic [63:0]   offs_tdata;
  logic          feat_tvalid;
  logic          feat_tready;
  logic [127:0]  feat_tdata;
  logic          feat_tuser;
  logic          fused_tvalid;
  logic          fused_tready;
  logic [127:0]  fused_tdata;
  logic [1:0]    fused_tuser;
  logic          map_tvalid;
  logic          map_tready;
  logic [31:0]   map_tdata;
  logic          ring_clk;
  logic          ring_rst_n;
  logic          ring_in_valid;
  logic [31:0]   ring_in_data;
  logic          ring_out_valid;
  logic [31:0]   ring_out_data;
  logic          scan_clk0;
  logic          scan_clk1;
  logic          scan_clk2;
  logic          scan_clk3;
  logic          scan_clk4;
  logic          scan_en;
  logic          test_mode;
  logic [bgs_pkg::SCAN_CHAINS-1:0] scan_in;
  logic [bgs_pkg::SCAN_CHAINS-1:0] scan_out;

  bgs_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .offs_tvalid    (offs_tvalid),
    .offs_tready    (offs_tready),
    .offs_tdata     (offs_tdata),
    .feat_tvalid    (feat_tvalid),
    .feat_tready    (feat_tready),
    .feat_tdata     (feat_tdata),
    .feat_tuser     (feat_tuser),
    .fused_tvalid   (fused_tvalid),
    .fused_tready   (fused_tready),
    .fused_tdata    (fused_tdata),
    .fused_tuser    (fused_tuser),
    .map_tvalid     (map_tvalid),
    .map_tready     (map_tready),
    .map_tdata      (map_tdata),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_clk0      (scan_clk0),
    .scan_clk1      (scan_clk1),
    .scan_clk2      (scan_clk2),
    .scan_clk3      (scan_clk3),
    .scan_clk4      (scan_clk4),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Run settings and reporting
  // ===========================================================================

  string        test_name;
  int           seed;
  int           verbose;
  real          period_ns;
  real          clock_high_ns;
  real          clock_low_ns;
  int           errors;
  bgs_reference model;

  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_OFFSET_NS = 3.317;

  // The lanes bind at 48/LANES cycles a cell and the banks at 1.5
  localparam real LANE_CYCLES     = 48.0 / bgs_pkg::LANES;
  localparam real REQUIRED_CYCLES = LANE_CYCLES > 1.5 ? LANE_CYCLES : 1.5;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (errors >= 10) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    if (verbose > 0) $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // Gaps and idle data, one generator a stream
  localparam int STREAM_OFFS  = 0;
  localparam int STREAM_FEAT  = 1;
  localparam int STREAM_MAP   = 2;
  localparam int STREAM_FUSED = 3;
  localparam int STREAM_RING  = 4;
  localparam int STREAM_HOST  = 5;

  int unsigned stream_state[6];

  function automatic int unsigned draw(int stream);
    int unsigned state;
    state = stream_state[stream];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    stream_state[stream] = state;
    return state;
  endfunction

  function automatic int unsigned draw_range(int stream, int unsigned low, int unsigned high);
    return low + draw(stream) % (high - low + 1);
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================

  bit       clocks_running = 0;
  longint   cycle;
  longint   ring_cycle;
  realtime  clk_rise_time;
  realtime  ring_rise_time;

  initial begin : core_clock
    clk = 0;
    wait (clocks_running);
    forever begin
      #(clock_low_ns);
      cycle++;
      clk_rise_time = $realtime;
      clk = 1;
      #(clock_high_ns);
      clk = 0;
    end
  end

  initial begin : register_ring_clock
    ring_clk = 0;
    wait (clocks_running);
    #(RING_OFFSET_NS);
    forever begin
      ring_cycle++;
      ring_rise_time = $realtime;
      ring_clk = 1;
      #(RING_PERIOD_NS / 2);
      ring_clk = 0;
      #(RING_PERIOD_NS / 2);
    end
  end

  // ===========================================================================
  // Stream drivers
  // ===========================================================================

  bit [63:0]  offs_queue[$];
  bit [128:0] feat_queue[$];
  int         offs_valid_percent;
  int         feat_valid_percent;
  int         map_valid_percent;
  int         fused_ready_percent;
  bit         core_drive_enable;
  bit         feat_hold_tuser;

  // The frame that the cycle model replays, for the stimulus writer
  bit         model_frame;
  pose_t      model_pose;

  longint     feat_accepted;
  longint     map_accepted;
  longint     fused_received;
  longint     frames_seen;
  longint     last_fused_cycle;
  longint     fused_cycles[$];
  longint     feat_cycles[$];

  always @(posedge clk) begin : offset_driver
    if (offs_tvalid && offs_tready) model.add_beat(offs_tdata);
    if (!core_drive_enable) begin
      offs_tvalid <= 0;
    end else if (!offs_tvalid || offs_tready) begin
      if (offs_queue.size() > 0 && draw_range(STREAM_OFFS, 0, 99) < offs_valid_percent) begin
        offs_tvalid <= 1;
        offs_tdata  <= offs_queue.pop_front();
      end else begin
        offs_tvalid <= 0;
        offs_tdata  <= {draw(STREAM_OFFS), draw(STREAM_OFFS)};
      end
    end
  end

  always @(posedge clk) begin : feature_driver
    if (feat_tvalid && feat_tready) begin
      model.add_feature(feat_tdata, feat_tuser);
      feat_accepted++;
      feat_cycles.push_back(cycle);
    end
    if (!core_drive_enable) begin
      feat_tvalid <= 0;
    end else if (!feat_tvalid || feat_tready) begin
      if (feat_queue.size() > 0 && !(feat_hold_tuser && feat_queue[0][128])
          && draw_range(STREAM_FEAT, 0, 99) < feat_valid_percent) begin
        bit [128:0] word;
        word = feat_queue.pop_front();
        feat_tvalid <= 1;
        feat_tdata  <= word[127:0];
        feat_tuser  <= word[128];
      end else begin
        feat_tvalid <= 0;
        feat_tdata  <= {draw(STREAM_FEAT), draw(STREAM_FEAT), draw(STREAM_FEAT), draw(STREAM_FEAT)};
        feat_tuser  <= 1'(draw(STREAM_FEAT));
      end
    end
  end

  always @(posedge clk) begin : map_driver
    if (map_tvalid && map_tready) begin
      model.add_map(map_tdata);
      map_accepted++;
    end
    if (!core_drive_enable) begin
      map_tvalid <= 0;
    end else if (!map_tvalid || map_tready) begin
      map_tvalid <= draw_range(STREAM_MAP, 0, 99) < map_valid_percent;
      map_tdata  <= draw(STREAM_MAP);
    end
  end

  // ===========================================================================
  // Fused output
  // ===========================================================================

  bit         checks_on;
  bit         fused_held;
  bit [129:0] fused_held_value;

  always @(posedge clk) begin : fused_sink
    if (checks_on && fused_tvalid && fused_tready) begin
      string message;
      fused_received++;
      last_fused_cycle = cycle;
      fused_cycles.push_back(cycle);
      if (fused_tuser[1]) frames_seen++;
      if (!model.check(fused_tdata, fused_tuser, message)) fail(message);
    end

    // Held beats
    if (checks_on && fused_held) begin
      if (!fused_tvalid) fail("fused_tvalid fell before its beat was accepted");
      else if ({fused_tuser, fused_tdata} != fused_held_value) fail("fused beat changed while held");
    end
    fused_held       = fused_tvalid && !fused_tready;
    fused_held_value = {fused_tuser, fused_tdata};

    fused_tready <= checks_on && draw_range(STREAM_FUSED, 0, 99) < fused_ready_percent;
  end

  // ===========================================================================
  // Port timing and reset checks
  // ===========================================================================

  bit in_reset = 1;

  always @(posedge clk) begin : reset_monitor
    if (checks_on && in_reset && (offs_tready || feat_tready || map_tready || fused_tvalid))
      fail("handshake output high in the core reset");
  end

  always @(offs_tready or feat_tready or map_tready or fused_tvalid) begin
    if (checks_on && $realtime != clk_rise_time)
      fail($sformatf("a handshake output changed %0.3f ns after the last clk edge", $realtime - clk_rise_time));
  end

  always @(ring_out_valid) begin
    if (checks_on && $realtime != ring_rise_time)
      fail($sformatf("ring_out_valid changed %0.3f ns after the last ring_clk edge", $realtime - ring_rise_time));
  end

  // ===========================================================================
  // Register ring
  // ===========================================================================

  typedef struct {
    bit [31:0] frame;
    int        tag;
  } ring_item_t;

  typedef struct {
    bit [31:0] frame;
    bit [31:0] care;
    int        tag;
    longint    sent;
  } ring_expect_t;

  ring_item_t   ring_queue[$];
  ring_expect_t ring_expected[$];
  bit [15:0]    ring_responses[int];
  bit           ring_waiting[int];
  int           ring_next_tag;
  bit [15:0]    shadow[NODES][64];
  bit           busy_known[NODES];
  bit           ring_checks_on;

  function automatic image_t shadow_image(int node);
    image_t image;
    for (int address = 0; address < 64; address++) image[address] = shadow[node][address];
    return image;
  endfunction

  function automatic void shadow_write(int node, int address, bit [15:0] data);
    if (address == 0) begin
      if (data[0]) busy_known[node] = 1;
    end else if (!busy_known[node] && address < 64) begin
      shadow[node][address] = data & register_mask(node, address);
    end
  endfunction

  // Expected output of a frame, worked through the five nodes as it enters
  function automatic void ring_expect(bit [31:0] frame, int tag);
    ring_expect_t outcome;
    bit [1:0]  op;
    int        hop;
    int        address;
    bit [15:0] data;
    op      = frame[31:30];
    hop     = int'(frame[29:27]);
    address = int'(frame[23:16]);
    data    = frame[15:0];
    outcome.care = '1;
    for (int node = 0; node < NODES; node++) begin
      if (op == 1 && hop == 7) begin
        shadow_write(node, address, data);
      end else if ((op == 1 || op == 2) && hop == 0) begin
        if (op == 1) begin
          shadow_write(node, address, data);
        end else if (address == 0) begin
          data = 16'(busy_known[node]);
          outcome.care[0] = 0;
        end else begin
          data = address < 64 ? shadow[node][address] : 16'd0;
        end
        op = 3;
      end else if (op == 1 || op == 2) begin
        hop--;
      end
    end
    outcome.frame = {op, 3'(hop), frame[26:24], frame[23:16], data};
    outcome.tag   = tag;
    outcome.sent  = ring_cycle;
    ring_expected.push_back(outcome);
  endfunction

  always @(posedge ring_clk) begin : ring_driver
    if (ring_queue.size() > 0) begin
      ring_item_t item;
      item = ring_queue.pop_front();
      ring_in_valid <= 1;
      ring_in_data  <= item.frame;
      ring_expect(item.frame, item.tag);
    end else begin
      ring_in_valid <= 0;
      ring_in_data  <= draw(STREAM_RING);
    end
  end

  always @(posedge ring_clk) begin : ring_monitor
    if (ring_checks_on && ring_out_valid) begin
      if (ring_expected.size() == 0) begin
        fail($sformatf("ring frame %08h out with none expected", ring_out_data));
      end else if (((ring_out_data ^ ring_expected[0].frame) & ring_expected[0].care) != 0) begin
        fail($sformatf("ring frame %08h out, expected %08h", ring_out_data, ring_expected[0].frame));
        void'(ring_expected.pop_front());
      end else begin
        if (ring_waiting.exists(ring_expected[0].tag)) ring_responses[ring_expected[0].tag] = ring_out_data[15:0];
        void'(ring_expected.pop_front());
      end
    end
    while (ring_expected.size() > 0 && ring_cycle > ring_expected[0].sent + 24) begin
      fail($sformatf("ring frame %08h, sent in ring cycle %0d, never came out", ring_expected[0].frame,
                     ring_expected[0].sent));
      void'(ring_expected.pop_front());
    end
  end

  task automatic ring_send(bit [1:0] op, int hop, int address, bit [15:0] data, output int tag);
    ring_item_t item;
    tag        = ring_next_tag++;
    item.frame = {op, 3'(hop), 3'd0, 8'(address), data};
    item.tag   = tag;
    ring_queue.push_back(item);
  endtask

  task automatic ring_write(int hop, int address, bit [15:0] data);
    int tag;
    ring_send(2'd1, hop, address, data, tag);
  endtask

  task automatic ring_drain();
    int limit;
    limit = 0;
    while ((ring_queue.size() > 0 || ring_expected.size() > 0) && limit < 4000) begin
      @(posedge ring_clk);
      limit++;
    end
  endtask

  task automatic node_busy(int node, output bit busy);
    int tag;
    ring_send(2'd2, node, 0, 16'(draw(STREAM_HOST)), tag);
    ring_waiting[tag] = 1;
    busy = 1;
    for (int wait_cycles = 0; wait_cycles < 64 + 2 * ring_queue.size(); wait_cycles++) begin
      @(posedge ring_clk);
      if (ring_responses.exists(tag)) begin
        busy = ring_responses[tag][0];
        ring_responses.delete(tag);
        ring_waiting.delete(tag);
        return;
      end
    end
    ring_waiting.delete(tag);
    fail($sformatf("no response to a CONTROL read of node %0d", node));
  endtask

  task automatic write_image(int hop, int node, image_t image);
    for (int address = 1; address < 64; address++) begin
      if (register_mask(node, address) != 0) ring_write(hop, address, image[address]);
    end
  endtask

  // Host side of the frame: every node's image, then one broadcast commit
  // request once the writes have left the ring
  task automatic host_frame(frame_plan plan);
    for (int node = 0; node < NODES; node++) begin
      bit busy;
      busy = 1;
      for (int poll = 0; poll < 8 && busy; poll++) begin
        node_busy(node, busy);
        if (busy) repeat (6) @(posedge ring_clk);
      end
      if (busy) fail($sformatf("node %0d still busy before the frame", node));
      busy_known[node] = 0;
    end
    write_image(0, 0, plan.top);
    for (int slice = 0; slice < 4; slice++) write_image(slice + 1, slice + 1, plan.slices[slice]);
    while (ring_queue.size() > 0) @(posedge ring_clk);
    for (int node = 0; node < NODES; node++) model.add_commit(node, shadow_image(node), 0);
    ring_write(7, 'h00, 16'h0001);
    ring_drain();
  endtask

  task automatic wait_top_commit();
    bit busy;
    for (int poll = 0; poll < 3000; poll++) begin
      node_busy(0, busy);
      if (!busy) return;
      repeat (2) @(posedge ring_clk);
    end
    fail("the top node never committed the frame's configuration");
  endtask

  // ===========================================================================
  // Workload
  // ===========================================================================

  function automatic int q12(real value);
    return int'(value * 4096.0);
  endfunction

  task automatic wait_idle();
    while (offs_queue.size() > 0 || offs_tvalid || model.beats.size() > 0) begin
      @(posedge clk);
      if (cycle - last_fused_cycle > 30000) begin
        fail($sformatf("no fused beat for 30000 cycles with %0d offset beats outstanding", model.beats.size()));
        return;
      end
    end
  endtask

  // Offsets within a quarter pixel that put each level's fractions nearest
  // the middle, as in the main bench's workload run
  function automatic bit [63:0] centred_beat(walk_t walk);
    bit [63:0] beat;
    beat = '0;
    for (int level = 0; level < 3; level++) begin
      int base_x;
      int base_y;
      int offset_x;
      int offset_y;
      base_x   = walk.pos_x >>> (8 + level);
      base_y   = walk.pos_y >>> (8 + level);
      offset_x = 0;
      offset_y = 0;
      for (int offset = -4; offset <= 4; offset++) begin
        int distance;
        int best;
        distance = ((base_x + offset) & 15) - 8;
        best     = ((base_x + offset_x) & 15) - 8;
        if (distance * distance < best * best) offset_x = offset;
        distance = ((base_y + offset) & 15) - 8;
        best     = ((base_y + offset_y) & 15) - 8;
        if (distance * distance < best * best) offset_y = offset;
      end
      beat[16*level +: 8]     = 8'(offset_x);
      beat[16*level + 8 +: 8] = 8'(offset_y);
      beat[48 + 4*level +: 4] = 4'd15;
    end
    beat[63:62] = 2'($urandom);
    return beat;
  endfunction

  // The frame of the main bench's workload run. Its beats, images and
  // feature words are drawn in the same order as there, so that a seed
  // gives the same stimulus in both tops.
  task automatic rate_frame(input int cells, output frame_plan plan, output pose_t pose);
    walk_t walk;
    int    weighted;
    pose.origin_x    = q12(0.5);
    pose.origin_y    = q12(0.5);
    pose.column_x    = q12(0.85);
    pose.column_y    = 0;
    pose.row_x       = 0;
    pose.row_y       = q12(1.0);
    pose.line_length = 32;
    pose.prior_step  = 16;
    plan = new();
    plan.top = encode_top(pose);
    for (int slice = 0; slice < 4; slice++) plan.slices[slice] = random_slice_image();

    // Every tap of every cell weighted and inside the tile
    walk     = walk_restart(pose);
    weighted = 0;
    for (int index = 0; index < cells; index++) begin
      int tap_x[12];
      int tap_y[12];
      int tap_weight[12];
      plan.beats.push_back(centred_beat(walk));
      cell_taps(walk, plan.beats[index], tap_x, tap_y, tap_weight);
      for (int tap = 0; tap < 12; tap++) begin
        if (tap_weight[tap] > 0 && tap_x[tap] >= 0 && tap_x[tap] < (32 >> (tap / 4))) weighted++;
      end
      walk = walk_step(walk, pose);
    end
    $display("FIGURE weighted_taps_per_cell %0.3f", real'(weighted) / real'(cells));
    if (weighted != 12 * cells) fail($sformatf("rate: %0d weighted taps inside the tile in %0d cells", weighted, cells));
    plan.plan_window(0, 2);
  endtask

  task automatic test_rate();
    frame_plan plan;
    pose_t     pose;
    int        cells;
    int        steady_cells;
    longint    first;
    longint    last;
    int        feature_words;
    real       cycles_per_cell;
    if (!$value$plusargs("cells=%d", cells)) cells = 4000;
    rate_frame(cells, plan, pose);

    // Feature segment held until the frame start has reset the tile
    host_frame(plan);
    feat_hold_tuser = 1;
    for (int word = 0; word < plan.groups * GROUP_WORDS; word++) feat_queue.push_back({word == 0, random_feature_word()});
    foreach (plan.beats[index]) offs_queue.push_back(plan.beats[index]);
    wait_top_commit();
    feat_hold_tuser = 0;
    wait_idle();

    if (fused_cycles.size() != cells) begin
      fail($sformatf("%0d fused beats for %0d cells", fused_cycles.size(), cells));
      return;
    end

    // Steady state, without the tile's first fill and the tail
    first         = fused_cycles[cells / 5];
    last          = fused_cycles[cells - 50];
    steady_cells  = cells - 50 - cells / 5;
    feature_words = 0;
    foreach (feat_cycles[index]) if (feat_cycles[index] > first && feat_cycles[index] <= last) feature_words++;
    cycles_per_cell = real'(last - first) / real'(steady_cells);
    $display("FIGURE cycles_per_cell %0.3f", cycles_per_cell);
    $display("FIGURE lanes %0d", bgs_pkg::LANES);
    $display("FIGURE fill_words_per_cell %0.3f", real'(feature_words) / real'(steady_cells));

    // Compared in whole cycles over the steady state, so that rounding of
    // the printed figure cannot decide the run
    if (real'(last - first) > REQUIRED_CYCLES * steady_cells)
      fail($sformatf("%0d cycles for %0d cells is %0.3f cycles a cell, above the required %0.3f",
                     last - first, steady_cells, cycles_per_cell, REQUIRED_CYCLES));
  endtask

  // The rate frame as the cycle model replays it. The bench built with
  // tb/stimulus_writer.sv and run with +test=rate_model +stimulus_dir=DIR
  // writes the stimulus that
  //   python3 model/rate_model.py DIR --fused
  // replays. The span runs from the first fused beat to the last, and the
  // sum adds every beat's cycles after the first. The frame's beats are
  // centred and every stream is always valid and ready, so the seed draws
  // only data and the figures hold at every seed.
  localparam longint RATE_MODEL_SPAN       = 7109;
  localparam longint RATE_MODEL_OFFSET_SUM = 14299833;

  // The frame of the rate run, started once the configuration is committed
  // and the prior raster is loaded, with the tile and the offset beats
  // offered from one cycle, so that no frame-start wait enters its timing.
  // The specification fixes every choice of the scheduler and the fill
  // router (section 5.4), so its fused beats must leave on the cycles that
  // the cycle model gives for the same stimulus. This judges the design's
  // own schedule; the required rate is judged by the run test=rate.
  task automatic test_rate_model();
    frame_plan plan;
    pose_t     pose;
    int        cells;
    longint    span;
    longint    offset_sum;
    cells = 4000;
    rate_frame(cells, plan, pose);

    host_frame(plan);
    repeat (8) @(posedge ring_clk);
    while (map_tready) @(posedge clk);
    model_pose  = pose;
    model_frame = 1;
    for (int word = 0; word < plan.groups * GROUP_WORDS; word++) feat_queue.push_back({word == 0, random_feature_word()});
    foreach (plan.beats[index]) offs_queue.push_back(plan.beats[index]);
    wait_idle();
    model_frame = 0;
    if (fused_cycles.size() != cells) begin
      fail($sformatf("%0d fused beats for %0d cells", fused_cycles.size(), cells));
      return;
    end

    span       = fused_cycles[cells - 1] - fused_cycles[0];
    offset_sum = 0;
    for (int index = 0; index < cells; index++) offset_sum += fused_cycles[index] - fused_cycles[0];
    $display("FIGURE model_frame_span %0d", span);
    $display("FIGURE model_frame_offset_sum %0d", offset_sum);
    if (span != RATE_MODEL_SPAN || offset_sum != RATE_MODEL_OFFSET_SUM)
      fail($sformatf("fused beats span %0d cycles and sum %0d, the cycle model gives %0d and %0d",
                     span, offset_sum, RATE_MODEL_SPAN, RATE_MODEL_OFFSET_SUM));
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin : main
    real timeout_us;
    if (!$value$plusargs("test=%s", test_name)) test_name = "rate";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    if (!$value$plusargs("verbose=%d", verbose)) verbose = 0;
    void'($urandom(seed));
    for (int stream = 0; stream < 6; stream++) stream_state[stream] = 32'h9E3779B9 * (seed + 1) + 32'h7F4A7C15 * (stream + 1);

    clock_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clock_low_ns  = period_ns - clock_high_ns;
    model = new();

    // Inputs and bench state before any clock
    rst_n         = 0;
    ring_rst_n    = 0;
    offs_tvalid   = 0;
    offs_tdata    = '0;
    feat_tvalid   = 0;
    feat_tdata    = '0;
    feat_tuser    = 0;
    map_tvalid    = 0;
    map_tdata     = '0;
    fused_tready  = 0;
    ring_in_valid = 0;
    ring_in_data  = '0;
    scan_clk0     = 0;
    scan_clk1     = 0;
    scan_clk2     = 0;
    scan_clk3     = 0;
    scan_clk4     = 0;
    scan_en       = 0;
    test_mode     = 0;
    scan_in       = '0;

    errors              = 0;
    cycle               = 0;
    ring_cycle          = 0;
    clk_rise_time       = 0;
    ring_rise_time      = 0;
    checks_on           = 0;
    ring_checks_on      = 0;
    core_drive_enable   = 0;
    feat_hold_tuser     = 0;
    model_frame         = 0;
    ring_next_tag       = 0;
    feat_accepted       = 0;
    map_accepted        = 0;
    fused_received      = 0;
    frames_seen         = 0;
    last_fused_cycle    = 0;
    fused_held          = 0;
    fused_held_value    = '0;
    offs_valid_percent  = 100;
    feat_valid_percent  = 100;
    map_valid_percent   = 100;
    fused_ready_percent = 100;
    for (int node = 0; node < NODES; node++) begin
      busy_known[node] = 0;
      for (int address = 0; address < 64; address++) shadow[node][address] = '0;
    end

    // Watchdog
    timeout_us = 60;
    fork
      begin
        #(timeout_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, timeout_us));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // Both resets together at their minimum lengths. Outputs are judged from
    // the fourth edge on, once the synchronizers have passed the reset on.
    clocks_running = 1;
    fork
      begin
        repeat (4) @(posedge clk);
        checks_on = 1;
      end
      begin
        #(6 * RING_PERIOD_NS);
        ring_rst_n = 1;
        @(posedge ring_clk);
        ring_checks_on = 1;
      end
    join_none
    #(16 * period_ns);
    rst_n = 1;
    repeat (2) @(posedge clk);
    in_reset = 0;
    core_drive_enable = 1;
    wait (ring_checks_on);
    repeat (6) @(posedge ring_clk);

    note($sformatf("test %s, seed %0d, period %0.3f ns, %0d lanes", test_name, seed, period_ns, bgs_pkg::LANES));
    case (test_name)
      "rate":       test_rate();
      "rate_model": test_rate_model();
      default: fail({"unknown test ", test_name});
    endcase
    ring_drain();
    repeat (20) @(posedge clk);

    $display("%0d cells checked, %0d flagged, %0d frames, %0d feature and %0d map words, %0d cycles",
             model.cells, model.flagged, model.frames, feat_accepted, map_accepted, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
