// Report sequencing, table accesses and the clk side of the crossings.
module cqi_ctrl #(
  parameter int LANES = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  request,            // pclk domain
  input  logic [1:0]            request_command,    // pclk domain, held while request is high
  input  logic [19:0]           reg_config,
  input  logic [31:0]           reg_seed,
  input  logic [239:0]          reg_thr,
  input  logic [8:0]            reg_table_addr,
  input  logic [63:0]           reg_table_data,
  output logic                  acknowledge,
  output logic [63:0]           table_read_data,
  output logic                  core_in_reset,
  output logic                  core_busy,
  output logic                  handover_request,
  input  logic                  handover_ack,       // pclk domain
  output logic [5:0]            held_status,        // {hypotheses, DROP, FRAME}
  output logic [31:0]           held_window,
  output logic [15:0]           held_draws,
  output logic [20*LANES-1:0]   held_retire,
  output logic [8:0]            cfg_nrb,
  output logic [3:0]            cfg_nhyp,
  output logic [1:0]            cfg_sb,
  output logic [1:0]            cfg_mod,
  output logic [31:0]           cfg_seed,
  output logic [239:0]          cfg_thr,
  output logic [3:0]            cfg_cap_gap,        // 15 minus the largest CQI reported
  output logic                  rpt_start,
  output logic                  rpt_flush,
  output logic                  abort_status,
  output logic                  stat_drop,
  input  logic                  frame_err,
  input  logic                  chan_drop,
  input  logic                  rpt_done,
  input  logic [3:0]            rpt_hyps,
  input  logic                  draw_issue,
  input  logic [LANES-1:0]      lane_retire,
  output logic                  ntab_we,
  output logic                  ntab_re,
  output logic [7:0]            ntab_addr,
  output logic [63:0]           ntab_wdata,
  input  logic [63:0]           ntab_rdata,
  output logic                  mtab_we,
  output logic                  mtab_re,
  output logic [7:0]            mtab_addr,
  output logic [31:0]           mtab_wdata,
  input  logic [31:0]           mtab_rdata
);

  localparam logic [1:0] COMMAND_START = 2'd0;
  localparam logic [1:0] COMMAND_WRITE = 2'd1;

  localparam logic [2:0] IDLE     = 3'd0;
  localparam logic [2:0] TABLE    = 3'd1;
  localparam logic [2:0] RUN      = 3'd2;
  localparam logic [2:0] FLUSH    = 3'd3;
  localparam logic [2:0] DRAIN    = 3'd4;
  localparam logic [2:0] HANDOVER = 3'd5;

  // Both units register the table port and then the macro, so read data
  // is at their ports in the second cycle after re, and a write is in the
  // macro by then too.
  localparam logic [1:0] TABLE_STEPS = 2'd2;

  // SYNCHRONIZERS
  // The request synchronizer keeps running through a core reset, so that the
  // acknowledge below can outlive the reset and still fall with the request.
  logic request_seen;
  logic handover_ack_seen;

  cqi_sync u_sync_request (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_seen)
  );

  cqi_sync u_sync_handover_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (handover_ack),
    .q     (handover_ack_seen)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_in_reset <= 1'b1;
    end else begin
      core_in_reset <= 1'b0;
    end
  end

  // REQUEST ACCEPTANCE
  // After a reset a request is taken only once it has been seen low, so a
  // request left over from before the reset is never acted on.
  logic [2:0] state;
  logic       armed;
  logic       accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!request_seen) begin
      armed <= 1'b1;
    end
  end

  assign accept = state == IDLE && armed && request_seen && !acknowledge;

  // SEQUENCE
  logic [1:0] table_step;
  logic       table_noise;
  logic       table_read;
  logic [5:0] flush_count;
  logic       frame_flag;
  logic       handover_done;

  assign handover_done = state == HANDOVER && handover_request && handover_ack_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      core_busy    <= 1'b0;
      rpt_start    <= 1'b0;
      rpt_flush    <= 1'b0;
      abort_status <= 1'b0;
      frame_flag   <= 1'b0;
      flush_count  <= 6'd0;
      table_step   <= 2'd0;
    end else begin
      rpt_start    <= 1'b0;
      abort_status <= 1'b0;

      case (state)
        IDLE: begin
          if (accept && request_command == COMMAND_START) begin
            state      <= RUN;
            core_busy  <= 1'b1;
            rpt_start  <= 1'b1;
            frame_flag <= 1'b0;
          end else if (accept) begin
            state      <= TABLE;
            table_step <= 2'd0;
          end
        end

        TABLE: begin
          table_step <= table_step + 2'd1;
          if (table_step == TABLE_STEPS) begin
            state <= IDLE;
          end
        end

        RUN: begin
          if (frame_err) begin
            state       <= FLUSH;
            rpt_flush   <= 1'b1;
            flush_count <= 6'd63;
            frame_flag  <= 1'b1;
          end else if (rpt_done) begin
            state <= HANDOVER;
          end
        end

        FLUSH: begin
          flush_count <= flush_count - 6'd1;
          if (flush_count == 6'd0) begin
            state        <= DRAIN;
            rpt_flush    <= 1'b0;
            abort_status <= 1'b1;
          end
        end

        DRAIN: begin
          if (rpt_done) begin
            state <= HANDOVER;
          end
        end

        HANDOVER: begin
          if (handover_done) begin
            state     <= IDLE;
            core_busy <= 1'b0;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // ACKNOWLEDGE
  // Raised when a START is taken or a table access is done, and kept through
  // a core reset until the request falls, so that the APB side never takes a
  // taken START for a refused one.
  logic acknowledge_set;

  assign acknowledge_set = (accept && request_command == COMMAND_START) || (state == TABLE && table_step == TABLE_STEPS);

  always_ff @(posedge clk) begin
    if (!request_seen) begin
      acknowledge <= 1'b0;
    end else if (rst_n && acknowledge_set) begin
      acknowledge <= 1'b1;
    end
  end

  // CONFIGURATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_nrb     <= 9'd0;
      cfg_nhyp    <= 4'd0;
      cfg_sb      <= 2'd0;
      cfg_mod     <= 2'd0;
      cfg_cap_gap <= 4'd0;
    end else if (accept && request_command == COMMAND_START) begin
      cfg_nrb     <= reg_config[8:0];
      cfg_nhyp    <= {1'b0, reg_config[11:9]} + 4'd1;
      cfg_sb      <= reg_config[13:12];
      cfg_mod     <= reg_config[15:14];
      cfg_cap_gap <= (reg_config[19:16] == 4'd0) ? 4'd0 : ~reg_config[19:16];
    end
  end

  always_ff @(posedge clk) begin
    if (accept && request_command == COMMAND_START) begin
      cfg_seed <= reg_seed;
      cfg_thr  <= reg_thr;
    end
  end

  // TABLE PORTS
  logic [7:0]  table_addr;
  logic [63:0] table_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ntab_we     <= 1'b0;
      ntab_re     <= 1'b0;
      mtab_we     <= 1'b0;
      mtab_re     <= 1'b0;
      table_noise <= 1'b0;
      table_read  <= 1'b0;
      table_addr  <= 8'd0;
    end else if (accept && request_command != COMMAND_START) begin
      ntab_we     <= reg_table_addr[8] && request_command == COMMAND_WRITE;
      ntab_re     <= reg_table_addr[8] && request_command != COMMAND_WRITE;
      mtab_we     <= !reg_table_addr[8] && request_command == COMMAND_WRITE;
      mtab_re     <= !reg_table_addr[8] && request_command != COMMAND_WRITE;
      table_noise <= reg_table_addr[8];
      table_read  <= request_command != COMMAND_WRITE;
      table_addr  <= reg_table_addr[7:0];
    end else begin
      ntab_we <= 1'b0;
      ntab_re <= 1'b0;
      mtab_we <= 1'b0;
      mtab_re <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && request_command != COMMAND_START) begin
      table_wdata <= reg_table_data;
    end
  end

  assign ntab_addr  = table_addr;
  assign ntab_wdata = table_wdata;
  assign mtab_addr  = table_addr;
  assign mtab_wdata = table_wdata[31:0];

  // Read data is held from the acknowledge until the next table read.
  always_ff @(posedge clk) begin
    if (state == TABLE && table_step == TABLE_STEPS && table_read) begin
      table_read_data <= table_noise ? ntab_rdata : {32'd0, mtab_rdata};
    end
  end

  // REPORT STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_drop <= 1'b0;
    end else if (accept && request_command == COMMAND_START) begin
      stat_drop <= 1'b0;
    end else if (chan_drop) begin
      stat_drop <= 1'b1;
    end
  end

  // The held copies keep no reset: they change only between a start and
  // the report end, so a core reset during the hand-over leaves the words
  // that the APB side may be sampling unchanged.
  always_ff @(posedge clk) begin
    if ((state == RUN || state == DRAIN) && rpt_done && !frame_err) begin
      held_status <= {rpt_hyps, stat_drop, frame_flag};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handover_request <= 1'b0;
    end else if (handover_done) begin
      handover_request <= 1'b0;
    end else if (state == HANDOVER && !handover_ack_seen) begin
      handover_request <= 1'b1;
    end
  end

  // PERFORMANCE COUNTERS
  // The counters stop at the report end and are the held copies themselves.
  logic               counting;
  logic               issue_q;
  logic [LANES-1:0]   retire_q;
  logic               issue_seen;
  logic [31:0]        elapsed;

  assign counting = state == RUN || state == FLUSH || state == DRAIN;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_q  <= 1'b0;
      retire_q <= '0;
    end else begin
      issue_q  <= draw_issue;
      retire_q <= lane_retire;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_seen <= 1'b0;
    end else if (rpt_start) begin
      issue_seen <= 1'b0;
    end else if (counting && issue_q) begin
      issue_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rpt_start) begin
      elapsed     <= 32'd0;
      held_window <= 32'd0;
      held_draws  <= 16'd0;
    end else if (counting) begin
      if ((issue_seen || issue_q) && elapsed != 32'hFFFF_FFFF) begin
        elapsed <= elapsed + 32'd1;
      end
      if (issue_q) begin
        held_window <= elapsed;
        held_draws  <= held_draws + 16'd1;
      end
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_retire
    always_ff @(posedge clk) begin
      if (rpt_start) begin
        held_retire[20*k +: 20] <= 20'd0;
      end else if (counting && retire_q[k]) begin
        held_retire[20*k +: 20] <= held_retire[20*k +: 20] + 20'd1;
      end
    end
  end

endmodule
