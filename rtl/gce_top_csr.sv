// AXI4-Lite register block on clk_ctl.
// A write is performed once both its address and its data are held, and one
// read is served at a time from the register values before any write at the
// same edge. A drain command is handed to the core as a level request and
// answered only after the core has raised its answer, so the response always
// follows the core's decision.
module gce_top_csr
  import gce_pkg::*;
(
  input  logic        clk_ctl,
  input  logic        s_axil_aresetn,

  // Byte address bits [1:0] are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  s_axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  // Bits 13 to 11 belong to no field
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] s_axil_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  // Byte address bits [1:0] are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic [10:0] top_k,
  output logic [7:0]  bin_base,
  output logic [17:0] tile_base,
  output logic        drain_request,
  input  logic        drain_answer,
  input  logic        drain_refused,
  input  logic        drain_busy,
  input  logic        framing_event,
  input  logic        core_in_reset
);

  localparam logic [5:0] ADDRESS_ID = 6'h00;
  localparam logic [5:0] ADDRESS_CONTROL = 6'h01;
  localparam logic [5:0] ADDRESS_TOP_K = 6'h02;
  localparam logic [5:0] ADDRESS_BIN_BASE = 6'h03;
  localparam logic [5:0] ADDRESS_TILE_BASE = 6'h04;
  localparam logic [5:0] ADDRESS_STATUS = 6'h05;
  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
  localparam logic [31:0] ID_VALUE = {16'h6CE0, 8'(HIST_BINS), 8'h01};

  logic reset;
  assign reset = !s_axil_aresetn;

  // Write address and data slots
  logic       address_held;
  logic       data_held;
  logic [5:0] write_word;
  logic [31:14] write_high;
  logic [10:0] write_low;
  logic [3:0] write_strobe;
  logic       take_address;
  logic       take_data;

  assign take_address = s_axil_awvalid && s_axil_awready;
  assign take_data = s_axil_wvalid && s_axil_wready;

  always_ff @(posedge clk_ctl) begin
    if (take_address) begin
      write_word <= s_axil_awaddr[7:2];
    end
    if (take_data) begin
      write_high <= s_axil_wdata[31:14];
      write_low <= s_axil_wdata[10:0];
      write_strobe <= s_axil_wstrb;
    end
  end

  // Write decode
  logic pending;
  logic is_drain;
  logic plain_write;
  logic refuse_now;
  logic drain_done;
  logic respond;
  logic [1:0] response;

  assign pending = address_held && data_held && !s_axil_bvalid;
  assign is_drain = (write_word == ADDRESS_CONTROL) && write_strobe[0] && write_low[0];
  assign plain_write = pending && !is_drain;
  assign refuse_now = pending && is_drain && !drain_request && core_in_reset;
  assign drain_done = drain_request && (drain_answer || core_in_reset);
  assign respond = plain_write || refuse_now || drain_done;

  always_comb begin
    response = RESPONSE_OKAY;
    if (refuse_now || (drain_done && (core_in_reset || drain_refused))) begin
      response = RESPONSE_SLVERR;
    end
  end

  always_ff @(posedge clk_ctl) begin
    if (reset) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
    end else begin
      address_held <= (address_held || take_address) && !respond;
      data_held <= (data_held || take_data) && !respond;
      s_axil_awready <= !((address_held || take_address) && !respond);
      s_axil_wready <= !((data_held || take_data) && !respond);
    end
  end

  // Drain handshake with the core
  // A new request waits for the answer of the previous one to fall, which can
  // still be high after a reset of this block alone.
  always_ff @(posedge clk_ctl) begin
    if (reset) begin
      drain_request <= 1'b0;
    end else if (drain_done) begin
      drain_request <= 1'b0;
    end else if (pending && is_drain && !core_in_reset && !drain_answer) begin
      drain_request <= 1'b1;
    end
  end

  // Write response
  always_ff @(posedge clk_ctl) begin
    if (reset) begin
      s_axil_bvalid <= 1'b0;
    end else if (respond) begin
      s_axil_bvalid <= 1'b1;
    end else if (s_axil_bready) begin
      s_axil_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk_ctl) begin
    if (reset) begin
      s_axil_bresp <= RESPONSE_OKAY;
    end else if (respond) begin
      s_axil_bresp <= response;
    end
  end

  // Configuration registers
  always_ff @(posedge clk_ctl) begin
    if (reset) begin
      top_k <= 11'd256;
      bin_base <= 8'd100;
      tile_base <= '0;
    end else if (plain_write) begin
      if (write_word == ADDRESS_TOP_K) begin
        if (write_strobe[0]) top_k[7:0] <= write_low[7:0];
        if (write_strobe[1]) top_k[10:8] <= write_low[10:8];
      end
      if (write_word == ADDRESS_BIN_BASE && write_strobe[0]) begin
        bin_base <= write_low[7:0];
      end
      if (write_word == ADDRESS_TILE_BASE) begin
        if (write_strobe[1]) tile_base[1:0] <= write_high[15:14];
        if (write_strobe[2]) tile_base[9:2] <= write_high[23:16];
        if (write_strobe[3]) tile_base[17:10] <= write_high[31:24];
      end
    end
  end

  // Framing error flag
  // A framing event in the same cycle as its clearing write keeps the flag set.
  logic framing_error;
  logic framing_clear;

  assign framing_clear = plain_write && (write_word == ADDRESS_STATUS) && write_strobe[0] && write_low[1];

  always_ff @(posedge clk_ctl) begin
    if (reset) begin
      framing_error <= 1'b0;
    end else if (framing_event) begin
      framing_error <= 1'b1;
    end else if (framing_clear) begin
      framing_error <= 1'b0;
    end
  end

  // Read channel
  logic take_read;
  logic [31:0] read_value;

  assign take_read = s_axil_arvalid && s_axil_arready;

  always_comb begin
    case (s_axil_araddr[7:2])
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_TOP_K: read_value = {21'd0, top_k};
      ADDRESS_BIN_BASE: read_value = {24'd0, bin_base};
      ADDRESS_TILE_BASE: read_value = {tile_base, 14'd0};
      ADDRESS_STATUS: read_value = {29'd0, core_in_reset, framing_error, drain_busy};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk_ctl) begin
    if (reset) begin
      s_axil_rvalid <= 1'b0;
      s_axil_arready <= 1'b0;
    end else begin
      s_axil_rvalid <= take_read || (s_axil_rvalid && !s_axil_rready);
      s_axil_arready <= !(take_read || (s_axil_rvalid && !s_axil_rready));
    end
  end

  always_ff @(posedge clk_ctl) begin
    if (reset) begin
      s_axil_rdata <= '0;
    end else if (take_read) begin
      s_axil_rdata <= read_value;
    end
  end

  assign s_axil_rresp = RESPONSE_OKAY;

endmodule
