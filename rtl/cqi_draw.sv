// Draw generator: scales each R sample for the modulation and forms its eight draws.
module cqi_draw #(
  parameter int LANES = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rpt_start,
  input  logic         rpt_flush,
  input  logic [8:0]   cfg_nrb,
  input  logic [3:0]   cfg_nhyp,
  input  logic [1:0]   cfg_mod,
  input  logic [31:0]  cfg_seed,
  input  logic         rb_avail,
  output logic         rb_read,
  input  logic         rb_valid,
  input  logic [127:0] rb_word_a,
  input  logic [127:0] rb_word_b,
  input  logic         rpt_room,
  output logic         draw_valid,
  output logic [2:0]   draw_lane,
  output logic [335:0] draw_data,
  output logic         draw_issue,
  input  logic         ntab_we,
  input  logic         ntab_re,
  input  logic [7:0]   ntab_addr,
  input  logic [63:0]  ntab_wdata,
  output logic [63:0]  ntab_rdata
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  // Bank fields after scaling, 16 bits each
  localparam int F_R11_A = 0;
  localparam int F_R12I_A = 1;
  localparam int F_R12Q_A = 2;
  localparam int F_R22_A = 3;
  localparam int F_I11_A = 4;
  localparam int F_I22_A = 5;
  localparam int F_R11_B = 6;
  localparam int F_R12I_B = 7;
  localparam int F_R12Q_B = 8;
  localparam int F_R22_B = 9;
  localparam int F_I11_B = 10;
  localparam int F_I22_B = 11;
  localparam int F_G_I = 12;
  localparam int F_G_Q = 13;
  localparam int F_C = 14;
  localparam int FIELDS = 15;

  logic clear;
  logic restart;

  assign clear   = !rst_n || rpt_flush;
  assign restart = clear || rpt_start;

  // MODULATION CONSTANTS
  // Taken from the configuration at report start, so that no path runs from
  // the configuration ports into the datapath.
  logic [15:0] k_scale;      // UQ0.16
  logic [15:0] k_inverse;    // UQ4.12
  logic [3:0]  level_top;    // M - 1
  logic [4:0]  level_count;  // M
  logic [2:0]  label_shift;  // bits per dimension

  always_ff @(posedge clk) begin
    if (rpt_start) begin
      case (cfg_mod)
        2'd0: begin
          k_scale   <= 16'd46341;
          k_inverse <= 16'd5793;
        end
        2'd1: begin
          k_scale   <= 16'd20724;
          k_inverse <= 16'd12953;
        end
        2'd2: begin
          k_scale   <= 16'd10112;
          k_inverse <= 16'd26545;
        end
        default: begin
          k_scale   <= 16'd5026;
          k_inverse <= 16'd53405;
        end
      endcase
      level_count <= 5'd2 << cfg_mod;
      level_top   <= 4'((5'd2 << cfg_mod) - 5'd1);
      label_shift <= {1'b0, cfg_mod} + 3'd1;
    end
  end

  // REPORT COUNTERS
  logic        active;
  logic [14:0] issue_left;
  logic [11:0] fetch_left;
  logic [11:0] sample_total;
  logic        issue_go;

  assign sample_total = {3'd0, cfg_nrb} * {8'd0, cfg_nhyp};

  always_ff @(posedge clk) begin
    if (clear) begin
      active     <= 1'b0;
      issue_left <= '0;
    end else if (rpt_start) begin
      active     <= 1'b1;
      issue_left <= {sample_total, 3'b000};
    end else if (issue_go) begin
      issue_left <= issue_left - 15'd1;
      if (issue_left == 15'd1) begin
        active <= 1'b0;
      end
    end
  end

  // SAMPLE FETCH
  logic raw_full;
  logic scale_run;
  logic [3:0] scale_index;
  logic scale_last;
  logic scale_start;
  logic fill_bank;
  logic bank_full [2];

  assign scale_last  = scale_index == 4'(FIELDS - 1);
  assign scale_start = raw_full && !scale_run && !bank_full[fill_bank];

  always_ff @(posedge clk) begin
    if (restart) begin
      rb_read    <= 1'b0;
      fetch_left <= sample_total;
      raw_full   <= 1'b0;
    end else begin
      rb_read <= active && rb_avail && fetch_left != '0 && !raw_full && !rb_read && !rb_valid;
      if (rb_valid) begin
        fetch_left <= fetch_left - 12'd1;
      end
      if (rb_valid) begin
        raw_full <= 1'b1;
      end else if (scale_run && scale_last) begin
        raw_full <= 1'b0;
      end
    end
  end

  // Raw fields in scaling order, shifted down one field per step
  logic                    raw_clk;
  logic [16*FIELDS-1:0]    raw;
  logic                    unused_word_b;  // word B bits [127:112] are zero

  assign unused_word_b = ^rb_word_b[127:112];

  cqi_clock_gate u_gate_raw (
    .clk         (clk),
    .enable      (rb_valid || scale_run || clear),
    .test_enable (scan_en),
    .gclk        (raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    if (rb_valid) begin
      raw <= {rb_word_b[111:96], rb_word_a[127:96], rb_word_b[95:0], rb_word_a[95:0]};
    end else begin
      raw <= {16'd0, raw[16*FIELDS-1:16]};
    end
  end

  // R' SCALING
  // The kind of each field is decoded one step ahead and held in registers.
  logic        scale_out;
  logic        scale_out_last;
  logic [3:0]  scale_index_next;
  logic        next_signed;
  logic        next_inverse;
  logic        next_pass;
  logic        scale_signed;
  logic        scale_inverse;
  logic [16:0] scale_factor;

  assign scale_index_next = (scale_run && !scale_last) ? scale_index + 4'd1 : 4'd0;

  always_comb begin
    next_inverse = 1'b0;
    next_pass    = 1'b0;
    next_signed  = 1'b0;
    case (scale_index_next)
      4'(F_R12I_A), 4'(F_R12Q_A), 4'(F_R12I_B), 4'(F_R12Q_B): next_signed = 1'b1;
      4'(F_I11_A), 4'(F_I22_A), 4'(F_I11_B), 4'(F_I22_B):     next_inverse = 1'b1;
      4'(F_G_I), 4'(F_G_Q), 4'(F_C): begin
        next_signed = 1'b1;
        next_pass   = 1'b1;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    scale_signed  <= next_signed;
    scale_inverse <= next_inverse;
    scale_factor  <= next_pass ? 17'h10000 : {1'b0, next_inverse ? k_inverse : k_scale};
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      scale_run      <= 1'b0;
      scale_index    <= '0;
      scale_out      <= 1'b0;
      scale_out_last <= 1'b0;
    end else begin
      if (scale_start) begin
        scale_run <= 1'b1;
      end else if (scale_run && scale_last) begin
        scale_run <= 1'b0;
      end
      scale_index <= scale_index_next;
      scale_out      <= scale_run;
      scale_out_last <= scale_run && scale_last;
    end
  end

  // A pass-through field is multiplied by 2^16, so that it takes the same
  // two-stage path into the bank as the scaled fields.
  logic        scale_clk;
  logic [16:0] scale_operand;
  logic [25:0] scale_low;
  logic [26:0] scale_high;
  logic        scale_min;

  assign scale_operand = {scale_signed && raw[15], raw[15:0]};

  cqi_clock_gate u_gate_scale (
    .clk         (clk),
    .enable      (scale_run || clear),
    .test_enable (scan_en),
    .gclk        (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    scale_low  <= $signed(scale_operand) * $signed({1'b0, scale_factor[7:0]});
    scale_high <= $signed(scale_operand) * $signed({1'b0, scale_factor[16:8]});
    scale_min  <= scale_inverse;
  end

  logic signed [34:0] scale_product;
  logic signed [18:0] scale_rounded;
  logic [15:0]        scale_result;

  assign scale_product = {scale_high, 8'd0} + {{9{scale_low[25]}}, scale_low};
  assign scale_rounded = 19'((scale_product + 35'sd32768) >>> 16);

  always_comb begin
    if (scale_min) begin
      scale_result = (scale_rounded > 19'sd65535) ? 16'hFFFF : scale_rounded[15:0];
    end else if (scale_rounded > 19'sd32767) begin
      scale_result = 16'h7FFF;
    end else if (scale_rounded < -19'sd32768) begin
      scale_result = 16'h8000;
    end else begin
      scale_result = scale_rounded[15:0];
    end
  end

  // R' BANKS
  logic [16*FIELDS-1:0] bank [2];
  logic                 enter_bank;
  logic [2:0]           enter_count;
  logic                 enter;
  logic                 release_go;
  logic                 release_bank;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic bank_clk;

    cqi_clock_gate u_gate (
      .clk         (clk),
      .enable      ((scale_out && fill_bank == b) || clear),
      .test_enable (scan_en),
      .gclk        (bank_clk)
    );

    logic [16*FIELDS-1:0] fields;

    always_ff @(posedge bank_clk) begin
      fields <= {scale_result, fields[16*FIELDS-1:16]};
    end

    assign bank[b] = fields;

    always_ff @(posedge clk) begin
      if (restart) begin
        bank_full[b] <= 1'b0;
      end else if (scale_out_last && fill_bank == b) begin
        bank_full[b] <= 1'b1;
      end else if (release_go && release_bank == b) begin
        bank_full[b] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      fill_bank <= 1'b0;
    end else if (scale_out_last) begin
      fill_bank <= !fill_bank;
    end
  end

  // NOISE TABLE
  logic        noise_ce;
  logic        noise_we;
  logic [7:0]  noise_addr;
  logic [63:0] noise_wdata;
  logic [63:0] noise_rdata;
  logic [7:0]  noise_count;
  logic        noise_arrive;
  logic        noise_ready;
  logic        noise_fetch;

  assign noise_fetch = active && !rpt_start && !noise_ce && !noise_arrive && (!noise_ready || enter);

  always_ff @(posedge clk) begin
    if (clear) begin
      noise_ce     <= 1'b0;
      noise_we     <= 1'b0;
      noise_arrive <= 1'b0;
      noise_ready  <= 1'b0;
      noise_count  <= '0;
    end else begin
      if (active) begin
        noise_ce   <= noise_fetch;
        noise_we   <= 1'b0;
        noise_addr <= noise_count;
      end else begin
        noise_ce   <= ntab_we || ntab_re;
        noise_we   <= ntab_we;
        noise_addr <= ntab_addr;
      end
      noise_arrive <= noise_ce && !noise_we && active && !rpt_start;

      if (rpt_start) begin
        noise_count <= '0;
      end else if (noise_fetch) begin
        noise_count <= noise_count + 8'd1;
      end

      if (rpt_start) begin
        noise_ready <= 1'b0;
      end else if (noise_arrive) begin
        noise_ready <= 1'b1;
      end else if (enter) begin
        noise_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    noise_wdata <= ntab_wdata;
  end

  cqi_sram_256x64 u_noise (
    .clk   (clk),
    .ce    (noise_ce),
    .we    (noise_we),
    .addr  (noise_addr),
    .wdata (noise_wdata),
    .rdata (noise_rdata)
  );

  assign ntab_rdata = noise_rdata;

  logic        noise_clk;
  logic [63:0] noise_next;

  cqi_clock_gate u_gate_noise (
    .clk         (clk),
    .enable      (noise_arrive || clear),
    .test_enable (scan_en),
    .gclk        (noise_clk)
  );

  always_ff @(posedge noise_clk) begin
    noise_next <= noise_rdata;
  end

  // PIPELINE ADVANCE
  // The pipeline moves one draw every four cycles (phase 0 to 3) and stops
  // as a whole, at phase 2, while a finished draw waits for the output.
  logic       run;
  logic       run_clk;
  logic [1:0] phase;
  logic [1:0] part;  // phase - 1, a copy that drives only the datapath selects
  logic       centre_b;  // part[1], a copy for the centre select alone
  logic       hold_valid;
  logic       out_full;
  logic       transfer;

  assign run      = active && !(phase == 2'd2 && hold_valid && out_full);
  assign enter    = run && phase == 2'd0 && bank_full[enter_bank] && noise_ready;
  assign transfer = run && phase == 2'd2 && hold_valid;

  cqi_clock_gate u_gate_run (
    .clk         (clk),
    .enable      (run || restart),
    .test_enable (scan_en),
    .gclk        (run_clk)
  );

  always_ff @(posedge clk) begin
    if (restart) begin
      enter_bank  <= 1'b0;
      enter_count <= '0;
    end else if (enter) begin
      enter_count <= enter_count + 3'd1;
      if (enter_count == 3'd7) begin
        enter_bank <= !enter_bank;
      end
    end
  end

  // SYMBOLS
  logic [31:0] lfsr;
  logic [31:0] lfsr_next;
  logic [15:0] lfsr_bits;

  always_comb begin
    lfsr_next = lfsr;
    for (int j = 0; j < 16; j++) begin
      lfsr_bits[j] = lfsr_next[0];
      lfsr_next    = (lfsr_next >> 1) ^ (lfsr_next[0] ? 32'h80200003 : 32'h0);
    end
  end

  // Level indices are the inverse Gray code of the labels; amplitude 2i + 1 - M
  logic signed [4:0] amplitude [4];  // layer 0 I, Q, layer 1 I, Q

  for (genvar d = 0; d < 4; d++) begin : g_symbol
    logic [7:0] symbol;
    logic [3:0] label;
    logic [3:0] level;

    assign symbol = lfsr_bits[8*(d/2) +: 8];
    assign label  = ((d % 2 == 1) ? 4'(symbol >> label_shift) : symbol[3:0]) & level_top;
    assign level  = {label[3], ^label[3:2], ^label[3:1], ^label[3:0]};
    assign amplitude[d] = {level, 1'b1} - level_count;
  end

  // Draw records: entry (phase 0 to 3), rotation and centres (4 to 7), output (8 to 11)
  logic        entry_valid;
  logic        entry_tag;
  logic [4:0]  entry_amplitude [4];
  logic        entry_last;
  logic [15:0] entry_bits;
  logic [63:0] entry_noise;
  logic        middle_valid;
  logic        middle_tag;
  logic        middle_last;
  logic [15:0] middle_bits;
  logic        hold_tag;
  logic        hold_last;
  logic [15:0] hold_bits;

  always_ff @(posedge run_clk) begin
    if (restart) begin
      phase        <= '0;
      part         <= 2'd3;
      centre_b     <= 1'b1;
      lfsr         <= (cfg_seed == '0) ? 32'd1 : cfg_seed;
      entry_valid  <= 1'b0;
      middle_valid <= 1'b0;
      hold_valid   <= 1'b0;
    end else begin
      phase    <= phase + 2'd1;
      part     <= phase;
      centre_b <= phase[1];
      if (phase == 2'd0) begin
        entry_valid  <= enter;
        middle_valid <= entry_valid;
        hold_valid   <= middle_valid;
        if (enter) begin
          lfsr <= lfsr_next;
        end
      end
    end
  end

  always_ff @(posedge run_clk) begin
    if (phase == 2'd0) begin
      entry_tag   <= enter_bank;
      entry_last  <= enter_count == 3'd7;
      entry_bits  <= lfsr_bits;
      for (int d = 0; d < 4; d++) begin
        entry_amplitude[d] <= amplitude[d];
      end
      entry_noise <= noise_next;
      middle_tag  <= entry_tag;
      middle_last <= entry_last;
      middle_bits <= entry_bits;
      hold_tag    <= middle_tag;
      hold_last   <= middle_last;
      hold_bits   <= middle_bits;
    end
  end

  assign release_go   = transfer && hold_last;
  assign release_bank = hold_tag;

  // STAGE X: OPERANDS AND SMALL PRODUCTS
  // Parts 0 to 3 are z1 I, z1 Q, z2 I and z2 Q of a draw, one per cycle.
  logic [1:0]            part_x;
  logic signed [15:0]    noise_part [4];

  assign part_x = part;

  for (genvar j = 0; j < 4; j++) begin : g_entry_fields
    assign noise_part[j] = entry_noise[16*j +: 16];
  end

  // The multiplier operands are selected a cycle ahead, for the part and the
  // draw record that the next edge brings, so that the products start at
  // registers. An entered draw's bank is full, so it does not shift meanwhile.
  logic [1:0]            part_ahead;
  logic                  tag_ahead;
  logic signed [4:0]     amplitude_ahead [4];
  logic signed [15:0]    r_a [4];  // r11', r12' I, r12' Q, r22'
  logic signed [15:0]    r_b [4];

  assign part_ahead = phase;
  assign tag_ahead  = (phase == 2'd0) ? enter_bank : entry_tag;

  for (genvar j = 0; j < 4; j++) begin : g_ahead_fields
    assign amplitude_ahead[j] = (phase == 2'd0) ? amplitude[j] : entry_amplitude[j];
    assign r_a[j]             = bank[tag_ahead][16*(F_R11_A + j) +: 16];
    assign r_b[j]             = bank[tag_ahead][16*(F_R11_B + j) +: 16];
  end

  logic signed [4:0]  a1_i;
  logic signed [4:0]  a1_q;
  logic signed [4:0]  a2_i;
  logic signed [4:0]  a2_q;

  assign a1_i = amplitude_ahead[0];
  assign a1_q = amplitude_ahead[1];
  assign a2_i = amplitude_ahead[2];
  assign a2_q = amplitude_ahead[3];

  // Ordering A takes x = (a1, a2), ordering B x' = (a2, a1)
  logic signed [15:0] direct_r_a_next;
  logic signed [15:0] direct_r_b_next;
  logic signed [4:0]  direct_a_a_next;
  logic signed [4:0]  direct_a_b_next;
  logic signed [4:0]  cross_i_a_next;
  logic signed [4:0]  cross_i_b_next;
  logic signed [4:0]  cross_q_a_next;
  logic signed [4:0]  cross_q_b_next;

  assign direct_r_a_next = part_ahead[1] ? r_a[F_R22_A - F_R11_A] : r_a[0];
  assign direct_r_b_next = part_ahead[1] ? r_b[F_R22_B - F_R11_B] : r_b[0];

  always_comb begin
    case (part_ahead)
      2'd0: begin
        direct_a_a_next = a1_i;
        direct_a_b_next = a2_i;
        cross_i_a_next  = a2_i;
        cross_i_b_next  = a1_i;
        cross_q_a_next  = -a2_q;
        cross_q_b_next  = -a1_q;
      end
      2'd1: begin
        direct_a_a_next = a1_q;
        direct_a_b_next = a2_q;
        cross_i_a_next  = a2_q;
        cross_i_b_next  = a1_q;
        cross_q_a_next  = a2_i;
        cross_q_b_next  = a1_i;
      end
      2'd2: begin
        direct_a_a_next = a2_i;
        direct_a_b_next = a1_i;
        cross_i_a_next  = '0;
        cross_i_b_next  = '0;
        cross_q_a_next  = '0;
        cross_q_b_next  = '0;
      end
      default: begin
        direct_a_a_next = a2_q;
        direct_a_b_next = a1_q;
        cross_i_a_next  = '0;
        cross_i_b_next  = '0;
        cross_q_a_next  = '0;
        cross_q_b_next  = '0;
      end
    endcase
  end

  logic signed [15:0] direct_r_a;
  logic signed [15:0] direct_r_b;
  logic signed [15:0] cross_r_i_a;
  logic signed [15:0] cross_r_q_a;
  logic signed [15:0] cross_r_i_b;
  logic signed [15:0] cross_r_q_b;
  logic signed [4:0]  direct_a_a;
  logic signed [4:0]  direct_a_b;
  logic signed [4:0]  cross_i_a;
  logic signed [4:0]  cross_i_b;
  logic signed [4:0]  cross_q_a;
  logic signed [4:0]  cross_q_b;

  always_ff @(posedge run_clk) begin
    direct_r_a  <= direct_r_a_next;
    direct_r_b  <= direct_r_b_next;
    cross_r_i_a <= r_a[1];
    cross_r_q_a <= r_a[2];
    cross_r_i_b <= r_b[1];
    cross_r_q_b <= r_b[2];
    direct_a_a  <= direct_a_a_next;
    direct_a_b  <= direct_a_b_next;
    cross_i_a   <= cross_i_a_next;
    cross_i_b   <= cross_i_b_next;
    cross_q_a   <= cross_q_a_next;
    cross_q_b   <= cross_q_b_next;
  end

  // Rotation operands
  logic signed [16:0] rotate_gi;
  logic signed [16:0] rotate_gq;
  logic signed [16:0] rotate_c;

  always_comb begin
    case (part_x)
      2'd0: begin
        rotate_gi = 17'(noise_part[0]);
        rotate_gq = 17'(noise_part[1]);
        rotate_c  = 17'(noise_part[2]);
      end
      2'd1: begin
        rotate_gi = 17'(noise_part[1]);
        rotate_gq = -17'(noise_part[0]);
        rotate_c  = 17'(noise_part[3]);
      end
      2'd2: begin
        rotate_gi = -17'(noise_part[2]);
        rotate_gq = 17'(noise_part[3]);
        rotate_c  = 17'(noise_part[0]);
      end
      default: begin
        rotate_gi = -17'(noise_part[3]);
        rotate_gq = -17'(noise_part[2]);
        rotate_c  = 17'(noise_part[1]);
      end
    endcase
  end

  logic signed [20:0] product_a [3];
  logic signed [20:0] product_b [3];
  logic signed [12:0] noise_a;
  logic signed [16:0] operand_gi;
  logic signed [16:0] operand_gq;
  logic signed [16:0] operand_c;
  logic signed [15:0] coefficient [3];  // g I, g Q, c

  always_ff @(posedge run_clk) begin
    product_a[0]   <= direct_r_a * direct_a_a;
    product_a[1]   <= cross_r_i_a * cross_i_a;
    product_a[2]   <= cross_r_q_a * cross_q_a;
    product_b[0]   <= direct_r_b * direct_a_b;
    product_b[1]   <= cross_r_i_b * cross_i_b;
    product_b[2]   <= cross_r_q_b * cross_q_b;
    noise_a        <= 13'((17'(noise_part[part_x]) + 17'sd8) >>> 4);
    operand_gi     <= rotate_gi;
    operand_gq     <= rotate_gq;
    operand_c      <= rotate_c;
    coefficient[0] <= bank[entry_tag][16*F_G_I +: 16];
    coefficient[1] <= bank[entry_tag][16*F_G_Q +: 16];
    coefficient[2] <= bank[entry_tag][16*F_C +: 16];
  end

  // STAGE Y: ORDERING A AND ROTATION PARTIAL PRODUCTS
  // z fits 18 bits for every R that the QR unit gives (specification, Draw generator)
  logic signed [16:0]   operand [3];
  logic signed [17:0]   z_a_new;

  assign operand[0]     = operand_gi;
  assign operand[1]     = operand_gq;
  assign operand[2]     = operand_c;

  assign z_a_new = 18'(product_a[0]) + 18'(product_a[1]) + 18'(product_a[2]) + 18'(noise_a);

  // Each 16x17 rotation product is split at bit 8 of the deviate and summed
  // in the next stage.
  logic signed [24:0] rotate_high [3];
  logic signed [24:0] rotate_low [3];
  logic signed [17:0] sum_b_partial;
  logic signed [17:0] z_a [8];  // part p of draw n sits at 7 - p at phase 2

  always_ff @(posedge run_clk) begin
    for (int m = 0; m < 3; m++) begin
      rotate_high[m] <= coefficient[m] * $signed(operand[m][16:8]);
      rotate_low[m]  <= coefficient[m] * $signed({1'b0, operand[m][7:0]});
    end
    sum_b_partial <= 18'(product_b[0]) + 18'(product_b[1]) + 18'(product_b[2]);
    z_a[0]        <= z_a_new;
    for (int i = 1; i < 8; i++) begin
      z_a[i] <= z_a[i-1];
    end
  end

  // STAGE Z: ROTATED NOISE
  logic signed [35:0] rotate_sum;
  logic signed [17:0] rotated;
  logic signed [17:0] sum_b_held;

  always_comb begin
    rotate_sum = '0;
    for (int m = 0; m < 3; m++) begin
      rotate_sum = rotate_sum + (36'(rotate_high[m]) <<< 8) + 36'(rotate_low[m]);
    end
  end

  always_ff @(posedge run_clk) begin
    rotated    <= 18'((rotate_sum + 36'sd131072) >>> 18);
    sum_b_held <= sum_b_partial;
  end

  // STAGE Q: ORDERING B
  logic signed [17:0] z_b_new;
  logic signed [17:0] z_b [6];  // part p of draw n sits at 5 - p at phase 2

  assign z_b_new = sum_b_held + rotated;

  always_ff @(posedge run_clk) begin
    z_b[0] <= z_b_new;
    for (int i = 1; i < 6; i++) begin
      z_b[i] <= z_b[i-1];
    end
  end

  // STAGE C: LAYER-2 CENTRES
  // Items 0 to 3 are z2 I and Q of ordering A, then of ordering B. The scale is
  // selected a cycle ahead, as the operands of stage X are.
  logic                  middle_tag_ahead;
  logic signed [17:0]    centre_z;
  logic [15:0]           centre_scale;
  logic signed [26:0]    centre_high;
  logic signed [26:0]    centre_low;

  assign middle_tag_ahead = (phase == 2'd0) ? entry_tag : middle_tag;
  assign centre_z         = centre_b ? z_b[0] : z_a[0];

  always_ff @(posedge run_clk) begin
    if (phase[1]) begin
      centre_scale <= bank[middle_tag_ahead][16*F_I22_B +: 16];
    end else begin
      centre_scale <= bank[middle_tag_ahead][16*F_I22_A +: 16];
    end
  end

  always_ff @(posedge run_clk) begin
    centre_high <= centre_z * $signed({1'b0, centre_scale[15:8]});
    centre_low  <= centre_z * $signed({1'b0, centre_scale[7:0]});
  end

  logic signed [34:0] centre_u;
  logic signed [17:0] centre_floor;
  logic signed [17:0] centre_offset;
  logic [3:0]         centre_new;
  logic [3:0]         centre [4];  // item q of draw n sits at 3 - q at phase 2

  assign centre_u      = (35'(centre_high) <<< 8) + 35'(centre_low);
  assign centre_floor  = 18'(centre_u >>> 17);
  assign centre_offset = centre_floor + 18'(level_count >> 1);

  always_comb begin
    if (centre_offset < 18'sd0) begin
      centre_new = 4'd0;
    end else if (centre_offset > $signed({14'd0, level_top})) begin
      centre_new = level_top;
    end else begin
      centre_new = centre_offset[3:0];
    end
  end

  always_ff @(posedge run_clk) begin
    centre[0] <= centre_new;
    for (int i = 1; i < 4; i++) begin
      centre[i] <= centre[i-1];
    end
  end

  // OUTPUT REGISTER
  logic out_clk;

  cqi_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    draw_data <= {hold_bits,
                  centre[0], centre[1], bank[hold_tag][16*F_R11_B +: 16*5], z_b[2], z_b[3], z_b[4], z_b[5],
                  centre[2], centre[3], bank[hold_tag][16*F_R11_A +: 16*5], z_a[4], z_a[5], z_a[6], z_a[7]};
  end

  // ISSUE
  // A draw is issued one cycle after it is seen ready with room, so that
  // draw_valid and draw_lane leave registers.
  logic [LANE_BITS-1:0] lane_next;
  logic [4:0]           lane_wait [LANES];
  logic [1:0]           gap_wait;

  logic next_lane_free;

  // Only the lanes that exist are looked at, so no read runs past the table.
  always_comb begin
    next_lane_free = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_next == LANE_BITS'(l) && lane_wait[l] == '0) begin
        next_lane_free = 1'b1;
      end
    end
  end

  assign issue_go = active && out_full && rpt_room && gap_wait == '0 && next_lane_free;

  always_ff @(posedge clk) begin
    if (clear) begin
      for (int l = 0; l < LANES; l++) begin
        lane_wait[l] <= '0;
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (issue_go && lane_next == LANE_BITS'(l)) begin
          lane_wait[l] <= 5'd31;
        end else if (lane_wait[l] != '0) begin
          lane_wait[l] <= lane_wait[l] - 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      out_full   <= 1'b0;
      lane_next  <= '0;
      gap_wait   <= '0;
      draw_valid <= 1'b0;
      draw_lane  <= '0;
    end else begin
      if (transfer) begin
        out_full <= 1'b1;
      end else if (issue_go) begin
        out_full <= 1'b0;
      end

      draw_valid <= issue_go;
      if (issue_go) begin
        draw_lane <= 3'(lane_next);
        lane_next <= (lane_next == LANE_BITS'(LANES - 1)) ? '0 : lane_next + 1'b1;
        gap_wait  <= 2'd3;
      end else if (gap_wait != '0) begin
        gap_wait <= gap_wait - 2'd1;
      end
    end
  end

  assign draw_issue = draw_valid;

endmodule
