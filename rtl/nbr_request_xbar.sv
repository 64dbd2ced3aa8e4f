// Request crossbar of one bank: the launch register of the port that the rotation gives this bank.
// The select is a one-hot register that steps with the rotation count, so no decode sits on the path.
module nbr_request_xbar
  import nbr_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic [PORTS-1:0]      launch_valid,
  input  logic [ROW_WIDTH-1:0]  launch_row [PORTS],
  output logic                  request_valid,
  output logic [ROW_WIDTH-1:0]  request_row
);

  // Select register, one-hot, stepping down one port a cycle
  logic [PORTS-1:0] select;

  always_ff @(posedge clk) begin
    if (reset) begin
      select <= PORTS'(1) << BANK;
    end else begin
      select <= {select[0], select[PORTS-1:1]};
    end
  end

  // AND-OR select
  always_comb begin
    request_valid = 1'b0;
    request_row = '0;
    for (int p = 0; p < PORTS; p++) begin
      request_valid = request_valid | (select[p] & launch_valid[p]);
      request_row = request_row | ({ROW_WIDTH{select[p]}} & launch_row[p]);
    end
  end

endmodule
