// Bank SRAM wrapper, clock gated by the chip enable
module nbr_sram_bank
  import nbr_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     enable,
  input  logic                     write,
  input  logic [ADDRESS_WIDTH-1:0] address,
  input  logic [CODE_WIDTH-1:0]    write_data,
  output logic [CODE_WIDTH-1:0]    read_data
);

  logic macro_clk;

  nbr_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
