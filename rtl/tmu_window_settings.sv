// ============================================================================
// tmu_window_settings.sv  Window half-widths of the five other layers
// ============================================================================

module tmu_window_settings
  import tmu_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  /* verilator lint_off UNUSEDSIGNAL */
  input  settings_bus_t                 settings,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]                   settings_read,
  output logic [OTHER_LAYERS-1:0][9:0]  position_window,
  output logic [OTHER_LAYERS-1:0][6:0]  deflection_window
);

  // ==========================================================================
  // Registers
  // ==========================================================================

  // The reference layer has no window, so no unit decodes WINDOW[2]
  logic [OTHER_LAYERS-1:0] addressed;

  for (genvar k = 0; k < OTHER_LAYERS; k++) begin : g_layer

    logic position_write;
    logic deflection_write;

    assign addressed[k]     = settings.word == 5'(WINDOW_WORD + other_layer(k));
    assign position_write   = settings.write && addressed[k] && !settings.high;
    assign deflection_write = settings.write && addressed[k] && settings.high;

    always_ff @(posedge clk) begin
      if (reset) begin
        position_window[k]   <= '0;
        deflection_window[k] <= '0;
      end else begin
        if (position_write && settings.strobe[0]) begin
          position_window[k][7:0] <= settings.data[7:0];
        end
        if (position_write && settings.strobe[1]) begin
          position_window[k][9:8] <= settings.data[9:8];
        end
        if (deflection_write && settings.strobe[0]) begin
          deflection_window[k] <= settings.data[6:0];
        end
      end
    end

  end

  // ==========================================================================
  // Read word
  // ==========================================================================

  always_comb begin
    settings_read = '0;
    for (int k = 0; k < OTHER_LAYERS; k++) begin
      if (addressed[k]) begin
        settings_read = settings.high ? {9'd0, deflection_window[k]} : {6'd0, position_window[k]};
      end
    end
  end

endmodule
