// Response crossbar of one port: the bank that served this port RESULT_DELAY cycles ago
module nbr_response_xbar
  import nbr_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic [BANK_WIDTH-1:0] rotation,
  input  logic [BANKS-1:0]      bank_valid,
  input  entry_result_t         bank_result [BANKS],
  output logic                  response_valid,
  output entry_result_t         response
);

  logic [BANK_WIDTH-1:0] bank_select;

  assign bank_select = rotation + BANK_WIDTH'(PORT) - BANK_WIDTH'(RESULT_DELAY);
  assign response_valid = bank_valid[bank_select];
  assign response = bank_result[bank_select];

endmodule
