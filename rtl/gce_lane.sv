// Lane partition: residuals, histogram and entry selection for two elements of every beat.
// The first pass adds each gradient to its residual, counts the sum in the
// chunk's histogram bank and parks the pair in the chunk buffer. Once the
// chunk's threshold is back, the second pass reads the pairs in order, sends the
// sums at or above it as BF16 entries and writes the new residuals back.
module gce_lane
  import gce_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,

  input  logic                          scan_en,
  // Chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                    scan_out,

  input  logic                          ingress_valid,
  input  logic                          ingress_kind,
  input  logic                          ingress_first,
  input  logic [31:0]                   ingress_data,
  output logic                          ingress_ready,

  input  logic [7:0]                    config_bin_base,
  input  logic                          config_drain,

  output logic                          histogram_valid,
  output logic [8*COUNT_WIDTH-1:0]      histogram_bins,
  output logic                          histogram_spare,

  input  logic                          threshold_valid,
  input  logic [BIN_WIDTH-1:0]          threshold_bin,

  output logic [1:0]                    egress_valid,
  output logic [2*POSITION_WIDTH-1:0]   egress_position,
  output logic [31:0]                   egress_value,
  input  logic                          egress_ready,

  output logic                          status_idle
);

  localparam int CHUNK_ROWS = 2 * BEATS_PER_CHUNK;

  // Two rows more than the top's slack cover the beats on the port and in the
  // input register in the cycle that ingress_ready falls.
  localparam int READY_OCCUPANCY = CHUNK_ROWS - INGRESS_SLACK - 2;

  assign scan_out = '0;

  // Port registers
  logic                 reset_q;
  logic                 in_valid;
  logic                 in_kind;
  logic                 in_first;
  logic [31:0]          in_data;
  logic [7:0]           in_bin_base;
  logic                 drain_request;
  logic                 threshold_arrived;
  logic [BIN_WIDTH-1:0] threshold_in;
  logic                 egress_allowed;

  always_ff @(posedge clk)
    reset_q <= reset;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      in_valid <= 1'b0;
      drain_request <= 1'b0;
      threshold_arrived <= 1'b0;
      egress_allowed <= 1'b0;
    end else begin
      in_valid <= ingress_valid;
      drain_request <= config_drain;
      threshold_arrived <= threshold_valid;
      egress_allowed <= egress_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_kind <= ingress_kind;
    in_first <= ingress_first;
    in_data <= ingress_data;
    in_bin_base <= config_bin_base;
    threshold_in <= threshold_bin;
  end

  logic gradient;
  logic fill;

  assign gradient = in_valid && in_kind == KIND_GRADIENT;
  assign fill = in_valid && in_kind == KIND_FILL;

  // Tile position of the gradient beat
  logic [3:0] chunk_current;
  logic [5:0] beat_count;
  logic [3:0] beat_chunk;

  assign beat_chunk = in_first ? chunk_current + 4'd1 : chunk_current;

  // The chunk register starts at 15 so that the first chunk after reset is chunk 0
  always_ff @(posedge clk) begin
    if (reset_q) begin
      chunk_current <= 4'hf;
      beat_count <= '0;
    end else if (gradient) begin
      chunk_current <= beat_chunk;
      beat_count <= beat_count + 6'd1;
    end
  end

  // Bin base of the four live chunks
  logic [7:0] bin_base [4];

  always_ff @(posedge clk) begin
    if (gradient && in_first)
      bin_base[beat_chunk[1:0]] <= in_bin_base;
  end

  // Fill pairs
  logic [10:0] fill_slot;
  logic [31:0] fill_low;

  always_ff @(posedge clk) begin
    if (reset_q)
      fill_slot <= '0;
    else if (fill)
      fill_slot <= fill_slot + 11'd1;
  end

  always_ff @(posedge clk) begin
    if (fill && !fill_slot[0])
      fill_low <= in_data;
  end

  // Drain sequence
  logic        drain_active;
  logic        drain_issue;
  logic [10:0] drain_slot;

  assign drain_issue = drain_active && egress_allowed;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      drain_active <= 1'b0;
      drain_slot <= '0;
    end else if (drain_request) begin
      drain_active <= 1'b1;
    end else if (drain_issue) begin
      drain_active <= drain_slot != 11'h7ff;
      drain_slot <= drain_slot + 11'd1;
    end
  end

  // Residual memories
  logic        write_valid;
  logic [1:0]  write_macro;
  logic [7:0]  write_row;
  logic [63:0] write_data;
  logic        residual_read;
  logic [1:0]  residual_read_macro;
  logic        residual_write;
  logic [1:0]  residual_write_macro;
  logic [63:0] residual_pair;

  assign residual_read = gradient || drain_issue;
  assign residual_read_macro = drain_active ? drain_slot[8:7] : beat_chunk[1:0];
  assign residual_write = write_valid || (fill && fill_slot[0]);
  assign residual_write_macro = fill ? fill_slot[8:7] : write_macro;

  gce_lane_residual u_residual (
    .clk         (clk),
    .read        (residual_read),
    .read_macro  (residual_read_macro),
    .read_row    (drain_active ? {drain_slot[10:9], drain_slot[6:1]} : {beat_chunk[3:2], beat_count}),
    .read_data   (residual_pair),
    .write       (residual_write),
    .write_macro (residual_write_macro),
    .write_row   (fill ? {fill_slot[10:9], fill_slot[6:1]} : write_row),
    .write_data  (fill ? {in_data, fill_low} : write_data)
  );

  // First pass pipeline
  logic        stage_valid [1:6];
  logic [1:0]  stage_chunk [1:6];
  logic [5:0]  stage_beat [1:6];
  logic [31:0] gradient_1;
  logic [31:0] gradient_2;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      for (int i = 1; i <= 6; i++)
        stage_valid[i] <= 1'b0;
    end else begin
      stage_valid[1] <= gradient;
      for (int i = 2; i <= 6; i++)
        stage_valid[i] <= stage_valid[i-1];
    end
  end

  always_ff @(posedge clk) begin
    stage_chunk[1] <= beat_chunk[1:0];
    stage_beat[1] <= beat_count;
    for (int i = 2; i <= 6; i++) begin
      stage_chunk[i] <= stage_chunk[i-1];
      stage_beat[i] <= stage_beat[i-1];
    end
    gradient_1 <= in_data;
    gradient_2 <= gradient_1;
  end

  // Add gradients to residuals
  logic [31:0]          sum [2];
  logic [BIN_WIDTH-1:0] first_bin [2];
  logic [BIN_WIDTH-1:0] count_bin [2];

  for (genvar j = 0; j < 2; j++) begin : g_first_pass
    gce_fp32_add u_add (
      .clk       (clk),
      .operand_a (residual_pair[32*j +: 32]),
      .operand_b ({gradient_2[16*j +: 16], 16'd0}),
      .sum       (sum[j])
    );

    gce_bin_index u_bin (
      .exponent      (sum[j][30:23]),
      .high_fraction (sum[j][22]),
      .bin_base      (bin_base[stage_chunk[5]]),
      .bin           (first_bin[j])
    );

    always_ff @(posedge clk)
      count_bin[j] <= first_bin[j];
  end

  // Histogram
  gce_lane_histogram u_histogram (
    .clk             (clk),
    .reset           (reset_q),
    .scan_en         (scan_en),
    .count_valid     (stage_valid[6]),
    .count_bank      (stage_chunk[6][0]),
    .count_last      (stage_beat[6] == 6'(BEATS_PER_CHUNK - 1)),
    .bin_0           (count_bin[0]),
    .bin_1           (count_bin[1]),
    .histogram_valid (histogram_valid),
    .histogram_bins  (histogram_bins),
    .histogram_spare (histogram_spare)
  );

  // Thresholds, kept by chunk parity
  logic [BIN_WIDTH-1:0] threshold [2];
  logic [1:0]           threshold_pending;
  logic                 threshold_slot;
  logic [3:0]           pass_chunk;
  logic [5:0]           pass_row;
  logic                 pass_issue;

  assign pass_issue = threshold_pending[pass_chunk[0]] && egress_allowed;

  always_ff @(posedge clk) begin
    if (threshold_arrived)
      threshold[threshold_slot] <= threshold_in;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      threshold_slot <= 1'b0;
      threshold_pending <= '0;
    end else begin
      if (threshold_arrived)
        threshold_slot <= !threshold_slot;
      for (int i = 0; i < 2; i++) begin
        if (threshold_arrived && threshold_slot == 1'(i))
          threshold_pending[i] <= 1'b1;
        else if (pass_issue && pass_chunk[0] == 1'(i) && pass_row == 6'(BEATS_PER_CHUNK - 1))
          threshold_pending[i] <= 1'b0;
      end
    end
  end

  // Second pass position
  always_ff @(posedge clk) begin
    if (reset_q) begin
      pass_chunk <= '0;
      pass_row <= '0;
    end else if (pass_issue) begin
      {pass_chunk, pass_row} <= {pass_chunk, pass_row} + 10'd1;
    end
  end

  // Chunk buffer
  logic [63:0] buffer_pair;

  gce_sram_chunk u_chunk (
    .clk           (clk),
    .read_enable   (pass_issue),
    .read_address  ({pass_chunk[0], pass_row}),
    .read_data     (buffer_pair),
    .write_enable  (stage_valid[5]),
    .write_address ({stage_chunk[5][0], stage_beat[5]}),
    .write_data    ({sum[1], sum[0]})
  );

  // Occupancy counts rows from the beat at the input register to its second pass read
  logic [7:0] occupancy;
  logic [7:0] occupancy_next;

  assign occupancy_next = occupancy + {7'd0, gradient} - {7'd0, pass_issue};

  always_ff @(posedge clk) begin
    if (reset_q) begin
      occupancy <= '0;
      ingress_ready <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      ingress_ready <= occupancy_next <= 8'(READY_OCCUPANCY);
    end
  end

  // Second pass pipeline
  logic        pass_valid [1:3];
  logic [3:0]  pass_stage_chunk [1:3];
  logic [5:0]  pass_stage_row [1:3];
  logic [63:0] pass_pair;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      for (int i = 1; i <= 3; i++)
        pass_valid[i] <= 1'b0;
    end else begin
      pass_valid[1] <= pass_issue;
      for (int i = 2; i <= 3; i++)
        pass_valid[i] <= pass_valid[i-1];
    end
  end

  always_ff @(posedge clk) begin
    pass_stage_chunk[1] <= pass_chunk;
    pass_stage_row[1] <= pass_row;
    for (int i = 2; i <= 3; i++) begin
      pass_stage_chunk[i] <= pass_stage_chunk[i-1];
      pass_stage_row[i] <= pass_stage_row[i-1];
    end
    pass_pair <= buffer_pair;
  end

  // Select, round and find the new residual
  logic [1:0]  send;
  logic [15:0] entry_value [2];
  logic [31:0] new_residual [2];

  for (genvar j = 0; j < 2; j++) begin : g_second_pass
    logic [BIN_WIDTH-1:0] pass_bin;
    logic [BIN_WIDTH-1:0] pass_bin_3;
    logic [31:0]          pass_sum_3;
    logic [31:0]          rounding_residual;

    gce_bin_index u_bin (
      .exponent      (pass_pair[32*j+23 +: 8]),
      .high_fraction (pass_pair[32*j+22]),
      .bin_base      (bin_base[pass_stage_chunk[2][1:0]]),
      .bin           (pass_bin)
    );

    gce_bf16_round u_round (
      .clk      (clk),
      .sum      (pass_pair[32*j +: 32]),
      .value    (entry_value[j]),
      .residual (rounding_residual)
    );

    always_ff @(posedge clk) begin
      pass_bin_3 <= pass_bin;
      pass_sum_3 <= pass_pair[32*j +: 32];
    end

    assign send[j] = pass_bin_3 >= threshold[pass_stage_chunk[3][0]];
    assign new_residual[j] = send[j] ? rounding_residual : pass_sum_3;
  end

  // Residual write-back
  always_ff @(posedge clk) begin
    if (reset_q)
      write_valid <= 1'b0;
    else
      write_valid <= pass_valid[3];
  end

  always_ff @(posedge clk) begin
    write_macro <= pass_stage_chunk[3][1:0];
    write_row <= {pass_stage_chunk[3][3:2], pass_stage_row[3]};
    write_data <= {new_residual[1], new_residual[0]};
  end

  // Drain pipeline, two cycles from the read to the residual register
  logic       drain_valid [1:2];
  logic [6:0] drain_element [1:2];

  always_ff @(posedge clk) begin
    if (reset_q) begin
      drain_valid[1] <= 1'b0;
      drain_valid[2] <= 1'b0;
    end else begin
      drain_valid[1] <= drain_issue;
      drain_valid[2] <= drain_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    drain_element[1] <= drain_slot[6:0];
    drain_element[2] <= drain_element[1];
  end

  // Egress registers
  always_ff @(posedge clk) begin
    if (reset_q)
      egress_valid <= '0;
    else if (drain_valid[2])
      egress_valid <= 2'b11;
    else
      egress_valid <= {pass_valid[3] && send[1], pass_valid[3] && send[0]};
  end

  always_ff @(posedge clk) begin
    if (drain_valid[2]) begin
      egress_position <= {drain_element[2], drain_element[2]};
      egress_value <= drain_element[2][0] ? residual_pair[63:32] : residual_pair[31:0];
    end else begin
      egress_position <= {pass_stage_row[3], 1'b1, pass_stage_row[3], 1'b0};
      egress_value <= {entry_value[1], entry_value[0]};
    end
  end

  // Idle status. Fill residuals are written in the cycle they arrive, so a fill
  // leaves the lane idle and the top may gate each fill beat on status_idle.
  always_ff @(posedge clk) begin
    if (reset_q)
      status_idle <= 1'b0;
    else
      status_idle <= !gradient && occupancy == '0 && !pass_valid[1] && !pass_valid[2] && !pass_valid[3]
                     && !write_valid && !drain_request && !drain_active && !drain_valid[1] && !drain_valid[2];
  end

  // Assertion enable
  // The checks start after a reset that was high at two edges in a row,
  // because a random start can raise the reset register for one edge alone
  // while the relays in front of the lane still hold random values. Only the
  // assertions read the flag, so synthesis drops it.
  /* verilator lint_off PROCASSINIT */
  logic checking = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (reset && reset_q)
      checking <= 1'b1;
  end

  // The first pass of one chunk and the write-back of another share no macro
  single_port: assert property (@(posedge clk) disable iff (reset_q || !checking)
    !(residual_read && residual_write && residual_read_macro == residual_write_macro));

  // Assumptions on the top
  row_free: assert property (@(posedge clk) disable iff (reset_q || !checking)
    occupancy_next <= 8'(CHUNK_ROWS));
  threshold_in_order: assert property (@(posedge clk) disable iff (reset_q || !checking)
    !(threshold_arrived && threshold_pending[threshold_slot]));
  fill_when_idle: assert property (@(posedge clk) disable iff (reset_q || !checking)
    !(fill && (occupancy != '0 || drain_active || write_valid)));
  drain_when_idle: assert property (@(posedge clk) disable iff (reset_q || !checking)
    !(drain_request && (occupancy != '0 || in_valid || drain_active || write_valid)));

endmodule
