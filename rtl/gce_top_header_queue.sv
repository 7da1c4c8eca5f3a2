// In-order header queue with the threshold send register.
// Results of the merge are written in chunk order, and a result's threshold
// goes to the lanes only while fewer than HEADERS headers wait for the packer.
// A held result needs a place of its own, and at most two can be held because
// a lane's chunk buffer then holds both chunks, so the storage has two more
// entries than the queue.
module gce_top_header_queue
  import gce_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 scan_en,

  input  logic                 push,
  input  logic [21:0]          push_index,
  input  logic [BIN_WIDTH-1:0] push_bin,
  input  logic [10:0]          push_count,
  input  logic                 push_flag,

  output logic                 threshold_valid,
  output logic [BIN_WIDTH-1:0] threshold_bin,
  output logic [10:0]          sent_count,

  input  logic                 pop,
  output logic                 header_ready,
  output logic [21:0]          header_index,
  output logic [BIN_WIDTH-1:0] header_bin,
  output logic [10:0]          header_count,
  output logic                 header_flag,
  output logic                 empty
);

  localparam int HEADERS = 8;
  localparam int HELD = 2;
  localparam int ENTRIES = HEADERS + HELD;
  localparam int POINTER_WIDTH = $clog2(ENTRIES);
  localparam int ENTRY_WIDTH = 22 + BIN_WIDTH + 11 + 1;
  localparam int WAITING_WIDTH = $clog2(HEADERS + 1);

  function automatic logic [POINTER_WIDTH-1:0] advance(input logic [POINTER_WIDTH-1:0] pointer);
    return (pointer == POINTER_WIDTH'(ENTRIES - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // Pointers and counts
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] send_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [WAITING_WIDTH-1:0] waiting;
  logic [$clog2(HELD+1)-1:0] held;
  logic send;

  assign send = (held != 0) && (waiting != WAITING_WIDTH'(HEADERS));
  assign header_ready = waiting != 0;
  assign empty = (held == 0) && (waiting == 0);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= '0;
      send_pointer <= '0;
      read_pointer <= '0;
      waiting <= '0;
      held <= '0;
    end else begin
      if (push) write_pointer <= advance(write_pointer);
      if (send) send_pointer <= advance(send_pointer);
      if (pop) read_pointer <= advance(read_pointer);
      waiting <= waiting + send - pop;
      held <= held + push - send;
    end
  end

  // Storage
  // Entries carry no reset, so their gates do not take the core reset.
  logic [ENTRY_WIDTH-1:0] storage [ENTRIES];
  logic [ENTRY_WIDTH-1:0] push_entry;

  assign push_entry = {push_index, push_bin, push_count, push_flag};

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic gated_clk;

    gce_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_pointer == POINTER_WIDTH'(entry)),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    logic [ENTRY_WIDTH-1:0] stored;

    always_ff @(posedge gated_clk) begin
      stored <= push_entry;
    end

    assign storage[entry] = stored;
  end

  // Read ports by one-hot selection
  logic [ENTRY_WIDTH-1:0] read_entry;
  logic [ENTRY_WIDTH-1:0] send_entry;

  always_comb begin
    read_entry = '0;
    send_entry = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      read_entry = read_entry | (storage[entry] & {ENTRY_WIDTH{read_pointer == POINTER_WIDTH'(entry)}});
      send_entry = send_entry | (storage[entry] & {ENTRY_WIDTH{send_pointer == POINTER_WIDTH'(entry)}});
    end
  end

  assign {header_index, header_bin, header_count, header_flag} = read_entry;

  // Threshold send register
  // Threshold send registers
  // The count is registered at the send and the threshold one cycle later, so
  // the egress_ready that leaves with a threshold already counts its entries.
  logic                 send_held;
  logic [BIN_WIDTH-1:0] send_bin;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      send_held <= 1'b0;
      threshold_valid <= 1'b0;
      sent_count <= '0;
    end else begin
      send_held <= send;
      threshold_valid <= send_held;
      sent_count <= send ? send_entry[1 +: 11] : 11'd0;
    end
  end

  always_ff @(posedge clk) begin
    send_bin <= send_entry[1+11 +: BIN_WIDTH];
    threshold_bin <= send_bin;
  end

  // Assertion enable
  // The checks start after the first edge that samples the reset high. The
  // disable term also holds the reset one edge longer, because a simulator may
  // read it after the flops of that edge have moved. Only the assertions read
  // these flags, so synthesis drops them.
  logic reset_delayed;
  /* verilator lint_off PROCASSINIT */
  logic checking = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    reset_delayed <= core_reset;
    if (core_reset)
      checking <= 1'b1;
  end

  // A push into a full storage would overwrite a waiting header
  storage_free: assert property (@(posedge clk) disable iff (core_reset || reset_delayed || !checking)
    !(push && 32'(waiting) + 32'(held) == ENTRIES));

endmodule
