// Reset synchronizer with asynchronous assertion and a test-mode bypass.
module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // The chains would reset themselves through the synchronizer during shift
  assign rst_n = test_mode ? arst_n : stage2_q;

endmodule
