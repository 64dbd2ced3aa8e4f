// Scan shift testbench for a stitched gate-level netlist
`timescale 1ns/1ps
module scan_shift_tb;

  logic clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic [7:0] pattern [0:65535];
  string pattern_file;
  string output_file;
  int cycles;
  int result;

  nbr_table dut (
    .clk                (clk),
    .rst_n              (1'b1),
    .lookup_valid       (8'h00),
    .lookup_index       (96'h0),
    .lookup_ready       (),
    .resp_valid         (),
    .resp_hit           (),
    .resp_uncorrectable (),
    .resp_mac           (),
    .resp_egress        (),
    .cfg_in_valid       (1'b0),
    .cfg_in_ready       (),
    .cfg_in_data        (32'h0),
    .cfg_in_last        (1'b0),
    .cfg_out_valid      (),
    .cfg_out_ready      (1'b1),
    .cfg_out_data       (),
    .cfg_out_last       (),
    .scan_en            (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // 100 MHz shift clock
  always #5 clk = ~clk;

  // One pattern row per edge, scan_out sampled 4 ns after it
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("patterns=%s", pattern_file)
        || !$value$plusargs("output=%s", output_file)) begin
      $fatal(1, "scan_shift_tb: +cycles, +patterns and +output are required");
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    result = $fopen(output_file, "w");
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      @(posedge clk);
      #4;
      $fdisplay(result, "%b", scan_out);
    end
    $fclose(result);
    $finish;
  end

endmodule
