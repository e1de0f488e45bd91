// ============================================================================
// tmu_tb.sv  Self-checking top-level testbench of Suva-TMU
// ============================================================================

// Stimulus helpers are class methods, which Verilator does not inline into
// every caller.
package tmu_stimulus_pkg;

  import tmu_model_pkg::*;

  class tmu_stimulus;

    int unsigned random_state;

    function int unsigned next_random();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function int random_range(int low, int high);
      return low + int'(next_random() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return random_range(0, 99) < percent;
    endfunction

    // Queue items are {valid, eoe, data}, one per cycle and link.
    logic [33:0] link_queue [LAYER_ARRAY][$];

    function bit links_busy();
      for (int layer = 0; layer < LAYERS; layer++)
        if (link_queue[layer].size() > 0) return 1;
      return 0;
    endfunction

    int factor [LAYERS];
    int window_half [LAYERS];
    int deflection_half [LAYERS];
    int pid_levels = 16;
    int electron_level = 12;

    function int level_pid(int level);
      return level * (256 / pid_levels) + 3;
    endfunction

    function int random_pid();
      return level_pid(random_range(0, pid_levels - 1));
    endfunction

    function int random_level(bit electron);
      return electron ? random_range(electron_level, pid_levels - 1) : random_range(0, pid_levels - 1);
    endfunction

    // Word 0 holds a0 to a3, word 1 a4, a5 and the offset
    function logic [31:0] random_coefficients(bit offset_word);
      logic [7:0] factors [4];
      foreach (factors[index]) factors[index] = 8'(random_range(-6, 6));
      if (offset_word) return {16'(random_range(-1500, 1500)), factors[1], factors[0]};
      return {factors[3], factors[2], factors[1], factors[0]};
    endfunction

    logic [31:0] frame [LAYER_ARRAY][$];
    int          events_placed = 0;
    int          close_index [$];

    function logic [31:0] tracklet(int pid, int zrow, int deflection, int position);
      if (position > 4095) position = 4095;
      if (position < -4096) position = -4096;
      if (deflection > 63) deflection = 63;
      if (deflection < -64) deflection = -64;
      return {8'(pid), 4'(zrow), 7'(deflection), 13'(position)};
    endfunction

    function int unproject(int layer, int projected);
      return (projected * 128 + ((projected >= 0) ? factor[layer] - 1 : 0)) / factor[layer];
    endfunction

    function void clear_frame();
      for (int layer = 0; layer < LAYERS; layer++) frame[layer].delete();
    endfunction

    function void sort_frame();
      for (int layer = 0; layer < LAYERS; layer++) begin
        for (int index = 1; index < frame[layer].size(); index++) begin
          logic [31:0] word = frame[layer][index];
          int          place = index;
          while (place > 0 && tracklet_position(frame[layer][place - 1]) > tracklet_position(word)) begin
            frame[layer][place] = frame[layer][place - 1];
            place--;
          end
          frame[layer][place] = word;
        end
      end
    endfunction

    // A track through the layers of layer_mask at projected position target
    function void add_track(int target, int zrow, int deflection, int pid_level, int layer_mask);
      for (int layer = 0; layer < LAYERS; layer++) begin
        int projected = target;
        int bend      = deflection;
        if (!layer_mask[layer]) continue;
        if (layer != REFERENCE_LAYER) begin
          projected += random_range(-window_half[layer] / 2, window_half[layer] / 2);
          bend      += random_range(-deflection_half[layer] / 2, deflection_half[layer] / 2);
        end
        frame[layer].push_back(tracklet(level_pid(pid_level), zrow, bend, unproject(layer, projected)));
      end
    endfunction

    function void add_hit(int layer, int pid, int zrow, int deflection, int position);
      frame[layer].push_back(tracklet(pid, zrow, deflection, position));
    endfunction

    function void add_noise(int layer, int count, int low, int high);
      repeat (count)
        frame[layer].push_back(tracklet(random_pid(), random_range(0, 15), random_range(-40, 40),
                                        random_range(low, high)));
    endfunction

    // Random event with the given tracks and up to `occupancy` tracklets per layer
    function void random_event(int occupancy, int tracks, bit full);
      clear_frame();
      for (int track = 0; track < tracks && track < occupancy; track++)
        add_track(random_range(-3800, 3800), random_range(0, 15), random_range(-20, 20),
                  random_level(chance(30)), chance(70) ? 6'h3F : random_range(0, 63) | 6'h04);
      for (int layer = 0; layer < LAYERS; layer++) begin
        int count = full ? occupancy : random_range(0, occupancy);
        if (count > frame[layer].size()) add_noise(layer, count - frame[layer].size(), -4096, 4095);
      end
      sort_frame();
    endfunction

    function int queue_end();
      int longest = 0;
      for (int layer = 0; layer < LAYERS; layer++)
        if (link_queue[layer].size() > longest) longest = link_queue[layer].size();
      return longest;
    endfunction

    function void pad_link(int layer, int length);
      while (link_queue[layer].size() < length) link_queue[layer].push_back({2'b00, next_random()});
    endfunction

    function void align_links();
      int length = queue_end();
      for (int layer = 0; layer < LAYERS; layer++) pad_link(layer, length);
    endfunction

    // Tracklets of one layer of the frame from queue index `start`, one per
    // cycle, with end-of-event on the last or alone when there is none.
    function int place_packed(int layer, int start);
      pad_link(layer, start);
      if (frame[layer].size() == 0) begin
        link_queue[layer].push_back({2'b01, next_random()});
        return link_queue[layer].size() - 1;
      end
      foreach (frame[layer][index])
        link_queue[layer].push_back({1'b1, index == frame[layer].size() - 1, frame[layer][index]});
      return link_queue[layer].size() - 1;
    endfunction

    // Tracklets of one layer with random idle cycles, end-of-event with the
    // last or alone a few cycles later.
    function int place_spread(int layer, int start, int idle_percent);
      pad_link(layer, start);
      foreach (frame[layer][index]) begin
        bit last = (index == frame[layer].size() - 1);
        while (chance(idle_percent)) link_queue[layer].push_back({2'b00, next_random()});
        link_queue[layer].push_back({1'b1, last && chance(70), frame[layer][index]});
      end
      if (frame[layer].size() == 0 || !link_queue[layer][link_queue[layer].size() - 1][32]) begin
        repeat (random_range(0, 3)) link_queue[layer].push_back({2'b00, next_random()});
        link_queue[layer].push_back({2'b01, next_random()});
      end
      return link_queue[layer].size() - 1;
    endfunction

    // The frame as one event on every link in a window of `length` cycles,
    // each link ending at its last cycle.
    function void send_frame(int length);
      int start = queue_end();
      for (int layer = 0; layer < LAYERS; layer++) begin
        int used = (frame[layer].size() > 0) ? frame[layer].size() : 1;
        void'(place_packed(layer, start + length - used));
      end
      align_links();
      close_index.push_back(start + length - 1);
      events_placed++;
    endfunction

    // The frame with every link starting on its own after the event two
    // before it has closed, so no link runs more than two events ahead.
    function void send_free(int idle_percent, int gap_limit);
      int earliest = (close_index.size() >= 2) ? close_index[close_index.size() - 2] + 1 : 0;
      int closing  = 0;
      for (int layer = 0; layer < LAYERS; layer++) begin
        int start = link_queue[layer].size();
        int ended;
        if (start < earliest) start = earliest;
        ended = place_spread(layer, start + random_range(0, gap_limit), idle_percent);
        if (ended > closing) closing = ended;
      end
      close_index.push_back(closing);
      events_placed++;
    endfunction

    // Six straight tracks, the first at an electron's pid, among random
    // tracklets, 64 on every layer
    function void workload_event();
      clear_frame();
      for (int track = 0; track < 6; track++)
        add_track(random_range(-3900, 3900), random_range(0, 15), random_range(-16, 16),
                  random_level(track == 0), 6'h3F);
      for (int layer = 0; layer < LAYERS; layer++)
        add_noise(layer, SLOT_ENTRIES - frame[layer].size(), -4096, 4095);
      sort_frame();
    endfunction

    // One reference walked at once and three that layer 0's stream holds
    // until its last entry has passed, so that they walk in the last three
    // cycles of a 64-cycle walk slot. The 60 references between them are in
    // row 15, which no channel's reference rows may hold, so that the last
    // three have indices 61 to 63.
    function void held_tail_event();
      clear_frame();
      add_hit(REFERENCE_LAYER, level_pid(9), 8, 0, -4000);
      for (int index = 0; index < 60; index++) add_hit(REFERENCE_LAYER, level_pid(2), 15, 0, -3900 + 10 * index);
      for (int index = 0; index < 3; index++) add_hit(REFERENCE_LAYER, level_pid(9), 3, 0, 3000 + index);
      for (int hit = 0; hit < SLOT_ENTRIES; hit++) add_hit(0, level_pid(5), 15, 0, -3000 + 80 * hit);
    endfunction

    function int frame_length();
      int longest = 1;
      for (int layer = 0; layer < LAYERS; layer++)
        if (frame[layer].size() > longest) longest = frame[layer].size();
      return longest + random_range(0, 70);
    endfunction

    // A raw position that projects exactly to `projected`. A factor above
    // 128 skips some projected values, and then there is none.
    function bit exact_position(int layer, int projected, output int position);
      int estimate = (projected * 128) / factor[layer];
      position = 0;
      for (int candidate = estimate - 3; candidate <= estimate + 3; candidate++) begin
        if (candidate < -4096 || candidate > 4095) continue;
        if (((candidate * factor[layer]) >>> 7) == projected) begin
          position = candidate;
          return 1;
        end
      end
      return 0;
    endfunction

    // References far apart, each with one hit per layer on or just beyond
    // an edge of its position or deflection window
    function void edge_event(int references);
      int span = 4096;
      int slice;
      clear_frame();
      for (int layer = 0; layer < LAYERS; layer++) begin
        int reach = ((4000 * factor[layer]) >>> 7) - window_half[layer] - 2;
        if (reach < span) span = reach;
      end
      slice = 2 * span / references;
      for (int track = 0; track < references; track++) begin
        int target     = -span + slice * track + random_range(slice / 4, 3 * slice / 4);
        int position   = unproject(REFERENCE_LAYER, target);
        int reference  = (position * factor[REFERENCE_LAYER]) >>> 7;
        int zrow       = random_range(0, 15);
        int deflection = random_range(-40, 40);
        frame[REFERENCE_LAYER].push_back(tracklet(random_pid(), zrow, deflection, position));
        for (int layer = 0; layer < LAYERS; layer++) begin
          int offset;
          int bend;
          int hit;
          if (layer == REFERENCE_LAYER) continue;
          case (random_range(0, 5))
            0:       offset = -window_half[layer] - 1;
            1:       offset = -window_half[layer];
            2:       offset = window_half[layer];
            3:       offset = window_half[layer] + 1;
            4:       offset = 0;
            default: offset = random_range(-window_half[layer], window_half[layer]);
          endcase
          case (random_range(0, 4))
            0:       bend = deflection;
            1:       bend = deflection + deflection_half[layer];
            2:       bend = deflection - deflection_half[layer];
            3:       bend = deflection + deflection_half[layer] + 1;
            default: bend = deflection - deflection_half[layer] - 1;
          endcase
          if (exact_position(layer, reference + offset, hit))
            frame[layer].push_back(tracklet(random_pid(), zrow, bend, hit));
        end
      end
      sort_frame();
    endfunction

  endclass

endpackage

module tmu_tb;

  import tmu_model_pkg::*;
  import tmu_stimulus_pkg::*;

  tmu_stimulus stimulus = new();

  // ==========================================================================
  // Run options
  // ==========================================================================

  localparam int WATCHDOG_EDGES = 400000;
  localparam int ACCEPT_LIMIT   = 400;
  localparam int RESPONSE_LIMIT = 32;

  string test_name;
  int    seed;
  bit    trace;
  real   period_ns;
  real   half_period;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    void'($value$plusargs("debug_event=%d", model.trace_event));
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 12.5;
    half_period = period_ns / 2.0;
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Both clocks come from one process, so that a rising edge of aclk and
  // the rising edge of clk that it is aligned with fall in one time step.
  logic clk  = 0;
  logic aclk = 0;
  int   clk_edge = 0;

  initial begin
    #1;
    forever begin
      #(half_period);
      clk_edge++;
      clk  = 1;
      aclk = 1;
      #(half_period);
      clk  = 0;
      #(half_period);
      clk_edge++;
      clk  = 1;
      #(half_period);
      clk  = 0;
      aclk = 0;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        rst_n     = 0;
  logic        aresetn   = 0;
  logic        scan_mode = 0;
  logic [31:0] link_data  [LAYERS];
  logic        link_valid [LAYERS];
  logic        link_eoe   [LAYERS];

  wire         trg_valid;
  wire [15:0]  trg_word;
  wire [255:0] trg_record;
  wire [3:0]   trg_record_valid;
  wire [15:0]  scan_out;

  logic [15:0] s_axi_awaddr  = '0;
  logic [2:0]  s_axi_awprot  = '0;
  logic        s_axi_awvalid = 0;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata   = '0;
  logic [3:0]  s_axi_wstrb   = '0;
  logic        s_axi_wvalid  = 0;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready  = 0;
  logic [15:0] s_axi_araddr  = '0;
  logic [2:0]  s_axi_arprot  = '0;
  logic        s_axi_arvalid = 0;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready  = 0;

  initial begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      link_data[layer]  = '0;
      link_valid[layer] = 0;
      link_eoe[layer]   = 0;
    end
  end

  suva_tmu dut (
    .clk              (clk),
    .aclk             (aclk),
    .rst_n            (rst_n),
    .aresetn          (aresetn),
    .scan_en          (1'b0),
    .scan_mode        (scan_mode),
    .scan_in          (16'd0),
    .scan_out         (scan_out),
    .link0_data       (link_data[0]),
    .link0_valid      (link_valid[0]),
    .link0_eoe        (link_eoe[0]),
    .link1_data       (link_data[1]),
    .link1_valid      (link_valid[1]),
    .link1_eoe        (link_eoe[1]),
    .link2_data       (link_data[2]),
    .link2_valid      (link_valid[2]),
    .link2_eoe        (link_eoe[2]),
    .link3_data       (link_data[3]),
    .link3_valid      (link_valid[3]),
    .link3_eoe        (link_eoe[3]),
    .link4_data       (link_data[4]),
    .link4_valid      (link_valid[4]),
    .link4_eoe        (link_eoe[4]),
    .link5_data       (link_data[5]),
    .link5_valid      (link_valid[5]),
    .link5_eoe        (link_eoe[5]),
    .trg_valid        (trg_valid),
    .trg_word         (trg_word),
    .trg_record       (trg_record),
    .trg_record_valid (trg_record_valid),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awprot     (s_axi_awprot),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arprot     (s_axi_arprot),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready)
  );

  // ==========================================================================
  // Failure and random numbers
  // ==========================================================================

  bit failed = 0;

  function automatic void fail(string message);
    if (!failed) $display("BENCH FAIL %s (edge %0d, test %s)", message, clk_edge, test_name);
    failed = 1;
    $finish;
  endfunction

  // ==========================================================================
  // Reset pins
  // ==========================================================================

  // Each reset is low for the clk edges from *_low_from up to, and not
  // including, *_low_until. Pins change half a period before those edges.
  int core_low_from  = 1;
  int core_low_until = 11;
  int axi_low_from   = 1;
  int axi_low_until  = 11;

  function automatic int next_aclk_edge(int edge_number);
    return (edge_number % 2 == 1) ? edge_number : edge_number + 1;
  endfunction

  function automatic void schedule_core_reset(int first_low, int first_high);
    core_low_from  = first_low;
    core_low_until = first_high;
  endfunction

  function automatic void schedule_axi_reset(int first_low, int first_high);
    axi_low_from  = first_low;
    axi_low_until = first_high;
  endfunction

  // ==========================================================================
  // Link driver
  // ==========================================================================

  // First edges at which each pin was sampled low and high again
  int core_entry = 1;
  int core_exit  = 11;
  int axi_entry  = 1;
  int axi_exit   = 11;

  // Idle cycles carry data from a generator of their own, so that the
  // events drawn by a test do not depend on how long it waits.
  logic [31:0] idle_data = 32'h2545_F491;

  function automatic void drive_pins();
    int   next_edge = clk_edge + 1;
    logic core_level = !(next_edge >= core_low_from && next_edge < core_low_until);
    logic axi_level  = !(next_edge >= axi_low_from && next_edge < axi_low_until);
    if (rst_n && !core_level) core_entry = next_edge;
    if (!rst_n && core_level) core_exit = next_edge;
    if (aresetn && !axi_level) axi_entry = next_edge;
    if (!aresetn && axi_level) axi_exit = next_edge;
    rst_n   = core_level;
    aresetn = axi_level;
    if (!aresetn) begin
      s_axi_awvalid = 0;
      s_axi_wvalid  = 0;
      s_axi_bready  = 0;
      s_axi_arvalid = 0;
      s_axi_rready  = 0;
    end
    for (int layer = 0; layer < LAYERS; layer++) begin
      logic [33:0] item;
      idle_data = {idle_data[30:0], idle_data[31] ^ idle_data[21] ^ idle_data[1] ^ idle_data[0]};
      item      = {2'b00, idle_data};
      if (stimulus.link_queue[layer].size() > 0) item = stimulus.link_queue[layer].pop_front();
      link_valid[layer] = item[33];
      link_eoe[layer]   = item[32];
      link_data[layer]  = item[31:0];
    end
  endfunction

  // Stimulus is appended only while clk is high, between the driver's
  // falling edges, so that queue item `index` is sampled at a known edge.
  task automatic at_rise();
    @(posedge clk);
  endtask

  function automatic int sample_edge(int index);
    return clk_edge + 1 + index;
  endfunction

  // ==========================================================================
  // Recorder, model and east comparison
  // ==========================================================================

  tmu_model    model = new();
  tmu_edge     records [$];
  tmu_access   scheduled [$];
  int          scheduled_edge [$];
  int          compare_from = 8;
  int          largest_latency = 0;
  int          word_edges [$];
  int          dut_words = 0;

  logic [15:0] expect_mask [int];
  logic [15:0] expect_value [int];
  int          expect_seen [int];
  logic [15:0] pin_mask [int];
  logic [15:0] pin_value [int];
  logic [63:0] record_mask [int];
  logic [63:0] record_value [int];

  function automatic void schedule_access(tmu_access access, int edge_number);
    scheduled.push_back(access);
    scheduled_edge.push_back(edge_number);
  endfunction

  function automatic void expect_word(int number, logic [15:0] mask, logic [15:0] value);
    expect_mask[number]  = mask;
    expect_value[number] = value;
    expect_seen[number]  = 0;
  endfunction

  // Record `index` of an event, kept under key 4 number + index
  function automatic void expect_record(int number, int index, logic [63:0] mask, logic [63:0] value);
    record_mask[4 * number + index]  = mask;
    record_value[4 * number + index] = value;
  endfunction

  // A trigger word fixed at an exact edge is checked on the pins as they
  // are recorded, ahead of the model, so that it holds even where the
  // model and the design share a fault.
  function automatic void expect_pins(int edge_number, logic [15:0] mask, logic [15:0] value);
    pin_mask[edge_number]  = mask;
    pin_value[edge_number] = value;
  endfunction

  function automatic void record_edge();
    tmu_edge item = new();
    int      index = 0;
    item.number      = clk_edge;
    item.reset_level = rst_n;
    for (int layer = 0; layer < LAYERS; layer++) begin
      item.data[layer]  = link_data[layer];
      item.valid[layer] = link_valid[layer];
      item.eoe[layer]   = link_eoe[layer];
    end
    item.trg_valid        = trg_valid;
    item.trg_word         = trg_word;
    item.trg_record_valid = trg_record_valid;
    item.trg_record       = trg_record;
    while (index < scheduled.size()) begin
      if (scheduled_edge[index] == clk_edge) begin
        item.accesses.push_back(scheduled[index]);
        scheduled.delete(index);
        scheduled_edge.delete(index);
      end
      else index++;
    end
    records.push_back(item);
    if (pin_mask.exists(clk_edge)) begin
      if (trg_valid !== 1'b1 || (trg_word & pin_mask[clk_edge]) !== pin_value[clk_edge])
        fail($sformatf("trigger word on the pins valid=%0b word=%04h, the case needs %04h under mask %04h (%s)",
                       trg_valid, trg_word, pin_value[clk_edge], pin_mask[clk_edge], describe_word(trg_word)));
      pin_mask.delete(clk_edge);
      pin_value.delete(clk_edge);
    end
    if (trg_valid === 1'b1 && clk_edge >= compare_from) begin
      word_edges.push_back(clk_edge);
      dut_words++;
    end
  endfunction

  function automatic void report_mismatch(tmu_edge item, east_t east);
    $display("BENCH FAIL east outputs differ from the model at edge %0d (test %s)", item.number, test_name);
    if (east.valid)
      $display("  expected word %04h of event %0d closed at edge %0d: %s",
               east.word, east.event_number, east.close_edge, describe_word(east.word));
    else
      $display("  expected no word");
    $display("  actual   valid=%0b word=%04h record_valid=%04b: %s",
             item.trg_valid, item.trg_word, item.trg_record_valid, describe_word(item.trg_word));
    for (int index = 0; index < 4; index++) begin
      if (east.records[64 * index +: 64] !== item.trg_record[64 * index +: 64] ||
          east.record_valid[index] !== item.trg_record_valid[index]) begin
        $display("  record %0d expected %0b %s", index, east.record_valid[index],
                 describe_record(east.records[64 * index +: 64]));
        $display("  record %0d actual   %0b %s", index, item.trg_record_valid[index],
                 describe_record(item.trg_record[64 * index +: 64]));
      end
    end
    failed = 1;
    $finish;
  endfunction

  function automatic void compare_edge(tmu_edge item, east_t east);
    bit differ;
    if (item.number < compare_from) return;
    differ = (item.trg_valid !== east.valid) || (item.trg_word !== east.word) ||
             (item.trg_record_valid !== east.record_valid) || (item.trg_record !== east.records);
    if (differ) begin
      report_mismatch(item, east);
      return;
    end
    if (!east.valid) return;
    if (item.number - east.close_edge > largest_latency) largest_latency = item.number - east.close_edge;
    if (item.number - east.close_edge != LATENCY)
      fail($sformatf("trigger word of event %0d at %0d cycles", east.event_number,
                     item.number - east.close_edge));
    if (expect_mask.exists(east.event_number)) begin
      if ((east.word & expect_mask[east.event_number]) != expect_value[east.event_number])
        fail($sformatf("event %0d word %04h, the case needs %04h under mask %04h (%s)",
                       east.event_number, east.word, expect_value[east.event_number],
                       expect_mask[east.event_number], describe_word(east.word)));
      expect_seen[east.event_number] = 1;
    end
    for (int index = 0; index < 4; index++) begin
      int          key = 4 * east.event_number + index;
      logic [63:0] record = item.trg_record[64 * index +: 64];
      if (!record_mask.exists(key)) continue;
      if (!item.trg_record_valid[index] || (record & record_mask[key]) != record_value[key])
        fail($sformatf("event %0d record %0d valid=%0b %s, the case needs %016h under mask %016h",
                       east.event_number, index, item.trg_record_valid[index], describe_record(record),
                       record_value[key], record_mask[key]));
      record_mask.delete(key);
      record_value.delete(key);
    end
  endfunction

  function automatic void drain();
    while (records.size() > 0 && !failed) begin
      tmu_edge item = records[0];
      east_t   east;
      bit      blocked = 0;
      foreach (item.accesses[index]) if (!item.accesses[index].resolved) blocked = 1;
      if (blocked) break;
      east = model.step(item.number, item.reset_level, item.data, item.valid, item.eoe);
      foreach (item.accesses[index]) model.apply_access(item.accesses[index]);
      compare_edge(item, east);
      if (model.error != "") fail(model.error);
      if (model.unknown_lookups > 0) fail("a track used a table entry that the bench never loaded");
      void'(records.pop_front());
    end
  endfunction

  always @(negedge clk) begin
    if (!failed) begin
      record_edge();
      drain();
      drive_pins();
      if (clk_edge > WATCHDOG_EDGES) fail("watchdog: the run did not end");
    end
  end

  initial begin
    #50ms;
    fail("watchdog: simulated time limit");
  end

  // ==========================================================================
  // AXI monitor
  // ==========================================================================

  // Checked at the falling clk edge inside the first half of each aclk
  // period, where the slave outputs hold what the last aclk edge drove.
  // The bounds are automatic, because a static variable of an always block
  // takes its initial value only once.
  always @(negedge clk) begin
    if (aclk && !failed && clk_edge > 12) begin
      automatic int driving_edge = clk_edge;
      automatic int quiet_from   = next_aclk_edge(axi_entry) + 4;
      automatic int quiet_until  = next_aclk_edge(axi_exit) + 4;
      automatic int ready_drop   = next_aclk_edge(core_entry + 3);
      automatic int ready_rise   = next_aclk_edge(core_exit + RESET_EXIT);
      automatic bit any_ready    = s_axi_awready || s_axi_wready || s_axi_arready;
      if (s_axi_awready !== s_axi_wready) fail("awready and wready differ");
      if (driving_edge >= ready_drop && driving_edge < ready_rise && any_ready)
        fail("a ready output is high while the core reset is seen");
      if (driving_edge >= quiet_from && driving_edge < quiet_until &&
          (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid ||
           s_axi_bresp != 0 || s_axi_rresp != 0 || s_axi_rdata != 0))
        fail("an AXI output is not 0 during the AXI reset");
      if (aresetn && (s_axi_awready === 1'bx || s_axi_bvalid === 1'bx || s_axi_rvalid === 1'bx ||
                      s_axi_arready === 1'bx))
        fail("an AXI control output is unknown");
    end
  end

  // Response fields on the pins. rdata, rresp and bresp change only at an
  // aclk edge at which bvalid or rvalid rises, and a read answered with
  // SLVERR returns 0. Let a and b be the first aclk edges that sample
  // aresetn low and high again. Edges a to b + 1 are not checked, because
  // the slave can still load a response there while bvalid and rvalid are
  // held clear, and its reset then clears the fields.
  logic [35:0] held_fields;
  logic        held_bvalid;
  logic        held_rvalid;
  int          error_reads_after_data = 0;

  always @(negedge clk) begin
    if (aclk && !failed) begin
      automatic int          driving_edge = clk_edge;
      automatic bit          axi_low      = axi_exit < axi_entry;
      automatic bit          excluded     = driving_edge >= next_aclk_edge(axi_entry) &&
                                            (axi_low || driving_edge < next_aclk_edge(axi_exit) + 2);
      automatic bit          write_answer = s_axi_bvalid && !held_bvalid;
      automatic bit          read_answer  = s_axi_rvalid && !held_rvalid;
      automatic logic [35:0] fields       = {s_axi_rdata, s_axi_rresp, s_axi_bresp};
      if (!excluded && !write_answer && !read_answer && fields !== held_fields)
        fail($sformatf("rdata %08h rresp %0d bresp %0d changed from %08h %0d %0d with no response presented",
                       s_axi_rdata, s_axi_rresp, s_axi_bresp, held_fields[35:4], held_fields[3:2],
                       held_fields[1:0]));
      if (read_answer && s_axi_rresp === SLVERR) begin
        if (s_axi_rdata !== '0) fail($sformatf("read answered with SLVERR returned %08h", s_axi_rdata));
        if (held_fields[35:4] != '0) error_reads_after_data++;
      end
      held_fields = fields;
      held_bvalid = s_axi_bvalid;
      held_rvalid = s_axi_rvalid;
    end
  end

  // bvalid and rvalid must be low at every instant while aresetn is low,
  // not only at clock edges. Each change is checked one picosecond later,
  // because the clear follows aresetn within the same time step and no
  // other event falls in between.
  always @(aresetn or s_axi_bvalid or s_axi_rvalid) begin
    #1ps;
    if (!failed && aresetn === 1'b0 && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
      fail($sformatf("bvalid %0b and rvalid %0b while aresetn is low (at %0t ps)",
                     s_axi_bvalid, s_axi_rvalid, $realtime));
  end

  // ==========================================================================
  // AXI master
  // ==========================================================================

  task automatic axi_step();
    @(posedge aclk);
    @(negedge clk);
  endtask

  function automatic bit axi_reset_now();
    return !aresetn || (axi_entry > axi_exit);
  endfunction

  function automatic bit core_reset_near(int first_edge);
    return core_exit + 8 >= first_edge && core_entry <= clk_edge + 2;
  endfunction

  task automatic axi_write_raw(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               output logic [1:0] response, output int accept_edge, output int response_edge,
                               output bit aborted);
    int waited = 0;
    bit taken;
    aborted       = 0;
    response      = 2'b11;
    accept_edge   = -1;
    response_edge = -1;
    s_axi_awaddr  = address;
    s_axi_awprot  = 3'(stimulus.next_random());
    s_axi_wdata   = data;
    s_axi_wstrb   = strobe;
    s_axi_awvalid = 1;
    s_axi_wvalid  = 1;
    do begin
      taken = s_axi_awready && s_axi_wready;
      axi_step();
      if (axi_reset_now()) begin
        aborted = 1;
        return;
      end
      if (++waited > ACCEPT_LIMIT) fail($sformatf("write to 0x%04h never accepted", address));
    end while (!taken);
    accept_edge   = clk_edge;
    s_axi_awvalid = 0;
    s_axi_wvalid  = 0;
    s_axi_bready  = 1;
    waited        = 0;
    do begin
      taken    = s_axi_bvalid;
      response = s_axi_bresp;
      axi_step();
      if (axi_reset_now()) begin
        aborted = 1;
        return;
      end
      waited++;
      if (waited > RESPONSE_LIMIT + 1 && !core_reset_near(accept_edge))
        fail($sformatf("write to 0x%04h not answered within %0d aclk cycles", address, RESPONSE_LIMIT));
      if (waited > ACCEPT_LIMIT) fail($sformatf("write to 0x%04h never answered", address));
    end while (!taken);
    response_edge = clk_edge;
    s_axi_bready  = 0;
  endtask

  task automatic axi_read_raw(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                              output int accept_edge, output int response_edge, output bit aborted);
    int waited = 0;
    bit taken;
    aborted       = 0;
    response      = 2'b11;
    data          = '0;
    accept_edge   = -1;
    response_edge = -1;
    s_axi_araddr  = address;
    s_axi_arprot  = 3'(stimulus.next_random());
    s_axi_arvalid = 1;
    do begin
      taken = s_axi_arready;
      axi_step();
      if (axi_reset_now()) begin
        aborted = 1;
        return;
      end
      if (++waited > ACCEPT_LIMIT) fail($sformatf("read of 0x%04h never accepted", address));
    end while (!taken);
    accept_edge   = clk_edge;
    s_axi_arvalid = 0;
    s_axi_rready  = 1;
    waited        = 0;
    do begin
      taken    = s_axi_rvalid;
      response = s_axi_rresp;
      data     = s_axi_rdata;
      axi_step();
      if (axi_reset_now()) begin
        aborted = 1;
        return;
      end
      waited++;
      if (waited > RESPONSE_LIMIT + 1 && !core_reset_near(accept_edge))
        fail($sformatf("read of 0x%04h not answered within %0d aclk cycles", address, RESPONSE_LIMIT));
      if (waited > ACCEPT_LIMIT) fail($sformatf("read of 0x%04h never answered", address));
    end while (!taken);
    response_edge = clk_edge;
    s_axi_rready  = 0;
  endtask

  // A write and a read presented together, each channel closed as soon as
  // its own handshake is done.
  task automatic axi_pair_raw(tmu_access write_access, tmu_access read_access);
    bit write_taken  = 0;
    bit read_taken   = 0;
    bit write_closed = 0;
    bit read_closed  = 0;
    int waited       = 0;
    s_axi_awaddr  = write_access.address;
    s_axi_wdata   = write_access.data;
    s_axi_wstrb   = write_access.strobe;
    s_axi_araddr  = read_access.address;
    s_axi_awvalid = 1;
    s_axi_wvalid  = 1;
    s_axi_arvalid = 1;
    while (!write_closed || !read_closed) begin
      bit write_accept = s_axi_awvalid && s_axi_awready && s_axi_wready;
      bit read_accept  = s_axi_arvalid && s_axi_arready;
      bit write_answer = s_axi_bready && s_axi_bvalid;
      bit read_answer  = s_axi_rready && s_axi_rvalid;
      if (write_answer) write_access.response = s_axi_bresp;
      if (read_answer) begin
        read_access.response  = s_axi_rresp;
        read_access.read_data = s_axi_rdata;
      end
      axi_step();
      if (write_accept) begin
        write_access.accept_edge = clk_edge;
        s_axi_awvalid = 0;
        s_axi_wvalid  = 0;
        s_axi_bready  = 1;
      end
      if (read_accept) begin
        read_access.accept_edge = clk_edge;
        s_axi_arvalid = 0;
        s_axi_rready  = 1;
      end
      if (write_answer) begin
        schedule_access(write_access, clk_edge + 1);
        write_closed = 1;
        s_axi_bready = 0;
      end
      if (read_answer) begin
        schedule_access(read_access, clk_edge + 1);
        read_closed  = 1;
        s_axi_rready = 0;
      end
      if (++waited > ACCEPT_LIMIT) fail("write and read presented together were not both answered");
    end
  endtask

  // Accesses are queued for one master process, which presents each in the
  // aclk cycle after the next aclk edge and hands it to the model at the
  // edge after its response.
  tmu_access requests [$];

  int slverr_count   = 0;
  int taken_at_reset = 0;

  task automatic serve(tmu_access access);
    int response_edge;
    tmu_access partner = access.partner;
    if (access.write && partner != null) begin
      axi_pair_raw(access, partner);
      if (partner.accept_edge <= access.accept_edge)
        fail($sformatf("read of 0x%04h accepted at edge %0d, not after the waiting write at edge %0d",
                       partner.address, partner.accept_edge, access.accept_edge));
    end
    else if (access.write) begin
      axi_write_raw(access.address, access.data, access.strobe, access.response, access.accept_edge,
                    response_edge, access.aborted);
      if (access.aborted) schedule_access(access, clk_edge + 1);
      else schedule_access(access, response_edge + 1 + (access.run_change ? RUN_EFFECT : 0));
    end
    else begin
      axi_read_raw(access.address, access.read_data, access.response, access.accept_edge, response_edge,
                   access.aborted);
      schedule_access(access, access.aborted ? clk_edge + 1 : response_edge + 1);
    end
  endtask

  initial begin
    forever begin
      tmu_access access;
      @(posedge aclk);
      if (requests.size() == 0 || failed) continue;
      @(negedge clk);
      access = requests.pop_front();
      serve(access);
      if (!access.aborted && access.response == SLVERR) slverr_count++;

      // The slave raises its request with the ready output and sees the
      // core reset at the first aclk edge after edge r + 2. When that is
      // the edge of the address handshake, the request met the reset at
      // its first aclk edge, and OKAY shows that the core took it at the
      // clk edge just before.
      if (!access.aborted && access.response == OKAY && access.accept_edge == next_aclk_edge(core_entry + 3))
        taken_at_reset++;
      if (trace && access.partner != null)
        $display("axi read  0x%04h data %08h response %0d accepted %0d with the write below",
                 access.partner.address, access.partner.read_data, access.partner.response,
                 access.partner.accept_edge);
      if (trace)
        $display("axi %s 0x%04h data %08h strobe %h response %0d accepted %0d%s edge %0d",
                 access.write ? "write" : "read ", access.address,
                 access.write ? access.data : access.read_data, access.strobe, access.response,
                 access.accept_edge, access.aborted ? " aborted" : "", clk_edge);
      access.done = 1;
    end
  end

  task automatic submit(tmu_access access);
    requests.push_back(access);
    while (!access.done) @(negedge clk);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hF, input bit exact = 1);
    tmu_access access = new();
    access.write   = 1;
    access.address = address;
    access.data    = data;
    access.strobe  = strobe;
    access.exact   = exact;
    submit(access);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data, input bit exact = 1);
    tmu_access access = new();
    access.write   = 0;
    access.address = address;
    access.exact   = exact;
    submit(access);
    data = access.read_data;
  endtask

  task automatic read_check(input logic [15:0] address);
    logic [31:0] data;
    read_register(address, data);
  endtask

  task automatic wait_aclk(int cycles);
    repeat (cycles) axi_step();
  endtask

  task automatic wait_edge(int edge_number);
    while (clk_edge < edge_number) @(posedge clk);
  endtask

  task automatic wait_model();
    int waited = 0;
    while (records.size() > 1) begin
      @(negedge clk);
      if (++waited > 2000) fail("the model stays behind the design");
    end
  endtask

  // A run change is handed to the model eight edges after its response,
  // the latest edge at which it may act, together with the boundary read
  // from STATUS once it has acted.
  task automatic set_run(bit value);
    tmu_access   access = new();
    logic [31:0] status;
    access.write      = 1;
    access.address    = CTRL_ADDRESS;
    access.data       = {31'd0, value};
    access.strobe     = 4'hF;
    access.run_change = 1;
    access.resolved   = 0;
    submit(access);
    if (access.aborted) fail("CTRL write cut short");
    wait_aclk(5);
    read_register(STATUS_ADDRESS, status, 0);
    access.boundary = status[23:16];
    access.resolved = 1;
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    int          polls = 0;
    do begin
      wait_aclk(8);
      read_register(STATUS_ADDRESS, status, 0);
      if (++polls > 200) fail("STATUS.idle never set");
    end while (!status[0]);
    wait_model();
    if (!model.idle()) fail("STATUS.idle set but the model is not idle");
  endtask

  task automatic check_counters();
    wait_model();
    for (logic [15:0] address = STATUS_ADDRESS; address <= HIT_LOST_ADDRESS; address += 4) read_check(address);
  endtask

  // ==========================================================================
  // Configuration and tables
  // ==========================================================================


  task automatic set_window(int layer, int position_half, int deflection_limit);
    stimulus.window_half[layer]     = position_half;
    stimulus.deflection_half[layer] = deflection_limit;
    write_register(WINDOW_ADDRESS + 16'(4 * layer), {9'd0, 7'(deflection_limit), 6'd0, 10'(position_half)});
  endtask

  task automatic configure(bit randomize, int minimum_layers);
    for (int layer = 0; layer < LAYERS; layer++) begin
      stimulus.factor[layer] = randomize ? stimulus.random_range(112, 144) : 128;
      write_register(PROJECTION_ADDRESS + 16'(4 * layer), 32'(stimulus.factor[layer]));
      if (layer != REFERENCE_LAYER)
        set_window(layer, randomize ? stimulus.random_range(8, 40) : 24,
                   randomize ? stimulus.random_range(4, 16) : 10);
    end
    if (randomize && stimulus.chance(50)) begin
      for (int channel = 0; channel < CHANNELS; channel++)
        write_register(ZMASK_ADDRESS + 16'(4 * channel), stimulus.next_random() | stimulus.next_random());
    end
    else begin
      write_register(ZMASK_ADDRESS,     32'h007F_003F);
      write_register(ZMASK_ADDRESS + 4, 32'h0FE0_07C0);
      write_register(ZMASK_ADDRESS + 8, 32'hFC00_F800);
    end
    write_register(TRACK_ADDRESS, 32'(minimum_layers));
    write_register(ELECTRON_ADDRESS, {9'd0, 7'(randomize ? stimulus.random_range(10, 60) : 40), 5'd0,
                                      11'(randomize ? stimulus.random_range(600, 1200) : 900)});
    write_register(JET_ADDRESS, {18'd0, 6'(randomize ? stimulus.random_range(0, 4) : 2), 1'b0,
                                 7'(randomize ? stimulus.random_range(8, 40) : 24)});
  endtask

  task automatic load_tables();
    for (int address = 0; address < 192; address++)
      write_register(COEFFICIENT_ADDRESS + 16'(4 * address), stimulus.random_coefficients(address % 2));
    for (int table_index = 0; table_index < 3; table_index++)
      for (int half = 0; half < 2; half++)
        for (int steep = 0; steep < 2; steep++)
          for (int level = 0; level < stimulus.pid_levels; level++) begin
            int entry = 1024 * table_index + 512 * half + 256 * steep + stimulus.level_pid(level);
            write_register(WEIGHT_ADDRESS + 16'(4 * entry), 32'(level * 12 + stimulus.random_range(0, 60)));
          end
  endtask

  // ==========================================================================
  // Events
  // ==========================================================================


  task automatic wait_links();
    while (stimulus.links_busy()) @(posedge clk);
  endtask


  // ==========================================================================
  // Start and end of a run
  // ==========================================================================

  // Setting run makes the event after the highest one reached the boundary,
  // so the event that follows is discarded. An empty one is sent for it.
  task automatic start_events();
    set_run(1);
    at_rise();
    stimulus.clear_frame();
    stimulus.send_frame(4);
  endtask

  task automatic prepare_run();
    stimulus.random_state = 32'h9E37_79B9 ^ (seed * 32'h0100_0193);
    if (stimulus.random_state == 0) stimulus.random_state = 1;
    wait_edge(20);
    axi_step();
    load_tables();
  endtask

  task automatic start_run(bit randomize, int minimum_layers);
    prepare_run();
    configure(randomize, (minimum_layers > 0) ? minimum_layers : stimulus.random_range(2, 5));
    start_events();
  endtask

  // Clearing run makes the event after the highest one reached the
  // boundary, so the event that every link is about to start is still
  // accepted. An empty one closes it before idle is awaited.
  task automatic stop_run();
    wait_links();
    axi_step();
    if (model.run) begin
      set_run(0);
      at_rise();
      stimulus.clear_frame();
      stimulus.send_frame(4);
      wait_links();
    end
    wait_idle();
  endtask

  // The next access is presented in the aclk cycle that begins at the
  // first aclk edge at or after edge_number.
  task automatic step_after(int edge_number);
    wait_edge(next_aclk_edge(edge_number) - 1);
  endtask

  // The last counter read reaches the model one edge after its response,
  // so the scheduled accesses are drained before the verdict.
  task automatic pass_run(bit events_sent);
    check_counters();
    while (scheduled.size() > 0) @(negedge clk);
    wait_model();
    foreach (expect_seen[number])
      if (!expect_seen[number]) fail($sformatf("event %0d of a directed case sent no trigger word", number));
    $display("run %s: %0d trigger words, %0d walked, %0d overrun, %0d dropped, %0d records",
             test_name, model.words_sent, model.walked_events, model.overrun_events,
             model.dropped_events, model.records_sent);
    if (dut_words != model.words_sent) fail("trigger word count differs from the model");
    if (pin_mask.size() > 0) fail("a trigger word fixed at an edge was never checked");
    if (record_mask.size() > 0) fail("a record of a directed case was never checked");
    if (events_sent) begin
      if (model.words_sent == 0) fail("no event was accepted");
      $display("FIGURE latency_cycles %0d", largest_latency);
    end
    if (failed) $finish;
    $display("BENCH PASS");
    $finish;
  endtask

  // ==========================================================================
  // Sustained workload
  // ==========================================================================

  localparam int WORKLOAD_EVENTS = 64;

  task automatic run_workload();
    real interval;
    real traffic_from;
    start_run(0, 4);
    wait_links();
    at_rise();
    traffic_from = $realtime;
    for (int number = 0; number < WORKLOAD_EVENTS; number++) begin
      stimulus.workload_event();
      stimulus.send_frame(SLOT_ENTRIES);
    end
    wait_links();
    wait_edge(clk_edge + LATENCY + 1);
    $display("FIGURE traffic_from_ns %0d", $rtoi(traffic_from));
    $display("FIGURE traffic_to_ns %0d", $rtoi($realtime));
    stop_run();
    if (word_edges.size() < WORKLOAD_EVENTS) fail("a workload event sent no trigger word");
    interval = real'(word_edges[WORKLOAD_EVENTS - 1] - word_edges[0]) / real'(WORKLOAD_EVENTS - 1);
    $display("FIGURE event_cycles %0d", $rtoi(interval + 0.5));
    if (model.ideal_tracks == 0) fail("no track to measure gathering on");
    $display("FIGURE gathered_percent %0d", (100 * model.gathered_tracks) / model.ideal_tracks);
    pass_run(1);
  endtask

  // ==========================================================================
  // Random occupancies and spacings
  // ==========================================================================

  localparam int RANDOM_EVENTS = 120;

  task automatic run_random();
    start_run(1, 0);
    at_rise();
    stimulus.close_index.delete();
    for (int number = 0; number < RANDOM_EVENTS; number++) begin
      int style = stimulus.random_range(0, 9);
      if (style < 3) stimulus.random_event(SLOT_ENTRIES, stimulus.random_range(0, 6), 1);
      else if (style < 6) stimulus.random_event(stimulus.random_range(1, 12), stimulus.random_range(0, 3), 0);
      else stimulus.random_event(stimulus.random_range(0, SLOT_ENTRIES), stimulus.random_range(0, 5), 0);
      if (stimulus.chance(5)) begin
        int layer = stimulus.random_range(0, LAYERS - 1);
        if (stimulus.frame[layer].size() > 2) begin
          logic [31:0] word = stimulus.frame[layer][0];
          stimulus.frame[layer][0] = stimulus.frame[layer][1];
          stimulus.frame[layer][1] = word;
        end
      end
      if (stimulus.chance(50)) stimulus.send_free(stimulus.random_range(0, 30), stimulus.random_range(0, 8));
      else stimulus.send_frame(stimulus.frame_length());
    end
    stop_run();
    pass_run(1);
  endtask

  // ==========================================================================
  // Registers and tables
  // ==========================================================================

  task automatic run_registers();
    logic [15:0] unmapped [13] = '{16'h001C, 16'h0038, 16'h003C, 16'h0058, 16'h005C, 16'h006C,
                                   16'h007C, 16'h0080, 16'h0FFC, 16'h1400, 16'h1FFC, 16'h5000, 16'hFFFC};
    stimulus.random_state = 32'h1234_5678 ^ seed;
    wait_edge(20);
    axi_step();

    // Values after reset
    for (logic [15:0] address = 0; address <= JET_ADDRESS; address += 4)
      if (model.address_kind(address) != 0) read_check(address);

    // Every register whole, then byte by byte and at unaligned addresses
    for (logic [15:0] address = PROJECTION_ADDRESS; address <= JET_ADDRESS; address += 4) begin
      if (model.address_kind(address) != 1) continue;
      write_register(address, stimulus.next_random());
      read_check(address);
      write_register(address, 32'hFFFF_FFFF);
      read_check(address);
      for (int lane = 0; lane < 4; lane++) begin
        write_register(address, stimulus.next_random(), 4'(1 << lane));
        read_check(address);
      end
      write_register(address | 16'(stimulus.random_range(1, 3)), stimulus.next_random(),
                     4'(stimulus.random_range(0, 15)));
      read_check(address | 16'(stimulus.random_range(1, 3)));
    end

    // Read-only registers keep their values when written
    for (logic [15:0] address = STATUS_ADDRESS; address <= HIT_LOST_ADDRESS; address += 4) begin
      write_register(address, 32'hFFFF_FFFF);
      read_check(address);
    end
    write_register(CTRL_ADDRESS, 32'hFFFF_FFFF, 4'hE, 0);
    read_check(CTRL_ADDRESS);

    // Unmapped addresses
    foreach (unmapped[index]) begin
      write_register(unmapped[index], 32'hFFFF_FFFF);
      read_check(unmapped[index]);
    end

    // Tables while idle, with strobes
    for (int index = 0; index < 24; index++) begin
      logic [15:0] address = COEFFICIENT_ADDRESS + 16'(4 * stimulus.random_range(0, 255));
      write_register(address, stimulus.next_random());
      write_register(address, stimulus.next_random(), 4'(stimulus.random_range(0, 15)));
      read_check(address);
      address = WEIGHT_ADDRESS + 16'(4 * stimulus.random_range(0, 3071));
      write_register(address, stimulus.next_random());
      write_register(address, stimulus.next_random(), 4'(stimulus.random_range(0, 15)) & 4'hE);
      read_check(address);
    end
    write_register(COEFFICIENT_ADDRESS + 16'h03FC, 32'h1234_5678);
    read_check(COEFFICIENT_ADDRESS + 16'h03FC);
    write_register(WEIGHT_ADDRESS + 16'h2FFC, 32'h0000_00A5);
    read_check(WEIGHT_ADDRESS + 16'h2FFC);

    // A write and a read that wait together
    for (int index = 0; index < 4; index++)
      write_then_read((index < 2) ? JET_ADDRESS : COEFFICIENT_ADDRESS + 16'(4 * index), stimulus.next_random());

    // Tables refuse access while events are in flight
    load_tables();
    configure(0, 4);
    start_events();
    for (int number = 0; number < 6; number++) begin
      stimulus.random_event(stimulus.random_range(10, 40), 3, 0);
      stimulus.send_frame(SLOT_ENTRIES);
    end
    wait_edge(clk_edge + 100);
    axi_step();
    for (int index = 0; index < 8; index++) begin
      write_register(COEFFICIENT_ADDRESS + 16'(4 * index), stimulus.next_random());
      read_check(COEFFICIENT_ADDRESS + 16'(4 * index));
      write_register(WEIGHT_ADDRESS + 16'(4 * (1000 * (index % 3) + index)), stimulus.next_random());
      read_check(WEIGHT_ADDRESS + 16'(4 * (1000 * (index % 3) + index)));
    end
    stop_run();
    for (int index = 0; index < 8; index++) read_check(COEFFICIENT_ADDRESS + 16'(4 * index));
    pass_run(1);
  endtask

  // A write and a read presented in one aclk cycle while the slave is idle.
  // The write goes first and the read returns its value.
  task automatic write_then_read(logic [15:0] address, logic [31:0] data);
    tmu_access write_access = new();
    tmu_access read_access  = new();
    write_access.write   = 1;
    write_access.address = address;
    write_access.data    = data;
    write_access.strobe  = 4'hF;
    write_access.partner = read_access;
    read_access.write    = 0;
    read_access.address  = address;
    submit(write_access);
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  logic [31:0] stored [8][LAYER_ARRAY][$];

  task automatic run_control();
    int cut;
    int first;
    int base;
    start_run(0, 3);

    // R3: run cleared in the middle of an event, a table write at once
    // (SLVERR) and after idle (OKAY); the event in flight is still sent
    at_rise();
    first = stimulus.events_placed;
    base  = stimulus.queue_end();
    for (int number = 0; number < 4; number++) begin
      stimulus.random_event(40, 4, 0);
      stimulus.send_frame(SLOT_ENTRIES);
    end
    cut = sample_edge(base + 2 * SLOT_ENTRIES + SLOT_ENTRIES - 1) - 30;
    expect_word(first + 2, 16'h0018, 16'h0000);
    wait_edge(cut);
    axi_step();
    set_run(0);
    write_register(COEFFICIENT_ADDRESS + 16'h0010, 32'h0BAD_0BAD);
    read_check(COEFFICIENT_ADDRESS + 16'h0010);
    stop_run();
    write_register(COEFFICIENT_ADDRESS + 16'h0010, 32'h0102_0304);
    read_check(COEFFICIENT_ADDRESS + 16'h0010);
    read_check(STATUS_ADDRESS);

    // Run set while link 5 is two events ahead: the boundary follows link 5
    // and every accepted event joins the tracklets of one event number
    at_rise();
    first = stimulus.events_placed;
    for (int number = 0; number < 8; number++) begin
      stimulus.random_event(24, 3, 1);
      for (int layer = 0; layer < LAYERS; layer++) stored[number][layer] = stimulus.frame[layer];
    end
    base = stimulus.queue_end();
    for (int number = 0; number < 2; number++) begin
      stimulus.frame[5] = stored[number][5];
      void'(stimulus.place_packed(5, base + 32 * number + 4));
    end
    stimulus.align_links();
    wait_links();
    axi_step();
    read_check(STATUS_ADDRESS);
    set_run(1);
    set_run(1);
    at_rise();
    base = stimulus.queue_end();
    for (int number = 0; number < 8; number++) begin
      for (int layer = 0; layer < LAYERS; layer++) begin
        int source = (layer == 5) ? number + 2 : number;
        if (source > 7) continue;
        stimulus.frame[layer] = stored[source][layer];
        void'(stimulus.place_packed(layer, base + SLOT_ENTRIES * number + 8));
      end
      if (number >= 3) expect_word(first + number, 16'h0018, 16'h0000);
    end
    for (int layer = 0; layer < LAYERS; layer++) stimulus.pad_link(layer, base + SLOT_ENTRIES * 8);
    stimulus.events_placed += 8;

    // More than 128 events after the boundary
    for (int number = 0; number < 140; number++) begin
      stimulus.random_event(stimulus.random_range(0, 3), stimulus.random_range(0, 1), 0);
      stimulus.send_frame(24);
    end

    // Run changed while one link alone has ended the open event: the
    // boundary follows that link, whichever it is
    for (int layer = 0; layer < LAYERS; layer++) begin
      at_rise();
      stimulus.random_event(12, 2, 0);
      void'(stimulus.place_packed(layer, stimulus.queue_end()));
      stimulus.align_links();
      wait_links();
      axi_step();
      set_run(layer % 2);
      at_rise();
      base = stimulus.queue_end();
      for (int other = 0; other < LAYERS; other++)
        if (other != layer) void'(stimulus.place_packed(other, base));
      stimulus.align_links();
      stimulus.events_placed++;
    end

    // Run cleared and set again before the open event closes, with the
    // boundary at 255: both changes set that boundary, and the open event
    // before it takes the value of the second change
    at_rise();
    wait_links();
    wait_model();
    repeat ((254 - model.highest_count() % 256 + 256) % 256) begin
      stimulus.clear_frame();
      stimulus.send_frame(24);
    end
    wait_links();
    axi_step();
    set_run(0);
    set_run(1);
    at_rise();
    stimulus.random_event(12, 2, 0);
    send_expected(16'h0018, 16'h0000, SLOT_ENTRIES);
    stop_run();
    pass_run(1);
  endtask

  // ==========================================================================
  // Core reset
  // ==========================================================================

  task automatic run_core_reset();
    int          cut_short;
    int          cleared_reads;
    int          taken_late;
    int          base;
    int          frame_edge;
    int          reset_edge;
    int          release_edge;
    logic [31:0] data;
    start_run(0, 3);

    // R4, R5: core reset in mid-traffic, with words due on both sides of
    // r + 6, released while every link is idle between events
    at_rise();
    base = stimulus.queue_end();
    for (int number = 0; number < 14; number++) begin
      stimulus.random_event(40, 3, 0);
      stimulus.send_frame(SLOT_ENTRIES);
    end
    frame_edge   = sample_edge(base);
    reset_edge   = frame_edge + 3 * SLOT_ENTRIES + 40;
    release_edge = frame_edge + 6 * SLOT_ENTRIES + 5 - RESET_EXIT;
    schedule_core_reset(reset_edge, release_edge);
    wait_edge(reset_edge - 4);
    axi_step();
    read_register(JET_ADDRESS, data, 0);
    step_after(release_edge);
    configure(0, 3);
    set_run(1);
    stop_run();

    // R5: released in the middle of link 3's event, whose remaining
    // tracklets form its event 0, so it pairs with the others' next events
    at_rise();
    base = stimulus.queue_end();
    for (int number = 0; number < 10; number++) begin
      stimulus.random_event(20, 4, 1);
      for (int layer = 0; layer < LAYERS; layer++)
        void'(stimulus.place_packed(layer, base + SLOT_ENTRIES * number + ((layer == 3) ? 40 : 2)));
      for (int layer = 0; layer < LAYERS; layer++) stimulus.pad_link(layer, base + SLOT_ENTRIES * (number + 1));
    end
    frame_edge   = sample_edge(base);
    release_edge = frame_edge + 3 * SLOT_ENTRIES + 48 - RESET_EXIT;
    schedule_core_reset(release_edge - 30, release_edge);
    step_after(release_edge);
    configure(0, 3);
    set_run(1);
    wait_links();

    // Only a core reset ends the pairing, once every word is out
    wait_edge(clk_edge + LATENCY + 8);
    schedule_core_reset(clk_edge + 2, clk_edge + 10);
    step_after(core_low_until + RESET_EXIT);

    // R4: an access in flight at each phase of the handshake, some of them
    // cut short and answered with SLVERR, and some taken by the core at the
    // edge before the slave sees the reset. Each read that meets a reset
    // follows a read of non-zero data, so that a cut-short read shows
    // whether rdata is cleared.
    cut_short     = slverr_count;
    cleared_reads = error_reads_after_data;
    taken_late    = taken_at_reset;
    for (int phase = 0; phase < 10; phase++) begin
      logic [15:0] address = COEFFICIENT_ADDRESS + 16'(4 * (200 + phase));
      write_register(address, 32'h5A5A_0000 | phase);
      read_check(address);
      schedule_core_reset(clk_edge + 1 + phase, clk_edge + 9 + phase);
      write_register(address, 32'hC3C3_0000 | phase, 4'hF, 0);
      step_after(core_low_until + RESET_EXIT + 2);
      read_check(address);
      schedule_core_reset(clk_edge + 1 + phase, clk_edge + 9 + phase);
      read_register(address, data, 0);
      step_after(core_low_until + RESET_EXIT + 2);
    end
    if (slverr_count == cut_short) fail("no access was cut short by a core reset");
    if (error_reads_after_data == cleared_reads)
      fail("no read after non-zero data was cut short by a core reset");
    if (taken_at_reset == taken_late) fail("no access was taken just before the slave saw the core reset");

    // R4: an access in the first aclk cycle after the reset pin rises
    schedule_core_reset(clk_edge + 3, clk_edge + 11);
    step_after(core_low_until);
    write_register(COEFFICIENT_ADDRESS + 16'h0020, 32'h7777_1111);
    read_check(COEFFICIENT_ADDRESS + 16'h0020);
    read_check(CTRL_ADDRESS);
    read_check(WINDOW_ADDRESS);
    read_check(STATUS_ADDRESS);
    pass_run(1);
  endtask

  // ==========================================================================
  // AXI reset
  // ==========================================================================

  // A response that the master leaves waiting with its ready low, then
  // aresetn falling a quarter of an aclk period after an aclk edge and held
  // low for four aclk cycles. The response is handed to the model as
  // answered, because the core has performed the access.
  task automatic reset_under_response(bit write);
    tmu_access access = new();
    int        waited = 0;
    int        first_low;
    bit        taken;
    access.write   = write;
    access.address = write ? TRACK_ADDRESS : STATUS_ADDRESS;
    access.data    = 32'(stimulus.random_range(1, 6));
    access.strobe  = 4'hF;
    if (write) begin
      s_axi_awaddr  = access.address;
      s_axi_wdata   = access.data;
      s_axi_wstrb   = access.strobe;
      s_axi_awvalid = 1;
      s_axi_wvalid  = 1;
    end
    else begin
      s_axi_araddr  = access.address;
      s_axi_arvalid = 1;
    end

    // Acceptance
    do begin
      taken = write ? (s_axi_awready && s_axi_wready) : s_axi_arready;
      axi_step();
      if (++waited > ACCEPT_LIMIT) fail("access before the AXI reset never accepted");
    end while (!taken);
    access.accept_edge = clk_edge;
    s_axi_awvalid      = 0;
    s_axi_wvalid       = 0;
    s_axi_arvalid      = 0;

    // Response presented and left waiting
    waited = 0;
    while (write ? !s_axi_bvalid : !s_axi_rvalid) begin
      axi_step();
      if (++waited > RESPONSE_LIMIT) fail("access before the AXI reset not answered");
    end
    access.response  = write ? s_axi_bresp : s_axi_rresp;
    access.read_data = s_axi_rdata;
    schedule_access(access, clk_edge + 1);
    wait_aclk(2);
    if (write ? !s_axi_bvalid : !s_axi_rvalid) fail("response withdrawn before the master took it");

    // aresetn low between aclk edges
    first_low = next_aclk_edge(clk_edge + 2) + 1;
    schedule_axi_reset(first_low, first_low + 8);
    step_after(axi_low_until);
  endtask

  task automatic run_axi_reset();
    logic [31:0] data;
    start_run(0, 3);

    // R4: AXI reset in mid-traffic with a read in flight, then an access in
    // the first aclk cycle after the release
    at_rise();
    for (int number = 0; number < 10; number++) begin
      stimulus.random_event(48, 4, 0);
      stimulus.send_frame(SLOT_ENTRIES);
    end
    wait_edge(clk_edge + 150);
    axi_step();
    for (int phase = 0; phase < 6; phase++) begin
      schedule_axi_reset(clk_edge + 1 + phase, clk_edge + 11 + phase);
      read_register(WINDOW_ADDRESS + 16'h0004, data);
      step_after(axi_low_until);
      read_check(WINDOW_ADDRESS + 16'h0004);
      wait_aclk(4);
    end
    stop_run();

    // R4: writes in flight at each phase, read back at once after release
    for (int phase = 0; phase < 10; phase++) begin
      logic [15:0] address = (phase % 2 == 0) ? JET_ADDRESS : COEFFICIENT_ADDRESS + 16'(4 * (100 + phase));
      schedule_axi_reset(clk_edge + 1 + phase, clk_edge + 9 + phase);
      write_register(address, stimulus.next_random());
      step_after(axi_low_until);
      read_check(address);
      read_check(address);
    end

    // Responses waiting at the reset, then accesses at once after release
    reset_under_response(0);
    read_check(STATUS_ADDRESS);
    reset_under_response(1);
    read_check(TRACK_ADDRESS);
    write_register(TRACK_ADDRESS, 32'd5);
    read_check(TRACK_ADDRESS);
    read_check(STATUS_ADDRESS);

    // The core runs on with its registers and tables
    configure(0, 3);
    start_events();
    for (int number = 0; number < 3; number++) begin
      stimulus.random_event(30, 4, 0);
      stimulus.send_frame(SLOT_ENTRIES);
    end
    stop_run();

    // scan_mode bypasses the reset synchronizers, so that the tester's
    // aresetn alone clears a read response that the master has not taken
    begin
      bit taken;
      int waited = 0;
      s_axi_araddr  = JET_ADDRESS;
      s_axi_arvalid = 1;
      do begin
        taken = s_axi_arready;
        axi_step();
      end while (!taken);
      s_axi_arvalid = 0;
      while (!s_axi_rvalid) begin
        axi_step();
        if (++waited > RESPONSE_LIMIT) fail("read in scan mode not answered");
      end
      scan_mode = 1;
      schedule_axi_reset(clk_edge + 2, clk_edge + 12);
      step_after(axi_low_until + 8);
      scan_mode = 0;
      read_check(JET_ADDRESS);
    end
    pass_run(1);
  endtask

  // ==========================================================================
  // Directed cases of the window walk
  // ==========================================================================

  function automatic void send_expected(logic [15:0] mask, logic [15:0] value, int length);
    expect_word(stimulus.events_placed, mask, value);
    stimulus.send_frame(length);
  endfunction

  // Hit pattern and layer count of a record
  localparam logic [63:0] SHAPE_MASK = 64'h1C00_1F00_0000_0000;

  function automatic logic [63:0] track_shape(int pattern, int layers);
    return {3'd0, 3'(layers), 13'd0, 5'(pattern), 40'd0};
  endfunction

  // An event of `tracks` tracks, every one sent as a record of one shape
  function automatic void send_tracks(int tracks, int pattern, int layers);
    expect_word(stimulus.events_placed, 16'h7FF8, {1'b0, 6'(tracks), 3'(tracks), 6'd0});
    for (int index = 0; index < tracks; index++)
      expect_record(stimulus.events_placed, index, SHAPE_MASK, track_shape(pattern, layers));
    stimulus.send_frame(SLOT_ENTRIES);
  endfunction

  task automatic set_windows(int position_half);
    for (int layer = 0; layer < LAYERS; layer++)
      if (layer != REFERENCE_LAYER) set_window(layer, position_half, 127);
  endtask

  // References whose hits arrive after the walk slot has begun. Each
  // waits until the streams have passed its window, so every hit is
  // gathered. They run first, from the state that the core and AXI
  // resets leave, and hold at every prefetch depth from 3 to 6.
  task automatic run_wait_cases();
    int pid = stimulus.level_pid(5);
    for (int layer = 0; layer < LAYERS; layer++) begin
      stimulus.factor[layer] = 128;
      write_register(PROJECTION_ADDRESS + 16'(4 * layer), 32'd128);
    end
    write_register(ELECTRON_ADDRESS, 32'd0);
    write_register(JET_ADDRESS, 32'd0);

    // Every layer's hit behind three tracklets below the window, so that
    // the hits are at the channel inputs in cycle 0
    set_windows(5);
    write_register(TRACK_ADDRESS, 32'd6);
    start_events();
    stimulus.clear_frame();
    stimulus.add_hit(REFERENCE_LAYER, pid, 2, 0, 1000);
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (layer == REFERENCE_LAYER) continue;
      for (int hit = 0; hit < 3; hit++) stimulus.add_hit(layer, pid, 2, 0, 870 + 10 * hit);
      stimulus.add_hit(layer, pid, 2, 0, 1000);
    end
    send_tracks(1, 5'h1F, 6);
    stop_run();

    // One reference in each channel. Link 5 sends eight tracklets of
    // channel 0 below the windows ahead of the three hits, so each channel
    // waits until link 5 has passed its window.
    set_windows(15);
    start_events();
    stimulus.clear_frame();
    for (int hit = 0; hit < 8; hit++) stimulus.add_hit(5, pid, 2, 0, 10 * hit);
    for (int track = 0; track < CHANNELS; track++) begin
      int zrows [3] = '{2, 8, 13};
      for (int layer = 0; layer < LAYERS; layer++)
        stimulus.add_hit(layer, pid, zrows[track], 0, 100 + 10 * track);
    end
    send_tracks(3, 5'h1F, 6);
    stop_run();

    // The same in rows 5, 7 and 11. Rows 5 and 11 are hit rows of two
    // channels, so channel 1 queues all three hits of layers 0, 1, 3 and 4,
    // and all lie in its reference's window. At prefetch depth 3 those
    // layers have nothing more to give from cycle 0 on, but layer 5 still
    // holds the channel until its hit is queued.
    start_events();
    stimulus.clear_frame();
    for (int hit = 0; hit < 8; hit++) stimulus.add_hit(5, pid, 2, 0, 10 * hit);
    for (int track = 0; track < CHANNELS; track++) begin
      int zrows [3] = '{5, 7, 11};
      for (int layer = 0; layer < LAYERS; layer++)
        stimulus.add_hit(layer, pid, zrows[track], 0, 100 + 10 * track);
    end
    send_tracks(3, 5'h1F, 6);
    stop_run();

    // Layer 0 sends PREFETCH_DEPTH to PREFETCH_DEPTH + 2 tracklets, all in
    // the window, so its compared entries are all in the window from cycle
    // PREFETCH_DEPTH - 3 on. Layer 5 sends its hit behind eight tracklets
    // below the window and holds the channel until cycle 6.
    start_events();
    for (int count = PREFETCH_DEPTH; count <= PREFETCH_DEPTH + 2; count++) begin
      stimulus.clear_frame();
      stimulus.add_hit(REFERENCE_LAYER, pid, 8, 0, 1000);
      for (int hit = 0; hit < count; hit++) stimulus.add_hit(0, pid, 8, 0, 990 + 3 * hit);
      for (int layer = 1; layer < 5; layer++)
        if (layer != REFERENCE_LAYER) stimulus.add_hit(layer, pid, 8, 0, 1000);
      for (int hit = 0; hit < 8; hit++) stimulus.add_hit(5, pid, 8, 0, 800 + 10 * hit);
      stimulus.add_hit(5, pid, 8, 0, 1000);
      send_tracks(1, 5'h1F, 6);
    end
    stop_run();

    // Layer 1 alone, its hit behind three tracklets below the window
    set_windows(5);
    write_register(TRACK_ADDRESS, 32'd1);
    start_events();
    stimulus.clear_frame();
    stimulus.add_hit(REFERENCE_LAYER, pid, 2, 0, 1000);
    for (int hit = 0; hit < 3; hit++) stimulus.add_hit(1, pid, 2, 0, 960 + 10 * hit);
    stimulus.add_hit(1, pid, 2, 0, 1000);
    send_tracks(1, 5'h02, 2);
    stop_run();

    // Full reference queue. Ten references of channel 1 wait while layer
    // 0's stream, steered to channel 2 alone, passes below their windows
    // for 40 cycles, so the ninth and tenth meet a full queue. The head
    // walks in those cycles, every reference makes a one-layer track and
    // none is lost.
    start_events();
    stimulus.clear_frame();
    for (int index = 0; index < 10; index++) stimulus.add_hit(REFERENCE_LAYER, pid, 8, 0, 1000 + 10 * index);
    for (int hit = 0; hit < 40; hit++) stimulus.add_hit(0, pid, 15, 0, 10 * hit);
    expect_word(stimulus.events_placed, 16'h7FE0, {1'b0, 6'd10, 3'd4, 1'b0, 5'd0});
    stimulus.send_frame(SLOT_ENTRIES);
    stop_run();
  endtask

  localparam int ADJACENT_ROUNDS = 16;

  task automatic run_walk_cases();
    logic [31:0] lost_before;
    logic [31:0] lost_after;
    logic [31:0] references_lost;
    int          close_edge;
    prepare_run();
    run_wait_cases();

    // Every reference of a full event is walked within its slot. The 64
    // tracks lie in one row of one channel, the first four within 3 of each
    // other and the rest 60 apart. Pid 1 is not one of the bench's pid
    // levels, so its weights are loaded here.
    for (int table_index = 0; table_index < 3; table_index++)
      for (int half = 0; half < 2; half++)
        write_register(WEIGHT_ADDRESS + 16'(4 * (1024 * table_index + 512 * half + 1)), 32'(7 + table_index));
    for (int layer = 0; layer < LAYERS; layer++) begin
      stimulus.factor[layer] = 128;
      write_register(PROJECTION_ADDRESS + 16'(4 * layer), 32'd128);
      if (layer != REFERENCE_LAYER) set_window(layer, 10, 127);
    end
    write_register(TRACK_ADDRESS, 32'd1);
    write_register(ELECTRON_ADDRESS, 32'd0);
    write_register(JET_ADDRESS, 32'd0);
    start_events();
    stimulus.clear_frame();
    for (int index = 0; index < SLOT_ENTRIES; index++)
      for (int layer = 0; layer < LAYERS; layer++)
        stimulus.add_hit(layer, 1, 2, 0, (index < 4) ? index : 60 * (index - 3));
    stimulus.send_frame(SLOT_ENTRIES);
    close_edge = sample_edge(stimulus.close_index[stimulus.close_index.size() - 1]);
    expect_pins(close_edge + LATENCY, 16'h7FFC, {1'b0, 6'd63, 3'd4, 6'd0});
    wait_edge(close_edge + LATENCY + 2);
    axi_step();
    read_register(LOST_COUNT_ADDRESS, references_lost);
    if (references_lost != 0)
      fail($sformatf("REFERENCE_LOST_COUNT reads %0d after the 64 tracks", references_lost));
    stop_run();

    configure(0, 6);
    for (int layer = 0; layer < LAYERS; layer++)
      if (layer != REFERENCE_LAYER) set_window(layer, 16, 8);
    start_events();

    // R6: four straight tracks behind five low lone references, and five
    // low noise hits in layer 0. Each track's reference waits until its
    // layer 0 hit has arrived, so every hit is gathered.
    stimulus.clear_frame();
    stimulus.add_track(-2000, 3, 4, 3, 6'h3F);
    stimulus.add_track(-500, 3, -2, 4, 6'h3F);
    stimulus.add_track(1000, 3, 7, 5, 6'h3F);
    stimulus.add_track(2500, 3, 0, 6, 6'h3F);
    for (int hit = 0; hit < 5; hit++) begin
      stimulus.add_hit(0, stimulus.random_pid(), 3, 0, -4000 + 10 * hit);
      stimulus.add_hit(REFERENCE_LAYER, stimulus.random_pid(), 3, 0, -3500 + 100 * hit);
    end
    stimulus.sort_frame();
    send_expected(16'h7FE0, {6'd4, 3'd4, 1'b0, 5'd0}, SLOT_ENTRIES);

    // R6: full occupancy with layer 1 skewed low. Every reference is still
    // walked within its slot, so none is lost.
    stimulus.random_event(SLOT_ENTRIES, 4, 1);
    stimulus.frame[1].delete();
    stimulus.add_noise(1, SLOT_ENTRIES, -4096, -2600);
    stimulus.sort_frame();
    send_expected(16'h0038, 16'h0000, SLOT_ENTRIES);

    // R7: back-to-back full events with leftovers above every reference
    for (int number = 0; number < 4; number++) begin
      stimulus.clear_frame();
      for (int track = 0; track < 5; track++)
        stimulus.add_track(stimulus.random_range(-3500, 3000), stimulus.random_range(0, 15),
                           stimulus.random_range(-10, 10), stimulus.random_level(0), 6'h3F);
      for (int layer = 0; layer < LAYERS; layer++) begin
        if (layer != REFERENCE_LAYER) stimulus.add_noise(layer, 6, 3900, 4095);
        stimulus.add_noise(layer, SLOT_ENTRIES - stimulus.frame[layer].size(), -4096,
                           (layer == REFERENCE_LAYER) ? 3400 : 3800);
      end
      stimulus.sort_frame();
      stimulus.send_frame(SLOT_ENTRIES);
    end
    stop_run();

    // R2: reference rows that overlap, every reference in a shared row, one
    // electron per event
    write_register(ZMASK_ADDRESS,     32'h007F_007F);
    write_register(ZMASK_ADDRESS + 4, 32'h0FE0_0FE0);
    write_register(ZMASK_ADDRESS + 8, 32'hFC00_FC00);
    start_events();
    for (int number = 0; number < 3; number++) begin
      int shared [4] = '{5, 6, 10, 11};
      stimulus.clear_frame();
      for (int track = 0; track < 4; track++)
        stimulus.add_track(-3000 + 1500 * track + stimulus.random_range(0, 400), shared[track],
                           stimulus.random_range(-5, 5),
                  (track == number) ? stimulus.pid_levels - 1 : 0, 6'h3F);
      stimulus.sort_frame();
      send_expected(16'h7FC3, {6'd4, 3'd4, 4'd0, 2'b01}, SLOT_ENTRIES);
    end
    stop_run();

    // Three references held in three channels by layer 4, which is still
    // delivering, all released together when it ends
    write_register(ZMASK_ADDRESS,     32'h007F_003F);
    write_register(ZMASK_ADDRESS + 4, 32'h0FE0_07C0);
    write_register(ZMASK_ADDRESS + 8, 32'h7C00_F800);
    start_events();
    stimulus.clear_frame();
    stimulus.add_track(100, 2, 0, 5, 6'h3F);
    stimulus.add_track(110, 8, 0, 6, 6'h3F);
    stimulus.add_track(120, 13, 0, 7, 6'h3F);
    stimulus.sort_frame();
    for (int hit = 0; hit < 17; hit++) stimulus.add_hit(4, stimulus.random_pid(), 15, 0, 200 + hit);
    send_expected(16'h7FE0, {6'd3, 3'd3, 1'b0, 5'd0}, SLOT_ENTRIES);
    stop_run();
    write_register(ZMASK_ADDRESS + 8, 32'hFC00_F800);

    // A steep tracklet among straight ones keeps its place and loses no hit
    read_register(HIT_LOST_ADDRESS, lost_before);
    start_events();
    stimulus.clear_frame();
    for (int track = 0; track < 6; track++) stimulus.add_track(-2500 + 1000 * track, 4, 2, 8, 6'h3F);
    stimulus.frame[3].push_back(stimulus.tracklet(stimulus.random_pid(), 4, 60, -1000));
    stimulus.frame[3].push_back(stimulus.tracklet(stimulus.random_pid(), 4, -62, 1020));
    stimulus.sort_frame();
    send_expected(16'h7FE0, {6'd6, 3'd4, 1'b0, 5'd0}, SLOT_ENTRIES);

    // References at a channel boundary with their hits in the next row
    stimulus.clear_frame();
    begin
      int reference_rows [4] = '{5, 6, 10, 11};
      int hit_rows [4]       = '{6, 5, 11, 10};
      for (int track = 0; track < 4; track++) begin
        stimulus.add_hit(REFERENCE_LAYER, stimulus.level_pid(9), reference_rows[track], 3,
                         -3000 + 2000 * track);
        for (int layer = 0; layer < LAYERS; layer++)
          if (layer != REFERENCE_LAYER)
            stimulus.add_hit(layer, stimulus.level_pid(9), hit_rows[track], 3, -3000 + 2000 * track + 4);
      end
    end
    stimulus.sort_frame();
    send_expected(16'h7FE0, {6'd4, 3'd4, 1'b0, 5'd0}, SLOT_ENTRIES);
    stop_run();
    read_register(HIT_LOST_ADDRESS, lost_after);
    if (lost_after != lost_before) fail("tracklets were lost around the steep tracklet");

    // Out of order: each layer shows an entry above the window among its
    // first entries, behind up to three in the window, while its stream
    // still carries low tracklets for other channels. Nothing holds once
    // that entry is queued, and none of the 16 references of the channel is
    // lost. From here on row 15 holds no reference.
    write_register(ZMASK_ADDRESS + 8, 32'hFC00_7800);
    start_events();
    for (int round = 0; round < 18; round++) begin
      int reference_rows [3] = '{2, 8, 13};
      int other_rows [3]     = '{12, 14, 2};
      int channel            = round % CHANNELS;
      stimulus.clear_frame();
      repeat (16) stimulus.add_hit(REFERENCE_LAYER, stimulus.level_pid(5), reference_rows[channel], 0, 100);
      for (int layer = 0; layer < LAYERS; layer++) begin
        int leading = stimulus.random_range(0, 3);
        if (layer == REFERENCE_LAYER) continue;
        for (int hit = 0; hit < leading; hit++)
          stimulus.add_hit(layer, stimulus.level_pid(5), reference_rows[channel], 0, 100 + hit);
        stimulus.add_hit(layer, stimulus.level_pid(5), reference_rows[channel], 0, 400);
        for (int hit = 0; hit < 56; hit++)
          stimulus.add_hit(layer, stimulus.level_pid(5), other_rows[channel], 0, -4000 + hit);
      end
      send_expected(16'h0020, 16'h0000, SLOT_ENTRIES);
    end

    // One layer sends every tracklet exactly on an edge of the window. Its
    // queue fills with entries in the window while its stream is still
    // delivering, and a layer whose compared entries are all in the window
    // does not hold, so all 16 references are walked. Each channel and layer
    // is tried at both edges, with every value of the edge's two lowest
    // bits.
    for (int round = 0; round < 8 * CHANNELS * (LAYERS - 1); round++) begin
      int reference_rows [3] = '{2, 8, 13};
      int channel            = round % CHANNELS;
      int layer              = (round / CHANNELS) % (LAYERS - 1);
      int variant            = round / (CHANNELS * (LAYERS - 1));
      int offset             = (variant < 4) ? 16 : -16;
      int reference          = stimulus.random_range(-3000, 3000);
      if (layer >= REFERENCE_LAYER) layer++;
      reference += ((variant - reference - offset) % 4 + 4) % 4;
      stimulus.clear_frame();
      repeat (16)
        stimulus.add_hit(REFERENCE_LAYER, stimulus.level_pid(5), reference_rows[channel], 0, reference);
      repeat (60)
        stimulus.add_hit(layer, stimulus.level_pid(5), reference_rows[channel], 0, reference + offset);
      send_expected(16'h0020, 16'h0000, SLOT_ENTRIES);
    end

    // A layer with its compared entries all in the window releases no other
    // layer. Reference 2 of the channel follows two references of row 15,
    // which are not walked, so it is at the head from cycle 0. Every other
    // layer sends its hit as entry 4, behind four tracklets of a row that
    // the channel does not gather. These hold the channel until the hits are
    // queued for cycle 2. One layer sends eight tracklets on the window's
    // edge instead, and its compared entries are all in the window from
    // cycle PREFETCH_DEPTH - 3 on. That lifts its own hold only, so the walk
    // still waits for the other layers' hits and every round makes a
    // six-layer track. Rounds that pick layer 2 have no edge layer.
    for (int round = 0; round < CHANNELS * LAYERS; round++) begin
      int reference_rows [3] = '{2, 8, 13};
      int other_rows [3]     = '{12, 14, 2};
      int channel            = round % CHANNELS;
      int edge_layer         = round / CHANNELS;
      int reference          = stimulus.random_range(-3000, 3000);
      stimulus.clear_frame();
      for (int index = 0; index < 2; index++)
        stimulus.add_hit(REFERENCE_LAYER, stimulus.level_pid(5), 15, 0, reference - 200 + index);
      stimulus.add_hit(REFERENCE_LAYER, stimulus.level_pid(5), reference_rows[channel], 0, reference);
      for (int layer = 0; layer < LAYERS; layer++) begin
        if (layer == REFERENCE_LAYER) continue;
        if (layer == edge_layer) begin
          repeat (8) stimulus.add_hit(layer, stimulus.level_pid(5), reference_rows[channel], 0, reference + 16);
          continue;
        end
        for (int filler = 0; filler < 4; filler++)
          stimulus.add_hit(layer, stimulus.level_pid(5), other_rows[channel], 0, -4000 + filler);
        stimulus.add_hit(layer, stimulus.level_pid(5), reference_rows[channel], 0, reference);
      end
      send_tracks(1, 5'h1F, 6);
    end
    stop_run();

    // Walk slots that end in consecutive cycles. A walk in a slot's last
    // cycle loads its candidate on the edge of that slot's end, and the next
    // slot's end follows one edge later. Each round sends a full event and
    // then two events of at most one tracklet per layer that close on the
    // next two edges, which gives them walk slots of one cycle. In the held
    // rounds layer 0's stream keeps channel 0's references of the full event
    // waiting until its last three cycles. Rounds follow at once, one event
    // every 22 cycles, the densest stream that the four buffer slots allow.
    // A track of one layer is enough, so that every walk of a held round
    // shows in a record.
    write_register(TRACK_ADDRESS, 32'd1);
    start_events();
    for (int round = 0; round < ADJACENT_ROUNDS; round++) begin
      bit held = (round / 4) % 2;
      if (held) begin
        stimulus.held_tail_event();
        send_expected(16'h7FF8, {1'b0, 6'd4, 3'd4, 6'd0}, SLOT_ENTRIES);
      end
      else begin
        stimulus.random_event(SLOT_ENTRIES, 4, 1);
        send_expected(16'h0018, 16'h0000, SLOT_ENTRIES);
      end

      // Track in channel 0, track elsewhere, lone reference, empty event
      for (int follower = 0; follower < 2; follower++) begin
        int shape = (round + follower) % 4;
        stimulus.clear_frame();
        if (shape < 2)
          stimulus.add_track(stimulus.random_range(-3000, 3000),
                             (shape == 0) ? stimulus.random_range(0, 5) : stimulus.random_range(6, 14),
                             stimulus.random_range(-5, 5), stimulus.random_level(stimulus.chance(50)), 6'h3F);
        if (shape == 2)
          stimulus.add_hit(REFERENCE_LAYER, stimulus.random_pid(), stimulus.random_range(0, 14), 0,
                           stimulus.random_range(-3000, 3000));
        if (shape == 3) send_expected(16'h7FF8, 16'h0000, 1);
        else if (held) send_expected(16'h7FF8, {1'b0, 6'd1, 3'd1, 6'd0}, 1);
        else send_expected(16'h0018, 16'h0000, 1);
      end
    end
    stop_run();
    write_register(ZMASK_ADDRESS + 8, 32'hFC00_F800);
    $display("FIGURE adjacent_slot_ends %0d", model.adjacent_slot_ends);
    $display("FIGURE adjacent_last_walks %0d", model.adjacent_last_walks);
    if (model.adjacent_slot_ends == 0 || model.adjacent_last_walks == 0)
      fail("no walk slot ended next to another with a walk in its last cycle");
    pass_run(1);
  endtask

  // ==========================================================================
  // Directed cases of the links and slots
  // ==========================================================================

  task automatic run_link_cases();
    int base;
    int first;
    start_run(0, 2);
    at_rise();

    // R1: link 5 two events ahead during walks, and once three ahead, which
    // drops that event alone
    begin
      int link5_start [10] = '{8, 26, 44, 72, 136, 200, 222, 256, 392, 456};
      first = stimulus.events_placed;
      base  = stimulus.queue_end();
      for (int number = 0; number < 10; number++) begin
        stimulus.random_event(16, 3, 1);
        for (int layer = 0; layer < 5; layer++)
          void'(stimulus.place_packed(layer, base + SLOT_ENTRIES * number + 8));
        if (number == 7) begin
          stimulus.pad_link(5, base + link5_start[number]);
          foreach (stimulus.frame[5][index])
            stimulus.link_queue[5].push_back({2'b10, stimulus.frame[5][index]});
          stimulus.pad_link(5, base + link5_start[number] + 30);
          stimulus.link_queue[5].push_back({2'b01, stimulus.next_random()});
        end
        else void'(stimulus.place_packed(5, base + link5_start[number]));
        expect_word(first + number, 16'h0018, (number == 7) ? 16'h0010 : 16'h0000);
      end
      for (int layer = 0; layer < LAYERS; layer++) stimulus.pad_link(layer, base + SLOT_ENTRIES * 10);
      stimulus.events_placed += 10;
    end

    // R8: one tracklet on the last link to close, in a slot whose previous
    // event held other data at the same entry
    for (int number = 0; number < 4; number++) begin
      stimulus.clear_frame();
      stimulus.add_track(700, 4, 10, 2, 6'h3F);
      stimulus.sort_frame();
      stimulus.send_frame(SLOT_ENTRIES);
    end
    stimulus.clear_frame();
    stimulus.add_hit(REFERENCE_LAYER, stimulus.level_pid(11), 4, 12, 702);
    base = stimulus.queue_end();
    for (int layer = 0; layer < 5; layer++) void'(stimulus.place_packed(layer, base));
    stimulus.clear_frame();
    stimulus.add_hit(5, stimulus.level_pid(13), 4, 13, 703);
    void'(stimulus.place_packed(5, base + SLOT_ENTRIES - 1));
    stimulus.align_links();
    expect_word(stimulus.events_placed, 16'h01C0, 16'h0040);
    stimulus.events_placed++;

    // Interface 5.3: a short event closing 10 cycles after a full one is
    // walked. Its noise lies above the tracks, so that each track's hits
    // are queued well before the slot ends.
    stimulus.random_event(SLOT_ENTRIES, 4, 1);
    stimulus.send_frame(SLOT_ENTRIES);
    stimulus.clear_frame();
    for (int track = 0; track < 3; track++)
      stimulus.add_track(-3000 + 2500 * track, 7, 1, 10, 6'h3F);
    for (int layer = 0; layer < LAYERS; layer++)
      if (layer != REFERENCE_LAYER) stimulus.add_noise(layer, 7, 3000, 4095);
    stimulus.sort_frame();
    send_expected(16'h01D8, 16'h00C0, 10);

    // The same with 11 tracklets on link 0, sent while the full event is
    // still arriving on the others: an overrun
    stimulus.random_event(SLOT_ENTRIES, 4, 1);
    while (stimulus.frame[0].size() > 50) void'(stimulus.frame[0].pop_back());
    base = stimulus.queue_end();
    for (int layer = 0; layer < LAYERS; layer++)
      void'(stimulus.place_packed(layer, (layer == 0) ? base
                                                      : base + SLOT_ENTRIES - stimulus.frame[layer].size()));
    stimulus.events_placed++;
    stimulus.random_event(11, 2, 1);
    void'(stimulus.place_packed(0, base + 52));
    for (int layer = 1; layer < LAYERS; layer++) begin
      while (stimulus.frame[layer].size() > 10) void'(stimulus.frame[layer].pop_back());
      void'(stimulus.place_packed(layer, base + SLOT_ENTRIES));
    end
    stimulus.align_links();
    expect_word(stimulus.events_placed, 16'h0018, 16'h0008);
    stimulus.events_placed++;

    // A 65th tracklet drops the event, on every link in turn and in the
    // cycle of the close, and the next event is walked
    for (int layer = 0; layer < LAYERS; layer++) begin
      stimulus.random_event(SLOT_ENTRIES, 2, 1);
      stimulus.add_noise(layer, 1, 4095, 4095);
      send_expected(16'h0018, 16'h0010, SLOT_ENTRIES + 1);
    end
    stimulus.random_event(20, 3, 0);
    send_expected(16'h0018, 16'h0000, SLOT_ENTRIES);
    stop_run();
    pass_run(1);
  endtask

  // ==========================================================================
  // Window edges, projection factors and saturation
  // ==========================================================================

  localparam int EDGE_EVENTS = 48;

  task automatic run_edges();
    stimulus.random_state = 32'h7F4A_7C15 ^ (seed * 32'h0100_0193);
    wait_edge(20);
    axi_step();
    load_tables();

    // Coefficients over their whole range, so that the fit saturates both ways
    for (int address = 0; address < 192; address++)
      write_register(COEFFICIENT_ADDRESS + 16'(4 * address),
                     stimulus.chance(50) ? stimulus.next_random() : stimulus.random_coefficients(address % 2));

    // Factors from half to twice the scale, and windows that never overlap
    // between neighbouring references
    for (int layer = 0; layer < LAYERS; layer++) begin
      stimulus.factor[layer] = stimulus.random_range(64, 255);
      write_register(PROJECTION_ADDRESS + 16'(4 * layer), 32'(stimulus.factor[layer]));
      if (layer != REFERENCE_LAYER)
        set_window(layer, stimulus.random_range(0, 150), stimulus.random_range(0, 30));
    end
    write_register(TRACK_ADDRESS, 32'd1);
    write_register(ELECTRON_ADDRESS, {9'd0, 7'(stimulus.random_range(20, 127)), 5'd0,
                                      11'(stimulus.random_range(100, 400))});
    write_register(JET_ADDRESS, {18'd0, 6'(stimulus.random_range(1, 4)), 1'b0,
                                 7'(stimulus.random_range(20, 127))});
    start_events();

    // Four references an event, so that every track is sent as a record
    for (int number = 0; number < EDGE_EVENTS; number++) begin
      stimulus.edge_event(4);
      stimulus.send_frame(32);
    end

    // 64 references of one event, each a track of one layer: the track
    // count saturates at 63 and no reference is lost
    stimulus.clear_frame();
    for (int index = 0; index < SLOT_ENTRIES; index++)
      stimulus.add_hit(REFERENCE_LAYER, stimulus.random_pid(), stimulus.random_range(0, 15),
                       stimulus.random_range(-63, 63), -4000 + 125 * index);
    send_expected(16'h7E38, {6'd63, 9'd0}, SLOT_ENTRIES);
    stop_run();
    pass_run(1);
  endtask

  // ==========================================================================
  // Directed cases of the sorter
  // ==========================================================================

  task automatic run_sorter_cases();
    int weak_counts [3] = '{12, 24, 44};
    start_run(0, 1);
    at_rise();

    // Equal pid sums across two groups of four. Weak references fill whole
    // groups first, then eight strong ones follow. The last entry of the
    // final group has bit 4 of its index set and meets list entries less
    // than 16 below it.
    foreach (weak_counts[round]) begin
      int references = weak_counts[round] + 8;
      stimulus.clear_frame();
      for (int index = 0; index < references; index++)
        stimulus.add_hit(REFERENCE_LAYER, stimulus.level_pid((index < weak_counts[round]) ? 2 : 9), 3, 0,
                         -3000 + 100 * index);
      send_expected(16'h7FE0, {1'b0, 6'(references), 3'd4, 6'd0}, SLOT_ENTRIES);
    end
    stop_run();

    // Fourth track of a group walked in the last cycle of the walk slot.
    // Channel 1 walks its reference at once. Layer 0 sends 64 tracklets
    // below the window of channel 0 in row 15, which channel 0 does not
    // gather, so the three references of channel 0 are held until the
    // stream ends and walk in the last three cycles.
    write_register(ZMASK_ADDRESS + 8, 32'hFC00_7800);
    start_events();
    stimulus.held_tail_event();
    send_expected(16'h7FE0, {1'b0, 6'd4, 3'd4, 6'd0}, SLOT_ENTRIES);
    stop_run();
    pass_run(1);
  endtask

  // ==========================================================================
  // Test selection
  // ==========================================================================

  initial begin
    #2;
    case (test_name)
      "workload":   run_workload();
      "random":     run_random();
      "registers":  run_registers();
      "control":    run_control();
      "core_reset": run_core_reset();
      "axi_reset":  run_axi_reset();
      "walk":       run_walk_cases();
      "links":      run_link_cases();
      "edges":      run_edges();
      "sorter":     run_sorter_cases();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
