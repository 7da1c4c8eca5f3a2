// Egress packer and the m_axis output registers.
// The packer takes a chunk's header from the header queue, sends the header
// beat and then the chunk's records five to a beat, each index formed from
// the chunk's index base and the record's offset. During a drain it sends the
// drain beats that the record queue puts together instead. A beat is decided
// one cycle before it is formed, while the record queue registers its read,
// and it passes a two-entry skid buffer to m_axis, so tready steers only the
// last step.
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
  output logic                 read_take,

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
  // A beat may be decided while the stage is free or can move on to the skid
  // register, which needs no look at tready.
  logic valid_register;
  logic stage_valid;
  logic skid_valid;
  logic can_load;
  logic output_load;
  logic taken;

  assign m_axis_tvalid = valid_register && released;
  assign can_load = !stage_valid || !skid_valid;
  assign output_load = !m_axis_tvalid || m_axis_tready;
  assign taken = m_axis_tvalid && m_axis_tready;

  // Chunk state
  logic [10:0]          remaining;
  logic [21:0]          chunk_index;
  logic [15:0]          chunk_sequence;
  logic [BIN_WIDTH-1:0] chunk_bin;
  logic [10:0]          chunk_count;
  logic                 chunk_flag;
  logic [10:0]          drain_count;
  logic [2:0]           beat_records;
  logic                 header_take;
  logic                 entry_take;
  logic                 drain_pop;

  // A drain beat pair needs both of its lane cycles in the queue
  assign drain_high = drain_count[0];
  assign drain_pop = drain_run && (drain_high || occupancy >= 9'd32) && can_load;
  assign drain_pair_done = drain_pop && drain_high;
  assign beat_records = (remaining > 11'd5) ? 3'd5 : remaining[2:0];
  assign header_take = (remaining == 0) && header_ready && can_load;
  assign entry_take = (remaining != 0) && (occupancy >= 9'(beat_records)) && can_load;
  assign read_take = drain_pop || header_take || entry_take;
  assign header_pop = header_take;
  assign pop_count = entry_take ? beat_records : 3'd0;
  assign idle = (remaining == 0) && !stage_valid && !skid_valid && !valid_register;
  assign drain_finished = taken && m_axis_tlast && drain_run;

  // The sequence number resets to all ones, so the first header after a
  // core reset carries 0.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      remaining <= '0;
      chunk_sequence <= '1;
      drain_count <= '0;
    end else begin
      if (header_take) begin
        remaining <= header_count;
      end else if (entry_take) begin
        remaining <= remaining - 11'(beat_records);
      end
      chunk_sequence <= chunk_sequence + 16'(header_take);
      drain_count <= drain_count + 11'(drain_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (header_take) begin
      chunk_index <= header_index;
      chunk_bin <= header_bin;
      chunk_count <= header_count;
      chunk_flag <= header_flag;
    end
  end

  // Stage: the decided beat's kind, records and tlast
  logic [1:0] stage_user;
  logic [2:0] stage_records;
  logic       stage_last;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage_valid <= 1'b0;
      stage_user <= EGRESS_ENTRIES;
      stage_records <= '0;
      stage_last <= 1'b0;
      skid_valid <= 1'b0;
      valid_register <= 1'b0;
    end else begin
      if (read_take) begin
        stage_user <= drain_pop ? EGRESS_DRAIN : (header_take ? EGRESS_HEADER : EGRESS_ENTRIES);
        stage_records <= beat_records;
        if (drain_pop) begin
          stage_last <= drain_count == 11'd2047;
        end else if (header_take) begin
          stage_last <= header_count == 0;
        end else begin
          stage_last <= remaining == 11'(beat_records);
        end
      end
      stage_valid <= read_take || (stage_valid && skid_valid);
      skid_valid <= !output_load && (stage_valid || skid_valid);
      valid_register <= stage_valid || skid_valid || !output_load;
    end
  end

  // Beat formats
  logic [255:0] header_data;
  logic [255:0] entry_data;
  logic [31:0]  entry_keep;
  logic [255:0] beat_data;
  logic [31:0]  beat_keep;

  always_comb begin
    header_data = '0;
    header_data[31:0] = {chunk_index, 10'd0};
    header_data[47:32] = chunk_sequence;
    header_data[48 +: BIN_WIDTH] = chunk_bin;
    header_data[64 +: 11] = chunk_count;
    header_data[80] = chunk_flag;
  end

  always_comb begin
    entry_data = '0;
    for (int place = 0; place < 5; place++) begin
      if (3'(place) < stage_records) begin
        entry_data[48*place +: 48] = {read_record[place][25:10], chunk_index, read_record[place][9:0]};
      end
    end
    entry_keep = 32'((64'd1 << (6 * stage_records)) - 1);
  end

  always_comb begin
    case (stage_user)
      EGRESS_DRAIN: begin
        beat_data = drain_beat;
        beat_keep = '1;
      end
      EGRESS_HEADER: begin
        beat_data = header_data;
        beat_keep = '1;
      end
      default: begin
        beat_data = entry_data;
        beat_keep = entry_keep;
      end
    endcase
  end

  // Skid register, refilled from the stage whenever it is empty
  logic [255:0] skid_data;
  logic [31:0]  skid_keep;
  logic [1:0]   skid_user;
  logic         skid_last;
  logic         skid_clk;

  gce_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (!skid_valid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= beat_data;
    skid_keep <= beat_keep;
    skid_user <= stage_user;
    skid_last <= stage_last;
  end

  // Output registers
  // During the core reset the stage gives zero data, which the skid and
  // output registers take before the reset ends.
  // The registers hold through a mux on the free-running clock. A clock gate
  // would time tready against its own clock, which arrives about 170 ps ahead
  // of these flops, and the egress budget cannot carry that at 800 ps.
  always_ff @(posedge clk) begin
    if (output_load) begin
      if (skid_valid) begin
        m_axis_tdata <= skid_data;
        m_axis_tkeep <= skid_keep;
        m_axis_tuser <= skid_user;
        m_axis_tlast <= skid_last;
      end else begin
        m_axis_tdata <= beat_data;
        m_axis_tkeep <= beat_keep;
        m_axis_tuser <= stage_user;
        m_axis_tlast <= stage_last;
      end
    end
  end

endmodule
