// ============================================================================
// tmu_event_control.sv  Event close, run boundary, read and walk slots
// ============================================================================

module tmu_event_control
  import tmu_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset,

  input  logic [LAYERS-1:0][7:0]                 link_event,
  input  logic [LAYERS-1:0]                      link_eoe,
  input  logic [LAYERS-1:0]                      link_drop,
  input  logic [LAYERS-1:0][SLOTS-1:0][6:0]      link_count,
  output logic [SLOTS-1:0]                       slot_busy,
  output logic [LAYERS-1:0]                      link_ahead,

  input  logic                                   run,
  input  logic                                   run_write,

  output logic                                   read_select_n,
  output logic [7:0]                             read_address,
  output logic [LAYERS-1:0]                      read_live,

  output logic [1:0]                             next_stream_tag,
  output logic [1:0]                             stream_tag,
  output logic [5:0]                             stream_index,

  output logic                                   walk_active,
  output logic                                   walk_last,
  output logic [1:0]                             walk_tag,
  output logic                                   next_walk_active,
  output logic [1:0]                             next_walk_tag,
  output logic [6:0]                             next_walk_spare,
  // A discard and a flush loss arrive one cycle after the cycle they count,
  // and the discard's tag in that cycle itself
  input  logic                                   reference_discarded,
  input  logic [1:0]                             discarded_tag,
  input  logic                                   flush_lost,

  output logic                                   slot_end_valid,
  output slot_end_t                              slot_end,
  output logic                                   close_valid,
  output close_t                                 close,
  output logic                                   path_idle,
  output logic [7:0]                             next_event,
  output logic [7:0]                             boundary_event,
  output logic                                   run_applied
);

  // Cycles from the start of a read slot to its entry 0 at the z-channel
  // inputs, and to the start of its walk slot
  localparam int STREAM_DELAY = 5;
  localparam int WALK_DELAY   = 8;
  localparam int WAITING      = SLOTS - 1;

  // ==========================================================================
  // Close
  // ==========================================================================

  logic [LAYERS-1:0]       passed;
  logic                    close_now;
  logic [1:0]              closing_slot;
  logic [LAYERS-1:0][1:0]  link_slot;
  logic [LAYERS-1:0][6:0]  closing_tracklets;
  logic                    before_boundary;
  logic                    before_previous;
  logic                    accepted;
  logic [SLOTS-1:0]        drop_flag;
  logic                    dropped;
  logic [6:0]              available;
  logic [LAYERS-1:0]       fits;
  logic                    walked_close;

  // next_event never passes a link, so a link has passed it when its count
  // differs or its eoe is in the input register now.
  always_comb begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      passed[layer] = link_event[layer] != next_event || link_eoe[layer];
    end
  end

  assign close_now    = &passed;
  assign closing_slot = next_event[1:0];

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_closing
    assign link_slot[layer]         = link_event[layer][1:0];
    assign closing_tracklets[layer] = link_count[layer][closing_slot];
  end

  // A link four events ahead writes the slot of the closing event, so its
  // drops are kept apart from those of the closing event.
  always_comb begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      link_ahead[layer] = 8'(link_event[layer] - next_event) >= 8'd4;
    end
  end

  always_comb begin
    dropped = drop_flag[closing_slot];
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (link_drop[layer] && !link_ahead[layer] && link_slot[layer] == closing_slot) begin
        dropped = 1'b1;
      end
    end
  end

  always_comb begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      fits[layer] = closing_tracklets[layer] <= available;
    end
  end

  assign walked_close = close_now && accepted && !dropped && (&fits);

  always_ff @(posedge clk) begin
    if (reset) begin
      next_event  <= '0;
      close_valid <= 1'b0;
    end else begin
      next_event  <= next_event + 8'(close_now);
      close_valid <= close_now;
    end
  end

  always_ff @(posedge clk) begin
    close.event_number <= next_event;
    close.accepted     <= accepted;
    close.walked       <= walked_close;
    close.overrun      <= accepted && !dropped && !(&fits);
    close.dropped      <= accepted && dropped;
  end

  // ==========================================================================
  // Drop flags of the open events
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_flag <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (close_now && closing_slot == 2'(s)) begin
          drop_flag[s] <= 1'b0;
        end
        for (int layer = 0; layer < LAYERS; layer++) begin
          if (link_drop[layer] && link_slot[layer] == 2'(s) && (link_ahead[layer] || !(close_now && closing_slot == 2'(s)))) begin
            drop_flag[s] <= 1'b1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Run boundary
  // ==========================================================================

  // highest_event tracks the largest link count, so the boundary needs no
  // comparison of all six counts in the cycle of the write.
  logic [7:0] highest_event;
  logic       highest_moves;
  logic       run_change;
  logic [7:0] previous_boundary;
  logic       boundary_passed;
  logic       previous_passed;

  always_comb begin
    highest_moves = 1'b0;
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (link_event[layer] == highest_event && link_eoe[layer]) begin
        highest_moves = 1'b1;
      end
    end
  end

  assign run_change = run_write && run != run_applied;

  // A boundary counts as passed once the next event to close reaches it, so
  // the 8-bit compares never wrap and STATUS keeps the written value. Events
  // between the previous boundary and the last take the value before the
  // last change, and open events before the previous one the new value.
  assign before_boundary = !boundary_passed && 8'(next_event - boundary_event) >= 8'd128;
  assign before_previous = !previous_passed && 8'(next_event - previous_boundary) >= 8'd128;
  assign accepted        = run_applied != (before_boundary && !before_previous);

  always_ff @(posedge clk) begin
    if (reset) begin
      highest_event     <= '0;
      run_applied       <= 1'b0;
      boundary_event    <= '0;
      boundary_passed   <= 1'b1;
      previous_boundary <= '0;
      previous_passed   <= 1'b1;
    end else begin
      highest_event <= highest_event + 8'(highest_moves);
      if (run_change) begin
        run_applied       <= run;
        boundary_event    <= highest_event + (highest_moves ? 8'd2 : 8'd1);
        boundary_passed   <= 1'b0;
        previous_boundary <= boundary_event;
        previous_passed   <= !before_boundary;
      end else begin
        boundary_passed <= !before_boundary;
        previous_passed <= !before_previous;
      end
    end
  end

  // ==========================================================================
  // Read slot schedule
  // ==========================================================================

  // available is the length of a read slot that would start for an event
  // closing now: 64 minus the cycles until the last walked event's fixed end.
  always_ff @(posedge clk) begin
    if (reset) begin
      available <= 7'(SLOT_ENTRIES);
    end else if (walked_close) begin
      available <= 7'd1;
    end else if (available != 7'(SLOT_ENTRIES)) begin
      available <= available + 7'd1;
    end
  end

  // Waiting events
  logic [WAITING-1:0][7:0]  waiting_event;
  logic [WAITING-1:0][6:0]  waiting_length;
  logic [1:0]               waiting_count;

  // Sequencer
  logic        sequence_active;
  logic [5:0]  sequence_entry;
  logic [5:0]  sequence_remaining;
  logic [7:0]  sequence_event;
  logic [1:0]  sequence_tag;
  logic [1:0]  tag_counter;
  logic        sequence_ending;
  logic        start_free;
  logic        start_waiting;
  logic        start_close;
  logic        start;
  logic        enqueue;
  logic [7:0]  start_event;
  logic [6:0]  start_length;

  assign sequence_ending = sequence_active && sequence_remaining == 6'd0;
  assign start_free      = !sequence_active || sequence_ending;
  assign start_waiting   = start_free && waiting_count != 2'd0;
  assign start_close     = start_free && waiting_count == 2'd0 && walked_close;
  assign start           = start_waiting || start_close;
  assign enqueue         = walked_close && !start_close;
  assign start_event     = start_waiting ? waiting_event[0] : next_event;
  assign start_length    = start_waiting ? waiting_length[0] : available;

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting_count <= '0;
    end else begin
      waiting_count <= waiting_count - 2'(start_waiting) + 2'(enqueue);
    end
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < WAITING; position++) begin
      if (enqueue && 32'(waiting_count) - 32'(start_waiting) == position) begin
        waiting_event[position]  <= next_event;
        waiting_length[position] <= available;
      end else if (start_waiting && position < WAITING - 1) begin
        waiting_event[position]  <= waiting_event[position+1];
        waiting_length[position] <= waiting_length[position+1];
      end
    end
  end

  // Next sequencer state. The live bits of a starting slot only test for a
  // non-empty layer, which keeps the close-to-read path short.
  logic                    next_active;
  logic [5:0]              next_entry;
  logic [7:0]              next_slot_event;
  logic [LAYERS-1:0]       next_live;
  logic                    continuing;
  logic [1:0]              waiting_slot;
  logic [1:0]              sequence_slot;
  logic [LAYERS-1:0][6:0]  waiting_tracklets;
  logic [LAYERS-1:0][6:0]  reading_tracklets;

  assign waiting_slot  = waiting_event[0][1:0];
  assign sequence_slot = sequence_event[1:0];

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_sequence
    assign waiting_tracklets[layer] = link_count[layer][waiting_slot];
    assign reading_tracklets[layer] = link_count[layer][sequence_slot];
  end

  assign continuing = sequence_active && !sequence_ending;

  always_comb begin
    next_active     = start || continuing;
    next_entry      = sequence_entry + 6'(sequence_active);
    next_slot_event = sequence_event;
    if (start) begin
      next_entry      = '0;
      next_slot_event = start_event;
    end
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (start_waiting) begin
        next_live[layer] = waiting_tracklets[layer] != 7'd0;
      end else if (start_close) begin
        next_live[layer] = closing_tracklets[layer] != 7'd0;
      end else begin
        next_live[layer] = continuing && 7'(sequence_entry) + 7'd1 < reading_tracklets[layer];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sequence_active    <= 1'b0;
      sequence_entry     <= '0;
      sequence_remaining <= '0;
      sequence_event     <= '0;
      sequence_tag       <= '0;
      tag_counter        <= '0;
      read_select_n      <= 1'b1;
    end else begin
      sequence_active <= next_active;
      sequence_entry  <= next_entry;
      sequence_event  <= next_slot_event;
      read_select_n   <= !(|next_live);
      if (start) begin
        sequence_remaining <= 6'(start_length - 7'd1);
        sequence_tag       <= tag_counter;
        tag_counter        <= tag_counter + 2'd1;
      end else begin
        sequence_remaining <= sequence_remaining - 6'(sequence_active);
      end
    end
  end

  assign read_address = {sequence_event[1:0], sequence_entry};

  // ==========================================================================
  // Slot busy
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_busy <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (walked_close && closing_slot == 2'(s)) begin
          slot_busy[s] <= 1'b1;
        end else if (sequence_ending && sequence_event[1:0] == 2'(s)) begin
          slot_busy[s] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Read control aligned with the read data
  // ==========================================================================

  logic [LAYERS-1:0] sequence_live;

  always_ff @(posedge clk) begin
    if (reset) begin
      sequence_live <= '0;
      read_live     <= '0;
    end else begin
      sequence_live <= next_live;
      read_live     <= sequence_live;
    end
  end

  // ==========================================================================
  // Walk slot
  // ==========================================================================

  // The walk slot repeats the read slot eight cycles later, so every walk
  // slot ends seven cycles after its read slot's fixed end. The same line
  // gives the slot tag and entry index of the stream at the z-channels, and
  // L - N of a slot with N references, which the walk grant loads into its
  // spare count.
  logic [WALK_DELAY:1]         line_active;
  logic [WALK_DELAY:1]         line_last;
  logic [WALK_DELAY:1][1:0]    line_tag;
  logic [WALK_DELAY:1][7:0]    line_event;
  logic [STREAM_DELAY:1][5:0]  line_index;
  logic [WALK_DELAY-1:1][6:0]  line_spare;
  logic [6:0]                  read_spare;

  // Only the value of a slot's first read cycle is used, in which
  // sequence_remaining is L - 1.
  assign read_spare = 7'(sequence_remaining) + 7'd1 - reading_tracklets[REFERENCE_LAYER];

  always_ff @(posedge clk) begin
    if (reset) begin
      line_active <= '0;
      line_last   <= '0;
    end else begin
      line_active <= {line_active[WALK_DELAY-1:1], sequence_active};
      line_last   <= {line_last[WALK_DELAY-1:1], sequence_ending};
    end
  end

  always_ff @(posedge clk) begin
    line_tag   <= {line_tag[WALK_DELAY-1:1], sequence_tag};
    line_event <= {line_event[WALK_DELAY-1:1], sequence_event};
    line_index <= {line_index[STREAM_DELAY-1:1], sequence_entry};
    line_spare <= {line_spare[WALK_DELAY-2:1], read_spare};
  end

  assign next_stream_tag  = line_tag[STREAM_DELAY-1];
  assign stream_tag       = line_tag[STREAM_DELAY];
  assign stream_index     = line_index[STREAM_DELAY];
  assign walk_active      = line_active[WALK_DELAY];
  assign walk_last        = line_last[WALK_DELAY];
  assign walk_tag         = line_tag[WALK_DELAY];
  assign next_walk_active = line_active[WALK_DELAY-1];
  assign next_walk_tag    = line_tag[WALK_DELAY-1];
  assign next_walk_spare  = line_spare[WALK_DELAY-1];

  // ==========================================================================
  // Lost references and slot end
  // ==========================================================================

  // A reference can be lost at a full queue before its own walk slot
  // begins, so the flags are kept per tag. The losses come from the end of
  // the walk loop, so the z-channels register them and deliver them one
  // cycle late, and the flags run one cycle behind the walk. The slot end
  // leaves three edges after the flags, with the candidate of the slot's
  // last walk cycle, which passes the head selection register.
  logic [SLOTS-1:0] lost_flag;
  logic             discarded_late;
  logic [1:0]       discarded_tag_late;
  logic             flush_lost_late;
  logic             walk_last_late;
  logic [1:0]       walk_tag_late;
  logic             slot_lost;

  assign discarded_late  = reference_discarded;
  assign flush_lost_late = flush_lost;

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_last_late <= 1'b0;
    end else begin
      walk_last_late <= walk_last;
    end
  end

  always_ff @(posedge clk) begin
    discarded_tag_late <= discarded_tag;
    walk_tag_late      <= walk_tag;
  end

  assign slot_lost = lost_flag[walk_tag_late] || (discarded_late && discarded_tag_late == walk_tag_late) || flush_lost_late;

  always_ff @(posedge clk) begin
    if (reset) begin
      lost_flag <= '0;
    end else begin
      for (int t = 0; t < SLOTS; t++) begin
        if (walk_last_late && walk_tag_late == 2'(t)) begin
          lost_flag[t] <= 1'b0;
        end else if (discarded_late && discarded_tag_late == 2'(t)) begin
          lost_flag[t] <= 1'b1;
        end
      end
    end
  end

  logic [3:1]        end_valid;
  logic [7:0]        end_event;
  slot_end_t         end_stage;
  slot_end_t         end_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      end_valid      <= '0;
      slot_end_valid <= 1'b0;
    end else begin
      end_valid[1]   <= walk_last;
      end_valid[2]   <= end_valid[1];
      end_valid[3]   <= end_valid[2];
      slot_end_valid <= end_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    end_event                 <= line_event[WALK_DELAY];
    end_stage.event_number    <= end_event;
    end_stage.references_lost <= slot_lost;
    end_held                  <= end_stage;
    slot_end                  <= end_valid[3] ? end_held : '0;
  end

  // ==========================================================================
  // Idle
  // ==========================================================================

  logic path_busy;

  assign path_busy = before_boundary || walked_close || waiting_count != 2'd0 || sequence_active || (|line_active) || (|end_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      path_idle <= 1'b1;
    end else begin
      path_idle <= !path_busy;
    end
  end

endmodule
