// Residual memories of the lane, chunk c in macro c mod 4, with the read data register
module gce_lane_residual (
  input  logic        clk,

  input  logic        read,
  input  logic [1:0]  read_macro,
  input  logic [7:0]  read_row,
  output logic [63:0] read_data,

  input  logic        write,
  input  logic [1:0]  write_macro,
  input  logic [7:0]  write_row,
  input  logic [63:0] write_data
);

  logic [63:0] macro_data [4];

  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    logic selected_read;
    logic selected_write;

    assign selected_read = read && read_macro == 2'(macro);
    assign selected_write = write && write_macro == 2'(macro);

    gce_sram_residual u_sram (
      .clk        (clk),
      .enable     (selected_read || selected_write),
      .write      (selected_write),
      .address    (selected_write ? write_row : read_row),
      .write_data (write_data),
      .read_data  (macro_data[macro])
    );
  end

  // Read data register
  logic [1:0] data_macro;

  always_ff @(posedge clk) begin
    data_macro <= read_macro;
    read_data <= macro_data[data_macro];
  end

endmodule
