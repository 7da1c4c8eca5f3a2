// Egress record queue in sixteen banks.
// Record i of a push goes to bank (write bank + i) mod 16, so a row of up to
// sixteen records is written in one cycle with one write per bank, and the
// packer reads the five records at the read position from five consecutive
// banks. The row of every bank is registered when the packer takes a beat,
// and the records are picked from those registers in the next cycle. Every
// entry has its own clock gate in place of a hold multiplexer.
// During a drain each lane cycle fills one row, and a beat pair reads half of
// each of two rows, which is why the read row of a bank can follow either rule.
//
// Depth. The worst burst at 25% density is two adjacent chunks whose 512
// entries fill 32 consecutive rows. egress_ready falls only when the free
// space is below min(16 x 10, entries still due), where 10 rows (EGRESS_LATENCY
// + 6) are on the ready loop, and the depth must cover the records waiting
// plus that reserve at every point of the burst so that the burst never lowers
// egress_ready. Sixteen records are written a cycle from the first dense row
// and five read a cycle from the second, so m rows into the burst 11m + 5
// records wait besides the 16 being written. The second chunk's threshold
// goes out by the sixth dense row, after which 512 - 16m entries are due. The
// need is min(11m + 5 + 16 + 160, 11m + 5 + 512 - 16m), largest at m = 21 with
// 412, so 26 rows of 16 banks (416 records) are enough.
module gce_top_record_queue
  import gce_pkg::*;
