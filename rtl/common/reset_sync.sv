// Reset synchronizer with asynchronous assertion and two-flop release.
module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // These two flops stay off the scan chains and keep their asynchronous clear.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  test_bypass u_bypass (
    .test_mode  (test_mode),
    .bypass     (arst_n),
    .functional (stage2),
    .out        (rst_n)
  );

endmodule
