// ============================================================================
// tmu_tracklet_path.sv  Link inputs to match selection
// ============================================================================

module tmu_tracklet_path
  import tmu_pkg::*;
#(
  parameter int PREFETCH_DEPTH = 4
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic [5:0][31:0]    link_data,
  input  logic [5:0]          link_valid,
  input  logic [5:0]          link_eoe,
  output logic [5:0]          buffer_write_select_n,
  output logic [5:0][7:0]     buffer_write_address,
  output logic [5:0][31:0]    buffer_write_data,
  output logic [5:0]          buffer_read_select_n,
  output logic [5:0][7:0]     buffer_read_address,
  input  logic [5:0][31:0]    buffer_read_data,
  input  settings_bus_t       settings,
  output logic [15:0]         settings_read,
  input  logic                run,
  input  logic                run_write,
  output logic                candidate_valid,
  output candidate_t          candidate,
  output logic                slot_end_valid,
  output slot_end_t           slot_end,
  output logic                close_valid,
  output close_t              close,
  output logic [4:0]          references_lost,
  output logic [3:0]          hits_lost,
  output logic                path_idle,
  output logic [7:0]          next_event,
  output logic [7:0]          boundary_event,
  output logic                run_applied
);

  localparam int DEPTH = PREFETCH_DEPTH;

  // ==========================================================================
  // Link inputs
  // ==========================================================================

  logic [SLOTS-1:0]                   slot_busy;
  logic [LAYERS-1:0]                  link_ahead;
  logic [LAYERS-1:0][7:0]             link_event;
  logic [LAYERS-1:0]                  link_eoe_registered;
  logic [LAYERS-1:0]                  link_drop;
  logic [LAYERS-1:0][SLOTS-1:0][6:0]  link_count;

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_link
    tmu_link_input u_link_input (
      .clk            (clk),
      .reset          (reset),
      .link_data      (link_data[layer]),
      .link_valid     (link_valid[layer]),
      .link_eoe       (link_eoe[layer]),
      .slot_busy      (slot_busy),
      .ahead          (link_ahead[layer]),
      .write_select_n (buffer_write_select_n[layer]),
      .write_address  (buffer_write_address[layer]),
      .write_data     (buffer_write_data[layer]),
      .event_number   (link_event[layer]),
      .eoe            (link_eoe_registered[layer]),
      .drop           (link_drop[layer]),
      .slot_count     (link_count[layer])
    );
  end

  // ==========================================================================
  // Event control
  // ==========================================================================

  logic                read_select_n;
  logic [7:0]          read_address;
  logic [LAYERS-1:0]   read_live;
  logic [1:0]          next_stream_tag;
  logic [1:0]          stream_tag;
  logic [5:0]          stream_index;
  logic                walk_active;
  logic                walk_last;
  logic [1:0]          walk_tag;
  logic                next_walk_active;
  logic [1:0]          next_walk_tag;
  logic [6:0]          next_walk_spare;
  logic                reference_discarded;
  logic                flush_lost;

  tmu_event_control u_event_control (
    .clk                 (clk),
    .reset               (reset),
    .link_event          (link_event),
    .link_eoe            (link_eoe_registered),
    .link_drop           (link_drop),
    .link_count          (link_count),
    .slot_busy           (slot_busy),
    .link_ahead          (link_ahead),
    .run                 (run),
    .run_write           (run_write),
    .read_select_n       (read_select_n),
    .read_address        (read_address),
    .read_live           (read_live),
    .next_stream_tag     (next_stream_tag),
    .stream_tag          (stream_tag),
    .stream_index        (stream_index),
    .walk_active         (walk_active),
    .walk_last           (walk_last),
    .walk_tag            (walk_tag),
    .next_walk_active    (next_walk_active),
    .next_walk_tag       (next_walk_tag),
    .next_walk_spare     (next_walk_spare),
    .reference_discarded (reference_discarded),
    .discarded_tag       (stream_tag),
    .flush_lost          (flush_lost),
    .slot_end_valid      (slot_end_valid),
    .slot_end            (slot_end),
    .close_valid         (close_valid),
    .close               (close),
    .path_idle           (path_idle),
    .next_event          (next_event),
    .boundary_event      (boundary_event),
    .run_applied         (run_applied)
  );

  // All six buffers are read in step
  assign buffer_read_select_n = {LAYERS{read_select_n}};
  assign buffer_read_address  = {LAYERS{read_address}};

  // ==========================================================================
  // Projection and crossbar
  // ==========================================================================

  projected_t [LAYERS-1:0]              projected;
  projected_t [LAYERS-1:0]              stream;
  logic [CHANNELS-1:0][LAYERS-1:0]      steer;
  logic [LAYERS-1:0][15:0]              projection_settings_read;
  logic [15:0]                          crossbar_settings_read;

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_projection
    tmu_projection #(
      .LAYER (layer)
    ) u_projection (
      .clk           (clk),
      .reset         (reset),
      .settings      (settings),
      .settings_read (projection_settings_read[layer]),
      .read_data     (buffer_read_data[layer]),
      .live          (read_live[layer]),
      .projected     (projected[layer])
    );
  end

  tmu_crossbar u_crossbar (
    .clk           (clk),
    .reset         (reset),
    .settings      (settings),
    .settings_read (crossbar_settings_read),
    .stream_in     (projected),
    .stream        (stream),
    .steer         (steer)
  );

  // ==========================================================================
  // Stream at the z-channel inputs
  // ==========================================================================

  entry_t [OTHER_LAYERS-1:0]          hit;
  reference_t                         reference_entry;
  logic [OTHER_LAYERS-1:0][9:0]       position_window;
  logic [OTHER_LAYERS-1:0][6:0]       deflection_window;
  logic [15:0]                        window_settings_read;
  logic [OTHER_LAYERS-1:0]            layer_current;

  tmu_window_settings u_window_settings (
    .clk               (clk),
    .reset             (reset),
    .settings          (settings),
    .settings_read     (window_settings_read),
    .position_window   (position_window),
    .deflection_window (deflection_window)
  );

  // Only the addressed unit returns a word that is not 0
  always_comb begin
    settings_read = crossbar_settings_read | window_settings_read;
    for (int layer = 0; layer < LAYERS; layer++) begin
      settings_read = settings_read | projection_settings_read[layer];
    end
  end

  for (genvar k = 0; k < OTHER_LAYERS; k++) begin : g_layer
    assign hit[k].tag           = stream_tag;
    assign hit[k].pid           = stream[other_layer(k)].pid;
    assign hit[k].deflection    = stream[other_layer(k)].deflection;
    assign hit[k].position      = stream[other_layer(k)].position;
    assign layer_current[k]     = walk_active && stream[other_layer(k)].live && stream_tag == walk_tag;
  end

  assign reference_entry.tag        = stream_tag;
  assign reference_entry.index      = stream_index;
  assign reference_entry.zrow       = stream[REFERENCE_LAYER].zrow;
  assign reference_entry.pid        = stream[REFERENCE_LAYER].pid;
  assign reference_entry.deflection = stream[REFERENCE_LAYER].deflection;
  assign reference_entry.position   = stream[REFERENCE_LAYER].position;

  // ==========================================================================
  // Lower bound without a current reference
  // ==========================================================================

  // Registered for the next cycle: p - W(L) of the last current reference
  // that reached the channels in an earlier cycle of the walk slot. Zero
  // lets no entry be below, and the largest value makes every current entry
  // below once the reference stream has passed the event.
  localparam logic [14:0] NONE_BELOW = '0;
  localparam logic [14:0] ALL_BELOW  = '1;

  logic                          same_slot;
  logic                          reference_passing;
  logic                          references_done;
  logic [OTHER_LAYERS-1:0][14:0] passing_low;
  logic [OTHER_LAYERS-1:0][14:0] stream_low;

  assign same_slot         = walk_active && !walk_last;
  assign reference_passing = same_slot && stream[REFERENCE_LAYER].live && stream_tag == walk_tag;
  assign references_done   = !(projected[REFERENCE_LAYER].live && next_stream_tag == next_walk_tag);

  always_comb begin
    for (int k = 0; k < OTHER_LAYERS; k++) begin
      passing_low[k] = position_level(reference_entry.position) - 15'(position_window[k]);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < OTHER_LAYERS; k++) begin
      if (!next_walk_active) begin
        stream_low[k] <= NONE_BELOW;
      end else if (references_done) begin
        stream_low[k] <= ALL_BELOW;
      end else if (reference_passing) begin
        stream_low[k] <= passing_low[k];
      end else if (!same_slot) begin
        stream_low[k] <= NONE_BELOW;
      end
    end
  end

  // ==========================================================================
  // Z-channels and walk grant
  // ==========================================================================

  logic [CHANNELS-1:0]                                             ready;
  logic [CHANNELS-1:0]                                             head_current;
  logic [CHANNELS-1:0]                                             urgent;
  logic [CHANNELS-1:0][5:0]                                        head_index;
  logic [CHANNELS-1:0]                                             reference_taken;
  logic                                                            reference_untaken;
  logic [CHANNELS-1:0]                                             grant;
  logic [CHANNELS-1:0]                                             channel_discarded;
  logic [CHANNELS-1:0]                                             channel_flush_lost;
  logic [CHANNELS-1:0][3:0]                                        channel_references_lost;
  logic [CHANNELS-1:0][OTHER_LAYERS-1:0]                           channel_hits_discarded;
  walked_reference_t [CHANNELS:0]                                  chain_reference;
  logic [CHANNELS:0][OTHER_LAYERS-1:0][$clog2(DEPTH)-1:0]          chain_first;
  window_hit_t [CHANNELS:0][OTHER_LAYERS-1:0][DEPTH-1:0]           chain_hits;

  // The walked window passes channel 0, 1 and 2 in turn to the match unit
  assign chain_reference[0] = '0;
  assign chain_first[0]     = '0;
  assign chain_hits[0]      = '0;

  // References that no channel takes
  for (genvar c = 0; c < CHANNELS; c++) begin : g_taken
    assign reference_taken[c] = steer[c][REFERENCE_LAYER];
  end

  assign reference_untaken = stream[REFERENCE_LAYER].live && !(|reference_taken);

  tmu_walk_grant u_walk_grant (
    .clk              (clk),
    .reset            (reset),
    .walk_active      (walk_active),
    .walk_last        (walk_last),
    .next_walk_active (next_walk_active),
    .next_walk_tag    (next_walk_tag),
    .next_walk_spare  (next_walk_spare),
    .untaken          (reference_untaken),
    .untaken_tag      (stream_tag),
    .untaken_index    (stream_index),
    .ready            (ready),
    .current          (head_current),
    .urgent           (urgent),
    .index            (head_index),
    .grant            (grant)
  );

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel

    logic [OTHER_LAYERS-1:0] hit_valid;

    always_comb begin
      for (int k = 0; k < OTHER_LAYERS; k++) begin
        hit_valid[k] = steer[c][other_layer(k)];
      end
    end

    tmu_zchannel #(
      .PREFETCH_DEPTH (PREFETCH_DEPTH)
    ) u_zchannel (
      .clk                 (clk),
      .reset               (reset),
      .scan_en             (scan_en),
      .walk_active         (walk_active),
      .walk_last           (walk_last),
      .walk_tag            (walk_tag),
      .next_walk_active    (next_walk_active),
      .next_walk_tag       (next_walk_tag),
      .layer_current       (layer_current),
      .hit_valid           (hit_valid),
      .hit                 (hit),
      .reference_valid     (steer[c][REFERENCE_LAYER]),
      .reference_entry     (reference_entry),
      .stream_low          (stream_low),
      .position_window     (position_window),
      .ready               (ready[c]),
      .head_current        (head_current[c]),
      .urgent              (urgent[c]),
      .head_index          (head_index[c]),
      .walk                (grant[c]),
      .upstream_reference  (chain_reference[c]),
      .upstream_first      (chain_first[c]),
      .upstream_hits       (chain_hits[c]),
      .selected_reference  (chain_reference[c + 1]),
      .selected_first      (chain_first[c + 1]),
      .selected_hits       (chain_hits[c + 1]),
      .references_lost     (channel_references_lost[c]),
      .hits_discarded      (channel_hits_discarded[c]),
      .reference_discarded (channel_discarded[c]),
      .flush_lost          (channel_flush_lost[c])
    );

  end

  assign reference_discarded = |channel_discarded;
  assign flush_lost          = |channel_flush_lost;

  // ==========================================================================
  // Match selection
  // ==========================================================================

  tmu_match #(
    .PREFETCH_DEPTH (PREFETCH_DEPTH)
  ) u_match (
    .clk               (clk),
    .reset             (reset),
    .walk              (grant),
    .window_reference  (chain_reference[CHANNELS]),
    .window_first      (chain_first[CHANNELS]),
    .window_hits       (chain_hits[CHANNELS]),
    .deflection_window (deflection_window),
    .candidate_valid   (candidate_valid),
    .candidate         (candidate)
  );

  // ==========================================================================
  // Loss counts
  // ==========================================================================

  // Each channel that discards an arriving tracklet counts once
  logic [CHANNELS*OTHER_LAYERS-1:0] discards;
  logic [4:0]                       references_lost_sum;
  logic [3:0]                       hits_lost_sum;

  assign discards = channel_hits_discarded;

  always_comb begin
    references_lost_sum = '0;
    hits_lost_sum       = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      references_lost_sum = references_lost_sum + 5'(channel_references_lost[c]);
    end
    for (int i = 0; i < CHANNELS * OTHER_LAYERS; i++) begin
      hits_lost_sum = hits_lost_sum + 4'(discards[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      references_lost <= '0;
      hits_lost       <= '0;
    end else begin
      references_lost <= references_lost_sum;
      hits_lost       <= hits_lost_sum;
    end
  end

endmodule
