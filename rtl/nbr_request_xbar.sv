// Request crossbar of one bank: the launch register of the port that the rotation gives this bank
module nbr_request_xbar
  import nbr_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic [BANK_WIDTH-1:0] rotation,
  input  logic [PORTS-1:0]      launch_valid,
  input  logic [ROW_WIDTH-1:0]  launch_row [PORTS],
  output logic                  request_valid,
  output logic [ROW_WIDTH-1:0]  request_row
);

  logic [BANK_WIDTH-1:0] port_select;

  assign port_select = BANK_WIDTH'(BANK) - rotation;
  assign request_valid = launch_valid[port_select];
  assign request_row = launch_row[port_select];

endmodule
