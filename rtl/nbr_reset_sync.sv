// Reset synchronizer, two plain flops with an active-high output
module nbr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic sync_rst
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  assign sync_rst = !stage2;

endmodule
