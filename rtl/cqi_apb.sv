// APB registers and the pclk side of the crossings to the core.
module cqi_apb #(
  parameter int LANES = 6
) (
  input  logic                  pclk,
  input  logic                  rst_n,              // presetn after its synchronizer
  input  logic [11:0]           apb_paddr,
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,
  output logic                  request,
  output logic [1:0]            request_command,
  output logic [19:0]           reg_config,
  output logic [31:0]           reg_seed,
  output logic [239:0]          reg_thr,            // THR[k] in bits [16k+15:16k]
  output logic [8:0]            reg_table_addr,
  output logic [63:0]           reg_table_data,
  input  logic                  acknowledge,        // clk domain
  input  logic [63:0]           table_read_data,    // clk domain, held while acknowledge is high
  input  logic                  core_in_reset,      // clk domain
  input  logic                  core_busy,          // clk domain
  input  logic                  handover_request,   // clk domain
  output logic                  handover_ack,
  input  logic [5:0]            held_status,        // {hypotheses, DROP, FRAME}, held while handover_request is high
  input  logic [31:0]           held_window,
  input  logic [15:0]           held_draws,
  input  logic [20*LANES-1:0]   held_retire
);

  localparam logic [31:0] ID_VALUE = 32'h4351_0002;
  localparam logic [8:0]  NRB_MAX  = 9'd273;

  localparam logic [1:0] COMMAND_START = 2'd0;
  localparam logic [1:0] COMMAND_WRITE = 2'd1;
  localparam logic [1:0] COMMAND_READ  = 2'd2;

  // INPUT REGISTERS
  logic        psel_q;
  logic        penable_q;
  logic        pwrite_q;
  logic [11:0] paddr_q;
  logic [31:0] pwdata_q;

  // No reset here: a setup phase sampled at the edge that ends the reset
  // must still count, and everything that reads these registers is reset.
  always_ff @(posedge pclk) begin
    psel_q    <= apb_psel;
    penable_q <= apb_penable;
    pwrite_q  <= apb_pwrite;
    paddr_q   <= apb_paddr;
    pwdata_q  <= apb_pwdata;
  end

  // SYNCHRONIZERS
  // The core counts as in reset until its own status says otherwise.
  logic core_reset_seen;
  logic core_busy_seen;
  logic ack_seen;
  logic handover_seen;

  cqi_sync #(.RESET_VALUE(1'b1)) u_sync_core_reset (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (core_in_reset),
    .q     (core_reset_seen)
  );

  cqi_sync u_sync_core_busy (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (core_busy),
    .q     (core_busy_seen)
  );

  cqi_sync u_sync_ack (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (ack_seen)
  );

  cqi_sync u_sync_handover (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (handover_request),
    .q     (handover_seen)
  );

  // ACCESS DETECTION
  // Inputs are sampled one cycle late, so a transfer is recognised from the
  // registered psel alone: that also catches an access whose setup phase fell
  // inside the reset. After a response the registered access phase is seen
  // for two more cycles and is ignored until psel or penable drops.
  logic responded;
  logic waiting;          // non-posted access waiting for the core
  logic access;

  assign access = psel_q && (!responded || !penable_q) && !waiting;

  // DECODE
  logic        busy;
  logic        start_flag;
  logic [3:0]  thr_index;
  logic        thr_hit;
  logic [2:0]  retire_index;
  logic        retire_hit;
  logic [19:0] retire_value;
  logic        nrb_legal;
  logic        read_legal;
  logic        write_legal;
  logic [31:0] read_value;

  assign busy         = start_flag || core_busy_seen;
  assign thr_index    = paddr_q[5:2];
  assign thr_hit      = paddr_q[11:6] == 6'h01 && paddr_q[1:0] == 2'd0 && thr_index != 4'd15;
  assign retire_index = 3'(paddr_q[5:2] - 4'd4);
  assign retire_hit   = paddr_q[11:2] >= 10'h084 && paddr_q[11:2] <= 10'h08B && paddr_q[1:0] == 2'd0;
  assign nrb_legal    = reg_config[8:0] != 9'd0 && reg_config[8:0] <= NRB_MAX;

  logic [3:0]  rpt_hyps;
  logic        rpt_drop;
  logic        rpt_frame;
  logic        rpt_valid;
  logic [31:0] perf_window;
  logic [15:0] perf_draws;
  logic [19:0] perf_retire [LANES];

  // PERF_RETIRE[k] reads 0 for k >= LANES
  always_comb begin
    retire_value = 20'd0;
    for (int k = 0; k < LANES; k++) begin
      if (32'(retire_index) == k) begin
        retire_value = perf_retire[k];
      end
    end
  end

  always_comb begin
    read_legal = 1'b1;
    write_legal = 1'b0;
    read_value = 32'd0;
    if (thr_hit) begin
      for (int k = 0; k < 15; k++) begin
        if (thr_index == 4'(k)) begin
          read_value = {16'd0, reg_thr[16*k +: 16]};
        end
      end
      write_legal = 1'b1;
    end else if (retire_hit) begin
      read_value = {12'd0, retire_value};
    end else begin
      case (paddr_q)
        12'h000: read_value = ID_VALUE;
        12'h004: write_legal = 1'b1;
        12'h008: read_value = {30'd0, core_reset_seen, busy};
        12'h00C: begin
          read_value = {12'd0, reg_config};
          write_legal = 1'b1;
        end
        12'h010: begin
          read_value = reg_seed;
          write_legal = 1'b1;
        end
        12'h100: begin
          read_value = {23'd0, reg_table_addr};
          write_legal = 1'b1;
        end
        12'h104: begin
          read_value = reg_table_data[31:0];
          write_legal = 1'b1;
        end
        12'h108: begin
          read_value = reg_table_data[63:32];
          write_legal = 1'b1;
        end
        12'h10C: write_legal = 1'b1;
        12'h200: read_value = rpt_valid ? {4'hF, rpt_hyps, 21'd0, rpt_drop, 1'b0, rpt_frame} : 32'd0;
        12'h204: read_value = perf_window;
        12'h208: read_value = {16'd0, perf_draws};
        12'h20C: read_value = 32'(LANES);
        default: read_legal = 1'b0;
      endcase
    end
  end

  // WRITE CLASSES
  logic write_config;     // CONFIG, SEED or THR: refused while BUSY
  logic write_start;
  logic write_table_cmd;
  logic write_refused;
  logic write_nothing;

  assign write_config    = paddr_q == 12'h00C || paddr_q == 12'h010 || thr_hit;
  assign write_start     = paddr_q == 12'h004 && pwdata_q[0];
  assign write_table_cmd = paddr_q == 12'h10C && (pwdata_q[1:0] == 2'd1 || pwdata_q[1:0] == 2'd2);
  assign write_nothing   = (paddr_q == 12'h004 && !pwdata_q[0]) || (paddr_q == 12'h10C && pwdata_q[1:0] == 2'd0);

  always_comb begin
    write_refused = !write_legal;
    if (write_config && busy) begin
      write_refused = 1'b1;
    end
    if (write_start && (busy || core_reset_seen || !nrb_legal)) begin
      write_refused = 1'b1;
    end
    if (paddr_q == 12'h10C && !write_table_cmd && !write_nothing) begin
      write_refused = 1'b1;
    end
    if (write_table_cmd && (busy || core_reset_seen)) begin
      write_refused = 1'b1;
    end
  end

  logic do_write;
  logic do_request;

  assign do_write   = access && pwrite_q && !write_refused;
  assign do_request = do_write && (write_start || write_table_cmd);

  // HANDSHAKE WITH THE CORE
  // The request rises only once the previous acknowledge has fallen, and
  // never once a core reset is seen: a request raised late could reach the
  // core after the reset and start a report that this access then fails. A
  // request raised before the reset is seen reaches the core inside the
  // reset, and the core ignores it until it has seen it low.
  // The core's acknowledge outlives a core reset, and an acknowledge raised
  // before the reset crosses no later than one cycle after the reset does, so
  // a raised request fails only if no acknowledge has come a cycle after the
  // reset was seen.
  logic request_done;
  logic request_failed;
  logic reset_noted;

  assign request_failed = waiting && !ack_seen && (reset_noted || (core_reset_seen && !request));
  assign request_done   = waiting && request && ack_seen;

  always_ff @(posedge pclk) begin
    if (!rst_n || do_request) begin
      reset_noted <= 1'b0;
    end else if (waiting && core_reset_seen) begin
      reset_noted <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      request <= 1'b0;
    end else if (do_request) begin
      waiting <= 1'b1;
    end else if (request_failed || request_done) begin
      waiting <= 1'b0;
      request <= 1'b0;
    end else if (waiting && !request && !ack_seen && !core_reset_seen && !reset_noted) begin
      request <= 1'b1;
    end
  end

  // RESPONSE
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= 32'd0;
      responded <= 1'b0;
    end else if (access && !do_request) begin
      pready_q  <= 1'b1;
      pslverr_q <= pwrite_q ? write_refused : !read_legal;
      prdata_q  <= (pwrite_q || !read_legal) ? 32'd0 : read_value;
      responded <= 1'b1;
    end else if (request_failed || request_done) begin
      pready_q  <= 1'b1;
      pslverr_q <= request_failed;
      prdata_q  <= 32'd0;
      responded <= 1'b1;
    end else begin
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      if (!psel_q || !penable_q) begin
        responded <= 1'b0;
      end
    end
  end

  assign apb_pready  = pready_q && rst_n;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata  = prdata_q;

  // HELD REGISTERS
  // The core samples these while a request is high. In an APB reset they
  // clear one cycle after the request has dropped, so the core, which sees
  // the request fall within a few core cycles, never samples a changing word.
  logic held_clear;

  assign held_clear = !rst_n && !request;

  always_ff @(posedge pclk) begin
    if (held_clear) begin
      reg_config      <= 20'd0;
      reg_seed        <= 32'd0;
      reg_thr         <= 240'd0;
      reg_table_addr  <= 9'd0;
      reg_table_data  <= 64'd0;
      request_command <= COMMAND_START;
    end else if (rst_n) begin
      if (do_write && paddr_q == 12'h00C) begin
        reg_config <= pwdata_q[19:0];
      end
      if (do_write && paddr_q == 12'h010) begin
        reg_seed <= pwdata_q;
      end
      // Constant part-selects only: the netlist writer turns a variable
      // part-select write into a negative-offset select that Verilator reads
      // as zero.
      for (int k = 0; k < 15; k++) begin
        if (do_write && thr_hit && thr_index == 4'(k)) begin
          reg_thr[16*k +: 16] <= pwdata_q[15:0];
        end
      end
      if (do_write && paddr_q == 12'h100) begin
        reg_table_addr <= pwdata_q[8:0];
      end
      if (do_write && paddr_q == 12'h104) begin
        reg_table_data[31:0] <= pwdata_q;
      end
      if (do_write && paddr_q == 12'h108) begin
        reg_table_data[63:32] <= pwdata_q;
      end
      if (request_done && request_command == COMMAND_READ) begin
        reg_table_data <= table_read_data;
      end
      if (do_request) begin
        request_command <= write_start ? COMMAND_START : (pwdata_q[1:0] == 2'd1 ? COMMAND_WRITE : COMMAND_READ);
      end
    end
  end

  // BUSY
  // BUSY is set by the accepted START until the core's own busy status has
  // crossed, and then follows that status, which falls only after the held
  // copies below are loaded. A START whose report a core reset aborted leaves
  // it clear.
  logic handover_capture;

  assign handover_capture = handover_seen && !handover_ack;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      start_flag <= 1'b0;
    end else if (core_busy_seen || core_reset_seen || handover_capture) begin
      start_flag <= 1'b0;
    end else if (request_done && request_command == COMMAND_START && !reset_noted) begin
      start_flag <= 1'b1;
    end
  end

  // REPORT COPIES
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      handover_ack <= 1'b0;
    end else if (handover_capture) begin
      handover_ack <= 1'b1;
    end else if (!handover_seen) begin
      handover_ack <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      rpt_valid   <= 1'b0;
      rpt_hyps    <= 4'd0;
      rpt_drop    <= 1'b0;
      rpt_frame   <= 1'b0;
      perf_window <= 32'd0;
      perf_draws  <= 16'd0;
    end else if (handover_capture) begin
      rpt_valid   <= 1'b1;
      rpt_hyps    <= held_status[5:2];
      rpt_drop    <= held_status[1];
      rpt_frame   <= held_status[0];
      perf_window <= held_window;
      perf_draws  <= held_draws;
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_retire
    always_ff @(posedge pclk) begin
      if (!rst_n) begin
        perf_retire[k] <= 20'd0;
      end else if (handover_capture) begin
        perf_retire[k] <= held_retire[20*k +: 20];
      end
    end
  end

endmodule