(
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         drain_start,
  input  logic         drain_run,

  input  logic [15:0]  record_valid,
  input  logic [3:0]   record_place [16],
  input  logic [255:0] record_value,
  input  logic [5:0]   record_row,
  input  logic [4:0]   record_count,
  input  logic         record_turn,

  input  logic [2:0]   pop_count,
  input  logic         read_take,
  input  logic         drain_high,
  input  logic         drain_pair_done,
  output logic [25:0]  read_record [5],
  output logic [255:0] drain_beat,
  output logic [8:0]   occupancy,
  output logic [9:0]   space
);

  localparam int BANKS = 16;
  localparam int ROWS = 26;
  localparam int ROW_WIDTH = $clog2(ROWS);

  function automatic logic [ROW_WIDTH-1:0] following(input logic [ROW_WIDTH-1:0] row);
    return (row == ROW_WIDTH'(ROWS - 1)) ? '0 : row + 1'b1;
  endfunction

  // Positions
  // A drain starts on an empty queue, and both positions move to the start of
  // the next row so that each lane cycle of the drain fills one row.
  logic [3:0]           write_bank;
  logic [ROW_WIDTH-1:0] write_row;
  logic [3:0]           read_bank;
  logic [ROW_WIDTH-1:0] read_row;
  logic [4:0]           write_sum;
  logic [4:0]           read_sum;
  logic [ROW_WIDTH-1:0] aligned_row;
  logic [5:0]           popped;

  assign write_sum = 5'(write_bank) + record_count;
  assign read_sum = 5'(read_bank) + 5'(pop_count);
  assign aligned_row = (write_bank == 0) ? write_row : following(write_row);
  assign popped = drain_pair_done ? 6'd32 : 6'(pop_count);
  assign space = 10'(BANKS * ROWS) - 10'(occupancy);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_bank <= '0;
      write_row <= '0;
      read_bank <= '0;
      read_row <= '0;
      occupancy <= '0;
    end else begin
      if (drain_start) begin
        write_bank <= '0;
        write_row <= aligned_row;
        read_bank <= '0;
        read_row <= aligned_row;
      end else begin
        write_bank <= write_sum[3:0];
        if (write_sum[4]) write_row <= following(write_row);
        if (drain_pair_done) begin
          read_row <= following(following(read_row));
        end else begin
          read_bank <= read_sum[3:0];
          if (read_sum[4]) read_row <= following(read_row);
        end
      end
      occupancy <= occupancy + 9'(record_count) - 9'(popped);
    end
  end

  // Row decode
  logic [ROWS-1:0] write_here;
  logic [ROWS-1:0] write_after;
  logic [ROWS-1:0] read_here;
  logic [ROWS-1:0] read_after;

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      write_here[row] = write_row == ROW_WIDTH'(row);
      write_after[row] = following(write_row) == ROW_WIDTH'(row);
      read_here[row] = read_row == ROW_WIDTH'(row);
      read_after[row] = following(read_row) == ROW_WIDTH'(row);
    end
  end

  // Bank of every slot's record
  // A drain's j = 1 lane cycle is turned by eight banks, so a drain beat pair
  // reads each bank once.
  logic [BANKS-1:0] slot_bank [16];

  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      logic [3:0] bank;
      bank = (write_bank + record_place[slot]) ^ {record_turn, 3'b000};
      for (int target = 0; target < BANKS; target++) begin
        slot_bank[slot][target] = record_valid[slot] && bank == 4'(target);
      end
    end
  end

  // Banks
  logic [25:0] bank_row [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic            written;
    logic [19:0]     write_data;
    logic            wrapped_write;
    logic            wrapped_read;
    logic [ROWS-1:0] write_rows;
    logic [ROWS-1:0] read_rows;
    logic [25:0]     entries [ROWS];

    // Crossbar from slots to this bank, value and slot only, as the row is
    // the same for every record of a push
    always_comb begin
      written = 1'b0;
      write_data = '0;
      for (int slot = 0; slot < 16; slot++) begin
        written = written | slot_bank[slot][bank];
        write_data = write_data | ({record_value[16*slot +: 16], 4'(slot)} & {20{slot_bank[slot][bank]}});
      end
    end

    // Banks below the start of a push or a read are one row further on. A
    // drain beat reads the upper banks one row on for its even beat and the
    // lower banks one row on for its odd beat.
    /* verilator lint_off CMPCONST */
    assign wrapped_write = 4'(bank) < write_bank;
    assign wrapped_read = drain_run ? ((bank >= 8) != drain_high) : (4'(bank) < read_bank);
    /* verilator lint_on CMPCONST */
    assign write_rows = wrapped_write ? write_after : write_here;
    assign read_rows = wrapped_read ? read_after : read_here;

    // Entries carry no reset, so their gates do not take the core reset.
    for (genvar row = 0; row < ROWS; row++) begin : g_row
      logic        gated_clk;
      logic [25:0] stored;

      gce_clock_gate u_gate (
        .clk         (clk),
        .enable      (written && write_rows[row]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        stored <= {write_data[19:4], record_row, write_data[3:0]};
      end

      assign entries[row] = stored;
    end

    always_comb begin
      bank_row[bank] = '0;
      for (int row = 0; row < ROWS; row++) begin
        bank_row[bank] = bank_row[bank] | (entries[row] & {26{read_rows[row]}});
      end
    end
  end

  // Read register, loaded with the beat that the packer takes
  logic [25:0] bank_read [BANKS];
  logic [3:0]  first_bank;
  logic        turned;
  logic        read_clk;

  gce_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_take),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    bank_read <= bank_row;
    first_bank <= read_bank;
    turned <= drain_high;
  end

  // Five records from consecutive banks
  logic [BANKS-1:0] read_first;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      read_first[bank] = first_bank == 4'(bank);
    end
    for (int place = 0; place < 5; place++) begin
      read_record[place] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        read_record[place] = read_record[place] | (bank_read[(bank + place) % BANKS] & {26{read_first[bank]}});
      end
    end
  end

  // Drain beat: FP32 words from bank pairs, the j = 0 word of a lane from the
  // row of the first lane cycle and the j = 1 word from the turned row
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [31:0] lower;
      logic [31:0] upper;
      lower = {bank_read[2*lane+1][25:10], bank_read[2*lane][25:10]};
      upper = {bank_read[2*lane+9][25:10], bank_read[2*lane+8][25:10]};
      drain_beat[64*lane +: 32] = turned ? upper : lower;
      drain_beat[64*lane+32 +: 32] = turned ? lower : upper;
    end
  end

endmodule
