// Rounding and 16-bit saturation of a sign-magnitude quotient.
module cqi_qr_round #(
  parameter int QUO_W = 15
) (
  input  logic             clk,
  input  logic             capture,          // quotient complete
  input  logic [QUO_W-1:0] quotient,         // held after capture
  input  logic             round_bit,
  input  logic             remainder_zero,
  input  logic             overflow,
  input  logic             zero_divisor,
  input  logic             negative,
  output logic [QUO_W:0]   value,            // two's complement
  output logic [QUO_W:0]   magnitude
);

  logic increment_q;
  logic saturate_q;
  logic zero_q;
  logic negative_q;

  // A negative quotient rounds a tie towards zero, so the sign-magnitude form adds one only above the tie.
  always_ff @(posedge clk) begin
    if (capture) begin
      increment_q <= round_bit && !(negative && remainder_zero);
      saturate_q  <= overflow;
      zero_q      <= zero_divisor;
      negative_q  <= negative;
    end
  end

  logic [QUO_W:0] rounded;
  logic [QUO_W:0] negated;
  logic [QUO_W:0] largest;
  logic [QUO_W:0] smallest;

  assign rounded  = {1'b0, quotient} + (QUO_W+1)'(increment_q);
  assign negated  = ~{1'b0, quotient} + (QUO_W+1)'(!increment_q);
  assign largest  = {1'b0, {QUO_W{1'b1}}};
  assign smallest = {1'b1, {QUO_W{1'b0}}};

  always_comb begin
    if (zero_q) begin
      value     = '0;
      magnitude = '0;
    end else if (negative_q) begin
      value     = saturate_q ? smallest : negated;
      magnitude = saturate_q ? smallest : rounded;
    end else begin
      value     = (saturate_q || rounded[QUO_W]) ? largest : rounded;
      magnitude = value;
    end
  end

endmodule
