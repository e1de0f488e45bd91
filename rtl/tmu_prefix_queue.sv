// ============================================================================
// tmu_prefix_queue.sv  Layer queue that drops leading entries and appends one
// ============================================================================

module tmu_prefix_queue
  import tmu_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                             clk,
  input  logic                             queue_clk,
  input  logic                             reset,
  input  logic                             scan_en,
  input  logic [1:0]                       current_tag,
  input  logic                             flush,
  input  logic [DEPTH-1:0]                 below,
  input  logic                             append_valid,
  input  entry_t                           append_entry,
  output logic [DEPTH-1:0]                 present,
  output logic [DEPTH-1:0][1:0]            window_tag,
  output logic [DEPTH-1:0][13:0]           window_position,
  output logic [$clog2(DEPTH)-1:0]         last_first,
  output logic [DEPTH-1:0][7:0]            last_pid,
  output logic [DEPTH-1:0][6:0]            last_deflection,
  output logic                             discarded
);

  // The entries stay in their slots and the head moves. Entry n of the
  // queue goes to bank n mod DEPTH, so the compared window holds one entry
  // of every bank and each bank needs only a row multiplexer. The window
  // ports are in bank order, and last_first is the bank of the first entry.
  // At least one slot is always free, so the arriving entry is written at
  // the tail whether it is kept or not, and a compared window still stands
  // in its slots in the next cycle.
  localparam int CAPACITY    = DEPTH + 3;
  localparam int ROWS        = (CAPACITY + DEPTH) / DEPTH;
  localparam int SLOT_COUNT  = ROWS * DEPTH;
  localparam int COUNT_WIDTH = $clog2(SLOT_COUNT);
  localparam int BANK_WIDTH  = $clog2(DEPTH);
  localparam int ROW_WIDTH   = $clog2(ROWS);

  typedef logic [BANK_WIDTH-1:0]  bank_t;
  typedef logic [ROW_WIDTH-1:0]   row_t;
  typedef logic [COUNT_WIDTH-1:0] count_t;

  typedef struct packed {
    row_t  row;
    bank_t bank;
  } pointer_t;

  // ==========================================================================
  // Pointer arithmetic
  // ==========================================================================

  function automatic row_t next_row(input row_t row);
    return (row == row_t'(ROWS - 1)) ? '0 : row + row_t'(1);
  endfunction

  function automatic row_t previous_row(input row_t row);
    return (row == '0) ? row_t'(ROWS - 1) : row - row_t'(1);
  endfunction

  // Forward by at most DEPTH entries
  function automatic pointer_t forward(input pointer_t pointer, input logic [BANK_WIDTH:0] count);
    logic [BANK_WIDTH:0] bank;
    pointer_t            result;
    bank = {1'b0, pointer.bank} + count;
    if (bank >= (BANK_WIDTH + 1)'(DEPTH)) begin
      result.bank = BANK_WIDTH'(bank - (BANK_WIDTH + 1)'(DEPTH));
      result.row  = next_row(pointer.row);
    end else begin
      result.bank = BANK_WIDTH'(bank);
      result.row  = pointer.row;
    end
    return result;
  endfunction

  // Back by one or two entries
  function automatic pointer_t backward(input pointer_t pointer, input int count);
    pointer_t result;
    if (int'(pointer.bank) < count) begin
      result.bank = BANK_WIDTH'(int'(pointer.bank) + DEPTH - count);
      result.row  = previous_row(pointer.row);
    end else begin
      result.bank = BANK_WIDTH'(int'(pointer.bank) - count);
      result.row  = pointer.row;
    end
    return result;
  endfunction

  function automatic count_t linear(input pointer_t pointer);
    return count_t'(pointer.row) * count_t'(DEPTH) + count_t'(pointer.bank);
  endfunction

  // Place of a bank in the window that starts at first, and the reverse
  function automatic bank_t place_of(input bank_t bank, input bank_t first);
    logic [BANK_WIDTH:0] place;
    place = {1'b0, bank} - {1'b0, first};
    if (bank < first) begin
      place = place + (BANK_WIDTH + 1)'(DEPTH);
    end
    return BANK_WIDTH'(place);
  endfunction

  function automatic bank_t bank_at(input bank_t first, input bank_t place);
    logic [BANK_WIDTH:0] bank;
    bank = {1'b0, first} + {1'b0, place};
    if (bank >= (BANK_WIDTH + 1)'(DEPTH)) begin
      bank = bank - (BANK_WIDTH + 1)'(DEPTH);
    end
    return BANK_WIDTH'(bank);
  endfunction

  // ==========================================================================
  // Storage and occupancy
  // ==========================================================================

  entry_t [ROWS-1:0][DEPTH-1:0]  slot;
  pointer_t                      head;
  pointer_t                      tail;
  pointer_t                      last_head;
  count_t                        occupancy;

  always_comb begin
    if (linear(tail) >= linear(head)) begin
      occupancy = linear(tail) - linear(head);
    end else begin
      occupancy = linear(tail) + count_t'(SLOT_COUNT) - linear(head);
    end
  end

  // ==========================================================================
  // Compared window and the window of the previous cycle
  // ==========================================================================

  assign last_first = last_head.bank;

  // A bank before the first one holds its window entry one row further on
  always_comb begin
    for (int bank = 0; bank < DEPTH; bank++) begin
      bank_t place;
      row_t  row;
      row_t  last_row;
      place                 = place_of(bank_t'(bank), head.bank);
      row                   = (bank_t'(bank) < head.bank) ? next_row(head.row) : head.row;
      last_row              = (bank_t'(bank) < last_head.bank) ? next_row(last_head.row) : last_head.row;
      present[bank]         = occupancy > count_t'(place);
      window_tag[bank]      = slot[row][bank].tag;
      window_position[bank] = slot[row][bank].position;
      last_pid[bank]        = slot[last_row][bank].pid;
      last_deflection[bank] = slot[last_row][bank].deflection;
    end
  end

  // ==========================================================================
  // Drop of the leading below entries
  // ==========================================================================

  // below arrives in bank order. leading[k] is set when exactly k entries
  // lead with below, so the new head is picked from precomputed pointers.
  logic [DEPTH-1:0]  ordered;
  logic [DEPTH-1:0]  run;
  logic [DEPTH:0]    leading;
  pointer_t          dropped_head;

  always_comb begin
    for (int place = 0; place < DEPTH; place++) begin
      ordered[place] = below[bank_at(head.bank, bank_t'(place))];
    end
    for (int place = 0; place < DEPTH; place++) begin
      if (place == 0) begin
        run[place] = ordered[place];
      end else begin
        run[place] = run[place-1] && ordered[place];
      end
    end
    leading[0] = !ordered[0];
    for (int count = 1; count <= DEPTH; count++) begin
      if (count < DEPTH) begin
        leading[count] = run[count-1] && !ordered[count];
      end else begin
        leading[count] = run[count-1];
      end
    end
  end

  always_comb begin
    dropped_head = '0;
    for (int count = 0; count <= DEPTH; count++) begin
      dropped_head = dropped_head | ({$bits(pointer_t){leading[count]}} & forward(head, (BANK_WIDTH + 1)'(count)));
    end
  end

  // ==========================================================================
  // Flush at the end of a walk slot
  // ==========================================================================

  // Entries of later slots are the newest, and at most two of them have
  // arrived when a walk slot ends, because the walk lags the stream by three
  // cycles. The flush keeps those and removes every current entry.
  pointer_t  newest;
  pointer_t  second_newest;
  logic      keep_one;
  logic      keep_two;
  pointer_t  flushed_head;

  assign newest        = backward(tail, 1);
  assign second_newest = backward(tail, 2);
  assign keep_one      = occupancy >= count_t'(1) && slot[newest.row][newest.bank].tag != current_tag;
  assign keep_two      = occupancy >= count_t'(2) && slot[second_newest.row][second_newest.bank].tag != current_tag;

  always_comb begin
    if (keep_one && keep_two) begin
      flushed_head = second_newest;
    end else if (keep_one) begin
      flushed_head = newest;
    end else begin
      flushed_head = tail;
    end
  end

  // ==========================================================================
  // Append
  // ==========================================================================

  // A full queue takes the arriving entry only when its first entry leaves.
  // After a flush at most two entries remain.
  logic full;
  logic appended;

  assign full      = occupancy == count_t'(CAPACITY);
  assign appended  = append_valid && (flush || !full || ordered[0]);
  assign discarded = append_valid && !appended;

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge queue_clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
    end else begin
      head <= flush ? flushed_head : dropped_head;
      tail <= appended ? forward(tail, (BANK_WIDTH + 1)'(1)) : tail;
    end
  end

  always_ff @(posedge queue_clk) begin
    last_head <= head;
  end

  // Slots, one clock gate each
  //
  // The slot gates take clk rather than queue_clk, so that a slot flop sits
  // one gate deep and its hold from the ungated append_entry does not carry
  // the delay of a second gate. A write needs append_valid, one of the
  // channel's hit_valid bits, and those enable queue_clk, so the slots are
  // written in the same cycles as behind the queue gate.
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    for (genvar bank = 0; bank < DEPTH; bank++) begin : g_bank
      logic slot_write;
      logic slot_clk;

      assign slot_write = append_valid && tail.row == row_t'(row) && tail.bank == bank_t'(bank);

      tmu_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (slot_write),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot[row][bank] <= append_entry;
      end
    end
  end

endmodule
