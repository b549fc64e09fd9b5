// =============================================================================
// bgs_tb_directed.sv : directed runs on shared reads, fills, resets and commits
// =============================================================================

module bgs_tb_directed;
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
  logic [4:0]    scan_clk;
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
    .scan_clk0      (scan_clk[0]),
    .scan_clk1      (scan_clk[1]),
    .scan_clk2      (scan_clk[2]),
    .scan_clk3      (scan_clk[3]),
    .scan_clk4      (scan_clk[4]),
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
  int           first_trial;
  real          period_ns;
  real          ring_period_ns;
  real          ring_offset_ns;
  real          ring_stretch_ns;
  int           errors;
  bgs_reference model;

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

  // One generator a stream, so that process order on an edge cannot change
  // the stimulus
  localparam int STREAM_FEAT = 0;
  localparam int STREAM_MAP  = 1;
  localparam int STREAM_IDLE = 2;
  localparam int STREAM_BEAT = 3;

  int unsigned stream_state[4];

  function automatic int unsigned draw(int stream);
    int unsigned state;
    state = stream_state[stream];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    stream_state[stream] = state;
    return state;
  endfunction

  function automatic int q12(real value);
    return int'(value * 4096.0);
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================

  bit      clocks_running;
  longint  cycle;
  longint  ring_cycle;

  initial begin : core_clock
    real high_ns;
    clk = 0;
    wait (clocks_running);
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      cycle++;
      clk = 1;
      #(high_ns);
      clk = 0;
    end
  end

  initial begin : register_ring_clock
    real stretch_ns;
    ring_clk = 0;
    wait (clocks_running);
    #(ring_offset_ns);
    forever begin
      ring_cycle++;
      ring_clk = 1;
      #(ring_period_ns / 2);
      ring_clk        = 0;
      stretch_ns      = ring_stretch_ns;
      ring_stretch_ns = 0.0;
      #(ring_period_ns / 2 + stretch_ns);
      ring_offset_ns += stretch_ns;
    end
  end

  // ===========================================================================
  // Streams
  // ===========================================================================

  // Offset and feature beats wait in queues. Every stream is offered in
  // every cycle that it has a beat, and fused beats are always taken.
  bit [63:0]  offs_queue[$];
  bit [128:0] feat_queue[$];
  bit         drive_enable;
  bit         feat_hold_tuser;
  bit         fused_hold;

  // The map stream can pause two words short of a raster's end and offer
  // them so that the last is accepted at a chosen edge. Paused one word
  // short, the block's map_tready would be high in every other cycle only.
  int         map_hold_count;
  longint     map_release_cycle;
  realtime    map_release_time;

  longint     offs_accepted;
  longint     feat_accepted;
  longint     fused_received;
  longint     last_fused_cycle;
  longint     fused_cycles[$];
  bit         fused_expected;

  always @(posedge clk) begin : offset_driver
    if (offs_tvalid && offs_tready) begin
      model.add_beat(offs_tdata);
      offs_accepted++;
      fused_expected = 1;
    end
    if (!drive_enable) begin
      offs_tvalid <= 0;
    end else if (!offs_tvalid || offs_tready) begin
      if (offs_queue.size() > 0) begin
        offs_tvalid <= 1;
        offs_tdata  <= offs_queue.pop_front();
      end else begin
        offs_tvalid <= 0;
      end
    end
  end

  always @(posedge clk) begin : feature_driver
    if (feat_tvalid && feat_tready) begin
      model.add_feature(feat_tdata, feat_tuser);
      feat_accepted++;
    end
    if (!drive_enable) begin
      feat_tvalid <= 0;
    end else if (!feat_tvalid || feat_tready) begin
      if (feat_queue.size() > 0 && !(feat_hold_tuser && feat_queue[0][128])) begin
        bit [128:0] word;
        word = feat_queue.pop_front();
        feat_tvalid <= 1;
        feat_tdata  <= word[127:0];
        feat_tuser  <= word[128];
      end else begin
        feat_tvalid <= 0;
        feat_tdata  <= {draw(STREAM_IDLE), draw(STREAM_IDLE), draw(STREAM_IDLE), draw(STREAM_IDLE)};
        feat_tuser  <= 1'(draw(STREAM_IDLE));
      end
    end
  end

  always @(posedge clk) begin : map_driver
    if (map_tvalid && map_tready) begin
      model.add_map(map_tdata);
      if (model.map_words.size() == map_hold_count + 2) map_release_time = $realtime;
    end
    if (!drive_enable) begin
      map_tvalid <= 0;
    end else if (!map_tvalid || map_tready) begin
      if (model.map_words.size() == map_hold_count && cycle + 2 < map_release_cycle) begin
        map_tvalid <= 0;
      end else begin
        map_tvalid <= 1;
        map_tdata  <= draw(STREAM_MAP);
      end
    end
  end

  function automatic bit [127:0] feature_word();
    return {draw(STREAM_FEAT), draw(STREAM_FEAT), draw(STREAM_FEAT), draw(STREAM_FEAT)};
  endfunction

  // ===========================================================================
  // Fused output
  // ===========================================================================

  bit checks_on;

  always @(posedge clk) begin : fused_sink
    if (checks_on && fused_tvalid && fused_tready) begin
      string message;
      fused_received++;
      last_fused_cycle = cycle;
      fused_cycles.push_back(cycle);
      if (!fused_expected) fail("fused beat with no offset beat accepted since the core reset");
      else if (!model.check(fused_tdata, fused_tuser, message)) fail(message);
    end
    fused_tready <= checks_on && !fused_hold;
  end

  // ===========================================================================
  // Register ring
  // ===========================================================================

  // Every valid frame leaves the ring once, in order, so responses are
  // matched to requests by position.
  bit [31:0]  ring_queue[$];
  int         ring_sent;
  int         ring_returned;
  bit [31:0]  ring_returns[int];
  int         ring_epoch;
  bit         ring_resetting;

  always @(posedge ring_clk) begin : ring_driver
    if (ring_queue.size() > 0) begin
      ring_in_valid <= 1;
      ring_in_data  <= ring_queue.pop_front();
      ring_sent++;
    end else begin
      ring_in_valid <= 0;
      ring_in_data  <= '0;
    end
  end

  always @(posedge ring_clk) begin : ring_monitor
    if (ring_out_valid) begin
      ring_returns[ring_returned] = ring_out_data;
      ring_returned++;
    end
  end

  // A ring reset ends the wait, since it loses the frames in the ring
  task automatic ring_drain();
    int epoch;
    epoch = ring_epoch;
    for (int wait_cycles = 0; (ring_queue.size() > 0 || ring_returned < ring_sent) && ring_epoch == epoch; wait_cycles++) begin
      if (wait_cycles > 200) begin
        fail($sformatf("ring frames lost: %0d sent, %0d returned", ring_sent, ring_returned));
        ring_returned = ring_sent;
        return;
      end
      @(posedge ring_clk);
    end
  endtask

  task automatic ring_write(int hop, int address, bit [15:0] data);
    ring_queue.push_back({2'd1, 3'(hop), 3'd0, 8'(address), data});
  endtask

  // A read lost to a ring reset counts as busy
  task automatic node_busy(int node, output bit busy);
    int position;
    int epoch;
    while (ring_resetting) @(posedge ring_clk);
    epoch = ring_epoch;
    ring_drain();
    position = ring_sent;
    ring_queue.push_back({2'd2, 3'(node), 3'd0, 8'd0, 16'd0});
    ring_drain();
    busy = ring_epoch != epoch || ring_returns[position][0];
  endtask

  task automatic wait_node_idle(int node);
    bit busy;
    busy = 1;
    for (int poll = 0; poll < 100 && busy; poll++) begin
      node_busy(node, busy);
      if (busy) repeat (4) @(posedge ring_clk);
    end
    if (busy) fail($sformatf("node %0d still busy before a frame", node));
  endtask

  task automatic write_image(int hop, int node, image_t image);
    for (int address = 1; address < 64; address++) begin
      if (register_mask(node, address) != 0) ring_write(hop, address, image[address]);
    end
  endtask

  // One commit image a node is queued in the model at most, and a request
  // that a running frame start leaves pending is queued once that frame has
  // been checked.
  function automatic void model_commit(frame_plan plan);
    for (int node = 0; node < NODES; node++) begin
      if (model.commits_waiting(node) > 0) fail($sformatf("node %0d already has a commit image queued in the model", node));
    end
    model.add_commit(0, plan.top, 0);
    for (int node = 1; node < NODES; node++) model.add_commit(node, plan.slices[0], 0);
  endfunction

  // Every node's image, then one broadcast commit request. The model queues
  // the images before the request leaves, since a waiting frame start can
  // commit as soon as the request arrives.
  task automatic host_frame(frame_plan plan);
    for (int node = 0; node < NODES; node++) wait_node_idle(node);
    write_image(0, 0, plan.top);
    write_image(7, 1, plan.slices[0]);
    ring_drain();
    model_commit(plan);
    ring_write(7, 'h00, 16'h0001);
    ring_drain();
  endtask

  task automatic wait_top_commit();
    bit busy;
    for (int poll = 0; poll < 1000; poll++) begin
      node_busy(0, busy);
      if (!busy) return;
    end
    fail("the top node never committed the frame's configuration");
  endtask

  // ===========================================================================
  // Frames
  // ===========================================================================

  // The frame that the cycle model replays, for the stimulus writer
  bit    model_frame;
  pose_t model_pose;

  task automatic wait_idle(int limit);
    longint start;
    start = cycle;
    while (offs_queue.size() > 0 || offs_tvalid || model.beats.size() > 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%0d offset beats still without a fused beat after %0d cycles", model.beats.size(), limit));
        return;
      end
    end
  endtask

  // One frame with its configuration, tile and offset beats. After a core
  // reset the tile is held until the top has committed, since the frame
  // start resets it.
  task automatic run_frame(frame_plan plan, bit hold_tile);
    host_frame(plan);
    feat_hold_tuser = hold_tile;
    for (int word = 0; word < plan.groups * GROUP_WORDS; word++) feat_queue.push_back({word == 0, feature_word()});
    foreach (plan.beats[index]) offs_queue.push_back(plan.beats[index]);
    if (hold_tile) begin
      wait_top_commit();
      feat_hold_tuser = 0;
    end
  endtask

  // A still pose at the origin, so that every cell samples the same point
  // and its offsets alone place its taps. Every slice takes one image.
  function automatic frame_plan still_plan();
    frame_plan plan;
    pose_t     pose;
    pose             = '0;
    pose.prior_step  = 16;
    plan             = new();
    plan.top         = encode_top(pose);
    plan.slices[0]   = random_slice_image();
    return plan;
  endfunction

  // Offsets in whole pixels, so that every fraction is zero and only tap 0
  // of a weighted level requests its bank
  function automatic bit [63:0] pixel_beat(int offset_x[3], int offset_y[3], int level_weight[3]);
    bit [63:0] beat;
    beat = '0;
    for (int level = 0; level < 3; level++) begin
      int x;
      int y;
      x = 16 * offset_x[level];
      y = 16 * offset_y[level];
      beat[16*level +: 8]     = x[7:0];
      beat[16*level + 8 +: 8] = y[7:0];
      beat[48 + 4*level +: 4] = 4'(level_weight[level]);
    end
    return beat;
  endfunction

  // ===========================================================================
  // Core reset
  // ===========================================================================

  // Asserted at a fraction of a clk period for the minimum length. Beats
  // accepted before it are dropped from the model when it ends, and from
  // then until the next offset beat is accepted no fused beat may leave.
  task automatic core_reset(real fraction);
    @(posedge clk);
    #(fraction * period_ns);
    rst_n = 0;
    @(posedge clk);
    drive_enable = 0;
    offs_queue.delete();
    feat_queue.delete();
    #(16 * period_ns - (1.0 - fraction) * period_ns);
    rst_n = 1;
    model.reset();
    fused_expected = 0;
  endtask

  // ===========================================================================
  // Ring reset
  // ===========================================================================

  // Held for six ring cycles and released the given time after the next
  // ring_clk edge, so for 6 to 8 cycles and off the clock grid. Frames in the
  // ring are lost, and the host sends again from the fourth ring cycle after
  // the release.
  task automatic ring_reset(real release_ns);
    ring_rst_n     = 0;
    ring_resetting = 1;
    ring_epoch++;
    ring_queue.delete();
    #(6 * ring_period_ns);
    @(posedge ring_clk);
    #(release_ns);
    ring_rst_n = 1;
    repeat (3) @(posedge ring_clk);
    ring_returned  = ring_sent;
    ring_resetting = 0;
  endtask

  // First rising edge of ring_clk after a time
  function automatic realtime ring_edge_after(realtime time_ns);
    return ring_offset_ns + ring_period_ns * ($floor((time_ns - ring_offset_ns) / ring_period_ns) + 1);
  endfunction

  // ===========================================================================
  // Runs
  // ===========================================================================

  // The lanes bind at 48/LANES cycles a cell and the banks at 1.5
  localparam real LANE_CYCLES     = 48.0 / bgs_pkg::LANES;
  localparam real REQUIRED_CYCLES = LANE_CYCLES > 1.5 ? LANE_CYCLES : 1.5;

  // Cells that read the same words of one bank share each read while a lane
  // group is free (interface specification, section 5.4). Every reader takes
  // one word of each level on bank 5, the same three words, so a pair of
  // readers needs three reads and the banks allow the required rate. A
  // blocker first holds bank 5 for three cycles on other words, so that the
  // first two readers are both in the window when their reads start. The
  // pairs then fall on every pair of adjacent window slots in turn.
  task automatic test_shared_pairs();
    frame_plan plan;
    int        cells;
    longint    first;
    longint    last;
    real       cycles_per_cell;
    cells = 400;
    plan  = still_plan();
    plan.beats.push_back(pixel_beat('{5, 5, 5}, '{2, 2, 2}, '{15, 15, 15}));
    for (int index = 0; index < cells; index++) plan.beats.push_back(pixel_beat('{1, 1, 1}, '{2, 2, 2}, '{15, 15, 15}));
    plan.plan_window(0, 0, 1);
    run_frame(plan, 1);
    wait_idle(20000);
    if (fused_cycles.size() != cells + 1) begin
      fail($sformatf("%0d fused beats for %0d cells", fused_cycles.size(), cells + 1));
      return;
    end

    // Steady state, without the first and last readers
    first           = fused_cycles[16];
    last            = fused_cycles[cells - 16];
    cycles_per_cell = real'(last - first) / real'(cells - 32);
    $display("FIGURE shared_cycles_per_cell %0.3f", cycles_per_cell);
    if (real'(last - first) > REQUIRED_CYCLES * (cells - 32))
      fail($sformatf("%0d cycles for %0d readers is %0.3f cycles a cell, above the required %0.3f",
                     last - first, cells - 32, cycles_per_cell, REQUIRED_CYCLES));
  endtask

  // One frame repeated from an idle block. The specification states every
  // choice of the scheduler and the fill router from the ages of cells and
  // words (sections 5.2 to 5.4), never from window slots, fill places or how
  // long the block has been idle, and each repeat's frame start resets the
  // tile. Every repeat must then take the same number of cycles from its
  // first offset beat to its last fused beat. The first frame after the core
  // reset keeps the tile streamed after the reset, so it is not compared.
  // With 601 cells the head moves to another window slot in each repeat, and
  // the idle spell before each repeat is five cycles longer than the last.
  task automatic test_repeat_frames();
    frame_plan  plan;
    pose_t      pose;
    real        angle;
    int         cells;
    bit [128:0] tile[$];
    longint     durations[$];
    cells            = 601;
    angle            = 0.02;
    pose.origin_x    = q12(4.5);
    pose.origin_y    = q12(1.75);
    pose.column_x    = q12($cos(angle));
    pose.column_y    = q12($sin(angle));
    pose.row_x       = q12(-$sin(angle));
    pose.row_y       = q12($cos(angle));
    pose.line_length = 26;
    pose.prior_step  = 16;
    plan = new();
    plan.top       = encode_top(pose);
    plan.slices[0] = random_slice_image();
    for (int index = 0; index < cells; index++) plan.beats.push_back(random_beat(20, 16, 10, 0));
    plan.plan_window(0, 2);
    for (int word = 0; word < plan.groups * GROUP_WORDS; word++) tile.push_back({word == 0, feature_word()});

    for (int repeat_index = 0; repeat_index < 5; repeat_index++) begin
      longint start;
      host_frame(plan);
      repeat (8) @(posedge ring_clk);
      repeat (5 * repeat_index) @(posedge clk);
      start = cycle;
      foreach (tile[word]) feat_queue.push_back(tile[word]);
      foreach (plan.beats[index]) offs_queue.push_back(plan.beats[index]);
      wait_idle(20000);
      durations.push_back(last_fused_cycle - start);
      note($sformatf("repeat %0d took %0d cycles", repeat_index, last_fused_cycle - start));
    end

    $display("FIGURE repeat_cycles %0d", durations[1]);
    for (int repeat_index = 2; repeat_index < durations.size(); repeat_index++) begin
      if (durations[repeat_index] != durations[1])
        fail($sformatf("repeat %0d of the frame took %0d cycles, repeat 1 took %0d",
                       repeat_index, durations[repeat_index], durations[1]));
    end
  endtask

  // Core resets while cells retire. A cell whose retire is still on its way
  // through the slices when the reset arrives is dropped with its offset
  // beat (section 7.1), so from the end of the reset until the next offset
  // beat is accepted no fused beat may leave. The cells retire in two of
  // every three cycles, and each reset comes one cycle later in that pattern
  // than the one before. A frame of random cells follows the last reset.
  task automatic test_retire_reset();
    for (int trial = 0; trial < 4; trial++) begin
      frame_plan plan;
      longint    start;
      plan = still_plan();
      for (int index = 0; index < 300; index++) plan.beats.push_back(pixel_beat('{index % 8, 0, 0}, '{index / 8 % 4, 0, 0}, '{15, 0, 0}));
      plan.plan_window(0, 0, 1);
      run_frame(plan, 1);
      start = fused_received;
      while (fused_received < start + 100 + trial) @(posedge clk);
      core_reset(0.2 * trial + 0.1);
      repeat (2) @(posedge clk);
      drive_enable = 1;
    end
    begin
      frame_plan plan;
      plan = still_plan();
      for (int index = 0; index < 40; index++) plan.beats.push_back(random_beat(24, 16, 8, 0));
      plan.plan_window(0, 1);
      run_frame(plan, 1);
      wait_idle(20000);
    end
  endtask

  // Offsets of the workload's spread with no zero weight, drawn from the
  // bench's own stream. The simulator's $urandom gives other values in other
  // builds (a coverage build among them), which would change the frame.
  function automatic bit [63:0] drawn_beat();
    bit [63:0] beat;
    int        spread[3];
    spread = '{20, 16, 10};
    beat   = '0;
    for (int level = 0; level < 3; level++) begin
      int offset_x;
      int offset_y;
      offset_x = int'(draw(STREAM_BEAT) % (2 * spread[level] + 1)) - spread[level];
      offset_y = int'(draw(STREAM_BEAT) % (2 * spread[level] + 1)) - spread[level];
      beat[16*level +: 8]     = offset_x[7:0];
      beat[16*level + 8 +: 8] = offset_y[7:0];
      beat[48 + 4*level +: 4] = 4'(1 + draw(STREAM_BEAT) % 15);
    end
    return beat;
  endfunction

  // Spacing of model_frame's fused beats at seeds 1 to 3, from the cycle
  // model. The bench built with tb/stimulus_writer.sv and run with
  // +test=model_frame +seed=N +stimulus_dir=DIR writes the stimulus that
  //   python3 model/rate_model.py DIR --fused
  // replays. The span runs from the first fused beat to the last, and the
  // sum adds every beat's cycles after the first.
  localparam int     MODEL_SEEDS                   = 3;
  localparam longint MODEL_SPAN[MODEL_SEEDS]       = '{1189, 1179, 1189};
  localparam longint MODEL_OFFSET_SUM[MODEL_SEEDS] = '{403659, 399345, 409534};

  // A frame of the workload's kind from an idle block whose configuration is
  // committed and whose prior raster is loaded, with the tile and the offset
  // beats offered from one cycle, so that no frame-start wait enters its
  // timing. The specification fixes every choice of the scheduler and the
  // fill router (section 5.4), so its fused beats must leave on the cycles
  // that the cycle model gives for the same stimulus.
  task automatic test_model_frame();
    frame_plan plan;
    pose_t     pose;
    real       angle;
    int        cells;
    longint    span;
    longint    offset_sum;
    cells            = 601;
    angle            = 0.02;
    pose.origin_x    = q12(4.5);
    pose.origin_y    = q12(1.75);
    pose.column_x    = q12($cos(angle));
    pose.column_y    = q12($sin(angle));
    pose.row_x       = q12(-$sin(angle));
    pose.row_y       = q12($cos(angle));
    pose.line_length = 26;
    pose.prior_step  = 16;
    plan = new();
    plan.top       = encode_top(pose);
    plan.slices[0] = random_slice_image();
    for (int index = 0; index < cells; index++) plan.beats.push_back(drawn_beat());
    plan.plan_window(0, 2);

    host_frame(plan);
    repeat (8) @(posedge ring_clk);
    while (map_tready) @(posedge clk);
    model_pose  = pose;
    model_frame = 1;
    for (int word = 0; word < plan.groups * GROUP_WORDS; word++) feat_queue.push_back({word == 0, feature_word()});
    foreach (plan.beats[index]) offs_queue.push_back(plan.beats[index]);
    wait_idle(20000);
    model_frame = 0;
    if (fused_cycles.size() != cells) begin
      fail($sformatf("%0d fused beats for %0d cells", fused_cycles.size(), cells));
      return;
    end

    // Spacing against the cycle model
    span       = fused_cycles[cells - 1] - fused_cycles[0];
    offset_sum = 0;
    for (int index = 0; index < cells; index++) offset_sum += fused_cycles[index] - fused_cycles[0];
    $display("FIGURE model_frame_span %0d", span);
    $display("FIGURE model_frame_offset_sum %0d", offset_sum);
    if (seed < 1 || seed > MODEL_SEEDS)
      fail($sformatf("no model spacing for seed %0d, only for seeds 1 to %0d", seed, MODEL_SEEDS));
    else if (span != MODEL_SPAN[seed - 1] || offset_sum != MODEL_OFFSET_SUM[seed - 1])
      fail($sformatf("fused beats span %0d cycles and sum %0d, the cycle model gives %0d and %0d",
                     span, offset_sum, MODEL_SPAN[seed - 1], MODEL_OFFSET_SUM[seed - 1]));
  endtask

  // ===========================================================================
  // Ring reset across a configuration commit
  // ===========================================================================

  // Frames of the commit runs: a still pose at the origin whose weighted
  // taps lie in row group 0, the first cell with every offset 0 and every
  // level weight 15. Each configuration has its own prior step and slice
  // image, so that a cell on another configuration shows in its fused beat.
  int config_count;

  function automatic frame_plan commit_plan();
    frame_plan plan;
    plan = still_plan();
    config_count++;
    plan.top['h0A] = 16'(8 + 8 * (config_count % 7));
    plan.beats.push_back(pixel_beat('{0, 0, 0}, '{0, 0, 0}, '{15, 15, 15}));
    for (int index = 1; index < 12; index++)
      plan.beats.push_back(pixel_beat('{index % 8, 3 * index % 8, 5 * index % 8}, '{index % 4, index % 2, 0}, '{15, 15, 15}));
    plan.plan_window(0, 0, 1);
    return plan;
  endfunction

  function automatic void queue_tile(frame_plan plan);
    for (int word = 0; word < plan.groups * GROUP_WORDS; word++) feat_queue.push_back({word == 0, feature_word()});
  endfunction

  function automatic void withdraw_commits();
    for (int node = 0; node < NODES; node++) begin
      if (model.commits_waiting(node) > 0) begin
        void'(model.commit_images[node].pop_front());
        void'(model.commit_flexible[node].pop_front());
      end
    end
  endfunction

  // Trial timing: E is the edge at which the last word of frame B's raster
  // is accepted
  realtime commit_edge_time;
  realtime reset_fall_time;
  realtime top_idle_time;

  // Sweep figures: the clk cycles from E in which a reset's first ring_clk
  // edge fell, and the span of those edges for each outcome
  int      reach_covered[int];
  int      waited_count;
  int      committed_count;
  int      early_count;
  int      late_count;
  realtime waited_latest;
  realtime committed_earliest;

  task automatic poll_top();
    int epoch;
    bit busy;
    epoch = ring_epoch;
    busy  = 1;
    while (busy && ring_epoch == epoch) begin
      node_busy(0, busy);
      if (!busy) top_idle_time = $realtime;
    end
  endtask

  // Frame B waits in the walker behind the frame before, with its
  // configuration requested at all five nodes and the last word of its
  // raster held back. That word is then accepted at the clk edge E, from
  // which the top commits, and the ring reset falls at E + delay. E is
  // chosen so that the first ring_clk edge after the fall comes 4 to 6 ns
  // later, in clk cycle floor((delay + 5 ns) / period) from E, so that a
  // sweep of the delay in steps below one period puts that edge in every
  // clk cycle. The host polls the top until it reads idle or the reset
  // falls.
  task automatic reset_across_commit(frame_plan plan, real delay_ns, real release_ns, bit with_core_reset);
    realtime start;
    realtime target_edge;
    int      reach_cycle;
    int      lead;
    map_hold_count    = model.map_words.size() + RASTER_WORDS - 2;
    map_release_cycle = cycle + 1000000;
    foreach (plan.beats[index]) offs_queue.push_back(plan.beats[index]);
    host_frame(plan);
    while (model.map_words.size() < map_hold_count) @(posedge clk);
    repeat (4) @(posedge ring_clk);

    @(posedge clk);
    start             = $realtime;
    reach_cycle       = int'($floor((delay_ns + ring_period_ns / 2) / period_ns));
    target_edge       = ring_edge_after(start + (110 + reach_cycle) * period_ns);
    lead              = int'($floor((target_edge - start) / period_ns)) - reach_cycle;
    map_release_cycle = cycle + lead;
    map_release_time  = 0;
    commit_edge_time  = start + lead * period_ns;
    reset_fall_time   = commit_edge_time + delay_ns;
    top_idle_time     = -1;
    fork
      poll_top();
      begin
        #(reset_fall_time - $realtime);
        if (with_core_reset) begin
          fork
            ring_reset(release_ns);
            core_reset(0.3);
          join
        end else begin
          ring_reset(release_ns);
        end
      end
    join
    while ($realtime < commit_edge_time + period_ns / 2) @(posedge clk);
    map_hold_count = -1;
    if (!with_core_reset && (map_release_time < commit_edge_time - 0.01 || map_release_time > commit_edge_time + 0.01))
      fail($sformatf("the last map word of the raster was accepted at %0.3f ns, not at %0.3f ns", map_release_time, commit_edge_time));
  endtask

  function automatic string from_edge(realtime offset);
    return $sformatf("E%s%0.3f ns", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
  endfunction

  // A reset is early when the top's request, cleared by the sixth ring_clk
  // edge after the fall and counted for seven clk cycles more, is gone in
  // the cycle after E, the first in which the raster is loaded. It is late
  // when the top read idle before it fell.
  function automatic void judge_trial(int trial, bit committed);
    realtime first_edge;
    realtime reach;
    bit      early;
    bit      late;
    string   outcome;
    first_edge = ring_edge_after(reset_fall_time);
    reach      = first_edge - commit_edge_time;
    early      = first_edge + 5 * ring_period_ns + 6 * period_ns < commit_edge_time;
    late       = top_idle_time >= 0 && top_idle_time < reset_fall_time;
    reach_covered[int'($floor(reach / period_ns))]++;
    early_count += int'(early);
    late_count  += int'(late);

    outcome = "waited";
    if (committed) outcome = "started on B";
    if (late) outcome = {outcome, ", the top read idle at ", from_edge(top_idle_time - commit_edge_time)};
    note($sformatf("trial %0d: reset at %s, first ring_clk edge at %s, frame B %s",
                   trial, from_edge(reset_fall_time - commit_edge_time), from_edge(reach), outcome));
    if (committed) begin
      committed_count++;
      if (reach < committed_earliest) committed_earliest = reach;
      if (early) fail($sformatf("trial %0d: the reset fell at %s, before the commit, but frame B started without new requests",
                                trial, from_edge(reset_fall_time - commit_edge_time)));
    end else begin
      waited_count++;
      if (reach > waited_latest) waited_latest = reach;
      if (late) fail($sformatf("trial %0d: the top read idle at %s, before the reset at %s, but frame B waited",
                               trial, from_edge(top_idle_time - commit_edge_time), from_edge(reset_fall_time - commit_edge_time)));
    end
  endfunction

  // Every clk cycle that the fine steps span must hold a reset's first
  // ring_clk edge, and the outcome must follow from when the reset arrived
  function automatic void sweep_summary(string run, real lowest_ns, real highest_ns, bit both_outcomes);
    int first_cycle;
    int last_cycle;
    int missing;
    first_cycle = int'($floor((lowest_ns + ring_period_ns / 2) / period_ns));
    last_cycle  = int'($floor((highest_ns + ring_period_ns / 2) / period_ns));
    missing     = 0;
    for (int reach = first_cycle; reach <= last_cycle; reach++) begin
      if (!reach_covered.exists(reach)) begin
        if (missing == 0) fail($sformatf("%s: no reset had its first ring_clk edge in clk cycle %0d from E", run, reach));
        missing++;
      end
    end
    $display("%s: %0d trials, frame B started on B in %0d and waited for new requests in %0d; %0d trials before the commit, %0d after the top read idle",
             run, waited_count + committed_count, committed_count, waited_count, early_count, late_count);
    $display("%s: a reset's first ring_clk edge fell in %0d of the %0d clk cycles from %0d to %0d after E",
             run, last_cycle - first_cycle + 1 - missing, last_cycle - first_cycle + 1, first_cycle, last_cycle);
    if (waited_count > 0) $display("%s: frame B waited with the first ring_clk edge up to %s", run, from_edge(waited_latest));
    if (committed_count > 0) $display("%s: frame B started on B with the first ring_clk edge from %s", run, from_edge(committed_earliest));
    if (waited_count > 0 && committed_count > 0 && waited_latest > committed_earliest)
      fail($sformatf("%s: frame B waited with the first ring_clk edge at %s and started with it at %s",
                     run, from_edge(waited_latest), from_edge(committed_earliest)));
    if (both_outcomes && (waited_count == 0 || committed_count == 0 || early_count == 0 || late_count == 0))
      fail($sformatf("%s: the sweep did not reach from before the commit to after the top read idle", run));
  endfunction

  // Case (a): the host sends nothing after the reset, and the tile follows.
  // A frame B that waited must not start within 600 cycles of it, and then
  // takes the configuration that the host requests on every node once each
  // reads idle.
  task automatic commit_then_tile(frame_plan plan, frame_plan again, output bit committed);
    longint received;
    received = fused_received;
    queue_tile(plan);
    repeat (600) @(posedge clk);
    committed = fused_received > received;
    if (!committed) begin
      withdraw_commits();
      host_frame(again);
    end
    wait_idle(20000);
  endtask

  // Case (b): the host requests again from u_slice0 on, with configuration
  // B2, and the tile follows four ring cycles after u_slice0's request. The
  // top and u_slice1 to u_slice3 follow, the slices by one broadcast that
  // the busy u_slice0 ignores. Fused beats are held until the host has read
  // the top: busy means that frame B started on B and B2 waits for the next
  // frame start, idle that frame B took B2.
  task automatic commit_then_rerequest(frame_plan plan, frame_plan again, output bit committed);
    fused_hold = 1;
    wait_node_idle(1);
    write_image(1, 1, again.slices[0]);
    ring_write(1, 'h00, 16'h0001);
    while (ring_queue.size() > 0) @(posedge ring_clk);
    repeat (4) @(posedge ring_clk);
    queue_tile(plan);

    wait_node_idle(0);
    for (int node = 2; node < NODES; node++) wait_node_idle(node);
    write_image(0, 0, again.top);
    write_image(7, 1, again.slices[0]);
    ring_write(0, 'h00, 16'h0001);
    for (int node = 2; node < NODES; node++) ring_write(node, 'h00, 16'h0001);
    ring_drain();
    repeat (20) @(posedge ring_clk);
    node_busy(0, committed);
    if (!committed) begin
      withdraw_commits();
      model_commit(again);
    end
    fused_hold = 0;
    wait_idle(20000);

    // B2 is still requested. With no frame start waiting, a ring reset
    // withdraws it at every node.
    if (committed) ring_reset(2.5);
  endtask

  // Case 1: the reset swept from 92 ns before E to 200 ns after, in steps
  // of 0.9 ns from 55 ns before to 40 ns after, in each of cases (a) and
  // (b); then both resets together at a few points
  task automatic test_ring_reset_commit();
    frame_plan plan;
    real       delays[$];
    real       core_delays[$];
    int        trial;
    plan = commit_plan();
    run_frame(plan, 1);
    wait_idle(20000);

    for (int step = 0; step < 7; step++) delays.push_back(-92.0 + 6.0 * step);
    for (int step = 0; step < 106; step++) delays.push_back(-55.1 + 0.9 * step);
    for (int step = 0; step < 23; step++) delays.push_back(46.0 + 7.0 * step);

    trial = 0;
    for (int variant = 0; variant < 2; variant++) begin
      foreach (delays[index]) begin
        frame_plan again;
        bit        committed;
        if (trial >= first_trial) begin
          plan  = commit_plan();
          again = commit_plan();
          reset_across_commit(plan, delays[index], 1.5 + 1.5 * (trial % 5), 0);
          if (variant == 0) commit_then_tile(plan, again, committed);
          else commit_then_rerequest(plan, again, committed);
          judge_trial(trial, committed);
        end
        trial++;
      end
    end
    sweep_summary("ring_reset_commit", -55.1, 39.4, 1);

    // With a core reset the frame's beats are dropped, and the frame is
    // sent again on a new configuration once every node reads idle
    core_delays = '{-40.0, -10.0, 1.0, 3.0, 6.0, 20.0, 60.0};
    foreach (core_delays[index]) begin
      frame_plan again;
      plan  = commit_plan();
      again = commit_plan();
      reset_across_commit(plan, core_delays[index], 2.5, 1);
      note($sformatf("both resets at %s", from_edge(core_delays[index])));
      repeat (2) @(posedge clk);
      drive_enable = 1;
      again.beats = plan.beats;
      run_frame(again, 1);
      wait_idle(20000);
    end
  endtask

  // Case 3: ring_clk at a quarter of clk, the fastest allowed, where the
  // slices' shadows have the least margin over the last commit that a
  // cleared request can still cause. The first ring_clk edge is swept in
  // thirds of a clk period from 12 ns before E to 4 ns after, between coarse
  // steps that reach both outcomes.
  task automatic test_ring_reset_fast();
    frame_plan plan;
    real       delays[$];
    real       lowest_ns;
    real       highest_ns;
    plan = commit_plan();
    run_frame(plan, 1);
    wait_idle(20000);

    lowest_ns  = -12.0 - ring_period_ns / 2;
    highest_ns = lowest_ns + 50 * period_ns / 3;
    for (int step = 0; step < 4; step++) delays.push_back(-48.0 + 6.0 * step);
    for (int step = 0; step <= 50; step++) delays.push_back(lowest_ns + step * period_ns / 3);
    for (int step = 0; step < 6; step++) delays.push_back(12.0 + 12.0 * step);

    // At exactly four clk periods the ring_clk edges keep one phase to clk,
    // so each trial stretches one ring cycle by a third of a clk period to
    // move them on. A longer ring cycle is within the specification.
    foreach (delays[trial]) begin
      frame_plan again;
      bit        committed;
      ring_stretch_ns = period_ns / 3;
      if (trial >= first_trial) begin
        plan  = commit_plan();
        again = commit_plan();
        reset_across_commit(plan, delays[trial], 1.5 + 0.5 * (trial % 5), 0);
        commit_then_tile(plan, again, committed);
        judge_trial(trial, committed);
      end
    end
    sweep_summary("ring_reset_fast", lowest_ns, highest_ns, 1);
  endtask

  // Case 2: after the reset the host requests B again on every node, each
  // as soon as it reads idle, and B's tile follows. A frame B that started
  // on B before the reset leaves these requests to the next frame start, so
  // the nodes stay busy and frame C takes B. The host writes and requests C
  // once every node reads idle, while C's beats and tile are sent, and a
  // frame D takes C. A frame B that waited takes the new requests itself,
  // and frame C takes C.
  task automatic rerequest_trial(int trial, real delay_ns);
    frame_plan plan;
    frame_plan next;
    frame_plan later;
    bit        committed;
    plan = commit_plan();
    reset_across_commit(plan, delay_ns, 1.5 + 1.5 * (trial % 5), 0);
    for (int node = 0; node < NODES; node++) begin
      wait_node_idle(node);
      write_image(node, node, node == 0 ? plan.top : plan.slices[0]);
      ring_write(node, 'h00, 16'h0001);
    end
    ring_drain();
    queue_tile(plan);
    wait_idle(20000);
    repeat (20) @(posedge ring_clk);
    node_busy(0, committed);
    if (committed) model_commit(plan);
    judge_trial(trial, committed);

    next = commit_plan();
    foreach (next.beats[index]) offs_queue.push_back(next.beats[index]);
    queue_tile(next);
    if (!committed) begin
      host_frame(next);
      wait_idle(20000);
    end else begin
      for (int node = 0; node < NODES; node++) wait_node_idle(node);
      write_image(0, 0, next.top);
      write_image(7, 1, next.slices[0]);
      ring_write(7, 'h00, 16'h0001);
      ring_drain();
      wait_idle(20000);
      model_commit(next);
      later = commit_plan();
      foreach (later.beats[index]) offs_queue.push_back(later.beats[index]);
      queue_tile(later);
      wait_idle(20000);
    end
  endtask

  // Case 2: the reset swept from E to 120 ns after, in steps of 0.9 ns to
  // 40 ns
  task automatic test_ring_reset_rerequest();
    frame_plan plan;
    real       delays[$];
    plan = commit_plan();
    run_frame(plan, 1);
    wait_idle(20000);

    for (int step = 0; step < 46; step++) delays.push_back(0.9 * step);
    for (int step = 0; step < 10; step++) delays.push_back(48.0 + 8.0 * step);
    foreach (delays[trial]) begin
      if (trial >= first_trial) rerequest_trial(trial, delays[trial]);
    end
    sweep_summary("ring_reset_rerequest", 0.0, 40.5, 0);
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin : main
    real timeout_us;
    if (!$value$plusargs("test=%s", test_name)) test_name = "shared_pairs";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    if (!$value$plusargs("verbose=%d", verbose)) verbose = 0;
    if (!$value$plusargs("first_trial=%d", first_trial)) first_trial = 0;
    ring_period_ns  = test_name == "ring_reset_fast" ? 4.0 * period_ns : 10.0;
    ring_offset_ns  = 3.317;
    ring_stretch_ns = 0.0;
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    void'($urandom(seed));
    for (int stream = 0; stream < 4; stream++) stream_state[stream] = 32'h9E3779B9 * (seed + 1) + 32'h7F4A7C15 * (stream + 1);
    model = new();

    rst_n           = 0;
    ring_rst_n      = 0;
    offs_tvalid     = 0;
    offs_tdata      = '0;
    feat_tvalid     = 0;
    feat_tdata      = '0;
    feat_tuser      = 0;
    map_tvalid      = 0;
    map_tdata       = '0;
    fused_tready    = 0;
    ring_in_valid   = 0;
    ring_in_data    = '0;
    scan_clk        = '0;
    scan_en         = 0;
    test_mode       = 0;
    scan_in         = '0;
    errors          = 0;
    model_frame     = 0;
    cycle           = 0;
    ring_cycle      = 0;
    checks_on       = 0;
    drive_enable    = 0;
    feat_hold_tuser = 0;
    fused_expected  = 0;
    ring_sent       = 0;
    ring_returned   = 0;
    ring_epoch      = 0;
    ring_resetting  = 0;
    fused_hold      = 0;
    map_hold_count  = -1;

    map_release_cycle  = 0;
    config_count       = 0;
    waited_count       = 0;
    committed_count    = 0;
    early_count        = 0;
    late_count         = 0;
    waited_latest      = -1.0e9;
    committed_earliest = 1.0e9;

    case (test_name)
      "ring_reset_commit":    timeout_us = 3000;
      "ring_reset_rerequest": timeout_us = 3000;
      "ring_reset_fast":      timeout_us = 1000;
      default:                timeout_us = 40;
    endcase
    fork
      begin
        #(timeout_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, timeout_us));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // Both resets together at their minimum lengths
    clocks_running = 1;
    fork
      begin
        repeat (4) @(posedge clk);
        checks_on = 1;
      end
      begin
        #(6 * ring_period_ns);
        ring_rst_n = 1;
      end
    join_none
    #(16 * period_ns);
    rst_n = 1;
    repeat (2) @(posedge clk);
    drive_enable = 1;
    repeat (10) @(posedge ring_clk);

    note($sformatf("test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns));
    case (test_name)
      "shared_pairs":         test_shared_pairs();
      "repeat_frames":        test_repeat_frames();
      "retire_reset":         test_retire_reset();
      "model_frame":          test_model_frame();
      "ring_reset_commit":    test_ring_reset_commit();
      "ring_reset_rerequest": test_ring_reset_rerequest();
      "ring_reset_fast":      test_ring_reset_fast();
      default:                fail({"unknown test ", test_name});
    endcase
    ring_drain();
    repeat (20) @(posedge clk);

    $display("%0d cells checked, %0d offset, %0d feature words, %0d fused beats, %0d cycles",
             model.cells, offs_accepted, feat_accepted, fused_received, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
