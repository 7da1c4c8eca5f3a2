// Top of the engine: register block, ingress, spine relays, histogram merge,
// egress queue and packer around the eight lane partitions.
// Every signal between the top and a lane passes one relay register near the
// lane's column and one near the centre of the spine, in each direction.
// Column c serves lane c in the upper row and lane c + 4 in the lower row.
module gce_top
  import gce_pkg::*;
(
  input  logic         clk,
  input  logic         clk_ctl,
  input  logic         rst_n,
  input  logic         s_axil_aresetn,

  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic [1:0]   m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  input  logic [7:0]   s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [7:0]   s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  input  logic         scan_en,
  // Chains 4 to 7 belong to the top's own flops and are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // Core reset
  logic released;
  logic core_reset;

  gce_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .released   (released),
    .core_reset (core_reset)
  );

  // Register block
  logic [10:0] top_k;
  logic [7:0]  bin_base;
  logic [17:0] tile_base;
  logic        drain_request;
  logic        drain_answer;
  logic        drain_refused;
  logic        drain_busy;
  logic        framing_event;

  gce_top_csr u_csr (
    .clk_ctl        (clk_ctl),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .top_k          (top_k),
    .bin_base       (bin_base),
    .tile_base      (tile_base),
    .drain_request  (drain_request),
    .drain_answer   (drain_answer),
    .drain_refused  (drain_refused),
    .drain_busy     (drain_busy),
    .framing_event  (framing_event),
    .core_in_reset  (core_reset)
  );

  // Ingress
  logic         lanes_ready;
  logic         lanes_idle;
  logic         open_next;
  logic         drain_start;
  logic         drain_run;
  logic         between_tiles;
  logic         settled;
  logic [10:0]  chunk_top_k [2];
  logic [21:0]  chunk_index [2];
  logic         dispatch_valid;
  logic         dispatch_kind;
  logic         dispatch_first;
  logic         dispatch_drain;
  logic [7:0]   dispatch_bin_base;
  logic [255:0] dispatch_data;

  gce_top_ingress u_ingress (
    .clk               (clk),
    .core_reset        (core_reset),
    .released          (released),
    .scan_en           (scan_en),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tuser      (s_axis_tuser),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .top_k             (top_k),
    .bin_base          (bin_base),
    .tile_base         (tile_base),
    .lanes_ready       (lanes_ready),
    .lanes_idle        (lanes_idle),
    .open_next         (open_next),
    .drain_start       (drain_start),
    .between_tiles     (between_tiles),
    .settled           (settled),
    .framing_event     (framing_event),
    .chunk_top_k       (chunk_top_k),
    .chunk_index       (chunk_index),
    .dispatch_valid    (dispatch_valid),
    .dispatch_kind     (dispatch_kind),
    .dispatch_first    (dispatch_first),
    .dispatch_drain    (dispatch_drain),
    .dispatch_bin_base (dispatch_bin_base),
    .dispatch_data     (dispatch_data)
  );

  // Lane port signals
  logic                        lane_ingress_valid [LANES];
  logic                        lane_ingress_kind [LANES];
  logic                        lane_ingress_first [LANES];
  logic [31:0]                 lane_ingress_data [LANES];
  logic                        lane_ingress_ready [LANES];
  logic [7:0]                  lane_bin_base [LANES];
  logic                        lane_drain [LANES];
  // Lanes run in lockstep, so only lane 0's histogram_valid and row are read
  /* verilator lint_off UNUSEDSIGNAL */
  logic                        lane_histogram_valid [LANES];
  logic [2*POSITION_WIDTH-1:0] lane_egress_position [LANES];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8*COUNT_WIDTH-1:0]    lane_histogram_bins [LANES];
  logic                        lane_histogram_spare [LANES];
  logic                        lane_threshold_valid [LANES];
  logic [BIN_WIDTH-1:0]        lane_threshold_bin [LANES];
  logic [1:0]                  lane_egress_valid [LANES];
  logic [31:0]                 lane_egress_value [LANES];
  logic                        lane_egress_ready [LANES];
  logic                        lane_status_idle [LANES];

  // Outbound relay at the centre
  logic                 threshold_valid;
  logic [BIN_WIDTH-1:0] threshold_bin;
  logic                 egress_ready;
  logic [3:0]           centre_out_control;
  logic [272:0]         centre_out_data;

  gce_top_relay #(
    .CONTROL_WIDTH (4),
    .DATA_WIDTH    (273)
  ) u_relay_out_centre (
    .clk         (clk),
    .reset       (core_reset),
    .control_in  ({dispatch_valid, dispatch_drain, threshold_valid, egress_ready}),
    .data_in     ({dispatch_kind, dispatch_first, dispatch_bin_base, threshold_bin, dispatch_data}),
    .control_out (centre_out_control),
    .data_out    (centre_out_data)
  );

  // Column relays
  logic [1:0]   column_ready [4];
  logic [1:0]   column_idle [4];
  logic [3:0]   column_egress_valid [4];
  logic [63:0]  column_value [4];
  logic [71:0]  column_bins [4];
  logic         column_spare [4];
  logic         histogram_framing;
  logic [5:0]   egress_row_column;

  for (genvar column = 0; column < 4; column++) begin : g_column
    localparam int UPPER = column;
    localparam int LOWER = column + 4;

    logic [3:0]   out_control;
    logic [80:0]  out_data;
    logic [7:0]   in_control;
    logic [193:0] in_data;
    logic [127:0] in_bins;
    logic [1:0]   in_spare;

    gce_top_relay #(
      .CONTROL_WIDTH (4),
      .DATA_WIDTH    (81)
    ) u_relay_out (
      .clk         (clk),
      .reset       (core_reset),
      .control_in  (centre_out_control),
      .data_in     ({centre_out_data[272:256], centre_out_data[32*LOWER +: 32], centre_out_data[32*UPPER +: 32]}),
      .control_out (out_control),
      .data_out    (out_data)
    );

    for (genvar row = 0; row < 2; row++) begin : g_row
      localparam int LANE = column + 4 * row;

      assign lane_ingress_valid[LANE] = out_control[3];
      assign lane_drain[LANE] = out_control[2];
      assign lane_threshold_valid[LANE] = out_control[1];
      assign lane_egress_ready[LANE] = out_control[0];
      assign lane_ingress_kind[LANE] = out_data[80];
      assign lane_ingress_first[LANE] = out_data[79];
      assign lane_bin_base[LANE] = out_data[78:71];
      assign lane_threshold_bin[LANE] = out_data[70:64];
      assign lane_ingress_data[LANE] = out_data[32*row +: 32];
    end

    gce_top_relay #(
      .CONTROL_WIDTH (8),
      .DATA_WIDTH    (194)
    ) u_relay_in (
      .clk         (clk),
      .reset       (core_reset),
      .control_in  ({lane_ingress_ready[LOWER], lane_ingress_ready[UPPER],
                     lane_status_idle[LOWER], lane_status_idle[UPPER],
                     lane_egress_valid[LOWER], lane_egress_valid[UPPER]}),
      .data_in     ({lane_histogram_spare[LOWER], lane_histogram_spare[UPPER],
                     lane_histogram_bins[LOWER], lane_histogram_bins[UPPER],
                     lane_egress_value[LOWER], lane_egress_value[UPPER]}),
      .control_out (in_control),
      .data_out    (in_data)
    );

    assign {column_ready[column], column_idle[column], column_egress_valid[column]} = in_control;
    assign {in_spare, in_bins, column_value[column]} = in_data;

    // Both lanes of a column are added bin by bin on the way to the centre
    for (genvar bin = 0; bin < 8; bin++) begin : g_bin
      assign column_bins[column][9*bin +: 9] = 9'(in_bins[8*bin +: 8]) + 9'(in_bins[64+8*bin +: 8]);
    end
    assign column_spare[column] = in_spare[0] || in_spare[1];
  end

  // Lanes run in lockstep, so lane 0 alone frames the histogram slices and
  // gives the row of every entry on the egress.
  gce_top_relay #(
    .CONTROL_WIDTH (1),
    .DATA_WIDTH    (6)
  ) u_relay_in_lane0 (
    .clk         (clk),
    .reset       (core_reset),
    .control_in  (lane_histogram_valid[0]),
    .data_in     (lane_egress_position[0][6:1]),
    .control_out (histogram_framing),
    .data_out    (egress_row_column)
  );

  // Lane order at the centre
  logic                 ready_all;
  logic                 idle_all;
  logic                 spare_any;
  logic [2*LANES-1:0]   valid_lanes;
  logic [LANES*32-1:0]  value_lanes;
  logic [4*72-1:0]      bins_columns;
  logic [3:0]           place [2*LANES];
  logic [4:0]           place_count;
  logic                 drain_turn;

  always_comb begin
    ready_all = 1'b1;
    idle_all = 1'b1;
    spare_any = 1'b0;
    for (int column = 0; column < 4; column++) begin
      ready_all = ready_all && column_ready[column][0] && column_ready[column][1];
      idle_all = idle_all && column_idle[column][0] && column_idle[column][1];
      spare_any = spare_any || column_spare[column];
      bins_columns[72*column +: 72] = column_bins[column];
      for (int row = 0; row < 2; row++) begin
        valid_lanes[2*(column+4*row) +: 2] = column_egress_valid[column][2*row +: 2];
        value_lanes[32*(column+4*row) +: 32] = column_value[column][32*row +: 32];
      end
    end
  end

  gce_top_compact u_compact (
    .clk          (clk),
    .core_reset   (core_reset),
    .drain_run    (drain_run),
    .egress_valid (valid_lanes),
    .place        (place),
    .count        (place_count),
    .drain_high   (drain_turn)
  );

  // Inbound relay at the centre
  logic [2*LANES-1:0]  egress_valid;
  logic [LANES*32-1:0] egress_value;
  logic [5:0]          egress_row;
  logic [3:0]          record_place [2*LANES];
  logic [4:0]          record_count;
  logic                record_turn;
  logic [4*72-1:0]     histogram_bins;
  logic                histogram_valid;
  logic                histogram_spare;
  logic [63:0]         place_flat;
  logic [63:0]         record_place_flat;

  always_comb begin
    for (int slot = 0; slot < 2*LANES; slot++) begin
      place_flat[4*slot +: 4] = place[slot];
      record_place[slot] = record_place_flat[4*slot +: 4];
    end
  end

  gce_top_relay #(
    .CONTROL_WIDTH (19),
    .DATA_WIDTH    (621)
  ) u_relay_in_centre (
    .clk         (clk),
    .reset       (core_reset),
    .control_in  ({ready_all, idle_all, histogram_framing, valid_lanes}),
    .data_in     ({spare_any, bins_columns, egress_row_column, value_lanes, place_flat, place_count, drain_turn}),
    .control_out ({lanes_ready, lanes_idle, histogram_valid, egress_valid}),
    .data_out    ({histogram_spare, histogram_bins, egress_row, egress_value, record_place_flat, record_count, record_turn})
  );

  // Histogram merge and threshold scan
  logic                 result_valid;
  logic [21:0]          result_index;
  logic [BIN_WIDTH-1:0] result_bin;
  logic [10:0]          result_count;
  logic                 result_flag;

  gce_top_merge u_merge (
    .clk          (clk),
    .core_reset   (core_reset),
    .slice_valid  (histogram_valid),
    .slice_bins   (histogram_bins),
    .slice_spare  (histogram_spare),
    .chunk_top_k  (chunk_top_k),
    .chunk_index  (chunk_index),
    .result_valid (result_valid),
    .result_index (result_index),
    .result_bin   (result_bin),
    .result_count (result_count),
    .result_flag  (result_flag)
  );

  // Header queue and thresholds
  logic [10:0]          sent_count;
  logic                 header_pop;
  logic                 header_ready;
  logic [21:0]          header_index;
  logic [BIN_WIDTH-1:0] header_bin;
  logic [10:0]          header_count;
  logic                 header_flag;
  logic                 headers_empty;

  gce_top_header_queue u_header_queue (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .push            (result_valid),
    .push_index      (result_index),
    .push_bin        (result_bin),
    .push_count      (result_count),
    .push_flag       (result_flag),
    .threshold_valid (threshold_valid),
    .threshold_bin   (threshold_bin),
    .sent_count      (sent_count),
    .pop             (header_pop),
    .header_ready    (header_ready),
    .header_index    (header_index),
    .header_bin      (header_bin),
    .header_count    (header_count),
    .header_flag     (header_flag),
    .empty           (headers_empty)
  );

  // Record queue
  logic [2:0]   pop_count;
  logic         read_take;
  logic [25:0]  read_record [5];
  logic [255:0] drain_beat;
  logic         drain_high;
  logic         drain_pair_done;
  logic [8:0]   occupancy;
  logic [9:0]   record_space;

  gce_top_record_queue u_record_queue (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .drain_start     (drain_start),
    .drain_run       (drain_run),
    .record_valid    (egress_valid),
    .record_place    (record_place),
    .record_value    (egress_value),
    .record_row      (egress_row),
    .record_count    (record_count),
    .record_turn     (record_turn),
    .pop_count       (pop_count),
    .read_take       (read_take),
    .drain_high      (drain_high),
    .drain_pair_done (drain_pair_done),
    .read_record     (read_record),
    .drain_beat      (drain_beat),
    .occupancy       (occupancy),
    .space           (record_space)
  );

  // Packer
  logic packer_idle;
  logic drain_finished;

  gce_top_packer u_packer (
    .clk              (clk),
    .core_reset       (core_reset),
    .released         (released),
    .scan_en          (scan_en),
    .drain_run        (drain_run),
    .header_ready     (header_ready),
    .header_index     (header_index),
    .header_bin       (header_bin),
    .header_count     (header_count),
    .header_flag      (header_flag),
    .header_pop       (header_pop),
    .read_record      (read_record),
    .occupancy        (occupancy),
    .pop_count        (pop_count),
    .read_take        (read_take),
    .drain_beat       (drain_beat),
    .drain_high       (drain_high),
    .drain_pair_done  (drain_pair_done),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tkeep     (m_axis_tkeep),
    .m_axis_tuser     (m_axis_tuser),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready),
    .idle             (packer_idle),
    .drain_finished   (drain_finished)
  );

  // Drain control and egress_ready
  gce_top_control u_control (
    .clk            (clk),
    .core_reset     (core_reset),
    .drain_request  (drain_request),
    .drain_answer   (drain_answer),
    .drain_refused  (drain_refused),
    .drain_busy     (drain_busy),
    .between_tiles  (between_tiles),
    .settled        (settled),
    .lanes_idle     (lanes_idle),
    .headers_empty  (headers_empty),
    .packer_idle    (packer_idle),
    .drain_finished (drain_finished),
    .open_next      (open_next),
    .drain_start    (drain_start),
    .drain_run      (drain_run),
    .sent_count     (sent_count),
    .record_count   (record_count),
    .record_space   (record_space),
    .records_empty  (occupancy == 0),
    .egress_ready   (egress_ready)
  );

  // Lanes and their scan chains
  // The chains pass the upper row west to east and the lower row east to west,
  // so that they leave from u_lane4 beside the scan pins on the west edge:
  // chain[k] joins the k-th and (k+1)-th lane in that order, not lane k.
  logic [3:0] chain [LANES+1];

  assign chain[0] = scan_in[3:0];
  assign scan_out = {4'd0, chain[LANES]};

  gce_lane u_lane0 (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .scan_in         (chain[0]),
    .scan_out        (chain[1]),
    .ingress_valid   (lane_ingress_valid[0]),
    .ingress_kind    (lane_ingress_kind[0]),
    .ingress_first   (lane_ingress_first[0]),
    .ingress_data    (lane_ingress_data[0]),
    .ingress_ready   (lane_ingress_ready[0]),
    .config_bin_base (lane_bin_base[0]),
    .config_drain    (lane_drain[0]),
    .histogram_valid (lane_histogram_valid[0]),
    .histogram_bins  (lane_histogram_bins[0]),
    .histogram_spare (lane_histogram_spare[0]),
    .threshold_valid (lane_threshold_valid[0]),
    .threshold_bin   (lane_threshold_bin[0]),
    .egress_valid    (lane_egress_valid[0]),
    .egress_position (lane_egress_position[0]),
    .egress_value    (lane_egress_value[0]),
    .egress_ready    (lane_egress_ready[0]),
    .status_idle     (lane_status_idle[0])
  );

  gce_lane u_lane1 (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .scan_in         (chain[1]),
    .scan_out        (chain[2]),
    .ingress_valid   (lane_ingress_valid[1]),
    .ingress_kind    (lane_ingress_kind[1]),
    .ingress_first   (lane_ingress_first[1]),
    .ingress_data    (lane_ingress_data[1]),
    .ingress_ready   (lane_ingress_ready[1]),
    .config_bin_base (lane_bin_base[1]),
    .config_drain    (lane_drain[1]),
    .histogram_valid (lane_histogram_valid[1]),
    .histogram_bins  (lane_histogram_bins[1]),
    .histogram_spare (lane_histogram_spare[1]),
    .threshold_valid (lane_threshold_valid[1]),
    .threshold_bin   (lane_threshold_bin[1]),
    .egress_valid    (lane_egress_valid[1]),
    .egress_position (lane_egress_position[1]),
    .egress_value    (lane_egress_value[1]),
    .egress_ready    (lane_egress_ready[1]),
    .status_idle     (lane_status_idle[1])
  );

  gce_lane u_lane2 (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .scan_in         (chain[2]),
    .scan_out        (chain[3]),
    .ingress_valid   (lane_ingress_valid[2]),
    .ingress_kind    (lane_ingress_kind[2]),
    .ingress_first   (lane_ingress_first[2]),
    .ingress_data    (lane_ingress_data[2]),
    .ingress_ready   (lane_ingress_ready[2]),
    .config_bin_base (lane_bin_base[2]),
    .config_drain    (lane_drain[2]),
    .histogram_valid (lane_histogram_valid[2]),
    .histogram_bins  (lane_histogram_bins[2]),
    .histogram_spare (lane_histogram_spare[2]),
    .threshold_valid (lane_threshold_valid[2]),
    .threshold_bin   (lane_threshold_bin[2]),
    .egress_valid    (lane_egress_valid[2]),
    .egress_position (lane_egress_position[2]),
    .egress_value    (lane_egress_value[2]),
    .egress_ready    (lane_egress_ready[2]),
    .status_idle     (lane_status_idle[2])
  );

  gce_lane u_lane3 (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .scan_in         (chain[3]),
    .scan_out        (chain[4]),
    .ingress_valid   (lane_ingress_valid[3]),
    .ingress_kind    (lane_ingress_kind[3]),
    .ingress_first   (lane_ingress_first[3]),
    .ingress_data    (lane_ingress_data[3]),
    .ingress_ready   (lane_ingress_ready[3]),
    .config_bin_base (lane_bin_base[3]),
    .config_drain    (lane_drain[3]),
    .histogram_valid (lane_histogram_valid[3]),
    .histogram_bins  (lane_histogram_bins[3]),
    .histogram_spare (lane_histogram_spare[3]),
    .threshold_valid (lane_threshold_valid[3]),
    .threshold_bin   (lane_threshold_bin[3]),
    .egress_valid    (lane_egress_valid[3]),
    .egress_position (lane_egress_position[3]),
    .egress_value    (lane_egress_value[3]),
    .egress_ready    (lane_egress_ready[3]),
    .status_idle     (lane_status_idle[3])
  );

  gce_lane u_lane4 (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .scan_in         (chain[7]),
    .scan_out        (chain[8]),
    .ingress_valid   (lane_ingress_valid[4]),
    .ingress_kind    (lane_ingress_kind[4]),
    .ingress_first   (lane_ingress_first[4]),
    .ingress_data    (lane_ingress_data[4]),
    .ingress_ready   (lane_ingress_ready[4]),
    .config_bin_base (lane_bin_base[4]),
    .config_drain    (lane_drain[4]),
    .histogram_valid (lane_histogram_valid[4]),
    .histogram_bins  (lane_histogram_bins[4]),
    .histogram_spare (lane_histogram_spare[4]),
    .threshold_valid (lane_threshold_valid[4]),
    .threshold_bin   (lane_threshold_bin[4]),
    .egress_valid    (lane_egress_valid[4]),
    .egress_position (lane_egress_position[4]),
    .egress_value    (lane_egress_value[4]),
    .egress_ready    (lane_egress_ready[4]),
    .status_idle     (lane_status_idle[4])
  );

  gce_lane u_lane5 (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .scan_in         (chain[6]),
    .scan_out        (chain[7]),
    .ingress_valid   (lane_ingress_valid[5]),
    .ingress_kind    (lane_ingress_kind[5]),
    .ingress_first   (lane_ingress_first[5]),
    .ingress_data    (lane_ingress_data[5]),
    .ingress_ready   (lane_ingress_ready[5]),
    .config_bin_base (lane_bin_base[5]),
    .config_drain    (lane_drain[5]),
    .histogram_valid (lane_histogram_valid[5]),
    .histogram_bins  (lane_histogram_bins[5]),
    .histogram_spare (lane_histogram_spare[5]),
    .threshold_valid (lane_threshold_valid[5]),
    .threshold_bin   (lane_threshold_bin[5]),
    .egress_valid    (lane_egress_valid[5]),
    .egress_position (lane_egress_position[5]),
    .egress_value    (lane_egress_value[5]),
    .egress_ready    (lane_egress_ready[5]),
    .status_idle     (lane_status_idle[5])
  );

  gce_lane u_lane6 (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .scan_in         (chain[5]),
    .scan_out        (chain[6]),
    .ingress_valid   (lane_ingress_valid[6]),
    .ingress_kind    (lane_ingress_kind[6]),
    .ingress_first   (lane_ingress_first[6]),
    .ingress_data    (lane_ingress_data[6]),
    .ingress_ready   (lane_ingress_ready[6]),
    .config_bin_base (lane_bin_base[6]),
    .config_drain    (lane_drain[6]),
    .histogram_valid (lane_histogram_valid[6]),
    .histogram_bins  (lane_histogram_bins[6]),
    .histogram_spare (lane_histogram_spare[6]),
    .threshold_valid (lane_threshold_valid[6]),
    .threshold_bin   (lane_threshold_bin[6]),
    .egress_valid    (lane_egress_valid[6]),
    .egress_position (lane_egress_position[6]),
    .egress_value    (lane_egress_value[6]),
    .egress_ready    (lane_egress_ready[6]),
    .status_idle     (lane_status_idle[6])
  );

  gce_lane u_lane7 (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .scan_in         (chain[4]),
    .scan_out        (chain[5]),
    .ingress_valid   (lane_ingress_valid[7]),
    .ingress_kind    (lane_ingress_kind[7]),
    .ingress_first   (lane_ingress_first[7]),
    .ingress_data    (lane_ingress_data[7]),
    .ingress_ready   (lane_ingress_ready[7]),
    .config_bin_base (lane_bin_base[7]),
    .config_drain    (lane_drain[7]),
    .histogram_valid (lane_histogram_valid[7]),
    .histogram_bins  (lane_histogram_bins[7]),
    .histogram_spare (lane_histogram_spare[7]),
    .threshold_valid (lane_threshold_valid[7]),
    .threshold_bin   (lane_threshold_bin[7]),
    .egress_valid    (lane_egress_valid[7]),
    .egress_position (lane_egress_position[7]),
    .egress_value    (lane_egress_value[7]),
    .egress_ready    (lane_egress_ready[7]),
    .status_idle     (lane_status_idle[7])
  );
endmodule
