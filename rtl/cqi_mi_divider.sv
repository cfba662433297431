// Bit-serial rounding divider for the subband and wideband MI averages.
module cqi_mi_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] total,    // signed sum of table entries
  input  logic [10:0] weight,   // B times the RB count, C / 32
  output logic        done,
  output logic [15:0] average   // UQ0.16, held until the next start
);

  // The average is floor((128 S + C) / (2 C)) with C = 32 weight, which is
  // floor((4 S + weight) / (2 weight)): a 34-bit numerator over a 12-bit divisor.

  localparam logic [2:0] IDLE     = 3'd0;
  localparam logic [2:0] MIDDLE   = 3'd1;
  localparam logic [2:0] HIGH     = 3'd2;
  localparam logic [2:0] SATURATE = 3'd3;
  localparam logic [2:0] DIVIDE   = 3'd4;

  logic [2:0]  phase;
  logic [3:0]  bit_count;
  logic        negative;
  logic        saturated;
  logic [15:0] numerator_middle;  // numerator bits [17:2]
  logic [1:0]  numerator_low;     // numerator bits [1:0]
  logic        middle_carry;
  logic [15:0] numerator_high;    // numerator bits [33:18]
  logic [11:0] divisor;
  logic [11:0] remainder;
  logic [15:0] quotient;

  logic [16:0] middle_sum;
  logic [17:0] numerator_top;
  logic [12:0] trial;
  logic        trial_fits;
  logic [12:0] trial_difference;
  logic [15:0] quotient_next;

  // NUMERATOR ASSEMBLY
  assign middle_sum    = {1'b0, numerator_middle} + {8'd0, divisor[11:3]};
  assign numerator_top = {numerator_high, numerator_middle[15:14]};

  // RESTORING STEP
  assign trial            = {remainder, quotient[15]};
  assign trial_difference = trial - {1'b0, divisor};
  assign trial_fits       = !trial_difference[12];
  assign quotient_next    = {quotient[14:0], trial_fits};

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase     <= IDLE;
      bit_count <= 4'd0;
      done      <= 1'b0;
    end else begin
      done <= 1'b0;
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= MIDDLE;
          end
        end
        MIDDLE: begin
          phase <= HIGH;
        end
        HIGH: begin
          phase <= SATURATE;
        end
        SATURATE: begin
          phase     <= DIVIDE;
          bit_count <= 4'd15;
        end
        default: begin
          bit_count <= bit_count - 4'd1;
          if (bit_count == 4'd0) begin
            phase <= IDLE;
            done  <= 1'b1;
          end
        end
      endcase
    end
  end

  // DATAPATH
  always_ff @(posedge clk) begin
    case (phase)
      IDLE: begin
        if (start) begin
          negative         <= total[31];
          numerator_middle <= total[15:0];
          numerator_low    <= weight[1:0];
          numerator_high   <= total[31:16];
          divisor          <= {weight, 1'b0};
        end
      end
      MIDDLE: begin
        numerator_middle <= middle_sum[15:0];
        middle_carry     <= middle_sum[16];
      end
      HIGH: begin
        numerator_high <= numerator_high + {15'd0, middle_carry};
      end
      SATURATE: begin
        saturated <= numerator_top >= {6'd0, divisor};
        remainder <= numerator_top[11:0];
        quotient  <= {numerator_middle[13:0], numerator_low};
      end
      default: begin
        remainder <= trial_fits ? trial_difference[11:0] : trial[11:0];
        quotient  <= quotient_next;
        if (bit_count == 4'd0) begin
          average <= negative ? 16'd0 : saturated ? 16'hFFFF : quotient_next;
        end
      end
    endcase
  end

endmodule
