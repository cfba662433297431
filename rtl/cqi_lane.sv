// Candidate lane that folds 32 layer-2 candidates a draw into 16 LLR indices.
module cqi_lane #(
  parameter int LANE_ID    = 0,
  parameter int SEND_DELAY = 0      // 0 to 31, fewer than the cycles between draws
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   cfg_mod,
  input  logic         rpt_flush,
  input  logic         draw_valid,
  input  logic [2:0]   draw_lane,
  input  logic [335:0] draw_data,
  output logic         llr_valid,
  output logic [143:0] llr_idx,
  output logic         retire
);

  // DRAW FIELDS
  localparam int ORDER_W  = 160;
  localparam int Z1_I     = 0;
  localparam int Z1_Q     = 18;
  localparam int Z2_I     = 36;
  localparam int Z2_Q     = 54;
  localparam int R11      = 72;
  localparam int R12_I    = 88;
  localparam int R12_Q    = 104;
  localparam int R22      = 120;
  localparam int I11      = 136;
  localparam int CENTRE_I = 152;
  localparam int CENTRE_Q = 156;
  localparam int TX_BITS  = 320;

  localparam logic [13:0] METRIC_MAX = 14'd16383;

  // Gated registers change for the last time when the result leaves, 44 + SEND_DELAY cycles after acceptance.
  localparam logic [6:0] ACTIVE_CYCLES = 7'(43 + SEND_DELAY);

  function automatic logic [15:0] draw_word(input logic [335:0] data, input logic order, input int offset);
    draw_word = order ? data[ORDER_W + offset +: 16] : data[offset +: 16];
  endfunction

  function automatic logic [17:0] draw_z(input logic [335:0] data, input logic order, input int offset);
    draw_z = order ? data[ORDER_W + offset +: 18] : data[offset +: 18];
  endfunction

  function automatic logic [3:0] draw_centre(input logic [335:0] data, input logic order, input int offset);
    draw_centre = order ? data[ORDER_W + offset +: 4] : data[offset +: 4];
  endfunction

  // Nearest level whose Gray label differs in bit k, the lower one on a tie.
  // Label bit k runs in blocks of 2^(k+1) levels that start at 2^k.
  function automatic logic [3:0] neighbour(input logic [3:0] level, input logic [1:0] k);
    logic [3:0] half;
    logic [3:0] below;
    logic [3:0] block;
    half  = 4'd1 << k;
    below = level - half;
    block = below & ~(half | (half - 4'd1));
    if (level < half)
      neighbour = half;
    else if ((below & half) == 4'd0)
      neighbour = block + half - 4'd1;
    else
      neighbour = block + half + (half << 1);
  endfunction

  function automatic logic [3:0] ring_level(input logic [3:0] centre, input logic signed [2:0] step, input logic [3:0] top);
    logic signed [5:0] level;
    level = $signed({2'b00, centre}) + 6'(step);
    if (level < 6'sd0)
      ring_level = 4'd0;
    else if (level > $signed({2'b00, top}))
      ring_level = top;
    else
      ring_level = level[3:0];
  endfunction

  function automatic logic signed [11:0] sat12(input logic signed [21:0] value);
    if (value > 22'sd2047)
      sat12 = 12'sd2047;
    else if (value < -22'sd2047)
      sat12 = -12'sd2047;
    else
      sat12 = value[11:0];
  endfunction

  function automatic logic [21:0] unpack_square(input logic [20:0] packed_square);
    unpack_square = {packed_square[20:1], 1'b0, packed_square[0]};
  endfunction

  // Label bits of a level offset b, where the amplitude is 2b + 1 and the level index is b + M/2.
  function automatic logic [3:0] label(input logic [3:0] offset, input logic [3:0] half_levels);
    logic [3:0] level;
    level = offset + half_levels;
    label = level ^ (level >> 1);
  endfunction

  // DRAW CAPTURE AND CLOCK GATE
  logic         clear;
  logic         accept;
  logic [1:0]   mod_q;
  logic [335:0] draw_q;
  logic         start_q;
  logic [6:0]   active_q;
  logic         gate_enable_q;
  logic         gclk;

  assign clear  = !rst_n || rpt_flush;
  assign accept = draw_valid && (draw_lane == 3'(LANE_ID));

  // The modulation is static through a report, so a local copy costs nothing and cuts it off the far path
  always_ff @(posedge clk) begin
    if (!rst_n)
      mod_q <= 2'd0;
    else
      mod_q <= cfg_mod;
  end

  // The draw is taken on the free-running clock because the gate opens one cycle after the enable rises.
  always_ff @(posedge clk) begin
    if (accept)
      draw_q <= draw_data;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      start_q  <= 1'b0;
      active_q <= 7'd0;
    end else begin
      start_q <= accept;
      if (accept)
        active_q <= ACTIVE_CYCLES;
      else if (active_q != 7'd0)
        active_q <= active_q - 7'd1;
    end
  end

  // Enabled through reset and flush so that gated registers see them
  always_ff @(posedge clk) begin
    if (clear)
      gate_enable_q <= 1'b1;
    else
      gate_enable_q <= accept || (active_q != 7'd0);
  end

  cqi_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable_q),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // MODULATION
  logic [2:0] bits_per_dim;
  logic [3:0] half_levels;
  logic [3:0] top_level;

  assign bits_per_dim = {1'b0, mod_q} + 3'd1;
  assign half_levels  = 4'd1 << mod_q;
  assign top_level    = (half_levels << 1) - 4'd1;

  // ENUMERATION
  logic [4:0] count_q;
  logic       running;
  logic [3:0] slot;
  logic       order;
  logic       order_first;
  logic [3:0] centre_i;
  logic [3:0] centre_q;
  logic [3:0] level_i;
  logic [3:0] level_q;
  logic [3:0] ring;
  logic       s0_valid;
  logic       s0_first;
  logic       s0_last;
  logic       s0_order;
  logic [3:0] s0_b2_i;
  logic [3:0] s0_b2_q;

  assign running     = start_q || (count_q != 5'd0);
  assign slot        = count_q[3:0];
  assign order       = count_q[4];
  assign order_first = running && (slot == 4'd0);
  assign centre_i    = draw_centre(draw_q, order, CENTRE_I);
  assign centre_q    = draw_centre(draw_q, order, CENTRE_Q);
  assign ring        = slot - 4'd1 - {bits_per_dim, 1'b0};

  always_ff @(posedge gclk) begin
    if (clear)
      count_q <= 5'd0;
    else if (running)
      count_q <= count_q + 5'd1;
  end

  always_comb begin
    level_i = centre_i;
    level_q = centre_q;
    case (mod_q)
      2'd0: begin
        level_i = {3'd0, slot[0]};
        level_q = {3'd0, slot[1]};
      end
      2'd1: begin
        level_i = {2'd0, slot[1:0]};
        level_q = {2'd0, slot[3:2]};
      end
      default: begin
        if (slot == 4'd0) begin
          level_i = centre_i;
        end else if (slot <= 4'(bits_per_dim)) begin
          level_i = neighbour(centre_i, 2'(slot - 4'd1));
        end else if (slot <= 4'({bits_per_dim, 1'b0})) begin
          level_q = neighbour(centre_q, 2'(slot - 4'd1 - 4'(bits_per_dim)));
        end else begin
          case (ring)
            4'd0: begin
              level_i = ring_level(centre_i, 3'sd1, top_level);
              level_q = ring_level(centre_q, 3'sd1, top_level);
            end
            4'd1: begin
              level_i = ring_level(centre_i, -3'sd1, top_level);
              level_q = ring_level(centre_q, -3'sd1, top_level);
            end
            4'd2: begin
              level_i = ring_level(centre_i, 3'sd1, top_level);
              level_q = ring_level(centre_q, -3'sd1, top_level);
            end
            4'd3: begin
              level_i = ring_level(centre_i, -3'sd1, top_level);
              level_q = ring_level(centre_q, 3'sd1, top_level);
            end
            4'd4: begin
              level_i = ring_level(centre_i, 3'sd2, top_level);
            end
            4'd5: begin
              level_i = ring_level(centre_i, -3'sd2, top_level);
            end
            4'd6: begin
              level_q = ring_level(centre_q, 3'sd2, top_level);
            end
            4'd7: begin
              level_q = ring_level(centre_q, -3'sd2, top_level);
            end
            default: begin
              level_i = ring_level(centre_i, 3'sd2, top_level);
              level_q = ring_level(centre_q, 3'sd2, top_level);
            end
          endcase
        end
      end
    endcase
  end

  always_ff @(posedge gclk) begin
    if (clear) begin
      s0_valid <= 1'b0;
      s0_first <= 1'b0;
      s0_last  <= 1'b0;
    end else begin
      s0_valid <= running;
      s0_first <= order_first;
      s0_last  <= running && (count_q == 5'd31);
    end
  end

  always_ff @(posedge gclk) begin
    s0_order <= order;
    s0_b2_i  <= level_i - half_levels;
    s0_b2_q  <= level_q - half_levels;
  end

  // ORDERING PARAMETERS
  // Each stage reloads its own copy when the first candidate of an ordering enters it, because the next draw
  // can overwrite the capture register while ordering B is still in the pipeline.
  logic signed [15:0] r12_i_q;
  logic signed [15:0] r12_q_q;
  logic signed [17:0] z1_i_q;
  logic signed [17:0] z1_q_q;
  logic        [15:0] i11_q;
  logic signed [15:0] r11_q;
  logic signed [15:0] r22_q;
  logic signed [17:0] z2_i_q;
  logic signed [17:0] z2_q_q;
  logic        [15:0] tx_q;      // transmitted bit at each position
  logic               s1_first;
  logic               s1_order;
  logic               s3_first;
  logic               s3_order;
  logic               s4_first;
  logic               s4_order;
  logic               s8_valid;
  logic               s8_first;

  always_ff @(posedge gclk) begin
    if (order_first) begin
      r12_i_q <= draw_word(draw_q, order, R12_I);
      r12_q_q <= draw_word(draw_q, order, R12_Q);
    end
  end

  always_ff @(posedge gclk) begin
    if (s0_first) begin
      z1_i_q <= draw_z(draw_q, s0_order, Z1_I);
      z1_q_q <= draw_z(draw_q, s0_order, Z1_Q);
    end
  end

  always_ff @(posedge gclk) begin
    if (s1_first)
      i11_q <= draw_word(draw_q, s1_order, I11);
  end

  always_ff @(posedge gclk) begin
    if (s3_first) begin
      r11_q <= draw_word(draw_q, s3_order, R11);
      r22_q <= draw_word(draw_q, s3_order, R22);
    end
  end

  always_ff @(posedge gclk) begin
    if (s4_first) begin
      z2_i_q <= draw_z(draw_q, s4_order, Z2_I);
      z2_q_q <= draw_z(draw_q, s4_order, Z2_Q);
    end
  end

  // Loaded as the minima restart, so the snapshot in the same cycle still sees the previous draw's bits
  always_ff @(posedge gclk) begin
    if (s8_valid && s8_first) begin
      for (int p = 0; p < 16; p++) begin
        if ((p % 4) < int'(bits_per_dim))
          tx_q[p] <= draw_q[TX_BITS + 8 * (p / 8) + int'(bits_per_dim) * ((p / 4) % 2) + (p % 4)];
        else
          tx_q[p] <= 1'b0;
      end
    end
  end

  // STAGE 1: LAYER-2 PRODUCTS
  logic signed [4:0]  a2_i;
  logic signed [4:0]  a2_q;
  logic               s1_valid;
  logic               s1_last;
  logic        [3:0]  s1_b2_i;
  logic        [3:0]  s1_b2_q;
  logic signed [20:0] s1_ii;
  logic signed [20:0] s1_qq;
  logic signed [20:0] s1_iq;
  logic signed [20:0] s1_qi;

  assign a2_i = {s0_b2_i, 1'b1};
  assign a2_q = {s0_b2_q, 1'b1};

  always_ff @(posedge gclk) begin
    if (clear) begin
      s1_valid <= 1'b0;
      s1_first <= 1'b0;
      s1_last  <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
      s1_first <= s0_first;
      s1_last  <= s0_last;
    end
  end

  always_ff @(posedge gclk) begin
    s1_order <= s0_order;
    s1_b2_i  <= s0_b2_i;
    s1_b2_q  <= s0_b2_q;
    s1_ii    <= r12_i_q * a2_i;
    s1_qq    <= r12_q_q * a2_q;
    s1_iq    <= r12_i_q * a2_q;
    s1_qi    <= r12_q_q * a2_i;
  end

  // STAGE 2: LAYER-1 TARGET
  logic               s2_valid;
  logic               s2_first;
  logic               s2_last;
  logic               s2_order;
  logic        [3:0]  s2_b2_i;
  logic        [3:0]  s2_b2_q;
  logic signed [21:0] s2_t_i;
  logic signed [21:0] s2_t_q;

  always_ff @(posedge gclk) begin
    if (clear) begin
      s2_valid <= 1'b0;
      s2_first <= 1'b0;
      s2_last  <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_first <= s1_first;
      s2_last  <= s1_last;
    end
  end

  always_ff @(posedge gclk) begin
    s2_order <= s1_order;
    s2_b2_i  <= s1_b2_i;
    s2_b2_q  <= s1_b2_q;
    s2_t_i   <= 22'(z1_i_q) - 22'(s1_ii) + 22'(s1_qq);
    s2_t_q   <= 22'(z1_q_q) - 22'(s1_iq) - 22'(s1_qi);
  end

  // STAGE 3: SLICER PRODUCTS
  // The product with i11' is split at bit 8, and t is taken as 18 bits, with the saturated
  // slice worked out aside: 131071 i11' slices to i11' - 1 and -131072 i11' to -i11'.
  logic signed [17:0] t18_i;
  logic signed [17:0] t18_q;
  logic signed [8:0]  i11_high;
  logic signed [8:0]  i11_low;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [25:0] low_i;     // bits below 8 never carry into floor(u / 2^17)
  logic signed [25:0] low_q;
  // verilator lint_on UNUSEDSIGNAL
  logic        [3:0]  slice_high;
  logic        [3:0]  slice_low;
  logic               s3_valid;
  logic               s3_last;
  logic        [3:0]  s3_b2_i;
  logic        [3:0]  s3_b2_q;
  logic signed [21:0] s3_t_i;
  logic signed [21:0] s3_t_q;
  logic signed [25:0] s3_high_i;
  logic signed [25:0] s3_high_q;
  logic signed [17:0] s3_low_i;
  logic signed [17:0] s3_low_q;
  logic               s3_over_i;
  logic               s3_over_q;
  logic        [3:0]  s3_sat_i;
  logic        [3:0]  s3_sat_q;

  assign t18_i      = s2_t_i[17:0];
  assign t18_q      = s2_t_q[17:0];
  assign i11_high   = {1'b0, i11_q[15:8]};
  assign i11_low    = {1'b0, i11_q[7:0]};
  assign low_i      = t18_i * i11_low;
  assign low_q      = t18_q * i11_low;
  assign slice_high = (i11_q >= 16'(half_levels)) ? half_levels - 4'd1 : ((i11_q == 16'd0) ? 4'd0 : i11_q[3:0] - 4'd1);
  assign slice_low  = (i11_q >= 16'(half_levels)) ? -half_levels : -i11_q[3:0];

  always_ff @(posedge gclk) begin
    if (clear) begin
      s3_valid <= 1'b0;
      s3_first <= 1'b0;
      s3_last  <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_first <= s2_first;
      s3_last  <= s2_last;
    end
  end

  always_ff @(posedge gclk) begin
    s3_order  <= s2_order;
    s3_b2_i   <= s2_b2_i;
    s3_b2_q   <= s2_b2_q;
    s3_t_i    <= s2_t_i;
    s3_t_q    <= s2_t_q;
    s3_high_i <= t18_i * i11_high;
    s3_high_q <= t18_q * i11_high;
    s3_low_i  <= low_i[25:8];
    s3_low_q  <= low_q[25:8];
    s3_over_i <= (s2_t_i > 22'sd131071) || (s2_t_i < -22'sd131072);
    s3_over_q <= (s2_t_q > 22'sd131071) || (s2_t_q < -22'sd131072);
    s3_sat_i  <= s2_t_i[21] ? slice_low : slice_high;
    s3_sat_q  <= s2_t_q[21] ? slice_low : slice_high;
  end

  // STAGE 4: LAYER-1 SLICE
  // floor(u / 2^17) needs only the high product plus the low product's bits above 8.
  // verilator lint_off UNUSEDSIGNAL
  logic signed [25:0] u_i;
  logic signed [25:0] u_q;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [16:0] floor_i;
  logic signed [16:0] floor_q;
  logic signed [16:0] slice_min;
  logic signed [16:0] slice_max;
  logic        [3:0]  b1_i;
  logic        [3:0]  b1_q;
  logic               s4_valid;
  logic               s4_last;
  logic        [3:0]  s4_b1_i;
  logic        [3:0]  s4_b1_q;
  logic        [3:0]  s4_b2_i;
  logic        [3:0]  s4_b2_q;
  logic signed [21:0] s4_t_i;
  logic signed [21:0] s4_t_q;

  assign u_i       = s3_high_i + 26'(s3_low_i);
  assign u_q       = s3_high_q + 26'(s3_low_q);
  assign floor_i   = u_i[25:9];
  assign floor_q   = u_q[25:9];
  assign slice_min = -$signed({13'd0, half_levels});
  assign slice_max = $signed({13'd0, half_levels}) - 17'sd1;

  always_comb begin
    if (s3_over_i)
      b1_i = s3_sat_i;
    else if (floor_i < slice_min)
      b1_i = slice_min[3:0];
    else if (floor_i > slice_max)
      b1_i = slice_max[3:0];
    else
      b1_i = floor_i[3:0];

    if (s3_over_q)
      b1_q = s3_sat_q;
    else if (floor_q < slice_min)
      b1_q = slice_min[3:0];
    else if (floor_q > slice_max)
      b1_q = slice_max[3:0];
    else
      b1_q = floor_q[3:0];
  end

  always_ff @(posedge gclk) begin
    if (clear) begin
      s4_valid <= 1'b0;
      s4_first <= 1'b0;
      s4_last  <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_first <= s3_first;
      s4_last  <= s3_last;
    end
  end

  always_ff @(posedge gclk) begin
    s4_order <= s3_order;
    s4_b1_i  <= b1_i;
    s4_b1_q  <= b1_q;
    s4_b2_i  <= s3_b2_i;
    s4_b2_q  <= s3_b2_q;
    s4_t_i   <= s3_t_i;
    s4_t_q   <= s3_t_q;
  end

  // STAGE 5: RESIDUAL PRODUCTS
  logic signed [4:0]  a1_i;
  logic signed [4:0]  a1_q;
  logic signed [4:0]  a2_late_i;
  logic signed [4:0]  a2_late_q;
  logic               s5_valid;
  logic               s5_first;
  logic               s5_last;
  logic               s5_order;
  logic        [3:0]  s5_b1_i;
  logic        [3:0]  s5_b1_q;
  logic        [3:0]  s5_b2_i;
  logic        [3:0]  s5_b2_q;
  logic signed [21:0] s5_t_i;
  logic signed [21:0] s5_t_q;
  logic signed [20:0] s5_r11_i;
  logic signed [20:0] s5_r11_q;
  logic signed [20:0] s5_r22_i;
  logic signed [20:0] s5_r22_q;

  assign a1_i      = {s4_b1_i, 1'b1};
  assign a1_q      = {s4_b1_q, 1'b1};
  assign a2_late_i = {s4_b2_i, 1'b1};
  assign a2_late_q = {s4_b2_q, 1'b1};

  always_ff @(posedge gclk) begin
    if (clear) begin
      s5_valid <= 1'b0;
      s5_first <= 1'b0;
      s5_last  <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
      s5_first <= s4_first;
      s5_last  <= s4_last;
    end
  end

  always_ff @(posedge gclk) begin
    s5_order <= s4_order;
    s5_b1_i  <= s4_b1_i;
    s5_b1_q  <= s4_b1_q;
    s5_b2_i  <= s4_b2_i;
    s5_b2_q  <= s4_b2_q;
    s5_t_i   <= s4_t_i;
    s5_t_q   <= s4_t_q;
    s5_r11_i <= r11_q * a1_i;
    s5_r11_q <= r11_q * a1_q;
    s5_r22_i <= r22_q * a2_late_i;
    s5_r22_q <= r22_q * a2_late_q;
  end

  // STAGE 6: RESIDUALS
  logic               s6_valid;
  logic               s6_first;
  logic               s6_last;
  logic               s6_order;
  logic        [3:0]  s6_b1_i;
  logic        [3:0]  s6_b1_q;
  logic        [3:0]  s6_b2_i;
  logic        [3:0]  s6_b2_q;
  logic signed [11:0] s6_e1_i;
  logic signed [11:0] s6_e1_q;
  logic signed [11:0] s6_e2_i;
  logic signed [11:0] s6_e2_q;

  always_ff @(posedge gclk) begin
    if (clear) begin
      s6_valid <= 1'b0;
      s6_first <= 1'b0;
      s6_last  <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
      s6_first <= s5_first;
      s6_last  <= s5_last;
    end
  end

  always_ff @(posedge gclk) begin
    s6_order <= s5_order;
    s6_b1_i  <= s5_b1_i;
    s6_b1_q  <= s5_b1_q;
    s6_b2_i  <= s5_b2_i;
    s6_b2_q  <= s5_b2_q;
    s6_e1_i  <= sat12(s5_t_i - 22'(s5_r11_i));
    s6_e1_q  <= sat12(s5_t_q - 22'(s5_r11_q));
    s6_e2_i  <= sat12(22'(z2_i_q) - 22'(s5_r22_i));
    s6_e2_q  <= sat12(22'(z2_q_q) - 22'(s5_r22_q));
  end

  // STAGE 7: SQUARES
  // verilator lint_off UNUSEDSIGNAL
  logic signed [23:0] square_e1_i;
  logic signed [23:0] square_e1_q;
  logic signed [23:0] square_e2_i;
  logic signed [23:0] square_e2_q;
  // verilator lint_on UNUSEDSIGNAL
  logic               s7_valid;
  logic               s7_first;
  logic               s7_last;
  logic               s7_order;
  logic        [3:0]  s7_b1_i;
  logic        [3:0]  s7_b1_q;
  logic        [3:0]  s7_b2_i;
  logic        [3:0]  s7_b2_q;
  logic        [20:0] s7_e1_i;   // square without bit 1, which is always 0
  logic        [20:0] s7_e1_q;
  logic        [20:0] s7_e2_i;
  logic        [20:0] s7_e2_q;

  assign square_e1_i = s6_e1_i * s6_e1_i;
  assign square_e1_q = s6_e1_q * s6_e1_q;
  assign square_e2_i = s6_e2_i * s6_e2_i;
  assign square_e2_q = s6_e2_q * s6_e2_q;

  always_ff @(posedge gclk) begin
    if (clear) begin
      s7_valid <= 1'b0;
      s7_first <= 1'b0;
      s7_last  <= 1'b0;
    end else begin
      s7_valid <= s6_valid;
      s7_first <= s6_first;
      s7_last  <= s6_last;
    end
  end

  always_ff @(posedge gclk) begin
    s7_order <= s6_order;
    s7_b1_i  <= s6_b1_i;
    s7_b1_q  <= s6_b1_q;
    s7_b2_i  <= s6_b2_i;
    s7_b2_q  <= s6_b2_q;
    s7_e1_i  <= {square_e1_i[21:2], square_e1_i[0]};
    s7_e1_q  <= {square_e1_q[21:2], square_e1_q[0]};
    s7_e2_i  <= {square_e2_i[21:2], square_e2_i[0]};
    s7_e2_q  <= {square_e2_q[21:2], square_e2_q[0]};
  end

  // STAGE 8: METRIC AND LABELS
  // verilator lint_off UNUSEDSIGNAL
  logic [23:0] energy;
  // verilator lint_on UNUSEDSIGNAL
  logic [13:0] metric;
  logic [3:0]  label_b1_i;
  logic [3:0]  label_b1_q;
  logic [3:0]  label_b2_i;
  logic [3:0]  label_b2_q;
  logic        s8_last;
  logic [13:0] s8_metric;
  logic [15:0] s8_label;     // label bit at each position

  assign energy     = 24'(unpack_square(s7_e1_i)) + 24'(unpack_square(s7_e1_q)) + 24'(unpack_square(s7_e2_i)) + 24'(unpack_square(s7_e2_q)) + 24'd128;
  assign metric     = (energy[23:22] != 2'd0) ? METRIC_MAX : energy[21:8];
  assign label_b1_i = label(s7_b1_i, half_levels);
  assign label_b1_q = label(s7_b1_q, half_levels);
  assign label_b2_i = label(s7_b2_i, half_levels);
  assign label_b2_q = label(s7_b2_q, half_levels);

  always_ff @(posedge gclk) begin
    if (clear) begin
      s8_valid <= 1'b0;
      s8_first <= 1'b0;
      s8_last  <= 1'b0;
    end else begin
      s8_valid <= s7_valid;
      s8_first <= s7_first && !s7_order;
      s8_last  <= s7_last;
    end
  end

  // Ordering A puts the sliced symbol on layer 0, ordering B on layer 1
  always_ff @(posedge gclk) begin
    s8_metric <= metric;
    if (s7_order)
      s8_label <= {label_b1_q, label_b1_i, label_b2_q, label_b2_i};
    else
      s8_label <= {label_b2_q, label_b2_i, label_b1_q, label_b1_i};
  end

  assign retire = s8_valid;

  // RUNNING MINIMA
  // Minimum 2p + v holds position p at label bit v. The first candidate of a draw
  // writes every minimum, so no reset or separate restart cycle is needed.
  logic [31:0][13:0] minimum_q;

  for (genvar m = 0; m < 32; m++) begin : g_minimum
    logic hit;
    logic lower;

    assign hit   = (s8_label[m / 2] == 1'(m % 2));
    assign lower = s8_metric < minimum_q[m];

    always_ff @(posedge gclk) begin
      if (s8_valid && s8_first)
        minimum_q[m] <= hit ? s8_metric : METRIC_MAX;
      else if (s8_valid && hit && lower)
        minimum_q[m] <= s8_metric;
    end
  end

  // LLR INDICES
  logic              snap_q;
  logic [15:0][14:0] snapshot_q;   // LLR of the transmitted bit per position
  logic [15:0][8:0]  index;

  always_ff @(posedge gclk) begin
    if (clear)
      snap_q <= 1'b0;
    else
      snap_q <= s8_valid && s8_last;
  end

  // The snapshot holds the LLR itself, and its rounding and clamping to the
  // table index run on the way out, so the fold's minima feed only a subtract.
  for (genvar p = 0; p < 16; p++) begin : g_index
    logic signed [14:0] llr;       // positive when the transmitted bit is right
    // verilator lint_off UNUSEDSIGNAL
    logic signed [15:0] rounded;
    // verilator lint_on UNUSEDSIGNAL
    logic signed [11:0] step;

    assign llr = tx_q[p] ? 15'(minimum_q[2 * p]) - 15'(minimum_q[2 * p + 1]) : 15'(minimum_q[2 * p + 1]) - 15'(minimum_q[2 * p]);

    always_ff @(posedge gclk) begin
      if (snap_q)
        snapshot_q[p] <= llr;
    end

    assign rounded = 16'(signed'(snapshot_q[p])) + 16'sd8;
    assign step    = rounded[15:4];

    always_comb begin
      if ((p % 4) >= int'(bits_per_dim))
        index[p] = 9'd256;
      else if (step < -12'sd256)
        index[p] = 9'd0;
      else if (step > 12'sd255)
        index[p] = 9'd511;
      else
        index[p] = {~step[8], step[7:0]};
    end
  end

  // SEND DELAY
  logic pending_q;
  logic send;

  always_ff @(posedge gclk) begin
    if (clear)
      pending_q <= 1'b0;
    else if (snap_q)
      pending_q <= 1'b1;
    else if (send)
      pending_q <= 1'b0;
  end

  if (SEND_DELAY == 0) begin : g_send_now
    assign send = pending_q;
  end else begin : g_send_wait
    logic [4:0] wait_q;

    always_ff @(posedge gclk) begin
      if (clear)
        wait_q <= 5'd0;
      else if (snap_q)
        wait_q <= 5'(SEND_DELAY);
      else if (pending_q && wait_q != 5'd0)
        wait_q <= wait_q - 5'd1;
    end

    assign send = pending_q && (wait_q == 5'd0);
  end

  // RETURN BUS
  // Zero between results, because the top ORs every lane onto one bus
  always_ff @(posedge gclk) begin
    if (clear) begin
      llr_valid <= 1'b0;
      llr_idx   <= 144'd0;
    end else begin
      llr_valid <= send;
      llr_idx   <= send ? index : 144'd0;
    end
  end

endmodule
