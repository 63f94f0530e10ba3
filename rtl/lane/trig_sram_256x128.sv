// History SRAM, 256 x 128

module trig_sram_256x128 (
  input  logic         clk,
  input  logic         select,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  fakeram_256x128 macro (
    .clk    (clk),
    .ce_in  (select),
    .we_in  (write),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
