// Self-checking top-level testbench of cqi_engine, one run per +test=NAME.
`timescale 1ns/100fs

module cqi_engine_tb;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_CONFIG      = 12'h00C;
  localparam logic [11:0] ADDR_SEED        = 12'h010;
  localparam logic [11:0] ADDR_THR         = 12'h040;
  localparam logic [11:0] ADDR_TBL_ADDR    = 12'h100;
  localparam logic [11:0] ADDR_TBL_DATA0   = 12'h104;
  localparam logic [11:0] ADDR_TBL_DATA1   = 12'h108;
  localparam logic [11:0] ADDR_TBL_CMD     = 12'h10C;
  localparam logic [11:0] ADDR_RPT_STATUS  = 12'h200;
  localparam logic [11:0] ADDR_PERF_WINDOW = 12'h204;
  localparam logic [11:0] ADDR_PERF_DRAWS  = 12'h208;
  localparam logic [11:0] ADDR_LANES       = 12'h20C;
  localparam logic [11:0] ADDR_PERF_RETIRE = 12'h210;

  localparam logic [31:0] ID_VALUE     = 32'h43510002;
  localparam logic [31:0] ABORT_STATUS = 32'hF0000002;
  localparam logic [31:0] FLAG_FRAME   = 32'h1;
  localparam logic [31:0] FLAG_DROP    = 32'h4;

  // LIMITS
  localparam int  MAX_BEATS          = 4 * 273 * 8;
  localparam int  MAX_WORDS          = 64;
  localparam real PCLK_HALF_NS       = 5.008;  // 10.016 ns, see CLOCKS
  localparam real APB_DRIVE_NS       = 1.0;
  localparam real RESET_MIN_NS       = 30.0;
  localparam real CLK_SLOW_NS        = 0.678;  // longest clk period of the specification
  localparam int  APB_WAIT_LIMIT     = 200;
  localparam int  READY_GRACE_CYCLES = 4;   // cycles for s_chan_tready to fall once a report has no beats left
  localparam int  PORT_SLACK_CYCLES  = 80;  // two 32-cycle issue bursts and 16 cycles of result latency
  localparam real EXCESS_LIMIT_PCT   = 2.0;

  // PORTS
  logic        clk;
  logic        rst_n;
  logic        pclk;
  logic        presetn;
  logic [63:0] s_chan_tdata;
  logic        s_chan_tvalid;
  logic        s_chan_tready;
  logic        s_chan_tuser;
  logic        s_chan_tlast;
  logic [31:0] m_rpt_tdata;
  logic        m_rpt_tvalid;
  logic        m_rpt_tready;
  logic        m_rpt_tlast;
  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        test_mode;
  logic        scan_en;
  logic [24:0] scan_in;
  logic [24:0] scan_out;

  cqi_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_chan_tdata  (s_chan_tdata),
    .s_chan_tvalid (s_chan_tvalid),
    .s_chan_tready (s_chan_tready),
    .s_chan_tuser  (s_chan_tuser),
    .s_chan_tlast  (s_chan_tlast),
    .m_rpt_tdata   (m_rpt_tdata),
    .m_rpt_tvalid  (m_rpt_tvalid),
    .m_rpt_tready  (m_rpt_tready),
    .m_rpt_tlast   (m_rpt_tlast),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN STATE
  string  test_name = "";
  int     thresholds = 0;      // loop bounds set at run time, so that Verilator
  int     retire_slots = 0;    // does not unroll the APB calls inside
  int     errors = 0;
  longint cycle = 0;
  real    clk_half_ns = 0.339;
  bit     checks_armed = 0;
  int     lanes = 0;

  // REPORT RESULTS
  string  report_label = "";
  int     report_ready_mode = 0;
  int     report_gap = 0;
  int     report_requested = 0;
  int     report_completed = 0;
  int     report_window = 0;
  longint report_first = 0;    // cycle of the first word
  longint report_last_sb = 0;  // cycle of the last subband word
  longint report_end = 0;      // cycle of the status word
  longint report_start = 0;    // cycle at which START completed
  bit     report_counters = 1;

  // CLOCKS
  // The 100 fs step of the timescale holds both clk periods exactly. At 1 ps
  // the 312.5 ps half period rounded to 313 ps, so clk ran at 626 ps.
  initial begin
    real period_ns;
    clk = 1'b0;
    period_ns = 0.678;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_half_ns = period_ns / 2.0;
    forever #(clk_half_ns) clk = ~clk;
  end

  // pclk runs 16 ps a period slower than 100 MHz, so its edges slip against
  // clk through every phase within a run. At exactly 10 ns and 625 ps every
  // pclk edge would fall 287.5 ps after a clk edge.
  initial begin
    pclk = 1'b0;
    #3.1;
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  real clk_rise_time = -100.0;

  always @(posedge clk) clk_rise_time = $realtime;

  // CLOCK PHASE
  // Gap from the last clk rise to each pclk rise, and its change from one
  // pclk edge to the next, since the run began or clk last changed period
  real      pclk_gap_min = 0.0;
  real      pclk_gap_max = 0.0;
  real      pclk_gap_last = -1.0;
  real      pclk_slip = 0.0;
  int       pclk_gap_edges = 0;
  bit [3:0] pclk_gap_quarters = '0;

  always @(posedge pclk) begin
    real period;
    real gap;
    real slip;
    int  quarter;
    period = 2.0 * clk_half_ns;
    if (clk_rise_time >= 0.0) begin
      gap = $realtime - clk_rise_time;
      if (gap > period - 0.0001) gap -= period;
      if (gap < 0.0) gap = 0.0;
      if (pclk_gap_edges == 0 || gap < pclk_gap_min) pclk_gap_min = gap;
      if (pclk_gap_edges == 0 || gap > pclk_gap_max) pclk_gap_max = gap;
      if (pclk_gap_last >= 0.0) begin
        slip = gap - pclk_gap_last;
        if (slip > 0.5 * period) slip -= period;
        if (slip <= -0.5 * period) slip += period;
        pclk_slip = slip;
      end
      quarter = int'($floor(4.0 * gap / period));
      pclk_gap_quarters[quarter > 3 ? 3 : quarter] = 1'b1;
      pclk_gap_last = gap;
      pclk_gap_edges++;
    end
  end

  task automatic clear_pclk_phase();
    pclk_gap_last = -1.0;
    pclk_gap_edges = 0;
    pclk_gap_quarters = '0;
  endtask

  // The crossings see every phase only if pclk edges met each quarter of the
  // clk period.
  task automatic check_pclk_phase(input string label);
    $display("check %s: pclk slips %0.1f ps a period against clk at %0.1f ps, clk-to-pclk gaps %0.1f to %0.1f ps over %0d pclk edges",
             label, 1000.0 * pclk_slip, 2000.0 * clk_half_ns, 1000.0 * pclk_gap_min, 1000.0 * pclk_gap_max,
             pclk_gap_edges);
    if (pclk_gap_quarters != 4'hF) begin
      fail($sformatf("%s: pclk edges met only quarters %4b of the clk period, the clocks' phase held still", label,
                     pclk_gap_quarters));
    end
  endtask

  // Shortest resets of the specification at the bench's clocks: 30 ns and
  // three pclk periods, and for rst_n whole clk cycles (45 at 678 ps)
  function automatic real presetn_low_ns();
    return RESET_MIN_NS > 6.0 * PCLK_HALF_NS ? RESET_MIN_NS : 6.0 * PCLK_HALF_NS;
  endfunction

  function automatic real rst_n_low_ns();
    real cycles_ns;
    cycles_ns = $ceil(RESET_MIN_NS / (2.0 * clk_half_ns) - 0.001) * 2.0 * clk_half_ns;
    return cycles_ns > presetn_low_ns() ? cycles_ns : presetn_low_ns();
  endfunction

  // clk takes a new period from its next edge on, so that no half period is
  // shorter than the faster period's.
  task automatic set_clk_period(input real period_ns);
    @(negedge clk);
    clk_half_ns = period_ns / 2.0;
    @(posedge clk);
    @(posedge clk);
    clear_pclk_phase();
  endtask

  // FAILURE AND PROGRESS
  task automatic fail(input string message);
    errors++;
    $display("CHECK FAIL at %0.4f ns (clk cycle %0d): %s", $realtime, cycle, message);
    $error("%s", message);
  endtask

  bit quiet = 0;

  task automatic note(input string group, input string message);
    if (!quiet) $display("check %s: %s", group, message);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  // WATCHDOG
  real watchdog_us = 400.0;

  initial begin
    #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
    finish_run();
  end

  // CASE DATA
  logic [31:0] case_config [0:16];
  logic [63:0] case_chan [0:MAX_BEATS-1];
  logic [63:0] case_noise [0:255];
  logic [31:0] case_mi [0:255];
  logic [31:0] case_expect [0:MAX_WORDS-1];
  logic [31:0] case_count_word [0:0];
  string       case_name = "";
  int          case_nrb = 0;
  int          case_nhyp = 0;
  int          case_sb = 0;
  int          case_beats = 0;
  int          case_draws = 0;
  int          case_words = 0;

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    $readmemh({folder, "config.hex"}, case_config);
    $readmemh({folder, "noise.hex"}, case_noise);
    $readmemh({folder, "mitab.hex"}, case_mi);
    $readmemh({folder, "count.hex"}, case_count_word);
    case_name = name;
    case_nrb = int'(case_config[0][8:0]);
    case_nhyp = int'(case_config[0][11:9]) + 1;
    case_sb = 4 << case_config[0][13:12];
    case_beats = 4 * case_nrb * case_nhyp;
    case_draws = 8 * case_nrb * case_nhyp;
    case_words = int'(case_count_word[0]);
    $readmemh({folder, "chan.hex"}, case_chan, 0, case_beats - 1);
    $readmemh({folder, "expect.hex"}, case_expect, 0, case_words - 1);
  endtask

  function automatic logic [31:0] case_status();
    return case_expect[case_words - 1];
  endfunction

  // CQI CAP
  // A capped report is expected to hold the case's own words with every CQI
  // field lowered to the cap, all other bits left as they are.
  int case_capped_words = 0;   // expected words that the cap changes

  function automatic logic [3:0] capped_cqi(input logic [3:0] cqi, input int cap);
    return (cap != 0 && int'(cqi) > cap) ? 4'(cap) : cqi;
  endfunction

  function automatic logic [31:0] capped_word(input logic [31:0] word, input int cap);
    logic [31:0] result;
    result = word;
    if (word[31:28] == 4'h2) begin
      for (int j = 0; j < 6; j++) begin
        result[4 * j +: 4] = capped_cqi(word[4 * j +: 4], cap);
      end
    end else if (word[31:28] == 4'h1) begin
      result[23:20] = capped_cqi(word[23:20], cap);
    end
    return result;
  endfunction

  task automatic load_capped(input string name, input int cap);
    logic [31:0] word;
    load_case(name);
    case_config[0][19:16] = 4'(cap);
    case_capped_words = 0;
    for (int i = 0; i < case_words; i++) begin
      word = capped_word(case_expect[i], cap);
      if (word !== case_expect[i]) case_capped_words++;
      case_expect[i] = word;
    end
    case_name = $sformatf("%s cap %0d", name, cap);
  endtask

  function automatic int lane_draws(input int draws, input int lane);
    if (lane >= lanes) begin
      return 0;
    end
    return (draws - lane + lanes - 1) / lanes;
  endfunction

  string registers_case = "";  // case whose registers the design holds

  // TABLE SHADOW
  // The tables survive every reset, so words already in the design are not
  // written again.
  logic [63:0] noise_shadow [0:255];
  logic [31:0] mi_shadow [0:255];
  bit          noise_known [0:255];
  bit          mi_known [0:255];

  initial begin
    for (int i = 0; i < 256; i++) begin
      noise_shadow[i] = '0;
      mi_shadow[i] = '0;
      noise_known[i] = 0;
      mi_known[i] = 0;
    end
  end

  // APB MASTER
  real         apb_setup_time = 0.0;
  real         apb_done_time = 0.0;
  real         apb_idle_time = -1.0;
  int          apb_last_waits = 0;
  bit          apb_aborted = 0;
  bit          apb_check_waits = 1;
  event        apb_setup_event;
  event        apb_request_event;
  event        apb_done_event;

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  // One process drives the bus, so that the protocol code exists once and
  // the many callers stay small after Verilator inlines them.
  logic [45:0] apb_requests [$];   // {immediate, write, address, data}
  int          apb_requested = 0;
  int          apb_completed = 0;
  logic [31:0] apb_result_data = '0;
  logic        apb_result_error = 1'b0;

  initial begin
    logic [45:0] request;
    logic [11:0] address;
    bit          write;
    int          waits;
    forever begin
      while (apb_requests.size() == 0) @(apb_request_event);
      request = apb_requests.pop_front();
      write = request[44];
      address = request[43:32];

      // With immediate set the setup phase starts now, not after the next
      // pclk edge, so that it can meet the first edge after a reset.
      if (!request[45] && $realtime != apb_idle_time) begin
        @(posedge pclk);
        #(APB_DRIVE_NS);
      end
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = write ? request[31:0] : 32'h0;
      apb_setup_time = $realtime;
      -> apb_setup_event;

      @(posedge pclk);
      #(APB_DRIVE_NS);
      apb_penable = presetn;

      // An APB reset abandons the access, as it resets the bus master too.
      apb_aborted = 0;
      waits = 0;
      forever begin
        @(posedge pclk);
        if (presetn !== 1'b1) begin
          apb_aborted = 1;
          break;
        end
        if (apb_pready === 1'b1) begin
          break;
        end
        waits++;
        if (waits > APB_WAIT_LIMIT) begin
          fail($sformatf("APB %s of 0x%03h: no apb_pready after %0d cycles", write ? "write" : "read", address, waits));
          break;
        end
      end
      apb_result_data = apb_prdata;
      apb_result_error = apb_pslverr;
      apb_done_time = $realtime;
      apb_last_waits = waits;
      if (apb_check_waits && !apb_aborted && address != ADDR_CTRL && address != ADDR_TBL_CMD && waits != 1) begin
        fail($sformatf("APB access to 0x%03h took %0d wait states, expected one", address, waits));
      end
      apb_completed++;
      -> apb_done_event;

      if (!apb_aborted) begin
        #(APB_DRIVE_NS);
      end
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_idle_time = $realtime;
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input bit immediate, output logic [31:0] read_data, output logic error);
    int ticket;
    apb_requested++;
    ticket = apb_requested;
    if (write && address >= ADDR_CONFIG && address < ADDR_TBL_ADDR) begin
      registers_case = "";
    end
    apb_requests.push_back({immediate, write, address, data});
    -> apb_request_event;
    while (apb_completed < ticket) @(apb_done_event);
    read_data = apb_result_data;
    error = apb_result_error;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic        error;
    apb_transfer(1, address, data, 0, read_data, error);
    if (error !== 1'b0) begin
      fail($sformatf("APB write of 0x%08h to 0x%03h ended with apb_pslverr", data, address));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_transfer(0, address, 32'h0, 0, data, error);
    if (error !== 1'b0) begin
      fail($sformatf("APB read of 0x%03h ended with apb_pslverr", address));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value, input string label);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== value) begin
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", label, address, data, value));
    end
  endtask

  task automatic apb_refused(input bit write, input logic [11:0] address, input logic [31:0] data, input string label);
    logic [31:0] read_data;
    logic        error;
    apb_transfer(write, address, data, 0, read_data, error);
    if (error !== 1'b1) begin
      fail($sformatf("%s: %s of 0x%03h was not refused", label, write ? "write" : "read", address));
    end
    if (!write && read_data !== 32'h0) begin
      fail($sformatf("%s: refused read of 0x%03h returned 0x%08h, expected 0", label, address, read_data));
    end
  endtask

  // CHANNEL STREAM DRIVER
  logic [65:0] chan_queue [$];        // {tuser, tlast, tdata}, the front one shown
  bit          frame_watch = 0;       // report A of the framing sweep runs
  string       frame_label = "";
  int          chan_gap_percent = 0;
  bit          chan_shown = 0;
  int          chan_taken = 0;        // beats accepted since the run began
  int          chan_window_limit = 0; // beats that may be accepted in all
  int          chan_close_count = 0;  // count at which no more beats are due
  longint      chan_close_cycle = -1;
  bit          chan_window_open = 0;

  initial begin
    s_chan_tdata = '0;
    s_chan_tvalid = 1'b0;
    s_chan_tuser = 1'b0;
    s_chan_tlast = 1'b0;
  end

  always @(negedge clk) begin
    if (!chan_shown && chan_queue.size() > 0) begin
      if (chan_gap_percent == 0 || ($urandom % 100) >= chan_gap_percent) begin
        chan_shown = 1;
      end
    end
    if (chan_shown) begin
      s_chan_tvalid = 1'b1;
      s_chan_tuser = chan_queue[0][65];
      s_chan_tlast = chan_queue[0][64];
      s_chan_tdata = chan_queue[0][63:0];
    end else begin
      s_chan_tvalid = 1'b0;
      s_chan_tuser = 1'b0;
      s_chan_tlast = 1'b0;
      s_chan_tdata = 64'($urandom) << 32 | 64'($urandom);
    end
  end

  always @(posedge clk) begin
    if (checks_armed && s_chan_tvalid && s_chan_tready === 1'b1) begin
      void'(chan_queue.pop_front());
      chan_shown = 0;
      chan_taken++;
      if (frame_watch && chan_window_open && chan_taken > chan_window_limit) begin
        fail($sformatf("%s: beat taken %0d cycles after the framing error beat, before the next START", frame_label,
                       cycle - chan_close_cycle));
      end else if (!chan_window_open || chan_taken > chan_window_limit) begin
        fail($sformatf("s_chan beat accepted with no report beat due (beat %0d, limit %0d)", chan_taken, chan_window_limit));
      end
      if (chan_taken == chan_close_count) begin
        chan_close_cycle = cycle;
      end
    end
    if (checks_armed && s_chan_tready === 1'b1) begin
      if (!chan_window_open) begin
        fail("s_chan_tready high while no report runs");
      end else if (chan_close_cycle >= 0 && cycle > chan_close_cycle + longint'(READY_GRACE_CYCLES)) begin
        fail($sformatf("s_chan_tready still high %0d cycles after the report's beats ended", cycle - chan_close_cycle));
      end
    end
  end

  // First sample of a report
  // Within a report tready falls only between samples, so the first sample's
  // beats, offered back to back, are taken on four consecutive cycles.
  bit     first_sample_check = 0;
  longint first_beat_cycle = 0;
  real    first_beat_time = 0.0;
  int     first_sample_beats = 4;

  always @(posedge clk) begin
    if (checks_armed && s_chan_tvalid && s_chan_tready === 1'b1) begin
      if (s_chan_tuser) begin
        first_beat_cycle = cycle;
        first_beat_time = $realtime;
        first_sample_beats = 1;
      end else if (first_sample_beats < 4) begin
        if (first_sample_check && cycle != first_beat_cycle + longint'(first_sample_beats)) begin
          fail($sformatf("first sample's beat %0d taken %0d cycles after its first beat, expected %0d",
                         first_sample_beats, cycle - first_beat_cycle, first_sample_beats));
        end
        first_sample_beats++;
      end
    end
  end

  // Beats the design may take
  task automatic chan_open_window(input int close_after, input int extra);
    chan_close_count = chan_taken + close_after;
    chan_window_limit = chan_close_count + extra;
    chan_close_cycle = -1;
    chan_window_open = 1;
  endtask

  // Stream variants
  localparam int STREAM_NORMAL       = 0;
  localparam int STREAM_EARLY_TLAST  = 1;
  localparam int STREAM_EXTRA_TUSER  = 2;
  localparam int STREAM_NO_TLAST     = 3;
  localparam int STREAM_NO_TUSER     = 4;

  task automatic chan_push_case(input int variant, input int position);
    bit user;
    bit last;
    for (int i = 0; i < case_beats; i++) begin
      user = (i == 0);
      last = (i == case_beats - 1);
      if (variant == STREAM_EARLY_TLAST && i == position) last = 1;
      if (variant == STREAM_EXTRA_TUSER && i == position) user = 1;
      if (variant == STREAM_NO_TLAST && i == case_beats - 1) last = 0;
      if (variant == STREAM_NO_TUSER && i == 0) user = 0;
      chan_queue.push_back({user, last, case_chan[i]});
    end
  endtask

  task automatic chan_push_range(input int first, input int count);
    for (int i = first; i < first + count; i++) begin
      chan_queue.push_back({i == 0, i == case_beats - 1, case_chan[i]});
    end
  endtask

  // REPORT STREAM MONITOR
  logic [32:0] rpt_queue [$];    // {tlast, tdata}
  longint      rpt_cycles [$];
  bit          rpt_waiting = 0;
  logic [32:0] rpt_held = '0;
  bit          abort_expected = 1;
  int          abort_words = 0;
  int          core_resets = 0;
  int          rpt_ready_mode = 1;
  int          rpt_stall = 0;
  int          rpt_boundary_stall = 0;

  localparam int READY_LOW    = 0;
  localparam int READY_HIGH   = 1;
  localparam int READY_RANDOM = 2;

  initial begin
    m_rpt_tready = 1'b1;
  end

  always @(negedge clk) begin
    case (rpt_ready_mode)
      READY_LOW: m_rpt_tready = 1'b0;
      READY_HIGH: m_rpt_tready = 1'b1;
      default: begin
        if (rpt_stall > 0) begin
          rpt_stall--;
          m_rpt_tready = 1'b0;
        end else begin
          int pick;
          pick = $urandom % 100;
          m_rpt_tready = 1'b1;
          if (pick < 15) begin
            rpt_stall = 1 + $urandom % 6;
          end else if (pick < 19) begin
            rpt_stall = 20 + $urandom % 60;
          end else if (pick < 20) begin
            rpt_stall = 150 + $urandom % 250;
          end
        end
      end
    endcase
  end

  always @(posedge clk) begin
    if (checks_armed) begin
      if (rpt_waiting && (m_rpt_tvalid !== 1'b1 || {m_rpt_tlast, m_rpt_tdata} !== rpt_held)) begin
        fail($sformatf("m_rpt word 0x%08h changed or withdrawn before acceptance", rpt_held[31:0]));
      end
      if ($isunknown(m_rpt_tvalid) || (m_rpt_tvalid === 1'b1 && $isunknown({m_rpt_tlast, m_rpt_tdata}))) begin
        fail("m_rpt_tvalid, m_rpt_tdata or m_rpt_tlast unknown");
      end
      if ($isunknown(s_chan_tready)) begin
        fail("s_chan_tready unknown");
      end
      if (m_rpt_tvalid === 1'b1 && m_rpt_tready === 1'b1) begin
        if (abort_expected) begin
          if ({m_rpt_tlast, m_rpt_tdata} !== {1'b1, ABORT_STATUS}) begin
            fail($sformatf("first report word after a core reset is 0x%08h (tlast %b), expected 0x%08h with tlast",
                           m_rpt_tdata, m_rpt_tlast, ABORT_STATUS));
          end
          abort_expected = 0;
          abort_words++;
        end else begin
          rpt_queue.push_back({m_rpt_tlast, m_rpt_tdata});
          rpt_cycles.push_back(cycle);
          if (rpt_ready_mode == READY_RANDOM && m_rpt_tdata[31:28] == 4'h1 && rpt_boundary_stall > 0) begin
            rpt_stall = rpt_boundary_stall + $urandom % rpt_boundary_stall;
          end
        end
      end
      rpt_waiting = m_rpt_tvalid === 1'b1 && m_rpt_tready !== 1'b1;
      rpt_held = {m_rpt_tlast, m_rpt_tdata};
    end
  end

  // RESET MONITORS
  always @(negedge rst_n) begin
    core_resets++;
    abort_expected = 1;
    chan_window_open = 0;
    rpt_waiting = 0;
    if (checks_armed) begin
      #0.001;
      if (s_chan_tready !== 1'b0 || m_rpt_tvalid !== 1'b0) begin
        fail("s_chan_tready or m_rpt_tvalid did not fall at once with rst_n");
      end
    end
  end

  // The release passes two synchronizer stages, so m_rpt_tvalid is still low
  // after the first clk edge. A release that meets a clk edge is skipped,
  // because that edge may count as the first.
  always @(posedge rst_n) begin
    real since;
    since = $realtime - clk_rise_time;
    if (checks_armed && test_mode === 1'b0 && since > 0.002 && since < 2.0 * clk_half_ns - 0.002) begin
      @(posedge clk);
      @(negedge clk);
      if (rst_n === 1'b1 && m_rpt_tvalid !== 1'b0) begin
        fail("m_rpt_tvalid rose at the first clk edge after rst_n, ahead of the two synchronizer stages");
      end
    end
  end

  always @(posedge clk) begin
    if (checks_armed && rst_n === 1'b0 && (s_chan_tready !== 1'b0 || m_rpt_tvalid !== 1'b0)) begin
      fail("s_chan_tready or m_rpt_tvalid high while rst_n is low");
    end
  end

  always @(negedge presetn) begin
    registers_case = "";
    if (checks_armed) begin
      #0.001;
      if (apb_pready !== 1'b0) begin
        fail("apb_pready did not fall at once with presetn");
      end
    end
  end

  // presetn passes two synchronizer stages too, and apb_pready leaves the
  // response register, so an access waiting at the release sees apb_pready
  // no earlier than the third pclk edge.
  real pclk_rise_time = -100.0;

  always @(posedge pclk) pclk_rise_time = $realtime;

  always @(posedge presetn) begin
    real since;
    since = $realtime - pclk_rise_time;
    if (checks_armed && test_mode === 1'b0 && since > 0.002 && since < 2.0 * PCLK_HALF_NS - 0.002) begin
      @(posedge pclk);
      @(posedge pclk);
      #(APB_DRIVE_NS);
      if (presetn === 1'b1 && apb_pready !== 1'b0) begin
        fail("apb_pready rose at the second pclk edge after presetn, ahead of the two synchronizer stages");
      end
    end
  end

  always @(posedge pclk) begin
    if (checks_armed) begin
      if (presetn === 1'b0 && apb_pready !== 1'b0) begin
        fail("apb_pready high while presetn is low");
      end
      if (presetn === 1'b1 && $isunknown(apb_pready)) begin
        fail("apb_pready unknown");
      end
      if (apb_psel && apb_penable && apb_pready === 1'b1 && $isunknown({apb_pslverr, apb_prdata})) begin
        fail("apb_pslverr or apb_prdata unknown at the end of an access");
      end
    end
  end

  // WAITS
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_abort_word(input string label);
    int waited;
    waited = 0;
    while (abort_expected) begin
      @(posedge clk);
      waited++;
      if (waited > 5000) begin
        fail($sformatf("%s: no ABORT status word after the core reset", label));
        return;
      end
    end
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit, input string label);
    logic [31:0] data;
    for (int i = 0; i < limit; i++) begin
      apb_read(ADDR_STATUS, data);
      if ((data & mask) == value) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS stayed 0x%08h, waiting for 0x%08h under mask 0x%08h", label, data, value, mask));
  endtask

  task automatic wait_idle(input string label);
    wait_status(32'h3, 32'h0, 4000, label);
  endtask

  task automatic pop_word(input string label, input int limit, output logic [32:0] word, output longint when, output bit ok);
    int waited;
    waited = 0;
    ok = 0;
    while (rpt_queue.size() == 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: no report word for %0d cycles", label, limit));
        return;
      end
    end
    word = rpt_queue.pop_front();
    when = rpt_cycles.pop_front();
    ok = 1;
  endtask

  // RESETS
  task automatic pulse_core_reset(input real low_ns);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(input real low_ns);
    presetn = 1'b0;
    #(low_ns);
    presetn = 1'b1;
  endtask

  // Power-on reset
  task automatic power_on();
    rst_n = 1'b0;
    presetn = 1'b0;
    #20;
    checks_armed = 1;
    #30;
    presetn = 1'b1;
    rst_n = 1'b1;
    wait_status(32'h2, 32'h0, 50, "power on");
    wait_abort_word("power on");
    apb_read(ADDR_LANES, lanes);
    if (lanes < 3 || lanes > 8) begin
      fail($sformatf("LANES reads %0d, expected 3 to 8", lanes));
    end
  endtask

  // PROGRAMMING
  task automatic write_table_word(input bit noise, input int index, input logic [63:0] value);
    apb_write(ADDR_TBL_ADDR, {23'h0, noise, 8'(index)});
    apb_write(ADDR_TBL_DATA0, value[31:0]);
    if (noise) begin
      apb_write(ADDR_TBL_DATA1, value[63:32]);
    end
    apb_write(ADDR_TBL_CMD, 32'h1);
    if (noise) begin
      noise_shadow[index] = value;
      noise_known[index] = 1;
    end else begin
      mi_shadow[index] = value[31:0];
      mi_known[index] = 1;
    end
  endtask

  task automatic read_table_word(input bit noise, input int index, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    apb_write(ADDR_TBL_ADDR, {23'h0, noise, 8'(index)});
    apb_write(ADDR_TBL_CMD, 32'h2);
    apb_read(ADDR_TBL_DATA0, low);
    apb_read(ADDR_TBL_DATA1, high);
    if (!noise && high !== 32'h0) begin
      fail($sformatf("MI word %0d reads TBL_DATA1 as 0x%08h, expected 0", index, high));
    end
    value = {high, low};
  endtask

  task automatic check_table_word(input bit noise, input int index, input string label);
    logic [63:0] value;
    logic [63:0] expected;
    read_table_word(noise, index, value);
    expected = noise ? noise_shadow[index] : {32'h0, mi_shadow[index]};
    if (value !== expected) begin
      fail($sformatf("%s: %s word %0d reads 0x%016h, expected 0x%016h", label, noise ? "noise" : "MI",
                     index, value, expected));
    end
  endtask

  // Table load, only the words the design lacks
  task automatic program_tables(input bit every_word);
    int noise_words;
    int written;
    noise_words = every_word || case_draws > 256 ? 256 : case_draws;
    written = 0;
    for (int i = 0; i < noise_words; i++) begin
      if (!noise_known[i] || noise_shadow[i] !== case_noise[i]) begin
        write_table_word(1, i, case_noise[i]);
        written++;
      end
    end
    for (int i = 0; i < 256; i++) begin
      if (!mi_known[i] || mi_shadow[i] !== case_mi[i]) begin
        write_table_word(0, i, {32'h0, case_mi[i]});
        written++;
      end
    end
    if (written > 0) begin
      note("tables", $sformatf("%0d words written for case %s", written, case_name));
    end
  endtask

  task automatic program_registers();
    if (registers_case == case_name) begin
      return;
    end
    apb_write(ADDR_CONFIG, case_config[0]);
    apb_write(ADDR_SEED, case_config[1]);
    for (int k = 0; k < thresholds; k++) begin
      apb_write(ADDR_THR + 12'(4 * k), case_config[2 + k]);
    end
    registers_case = case_name;
  endtask

  task automatic start_report(input string label);
    logic [31:0] read_data;
    logic        error;
    apb_transfer(1, ADDR_CTRL, 32'h1, 0, read_data, error);
    report_start = cycle;
    if (error !== 1'b0) begin
      fail($sformatf("%s: START refused", label));
    end
  endtask

  // REPORT CHECKS
  // Report against the case
  task automatic receive_report(input string label, input logic [31:0] status_flags);
    logic [32:0] word;
    logic [31:0] expected;
    longint      when;
    bit          ok;
    int          limit;
    int          mismatches;
    limit = 40 * case_draws + 20000;
    mismatches = 0;
    report_first = 0;
    report_last_sb = 0;
    report_end = 0;
    for (int i = 0; i < case_words; i++) begin
      pop_word(label, limit, word, when, ok);
      if (!ok) return;
      expected = case_expect[i];
      if (i == case_words - 1) begin
        expected = expected | status_flags;
      end
      if (word[31:0] !== expected || word[32] !== (i == case_words - 1)) begin
        fail($sformatf("%s: report word %0d is 0x%08h (tlast %b), expected 0x%08h (tlast %b)", label, i,
                       word[31:0], word[32], expected, i == case_words - 1));
        mismatches++;
      end
      if (i == 0) report_first = when;
      if (word[31:28] == 4'h2) report_last_sb = when;
      report_end = when;
    end
    if (mismatches == 0) begin
      note(label, $sformatf("%0d report words match case %s", case_words, case_name));
    end
  endtask

  // Held copies after a report
  task automatic check_counters(input string label, input logic [31:0] status);
    logic [31:0] data;
    int          draws;
    apb_expect(ADDR_RPT_STATUS, status, {label, " RPT_STATUS"});
    apb_read(ADDR_PERF_DRAWS, data);
    draws = int'(data);
    if (draws != case_draws) begin
      fail($sformatf("%s: PERF_DRAWS %0d, expected %0d", label, draws, case_draws));
    end
    apb_expect(ADDR_LANES, lanes, {label, " LANES"});
    for (int k = 0; k < retire_slots; k++) begin
      apb_expect(ADDR_PERF_RETIRE + 12'(4 * k), 32 * lane_draws(case_draws, k), $sformatf("%s PERF_RETIRE[%0d]", label, k));
    end
    apb_read(ADDR_PERF_WINDOW, data);
    report_window = int'(data);
    if (report_window < 32 * ((case_draws - 1) / lanes) || report_window < 4 * (case_draws - 1)) begin
      fail($sformatf("%s: PERF_WINDOW %0d is below the issue schedule's minimum", label, report_window));
    end
    note(label, $sformatf("counters: %0d draws, window %0d cycles, %0d lanes", draws, report_window, lanes));
  endtask

  function automatic real excess_pct(input int window, input int draws);
    return (real'(window) / (real'(draws - 1) * 32.0 / real'(lanes)) - 1.0) * 100.0;
  endfunction

  // One whole report
  task automatic run_report(input string label, input int ready_mode, input int gap_percent);
    logic [31:0] flags;
    program_tables(0);
    program_registers();
    flags = chan_queue.size() > 0 ? FLAG_DROP : 32'h0;
    rpt_ready_mode = ready_mode;
    chan_gap_percent = gap_percent;
    chan_push_case(STREAM_NORMAL, 0);
    chan_open_window(chan_queue.size(), 0);
    start_report(label);
    receive_report(label, flags);
    wait_idle(label);
    if (report_counters) begin
      check_counters(label, case_status() | flags);
    end
  endtask

  // Reports run in one process of their own, for the same reason as the APB master.
  event report_request_event;
  event report_done_event;

  initial begin
    forever begin
      while (report_requested == report_completed) @(report_request_event);
      run_report(report_label, report_ready_mode, report_gap);
      report_completed++;
      -> report_done_event;
    end
  end

  task automatic run_simple(input string label, input int ready_mode, input int gap_percent);
    report_label = label;
    report_ready_mode = ready_mode;
    report_gap = gap_percent;
    report_requested++;
    -> report_request_event;
    while (report_completed != report_requested) @(report_done_event);
  endtask

  // Report cut short by a framing error
  task automatic receive_cut_report(input string label, input logic [31:0] flags, input int min_words);
    logic [32:0] word;
    longint      when;
    bit          ok;
    int          index;
    int          hyps;
    hyps = 0;
    index = 0;
    forever begin
      pop_word(label, 20000, word, when, ok);
      if (!ok) return;
      if (word[31:28] == 4'hF) break;
      if (word[32] !== 1'b0 || index >= case_words - 1 || word[31:0] !== case_expect[index]) begin
        fail($sformatf("%s: word %0d is 0x%08h (tlast %b), not the case's word 0x%08h", label, index, word[31:0],
                       word[32], case_expect[index]));
      end
      if (word[31:28] == 4'h1) hyps++;
      index++;
    end
    if (word !== {1'b1, 4'hF, 4'(hyps), 24'h0 | flags[23:0]}) begin
      fail($sformatf("%s: status word 0x%08h (tlast %b), expected 0x%08h with tlast", label, word[31:0], word[32],
                     {4'hF, 4'(hyps), 24'h0 | flags[23:0]}));
    end
    if (index < min_words) begin
      fail($sformatf("%s: only %0d words before the status word, expected at least %0d", label, index, min_words));
    end
    note(label, $sformatf("%0d words as expected, then status 0x%08h", index, word[31:0]));
  endtask

  // Words left by a core reset
  task automatic flush_cut_words(input string label);
    logic [32:0] word;
    int          index;
    index = 0;
    while (rpt_queue.size() > 0) begin
      word = rpt_queue.pop_front();
      void'(rpt_cycles.pop_front());
      if (index >= case_words || word[31:0] !== case_expect[index] || word[32] !== (index == case_words - 1)) begin
        fail($sformatf("%s: word %0d before the reset is 0x%08h, not the case's word", label, index, word[31:0]));
      end
      index++;
    end
    note(label, $sformatf("%0d words before the reset form a prefix of the report", index));
  endtask

  function automatic int hyp0_words();
    int count;
    count = 0;
    for (int i = 0; i < case_words - 1; i++) begin
      if (case_expect[i][27:24] == 4'h0) count++;
    end
    return count;
  endfunction

  // RUN: WORKLOAD
  task automatic test_workload();
    int     window;
    longint first_cycle;
    longint last_sb_cycle;
    int     first_group_draw;
    real    counter_pct;
    real    ideal_port;
    real    port_excess_cycles;
    real    counter_excess_cycles;
    real    port_pct;

    load_case("workload");
    run_simple("workload", READY_HIGH, 0);
    window = report_window;
    first_cycle = report_first;
    last_sb_cycle = report_last_sb;

    if (window > int'(report_end - report_start)) begin
      fail($sformatf("workload: PERF_WINDOW %0d longer than START to status word (%0d)", window,
                     report_end - report_start));
    end
    counter_pct = excess_pct(window, case_draws);
    counter_excess_cycles = real'(window) - real'(case_draws - 1) * 32.0 / real'(lanes);

    // The first and the last subband words leave the same pipeline, so
    // their distance is the issue time of the draws between them.
    first_group_draw = 8 * (6 * case_sb < case_nrb ? 6 * case_sb : case_nrb) - 1;
    ideal_port = real'(case_draws - 1 - first_group_draw) * 32.0 / real'(lanes);
    port_excess_cycles = real'(last_sb_cycle - first_cycle) - ideal_port;
    port_pct = (real'(last_sb_cycle - first_cycle) / ideal_port - 1.0) * 100.0;
    note("workload", $sformatf("port window %0d cycles over %0d draws, excess %0.3f%% (%0.1f cycles)",
                               last_sb_cycle - first_cycle, case_draws - 1 - first_group_draw, port_pct,
                               port_excess_cycles));
    note("workload", $sformatf("counter excess %0.3f%% (%0.1f cycles)", counter_pct, counter_excess_cycles));
    if (port_excess_cycles < -PORT_SLACK_CYCLES || port_excess_cycles > counter_excess_cycles + PORT_SLACK_CYCLES) begin
      fail($sformatf("workload: port excess %0.1f cycles disagrees with the counters' %0.1f", port_excess_cycles,
                     counter_excess_cycles));
    end
    $display("FIGURE draw_excess_pct %0.3f", counter_pct);
    if (counter_pct > EXCESS_LIMIT_PCT) begin
      fail($sformatf("workload: draw excess %0.3f%% above %0.1f%%", counter_pct, EXCESS_LIMIT_PCT));
    end
  endtask

  // RUN: FULL
  task automatic test_full();
    load_case("full");
    run_simple("full", READY_HIGH, 0);
    note("full", $sformatf("draw excess %0.3f%%", excess_pct(report_window, case_draws)));
  endtask

  // High SNR
  // One sample whose layers are orthogonal, layer 0 at (strong_i, strong_q)
  // on every antenna and layer 1 at (0, -amplitude) on antennas 0 and 2 and
  // (0, +amplitude) on 1 and 3, as a one-RB report per noise variance. swap
  // exchanges the two columns.
  function automatic logic [63:0] orthogonal_beat(input int antenna, input int amplitude, input int noise,
                                                  input int strong_i = 600, input int strong_q = 0,
                                                  input bit swap = 0);
    logic [23:0] fixed;
    logic [23:0] alternating;
    fixed = {12'(strong_q), 12'(strong_i)};
    alternating = {12'(antenna % 2 == 0 ? -amplitude : amplitude), 12'h0};
    return {antenna == 0 ? 16'(noise) : 16'h0, swap ? {fixed, alternating} : {alternating, fixed}};
  endfunction

  task automatic orthogonal_report(input string label, input int amplitude, input int noise, output int mi,
                                   input int strong_i = 600, input int strong_q = 0, input bit swap = 0);
    logic [32:0] words [3];
    logic [31:0] expected [3];
    longint      when;
    bit          ok;
    int          cqi;
    mi = -1;
    for (int r = 0; r < 4; r++) begin
      chan_queue.push_back({r == 0, r == 3, orthogonal_beat(r, amplitude, noise, strong_i, strong_q, swap)});
    end
    chan_open_window(4, 0);
    start_report(label);
    for (int i = 0; i < 3; i++) begin
      pop_word(label, 5000, words[i], when, ok);
      if (!ok) return;
    end
    wait_idle(label);

    // Every CQI is the count of thresholds at or below the wideband MI, since
    // the one subband holds the same draws.
    mi = int'(words[1][15:0]);
    cqi = 0;
    for (int k = 0; k < thresholds; k++) begin
      if (mi >= int'(case_config[2 + k][15:0])) cqi++;
    end
    expected[0] = {4'h2, 4'h0, 20'h0, 4'(cqi)};
    expected[1] = {4'h1, 4'h0, 4'(cqi), 4'h0, 16'(mi)};
    expected[2] = 32'hF100_0000;
    for (int i = 0; i < 3; i++) begin
      if (words[i] !== {i == 2, expected[i]}) begin
        fail($sformatf("%s: report word %0d is 0x%08h (tlast %b), expected 0x%08h (tlast %b)", label, i,
                       words[i][31:0], words[i][32], expected[i], i == 2));
      end
    end
  endtask

  // More SNR on the same channel never gives less MI. With equal layers every
  // LLR is far beyond the MI table's last steps (entries of 1024) from N = 8
  // down, so the wideband MI is 0xFFFF. N = 0 is taken as 1.
  task automatic high_snr_sweep();
    string names [$];
    int    amplitudes [$];
    int    noises [$];
    int    mi [$];
    int    value;
    string label;
    string values;

    names = '{"QPSK", "16QAM", "64QAM", "256QAM"};
    amplitudes = '{600, 150};
    noises = '{64, 32, 16, 8, 4, 2, 1, 0};
    load_case("qam256");
    program_tables(0);
    program_registers();
    rpt_ready_mode = READY_HIGH;
    foreach (amplitudes[a]) begin
      foreach (names[m]) begin
        apb_write(ADDR_CONFIG, 32'h1 | (32'(m) << 14));
        mi.delete();
        values = "";
        foreach (noises[n]) begin
          label = $sformatf("high SNR, %s, layer 1 at %0d, N = %0d", names[m], amplitudes[a], noises[n]);
          orthogonal_report(label, amplitudes[a], noises[n], value);
          mi.push_back(value);
          values = {values, $sformatf(" %0d:%04h", noises[n], value[15:0])};
          if (n > 0 && value < mi[n - 1]) begin
            fail($sformatf("%s: wideband MI 0x%04h, below 0x%04h at N = %0d", label, value[15:0],
                           mi[n - 1][15:0], noises[n - 1]));
          end
          if (amplitudes[a] == 600 && noises[n] <= 8 && value != 32'hFFFF) begin
            fail($sformatf("%s: wideband MI 0x%04h, expected 0xFFFF (1.000)", label, value[15:0]));
          end
          if (noises[n] == 0 && value != mi[n - 1]) begin
            fail($sformatf("%s: wideband MI 0x%04h, not that of N = 1 (0x%04h)", label, value[15:0],
                           mi[n - 1][15:0]));
          end
        end
        note("modes", $sformatf("high SNR, %s, layer 1 at %0d, wideband MI by N:%s", names[m], amplitudes[a],
                                values));
      end
    end
  endtask

  // Unequal layers
  // Orthogonal layers keep r12 at 0, so the weak layer's r22, draws and LLRs
  // follow its own energy and its own N alone. Both strong columns below are
  // held at their floors, at the summed SNR of 39 dB where every LLR of theirs
  // is past the MI table's last steps, so the report must not depend on which
  // of the two is sent. A floor shared by both columns would give the weak
  // layer N = 22 or 256 instead.
  function automatic int column_floor(input longint energy);
    return int'(energy >> 17) + 1;
  endfunction

  task automatic unequal_layer_sweep();
    string names [$];
    int    strong_amplitudes [$];
    int    weak_amplitudes [$];
    int    noises [$];
    int    mi [2][$];
    int    strong_floors [2];
    int    weak_floor;
    int    strong_level;
    int    weak_level;
    int    value;
    string label;
    string values;

    names = '{"QPSK", "16QAM", "64QAM", "256QAM"};
    strong_amplitudes = '{600, 2047};
    weak_amplitudes = '{150, 50};
    noises = '{8, 4, 2, 1, 0};
    foreach (strong_amplitudes[s]) begin
      strong_level = strong_amplitudes[s];
      strong_floors[s] = column_floor(8 * longint'(strong_level) * strong_level);
      if (strong_floors[s] <= noises[0]) begin
        fail($sformatf("unequal layers: strong column at %0d has floor %0d, not above N = %0d", strong_level,
                       strong_floors[s], noises[0]));
      end
    end
    load_case("qam256");
    program_tables(0);
    program_registers();
    rpt_ready_mode = READY_HIGH;
    foreach (weak_amplitudes[w]) begin
      weak_level = weak_amplitudes[w];
      weak_floor = column_floor(4 * longint'(weak_level) * weak_level);
      if (weak_floor > 1) begin
        fail($sformatf("unequal layers: weak column at %0d has floor %0d, above N = 1", weak_level, weak_floor));
      end
      foreach (names[m]) begin
        apb_write(ADDR_CONFIG, 32'h1 | (32'(m) << 14));
        for (int swap = 0; swap < 2; swap++) begin
          mi[0].delete();
          mi[1].delete();
          values = "";
          foreach (noises[n]) begin
            foreach (strong_amplitudes[s]) begin
              strong_level = strong_amplitudes[s];
              label = $sformatf("unequal layers, %s, layer %0d at %0d, layer %0d at %0d, N = %0d", names[m],
                                1 - swap, weak_level, swap, strong_level, noises[n]);
              orthogonal_report(label, weak_level, noises[n], value, strong_level, strong_level, swap);
              mi[s].push_back(value);
              if (n > 0 && value < mi[s][n - 1]) begin
                fail($sformatf("%s: wideband MI 0x%04h, below 0x%04h at N = %0d", label, value[15:0],
                               mi[s][n - 1][15:0], noises[n - 1]));
              end
              if (noises[n] == 0 && value != mi[s][n - 1]) begin
                fail($sformatf("%s: wideband MI 0x%04h, not that of N = 1 (0x%04h)", label, value[15:0],
                               mi[s][n - 1][15:0]));
              end
            end

            // orthogonal_report ties every other word to the wideband MI
            if (mi[1][n] != mi[0][n]) begin
              fail($sformatf("%s: wideband MI 0x%04h, but 0x%04h with layer %0d at %0d", label, mi[1][n][15:0],
                             mi[0][n][15:0], swap, strong_amplitudes[0]));
            end
            values = {values, $sformatf(" %0d:%04h", noises[n], mi[0][n][15:0])};
          end
          note("modes", {$sformatf("unequal layers, %s, layer %0d at %0d (floor %0d), ", names[m], 1 - swap,
                                   weak_level, weak_floor),
                         $sformatf("layer %0d at %0d or %0d (floor %0d or %0d), wideband MI by N:%s", swap,
                                   strong_amplitudes[0], strong_amplitudes[1], strong_floors[0], strong_floors[1],
                                   values)});
        end
      end
    end
  endtask

  // RUN: MODES
  // ramp and weak come last, since their own MI tables replace the default
  // table that the others and the high-SNR and unequal-layer sweeps share.
  task automatic test_modes();
    string names [15];
    names = '{"qpsk", "qam16", "qam64", "qam256", "order", "narrow", "single", "overflow", "rotation", "divisor", "highsnr", "unequal", "faint", "ramp", "weak"};
    foreach (names[i]) begin
      if (names[i] == "ramp") begin
        high_snr_sweep();
        unequal_layer_sweep();
      end
      load_case(names[i]);
      run_simple(names[i], READY_HIGH, 30);
    end
  endtask

  // RUN: BACKPRESSURE
  // Tready held low over the whole report, then random
  task automatic held_report(input string label);
    program_tables(0);
    program_registers();
    rpt_ready_mode = READY_LOW;
    chan_push_case(STREAM_NORMAL, 0);
    chan_open_window(chan_queue.size(), 0);
    start_report(label);
    wait_cycles(3000);
    rpt_ready_mode = READY_RANDOM;
    receive_report(label, 32'h0);
    wait_idle(label);
    check_counters(label, case_status());
  endtask

  task automatic test_backpressure();
    load_case("small2");
    rpt_boundary_stall = 200;
    run_simple("random", READY_RANDOM, 10);
    held_report("held");

    rpt_boundary_stall = 500;
    run_simple("long stalls", READY_RANDOM, 20);

    // One RB per hypothesis: the report outgrows the FIFO while issue stops
    load_case("narrow");
    held_report("narrow held");
  endtask

  // RUN: APB
  task automatic test_apb();
    logic [31:0] previous_status;
    logic [31:0] previous_window;
    logic [31:0] previous_draws;
    logic [31:0] previous_retire [8];
    logic [11:0] unmapped [9];
    logic [11:0] read_only [7];
    int          changed;

    // Reset values, with the core still in reset
    rst_n = 1'b0;
    presetn = 1'b0;
    #20;
    checks_armed = 1;
    #30;
    presetn = 1'b1;
    wait_cycles(20);
    apb_expect(ADDR_ID, ID_VALUE, "ID");
    apb_expect(ADDR_STATUS, 32'h2, "STATUS in core reset");
    apb_expect(ADDR_CONFIG, 32'h0, "CONFIG reset");
    apb_expect(ADDR_SEED, 32'h0, "SEED reset");
    for (int k = 0; k < thresholds; k++) begin
      apb_expect(ADDR_THR + 12'(4 * k), 32'h0, $sformatf("THR[%0d] reset", k));
    end
    apb_expect(ADDR_TBL_ADDR, 32'h0, "TBL_ADDR reset");
    apb_expect(ADDR_TBL_DATA0, 32'h0, "TBL_DATA0 reset");
    apb_expect(ADDR_TBL_DATA1, 32'h0, "TBL_DATA1 reset");
    apb_expect(ADDR_RPT_STATUS, 32'h0, "RPT_STATUS reset");
    apb_expect(ADDR_PERF_WINDOW, 32'h0, "PERF_WINDOW reset");
    apb_expect(ADDR_PERF_DRAWS, 32'h0, "PERF_DRAWS reset");
    for (int k = 0; k < retire_slots; k++) begin
      apb_expect(ADDR_PERF_RETIRE + 12'(4 * k), 32'h0, $sformatf("PERF_RETIRE[%0d] reset", k));
    end
    apb_read(ADDR_LANES, lanes);
    if (lanes < 3 || lanes > 8) begin
      fail($sformatf("LANES reads %0d, expected 3 to 8", lanes));
    end
    apb_write(ADDR_CONFIG, 32'h0000_0006);
    apb_refused(1, ADDR_CTRL, 32'h1, "START in core reset");
    apb_refused(1, ADDR_TBL_CMD, 32'h1, "TBL_CMD in core reset");
    note("apb", "ID, reset values and refusals while the core is in reset");

    rst_n = 1'b1;
    wait_status(32'h2, 32'h0, 50, "core reset release");
    wait_abort_word("apb");

    // Read-write registers
    apb_write(ADDR_CONFIG, 32'h0000_F111);
    apb_expect(ADDR_CONFIG, 32'h0000_F111, "CONFIG");
    apb_write(ADDR_SEED, 32'hA5C3_0F96);
    apb_expect(ADDR_SEED, 32'hA5C3_0F96, "SEED");
    for (int k = 0; k < thresholds; k++) begin
      apb_write(ADDR_THR + 12'(4 * k), 32'h1111 * (k + 1));
    end
    for (int k = 0; k < thresholds; k++) begin
      apb_expect(ADDR_THR + 12'(4 * k), 32'h1111 * (k + 1), $sformatf("THR[%0d]", k));
    end
    apb_write(ADDR_TBL_ADDR, 32'h1A5);
    apb_expect(ADDR_TBL_ADDR, 32'h1A5, "TBL_ADDR");
    apb_write(ADDR_TBL_DATA0, 32'h1234_5678);
    apb_expect(ADDR_TBL_DATA0, 32'h1234_5678, "TBL_DATA0");
    apb_write(ADDR_TBL_DATA1, 32'h9ABC_DEF0);
    apb_expect(ADDR_TBL_DATA1, 32'h9ABC_DEF0, "TBL_DATA1");
    note("apb", "read-write registers read back");

    // Read-only registers and unmapped addresses
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_RPT_STATUS, ADDR_PERF_WINDOW, ADDR_PERF_DRAWS, ADDR_LANES, ADDR_PERF_RETIRE};
    foreach (read_only[i]) begin
      apb_refused(1, read_only[i], 32'hFFFF_FFFF, "write to read-only register");
    end
    apb_refused(1, ADDR_PERF_RETIRE + 12'h1C, 32'hFFFF_FFFF, "write to read-only register");
    apb_expect(ADDR_ID, ID_VALUE, "ID after write");
    apb_expect(ADDR_STATUS, 32'h0, "STATUS after write");
    apb_expect(ADDR_RPT_STATUS, 32'h0, "RPT_STATUS after write");
    apb_expect(ADDR_PERF_WINDOW, 32'h0, "PERF_WINDOW after write");
    apb_expect(ADDR_PERF_DRAWS, 32'h0, "PERF_DRAWS after write");
    apb_expect(ADDR_LANES, lanes, "LANES after write");
    apb_expect(ADDR_PERF_RETIRE, 32'h0, "PERF_RETIRE[0] after write");
    apb_expect(ADDR_PERF_RETIRE + 12'h1C, 32'h0, "PERF_RETIRE[7] after write");

    unmapped = '{12'h014, 12'h03C, 12'h07C, 12'h0FC, 12'h110, 12'h1FC, 12'h230, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      apb_refused(0, unmapped[i], 32'h0, "read of unmapped address");
      apb_refused(1, unmapped[i], 32'hFFFF_FFFF, "write to unmapped address");
    end
    apb_expect(ADDR_CONFIG, 32'h0000_F111, "CONFIG after unmapped writes");
    apb_expect(ADDR_SEED, 32'hA5C3_0F96, "SEED after unmapped writes");
    apb_expect(ADDR_TBL_ADDR, 32'h1A5, "TBL_ADDR after unmapped writes");
    apb_expect(ADDR_THR + 12'h38, 32'h1111 * 15, "THR[14] after unmapped writes");
    note("apb", "read-only and unmapped accesses refused with no effect");

    // Command values with no action
    apb_write(ADDR_CTRL, 32'h0000_0000);
    apb_refused(1, ADDR_TBL_CMD, 32'h0000_0003, "TBL_CMD 3");
    wait_cycles(100);
    apb_expect(ADDR_STATUS, 32'h0, "STATUS after CTRL 0 and TBL_CMD 3");
    apb_expect(ADDR_TBL_DATA0, 32'h1234_5678, "TBL_DATA0 after TBL_CMD 3");
    apb_expect(ADDR_TBL_DATA1, 32'h9ABC_DEF0, "TBL_DATA1 after TBL_CMD 3");
    note("apb", "CTRL 0 starts nothing, TBL_CMD 3 refused");

    // START with an RB count out of range
    chan_window_open = 0;
    apb_write(ADDR_CONFIG, 32'h0000_0000);
    apb_refused(1, ADDR_CTRL, 32'h1, "START with NRB 0");
    apb_write(ADDR_CONFIG, 32'h0000_0112);
    apb_refused(1, ADDR_CTRL, 32'h1, "START with NRB 274");
    apb_write(ADDR_CONFIG, 32'h0000_01FF);
    apb_refused(1, ADDR_CTRL, 32'h1, "START with NRB 511");
    wait_cycles(100);
    apb_expect(ADDR_STATUS, 32'h0, "STATUS after refused START");
    note("apb", "START refused for NRB 0, 274 and 511");

    // Full table load and readback
    load_case("small");
    program_tables(1);
    for (int i = 0; i < 256; i++) begin
      check_table_word(1, i, "noise readback");
      check_table_word(0, i, "MI readback");
    end
    note("apb", "both tables read back whole");

    run_simple("small", READY_HIGH, 0);
    apb_read(ADDR_RPT_STATUS, previous_status);
    apb_read(ADDR_PERF_WINDOW, previous_window);
    apb_read(ADDR_PERF_DRAWS, previous_draws);
    for (int k = 0; k < retire_slots; k++) begin
      apb_read(ADDR_PERF_RETIRE + 12'(4 * k), previous_retire[k]);
    end

    // Second table load over the first
    load_case("small2");
    changed = 0;
    for (int i = 0; i < 256; i++) begin
      if (case_noise[i] !== noise_shadow[i]) changed++;
    end
    program_tables(1);
    for (int i = 0; i < 256; i += 37) begin
      check_table_word(1, i, "second load readback");
      check_table_word(0, i, "second load readback");
    end
    note("apb", $sformatf("second table load changed %0d noise words", changed));

    // Refusals and held copies while a report runs
    program_registers();
    rpt_ready_mode = READY_HIGH;
    chan_push_range(0, case_beats / 2);
    chan_open_window(case_beats, 0);
    start_report("small2");
    wait_cycles(400);
    apb_expect(ADDR_STATUS, 32'h1, "STATUS while a report runs");
    apb_expect(ADDR_RPT_STATUS, previous_status, "RPT_STATUS during report");
    apb_expect(ADDR_PERF_WINDOW, previous_window, "PERF_WINDOW during report");
    apb_expect(ADDR_PERF_DRAWS, previous_draws, "PERF_DRAWS during report");
    for (int k = 0; k < retire_slots; k++) begin
      apb_expect(ADDR_PERF_RETIRE + 12'(4 * k), previous_retire[k], $sformatf("PERF_RETIRE[%0d] during report", k));
    end
    apb_refused(1, ADDR_CONFIG, 32'h0000_0001, "CONFIG while BUSY");
    apb_refused(1, ADDR_SEED, 32'h0000_0001, "SEED while BUSY");
    apb_refused(1, ADDR_THR, 32'h0000_0001, "THR[0] while BUSY");
    apb_refused(1, ADDR_THR + 12'h38, 32'h0000_0001, "THR[14] while BUSY");
    apb_refused(1, ADDR_CTRL, 32'h1, "START while BUSY");
    apb_write(ADDR_TBL_ADDR, 32'h105);
    apb_write(ADDR_TBL_DATA0, ~noise_shadow[5][31:0]);
    apb_write(ADDR_TBL_DATA1, ~noise_shadow[5][63:32]);
    apb_refused(1, ADDR_TBL_CMD, 32'h1, "table write while BUSY");
    apb_refused(1, ADDR_TBL_CMD, 32'h2, "table read while BUSY");
    apb_expect(ADDR_TBL_DATA0, ~noise_shadow[5][31:0], "TBL_DATA0 after refused read");
    apb_expect(ADDR_CONFIG, case_config[0], "CONFIG after refused write");
    apb_expect(ADDR_SEED, case_config[1], "SEED after refused write");
    apb_expect(ADDR_THR, case_config[2], "THR[0] after refused write");
    apb_expect(ADDR_THR + 12'h38, case_config[16], "THR[14] after refused write");
    chan_push_range(case_beats / 2, case_beats - case_beats / 2);
    receive_report("small2", 32'h0);
    wait_idle("small2");
    check_counters("small2", case_status());
    check_table_word(1, 5, "after refused table write");
    note("apb", "refusals while BUSY; held copies during the report");

    apb_expect(ADDR_ID, ID_VALUE, "ID");
  endtask

  // RUN: FRAMING
  task automatic framing_case(input string label, input int variant, input int position, input int min_words);
    logic [31:0] status;
    rpt_ready_mode = READY_HIGH;
    program_registers();
    chan_push_case(variant, position);
    if (variant == STREAM_NO_TLAST) begin
      chan_open_window(chan_queue.size(), 0);
    end else begin
      chan_open_window(position + 1, 0);
    end
    start_report(label);
    receive_cut_report(label, FLAG_FRAME, min_words);
    wait_idle(label);
    apb_read(ADDR_RPT_STATUS, status);
    if (status[31:28] != 4'hF || status[0] !== 1'b1) begin
      fail($sformatf("%s: RPT_STATUS 0x%08h is no status word with FRAME", label, status));
    end
  endtask

  // In steady issue every lane holds a draw, so the flush cuts one draw
  // short in each lane, and none loses more than the two it can hold.
  task automatic check_cut_counters(input string label);
    logic [31:0] data;
    int          draws;
    int          retired;
    int          share;
    string       counts;
    counts = "";
    apb_read(ADDR_PERF_DRAWS, data);
    draws = int'(data);
    if (draws == 0 || draws >= case_draws) begin
      fail($sformatf("%s: PERF_DRAWS %0d, expected between 1 and %0d", label, draws, case_draws - 1));
    end
    for (int k = 0; k < retire_slots; k++) begin
      apb_read(ADDR_PERF_RETIRE + 12'(4 * k), data);
      retired = int'(data);
      share = 32 * lane_draws(draws, k);
      if (k < lanes) begin
        counts = {counts, $sformatf(" %0d/%0d", retired, share)};
      end
      if (k >= lanes && retired != 0) begin
        fail($sformatf("%s: PERF_RETIRE[%0d] is %0d for an absent lane", label, k, retired));
      end else if (k < lanes && (retired >= share || retired < share - 64)) begin
        fail($sformatf("%s: lane %0d retired %0d candidates of %0d draws, expected %0d to %0d", label, k, retired,
                       lane_draws(draws, k), share - 64, share - 1));
      end
    end
    note(label, $sformatf("%0d draws issued, candidates retired of those issued per lane:%s", draws, counts));
  endtask

  // Framing error followed at once by the next report's first beat
  bit   frame_next_seen = 0;
  logic frame_next_valid = 1'b0;
  logic frame_next_user = 1'b0;
  logic frame_next_ready = 1'b0;

  always @(posedge clk) begin
    if (frame_watch && !frame_next_seen && chan_close_cycle >= 0 && cycle == chan_close_cycle + 1) begin
      frame_next_seen = 1;
      frame_next_valid = s_chan_tvalid;
      frame_next_user = s_chan_tuser;
      frame_next_ready = s_chan_tready;
    end
  end

  // Report A holds the first four RBs of the case, one subband, so the error
  // leaves it no word but its status. Report B is the case itself, and its
  // first beat waits at the port from the cycle after the error beat until
  // B's START.
  task automatic frame_then_next(input int variant, input int position, input bit drained, output bit passed);
    logic [31:0] config_a;
    logic [32:0] word;
    longint      when;
    bit          ok;
    bit          user;
    bit          last;
    int          base;
    int          waited;
    int          extra;
    int          errors_before;
    string       label;

    case (variant)
      STREAM_EXTRA_TUSER: label = "inner tuser";
      STREAM_EARLY_TLAST: label = "early tlast";
      default:            label = "no tlast";
    endcase
    label = $sformatf("%s at beat %0d, %s", label, position, drained ? "FIFO drained" : "back to back");
    frame_label = {"framing sweep, ", label};
    errors_before = errors;
    config_a = {case_config[0][31:9], 9'd4};
    rpt_ready_mode = READY_HIGH;
    apb_write(ADDR_CONFIG, config_a);
    base = chan_taken;
    chan_open_window(position + 1, 0);
    frame_next_seen = 0;
    frame_watch = 1;
    start_report(label);
    for (int i = 0; i < position; i++) begin
      chan_queue.push_back({i == 0, 1'b0, case_chan[i]});
    end

    // Offer the error beat only once the port has taken every earlier beat,
    // 40 cycles have passed and s_chan_tready is high for the next cycle.
    if (drained) begin
      waited = 0;
      while (chan_taken < base + position && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      wait_cycles(40);
      do begin
        @(posedge clk);
        #0.01;
        waited++;
      end while (s_chan_tready !== 1'b1 && waited < 2000);
      if (s_chan_tready !== 1'b1) begin
        fail($sformatf("%s: s_chan_tready stayed low with beats of the report due", frame_label));
      end
    end
    user = position == 0 || variant == STREAM_EXTRA_TUSER;
    last = variant == STREAM_EARLY_TLAST || (variant == STREAM_EXTRA_TUSER && position == 15);
    chan_queue.push_back({user, last, case_chan[position]});
    chan_queue.push_back({1'b1, 1'b0, case_chan[0]});

    // A: the FRAME status word alone
    pop_word(label, 5000, word, when, ok);
    if (ok && word !== {1'b1, 32'hF000_0000 | FLAG_FRAME}) begin
      fail($sformatf("%s: report A sent 0x%08h (tlast %b), expected its FRAME status word 0x%08h",
                     frame_label, word[31:0], word[32], 32'hF000_0000 | FLAG_FRAME));
    end
    wait_idle(label);
    frame_watch = 0;
    if (!frame_next_seen) begin
      fail($sformatf("%s: the error beat was never taken", frame_label));
    end else if (frame_next_valid !== 1'b1 || frame_next_user !== 1'b1) begin
      fail($sformatf("%s: B's first beat was not offered in the cycle after the error beat", frame_label));
    end else if (frame_next_ready !== 1'b0) begin
      fail($sformatf("%s: s_chan_tready high in the cycle after the framing error beat (%0d), with B's first beat offered",
                     frame_label, chan_close_cycle));
    end
    extra = chan_taken - (base + position + 1);
    if (extra != 0) begin
      fail($sformatf("%s: %0d beats taken after the framing error beat, B's first beat among them",
                     frame_label, extra));
      chan_queue.delete();
      chan_shown = 0;
      chan_queue.push_back({1'b1, 1'b0, case_chan[0]});
    end

    // B, its first beat still waiting
    apb_write(ADDR_CONFIG, case_config[0]);
    chan_open_window(case_beats, 0);
    start_report(label);
    for (int i = 1; i < case_beats; i++) begin
      chan_queue.push_back({1'b0, i == case_beats - 1, case_chan[i]});
    end
    receive_report({label, ", report B"}, 32'h0);
    wait_idle(label);
    passed = errors == errors_before;
    if (passed) begin
      note("framing", $sformatf("%s: tready low in the cycle after the error beat, FRAME status, next report whole",
                                label));
    end
  endtask

  task automatic framing_sweep();
    int variants [$];
    int positions [$];
    int steps;
    int failed;
    bit passed;
    variants = '{STREAM_EXTRA_TUSER, STREAM_EARLY_TLAST, STREAM_NO_TLAST};
    load_case("small");
    program_tables(0);
    program_registers();
    steps = 0;
    failed = 0;
    foreach (variants[v]) begin
      positions.delete();
      for (int p = 0; p < 16; p++) begin
        if ((variants[v] == STREAM_EXTRA_TUSER && p > 0) || (variants[v] == STREAM_EARLY_TLAST && p < 15) ||
            (variants[v] == STREAM_NO_TLAST && p == 15)) begin
          positions.push_back(p);
        end
      end
      for (int drained = 0; drained < 2; drained++) begin
        foreach (positions[i]) begin
          frame_then_next(variants[v], positions[i], drained[0], passed);
          steps++;
          if (!passed) failed++;
        end
      end
    end
    note("framing", $sformatf("framing error with the next report's first beat behind it: %0d cases, %0d failed",
                              steps, failed));
  endtask

  task automatic test_framing();
    load_case("small");
    run_simple("baseline", READY_HIGH, 0);

    // Next report queued behind the last beat
    program_registers();
    chan_push_case(STREAM_NORMAL, 0);
    chan_push_case(STREAM_NORMAL, 0);
    chan_open_window(case_beats, 0);
    start_report("back to back");
    receive_report("back to back", 32'h0);
    wait_idle("back to back");
    wait_cycles(200);
    chan_open_window(case_beats, 0);
    start_report("second");
    receive_report("second", 32'h0);
    wait_idle("second");

    framing_case("early tlast", STREAM_EARLY_TLAST, 13, 0);
    run_simple("after early", READY_HIGH, 0);

    framing_case("late tlast", STREAM_NO_TLAST, 0, 0);
    run_simple("after late", READY_HIGH, 0);

    framing_case("inner tuser", STREAM_EXTRA_TUSER, 9, 0);
    run_simple("after tuser", READY_HIGH, 0);

    // Beats before the first tuser
    chan_push_case(STREAM_NO_TUSER, 0);
    run_simple("missing tuser", READY_HIGH, 0);

    framing_sweep();

    // A framing error with words queued: the first hypothesis of the
    // workload and the completed subbands of the second wait in the FIFO
    // while the last beat is held back, then arrives without tlast.
    load_case("workload");
    program_tables(0);
    program_registers();
    rpt_ready_mode = READY_LOW;
    chan_push_range(0, case_beats - 1);
    chan_open_window(case_beats, 0);
    start_report("queued words");
    while (chan_taken < chan_close_count - 1) @(posedge clk);
    wait_cycles(256 * 8 * 32 / lanes + 2000);
    chan_queue.push_back({1'b0, 1'b0, case_chan[case_beats - 1]});
    wait_cycles(200);
    rpt_ready_mode = READY_HIGH;
    receive_cut_report("queued words", FLAG_FRAME, hyp0_words());
    wait_idle("queued words");

    // A framing error once the first R bank drains and draws issue steadily
    framing_case("lanes busy", STREAM_EARLY_TLAST, 4 * 330 + 2, 0);
    check_cut_counters("lanes busy");

    load_case("small");
    run_simple("after queued", READY_RANDOM, 0);
  endtask

  // EARLY START AFTER A CORE RESET
  // rst_n is released lead clk cycles ahead of the last clk edge before a
  // pclk edge, once the minimum low time has passed. The edge is one that
  // follows its last clk edge by less than a quarter clk period, so that a
  // START after it reaches the core as few clk cycles after the reset as
  // the synchronizers allow. The pclk phase passes through every quarter
  // of the clk period well within SEARCH_EDGES edges, so a search that finds
  // no such edge fails rather than take another.
  localparam int SEARCH_EDGES = 64;

  int  search_count = 0;
  int  search_edges_most = 0;
  real search_gap_min = 0.0;
  real search_gap_max = 0.0;

  task automatic release_core_before_pclk(input int lead, input real hold_end, output real edge_time);
    real period;
    real last_clk;
    real gap;
    real release_time;
    int  tries;
    period = 2.0 * clk_half_ns;
    tries = 0;
    forever begin
      @(posedge pclk);
      tries++;
      edge_time = $realtime + 2.0 * PCLK_HALF_NS;
      last_clk = clk_rise_time + real'($rtoi((edge_time - clk_rise_time) / period)) * period;
      if (last_clk > edge_time - 0.03) last_clk -= period;
      gap = edge_time - last_clk;
      release_time = last_clk - (real'(lead) + 0.5) * period;
      if (release_time >= hold_end && release_time > $realtime && gap < 0.25 * period) break;
      if (tries == SEARCH_EDGES) begin
        fail($sformatf("early START: no pclk edge within a quarter clk period after a clk edge in %0d pclk edges",
                       SEARCH_EDGES));
        rst_n = 1'b1;
        return;
      end
    end
    if (search_count == 0 || gap < search_gap_min) search_gap_min = gap;
    if (search_count == 0 || gap > search_gap_max) search_gap_max = gap;
    if (tries > search_edges_most) search_edges_most = tries;
    search_count++;
    #(release_time - $realtime);
    rst_n = 1'b1;
  endtask

  // Core reset of the running report, then START in the pclk cycle after
  // that edge, with the case queued again
  task automatic reset_and_start(input string label, input int lead, output bit accepted);
    logic [31:0] read_data;
    logic        error;
    real         hold_end;
    real         edge_time;
    hold_end = $realtime + rst_n_low_ns();
    rst_n = 1'b0;
    flush_cut_words(label);
    chan_queue.delete();
    chan_shown = 0;
    release_core_before_pclk(lead, hold_end, edge_time);
    chan_push_case(STREAM_NORMAL, 0);
    chan_open_window(chan_queue.size(), 0);
    #(edge_time + APB_DRIVE_NS - $realtime);
    apb_transfer(1, ADDR_CTRL, 32'h1, 1, read_data, error);
    accepted = error !== 1'b1;
    if (!accepted) begin
      chan_window_open = 0;
    end
    wait_abort_word(label);
  endtask

  // Core reset in each cycle of a 32-cycle draw period while draws issue,
  // once three hypotheses have sent their words, each followed by the
  // earliest START that the APB side takes. A draw cut by the reset must
  // not reach the next report. The lead is first raised from 0 to the
  // least at which that START is accepted.
  task automatic draw_period_resets(input string label);
    int lead;
    int refused;
    int waited;
    bit accepted;

    load_case("narrow");
    program_tables(0);
    program_registers();
    rpt_ready_mode = READY_HIGH;
    chan_queue.delete();
    chan_shown = 0;
    chan_push_case(STREAM_NORMAL, 0);
    chan_open_window(chan_queue.size(), 0);
    start_report(label);
    search_count = 0;
    search_edges_most = 0;
    quiet = 1;
    lead = 0;
    refused = 0;
    accepted = 0;
    while (!accepted && lead < 12) begin
      wait_cycles(20);
      #(clk_half_ns / 2.0);
      reset_and_start($sformatf("%s, release %0d cycles ahead", label, lead), lead, accepted);
      if (!accepted) lead++;
    end
    if (!accepted) begin
      fail($sformatf("%s: no START accepted right after a core reset", label));
    end
    for (int offset = 0; accepted && offset < 32; offset++) begin
      waited = 0;
      while (rpt_queue.size() < 6 && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
      if (rpt_queue.size() < 6) begin
        fail($sformatf("%s: no report words before reset %0d", label, offset));
        break;
      end
      wait_cycles(offset);
      #(clk_half_ns / 2.0);
      reset_and_start($sformatf("%s, reset %0d cycles after the sixth word", label, offset), lead, accepted);
      if (!accepted) begin
        refused++;
        wait_cycles(100);
        chan_open_window(chan_queue.size(), 0);
        start_report(label);
        accepted = 1;
      end
    end
    quiet = 0;
    receive_report(label, 32'h0);
    wait_idle(label);
    check_counters(label, case_status());
    note(label, $sformatf("core reset in 32 cycles of draw issue, %0.3f ns low or more, release %0d clk cycles ahead, %0d START refused",
                          rst_n_low_ns(), lead, refused));
    note(label, $sformatf("%0d early START searches, pclk edges %0.1f to %0.1f ps after a clk edge, at most %0d edges each",
                          search_count, 1000.0 * search_gap_min, 1000.0 * search_gap_max, search_edges_most));
  endtask

  // RUN: RESET_CORE
  task automatic test_reset_core();
    logic [31:0] read_data;
    logic        error;

    load_case("small2");
    program_tables(0);

    // Mid-sample
    program_registers();
    rpt_ready_mode = READY_HIGH;
    chan_push_case(STREAM_NORMAL, 0);
    chan_open_window(chan_queue.size(), 0);
    start_report("mid-sample");
    while (chan_taken < 14) @(posedge clk);
    #0.1;
    pulse_core_reset(rst_n_low_ns());
    if (chan_queue.size() == 0) begin
      fail("mid-sample: the reset came after the last beat");
    end
    wait_abort_word("mid-sample");
    flush_cut_words("mid-sample");
    wait_idle("mid-sample");
    wait_cycles(200);
    note("reset_core", $sformatf("mid-sample reset with %0d beats left waiting", chan_queue.size()));
    run_simple("after mid-sample", READY_HIGH, 0);

    // While report words are sent, with tready random
    program_registers();
    rpt_ready_mode = READY_RANDOM;
    chan_push_case(STREAM_NORMAL, 0);
    chan_open_window(chan_queue.size(), 0);
    start_report("mid-report");
    while (rpt_queue.size() < 2) @(posedge clk);
    #0.2;
    pulse_core_reset(rst_n_low_ns());
    rpt_ready_mode = READY_HIGH;
    wait_abort_word("mid-report");
    flush_cut_words("mid-report");
    wait_idle("mid-report");
    run_simple("after mid-report", READY_HIGH, 0);

    // A long reset: CORE_RESET, refused START and table write, then the
    // first cycle after the reset on every interface
    rpt_ready_mode = READY_LOW;
    chan_push_case(STREAM_NORMAL, 0);
    @(posedge pclk);
    #2.3;
    rst_n = 1'b0;
    wait_cycles(100);
    apb_expect(ADDR_STATUS, 32'h2, "STATUS in core reset");
    apb_refused(1, ADDR_CTRL, 32'h1, "START in core reset");
    apb_write(ADDR_TBL_ADDR, 32'h103);
    apb_write(ADDR_TBL_DATA0, ~noise_shadow[3][31:0]);
    apb_write(ADDR_TBL_DATA1, ~noise_shadow[3][63:32]);
    apb_refused(1, ADDR_TBL_CMD, 32'h1, "table write in core reset");
    @(posedge pclk);
    #(2 * PCLK_HALF_NS - 0.25);
    rst_n = 1'b1;
    rpt_ready_mode = READY_HIGH;
    chan_open_window(chan_queue.size(), 0);
    apb_transfer(1, ADDR_CTRL, 32'h1, 1, read_data, error);
    if (error === 1'b1) begin
      wait_cycles(100);
      note("reset_core", "START in the first cycle after the reset refused, sent again");
      apb_expect(ADDR_STATUS, 32'h0, "STATUS after refused START");
      start_report("first cycle");
    end else begin
      note("reset_core", "START in the first cycle after the reset accepted");
    end
    wait_abort_word("first cycle");
    receive_report("first cycle", 32'h0);
    wait_idle("first cycle");
    check_counters("first cycle", case_status());
    check_table_word(1, 3, "tables after core reset");
    check_table_word(1, 100, "tables after core reset");
    check_table_word(0, 200, "tables after core reset");
    note("reset_core", "tables kept over core resets");

    // Core reset in each cycle of a 32-cycle draw period while draws issue,
    // once at the run's period and once at the longest of the specification
    draw_period_resets("draw period");
    check_pclk_phase("reset_core");
    if (2.0 * clk_half_ns < CLK_SLOW_NS - 0.0005) begin
      set_clk_period(CLK_SLOW_NS);
      draw_period_resets($sformatf("draw period at %0.0f ps", 1000.0 * CLK_SLOW_NS));
      check_pclk_phase($sformatf("reset_core at %0.0f ps", 1000.0 * CLK_SLOW_NS));
    end
  endtask

  function automatic string access_name(input bit table_write);
    return table_write ? "table write" : "START";
  endfunction

  int sweep_refused = 0;   // sweep steps whose access ended with apb_pslverr
  int sweep_reports = 0;   // APB sweep steps after which a report ran

  // APB reset in a handshake
  task automatic apb_sweep_step(input bit table_write, input real delay_ns, output bit access_done_first);
    logic [31:0] read_data;
    logic        error;
    logic [31:0] status;
    logic [63:0] value;
    logic [63:0] old_value;
    logic [63:0] new_value;
    real         reset_time;
    string       label;

    label = $sformatf("presetn in %s at +%0.3f ns", access_name(table_write), delay_ns);
    program_registers();
    old_value = noise_shadow[5];
    new_value = ~old_value;
    if (table_write) begin
      apb_write(ADDR_TBL_ADDR, 32'h105);
      apb_write(ADDR_TBL_DATA0, new_value[31:0]);
      apb_write(ADDR_TBL_DATA1, new_value[63:32]);
    end else begin
      chan_open_window(0, 0);
    end

    fork
      apb_transfer(1, table_write ? ADDR_TBL_CMD : ADDR_CTRL, 32'h1, 0, read_data, error);
      begin
        @(apb_setup_event);
        #(delay_ns + 0.13);
        reset_time = $realtime;
        pulse_apb_reset(presetn_low_ns());
      end
    join
    access_done_first = !apb_aborted && apb_done_time < reset_time;
    if (!apb_aborted && error === 1'b1) sweep_refused++;
    wait_cycles(100);

    if (table_write) begin
      read_table_word(1, 5, value);
      if (value !== old_value && value !== new_value) begin
        fail($sformatf("%s: noise word 5 reads 0x%016h, neither old nor new", label, value));
      end
      if (access_done_first && error === 1'b0 && value !== new_value) begin
        fail($sformatf("%s: write completed without error but the word is old", label));
      end
      if (value !== old_value) begin
        write_table_word(1, 5, old_value);
      end
    end else begin
      apb_read(ADDR_STATUS, status);
      if (access_done_first && error === 1'b0 && status[0] !== 1'b1) begin
        fail($sformatf("%s: START completed but no report runs", label));
      end
      if (status[0] === 1'b1) begin
        sweep_reports++;
        chan_push_case(STREAM_NORMAL, 0);
        chan_open_window(case_beats, 0);
        receive_report(label, 32'h0);
        wait_idle(label);
        apb_expect(ADDR_RPT_STATUS, case_status(), {label, ": RPT_STATUS"});
      end else begin
        chan_window_open = 0;
      end
    end
  endtask

  // RUN: RESET_APB
  task automatic test_reset_apb();
    logic [31:0] read_data;
    logic        error;
    int          window;

    load_case("small2");
    program_tables(0);
    program_registers();
    rpt_ready_mode = READY_HIGH;
    chan_push_range(0, case_beats / 2);
    chan_open_window(case_beats, 0);
    start_report("mid-report");
    while (chan_taken < case_beats / 4) @(posedge clk);
    wait_cycles(3);
    #1.3;
    pulse_apb_reset(presetn_low_ns());

    // Read in the first pclk cycle after the reset
    apb_check_waits = 0;
    apb_transfer(0, ADDR_ID, 32'h0, 1, read_data, error);
    apb_check_waits = 1;
    if (error !== 1'b0 || read_data !== ID_VALUE) begin
      fail($sformatf("first access after presetn: ID 0x%08h, pslverr %b", read_data, error));
    end
    note("reset_apb", $sformatf("first access after presetn took %0d wait states", apb_last_waits));
    apb_expect(ADDR_CONFIG, 32'h0, "CONFIG after presetn");
    apb_expect(ADDR_SEED, 32'h0, "SEED after presetn");
    apb_expect(ADDR_THR, 32'h0, "THR[0] after presetn");
    apb_expect(ADDR_THR + 12'h38, 32'h0, "THR[14] after presetn");
    apb_expect(ADDR_TBL_ADDR, 32'h0, "TBL_ADDR after presetn");
    apb_expect(ADDR_TBL_DATA0, 32'h0, "TBL_DATA0 after presetn");
    apb_expect(ADDR_TBL_DATA1, 32'h0, "TBL_DATA1 after presetn");
    apb_expect(ADDR_RPT_STATUS, 32'h0, "RPT_STATUS after presetn");
    apb_expect(ADDR_PERF_DRAWS, 32'h0, "PERF_DRAWS after presetn");
    apb_expect(ADDR_LANES, lanes, "LANES after presetn");
    apb_expect(ADDR_STATUS, 32'h1, "STATUS after presetn, report running");
    note("reset_apb", "registers at reset values while the report runs on");

    chan_push_range(case_beats / 2, case_beats - case_beats / 2);
    receive_report("mid-report", 32'h0);
    wait_idle("mid-report");
    check_counters("mid-report", case_status());
    note("reset_apb", "report completed with its captured configuration");

    // Write in the first cycle after the reset, then a report
    @(posedge pclk);
    #2.7;
    pulse_apb_reset(presetn_low_ns());
    apb_check_waits = 0;
    apb_transfer(1, ADDR_CONFIG, case_config[0], 1, read_data, error);
    apb_check_waits = 1;
    if (error !== 1'b0) begin
      fail("first write after presetn refused");
    end
    apb_expect(ADDR_CONFIG, case_config[0], "CONFIG written in the first cycle");

    // APB reset over the START and table-write handshakes, four steps a pclk cycle
    load_case("small");
    program_tables(0);
    quiet = 1;
    for (int table_write = 0; table_write < 2; table_write++) begin
      bit done_first;
      int steps;
      done_first = 0;
      steps = 0;
      for (real delay = 0.0; !done_first; delay += PCLK_HALF_NS / 2.0) begin
        apb_sweep_step(table_write[0], delay, done_first);
        steps++;
      end
      quiet = 0;
      note("reset_apb", $sformatf("presetn in %0d phases of the %s handshake, %0d refused, %0d reports ran",
                                  steps, access_name(table_write), sweep_refused, sweep_reports));
      sweep_refused = 0;
      sweep_reports = 0;
      quiet = 1;
    end
    quiet = 0;
    run_simple("after presetn", READY_HIGH, 0);
    check_pclk_phase("reset_apb");
  endtask

  // RUN: RESET_SWEEP
  // Core reset in a handshake
  task automatic sweep_step(input bit table_write, input real delay_ns, output bit access_done_first);
    logic [31:0] read_data;
    logic        error;
    logic [63:0] value;
    logic [63:0] old_value;
    logic [63:0] new_value;
    real         reset_time;
    real         align;
    string       label;

    label = $sformatf("%s at +%0.3f ns", access_name(table_write), delay_ns);
    old_value = noise_shadow[5];
    new_value = ~old_value;
    if (table_write) begin
      apb_write(ADDR_TBL_ADDR, 32'h105);
      apb_write(ADDR_TBL_DATA0, new_value[31:0]);
      apb_write(ADDR_TBL_DATA1, new_value[63:32]);
    end else begin
      chan_open_window(0, 0);
    end

    fork
      apb_transfer(1, table_write ? ADDR_TBL_CMD : ADDR_CTRL, table_write ? 32'h1 : 32'h1, 0, read_data, error);
      begin
        @(apb_setup_event);
        // Keep the reset edges between clk edges to avoid a race.
        align = apb_setup_time - real'($rtoi(apb_setup_time / clk_half_ns)) * clk_half_ns;
        #(delay_ns + 0.5 * clk_half_ns - align + (align > 0.5 * clk_half_ns ? clk_half_ns : 0.0));
        reset_time = $realtime;
        pulse_core_reset(rst_n_low_ns());
      end
    join
    access_done_first = apb_done_time < reset_time;
    if (error === 1'b1) sweep_refused++;

    wait_status(32'h2, 32'h0, 50, label);
    wait_abort_word(label);
    wait_cycles(60);
    apb_expect(ADDR_STATUS, 32'h0, {label, ": STATUS after the reset"});
    flush_cut_words(label);
    chan_window_open = 0;

    if (table_write) begin
      read_table_word(1, 5, value);
      if (value !== old_value && value !== new_value) begin
        fail($sformatf("%s: noise word 5 reads 0x%016h, neither old nor new", label, value));
      end
      if (error === 1'b0 && value !== new_value) begin
        fail($sformatf("%s: write completed without error but the word is old", label));
      end
      if (value !== old_value) begin
        write_table_word(1, 5, old_value);
      end
    end
  endtask

  // Core reset against START and TBL_CMD
  // The reset starts on a fine grid of times from the access's setup phase.
  // An access that ends with apb_pslverr must have done nothing: no beat
  // taken, no report word, no table word changed or read. One that ends
  // without error took effect: its report is cut by the reset, its table
  // word is written whole or read into TBL_DATA.
  localparam int RACE_START       = 0;
  localparam int RACE_TABLE_WRITE = 1;
  localparam int RACE_TABLE_READ  = 2;

  int  race_points = 0;
  int  race_refused = 0;
  int  race_wrong = 0;           // points whose outcome broke the rule
  int  race_after_end = 0;       // points whose reset began after the access ended
  int  race_at_once = 0;         // points refused in one wait state
  bit  race_clean_seen = 0;
  real race_clean_lead = 0.0;    // earliest reset start, before the access's last pclk edge, without error

  function automatic string race_name(input int access);
    case (access)
      RACE_START:       return "START";
      RACE_TABLE_WRITE: return "table write";
      default:          return "table read";
    endcase
  endfunction

  // Reset edges keep 20 ps from every clk rise, since an edge on a rise is a
  // race in the simulator, not a phase of the design.
  function automatic bit near_clk_rise(input real when);
    real period;
    real phase;
    period = 2.0 * clk_half_ns;
    phase = when - clk_rise_time;
    phase = phase - $floor(phase / period) * period;
    return phase < 0.02 || phase > period - 0.02;
  endfunction

  task automatic race_step(input int access, input real delay_ns, input real low_ns, input bit from_edge);
    logic [31:0] read_data;
    logic        error;
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] value;
    logic [63:0] table_word;
    logic [63:0] other;
    real         reset_time;
    real         setup_edge;
    real         lead;
    int          taken_before;
    int          taken;
    int          waits;
    int          words;
    int          errors_before;
    string       label;

    if (from_edge) begin
      label = $sformatf("rst_n %0.3f ns from the pclk edge that drives the %s setup phase", delay_ns,
                        race_name(access));
    end else begin
      label = $sformatf("rst_n %0.3f ns after the %s setup phase", delay_ns, race_name(access));
    end
    errors_before = errors;
    table_word = noise_shadow[5];
    other = ~table_word;
    if (access == RACE_START) begin
      if (chan_queue.size() == 0) chan_push_case(STREAM_NORMAL, 0);
      chan_open_window(case_beats, 0);
    end else begin
      apb_write(ADDR_TBL_ADDR, 32'h105);
      apb_write(ADDR_TBL_DATA0, other[31:0]);
      apb_write(ADDR_TBL_DATA1, other[63:32]);
    end

    taken_before = chan_taken;

    // The master drives the setup phase after the first pclk edge that
    // follows the request, so a reset ahead of it is timed from that edge.
    if (from_edge) begin
      @(posedge pclk);
      #(APB_DRIVE_NS);
      setup_edge = pclk_rise_time + 2.0 * PCLK_HALF_NS;
    end
    fork
      apb_transfer(1, access == RACE_START ? ADDR_CTRL : ADDR_TBL_CMD, access == RACE_TABLE_READ ? 32'h2 : 32'h1, 0,
                   read_data, error);
      begin
        if (from_edge) begin
          #(setup_edge + delay_ns - $realtime);
        end else begin
          @(apb_setup_event);
          #(delay_ns);
        end
        while (near_clk_rise($realtime) || near_clk_rise($realtime + low_ns)) #0.03;
        reset_time = $realtime;
        pulse_core_reset(low_ns);

        // The reset closes the beat window. Reopen it, so that a report
        // started by a failed START is counted below against its point.
        if (from_edge && access == RACE_START) chan_open_window(case_beats, 0);
      end
    join
    lead = apb_done_time - reset_time;
    waits = apb_last_waits;

    wait_status(32'h3, 32'h0, 50, label);
    wait_abort_word(label);
    words = rpt_queue.size();
    flush_cut_words(label);
    taken = chan_taken - taken_before;

    race_points++;
    if (lead < 0.0) race_after_end++;
    if (error === 1'b1) begin
      race_refused++;
      if (waits == 1) race_at_once++;
    end else begin
      if (!race_clean_seen || lead > race_clean_lead) race_clean_lead = lead;
      race_clean_seen = 1;
    end

    case (access)
      RACE_START: begin
        if (error === 1'b1 && (taken != 0 || words != 0)) begin
          if (first_beat_time < reset_time) begin
            fail($sformatf("%s: START ended with apb_pslverr, yet its report started (%0d beats taken, the first %0.3f ns before rst_n fell; %0d words sent)",
                           label, taken, reset_time - first_beat_time, words));
          end else begin
            fail($sformatf("%s: START ended with apb_pslverr, yet its report started (%0d beats taken, the first %0.3f ns after rst_n fell; %0d words sent)",
                           label, taken, first_beat_time - reset_time, words));
          end
        end

        // The report runs whole after either outcome, from its first beat
        // still waiting or from its sample sent again.
        if (taken != 0) begin
          chan_queue.delete();
          chan_shown = 0;
          chan_push_case(STREAM_NORMAL, 0);
        end
        chan_open_window(case_beats, 0);
        start_report(label);
        receive_report(label, 32'h0);
        wait_idle(label);
      end
      RACE_TABLE_WRITE: begin
        read_table_word(1, 5, value);
        if (value !== table_word && value !== other) begin
          fail($sformatf("%s: noise word 5 reads 0x%016h, neither old (0x%016h) nor new (0x%016h)", label, value,
                         table_word, other));
        end else if (error !== 1'b1 && value !== other) begin
          fail($sformatf("%s: table write ended without error %0.3f ns after rst_n fell, but the word is old",
                         label, lead));
        end
        noise_shadow[5] = value;
      end
      default: begin
        apb_read(ADDR_TBL_DATA0, low);
        apb_read(ADDR_TBL_DATA1, high);
        if (error === 1'b1 && {high, low} !== other) begin
          fail($sformatf("%s: table read ended with apb_pslverr, yet TBL_DATA changed from 0x%016h to 0x%016h",
                         label, other, {high, low}));
        end else if (error !== 1'b1 && {high, low} !== table_word) begin
          fail($sformatf("%s: table read ended without error %0.3f ns after rst_n fell, but TBL_DATA holds 0x%016h, not 0x%016h",
                         label, lead, {high, low}, table_word));
        end
      end
    endcase
    if (errors != errors_before) race_wrong++;
  endtask

  // The grid spans seven pclk periods from the setup phase at least, and
  // goes on until four resets have come after the access's end.
  task automatic race_sweep(input int access, input real step_ns);
    real pclk_ns;
    real delay;
    pclk_ns = 2.0 * PCLK_HALF_NS;
    race_points = 0;
    race_refused = 0;
    race_wrong = 0;
    race_after_end = 0;
    race_clean_seen = 0;
    quiet = 1;
    delay = 0.0;
    while ((delay < 7.0 * pclk_ns || race_after_end < 4) && delay < 20.0 * pclk_ns) begin
      race_step(access, delay, rst_n_low_ns(), 0);
      delay += step_ns;
    end
    quiet = 0;
    if (race_after_end < 4 || race_refused == 0) begin
      fail($sformatf("%s: the reset grid does not span the access (%0d points with the reset after it, %0d with apb_pslverr)",
                     race_name(access), race_after_end, race_refused));
    end
    note("reset_sweep", $sformatf("%s: rst_n at %0d points %0.3f ns apart, %0d ended with apb_pslverr, %0d without error (%0d of them with the reset after the access), %0d broke the rule",
                                  race_name(access), race_points, step_ns, race_refused, race_points - race_refused,
                                  race_after_end, race_wrong));
    if (race_clean_seen) begin
      note("reset_sweep", $sformatf("%s: no error with rst_n falling up to %0.2f pclk periods before the pclk edge that sampled apb_pready",
                                    race_name(access), race_clean_lead / pclk_ns));
    end
  endtask

  // Core reset falling just ahead of a START, at the longest clk period.
  // Every point must end with apb_pslverr and no report. The grid spans the
  // reset phase from which the APB side sees CORE_RESET before it takes the
  // access. A START taken just ahead of that is the one at risk of starting
  // its report after the reset. The reset is 30 ns and three pclk periods, not
  // rounded up to whole clk cycles, because the race shows only with a reset
  // shorter than about 30.5 ns.
  task automatic race_edge_sweep(input real first_ns, input real last_ns, input real step_ns);
    real run_period;
    real delay;
    run_period = 2.0 * clk_half_ns;
    set_clk_period(CLK_SLOW_NS);
    race_points = 0;
    race_refused = 0;
    race_wrong = 0;
    race_after_end = 0;
    race_at_once = 0;
    race_clean_seen = 0;
    quiet = 1;
    delay = first_ns;
    while (delay < last_ns + 0.001) begin
      race_step(RACE_START, delay, presetn_low_ns(), 1);
      delay += step_ns;
    end
    quiet = 0;
    set_clk_period(run_period);
    if (race_at_once == 0 || race_at_once == race_points) begin
      fail($sformatf("START near its setup edge: the reset grid does not span the decision (%0d of %0d points refused at once)",
                     race_at_once, race_points));
    end
    note("reset_sweep", $sformatf("START at %0.0f ps: rst_n at %0d points %0.3f ns apart from %0.2f to %0.2f ns around the pclk edge that drives the setup phase, %0d ended with apb_pslverr (%0d refused at once, %0d after waiting for the core), %0d without error, %0d broke the rule",
                                  1000.0 * CLK_SLOW_NS, race_points, step_ns, first_ns, last_ns, race_refused,
                                  race_at_once, race_refused - race_at_once, race_points - race_refused, race_wrong));
  endtask

  // The first hypothesis of a case as a report of its own
  task automatic load_first_hypothesis(input string name);
    int words;
    load_case(name);
    words = hyp0_words();
    case_config[0][11:9] = 3'h0;
    case_nhyp = 1;
    case_beats = 4 * case_nrb;
    case_draws = 8 * case_nrb;
    case_expect[words] = {4'hF, 4'h1, case_expect[case_words - 1][23:0]};
    case_words = words + 1;
    case_name = {name, ", first hypothesis"};
  endtask

  task automatic test_reset_sweep();
    bit  done_first;
    real step_ns;
    int  steps;

    load_case("small");
    program_tables(0);
    program_registers();
    run_simple("first", READY_HIGH, 0);
    step_ns = 2.0 * clk_half_ns;

    quiet = 1;
    report_counters = 0;
    sweep_refused = 0;
    steps = 0;
    done_first = 0;
    for (real delay = 0.0; !done_first; delay += step_ns) begin
      sweep_step(0, delay, done_first);
      run_simple("after START reset", READY_HIGH, 0);
      steps++;
    end
    quiet = 0;
    note("reset_sweep", $sformatf("START: %0d reset phases, %0d refused, each followed by a correct report", steps,
                                  sweep_refused));
    sweep_refused = 0;

    quiet = 1;
    steps = 0;
    done_first = 0;
    for (real delay = 0.0; !done_first; delay += step_ns) begin
      sweep_step(1, delay, done_first);

      // Every step reads its word back; a report follows every fourth step
      // and the last, to keep the run short on netlists.
      if (steps % 4 == 3 || done_first) begin
        run_simple("after table reset", READY_HIGH, 0);
      end
      steps++;
    end
    quiet = 0;
    note("reset_sweep", $sformatf("table write: %0d reset phases, %0d refused, each word whole, reports correct",
                                  steps, sweep_refused));

    // Fine grid, with the report's first beat waiting at START
    load_first_hypothesis("narrow");
    program_tables(0);
    program_registers();
    race_edge_sweep(-2.0, 0.2, 0.02);
    race_sweep(RACE_START, 0.5);
    race_sweep(RACE_TABLE_WRITE, 0.5);
    race_sweep(RACE_TABLE_READ, 0.5);

    load_case("small");
    report_counters = 1;
    run_simple("last", READY_HIGH, 0);
    check_pclk_phase("reset_sweep");
  endtask

  // RUN: RESET_BOTH
  task automatic test_reset_both();
    longint released;
    // Both resets from whatever state the design starts in
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_cycles(200);
    #0.17;
    checks_armed = 1;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(rst_n_low_ns());
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_status(32'h2, 32'h0, 50, "both resets");
    wait_abort_word("both resets");
    apb_expect(ADDR_ID, ID_VALUE, "ID after both resets");
    apb_expect(ADDR_CONFIG, 32'h0, "CONFIG after both resets");
    apb_expect(ADDR_RPT_STATUS, 32'h0, "RPT_STATUS after both resets");
    apb_expect(ADDR_PERF_DRAWS, 32'h0, "PERF_DRAWS after both resets");
    apb_read(ADDR_LANES, lanes);
    note("reset_both", "reset values after both resets from the start state");

    load_case("small");
    run_simple("from start", READY_HIGH, 0);

    // Both again in mid-report
    program_registers();
    rpt_ready_mode = READY_HIGH;
    chan_push_case(STREAM_NORMAL, 0);
    chan_open_window(chan_queue.size(), 0);
    start_report("mid-report");
    while (chan_taken < 10) @(posedge clk);
    #0.23;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(rst_n_low_ns());
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_status(32'h2, 32'h0, 50, "both in mid-report");
    wait_abort_word("both in mid-report");
    flush_cut_words("both in mid-report");
    wait_idle("both in mid-report");
    apb_expect(ADDR_CONFIG, 32'h0, "CONFIG after both resets");
    run_simple("after both", READY_HIGH, 0);

    // Test mode passes rst_n around its synchronizer
    test_mode = 1'b1;
    rst_n = 1'b0;
    #(rst_n_low_ns());
    @(negedge clk);
    #0.05;
    rst_n = 1'b1;
    released = cycle;
    #0.05;
    if (m_rpt_tvalid !== 1'b1) begin
      fail("m_rpt_tvalid did not rise with rst_n in test mode");
    end
    wait_abort_word("test mode");

    // Leave test mode at a falling edge, once two rising edges have passed the
    // release. Before that the synchronizer's second stage is still low, and at
    // a rising edge the core's flops race test_mode, so the core could be reset
    // again and send a second ABORT word.
    do @(negedge clk); while (cycle < released + 2);
    test_mode = 1'b0;
    note("reset_both", "test_mode releases the core with rst_n, before any clk edge");
    run_simple("after test mode", READY_HIGH, 0);
    check_pclk_phase("reset_both");
  endtask

  // RUN: CAP
  // One report at each cap that the mask selects, after an uncapped one that
  // gives the word timing every capped report must keep.
  task automatic cap_sweep(input string name, input logic [15:0] caps);
    longint first_to_sb;
    longint first_to_end;
    string  label;
    string  changed;
    changed = "";
    for (int cap = 0; cap < 16; cap++) begin
      if (cap != 0 && !caps[cap]) continue;
      load_capped(name, cap);
      label = case_name;
      run_simple(label, READY_HIGH, 0);
      if (cap == 0) begin
        first_to_sb = report_last_sb - report_first;
        first_to_end = report_end - report_first;
      end else begin
        if (report_last_sb - report_first != first_to_sb || report_end - report_first != first_to_end) begin
          fail($sformatf("%s: last subband and status words %0d and %0d cycles after the first, uncapped %0d and %0d",
                         label, report_last_sb - report_first, report_end - report_first, first_to_sb,
                         first_to_end));
        end
        changed = {changed, $sformatf(" %0d:%0d", cap, case_capped_words)};
      end
    end
    note("cap", $sformatf("%s: capped reports match, words changed by each cap:%s", name, changed));
  endtask

  // Five thresholds on each hypothesis's wideband MI, from two below to two
  // above it, the groups turned by the rotation. Every hypothesis of the case
  // is one subband, whose CQI is then the same count of thresholds passed as
  // the wideband CQI.
  task automatic threshold_edges(input string name, input int rotation);
    int mi [8];
    int hyp;
    int threshold;
    int count;
    string counts;
    load_case(name);
    if (case_nrb > case_sb) begin
      fail($sformatf("%s: %0d RBs in subbands of %0d, expected one subband a hypothesis", name, case_nrb, case_sb));
      return;
    end
    for (int i = 0; i < case_words - 1; i++) begin
      if (case_expect[i][31:28] == 4'h1) mi[case_expect[i][27:24]] = int'(case_expect[i][15:0]);
    end
    for (int k = 0; k < 15; k++) begin
      threshold = mi[(k / 5 + rotation) % case_nhyp] - 2 + k % 5;
      if (threshold < 0) threshold = 0;
      if (threshold > 65535) threshold = 65535;
      case_config[2 + k] = 32'(threshold);
    end

    counts = "";
    for (int i = 0; i < case_words - 1; i++) begin
      hyp = int'(case_expect[i][27:24]);
      count = 0;
      for (int k = 0; k < 15; k++) begin
        if (mi[hyp] >= int'(case_config[2 + k])) count++;
      end
      if (case_expect[i][31:28] == 4'h2) begin
        case_expect[i][3:0] = 4'(count);
      end else begin
        case_expect[i][23:20] = 4'(count);
        counts = {counts, $sformatf(" %0d:%0d", hyp, count)};
      end
    end
    case_name = $sformatf("%s thresholds, rotation %0d", name, rotation);
    run_simple(case_name, READY_HIGH, 0);
    note("cap", $sformatf("%s: CQI counted against thresholds at the MI, hypothesis:CQI%s", case_name, counts));
  endtask

  task automatic test_cap();
    logic [31:0] value;

    // ID and its revision
    apb_expect(ADDR_ID, ID_VALUE, "ID");
    apb_read(ADDR_ID, value);
    if (value[15:0] !== 16'd2) begin
      fail($sformatf("ID revision is %0d, expected 2", value[15:0]));
    end

    // CQI_CAP reads back at [19:16], and bits [31:20] read 0
    for (int position = 16; position < 32; position++) begin
      value = 32'h0000_0006 | (32'h1 << position);
      apb_write(ADDR_CONFIG, value);
      apb_expect(ADDR_CONFIG, position < 20 ? value : 32'h0000_0006, $sformatf("CONFIG with bit %0d", position));
    end
    apb_write(ADDR_CONFIG, 32'hFFFF_FFFF);
    apb_expect(ADDR_CONFIG, 32'h000F_FFFF, "CONFIG written with ones");
    apb_write(ADDR_CONFIG, 32'hFFF5_A111);
    apb_expect(ADDR_CONFIG, 32'h0005_A111, "CONFIG with CQI_CAP 5");
    apb_write(ADDR_CONFIG, 32'h000A_5111);
    apb_expect(ADDR_CONFIG, 32'h000A_5111, "CONFIG with CQI_CAP 10");
    apb_write(ADDR_CONFIG, 32'h0000_0006);
    apb_expect(ADDR_CONFIG, 32'h0000_0006, "CONFIG with CQI_CAP 0");
    note("cap", "ID revision 2, CQI_CAP reads back at [19:16], [31:20] read 0");

    // The cases run in this order because they share one noise table, so
    // each loads only the words that the last one did not need.

    first_sample_check = 1;

    // small: subbands 9 and 1, wideband 6
    cap_sweep("small", 16'b0000_0110_1110_0010);

    // narrow: CQI 0 in most words, 15 and 3 in the others
    cap_sweep("narrow", 16'b0000_0000_0001_1110);

    // order: subbands 0, 1 and 15, wideband 8
    cap_sweep("order", 16'b1100_0011_1000_0110);

    // qpsk: subbands 6, 9, 10, 11, 13, 14 and 15, wideband 12 and 13
    cap_sweep("qpsk", 16'b0011_0100_0100_0000);

    // single: one subband a hypothesis, MI of 0xA6AC, 0xC451 and 0x9973
    threshold_edges("single", 0);
    threshold_edges("single", 1);
  endtask

  // RUN: CAP_CONFIG
  task automatic test_cap_config();
    logic [31:0] config_word;

    // CONFIG write while BUSY: refused, and the running report keeps its cap
    load_capped("small2", 5);
    program_tables(0);
    program_registers();
    rpt_ready_mode = READY_HIGH;
    chan_push_range(0, case_beats / 2);
    chan_open_window(case_beats, 0);
    start_report(case_name);
    wait_cycles(400);
    apb_expect(ADDR_STATUS, 32'h1, "STATUS while the capped report runs");
    config_word = case_config[0];
    config_word[19:16] = 4'h0;
    apb_refused(1, ADDR_CONFIG, config_word, "CONFIG with CQI_CAP 0 while BUSY");
    config_word[19:16] = 4'hA;
    apb_refused(1, ADDR_CONFIG, config_word, "CONFIG with CQI_CAP 10 while BUSY");
    apb_expect(ADDR_CONFIG, case_config[0], "CONFIG after refused writes");
    chan_push_range(case_beats / 2, case_beats - case_beats / 2);
    receive_report(case_name, 32'h0);
    wait_idle(case_name);
    check_counters(case_name, case_status());
    note("cap_config", "CONFIG refused while BUSY, the report kept CQI_CAP 5");

    // The next START takes the value written after
    load_capped("small2", 2);
    run_simple(case_name, READY_HIGH, 0);
    note("cap_config", "next report capped by the CQI_CAP written after it");

    // presetn in a capped report: CONFIG clears, the report keeps its cap
    load_capped("small2", 3);
    program_registers();
    chan_push_range(0, case_beats / 2);
    chan_open_window(case_beats, 0);
    start_report(case_name);
    while (chan_taken < case_beats / 4) @(posedge clk);
    wait_cycles(3);
    #1.3;
    pulse_apb_reset(presetn_low_ns());
    wait_cycles(100);
    apb_expect(ADDR_CONFIG, 32'h0, "CONFIG after presetn in a capped report");
    apb_expect(ADDR_STATUS, 32'h1, "STATUS after presetn, capped report running");
    chan_push_range(case_beats / 2, case_beats - case_beats / 2);
    receive_report(case_name, 32'h0);
    wait_idle(case_name);
    check_counters(case_name, case_status());
    note("cap_config", "presetn in a report: CONFIG reads 0, the report kept CQI_CAP 3");

    // presetn alone between the CONFIG write and START
    load_capped("small", 15);
    program_tables(0);
    program_registers();
    apb_expect(ADDR_CONFIG, case_config[0], "CONFIG with CQI_CAP 15");
    wait_cycles(20);
    pulse_apb_reset(presetn_low_ns());
    wait_cycles(100);
    apb_expect(ADDR_CONFIG, 32'h0, "CONFIG after presetn");
    chan_window_open = 0;
    apb_refused(1, ADDR_CTRL, 32'h1, "START after presetn with CONFIG unwritten");
    wait_cycles(100);
    apb_expect(ADDR_STATUS, 32'h0, "STATUS after the refused START");
    load_capped("small", 0);
    run_simple(case_name, READY_HIGH, 0);
    note("cap_config", "presetn cleared CONFIG with its CQI_CAP, START refused until CONFIG was written");

    // rst_n alone between the CONFIG write and START
    load_capped("small", 5);
    program_registers();
    wait_cycles(20);
    #0.2;
    pulse_core_reset(rst_n_low_ns());
    wait_status(32'h2, 32'h0, 50, "rst_n before START");
    wait_abort_word("rst_n before START");
    apb_expect(ADDR_CONFIG, case_config[0], "CONFIG after rst_n");
    run_simple(case_name, READY_HIGH, 0);
    note("cap_config", "rst_n kept CONFIG, the report after START capped by CQI_CAP 5");
  endtask

  // RUN DISPATCH
  // Each run sits in an initial block of its own, which keeps every
  // generated function small enough to compile quickly.
  event test_begin;
  event test_end;
  bit   test_done = 0;

  task automatic end_test();
    test_done = 1;
    -> test_end;
  endtask

  initial begin
    @(test_begin);
    case (test_name)
      "workload", "full", "modes", "backpressure", "apb", "framing", "reset_core", "reset_apb", "reset_sweep",
      "reset_both", "cap", "cap_config": ;
      default: begin
        fail($sformatf("unknown run %s", test_name));
        end_test();
      end
    endcase
  end

  initial begin
    @(test_begin);
    if (test_name == "workload") begin
      test_workload();
      end_test();
    end
  end

  initial begin
    @(test_begin);
    if (test_name == "full") begin
      test_full();
      end_test();
    end
  end

  initial begin
    @(test_begin);
    if (test_name == "modes") begin
      test_modes();
      end_test();
    end
  end

  initial begin
    @(test_begin);
    if (test_name == "backpressure") begin
      test_backpressure();
      end_test();
    end
  end

  initial begin
    @(test_begin);
    if (test_name == "apb") begin
      test_apb();
      end_test();
    end
  end

  initial begin
    @(test_begin);
    if (test_name == "framing") begin
      test_framing();
      end_test();
    end
  end

  initial begin
    @(test_begin);
    if (test_name == "reset_core") begin
      test_reset_core();
      end_test();
    end
  end

  initial begin
    @(test_begin);
    if (test_name == "reset_apb") begin
      test_reset_apb();
      end_test();
    end
  end

  initial begin
    @(test_begin);
    if (test_name == "reset_sweep") begin
      test_reset_sweep();
      end_test();
    end
  end

  initial begin
    @(test_begin);
    if (test_name == "reset_both") begin
      test_reset_both();
      end_test();
    end
  end

  initial begin
    @(test_begin);
    if (test_name == "cap") begin
      test_cap();
      end_test();
    end
  end

  initial begin
    @(test_begin);
    if (test_name == "cap_config") begin
      test_cap_config();
      end_test();
    end
  end

  // MAIN
  initial begin
    int seed;
    $timeformat(-9, 4, " ns", 0);
    thresholds = 15;
    retire_slots = 8;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    case (test_name)
      "full":        watchdog_us = 500.0;
      "apb":         watchdog_us = 800.0;
      "reset_sweep": watchdog_us = 1000.0;
      default:       watchdog_us = 300.0;
    endcase
    $display("run %s, clk period %0.1f ps, pclk period %0.1f ps", test_name, 2000.0 * clk_half_ns, 2000.0 * PCLK_HALF_NS);

    if (test_name != "apb" && test_name != "reset_both") begin
      power_on();
    end
    -> test_begin;
    while (!test_done) @(test_end);
    wait_cycles(20);
    if (rpt_queue.size() != 0) begin
      fail($sformatf("%0d report words left over at the end", rpt_queue.size()));
    end
    finish_run();
  end

endmodule
