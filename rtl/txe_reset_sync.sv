// Reset synchronizer that asserts and releases through two flops.
module txe_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  // Assertion waits for the clock as well, because several users take the reset as data and must
  // all see it fall at the same edge.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  assign rst_out_n = stage2;

endmodule
