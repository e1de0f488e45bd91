// ============================================================================
// tmu_register_file.sv  Control registers, counters and table access
// ============================================================================

module tmu_register_file import tmu_pkg::*; (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       reset_pending,

  // Request from the AXI slave
  input  logic                       request,
  input  logic                       request_write,
  input  logic [13:0]                request_address,
  input  logic [31:0]                request_data,
  input  logic [3:0]                 request_strobe,
  output logic                       acknowledge,
  output logic [31:0]                response_data,
  output logic                       response_error,

  // Status
  input  logic                       path_idle,
  input  logic                       words_pending,
  input  logic                       run_applied,
  input  logic [7:0]                 next_event,
  input  logic [7:0]                 boundary_event,

  // Counter increments
  input  logic                       word_sent,
  input  logic                       word_overrun,
  input  logic                       word_dropped,
  input  logic [4:0]                 references_lost,
  input  logic [3:0]                 hits_lost,

  // Settings bus and the read words of its units
  output settings_bus_t              settings,
  input  logic [15:0]                settings_read,
  output logic                       run,
  output logic                       run_write,

  // Table port 0: coefficients in select bit 0, weight table m in bit m + 1
  output logic [3:0]                 table_select,
  output logic                       table_write,
  output logic [9:0]                 table_address,
  output logic [31:0]                table_data,
  output logic [3:0]                 table_mask,
  input  logic [31:0]                coefficient_data,
  input  logic [LAYERS/2-1:0][7:0]   weight_data
);

  // ==========================================================================
  // Register map, word index of bits 11:2 in the register page
  // ==========================================================================

  localparam int CTRL                 = 0;
  localparam int STATUS               = 1;
  localparam int EVENT_COUNT          = 2;
  localparam int OVERRUN_COUNT        = 3;
  localparam int DROP_COUNT           = 4;
  localparam int REFERENCE_LOST_COUNT = 5;
  localparam int HIT_LOST_COUNT       = 6;

  // Mapped words of the register page, and the setting registers among them
  // that are held at their units
  localparam logic [31:0] MAPPED   = 32'h773F_3F7F;
  localparam logic [31:0] SETTINGS = 32'h773F_3F00;

  localparam logic [3:0] REGISTER_PAGE    = 4'h0;
  localparam logic [3:0] COEFFICIENT_PAGE = 4'h1;
  localparam logic [3:0] WEIGHT_PAGE      = 4'h2;

  localparam int WEIGHT_TABLES = LAYERS / 2;

  // ==========================================================================
  // Request handshake
  // ==========================================================================

  logic        take;
  logic        access;
  logic        access_write;
  logic [13:0] access_address;
  logic [31:0] access_data;
  logic [3:0]  access_strobe;

  // No request is taken once a core reset is pending, so that an access is
  // either performed or answered with SLVERR by the AXI slave, never both.
  assign take = request && !acknowledge && !reset_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
      access      <= 1'b0;
    end else begin
      acknowledge <= take || (acknowledge && request);
      access      <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      access_write   <= request_write;
      access_address <= request_address;
      access_data    <= request_data;
      access_strobe  <= request_strobe;
    end
  end

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic [3:0]               page;
  logic [9:0]               word;
  logic                     idle;
  logic                     register_hit;
  logic                     settings_hit;
  logic                     coefficient_hit;
  logic [WEIGHT_TABLES-1:0] weight_hit;
  logic                     table_hit;
  logic                     access_error;
  logic                     control_write;

  assign page = access_address[13:10];
  assign word = access_address[9:0];
  assign idle = !run && path_idle && !words_pending;

  assign register_hit    = page == REGISTER_PAGE && word[9:5] == '0 && MAPPED[word[4:0]];
  assign settings_hit    = register_hit && SETTINGS[word[4:0]];
  assign coefficient_hit = page == COEFFICIENT_PAGE && word[9:8] == '0;

  for (genvar table_index = 0; table_index < WEIGHT_TABLES; table_index++) begin : g_weight_hit
    assign weight_hit[table_index] = page == WEIGHT_PAGE + 4'(table_index);
  end

  assign table_hit     = coefficient_hit || weight_hit != '0;
  assign access_error  = !(register_hit || table_hit) || (table_hit && !idle);
  assign control_write = access && access_write && register_hit && word[4:0] == 5'(CTRL);

  // ==========================================================================
  // Settings bus
  // ==========================================================================

  // The bus is loaded from the request at the take, one cycle ahead of the
  // access registers, so that the low half of a setting is written at the
  // same edge as CTRL. The high half follows one cycle later.
  logic settings_request;
  logic settings_take;

  assign settings_request = request_address[13:10] == REGISTER_PAGE && request_address[9:5] == '0
                         && SETTINGS[request_address[4:0]];
  assign settings_take    = take && settings_request;

  always_ff @(posedge clk) begin
    if (reset) begin
      settings.write <= 1'b0;
    end else begin
      settings.write <= (settings_take && request_write) || (access && access_write && settings_hit);
    end
  end

  always_ff @(posedge clk) begin
    if (settings_take) begin
      settings.word   <= request_address[4:0];
      settings.high   <= 1'b0;
      settings.strobe <= request_strobe[1:0];
      settings.data   <= request_data[15:0];
    end else if (access && settings_hit) begin
      settings.high   <= 1'b1;
      settings.strobe <= access_strobe[3:2];
      settings.data   <= access_data[31:16];
    end
  end

  // ==========================================================================
  // Control and status
  // ==========================================================================

  logic [15:0]       event_count;
  logic [15:0]       overrun_count;
  logic [15:0]       drop_count;
  logic [15:0]       reference_lost_count;
  logic [15:0]       hit_lost_count;
  logic [31:0][31:0] image;

  always_comb begin
    image                       = '0;
    image[CTRL][0]              = run;
    image[STATUS]               = {8'd0, boundary_event, next_event, 6'd0, run_applied, idle};
    image[EVENT_COUNT]          = {16'd0, event_count};
    image[OVERRUN_COUNT]        = {16'd0, overrun_count};
    image[DROP_COUNT]           = {16'd0, drop_count};
    image[REFERENCE_LOST_COUNT] = {16'd0, reference_lost_count};
    image[HIT_LOST_COUNT]       = {16'd0, hit_lost_count};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      run       <= 1'b0;
      run_write <= 1'b0;
    end else begin
      if (control_write && access_strobe[0]) begin
        run <= access_data[0];
      end
      run_write <= control_write;
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      event_count          <= '0;
      overrun_count        <= '0;
      drop_count           <= '0;
      reference_lost_count <= '0;
      hit_lost_count       <= '0;
    end else begin
      event_count          <= event_count + 16'(word_sent);
      overrun_count        <= overrun_count + 16'(word_overrun);
      drop_count           <= drop_count + 16'(word_dropped);
      reference_lost_count <= reference_lost_count + 16'(references_lost);
      hit_lost_count       <= hit_lost_count + 16'(hits_lost);
    end
  end

  // ==========================================================================
  // Table port 0
  // ==========================================================================

  logic table_enable;
  logic weight_enable;

  // A weight table write with byte 0 masked off leaves the entry unchanged,
  // and the weight macros have no byte mask, so the access is not made.
  assign table_enable  = access && idle;
  assign weight_enable = table_enable && (!access_write || access_strobe[0]);

  assign table_select[0]   = table_enable && coefficient_hit;
  assign table_select[3:1] = weight_enable ? weight_hit : '0;
  assign table_write       = access_write;
  assign table_address     = word;
  assign table_data        = access_data;
  assign table_mask        = access_strobe;

  // ==========================================================================
  // Response
  // ==========================================================================

  logic                     table_read;
  logic                     settings_high_read;
  logic [WEIGHT_TABLES:0]   table_read_select;
  logic [31:0]              table_read_data;
  logic [31:0]              register_read_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      table_read         <= 1'b0;
      settings_high_read <= 1'b0;
    end else begin
      table_read         <= access && !access_write && table_hit && idle;
      settings_high_read <= access && !access_write && settings_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      table_read_select <= {weight_hit, coefficient_hit};
    end
  end

  always_comb begin
    table_read_data = table_read_select[0] ? coefficient_data : '0;
    for (int table_index = 0; table_index < WEIGHT_TABLES; table_index++) begin
      if (table_read_select[table_index + 1]) begin
        table_read_data = {24'd0, weight_data[table_index]};
      end
    end
  end

  assign register_read_data = settings_hit ? {16'd0, settings_read} : image[word[4:0]];

  // Register reads and the low half of a setting are answered one cycle after
  // the take, and table reads and the high half of a setting two cycles after
  // it, before the AXI slave collects the response.
  always_ff @(posedge clk) begin
    if (access) begin
      response_error <= access_error;
      response_data  <= (register_hit && !access_write) ? register_read_data : '0;
    end else if (table_read) begin
      response_data <= table_read_data;
    end else if (settings_high_read) begin
      response_data[31:16] <= settings_read;
    end
  end

endmodule
