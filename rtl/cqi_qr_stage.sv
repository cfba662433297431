// Occupancy and cycle count of one QR macro-pipeline stage.
module cqi_qr_stage #(
  parameter int LENGTH = 17,   // cycles from take until the results are valid
  parameter int COUNT_W = 5
) (
  input  logic               clk,
  input  logic               clear,
  input  logic               take,    // load a sample from the stage before
  input  logic               give,    // the stage after takes this sample
  output logic               full,
  output logic               done,
  output logic [COUNT_W-1:0] count
);

  always_ff @(posedge clk) begin
    if (clear) begin
      full  <= 1'b0;
      count <= '0;
    end else if (take) begin
      full  <= 1'b1;
      count <= '0;
    end else begin
      if (give)
        full <= 1'b0;
      if (full && !done)
        count <= count + 1'b1;
    end
  end

  assign done = full && (count == COUNT_W'(LENGTH));

endmodule
