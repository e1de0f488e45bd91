// ============================================================================
// tmu_match.sv  Candidate hits of the walked reference and best match
// ============================================================================

module tmu_match
  import tmu_pkg::*;
#(
  parameter int PREFETCH_DEPTH = 4
) (
  input  logic                                                 clk,
  input  logic                                                 reset,
  input  logic [CHANNELS-1:0]                                  walk,
  input  walked_reference_t                                    window_reference,
  input  logic [OTHER_LAYERS-1:0][$clog2(PREFETCH_DEPTH)-1:0]  window_first,
  input  window_hit_t [OTHER_LAYERS-1:0][PREFETCH_DEPTH-1:0]   window_hits,
  input  logic [OTHER_LAYERS-1:0][6:0]                         deflection_window,
  output logic                                                 candidate_valid,
  output candidate_t                                           candidate
);

  localparam int DEPTH      = PREFETCH_DEPTH;
  localparam int BANK_WIDTH = $clog2(PREFETCH_DEPTH);

  typedef logic [BANK_WIDTH-1:0] bank_t;

  // Place of a bank in the window that starts at first
  function automatic bank_t place_of(input bank_t bank, input bank_t first);
    logic [BANK_WIDTH:0] place;
    place = {1'b0, bank} - {1'b0, first};
    if (bank < first) begin
      place = place + (BANK_WIDTH + 1)'(DEPTH);
    end
    return BANK_WIDTH'(place);
  endfunction

  // ==========================================================================
  // Head selection register
  // ==========================================================================

  // The channels merge the walked window on its way here in the cycle after
  // the walk, and it is registered once on arrival. The windows are in bank
  // order, with first naming the bank of the queue's first entry. Channel
  // and valid follow the registered grant.
  logic [CHANNELS-1:0] walked;
  logic                window_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      walked       <= '0;
      window_valid <= 1'b0;
    end else begin
      walked       <= walk;
      window_valid <= |walked;
    end
  end

  walked_reference_t                          reference;
  logic [1:0]                                 channel;
  logic [OTHER_LAYERS-1:0][BANK_WIDTH-1:0]    first;
  window_hit_t [OTHER_LAYERS-1:0][DEPTH-1:0]  hits;
  logic [OTHER_LAYERS-1:0][DEPTH-1:0]         in_window;
  logic [OTHER_LAYERS-1:0][DEPTH-1:0][10:0]   hit_position;
  logic [OTHER_LAYERS-1:0][DEPTH-1:0][7:0]    hit_pid;
  logic [OTHER_LAYERS-1:0][DEPTH-1:0][6:0]    hit_deflection;

  always_ff @(posedge clk) begin
    channel   <= {walked[2], walked[1]};
    reference <= window_reference;
    first     <= window_first;
    hits      <= window_hits;
  end

  for (genvar k = 0; k < OTHER_LAYERS; k++) begin : g_hit_layer
    for (genvar bank = 0; bank < DEPTH; bank++) begin : g_hit_bank
      assign in_window[k][bank]      = hits[k][bank].in_window;
      assign hit_position[k][bank]   = hits[k][bank].position;
      assign hit_pid[k][bank]        = hits[k][bank].pid;
      assign hit_deflection[k][bank] = hits[k][bank].deflection;
    end
  end

  // ==========================================================================
  // Stage 1: deflection window and distance of every candidate hit
  // ==========================================================================

  // An in-window hit lies within 1023 of the reference, so the distance
  // is taken from the low 11 bits of the positions.
  logic signed [8:0]                          deflection_low [OTHER_LAYERS];
  logic signed [8:0]                          deflection_high[OTHER_LAYERS];
  logic [OTHER_LAYERS-1:0][DEPTH-1:0]         eligible_next;
  logic [OTHER_LAYERS-1:0][DEPTH-1:0][9:0]    distance_next;

  for (genvar k = 0; k < OTHER_LAYERS; k++) begin : g_stage_one

    assign deflection_low[k]  = 9'($signed(reference.deflection)) - $signed({2'd0, deflection_window[k]});
    assign deflection_high[k] = 9'($signed(reference.deflection)) + $signed({2'd0, deflection_window[k]});

    always_comb begin
      for (int bank = 0; bank < DEPTH; bank++) begin
        logic signed [8:0] deflection;
        logic [10:0]       offset;
        deflection             = 9'($signed(hit_deflection[k][bank]));
        offset                 = hit_position[k][bank] - reference.position[10:0];
        eligible_next[k][bank] = in_window[k][bank] && deflection >= deflection_low[k] && deflection <= deflection_high[k];
        distance_next[k][bank] = offset[10] ? 10'(-offset) : offset[9:0];
      end
    end

  end

  logic                                       match_valid;
  logic [1:0]                                 match_channel;
  walked_reference_t                          match_reference;
  logic [OTHER_LAYERS-1:0][BANK_WIDTH-1:0]    match_first;
  logic [OTHER_LAYERS-1:0][DEPTH-1:0]         eligible;
  logic [OTHER_LAYERS-1:0][DEPTH-1:0][9:0]    distance;
  logic [OTHER_LAYERS-1:0][DEPTH-1:0][6:0]    match_deflection;
  logic [OTHER_LAYERS-1:0][DEPTH-1:0][7:0]    match_pid;

  always_ff @(posedge clk) begin
    if (reset) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= window_valid;
    end
  end

  always_ff @(posedge clk) begin
    match_channel    <= channel;
    match_reference  <= reference;
    match_first      <= first;
    eligible         <= eligible_next;
    distance         <= distance_next;
    match_deflection <= hit_deflection;
    match_pid        <= hit_pid;
  end

  // ==========================================================================
  // Stage 2: closest hit, ties to the entry nearer the head
  // ==========================================================================

  logic [OTHER_LAYERS-1:0][DEPTH-1:0] best;
  logic [OTHER_LAYERS-1:0]            found;
  logic [OTHER_LAYERS-1:0][6:0]       chosen_deflection;
  logic [OTHER_LAYERS-1:0][7:0]       chosen_pid;
  logic [LAYERS-1:0][6:0]             track_deflection;
  logic [LAYERS-1:0][7:0]             track_pid;

  for (genvar k = 0; k < OTHER_LAYERS; k++) begin : g_stage_two

    always_comb begin
      for (int bank = 0; bank < DEPTH; bank++) begin
        bank_t place;
        place         = place_of(BANK_WIDTH'(bank), match_first[k]);
        best[k][bank] = eligible[k][bank];
        for (int other = 0; other < DEPTH; other++) begin
          bank_t other_place;
          other_place = place_of(BANK_WIDTH'(other), match_first[k]);
          if (other_place < place) begin
            best[k][bank] = best[k][bank] && (!eligible[k][other] || distance[k][bank] < distance[k][other]);
          end else if (other_place > place) begin
            best[k][bank] = best[k][bank] && (!eligible[k][other] || distance[k][bank] <= distance[k][other]);
          end
        end
      end
    end

    always_comb begin
      chosen_deflection[k] = '0;
      chosen_pid[k]        = '0;
      for (int bank = 0; bank < DEPTH; bank++) begin
        chosen_deflection[k] = chosen_deflection[k] | ({7{best[k][bank]}} & match_deflection[k][bank]);
        chosen_pid[k]        = chosen_pid[k] | ({8{best[k][bank]}} & match_pid[k][bank]);
      end
    end

    assign found[k]                         = |best[k];
    assign track_deflection[other_layer(k)] = chosen_deflection[k];
    assign track_pid[other_layer(k)]        = chosen_pid[k];

  end

  assign track_deflection[REFERENCE_LAYER] = match_reference.deflection;
  assign track_pid[REFERENCE_LAYER]        = match_reference.pid;

  // ==========================================================================
  // Candidate register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= match_valid;
    end
  end

  // Fields are cleared between candidates, so nothing unknown leaves
  candidate_t candidate_next;

  always_comb begin
    candidate_next = '0;
    if (match_valid) begin
      candidate_next.channel    = match_channel;
      candidate_next.index      = match_reference.index;
      candidate_next.zrow       = match_reference.zrow;
      candidate_next.position   = match_reference.position;
      candidate_next.deflection = track_deflection;
      candidate_next.pid        = track_pid;
      candidate_next.pattern    = found;
    end
  end

  always_ff @(posedge clk) begin
    candidate <= candidate_next;
  end

endmodule
