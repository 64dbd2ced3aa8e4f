// Rotation counter of one slice
module nbr_rotation
  import nbr_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  output logic [BANK_WIDTH-1:0] rotation
);

  always_ff @(posedge clk) begin
    if (reset) begin
      rotation <= '0;
    end else begin
      rotation <= rotation + 1'b1;
    end
  end

endmodule
