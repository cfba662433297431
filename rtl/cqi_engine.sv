// Top of the CQI engine: units, draw distribution and result return.
module cqi_engine #(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic [63:0]  s_chan_tdata,
  input  logic         s_chan_tvalid,
  output logic         s_chan_tready,
  input  logic         s_chan_tuser,
  input  logic         s_chan_tlast,
  output logic [31:0]  m_rpt_tdata,
  output logic         m_rpt_tvalid,
  input  logic         m_rpt_tready,
  output logic         m_rpt_tlast,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [24:0]  scan_in,       // chains are stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [24:0]  scan_out
);

  // LANE PLACEMENT
  // Lane 0 stands at the root of the west leg, lanes 1 to WEST_LANES go up
  // the west leg and the rest along the south leg, each numbered outward.
  // The west leg also holds the draw generator and the R buffer, so it takes
  // a third of the other lanes. The draw bus has a root register on each leg
  // and one more register per lane position. Results return on one OR bus
  // per leg to the MI unit at the south root; the west leg passes through a
  // root register in the corner, where lane 0 joins it.
  localparam int WEST_LANES  = (LANES - 1) / 3;
  localparam int SOUTH_LANES = LANES - 1 - WEST_LANES;

  function automatic logic [7:0][4:0] forward_table();
    logic [7:0][4:0] stages;
    stages = '0;
    for (int k = 0; k < LANES; k++) begin
      if (k == 0) begin
        stages[k] = 5'd1;
      end else if (k <= WEST_LANES) begin
        stages[k] = 5'(1 + k);
      end else begin
        stages[k] = 5'(1 + k - WEST_LANES);
      end
    end
    return stages;
  endfunction

  function automatic logic [7:0][4:0] return_table();
    logic [7:0][4:0] stages;
    stages = '0;
    for (int k = 0; k < LANES; k++) begin
      if (k == 0) begin
        stages[k] = 5'd2;
      end else if (k <= WEST_LANES) begin
        stages[k] = 5'(2 + k);
      end else begin
        stages[k] = 5'(1 + k - WEST_LANES);
      end
    end
    return stages;
  endfunction

  localparam logic [7:0][4:0] FORWARD_STAGES = forward_table();
  localparam logic [7:0][4:0] RETURN_STAGES  = return_table();

  function automatic int path_latency();
    int longest;
    longest = 0;
    for (int k = 0; k < LANES; k++) begin
      if (int'(FORWARD_STAGES[k]) + int'(RETURN_STAGES[k]) > longest) begin
        longest = int'(FORWARD_STAGES[k]) + int'(RETURN_STAGES[k]);
      end
    end
    return longest;
  endfunction

  localparam int PATH_LATENCY = path_latency();

  // RESETS
  logic rst_n_sync;
  logic rst_n_gate;
  logic presetn_sync;

  cqi_reset_sync u_clk_reset_sync (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (rst_n_sync),
    .rst_n_gate (rst_n_gate)
  );

  cqi_reset_sync u_pclk_reset_sync (
    .clk        (pclk),
    .rst_n_in   (presetn),
    .test_mode  (test_mode),
    .rst_n_out  (presetn_sync),
    .rst_n_gate ()
  );

  assign scan_out = 25'd0;

  // APB AND CONTROL
  logic                request;
  logic [1:0]          request_command;
  logic [19:0]         reg_config;
  logic [31:0]         reg_seed;
  logic [239:0]        reg_thr;
  logic [8:0]          reg_table_addr;
  logic [63:0]         reg_table_data;
  logic                acknowledge;
  logic [63:0]         table_read_data;
  logic                core_in_reset;
  logic                core_busy;
  logic                handover_request;
  logic                handover_ack;
  logic [5:0]          held_status;
  logic [31:0]         held_window;
  logic [15:0]         held_draws;
  logic [20*LANES-1:0] held_retire;

  logic [8:0]          cfg_nrb;
  logic [3:0]          cfg_nhyp;
  logic [1:0]          cfg_sb;
  logic [1:0]          cfg_mod;
  logic [31:0]         cfg_seed;
  logic [239:0]        cfg_thr;
  logic [3:0]          cfg_cap_gap;
  logic                rpt_start;
  logic                rpt_flush;
  logic                abort_status;
  logic                stat_drop;
  logic                frame_err;
  logic                chan_drop;
  logic                rpt_done;
  logic [3:0]          rpt_hyps;
  logic                draw_issue;
  logic [LANES-1:0]    lane_retire;

  logic                ntab_we;
  logic                ntab_re;
  logic [7:0]          ntab_addr;
  logic [63:0]         ntab_wdata;
  logic [63:0]         ntab_rdata;
  logic                mtab_we;
  logic                mtab_re;
  logic [7:0]          mtab_addr;
  logic [31:0]         mtab_wdata;
  logic [31:0]         mtab_rdata;

  cqi_apb #(
    .LANES (LANES)
  ) u_apb (
    .pclk             (pclk),
    .rst_n            (presetn_sync),
    .apb_paddr        (apb_paddr),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .request          (request),
    .request_command  (request_command),
    .reg_config       (reg_config),
    .reg_seed         (reg_seed),
    .reg_thr          (reg_thr),
    .reg_table_addr   (reg_table_addr),
    .reg_table_data   (reg_table_data),
    .acknowledge      (acknowledge),
    .table_read_data  (table_read_data),
    .core_in_reset    (core_in_reset),
    .core_busy        (core_busy),
    .handover_request (handover_request),
    .handover_ack     (handover_ack),
    .held_status      (held_status),
    .held_window      (held_window),
    .held_draws       (held_draws),
    .held_retire      (held_retire)
  );

  cqi_ctrl #(
    .LANES (LANES)
  ) u_ctrl (
    .clk              (clk),
    .rst_n            (rst_n_sync),
    .request          (request),
    .request_command  (request_command),
    .reg_config       (reg_config),
    .reg_seed         (reg_seed),
    .reg_thr          (reg_thr),
    .reg_table_addr   (reg_table_addr),
    .reg_table_data   (reg_table_data),
    .acknowledge      (acknowledge),
    .table_read_data  (table_read_data),
    .core_in_reset    (core_in_reset),
    .core_busy        (core_busy),
    .handover_request (handover_request),
    .handover_ack     (handover_ack),
    .held_status      (held_status),
    .held_window      (held_window),
    .held_draws       (held_draws),
    .held_retire      (held_retire),
    .cfg_nrb          (cfg_nrb),
    .cfg_nhyp         (cfg_nhyp),
    .cfg_sb           (cfg_sb),
    .cfg_mod          (cfg_mod),
    .cfg_seed         (cfg_seed),
    .cfg_thr          (cfg_thr),
    .cfg_cap_gap      (cfg_cap_gap),
    .rpt_start        (rpt_start),
    .rpt_flush        (rpt_flush),
    .abort_status     (abort_status),
    .stat_drop        (stat_drop),
    .frame_err        (frame_err),
    .chan_drop        (chan_drop),
    .rpt_done         (rpt_done),
    .rpt_hyps         (rpt_hyps),
    .draw_issue       (draw_issue),
    .lane_retire      (lane_retire),
    .ntab_we          (ntab_we),
    .ntab_re          (ntab_re),
    .ntab_addr        (ntab_addr),
    .ntab_wdata       (ntab_wdata),
    .ntab_rdata       (ntab_rdata),
    .mtab_we          (mtab_we),
    .mtab_re          (mtab_re),
    .mtab_addr        (mtab_addr),
    .mtab_wdata       (mtab_wdata),
    .mtab_rdata       (mtab_rdata)
  );

  // QR UNIT AND R BUFFER
  logic         qr_valid;
  logic         qr_ready;
  logic [127:0] qr_word_a;
  logic [127:0] qr_word_b;
  logic         qr_last;
  logic         rb_avail;
  logic         rb_read;
  logic         rb_valid;
  logic [127:0] rb_word_a;
  logic [127:0] rb_word_b;

  cqi_qr u_qr (
    .clk           (clk),
    .rst_n         (rst_n_sync),
    .rst_n_gate    (rst_n_gate),
    .scan_en       (scan_en),
    .rpt_start     (rpt_start),
    .rpt_flush     (rpt_flush),
    .cfg_nrb       (cfg_nrb),
    .cfg_nhyp      (cfg_nhyp),
    .s_chan_tdata  (s_chan_tdata),
    .s_chan_tvalid (s_chan_tvalid),
    .s_chan_tuser  (s_chan_tuser),
    .s_chan_tlast  (s_chan_tlast),
    .s_chan_tready (s_chan_tready),
    .qr_valid      (qr_valid),
    .qr_ready      (qr_ready),
    .qr_word_a     (qr_word_a),
    .qr_word_b     (qr_word_b),
    .qr_last       (qr_last),
    .frame_err     (frame_err),
    .chan_drop     (chan_drop)
  );

  cqi_rbuf u_rbuf (
    .clk        (clk),
    .rst_n     (rst_n_sync),
    .scan_en   (scan_en),
    .rpt_start (rpt_start),
    .rpt_flush (rpt_flush),
    .qr_valid  (qr_valid),
    .qr_ready  (qr_ready),
    .qr_word_a (qr_word_a),
    .qr_word_b (qr_word_b),
    .qr_last   (qr_last),
    .rb_avail  (rb_avail),
    .rb_read   (rb_read),
    .rb_valid  (rb_valid),
    .rb_word_a (rb_word_a),
    .rb_word_b (rb_word_b)
  );

  // DRAW GENERATOR
  logic         rpt_room;
  logic         draw_valid;
  logic [2:0]   draw_lane;
  logic [335:0] draw_data;

  cqi_draw #(
    .LANES (LANES)
  ) u_draw (
    .clk        (clk),
    .rst_n      (rst_n_sync),
    .scan_en    (scan_en),
    .rpt_start  (rpt_start),
    .rpt_flush  (rpt_flush),
    .cfg_nrb    (cfg_nrb),
    .cfg_nhyp   (cfg_nhyp),
    .cfg_mod    (cfg_mod),
    .cfg_seed   (cfg_seed),
    .rb_avail   (rb_avail),
    .rb_read    (rb_read),
    .rb_valid   (rb_valid),
    .rb_word_a  (rb_word_a),
    .rb_word_b  (rb_word_b),
    .rpt_room   (rpt_room),
    .draw_valid (draw_valid),
    .draw_lane  (draw_lane),
    .draw_data  (draw_data),
    .draw_issue (draw_issue),
    .ntab_we    (ntab_we),
    .ntab_re    (ntab_re),
    .ntab_addr  (ntab_addr),
    .ntab_wdata (ntab_wdata),
    .ntab_rdata (ntab_rdata)
  );

  // DRAW DISTRIBUTION
  // Pipeline registers only. The flush and the modulation travel with the
  // draws, so each lane sees them in step with its own draw stream.
  localparam int WEST_DEPTH  = WEST_LANES + 1;
  localparam int SOUTH_DEPTH = SOUTH_LANES + 1;

  logic         west_valid [1:WEST_DEPTH];
  logic         west_flush [1:WEST_DEPTH];
  logic [2:0]   west_lane  [1:WEST_DEPTH];
  logic [1:0]   west_mod   [1:WEST_DEPTH];
  logic [335:0] west_data  [1:WEST_DEPTH];
  logic         south_valid [1:SOUTH_DEPTH];
  logic         south_flush [1:SOUTH_DEPTH];
  logic [2:0]   south_lane  [1:SOUTH_DEPTH];
  logic [1:0]   south_mod   [1:SOUTH_DEPTH];
  logic [335:0] south_data  [1:SOUTH_DEPTH];

  for (genvar s = 1; s <= WEST_DEPTH; s++) begin : g_west_forward
    always_ff @(posedge clk) begin
      if (!rst_n_sync) begin
        west_valid[s] <= 1'b0;
        west_flush[s] <= 1'b0;
      end else begin
        west_valid[s] <= (s == 1) ? draw_valid : west_valid[s-1];
        west_flush[s] <= (s == 1) ? rpt_flush : west_flush[s-1];
      end
    end

    always_ff @(posedge clk) begin
      west_lane[s] <= (s == 1) ? draw_lane : west_lane[s-1];
      west_mod[s]  <= (s == 1) ? cfg_mod : west_mod[s-1];
      west_data[s] <= (s == 1) ? draw_data : west_data[s-1];
    end
  end

  for (genvar s = 1; s <= SOUTH_DEPTH; s++) begin : g_south_forward
    always_ff @(posedge clk) begin
      if (!rst_n_sync) begin
        south_valid[s] <= 1'b0;
        south_flush[s] <= 1'b0;
      end else begin
        south_valid[s] <= (s == 1) ? draw_valid : south_valid[s-1];
        south_flush[s] <= (s == 1) ? rpt_flush : south_flush[s-1];
      end
    end

    always_ff @(posedge clk) begin
      south_lane[s] <= (s == 1) ? draw_lane : south_lane[s-1];
      south_mod[s]  <= (s == 1) ? cfg_mod : south_mod[s-1];
      south_data[s] <= (s == 1) ? draw_data : south_data[s-1];
    end
  end

  // LANES
  logic [LANES-1:0] lane_llr_valid;
  logic [143:0]     lane_llr_idx [LANES];
  logic [LANES-1:0] lane_retire_out;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    localparam bit WEST_SIDE  = k <= WEST_LANES;
    localparam int TAP        = int'(FORWARD_STAGES[k]);
    localparam int SEND_DELAY = PATH_LATENCY - int'(FORWARD_STAGES[k]) - int'(RETURN_STAGES[k]);

    logic         tap_valid;
    logic         tap_flush;
    logic [2:0]   tap_lane;
    logic [1:0]   tap_mod;
    logic [335:0] tap_data;

    if (WEST_SIDE) begin : g_west_tap
      assign tap_valid = west_valid[TAP];
      assign tap_flush = west_flush[TAP];
      assign tap_lane  = west_lane[TAP];
      assign tap_mod   = west_mod[TAP];
      assign tap_data  = west_data[TAP];
    end else begin : g_south_tap
      assign tap_valid = south_valid[TAP];
      assign tap_flush = south_flush[TAP];
      assign tap_lane  = south_lane[TAP];
      assign tap_mod   = south_mod[TAP];
      assign tap_data  = south_data[TAP];
    end

    cqi_lane #(
      .LANE_ID    (k),
      .SEND_DELAY (SEND_DELAY)
    ) u_lane (
      .clk        (clk),
      .rst_n      (rst_n_sync),
      .scan_en    (scan_en),
      .cfg_mod    (tap_mod),
      .rpt_flush  (tap_flush),
      .draw_valid (tap_valid),
      .draw_lane  (tap_lane),
      .draw_data  (tap_data),
      .llr_valid  (lane_llr_valid[k]),
      .llr_idx    (lane_llr_idx[k]),
      .retire     (lane_retire_out[k])
    );

    // Retire pulses only feed counters, so they come back on a plain
    // register chain as long as the lane's result path.
    logic [RETURN_STAGES[k]-1:0] retire_chain;

    always_ff @(posedge clk) begin
      if (!rst_n_sync) begin
        retire_chain <= '0;
      end else begin
        retire_chain <= {retire_chain[RETURN_STAGES[k]-2:0], lane_retire_out[k]};
      end
    end

    assign lane_retire[k] = retire_chain[RETURN_STAGES[k]-1];
  end

  // RESULT RETURN
  // A lane drives llr_idx to zero while llr_valid is low, and the index
  // registers flush to zero within the reset, so the legs merge by OR.
  // Equal issue-to-MI latency keeps results at least four cycles apart, so
  // no two ever meet in one register.
  logic         west_ret_valid [0:WEST_LANES+1];
  logic [143:0] west_ret_idx   [0:WEST_LANES+1];
  logic         south_ret_valid [1:SOUTH_LANES+1];
  logic [143:0] south_ret_idx   [1:SOUTH_LANES+1];

  assign west_ret_valid[WEST_LANES+1]   = 1'b0;
  assign west_ret_idx[WEST_LANES+1]     = 144'd0;
  assign south_ret_valid[SOUTH_LANES+1] = 1'b0;
  assign south_ret_idx[SOUTH_LANES+1]   = 144'd0;

  for (genvar j = 0; j <= WEST_LANES; j++) begin : g_west_return
    always_ff @(posedge clk) begin
      if (!rst_n_sync) begin
        west_ret_valid[j] <= 1'b0;
      end else begin
        west_ret_valid[j] <= west_ret_valid[j+1] || lane_llr_valid[j];
      end
    end

    always_ff @(posedge clk) begin
      west_ret_idx[j] <= west_ret_idx[j+1] | lane_llr_idx[j];
    end
  end

  for (genvar j = 1; j <= SOUTH_LANES; j++) begin : g_south_return
    always_ff @(posedge clk) begin
      if (!rst_n_sync) begin
        south_ret_valid[j] <= 1'b0;
      end else begin
        south_ret_valid[j] <= south_ret_valid[j+1] || lane_llr_valid[WEST_LANES+j];
      end
    end

    always_ff @(posedge clk) begin
      south_ret_idx[j] <= south_ret_idx[j+1] | lane_llr_idx[WEST_LANES+j];
    end
  end

  logic         mi_llr_valid;
  logic [143:0] mi_llr_idx;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      mi_llr_valid <= 1'b0;
    end else begin
      mi_llr_valid <= west_ret_valid[0] || south_ret_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    mi_llr_idx <= west_ret_idx[0] | south_ret_idx[1];
  end

  // RESULT ORDER CHECK
  // Results arrive in issue order when every draw reaches the MI input a
  // fixed time after issue, whatever its lane. A flush outlasts that time,
  // and a core reset is taken to outlast half of it.
  localparam int LANE_LATENCY = 44;   // lane acceptance to llr_valid at SEND_DELAY 0
  localparam int ISSUE_TO_MI  = PATH_LATENCY + LANE_LATENCY;

  // The check waits for a first reset, since before it the registers hold
  // whatever state the simulation started from. Synthesis drops this flag
  // with the assertion that reads it.
  /* verilator lint_off PROCASSINIT */
  logic order_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      order_armed <= 1'b1;
    end
  end
  /* verilator lint_on PROCASSINIT */

  /* verilator lint_off TICKCOUNT */
  for (genvar k = 0; k < LANES; k++) begin : g_order
    always_ff @(posedge clk) begin
      if (order_armed && rst_n_sync && !rpt_flush && $past(rst_n_sync, ISSUE_TO_MI / 2)
          && $past(draw_valid && draw_lane == 3'(k), ISSUE_TO_MI)) begin
        assert (mi_llr_valid && $past(lane_llr_valid[k], int'(RETURN_STAGES[k])));
      end
    end
  end
  /* verilator lint_on TICKCOUNT */

  // MI AND CQI UNIT
  cqi_mi u_mi (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .rst_n_gate   (rst_n_gate),
    .scan_en      (scan_en),
    .rpt_start    (rpt_start),
    .rpt_flush    (rpt_flush),
    .abort_status (abort_status),
    .stat_drop    (stat_drop),
    .cfg_nrb      (cfg_nrb),
    .cfg_nhyp     (cfg_nhyp),
    .cfg_sb       (cfg_sb),
    .cfg_mod      (cfg_mod),
    .cfg_thr      (cfg_thr),
    .cfg_cap_gap  (cfg_cap_gap),
    .llr_valid    (mi_llr_valid),
    .llr_idx      (mi_llr_idx),
    .rpt_room     (rpt_room),
    .rpt_done     (rpt_done),
    .rpt_hyps     (rpt_hyps),
    .m_rpt_tdata  (m_rpt_tdata),
    .m_rpt_tvalid (m_rpt_tvalid),
    .m_rpt_tlast  (m_rpt_tlast),
    .m_rpt_tready (m_rpt_tready),
    .mtab_we      (mtab_we),
    .mtab_re      (mtab_re),
    .mtab_addr    (mtab_addr),
    .mtab_wdata   (mtab_wdata),
    .mtab_rdata   (mtab_rdata)
  );

endmodule
