// Restoring square root, one root bit per cycle.
module cqi_sqrt #(
  parameter int ROOT_W = 16
) (
  input  logic                  clk,
  input  logic                  load,
  input  logic                  step,
  input  logic [2*ROOT_W-1:0]   radicand,   // held from the cycle after load
  output logic [ROOT_W-1:0]     root,       // floor of the root, newest bit in bit 0
  output logic [ROOT_W:0]       remainder   // radicand minus root squared
);

  localparam int INDEX_W = $clog2(ROOT_W);

  logic [INDEX_W-1:0] pair_q;
  logic [1:0]         pair;
  logic [ROOT_W+2:0]  shifted;
  logic [ROOT_W+3:0]  trial;
  logic               fits;

  // STEP LOGIC
  assign pair    = radicand[2*pair_q +: 2];
  assign shifted = {remainder, pair};
  assign trial   = {1'b0, shifted} - {2'b00, root, 2'b01};
  assign fits    = ~trial[ROOT_W+3];

  // STATE
  always_ff @(posedge clk) begin
    if (load) begin
      pair_q    <= INDEX_W'(ROOT_W - 1);
      root      <= '0;
      remainder <= '0;
    end else if (step) begin
      pair_q    <= pair_q - 1'b1;
      root      <= {root[ROOT_W-2:0], fits};
      remainder <= fits ? trial[ROOT_W:0] : shifted[ROOT_W:0];
    end
  end

endmodule
