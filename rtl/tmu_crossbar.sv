// ============================================================================
// tmu_crossbar.sv  Z-row steering of the layer streams to the channels
// ============================================================================

module tmu_crossbar
  import tmu_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  settings_bus_t                      settings,
  output logic [15:0]                        settings_read,
  input  projected_t [LAYERS-1:0]            stream_in,
  output projected_t [LAYERS-1:0]            stream,
  output logic [CHANNELS-1:0][LAYERS-1:0]    steer
);

  // ==========================================================================
  // Z masks
  // ==========================================================================

  // Reference rows 0 to 5, 6 to 10 and 11 to 15, hit rows 0 to 6, 5 to 11
  // and 10 to 15
  localparam logic [16*CHANNELS-1:0] REFERENCE_RESET = {16'hF800, 16'h07C0, 16'h003F};
  localparam logic [16*CHANNELS-1:0] HIT_RESET       = {16'hFC00, 16'h0FE0, 16'h007F};

  logic [CHANNELS-1:0][15:0] reference_rows;
  logic [CHANNELS-1:0][15:0] hit_rows;
  logic [CHANNELS-1:0]       mask_addressed;
  logic [15:0]               low_data;
  logic [1:0]                low_strobe;

  // Both halves of a ZMASK word are written with the high half, so that the
  // stream never sees new reference rows with old hit rows. The low half is
  // always on the bus in the cycle before its high half, so an unconditional
  // copy of the bus holds it.
  always_ff @(posedge clk) begin
    low_data   <= settings.data;
    low_strobe <= settings.strobe;
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_mask

    logic mask_write;

    assign mask_addressed[c] = settings.word == 5'(ZMASK_WORD + c);
    assign mask_write        = settings.write && mask_addressed[c] && settings.high;

    always_ff @(posedge clk) begin
      if (reset) begin
        reference_rows[c] <= REFERENCE_RESET[16*c +: 16];
        hit_rows[c]       <= HIT_RESET[16*c +: 16];
      end else begin
        if (mask_write && low_strobe[0]) begin
          reference_rows[c][7:0] <= low_data[7:0];
        end
        if (mask_write && low_strobe[1]) begin
          reference_rows[c][15:8] <= low_data[15:8];
        end
        if (mask_write && settings.strobe[0]) begin
          hit_rows[c][7:0] <= settings.data[7:0];
        end
        if (mask_write && settings.strobe[1]) begin
          hit_rows[c][15:8] <= settings.data[15:8];
        end
      end
    end

  end

  // Read word
  always_comb begin
    settings_read = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (mask_addressed[c]) begin
        settings_read = settings.high ? hit_rows[c] : reference_rows[c];
      end
    end
  end

  // ==========================================================================
  // Steering
  // ==========================================================================

  // Every channel receives the same registered stream and its own valid
  // bits, so the data is registered once for all three channels.
  logic [CHANNELS-1:0][LAYERS-1:0] row_match;
  logic [CHANNELS-1:0]             reference_match;
  logic [CHANNELS-1:0][LAYERS-1:0] steer_next;

  // Row match
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    for (genvar layer = 0; layer < LAYERS; layer++) begin : g_layer
      if (layer == REFERENCE_LAYER) begin : g_reference
        assign row_match[c][layer] = stream_in[layer].live && reference_rows[c][stream_in[layer].zrow];
      end else begin : g_hit
        assign row_match[c][layer] = stream_in[layer].live && hit_rows[c][stream_in[layer].zrow];
      end
    end
    assign reference_match[c] = row_match[c][REFERENCE_LAYER];
  end

  // References go to the lowest matching channel alone
  for (genvar c = 0; c < CHANNELS; c++) begin : g_steer
    for (genvar layer = 0; layer < LAYERS; layer++) begin : g_layer
      if (layer == REFERENCE_LAYER && c > 0) begin : g_owner
        assign steer_next[c][layer] = reference_match[c] && !(|reference_match[c-1:0]);
      end else begin : g_match
        assign steer_next[c][layer] = row_match[c][layer];
      end
    end
  end

  // Registers
  always_ff @(posedge clk) begin
    if (reset) begin
      steer <= '0;
    end else begin
      steer <= steer_next;
    end
  end

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_stream

    always_ff @(posedge clk) begin
      if (reset) begin
        stream[layer].live <= 1'b0;
      end else begin
        stream[layer].live <= stream_in[layer].live;
      end
    end

    // Only the references keep their zrow after steering
    always_ff @(posedge clk) begin
      stream[layer].zrow       <= (layer == REFERENCE_LAYER) ? stream_in[layer].zrow : 4'd0;
      stream[layer].pid        <= stream_in[layer].pid;
      stream[layer].deflection <= stream_in[layer].deflection;
      stream[layer].position   <= stream_in[layer].position;
    end

  end

endmodule
