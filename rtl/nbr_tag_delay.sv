// Tag delay line of one port, in step with the response of each launch
module nbr_tag_delay
  import nbr_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 launch_valid,
  input  logic [TAG_WIDTH-1:0] launch_tag,
  input  logic                 response_valid,
  output logic                 capture_enable,
  output logic                 write_valid,
  output logic [TAG_WIDTH-1:0] write_tag
);

  localparam int LENGTH = RESULT_DELAY + 1;

  logic [LENGTH-1:0]    valid_line;
  logic [TAG_WIDTH-1:0] tag_line [LENGTH];

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_line <= '0;
    end else begin
      valid_line <= {valid_line[LENGTH-2:0], launch_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_line[0] <= launch_tag;
    for (int k = 1; k < LENGTH; k++) begin
      tag_line[k] <= tag_line[k-1];
    end
  end

  assign capture_enable = valid_line[RESULT_DELAY-1];
  assign write_valid = valid_line[LENGTH-1];
  assign write_tag = tag_line[LENGTH-1];

  // Bank result and tag line in step
  response_in_step: assert property (@(posedge clk) disable iff (reset) response_valid == capture_enable);

endmodule
