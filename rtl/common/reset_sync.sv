// Reset synchronizer with asynchronous assertion and two-flop release.
module reset_sync #(
  parameter bit TEST_BYPASS = 1'b1
) (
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

  // A copy whose test_mode is tied low has no bypass. Synthesis does not carry the tie
  // through kept cells, so it would still time and size paths from arst_n through them.
  if (TEST_BYPASS) begin : g_test
    test_bypass u_bypass (
      .test_mode  (test_mode),
      .bypass     (arst_n),
      .functional (stage2),
      .out        (rst_n)
    );
  end else begin : g_func
    assign rst_n = stage2;
  end

endmodule
