// Reset synchronizer: asserts at once, releases after two clock edges.
module cqi_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out,
  output logic rst_n_gate  // rst_n_out, for gating outputs
);

  logic stage1;
  logic stage2;

  // These two flops keep their asynchronous clear, so they are the only non-scan
  // flops of the block; test_mode hands the pin straight through for scan.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_n_out = test_mode ? rst_n_in : stage2;

  // The same value as rst_n_out, since rst_n_in clears stage2, but written so
  // that a gated output sees stage2 through a single gate.
  assign rst_n_gate = stage2 || (test_mode && rst_n_in);

endmodule
