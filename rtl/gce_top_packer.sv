// Egress packer and the m_axis output registers.
// The packer takes a chunk's header from the header queue, sends the header
// beat and then the chunk's records five to a beat, each index formed from
// the chunk's index base and the record's offset. During a drain it sends the
// drain beats that the record queue puts together instead. The output
// registers load only when they are empty or their beat is taken, so a beat
// holds still while tready is low.
module gce_top_packer
  import gce_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 released,
  input  logic                 scan_en,
  input  logic                 drain_run,

  input  logic                 header_ready,
  input  logic [21:0]          header_index,
  input  logic [BIN_WIDTH-1:0] header_bin,
  input  logic [10:0]          header_count,
  input  logic                 header_flag,
  output logic                 header_pop,

  input  logic [25:0]          read_record [5],
  input  logic [8:0]           occupancy,
  output logic [2:0]           pop_count,

  input  logic [255:0]         drain_beat,
  output logic                 drain_high,
  output logic                 drain_pair_done,

  output logic [255:0]         m_axis_tdata,
  output logic [31:0]          m_axis_tkeep,
  output logic [1:0]           m_axis_tuser,
  output logic                 m_axis_tlast,
  output logic                 m_axis_tvalid,
  input  logic                 m_axis_tready,

  output logic                 idle,
  output logic                 drain_finished
);

  // Output handshake
  // tvalid is gated by the synchronized rst_n for the same reason as tready.
  logic valid_register;
  logic can_load;
  logic taken;

  assign m_axis_tvalid = valid_register && released;
  assign can_load = !m_axis_tvalid || m_axis_tready;
  assign taken = m_axis_tvalid && m_axis_tready;

  // Chunk state
  logic [10:0] remaining;
  logic [21:0] chunk_index;
  logic [15:0] sequence_number;
  logic [10:0] drain_count;
  logic [2:0]  beat_records;
  logic        header_take;
  logic        entry_take;
  logic        drain_pop;
  logic        load;

  // A drain beat pair needs both of its lane cycles in the queue
  assign drain_high = drain_count[0];
  assign drain_pop = drain_run && (drain_high || occupancy >= 9'd32) && can_load;
  assign drain_pair_done = drain_pop && drain_high;
  assign beat_records = (remaining > 11'd5) ? 3'd5 : remaining[2:0];
  assign header_take = (remaining == 0) && header_ready && can_load;
  assign entry_take = (remaining != 0) && (occupancy >= 9'(beat_records)) && can_load;
  assign load = drain_pop || header_take || entry_take;
  assign header_pop = header_take;
  assign pop_count = entry_take ? beat_records : 3'd0;
  assign idle = (remaining == 0) && !valid_register;
  assign drain_finished = taken && m_axis_tlast && drain_run;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      remaining <= '0;
      sequence_number <= '0;
      drain_count <= '0;
      valid_register <= 1'b0;
    end else begin
      if (header_take) begin
        remaining <= header_count;
      end else if (entry_take) begin
        remaining <= remaining - 11'(beat_records);
      end
      sequence_number <= sequence_number + 16'(header_take);
      drain_count <= drain_count + 11'(drain_pop);
      valid_register <= load || !can_load;
    end
  end

  always_ff @(posedge clk) begin
    if (header_take) begin
      chunk_index <= header_index;
    end
  end

  // Beat formats
  logic [255:0] header_data;
  logic [255:0] entry_data;
  logic [31:0]  entry_keep;

  always_comb begin
    header_data = '0;
    header_data[31:0] = {header_index, 10'd0};
    header_data[47:32] = sequence_number;
    header_data[48 +: BIN_WIDTH] = header_bin;
    header_data[64 +: 11] = header_count;
    header_data[80] = header_flag;
  end

  always_comb begin
    entry_data = '0;
    for (int place = 0; place < 5; place++) begin
      if (3'(place) < beat_records) begin
        entry_data[48*place +: 48] = {read_record[place][25:10], chunk_index, read_record[place][9:0]};
      end
    end
    entry_keep = 32'((64'd1 << (6 * beat_records)) - 1);
  end

  // Output registers
  // The side-band outputs are reset through the gate, while the data bits
  // simply take whatever the last branch gives during reset.
  logic gated_clk;

  gce_clock_gate u_gate (
    .clk(clk),
    .enable(load || core_reset),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      m_axis_tdata <= entry_data;
      m_axis_tkeep <= '0;
      m_axis_tuser <= EGRESS_HEADER;
      m_axis_tlast <= 1'b0;
    end else if (drain_pop) begin
      m_axis_tdata <= drain_beat;
      m_axis_tkeep <= '1;
      m_axis_tuser <= EGRESS_DRAIN;
      m_axis_tlast <= drain_count == 11'd2047;
    end else if (header_take) begin
      m_axis_tdata <= header_data;
      m_axis_tkeep <= '1;
      m_axis_tuser <= EGRESS_HEADER;
      m_axis_tlast <= header_count == 0;
    end else begin
      m_axis_tdata <= entry_data;
      m_axis_tkeep <= entry_keep;
      m_axis_tuser <= EGRESS_ENTRIES;
      m_axis_tlast <= remaining == 11'(beat_records);
    end
  end

endmodule
