// ============================================================================
// tmu_projection.sv  Moves one layer's positions to the reference plane
// ============================================================================

module tmu_projection
  import tmu_pkg::*;
#(
  parameter int LAYER = 0
) (
  input  logic          clk,
  input  logic          reset,
  /* verilator lint_off UNUSEDSIGNAL */
  input  settings_bus_t settings,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]   settings_read,
  input  logic [31:0]   read_data,
  input  logic          live,
  output projected_t    projected
);

  // ==========================================================================
  // Projection factor
  // ==========================================================================

  logic [7:0] factor;
  logic       factor_addressed;

  assign factor_addressed = settings.word == 5'(PROJECTION_WORD + LAYER) && !settings.high;

  always_ff @(posedge clk) begin
    if (reset) begin
      factor <= 8'd128;
    end else if (settings.write && factor_addressed && settings.strobe[0]) begin
      factor <= settings.data[7:0];
    end
  end

  assign settings_read = factor_addressed ? {8'd0, factor} : 16'd0;

  // ==========================================================================
  // Read data register
  // ==========================================================================

  // Nothing may stand between the macro output and this register
  tracklet_t   tracklet;
  logic        tracklet_live;

  always_ff @(posedge clk) begin
    if (reset) begin
      tracklet_live <= 1'b0;
    end else begin
      tracklet_live <= live;
    end
  end

  always_ff @(posedge clk) begin
    tracklet <= read_data;
  end

  // ==========================================================================
  // Stage 1: partial products of the two factor nibbles
  // ==========================================================================

  // A 13-bit position times a nibble needs 17 bits
  logic signed [16:0] product_low;
  logic signed [16:0] product_high;
  logic               partial_live;
  logic [3:0]         partial_zrow;
  logic [7:0]         partial_pid;
  logic [6:0]         partial_deflection;

  always_ff @(posedge clk) begin
    if (reset) begin
      partial_live <= 1'b0;
    end else begin
      partial_live <= tracklet_live;
    end
  end

  always_ff @(posedge clk) begin
    product_low        <= 17'($signed(tracklet.position) * $signed({1'b0, factor[3:0]}));
    product_high       <= 17'($signed(tracklet.position) * $signed({1'b0, factor[7:4]}));
    partial_zrow       <= tracklet.zrow;
    partial_pid        <= tracklet.pid;
    partial_deflection <= tracklet.deflection;
  end

  // ==========================================================================
  // Stage 2: sum and floor division by 128
  // ==========================================================================

  // The division drops the low seven bits of the product
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [20:0] product;
  /* verilator lint_on UNUSEDSIGNAL */

  assign product = (21'(product_high) <<< 4) + 21'(product_low);

  always_ff @(posedge clk) begin
    if (reset) begin
      projected.live <= 1'b0;
    end else begin
      projected.live <= partial_live;
    end
  end

  always_ff @(posedge clk) begin
    projected.zrow       <= partial_zrow;
    projected.pid        <= partial_pid;
    projected.deflection <= partial_deflection;
    projected.position   <= product[20:7];
  end

endmodule
