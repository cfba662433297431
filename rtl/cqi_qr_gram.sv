// Gram matrix of one channel sample, accumulated with two split 13x12 multipliers.
module cqi_qr_gram (
  input  logic        clk,
  input  logic        clear,
  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic        beat_last,
  output logic        beat_pop,
  input  logic        give,
  output logic        busy,
  output logic        done,
  output logic [25:0] gram_a,
  output logic [25:0] gram_d,
  output logic [25:0] gram_br_mag,
  output logic        gram_br_neg,
  output logic [25:0] gram_bi_mag,
  output logic        gram_bi_neg,
  output logic [15:0] noise,
  output logic        last
);

  // ISSUE
  // Each beat takes four cycles: |h0|^2 and |h1|^2 in two halves, then the four cross products.
  logic [4:0] issue_q;          // products issued for this sample, 16 when all are out
  logic       issue;
  logic [1:0] phase;
  logic       finish_q;
  logic       done_q;

  assign issue    = beat_valid && !issue_q[4];
  assign phase    = issue_q[1:0];
  assign beat_pop = issue && (phase == 2'd3);

  logic signed [11:0] h0_i;
  logic signed [11:0] h0_q;
  logic signed [11:0] h1_i;
  logic signed [11:0] h1_q;

  assign h0_i = beat_data[11:0];
  assign h0_q = beat_data[23:12];
  assign h1_i = beat_data[35:24];
  assign h1_q = beat_data[47:36];

  always_ff @(posedge clk) begin
    if (clear || give)
      issue_q <= '0;
    else if (issue)
      issue_q <= issue_q + 1'b1;
  end

  // OPERANDS
  logic               op_valid_q;
  logic               op_init_q;
  logic               op_cross_q;
  logic               op_final_q;
  logic signed [12:0] op_x0_q;
  logic signed [11:0] op_y0_q;
  logic signed [12:0] op_x1_q;
  logic signed [11:0] op_y1_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      op_valid_q <= 1'b0;
      op_final_q <= 1'b0;
    end else begin
      op_valid_q <= issue;
      op_final_q <= issue && (issue_q == 5'd15);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      op_init_q  <= (issue_q[3:2] == 2'd0) && !phase[0];
      op_cross_q <= phase[1];
      case (phase)
        2'd0: begin
          op_x0_q <= 13'(h0_i);
          op_y0_q <= h0_i;
          op_x1_q <= 13'(h1_i);
          op_y1_q <= h1_i;
        end
        2'd1: begin
          op_x0_q <= 13'(h0_q);
          op_y0_q <= h0_q;
          op_x1_q <= 13'(h1_q);
          op_y1_q <= h1_q;
        end
        2'd2: begin
          op_x0_q <= 13'(h0_i);
          op_y0_q <= h1_i;
          op_x1_q <= 13'(h0_i);
          op_y1_q <= h1_q;
        end
        default: begin
          op_x0_q <= 13'(h0_q);
          op_y0_q <= h1_q;
          op_x1_q <= -13'(h0_q);
          op_y1_q <= h1_i;
        end
      endcase
    end
  end

  // Beat 0 carries the noise variance, and N = 0 is taken as 1.
  always_ff @(posedge clk) begin
    if (issue && (issue_q == 5'd0))
      noise <= (beat_data[63:48] == 16'd0) ? 16'd1 : beat_data[63:48];
    if (issue && (issue_q == 5'd15))
      last <= beat_last;
  end

  // PARTIAL PRODUCTS
  // Each product is split on the multiplier's six low bits so that no stage holds a full 13x12 array.
  logic               pp_valid_q;
  logic               pp_init_q;
  logic               pp_cross_q;
  logic               pp_final_q;
  logic signed [19:0] pp_low0_q;
  logic signed [18:0] pp_high0_q;
  logic signed [19:0] pp_low1_q;
  logic signed [18:0] pp_high1_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      pp_valid_q <= 1'b0;
      pp_final_q <= 1'b0;
    end else begin
      pp_valid_q <= op_valid_q;
      pp_final_q <= op_final_q;
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid_q) begin
      pp_init_q  <= op_init_q;
      pp_cross_q <= op_cross_q;
      pp_low0_q  <= 20'(op_x0_q) * $signed({1'b0, op_y0_q[5:0]});
      pp_high0_q <= 19'(op_x0_q) * 19'($signed(op_y0_q[11:6]));
      pp_low1_q  <= 20'(op_x1_q) * $signed({1'b0, op_y1_q[5:0]});
      pp_high1_q <= 19'(op_x1_q) * 19'($signed(op_y1_q[11:6]));
    end
  end

  // ACCUMULATE
  logic signed [27:0] acc_a_q;
  logic signed [27:0] acc_d_q;
  logic signed [27:0] acc_br_q;
  logic signed [27:0] acc_bi_q;
  logic signed [27:0] product0;
  logic signed [27:0] product1;
  logic signed [27:0] base0;
  logic signed [27:0] base1;

  assign product0 = (28'(pp_high0_q) <<< 6) + 28'(pp_low0_q);
  assign product1 = (28'(pp_high1_q) <<< 6) + 28'(pp_low1_q);
  assign base0    = pp_init_q ? 28'sd0 : (pp_cross_q ? acc_br_q : acc_a_q);
  assign base1    = pp_init_q ? 28'sd0 : (pp_cross_q ? acc_bi_q : acc_d_q);

  always_ff @(posedge clk) begin
    if (pp_valid_q) begin
      if (pp_cross_q) begin
        acc_br_q <= base0 + product0;
        acc_bi_q <= base1 + product1;
      end else begin
        acc_a_q <= base0 + product0;
        acc_d_q <= base1 + product1;
      end
    end else if (finish_q) begin
      acc_br_q    <= acc_br_q[27] ? -acc_br_q : acc_br_q;
      acc_bi_q    <= acc_bi_q[27] ? -acc_bi_q : acc_bi_q;
      gram_br_neg <= acc_br_q[27];
      gram_bi_neg <= acc_bi_q[27];
    end
  end

  // COMPLETION
  always_ff @(posedge clk) begin
    if (clear || give) begin
      finish_q <= 1'b0;
      done_q   <= 1'b0;
    end else begin
      finish_q <= pp_valid_q && pp_final_q;
      if (finish_q)
        done_q <= 1'b1;
    end
  end

  assign busy        = (issue_q != '0) || finish_q || done_q;
  assign done        = done_q;
  assign gram_a      = acc_a_q[25:0];
  assign gram_d      = acc_d_q[25:0];
  assign gram_br_mag = acc_br_q[25:0];
  assign gram_bi_mag = acc_bi_q[25:0];

  logic unused;
  assign unused = ^{acc_a_q[27:26], acc_d_q[27:26], acc_br_q[27:26], acc_bi_q[27:26]};

endmodule
