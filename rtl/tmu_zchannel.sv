// ============================================================================
// tmu_zchannel.sv  Prefetch queues and window walk of one z-channel
// ============================================================================

module tmu_zchannel
  import tmu_pkg::*;
#(
  parameter int PREFETCH_DEPTH = 4
) (
  input  logic                                                   clk,
  input  logic                                                   reset,
  input  logic                                                   scan_en,

  input  logic                                                   walk_active,
  input  logic                                                   walk_last,
  input  logic [1:0]                                             walk_tag,
  input  logic                                                   next_walk_active,
  input  logic [1:0]                                             next_walk_tag,

  input  logic [OTHER_LAYERS-1:0]                                layer_current,
  input  logic [OTHER_LAYERS-1:0]                                hit_valid,
  input  entry_t [OTHER_LAYERS-1:0]                              hit,
  input  logic                                                   reference_valid,
  input  reference_t                                             reference_entry,
  input  logic [OTHER_LAYERS-1:0][14:0]                          stream_low,
  input  logic [OTHER_LAYERS-1:0][9:0]                           position_window,

  output logic                                                   ready,
  output logic                                                   head_current,
  output logic                                                   urgent,
  output logic [5:0]                                             head_index,
  input  logic                                                   walk,

  // Walked window of the channels before this one, and with this one
  input  walked_reference_t                                      upstream_reference,
  input  logic [OTHER_LAYERS-1:0][$clog2(PREFETCH_DEPTH)-1:0]    upstream_first,
  input  window_hit_t [OTHER_LAYERS-1:0][PREFETCH_DEPTH-1:0]     upstream_hits,
  output walked_reference_t                                      selected_reference,
  output logic [OTHER_LAYERS-1:0][$clog2(PREFETCH_DEPTH)-1:0]    selected_first,
  output window_hit_t [OTHER_LAYERS-1:0][PREFETCH_DEPTH-1:0]     selected_hits,

  // Losses, each one cycle after the cycle it counts
  output logic [3:0]                                             references_lost,
  output logic [OTHER_LAYERS-1:0]                                hits_discarded,
  output logic                                                   reference_discarded,
  output logic                                                   flush_lost
);

  localparam int DEPTH         = PREFETCH_DEPTH;
  localparam int POINTER_WIDTH = $clog2(REFERENCE_DEPTH);
  localparam int COUNT_WIDTH   = POINTER_WIDTH + 1;

  // Unsigned a < b as a tree of 4-bit groups, which keeps the compares of
  // the walk loop a few gate levels deep instead of a carry chain
  function automatic logic less_than(input logic [14:0] a, input logic [14:0] b);
    logic [3:0] less;
    logic [3:1] equal;
    less[0]  = a[3:0] < b[3:0];
    less[1]  = a[7:4] < b[7:4];
    less[2]  = a[11:8] < b[11:8];
    less[3]  = a[14:12] < b[14:12];
    equal[1] = a[7:4] == b[7:4];
    equal[2] = a[11:8] == b[11:8];
    equal[3] = a[14:12] == b[14:12];
    return less[3] || (equal[3] && (less[2] || (equal[2] && (less[1] || (equal[1] && less[0])))));
  endfunction

  // ==========================================================================
  // Queue clock
  // ==========================================================================

  // Queues change only on an arrival or inside a walk slot, and the head
  // registers also in the cycle before a slot begins. Reset is included so
  // that the pointers clear.
  logic queue_enable;
  logic queue_clk;

  assign queue_enable = reset || walk_active || next_walk_active || reference_valid || (|hit_valid);

  tmu_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_enable),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  // ==========================================================================
  // Head reference and its window
  // ==========================================================================

  // Both heads that the next cycle can see are registered with their window
  // bounds: the head if this channel does not walk, and the one behind it.
  // The registered walk selects between them, so the grant loads a few flops
  // and nothing in front of the compares.
  reference_t                          stay_reference;
  reference_t                          advance_reference;
  logic                                stay_current;
  logic                                advance_current;
  logic [OTHER_LAYERS-1:0][14:0]       stay_low;
  logic [OTHER_LAYERS-1:0][14:0]       stay_high;
  logic [OTHER_LAYERS-1:0][14:0]       advance_low;
  logic [OTHER_LAYERS-1:0][14:0]       advance_high;
  logic                                advanced;

  reference_t                          head;
  logic [OTHER_LAYERS-1:0][14:0]       stay_bound_low;
  logic [OTHER_LAYERS-1:0][14:0]       advance_bound_low;

  assign head         = advanced ? advance_reference : stay_reference;
  assign head_index   = head.index;

  // The compares run against both heads at once, and the registered walk
  // selects among their results, so that it loads only the last gate of
  // each and not the bounds in front of the compares. Without a current
  // reference the lower bound follows the reference stream.
  always_comb begin
    for (int k = 0; k < OTHER_LAYERS; k++) begin
      stay_bound_low[k]    = stay_current ? stay_low[k] : stream_low[k];
      advance_bound_low[k] = advance_current ? advance_low[k] : stream_low[k];
    end
  end

  // ==========================================================================
  // Reference queue
  // ==========================================================================

  // The head's fields are held in the registers above, so its slot is free
  // to be overwritten. The arriving reference is written at the tail in
  // every case, and when the queue is full and nothing leaves, the discarded
  // reference lands in the head's slot without loss.
  reference_t [REFERENCE_DEPTH-1:0]  references;
  logic [POINTER_WIDTH-1:0]          reference_head;
  logic [COUNT_WIDTH-1:0]            reference_count;
  logic [POINTER_WIDTH-1:0]          reference_tail;
  logic                              reference_full;

  assign reference_tail = reference_head + POINTER_WIDTH'(reference_count);
  assign reference_full = reference_count == COUNT_WIDTH'(REFERENCE_DEPTH);

  for (genvar p = 0; p < REFERENCE_DEPTH; p++) begin : g_reference_slot
    logic slot_write;
    logic slot_clk;

    assign slot_write = reference_valid && reference_tail == POINTER_WIDTH'(p);

    // Gated from clk rather than queue_clk to keep the slot flops one gate
    // deep, for hold from the ungated reference_entry. reference_valid is a
    // term of queue_enable, so the slot is written in the same cycles.
    tmu_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_write),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      references[p] <= reference_entry;
    end
  end

  // At most two references of later slots have arrived when a walk slot
  // ends, because the walk lags the stream by three cycles. They are the
  // newest, and the flush keeps them.
  logic                      keep_one;
  logic                      keep_two;
  logic [1:0]                kept;
  logic [COUNT_WIDTH-1:0]    flushed;

  assign keep_one = reference_count >= COUNT_WIDTH'(1) && references[reference_tail - POINTER_WIDTH'(1)].tag != walk_tag;
  assign keep_two = reference_count >= COUNT_WIDTH'(2) && references[reference_tail - POINTER_WIDTH'(2)].tag != walk_tag;
  assign kept     = keep_one ? (keep_two ? 2'd2 : 2'd1) : 2'd0;
  assign flushed  = reference_count - COUNT_WIDTH'(kept);

  // A full queue takes the arriving reference only when the head walks.
  // Both outcomes of the walk are prepared, so the grant only selects.
  logic [POINTER_WIDTH-1:0]  walked_head;
  logic [COUNT_WIDTH-1:0]    walked_count;
  logic [COUNT_WIDTH-1:0]    held_count;

  assign walked_head         = reference_head + POINTER_WIDTH'(1);
  assign walked_count        = reference_count - COUNT_WIDTH'(1) + COUNT_WIDTH'(reference_valid);
  assign held_count          = reference_count + COUNT_WIDTH'(reference_valid && !reference_full);

  always_ff @(posedge queue_clk) begin
    if (reset) begin
      reference_head  <= '0;
      reference_count <= '0;
    end else if (walk_last) begin
      reference_head  <= reference_tail - POINTER_WIDTH'(kept);
      reference_count <= COUNT_WIDTH'(kept) + COUNT_WIDTH'(reference_valid);
    end else begin
      reference_head  <= walk ? walked_head : reference_head;
      reference_count <= walk ? walked_count : held_count;
    end
  end

  // ==========================================================================
  // Heads of the next cycle
  // ==========================================================================

  // Entry behind the head, or first entry kept by a flush
  logic [POINTER_WIDTH-1:0]  read_pointer;
  reference_t                read_reference;

  assign read_pointer   = walk_last ? reference_tail - POINTER_WIDTH'(kept) : walked_head;
  assign read_reference = references[read_pointer];

  // Head if this channel does not walk
  logic        stay_from_head;
  logic        stay_from_read;
  logic        stay_present;
  reference_t  stay_reference_next;

  assign stay_from_head = !walk_last && reference_count != '0;
  assign stay_from_read = walk_last && kept != 2'd0;
  assign stay_present   = stay_from_head || stay_from_read || reference_valid;

  always_comb begin
    if (stay_from_head) begin
      stay_reference_next = head;
    end else if (stay_from_read) begin
      stay_reference_next = read_reference;
    end else begin
      stay_reference_next = reference_entry;
    end
  end

  // Head if this channel walks
  logic        advance_from_read;
  logic        advance_present;
  reference_t  advance_reference_next;

  assign advance_from_read      = reference_count >= COUNT_WIDTH'(2);
  assign advance_present        = advance_from_read || reference_valid;
  assign advance_reference_next = advance_from_read ? read_reference : reference_entry;

  // Window bounds of both
  logic [OTHER_LAYERS-1:0][14:0]  stay_low_next;
  logic [OTHER_LAYERS-1:0][14:0]  stay_high_next;
  logic [OTHER_LAYERS-1:0][14:0]  advance_low_next;
  logic [OTHER_LAYERS-1:0][14:0]  advance_high_next;

  always_comb begin
    for (int k = 0; k < OTHER_LAYERS; k++) begin
      stay_low_next[k]     = position_level(stay_reference_next.position) - 15'(position_window[k]);
      stay_high_next[k]    = position_level(stay_reference_next.position) + 15'(position_window[k]);
      advance_low_next[k]  = position_level(advance_reference_next.position) - 15'(position_window[k]);
      advance_high_next[k] = position_level(advance_reference_next.position) + 15'(position_window[k]);
    end
  end

  always_ff @(posedge queue_clk) begin
    if (reset) begin
      stay_current    <= 1'b0;
      advance_current <= 1'b0;
      advanced        <= 1'b0;
    end else begin
      stay_current    <= stay_present && next_walk_active && stay_reference_next.tag == next_walk_tag;
      advance_current <= advance_present && next_walk_active && advance_reference_next.tag == next_walk_tag;
      advanced        <= walk && !walk_last;
    end
  end

  always_ff @(posedge queue_clk) begin
    stay_reference    <= stay_reference_next;
    stay_low          <= stay_low_next;
    stay_high         <= stay_high_next;
    advance_reference <= advance_reference_next;
    advance_low       <= advance_low_next;
    advance_high      <= advance_high_next;
  end

  // ==========================================================================
  // Layer queues and classes
  // ==========================================================================

  logic [OTHER_LAYERS-1:0][DEPTH-1:0]          present;
  logic [OTHER_LAYERS-1:0][DEPTH-1:0][1:0]     window_tag;
  logic [OTHER_LAYERS-1:0][DEPTH-1:0][13:0]    window_position;
  logic [OTHER_LAYERS-1:0][DEPTH-1:0]          below;
  logic [OTHER_LAYERS-1:0][DEPTH-1:0]          in_window;
  logic [OTHER_LAYERS-1:0][DEPTH-1:0]          stay_below;
  logic [OTHER_LAYERS-1:0][DEPTH-1:0]          stay_above;
  logic [OTHER_LAYERS-1:0][DEPTH-1:0]          stay_in_window;
  logic [OTHER_LAYERS-1:0][DEPTH-1:0]          advance_below;
  logic [OTHER_LAYERS-1:0][DEPTH-1:0]          advance_above;
  logic [OTHER_LAYERS-1:0][DEPTH-1:0]          advance_in_window;
  logic [1:0][OTHER_LAYERS-1:0]                holding;
  logic [OTHER_LAYERS-1:0]                     hit_discarded;
  logic [OTHER_LAYERS-1:0][$clog2(DEPTH)-1:0]  last_first;
  logic [OTHER_LAYERS-1:0][DEPTH-1:0][10:0]    last_position;
  logic [OTHER_LAYERS-1:0][DEPTH-1:0][7:0]     last_pid;
  logic [OTHER_LAYERS-1:0][DEPTH-1:0][6:0]     last_deflection;

  for (genvar k = 0; k < OTHER_LAYERS; k++) begin : g_layer

    tmu_prefix_queue #(
      .DEPTH (DEPTH)
    ) u_queue (
      .clk             (clk),
      .queue_clk       (queue_clk),
      .reset           (reset),
      .scan_en         (scan_en),
      .current_tag     (walk_tag),
      .flush           (walk_last),
      .below           (below[k]),
      .append_valid    (hit_valid[k]),
      .append_entry    (hit[k]),
      .present         (present[k]),
      .window_tag      (window_tag[k]),
      .window_position (window_position[k]),
      .last_first      (last_first[k]),
      .last_pid        (last_pid[k]),
      .last_deflection (last_deflection[k]),
      .discarded       (hit_discarded[k])
    );

    // Unsigned compares against the registered bounds of both heads, in
    // bank order: the head if the channel did not advance (stay) and the
    // head behind it (advance)
    always_comb begin
      for (int bank = 0; bank < DEPTH; bank++) begin
        logic current;
        logic stay_under;
        logic stay_over;
        logic advance_under;
        logic advance_over;
        current                     = present[k][bank] && window_tag[k][bank] == walk_tag;
        stay_under                  = less_than(position_level(window_position[k][bank]), stay_bound_low[k]);
        advance_under               = less_than(position_level(window_position[k][bank]), advance_bound_low[k]);
        stay_over                   = less_than(stay_high[k], position_level(window_position[k][bank]));
        advance_over                = less_than(advance_high[k], position_level(window_position[k][bank]));
        stay_below[k][bank]         = current && stay_under;
        stay_above[k][bank]         = present[k][bank] && (window_tag[k][bank] != walk_tag || stay_over);
        stay_in_window[k][bank]     = current && !stay_under && !stay_over;
        advance_below[k][bank]      = current && advance_under;
        advance_above[k][bank]      = present[k][bank] && (window_tag[k][bank] != walk_tag || advance_over);
        advance_in_window[k][bank]  = current && !advance_under && !advance_over;
        below[k][bank]              = advanced ? advance_below[k][bank] : stay_below[k][bank];
        in_window[k][bank]          = advanced ? advance_in_window[k][bank] : stay_in_window[k][bank];
      end
    end

    // Positions for the match selection
    for (genvar bank = 0; bank < DEPTH; bank++) begin : g_bank
      always_ff @(posedge queue_clk) begin
        last_position[k][bank] <= window_position[k][bank][10:0];
      end
    end

    // An unfinished layer holds the head unless an above entry shows that
    // no later entry can fall in the window, or its compared entries are all
    // in the window: only they are candidates, so the layer has nothing
    // more to give. Such a layer releases its own hold only.
    assign holding[0][k] = layer_current[k] && !less_than(stay_high[k], position_level(hit[k].position))
                           && !(|stay_above[k]) && !(&stay_in_window[k]);
    assign holding[1][k] = layer_current[k] && !less_than(advance_high[k], position_level(hit[k].position))
                           && !(|advance_above[k]) && !(&advance_in_window[k]);

  end

  // ==========================================================================
  // Hold and ready
  // ==========================================================================

  logic [1:0] head_ready;

  assign head_ready[0] = stay_current && !(|holding[0]);
  assign head_ready[1] = advance_current && !(|holding[1]);
  assign ready         = advanced ? head_ready[1] : head_ready[0];

  // The grant walks a held head when its full queue meets an arriving
  // reference or the slot has no spare cycle left. Both flags come from
  // registers, so they settle while the layers are classified.
  assign head_current = advanced ? advance_current : stay_current;
  assign urgent       = head_current && reference_full && reference_valid;

  // ==========================================================================
  // Window for the match selection
  // ==========================================================================

  // Taken in every cycle in which the queue clock runs, every walk cycle
  // among them, so that neither ready nor the grant loads it. Pid and
  // deflection are read from the queue slots in the next cycle instead.
  walked_reference_t                    last_reference;
  logic [OTHER_LAYERS-1:0][DEPTH-1:0]   last_in_window;

  always_ff @(posedge queue_clk) begin
    last_reference.index      <= head.index;
    last_reference.zrow       <= head.zrow;
    last_reference.pid        <= head.pid;
    last_reference.deflection <= head.deflection;
    last_reference.position   <= head.position;
    last_in_window            <= in_window;
  end

  // Head selection. The registered walk passes this channel's window on,
  // merged into the window arriving from the channel before it, so one
  // window travels from channel to channel to the match unit.
  logic                                        walked;
  window_hit_t [OTHER_LAYERS-1:0][DEPTH-1:0]   own_hits;

  for (genvar k = 0; k < OTHER_LAYERS; k++) begin : g_own_layer
    for (genvar bank = 0; bank < DEPTH; bank++) begin : g_own_bank
      assign own_hits[k][bank].in_window  = last_in_window[k][bank];
      assign own_hits[k][bank].position   = last_position[k][bank];
      assign own_hits[k][bank].pid        = last_pid[k][bank];
      assign own_hits[k][bank].deflection = last_deflection[k][bank];
    end
  end

  assign selected_reference = upstream_reference | ({$bits(selected_reference){walked}} & last_reference);
  assign selected_first     = upstream_first | ({$bits(selected_first){walked}} & last_first);
  assign selected_hits      = upstream_hits | ({$bits(selected_hits){walked}} & own_hits);

  // ==========================================================================
  // Losses
  // ==========================================================================

  // The walk rule leaves no reference of a walked event for the flush and
  // walks the head of a full queue that meets an arrival, so these losses
  // are a check that reads 0. A reference walked in the last cycle is
  // flushed but not lost. The losses of both outcomes of the walk are
  // registered with the walk itself and selected one cycle later, so that
  // the grant loads one flop here and no path from the walk loop reaches the
  // event control. Each loss output is therefore valid one cycle after the
  // cycle it counts, as the event control expects (specification, internal
  // interfaces).
  logic [3:0] lost_if_walked;
  logic [3:0] lost_if_held;
  logic [3:0] lost_walked;
  logic [3:0] lost_held;
  logic       discard_unless_walked;
  logic       flush_lost_walked;
  logic       flush_lost_held;

  assign lost_if_walked = walk_last ? 4'(flushed - COUNT_WIDTH'(1)) : 4'd0;
  assign lost_if_held   = walk_last ? 4'(flushed) : 4'(reference_valid && reference_full);

  always_ff @(posedge clk) begin
    if (reset) begin
      walked                <= 1'b0;
      lost_walked           <= '0;
      lost_held             <= '0;
      discard_unless_walked <= 1'b0;
      flush_lost_walked     <= 1'b0;
      flush_lost_held       <= 1'b0;
      hits_discarded        <= '0;
    end else begin
      walked                <= walk;
      lost_walked           <= lost_if_walked;
      lost_held             <= lost_if_held;
      discard_unless_walked <= reference_valid && reference_full && !walk_last;
      flush_lost_walked     <= walk_last && flushed > COUNT_WIDTH'(1);
      flush_lost_held       <= walk_last && flushed != '0;
      hits_discarded        <= hit_discarded;
    end
  end

  assign references_lost     = walked ? lost_walked : lost_held;
  assign reference_discarded = discard_unless_walked && !walked;
  assign flush_lost          = walked ? flush_lost_walked : flush_lost_held;

endmodule
