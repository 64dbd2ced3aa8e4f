// Neighbor table. Slice p holds the front end of port p, bank p and the back end of port p, and a
// rotation connects port p to bank (p + t) mod 8 in cycle t. The configuration agent at the west end
// reaches the banks through a request bus and a return chain with one register stage per slice.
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PORTS-1:0]              scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PORTS-1:0]              scan_out
);

  // Reset, ready registers from sync_rst and the rest one stage later
  logic sync_rst;
  logic agent_reset;

  nbr_reset_sync u_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .sync_rst (sync_rst)
  );

  always_ff @(posedge clk) begin
    agent_reset <= sync_rst;
  end

  // Buses between the slices
  config_request_t       config_bus [BANKS+1];
  config_return_t        return_bus [BANKS+1];
  event_count_t          event_bus [BANKS+1];
  logic [BANKS-1:0]      config_pending;
  logic [BANKS-1:0]      table_ready;
  logic [PORTS-1:0]      launch_valid;
  logic [ROW_WIDTH-1:0]  launch_row [PORTS];
  logic [BANKS-1:0]      bank_valid;
  entry_result_t         bank_result [BANKS];

  assign return_bus[BANKS] = '0;
  assign event_bus[BANKS] = '0;

  // Configuration agent
  nbr_config_agent u_agent (
    .clk            (clk),
    .reset          (agent_reset),
    .ready_clear    (sync_rst),
    .scan_en        (scan_en),
    .table_ready    (table_ready[0]),
    .cfg_in_valid   (cfg_in_valid),
    .cfg_in_ready   (cfg_in_ready),
    .cfg_in_data    (cfg_in_data),
    .cfg_in_last    (cfg_in_last),
    .cfg_out_valid  (cfg_out_valid),
    .cfg_out_ready  (cfg_out_ready),
    .cfg_out_data   (cfg_out_data),
    .cfg_out_last   (cfg_out_last),
    .config_request (config_bus[0]),
    .config_return  (return_bus[0]),
    .events         (event_bus[0])
  );

  // Slices
  for (genvar p = 0; p < PORTS; p++) begin : gen_slice
    logic                  slice_reset;
    logic [BANK_WIDTH-1:0] rotation;
    logic [TAG_WIDTH-1:0]  launch_tag;
    logic                  tag_release;
    logic                  request_valid;
    logic [ROW_WIDTH-1:0]  request_row;
    logic                  response_valid;
    entry_result_t         response;
    logic                  capture_enable;
    logic                  write_valid;
    logic [TAG_WIDTH-1:0]  write_tag;

    always_ff @(posedge clk) begin
      slice_reset <= sync_rst;
    end

    nbr_rotation u_rotation (
      .clk      (clk),
      .reset    (slice_reset),
      .rotation (rotation)
    );

    nbr_port_front #(
      .PORT (p)
    ) u_front (
      .clk            (clk),
      .reset          (slice_reset),
      .ready_clear    (sync_rst),
      .scan_en        (scan_en),
      .table_ready    (table_ready[p]),
      .rotation       (rotation),
      .lookup_valid   (lookup_valid[p]),
      .lookup_index   (lookup_index[p*INDEX_WIDTH+:INDEX_WIDTH]),
      .lookup_ready   (lookup_ready[p]),
      .config_pending (config_pending),
      .tag_release    (tag_release),
      .launch_valid   (launch_valid[p]),
      .launch_row     (launch_row[p]),
      .launch_tag     (launch_tag)
    );

    nbr_request_xbar #(
      .BANK (p)
    ) u_request_xbar (
      .clk           (clk),
      .reset         (slice_reset),
      .launch_valid  (launch_valid),
      .launch_row    (launch_row),
      .request_valid (request_valid),
      .request_row   (request_row)
    );

    nbr_bank #(
      .BANK (p)
    ) u_bank (
      .clk            (clk),
      .reset          (slice_reset),
      .scan_en        (scan_en),
      .table_ready    (table_ready[p]),
      .request_valid  (request_valid),
      .request_row    (request_row),
      .config_in      (config_bus[p]),
      .config_out     (config_bus[p+1]),
      .config_pending (config_pending[p]),
      .result_valid   (bank_valid[p]),
      .result         (bank_result[p]),
      .return_in      (return_bus[p+1]),
      .return_out     (return_bus[p]),
      .events_in      (event_bus[p+1]),
      .events_out     (event_bus[p])
    );

    nbr_response_xbar #(
      .PORT (p)
    ) u_response_xbar (
      .clk            (clk),
      .reset          (slice_reset),
      .bank_valid     (bank_valid),
      .bank_result    (bank_result),
      .response_valid (response_valid),
      .response       (response)
    );

    nbr_tag_delay u_tag_delay (
      .clk            (clk),
      .reset          (slice_reset),
      .launch_valid   (launch_valid[p]),
      .launch_tag     (launch_tag),
      .response_valid (response_valid),
      .capture_enable (capture_enable),
      .write_valid    (write_valid),
      .write_tag      (write_tag)
    );

    nbr_reorder u_reorder (
      .clk                (clk),
      .reset              (slice_reset),
      .scan_en            (scan_en),
      .capture_enable     (capture_enable),
      .response           (response),
      .write_valid        (write_valid),
      .write_tag          (write_tag),
      .tag_release        (tag_release),
      .resp_valid         (resp_valid[p]),
      .resp_hit           (resp_hit[p]),
      .resp_uncorrectable (resp_uncorrectable[p]),
      .resp_mac           (resp_mac[p*MAC_WIDTH+:MAC_WIDTH]),
      .resp_egress        (resp_egress[p*EGRESS_WIDTH+:EGRESS_WIDTH])
    );
  end

  // Scan chains are stitched by the physical flow
  assign scan_out = '0;

endmodule
