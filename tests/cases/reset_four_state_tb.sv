// Four-state reset testbench for a netlist of the block
`timescale 1ns/1ps
module reset_four_state_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  wire [7:0] lookup_ready;
  wire [7:0] resp_valid;
  wire [7:0] resp_hit;
  wire [7:0] resp_uncorrectable;
  wire [7:0] scan_out;
  wire cfg_in_ready;
  wire cfg_out_valid;
  wire cfg_out_last;
  wire [31:0] cfg_out_data;
  // In a stitched netlist scan_out is the last flop of each chain, which in functional mode can be a data register
  // that no reset clears, so it is not among the control outputs.
  wire [36:0] control = {lookup_ready, resp_valid, resp_hit, resp_uncorrectable, cfg_in_ready, cfg_out_valid,
                         cfg_out_last};
  int reset_edges;
  int released;
  int ready_cycle = -1;
  int notice_cycle = -1;
  int words = 0;
  int errors = 0;

  nbr_table dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .lookup_valid       (8'h00),
    .lookup_index       (96'h0),
    .lookup_ready       (lookup_ready),
    .resp_valid         (resp_valid),
    .resp_hit           (resp_hit),
    .resp_uncorrectable (resp_uncorrectable),
    .resp_mac           (),
    .resp_egress        (),
    .cfg_in_valid       (1'b0),
    .cfg_in_ready       (cfg_in_ready),
    .cfg_in_data        (32'h0),
    .cfg_in_last        (1'b0),
    .cfg_out_valid      (cfg_out_valid),
    .cfg_out_ready      (1'b1),
    .cfg_out_data       (cfg_out_data),
    .cfg_out_last       (cfg_out_last),
    .scan_en            (1'b0),
    .scan_in            (8'h00),
    .scan_out           (scan_out)
  );

  always #5 clk = ~clk;

  task automatic miss(input int edge_number, input string text);
    if (errors < 10) begin
      $display("reset_four_state_tb: after edge %0d: %s", edge_number, text);
    end
    errors++;
  endtask

  // Names and values of the unknown control outputs
  function automatic string unknown_names();
    string names = "";
    string labels [7] = '{"lookup_ready", "resp_valid", "resp_hit", "resp_uncorrectable", "cfg_in_ready",
                          "cfg_out_valid", "cfg_out_last"};
    logic [7:0] values [7] = '{lookup_ready, resp_valid, resp_hit, resp_uncorrectable, {7'b0, cfg_in_ready},
                               {7'b0, cfg_out_valid}, {7'b0, cfg_out_last}};
    for (int i = 0; i < 7; i++) begin
      if ($isunknown(values[i])) begin
        names = {names, " ", labels[i], " ", $sformatf("%b", values[i])};
      end
    end
    return names;
  endfunction

  // Outputs are sampled 4 ns after every edge, and rst_n rises after the last edge that samples it low
  initial begin
    if (!$value$plusargs("reset_edges=%d", reset_edges) || reset_edges < 3) begin
      $fatal(1, "reset_four_state_tb: +reset_edges of at least 3 is required");
    end
    released = reset_edges + 1;
    for (int edge_number = 1; edge_number <= released + 400; edge_number++) begin
      @(posedge clk);
      #4;
      if (edge_number == reset_edges) begin
        rst_n = 1'b1;
      end

      // Reset timing at the ports
      // Ready must also stay low through the 256 cycles in which the table is written after release.
      if (edge_number >= 3 && edge_number < released + 256 && (lookup_ready !== 8'h00 || cfg_in_ready !== 1'b0)) begin
        miss(edge_number, $sformatf("ready not low, lookup_ready %b cfg_in_ready %b", lookup_ready, cfg_in_ready));
      end
      if (edge_number >= 4 && edge_number <= released && (resp_valid !== 8'h00 || cfg_out_valid !== 1'b0)) begin
        miss(edge_number, $sformatf("valid not low, resp_valid %b cfg_out_valid %b", resp_valid, cfg_out_valid));
      end
      if (edge_number >= 4 && $isunknown(control)) begin
        miss(edge_number, {"unknown output", unknown_names()});
      end
      if (edge_number >= 4 && resp_valid !== 8'h00) begin
        miss(edge_number, $sformatf("response without a lookup, resp_valid %b", resp_valid));
      end

      // Reset notice and ready after release
      if (edge_number >= released && cfg_out_valid === 1'b1) begin
        words++;
        if (words > 5 || cfg_out_data !== 32'hA5F0_0000 || cfg_out_last !== (words == 5)) begin
          miss(edge_number, $sformatf("answer word %0d is %h last %b, expected A5F00000 last %b", words,
                                      cfg_out_data, cfg_out_last, words == 5));
        end
        if (words == 5) begin
          notice_cycle = edge_number + 1 - released;
        end
      end
      if (edge_number >= released && ready_cycle < 0 && lookup_ready === 8'hFF && cfg_in_ready === 1'b1) begin
        ready_cycle = edge_number - released;
      end
    end

    if (ready_cycle < 0 || ready_cycle > 300) begin
      miss(released + 400, $sformatf("ready rose %0d cycles after release, limit 300", ready_cycle));
    end
    if (notice_cycle < 0 || notice_cycle > 300) begin
      miss(released + 400, $sformatf("reset notice ended %0d cycles after release (%0d words), limit 300",
                                     notice_cycle, words));
    end
    $display("reset_four_state_tb: reset %0d edges, ready after %0d cycles, notice ended after %0d cycles, %0d errors",
             reset_edges, ready_cycle, notice_cycle, errors);
    $display("reset_four_state_tb: %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
