// ============================================================================
// tmu_model.sv  Cycle-accurate reference model of Suva-TMU
// ============================================================================

package tmu_model_pkg;

  // ==========================================================================
  // Sizes and cycle offsets
  // ==========================================================================

  localparam int LAYERS          = 6;
  localparam int CHANNELS        = 3;
  localparam int SLOTS           = 4;
  localparam int SLOT_ENTRIES    = 64;
  localparam int REFERENCE_LAYER = 2;
  localparam int PREFETCH_DEPTH  = 4;
  localparam int LAYER_DEPTH     = PREFETCH_DEPTH + 3;
  localparam int REFERENCE_DEPTH = 8;
  localparam int LATENCY         = 88;
  localparam int READ_END        = 65;
  localparam int STREAM_LAG      = 5;
  localparam int WALK_LAG        = 3;
  localparam int RESET_ENTRY     = 7;
  localparam int RESET_EXIT      = 7;
  localparam int RUN_EFFECT      = 8;
  localparam int HISTORY         = 1024;

  // Arrays that hold queues are sized to a power of two. Verilator 5.046
  // empties a queue that push_back, pop_front or an element write reaches
  // through an index that needs a bounds check.
  localparam int LAYER_ARRAY     = 8;
  localparam int CHANNEL_ARRAY   = 4;

  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [15:0] CTRL_ADDRESS          = 16'h0000;
  localparam logic [15:0] STATUS_ADDRESS        = 16'h0004;
  localparam logic [15:0] EVENT_COUNT_ADDRESS   = 16'h0008;
  localparam logic [15:0] OVERRUN_COUNT_ADDRESS = 16'h000C;
  localparam logic [15:0] DROP_COUNT_ADDRESS    = 16'h0010;
  localparam logic [15:0] LOST_COUNT_ADDRESS    = 16'h0014;
  localparam logic [15:0] HIT_LOST_ADDRESS      = 16'h0018;
  localparam logic [15:0] PROJECTION_ADDRESS    = 16'h0020;
  localparam logic [15:0] WINDOW_ADDRESS        = 16'h0040;
  localparam logic [15:0] ZMASK_ADDRESS         = 16'h0060;
  localparam logic [15:0] TRACK_ADDRESS         = 16'h0070;
  localparam logic [15:0] ELECTRON_ADDRESS      = 16'h0074;
  localparam logic [15:0] JET_ADDRESS           = 16'h0078;
  localparam logic [15:0] COEFFICIENT_ADDRESS   = 16'h1000;
  localparam logic [15:0] WEIGHT_ADDRESS        = 16'h2000;

  localparam logic [31:0] PROJECTION_MASK = 32'h0000_00FF;
  localparam logic [31:0] WINDOW_MASK     = 32'h007F_03FF;
  localparam logic [31:0] TRACK_MASK      = 32'h0000_0007;
  localparam logic [31:0] ELECTRON_MASK   = 32'h007F_07FF;
  localparam logic [31:0] JET_MASK        = 32'h0000_3F7F;

  localparam logic [31:0] ZMASK_RESET [CHANNELS] = '{32'h007F_003F, 32'h0FE0_07C0, 32'hFC00_F800};

  // ==========================================================================
  // Records and entries
  // ==========================================================================

  typedef enum int {BELOW, INSIDE, ABOVE} entry_class_e;

  typedef struct {
    int position;
    int deflection;
    int pid;
    int zrow;
    int layer;
    int index;
    int tag;
  } entry_t;

  typedef struct {
    int channel;
    int index;
    int zrow;
    int position;
    int deflection;
    int pid_sum;
    int momentum;
    int pattern;
    int layer_count;
    bit electron;
  } track_t;

  typedef struct {
    bit           valid;
    logic [15:0]  word;
    logic [3:0]   record_valid;
    logic [255:0] records;
    int           event_number;
    int           close_edge;
  } east_t;

  // One AXI access as the bench saw it, handed to the model at the edge
  // of its response.
  class tmu_access;
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [1:0]  response;
    logic [31:0] read_data;
    int          accept_edge;
    bit          aborted;
    bit          exact;
    bit          run_change;
    bit          resolved;
    logic [7:0]  boundary;
    bit          done;
    tmu_access   partner;
    function new();
      write       = 0;
      address     = '0;
      data        = '0;
      strobe      = '0;
      response    = '0;
      read_data   = '0;
      accept_edge = -1;
      aborted     = 0;
      exact       = 1;
      run_change  = 0;
      resolved    = 1;
      boundary    = '0;
      done        = 0;
      partner     = null;
    endfunction
  endclass

  // Link inputs sampled at one clk edge, the east outputs driven from it
  // and the accesses that the model takes at that edge.
  class tmu_edge;
    int           number;
    bit           reset_level;
    logic [31:0]  data [LAYERS];
    bit           valid [LAYERS];
    bit           eoe [LAYERS];
    bit           trg_valid;
    logic [15:0]  trg_word;
    logic [3:0]   trg_record_valid;
    logic [255:0] trg_record;
    tmu_access    accesses [$];
  endclass

  class tmu_event;
    int          number;
    int          close_edge;
    bit          closed;
    bit          accepted;
    bit          dropped;
    bit          overrun;
    bit          walked;
    int          read_start;
    int          read_end;
    int          stream_start;
    int          depth;
    int          tag;
    int          references_lost;
    logic [31:0] tracklets [LAYER_ARRAY][$];
    track_t      tracks [$];
    int          walked_hits [SLOT_ENTRIES][LAYERS];
    bit          reference_walked [SLOT_ENTRIES];
    east_t       result;

    function new(int number);
      this.number     = number;
      close_edge      = -1;
      closed          = 0;
      accepted        = 0;
      dropped         = 0;
      overrun         = 0;
      walked          = 0;
      read_start      = 0;
      read_end        = 0;
      stream_start    = 0;
      depth           = 0;
      tag             = -1;
      references_lost = 0;
      result          = '{valid: 0, word: '0, record_valid: '0, records: '0, event_number: number,
                          close_edge: -1};
      for (int index = 0; index < SLOT_ENTRIES; index++) begin
        reference_walked[index] = 0;
        for (int layer = 0; layer < LAYERS; layer++) walked_hits[index][layer] = -1;
      end
    endfunction

    function int count(int layer);
      return tracklets[layer].size();
    endfunction
  endclass

  // ==========================================================================
  // Field helpers
  // ==========================================================================

  function automatic int tracklet_position(logic [31:0] word);
    logic signed [12:0] value = word[12:0];
    return int'(value);
  endfunction

  function automatic int tracklet_deflection(logic [31:0] word);
    logic signed [6:0] value = word[19:13];
    return int'(value);
  endfunction

  function automatic int tracklet_zrow(logic [31:0] word);
    return int'(word[23:20]);
  endfunction

  function automatic int tracklet_pid(logic [31:0] word);
    return int'(word[31:24]);
  endfunction

  function automatic int magnitude(int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int pattern_bit(int layer);
    return (layer < REFERENCE_LAYER) ? layer : layer - 1;
  endfunction

  function automatic string describe_word(logic [15:0] word);
    return $sformatf("e=%0d de=%0d jet=%0d ovr=%0d drop=%0d lost=%0d rec=%0d trk=%0d par=%0d",
                     word[0], word[1], word[2], word[3], word[4], word[5],
                     word[8:6], word[14:9], word[15]);
  endfunction

  function automatic string describe_record(logic [63:0] record);
    logic signed [13:0] position   = record[13:0];
    logic signed [6:0]  deflection = record[20:14];
    logic signed [7:0]  momentum   = record[28:21];
    return $sformatf("pos=%0d defl=%0d pt=%0d pid=%0d pat=%05b ch=%0d zrow=%0d ref=%0d e=%0d layers=%0d ev=%0d",
                     position, deflection, momentum, record[39:29], record[44:40],
                     record[46:45], record[50:47], record[56:51], record[57],
                     record[60:58], record[63:61]);
  endfunction

  // ==========================================================================
  // Model
  // ==========================================================================

  class tmu_model;

    // Registers and tables
    logic [31:0] projection [LAYERS];
    logic [31:0] window [LAYERS];
    logic [31:0] zmask [CHANNELS];
    logic [31:0] track_register;
    logic [31:0] electron_register;
    logic [31:0] jet_register;
    bit          run;
    int          boundary;
    int          previous_boundary;
    logic [31:0] coefficients [256];
    bit          coefficient_known [256];
    logic [7:0]  weights [3][1024];
    bit          weight_known [3][1024];
    bit          uncertain_write;
    tmu_access   uncertain_access;

    // Counters
    int          event_count;
    int          overrun_count;
    int          drop_count;
    int          reference_lost_count;
    int          hit_lost_count;

    // Links and events
    int          eoe_count [LAYERS];
    int          next_close;
    tmu_event    events [int];
    tmu_event    pending [$];
    tmu_event    stream [$];
    int          last_read_end;
    int          walked_count;

    // Z-channels
    entry_t      reference_queue [CHANNEL_ARRAY][$];
    entry_t      layer_queue [CHANNEL_ARRAY][LAYER_ARRAY][$];
    entry_class_e classes [CHANNELS][LAYERS][PREFETCH_DEPTH];

    // Core reset sequencing
    bit          in_reset;
    bit          reset_seen;
    bit          release_seen;
    int          reset_edge;
    int          release_edge;

    // History for access checks
    bit          idle_history [HISTORY];
    int          count_history [HISTORY];
    int          current_edge;

    // Statistics
    int          words_sent;
    int          records_sent;
    int          walked_events;
    int          overrun_events;
    int          dropped_events;
    int          ideal_tracks;
    int          gathered_tracks;
    int          unknown_lookups;
    int          adjacent_slot_ends;
    int          adjacent_last_walks;
    int          previous_slot_end;
    bit          previous_last_walk;
    bit          previous_adjacent;
    int          trace_event;
    string       error;

    function new();
      for (int address = 0; address < 256; address++) coefficient_known[address] = 0;
      for (int table_index = 0; table_index < 3; table_index++)
        for (int address = 0; address < 1024; address++) weight_known[table_index][address] = 0;
      for (int edge_index = 0; edge_index < HISTORY; edge_index++) begin
        idle_history[edge_index]  = 1;
        count_history[edge_index] = 0;
      end
      clear();
      in_reset            = 1;
      reset_seen          = 0;
      release_seen        = 0;
      reset_edge          = 0;
      release_edge        = 0;
      current_edge        = 0;
      words_sent          = 0;
      records_sent        = 0;
      walked_events       = 0;
      overrun_events      = 0;
      dropped_events      = 0;
      ideal_tracks        = 0;
      gathered_tracks     = 0;
      unknown_lookups     = 0;
      adjacent_slot_ends  = 0;
      adjacent_last_walks = 0;
      previous_slot_end   = -2;
      previous_last_walk  = 0;
      previous_adjacent   = 0;
      trace_event         = -1;
      error               = "";
    endfunction

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    function void clear();
      for (int layer = 0; layer < LAYERS; layer++) begin
        projection[layer] = 32'd128;
        window[layer]     = 32'd0;
        eoe_count[layer]  = 0;
      end
      for (int channel = 0; channel < CHANNELS; channel++) begin
        zmask[channel] = ZMASK_RESET[channel];
        reference_queue[channel].delete();
        for (int layer = 0; layer < LAYERS; layer++) layer_queue[channel][layer].delete();
      end
      track_register       = 32'd4;
      electron_register    = 32'd0;
      jet_register         = 32'd0;
      run                  = 0;
      boundary             = 0;
      previous_boundary    = 0;
      event_count          = 0;
      overrun_count        = 0;
      drop_count           = 0;
      reference_lost_count = 0;
      hit_lost_count       = 0;
      next_close           = 0;
      last_read_end        = 0;
      walked_count         = 0;
      uncertain_write      = 0;
      events.delete();
      pending.delete();
      stream.delete();
    endfunction

    // ------------------------------------------------------------------------
    // Configuration views
    // ------------------------------------------------------------------------

    function int window_position(int layer);
      return int'(window[layer][9:0]);
    endfunction

    function int window_deflection(int layer);
      return int'(window[layer][22:16]);
    endfunction

    function int project(int layer, int position);
      return (position * int'(projection[layer][7:0])) >>> 7;
    endfunction

    function int weight(int layer, logic [31:0] word);
      int deflection = tracklet_deflection(word);
      int steep      = (deflection >= 32 || deflection <= -32) ? 1 : 0;
      int address    = 512 * (layer % 2) + 256 * steep + tracklet_pid(word);
      if (!weight_known[layer / 2][address]) unknown_lookups++;
      return int'(weights[layer / 2][address]);
    endfunction

    function bit idle();
      return !run && (next_close >= boundary) && (pending.size() == 0);
    endfunction

    function int highest_count();
      int highest = eoe_count[0];
      for (int layer = 1; layer < LAYERS; layer++)
        if (eoe_count[layer] > highest) highest = eoe_count[layer];
      return highest;
    endfunction

    function tmu_event find_event(int number);
      if (!events.exists(number)) events[number] = new(number);
      return events[number];
    endfunction

    // ------------------------------------------------------------------------
    // Register and table access
    // ------------------------------------------------------------------------

    function automatic logic [31:0] merge(logic [31:0] old_value, logic [31:0] data,
                                          logic [3:0] strobe, logic [31:0] mask);
      logic [31:0] byte_mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
      return ((old_value & ~byte_mask) | (data & byte_mask)) & mask;
    endfunction

    // Kind of address: 0 unmapped, 1 register, 2 read-only register, 3 table
    function int address_kind(logic [15:0] address);
      logic [15:0] word_address = {address[15:2], 2'b00};
      if (word_address == CTRL_ADDRESS) return 1;
      if (word_address >= STATUS_ADDRESS && word_address <= HIT_LOST_ADDRESS) return 2;
      if (word_address >= PROJECTION_ADDRESS && word_address < PROJECTION_ADDRESS + 4 * LAYERS) return 1;
      if (word_address >= WINDOW_ADDRESS && word_address < WINDOW_ADDRESS + 4 * LAYERS) return 1;
      if (word_address >= ZMASK_ADDRESS && word_address < ZMASK_ADDRESS + 4 * CHANNELS) return 1;
      if (word_address >= TRACK_ADDRESS && word_address <= JET_ADDRESS) return 1;
      if (word_address >= COEFFICIENT_ADDRESS && word_address < COEFFICIENT_ADDRESS + 16'h0400) return 3;
      if (word_address >= WEIGHT_ADDRESS && word_address < WEIGHT_ADDRESS + 16'h3000) return 3;
      return 0;
    endfunction

    function logic [31:0] read_value(logic [15:0] address);
      logic [15:0] word_address = {address[15:2], 2'b00};
      int          index;
      case (word_address)
        CTRL_ADDRESS:          return {31'd0, run};
        STATUS_ADDRESS:        return {8'd0, 8'(boundary), 8'(next_close), 6'd0, run, idle()};
        EVENT_COUNT_ADDRESS:   return {16'd0, 16'(event_count)};
        OVERRUN_COUNT_ADDRESS: return {16'd0, 16'(overrun_count)};
        DROP_COUNT_ADDRESS:    return {16'd0, 16'(drop_count)};
        LOST_COUNT_ADDRESS:    return {16'd0, 16'(reference_lost_count)};
        HIT_LOST_ADDRESS:      return {16'd0, 16'(hit_lost_count)};
        TRACK_ADDRESS:         return track_register;
        ELECTRON_ADDRESS:      return electron_register;
        JET_ADDRESS:           return jet_register;
        default: ;
      endcase
      if (word_address >= PROJECTION_ADDRESS && word_address < PROJECTION_ADDRESS + 4 * LAYERS)
        return projection[(word_address - PROJECTION_ADDRESS) >> 2];
      if (word_address >= WINDOW_ADDRESS && word_address < WINDOW_ADDRESS + 4 * LAYERS) begin
        index = (word_address - WINDOW_ADDRESS) >> 2;
        return (index == REFERENCE_LAYER) ? 32'd0 : window[index];
      end
      if (word_address >= ZMASK_ADDRESS && word_address < ZMASK_ADDRESS + 4 * CHANNELS)
        return zmask[(word_address - ZMASK_ADDRESS) >> 2];
      if (word_address >= COEFFICIENT_ADDRESS && word_address < COEFFICIENT_ADDRESS + 16'h0400)
        return coefficients[(word_address - COEFFICIENT_ADDRESS) >> 2];
      if (word_address >= WEIGHT_ADDRESS && word_address < WEIGHT_ADDRESS + 16'h3000) begin
        index = (word_address - WEIGHT_ADDRESS) >> 2;
        return {24'd0, weights[index / 1024][index % 1024]};
      end
      return 32'd0;
    endfunction

    function bit value_known(logic [15:0] address);
      logic [15:0] word_address = {address[15:2], 2'b00};
      int          index;
      if (word_address >= COEFFICIENT_ADDRESS && word_address < COEFFICIENT_ADDRESS + 16'h0400)
        return coefficient_known[(word_address - COEFFICIENT_ADDRESS) >> 2];
      if (word_address >= WEIGHT_ADDRESS && word_address < WEIGHT_ADDRESS + 16'h3000) begin
        index = (word_address - WEIGHT_ADDRESS) >> 2;
        return weight_known[index / 1024][index % 1024];
      end
      return 1;
    endfunction

    function void write_value(logic [15:0] address, logic [31:0] data, logic [3:0] strobe);
      logic [15:0] word_address = {address[15:2], 2'b00};
      int          index;
      if (word_address == TRACK_ADDRESS)    track_register    = merge(track_register, data, strobe, TRACK_MASK);
      if (word_address == ELECTRON_ADDRESS)
        electron_register = merge(electron_register, data, strobe, ELECTRON_MASK);
      if (word_address == JET_ADDRESS)      jet_register      = merge(jet_register, data, strobe, JET_MASK);
      if (word_address >= PROJECTION_ADDRESS && word_address < PROJECTION_ADDRESS + 4 * LAYERS) begin
        index = (word_address - PROJECTION_ADDRESS) >> 2;
        projection[index] = merge(projection[index], data, strobe, PROJECTION_MASK);
      end
      if (word_address >= WINDOW_ADDRESS && word_address < WINDOW_ADDRESS + 4 * LAYERS) begin
        index = (word_address - WINDOW_ADDRESS) >> 2;
        if (index != REFERENCE_LAYER) window[index] = merge(window[index], data, strobe, WINDOW_MASK);
      end
      if (word_address >= ZMASK_ADDRESS && word_address < ZMASK_ADDRESS + 4 * CHANNELS) begin
        index = (word_address - ZMASK_ADDRESS) >> 2;
        zmask[index] = merge(zmask[index], data, strobe, 32'hFFFF_FFFF);
      end
      if (word_address >= COEFFICIENT_ADDRESS && word_address < COEFFICIENT_ADDRESS + 16'h0400) begin
        index = (word_address - COEFFICIENT_ADDRESS) >> 2;
        coefficients[index] = merge(coefficient_known[index] ? coefficients[index] : 32'd0,
                                    data, strobe, 32'hFFFF_FFFF);
        if (strobe == 4'hF) coefficient_known[index] = 1;
      end
      if (word_address >= WEIGHT_ADDRESS && word_address < WEIGHT_ADDRESS + 16'h3000) begin
        index = (word_address - WEIGHT_ADDRESS) >> 2;
        if (strobe[0]) begin
          weights[index / 1024][index % 1024]      = data[7:0];
          weight_known[index / 1024][index % 1024] = 1;
        end
      end
    endfunction

    // Idle over the edges of an access, 1 always, 0 never, 2 mixed.
    // The window opens a few edges early because the status flag may
    // trail the last trigger word.
    function int idle_over(int first_edge, int last_edge);
      bit seen_idle = 0;
      bit seen_busy = 0;
      for (int edge_index = first_edge - 4; edge_index <= last_edge; edge_index++) begin
        if (edge_index < 0 || edge_index > current_edge || current_edge - edge_index >= HISTORY) continue;
        if (idle_history[edge_index % HISTORY]) seen_idle = 1;
        else seen_busy = 1;
      end
      if (seen_idle && !seen_busy) return 1;
      if (seen_busy && !seen_idle) return 0;
      return 2;
    endfunction

    function void fail(string message);
      if (error == "") error = message;
    endfunction

    function void apply_access(tmu_access access);
      int          kind = address_kind(access.address);
      int          idle_state = idle_over(access.accept_edge, current_edge);
      logic [1:0]  expected;
      logic [31:0] expected_data;
      bit          loose;

      if (access.run_change) begin
        apply_run(access);
        return;
      end

      if (access.aborted) begin
        if (access.write && kind != 0 && kind != 2) begin
          uncertain_write  = 1;
          uncertain_access = access;
        end
        return;
      end

      expected = OKAY;
      loose    = !access.exact;
      if (kind == 0) expected = SLVERR;
      if (kind == 3 && idle_state == 0) expected = SLVERR;
      if (kind == 3 && idle_state == 2) loose = 1;
      if (kind == 2 && access.write) loose = 1;

      if (!loose && access.response != expected) begin
        fail($sformatf("AXI %s of 0x%04h answered %0d, expected %0d",
                       access.write ? "write" : "read", access.address, access.response, expected));
        return;
      end
      if (access.response != OKAY && access.response != SLVERR) begin
        fail($sformatf("AXI response %0d is not OKAY or SLVERR", access.response));
        return;
      end
      if (access.response != OKAY) return;
      if (kind == 0) begin
        fail($sformatf("AXI access to unmapped 0x%04h answered OKAY", access.address));
        return;
      end

      if (!access.write && access.address[15:2] == STATUS_ADDRESS[15:2] &&
          access.read_data[0] && idle_state == 0) begin
        fail("STATUS.idle read as 1 while an accepted event had not sent its trigger word");
        return;
      end

      if (access.write) begin
        if (kind == 2) return;
        if (access.address[15:2] == CTRL_ADDRESS[15:2]) begin
          if (access.strobe[0] && access.data[0] != run) fail("CTRL written without a run change record");
          return;
        end
        write_value(access.address, access.data, access.strobe);
        return;
      end

      if (uncertain_write && uncertain_access.address[15:2] == access.address[15:2]) begin
        logic [31:0] previous_value = read_value(access.address);
        write_value(uncertain_access.address, uncertain_access.data, uncertain_access.strobe);
        if (read_value(access.address) != access.read_data) begin
          write_value(uncertain_access.address, previous_value, 4'hF);
        end
        uncertain_write = 0;
      end

      if (!access.exact || !value_known(access.address)) return;
      expected_data = read_value(access.address);
      if (access.read_data != expected_data)
        fail($sformatf("AXI read of 0x%04h returned 0x%08h, expected 0x%08h",
                       access.address, access.read_data, expected_data));
    endfunction

    // A run change takes effect at an edge between its acceptance and
    // eight edges after its response, so the boundary read from STATUS
    // must equal one more than the highest event count at some edge of
    // that span.
    function void apply_run(tmu_access access);
      bit new_run = access.strobe[0] ? access.data[0] : run;
      int highest = highest_count();
      int lowest  = highest;
      int value;
      bit found   = 0;

      if (access.response != OKAY) begin
        fail($sformatf("CTRL write answered %0d", access.response));
        return;
      end
      if (new_run == run) begin
        if (8'(boundary) != access.boundary)
          fail($sformatf("rewriting run moved the boundary from %0d to %0d",
                         8'(boundary), access.boundary));
        return;
      end

      if (current_edge - access.accept_edge < HISTORY && access.accept_edge >= 0)
        lowest = count_history[access.accept_edge % HISTORY];
      for (int candidate = lowest + 1; candidate <= highest + 1; candidate++) begin
        if (8'(candidate) == access.boundary) begin
          value = candidate;
          found = 1;
        end
      end
      if (!found) begin
        fail($sformatf("run boundary %0d outside the event counts %0d to %0d of the write",
                       access.boundary, lowest + 1, highest + 1));
        return;
      end
      run               = new_run;
      previous_boundary = boundary;
      boundary          = value;
    endfunction

    // ------------------------------------------------------------------------
    // One clock edge
    // ------------------------------------------------------------------------

    function east_t step(int edge_number, bit reset_level, logic [31:0] data [LAYERS],
                         bit valid [LAYERS], bit eoe [LAYERS]);
      east_t east;
      current_edge = edge_number;
      east = '{valid: 0, word: '0, record_valid: '0, records: '0, event_number: -1, close_edge: -1};

      if (!reset_level && !reset_seen) begin
        reset_seen = 1;
        reset_edge = edge_number;
      end
      if (reset_level && reset_seen && !release_seen) begin
        release_seen = 1;
        release_edge = edge_number;
      end
      if (!in_reset && reset_seen && edge_number >= reset_edge + RESET_ENTRY) begin
        clear();
        in_reset = 1;
      end
      if (in_reset && release_seen && edge_number >= release_edge + RESET_EXIT) begin
        in_reset     = 0;
        reset_seen   = 0;
        release_seen = 0;
      end

      if (!in_reset) begin
        sample_links(edge_number, data, valid, eoe);
        walk_cycle(edge_number);
        east = send(edge_number);
      end

      idle_history[edge_number % HISTORY]  = in_reset ? 1'b1 : idle();
      count_history[edge_number % HISTORY] = highest_count();
      return east;
    endfunction

    // ------------------------------------------------------------------------
    // Link inputs, slots and the drop rule
    // ------------------------------------------------------------------------

    // Event k - 4 holds the slot until its read slot ends at F, or until
    // n + 1 when it is not walked.
    function bit slot_busy(int number, int edge_number);
      tmu_event previous;
      if (number < SLOTS || !events.exists(number - SLOTS)) return 0;
      previous = events[number - SLOTS];
      if (!previous.closed) return 1;
      if (previous.walked) return edge_number < previous.read_end;
      return edge_number < previous.close_edge + 1;
    endfunction

    function void sample_links(int edge_number, logic [31:0] data [LAYERS],
                               bit valid [LAYERS], bit eoe [LAYERS]);
      for (int layer = 0; layer < LAYERS; layer++) begin
        int       number = eoe_count[layer];
        tmu_event current;
        if (!valid[layer] && !eoe[layer]) continue;
        current = find_event(number);
        if (slot_busy(number, edge_number)) current.dropped = 1;
        if (valid[layer]) begin
          if (current.count(layer) >= SLOT_ENTRIES) current.dropped = 1;
          else current.tracklets[layer].push_back(data[layer]);
        end
        if (eoe[layer]) eoe_count[layer]++;
      end

      begin
        bit all_closed = 1;
        for (int layer = 0; layer < LAYERS; layer++)
          if (eoe_count[layer] <= next_close) all_closed = 0;
        if (all_closed) begin
          close_event(find_event(next_close), edge_number);
          next_close++;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Close, acceptance and the read slot schedule
    // ------------------------------------------------------------------------

    // Events from the boundary on take the run value of the last change,
    // those from the previous boundary the value before it, and those still
    // open before the previous boundary the new value.
    function bit accepted(int number);
      if (number >= boundary) return run;
      if (number >= previous_boundary) return !run;
      return run;
    endfunction

    function void close_event(tmu_event closing, int edge_number);
      int depth = 0;
      int slot_length;

      closing.closed     = 1;
      closing.close_edge = edge_number;
      closing.accepted   = accepted(closing.number);
      for (int layer = 0; layer < LAYERS; layer++)
        if (closing.count(layer) > depth) depth = closing.count(layer);
      closing.depth = depth;

      if (!closing.accepted) begin
        events.delete(closing.number - 8);
        return;
      end

      if (!closing.dropped) begin
        closing.read_end   = edge_number + READ_END;
        closing.read_start = (edge_number + 1 > last_read_end) ? edge_number + 1 : last_read_end;
        slot_length        = closing.read_end - closing.read_start;
        if (slot_length >= ((depth > 1) ? depth : 1)) begin
          closing.walked       = 1;
          closing.stream_start = closing.read_start + STREAM_LAG;
          closing.tag          = walked_count;
          walked_count++;
          last_read_end        = closing.read_end;
          stream.push_back(closing);
        end
        else begin
          closing.overrun = 1;
          finish_event(closing);
        end
      end
      else begin
        finish_event(closing);
      end
      pending.push_back(closing);
      events.delete(closing.number - 8);
    endfunction

    // ------------------------------------------------------------------------
    // The window walk
    // ------------------------------------------------------------------------

    function entry_t make_entry(tmu_event source, int layer, int index);
      entry_t      entry;
      logic [31:0] word = source.tracklets[layer][index];
      entry.position   = project(layer, tracklet_position(word));
      entry.deflection = tracklet_deflection(word);
      entry.pid        = tracklet_pid(word);
      entry.zrow       = tracklet_zrow(word);
      entry.layer      = layer;
      entry.index      = index;
      entry.tag        = source.tag;
      return entry;
    endfunction

    function int reference_channel(int zrow);
      for (int channel = 0; channel < CHANNELS; channel++)
        if (zmask[channel][zrow]) return channel;
      return -1;
    endfunction

    function void walk_cycle(int cycle);
      tmu_event current = null;
      bit       has_reference [CHANNELS];
      bit       ready [CHANNELS];
      int       walker = -1;
      int       arriving;
      int       slot_cycle;
      int       passed = -1;
      bit       reference_done;
      bit       arrives [CHANNELS];
      int       spare = 0;

      if (stream.size() > 0 && cycle >= stream[0].stream_start + WALK_LAG) current = stream[0];
      if (current != null) begin
        arriving       = cycle - current.stream_start;
        slot_cycle     = arriving - WALK_LAG;
        reference_done = arriving >= current.count(REFERENCE_LAYER);
        passed         = ((arriving - 1 < current.count(REFERENCE_LAYER)) ? arriving - 1
                                                                          : current.count(REFERENCE_LAYER) - 1);
        if (passed < WALK_LAG) passed = -1;
      end

      // References arriving from the crossbar
      for (int channel = 0; channel < CHANNELS; channel++) arrives[channel] = 0;
      foreach (stream[stream_index]) begin
        tmu_event source = stream[stream_index];
        int       index  = cycle - source.stream_start;
        int       target;
        if (index < 0 || index >= source.count(REFERENCE_LAYER)) continue;
        target = reference_channel(tracklet_zrow(source.tracklets[REFERENCE_LAYER][index]));
        if (target >= 0) arrives[target] = 1;
      end

      // The spare count is counted afresh in every cycle instead of kept
      // running, so that it checks the running count of the design.
      if (current != null) begin
        int queued     = 0;
        int not_passed = current.count(REFERENCE_LAYER) - arriving;
        for (int channel = 0; channel < CHANNELS; channel++)
          foreach (reference_queue[channel][position])
            if (reference_queue[channel][position].tag == current.tag) queued++;
        if (not_passed < 0) not_passed = 0;
        spare = (current.read_end - current.read_start - slot_cycle) - queued - not_passed;
        if (spare < 0)
          fail($sformatf("model: spare count %0d in cycle %0d of the walk slot of event %0d",
                         spare, slot_cycle, current.number));
      end

      // Classify and hold
      for (int channel = 0; channel < CHANNELS; channel++) begin
        int reference_position = 0;
        bit hold = 0;
        has_reference[channel] = (current != null) && (reference_queue[channel].size() > 0) &&
                                 (reference_queue[channel][0].tag == current.tag);
        if (has_reference[channel]) reference_position = reference_queue[channel][0].position;

        for (int layer = 0; layer < LAYERS; layer++) begin
          int compared;
          bit any_above  = 0;
          bit all_inside = 1;
          bit unfinished;
          if (layer == REFERENCE_LAYER) continue;
          compared = (layer_queue[channel][layer].size() < PREFETCH_DEPTH) ?
                     layer_queue[channel][layer].size() : PREFETCH_DEPTH;
          for (int position = 0; position < compared; position++) begin
            entry_t       entry = layer_queue[channel][layer][position];
            entry_class_e class_value = INSIDE;
            if (current == null || entry.tag != current.tag) class_value = ABOVE;
            else if (has_reference[channel]) begin
              if (entry.position < reference_position - window_position(layer)) class_value = BELOW;
              else if (entry.position > reference_position + window_position(layer)) class_value = ABOVE;
            end
            else if (reference_done) class_value = BELOW;
            else if (passed >= 0 &&
                     entry.position < project(REFERENCE_LAYER,
                                              tracklet_position(current.tracklets[REFERENCE_LAYER][passed]))
                                      - window_position(layer)) class_value = BELOW;
            classes[channel][layer][position] = class_value;
            if (class_value == ABOVE) any_above = 1;
            if (class_value != INSIDE) all_inside = 0;
          end
          if (compared < PREFETCH_DEPTH) all_inside = 0;
          unfinished = 0;
          if (has_reference[channel] && arriving < current.count(layer))
            unfinished = project(layer, tracklet_position(current.tracklets[layer][arriving])) <=
                         reference_position + window_position(layer);

          // Compared entries all in window leave the layer nothing more to
          // offer, so it lifts its own hold and no other layer's.
          if (unfinished && !any_above && !all_inside) hold = 1;
        end
        ready[channel] = has_reference[channel] && !hold;
      end

      if (current != null && current.number == trace_event)
        trace_cycle(cycle, current, has_reference, ready, spare);

      // Grant to a full queue that a reference arrives for
      for (int channel = 0; channel < CHANNELS; channel++)
        if (has_reference[channel] && arrives[channel] && reference_queue[channel].size() == REFERENCE_DEPTH)
          walker = channel;

      // Else the ready channel with the lowest reference index
      if (walker < 0) begin
        for (int channel = 0; channel < CHANNELS; channel++) begin
          if (!ready[channel]) continue;
          if (walker < 0 || reference_queue[channel][0].index < reference_queue[walker][0].index)
            walker = channel;
        end
      end

      // Else, with no spare cycle, the lowest current reference
      if (walker < 0 && current != null && spare == 0) begin
        for (int channel = 0; channel < CHANNELS; channel++) begin
          if (!has_reference[channel]) continue;
          if (walker < 0 || reference_queue[channel][0].index < reference_queue[walker][0].index)
            walker = channel;
        end
      end
      if (walker >= 0) walk_reference(current, walker);

      // Leading below entries leave
      for (int channel = 0; channel < CHANNELS; channel++) begin
        for (int layer = 0; layer < LAYERS; layer++) begin
          int leaving = 0;
          if (layer == REFERENCE_LAYER) continue;
          while (leaving < layer_queue[channel][layer].size() && leaving < PREFETCH_DEPTH &&
                 classes[channel][layer][leaving] == BELOW) leaving++;
          repeat (leaving) void'(layer_queue[channel][layer].pop_front());
        end
      end
      if (walker >= 0) void'(reference_queue[walker].pop_front());

      // Slot end flush, ahead of this cycle's appends
      if (current != null && cycle == current.read_end + STREAM_LAG + WALK_LAG - 1) begin
        count_slot_end(cycle, walker >= 0);
        for (int channel = 0; channel < CHANNELS; channel++) begin
          entry_t kept [$];
          foreach (reference_queue[channel][position]) begin
            if (reference_queue[channel][position].tag == current.tag) current.references_lost++;
            else kept.push_back(reference_queue[channel][position]);
          end
          reference_queue[channel] = kept;
          for (int layer = 0; layer < LAYERS; layer++) begin
            entry_t kept_entries [$];
            foreach (layer_queue[channel][layer][position])
              if (layer_queue[channel][layer][position].tag != current.tag)
                kept_entries.push_back(layer_queue[channel][layer][position]);
            layer_queue[channel][layer] = kept_entries;
          end
        end
        finish_event(current);
        void'(stream.pop_front());
      end

      // Crossbar outputs appended
      foreach (stream[stream_index]) begin
        tmu_event source = stream[stream_index];
        int       index  = cycle - source.stream_start;
        if (index < 0 || index >= source.depth) continue;
        for (int layer = 0; layer < LAYERS; layer++) begin
          entry_t entry;
          if (index >= source.count(layer)) continue;
          entry = make_entry(source, layer, index);
          if (layer == REFERENCE_LAYER) begin
            for (int channel = 0; channel < CHANNELS; channel++) begin
              if (!zmask[channel][entry.zrow]) continue;
              if (reference_queue[channel].size() < REFERENCE_DEPTH) reference_queue[channel].push_back(entry);
              else source.references_lost++;
              break;
            end
          end
          else begin
            for (int channel = 0; channel < CHANNELS; channel++) begin
              if (!zmask[channel][16 + entry.zrow]) continue;
              if (layer_queue[channel][layer].size() < LAYER_DEPTH)
                layer_queue[channel][layer].push_back(entry);
              else hit_lost_count++;
            end
          end
        end
      end
    endfunction

    // A walk in the last cycle of a slot that ends next to another slot's
    // end is counted once, whichever of the two ends comes first.
    function void count_slot_end(int cycle, bit last_walk);
      bit adjacent = (cycle == previous_slot_end + 1);
      if (adjacent) begin
        adjacent_slot_ends++;
        if (last_walk) adjacent_last_walks++;
        if (previous_last_walk && !previous_adjacent) adjacent_last_walks++;
      end
      previous_slot_end  = cycle;
      previous_last_walk = last_walk;
      previous_adjacent  = adjacent;
    endfunction

    function void trace_cycle(int cycle, tmu_event current, bit has_reference [CHANNELS], bit ready [CHANNELS],
                              int spare);
      for (int channel = 0; channel < CHANNELS; channel++) begin
        string reference = "none";
        if (!has_reference[channel] && reference_queue[channel].size() == 0) continue;
        if (has_reference[channel])
          reference = $sformatf("%0d at %0d", reference_queue[channel][0].index,
                                reference_queue[channel][0].position);
        $display("model cycle %0d (T + %0d) channel %0d reference %0s ready %0d spare %0d", cycle,
                 cycle - current.stream_start, channel, reference, ready[channel], spare);
        for (int layer = 0; layer < LAYERS; layer++) begin
          string text = "";
          if (layer == REFERENCE_LAYER) continue;
          foreach (layer_queue[channel][layer][position]) begin
            entry_t entry = layer_queue[channel][layer][position];
            string  class_name = (position >= PREFETCH_DEPTH) ? "" :
                                 (classes[channel][layer][position] == BELOW) ? "b" :
                                 (classes[channel][layer][position] == ABOVE) ? "a" : "i";
            text = {text, $sformatf(" %0d@%0d/%0d%0s", entry.index, entry.position, entry.deflection,
                                    class_name)};
          end
          $display("model     layer %0d:%s", layer, text);
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Match selection, fit and pid sum
    // ------------------------------------------------------------------------

    function void walk_reference(tmu_event current, int channel);
      entry_t reference = reference_queue[channel][0];
      track_t track;
      int     deflections [LAYERS];
      int     hits [LAYERS];
      int     address;
      int     sum;

      track.channel     = channel;
      track.index       = reference.index;
      track.zrow        = reference.zrow;
      track.position    = reference.position;
      track.deflection  = reference.deflection;
      track.pattern     = 0;
      track.layer_count = 1;

      for (int layer = 0; layer < LAYERS; layer++) begin
        int best          = -1;
        int best_distance = 0;
        hits[layer]        = -1;
        deflections[layer] = 0;
        if (layer == REFERENCE_LAYER) begin
          deflections[layer] = reference.deflection;
          continue;
        end
        for (int position = 0; position < layer_queue[channel][layer].size() && position < PREFETCH_DEPTH;
             position++) begin
          entry_t entry = layer_queue[channel][layer][position];
          int     distance;
          if (classes[channel][layer][position] != INSIDE) continue;
          if (magnitude(entry.deflection - reference.deflection) > window_deflection(layer)) continue;
          distance = magnitude(entry.position - reference.position);
          if (best < 0 || distance < best_distance) begin
            best          = position;
            best_distance = distance;
          end
        end
        if (best >= 0) begin
          hits[layer]        = layer_queue[channel][layer][best].index;
          deflections[layer] = layer_queue[channel][layer][best].deflection;
          track.pattern     |= 1 << pattern_bit(layer);
          track.layer_count++;
        end
      end

      current.reference_walked[reference.index] = 1;
      for (int layer = 0; layer < LAYERS; layer++) current.walked_hits[reference.index][layer] = hits[layer];
      if (track.layer_count < int'(track_register[2:0])) return;

      address = (channel << 6) | (track.pattern << 1);
      if (!coefficient_known[address] || !coefficient_known[address + 1]) unknown_lookups++;
      sum = int'($signed(coefficients[address + 1][31:16]));
      for (int layer = 0; layer < LAYERS; layer++) begin
        logic [31:0] word  = (layer < 4) ? coefficients[address] : coefficients[address + 1];
        logic [7:0]  field = word[8 * (layer % 4) +: 8];
        sum += int'($signed(field)) * deflections[layer];
      end
      track.momentum = sum >>> 6;
      if (track.momentum > 127) track.momentum = 127;
      if (track.momentum < -128) track.momentum = -128;

      track.pid_sum = weight(REFERENCE_LAYER, current.tracklets[REFERENCE_LAYER][reference.index]);
      for (int layer = 0; layer < LAYERS; layer++)
        if (layer != REFERENCE_LAYER && hits[layer] >= 0)
          track.pid_sum += weight(layer, current.tracklets[layer][hits[layer]]);

      track.electron = (track.pid_sum >= int'(electron_register[10:0])) &&
                       (magnitude(track.momentum) <= int'(electron_register[22:16]));
      current.tracks.push_back(track);
    endfunction

    // ------------------------------------------------------------------------
    // Ranking, trigger bits and records
    // ------------------------------------------------------------------------

    function logic [63:0] pack_record(track_t track, int number);
      logic [63:0] record = '0;
      record[13:0]  = track.position[13:0];
      record[20:14] = track.deflection[6:0];
      record[28:21] = track.momentum[7:0];
      record[39:29] = track.pid_sum[10:0];
      record[44:40] = track.pattern[4:0];
      record[46:45] = track.channel[1:0];
      record[50:47] = track.zrow[3:0];
      record[56:51] = track.index[5:0];
      record[57]    = track.electron;
      record[60:58] = track.layer_count[2:0];
      record[63:61] = number[2:0];
      return record;
    endfunction

    function void finish_event(tmu_event done);
      track_t ranked [$];
      int     electrons = 0;
      int     jets      = 0;
      int     records;

      done.result = '{valid: 1, word: '0, record_valid: '0, records: '0,
                      event_number: done.number, close_edge: done.close_edge};
      done.result.word[15] = done.number[0];
      if (done.dropped) begin
        done.result.word[4] = 1;
        return;
      end
      if (done.overrun) begin
        done.result.word[3] = 1;
        return;
      end

      foreach (done.tracks[index]) begin
        int place = ranked.size();
        for (int other = 0; other < ranked.size(); other++) begin
          if (done.tracks[index].pid_sum > ranked[other].pid_sum ||
              (done.tracks[index].pid_sum == ranked[other].pid_sum &&
               done.tracks[index].index < ranked[other].index)) begin
            place = other;
            break;
          end
        end
        ranked.insert(place, done.tracks[index]);
        if (magnitude(done.tracks[index].momentum) <= int'(jet_register[6:0])) jets++;
      end

      records = (ranked.size() > 4) ? 4 : ranked.size();
      for (int index = 0; index < records; index++) begin
        done.result.records[64 * index +: 64] = pack_record(ranked[index], done.number);
        done.result.record_valid[index]       = 1;
        if (ranked[index].electron) electrons++;
      end
      done.result.word[0]    = (electrons >= 1);
      done.result.word[1]    = (electrons >= 2);
      done.result.word[2]    = (jet_register[13:8] != 0) && (jets >= int'(jet_register[13:8]));
      done.result.word[5]    = (done.references_lost > 0);
      done.result.word[8:6]  = 3'(records);
      done.result.word[14:9] = (ranked.size() > 63) ? 6'd63 : 6'(ranked.size());
      reference_lost_count  += done.references_lost;
      if (done.references_lost > 0)
        fail($sformatf("model: event %0d lost %0d references", done.number, done.references_lost));
      measure_gathering(done);
    endfunction

    // Tracks that the unit would find with unlimited queues and time,
    // against those that kept every such hit.
    function void measure_gathering(tmu_event done);
      for (int index = 0; index < done.count(REFERENCE_LAYER); index++) begin
        logic [31:0] word      = done.tracklets[REFERENCE_LAYER][index];
        int          zrow      = tracklet_zrow(word);
        int          position  = project(REFERENCE_LAYER, tracklet_position(word));
        int          deflection = tracklet_deflection(word);
        int          channel   = -1;
        int          layer_count = 1;
        bit          same      = 1;
        for (int candidate = CHANNELS - 1; candidate >= 0; candidate--)
          if (zmask[candidate][zrow]) channel = candidate;
        if (channel < 0) continue;
        for (int layer = 0; layer < LAYERS; layer++) begin
          int best = -1;
          int best_distance = 0;
          if (layer == REFERENCE_LAYER) continue;
          for (int other = 0; other < done.count(layer); other++) begin
            logic [31:0] hit = done.tracklets[layer][other];
            int          distance = magnitude(project(layer, tracklet_position(hit)) - position);
            if (!zmask[channel][16 + tracklet_zrow(hit)]) continue;
            if (distance > window_position(layer)) continue;
            if (magnitude(tracklet_deflection(hit) - deflection) > window_deflection(layer)) continue;
            if (best < 0 || distance < best_distance) begin
              best          = other;
              best_distance = distance;
            end
          end
          if (best >= 0) layer_count++;
          if (!done.reference_walked[index] || done.walked_hits[index][layer] != best) same = 0;
        end
        if (layer_count < int'(track_register[2:0])) continue;
        ideal_tracks++;
        if (same) gathered_tracks++;
      end
    endfunction

    function east_t send(int edge_number);
      east_t    east = '{valid: 0, word: '0, record_valid: '0, records: '0, event_number: -1, close_edge: -1};
      tmu_event next;
      if (pending.size() == 0) return east;
      next = pending[0];
      if (next.close_edge + LATENCY > edge_number) return east;
      if (next.close_edge + LATENCY < edge_number || !next.result.valid) begin
        fail($sformatf("model: event %0d has no result at edge %0d", next.number, next.close_edge + LATENCY));
        void'(pending.pop_front());
        return east;
      end
      void'(pending.pop_front());
      east = next.result;
      event_count++;
      words_sent++;
      if (next.dropped) begin
        drop_count++;
        dropped_events++;
      end
      else if (next.overrun) begin
        overrun_count++;
        overrun_events++;
      end
      else walked_events++;
      for (int index = 0; index < 4; index++) if (east.record_valid[index]) records_sent++;
      return east;
    endfunction

  endclass

endpackage
