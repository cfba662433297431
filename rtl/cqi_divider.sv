// Restoring divider for unsigned operands, one or two quotient bits per cycle.
module cqi_divider #(
  parameter int NUM_W      = 32,  // numerator width
  parameter int DEN_W      = 16,  // denominator width, at least NUM_W - QUO_W
  parameter int QUO_W      = 16,  // quotient bits below the overflow limit
  parameter int ROUND      = 1,   // 1 adds one step that gives the half-LSB bit
  parameter int RADIX_BITS = 1    // steps per cycle, 1 or 2
) (
  input  logic             clk,
  input  logic             load,
  input  logic             step,
  input  logic [NUM_W-1:0] numerator,       // sampled on load
  input  logic [DEN_W-1:0] denominator,     // held from the cycle after load
  output logic [QUO_W-1:0] quotient,
  output logic             round_bit,       // 2 * remainder >= denominator
  output logic             remainder_zero,
  output logic             overflow         // quotient of 2^QUO_W or more, or zero denominator
);

  localparam int STEPS  = QUO_W + ROUND;

  logic [DEN_W-1:0] rest_q;
  logic [STEPS-1:0] work_q;
  logic             first_q;
  logic [DEN_W-1:0] rest_next;
  logic [STEPS-1:0] work_next;

  // STEP LOGIC
  always_comb begin
    logic [DEN_W:0]   shifted;
    logic [DEN_W+1:0] trial;
    rest_next = rest_q;
    work_next = work_q;
    for (int i = 0; i < RADIX_BITS; i++) begin
      shifted   = {rest_next, work_next[STEPS-1]};
      trial     = {1'b0, shifted} - {2'b00, denominator};
      rest_next = trial[DEN_W+1] ? shifted[DEN_W-1:0] : trial[DEN_W-1:0];
      work_next = {work_next[STEPS-2:0], ~trial[DEN_W+1]};
    end
  end

  // STATE
  always_ff @(posedge clk) begin
    if (load) begin
      rest_q  <= DEN_W'(numerator[NUM_W-1:QUO_W]);
      work_q  <= STEPS'({numerator[QUO_W-1:0], {ROUND{1'b0}}});
      first_q <= 1'b1;
    end else if (step) begin
      rest_q  <= rest_next;
      work_q  <= work_next;
      first_q <= 1'b0;
    end
  end

  // The overflow test needs the denominator, which is valid only from the cycle after load.
  always_ff @(posedge clk) begin
    if (step && first_q)
      overflow <= rest_q >= denominator;
  end

  // RESULTS
  assign quotient       = work_q[STEPS-1:ROUND];
  assign round_bit      = (ROUND != 0) ? work_q[0] : 1'b0;
  assign remainder_zero = rest_q == '0;

endmodule
