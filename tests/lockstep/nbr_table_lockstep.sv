// Neighbor table in lockstep with release 1.4's RTL, which sees the same inputs and must drive the same outputs
module nbr_table
  import nbr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [PORTS-1:0]              lookup_valid,
  input  logic [PORTS*INDEX_WIDTH-1:0]  lookup_index,
  output logic [PORTS-1:0]              lookup_ready,
  output logic [PORTS-1:0]              resp_valid,
  output logic [PORTS-1:0]              resp_hit,
  output logic [PORTS-1:0]              resp_uncorrectable,
  output logic [PORTS*MAC_WIDTH-1:0]    resp_mac,
  output logic [PORTS*EGRESS_WIDTH-1:0] resp_egress,
  input  logic                          cfg_in_valid,
  output logic                          cfg_in_ready,
  input  logic [WORD_WIDTH-1:0]         cfg_in_data,
  input  logic                          cfg_in_last,
  output logic                          cfg_out_valid,
  input  logic                          cfg_out_ready,
  output logic [WORD_WIDTH-1:0]         cfg_out_data,
  output logic                          cfg_out_last,
  input  logic                          scan_en,
  input  logic [PORTS-1:0]              scan_in,
  output logic [PORTS-1:0]              scan_out
);

  // Current RTL, on the ports
  current_nbr_table u_current (
    .clk                (clk),
    .rst_n              (rst_n),
    .lookup_valid       (lookup_valid),
    .lookup_index       (lookup_index),
    .lookup_ready       (lookup_ready),
    .resp_valid         (resp_valid),
    .resp_hit           (resp_hit),
    .resp_uncorrectable (resp_uncorrectable),
    .resp_mac           (resp_mac),
    .resp_egress        (resp_egress),
    .cfg_in_valid       (cfg_in_valid),
    .cfg_in_ready       (cfg_in_ready),
    .cfg_in_data        (cfg_in_data),
    .cfg_in_last        (cfg_in_last),
    .cfg_out_valid      (cfg_out_valid),
    .cfg_out_ready      (cfg_out_ready),
    .cfg_out_data       (cfg_out_data),
    .cfg_out_last       (cfg_out_last),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // Release 1.4
  logic [PORTS-1:0]              reference_lookup_ready;
  logic [PORTS-1:0]              reference_resp_valid;
  logic [PORTS-1:0]              reference_resp_hit;
  logic [PORTS-1:0]              reference_resp_uncorrectable;
  logic [PORTS*MAC_WIDTH-1:0]    reference_resp_mac;
  logic [PORTS*EGRESS_WIDTH-1:0] reference_resp_egress;
  logic                          reference_cfg_in_ready;
  logic                          reference_cfg_out_valid;
  logic [WORD_WIDTH-1:0]         reference_cfg_out_data;
  logic                          reference_cfg_out_last;
  logic [PORTS-1:0]              reference_scan_out;

  reference_nbr_table u_reference (
    .clk                (clk),
    .rst_n              (rst_n),
    .lookup_valid       (lookup_valid),
    .lookup_index       (lookup_index),
    .lookup_ready       (reference_lookup_ready),
    .resp_valid         (reference_resp_valid),
    .resp_hit           (reference_resp_hit),
    .resp_uncorrectable (reference_resp_uncorrectable),
    .resp_mac           (reference_resp_mac),
    .resp_egress        (reference_resp_egress),
    .cfg_in_valid       (cfg_in_valid),
    .cfg_in_ready       (reference_cfg_in_ready),
    .cfg_in_data        (cfg_in_data),
    .cfg_in_last        (cfg_in_last),
    .cfg_out_valid      (reference_cfg_out_valid),
    .cfg_out_ready      (cfg_out_ready),
    .cfg_out_data       (reference_cfg_out_data),
    .cfg_out_last       (reference_cfg_out_last),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (reference_scan_out)
  );

  // Comparison
  localparam int WIDEST = PORTS * MAC_WIDTH;

  longint cycles = 0;
  longint differences = 0;

  task automatic compare(string port, logic [WIDEST-1:0] current, logic [WIDEST-1:0] reference);
    if (current !== reference) begin
      differences++;
      $fatal(1, "lockstep: %s differs in cycle %0d, current 'h%0h, release 1.4 'h%0h", port, cycles, current,
             reference);
    end
  endtask

  // The bench drives its inputs in the low phase, so the outputs are settled 1 ps after the rising edge.
  always @(posedge clk) begin
    #1ps;
    cycles++;
    compare("lookup_ready", WIDEST'(lookup_ready), WIDEST'(reference_lookup_ready));
    compare("resp_valid", WIDEST'(resp_valid), WIDEST'(reference_resp_valid));
    compare("resp_hit", WIDEST'(resp_hit), WIDEST'(reference_resp_hit));
    compare("resp_uncorrectable", WIDEST'(resp_uncorrectable), WIDEST'(reference_resp_uncorrectable));
    compare("resp_mac", WIDEST'(resp_mac), WIDEST'(reference_resp_mac));
    compare("resp_egress", WIDEST'(resp_egress), WIDEST'(reference_resp_egress));
    compare("cfg_in_ready", WIDEST'(cfg_in_ready), WIDEST'(reference_cfg_in_ready));
    compare("cfg_out_valid", WIDEST'(cfg_out_valid), WIDEST'(reference_cfg_out_valid));
    compare("cfg_out_data", WIDEST'(cfg_out_data), WIDEST'(reference_cfg_out_data));
    compare("cfg_out_last", WIDEST'(cfg_out_last), WIDEST'(reference_cfg_out_last));
    compare("scan_out", WIDEST'(scan_out), WIDEST'(reference_scan_out));
  end

  final begin
    $display("lockstep: %0d cycles compared, %0d differences", cycles, differences);
  end

endmodule
