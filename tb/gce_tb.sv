// Self-checking testbench of gce_top
module gce_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import gce_pkg::*;

  localparam int LINES = 16384;
  localparam int BEAT_SLOTS = 16384;
  localparam int FILL_BEATS = 2048;
  localparam int CHUNK_ELEMENTS = BEATS_PER_CHUNK * 16;
  localparam int MAX_MESSAGES = 40;
  localparam int PROGRESS_LIMIT = 20000;
  localparam int AXIL_TIMEOUT = 64;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h04;
  localparam logic [7:0] ADDRESS_TOP_K = 8'h08;
  localparam logic [7:0] ADDRESS_BIN_BASE = 8'h0C;
  localparam logic [7:0] ADDRESS_TILE_BASE = 8'h10;
  localparam logic [7:0] ADDRESS_STATUS = 8'h14;
  localparam logic [31:0] ID_VALUE = {16'h6CE0, 8'(HIST_BINS), 8'h01};

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Clocks

  logic clk;
  logic clk_ctl;
  int period_ps;
  longint edge_count;
  event clk_drive;
  event clk_sample;
  event ctl_drive;
  event ctl_sample;

  // Inputs change at the falling edge of clk and outputs are read shortly
  // before the rising edge, so no read or write ever shares a time step with
  // an active clock edge, in RTL or in a zero-delay netlist.
  initial begin : clock_generator
    real period_ns;
    int high_ps;
    int guard_ps;
    logic ctl_rises;

    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    guard_ps = period_ps / 8;
    clk = 1'b0;
    clk_ctl = 1'b0;
    edge_count = 0;
    ctl_rises = 1'b1;

    // The first edge gets its sample point too, so that the reset count
    // starts at the first edge.
    #((period_ps - guard_ps) * 1ps);
    -> clk_sample;
    -> ctl_sample;
    #(guard_ps * 1ps);

    forever begin
      clk = 1'b1;
      clk_ctl = ctl_rises;
      edge_count++;
      #(high_ps * 1ps);
      clk = 1'b0;
      -> clk_drive;
      if (ctl_rises)
        -> ctl_drive;
      #((period_ps - high_ps - guard_ps) * 1ps);
      -> clk_sample;
      if (!ctl_rises)
        -> ctl_sample;
      #(guard_ps * 1ps);
      ctl_rises = !ctl_rises;
    end
  end

  // Design

  logic rst_n;
  logic s_axil_aresetn;

  logic [255:0] s_axis_tdata;
  logic s_axis_tuser;
  logic s_axis_tlast;
  logic s_axis_tvalid;
  wire s_axis_tready;

  wire [255:0] m_axis_tdata;
  wire [31:0] m_axis_tkeep;
  wire [1:0] m_axis_tuser;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  logic m_axis_tready;

  logic [7:0] s_axil_awaddr;
  logic s_axil_awvalid;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready;
  logic [7:0] s_axil_araddr;
  logic s_axil_arvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready;

  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  gce_top dut (
    .clk            (clk),
    .clk_ctl        (clk_ctl),
    .rst_n          (rst_n),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Failures and random numbers

  string test_name;
  int errors;
  int unsigned random_state;

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_MESSAGES)
      $display("BENCH FAIL cycle %0d: %s", edge_count, message);
  endfunction

  // Ends the run from a process that cannot go on
  event run_stop;

  task automatic abort_run(input string message);
    fail(message);
    -> run_stop;
    forever
      @(clk_drive);
  endtask

  // xorshift32, seeded from +seed
  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_next() % unsigned'(limit));
  endfunction

  // Reset observation

  int core_low_edges;
  int core_high_edges;
  logic core_reset_seen;
  int control_low_edges;
  logic control_reset_seen;
  logic control_release_seen;
  longint core_release_edge;

  // Ingress

  logic [257:0] beat_line [BEAT_SLOTS];
  int beats_total;
  int beats_released;
  int beats_accepted;
  logic beat_pending;
  int ingress_gap_percent;
  longint first_gradient_edge;
  longint last_gradient_edge;
  int gradient_beats;
  longint last_progress_edge;
  int beats_rewound;
  int race_first_beat;
  longint race_accept_edge;

  // Egress

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;
  localparam int READY_BACKPRESSURE = 3;
  localparam int READY_STALL_ONCE = 4;
  localparam int READY_SQUEEZE = 5;

  int ready_mode;
  int ready_percent;
  int stretch_left;
  int stretch_trigger;
  int stretch_length;
  logic stretch_done;
  logic burst_high;

  logic [319:0] expected [LINES];
  int expected_pointer;
  logic expected_active;
  int syncs_passed;
  int egress_beats;

  int structure_state;
  int entries_left;
  int next_sequence;
  logic [31:0] chunk_base;
  longint last_index;
  int drain_count;
  int chunks_completed;
  int drains_completed;
  int drain_beats_seen;
  logic [31:0] header_base;
  int header_sequence;
  int header_threshold;
  int header_count;
  int chunks_at_release;
  logic [31:0] tile_base_now;
  logic drain_forbidden;
  int drain_beats_before;
  longint last_drain_edge;
  logic race_checks;
  int race_pattern;

  localparam int STRUCTURE_IDLE = 0;
  localparam int STRUCTURE_ENTRIES = 1;
  localparam int STRUCTURE_DRAIN = 2;

  // Protocol checks

  int s_axis_violations;
  int m_axis_violations;
  int axil_violations;
  logic m_axis_check_enable;

  assign m_axis_check_enable = core_reset_seen && rst_n;

  gce_tb_stream_check s_axis_check (
    .clk        (clk),
    .enable     (1'b1),
    .tvalid     (s_axis_tvalid),
    .tready     (s_axis_tready),
    .payload    ({33'b0, s_axis_tlast, s_axis_tuser, s_axis_tdata}),
    .violations (s_axis_violations)
  );

  gce_tb_stream_check m_axis_check (
    .clk        (clk),
    .enable     (m_axis_check_enable),
    .tvalid     (m_axis_tvalid),
    .tready     (m_axis_tready),
    .payload    ({m_axis_tlast, m_axis_tuser, m_axis_tkeep, m_axis_tdata}),
    .violations (m_axis_violations)
  );

  gce_tb_axil_check axil_check (
    .clk_ctl    (clk_ctl),
    .aresetn    (s_axil_aresetn),
    .enable     (control_reset_seen),
    .awaddr     (s_axil_awaddr),
    .awvalid    (s_axil_awvalid),
    .awready    (s_axil_awready),
    .wdata      (s_axil_wdata),
    .wstrb      (s_axil_wstrb),
    .wvalid     (s_axil_wvalid),
    .wready     (s_axil_wready),
    .bresp      (s_axil_bresp),
    .bvalid     (s_axil_bvalid),
    .bready     (s_axil_bready),
    .araddr     (s_axil_araddr),
    .arvalid    (s_axil_arvalid),
    .arready    (s_axil_arready),
    .rdata      (s_axil_rdata),
    .rresp      (s_axil_rresp),
    .rvalid     (s_axil_rvalid),
    .rready     (s_axil_rready),
    .violations (axil_violations)
  );

  // Contract checks on every clk edge

  always @(clk_sample) begin : core_watch
    logic quiet;
    string unknown_names;

    // Stream valid and ready must be low from two edges after rst_n falls
    // until four edges after it rises.
    quiet = core_reset_seen &&
            ((core_high_edges == 0 && core_low_edges >= 2) ||
             (core_high_edges > 0 && core_high_edges < 4));
    if (quiet && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0))
      fail($sformatf("s_axis_tready %b, m_axis_tvalid %b during the core reset",
                     s_axis_tready, m_axis_tvalid));

    // The contract times only tready and tvalid into the reset, so the other
    // outputs are judged from the first release of rst_n.
    unknown_names = "";
    if (core_reset_seen) begin
      if ($isunknown(s_axis_tready)) unknown_names = {unknown_names, " s_axis_tready"};
      if ($isunknown(m_axis_tvalid)) unknown_names = {unknown_names, " m_axis_tvalid"};
    end
    if (core_release_edge > 0) begin
      if ($isunknown(m_axis_tdata)) unknown_names = {unknown_names, " m_axis_tdata"};
      if ($isunknown(m_axis_tkeep)) unknown_names = {unknown_names, " m_axis_tkeep"};
      if ($isunknown(m_axis_tuser)) unknown_names = {unknown_names, " m_axis_tuser"};
      if ($isunknown(m_axis_tlast)) unknown_names = {unknown_names, " m_axis_tlast"};
      if ($isunknown(scan_out)) unknown_names = {unknown_names, " scan_out"};
    end
    if (unknown_names != "")
      fail({"unknown value on", unknown_names});

    if (m_axis_check_enable && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
      egress_beat();

    // Count this edge
    if (rst_n !== 1'b1) begin
      if (core_low_edges == 0 && core_reset_seen)
        egress_core_reset();
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges >= 2)
        core_reset_seen = 1'b1;
    end else if (core_low_edges > 0) begin
      core_low_edges = 0;
      core_high_edges = 1;
      core_release_edge = edge_count + 1;
    end else if (core_high_edges < 1000000) begin
      core_high_edges++;
    end

    if (edge_count - last_progress_edge > longint'(PROGRESS_LIMIT)) begin
      fail($sformatf("no progress for %0d cycles (beats in %0d of %0d, expected line %0d)",
                     PROGRESS_LIMIT, beats_accepted, beats_released, expected_pointer));
      -> run_stop;
    end
  end

  always @(ctl_sample) begin : control_watch
    string unknown_names;

    // AXI4-Lite valid and ready outputs must be low after every clk_ctl edge
    // that sampled s_axil_aresetn low.
    if (control_reset_seen && control_low_edges > 0 &&
        {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'b0)
      fail($sformatf("AXI4-Lite outputs awready %b wready %b arready %b bvalid %b rvalid %b in reset",
                     s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));

    unknown_names = "";
    if (control_reset_seen) begin
      if ($isunknown(s_axil_awready)) unknown_names = {unknown_names, " s_axil_awready"};
      if ($isunknown(s_axil_wready)) unknown_names = {unknown_names, " s_axil_wready"};
      if ($isunknown(s_axil_arready)) unknown_names = {unknown_names, " s_axil_arready"};
      if ($isunknown(s_axil_bvalid)) unknown_names = {unknown_names, " s_axil_bvalid"};
      if ($isunknown(s_axil_rvalid)) unknown_names = {unknown_names, " s_axil_rvalid"};
    end
    if (control_release_seen) begin
      if ($isunknown(s_axil_bresp)) unknown_names = {unknown_names, " s_axil_bresp"};
      if ($isunknown(s_axil_rdata)) unknown_names = {unknown_names, " s_axil_rdata"};
      if ($isunknown(s_axil_rresp)) unknown_names = {unknown_names, " s_axil_rresp"};
    end
    if (unknown_names != "")
      fail({"unknown value on", unknown_names});

    if (s_axil_aresetn !== 1'b1) begin
      control_low_edges++;
      control_reset_seen = 1'b1;
    end else begin
      if (control_low_edges > 0)
        control_release_seen = 1'b1;
      control_low_edges = 0;
    end
  end

  // Ingress driver

  always @(clk_sample) begin : ingress_accept
    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      if (beats_accepted == race_first_beat)
        race_accept_edge = edge_count + 1;
      if (!beat_line[beats_accepted][256]) begin
        if (first_gradient_edge < 0)
          first_gradient_edge = edge_count + 1;
        last_gradient_edge = edge_count + 1;
        gradient_beats++;
      end
      beats_accepted++;
      beat_pending = 1'b0;
      last_progress_edge = edge_count;
    end
  end

  always @(clk_drive) begin : ingress_offer
    if (!beat_pending) begin
      if (beats_accepted < beats_released &&
          (ingress_gap_percent == 0 || random_below(100) >= ingress_gap_percent)) begin
        {s_axis_tlast, s_axis_tuser, s_axis_tdata} = beat_line[beats_accepted];
        s_axis_tvalid = 1'b1;
        beat_pending = 1'b1;
      end else begin
        s_axis_tvalid = 1'b0;
      end
    end
  end

  function automatic void push_beat(input logic [255:0] data, input logic user, input logic last);
    if (beats_total >= BEAT_SLOTS) begin
      fail("bench beat store is full");
      return;
    end
    beat_line[beats_total] = {last, user, data};
    beats_total++;
  endfunction

  function automatic void release_beats();
    beats_released = beats_total;
  endfunction

  // Egress ready

  always @(clk_drive) begin : egress_ready
    case (ready_mode)
      READY_ALWAYS:
        m_axis_tready = 1'b1;
      READY_RANDOM:
        m_axis_tready = random_below(100) < ready_percent;
      READY_BURSTS: begin
        if (stretch_left == 0) begin
          burst_high = !burst_high;
          stretch_left = burst_high ? 64 + random_below(448) : 32 + random_below(368);
        end
        stretch_left--;
        m_axis_tready = burst_high;
      end
      READY_BACKPRESSURE: begin
        if (!stretch_done && stretch_left == 0 && egress_beats >= stretch_trigger) begin
          stretch_left = stretch_length;
          stretch_done = 1'b1;
        end
        if (stretch_left > 0) begin
          stretch_left--;
          m_axis_tready = 1'b0;
        end else begin
          m_axis_tready = random_below(100) < ready_percent;
        end
      end
      // Low for 32 to 63 cycles, which fills the record queue from empty,
      // and high for 1 to 12, so that it fills again from a new position
      READY_SQUEEZE: begin
        if (stretch_left == 0) begin
          burst_high = !burst_high;
          stretch_left = burst_high ? 1 + random_below(12) : 32 + random_below(32);
        end
        stretch_left--;
        m_axis_tready = burst_high;
      end
      READY_STALL_ONCE: begin
        if (!stretch_done && m_axis_tvalid === 1'b1) begin
          stretch_left = stretch_length;
          stretch_done = 1'b1;
        end
        if (stretch_left > 0) begin
          stretch_left--;
          m_axis_tready = 1'b0;
        end else begin
          m_axis_tready = 1'b1;
        end
      end
      default:
        m_axis_tready = 1'b1;
    endcase
  end

  // Egress structure

  function automatic void structure_reset();
    structure_state = STRUCTURE_IDLE;
    entries_left = 0;
    next_sequence = 0;
    chunk_base = '0;
    last_index = 0;
    drain_count = 0;
  endfunction

  function automatic void check_structure(input logic [255:0] data, input logic [31:0] keep,
                                          input logic [1:0] user, input logic last);
    int entries;
    logic [31:0] index;

    case (user)
      EGRESS_HEADER: begin
        if (structure_state != STRUCTURE_IDLE)
          fail($sformatf("header while %0d entries or %0d drain beats are still due",
                         entries_left, structure_state == STRUCTURE_DRAIN ? 2048 - drain_count : 0));
        header_base = data[31:0];
        header_sequence = int'(data[47:32]);
        header_threshold = int'(data[54:48]);
        header_count = int'(data[74:64]);
        if (keep !== '1)
          fail($sformatf("header tkeep %h", keep));
        if (data[63:55] !== '0 || data[79:75] !== '0 || data[255:81] !== '0)
          fail("header has reserved bits set");
        if (header_threshold > HIST_BINS || header_count > CHUNK_ELEMENTS)
          fail($sformatf("header threshold %0d count %0d out of range", header_threshold, header_count));
        if (header_base[9:0] !== '0 || header_base[13:10] !== 4'(next_sequence))
          fail($sformatf("header index base %h for chunk %0d since the core reset",
                         header_base, next_sequence));
        if (header_sequence != next_sequence)
          fail($sformatf("header sequence %0d, expected %0d", header_sequence, next_sequence));
        if (last !== (header_count == 0))
          fail($sformatf("header tlast %b with count %0d", last, header_count));
        next_sequence = (header_sequence + 1) % 65536;
        chunk_base = header_base;
        last_index = longint'(header_base) - 1;
        entries_left = header_count;
        if (header_count == 0) begin
          structure_state = STRUCTURE_IDLE;
          chunks_completed++;
        end else begin
          structure_state = STRUCTURE_ENTRIES;
        end
      end

      EGRESS_ENTRIES: begin
        if (structure_state != STRUCTURE_ENTRIES) begin
          fail("entry beat outside a chunk");
          return;
        end
        entries = entries_left < 5 ? entries_left : 5;
        if (keep !== 32'((64'd1 << (6 * entries)) - 1))
          fail($sformatf("entry beat tkeep %h with %0d entries due", keep, entries));
        if (entries < 5 && (data >> (48 * entries)) !== '0)
          fail("entry beat has data above its last entry");
        if (last !== (entries_left == entries))
          fail($sformatf("entry beat tlast %b with %0d entries due", last, entries_left));
        for (int e = 0; e < entries; e++) begin
          index = data[48*e +: 32];
          if (longint'(index) <= last_index || longint'(index) >= longint'(chunk_base) + longint'(CHUNK_ELEMENTS))
            fail($sformatf("entry index %h after %h in the chunk at %h", index, last_index[31:0], chunk_base));
          last_index = longint'(index);
        end
        entries_left -= entries;
        if (entries_left == 0) begin
          structure_state = STRUCTURE_IDLE;
          chunks_completed++;
        end
      end

      EGRESS_DRAIN: begin
        if (structure_state == STRUCTURE_ENTRIES)
          fail("drain beat inside a chunk");
        if (structure_state != STRUCTURE_DRAIN)
          drain_count = 0;
        structure_state = STRUCTURE_DRAIN;
        drain_count++;
        drain_beats_seen++;
        if (keep !== '1)
          fail($sformatf("drain beat tkeep %h", keep));
        if (last !== (drain_count == FILL_BEATS))
          fail($sformatf("drain beat %0d has tlast %b", drain_count - 1, last));
        if (drain_count == FILL_BEATS) begin
          structure_state = STRUCTURE_IDLE;
          drains_completed++;
          last_drain_edge = edge_count + 1;
        end
      end

      default:
        fail($sformatf("m_axis_tuser %0d", user));
    endcase
  endfunction

  // Egress against the expected file

  function automatic void expected_skip_syncs();
    while (expected_pointer < LINES && expected[expected_pointer][319:312] == 8'h04) begin
      syncs_passed++;
      expected_pointer++;
    end
  endfunction

  function automatic void expected_compare(input logic [255:0] data, input logic [31:0] keep,
                                           input logic [1:0] user, input logic last);
    logic [319:0] line;

    expected_skip_syncs();
    line = expected[expected_pointer];
    if (line[319:312] != 8'h01) begin
      fail($sformatf("m_axis beat (tuser %0d, tlast %b) where expected line %0d has opcode %h",
                     user, last, expected_pointer, line[319:312]));
      return;
    end
    if (line[255:0] !== data || line[287:256] !== keep || line[289:288] !== user || line[290] !== last) begin
      fail($sformatf("m_axis beat differs from expected line %0d", expected_pointer));
      if (errors <= MAX_MESSAGES) begin
        $display("  expected tuser %0d tlast %b tkeep %h tdata %h",
                 line[289:288], line[290], line[287:256], line[255:0]);
        $display("  received tuser %0d tlast %b tkeep %h tdata %h", user, last, keep, data);
      end
    end
    expected_pointer++;
    expected_skip_syncs();
  endfunction

  function automatic void egress_beat();
    egress_beats++;
    last_progress_edge = edge_count;
    check_structure(m_axis_tdata, m_axis_tkeep, m_axis_tuser, m_axis_tlast);
    if (race_checks)
      race_egress(m_axis_tdata, m_axis_tuser);
    if (expected_active)
      expected_compare(m_axis_tdata, m_axis_tkeep, m_axis_tuser, m_axis_tlast);
  endfunction

  // The first edge that samples rst_n low ends every chunk and drain on
  // egress. The expected file resumes after its next core reset marker.
  function automatic void egress_core_reset();
    int lost;

    structure_reset();
    if (!expected_active)
      return;
    expected_skip_syncs();
    lost = 0;
    while (expected_pointer < LINES && expected[expected_pointer][319:312] == 8'h01) begin
      lost++;
      expected_pointer++;
    end
    if (lost > 0)
      fail($sformatf("%0d expected beats were not received before the core reset", lost));
    if (expected[expected_pointer][319:312] == 8'h06) begin
      expected_pointer++;
      expected_skip_syncs();
    end else begin
      fail($sformatf("core reset where expected line %0d has no reset marker", expected_pointer));
    end
  endfunction

  function automatic logic expected_done();
    return !expected_active || expected[expected_pointer][319:312] == 8'h00;
  endfunction

  // AXI4-Lite master

  // Each channel is served by one process, so that the transfer code exists
  // once however many places start a transfer. A transfer starts at the
  // clk_ctl drive point after the request and ends early, with completed
  // low, when s_axil_aresetn falls. With immediate set it must be accepted
  // at its first clk_ctl edge.
  logic axil_random;

  event write_start;
  event write_finish;
  logic write_busy;
  logic [7:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic write_immediate;
  logic [1:0] write_response;
  logic write_completed;
  longint write_response_edge;

  event read_start;
  event read_finish;
  logic read_busy;
  logic [7:0] read_address;
  logic read_immediate;
  logic [31:0] read_data;
  logic [1:0] read_response;
  logic read_completed;

  always begin : write_channel
    int address_wait;
    int data_wait;
    int cycles;
    logic address_done;
    logic data_done;
    logic aborted;

    @(write_start);
    address_wait = 0;
    data_wait = 0;
    if (axil_random && !write_immediate) begin
      case (random_below(4))
        1: address_wait = 1 + random_below(3);
        2: data_wait = 1 + random_below(3);
        default: ;
      endcase
    end
    write_response = OKAY;
    write_completed = 1'b0;
    aborted = 1'b0;
    address_done = 1'b0;
    data_done = 1'b0;
    cycles = 0;

    @(ctl_drive);
    while (!write_completed && !aborted) begin
      if (s_axil_aresetn !== 1'b1) begin
        aborted = 1'b1;
        break;
      end
      s_axil_awaddr = write_address;
      s_axil_awvalid = !address_done && address_wait == 0;
      s_axil_wdata = write_data;
      s_axil_wstrb = write_strobe;
      s_axil_wvalid = !data_done && data_wait == 0;
      s_axil_bready = !(axil_random && random_below(100) < 30);

      @(ctl_sample);
      if (s_axil_aresetn !== 1'b1) begin
        aborted = 1'b1;
        break;
      end
      if (write_immediate && cycles == 0 && (s_axil_awready !== 1'b1 || s_axil_wready !== 1'b1))
        fail($sformatf("write to %h not accepted at the first clk_ctl edge after the AXI4-Lite reset",
                       write_address));
      if (s_axil_awvalid && s_axil_awready === 1'b1)
        address_done = 1'b1;
      if (s_axil_wvalid && s_axil_wready === 1'b1)
        data_done = 1'b1;
      if (s_axil_bready && s_axil_bvalid === 1'b1) begin
        write_response = s_axil_bresp;
        write_completed = 1'b1;
        write_response_edge = edge_count + 1;
      end
      if (address_wait > 0)
        address_wait--;
      if (data_wait > 0)
        data_wait--;
      cycles++;
      if (cycles > AXIL_TIMEOUT) begin
        fail($sformatf("write to %h got no response in %0d clk_ctl cycles", write_address, AXIL_TIMEOUT));
        aborted = 1'b1;
      end else if (!write_completed) begin
        @(ctl_drive);
      end
    end

    @(ctl_drive);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    last_progress_edge = edge_count;
    write_busy = 1'b0;
    -> write_finish;
  end

  always begin : read_channel
    int cycles;
    logic address_done;
    logic aborted;

    @(read_start);
    read_data = '0;
    read_response = OKAY;
    read_completed = 1'b0;
    aborted = 1'b0;
    address_done = 1'b0;
    cycles = 0;

    @(ctl_drive);
    while (!read_completed && !aborted) begin
      if (s_axil_aresetn !== 1'b1) begin
        aborted = 1'b1;
        break;
      end
      s_axil_araddr = read_address;
      s_axil_arvalid = !address_done;
      s_axil_rready = !(axil_random && random_below(100) < 30);

      @(ctl_sample);
      if (s_axil_aresetn !== 1'b1) begin
        aborted = 1'b1;
        break;
      end
      if (read_immediate && cycles == 0 && s_axil_arready !== 1'b1)
        fail($sformatf("read of %h not accepted at the first clk_ctl edge after the AXI4-Lite reset",
                       read_address));
      if (s_axil_arvalid && s_axil_arready === 1'b1)
        address_done = 1'b1;
      if (s_axil_rready && s_axil_rvalid === 1'b1) begin
        read_data = s_axil_rdata;
        read_response = s_axil_rresp;
        read_completed = 1'b1;
      end
      cycles++;
      if (cycles > AXIL_TIMEOUT) begin
        fail($sformatf("read of %h got no response in %0d clk_ctl cycles", read_address, AXIL_TIMEOUT));
        aborted = 1'b1;
      end else if (!read_completed) begin
        @(ctl_drive);
      end
    end

    @(ctl_drive);
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    last_progress_edge = edge_count;
    read_busy = 1'b0;
    -> read_finish;
  end

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input logic immediate, output logic [1:0] response, output logic completed);
    while (write_busy)
      @(ctl_sample);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_immediate = immediate;
    write_busy = 1'b1;
    -> write_start;
    @(write_finish);
    response = write_response;
    completed = write_completed;
  endtask

  task automatic axil_read(input logic [7:0] address, input logic immediate,
                           output logic [31:0] data, output logic [1:0] response, output logic completed);
    while (read_busy)
      @(ctl_sample);
    read_address = address;
    read_immediate = immediate;
    read_busy = 1'b1;
    -> read_start;
    @(read_finish);
    data = read_data;
    response = read_response;
    completed = read_completed;
  endtask

  task automatic csr_write(input logic [7:0] address, input logic [31:0] data, input logic [1:0] wanted);
    logic [1:0] response;
    logic completed;

    axil_write(address, data, 4'hF, 1'b0, response, completed);
    if (!completed)
      fail($sformatf("write to %h did not complete", address));
    else if (response !== wanted)
      fail($sformatf("write to %h answered %b, expected %b", address, response, wanted));
  endtask

  task automatic csr_check(input logic [7:0] address, input logic [31:0] wanted, input logic [31:0] mask);
    logic [31:0] data;
    logic [1:0] response;
    logic completed;

    axil_read(address, 1'b0, data, response, completed);
    if (!completed)
      fail($sformatf("read of %h did not complete", address));
    else if (response !== OKAY || (data & mask) !== (wanted & mask))
      fail($sformatf("read of %h gave %h (%b), expected %h under mask %h",
                     address, data, response, wanted, mask));
  endtask

  // Waiting

  task automatic wait_cycles(input int cycles);
    repeat (cycles) begin
      @(clk_sample);
      last_progress_edge = edge_count;
    end
  endtask

  task automatic wait_beats_accepted(input int count);
    while (beats_accepted < count)
      @(clk_sample);
  endtask

  task automatic wait_syncs(input int count);
    while (syncs_passed < count)
      @(clk_sample);
  endtask

  task automatic wait_expected_done();
    while (!expected_done())
      @(clk_sample);
  endtask

  // Resets

  // With refill set, ingress beats not yet offered are dropped when the
  // reset starts, and at its end a chunk is queued behind the beat that may
  // still wait at s_axis, which then becomes the chunk's first beat.
  task automatic core_reset(input int cycles, input logic refill);
    int carried;

    @(clk_drive);
    rst_n = 1'b0;
    if (refill) begin
      beats_total = beats_accepted + (beat_pending ? 1 : 0);
      beats_released = beats_total;
    end
    repeat (cycles)
      @(clk_drive);
    rst_n = 1'b1;
    if (refill) begin
      carried = beats_released - beats_accepted;
      chunks_at_release = chunks_completed;
      queue_chunks(1, carried, int'(edge_count % 251));
      release_beats();
    end
  endtask

  task automatic control_reset(input int cycles);
    @(ctl_drive);
    s_axil_aresetn = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    repeat (cycles)
      @(ctl_drive);
    s_axil_aresetn = 1'b1;
  endtask

  // Both resets are low from time zero and released at their minimum
  // lengths. No output is judged until each reset has been sampled.
  task automatic power_on_reset();
    fork
      begin
        repeat (8)
          @(clk_drive);
        rst_n = 1'b1;
      end
      begin
        repeat (2)
          @(ctl_drive);
        s_axil_aresetn = 1'b1;
      end
    join
  endtask

  // Case files

  logic [319:0] stimulus [LINES];

  // A missing file leaves the fill pattern (opcode FF) in line 1, so it fails
  // like a short or unreadable one.
  task automatic load_case(input string name);
    string stimulus_file;
    string expected_file;
    int end_line;
    int sync_count;

    stimulus_file = {"tests/cases/", name, "/stimulus.hex"};
    expected_file = {"tests/cases/", name, "/expected.hex"};
    foreach (stimulus[i])
      stimulus[i] = {8'hFF, 312'b0};
    foreach (expected[i])
      expected[i] = {8'hFF, 312'b0};

    $readmemh(stimulus_file, stimulus);
    $readmemh(expected_file, expected);

    // Both files must end with an end line, and every line must parse
    end_line = -1;
    for (int i = 0; i < LINES; i++) begin
      if ($isunknown(stimulus[i]) || stimulus[i][319:312] == 8'hFF)
        abort_run($sformatf("%s line %0d is missing or does not parse", stimulus_file, i + 1));
      if (stimulus[i][319:312] == 8'h00) begin
        end_line = i;
        break;
      end
    end
    if (end_line < 0)
      abort_run({stimulus_file, " has no end line"});
    end_line = -1;
    sync_count = 0;
    for (int i = 0; i < LINES; i++) begin
      if ($isunknown(expected[i]) || expected[i][319:312] == 8'hFF)
        abort_run($sformatf("%s line %0d is missing or does not parse", expected_file, i + 1));
      if (expected[i][319:312] == 8'h04)
        sync_count++;
      if (expected[i][319:312] == 8'h00) begin
        end_line = i;
        break;
      end
    end
    if (end_line < 0)
      abort_run({expected_file, " has no end line"});
    $display("case %s: %0d expected lines, %0d sync points", name, end_line, sync_count);
  endtask

  task automatic run_stimulus();
    int line;
    int syncs_wanted;
    logic [319:0] command;
    logic [31:0] data;
    logic [1:0] response;
    logic completed;

    line = 0;
    syncs_wanted = 0;
    expected_pointer = 0;
    syncs_passed = 0;
    expected_skip_syncs();
    expected_active = 1'b1;

    forever begin
      command = stimulus[line];
      case (command[319:312])
        8'h00:
          break;

        8'h01: begin
          push_beat(command[255:0], command[256], command[257]);
          release_beats();
        end

        8'h02: begin
          axil_write(command[71:64], command[31:0], command[75:72], 1'b0, response, completed);
          if (!completed)
            fail($sformatf("stimulus line %0d: write did not complete", line + 1));
          else if (response !== command[77:76])
            fail($sformatf("stimulus line %0d: write to %h answered %b, expected %b",
                           line + 1, command[71:64], response, command[77:76]));
        end

        8'h03: begin
          axil_read(command[71:64], 1'b0, data, response, completed);
          if (!completed)
            fail($sformatf("stimulus line %0d: read did not complete", line + 1));
          else if (response !== command[77:76] ||
                   (data & command[63:32]) !== (command[31:0] & command[63:32]))
            fail($sformatf("stimulus line %0d: read of %h gave %h (%b), expected %h under mask %h (%b)",
                           line + 1, command[71:64], data, response, command[31:0], command[63:32],
                           command[77:76]));
        end

        8'h04: begin
          syncs_wanted++;
          wait_syncs(syncs_wanted);
        end

        8'h05:
          wait_cycles(int'(command[31:0]));

        8'h06:
          core_reset(int'(command[31:0]), 1'b0);

        8'h07:
          control_reset(int'(command[31:0]));

        8'h08:
          wait_beats_accepted(int'(command[31:0]) + 1);

        default:
          abort_run($sformatf("stimulus line %0d: opcode %h", line + 1, command[319:312]));
      endcase
      if (command[319:312] != 8'h01)
        last_progress_edge = edge_count;
      line++;
    end

    wait_beats_accepted(beats_released);
    wait_expected_done();
  endtask

  task automatic run_case(input string name);
    load_case(name);
    power_on_reset();
    run_stimulus();
  endtask

  // Directed chunks on zero residuals. With every residual zero a sum is its
  // widened gradient, which the bench can bin and round by itself as long as
  // every nonzero element is sent.

  int sparse_offset [4];
  logic [15:0] sparse_value [4];
  int expected_total;

  function automatic int bin_of(input logic [15:0] value, input int bin_base);
    int exponent;
    exponent = int'(value[14:7]);
    if (exponent == 255)
      return HIST_BINS - 1;
    if (value[14:0] == '0 || exponent < bin_base)
      return 0;
    return (2 * (exponent - bin_base) + int'(value[6]) + 1 < HIST_BINS - 1) ?
           2 * (exponent - bin_base) + int'(value[6]) + 1 : HIST_BINS - 1;
  endfunction

  function automatic logic [15:0] sparse_element(input int offset);
    for (int n = 0; n < 4; n++)
      if (sparse_offset[n] == offset)
        return sparse_value[n];
    return 16'h0000;
  endfunction

  // Four nonzero gradients in four bins, spread over the chunk, with a
  // pattern number in the low mantissa bits
  function automatic void sparse_pick(input int pattern);
    for (int n = 0; n < 4; n++) begin
      sparse_offset[n] = 256 * n + (pattern * 37 + n * 11) % 256;
      sparse_value[n] = {1'(pattern >> n), 8'(127 + n / 2), 1'(n % 2), 6'(pattern)};
    end
  endfunction

  // Loops run over the 1,024 elements rather than beats and lanes, which
  // keeps the simulator from unrolling them at every call site.
  function automatic void push_sparse_chunk(input int first_beat);
    logic [255:0] data;
    data = '0;
    for (int offset = 16 * first_beat; offset < CHUNK_ELEMENTS; offset++) begin
      data[16 * (offset % 16) +: 16] = sparse_element(offset);
      if (offset % 16 == 15)
        push_beat(data, 1'b0, offset == CHUNK_ELEMENTS - 1);
    end
  endfunction

  function automatic void push_zero_fill();
    for (int beat = 0; beat < FILL_BEATS; beat++)
      push_beat('0, 1'b1, beat == FILL_BEATS - 1);
  endfunction

  function automatic void expect_line(input logic [255:0] data, input logic [31:0] keep,
                                      input logic [1:0] user, input logic last);
    expected[expected_total] = {8'h01, 21'b0, last, user, keep, data};
    expected_total++;
    expected[expected_total] = '0;
  endfunction

  function automatic void expect_sparse_chunk(input int top_k, input int bin_base, input logic [31:0] tile_base,
                                              input int chunk_number);
    int counts [HIST_BINS];
    int wanted;
    int total;
    int threshold;
    int in_beat;
    int sent;
    logic [31:0] base;
    logic [255:0] data;
    logic [15:0] value;
    int element_bins [4];
    int element_bin;

    foreach (counts[b])
      counts[b] = 0;
    counts[0] = CHUNK_ELEMENTS - 4;
    for (int n = 0; n < 4; n++) begin
      element_bins[n] = bin_of(sparse_value[n], bin_base);
      counts[element_bins[n]]++;
    end

    threshold = HIST_BINS;
    total = 0;
    if (top_k != 0) begin
      wanted = top_k < CHUNK_ELEMENTS ? top_k : CHUNK_ELEMENTS;
      threshold = 0;
      for (int b = HIST_BINS - 1; b >= 0; b--) begin
        total += counts[b];
        if (total >= wanted) begin
          threshold = b;
          break;
        end
      end
      if (total < wanted)
        threshold = 0;
    end
    for (int n = 0; n < 4; n++)
      if (element_bins[n] < threshold)
        fail("bench: a directed chunk leaves a nonzero residual");

    base = tile_base + 32'(CHUNK_ELEMENTS * (chunk_number % CHUNKS_PER_TILE));
    data = '0;
    data[31:0] = base;
    data[47:32] = 16'(chunk_number);
    data[54:48] = 7'(threshold);
    data[74:64] = 11'(total);
    expect_line(data, '1, EGRESS_HEADER, total == 0);

    data = '0;
    in_beat = 0;
    sent = 0;
    for (int offset = 0; offset < CHUNK_ELEMENTS; offset++) begin
      value = 16'h0000;
      element_bin = 0;
      for (int n = 0; n < 4; n++)
        if (sparse_offset[n] == offset) begin
          value = sparse_value[n];
          element_bin = element_bins[n];
        end
      if (element_bin >= threshold) begin
        data[48*in_beat +: 48] = {value, base + 32'(offset)};
        in_beat++;
        sent++;
        if (in_beat == 5 || sent == total) begin
          expect_line(data, 32'((64'd1 << (6 * in_beat)) - 1), EGRESS_ENTRIES, sent == total);
          data = '0;
          in_beat = 0;
        end
      end
    end
  endfunction

  // One process builds every directed chunk, so that its loops exist once
  // and are not unrolled at each place that asks for chunks.
  event build_start;
  event build_finish;
  int build_count;
  int build_first_beat;
  logic build_expect;
  int build_top_k;
  int build_bin_base;
  logic [31:0] build_tile_base;
  int build_first_number;
  int build_first_pattern;

  always begin : chunk_builder
    @(build_start);
    for (int chunk = 0; chunk < build_count; chunk++) begin
      sparse_pick(build_first_pattern + chunk);
      if (build_expect)
        expect_sparse_chunk(build_top_k, build_bin_base, build_tile_base, build_first_number + chunk);
      push_sparse_chunk(chunk == 0 ? build_first_beat : 0);
    end
    -> build_finish;
  end

  // Chunks whose values are not checked. The first may start at a later beat.
  task automatic queue_chunks(input int count, input int first_beat, input int first_pattern);
    build_count = count;
    build_first_beat = first_beat;
    build_expect = 1'b0;
    build_first_pattern = first_pattern;
    -> build_start;
    @(build_finish);
  endtask

  task automatic queue_expected_chunks(input int count, input int top_k, input int bin_base,
                                       input logic [31:0] tile_base, input int first_number,
                                       input int first_pattern);
    build_count = count;
    build_first_beat = 0;
    build_expect = 1'b1;
    build_top_k = top_k;
    build_bin_base = bin_base;
    build_tile_base = tile_base;
    build_first_number = first_number;
    build_first_pattern = first_pattern;
    -> build_start;
    @(build_finish);
  endtask

  // header_stall: one chunk header must not overwrite another while egress
  // is held for 1,000 cycles and ingress keeps running.

  localparam int STALL_CHUNKS = 24;
  localparam logic [31:0] STALL_TILE = 32'h0001_C000;

  task automatic run_header_stall();
    power_on_reset();
    expected_total = 0;
    expected[0] = '0;
    expected_pointer = 0;
    syncs_passed = 0;
    expected_active = 1'b1;
    csr_write(ADDRESS_TOP_K, 4, OKAY);
    csr_write(ADDRESS_TILE_BASE, STALL_TILE, OKAY);
    wait_cycles(16);

    push_zero_fill();
    queue_expected_chunks(STALL_CHUNKS, 4, 100, STALL_TILE, 0, 0);
    release_beats();

    wait_beats_accepted(beats_released);
    wait_expected_done();
    if (!stretch_done)
      fail("egress was never held");
  endtask

  // resets

  // After a core reset the chunk queued by core_reset must come back as
  // chunk 0 of a new tile with all 1,024 elements (k = 1024). Residuals are
  // unknown then, so values are not compared.
  task automatic check_chunk_after_core_reset(input string where);
    longint deadline;

    deadline = edge_count + 4000;
    while (chunks_completed == chunks_at_release && edge_count < deadline)
      @(clk_sample);
    if (chunks_completed == chunks_at_release) begin
      fail({"no chunk returned after the core reset ", where});
      return;
    end
    if (header_count != CHUNK_ELEMENTS || header_sequence != 0 || header_base !== tile_base_now)
      fail($sformatf("chunk after the core reset %s: count %0d sequence %0d base %h, expected 1024, 0, %h",
                     where, header_count, header_sequence, header_base, tile_base_now));
    wait_beats_accepted(beats_released);
  endtask

  // First accesses after an AXI4-Lite reset, then the reset values
  task automatic check_after_control_reset(input logic same_register, input logic [31:0] status_mask);
    logic [31:0] data;
    logic [1:0] write_result;
    logic [1:0] read_result;
    logic write_done;
    logic read_done;

    fork
      axil_write(ADDRESS_TOP_K, 1024, 4'hF, 1'b1, write_result, write_done);
      axil_read(same_register ? ADDRESS_TOP_K : ADDRESS_ID, 1'b1, data, read_result, read_done);
    join
    tile_base_now = 0;
    if (!write_done || write_result !== OKAY)
      fail("first write after the AXI4-Lite reset failed");
    if (!read_done || read_result !== OKAY)
      fail("first read after the AXI4-Lite reset failed");
    else if (same_register && data !== 32'd256)
      fail($sformatf("TOP_K read beside its first write gave %h, expected the reset value 256", data));
    else if (!same_register && data !== ID_VALUE)
      fail($sformatf("ID read %h, expected %h", data, ID_VALUE));

    csr_check(ADDRESS_TOP_K, 1024, 32'h7FF);
    csr_check(ADDRESS_BIN_BASE, 100, 32'hFF);
    csr_check(ADDRESS_TILE_BASE, 0, 32'hFFFF_FFFF);
    csr_check(ADDRESS_CONTROL, 0, 32'h1);
    csr_check(ADDRESS_STATUS, 0, status_mask);
  endtask

  localparam int MIDTRAFFIC_CORE = 0;
  localparam int MIDTRAFFIC_CORE_LONG = 1;
  localparam int MIDTRAFFIC_SAME_START = 2;
  localparam int MIDTRAFFIC_SAME_END = 3;
  localparam int MIDTRAFFIC_CORE_FIRST = 4;

  localparam int SWEEP_CORE = 0;
  localparam int SWEEP_CONTROL = 1;
  localparam int SWEEP_BOTH = 2;

  task automatic run_resets();
    logic [31:0] data;
    logic [1:0] write_result;
    logic [1:0] read_result;
    logic write_done;
    logic read_done;
    longint start_edge;
    int transfer_cycles;
    int target;
    int scenarios [$];
    int kinds [$];
    int offsets [$];

    // Power-on: both resets at their minimum from the random start state.
    // The first fill beat waits at s_axis through the core reset.
    tile_base_now = 0;
    push_zero_fill();
    fork
      begin
        repeat (8)
          @(clk_drive);
        rst_n = 1'b1;
      end
      begin
        repeat (2)
          @(clk_drive);
        release_beats();
      end
      begin
        repeat (2)
          @(ctl_drive);
        s_axil_aresetn = 1'b1;
        check_after_control_reset(1'b0, 32'h3);
      end
    join
    wait_beats_accepted(beats_released);

    // AXI4-Lite reset alone in mid-traffic. Chunk 1 keeps the k, bin base
    // and tile base it captured, chunk 2 starts after the reset and takes
    // the reset values (k = 1024 from the first write, same result as 256).
    expected_total = 0;
    expected[0] = '0;
    csr_write(ADDRESS_TOP_K, 4, OKAY);
    csr_write(ADDRESS_BIN_BASE, 110, OKAY);
    csr_write(ADDRESS_TILE_BASE, 32'h0001_4000, OKAY);
    wait_cycles(16);
    queue_expected_chunks(2, 4, 110, 32'h0001_4000, 0, 1);
    queue_expected_chunks(1, 1024, 100, 0, 2, 3);
    expected_pointer = 0;
    syncs_passed = 0;
    expected_active = 1'b1;
    release_beats();
    wait_beats_accepted(beats_released - 3 * 64 + 64 + 32);
    control_reset(2);
    check_after_control_reset(1'b1, 32'h3);
    wait_beats_accepted(beats_released);
    wait_expected_done();
    expected_active = 1'b0;

    // Core reset alone and both resets, in mid-chunk while the chunk before
    // is on egress. The first clk_drive after a ctl_sample is also a
    // ctl_drive, which lines the two resets up.
    scenarios = '{MIDTRAFFIC_CORE, MIDTRAFFIC_CORE_LONG, MIDTRAFFIC_SAME_START, MIDTRAFFIC_SAME_END,
                  MIDTRAFFIC_CORE_FIRST};
    foreach (scenarios[i]) begin
      queue_chunks(2, 0, 10 + i);
      release_beats();
      wait_beats_accepted(beats_released - 34);
      @(ctl_sample);
      fork
        core_reset(scenarios[i] == MIDTRAFFIC_CORE_LONG ? 64 : 8, 1'b1);
        if (scenarios[i] == MIDTRAFFIC_CORE_LONG) begin
          wait_cycles(24);
          csr_check(ADDRESS_STATUS, 32'h4, 32'h4);
          csr_write(ADDRESS_BIN_BASE, 90, OKAY);
          csr_check(ADDRESS_BIN_BASE, 90, 32'hFF);
        end else if (scenarios[i] != MIDTRAFFIC_CORE) begin
          if (scenarios[i] == MIDTRAFFIC_SAME_END)
            repeat (2)
              @(ctl_drive);
          control_reset(scenarios[i] == MIDTRAFFIC_CORE_FIRST ? 6 : 2);
          check_after_control_reset(i % 2 == 1, 32'h3);
        end
      join
      check_chunk_after_core_reset($sformatf("in mid-traffic, scenario %0d", scenarios[i]));
      csr_check(ADDRESS_STATUS, 0, 32'h5);
    end

    // A drain command and a STATUS read in flight, undisturbed, to find how
    // long such a transfer lasts. A drain right after a core reset is allowed.
    core_reset(8, 1'b0);
    wait_cycles(8);
    @(ctl_sample);
    start_edge = edge_count;
    fork
      axil_write(ADDRESS_CONTROL, 1, 4'h1, 1'b0, write_result, write_done);
      axil_read(ADDRESS_STATUS, 1'b0, data, read_result, read_done);
    join
    transfer_cycles = int'(edge_count - start_edge);
    $display("drain command and STATUS read take %0d clk cycles", transfer_cycles);
    if (!write_done || write_result !== OKAY)
      fail("drain after a core reset was refused");
    target = drains_completed + 1;
    start_edge = edge_count;
    while (drains_completed < target && edge_count < start_edge + 3 * FILL_BEATS)
      @(clk_sample);
    if (drains_completed < target)
      fail("drain did not complete");
    if (transfer_cycles > 24)
      transfer_cycles = 24;

    // Each reset at every clk (rst_n) or clk_ctl (s_axil_aresetn) offset
    // into that transfer. After a core reset no drain may run, whichever
    // answer the command got.
    for (int offset = 0; offset <= transfer_cycles; offset++) begin
      kinds.push_back(SWEEP_CORE);
      offsets.push_back(offset);
    end
    for (int offset = 1; offset <= transfer_cycles / 2; offset++) begin
      kinds.push_back(SWEEP_CONTROL);
      offsets.push_back(offset);
      kinds.push_back(SWEEP_BOTH);
      offsets.push_back(offset);
    end
    foreach (kinds[i]) begin
      core_reset(8, 1'b0);
      wait_cycles(8);
      @(ctl_sample);
      fork
        axil_write(ADDRESS_CONTROL, 1, 4'h1, 1'b0, write_result, write_done);
        axil_read(ADDRESS_STATUS, 1'b0, data, read_result, read_done);
        if (kinds[i] == SWEEP_CORE) begin
          repeat (offsets[i])
            @(clk_drive);
          core_reset(8, 1'b1);
          drain_beats_before = drain_beats_seen;
          drain_forbidden = 1'b1;
        end else begin
          repeat (offsets[i])
            @(ctl_drive);
          fork
            if (kinds[i] == SWEEP_BOTH) begin
              core_reset(8, 1'b1);
              drain_beats_before = drain_beats_seen;
              drain_forbidden = 1'b1;
            end
            begin
              control_reset(2);
              check_after_control_reset(offsets[i] % 2 == 1, 32'h2);
            end
          join
        end
      join
      if (kinds[i] == SWEEP_CORE) begin
        if (!write_done || (write_result !== OKAY && write_result !== SLVERR))
          fail($sformatf("drain command with rst_n at offset %0d: no proper response", offsets[i]));
        if (!read_done || read_result !== OKAY)
          fail($sformatf("STATUS read with rst_n at offset %0d: no proper response", offsets[i]));
      end

      if (kinds[i] == SWEEP_CONTROL) begin
        // The command may have reached the core before the reset
        wait_cycles(64);
        start_edge = edge_count;
        while (structure_state == STRUCTURE_DRAIN && edge_count < start_edge + 3 * FILL_BEATS)
          @(clk_sample);
      end else begin
        check_chunk_after_core_reset($sformatf("at offset %0d, kind %0d", offsets[i], kinds[i]));
        drain_forbidden = 1'b0;
      end
      csr_check(ADDRESS_STATUS, 0, 32'h5);
    end
  endtask

  // drain_race: a drain command written while the next beats wait at s_axis

  localparam int RACE_EARLIEST = -8;
  localparam int RACE_LATEST = 12;
  localparam int RACE_FILL = 0;
  localparam int RACE_GRADIENT = 1;

  // Fill words are normal FP32 numbers with exponents 100 to 227, so a
  // gradient below 2**-86 added to them leaves them as they are.
  function automatic logic [31:0] race_word(input int pattern, input int index);
    logic [31:0] mixed;
    mixed = 32'(pattern) * 32'h9E37_79B1 ^ 32'(index) * 32'h85EB_CA6B;
    mixed = mixed ^ (mixed >> 15);
    return {mixed[31], 8'd100 + {1'b0, mixed[30:24]}, mixed[22:0]};
  endfunction

  function automatic logic [15:0] race_gradient(input int index);
    logic [31:0] mixed;
    mixed = 32'(index) * 32'hC2B2_AE35;
    mixed = mixed ^ (mixed >> 13);
    return {mixed[15], 8'd1 + 8'(mixed[14:7] % 40), mixed[6:0]};
  endfunction

  function automatic void push_race_fill(input int pattern);
    logic [255:0] data;
    for (int index = 0; index < FILL_BEATS * 8; index++) begin
      data[32 * (index % 8) +: 32] = race_word(pattern, index);
      if (index % 8 == 7)
        push_beat(data, 1'b1, index == FILL_BEATS * 8 - 1);
    end
  endfunction

  function automatic void push_race_tile(input int first);
    logic [255:0] data;
    for (int index = 0; index < CHUNKS_PER_TILE * CHUNK_ELEMENTS; index++) begin
      data[16 * (index % 16) +: 16] = race_gradient(first + index);
      if (index % 16 == 15)
        push_beat(data, 1'b0, index % CHUNK_ELEMENTS == CHUNK_ELEMENTS - 1);
    end
  endfunction

  // Drain beats must return the last fill. With k = 0 every chunk header has
  // the threshold HIST_BINS and no entries.
  function automatic void race_egress(input logic [255:0] data, input logic [1:0] user);
    logic [255:0] wanted;
    if (user == EGRESS_DRAIN) begin
      for (int word = 0; word < 8; word++)
        wanted[32 * word +: 32] = race_word(race_pattern, 8 * (drain_count - 1) + word);
      if (data !== wanted)
        fail($sformatf("drain beat %0d differs from fill %0d: %h, expected %h",
                       drain_count - 1, race_pattern, data, wanted));
    end else if (user == EGRESS_HEADER) begin
      if (data[54:48] != 7'(HIST_BINS) || data[74:64] != 0)
        fail($sformatf("header with threshold %0d and count %0d at k = 0", data[54:48], data[74:64]));
      if (data[31:14] != 0)
        fail($sformatf("header index base %h outside tile 0", data[31:0]));
    end
  endfunction

  // Ingress store from its first slot again, once every beat is in
  task automatic rewind_beats();
    wait_beats_accepted(beats_released);
    beats_rewound += beats_accepted;
    beats_total = 0;
    beats_released = 0;
    beats_accepted = 0;
  endtask

  // The waiting beats are released release_delay clk cycles after a clk_ctl
  // sample point and the write starts write_delay cycles after it. write_delay
  // is even, so the write's valid always rises at a clk_ctl drive point, and
  // the offset is release_delay - write_delay.
  task automatic race_trial(input int kind, input int offset, inout int pattern, inout int gradient_first);
    logic [1:0] response;
    logic completed;
    int release_delay;
    int write_delay;
    int drains_before;
    int drain_beats_start;
    int chunks_before;
    string where;

    if (kind == RACE_FILL)
      where = $sformatf("fill beats at offset %0d", offset);
    else
      where = $sformatf("gradient beats at offset %0d", offset);
    rewind_beats();
    race_first_beat = 0;
    race_accept_edge = -1;
    drains_before = drains_completed;
    drain_beats_start = drain_beats_seen;
    chunks_before = chunks_completed;
    if (kind == RACE_FILL) begin
      push_race_fill(pattern + 1);
    end else begin
      push_race_tile(gradient_first);
      gradient_first += CHUNKS_PER_TILE * CHUNK_ELEMENTS;
    end

    write_delay = offset < 0 ? ((1 - offset) / 2) * 2 : 0;
    release_delay = write_delay + offset;
    @(ctl_sample);
    fork
      begin
        repeat (release_delay)
          @(clk_sample);
        release_beats();
      end
      begin
        repeat (write_delay)
          @(clk_sample);
        axil_write(ADDRESS_CONTROL, 1, 4'h1, 1'b0, response, completed);
      end
    join

    if (!completed || (response !== OKAY && response !== SLVERR)) begin
      fail({"drain command with ", where, ": no proper response"});
    end else if (response === OKAY) begin
      while (drains_completed == drains_before && edge_count < write_response_edge + 3 * FILL_BEATS)
        @(clk_sample);
      if (drains_completed != drains_before + 1)
        fail({"accepted drain with ", where, " did not complete"});
      wait_beats_accepted(1);
      if (race_accept_edge <= last_drain_edge)
        fail($sformatf("accepted drain with %s: beat taken at edge %0d, before the last drain beat at %0d",
                       where, race_accept_edge, last_drain_edge));
    end else begin
      wait_beats_accepted(1);
      if (race_accept_edge >= write_response_edge)
        fail($sformatf("refused drain with %s: response at edge %0d, first beat only at %0d",
                       where, write_response_edge, race_accept_edge));
    end

    wait_beats_accepted(beats_released);
    if (kind == RACE_GRADIENT) begin
      while (chunks_completed < chunks_before + CHUNKS_PER_TILE && edge_count < race_accept_edge + 4 * 1024)
        @(clk_sample);
      if (chunks_completed != chunks_before + CHUNKS_PER_TILE)
        fail({"tile after the drain command with ", where, " did not come back whole"});
    end else begin
      pattern++;
    end
    wait_cycles(32);
    race_pattern = pattern;
    if (drain_beats_seen != drain_beats_start + (response === OKAY ? FILL_BEATS : 0))
      fail($sformatf("%0d drain beats after the drain command with %s", drain_beats_seen - drain_beats_start, where));
    csr_check(ADDRESS_STATUS, 0, 32'h1);
    if (response === OKAY)
      $display("drain command with %s: OKAY", where);
    else
      $display("drain command with %s: SLVERR", where);
  endtask

  task automatic run_drain_race();
    int pattern;
    int gradient_first;

    power_on_reset();
    csr_write(ADDRESS_TOP_K, 0, OKAY);
    pattern = 1;
    gradient_first = 0;
    race_pattern = pattern;
    race_checks = 1'b1;
    push_race_fill(pattern);
    release_beats();
    wait_beats_accepted(beats_released);
    wait_cycles(32);

    for (int offset = RACE_EARLIEST; offset <= RACE_LATEST; offset++) begin
      race_trial(RACE_FILL, offset, pattern, gradient_first);
      race_trial(RACE_GRADIENT, offset, pattern, gradient_first);
    end
    race_first_beat = -1;
  endtask

  // Start state

  function automatic void start_state();
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    errors = 0;
    random_state = 32'h1;
    core_low_edges = 0;
    core_high_edges = 0;
    core_reset_seen = 1'b0;
    control_low_edges = 0;
    control_reset_seen = 1'b0;
    control_release_seen = 1'b0;
    core_release_edge = 0;
    beats_total = 0;
    beats_released = 0;
    beats_accepted = 0;
    beats_rewound = 0;
    beat_pending = 1'b0;
    ingress_gap_percent = 0;
    first_gradient_edge = -1;
    last_gradient_edge = -1;
    gradient_beats = 0;
    last_progress_edge = 0;
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    stretch_left = 0;
    stretch_trigger = 0;
    stretch_length = 0;
    stretch_done = 1'b0;
    burst_high = 1'b1;
    expected_pointer = 0;
    expected_active = 1'b0;
    syncs_passed = 0;
    egress_beats = 0;
    axil_random = 1'b0;
    write_busy = 1'b0;
    read_busy = 1'b0;
    chunks_completed = 0;
    drains_completed = 0;
    drain_beats_seen = 0;
    header_base = '0;
    header_sequence = 0;
    header_threshold = 0;
    header_count = 0;
    chunks_at_release = 0;
    tile_base_now = '0;
    drain_forbidden = 1'b0;
    drain_beats_before = 0;
    last_drain_edge = -1;
    write_response_edge = -1;
    race_first_beat = -1;
    race_accept_edge = -1;
    race_checks = 1'b0;
    race_pattern = 0;
    structure_reset();
  endfunction

  // Run selection

  longint edge_limit;
  logic figure_wanted;
  logic rate_wanted;

  initial begin : main
    int seed;
    string case_name;

    start_state();
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    case_name = test_name;
    void'($value$plusargs("case=%s", case_name));
    random_state = 32'(seed) ^ 32'h9E37_79B9;
    if (random_state == 0)
      random_state = 1;
    edge_limit = 400000;
    figure_wanted = 1'b0;
    rate_wanted = 1'b0;

    // Egress and register traffic of each run
    case (test_name)
      "workload":
        figure_wanted = 1'b1;
      "clustered":
        rate_wanted = 1'b1;
      "backpressure": begin
        ready_mode = READY_BACKPRESSURE;
        ready_percent = 50;
        stretch_trigger = 400;
        stretch_length = 3000;
        axil_random = 1'b1;
      end
      "binbase_change": begin
        ready_mode = READY_BURSTS;
        axil_random = 1'b1;
      end
      "kvalues_fp_edges": begin
        ready_mode = READY_RANDOM;
        ready_percent = 85;
        ingress_gap_percent = 10;
        axil_random = 1'b1;
      end
      "csr_midtile_fill_drain": begin
        ready_mode = READY_RANDOM;
        ready_percent = 75;
        axil_random = 1'b1;
      end
      "core_reset_framing": begin
        ready_mode = READY_RANDOM;
        ready_percent = 90;
      end
      "exact_threshold": begin
        ready_mode = READY_RANDOM;
        ready_percent = 90;
        axil_random = 1'b1;
      end
      "header_stall": begin
        ready_mode = READY_STALL_ONCE;
        stretch_length = 1000;
      end
      "resets": begin
        ready_mode = READY_RANDOM;
        ready_percent = 70;
      end
      "drain_race":
        ready_mode = READY_ALWAYS;
      "queue_full": begin
        ready_mode = READY_SQUEEZE;
        axil_random = 1'b1;
      end
      default:
        abort_run({"unknown test ", test_name});
    endcase

    if (test_name == "header_stall")
      run_header_stall();
    else if (test_name == "resets")
      run_resets();
    else if (test_name == "drain_race")
      run_drain_race();
    else
      run_case(case_name);
    if (ready_mode == READY_BACKPRESSURE && !stretch_done)
      fail("the long egress stall never started");

    // Nothing more may leave
    wait_cycles(256);
    -> run_stop;
  end

  always @(clk_sample) begin : run_limit
    if (edge_count > edge_limit) begin
      fail($sformatf("run exceeded %0d cycles", edge_limit));
      -> run_stop;
    end
  end

  always @(clk_sample) begin : drain_guard
    if (drain_forbidden && core_high_edges > 0 && drain_beats_seen != drain_beats_before) begin
      fail("drain beat after a core reset that should have cancelled the drain");
      drain_beats_before = drain_beats_seen;
    end
  end

  always @(run_stop)
    finish_run();

  function automatic void finish_run();
    real rate;
    int total;

    if (expected_active && !expected_done())
      fail($sformatf("expected line %0d of the egress was never received", expected_pointer));
    if (beats_accepted != beats_released)
      fail($sformatf("%0d of %0d ingress beats accepted", beats_accepted, beats_released));

    rate = 0.0;
    if (gradient_beats > 0)
      rate = 16.0 * gradient_beats / real'(last_gradient_edge - first_gradient_edge + 1);
    if (figure_wanted)
      $display("FIGURE ingress_elements_per_cycle %0.3f", rate);
    if (rate_wanted) begin
      $display("RATE %s %0.3f", test_name, rate);
      if (rate < 16.0)
        fail($sformatf("ingress rate %0.3f elements per cycle, below 16", rate));
    end

    total = errors + s_axis_violations + m_axis_violations + axil_violations;
    $display("test %s: %0d cycles, %0d beats in, %0d beats out, %0d chunks, %0d drains",
             test_name, edge_count, beats_rewound + beats_accepted, egress_beats, chunks_completed,
             drains_completed);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", total);
    $finish;
  endfunction

endmodule
