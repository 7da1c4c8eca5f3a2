// Ingress of the top: s_axis port register, skid buffer, beat counting,
// framing checks, fill regrouping and the dispatch register that feeds the
// outbound spine relays. Every accepted beat is first held in the port
// register, and beats are counted and checked from there, so the skid buffer
// only holds beats that go to the lanes. A fill beat pair is sent as two lane
// cycles (j = 0 then j = 1), and the j = 1 words wait in the fill register
// while the next even fill beat is taken into it.
module gce_top_ingress
  import gce_pkg::*;
(
  input  logic         clk,
  input  logic         core_reset,
  input  logic         released,
  input  logic         scan_en,

  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  input  logic [10:0]  top_k,
  input  logic [7:0]   bin_base,
  input  logic [17:0]  tile_base,

  input  logic         lanes_ready,
  input  logic         lanes_idle,
  input  logic         open_next,
  input  logic         drain_start,

  output logic         between_tiles,
  output logic         settled,
  output logic         framing_event,

  output logic [10:0]  chunk_top_k [2],
  output logic [21:0]  chunk_index [2],

  output logic         dispatch_valid,
  output logic         dispatch_kind,
  output logic         dispatch_first,
  output logic         dispatch_drain,
  output logic [7:0]   dispatch_bin_base,
  output logic [255:0] dispatch_data
);

  localparam int QUIET_WIDTH = $clog2(INGRESS_QUIET + 1);

  // Port handshake
  // tready is gated by the synchronized rst_n, which falls one edge before the
  // core reset register, so the port closes two edges after rst_n falls.
  logic ready_register;
  logic accept;

  assign s_axis_tready = ready_register && released;
  assign accept = s_axis_tvalid && s_axis_tready;

  // Port register
  // Nothing but the load enable looks at the port in the cycle of the beat, and
  // every decision below starts from these flops.
  logic         port_valid;
  logic [255:0] port_data;
  logic         port_user;
  logic         port_last;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept;
    end
  end

  // The payload holds through a mux on the free-running clock, as the m_axis
  // registers do. A clock gate would time tvalid against its own early clock,
  // which the ingress budget cannot carry at 800 ps.
  always_ff @(posedge clk) begin
    if (accept) begin
      port_data <= s_axis_tdata;
      port_user <= s_axis_tuser;
      port_last <= s_axis_tlast;
    end
  end

  // Beat counting and framing
  logic [9:0]  gradient_count;
  logic [10:0] fill_count;
  logic        discard;
  logic        expected_last;
  logic        keep;
  logic        gradient_step;
  logic        fill_step;
  logic [9:0]  gradient_next;
  logic [10:0] fill_next;

  assign discard = port_user ? (gradient_count != 0) : (fill_count != 0);
  assign expected_last = port_user ? (fill_count == 11'd2047) : (gradient_count[5:0] == 6'd63);
  assign keep = port_valid && !discard;
  assign gradient_step = keep && !port_user;
  assign fill_step = keep && port_user;
  assign gradient_next = gradient_count + 10'(gradient_step);
  assign fill_next = fill_count + 11'(fill_step);
  assign between_tiles = (gradient_next == 0) && (fill_next == 0);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      gradient_count <= '0;
      fill_count <= '0;
    end else begin
      gradient_count <= gradient_next;
      fill_count <= fill_next;
    end
  end

  // Framing event, held two cycles for the register block
  logic framing_now;
  logic framing_seen;

  assign framing_now = port_valid && (discard || (port_last != expected_last));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      framing_seen <= 1'b0;
      framing_event <= 1'b0;
    end else begin
      framing_seen <= framing_now;
      framing_event <= framing_now || framing_seen;
    end
  end

  // Skid buffer
  // tready is set from registered state only, so it must leave room for the
  // beat in the port register and for one more accepted at the next edge. The
  // j = 1 cycle of the last fill pair also holds the dispatch register while a
  // gradient beat arrives, so the gradients after a fill keep one beat more in
  // the buffer than the fill did. We give it four entries and leave one of them
  // free while the newest beat is a fill beat.
  localparam int ENTRIES = 4;

  logic [255:0] entry_data [ENTRIES];
  logic         entry_kind [ENTRIES];
  logic         entry_first [ENTRIES];
  logic         entry_odd [ENTRIES];
  logic [3:0]   entry_chunk [ENTRIES];
  logic [1:0]   write_slot;
  logic [1:0]   read_slot;
  logic [2:0]   held;
  logic [2:0]   held_next;
  logic         pop;
  logic         beat_first;

  assign beat_first = port_user ? (fill_count == 11'd1) : (gradient_count[5:0] == 6'd0);

  // Entries carry no reset, so their gates do not take the core reset.
  for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_slot
    logic gated_clk;

    gce_clock_gate u_gate (
      .clk         (clk),
      .enable      (keep && write_slot == 2'(slot)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [255:0] data;
    logic         kind;
    logic         first;
    logic         odd;
    logic [3:0]   chunk;

    always_ff @(posedge gated_clk) begin
      data <= port_data;
      kind <= port_user;
      first <= beat_first;
      odd <= fill_count[0];
      chunk <= gradient_count[9:6];
    end

    assign entry_data[slot] = data;
    assign entry_kind[slot] = kind;
    assign entry_first[slot] = first;
    assign entry_odd[slot] = odd;
    assign entry_chunk[slot] = chunk;
  end

  // Occupancy and tready
  logic       newest_fill;
  logic       newest_fill_next;
  logic [2:0] held_limit;

  assign held_next = held + 3'(keep) - 3'(pop);
  assign newest_fill_next = keep ? port_user : newest_fill;
  assign held_limit = newest_fill_next ? 3'(ENTRIES - 1) : 3'(ENTRIES);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_slot <= '0;
      read_slot <= '0;
      held <= '0;
      newest_fill <= 1'b0;
      ready_register <= 1'b0;
    end else begin
      write_slot <= write_slot + 2'(keep);
      read_slot <= read_slot + 2'(pop);
      held <= held_next;
      newest_fill <= newest_fill_next;
      ready_register <= open_next && (held_next + 3'(ready_register) < held_limit);
    end
  end

  // Head of the skid buffer
  logic [255:0] head_data;
  logic         head_valid;
  logic         head_first;
  logic         head_gradient;
  logic         head_fill_even;
  logic         head_fill_odd;

  assign head_data = entry_data[read_slot];
  assign head_first = entry_first[read_slot];
  assign head_valid = held != 0;
  assign head_gradient = head_valid && !entry_kind[read_slot];
  assign head_fill_even = head_valid && entry_kind[read_slot] && !entry_odd[read_slot];
  assign head_fill_odd = head_valid && entry_kind[read_slot] && entry_odd[read_slot];

  // Quiet time since the last gradient beat left
  logic [QUIET_WIDTH-1:0] quiet_count;
  logic                   quiet;
  logic                   fill_open;

  assign quiet = quiet_count == QUIET_WIDTH'(INGRESS_QUIET);

  // Dispatch decision
  logic fill_pending;
  logic send_gradient;
  logic send_low;
  logic send_high;
  logic store_even;

  assign send_gradient = head_gradient && lanes_ready && !fill_pending;
  assign send_high = fill_pending && lanes_ready;
  assign send_low = head_fill_odd && lanes_ready && fill_open && !fill_pending;
  assign store_even = head_fill_even && (!fill_pending || send_high);
  assign pop = send_gradient || send_low || store_even;
  assign settled = (held == 0) && !fill_pending && quiet;

  // The lanes report busy while fill residuals pass their input register, so
  // the fill is opened once, when they are idle after the last gradient beat,
  // and stays open until the next gradient beat.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      quiet_count <= '0;
      fill_pending <= 1'b0;
      fill_open <= 1'b0;
    end else begin
      if (send_gradient) begin
        quiet_count <= '0;
      end else if (!quiet) begin
        quiet_count <= quiet_count + 1'b1;
      end
      fill_pending <= send_low || (fill_pending && !send_high);
      fill_open <= !send_gradient && (fill_open || (lanes_idle && quiet));
    end
  end

  // Fill regrouping
  // The register holds an even fill beat as it arrived, and after the odd beat
  // it holds the j = 1 residuals already placed in lane order.
  logic [255:0] fill_hold;
  logic [255:0] fill_low;
  logic [255:0] fill_high;
  logic         fill_clk;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      fill_low[32*lane +: 32] = fill_hold[64*lane +: 32];
      fill_low[32*(lane+4) +: 32] = head_data[64*lane +: 32];
      fill_high[32*lane +: 32] = fill_hold[64*lane+32 +: 32];
      fill_high[32*(lane+4) +: 32] = head_data[64*lane+32 +: 32];
    end
  end

  gce_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (store_even || send_low),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_hold <= store_even ? head_data : fill_high;
  end

  // Dispatch register
  always_ff @(posedge clk) begin
    if (core_reset) begin
      dispatch_valid <= 1'b0;
      dispatch_drain <= 1'b0;
    end else begin
      dispatch_valid <= send_gradient || send_low || send_high;
      dispatch_drain <= drain_start;
    end
  end

  always_ff @(posedge clk) begin
    dispatch_kind <= !send_gradient;
    dispatch_first <= (send_gradient || send_low) && head_first;
    dispatch_bin_base <= bin_base;
    if (send_gradient) begin
      dispatch_data <= head_data;
    end else if (send_low) begin
      dispatch_data <= fill_low;
    end else begin
      dispatch_data <= fill_hold;
    end
  end

  // Per-chunk configuration, two copies by chunk parity
  // Two copies are enough at the top because a chunk's threshold is pushed
  // well before the first beat of the chunk two places later can leave.
  logic chunk_parity;
  logic chunk_start;
  logic [10:0] top_k_limited;

  assign chunk_start = send_gradient && head_first;
  assign top_k_limited = (top_k > 11'd1024) ? 11'd1024 : top_k;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      chunk_parity <= 1'b0;
    end else begin
      chunk_parity <= chunk_parity ^ chunk_start;
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_start) begin
      chunk_top_k[chunk_parity] <= top_k_limited;
      chunk_index[chunk_parity] <= {tile_base, entry_chunk[read_slot]};
    end
  end

endmodule
