// Shift-and-add multiplier for unsigned operands, one multiplier bit per cycle.
module cqi_serial_multiplier #(
  parameter int A_W = 16,
  parameter int B_W = 16
) (
  input  logic               clk,
  input  logic               load,
  input  logic               step,
  input  logic [A_W-1:0]     multiplicand,   // sampled on load
  input  logic [B_W-1:0]     multiplier,     // sampled on load
  output logic [A_W+B_W-1:0] product         // valid after B_W steps
);

  logic [A_W-1:0] operand_q;
  logic [A_W-1:0] high_q;
  logic [B_W-1:0] low_q;
  logic [A_W:0]   sum;

  assign sum = {1'b0, high_q} + (low_q[0] ? {1'b0, operand_q} : '0);

  always_ff @(posedge clk) begin
    if (load) begin
      operand_q <= multiplicand;
      high_q    <= '0;
      low_q     <= multiplier;
    end else if (step) begin
      high_q <= sum[A_W:1];
      low_q  <= {sum[0], low_q[B_W-1:1]};
    end
  end

  assign product = {high_q, low_q};

endmodule
