// Reorder buffer of one port. Each result is written into the register file at the address of its tag
// and marked ready in a flop. The head tag is read as soon as its ready bit is set, which frees the tag,
// so responses leave in the order in which the lookups were accepted.
module nbr_reorder
  import nbr_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    capture_enable,
  input  entry_result_t           response,
  input  logic                    write_valid,
  input  logic [TAG_WIDTH-1:0]    write_tag,
  output logic                    tag_release,
  output logic                    resp_valid,
  output logic                    resp_hit,
  output logic                    resp_uncorrectable,
  output logic [MAC_WIDTH-1:0]    resp_mac,
  output logic [EGRESS_WIDTH-1:0] resp_egress
);

  localparam int SPARE_WIDTH = CODE_WIDTH - DATA_WIDTH - 1;

  // Capture register, stage 7
  entry_result_t capture;
  logic          capture_clk;

  nbr_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture_enable),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture <= response;
  end

  // Register file, written at stage 8 and read at stage 9
  logic [TAGS-1:0]       ready;
  logic [TAG_WIDTH-1:0]  head;
  logic                  read_enable;
  logic                  read_valid;
  logic [CODE_WIDTH-1:0] read_word;
  entry_result_t         read_result;

  assign read_enable = ready[head];

  nbr_sram_reorder u_sram (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_valid),
    .write_address (write_tag),
    .write_data    ({SPARE_WIDTH'(0), capture}),
    .read_enable   (read_enable),
    .read_address  (head),
    .read_data     (read_word)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= '0;
      head <= '0;
      read_valid <= 1'b0;
    end else begin
      if (write_valid) begin
        ready[write_tag] <= 1'b1;
      end
      if (read_enable) begin
        ready[head] <= 1'b0;
      end
      head <= head + TAG_WIDTH'(read_enable);
      read_valid <= read_enable;
    end
  end

  assign tag_release = read_valid;

  // The spare bits of the word are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SPARE_WIDTH-1:0] read_spare;
  /* verilator lint_on UNUSEDSIGNAL */

  assign {read_spare, read_result} = read_word;

  // Output register, stage 10
  logic output_clk;

  nbr_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    resp_mac <= read_result.data[MAC_WIDTH-1:0];
    resp_egress <= read_result.data[MAC_WIDTH+EGRESS_WIDTH-1:MAC_WIDTH];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      resp_valid <= 1'b0;
      resp_hit <= 1'b0;
      resp_uncorrectable <= 1'b0;
    end else begin
      resp_valid <= read_valid;
      if (read_valid) begin
        resp_hit <= read_result.data[DATA_WIDTH-1] && !read_result.uncorrectable;
        resp_uncorrectable <= read_result.uncorrectable;
      end
    end
  end

endmodule
