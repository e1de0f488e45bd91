// ============================================================================
// tmu_pkg.sv  Shared sizes, types and formats of Suva-TMU
// ============================================================================

package tmu_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int LAYERS          = 6;
  localparam int REFERENCE_LAYER = 2;
  localparam int OTHER_LAYERS    = 5;
  localparam int CHANNELS        = 3;
  localparam int SLOTS           = 4;
  localparam int SLOT_ENTRIES    = 64;
  localparam int REFERENCE_DEPTH = 8;
  localparam int RECORDS         = 4;
  localparam int FIXED_END       = 65;

  // Layer number of the k-th other layer (0, 1, 3, 4, 5)
  function automatic int other_layer(input int k);
    return (k < REFERENCE_LAYER) ? k : k + 1;
  endfunction

  // Projected position in offset binary, so that window compares are unsigned
  function automatic logic [14:0] position_level(input logic [13:0] position);
    return {~position[13], position[13], position[12:0]};
  endfunction

  // ==========================================================================
  // Tracklet as delivered by a link
  // ==========================================================================

  typedef struct packed {
    logic [7:0]  pid;
    logic [3:0]  zrow;
    logic [6:0]  deflection;
    logic [12:0] position;
  } tracklet_t;

  // ==========================================================================
  // Projected tracklet in the queues
  // ==========================================================================

  typedef struct packed {
    logic [1:0]  tag;
    logic [7:0]  pid;
    logic [6:0]  deflection;
    logic [13:0] position;
  } entry_t;

  typedef struct packed {
    logic [1:0]  tag;
    logic [5:0]  index;
    logic [3:0]  zrow;
    logic [7:0]  pid;
    logic [6:0]  deflection;
    logic [13:0] position;
  } reference_t;

  // One layer's stream element after projection, one per cycle in a slot
  typedef struct packed {
    logic        live;
    logic [1:0]  tag;
    logic [5:0]  index;
    logic [3:0]  zrow;
    logic [7:0]  pid;
    logic [6:0]  deflection;
    logic [13:0] position;
  } stream_t;

  // One layer's tracklet after projection, before the stream's slot tag and
  // entry index are attached
  typedef struct packed {
    logic        live;
    logic [3:0]  zrow;
    logic [7:0]  pid;
    logic [6:0]  deflection;
    logic [13:0] position;
  } projected_t;

  // Fields of a walked reference that the match selection passes on
  typedef struct packed {
    logic [5:0]  index;
    logic [3:0]  zrow;
    logic [7:0]  pid;
    logic [6:0]  deflection;
    logic [13:0] position;
  } walked_reference_t;

  // Compared queue entry of a walked reference
  typedef struct packed {
    logic        in_window;
    logic [10:0] position;
    logic [7:0]  pid;
    logic [6:0]  deflection;
  } window_hit_t;

  // ==========================================================================
  // Settings bus from the register file
  // ==========================================================================

  // Word index of each setting register in the register page
  localparam int PROJECTION_WORD = 8;
  localparam int WINDOW_WORD     = 16;
  localparam int ZMASK_WORD      = 24;
  localparam int TRACK_WORD      = 28;
  localparam int ELECTRON_WORD   = 29;
  localparam int JET_WORD        = 30;

  // One half of a register word per cycle, the low half first
  typedef struct packed {
    logic        write;
    logic [4:0]  word;
    logic        high;
    logic [1:0]  strobe;
    logic [15:0] data;
  } settings_bus_t;

  // ==========================================================================
  // Candidate from the z-channels to track assembly
  // ==========================================================================

  // Hits of the other layers in the order 0, 1, 3, 4, 5
  typedef struct packed {
    logic [1:0]                       channel;
    logic [5:0]                       index;
    logic [3:0]                       zrow;
    logic [13:0]                      position;
    logic [LAYERS-1:0][6:0]           deflection;
    logic [LAYERS-1:0][7:0]           pid;
    logic [OTHER_LAYERS-1:0]          pattern;
  } candidate_t;

  // End of a walk slot, aligned with the candidate of its last cycle
  typedef struct packed {
    logic [7:0]  event_number;
    logic        references_lost;
  } slot_end_t;

  // Outcome of a closed event, for events that send a word without a walk
  typedef struct packed {
    logic [7:0]  event_number;
    logic        accepted;
    logic        walked;
    logic        overrun;
    logic        dropped;
  } close_t;

  // ==========================================================================
  // Track and record
  // ==========================================================================

  typedef struct packed {
    logic [5:0]  index;
    logic [1:0]  channel;
    logic [3:0]  zrow;
    logic [13:0] position;
    logic [6:0]  deflection;
    logic [7:0]  momentum;
    logic [10:0] pid_sum;
    logic [4:0]  pattern;
    logic [2:0]  layer_count;
    logic        electron;
    logic        jet_track;
  } track_t;

  typedef struct packed {
    logic [2:0]  event_number;
    logic [2:0]  layer_count;
    logic        electron;
    logic [5:0]  index;
    logic [3:0]  zrow;
    logic [1:0]  channel;
    logic [4:0]  pattern;
    logic [10:0] pid_sum;
    logic [7:0]  momentum;
    logic [6:0]  deflection;
    logic [13:0] position;
  } record_t;

  typedef struct packed {
    logic        parity;
    logic [5:0]  track_count;
    logic [2:0]  record_count;
    logic        references_lost;
    logic        dropped;
    logic        overrun;
    logic        jet;
    logic        dielectron;
    logic        electron;
  } trigger_word_t;

endpackage
