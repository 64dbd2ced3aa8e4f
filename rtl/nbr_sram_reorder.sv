// Reorder register file wrapper, write and read clocks gated by their enables
module nbr_sram_reorder
  import nbr_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  write_enable,
  input  logic [TAG_WIDTH-1:0]  write_address,
  input  logic [CODE_WIDTH-1:0] write_data,
  input  logic                  read_enable,
  input  logic [TAG_WIDTH-1:0]  read_address,
  output logic [CODE_WIDTH-1:0] read_data
);

  logic write_clk;
  logic read_clk;

  nbr_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  nbr_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  fakeregfile_64x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({CODE_WIDTH{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
