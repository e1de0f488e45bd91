// ============================================================================
// tmu_track_assembly.sv  Table lookups, momentum fit and pid sum
// ============================================================================

module tmu_track_assembly import tmu_pkg::*; (
  input  logic                           clk,
  input  logic                           reset,

  // Settings bus
  /* verilator lint_off UNUSEDSIGNAL */
  input  settings_bus_t                  settings,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]                    settings_read,

  // Candidates and slot ends from the tracklet path
  input  logic                           candidate_valid,
  input  candidate_t                     candidate,
  input  logic                           slot_end_valid,
  input  slot_end_t                      slot_end,

  // Table access from the register file, only while the unit is idle
  input  logic [3:0]                     table_select,
  input  logic                           table_write,
  input  logic [9:0]                     table_address,
  input  logic [31:0]                    table_data,
  input  logic [3:0]                     table_mask,

  // Coefficient table
  output logic                           coefficient_write_select_n,
  output logic                           coefficient_write_enable_n,
  output logic [3:0]                     coefficient_write_mask,
  output logic [7:0]                     coefficient_write_address,
  output logic [31:0]                    coefficient_write_data,
  input  logic [31:0]                    coefficient_port0_data,
  output logic                           coefficient_read_select_n,
  output logic [7:0]                     coefficient_read_address,
  input  logic [31:0]                    coefficient_read_data,

  // Weight tables, table m serving layers 2m (port 0) and 2m + 1 (port 1)
  output logic [LAYERS/2-1:0]            weight_write_select_n,
  output logic                           weight_write_enable_n,
  output logic [LAYERS/2-1:0][9:0]       weight_write_address,
  output logic [7:0]                     weight_write_data,
  input  logic [LAYERS/2-1:0][7:0]       weight_port0_data,
  output logic [LAYERS/2-1:0]            weight_read_select_n,
  output logic [LAYERS/2-1:0][9:0]       weight_read_address,
  input  logic [LAYERS/2-1:0][7:0]       weight_read_data,

  // Tracks to the sorter
  output logic                           track_valid,
  output track_t                         track,
  output logic                           end_valid,
  output logic [2:0]                     end_event,
  output logic                           end_references_lost
);

  localparam int WEIGHT_TABLES = LAYERS / 2;
  localparam int ALIGN_STAGES  = 3;

  typedef struct packed {
    logic [5:0]  index;
    logic [1:0]  channel;
    logic [3:0]  zrow;
    logic [13:0] position;
    logic [6:0]  deflection;
    logic [4:0]  pattern;
    logic [2:0]  layer_count;
  } reference_fields_t;

  typedef struct packed {
    logic [2:0] event_number;
    logic       references_lost;
  } end_fields_t;

  // ==========================================================================
  // Thresholds
  // ==========================================================================

  logic [2:0]  minimum_layers;
  logic [10:0] electron_pid;
  logic [6:0]  electron_momentum;
  logic [6:0]  jet_momentum;
  logic        track_addressed;
  logic        electron_addressed;
  logic        jet_addressed;
  logic        low_write;
  logic        high_write;

  assign track_addressed    = settings.word == 5'(TRACK_WORD);
  assign electron_addressed = settings.word == 5'(ELECTRON_WORD);
  assign jet_addressed      = settings.word == 5'(JET_WORD);
  assign low_write          = settings.write && !settings.high;
  assign high_write         = settings.write && settings.high;

  // The track count threshold of JET is held by the trigger
  always_ff @(posedge clk) begin
    if (reset) begin
      minimum_layers    <= 3'd4;
      electron_pid      <= '0;
      electron_momentum <= '0;
      jet_momentum      <= '0;
    end else begin
      if (low_write && track_addressed && settings.strobe[0]) begin
        minimum_layers <= settings.data[2:0];
      end
      if (low_write && electron_addressed && settings.strobe[0]) begin
        electron_pid[7:0] <= settings.data[7:0];
      end
      if (low_write && electron_addressed && settings.strobe[1]) begin
        electron_pid[10:8] <= settings.data[10:8];
      end
      if (high_write && electron_addressed && settings.strobe[0]) begin
        electron_momentum <= settings.data[6:0];
      end
      if (low_write && jet_addressed && settings.strobe[0]) begin
        jet_momentum <= settings.data[6:0];
      end
    end
  end

  always_comb begin
    settings_read = '0;
    if (!settings.high && track_addressed) begin
      settings_read = {13'd0, minimum_layers};
    end
    if (!settings.high && electron_addressed) begin
      settings_read = {5'd0, electron_pid};
    end
    if (settings.high && electron_addressed) begin
      settings_read = {9'd0, electron_momentum};
    end
    if (!settings.high && jet_addressed) begin
      settings_read = {9'd0, jet_momentum};
    end
  end

  // ==========================================================================
  // Lookup
  // ==========================================================================

  logic [LAYERS-1:0] candidate_hit;
  logic [2:0]        candidate_layers;
  logic [LAYERS-1:0] large_deflection;
  logic              lookup;
  logic              table_access;

  // Layer 2 holds the reference and has no pattern bit
  assign candidate_hit    = {candidate.pattern[4:2], 1'b1, candidate.pattern[1:0]};
  assign candidate_layers = 3'd1 + 3'(candidate.pattern[0]) + 3'(candidate.pattern[1]) + 3'(candidate.pattern[2])
                          + 3'(candidate.pattern[3]) + 3'(candidate.pattern[4]);
  assign lookup           = candidate_valid && candidate_layers >= minimum_layers;

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_large_deflection
    assign large_deflection[layer] = signed'(candidate.deflection[layer]) >= 7'sd32 || signed'(candidate.deflection[layer]) <= -7'sd32;
  end

  // Port 0 of each table serves the register file while it selects a table
  assign table_access = table_select != '0;

  assign coefficient_write_select_n = table_access ? !table_select[0] : !lookup;
  assign coefficient_write_enable_n = !(table_access && table_write);
  assign coefficient_write_mask     = table_mask;
  assign coefficient_write_address  = table_access ? table_address[7:0] : {candidate.channel, candidate.pattern, 1'b0};
  assign coefficient_write_data     = table_data;
  assign coefficient_read_select_n  = !lookup;
  assign coefficient_read_address   = {candidate.channel, candidate.pattern, 1'b1};

  assign weight_write_enable_n = !(table_access && table_write);
  assign weight_write_data     = table_data[7:0];

  for (genvar table_index = 0; table_index < WEIGHT_TABLES; table_index++) begin : g_weight_port
    assign weight_write_select_n[table_index] = table_access ? !table_select[table_index + 1] : !lookup;
    assign weight_write_address[table_index]  = table_access ? table_address
                                              : {1'b0, large_deflection[2 * table_index], candidate.pid[2 * table_index]};
    assign weight_read_select_n[table_index]  = !lookup;
    assign weight_read_address[table_index]   = {1'b1, large_deflection[2 * table_index + 1], candidate.pid[2 * table_index + 1]};
  end

  logic [LAYERS-1:0][6:0]       hit_deflection;
  reference_fields_t            lookup_fields;
  logic [LAYERS-1:0]            lookup_hit;
  logic [LAYERS-1:0][6:0]       lookup_deflection;
  end_fields_t                  lookup_end_fields;

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_hit_deflection
    assign hit_deflection[layer] = candidate_hit[layer] ? candidate.deflection[layer] : 7'd0;
  end

  always_ff @(posedge clk) begin
    lookup_fields.index       <= candidate.index;
    lookup_fields.channel     <= candidate.channel;
    lookup_fields.zrow        <= candidate.zrow;
    lookup_fields.position    <= candidate.position;
    lookup_fields.deflection  <= candidate.deflection[REFERENCE_LAYER];
    lookup_fields.pattern     <= candidate.pattern;
    lookup_fields.layer_count <= candidate_layers;
    lookup_hit                <= candidate_hit;
    lookup_deflection         <= hit_deflection;
    lookup_end_fields         <= {slot_end.event_number[2:0], slot_end.references_lost};
  end

  // ==========================================================================
  // Table read
  // ==========================================================================

  reference_fields_t            read_fields;
  logic [LAYERS-1:0]            read_hit;
  logic [LAYERS-1:0][6:0]       read_deflection;
  end_fields_t                  read_end_fields;
  logic [63:0]                  read_coefficients;
  logic [LAYERS-1:0][7:0]       read_weight;

  always_ff @(posedge clk) begin
    read_fields       <= lookup_fields;
    read_hit          <= lookup_hit;
    read_deflection   <= lookup_deflection;
    read_end_fields   <= lookup_end_fields;
    read_coefficients <= {coefficient_read_data, coefficient_port0_data};
    for (int table_index = 0; table_index < WEIGHT_TABLES; table_index++) begin
      read_weight[2 * table_index]     <= weight_port0_data[table_index];
      read_weight[2 * table_index + 1] <= weight_read_data[table_index];
    end
  end

  // ==========================================================================
  // Products and pid sum
  // ==========================================================================

  logic [LAYERS-1:0][14:0]      term;
  logic [10:0]                  pid_sum;

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_term
    logic signed [7:0] coefficient;
    assign coefficient = read_coefficients[8 * layer +: 8];
    assign term[layer] = 15'(coefficient) * 15'(signed'(read_deflection[layer]));
  end

  always_comb begin
    pid_sum = '0;
    for (int layer = 0; layer < LAYERS; layer++) begin
      pid_sum = pid_sum + (read_hit[layer] ? 11'(read_weight[layer]) : 11'd0);
    end
  end

  reference_fields_t            product_fields;
  end_fields_t                  product_end_fields;
  logic [LAYERS-1:0][14:0]      product_term;
  logic signed [15:0]           product_offset;
  logic [10:0]                  product_pid_sum;

  always_ff @(posedge clk) begin
    product_fields     <= read_fields;
    product_end_fields <= read_end_fields;
    product_term       <= term;
    product_offset     <= read_coefficients[63:48];
    product_pid_sum    <= pid_sum;
  end

  // ==========================================================================
  // Partial sums
  // ==========================================================================

  logic signed [17:0]           lower_sum;
  logic signed [17:0]           upper_sum;

  always_comb begin
    lower_sum = '0;
    upper_sum = 18'(product_offset);
    for (int layer = 0; layer < LAYERS / 2; layer++) begin
      lower_sum = lower_sum + 18'(signed'(product_term[layer]));
      upper_sum = upper_sum + 18'(signed'(product_term[layer + LAYERS / 2]));
    end
  end

  reference_fields_t            partial_fields;
  end_fields_t                  partial_end_fields;
  logic signed [17:0]           partial_lower;
  logic signed [17:0]           partial_upper;
  logic [10:0]                  partial_pid_sum;
  logic                         partial_pid_pass;

  always_ff @(posedge clk) begin
    partial_fields     <= product_fields;
    partial_end_fields <= product_end_fields;
    partial_lower      <= lower_sum;
    partial_upper      <= upper_sum;
    partial_pid_sum    <= product_pid_sum;
    partial_pid_pass   <= product_pid_sum >= electron_pid;
  end

  // ==========================================================================
  // Fit sum
  // ==========================================================================

  logic [11:0]                  sum_quotient;
  logic [5:0]                   unused_fraction;
  reference_fields_t            fit_fields;
  end_fields_t                  fit_end_fields;
  logic signed [11:0]           quotient;
  logic [10:0]                  fit_pid_sum;
  logic                         fit_pid_pass;

  // Dropping the six low bits divides by 64 rounding towards minus infinity
  assign {sum_quotient, unused_fraction} = partial_lower + partial_upper;

  always_ff @(posedge clk) begin
    fit_fields     <= partial_fields;
    fit_end_fields <= partial_end_fields;
    quotient       <= sum_quotient;
    fit_pid_sum    <= partial_pid_sum;
    fit_pid_pass   <= partial_pid_pass;
  end

  // ==========================================================================
  // Momentum and flags
  // ==========================================================================

  logic signed [7:0]            momentum;
  logic [7:0]                   magnitude;

  always_comb begin
    if (quotient > 12'sd127) begin
      momentum = 8'sd127;
    end else if (quotient < -12'sd128) begin
      momentum = -8'sd128;
    end else begin
      momentum = quotient[7:0];
    end
  end

  assign magnitude = momentum[7] ? 8'(-momentum) : 8'(momentum);

  track_t                       assembled;
  end_fields_t                  assembled_end_fields;

  always_ff @(posedge clk) begin
    assembled.index       <= fit_fields.index;
    assembled.channel     <= fit_fields.channel;
    assembled.zrow        <= fit_fields.zrow;
    assembled.position    <= fit_fields.position;
    assembled.deflection  <= fit_fields.deflection;
    assembled.momentum    <= momentum;
    assembled.pid_sum     <= fit_pid_sum;
    assembled.pattern     <= fit_fields.pattern;
    assembled.layer_count <= fit_fields.layer_count;
    assembled.electron    <= fit_pid_pass && (magnitude <= {1'b0, electron_momentum});
    assembled.jet_track   <= (magnitude <= {1'b0, jet_momentum});
    assembled_end_fields  <= fit_end_fields;
  end

  // ==========================================================================
  // Stage valids and slot ends
  // ==========================================================================

  logic lookup_valid;
  logic read_valid;
  logic product_valid;
  logic partial_valid;
  logic fit_valid;
  logic assembled_valid;
  logic lookup_end;
  logic read_end;
  logic product_end;
  logic partial_end;
  logic fit_end;
  logic assembled_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid    <= 1'b0;
      read_valid      <= 1'b0;
      product_valid   <= 1'b0;
      partial_valid   <= 1'b0;
      fit_valid       <= 1'b0;
      assembled_valid <= 1'b0;
      lookup_end      <= 1'b0;
      read_end        <= 1'b0;
      product_end     <= 1'b0;
      partial_end     <= 1'b0;
      fit_end         <= 1'b0;
      assembled_end   <= 1'b0;
    end else begin
      lookup_valid    <= lookup;
      read_valid      <= lookup_valid;
      product_valid   <= read_valid;
      partial_valid   <= product_valid;
      fit_valid       <= partial_valid;
      assembled_valid <= fit_valid;
      lookup_end      <= slot_end_valid;
      read_end        <= lookup_end;
      product_end     <= read_end;
      partial_end     <= product_end;
      fit_end         <= partial_end;
      assembled_end   <= fit_end;
    end
  end

  // ==========================================================================
  // Alignment
  // ==========================================================================

  // The tracks are delayed here, where the stream is narrow, so that the list
  // of every walked event completes in the sorter at edge n + 87 and the
  // trigger word reaches the east register at n + 88.
  logic [ALIGN_STAGES-1:0]        align_valid;
  logic [ALIGN_STAGES-1:0]        align_end;
  track_t [ALIGN_STAGES-1:0]      align_track;
  end_fields_t [ALIGN_STAGES-1:0] align_end_fields;

  always_ff @(posedge clk) begin
    if (reset) begin
      align_valid <= '0;
      align_end   <= '0;
    end else begin
      align_valid <= {align_valid[ALIGN_STAGES-2:0], assembled_valid};
      align_end   <= {align_end[ALIGN_STAGES-2:0], assembled_end};
    end
  end

  always_ff @(posedge clk) begin
    align_track      <= {align_track[ALIGN_STAGES-2:0], assembled};
    align_end_fields <= {align_end_fields[ALIGN_STAGES-2:0], assembled_end_fields};
  end

  assign track_valid         = align_valid[ALIGN_STAGES-1];
  assign track               = align_track[ALIGN_STAGES-1];
  assign end_valid           = align_end[ALIGN_STAGES-1];
  assign end_event           = align_end_fields[ALIGN_STAGES-1].event_number;
  assign end_references_lost = align_end_fields[ALIGN_STAGES-1].references_lost;

endmodule
