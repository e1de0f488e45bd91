// ============================================================================
// suva_tmu.sv  Suva-TMU top level
// ============================================================================

module suva_tmu import tmu_pkg::*; #(
  parameter int PREFETCH_DEPTH = 4
) (
  // West links
  input  logic [31:0]  link0_data,
  input  logic [31:0]  link1_data,
  input  logic [31:0]  link2_data,
  input  logic [31:0]  link3_data,
  input  logic [31:0]  link4_data,
  input  logic [31:0]  link5_data,
  input  logic         link0_valid,
  input  logic         link1_valid,
  input  logic         link2_valid,
  input  logic         link3_valid,
  input  logic         link4_valid,
  input  logic         link5_valid,
  input  logic         link0_eoe,
  input  logic         link1_eoe,
  input  logic         link2_eoe,
  input  logic         link3_eoe,
  input  logic         link4_eoe,
  input  logic         link5_eoe,

  // East results
  output logic         trg_valid,
  output logic [15:0]  trg_word,
  output logic [255:0] trg_record,
  output logic [3:0]   trg_record_valid,

  // North AXI4-Lite
  input  logic [15:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  // South clocks, resets and scan
  input  logic         clk,
  input  logic         aclk,
  input  logic         rst_n,
  input  logic         aresetn,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int WEIGHT_TABLES = LAYERS / 2;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_reset_pending;
  logic core_reset;
  logic axi_reset;
  logic axi_valid_clear_n;

  tmu_reset_control u_reset_control (
    .clk                (clk),
    .aclk               (aclk),
    .rst_n              (rst_n),
    .aresetn            (aresetn),
    .scan_mode          (scan_mode),
    .core_reset_pending (core_reset_pending),
    .core_reset         (core_reset),
    .axi_reset          (axi_reset),
    .axi_valid_clear_n  (axi_valid_clear_n)
  );

  // The chains are stitched after placement
  assign scan_out = '0;

  // Ignored inputs
  logic unused_inputs;

  assign unused_inputs = ^{s_axi_awprot, s_axi_arprot, s_axi_awaddr[1:0], s_axi_araddr[1:0], scan_in};

  // ==========================================================================
  // Control
  // ==========================================================================

  logic                           request;
  logic                           request_write;
  logic [13:0]                    request_address;
  logic [31:0]                    request_data;
  logic [3:0]                     request_strobe;
  logic                           acknowledge;
  logic [31:0]                    response_data;
  logic                           response_error;

  tmu_axi_slave u_axi_slave (
    .aclk               (aclk),
    .reset              (axi_reset),
    .valid_clear_n      (axi_valid_clear_n),
    .core_reset_pending (core_reset_pending),
    .core_reset         (core_reset),
    .s_axi_awaddr       (s_axi_awaddr[15:2]),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_araddr       (s_axi_araddr[15:2]),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .request_strobe     (request_strobe),
    .acknowledge        (acknowledge),
    .response_data      (response_data),
    .response_error     (response_error)
  );

  settings_bus_t                  settings;
  logic [15:0]                    settings_read;
  logic [15:0]                    path_settings_read;
  logic [15:0]                    assembly_settings_read;
  logic [15:0]                    trigger_settings_read;
  logic                           run;
  logic                           run_write;
  logic [3:0]                     table_select;
  logic                           table_write;
  logic [9:0]                     table_address;
  logic [31:0]                    table_data;
  logic [3:0]                     table_mask;
  logic                           path_idle;
  logic                           words_pending;
  logic                           run_applied;
  logic [7:0]                     next_event;
  logic [7:0]                     boundary_event;
  logic [4:0]                     references_lost;
  logic [3:0]                     hits_lost;
  logic [31:0]                    coefficient_port0_data;
  logic [WEIGHT_TABLES-1:0][7:0]  weight_port0_data;

  // Each unit returns 0 unless one of its own settings is addressed
  assign settings_read = path_settings_read | assembly_settings_read | trigger_settings_read;

  tmu_register_file u_register_file (
    .clk                (clk),
    .reset              (core_reset),
    .reset_pending      (core_reset_pending),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .request_strobe     (request_strobe),
    .acknowledge        (acknowledge),
    .response_data      (response_data),
    .response_error     (response_error),
    .path_idle          (path_idle),
    .words_pending      (words_pending),
    .run_applied        (run_applied),
    .next_event         (next_event),
    .boundary_event     (boundary_event),
    .word_sent          (trg_valid),
    .word_overrun       (trg_word[3]),
    .word_dropped       (trg_word[4]),
    .references_lost    (references_lost),
    .hits_lost          (hits_lost),
    .settings           (settings),
    .settings_read      (settings_read),
    .run                (run),
    .run_write          (run_write),
    .table_select       (table_select),
    .table_write        (table_write),
    .table_address      (table_address),
    .table_data         (table_data),
    .table_mask         (table_mask),
    .coefficient_data   (coefficient_port0_data),
    .weight_data        (weight_port0_data)
  );

  // ==========================================================================
  // Tracklet path and layer buffers
  // ==========================================================================

  logic [LAYERS-1:0][31:0]        link_data;
  logic [LAYERS-1:0]              link_valid;
  logic [LAYERS-1:0]              link_eoe;
  logic [LAYERS-1:0]              buffer_write_select_n;
  logic [LAYERS-1:0][7:0]         buffer_write_address;
  logic [LAYERS-1:0][31:0]        buffer_write_data;
  logic [LAYERS-1:0]              buffer_read_select_n;
  logic [LAYERS-1:0][7:0]         buffer_read_address;
  logic [LAYERS-1:0][31:0]        buffer_read_data;
  logic                           candidate_valid;
  candidate_t                     candidate;
  logic                           slot_end_valid;
  slot_end_t                      slot_end;
  logic                           close_valid;
  close_t                         close;

  assign link_data  = {link5_data, link4_data, link3_data, link2_data, link1_data, link0_data};
  assign link_valid = {link5_valid, link4_valid, link3_valid, link2_valid, link1_valid, link0_valid};
  assign link_eoe   = {link5_eoe, link4_eoe, link3_eoe, link2_eoe, link1_eoe, link0_eoe};

  tmu_tracklet_path #(
    .PREFETCH_DEPTH (PREFETCH_DEPTH)
  ) u_tracklet_path (
    .clk                   (clk),
    .reset                 (core_reset),
    .scan_en               (scan_en),
    .link_data             (link_data),
    .link_valid            (link_valid),
    .link_eoe              (link_eoe),
    .buffer_write_select_n (buffer_write_select_n),
    .buffer_write_address  (buffer_write_address),
    .buffer_write_data     (buffer_write_data),
    .buffer_read_select_n  (buffer_read_select_n),
    .buffer_read_address   (buffer_read_address),
    .buffer_read_data      (buffer_read_data),
    .settings              (settings),
    .settings_read         (path_settings_read),
    .run                   (run),
    .run_write             (run_write),
    .candidate_valid       (candidate_valid),
    .candidate             (candidate),
    .slot_end_valid        (slot_end_valid),
    .slot_end              (slot_end),
    .close_valid           (close_valid),
    .close                 (close),
    .references_lost       (references_lost),
    .hits_lost             (hits_lost),
    .path_idle             (path_idle),
    .next_event            (next_event),
    .boundary_event        (boundary_event),
    .run_applied           (run_applied)
  );

  for (genvar layer = 0; layer < 6; layer++) begin : u_buffer
    tmu_sram_32x256 u_sram (
      .clk            (clk),
      .write_select_n (buffer_write_select_n[layer]),
      .write_enable_n (1'b0),
      .write_mask     (4'hF),
      .write_address  (buffer_write_address[layer]),
      .write_data     (buffer_write_data[layer]),
      /* verilator lint_off PINCONNECTEMPTY */
      .port0_data     (),
      /* verilator lint_on PINCONNECTEMPTY */
      .read_select_n  (buffer_read_select_n[layer]),
      .read_address   (buffer_read_address[layer]),
      .read_data      (buffer_read_data[layer])
    );
  end

  // ==========================================================================
  // Tables
  // ==========================================================================

  logic                           coefficient_write_select_n;
  logic                           coefficient_write_enable_n;
  logic [3:0]                     coefficient_write_mask;
  logic [7:0]                     coefficient_write_address;
  logic [31:0]                    coefficient_write_data;
  logic                           coefficient_read_select_n;
  logic [7:0]                     coefficient_read_address;
  logic [31:0]                    coefficient_read_data;
  logic [WEIGHT_TABLES-1:0]       weight_write_select_n;
  logic                           weight_write_enable_n;
  logic [WEIGHT_TABLES-1:0][9:0]  weight_write_address;
  logic [7:0]                     weight_write_data;
  logic [WEIGHT_TABLES-1:0]       weight_read_select_n;
  logic [WEIGHT_TABLES-1:0][9:0]  weight_read_address;
  logic [WEIGHT_TABLES-1:0][7:0]  weight_read_data;

  tmu_sram_32x256 u_coefficients (
    .clk            (clk),
    .write_select_n (coefficient_write_select_n),
    .write_enable_n (coefficient_write_enable_n),
    .write_mask     (coefficient_write_mask),
    .write_address  (coefficient_write_address),
    .write_data     (coefficient_write_data),
    .port0_data     (coefficient_port0_data),
    .read_select_n  (coefficient_read_select_n),
    .read_address   (coefficient_read_address),
    .read_data      (coefficient_read_data)
  );

  for (genvar table_index = 0; table_index < 3; table_index++) begin : u_pid_weights
    tmu_sram_8x1024 u_sram (
      .clk            (clk),
      .write_select_n (weight_write_select_n[table_index]),
      .write_enable_n (weight_write_enable_n),
      .write_address  (weight_write_address[table_index]),
      .write_data     (weight_write_data),
      .port0_data     (weight_port0_data[table_index]),
      .read_select_n  (weight_read_select_n[table_index]),
      .read_address   (weight_read_address[table_index]),
      .read_data      (weight_read_data[table_index])
    );
  end

  // ==========================================================================
  // Track assembly, sorter and trigger
  // ==========================================================================

  logic                           track_valid;
  track_t                         track;
  logic                           end_valid;
  logic [2:0]                     end_event;
  logic                           end_references_lost;

  tmu_track_assembly u_track_assembly (
    .clk                        (clk),
    .reset                      (core_reset),
    .settings                   (settings),
    .settings_read              (assembly_settings_read),
    .candidate_valid            (candidate_valid),
    .candidate                  (candidate),
    .slot_end_valid             (slot_end_valid),
    .slot_end                   (slot_end),
    .table_select               (table_select),
    .table_write                (table_write),
    .table_address              (table_address),
    .table_data                 (table_data),
    .table_mask                 (table_mask),
    .coefficient_write_select_n (coefficient_write_select_n),
    .coefficient_write_enable_n (coefficient_write_enable_n),
    .coefficient_write_mask     (coefficient_write_mask),
    .coefficient_write_address  (coefficient_write_address),
    .coefficient_write_data     (coefficient_write_data),
    .coefficient_port0_data     (coefficient_port0_data),
    .coefficient_read_select_n  (coefficient_read_select_n),
    .coefficient_read_address   (coefficient_read_address),
    .coefficient_read_data      (coefficient_read_data),
    .weight_write_select_n      (weight_write_select_n),
    .weight_write_enable_n      (weight_write_enable_n),
    .weight_write_address       (weight_write_address),
    .weight_write_data          (weight_write_data),
    .weight_port0_data          (weight_port0_data),
    .weight_read_select_n       (weight_read_select_n),
    .weight_read_address        (weight_read_address),
    .weight_read_data           (weight_read_data),
    .track_valid                (track_valid),
    .track                      (track),
    .end_valid                  (end_valid),
    .end_event                  (end_event),
    .end_references_lost        (end_references_lost)
  );

  logic                           list_done;
  track_t [RECORDS-1:0]           list;
  logic [RECORDS-1:0]             list_valid;
  logic [5:0]                     list_tracks;
  logic [5:0]                     list_jets;
  logic [2:0]                     list_event;
  logic                           list_references_lost;

  tmu_sorter u_sorter (
    .clk                  (clk),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .track_valid          (track_valid),
    .track                (track),
    .end_valid            (end_valid),
    .end_event            (end_event),
    .end_references_lost  (end_references_lost),
    .list_done            (list_done),
    .list                 (list),
    .list_valid           (list_valid),
    .list_tracks          (list_tracks),
    .list_jets            (list_jets),
    .list_event           (list_event),
    .list_references_lost (list_references_lost)
  );

  tmu_trigger u_trigger (
    .clk                  (clk),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .settings             (settings),
    .settings_read        (trigger_settings_read),
    .close_valid          (close_valid),
    .close                (close),
    .list_done            (list_done),
    .list                 (list),
    .list_valid           (list_valid),
    .list_tracks          (list_tracks),
    .list_jets            (list_jets),
    .list_event           (list_event),
    .list_references_lost (list_references_lost),
    .words_pending        (words_pending),
    .trg_valid            (trg_valid),
    .trg_word             (trg_word),
    .trg_record           (trg_record),
    .trg_record_valid     (trg_record_valid)
  );

endmodule
