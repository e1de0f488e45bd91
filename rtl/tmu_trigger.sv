// ============================================================================
// tmu_trigger.sv  Trigger word, records and east-edge register
// ============================================================================

module tmu_trigger import tmu_pkg::*; (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // Settings bus
  /* verilator lint_off UNUSEDSIGNAL */
  input  settings_bus_t          settings,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]            settings_read,

  // Event closes from the tracklet path
  input  logic                   close_valid,
  input  close_t                 close,

  // List of the event that ended, from the sorter
  input  logic                   list_done,
  input  track_t [RECORDS-1:0]   list,
  input  logic [RECORDS-1:0]     list_valid,
  input  logic [5:0]             list_tracks,
  input  logic [5:0]             list_jets,
  input  logic [2:0]             list_event,
  input  logic                   list_references_lost,

  // Accepted events whose word has not been sent
  output logic                   words_pending,

  // East edge
  output logic                   trg_valid,
  output logic [15:0]            trg_word,
  output logic [255:0]           trg_record,
  output logic [3:0]             trg_record_valid
);

  // The close is loaded at edge n + 1 and the word at n + 88
  localparam int CLOSE_DELAY = 86;

  // ==========================================================================
  // Jet track count
  // ==========================================================================

  // The inverse momentum threshold of JET is held by track assembly
  logic [5:0] jet_count;
  logic       jet_addressed;

  assign jet_addressed = settings.word == 5'(JET_WORD) && !settings.high;

  always_ff @(posedge clk) begin
    if (reset) begin
      jet_count <= '0;
    end else if (settings.write && jet_addressed && settings.strobe[1]) begin
      jet_count <= settings.data[13:8];
    end
  end

  assign settings_read = jet_addressed ? {2'd0, jet_count, 8'd0} : 16'd0;

  // ==========================================================================
  // Close delay
  // ==========================================================================

  logic                   close_send;
  logic [CLOSE_DELAY-1:0] delayed_send;
  logic [CLOSE_DELAY-1:0] delayed_overrun;
  logic [CLOSE_DELAY-1:0] delayed_dropped;
  logic [CLOSE_DELAY-1:0] delayed_parity;

  assign close_send = close_valid && close.accepted;

  always_ff @(posedge clk) begin
    if (reset) begin
      delayed_send  <= '0;
      words_pending <= 1'b0;
    end else begin
      delayed_send  <= {delayed_send[CLOSE_DELAY-2:0], close_send};
      words_pending <= close_send || delayed_send != '0;
    end
  end

  always_ff @(posedge clk) begin
    delayed_overrun <= {delayed_overrun[CLOSE_DELAY-2:0], close.overrun};
    delayed_dropped <= {delayed_dropped[CLOSE_DELAY-2:0], close.dropped};
    delayed_parity  <= {delayed_parity[CLOSE_DELAY-2:0], close.event_number[0]};
  end

  // ==========================================================================
  // Word and records
  // ==========================================================================

  logic                       send;
  logic                       overrun;
  logic                       dropped;
  logic                       walked;
  logic [RECORDS-1:0]         record_valid;
  logic [RECORDS-1:0]         electron;
  logic [2:0]                 record_count;
  logic [2:0]                 electron_count;
  trigger_word_t              word;
  record_t [RECORDS-1:0]      record;

  assign send    = delayed_send[CLOSE_DELAY-1] && !reset;
  assign overrun = delayed_overrun[CLOSE_DELAY-1];
  assign dropped = delayed_dropped[CLOSE_DELAY-1];
  assign walked  = !overrun && !dropped;

  for (genvar entry = 0; entry < RECORDS; entry++) begin : g_record
    assign record_valid[entry] = walked && list_valid[entry];
    assign electron[entry]     = record_valid[entry] && list[entry].electron;
    assign record[entry]       = record_valid[entry] ? {list_event,
                                                        list[entry].layer_count,
                                                        list[entry].electron,
                                                        list[entry].index,
                                                        list[entry].zrow,
                                                        list[entry].channel,
                                                        list[entry].pattern,
                                                        list[entry].pid_sum,
                                                        list[entry].momentum,
                                                        list[entry].deflection,
                                                        list[entry].position} : '0;
  end

  always_comb begin
    record_count   = '0;
    electron_count = '0;
    for (int entry = 0; entry < RECORDS; entry++) begin
      record_count   = record_count + 3'(record_valid[entry]);
      electron_count = electron_count + 3'(electron[entry]);
    end
  end

  always_comb begin
    word.electron        = electron_count != '0;
    word.dielectron      = electron_count >= 3'd2;
    word.jet             = walked && jet_count != '0 && list_jets >= jet_count;
    word.overrun         = overrun;
    word.dropped         = dropped;
    word.references_lost = walked && list_references_lost;
    word.record_count    = record_count;
    word.track_count     = walked ? list_tracks : 6'd0;
    word.parity          = delayed_parity[CLOSE_DELAY-1];
  end

  // ==========================================================================
  // East-edge register
  // ==========================================================================

  logic east_clock;

  // The gated registers are also clocked in the cycle after a word and during
  // reset, so that every east output returns to 0 with trg_valid.
  tmu_clock_gate u_east_gate (
    .clk         (clk),
    .enable      (send || trg_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (east_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      trg_valid <= 1'b0;
    end else begin
      trg_valid <= send;
    end
  end

  always_ff @(posedge east_clock) begin
    trg_word         <= send ? word : '0;
    trg_record       <= send ? record : '0;
    trg_record_valid <= send ? record_valid : '0;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Every accepted close has exactly one outcome, and the list of every
  // walked event completes in the cycle in which its close leaves the delay.
  always_ff @(posedge clk) begin
    if (!reset) begin
      if (close_send) begin
        assert (3'(close.walked) + 3'(close.overrun) + 3'(close.dropped) == 3'd1);
      end
      assert (list_done == (delayed_send[CLOSE_DELAY-1] && walked));
      if (list_done) begin
        assert (list_event[0] == delayed_parity[CLOSE_DELAY-1]);
      end
    end
  end

endmodule
