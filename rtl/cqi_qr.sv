// QR unit: channel samples in, noise-whitened R of both layer orderings out.
module cqi_qr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_n_gate,   // rst_n, for gating outputs
  input  logic         scan_en,
  input  logic         rpt_start,
  input  logic         rpt_flush,
  input  logic [8:0]   cfg_nrb,
  input  logic [3:0]   cfg_nhyp,
  input  logic [63:0]  s_chan_tdata,
  input  logic         s_chan_tvalid,
  input  logic         s_chan_tuser,
  input  logic         s_chan_tlast,
  output logic         s_chan_tready,
  output logic         qr_valid,
  input  logic         qr_ready,
  output logic [127:0] qr_word_a,
  output logic [127:0] qr_word_b,
  output logic         qr_last,
  output logic         frame_err,
  output logic         chan_drop
);

  logic clear;
  assign clear = !rst_n || rpt_flush;

  // CLOCK GATE
  logic gclk;
  logic input_active;
  logic gram_busy;
  logic full2, full3, full4, full5, full6, full7;

  cqi_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clear || input_active || gram_busy || full2 || full3 || full4 || full5 || full6 || full7),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // INPUT
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_last;
  logic        beat_pop;

  cqi_qr_input u_input (
    .clk           (clk),
    .gclk          (gclk),
    .rst_n         (rst_n),
    .rst_n_gate    (rst_n_gate),
    .rpt_start     (rpt_start),
    .rpt_flush     (rpt_flush),
    .cfg_nrb       (cfg_nrb),
    .cfg_nhyp      (cfg_nhyp),
    .s_chan_tdata  (s_chan_tdata),
    .s_chan_tvalid (s_chan_tvalid),
    .s_chan_tuser  (s_chan_tuser),
    .s_chan_tlast  (s_chan_tlast),
    .s_chan_tready (s_chan_tready),
    .frame_err     (frame_err),
    .chan_drop     (chan_drop),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .beat_pop      (beat_pop),
    .active        (input_active)
  );

  // GRAM MATRIX
  logic        done1;
  logic        take2;
  logic [25:0] gram_a;
  logic [25:0] gram_d;
  logic [25:0] gram_br_mag;
  logic        gram_br_neg;
  logic [25:0] gram_bi_mag;
  logic        gram_bi_neg;
  logic [15:0] gram_noise;
  logic        gram_last;

  cqi_qr_gram u_gram (
    .clk         (gclk),
    .clear       (clear),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_last   (beat_last),
    .beat_pop    (beat_pop),
    .give        (take2),
    .busy        (gram_busy),
    .done        (done1),
    .gram_a      (gram_a),
    .gram_d      (gram_d),
    .gram_br_mag (gram_br_mag),
    .gram_br_neg (gram_br_neg),
    .gram_bi_mag (gram_bi_mag),
    .gram_bi_neg (gram_bi_neg),
    .noise       (gram_noise),
    .last        (gram_last)
  );

  // STAGE 2, P AND Q
  logic        done2;
  logic        take3;
  logic [4:0]  count2;
  logic        step2;
  logic [15:0] s2_noise_a;
  logic [15:0] s2_noise_d;
  logic [1:0]  s2_shift_a;
  logic [1:0]  s2_shift_b;
  logic [25:0] s2_br_mag;
  logic        s2_br_neg;
  logic [25:0] s2_bi_mag;
  logic        s2_bi_neg;
  logic        s2_last;
  logic [31:0] quotient_p;
  logic [31:0] quotient_q;
  logic        overflow_p;
  logic        overflow_q;
  logic [31:0] scaled_p;
  logic [31:0] scaled_q;
  logic [31:0] cross_a;
  logic [31:0] cross_b;

  assign take2 = done1 && !full2;
  assign step2 = full2 && (count2 < 5'd16);

  cqi_qr_stage #(.LENGTH(16)) u_stage2 (
    .clk   (gclk),
    .clear (clear),
    .take  (take2),
    .give  (take3),
    .full  (full2),
    .done  (done2),
    .count (count2)
  );

  // NOISE FLOORS
  // Each column's N is raised to (energy >> 17) + 1 for that column alone, so
  // P and Q stay below 2^29 and the weaker layer keeps its own SNR.
  logic [9:0]  floor_a;
  logic [9:0]  floor_d;
  logic [15:0] noise_a;
  logic [15:0] noise_d;

  assign floor_a = 10'(gram_a[25:17]) + 10'd1;
  assign floor_d = 10'(gram_d[25:17]) + 10'd1;
  assign noise_a = (gram_noise > 16'(floor_a)) ? gram_noise : 16'(floor_a);
  assign noise_d = (gram_noise > 16'(floor_d)) ? gram_noise : 16'(floor_d);

  // CROSS SHIFTS
  // A 2^12 / (ND 4^j) fits 32 bits once A < ND 2^(20 + 2j); likewise D over NA
  logic [1:0]  shift_a;
  logic [1:0]  shift_b;
  logic [37:0] cross_numerator_a;
  logic [37:0] cross_numerator_b;

  assign shift_a = (16'(gram_a[25:20]) < noise_d) ? 2'd0 :
                   (16'(gram_a[25:22]) < noise_d) ? 2'd1 :
                   (16'(gram_a[25:24]) < noise_d) ? 2'd2 : 2'd3;
  assign shift_b = (16'(gram_d[25:20]) < noise_a) ? 2'd0 :
                   (16'(gram_d[25:22]) < noise_a) ? 2'd1 :
                   (16'(gram_d[25:24]) < noise_a) ? 2'd2 : 2'd3;

  assign cross_numerator_a = {gram_a, 12'd0} >> {shift_a, 1'b0};
  assign cross_numerator_b = {gram_d, 12'd0} >> {shift_b, 1'b0};

  always_ff @(posedge gclk) begin
    if (take2) begin
      s2_noise_a <= noise_a;
      s2_noise_d <= noise_d;
      s2_shift_a <= shift_a;
      s2_shift_b <= shift_b;
      s2_br_mag  <= gram_br_mag;
      s2_br_neg  <= gram_br_neg;
      s2_bi_mag  <= gram_bi_mag;
      s2_bi_neg  <= gram_bi_neg;
      s2_last    <= gram_last;
    end
  end

  cqi_divider #(.NUM_W(38), .DEN_W(16), .QUO_W(32), .ROUND(0), .RADIX_BITS(2)) u_divide_p (
    .clk            (gclk),
    .load           (take2),
    .step           (step2),
    .numerator      ({gram_a, 12'd0}),
    .denominator    (s2_noise_a),
    .quotient       (quotient_p),
    .round_bit      (),
    .remainder_zero (),
    .overflow       (overflow_p)
  );

  cqi_divider #(.NUM_W(38), .DEN_W(16), .QUO_W(32), .ROUND(0), .RADIX_BITS(2)) u_divide_q (
    .clk            (gclk),
    .load           (take2),
    .step           (step2),
    .numerator      ({gram_d, 12'd0}),
    .denominator    (s2_noise_d),
    .quotient       (quotient_q),
    .round_bit      (),
    .remainder_zero (),
    .overflow       (overflow_q)
  );

  assign scaled_p = overflow_p ? 32'hFFFF_FFFF : quotient_p;
  assign scaled_q = overflow_q ? 32'hFFFF_FFFF : quotient_q;

  // The cross shifts keep these quotients below 2^32.
  cqi_divider #(.NUM_W(38), .DEN_W(16), .QUO_W(32), .ROUND(0), .RADIX_BITS(2)) u_divide_cross_a (
    .clk            (gclk),
    .load           (take2),
    .step           (step2),
    .numerator      (cross_numerator_a),
    .denominator    (s2_noise_d),
    .quotient       (cross_a),
    .round_bit      (),
    .remainder_zero (),
    .overflow       ()
  );

  cqi_divider #(.NUM_W(38), .DEN_W(16), .QUO_W(32), .ROUND(0), .RADIX_BITS(2)) u_divide_cross_b (
    .clk            (gclk),
    .load           (take2),
    .step           (step2),
    .numerator      (cross_numerator_b),
    .denominator    (s2_noise_a),
    .quotient       (cross_b),
    .round_bit      (),
    .remainder_zero (),
    .overflow       ()
  );

  // STAGE 3, R11 AND R12 DIVISORS
  logic        done3;
  logic        take4;
  logic [4:0]  count3;
  logic        step3;
  logic        product_step3;
  logic [31:0] s3_p;
  logic [31:0] s3_q;
  logic [31:0] s3_cross_a;
  logic [31:0] s3_cross_b;
  logic [15:0] s3_noise_a;
  logic [15:0] s3_noise_d;
  logic [1:0]  s3_shift_a;
  logic [1:0]  s3_shift_b;
  logic [25:0] s3_br_mag;
  logic        s3_br_neg;
  logic [25:0] s3_bi_mag;
  logic        s3_bi_neg;
  logic        s3_last;
  logic [15:0] root_a;
  logic [15:0] root_b;
  logic [16:0] rest_a;
  logic [16:0] rest_b;
  logic [15:0] cross_root_a;
  logic [15:0] cross_root_b;
  logic [16:0] cross_rest_a;
  logic [16:0] cross_rest_b;
  logic [31:0] product_a_q;
  logic [31:0] product_b_q;
  logic        increment_a_q;
  logic        increment_b_q;
  logic        cross_increment_a_q;
  logic        cross_increment_b_q;
  logic [15:0] r11_a;
  logic [15:0] r11_b;
  logic [31:0] divisor_a;
  logic [31:0] divisor_b;

  assign take3         = done2 && !full3;
  assign step3         = full3 && (count3 < 5'd16);
  assign product_step3 = full3 && (count3 != 5'd0) && (count3 <= 5'd16);

  cqi_qr_stage #(.LENGTH(17)) u_stage3 (
    .clk   (gclk),
    .clear (clear),
    .take  (take3),
    .give  (take4),
    .full  (full3),
    .done  (done3),
    .count (count3)
  );

  always_ff @(posedge gclk) begin
    if (take3) begin
      s3_p       <= scaled_p;
      s3_q       <= scaled_q;
      s3_cross_a <= cross_a;
      s3_cross_b <= cross_b;
      s3_noise_a <= s2_noise_a;
      s3_noise_d <= s2_noise_d;
      s3_shift_a <= s2_shift_a;
      s3_shift_b <= s2_shift_b;
      s3_br_mag <= s2_br_mag;
      s3_br_neg <= s2_br_neg;
      s3_bi_mag <= s2_bi_mag;
      s3_bi_neg <= s2_bi_neg;
      s3_last   <= s2_last;
    end
  end

  cqi_sqrt #(.ROOT_W(16)) u_sqrt_r11_a (
    .clk       (gclk),
    .load      (take3),
    .step      (step3),
    .radicand  (s3_p),
    .root      (root_a),
    .remainder (rest_a)
  );

  cqi_sqrt #(.ROOT_W(16)) u_sqrt_r11_b (
    .clk       (gclk),
    .load      (take3),
    .step      (step3),
    .radicand  (s3_q),
    .root      (root_b),
    .remainder (rest_b)
  );

  cqi_sqrt #(.ROOT_W(16)) u_sqrt_cross_a (
    .clk       (gclk),
    .load      (take3),
    .step      (step3),
    .radicand  (s3_cross_a),
    .root      (cross_root_a),
    .remainder (cross_rest_a)
  );

  cqi_sqrt #(.ROOT_W(16)) u_sqrt_cross_b (
    .clk       (gclk),
    .load      (take3),
    .step      (step3),
    .radicand  (s3_cross_b),
    .root      (cross_root_b),
    .remainder (cross_rest_b)
  );

  // ND * root(UA) and NA * root(UB) follow the roots one bit behind, most
  // significant bit first.
  always_ff @(posedge gclk) begin
    if (take3) begin
      product_a_q <= '0;
      product_b_q <= '0;
    end else if (product_step3) begin
      product_a_q <= {product_a_q[30:0], 1'b0} + (cross_root_a[0] ? 32'(s3_noise_d) : 32'd0);
      product_b_q <= {product_b_q[30:0], 1'b0} + (cross_root_b[0] ? 32'(s3_noise_a) : 32'd0);
    end
  end

  // The rounded root of 65536 saturates back to the floor root 65535.
  always_ff @(posedge gclk) begin
    if (full3 && (count3 == 5'd16)) begin
      increment_a_q       <= (rest_a > {1'b0, root_a}) && (root_a != 16'hFFFF);
      increment_b_q       <= (rest_b > {1'b0, root_b}) && (root_b != 16'hFFFF);
      cross_increment_a_q <= (cross_rest_a > {1'b0, cross_root_a}) && (cross_root_a != 16'hFFFF);
      cross_increment_b_q <= (cross_rest_b > {1'b0, cross_root_b}) && (cross_root_b != 16'hFFFF);
    end
  end

  assign r11_a     = root_a + 16'(increment_a_q);
  assign r11_b     = root_b + 16'(increment_b_q);
  assign divisor_a = (product_a_q + (cross_increment_a_q ? 32'(s3_noise_d) : 32'd0)) << s3_shift_a;
  assign divisor_b = (product_b_q + (cross_increment_b_q ? 32'(s3_noise_a) : 32'd0)) << s3_shift_b;

  // STAGE 4, R12 AND INV(R11)
  logic        done4;
  logic        take5;
  logic [4:0]  count4;
  logic        step4;
  logic        capture4;
  logic        inverse_step4;
  logic [15:0] s4_r11_a;
  logic [15:0] s4_r11_b;
  logic [31:0] s4_divisor_a;
  logic [31:0] s4_divisor_b;
  logic [31:0] s4_p;
  logic [31:0] s4_q;
  logic        s4_br_neg;
  logic        s4_bi_neg;
  logic        s4_last;

  assign take4         = done3 && !full4;
  assign step4         = full4 && (count4 < 5'd16);
  assign capture4      = full4 && (count4 == 5'd16);
  assign inverse_step4 = full4 && (count4 < 5'd17);

  cqi_qr_stage #(.LENGTH(17)) u_stage4 (
    .clk   (gclk),
    .clear (clear),
    .take  (take4),
    .give  (take5),
    .full  (full4),
    .done  (done4),
    .count (count4)
  );

  always_ff @(posedge gclk) begin
    if (take4) begin
      s4_r11_a     <= r11_a;
      s4_r11_b     <= r11_b;
      s4_divisor_a <= divisor_a;
      s4_divisor_b <= divisor_b;
      s4_p         <= s3_p;
      s4_q         <= s3_q;
      s4_br_neg    <= s3_br_neg;
      s4_bi_neg    <= s3_bi_neg;
      s4_last      <= s3_last;
    end
  end

  // r12 in the order A I, A Q, B I, B Q, where ordering B divides -Bi
  logic [37:0] r12_numerator [4];
  logic [31:0] r12_divisor [4];
  logic        r12_negative [4];
  logic        r12_zero [4];
  logic [15:0] r12_value [4];
  logic [15:0] r12_magnitude [4];

  assign r12_numerator[0] = {s3_br_mag, 12'd0};
  assign r12_numerator[1] = {s3_bi_mag, 12'd0};
  assign r12_numerator[2] = {s3_br_mag, 12'd0};
  assign r12_numerator[3] = {s3_bi_mag, 12'd0};
  assign r12_divisor[0]   = s4_divisor_a;
  assign r12_divisor[1]   = s4_divisor_a;
  assign r12_divisor[2]   = s4_divisor_b;
  assign r12_divisor[3]   = s4_divisor_b;
  assign r12_negative[0]  = s4_br_neg;
  assign r12_negative[1]  = s4_bi_neg;
  assign r12_negative[2]  = s4_br_neg;
  assign r12_negative[3]  = !s4_bi_neg;
  assign r12_zero[0]      = s4_r11_a == 16'd0;
  assign r12_zero[1]      = s4_r11_a == 16'd0;
  assign r12_zero[2]      = s4_r11_b == 16'd0;
  assign r12_zero[3]      = s4_r11_b == 16'd0;

  for (genvar k = 0; k < 4; k++) begin : g_r12
    logic [14:0] quotient;
    logic        round_bit;
    logic        remainder_zero;
    logic        overflow;

    cqi_divider #(.NUM_W(38), .DEN_W(32), .QUO_W(15), .ROUND(1), .RADIX_BITS(1)) u_divide (
      .clk            (gclk),
      .load           (take4),
      .step           (step4),
      .numerator      (r12_numerator[k]),
      .denominator    (r12_divisor[k]),
      .quotient       (quotient),
      .round_bit      (round_bit),
      .remainder_zero (remainder_zero),
      .overflow       (overflow)
    );

    cqi_qr_round #(.QUO_W(15)) u_round (
      .clk            (gclk),
      .capture        (capture4),
      .quotient       (quotient),
      .round_bit      (round_bit),
      .remainder_zero (remainder_zero),
      .overflow       (overflow),
      .zero_divisor   (r12_zero[k]),
      .negative       (r12_negative[k]),
      .value          (r12_value[k]),
      .magnitude      (r12_magnitude[k])
    );
  end

  logic [15:0] inverse_r11 [2];
  logic [15:0] r11_pair [2];

  assign r11_pair[0] = s4_r11_a;
  assign r11_pair[1] = s4_r11_b;

  for (genvar k = 0; k < 2; k++) begin : g_inverse_r11
    logic [15:0] quotient;
    logic        round_bit;
    logic        overflow;
    logic [16:0] rounded;

    cqi_divider #(.NUM_W(21), .DEN_W(16), .QUO_W(16), .ROUND(1), .RADIX_BITS(1)) u_divide (
      .clk            (gclk),
      .load           (take4),
      .step           (inverse_step4),
      .numerator      (21'h10_0000),
      .denominator    (r11_pair[k]),
      .quotient       (quotient),
      .round_bit      (round_bit),
      .remainder_zero (),
      .overflow       (overflow)
    );

    assign rounded        = {1'b0, quotient} + 17'(round_bit);
    assign inverse_r11[k] = (overflow || rounded[16]) ? 16'hFFFF : rounded[15:0];
  end

  // STAGE 5, R12 ENERGY AND G
  logic        done5;
  logic        take6;
  logic [4:0]  count5;
  logic        step5;
  logic        capture5;
  logic [15:0] s5_r11_a;
  logic [15:0] s5_r11_b;
  logic [15:0] s5_r12 [4];
  logic [15:0] s5_inverse_r11 [2];
  logic [31:0] s5_rest_a;       // Q, then Q - |r12A|^2 clamped at 0
  logic [31:0] s5_rest_b;       // P, then P - |r12B|^2 clamped at 0
  logic        s5_last;
  logic [31:0] square [4];
  logic [32:0] energy_a;
  logic [32:0] energy_b;
  logic [15:0] g_value [2];

  assign take5    = done4 && !full5;
  assign step5    = full5 && (count5 < 5'd16);
  assign capture5 = full5 && (count5 == 5'd16);

  cqi_qr_stage #(.LENGTH(17)) u_stage5 (
    .clk   (gclk),
    .clear (clear),
    .take  (take5),
    .give  (take6),
    .full  (full5),
    .done  (done5),
    .count (count5)
  );

  always_ff @(posedge gclk) begin
    if (take5) begin
      s5_r11_a          <= s4_r11_a;
      s5_r11_b          <= s4_r11_b;
      s5_r12[0]         <= r12_value[0];
      s5_r12[1]         <= r12_value[1];
      s5_r12[2]         <= r12_value[2];
      s5_r12[3]         <= r12_value[3];
      s5_inverse_r11[0] <= inverse_r11[0];
      s5_inverse_r11[1] <= inverse_r11[1];
      s5_last           <= s4_last;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_square
    cqi_serial_multiplier #(.A_W(16), .B_W(16)) u_square (
      .clk          (gclk),
      .load         (take5),
      .step         (step5),
      .multiplicand (r12_magnitude[k]),
      .multiplier   (r12_magnitude[k]),
      .product      (square[k])
    );
  end

  assign energy_a = {1'b0, s5_rest_a} - 33'(square[0]) - 33'(square[1]);
  assign energy_b = {1'b0, s5_rest_b} - 33'(square[2]) - 33'(square[3]);

  always_ff @(posedge gclk) begin
    if (take5) begin
      s5_rest_a <= s4_q;
      s5_rest_b <= s4_p;
    end else if (capture5) begin
      s5_rest_a <= energy_a[32] ? 32'd0 : energy_a[31:0];
      s5_rest_b <= energy_b[32] ? 32'd0 : energy_b[31:0];
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_g
    logic [14:0] quotient;
    logic        round_bit;
    logic        remainder_zero;
    logic        overflow;

    cqi_divider #(.NUM_W(30), .DEN_W(16), .QUO_W(15), .ROUND(1), .RADIX_BITS(1)) u_divide (
      .clk            (gclk),
      .load           (take5),
      .step           (step5),
      .numerator      ({r12_magnitude[k], 14'd0}),
      .denominator    (s5_r11_b),
      .quotient       (quotient),
      .round_bit      (round_bit),
      .remainder_zero (remainder_zero),
      .overflow       (overflow)
    );

    cqi_qr_round #(.QUO_W(15)) u_round (
      .clk            (gclk),
      .capture        (capture5),
      .quotient       (quotient),
      .round_bit      (round_bit),
      .remainder_zero (remainder_zero),
      .overflow       (overflow),
      .zero_divisor   (s5_r11_b == 16'd0),
      .negative       (s5_r12[k][15]),
      .value          (g_value[k]),
      .magnitude      ()
    );
  end

  // STAGE 6, R22
  logic        done6;
  logic        take7;
  logic [4:0]  count6;
  logic        step6;
  logic [15:0] s6_r11_a;
  logic [15:0] s6_r11_b;
  logic [15:0] s6_r12 [4];
  logic [15:0] s6_inverse_r11 [2];
  logic [15:0] s6_g [2];
  logic [31:0] s6_rest_a;
  logic [31:0] s6_rest_b;
  logic        s6_last;
  logic [15:0] root22_a;
  logic [15:0] root22_b;
  logic [16:0] rest22_a;
  logic [16:0] rest22_b;
  logic        increment22_a_q;
  logic        increment22_b_q;
  logic [15:0] r22_a;
  logic [15:0] r22_b;

  assign take6 = done5 && !full6;
  assign step6 = full6 && (count6 < 5'd16);

  cqi_qr_stage #(.LENGTH(17)) u_stage6 (
    .clk   (gclk),
    .clear (clear),
    .take  (take6),
    .give  (take7),
    .full  (full6),
    .done  (done6),
    .count (count6)
  );

  always_ff @(posedge gclk) begin
    if (take6) begin
      s6_r11_a          <= s5_r11_a;
      s6_r11_b          <= s5_r11_b;
      s6_r12            <= s5_r12;
      s6_inverse_r11    <= s5_inverse_r11;
      s6_g[0]           <= g_value[0];
      s6_g[1]           <= g_value[1];
      s6_rest_a         <= s5_rest_a;
      s6_rest_b         <= s5_rest_b;
      s6_last           <= s5_last;
    end
  end

  cqi_sqrt #(.ROOT_W(16)) u_sqrt_r22_a (
    .clk       (gclk),
    .load      (take6),
    .step      (step6),
    .radicand  (s6_rest_a),
    .root      (root22_a),
    .remainder (rest22_a)
  );

  cqi_sqrt #(.ROOT_W(16)) u_sqrt_r22_b (
    .clk       (gclk),
    .load      (take6),
    .step      (step6),
    .radicand  (s6_rest_b),
    .root      (root22_b),
    .remainder (rest22_b)
  );

  always_ff @(posedge gclk) begin
    if (full6 && (count6 == 5'd16)) begin
      increment22_a_q <= (rest22_a > {1'b0, root22_a}) && (root22_a != 16'hFFFF);
      increment22_b_q <= (rest22_b > {1'b0, root22_b}) && (root22_b != 16'hFFFF);
    end
  end

  assign r22_a = root22_a + 16'(increment22_a_q);
  assign r22_b = root22_b + 16'(increment22_b_q);

  // STAGE 7, INV(R22) AND C
  logic        done7;
  logic [4:0]  count7;
  logic        step7;
  logic        inverse_step7;
  logic        capture7;
  logic        finish7;
  logic [15:0] s7_r11_a;
  logic [15:0] s7_r11_b;
  logic [15:0] s7_r12 [4];
  logic [15:0] s7_inverse_r11 [2];
  logic [15:0] s7_g [2];
  logic [15:0] s7_r22 [2];
  logic [15:0] s7_inverse_r22 [2];
  logic [15:0] s7_c;
  logic        s7_last;
  logic [15:0] inverse_r22 [2];
  logic [15:0] c_value;

  assign take7         = done6 && !full7;
  assign step7         = full7 && (count7 < 5'd16);
  assign inverse_step7 = full7 && (count7 < 5'd17);
  assign capture7      = full7 && (count7 == 5'd16);
  assign finish7       = full7 && (count7 == 5'd17);

  cqi_qr_stage #(.LENGTH(18)) u_stage7 (
    .clk   (gclk),
    .clear (clear),
    .take  (take7),
    .give  (qr_valid && qr_ready),
    .full  (full7),
    .done  (done7),
    .count (count7)
  );

  always_ff @(posedge gclk) begin
    if (take7) begin
      s7_r11_a       <= s6_r11_a;
      s7_r11_b       <= s6_r11_b;
      s7_r12         <= s6_r12;
      s7_inverse_r11 <= s6_inverse_r11;
      s7_g           <= s6_g;
      s7_r22[0]      <= r22_a;
      s7_r22[1]      <= r22_b;
      s7_last        <= s6_last;
    end
    if (finish7) begin
      s7_inverse_r22 <= inverse_r22;
      s7_c           <= c_value;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_inverse_r22
    logic [15:0] quotient;
    logic        round_bit;
    logic        overflow;
    logic [16:0] rounded;

    cqi_divider #(.NUM_W(21), .DEN_W(16), .QUO_W(16), .ROUND(1), .RADIX_BITS(1)) u_divide (
      .clk            (gclk),
      .load           (take7),
      .step           (inverse_step7),
      .numerator      (21'h10_0000),
      .denominator    (s7_r22[k]),
      .quotient       (quotient),
      .round_bit      (round_bit),
      .remainder_zero (),
      .overflow       (overflow)
    );

    assign rounded        = {1'b0, quotient} + 17'(round_bit);
    assign inverse_r22[k] = (overflow || rounded[16]) ? 16'hFFFF : rounded[15:0];
  end

  logic [14:0] c_quotient;
  logic        c_round_bit;
  logic        c_remainder_zero;
  logic        c_overflow;

  cqi_divider #(.NUM_W(30), .DEN_W(16), .QUO_W(15), .ROUND(1), .RADIX_BITS(1)) u_divide_c (
    .clk            (gclk),
    .load           (take7),
    .step           (step7),
    .numerator      ({r22_a, 14'd0}),
    .denominator    (s7_r11_b),
    .quotient       (c_quotient),
    .round_bit      (c_round_bit),
    .remainder_zero (c_remainder_zero),
    .overflow       (c_overflow)
  );

  cqi_qr_round #(.QUO_W(15)) u_round_c (
    .clk            (gclk),
    .capture        (capture7),
    .quotient       (c_quotient),
    .round_bit      (c_round_bit),
    .remainder_zero (c_remainder_zero),
    .overflow       (c_overflow),
    .zero_divisor   (s7_r11_b == 16'd0),
    .negative       (1'b0),
    .value          (c_value),
    .magnitude      ()
  );

  // R WORDS
  assign qr_valid  = done7;
  assign qr_last   = s7_last;
  assign qr_word_a = {s7_g[1], s7_g[0], s7_inverse_r22[0], s7_inverse_r11[0],
                      s7_r22[0], s7_r12[1], s7_r12[0], s7_r11_a};
  assign qr_word_b = {16'd0, s7_c, s7_inverse_r22[1], s7_inverse_r11[1],
                      s7_r22[1], s7_r12[3], s7_r12[2], s7_r11_b};

endmodule
