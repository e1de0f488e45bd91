// ============================================================================
// tmu_reset_control.sv  Core reset sequence and AXI reset synchronizer
// ============================================================================

module tmu_reset_control (
  input  logic clk,
  input  logic aclk,
  input  logic rst_n,
  input  logic aresetn,
  input  logic scan_mode,
  output logic core_reset_pending,
  output logic core_reset,
  output logic axi_reset,
  output logic axi_valid_clear_n
);

  // ==========================================================================
  // Core domain
  // ==========================================================================

  logic       core_reset_n_sync;
  logic [3:0] reset_stage;

  tmu_reset_sync u_core_reset_sync (
    .clk          (clk),
    .reset_n      (rst_n),
    .scan_mode    (scan_mode),
    .reset_n_sync (core_reset_n_sync)
  );

  // The core enters reset four cycles after the pending register is set,
  // so that the AXI slave, which samples pending on its own edges, has
  // dropped its ready outputs and stopped requests before it does.
  always_ff @(posedge clk) begin
    core_reset_pending <= !core_reset_n_sync;
    reset_stage        <= {reset_stage[2:0], core_reset_pending};
  end

  assign core_reset = reset_stage[3];

  // ==========================================================================
  // AXI domain
  // ==========================================================================

  logic axi_reset_n_sync;

  tmu_reset_sync u_axi_reset_sync (
    .clk          (aclk),
    .reset_n      (aresetn),
    .scan_mode    (scan_mode),
    .reset_n_sync (axi_reset_n_sync)
  );

  assign axi_reset = !axi_reset_n_sync;

  // Asynchronous clear of the slave's bvalid and rvalid: asserted with
  // aresetn and released only by the synchronizer, two aclk edges after
  // aresetn has risen. In scan mode both terms are the aresetn pin.
  assign axi_valid_clear_n = aresetn && axi_reset_n_sync;

endmodule
