// AXI4-Lite handshake and response rules
module gce_tb_axil_check (
  input  logic        clk_ctl,
  input  logic        aresetn,
  input  logic        enable,
  input  logic [7:0]  awaddr,
  input  logic        awvalid,
  input  logic        awready,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  input  logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  input  logic        bready,
  input  logic [7:0]  araddr,
  input  logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  input  logic        rready,
  output int          violations
);
  timeunit 1ns;
  timeprecision 1ps;

  int address_count;
  int data_count;
  int write_response_count;
  int read_count;
  int read_response_count;

  logic address_waiting;
  logic data_waiting;
  logic write_response_waiting;
  logic read_waiting;
  logic read_response_waiting;
  logic [7:0] held_awaddr;
  logic [35:0] held_write;
  logic [1:0] held_bresp;
  logic [7:0] held_araddr;
  logic [33:0] held_read_response;

  function automatic void violation(input string message);
    violations++;
    if (violations <= 10)
      $display("BENCH FAIL s_axil: %s", message);
  endfunction

  function automatic void clear();
    address_count = 0;
    data_count = 0;
    write_response_count = 0;
    read_count = 0;
    read_response_count = 0;
    address_waiting = 1'b0;
    data_waiting = 1'b0;
    write_response_waiting = 1'b0;
    read_waiting = 1'b0;
    read_response_waiting = 1'b0;
  endfunction

  initial begin
    violations = 0;
    held_awaddr = '0;
    held_write = '0;
    held_bresp = '0;
    held_araddr = '0;
    held_read_response = '0;
    clear();
  end

  always @(posedge clk_ctl) begin
    if (aresetn !== 1'b1 || !enable) begin
      clear();
    end else begin
      // Valid held and payload stable until the handshake
      if (address_waiting && (awvalid !== 1'b1 || awaddr !== held_awaddr))
        violation("awvalid or awaddr changed before awready");
      if (data_waiting && (wvalid !== 1'b1 || {wstrb, wdata} !== held_write))
        violation("wvalid, wdata or wstrb changed before wready");
      if (write_response_waiting && (bvalid !== 1'b1 || bresp !== held_bresp))
        violation("bvalid or bresp changed before bready");
      if (read_waiting && (arvalid !== 1'b1 || araddr !== held_araddr))
        violation("arvalid or araddr changed before arready");
      if (read_response_waiting && (rvalid !== 1'b1 || {rresp, rdata} !== held_read_response))
        violation("rvalid, rdata or rresp changed before rready");

      // One response for each request
      if (bvalid === 1'b1 && write_response_count >= address_count)
        violation("bvalid with no write address outstanding");
      if (bvalid === 1'b1 && write_response_count >= data_count)
        violation("bvalid with no write data outstanding");
      if (rvalid === 1'b1 && read_response_count >= read_count)
        violation("rvalid with no read outstanding");

      if (awvalid === 1'b1 && awready === 1'b1)
        address_count++;
      if (wvalid === 1'b1 && wready === 1'b1)
        data_count++;
      if (bvalid === 1'b1 && bready === 1'b1)
        write_response_count++;
      if (arvalid === 1'b1 && arready === 1'b1)
        read_count++;
      if (rvalid === 1'b1 && rready === 1'b1)
        read_response_count++;

      address_waiting = awvalid === 1'b1 && awready !== 1'b1;
      data_waiting = wvalid === 1'b1 && wready !== 1'b1;
      write_response_waiting = bvalid === 1'b1 && bready !== 1'b1;
      read_waiting = arvalid === 1'b1 && arready !== 1'b1;
      read_response_waiting = rvalid === 1'b1 && rready !== 1'b1;
    end
    held_awaddr = awaddr;
    held_write = {wstrb, wdata};
    held_bresp = bresp;
    held_araddr = araddr;
    held_read_response = {rresp, rdata};
  end

endmodule
