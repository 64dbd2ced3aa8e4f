// Response crossbar of one port: the bank that served this port RESULT_DELAY cycles ago. The select is
// a one-hot register that steps with the rotation, in several copies that each drive a group of result
// bits, so no decode sits on the path from the banks.
module nbr_response_xbar
  import nbr_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic [BANKS-1:0]      bank_valid,
  input  entry_result_t         bank_result [BANKS],
  output logic                  response_valid,
  output entry_result_t         response
);

  localparam int RESULT_WIDTH = $bits(entry_result_t);
  localparam int COPIES = 4;
  localparam int GROUP_WIDTH = (RESULT_WIDTH + COPIES - 1) / COPIES;
  localparam logic [BANK_WIDTH-1:0] FIRST_BANK = BANK_WIDTH'(PORT + BANKS - RESULT_DELAY);

  // Select registers, one-hot, stepping with the rotation count
  // Each copy steps from its own bits, so synthesis cannot merge them.
  logic [BANKS-1:0] select [COPIES];

  always_ff @(posedge clk) begin
    for (int c = 0; c < COPIES; c++) begin
      if (reset) begin
        select[c] <= BANKS'(1) << FIRST_BANK;
      end else begin
        select[c] <= {select[c][BANKS-2:0], select[c][BANKS-1]};
      end
    end
  end

  // AND-OR select
  logic [RESULT_WIDTH-1:0] result_bits [BANKS];
  logic [RESULT_WIDTH-1:0] response_bits;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      result_bits[b] = bank_result[b];
    end
  end

  always_comb begin
    response_valid = 1'b0;
    response_bits = '0;
    for (int b = 0; b < BANKS; b++) begin
      response_valid = response_valid | (select[0][b] & bank_valid[b]);
      for (int i = 0; i < RESULT_WIDTH; i++) begin
        response_bits[i] = response_bits[i] | (select[i / GROUP_WIDTH][b] & result_bits[b][i]);
      end
    end
  end

  assign response = response_bits;

endmodule
