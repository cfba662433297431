// MI and CQI unit: LLR-to-MI lookups, subband and wideband averages, report stream.
module cqi_mi (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_n_gate,   // rst_n, for gating outputs
  input  logic         scan_en,
  input  logic         rpt_start,
  input  logic         rpt_flush,
  input  logic         abort_status,
  input  logic         stat_drop,
  input  logic [8:0]   cfg_nrb,
  input  logic [3:0]   cfg_nhyp,
  input  logic [1:0]   cfg_sb,
  input  logic [1:0]   cfg_mod,
  input  logic [239:0] cfg_thr,      // THR[k] in bits [16k+15:16k]
  input  logic [3:0]   cfg_cap_gap,  // 15 minus the largest CQI reported
  input  logic         llr_valid,
  input  logic [143:0] llr_idx,
  output logic         rpt_room,
  output logic         rpt_done,
  output logic [3:0]   rpt_hyps,
  output logic [31:0]  m_rpt_tdata,
  output logic         m_rpt_tvalid,
  output logic         m_rpt_tlast,
  input  logic         m_rpt_tready,
  input  logic         mtab_we,
  input  logic         mtab_re,
  input  logic [7:0]   mtab_addr,
  input  logic [31:0]  mtab_wdata,
  output logic [31:0]  mtab_rdata
);

  // Draw information carried down the pipeline with every lookup step
  localparam int FIRST_SUBBAND = 0;
  localparam int FIRST_HYP     = 1;
  localparam int SUBBAND_END   = 2;
  localparam int HYP_END       = 3;
  localparam int REPORT_END    = 4;

  localparam logic [3:0] IDLE         = 4'd0;
  localparam logic [3:0] PREPARE      = 4'd1;
  localparam logic [3:0] START        = 4'd2;
  localparam logic [3:0] WAIT         = 4'd3;
  localparam logic [3:0] COMPARE      = 4'd4;
  localparam logic [3:0] COUNT        = 4'd5;
  localparam logic [3:0] EMIT_SUBBAND = 4'd6;
  localparam logic [3:0] EMIT_WIDE    = 4'd7;
  localparam logic [3:0] EMIT_STATUS  = 4'd8;

  // CONFIGURATION
  logic [5:0] subband_size;
  logic [4:0] subband_last;
  logic [8:0] last_subband_rbs;
  logic       single_subband;
  logic [3:0] last_hyp;
  logic [8:0] last_rb;

  assign subband_size     = 6'd4 << cfg_sb;
  assign subband_last     = 5'(subband_size - 6'd1);
  assign last_rb          = cfg_nrb - 9'd1;
  assign last_subband_rbs = (last_rb & {4'd0, subband_last}) + 9'd1;
  assign single_subband   = cfg_nrb <= {3'd0, subband_size};
  assign last_hyp         = cfg_nhyp - 4'd1;

  // ACCUMULATION RESET
  // rpt_flush clears the pipeline as a reset would, but not the FIFO, the
  // output register or the status logic, which stay on rst_n alone.
  logic clear_n;

  assign clear_n = rst_n && !rpt_flush;

  // CLOCK GATE
  logic gate_enable;
  logic gclk;
  logic pipeline_busy;

  cqi_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // DRAW COUNTERS
  logic [2:0] draw_in_rb;
  logic [4:0] rb_in_subband;
  logic [8:0] rb_in_hyp;
  logic [3:0] hyp_index;
  logic       last_draw;
  logic       last_rb_of_hyp;
  logic       last_rb_of_subband;
  logic [4:0] arrival_info;

  assign last_draw          = draw_in_rb == 3'd7;
  assign last_rb_of_hyp     = rb_in_hyp == last_rb;
  assign last_rb_of_subband = last_rb_of_hyp || rb_in_subband == subband_last;

  assign arrival_info[FIRST_SUBBAND] = draw_in_rb == 3'd0 && rb_in_subband == 5'd0;
  assign arrival_info[FIRST_HYP]     = draw_in_rb == 3'd0 && rb_in_hyp == 9'd0;
  assign arrival_info[SUBBAND_END]   = last_draw && last_rb_of_subband;
  assign arrival_info[HYP_END]       = last_draw && last_rb_of_hyp;
  assign arrival_info[REPORT_END]    = last_draw && last_rb_of_hyp && hyp_index == last_hyp;

  always_ff @(posedge gclk) begin
    if (!clear_n || rpt_start) begin
      draw_in_rb    <= 3'd0;
      rb_in_subband <= 5'd0;
      rb_in_hyp     <= 9'd0;
      hyp_index     <= 4'd0;
    end else if (llr_valid) begin
      draw_in_rb <= draw_in_rb + 3'd1;
      if (last_draw) begin
        rb_in_subband <= last_rb_of_subband ? 5'd0 : rb_in_subband + 5'd1;
        rb_in_hyp     <= last_rb_of_hyp ? 9'd0 : rb_in_hyp + 9'd1;
        if (last_rb_of_hyp) begin
          hyp_index <= hyp_index == last_hyp ? 4'd0 : hyp_index + 4'd1;
        end
      end
    end
  end

  // LOOKUP ISSUE
  // Step k looks up label bit k of the four (layer, dimension) groups, one
  // group per table copy, so a draw takes B steps. Position 4g + k of group g
  // sits in llr_idx[36g + 9k + 8 : 36g + 9k].
  logic [1:0]  steps_left;
  logic        issue_valid;
  logic        issue_first;
  logic        issue_last;
  logic [4:0]  issue_info;
  logic [3:0]  issue_select;
  logic [26:0] pending_idx [4];  // label bits 1 to 3 of each group
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr [4];
  logic [31:0] ram_wdata;
  logic        table_access;

  assign table_access = mtab_we || mtab_re;

  always_ff @(posedge gclk) begin
    if (!clear_n) begin
      steps_left  <= 2'd0;
      issue_valid <= 1'b0;
      ram_ce      <= 1'b0;
      ram_we      <= 1'b0;
    end else if (llr_valid) begin
      steps_left  <= cfg_mod;
      issue_valid <= 1'b1;
      ram_ce      <= 1'b1;
      ram_we      <= 1'b0;
    end else if (steps_left != 2'd0) begin
      steps_left  <= steps_left - 2'd1;
      issue_valid <= 1'b1;
      ram_ce      <= 1'b1;
      ram_we      <= 1'b0;
    end else begin
      issue_valid <= 1'b0;
      ram_ce      <= table_access;
      ram_we      <= mtab_we;
    end
  end

  always_ff @(posedge gclk) begin
    if (llr_valid) begin
      issue_first <= 1'b1;
      issue_last  <= cfg_mod == 2'd0;
      issue_info  <= arrival_info;
    end else if (steps_left != 2'd0) begin
      issue_first <= 1'b0;
      issue_last  <= steps_left == 2'd1;
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_issue
    always_ff @(posedge gclk) begin
      if (llr_valid) begin
        ram_addr[g]     <= llr_idx[36*g+1 +: 8];
        issue_select[g] <= llr_idx[36*g];
        pending_idx[g]  <= llr_idx[36*g+9 +: 27];
      end else if (steps_left != 2'd0) begin
        ram_addr[g]     <= pending_idx[g][8:1];
        issue_select[g] <= pending_idx[g][0];
        pending_idx[g]  <= {9'd0, pending_idx[g][26:9]};
      end else if (table_access) begin
        ram_addr[g] <= mtab_addr;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (mtab_we) begin
      ram_wdata <= mtab_wdata;
    end
  end

  // TABLE COPIES
  // The macros run on the free clock. Their inputs come from gated registers
  // that clear ram_ce before the gate closes, so an idle macro sees no access.
  logic [31:0] ram_rdata [4];

  for (genvar g = 0; g < 4; g++) begin : g_table
    cqi_sram_256x32 u_table (
      .clk   (clk),
      .ce    (ram_ce),
      .we    (ram_we),
      .addr  (ram_addr[g]),
      .wdata (ram_wdata),
      .rdata (ram_rdata[g])
    );
  end

  // Copy 0 answers a table read in the second cycle after mtab_re.
  assign mtab_rdata = ram_rdata[0];

  // READ STAGE
  logic       read_valid;
  logic       read_first;
  logic       read_last;
  logic [4:0] read_info;
  logic [3:0] read_select;

  always_ff @(posedge gclk) begin
    if (!clear_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (issue_valid) begin
      read_first  <= issue_first;
      read_last   <= issue_last;
      read_info   <= issue_info;
      read_select <= issue_select;
    end
  end

  // ENTRY SELECT
  logic        entry_valid;
  logic        entry_first;
  logic        entry_last;
  logic [4:0]  entry_info;
  logic [15:0] entry [4];

  always_ff @(posedge gclk) begin
    if (!clear_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= read_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (read_valid) begin
      entry_first <= read_first;
      entry_last  <= read_last;
      entry_info  <= read_info;
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_entry
    always_ff @(posedge gclk) begin
      if (read_valid) begin
        entry[g] <= read_select[g] ? ram_rdata[g][31:16] : ram_rdata[g][15:0];
      end
    end
  end

  // STEP SUM
  // The four entries are added in two stages, pairs first, to keep each
  // stage to one short carry chain.
  logic        pair_valid;
  logic        pair_first;
  logic        pair_last;
  logic [4:0]  pair_info;
  logic [16:0] pair_sum [2];
  logic        step_valid;
  logic        step_first;
  logic        step_last;
  logic [4:0]  step_info;
  logic [17:0] step_sum;

  always_ff @(posedge gclk) begin
    if (!clear_n) begin
      pair_valid <= 1'b0;
      step_valid <= 1'b0;
    end else begin
      pair_valid <= entry_valid;
      step_valid <= pair_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (entry_valid) begin
      pair_first  <= entry_first;
      pair_last   <= entry_last;
      pair_info   <= entry_info;
      pair_sum[0] <= 17'(signed'(entry[0])) + 17'(signed'(entry[1]));
      pair_sum[1] <= 17'(signed'(entry[2])) + 17'(signed'(entry[3]));
    end
  end

  always_ff @(posedge gclk) begin
    if (pair_valid) begin
      step_first <= pair_first;
      step_last  <= pair_last;
      step_info  <= pair_info;
      step_sum   <= 18'(signed'(pair_sum[0])) + 18'(signed'(pair_sum[1]));
    end
  end

  // DRAW SUM
  logic        draw_done;
  logic [4:0]  draw_info;
  logic [19:0] draw_sum;

  always_ff @(posedge gclk) begin
    if (!clear_n) begin
      draw_done <= 1'b0;
    end else begin
      draw_done <= step_valid && step_last;
    end
  end

  always_ff @(posedge gclk) begin
    if (step_valid) begin
      draw_info <= step_info;
      draw_sum  <= (step_first ? 20'd0 : draw_sum) + 20'(signed'(step_sum));
    end
  end

  // SUBBAND AND HYPOTHESIS SUMS
  // Each sum adds its low 16 bits in one cycle and its high bits with the
  // carry in the next. Draws are at least four cycles apart, so a draw's high
  // half is done before the next draw's low half starts.
  logic        low_valid;
  logic [4:0]  low_info;
  logic [3:0]  draw_high;
  logic [15:0] subband_low;
  logic        subband_carry;
  logic [11:0] subband_high;
  logic [15:0] hyp_low;
  logic        hyp_carry;
  logic [15:0] hyp_high;
  logic [11:0] subband_high_next;
  logic [15:0] hyp_high_next;

  always_ff @(posedge gclk) begin
    if (!clear_n) begin
      low_valid <= 1'b0;
    end else begin
      low_valid <= draw_done;
    end
  end

  always_ff @(posedge gclk) begin
    if (draw_done) begin
      low_info                     <= draw_info;
      draw_high                    <= draw_sum[19:16];
      {subband_carry, subband_low} <= {1'b0, draw_info[FIRST_SUBBAND] ? 16'd0 : subband_low}
                                    + {1'b0, draw_sum[15:0]};
      {hyp_carry, hyp_low}         <= {1'b0, draw_info[FIRST_HYP] ? 16'd0 : hyp_low}
                                    + {1'b0, draw_sum[15:0]};
    end
  end

  assign subband_high_next = (low_info[FIRST_SUBBAND] ? 12'd0 : subband_high)
                           + 12'(signed'(draw_high)) + {11'd0, subband_carry};
  assign hyp_high_next     = (low_info[FIRST_HYP] ? 16'd0 : hyp_high)
                           + 16'(signed'(draw_high)) + {15'd0, hyp_carry};

  always_ff @(posedge gclk) begin
    if (low_valid) begin
      subband_high <= subband_high_next;
      hyp_high     <= hyp_high_next;
    end
  end

  // SUBBAND EVENT
  logic        event_valid;
  logic        event_hyp_end;
  logic        event_report_end;
  logic [27:0] subband_total;
  logic [31:0] hyp_total;

  always_ff @(posedge gclk) begin
    if (!clear_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= low_valid && low_info[SUBBAND_END];
    end
  end

  always_ff @(posedge gclk) begin
    if (low_valid && low_info[SUBBAND_END]) begin
      event_hyp_end    <= low_info[HYP_END];
      event_report_end <= low_info[REPORT_END];
      subband_total    <= {subband_high_next, subband_low};
    end
    if (low_valid && low_info[HYP_END]) begin
      hyp_total <= {hyp_high_next, hyp_low};
    end
  end

  // AVERAGE AND CQI
  // A hypothesis of one subband reuses that subband's average, which is the
  // same number, so an event never waits behind two divisions.
  logic [3:0]  state;
  logic        job_wide;
  logic        job_hyp_end;
  logic        owe_subband;
  logic        owe_wide;
  logic        owe_status;
  logic [2:0]  slot;
  logic [23:0] packed_cqi;
  logic [3:0]  cqi;
  logic [14:0] above;
  logic [3:0]  above_count;
  logic [3:0]  cqi_limit;
  logic [3:0]  capped_count;
  logic [8:0]  job_rbs;
  logic [10:0] job_weight;
  logic [10:0] weight;
  logic [31:0] job_total;
  logic        divider_done;
  logic [15:0] average;
  logic        emit_request;
  logic        fifo_full;
  logic        fsm_push;

  assign job_rbs = job_wide ? cfg_nrb : job_hyp_end ? last_subband_rbs : {3'd0, subband_size};

  always_comb begin
    case (cfg_mod)
      2'd0:    weight = {2'd0, job_rbs};
      2'd1:    weight = {1'd0, job_rbs, 1'd0};
      2'd2:    weight = {2'd0, job_rbs} + {1'd0, job_rbs, 1'd0};
      default: weight = {job_rbs, 2'd0};
    endcase
  end

  assign job_total = job_wide ? hyp_total : 32'(signed'(subband_total));

  cqi_mi_divider u_divider (
    .clk     (gclk),
    .rst_n   (clear_n),
    .start   (state == START),
    .total   (job_total),
    .weight  (job_weight),
    .done    (divider_done),
    .average (average)
  );

  always_comb begin
    above_count = 4'd0;
    for (int k = 0; k < 15; k++) begin
      above_count = above_count + {3'd0, above[k]};
    end
  end

  // CQI CAP
  // The core keeps the cap as its distance below 15, so that a cleared copy
  // caps nothing and the limit needs no test for a cap of 0.
  assign cqi_limit    = ~cfg_cap_gap;
  assign capped_count = (above_count > cqi_limit) ? cqi_limit : above_count;

  assign emit_request = state == EMIT_SUBBAND || state == EMIT_WIDE || state == EMIT_STATUS;
  assign fsm_push     = emit_request && !fifo_full;

  always_ff @(posedge gclk) begin
    if (!clear_n) begin
      state       <= IDLE;
      job_wide    <= 1'b0;
      job_hyp_end <= 1'b0;
      owe_subband <= 1'b0;
      owe_wide    <= 1'b0;
      owe_status  <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (event_valid) begin
            state       <= PREPARE;
            job_wide    <= 1'b0;
            job_hyp_end <= event_hyp_end;
            owe_subband <= slot == 3'd5 || event_hyp_end;
            owe_wide    <= event_hyp_end;
            owe_status  <= event_report_end;
          end
        end
        PREPARE: begin
          state <= START;
        end
        START: begin
          state <= WAIT;
        end
        WAIT: begin
          if (divider_done) begin
            state <= COMPARE;
          end
        end
        COMPARE: begin
          state <= COUNT;
        end
        COUNT: begin
          if (job_wide) begin
            state <= EMIT_WIDE;
          end else if (owe_subband) begin
            state <= EMIT_SUBBAND;
          end else if (owe_wide) begin
            state <= single_subband ? EMIT_WIDE : PREPARE;
          end else begin
            state <= IDLE;
          end
          job_wide <= owe_wide;
        end
        EMIT_SUBBAND: begin
          if (!fifo_full) begin
            owe_subband <= 1'b0;
            if (owe_wide) begin
              state <= single_subband ? EMIT_WIDE : PREPARE;
            end else begin
              state <= IDLE;
            end
          end
        end
        EMIT_WIDE: begin
          if (!fifo_full) begin
            owe_wide <= 1'b0;
            state    <= owe_status ? EMIT_STATUS : IDLE;
          end
        end
        default: begin
          if (!fifo_full) begin
            owe_status <= 1'b0;
            state      <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (state == PREPARE) begin
      job_weight <= weight;
    end
  end

  for (genvar k = 0; k < 15; k++) begin : g_threshold
    always_ff @(posedge gclk) begin
      if (state == COMPARE) begin
        above[k] <= average >= cfg_thr[16*k +: 16];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (state == COUNT) begin
      cqi <= capped_count;
    end
  end

  // SUBBAND PACKING
  always_ff @(posedge gclk) begin
    if (!clear_n || rpt_start) begin
      slot       <= 3'd0;
      packed_cqi <= 24'd0;
    end else if (state == COUNT && !job_wide) begin
      slot <= slot + 3'd1;
      for (int j = 0; j < 6; j++) begin
        if (slot == 3'(j)) begin
          packed_cqi[4*j +: 4] <= capped_count;
        end
      end
    end else if (state == EMIT_SUBBAND && !fifo_full) begin
      slot       <= 3'd0;
      packed_cqi <= 24'd0;
    end
  end

  assign pipeline_busy = steps_left != 2'd0 || ram_ce || issue_valid || read_valid
                      || entry_valid || pair_valid || step_valid || draw_done || low_valid
                      || event_valid || state != IDLE;

  assign gate_enable = !rst_n || rpt_flush || rpt_start || llr_valid || table_access
                    || pipeline_busy;

  // STATUS
  logic [3:0]  hyps_done;
  logic        frame_pending;
  logic        frame_push;
  logic        push;
  logic [31:0] push_data;
  logic        push_last;
  logic [31:0] status_word;
  logic [2:0]  reserved;
  logic [4:0]  fifo_count;

  assign status_word = {4'hF, hyps_done, 21'd0, stat_drop, 1'b0, frame_push};
  assign frame_push  = frame_pending && !emit_request && !fifo_full;

  always_ff @(posedge clk) begin
    if (!rst_n || rpt_start) begin
      hyps_done <= 4'd0;
    end else if (fsm_push && state == EMIT_WIDE) begin
      hyps_done <= hyps_done + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_pending <= 1'b0;
    end else if (abort_status) begin
      frame_pending <= 1'b1;
    end else if (frame_push) begin
      frame_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpt_done <= 1'b0;
      rpt_hyps <= 4'd0;
    end else begin
      rpt_done <= (fsm_push && state == EMIT_STATUS) || frame_push;
      if ((fsm_push && state == EMIT_STATUS) || frame_push) begin
        rpt_hyps <= hyps_done;
      end
    end
  end

  // REPORT WORDS
  always_comb begin
    case (state)
      EMIT_SUBBAND: push_data = {4'h2, hyps_done, packed_cqi};
      EMIT_WIDE:    push_data = {4'h1, hyps_done, cqi, 4'h0, average};
      default:      push_data = status_word;
    endcase
  end

  assign push      = fsm_push || frame_push;
  assign push_last = state == EMIT_STATUS || !emit_request;

  // ROOM
  // Words that a queued event still owes count as taken, so room falls as
  // soon as an event is accepted rather than when its words arrive. Eight
  // words stay free because draws in flight at one RB per hypothesis can
  // still end three hypotheses after issue stops.
  assign reserved = {2'd0, owe_subband} + {2'd0, owe_wide} + {2'd0, owe_status}
                  + {2'd0, frame_pending};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpt_room <= 1'b0;
    end else begin
      rpt_room <= ({1'b0, fifo_count} + {3'd0, reserved}) <= 6'd8;
    end
  end

  // REPORT FIFO
  cqi_mi_fifo u_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .rst_n_gate   (rst_n_gate),
    .push         (push),
    .push_data    (push_data),
    .push_last    (push_last),
    .full         (fifo_full),
    .count        (fifo_count),
    .m_rpt_tdata  (m_rpt_tdata),
    .m_rpt_tvalid (m_rpt_tvalid),
    .m_rpt_tlast  (m_rpt_tlast),
    .m_rpt_tready (m_rpt_tready)
  );

endmodule
